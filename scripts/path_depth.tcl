# Writes the worst path to each failing core_clk endpoint of a placed database,
# with input pins, for scripts/path_depth.py. DB names the database, OUT the report.
source flow/scripts/load.tcl
read_db $::env(DB)
set ::clock_tree_built 0
set ::scan_enable_free 0
read_constraints constraints/mdet_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1500 -endpoint_path_count 1 \
    -fields {input_pins fanout slew cap} -digits 1 > $::env(OUT)
