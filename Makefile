SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
LANES ?= 2
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
BUILD ?= build/flow
REPAIR_SETUP ?= 1
PLACE_ITERATIONS ?= 3000
# SLVT share, in percent of cells, up to which placement swaps gates on failing paths
# before setup repair (flow/scripts/place.tcl). The cap is 28%. Synthesis leaves some 23%
# SLVT, and at 24 the swap ran out after 1,879 cells with RVT flops still on failing
# paths (runs/r35).
SLVT_SHARE ?= 26
ECO_REPAIR ?= 1

# UNIT HIERARCHY
# SYNTH_KEEP_UNITS=1 keeps the datapath units' modules through synthesis, each mapped
# by ABC on its own (flow/config.mk), and OpenROAD reads the netlist flat.
# SYNTH_HIERARCHICAL=1 keeps modules through ORFS's hierarchical script instead, which
# maps no multiplier as a Booth product. UNIT_REGIONS=1 fences the Gram unit and the
# lanes during global placement, and 2 the inversion as well.
SYNTH_HIERARCHICAL ?= 0
SYNTH_MINIMUM_KEEP_SIZE ?= 0
SYNTH_KEEP_UNITS ?= 1
UNIT_REGIONS ?= 0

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
	SYNTH_HIERARCHICAL=$(SYNTH_HIERARCHICAL) \
	SYNTH_MINIMUM_KEEP_SIZE=$(SYNTH_MINIMUM_KEEP_SIZE) \
	SYNTH_KEEP_UNITS=$(SYNTH_KEEP_UNITS) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

OPENROAD = openroad -exit -no_init -threads $(THREADS)
export FLOW_HOME BUILD THREADS REPAIR_SETUP ECO_REPAIR PLACE_ITERATIONS SLVT_SHARE

