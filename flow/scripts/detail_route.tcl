source [file join [file dirname [info script]] load.tcl]
read_db $build/9_global_route.odb

# DETAIL ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
set route_options [list \
    -output_drc $build/logs/10_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
if {[repair_antennas]} {
    detailed_route {*}$route_options
}
check_antennas -report_file $build/logs/10_antennas.rpt

if {![design_is_routed]} {
    error "nets are left unrouted"
}
report_design_area
save_stage 10_detail_route
