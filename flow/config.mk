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

# LVT first gives the flops and clock buffers. The mapping script below leaves SLVT near
# 23% of cells, where the stock area script passed the 28% cap.
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_AREA = 0

# ABC MAPPING
# ABC's gate library, read from the Liberty files, gives every cell a delay of one, so &nf
# balances cell levels. ORFS's speed script remaps each unit five more times, which took the
# inversion's deepest cone from 20 to 25 levels, and area recovery then let every cone grow to
# that depth in chains of AO32 and OA31 cells (runs/r35). The units are mapped once instead
# (flow/scripts/abc_map.script).
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/yosys_synth.tcl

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
# Flat, ABC maps every cone down to the depth of the deepest one in the design, and
# that depth grows with the design, so each unit ended some 200 ps deeper than alone.
# With SYNTH_KEEP_UNITS = 1 the datapath units keep their modules, so each is mapped
# in an ABC run of its own (flow/scripts/keep_registers.tcl). The units at the ports
# stay flat with the top, since ABC takes a kept module's inputs as arriving at the
# clock edge, and their paths cross unit boundaries.
export SYNTH_KEEP_UNITS ?= 1
ifeq ($(SYNTH_KEEP_UNITS),1)
# Constants cross the kept module boundaries only with opt -hier. Without it the
# min-search kept gates behind the lanes' tied index bits, and STA counted their
# inputs as endpoints with no setup check.
export SYNTH_OPT_HIER = 1
endif
