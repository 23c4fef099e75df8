set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)

# LIBRARIES
# LEF views come with the database in every stage after the floorplan.
source $platform/liberty_suppressions.tcl
proc read_views {} {
    set platform $::platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram7_2048x39.lef
}

set liberty_files {}
foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend liberty_files [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
    }
}
lappend liberty_files $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_2048x39.lib

# A stage that sets fast_corner before sourcing this file times the FF views as a
# second corner, for hold. The fakeram macros have a single view, used at both.
# One that sets fast_only reads the FF views alone.
if {[info exists ::fast_corner] && $::fast_corner} {
    define_corners slow fast
    foreach path $liberty_files {
        read_liberty -corner slow $path
        read_liberty -corner fast [string map {_SS_ _FF_} $path]
    }
} elseif {[info exists ::fast_only] && $::fast_only} {
    foreach path $liberty_files {
        read_liberty [string map {_SS_ _FF_} $path]
    }
} else {
    foreach path $liberty_files {
        read_liberty $path
    }
}

# CONSTRAINTS
# A constraint whose object query finds nothing is an error here, where OpenSTA
# would only warn and drop it.
proc read_constraints {path} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::unchecked_QUERY {*}$args]]
            if {[llength $found] == 0} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $path} message]
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$failed} {
        error "$path: $message"
    }
}

# Any finding of check_setup (unconstrained endpoint, unclocked register, loop,
# several clocks on a register) stops the flow. check_setup passes an endpoint that
# has only a hold check, so every endpoint must also have a finite setup slack.
# Unloaded cell outputs, such as unused SRAM read bits, are no endpoints.
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose
    set findings [string trim [sta::redirect_string_end]]
    if {$findings ne ""} {
        puts $findings
        error "check_setup reports problems"
    }
    set unconstrained {}
    foreach pin [sta::endpoints] {
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} continue
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            lappend unconstrained [sta::get_full_name $pin]
        }
    }
    if {[llength $unconstrained]} {
        puts [join [lrange $unconstrained 0 19] \n]
        error "[llength $unconstrained] endpoints have no setup check"
    }
    puts "check_setup: clean, every endpoint has a setup check"
}

proc units {value} {
    return [ord::microns_to_dbu $value]
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc save_stage {name} {
    write_db $::build/$name.odb
}
