# UNIT REGIONS
# Fences for the Gram and matched filter unit and for the lanes with the minimum search,
# during global placement only. Global placement keeps every other cell out of a fence,
# and the legalizer would do the same to the buffers that repair adds later, since they
# join no group. The fences are therefore removed again once global placement is done.
#
# Global placement takes a group's free area as its region's area less the area of
# every fixed cell in the core (GPL-0301, GPL-0302), macros and taps included. A fence
# of 21,806 um2 for the inversion read 161.8% and stopped the run (build/h1r), and
# smaller fences got a negative density target and never spread. Each region therefore
# also holds the notch, which has no rows and about the area of the macros and taps.

proc unit_cells {units} {
    set pattern "^([join $units |])\[./\]"
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp $pattern [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Global placement pads each cell by one site on either side, and judges a region's
# density with the padding.
proc padded_area {cells} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + ([microns [$master getWidth]] + 0.108) * [microns [$master getHeight]]}]
    }
    return $area
}

proc fixed_area {left bottom right top} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        set x0 [expr {max($left, [microns [$box xMin]])}]
        set y0 [expr {max($bottom, [microns [$box yMin]])}]
        set x1 [expr {min($right, [microns [$box xMax]])}]
        set y1 [expr {min($top, [microns [$box yMax]])}]
        if {$x1 > $x0 && $y1 > $y0} {
            set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
        }
    }
    return $area
}

proc macro_edge {pattern side} {
    set edges {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        lappend edges [microns [[$inst getBBox] $side]]
    }
    if {[string match *Min $side]} {
        return [tcl::mathfunc::min {*}$edges]
    }
    return [tcl::mathfunc::max {*}$edges]
}

proc row_edge {y} {
    set margin [outline margin]
    return [expr {$margin + ceil(($y - $margin) / 0.27) * 0.27}]
}

proc add_fence {name cells left bottom right top density} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [units $left] [units $bottom] [units $right] [units $top]
    set die [$block getDieArea]
    odb::dbBox_create $region [units [outline notch_x]] [units [outline notch_y]] [$die xMax] [$die yMax]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    set free [expr {($right - $left) * ($top - $bottom) - [fixed_area $left $bottom $right $top]}]
    set usage [expr {[padded_area $cells] / $free}]
    puts [format "fence %-12s (%7.2f %7.2f) to (%7.2f %7.2f), %6d cells, padded %8.1f um2 in %8.1f um2 (%.1f%%)" \
              $name $left $bottom $right $top [llength $cells] [padded_area $cells] $free [expr {100.0 * $usage}]]
    if {$usage > 0.97 * $density} {
        error "fence $name is too full for a placement density of $density"
    }
    return $free
}

# The Gram and matched filter unit fills the south band between the channel and Gram
# macros, whose pins face it, from the core's bottom edge up, at the given density.
proc gram_region {usage} {
    set halo 2.16
    set bottom [outline margin]
    set left [expr {[macro_edge *channel* xMax] + $halo}]
    set right [expr {[macro_edge *gram* xMin] - $halo}]
    set top [row_edge [expr {$bottom + [padded_area [unit_cells u_gram_mf]] / $usage / ($right - $left)}]]
    return [list $left $bottom $right $top]
}

# The lanes' fence holds their bit-slice registers. It spans the core east of the notch's
# west edge, from above the Gram macros to 12 um below the notch's floor, where the LLR
# FIFO and port buffers stay free to reach the LLR pins.
proc lane_region {} {
    set block [ord::get_db_block]
    set margin [outline margin]
    set left [outline notch_x]
    set right [expr {[microns [[$block getDieArea] xMax]] - $margin}]
    set bottom [row_edge [expr {[macro_edge *gram* yMax] + 3.0}]]
    set top [expr {[row_edge [expr {[outline notch_y] - $margin - 12.0}]] - 0.27}]
    return [list $left $bottom $right $top]
}

proc create_unit_regions {level density} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set margin [outline margin]
    set notch_x [outline notch_x]
    set notch_y [outline notch_y]
    set core_left $margin
    set core_bottom $margin
    set core_right [expr {[microns [$die xMax]] - $margin}]
    set core_top [expr {[microns [$die yMax]] - $margin}]
    set halo 2.16

    set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)
                         - ([microns [$die xMax]] - $notch_x) * ([microns [$die yMax]] - $notch_y)}]
    set fixed [fixed_area $core_left $core_bottom $core_right $core_top]
    set free_area [expr {$core_area - $fixed}]
    set movable {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        if {[[$inst getMaster] isBlock]} continue
        lappend movable $inst
    }
    set usage [expr {[padded_area $movable] / $free_area}]
    puts [format "padded cells %.1f um2 over %.1f um2 of free core (%.1f%%)" \
              [padded_area $movable] $free_area [expr {100.0 * $usage}]]

    set gram_cells [unit_cells u_gram_mf]
    set fenced [add_fence u_gram_mf $gram_cells {*}[gram_region $usage] $density]

    set lane_cells [unit_cells {u_lane u_min_search}]
    lassign [lane_region] left bottom right top
    set fenced [expr {$fenced + [add_fence u_lane $lane_cells $left $bottom $right $top $density]}]

    # Level 2 adds the inversion in the west leg, between the prior strips and the notch's
    # west edge, from just above the Gram fence and the channel macros upward. The rows
    # left above it are for the prior write path and mapper, beside the prior pins.
    set inversion_cells {}
    if {$level >= 2} {
        set inversion_cells [unit_cells u_inversion]
        set left [expr {[macro_edge *prior* xMax] + $halo}]
        set right [expr {$notch_x - $margin}]
        set bottom [row_edge [expr {max([lindex [gram_region $usage] 3] + 1.08, [macro_edge *channel* yMax] + $halo)}]]
        set top [row_edge [expr {$bottom + [padded_area $inversion_cells] / $usage / ($right - $left)}]]
        set top [expr {min($top, $core_top - 10.8)}]
        set fenced [expr {$fenced + [add_fence u_inversion $inversion_cells $left $bottom $right $top $density]}]
    }

    set notch_area [expr {([microns [$die xMax]] - $notch_x) * ([microns [$die yMax]] - $notch_y)}]
    puts [format "notch %.1f um2 added to each region, against %.1f um2 of fixed cells" $notch_area $fixed]

    set outside [expr {[padded_area $movable] - [padded_area $gram_cells] - [padded_area $lane_cells]
                       - [padded_area $inversion_cells]}]
    set room [expr {$free_area - $fenced}]
    puts [format "outside the fences: padded %.1f um2 in %.1f um2 (%.1f%%)" \
              $outside $room [expr {100.0 * $outside / $room}]]
    if {$outside / $room > 0.97 * $density} {
        error "the cells outside the fences are too dense for a placement density of $density"
    }
}

proc remove_unit_regions {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
    if {[llength [$block getRegions]] || [llength [$block getGroups]]} {
        error "unit regions were not all removed"
    }
}
