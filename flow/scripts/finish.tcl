source [file join [file dirname [info script]] load.tcl]
read_db $build/10_eco.odb

set block [ord::get_db_block]
set ::clock_tree_built 1
set ::scan_enable_free 0
read_constraints constraints/mdet_func.sdc
source $platform/setRC.tcl

# FILLER
# Each gap takes a filler of its neighbours' Vt. Decap cells are left out, since
# placed after routing their M1 can break spacing to the wires.
set fillers {}
foreach flavor {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

# NET NAMES
# A net that shares an instance's name breaks Verilog readers (Yosys) and SPEF readers.
# The placement trees made such nets before f245e54; any that remain are renamed.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "nets renamed apart from instances: $renamed"

save_stage 11_final
write_def $build/11_final.def
write_verilog $build/11_final.v

# IR DROP ESTIMATE
# The platform gives M8 and M9 no resistance, which stops the grid analysis. These are
# the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
estimate_parasitics -placement
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type BUMPS -error_file $build/logs/11_ir_$net.rpt
}

# REPORTS
report_design_area
