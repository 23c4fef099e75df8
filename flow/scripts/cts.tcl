set fast_corner 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] enable_tree.tcl]
read_db $build/7_place.odb

set block [ord::get_db_block]
set ::scan_enable_free 0
read_constraints constraints/mdet_func.sdc
source $platform/setRC.tcl

# Clock wires are estimated on M5, at 19 ohm/um where the platform assumes 51.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead
# of the flops. Their clock pins leave the clock net here and join the nearest leaf of
# the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "SRAM [$inst getName] has no clock"
    }
    lappend sram_clocks [list $iterm $net]
    $iterm disconnect
}

# CLOCK GATE COPIES
# Built as a single sink of the root tree, the datapath gate took the clock 590 ps ahead
# of the registers that compute its enable, since its own tree spanned 12,500 registers.
# Each group of at most 640 of its loads by location gets a copy of the gate, on the
# same clock and enable, with a shallow tree of its own. The enable reaches the copies
# through a buffer tree, and each copy takes its test enable from the nearest leaf of
# the scan_en tree.
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc connect_kept {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

set scan_leaves {}
foreach inst [$block getInsts] {
    if {[regexp {^scan_en_tree_0_\d+$} [$inst getName]]} {
        lappend scan_leaves [list [[$inst findITerm Y] getNet] {*}[centre [$inst getBBox]]]
    }
}

set gate_group 640
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lappend loads [list $iterm {*}[centre [[$iterm getInst] getBBox]]]
    }
    if {[llength $loads] <= $gate_group} continue
    set copies 0
    foreach group [split_by_location $loads $gate_group x] {
        if {$copies == 0} {
            set copy $gate
            set branch $gated
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$copies"]
            [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
            [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
            set branch [odb::dbNet_create $block "[$gated getName]_$copies"]
            $branch setSigType CLOCK
            [$copy findITerm GCLK] connect $branch
        }
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load iterm x y
            if {$copies > 0} {
                $iterm disconnect
                $iterm connect $branch
            }
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set nearest ""
        set best 1e18
        foreach leaf $scan_leaves {
            lassign $leaf leaf_net leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $leaf_net
            }
        }
        if {$nearest ne ""} {
            set test_enable [$copy findITerm SE]
            if {[$test_enable getNet] ne "NULL"} {
                set old [$test_enable getNet]
                set kept [$old isDoNotTouch]
                $old setDoNotTouch 0
                $test_enable disconnect
                $old setDoNotTouch $kept
            }
            connect_kept $test_enable $nearest
        } elseif {$copies > 0} {
            connect_kept [$copy findITerm SE] [[$gate findITerm SE] getNet]
        }
        incr copies
    }
    set enable [[$gate findITerm ENA] getNet]
    build_enable_tree [$enable getName] 8 BUFx4_ASAP7_75t_R
    foreach net [$block getNets] {
        if {[string first "[$enable getName]_tree_" [$net getName]] == 0 || [$net getName] eq [$enable getName]} {
            $net setDoNotTouch 0
        }
    }
    puts "[$gate getName]: [llength $loads] loads on $copies copies"
}
detailed_placement -max_displacement {100 100}

# CLOCK TREES
# The tree gets no non-default rule, since repair_timing after a tree with one
# stops with ODB-0445.
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The net at the top of the buffer chain that drives this net.
proc clock_root {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Leaf nets of the register tree by root net, with the location of their buffer.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {!$registers} continue
    dict lappend leaves [[clock_root $net] getName] [list $net {*}[centre [$inst getBBox]]]
}

