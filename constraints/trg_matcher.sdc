if {![info exists clock_period]} {
  set clock_period 6.666
}

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat [all_inputs] [all_outputs]]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# data inputs
# The top's port register launches in 0.45 ns at the slow corner, and up to 400 um of
# spine wiring with two sg13g2_buf_4 adds 0.7 ns, so 1.2 ns of the cycle lie outside.
set data_inputs [get_ports {hit_data[*] hit_valid cand_ready cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 1.2 $data_inputs
set_input_delay {*}$outside -min 0.1 $data_inputs

# data outputs
# The same wiring takes 0.7 ns to the top's port register, whose setup is 0.2 ns.
set data_outputs [get_ports {hit_ready cand_data[*] cand_valid cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -max 1.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# scan chain ports
# A chain passes from the top's last scan register or from the neighbouring partition's
# scan_out, with the same wiring as the data ports.
set_input_delay {*}$outside -max 1.2 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# test controls
# scan_en and test_mode come from the block's pins through the top's buffer tree, which
# takes up to 2 ns to reach the partition.
set_input_delay {*}$outside -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_en test_mode}]

# reset
# rst_n asserts asynchronously and goes straight to the reset synchronizer, or in test to
# every flop, so its delay from the pin keeps a bound in place of a clocked budget.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is released at any time, which the synchronizer absorbs, and held still in test, so
# it has no hold check.
set_false_path -hold -from [get_ports rst_n]
