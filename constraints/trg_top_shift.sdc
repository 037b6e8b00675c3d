# clocks
# The tester drives both clocks from one shift clock, so they are related here and the lockup latches between their
# chain segments are timed.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode
# test_mode and scan_en are high for the whole shift, so every flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while the chains shift, and test_mode routes them straight to every flop.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# scan chains
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 10.0 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# hit streams
set_input_delay {*}$outside -max 3.0 [get_ports {hit*_data[*] hit*_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {hit*_data[*] hit*_valid}]
set_output_delay {*}$outside -max 3.0 [get_ports hit*_ready]
set_output_delay {*}$outside -min 0.0 [get_ports hit*_ready]

# trigger primitives and record readout
set_input_delay {*}$outside -max 2.7 [get_ports {tp_ready rec_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {tp_ready rec_ready}]
set_output_delay {*}$outside -max 2.7 [get_ports {tp_data[*] tp_valid rec_data[*] rec_valid rec_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {tp_data[*] tp_valid rec_data[*] rec_valid rec_last}]

# apb
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 8.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$outside -max 8.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
