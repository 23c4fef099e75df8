source [file join [file dirname [info script]] load.tcl]
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc outline {name} {
    return [[odb::dbDoubleProperty_find [ord::get_db_block] mdet_$name] getValue]
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set margin [outline margin]
set notch_x [outline notch_x]
set notch_y [outline notch_y]
set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]

# MACRO QUERIES
proc find_macros {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

set channel_macros [find_macros fakeram_256x128 *channel*]
set gram_macros [find_macros fakeram_256x128 *gram*]
set prior_macros [find_macros fakeram7_2048x39 *prior*]

set expected [list channel 3 [llength $channel_macros] gram 2 [llength $gram_macros] prior 2 [llength $prior_macros]]
foreach {kind wanted found} $expected {
    if {$found != $wanted} {
        error "found $found $kind macros, the floorplan has places for $wanted"
    }
}
set all_macros [concat $channel_macros $gram_macros $prior_macros]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact $all_macros $inst] < 0} {
        error "macro [$inst getName] has no place in the floorplan"
    }
}

# ORIENTATION
# The side of the macro that carries its signal pins, seen from the placed instance.
proc pin_side {inst} {
    set box [$inst getBBox]
    set pins [odb::newSetFromRect 0 0 0 0]
    set left 1e12
    set right -1e12
    set bottom 1e12
    set top -1e12
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set left [expr {min($left, [$pin xMin])}]
        set right [expr {max($right, [$pin xMax])}]
        set bottom [expr {min($bottom, [$pin yMin])}]
        set top [expr {max($top, [$pin yMax])}]
    }
    set distances [list \
        west [expr {$right - [$box xMin]}] \
        east [expr {[$box xMax] - $left}] \
        south [expr {$top - [$box yMin]}] \
        north [expr {[$box yMax] - $bottom}]]
    set side ""
    set best 1e12
    foreach {name distance} $distances {
        if {$distance < $best} {
            set best $distance
            set side $name
        }
    }
    return $side
}

proc orientation_facing {inst side} {
    foreach orient {R0 R180 MY MX R90 R270 MYR90 MXR90} {
        $inst setOrient $orient
        if {[pin_side $inst] eq $side} {
            return $orient
        }
    }
    error "no orientation of [$inst getName] puts its pins on the $side side"
}

# place_macro moves the macro to put its pins on tracks, which can push it past the
# core's top or right edge. It is then placed again lower or further left.
proc place {inst x y side} {
    set orient [orientation_facing $inst $side]
    set top [expr {[microns [[[ord::get_db_block] getDieArea] yMax]] - $::margin}]
    set right [expr {[microns [[[ord::get_db_block] getDieArea] xMax]] - $::margin}]
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        $inst setPlacementStatus NONE
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        set box [$inst getBBox]
        set over_top [expr {[microns [$box yMax]] - $top}]
        set over_right [expr {[microns [$box xMax]] - $right}]
        if {$over_top <= 0 && $over_right <= 0} {
            return
        }
        set y [expr {$y - max(0, $over_top) - 0.048 * ($over_top > 0)}]
        set x [expr {$x - max(0, $over_right) - 0.048 * ($over_right > 0)}]
    }
}

proc footprint {inst} {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {[string match *R90 [$inst getOrient]] || [$inst getOrient] eq "R270"} {
        return [list $height $width]
    }
    return [list $width $height]
}

# MACRO PLACEMENT
# The gap between neighbouring macros is a pin-access channel. It equals two halos,
# so no standard-cell row survives in it.
set halo 2.16
set gap [expr {2 * $halo}]

# Prior strips stand upright at the top of the west leg, pins facing east to the logic.
set x $core_left
foreach inst $prior_macros {
    $inst setOrient R0
    lassign [footprint $inst] width height
    place $inst $x [expr {$core_top - $height}] east
    set x [expr {$x + $width + $gap}]
}
set prior_bottom [microns [[[lindex $prior_macros 0] getBBox] yMin]]

# Channel H macros stand upright in the southwest, pins facing east to the matched filter.
# Their pins are M4 stubs on one long edge, so a quarter turn would leave them off the M4
# tracks, where the detail router finds no access. Each pin edge faces a channel wide
# enough for cells and the escape routes.
set channel_gap 12.0
set x $core_left
foreach inst $channel_macros {
    $inst setOrient R0
    lassign [footprint $inst] width height
    place $inst $x $core_bottom east
    set x [expr {$x + $width + $channel_gap}]
}
set channel_top [expr {$core_bottom + $height}]

