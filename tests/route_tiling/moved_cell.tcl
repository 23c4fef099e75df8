# Bad input for scripts/route_tiling.tcl: a copy of a routed database with the cell
# nearest (20, 160) um moved right by 0.216 um, so that its pins no longer meet their
# wires, and the router's report of the box around it. The check must confirm these
# markers under both of its tilings and fail.
#
#   ROUTED_DB=build/rel/11_final.odb OUT=/tmp/moved \
#       openroad -exit -no_init tests/route_tiling/moved_cell.tcl
#   ROUTED_DB=/tmp/moved/moved.odb REPORTS=/tmp/moved/moved.rpt \
#       openroad -exit -no_init scripts/route_tiling.tcl        (must print FAIL)

read_db $::env(ROUTED_DB)
file mkdir $::env(OUT)
set block [ord::get_db_block]
set x [ord::microns_to_dbu 20.0]
set y [ord::microns_to_dbu 160.0]
set best ""
set distance 1e18
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[string match FILL* [$master getName]] || [string match TAP* [$master getName]]} continue
    lassign [$inst getLocation] ix iy
    set d [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$d < $distance} {
        set distance $d
        set best $inst
    }
}
lassign [$best getLocation] ix iy
$best setPlacementStatus PLACED
$best setLocation [expr {$ix + [ord::microns_to_dbu 0.216]}] $iy
puts "moved [$best getName] ([[$best getMaster] getName]) from $ix $iy"
write_db $::env(OUT)/moved.odb
set box [$best getBBox]
set margin [ord::microns_to_dbu 3.0]
drt::check_drc -box [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] \
    -output_file $::env(OUT)/moved.rpt -marker_name moved
puts "markers [[$block findMarkerCategory moved] getMarkerCount]"
