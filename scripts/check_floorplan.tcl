set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/6_place.odb"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
if {$stage ni {global place final}} {
    error "CHECK_STAGE is $stage, not global, place or final"
}
read_db $database

set block [ord::get_db_block]
set failures 0

proc report {ok item detail} {
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc outline {name} {
    set property [odb::dbDoubleProperty_find [ord::get_db_block] mdet_$name]
    if {$property eq "NULL"} {
        error "the database has no outline property mdet_$name"
    }
    return [$property getValue]
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc intersects {box left bottom right top} {
    return [expr {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]}]
}

set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set margin [outline margin]
set notch_x [outline notch_x]
set notch_y [outline notch_y]

# OUTLINE
set ratio [expr {$height / $width}]
report [expr {abs($ratio - 1.6) < 0.01}] outline_ratio [format "%.3f (1.6 wanted)" $ratio]
set notch_width [expr {($width - $notch_x) / $width}]
set notch_height [expr {($height - $notch_y) / $height}]
report [expr {abs($notch_width - 0.40) < 0.005 && abs($notch_height - 0.45) < 0.005}] notch_size \
    [format "%.3f W by %.3f H (0.40 by 0.45 wanted)" $notch_width $notch_height]

# UTILIZATION
# The outline is sized from the synthesized cells plus the scan swap, which must give
# 53% within 0.5 points (rounding to sites and rows moves it by less). Taps, lockup
# latches and placement repair come on top: up to 6 points more is accepted, and more
# than that means the outline should be sized again. Fillers and decaps of the final
# database count neither as area nor as cells.
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
set planned [expr {100.0 * ([outline synth_cell_area] + [outline scan_growth] + [outline macro_area]) / $core_area}]
report [expr {abs($planned - 53.0) <= 0.5}] utilization_outline [format "%.2f%% (53 +-0.5)" $planned]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set dff_q 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match DFFHQx4* $name]} {
        incr dff_q
    }
    if {[string match DFF* $name]} {
        incr plain_flops
    }
}
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report [expr {$placed >= 52.5 && $placed <= 59.0}] utilization_placed [format "%.2f%% (53 -0.5 +6)" $placed]
report [expr {100.0 * $slvt / $cells <= 28.0}] slvt_share [format "%.1f%% of %d cells (28%% at most)" [expr {100.0 * $slvt / $cells}] $cells]
report [expr {$dff_q == 0 && $plain_flops == 0}] scan_flops "$dff_q DFFHQx4, $plain_flops flops without scan"

# ROUTING
# A final database without wires is the wrong file, and the keep-out below would pass it.
if {$stage eq "final"} {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    report [expr {$routed > 0}] final_routing "$routed nets carry routing"
}

# NOTCH KEEP-OUT
# After global placement, before legalization, a standard cell may still overlap the
# notch. It cannot stay there, since the notch has no rows, so at that stage such cells
# are counted and printed but do not fail the check. Macros never may.
set global_stage [expr {$stage eq "global"}]
set inside {}
set unlegalized 0
foreach inst [$block getInsts] {
    if {[intersects [$inst getBBox] [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] [$die xMax] [$die yMax]]} {
        if {$global_stage && ![[$inst getMaster] isBlock]} {
            incr unlegalized
            continue
        }
        lappend inside "cell [$inst getName]"
    }
}
if {$unlegalized} {
    puts "note: $unlegalized standard cells overlap the notch before legalization"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[intersects $sbox [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] [$die xMax] [$die yMax]]} {
                lappend inside "wire of [$net getName]"
            }
        }
    }
}

# Signal wires are read from the DEF that the final stage writes beside its database,
# since this OpenROAD hands a wire's box to Tcl in a form it cannot read.
if {$stage eq "final"} {
    set def_path "[file rootname $::env(PLACED_DB)].def"
    set counter [file join [file dirname [info script]] def_wires_in_box.py]
    if {[catch {exec python3 $counter $def_path [ord::microns_to_dbu $notch_x] \
                    [ord::microns_to_dbu $notch_y] [$die xMax] [$die yMax]} result]} {
        lappend inside "signal wires ($result)"
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[intersects $box [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] [$die xMax] [$die yMax]]} {
                lappend inside "pin [$bterm getName]"
            }
        }
    }
}
set rows_inside 0
foreach row [$block getRows] {
    if {[intersects [$row getBBox] [ord::microns_to_dbu [expr {$notch_x - $margin}]] [ord::microns_to_dbu [expr {$notch_y - $margin}]] [$die xMax] [$die yMax]]} {
        incr rows_inside
    }
}
report [expr {[llength $inside] == 0 && $rows_inside == 0}] notch_keepout \
    "[llength $inside] objects and $rows_inside rows inside[expr {[llength $inside] ? ": [lrange $inside 0 4]" : ""}]"

# PIN SIDES AND LAYERS
proc pin_box {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return $box
}

