# CFG_CLK INSERTION DELAY
# In shift mode one clock drives both trees, and the register file's tree is about
# 0.6 ns shorter than the core's. Data from the register file into the core's
# synchronizers and settings then missed hold by up to 0.54 ns, and cfg_rdata its
# output hold by 0.32 ns (build/next_dirty); runs/r26 had -359.6 ps of shift-mode hold
# at SS from the commit registers. A chain of BUFx12 at the root of cfg_clk brings its
# mean register latency up to the core's. In functional mode the clocks are
# asynchronous and the register port counts from cfg_clk's own arrival.
# The constraints must be read with the tree propagated and parasitics estimated.

proc mean_latency {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Adds BUFx12 stages at the root of cfg_clk, placed on its first load for the next
# legalization, and returns the number of stages.
proc balance_cfg_clk {} {
    set block [ord::get_db_block]
    set core_latency [mean_latency core_clk]
    set cfg_latency [mean_latency cfg_clk]
    puts [format "cfg_clk latency %.1f ps, core_clk %.1f ps" $cfg_latency $core_latency]
    set root_net [[$block findBTerm cfg_clk] getNet]
    set root_loads [$root_net getITerms]
    set anchor [[lindex $root_loads 0] getInst]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set chain_end $root_net
    set stages 0

    # A first chain at 25 ps a stage, then the rest at the delay that it measured.
    set first [expr {int(($core_latency - $cfg_latency) / 25.0)}]
    set rest 0
    foreach round {first rest} {
        if {$round eq "rest"} {
            if {$first <= 0} break
            set stage_delay [expr {([mean_latency cfg_clk] - $cfg_latency) / $first}]
            set rest [expr {int(round(($core_latency - [mean_latency cfg_clk]) / $stage_delay))}]
        }
        for {set stage 0} {$stage < [set $round]} {incr stage} {
            set buffer [odb::dbInst_create $block $master cfg_clk_delay_$stages]
            set net [odb::dbNet_create $block cfg_clk_delay_${stages}_net]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $chain_end
            [$buffer findITerm Y] connect $net
            $buffer setLocation {*}[$anchor getLocation]
            $buffer setPlacementStatus PLACED
            set chain_end $net
            incr stages
        }
        foreach iterm $root_loads {
            $iterm disconnect
            $iterm connect $chain_end
        }
    }
    puts [format "cfg_clk latency %.1f ps after %d delay stages" [mean_latency cfg_clk] $stages]
    return $stages
}
