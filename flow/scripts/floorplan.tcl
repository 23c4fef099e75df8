source [file join [file dirname [info script]] load.tcl]

read_views
read_verilog $build/1_synth.v
link_design mdet
set block [ord::get_db_block]

# DEAD LOGIC
# Hierarchical synthesis can leave a gate whose output drives nothing, and its inputs
# would then count as endpoints without a check. Such cells are removed until none is
# left.
set removed 0
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set loaded 1
            }
        }
        if {$outputs > 0 && !$loaded} {
            lappend dead $inst
        }
    }
    if {[llength $dead] == 0} break
    foreach inst $dead {
        odb::dbInst_destroy $inst
    }
    incr removed [llength $dead]
}
puts "removed $removed cells that drive nothing"

# Setup repair sees functional mode only. scan_en is a static signal there.
set ::scan_enable_free 0
read_constraints constraints/mdet_func.sdc
check_constraints

# SYNTHESIS BUFFERS
# ABC buffers a high-fanout net as a chain of small buffers with ten loads each. Placed,
# such a chain put 750 ps on the inversion's valid, so the buffers go before the outline
# is sized, and the placement stage buffers those nets as trees.
remove_buffers

set site_width 0.054
set row_height 0.27

# AREA
# Scan replacement later swaps every DFFHQNxN for SDFHxN of the same flavor, so
# its area is counted here and the outline holds after the swap.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> drive flavor]} {
        set scan_master [[ord::get_db] findMaster SDFHx${drive}_$flavor]
        set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
    }
}

# OUTLINE
# The die is the bounding box, W wide and H = 1.6 W tall, with the northeast notch
# (0.4 W by 0.45 H) blocked for cells, wires and pins. The core keeps a margin m from
# the die and from the notch, so the L-shaped core has the area
#   (W - 2m) (1.6 W - 2m) - 0.4 W * 0.72 W = 1.312 W^2 - 5.2 m W + 4 m^2
# and W follows from setting that equal to (cells + scan growth + macros) / 0.53.
set margin 1.08
set utilization 0.53
set core_target [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set a 1.312
set b [expr {-5.2 * $margin}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set height [expr {1.6 * $width}]

set core_width [expr {round(($width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($height - 2 * $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set notch_x [expr {$margin + round((0.6 * $die_width - $margin) / $site_width) * $site_width}]
set notch_y [expr {$margin + round((0.55 * $die_height - $margin) / $row_height) * $row_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# NOTCH
# A rectangular die with the notch blocked keeps every later tool (tracks, grid,
# router, abstract) on its ordinary path. The rows above the notch's floor end
# a margin short of its west edge.
set row_end [units [expr {$notch_x - $margin}]]
set notch_floor [units [expr {$notch_y - $margin}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_floor} continue
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($row_end - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

source $platform/openRoad/make_tracks.tcl

set notch [list [units $notch_x] [units $notch_y] [units $die_width] [units $die_height]]
odb::dbBlockage_create $block [units [expr {$notch_x - $margin}]] [units [expr {$notch_y - $margin}]] \
    [units $die_width] [units $die_height]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$notch
}

# The later stages and the floorplan check read the outline from the database.
foreach {name value} [list notch_x $notch_x notch_y $notch_y margin $margin \
                          synth_cell_area $cell_area scan_growth $scan_growth macro_area $macro_area] {
    odb::dbDoubleProperty_create $block mdet_$name $value
}

set core_area [expr {$core_width * $core_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
puts [format "cells %.1f um2 (scan growth %.1f), macros %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "die %.3f x %.3f um, notch from (%.3f, %.3f), L-shaped core %.1f um2" \
          $die_width $die_height $notch_x $notch_y $core_area]
puts [format "utilization after scan replacement %.2f%%" \
          [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_area}]]

save_stage 2_floorplan
