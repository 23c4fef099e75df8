SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
LANES ?= 2
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
BUILD ?= build/flow

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS with '=', so the
# list goes on make's command line.
ORFS_WORK = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/mdet/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(THREADS) \
	LANES=$(LANES) \
	CORNER=WC \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

OPENROAD = openroad -exit -no_init -threads $(THREADS)
export FLOW_HOME BUILD THREADS

# A stage runs again only when the hash of its input files and its command
# changes. The hash is recorded after the stage succeeds.
define stage
	@mkdir -p $(BUILD)/logs
	@key=$$( { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(BUILD)/$(1).odb -o -f $(BUILD)/$(1).v ] && [ "$$(cat $(BUILD)/$(1).hash 2>/dev/null)" = "$$key" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(BUILD)/$(1).hash; \
		echo "$(1): running"; \
		start=$$(date +%s); \
		( $(3) ) > $(BUILD)/logs/$(1).log 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; echo "$(1): failed, see $(BUILD)/logs/$(1).log"; exit 1; }; \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
		echo $$key > $(BUILD)/$(1).hash; \
	fi
endef

COMMON = flow/scripts/load.tcl
FUNC_SDC = constraints/mdet_func.sdc

.PHONY: synth floorplan global place check clean_flow

synth:
	$(call stage,1_synth,$(RTL_FILES) flow/config.mk $(FUNC_SDC),\
		$(ORFS) clean_synth && $(ORFS) synth && cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v)

floorplan: synth
	$(call stage,2_floorplan,$(BUILD)/1_synth.v $(COMMON) flow/scripts/floorplan.tcl $(FUNC_SDC),\
		$(OPENROAD) flow/scripts/floorplan.tcl)
	$(call stage,3_macros,$(BUILD)/2_floorplan.odb $(COMMON) flow/scripts/macros.tcl,\
		$(OPENROAD) flow/scripts/macros.tcl)
	$(call stage,4_grid,$(BUILD)/3_macros.odb $(COMMON) flow/scripts/grid.tcl,\
		$(OPENROAD) flow/scripts/grid.tcl)
	$(call stage,5_scan,$(BUILD)/4_grid.odb $(COMMON) flow/scripts/scan_replace.tcl,\
		$(OPENROAD) flow/scripts/scan_replace.tcl)

global: floorplan
	$(call stage,6_global,$(BUILD)/5_scan.odb $(COMMON) $(FUNC_SDC) flow/scripts/global.tcl flow/scripts/bitslice.tcl flow/scripts/scan_stitch.tcl,\
		$(OPENROAD) flow/scripts/global.tcl)

place: global
	$(call stage,7_place,$(BUILD)/6_global.odb $(COMMON) $(FUNC_SDC) flow/scripts/place.tcl,\
		$(OPENROAD) flow/scripts/place.tcl)

check: place
	PLACED_DB=$(BUILD)/7_place.odb $(OPENROAD) scripts/check_floorplan.tcl

clean_flow:
	rm -rf $(BUILD)

# TESTS
SIGNOFF_OUT ?= build/signoff

.PHONY: function early check_global unit vectors ci

function:
	signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

early: global
	signoff run signoff/mdet.toml --early $(BUILD)/6_global.odb -j $(THREADS) --out $(SIGNOFF_OUT)/early

check_global: global
	CHECK_STAGE=global PLACED_DB=$(BUILD)/6_global.odb $(OPENROAD) scripts/check_floorplan.tcl

unit:
	bash tests/unit/front/run.sh
	bash tests/unit/inversion/run.sh
	bash tests/unit/lane/run.sh

vectors:
	python3 model/gen_vectors.py

ci: function early check_global

# OWN SIGN-OFF CHECKS
# Scan shift, four-state run and placement targets, which signoff does not measure.
# Every check runs even when an earlier one fails, and the target fails if any did.
FINAL_DB ?= $(BUILD)/10_finish.odb
SCAN_SHIFT = bash tests/scan/run.sh $(FINAL_DB)
FOUR_STATE = bash tests/four_state/run.sh
CHECK_FINAL = CHECK_STAGE=final PLACED_DB=$(FINAL_DB) $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: signoff scan_shift four_state check_final

signoff: finish
	status=0; \
	signoff run signoff/mdet.toml -j $(THREADS) --out $(SIGNOFF_OUT)/signoff || status=1; \
	$(SCAN_SHIFT) || status=1; \
	$(FOUR_STATE) || status=1; \
	$(CHECK_FINAL) || status=1; \
	exit $$status

scan_shift:
	$(SCAN_SHIFT)

four_state:
	$(FOUR_STATE)

check_final:
	$(CHECK_FINAL)
