source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] bitslice.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] regions.tcl]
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
# third of the width to the east edge of the core. With unit regions it is the lanes'
# fence.
set die [$block getDieArea]
set margin [outline margin]
set gram_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *gram* [$inst getName]]} {
        set gram_top [expr {max($gram_top, [microns [[$inst getBBox] yMax]])}]
    }
}
set slice_region [list [expr {0.3 * [microns [$die xMax]]}] [expr {$gram_top + 3.0}] \
                      [expr {[microns [$die xMax]] - $margin - 1.0}] [expr {[outline notch_y] - $margin - 1.0}]]
if {$::env(UNIT_REGIONS)} {
    lassign [lane_region] left bottom right top
    set slice_region [list $left $bottom [expr {$right - 1.0}] [expr {$top - 1.0}]]
}
place_bit_slices {*}$slice_region $build/bitslice_sites.txt

# GLOBAL PLACEMENT
if {$::env(UNIT_REGIONS)} {
    create_unit_regions $::env(UNIT_REGIONS) 0.55
}
global_placement -density 0.55 -pad_left 1 -pad_right 1
if {$::env(UNIT_REGIONS)} {
    remove_unit_regions
}

stitch_scan_chains 8

# CHECKS
check_constraints
estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 6_global
