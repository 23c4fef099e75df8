# PORT REGISTER SKEW
# Sign-off holds the registers on port paths to within 5% of the period of their
# clock's mean register arrival, at every corner. The tree builder balances every sink
# alike, and runs/r28 had 8 of 815 port registers up to 84.7 ps off the mean at SS.
# A port register whose arrival is more than the target off the mean moves to the leaf
# net nearby, under the same root (the clock port or the same clock gate), whose
# registers arrive nearest the mean, with at most per_leaf registers added to a leaf.
# At the clock tree stage of runs/r28's build, 311 of 891 port registers were over
# 30 ps late and 5 over 47 ps; moving each over 30 ps piled 108 onto one leaf. Needs the tree built, the constraints read and
# parasitics estimated; returns the number of registers moved.

proc strip_escapes {name} {
    return [string map {\\ ""} $name]
}

proc balance_port_registers {clock target radius per_leaf} {
    set block [ord::get_db_block]
    sta::find_timing 1

    # Arrival of every register clock pin, by name without escapes.
    set arrival {}
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set time [get_property $pin arrival_max_rise]
        dict set arrival [strip_escapes [get_full_name $pin]] $time
        set sum [expr {$sum + $time}]
        incr count
    }
    set mean [expr {$sum / $count}]

    # Registers on port paths: fed by a data input or feeding an output, through
    # combinational cells. Scan and reset ports are left out.
    set port_registers {}
    set seen {}
    set queue {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match scan_* $name] || [string match *_rst_n $name] || [string match *_clk $name]} continue
        if {[$bterm getNet] eq "NULL"} continue
        lappend queue [list [$bterm getNet] [$bterm getIoType]]
    }
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net direction
        if {[dict exists $seen "[$net getId] $direction"]} continue
        dict set seen "[$net getId] $direction" 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$direction eq "INPUT"} {
                if {![$iterm isInputSignal]} continue
            } elseif {![$iterm isOutputSignal]} continue
            if {[$master isBlock]} continue
            if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
                dict set port_registers [strip_escapes [$inst getName]] 1
                continue
            }
            if {[string match ICG* [$master getName]] || [string match DHL* [$master getName]] || [string match DLL* [$master getName]]} continue
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
                if {$direction eq "INPUT" && [$other isOutputSignal]} {
                    lappend queue [list $other_net INPUT]
                } elseif {$direction eq "OUTPUT" && [$other isInputSignal]} {
                    lappend queue [list $other_net OUTPUT]
                }
            }
        }
    }

    # Leaf nets of the tree (nets that drive register clock pins), with their root,
    # their buffer's place and their registers' mean arrival.
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set times {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            set key [strip_escapes "[[$iterm getInst] getName]/CLK"]
            if {[dict exists $arrival $key]} {
                lappend times [dict get $arrival $key]
            }
        }
        if {![llength $times]} continue
        set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend leaves [list $net [[clock_root $net] getName] {*}[centre [$inst getBBox]] $leaf_mean]
    }

    set moved 0
    set off 0
    set added {}
    set limit [units $radius]
    foreach inst [$block getInsts] {
        set name [strip_escapes [$inst getName]]
        if {![dict exists $port_registers $name]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        set key "$name/CLK"
        if {![dict exists $arrival $key]} continue
        set own [dict get $arrival $key]
        if {abs($own - $mean) <= $target} continue
        incr off
        set net [$clock_pin getNet]
        set root [[clock_root $net] getName]
        lassign [centre [$inst getBBox]] x y
        set best ""
        set best_error [expr {abs($own - $mean)}]
        foreach leaf $leaves {
            lassign $leaf leaf_net leaf_root leaf_x leaf_y leaf_mean
            if {$leaf_root ne $root || $leaf_net eq $net} continue
            if {[dict exists $added [$leaf_net getName]] && [dict get $added [$leaf_net getName]] >= $per_leaf} continue
            if {abs($leaf_x - $x) + abs($leaf_y - $y) > $limit} continue
            if {abs($leaf_mean - $mean) < $best_error - 5.0} {
                set best $leaf_net
                set best_error [expr {abs($leaf_mean - $mean)}]
            }
        }
        if {$best eq ""} {
            puts [format "%s: %.1f ps off the mean, no leaf nearby is closer" $name [expr {$own - $mean}]]
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $best
        dict incr added [$best getName]
        incr moved
        puts [format "%s: %.1f ps off the mean, moved to %s (%.1f ps off)" \
                  $name [expr {$own - $mean}] [$best getName] $best_error]
    }
    puts [format "%s: mean register arrival %.1f ps, %d of %d port registers over %.1f ps off it, %d moved" \
              $clock $mean $off [dict size $port_registers] $target $moved]
    return $moved
}
