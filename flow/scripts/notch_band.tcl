# NOTCH BAND
# The pins on the notch's edges reach 0.24 um into the die from the notch. The notch's
# obstructions stop the supply straps only a spacing short of the notch, so straps ran
# under those pins: runs/r18 found VSS shorted to three LLR pins and six DRC markers at
# one of them. The band between the notch and the core's margin from it holds no rows,
# so the straps on the pins' layers stop in it. The blocked band is the upper half of
# the margin: blocked from the core's edge, the straps stopped short of the top row's
# rail at that edge, which then had one via right of the notch's corner, and sign-off
# read a VSS drop of 14% on it (runs/r28).

set notch_band_layers {M5 M6 M7}

# The band with the notch, as one rectangle in database units.
proc notch_band {} {
    set block [ord::get_db_block]
    set margin [[odb::dbDoubleProperty_find $block mdet_margin] getValue]
    set notch_x [[odb::dbDoubleProperty_find $block mdet_notch_x] getValue]
    set notch_y [[odb::dbDoubleProperty_find $block mdet_notch_y] getValue]
    set die [$block getDieArea]
    return [list [units [expr {$notch_x - $margin / 2}]] [units [expr {$notch_y - $margin / 2}]] \
                [$die xMax] [$die yMax]]
}

# Grid stage: obstructions over the band while pdngen runs. Returns them for removal.
proc block_notch_band {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set made {}
    foreach layer $::notch_band_layers {
        lappend made [odb::dbObstruction_create $block [$tech findLayer $layer] {*}[notch_band]]
    }
    return $made
}

# Routed databases built before the grid stage kept the band: supply shapes on the band's
# layers that reach into it are cut back to its edge, and vias inside it are removed.
# Returns the number of shapes changed.
proc clip_notch_band {} {
    set block [ord::get_db_block]
    lassign [notch_band] bx1 by1 bx2 by2
    set changed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set x1 [$box xMin]
                set y1 [$box yMin]
                set x2 [$box xMax]
                set y2 [$box yMax]
                if {$x2 <= $bx1 || $y2 <= $by1 || $x1 >= $bx2 || $y1 >= $by2} continue
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layers {}
                    foreach via_box [$via getBoxes] {
                        set layer [$via_box getTechLayer]
                        if {$layer ne "NULL"} {
                            lappend layers [$layer getName]
                        }
                    }
                    set hit 0
                    foreach layer $layers {
                        if {$layer in $::notch_band_layers} {
                            set hit 1
                        }
                    }
                    if {$hit} {
                        odb::dbSBox_destroy $box
                        incr changed
                    }
                    continue
                }
                set layer [$box getTechLayer]
                if {[$layer getName] ni $::notch_band_layers} continue
                set type [$box getWireShapeType]
                set direction [$box getDirection]
                # What lies outside the band: the part below it and the part west of it.
                set keep {}
                if {$y1 < $by1} {
                    lappend keep [list $x1 $y1 $x2 [expr {min($y2, $by1)}]]
                }
                if {$x1 < $bx1 && $y2 > $by1} {
                    lappend keep [list $x1 [expr {max($y1, $by1)}] [expr {min($x2, $bx1)}] $y2]
                }
                foreach rect $keep {
                    odb::dbSBox_create $swire $layer {*}$rect $type $direction
                }
                odb::dbSBox_destroy $box
                incr changed
            }
        }
    }
    return $changed
}
