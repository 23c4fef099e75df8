set fast_corner 1
source [file join [file dirname [info script]] load.tcl]
read_db $build/8_cts.odb

set ::clock_tree_built 1
set ::scan_enable_free 0
read_constraints constraints/mdet_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# Signals stay on M2 to M7, under the supply mesh on M8 and M9. The clock keeps off
# M2 and M3, where most signal wires run.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/logs/9_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR ON ROUTED WIRES
global_route -start_incremental
# The scan_en tree is kept as built through placement and the clock tree stage, where
# the clock gate copies take their test enables from its leaves. Its upper nets missed
# the slew limit at sign-off (scan_en_tree_3_0/A, 0.378 ns at SS in runs/r28), so
# repair_design may now buffer and size it.
foreach net [[ord::get_db_block] getNets] {
    if {[string match scan_en* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
# Sign-off's extraction put most of the 451 slew misses of runs/r26 just over the 320 ps
# limit, where this stage's estimate saw them under it, so the repair aims 20% below.
repair_design -slew_margin 20 -cap_margin 10
if {$::env(REPAIR_SETUP)} {
    repair_timing -setup -setup_margin 0 -repair_tns 5 -max_iterations 1000 -verbose
}

# HOLD REPAIR ON ROUTED WIRES
# The clock tree stage's hold pass stopped at -39.3 ps on scan inputs of the LLR FIFO
# behind a slow leaf (RSZ-0064, build/rel2), since the drivers also start failing setup
# paths in the inversion. The hold buffer drives only the failing scan input, so setup
# violations are allowed here. Constraints as in the clock tree stage's hold pass.
set ::scan_enable_free 1
unset_case_analysis [get_ports scan_en]
read_constraints constraints/mdet_func.sdc
unset_path_exceptions -hold -from [get_ports {core_rst_n cfg_rst_n}]
unset_input_delay [get_ports {core_rst_n cfg_rst_n}]
foreach {port clock} {core_rst_n core_clk cfg_rst_n cfg_clk} {
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -max 0 [get_ports $port]
    set_input_delay {*}$reference -min -40 [get_ports $port]
}
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10 -allow_setup_violations -verbose
set ::scan_enable_free 0
read_constraints constraints/mdet_func.sdc
estimate_parasitics -global_routing

detailed_placement -max_displacement {100 100}
# With register keeping, the cfg_clk delay chain and the slew margin, the incremental
# route after repair ended in congestion (GRT-0116) where the first route had no overflow
# at 25.6% usage (build/rel, 21 December). The incremental route is closed, and every
# net is then routed again from scratch for the detail router's guides; what overflow
# is left is reported by that route and passed on.
global_route -end_incremental -allow_congestion
global_route -allow_congestion -congestion_iterations 100 \
    -congestion_report_file $build/logs/9_congestion_repaired.rpt -verbose

# ANTENNAS
repair_antennas -iterations 5
check_placement -verbose

# CHECKS AND REPORTS
check_constraints
estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $build/logs/9_global_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    >> $build/logs/9_global_route_paths.rpt
report_design_area
save_stage 9_global_route
