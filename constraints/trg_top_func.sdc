# clocks
create_clock -name clk -period 6.666 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# function mode
# test_mode and scan_en are held low in function, so the reset bypasses and scan inputs are not timed here
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# hit streams
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.0 [get_ports {hit*_data[*] hit*_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {hit*_data[*] hit*_valid}]
set_output_delay {*}$outside -max 3.0 [get_ports hit*_ready]
set_output_delay {*}$outside -min 0.0 [get_ports hit*_ready]

# trigger primitives and record readout
set_input_delay {*}$outside -max 2.7 [get_ports {tp_ready rec_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {tp_ready rec_ready}]
set_output_delay {*}$outside -max 2.7 [get_ports {tp_data[*] tp_valid rec_data[*] rec_valid rec_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {tp_data[*] tp_valid rec_data[*] rec_valid rec_last}]

# scan ports
# the chains are idle in function; a short budget keeps their wiring short for shift
set_input_delay {*}$outside -max 2.0 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 2.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# apb
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 8.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$outside -max 8.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# apb bridge crossings
# The request level and the held address, data and direction enter the core domain through a two-flop synchronizer on
# the request, so they are bounded by one core period and arrive before the synchronized request samples them.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge level and the held read data return through a two-flop synchronizer on the acknowledge, so they are
# bounded by one apb period and settle before the synchronized acknowledge takes the data.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between the two asynchronous clocks has no fixed edge relation, and the synchronizers tolerate any arrival.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# resets
# Both resets assert asynchronously and are released through a reset synchronizer at each level, so their paths are
# bounded by one period of their own clock and have no hold relation.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
