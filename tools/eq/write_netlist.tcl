read_db $::env(PLACE_DB)
write_verilog $::env(PLACE_NETLIST)
