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

# Booth multipliers and carry-save trees for sums of products. Setting this
# replaces the platform's Kogge-Stone carry map, so it is named again. On the
# inversion alone it took the worst slack from -586 to -425 ps.
export SYNTH_OPERATIONS_ARGS = -booth -arith_tree -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Yosys reads a few wide case selects as 256 x 19 ROMs (4,864 bits). They map to
# logic, so the limit on unmapped memories is raised above them.
export SYNTH_MEMORY_MAX_BITS = 8192
