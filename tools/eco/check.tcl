# the router's own rule check and its wiring check, on the changed layout
detailed_route -check_only -output_drc ${::prefix}_check_drc.rpt
set ::wiring_faults [check_wiring -verbose]
