create_clock -name clk -period 1176 [get_ports clk]
set_input_delay -clock clk 0 [get_ports {req0_hdr[0]}]
