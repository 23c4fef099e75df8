set fast_corner 1
source [file join [file dirname [info script]] load.tcl]
read_db $build/10_detail_route.odb

set block [ord::get_db_block]
set ::clock_tree_built 1
set ::scan_enable_free 0
read_constraints constraints/mdet_func.sdc
source $platform/setRC.tcl

# EXTRACTED PARASITICS
# The platform's extraction rules have one corner, read for both timing corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/10_eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ECO_REPAIR=0 passes the routed database on unchanged. On build/next_dirty the
# reroute after 65 hold buffers reached 3.6 million violations halfway through its
# first pass, so a first pass to GDS goes without the repair until that is understood.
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
    global_route -start_incremental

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
        repair_timing -setup -setup_margin 0 -repair_tns 5 -skip_buffering -verbose
    }
    detailed_placement
    check_placement -verbose

    # REROUTE
    # Every net on a changed or moved cell loses its wires and is routed again from
    # incremental global routes.
    set after [cell_state]
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    puts "ECO: [dict size $touched] nets to reroute"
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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/10_eco.spef
}
check_constraints
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage 10_eco
