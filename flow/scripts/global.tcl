source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] bitslice.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
read_db $build/5_scan.odb

set block [ord::get_db_block]
# Setup repair sees functional mode only. scan_en is a static signal there.
set ::scan_enable_free 0
read_constraints constraints/mdet_func.sdc
source $platform/setRC.tcl

proc outline {name} {
    return [[odb::dbDoubleProperty_find [ord::get_db_block] mdet_$name] getValue]
}

# BIT-SLICE SEEDS
# The region lies between the top of the Gram macros and the notch's floor, from a
# third of the width to the east edge of the core.
set die [$block getDieArea]
set margin [outline margin]
set gram_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *gram* [$inst getName]]} {
        set gram_top [expr {max($gram_top, [microns [[$inst getBBox] yMax]])}]
    }
}
place_bit_slices \
    [expr {0.3 * [microns [$die xMax]]}] \
    [expr {$gram_top + 3.0}] \
    [expr {[microns [$die xMax]] - $margin - 1.0}] \
    [expr {[outline notch_y] - $margin - 1.0}] \
    $build/bitslice_sites.txt

# GLOBAL PLACEMENT
global_placement -density 0.55 -pad_left 1 -pad_right 1

stitch_scan_chains 8

# CHECKS
check_constraints
estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 6_global
