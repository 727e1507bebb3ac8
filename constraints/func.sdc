# times in ps, loads in fF

# clocks
set core_period 1000
set ring_period 5000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]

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

# request channels
set request_in [get_ports {req*_valid req*_hdr[*] req*_data[*]}]
set request_out [get_ports req*_ready]
set_input_delay {*}$core_outside -max 590 $request_in
set_input_delay {*}$core_outside -min 0 $request_in
set_output_delay {*}$core_outside -max 590 $request_out
set_output_delay {*}$core_outside -min 0 $request_out

# credit return
set credit_in [get_ports {crd_req[*] crd_rwd[*]}]
set credit_out [get_ports crd_ready]
set_input_delay {*}$core_outside -max 470 $credit_in
set_input_delay {*}$core_outside -min 0 $credit_in
set_output_delay {*}$core_outside -max 470 $credit_out
set_output_delay {*}$core_outside -min 0 $credit_out

# flit output
set flit_in [get_ports flit_ready]
set flit_out [get_ports {flit_valid flit_data[*] flit_fmt[*]}]
set_input_delay {*}$core_outside -max 530 $flit_in
set_input_delay {*}$core_outside -min 0 $flit_in
set_output_delay {*}$core_outside -max 530 $flit_out
set_output_delay {*}$core_outside -min 0 $flit_out

# register ring, with the node strap on the ring budget
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 2000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 2000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# scan ports, chains 0 to 15 on clk and chain 16 on ring_clk
set core_chains {}
for {set chain 0} {$chain < 16} {incr chain} { lappend core_chains $chain }
set core_scan_in [get_ports [list scan_en {*}[lmap chain $core_chains { string cat scan_in\[$chain\] }]]]
set core_scan_out [get_ports [lmap chain $core_chains { string cat scan_out\[$chain\] }]]
set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set ring_scan_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]

# crossings
set crossing_bound [expr {min($core_period, $ring_period)}]
# clk and ring_clk are asynchronous and every crossing goes through a toggle handshake or a two-stage synchronizer, so its delay is bounded to the shorter period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $crossing_bound
# the same bound for crossings from the ring into the core
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $crossing_bound
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n reaches only the reset synchronizers of both clocks, so its release is bounded to one core period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# the synchronizers take the release, so the raw reset has no hold relation to either clock
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n reaches only the ring's reset synchronizer, so its release is bounded to one ring period
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
# the synchronizer takes the release, so the raw reset has no hold relation to ring_clk
set_false_path -hold -from [get_ports ring_rst_n]
