source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] enable_tree.tcl]
read_db $build/6_global.odb

# Setup repair sees functional mode only. scan_en is a static signal there.
set ::scan_enable_free 0
read_constraints constraints/mdet_func.sdc
source $platform/setRC.tcl

# HIGH-FANOUT TREES
# repair_design stalls on nets of some hundreds of loads: on this netlist it had
# 10,000 drivers left after 40 minutes. Valids, enables and resets of over 64 loads
# get a tree from the placement first, as scan_en does below, and repair_design then
# finished in under half an hour. Clock nets, which reach a CLK pin, are left to the
# tree builder. The trees are open to timing repair afterwards.
set block [ord::get_db_block]
set fanout_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 65} continue
    if {[$net getName] eq "scan_en"} continue
    set clock 0
    foreach iterm [$net getITerms] {
        if {[string tolower [[$iterm getMTerm] getName]] eq "clk"} {
            set clock 1
            break
        }
    }
    if {!$clock} {
        lappend fanout_nets [$net getName]
    }
}
foreach name $fanout_nets {
    build_enable_tree $name 16 BUFx4_ASAP7_75t_R
}

# REPAIR
# scan_en is left to its own tree below. The enable is static in functional mode, so
# the repairs do not need it.
set_dont_touch [get_nets scan_en]
estimate_parasitics -placement
repair_design -verbose
foreach net [$block getNets] {
    if {[$net getName] in $fanout_nets || [regexp {_tree_\d+_\d+$} [$net getName]]} {
        $net setDoNotTouch 0
    }
}

# REPAIR_SETUP=0 skips setup repair, for trial passes on a netlist too far from the
# clock for repair_timing to converge. The TNS pass is held to the worst 5% of the
# endpoints: with 11,000 failing, the full pass would run for hours.
if {$::env(REPAIR_SETUP)} {
    repair_timing -setup -setup_margin 0 -repair_tns 5 -verbose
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
