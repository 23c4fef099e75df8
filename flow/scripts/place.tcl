source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] enable_tree.tcl]
read_db $build/6_global.odb

# Setup repair sees functional mode only. scan_en is a static signal there.
set ::scan_enable_free 0
read_constraints constraints/mdet_func.sdc
source $platform/setRC.tcl

# WEAK CELLS
# Synthesis bars the fractional drives, but its list does not reach OpenROAD, and the
# gate cloning of setup repair put an OAI21xp5 of 86.5 ps on the worst path (runs/r35).
# The hold buffers of the later stages are fractional drives too, so the bar is set
# here only.
set_dont_use [get_lib_cells -quiet {*/*xp*_ASAP7_75t_* */*x1p*_ASAP7_75t_*}]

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
# The buffer is named: left to choose, buffer_ports took the slow HB3xp67 hold buffer
# for 365 of 517 ports, 172 ps on pri_valid alone at 14 fF (5a55199 placed).
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R

# TIE CELLS
# Synthesis leaves one tie cell for all constant inputs and outputs. Each load gets a tie
# of its own beside it, since a single one drove a net across the die at 1.49 ns.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# REPAIR
estimate_parasitics -placement
repair_design -verbose

# WEAK DRIVERS
# repair_timing works one path at a time and reaches only some hundreds of the
# failing endpoints. The paths it never reached held x1 gates driving 10 to 27 fF
# at 100 to 200 ps (build/g4), so every gate on a failing path whose output slew
# exceeds 100 ps first takes the next drive of its own kind and VT. A third round
# lost WNS to the larger input loads, so there are two. Flops, port buffers and
# the fractional drives are left alone.
proc drive_of {master} {
    if {[regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind drive fast vt]} {
        return [list $kind $drive $vt]
    }
    return {}
}

proc next_drive {master} {
    lassign [drive_of $master] kind drive vt
    set best ""
    set best_drive 0
    foreach cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        set parsed [drive_of $name]
        if {[lindex $parsed 0] ne $kind} continue
        set size [lindex $parsed 1]
        if {$size > $drive && ($best eq "" || $size < $best_drive)} {
            set best $name
            set best_drive $size
        }
    }
    return $best
}

proc size_weak_drivers {slew_limit} {
    set count 0
    foreach pin [get_pins -hierarchical -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack >= 0} continue
        if {[get_property $pin slew_max] <= $slew_limit} continue
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {[string match SDF* $master] || [drive_of $master] eq ""} continue
        if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
        set bigger [next_drive $master]
        if {$bigger ne ""} {
            replace_cell $inst $bigger
            incr count
        }
    }
    estimate_parasitics -placement
    puts "weak drivers: $count resized"
}

# REPAIR_SETUP=0 skips setup repair, for trial passes on a netlist too far from the
# clock for repair_timing to converge. The TNS pass is held to the worst 5% of the
# endpoints: with 11,000 failing, the full pass would run for hours. The iteration cap
# ends a pass that holds one endpoint for thousands of iterations, as the LLR
# generator's normalizer did at -637 ps for over an hour. At 1,500 the WNS pass was
# still gaining about 1 ps every ten iterations when the cap ended it (build/g4), so
# the cap is 3,000, and each pass may change up to ten gates of its path.
# PLACE_ITERATIONS sets another cap: on the full netlist an iteration takes more
# than twice as long as on build/g4, and 1,070 iterations took 55 minutes.
# SLVT ON FAILING PATHS
# repair_timing swaps the threshold only on the paths it reaches. Before it, every
# RVT or LVT gate or flop whose output has negative slack takes its SLVT twin, worst
# first, until SLVT makes up SLVT_SHARE percent of the cells, below the 28% cap that
# repair_timing's own swaps then share. On the placed 5a55199 this took TNS from
# -140.3 to -35.9 ns at 26%, with WNS nearly unchanged, since the worst paths were
# SLVT already.
proc cell_count {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    return [list $cells $slvt]
}

proc swap_failing_to_slvt {share} {
    lassign [cell_count] cells slvt
    set budget [expr {int($share / 100.0 * $cells) - $slvt}]
    set candidates {}
    foreach pin [get_pins -hierarchical -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack >= 0} continue
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> kind]} continue
        if {[string match ICG* $master] || [[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
        lappend candidates [list $slack [get_full_name $inst] ${kind}_ASAP7_75t_SL]
    }
    set count 0
    foreach candidate [lsort -real -index 0 $candidates] {
        if {$count >= $budget} break
        lassign $candidate slack name twin
        set inst [get_cells $name]
        if {[get_property $inst ref_name] eq $twin || [llength [get_lib_cells -quiet */$twin]] == 0} continue
        replace_cell $inst $twin
        incr count
    }
    estimate_parasitics -placement
    lassign [cell_count] cells slvt
    puts [format "slvt swap: %d cells, SLVT %.1f%% of %d" $count [expr {100.0 * $slvt / $cells}] $cells]
}

if {$::env(REPAIR_SETUP)} {
    size_weak_drivers 100
    size_weak_drivers 100
    report_worst_slack -max
    report_tns
    swap_failing_to_slvt $::env(SLVT_SHARE)
    report_worst_slack -max
    report_tns

    # Port buffers and the wire buffers of repair_design crowd the pins, and the
    # final legalization moved 179 of them by 10 to 51 um, which cost the LLR and
    # scan_out ports 11 ps after repair (build/rep1). Legalizing here lets
    # repair_timing see those moves.
    detailed_placement -max_displacement {100 100}
    # The database before setup repair, so that repair settings can be judged from it
    # without placing again.
    write_db $build/7_place_repair_start.odb
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0 -repair_tns 5 -max_iterations $::env(PLACE_ITERATIONS) \
        -max_repairs_per_pass 10 -verbose
}

# DETAIL PLACEMENT
# The default search of 27 um left a register of the LLR FIFO unplaced in one run
# (DPL-0036), and the gate copies of the tree stage sit at the centre of their loads,
# which can fall on a macro. Every legalization before routing searches 100 um.
detailed_placement -max_displacement {100 100}
optimize_mirroring
check_placement -verbose
lassign [cell_count] cells slvt
puts [format "SLVT %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]

# CHECKS AND REPORTS
check_constraints
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $build/logs/7_place_paths.rpt
report_design_area

# WORST PATH BY UNIT
# A flat netlist names a unit's cells u_unit.name, one with kept hierarchy u_unit/name.
set units {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_[a-z_]+)[./]} [$inst getName] prefix unit]} {
        dict set units $unit $prefix
    }
}
file delete $build/logs/7_place_units.rpt
foreach unit [lsort [dict keys $units]] {
    set ends [get_pins -quiet [dict get $units $unit]*/D]
    if {[llength $ends]} {
        report_checks -to $ends -path_delay max -format full -fields {fanout cap slew} \
            >> $build/logs/7_place_units.rpt
    }
}
save_stage 7_place
write_verilog $build/7_place.v