proc edge_of {box} {
    global width height notch_x notch_y
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    if {$left <= 0.001} { return west }
    if {$bottom <= 0.001} { return south }
    if {abs($right - $notch_x) <= 0.001 && $bottom >= $notch_y} { return notch_west }
    if {abs($top - $notch_y) <= 0.001 && $left >= $notch_x} { return notch_south }
    if {abs($right - $width) <= 0.001} { return east }
    if {abs($top - $height) <= 0.001} { return north }
    return inside
}

set prior_bottom $height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *prior* [$inst getName]]} {
        set prior_bottom [expr {min($prior_bottom, [microns [[$inst getBBox] yMin]])}]
    }
}
set sides {smp_* west pri_* notch_west llr_* notch_south chn_* south cfg_* south scan_* south}
set misplaced {}
set high_layers {}
set extent {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name has no pin"
        continue
    }
    set box [pin_box $bterm]
    set layer [[$box getTechLayer] getName]
    if {$type in {POWER GROUND}} {
        if {$layer ni {M8 M9}} {
            lappend high_layers "$name on $layer"
        }
        continue
    }
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        lappend high_layers "$name on $layer"
    }
    foreach {pattern side} $sides {
        if {![string match $pattern $name]} continue
        set edge [edge_of $box]
        if {$edge ne $side} {
            lappend misplaced "$name on $edge, not $side"
        }
        set x [microns [$box xMin]]
        set y [microns [$box yMin]]
        if {$pattern eq "smp_*" && ($y > 0.5 * $height || $y > $prior_bottom)} {
            lappend misplaced "$name above the lower half or beside the prior strips"
        }
        dict lappend extent $pattern $x
    }
}
if {[dict exists $extent chn_*] && [dict exists $extent cfg_*]} {
    if {[tcl::mathfunc::min {*}[dict get $extent cfg_*]] <= [tcl::mathfunc::max {*}[dict get $extent chn_*]]} {
        lappend misplaced "register port pins are not all east of the channel pins"
    }
}
report [expr {[llength $misplaced] == 0}] pin_sides \
    "[llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
report [expr {[llength $high_layers] == 0}] pin_layers \
    "signals on M1 to M7, supplies on M8 or M9[expr {[llength $high_layers] ? ": [lrange $high_layers 0 4]" : ""}]"

# PIN CLEARANCE
# Every signal pin keeps at least its layer's minimum spacing from each supply shape on
# that layer. Straps that ran under the notch-floor pins shorted VSS to three LLR pins in
# the GDS of runs/r18.
proc buckets {left bottom right top} {
    set size [ord::microns_to_dbu 10.0]
    set found {}
    for {set i [expr {$left / $size}]} {$i <= $right / $size} {incr i} {
        for {set j [expr {$bottom / $size}]} {$j <= $top / $size} {incr j} {
            lappend found "$i $j"
        }
    }
    return $found
}
set pin_boxes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set gap [$layer getSpacing]
            set pin [list [$bterm getName] \
                [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
                [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
            # Pins are filed in 10 um buckets, so each supply shape meets only its neighbours.
            foreach bucket [buckets {*}[lrange $pin 1 end]] {
                dict lappend pin_boxes "[$layer getName] $bucket" $pin
            }
        }
    }
}
set crowded {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set layers {}
                foreach via_box [[expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}] getBoxes] {
                    if {[$via_box getTechLayer] ne "NULL"} {
                        lappend layers [[$via_box getTechLayer] getName]
                    }
                }
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            foreach layer $layers {
                foreach bucket [buckets [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    if {![dict exists $pin_boxes "$layer $bucket"]} continue
                    foreach pin [dict get $pin_boxes "$layer $bucket"] {
                        lassign $pin name left bottom right top
                        if {[intersects $box $left $bottom $right $top]} {
                            dict set crowded "$name and [$net getName] on $layer" 1
                        }
                    }
                }
            }
        }
    }
}
set crowded [dict keys $crowded]
report [expr {[llength $crowded] == 0}] pin_clearance \
    "[llength $crowded] signal pins within spacing of a supply shape[expr {[llength $crowded] ? ": [lrange $crowded 0 4]" : ""}]"

# MACRO ORIENTATION
proc pin_side {inst} {
    set box [$inst getBBox]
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
    set best 1e12
    foreach {name distance} [list west [expr {$right - [$box xMin]}] east [expr {[$box xMax] - $left}] \
                                 south [expr {$top - [$box yMin]}] north [expr {[$box yMax] - $bottom}]] {
        if {$distance < $best} {
            set best $distance
            set side $name
        }
    }
    return $side
}
set facing {*channel* east *gram* west *prior* east}
set wrong {}
set found 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr found
    set side [pin_side $inst]
    foreach {pattern wanted} $facing {
        if {[string match $pattern [$inst getName]] && $side ne $wanted} {
            lappend wrong "[$inst getName] faces $side, not $wanted"
        }
    }
}
report [expr {$found == 7 && [llength $wrong] == 0}] macro_orientation \
    "$found macros[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ", pins toward the logic"}]"

