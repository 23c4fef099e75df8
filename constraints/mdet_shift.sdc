# CLOCKS
# Both clock ports carry the one shift clock.
create_clock -name scan_clk -period 10000 [get_ports {core_clk cfg_clk}]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# TEST MODE
# scan_en stays free in shift mode, so the enable's own paths to every scan flop and
# clock gate are timed here at the shift clock. Functional mode holds it at 0.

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
set shift_outside [at_mean_arrival scan_clk]

# ALL PORTS
set_input_delay {*}$shift_outside -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$shift_outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$shift_outside -max 3000 [all_outputs]
set_output_delay {*}$shift_outside -min 0 [all_outputs]