set sram_buffers 0
foreach entry $sram_clocks {
    lassign $entry iterm net
    lassign [centre [$iterm getBBox]] x y
    set nearest $net
    set best 1e18
    if {[dict exists $leaves [$net getName]]} {
        foreach leaf [dict get $leaves [$net getName]] {
            lassign $leaf leaf_net leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $leaf_net
            }
        }
    }
    if {$nearest eq $net} {
        $iterm connect $nearest
        puts "[[$iterm getInst] getName] clock back on [$net getName], which has no register tree"
        continue
    }
    # Each SRAM gets a leaf buffer of its own beside its clock pin, driven from the net
    # that drives the nearest leaf buffer, so it is clocked at the registers' depth. On
    # the registers' leaf itself, the two Gram memories slowed that leaf to a clock slew
    # of 104 ps at TT (limit 60 ps) at their pins and at two registers (runs/r28).
    set leaf_buffer [[driver_of $nearest] getInst]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clkbuf_$sram_buffers"]
    set leaf_net [odb::dbNet_create $block "sram_clknet_$sram_buffers"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf_net
    # Just outside the macro's edge that carries the pin, for the legalizer to settle.
    set macro_box [[$iterm getInst] getBBox]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
        set buffer_x [expr {[$macro_box xMin] - [units 3]}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + [units 1]}]
    }
    $buffer setLocation [expr {int($buffer_x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    $iterm connect $leaf_net
    incr sram_buffers
    puts [format "%s clock on its own buffer beside the pin, from the parent of %s (%.1f um away)" \
              [[$iterm getInst] getName] [$nearest getName] [microns $best]]
}

detailed_placement -max_displacement {100 100}

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_constraints constraints/mdet_func.sdc
estimate_parasitics -placement

# The register file's tree is brought to the core's latency here, ahead of the repairs,
# so that the shift-mode hold across the two trees is met by the tree and not by buffers.
source [file join [file dirname [info script]] cfg_clk_delay.tcl]
balance_cfg_clk
estimate_parasitics -placement

# Port registers over 40 ps off their clock's mean arrival move to a leaf nearby that is
# nearer it (flow/scripts/port_skew.tcl), twice, since each move changes the leaves' loads.
source [file join [file dirname [info script]] port_skew.tcl]
foreach pass {1 2} {
    foreach clock {core_clk cfg_clk} {
        balance_port_registers $clock 40 40 4
    }
    estimate_parasitics -placement
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# SETUP REPAIR
# Bounded as in placement: with thousands of failing endpoints a full TNS pass runs
# for hours.
if {$::env(REPAIR_SETUP)} {
    repair_timing -setup -setup_margin 0 -repair_tns 5 -max_iterations 1000 -verbose
}

# HOLD REPAIR
# scan_en is freed for this pass, so the shift paths from flop to flop get hold
# repair with the functional ones.
set ::scan_enable_free 1
unset_case_analysis [get_ports scan_en]
read_constraints constraints/mdet_func.sdc
# The reset ports have no hold check in functional mode, but shift mode checks hold from
# every input at the shift clock's mean arrival. Here they get their clock's mean arrival
# and a hold check, 40 ps early: sign-off takes one shift clock's mean over both trees,
# and runs/r28 missed this hold by 40.8 ps at SS from cfg_rst_n, where a session on its
# clock trees read 4.8 ps at the fast corner in the way set here.
unset_path_exceptions -hold -from [get_ports {core_rst_n cfg_rst_n}]
unset_input_delay [get_ports {core_rst_n cfg_rst_n}]
foreach {port clock} {core_rst_n core_clk cfg_rst_n cfg_clk} {
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -max 0 [get_ports $port]
    set_input_delay {*}$reference -min -40 [get_ports $port]
}
estimate_parasitics -placement
# The margin was 10 ps until runs/r28, whose sign-off found functional hold misses of
# 18 to 22 ps at a few endpoints after routing.
repair_timing -hold -hold_margin 20 -verbose

detailed_placement -max_displacement {100 100}
check_placement -verbose

# CHECKS AND REPORTS
set ::scan_enable_free 0
read_constraints constraints/mdet_func.sdc
check_constraints
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $build/logs/8_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    >> $build/logs/8_cts_paths.rpt
report_design_area
save_stage 8_cts
