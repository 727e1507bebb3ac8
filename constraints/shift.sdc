# times in ps, loads in fF

# clocks
set core_period 10000
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode selects the scan path through every scan flop and clock gate
set_case_analysis 1 [get_ports scan_en]
# both resets are held inactive while the chains shift
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register files have a typical view only, so they take twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set core_budget [expr {0.4 * $core_period}]
set ring_budget [expr {0.4 * $ring_period}]

# core ports and chains 0 to 15
set core_chains {}
for {set chain 0} {$chain < 16} {incr chain} { lappend core_chains $chain }
set core_in [get_ports [list req*_valid req*_hdr[*] req*_data[*] crd_req[*] crd_rwd[*] flit_ready rst_n scan_en {*}[lmap chain $core_chains { string cat scan_in\[$chain\] }]]]
set core_out [get_ports [list req*_ready crd_ready flit_valid flit_data[*] flit_fmt[*] {*}[lmap chain $core_chains { string cat scan_out\[$chain\] }]]]
set_input_delay {*}$core_outside -max $core_budget $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max $core_budget $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# ring ports and chain 16
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*] scan_in[16] ring_rst_n}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[16]}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max $ring_budget $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# crossings
set crossing_bound [expr {min($core_period, $ring_period)}]
# clk and ring_clk stay asynchronous while shifting, and every functional crossing goes through a handshake or synchronizer, so its delay is bounded to one shift period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $crossing_bound
# the same bound for crossings from the ring into the core
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $crossing_bound
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
