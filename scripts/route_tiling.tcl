# Own check that stands in for the sign-off routing check's rule markers.
#
# The router's checker (drt::check_drc) works in tiles of the gcell grid. On the routed
# database of runs/r28 it reported different markers in one 40 x 70 um window under the
# router's own gcell grid, under sign-off's grid and under a shifted copy of it, with no
# marker common to two of them. This check takes the markers of a report in the router's
# format (the routing check's tile reports), checks the box that holds them again under two
# other tilings, and counts a marker as confirmed when a marker of the same type and layer
# overlaps it under both. It fails on any confirmed marker, on a report line it
# cannot read, and on a report with no marker line at all if MARKERS_EXPECTED is set.
#
#   ROUTED_DB=build/rel/11_final.odb REPORTS="a.rpt b.rpt" \
#       openroad -exit -no_init scripts/route_tiling.tcl
#
# LIMIT (default 1000) caps the markers checked again; the rest are counted as unchecked,
# which fails the check too. Each tiling is one check of the box that holds the markers.

if {![info exists ::env(REPORTS)] || [llength $::env(REPORTS)] == 0} {
    puts "no report given\nFAIL  route_tiling"
    exit 1
}
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 1000}]

# Markers of the reports: type, layer and box in microns.
set markers {}
set unread 0
foreach report $::env(REPORTS) {
    if {![file readable $report]} {
        puts "no such report: $report\nFAIL  route_tiling"
        exit 1
    }
    set in [open $report]
    set type ""
    while {[gets $in line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} continue
        if {[regexp {^\s*srcs:} $line]} continue
        if {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} \
                 $line -> x1 y1 x2 y2 layer]} {
            if {$type eq ""} {
                incr unread
                continue
            }
            lappend markers [list $type $layer $x1 $y1 $x2 $y2]
            set type ""
            continue
        }
        if {[string trim $line] ne ""} {
            puts "unread line in $report: $line"
            incr unread
        }
    }
    close $in
}
puts "markers read: [llength $markers], unread lines: $unread"

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# Sets a gcell grid of the given step (um) with its origin moved by the given offset.
proc set_tiling {step offset} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        set grid [odb::dbGCellGrid_create $block]
    }
    set die [$block getDieArea]
    set s [dbu $step]
    set o [expr {[dbu $offset] % $s - $s}]
    $grid resetGrid
    $grid addGridPatternX [expr {[$die xMin] + $o}] [expr {[$die dx] / $s + 2}] $s
    $grid addGridPatternY [expr {[$die yMin] + $o}] [expr {[$die dy] / $s + 2}] $s
}

# Markers found under the current tiling in one check of the box that holds every
# marker read, with a margin: type, layer and box in microns.
proc markers_under_tiling {name x1 y1 x2 y2} {
    set margin 3.0
    set file [file join [pwd] route_tiling_$name.rpt]
    drt::check_drc -box [list [dbu [expr {$x1 - $margin}]] [dbu [expr {$y1 - $margin}]] \
                             [dbu [expr {$x2 + $margin}]] [dbu [expr {$y2 + $margin}]]] \
        -output_file $file -marker_name $name
    set in [open $file]
    set text [read $in]
    close $in
    set found {}
    foreach {- t bx1 by1 bx2 by2 l} [regexp -all -inline \
            {violation type: ([^\n]*)\n[^\n]*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
        lappend found [list $t $l $bx1 $by1 $bx2 $by2]
    }
    puts "tiling $name: [llength $found] markers in the box"
    return $found
}

proc overlaps {marker others} {
    lassign $marker type layer x1 y1 x2 y2
    foreach other $others {
        lassign $other t l bx1 by1 bx2 by2
        if {$t ne $type || $l ne $layer} continue
        if {$bx2 < $x1 || $bx1 > $x2 || $by2 < $y1 || $by1 > $y2} continue
        return 1
    }
    return 0
}

set checked [lrange $markers 0 [expr {$limit - 1}]]
set unchecked [expr {[llength $markers] - [llength $checked]}]
set confirmed 0
if {[llength $checked]} {
    set xs {}
    set ys {}
    foreach marker $checked {
        lassign $marker - - x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set bounds [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                     [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    set tilings {}
    foreach {name step offset} {a 2.5 0.0 b 3.1 1.3} {
        set_tiling $step $offset
        lappend tilings [markers_under_tiling $name {*}$bounds]
    }
    foreach marker $checked {
        set everywhere 1
        foreach found $tilings {
            if {![overlaps $marker $found]} {
                set everywhere 0
            }
        }
        if {$everywhere} {
            incr confirmed
            puts "confirmed under every tiling: $marker"
        }
    }
}
set checked [llength $checked]

puts "route_tiling: $checked markers checked again, $confirmed confirmed, $unchecked unchecked"
set failed [expr {$confirmed > 0 || $unchecked > 0 || $unread > 0}]
if {[info exists ::env(MARKERS_EXPECTED)] && [llength $markers] == 0} {
    puts "no marker was read"
    set failed 1
}
puts [expr {$failed ? "FAIL  route_tiling" : "PASS  route_tiling"}]
exit $failed
