source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] enable_tree.tcl]
read_db $build/6_global.odb

# Setup repair sees functional mode only. scan_en is a static signal there.
set ::scan_enable_free 0
read_constraints constraints/mdet_func.sdc
source $platform/setRC.tcl

# HIGH-FANOUT TREES
# repair_design stalls on nets of some hundreds of loads, in parasitic updates of the
# whole net after each change. Resizing a scan flop redid scan_en's 16,000 pins, and
# runs that left scan_en alone stopped with 9,000 drivers to go. scan_en, valids,
# enables and resets of over 64 loads therefore get a tree from the placement first.
# Clock nets, which reach a CLK pin, are left to the tree builder. The scan_en tree is
# kept as built, since the enable is static in functional mode. The other trees lose
# the dont-touch mark at once, so that repair_design sizes the gates that drive them.
set block [ord::get_db_block]
# The scan_en tree's upper levels missed the slew limit at 554 pins with BUFx4 at a
# fanout of 24 (build/next_dirty), so above the leaves it takes BUFx16f at 8.
build_enable_tree scan_en 24 BUFx4_ASAP7_75t_R 8 BUFx16f_ASAP7_75t_R
set fanout_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getITerms]] <= 65} continue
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
    build_enable_tree $name 24 BUFx4_ASAP7_75t_R
}
foreach net [$block getNets] {
    if {[string match scan_en* [$net getName]]} continue
    if {[$net getName] in $fanout_nets || [regexp {_tree_\d+_\d+_net$} [$net getName]]} {
        $net setDoNotTouch 0
    }
}

# PORT BUFFERS
# Each signal port gets a buffer of its own beside its pin. buffer_ports leaves out the
# clocks and scan_en, which is under case analysis and already drives its tree.
buffer_ports

# REPAIR
estimate_parasitics -placement
repair_design -verbose

# REPAIR_SETUP=0 skips setup repair, for trial passes on a netlist too far from the
# clock for repair_timing to converge. The TNS pass is held to the worst 5% of the
# endpoints: with 11,000 failing, the full pass would run for hours. The iteration cap
# ends a pass that holds one endpoint for thousands of iterations, as the LLR
# generator's normalizer did at -637 ps for over an hour.
if {$::env(REPAIR_SETUP)} {
    repair_timing -setup -setup_margin 0 -repair_tns 5 -max_iterations 1500 -verbose
}

# DETAIL PLACEMENT
# The default search of 27 um left a register of the LLR FIFO unplaced in one run
# (DPL-0036), and the gate copies of the tree stage sit at the centre of their loads,
# which can fall on a macro. Every legalization before routing searches 100 um.
detailed_placement -max_displacement {100 100}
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

# WORST PATH BY UNIT
set units {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} {
        dict set units $unit 1
    }
}
file delete $build/logs/7_place_units.rpt
foreach unit [lsort [dict keys $units]] {
    set ends [get_pins -quiet $unit.*/D]
    if {[llength $ends]} {
        report_checks -to $ends -path_delay max -format full -fields {fanout cap slew} \
            >> $build/logs/7_place_units.rpt
    }
}
save_stage 7_place
write_verilog $build/7_place.v
