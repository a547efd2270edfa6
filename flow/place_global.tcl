set flow_root [file dirname [info script]]
source $flow_root/settings.tcl
source $flow_root/lib.tcl
set out [flow_dir]/place
file mkdir $out
set_thread_count [threads]

read_db [flow_dir]/floorplan/floorplan.odb
read_libraries
read_constraints func
source $flow_root/layer_rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set_dont_use $repair_dont_use

# Functional mode holds the scan enable at 0, which hides its loads from repair. It is free while the
# flow buffers it, and held again for the timing reports.
unset_case_analysis [get_ports $scan_enable_port]

# GLOBAL PLACEMENT
set timing_option [expr {$place_timing_driven ? "-timing_driven" : ""}]
global_placement -density $place_density -pad_left $place_pad -pad_right $place_pad {*}$timing_option

# Cells that repair inserted take their supplies from the rules kept in the database. They are not in
# their rows yet, so the grid is checked against the macros alone.
global_connect
check_macros
check_supplies 0
write_db $out/global.odb
