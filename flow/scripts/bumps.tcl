source [file join [file dirname [info script]] load.tcl]
read_db $build/4_grid.odb

set block [ord::get_db_block]

# SUPPLY BUMPS
# The chip's bump map is not known yet, so the supplies are taken to arrive over
# bumps 50 um apart along every second M9 strap of each net, the VSS rows half a
# pitch above the VDD rows. A bump's pad covers 16 um of its strap, where it gets
# five feed points. The file follows the outline and is committed with it.
set bump_pitch 50.0
set sources [open signoff/mdet.bumps.toml w]
puts $sources {[power]}
foreach {name offset} {VDD 0.0 VSS 25.0} {
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
    set points {}
    set bumps 0
    set index 0
    foreach strap [lsort -real -index 0 $straps] {
        lassign $strap x bottom top
        if {$index % 2 == 0} {
            set y [expr {$bottom + $offset + $bump_pitch / 2}]
            while {$y + 8.0 <= $top} {
                foreach step {-8.0 -4.0 0.0 4.0 8.0} {
                    lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
                }
                incr bumps
                set y [expr {$y + $bump_pitch}]
            }
        }
        incr index
    }
    if {!$bumps} {
        error "no bump fits on the M9 straps of $name"
    }
    puts $sources "sources.$name = \[\n    [join $points ",\n    "],\n\]"
    puts "$name: $bumps bumps on [llength $straps] M9 straps"
}
close $sources
