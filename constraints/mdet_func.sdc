# CLOCKS
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 100 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# TEST MODE
# A flow stage that repairs hold sets scan_enable_free to 1 and leaves scan_en untied,
# so that the shift paths between scan flops get hold repair with the functional ones.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # Functional mode never shifts: scan flops take D and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# SAMPLE PORT
set sample_inputs [get_ports {smp_valid smp_data[*] smp_tag[*]}]
set_input_delay {*}$core_outside -max 425 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs
set_output_delay {*}$core_outside -max 425 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports smp_ready]

# CHANNEL PORT
set channel_inputs [get_ports {chn_valid chn_data[*] chn_tag[*]}]
set_input_delay {*}$core_outside -max 470 $channel_inputs
set_input_delay {*}$core_outside -min 0 $channel_inputs
set_output_delay {*}$core_outside -max 470 [get_ports chn_ready]
set_output_delay {*}$core_outside -min 0 [get_ports chn_ready]

# PRIOR PORT
set prior_inputs [get_ports {pri_valid pri_data[*] pri_tag[*]}]
set_input_delay {*}$core_outside -max 330 $prior_inputs
set_input_delay {*}$core_outside -min 0 $prior_inputs
set_output_delay {*}$core_outside -max 330 [get_ports pri_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pri_ready]

# LLR PORT
set llr_outputs [get_ports {llr_valid llr_data[*] llr_tag[*]}]
set_input_delay {*}$core_outside -max 330 [get_ports llr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports llr_ready]
set_output_delay {*}$core_outside -max 330 $llr_outputs
set_output_delay {*}$core_outside -min 0 $llr_outputs

# SCAN PORTS
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 470 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# REGISTER PORT
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 2000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 2000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# RESETS
# Each reset pin is asynchronous and only feeds its own two-flop synchronizer. The
# input delay gives the path a start, and the wire to the first stage is bounded by
# one core period, with no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# core_clk and cfg_clk are asynchronous. Every crossing ends on a synchronizer or on
# settings held stable by the commit handshake, so it is bounded by one core period
# and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
