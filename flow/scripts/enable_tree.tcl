# SCAN ENABLE TREE
# scan_en reaches every scan flop, some 16,000 pins across the die. repair_design stalls
# on a net of that size, so the tree is built here from the placement:
# the loads are split by alternate cuts in x and y into groups of at most FANOUT, each
# group gets a buffer at its centre, and the buffers are grouped again up to the port.
# Every net of the tree is marked dont-touch, so later repairs keep it as built.
# The levels above the leaves span a large share of the die, so they can take a
# stronger buffer at a smaller fanout, and a root buffer beside the driver.

proc split_by_location {loads fanout axis} {
    if {[llength $loads] <= $fanout} {
        return [list $loads]
    }
    set index [expr {$axis eq "x" ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    set next [expr {$axis eq "x" ? "y" : "x"}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $fanout $next] \
                   [split_by_location [lrange $sorted $half end] $fanout $next]]
}

proc build_enable_tree {net_name fanout buffer_name {upper_fanout 0} {upper_buffer ""}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_name]
    set net [$block findNet $net_name]
    set level 0
    set added 0
    while 1 {
        if {$level == 1 && $upper_fanout} {
            set fanout $upper_fanout
            set master [[ord::get_db] findMaster $upper_buffer]
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set box [[$iterm getInst] getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {[llength $loads] <= $fanout} break
        set group_index 0
        foreach group [split_by_location $loads $fanout x] {
            set name "${net_name}_tree_${level}_${group_index}"
            set buffer [odb::dbInst_create $block $master $name]
            # The net must not share the buffer's name: SPEF readers take net:node as a pin
            # of the instance of that name.
            set branch [odb::dbNet_create $block ${name}_net]
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $branch
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $group]
            $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            $branch setDoNotTouch 1
            incr group_index
            incr added
        }
        incr level
    }

    # Root buffer at the driver
    if {$upper_fanout} {
        set root [odb::dbInst_create $block $master ${net_name}_tree_root]
        set branch [odb::dbNet_create $block ${net_name}_tree_root_net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            $iterm disconnect
            $iterm connect $branch
        }
        set driver_box ""
        foreach bterm [$net getBTerms] {
            set driver_box [$bterm getBBox]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver_box [[$iterm getInst] getBBox]
            }
        }
        $root setLocation [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}] \
            [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
        $root setPlacementStatus PLACED
        [$root findITerm A] connect $net
        [$root findITerm Y] connect $branch
        $branch setDoNotTouch 1
        incr added
    }
    $net setDoNotTouch 1
    puts "enable tree on $net_name: $added buffers in $level levels"
}
