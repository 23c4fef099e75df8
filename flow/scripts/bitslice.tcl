# BIT-SLICE REGISTERS
# The registers of the lanes (with their distance trees) and of the minimum search
# become fixed seeds before global placement. Each register word is a column, bit 0
# at the bottom and one bit per row, and the columns of a unit stand side by side in
# tiers under the notch, from the inner corner westward.
proc bit_slice_words {} {
    set words {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^(u_lane|u_min_search)[./](.*)$} $name -> unit register]} continue
        regsub {\$_.*$} $register {} register
        if {[regexp {^(.*)\[(\d+)\]$} $register -> word bit]} {
            dict lappend words [list $unit $word] [list $bit $inst]
        } else {
            dict lappend words [list $unit $register] [list 0 $inst]
        }
    }
    return $words
}

proc place_bit_slices {region_left region_bottom region_right region_top sites_file} {
    set block [ord::get_db_block]
    set rows_per_tier 24
    set row_height 0.27
    set site_width 0.054

    # Words longer than a tier wrap into further columns, in bit order.
    set columns {}
    set total 0
    dict for {key bits} [bit_slice_words] {
        set bits [lsort -integer -index 0 $bits]
        incr total [llength $bits]
        for {set start 0} {$start < [llength $bits]} {incr start $rows_per_tier} {
            lappend columns [list $key [lrange $bits $start [expr {$start + $rows_per_tier - 1}]]]
        }
    }
    set columns [lsort -dictionary -decreasing -index 0 $columns]
    if {![llength $columns]} {
        error "no bit-slice registers found under u_lane or u_min_search"
    }

    # Column pitch spreads the columns over every tier that fits in the region.
    set tier_height [expr {($rows_per_tier + 2) * $row_height}]
    set tiers [expr {int(($region_top - $region_bottom) / $tier_height)}]
    set per_tier [expr {int(ceil(double([llength $columns]) / max(1, $tiers)))}]
    set pitch [expr {floor(($region_right - $region_left) / max(1, $per_tier) / $site_width) * $site_width}]
    set pitch [expr {min(max($pitch, 2.16), 6.48)}]

    # Rows and the cells already fixed in them (taps and endcaps).
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} continue
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set sites [open $sites_file w]
    set placed 0
    set index 0
    foreach column $columns {
        set tier [expr {$index / $per_tier}]
        set slot [expr {$index % $per_tier}]
        incr index
        set x [expr {$region_right - ($slot + 1) * $pitch}]
        set top_row [expr {round(($region_top - $tier * $tier_height) / $row_height) * $row_height}]
        set bottom_row [expr {$top_row - [llength [lindex $column 1]] * $row_height}]
        if {$bottom_row < $region_bottom || $x < $region_left} continue
        set row_index 0
        foreach entry [lindex $column 1] {
            set inst [lindex $entry 1]
            set y [units [expr {$bottom_row + $row_index * $row_height}]]
            incr row_index
            set width [[$inst getMaster] getWidth]
            set left [expr {[units [expr {round($x / $site_width) * $site_width}]]}]
            set orient ""
            if {[dict exists $rows $y]} {
                foreach span [dict get $rows $y] {
                    lassign $span row_left row_right row_orient
                    if {$left >= $row_left && $left + $width <= $row_right} {
                        set orient $row_orient
                    }
                }
            }
            if {$orient eq ""} continue
            set blocked 0
            if {[dict exists $taken $y]} {
                foreach span [dict get $taken $y] {
                    if {$left < [lindex $span 1] && [lindex $span 0] < $left + $width} {
                        set blocked 1
                    }
                }
            }
            if {$blocked} continue
            $inst setOrient $orient
            $inst setLocation $left $y
            $inst setPlacementStatus FIRM
            dict lappend taken $y [list $left [expr {$left + $width}]]
            puts $sites [format "%s %d %d" [$inst getName] $left $y]
            incr placed
        }
    }
    close $sites
    puts [format "bit-slice registers: %d of %d placed by script (%.1f%%), %d columns at %.3f um pitch" \
              $placed $total [expr {100.0 * $placed / $total}] [llength $columns] $pitch]
    if {$placed < 0.9 * $total} {
        error "fewer than 90% of the bit-slice registers have a site"
    }
}
