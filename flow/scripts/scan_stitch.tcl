# SCAN CHAINS
# Eight chains of equal length, stitched by location after global placement. Every
# scan flop passes !SI to QN in shift, so each chain inverts once per flop. A chain
# that moves from one clock domain to the other does so through a DLLx1 lockup latch,
# which is transparent while the launching clock is low.

# The port whose clock reaches this clock pin, through clock gates and buffers.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# The flop that a synchronizer's first stage feeds, through inverters or buffers.
proc second_stage {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* [[$load getMaster] getName]] && $pin eq "D"} {
                return $load
            }
            set output [$load findITerm Y]
            if {$output ne "NULL" && [llength [$net getITerms]] == 2} {
                set next [$output getNet]
            }
        }
        set net $next
    }
    error "synchronizer stage [$inst getName] feeds no second stage"
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_qn"]
        $iterm connect $net
    }
    return $net
}

# Snake order over bands of the die, so that neighbours in a chain are near.
proc snake_order {entries band} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst
        set box [$inst getBBox]
        set row [expr {[$box yMin] / $band}]
        set x [$box xMin]
        if {$row % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $row $x $entry]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc stitch_scan_chains {chain_count} {
    set block [ord::get_db_block]

    # Scan flops by clock domain. A synchronizer's first stage travels with its
    # second stage and sits just ahead of it, so no chain ends on a first stage.
    set domains {}
    set first_stages {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {[string match *stage1_q* $name]} {
            dict set first_stages [[second_stage $inst] getName] $inst
            continue
        }
        set port [clock_port [$inst findITerm CLK]]
        if {$port eq ""} {
            error "scan flop $name has no clock from a port"
        }
        dict lappend domains $port [list $inst]
    }
    set flop_count 0
    dict for {port entries} $domains {
        set grouped {}
        foreach entry $entries {
            set name [[lindex $entry 0] getName]
            if {[dict exists $first_stages $name]} {
                lappend grouped [list [lindex $entry 0] [dict get $first_stages $name]]
                dict unset first_stages $name
            } else {
                lappend grouped $entry
            }
        }
        dict set domains $port $grouped
    }
    if {[dict size $first_stages]} {
        error "synchronizer first stages without a second stage: [dict keys $first_stages]"
    }

    # One sequence cut into equal chains on unit boundaries. The largest domain opens
    # and closes it, and the smaller ones sit inside the first chain, so that every scan
    # port meets a flop of the core clock, as its constraints assume.
    set band [units 10.8]
    set ordered [lsort -decreasing -command {apply {{a b} {
        upvar 1 domains domains
        expr {[llength [dict get $domains $a]] - [llength [dict get $domains $b]]}
    }}} [dict keys $domains]]
    set parts {}
    foreach port $ordered {
        set units_of_port {}
        foreach entry [snake_order [dict get $domains $port] $band] {
            set unit {}
            foreach inst [lreverse $entry] {
                lappend unit [list $inst $port]
            }
            lappend units_of_port $unit
        }
        dict set parts $port $units_of_port
    }
    set head_size [expr {[llength [concat {*}[dict values $domains]]] / $chain_count / 2}]
    set sequence {}
    set opened 0
    foreach unit [dict get $parts [lindex $ordered 0]] {
        if {$opened >= $head_size && $opened != -1} {
            foreach port [lrange $ordered 1 end] {
                lappend sequence {*}[dict get $parts $port]
            }
            set opened -1
        }
        lappend sequence $unit
        if {$opened != -1} {
            incr opened [llength $unit]
        }
    }
    set total 0
    foreach unit $sequence {
        incr total [llength $unit]
    }

    set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
    set chains {}
    set chain {}
    set chain_index 0
    foreach unit $sequence {
        set target [expr {round(double($total) * ($chain_index + 1) / $chain_count)}]
        set done [expr {[llength [concat {*}$chains]] + [llength $chain]}]
        if {$done >= $target && $chain_index < $chain_count - 1} {
            lappend chains $chain
            set chain {}
            incr chain_index
        }
        lappend chain {*}$unit
    }
    lappend chains $chain
    if {[llength $chains] != $chain_count} {
        error "[llength $chains] scan chains formed, $chain_count wanted"
    }

    # Stitch, with a lockup latch at each change of clock domain.
    set lockups 0
    set lengths {}
    for {set i 0} {$i < $chain_count} {incr i} {
        set chain [lindex $chains $i]
        set scan_in [$block findBTerm "scan_in\[$i\]"]
        set scan_out [$block findBTerm "scan_out\[$i\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$i"]
            $scan_in connect $previous
        }
        set previous_port ""
        set previous_inst ""
        foreach link $chain {
            lassign $link inst port
            if {$previous_port ne "" && $port ne $previous_port} {
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${i}_$lockups"]
                [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                [$latch findITerm D] connect $previous
                set previous [odb::dbNet_create $block "scan_lockup_${i}_${lockups}_q"]
                [$latch findITerm Q] connect $previous
                set box [$inst getBBox]
                $latch setLocation [$box xMin] [$box yMin]
                $latch setPlacementStatus PLACED
                incr lockups
            }
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
            set previous_port $port
            set previous_inst $inst
        }

        # scan_out leaves its tie cell for the chain's last flop.
        set tie_net [$scan_out getNet]
        if {$tie_net ne "NULL"} {
            $scan_out disconnect
            if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
                set tie [[lindex [$tie_net getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
        }
        $scan_out connect $previous
        lappend lengths [llength $chain]
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "scan chains: $chain_count, lengths $lengths, $lockups lockup latches"
    if {$longest > 1.05 * $shortest} {
        error "scan chain lengths $shortest to $longest differ by more than 5%"
    }
}