# Gram macros stand upright in the southeast corner, pins facing west to the lanes.
set x $core_right
foreach inst [lreverse $gram_macros] {
    $inst setOrient R0
    lassign [footprint $inst] width height
    set x [expr {$x - $width}]
    place $inst $x $core_bottom west
    set x [expr {$x - $gap}]
}

# MACRO CHECKS
proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set core_box [odb::Rect]
set notch_box [odb::Rect]
set faults {}
set grid [$tech getManufacturingGrid]
foreach inst $all_macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$box xMin] < [units $core_left] || [$box yMin] < [units $core_bottom] ||
        [$box xMax] > [units $core_right] || [$box yMax] > [units $core_top]} {
        lappend faults "$name lies outside the core"
    }
    if {[$box xMax] > [units [expr {$notch_x - $margin}]] && [$box yMax] > [units [expr {$notch_y - $margin}]]} {
        lappend faults "$name reaches into the notch"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    set needs_r90 [expr {$orient in {R90 R270 MXR90 MYR90}}]
    set needs_x [expr {$orient in {MX R180 MXR90}}]
    set needs_y [expr {$orient in {MY R180 MYR90}}]
    if {($needs_r90 && ![$master getSymmetryR90]) || ($needs_x && ![$master getSymmetryX]) ||
        ($needs_y && ![$master getSymmetryY])} {
        lappend faults "$name has orientation $orient, which its LEF symmetry does not allow"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed in place"
    }
}
for {set i 0} {$i < [llength $all_macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $all_macros]} {incr j} {
        set a [lindex $all_macros $i]
        set b [lindex $all_macros $j]
        if {[overlaps [$a getBBox] [$b getBBox]]} {
            lappend faults "[$a getName] overlaps [$b getName]"
        }
    }
}
if {[llength $faults]} {
    puts [join $faults \n]
    error "illegal macro placement"
}
foreach inst $all_macros {
    set box [$inst getBBox]
    puts [format "%-40s %-6s (%8.3f %8.3f) to (%8.3f %8.3f), pins %s" [$inst getName] [$inst getOrient] \
              [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [pin_side $inst]]
}

# PINS
# Pins alternate between two layers to halve their pitch on each.
proc track {layer coordinate direction} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$direction eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set value [units $coordinate]
    return [microns [expr {$origin + round(double($value - $origin) / $step) * $step}]]
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Spreads the ports evenly along one edge. The edge is vertical at x = position, or
# horizontal at y = position, and the pin shapes reach into the die by inward.
proc place_edge {names layers edge position from to inward} {
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    if {$step * [llength $layers] < 0.4} {
        error "[llength $names] pins do not fit between $from and $to um"
    }
    set depth 0.24
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        set along [expr {$from + ($index + 0.5) * $step}]
        if {$edge eq "vertical"} {
            set location [list [expr {$position + $inward * $depth / 2}] [track $layer $along y]]
            set size [list $depth $width]
        } else {
            set location [list [track $layer $along x] [expr {$position + $inward * $depth / 2}]]
            set size [list $width $depth]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        incr index
    }
}

set clearance 2.0

# Samples on the west edge, between the channel stack and the prior strips.
set sample_top [expr {min($prior_bottom - $clearance, 0.5 * $die_height)}]
place_edge [port_names {smp_valid smp_ready smp_tag* smp_data*}] {M4 M6} vertical 0 \
    [expr {$channel_top + $clearance}] $sample_top 1

# Priors on the notch's west-facing edge, LLRs on its south-facing edge.
place_edge [port_names {pri_valid pri_ready pri_tag* pri_data*}] {M4 M6} vertical $notch_x \
    [expr {$notch_y + $clearance}] [expr {$die_height - $clearance}] -1
place_edge [port_names {llr_valid llr_ready llr_tag* llr_data*}] {M5 M7} horizontal $notch_y \
    [expr {$notch_x + $clearance}] [expr {$die_width - $clearance}] -1

# South edge, west to east: channel, core clock and reset, register port, scan.
set south_ports [port_names {chn_valid chn_ready chn_tag* chn_data* core_clk core_rst_n
    cfg_clk cfg_rst_n cfg_req cfg_ack cfg_write cfg_addr* cfg_wdata* cfg_rdata* scan_en scan_in* scan_out*}]
place_edge $south_ports {M5 M7} horizontal 0 $clearance [expr {$die_width - $clearance}] 1

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}

# TAPS
tapcell -distance 30 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo \
    -halo_width_y $halo

save_stage 3_macros
