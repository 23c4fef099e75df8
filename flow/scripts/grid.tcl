source [file join [file dirname [info script]] load.tcl]
read_db $build/3_macros.odb

set block [ord::get_db_block]

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Followpin rails on M1 and M2, an intermediate grid on M5 and M6, and the mesh on
# M8 and M9 that carries the block's supply pins on M9. Sparse M7 straps join M6 to
# M8, since pdngen leaves M6 unconnected with a bare V6 and V7 stack.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The fakeram supply pins are M4 bars across the macro. Upright macros meet the core
# grid's M5 straps, rotated ones its M6 straps.
define_pdn_grid -name upright_macros -voltage_domains CORE -macro \
    -orient {R0 R180 MX MY} -halo {2.16 2.16 2.16 2.16} -default
add_pdn_connect -grid upright_macros -layers {M4 M5}

define_pdn_grid -name rotated_macros -voltage_domains CORE -macro \
    -orient {R90 R270 MXR90 MYR90} -halo {2.16 2.16 2.16 2.16} -default
add_pdn_connect -grid rotated_macros -layers {M4 M6}

# The straps on the notch pins' layers stop at the core's margin from the notch.
source [file join [file dirname [info script]] notch_band.tcl]
set band_obstructions [block_notch_band]
pdngen
foreach obstruction $band_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# SUPPLY CHECKS
# Every supply pin must sit on its net and every net must reach its pins.
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    puts [join [lrange $floating 0 19] \n]
    error "[llength $floating] supply pins are not connected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/logs/4_grid_$net.rpt
}

save_stage 4_grid
