source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] enable_tree.tcl]
read_db $build/6_global.odb

# Setup repair sees functional mode only. scan_en is a static signal there.
set ::scan_enable_free 0
read_constraints constraints/mdet_func.sdc
source $platform/setRC.tcl

# REPAIR
# scan_en is left to its own tree below, since repair_design stalls on a net of 16,000
# pins. The enable is static in functional mode, so the repairs do not need it.
set_dont_touch [get_nets scan_en]
estimate_parasitics -placement
repair_design -verbose
# REPAIR_SETUP=0 skips setup repair, for trial passes on a netlist too far from the
# clock for repair_timing to converge.
if {$::env(REPAIR_SETUP)} {
    repair_timing -setup -setup_margin 0 -repair_tns 100
}
unset_dont_touch [get_nets scan_en]
build_enable_tree scan_en 24 BUFx4_ASAP7_75t_R

# DETAIL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS AND REPORTS
check_constraints
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $build/logs/7_place_paths.rpt
report_design_area
save_stage 7_place
write_verilog $build/7_place.v
