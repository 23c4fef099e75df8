source [file join [file dirname [info script]] load.tcl]
read_db $build/4_grid.odb

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "port scan_en drives no net"
}

# SCAN FLOP SWAP
# Each DFFHQNxN becomes SDFHxN of the same flavor, and DFFLQNxN becomes SDFLxN. Both
# scan flops give QN = !D with SE low, as the plain ones do, and QN = !SI with SE high.
# odb's swapMaster wants equal pin lists, so the flop is rebuilt under its own name.
proc replace_flop {inst scan_master scan_enable} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
}

set swapped 0
set faults {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge drive flavor]} {
        set scan_master [$db findMaster SDF${edge}x${drive}_$flavor]
        if {$scan_master eq "NULL"} {
            lappend faults "[$inst getName] ($name) has no scan twin"
            continue
        }
        replace_flop $inst $scan_master $scan_enable
        incr swapped
        continue
    }
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
        lappend faults "[$inst getName] is a $name, which has no scan flop"
    }
}
if {[llength $faults]} {
    puts [join $faults \n]
    error "[llength $faults] registers could not be made scan flops"
}
puts "scan flops: $swapped swapped, SE on [$scan_enable getName]"

save_stage 5_scan
