export DESIGN_NAME = mdet
export DESIGN_NICKNAME = mdet
export PLATFORM = asap7

export PROJECT_DIR = $(abspath $(dir $(DESIGN_CONFIG))/..)

# SYNTHESIS
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE = $(PROJECT_DIR)/constraints/mdet_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

# Synthesis maps for the slow corner. The platform's default is the fast one.
export CORNER = WC

# LVT first gives the flops and clock buffers. The speed script keeps SLVT near
# 16% of cells, where the area script passed the 28% cap.
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_AREA = 0

# The stock adder map (FAx1, HAxp5) is slower than what ABC builds.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Each RTL register stays a flop of its own under its RTL name, for the RTL match and
# for the copies that split fanout.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/keep_registers.tcl

# Booth multipliers and carry-save trees for sums of products. Setting this
# replaces the platform's Kogge-Stone carry map, so it is named again. On the
# inversion alone it took the worst slack from -586 to -425 ps.
export SYNTH_OPERATIONS_ARGS = -booth -arith_tree -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Yosys reads a few wide case selects as 256 x 19 ROMs (4,864 bits). They map to
# logic, so the limit on unmapped memories is raised above them.
export SYNTH_MEMORY_MAX_BITS = 8192

# UNIT HIERARCHY
# ORFS's hierarchical synthesis runs its first coarse pass without
# SYNTH_OPERATIONS_ARGS, so no multiplier gets the Booth map there. With
# SYNTH_KEEP_UNITS = 1 the flat script keeps the same hierarchy, by keep_hierarchy
# on the modules below, and maps the multipliers as above. The valid copies carry
# keep_hierarchy from the RTL. The names are those that slang gives at LANES = 2.
ifeq ($(SYNTH_KEEP_UNITS),1)
# Constants cross the kept module boundaries only with opt -hier. Without it the
# min-search kept gates behind the lanes' tied index bits, and STA counted their
# inputs as endpoints with no setup check.
export SYNTH_OPT_HIER = 1
export SYNTH_KEEP_MODULES = \
	mdet_reset_sync$$mdet.u_core_reset_sync \
	mdet_reset_sync$$mdet.u_cfg_reset_sync \
	mdet_cfg_regs$$mdet.u_cfg_regs \
	mdet_sync_bit$$mdet.u_cfg_regs.u_ack_sync \
	mdet_core_settings$$mdet.u_core_settings \
	mdet_sync_bit$$mdet.u_core_settings.u_req_sync \
	mdet_issue$$mdet.u_issue \
	mdet_channel_write$$mdet.u_channel_write \
	mdet_prior_write$$mdet.u_prior_write \
	mdet_gram_store$$mdet.u_gram_store \
	mdet_clock_gate$$mdet.u_datapath_gate \
	mdet_gram_mf$$mdet.u_gram_mf \
	mdet_clock_gate$$mdet.u_gram_mf.gram_gate \
	mdet_prior_map$$mdet.u_prior_map \
	mdet_inversion$$mdet.u_inversion \
	mdet_reciprocal$$mdet.u_inversion.u_reciprocal \
	mdet_lane$$mdet.u_lane \
	mdet_min_search$$mdet.u_min_search \
	mdet_llr_gen$$mdet.u_llr_gen \
	mdet_llr_fifo$$mdet.u_llr_fifo
endif
