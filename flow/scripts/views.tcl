# VIEW_CORNER names the session: slow writes the parasitics, netlist, abstract and
# constraints with the slow timing view, fast writes the fast timing view. Each corner
# has a session of its own, since with both loaded the fast view takes the slow
# clock-to-output delays and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set fast_only [expr {$corner eq "fast"}]
source [file join [file dirname [info script]] load.tcl]
read_db $build/11_final.odb

set views $build/views
file mkdir $views
set ::clock_tree_built 1
set ::scan_enable_free 0

# PARASITICS, NETLIST AND ABSTRACT
if {$corner eq "slow"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/mdet.spef
    write_verilog $views/mdet.v
    write_abstract_lef -bloat_occupied_layers $views/mdet.lef
}

# TIMING MODEL
# The model is written without port drivers, because a driving cell on the clock port
# is counted into every arc.
set source [open constraints/mdet_func.sdc]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
set stripped [open $views/model_$corner.sdc w]
puts $stripped $text
close $stripped
read_constraints $views/model_$corner.sdc
read_spef $views/mdet.spef
write_timing_model -library_name mdet_$corner $views/mdet_$corner.lib

# CONSTRAINTS
# The written SDC is flat, with the port drivers, and needs no project script.
if {$corner eq "slow"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    write_sdc -no_timestamp $views/mdet_func.sdc
}
