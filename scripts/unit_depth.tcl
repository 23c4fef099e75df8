set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
read_verilog $::env(NETLIST)
link_design $::env(MODULE)

# Both clocks at the core period, so every register path is held to one core cycle.
set clocks [get_ports -quiet {clk core_clk cfg_clk}]
create_clock -name c -period 943 $clocks
set_input_delay 0 -clock c [delete_from_list [all_inputs] $clocks]
set_output_delay 0 -clock c [all_outputs]
report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 -format end \
    > $::env(OUT)/endpoints.rpt
