set fast_corner 1
source [file join [file dirname [info script]] load.tcl]
read_db $build/10_detail_route.odb

set block [ord::get_db_block]
source [file join [file dirname [info script]] notch_band.tcl]
puts "notch band: [clip_notch_band] supply shapes cut back or removed"
set ::clock_tree_built 1
set ::scan_enable_free 0
read_constraints constraints/mdet_func.sdc
source $platform/setRC.tcl

# EXTRACTED PARASITICS
# Extraction orders every routed wire again, which drops the router's patches (minimum
# area, via end caps) and joins paths whose inner end extensions KLayout's DEF reader then
# loses. Wires are set aside before extraction and put back after it, to keep the routed
# shapes in the saved database and the GDS.
proc extract_spef {path} {
    set block [ord::get_db_block]
    set kept {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set copy [odb::dbWire_create $block]
            $copy append $wire
            lappend kept $net $copy
        }
    }
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $path
    foreach {net copy} $kept {
        set ordered [$net getWire]
        if {$ordered ne "NULL"} {
            odb::dbWire_destroy $ordered
        }
        $copy attach $net
    }
}

# With ECO_REPAIR=0 the routed database is saved before any extraction, so that it keeps
# every shape the router drew. The routing check of runs/r26 found end-of-line, spacing and
# minimum-width markers at router patches in a database saved after the extraction above.
# Sign-off extracts and times the database on its own, so the stage then ends here.
if {!$::env(ECO_REPAIR)} {
    save_stage 10_eco
    exit
}

# The platform's extraction rules have one corner, read for both timing corners.
define_process_corner -ext_model_index 0 X
extract_spef $build/10_eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/10_eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

if {$::env(ECO_REPAIR)} {
    # Cells and their pins before the edits, to find what the repair touched.
    proc cell_state {} {
        set state {}
        foreach inst [[ord::get_db_block] getInsts] {
            set pins {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
            }
            dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
        }
        return $state
    }
    set before [cell_state]

    # Routed cells are locked, so legalization moves only new and resized ones. Without
    # this the legalizer shifted neighbours of the 65 hold buffers of build/next_dirty,
    # and the reroute reached 3.6 million violations in its first pass.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental

    # CFG_CLK INSERTION DELAY
    # The clock tree stage balances cfg_clk against core_clk; on a database routed before
    # it did, the chain is added here.
    source [file join [file dirname [info script]] cfg_clk_delay.tcl]
    balance_cfg_clk

    # TIE CELLS
    # One TIELO drove the 16 unused cfg_rdata bits and 22 inputs across the die, at a
    # slew of 1.49 ns by sign-off (runs/r18). Each load gets a tie of its own.
    repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
    repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

    # SLEW AND CAPACITANCE
    # The scan_en tree was kept as built through placement and the clock tree stage.
    # Its upper nets span a quarter of the die and missed the slew limit at 554 pins
    # in build/next_dirty, so repair_design may now buffer and size it.
    # Sign-off's own extraction put 486 other pins of build/f1 just over the 320 ps
    # limit (median 331 ps) where this stage saw 77, so the repair aims 20% below it.
    foreach net [$block getNets] {
        if {[string match scan_en* [$net getName]]} {
            $net setDoNotTouch 0
        }
    }

    # CLOCKED CELLS
    # A flop, clock gate or lockup latch that is resized or swapped to another Vt changes
    # its master, so its clock net was routed again and the tree's skew changed: the ECO of
    # runs/r35 left setup -238.0 ps and hold -24.5 ps on a database that read -154.5 and
    # -8.8 ps. Their masters are barred from the slew and setup repairs, so those cells keep
    # their size and Vt.
    set clocked_masters [get_lib_cells {*/SDF* */DFF* */ICG* */DLL*}]
    proc hold_clocked {flag} {
        if {$flag} {
            set_dont_use $::clocked_masters
        } else {
            unset_dont_use $::clocked_masters
        }
    }
    puts "ECO: [llength $clocked_masters] clocked masters keep their cells"
    hold_clocked 1
    repair_design -slew_margin 20 -cap_margin 10 -verbose
    hold_clocked 0

    # REPAIR
    # Hold first, with scan_en free so that shift paths are repaired too, then setup in
    # functional mode. Wire lengths stay as routed, so only sizing and short buffers help.
    set ::scan_enable_free 1
    unset_case_analysis [get_ports scan_en]
    read_constraints constraints/mdet_func.sdc
    repair_timing -hold -hold_margin 5 -verbose
    set ::scan_enable_free 0
    read_constraints constraints/mdet_func.sdc
    if {$::env(REPAIR_SETUP)} {
        # Bounded as in the earlier stages. Without a cap the pass on the routed
        # database of runs/r26 had not ended after 50 minutes.
        hold_clocked 1
        repair_timing -setup -setup_margin 0 -repair_tns 5 -skip_buffering -max_iterations 500 -verbose
        hold_clocked 0
    }
    # Resized cells are set free, since a larger cell overlaps its locked neighbours. The
    # bit-slice registers stand FIRM on their sites and go back to FIRM where they land.
    set firm {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[[$inst getMaster] getName] eq [lindex [dict get $before $name] 0]} continue
        if {[$inst getPlacementStatus] eq "FIRM"} {
            lappend firm $inst
        }
        $inst setPlacementStatus PLACED
    }
    detailed_placement -max_displacement {100 100}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $firm {
        $inst setPlacementStatus FIRM
    }
    puts "ECO: [llength $firm] bit-slice registers resized"
    check_placement -verbose

    # REROUTE
    # Every net on a changed or moved cell loses its wires and is routed again from
    # incremental global routes, the root of cfg_clk among them.
    set after [cell_state]
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    set clock_nets [llength [lmap net [dict values $touched] {expr {[$net getSigType] eq "CLOCK" ? 1 : [continue]}}]]
    puts "ECO: [dict size $touched] nets to reroute, $clock_nets of them clock nets"
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set_routing_layers -signal M2-M7 -clock M4-M7
    detailed_route -output_drc $build/logs/10_eco_drc.rpt -verbose 1
    if {![design_is_routed]} {
        error "nets are left unrouted after the ECO"
    }
}

# CHECKS AND REPORTS
check_antennas -report_file $build/logs/10_eco_antennas.rpt
if {$::env(ECO_REPAIR)} {
    save_stage 10_eco
}
extract_spef $build/10_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/10_eco.spef
}
check_constraints
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