# SCAN CHAINS
# The clock port behind each clock net is remembered, since a gated clock net has
# some 13,000 pins and every flop on it would walk them again.
array set clock_port_of_net {}
proc clock_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set key [$net getName]
    if {![info exists ::clock_port_of_net($key)]} {
        set ::clock_port_of_net($key) [trace_clock_port $net]
    }
    return $::clock_port_of_net($key)
}

# Latency balancing in the clock tree puts a hundred or more delay buffers in series, so
# the walk back to the port allows far more stages than a plain tree has.
proc trace_clock_port {net} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# The scan elements and output ports that a net reaches through buffers and inverters.
# Placement repair also buffers a flop's functional loads and moves them behind the
# port's buffer, so every branch is followed and exactly one link must be found.
proc scan_links {net depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port $bterm]
        }
    }
    if {$depth > 8} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list latch $inst]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_links $output [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc next_link {net} {
    set found [scan_links $net 0]
    if {[llength $found] == 1} {
        return [lindex $found 0]
    }
    return {}
}

set lengths {}
set chain_faults {}
set lockup_faults {}
set end_faults {}
set lockups 0
set changes 0
set on_chains 0
for {set i 0} {$i < 8} {incr i} {
    set bterm [$block findBTerm "scan_in\[$i\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$i\] is not connected"
        lappend lengths 0
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set previous_port ""
    set latched 0
    while {1} {
        set link [next_link $net]
        if {![llength $link]} {
            lappend chain_faults "chain $i stops after $length flops"
            break
        }
        lassign $link kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$i\]"} {
                lappend chain_faults "chain $i ends on [$object getName]"
            }
            break
        }
        if {$kind eq "latch"} {
            set latched 1
            incr lockups
            set latch_port [clock_port [$object findITerm CLK]]
            if {$latch_port ne $previous_port} {
                lappend lockup_faults "[$object getName] of chain $i is on $latch_port, not on the launching $previous_port"
            }
            set net [[$object findITerm Q] getNet]
            continue
        }
        set port [clock_port [$object findITerm CLK]]
        if {$port eq ""} {
            lappend chain_faults "[$object getName] has no clock from a port"
        }
        if {$previous_port ne "" && $port ne $previous_port} {
            incr changes
            if {!$latched} {
                lappend lockup_faults "chain $i changes clock at [$object getName] without a lockup latch"
            }
        }
        set previous_port $port
        set latched 0
        set last $object
        incr length
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $i stops at [$object getName]"
            break
        }
    }
    if {$last ne "" && [string match *stage1_q* [$last getName]]} {
        lappend end_faults "chain $i ends on the first stage [$last getName]"
    }
    lappend lengths $length
    incr on_chains $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
report [expr {[llength $chain_faults] == 0 && $on_chains == $scan_flops}] scan_chains \
    "8 chains hold $on_chains of $scan_flops scan flops[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 3]" : ""}]"
report [expr {$shortest > 0 && $longest <= 1.05 * $shortest}] scan_balance "lengths $lengths (within 5%)"
report [expr {[llength $lockup_faults] == 0}] scan_lockup \
    "$changes clock changes, $lockups lockup latches[expr {[llength $lockup_faults] ? ": [lrange $lockup_faults 0 3]" : ""}]"
report [expr {[llength $end_faults] == 0}] scan_ends \
    "[llength $end_faults] chains end on a synchronizer's first stage[expr {[llength $end_faults] ? ": [lrange $end_faults 0 3]" : ""}]"

# BIT-SLICE SITES
set sites_file [expr {[info exists ::env(BITSLICE_SITES)] ? $::env(BITSLICE_SITES) : "$build/bitslice_sites.txt"}]
if {![file exists $sites_file]} {
    report 0 bitslice_sites "$sites_file is missing"
} else {
    set total 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[regexp {^(u_lane|u_min_search)[./]} [$inst getName]]} { incr total }
    }
    set scripted 0
    set far 0
    set worst 0.0
    set handle [open $sites_file]
    while {[gets $handle line] >= 0} {
        if {[llength [split $line " "]] != 3} {
            error "unparsed line in $sites_file: $line"
        }
        lassign [split $line " "] name x y
        if {![string is integer -strict $x] || ![string is integer -strict $y]} {
            error "unparsed line in $sites_file: $line"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr far
            continue
        }
        incr scripted
        lassign [$inst getLocation] placed_x placed_y
        set distance [microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]
        set worst [expr {max($worst, $distance)}]
        if {$distance > 2.0} { incr far }
    }
    close $handle
    set share [expr {$total ? 100.0 * $scripted / $total : 0}]
    report [expr {$total > 0 && $share >= 90.0 && $far == 0}] bitslice_sites \
        [format "%d of %d registers placed by script (%.1f%%), %d beyond 2 um, worst %.3f um" $scripted $total $share $far $worst]
}

if {$failures} {
    error "$failures floorplan and scan checks failed"
}
puts "all floorplan and scan checks pass"
