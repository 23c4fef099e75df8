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
# Hold stays with the clock tree stage, on placement parasitics, with its 10 ps margin.
# On global-route parasitics each hold repair step took minutes at 200,000 cells, and
# the worst hold slack moved by 5 ps.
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
