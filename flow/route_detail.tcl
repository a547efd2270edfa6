set flow_root [file dirname [info script]]
source $flow_root/settings.tcl
source $flow_root/settings_layout.tcl
source $flow_root/lib.tcl
set out [flow_dir]/route
set_thread_count [threads]

read_db $out/global.odb
read_guides $out/global.guide
read_libraries
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc [report_file route_drc.rpt] -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file [report_file antenna.txt]
write_db $out/routed.odb