# A stage runs again only when the hash of its input files and its command
# changes. The hash is recorded after the stage succeeds. The paths of the build
# folder and of the checkout are left out of the hash, so a build carries on when
# either is copied. A running stage prints a line every two minutes, since its own
# output goes to its log, and a failed one prints its exit status (above 128 for a
# signal) with the log's tail.
define stage
	@mkdir -p $(BUILD)/logs
	@key=$$( { sha256sum $(2) | sed 's|$(BUILD)/||'; echo '$(subst $(CURDIR)/,,$(subst $(BUILD)/,,$(subst $(abspath $(BUILD))/,,$(3))))'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(BUILD)/$(1).odb -o -f $(BUILD)/$(1).v ] && [ "$$(cat $(BUILD)/$(1).hash 2>/dev/null)" = "$$key" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(BUILD)/$(1).hash; \
		echo "$(1): running"; \
		start=$$(date +%s); \
		( $(3) ) > $(BUILD)/logs/$(1).log 2>&1 & pid=$$!; \
		next=120; \
		while kill -0 $$pid 2>/dev/null; do \
			sleep 5; \
			elapsed=$$(( $$(date +%s) - start )); \
			if [ $$elapsed -ge $$next ] && kill -0 $$pid 2>/dev/null; then echo "$(1): still running after $$elapsed s"; next=$$(( next + 120 )); fi; \
		done; \
		wait $$pid; status=$$?; \
		if [ $$status -ne 0 ]; then \
			tail -30 $(BUILD)/logs/$(1).log; \
			echo "$(1): failed with exit status $$status after $$(( $$(date +%s) - start )) s, see $(BUILD)/logs/$(1).log"; \
			echo "$(1): memory and disk at the failure:"; free -m | head -2; df -h $(BUILD) | tail -1; \
			exit 1; \
		fi; \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
		echo $$key > $(BUILD)/$(1).hash; \
	fi
endef

COMMON = flow/scripts/load.tcl
FUNC_SDC = constraints/mdet_func.sdc

.PHONY: synth floorplan global place cts global_route route eco final views check clean_flow

# Only ORFS's Yosys netlist is taken: the floorplan stage reads it, so ORFS's own
# database step after Yosys is not run. ORFS runs serially (-j1), since its rule for the
# netlist and its SDC names two targets and would run Yosys twice under a parallel make
# (make ci runs with -j3).
synth:
	$(call stage,1_synth,$(RTL_FILES) flow/config.mk flow/scripts/keep_registers.tcl flow/scripts/yosys_synth.tcl flow/scripts/abc_map.script $(FUNC_SDC),\
		$(ORFS) -j1 clean_synth && $(ORFS) -j1 $(ORFS_RESULTS)/1_2_yosys.v && cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v)

floorplan: synth
	$(call stage,2_floorplan,$(BUILD)/1_synth.v $(COMMON) flow/scripts/floorplan.tcl $(FUNC_SDC),\
		$(OPENROAD) flow/scripts/floorplan.tcl)
	$(call stage,3_macros,$(BUILD)/2_floorplan.odb $(COMMON) flow/scripts/macros.tcl,\
		$(OPENROAD) flow/scripts/macros.tcl)
	$(call stage,4_grid,$(BUILD)/3_macros.odb $(COMMON) flow/scripts/grid.tcl flow/scripts/notch_band.tcl,\
		$(OPENROAD) flow/scripts/grid.tcl)
	$(call stage,5_scan,$(BUILD)/4_grid.odb $(COMMON) flow/scripts/scan_replace.tcl,\
		$(OPENROAD) flow/scripts/scan_replace.tcl)

global: floorplan
	$(call stage,6_global,$(BUILD)/5_scan.odb $(COMMON) $(FUNC_SDC) flow/scripts/global.tcl flow/scripts/bitslice.tcl flow/scripts/scan_stitch.tcl flow/scripts/regions.tcl,\
		UNIT_REGIONS=$(UNIT_REGIONS) $(OPENROAD) flow/scripts/global.tcl)

place: global
	$(call stage,7_place,$(BUILD)/6_global.odb $(COMMON) $(FUNC_SDC) flow/scripts/place.tcl flow/scripts/enable_tree.tcl,\
		REPAIR_SETUP=$(REPAIR_SETUP) PLACE_ITERATIONS=$(PLACE_ITERATIONS) SLVT_SHARE=$(SLVT_SHARE) $(OPENROAD) flow/scripts/place.tcl)

cts: place
	$(call stage,8_cts,$(BUILD)/7_place.odb $(COMMON) $(FUNC_SDC) flow/scripts/cts.tcl flow/scripts/enable_tree.tcl flow/scripts/cfg_clk_delay.tcl flow/scripts/port_skew.tcl,\
		REPAIR_SETUP=$(REPAIR_SETUP) $(OPENROAD) flow/scripts/cts.tcl)

global_route: cts
	$(call stage,9_global_route,$(BUILD)/8_cts.odb $(COMMON) $(FUNC_SDC) flow/scripts/global_route.tcl,\
		REPAIR_SETUP=$(REPAIR_SETUP) $(OPENROAD) flow/scripts/global_route.tcl)

route: global_route
	$(call stage,10_detail_route,$(BUILD)/9_global_route.odb $(COMMON) flow/scripts/detail_route.tcl,\
		$(OPENROAD) flow/scripts/detail_route.tcl)

# The ECO repairs hold and setup on extracted parasitics of the routed database and
# routes the touched nets again.
eco: route
	$(call stage,10_eco,$(BUILD)/10_detail_route.odb $(COMMON) $(FUNC_SDC) flow/scripts/eco.tcl flow/scripts/notch_band.tcl flow/scripts/cfg_clk_delay.tcl,\
		REPAIR_SETUP=$(REPAIR_SETUP) ECO_REPAIR=$(ECO_REPAIR) $(OPENROAD) flow/scripts/eco.tcl)

# GDS
# The kit ships no layout for the fakeram macros, so they stay empty cells in the GDS,
# as in ORFS. The LEF paths of the layer file count from the DEF's folder.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
CELL_GDS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS = python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/klayout.lyt \
		--reference-dir $(BUILD) --lef-files $(LAYOUT_LEFS) \
	&& GDS_ALLOW_EMPTY="fakeram.*" QT_QPA_PLATFORM=offscreen klayout -zz \
		-rd design_name=mdet -rd in_def=$(BUILD)/11_final.def -rd in_files="$(CELL_GDS)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(BUILD)/klayout.lyt \
		-rd out_file=$(BUILD)/11_final.gds -r $(FLOW_HOME)/util/def2stream.py

# The supply bumps for sign-off follow the grid's M9 straps. They are written again
# with every final stage and committed with the outline.
final: eco
	$(call stage,11_final,$(BUILD)/10_eco.odb $(COMMON) $(FUNC_SDC) flow/scripts/finish.tcl flow/scripts/bumps.tcl,\
		$(OPENROAD) flow/scripts/finish.tcl && $(OPENROAD) flow/scripts/bumps.tcl && $(GDS))

# HAND-OFF VIEWS
# Netlist, abstract, parasitics, flat SDC and one timing model for each corner, each
# corner in a session of its own.
views: final
	$(call stage,12_views,$(BUILD)/11_final.odb $(COMMON) $(FUNC_SDC) flow/scripts/views.tcl,\
		VIEW_CORNER=slow $(OPENROAD) flow/scripts/views.tcl \
		&& VIEW_CORNER=fast $(OPENROAD) flow/scripts/views.tcl \
		&& cp $(BUILD)/views/mdet.v $(BUILD)/12_views.v)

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

# The function checks run beside the flow, and the two placement checks beside each other.
ci:
	$(MAKE) --no-print-directory -j3 function early check_global

# OWN SIGN-OFF CHECKS
# Scan shift, four-state run and placement targets, which signoff does not measure.
# Every check runs even when an earlier one fails, and the target fails if any did.
FINAL_DB ?= $(BUILD)/11_final.odb
SCAN_SHIFT = bash tests/scan/run.sh $(FINAL_DB)
FOUR_STATE = bash tests/four_state/run.sh
CHECK_FINAL = CHECK_STAGE=final PLACED_DB=$(FINAL_DB) $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: signoff scan_shift four_state check_final

signoff: final
	status=0; \
	signoff run signoff/mdet.toml -D build=$(BUILD) -j $(THREADS) --out $(SIGNOFF_OUT)/full || status=1; \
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
