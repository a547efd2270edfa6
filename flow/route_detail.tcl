set flow_root [file dirname [info script]]
source $flow_root/settings.tcl
source $flow_root/settings_layout.tcl
source $flow_root/lib.tcl
set out [flow_dir]/route
set_thread_count [threads]

read_db $out/global.odb
read_guides $out/global.guide
read_libraries
# The trunk's guides reach TopMetal1, and the router takes one range for every net. The other nets
# keep to their guides below it.
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $trunk_layers 1] \
    -clock [lindex $clock_layers 0]-[lindex $trunk_layers 1]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc [report_file route_drc.rpt] -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file [report_file antenna.txt]
write_db $out/routed.odb
