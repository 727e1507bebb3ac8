source tools/hooks/bus_layers.tcl
