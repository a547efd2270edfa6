set flow_root [file dirname [info script]]
source $flow_root/settings.tcl
source $flow_root/lib.tcl
set_thread_count [threads]
set mode $::env(MODE)

read_db [flow_dir]/place/global.odb
read_libraries
read_constraints $mode
check_constrained $mode

set handle [open [report_file constraints_$mode.txt] w]
puts $handle "$mode: every object named in $mode.sdc exists, and every endpoint is constrained"
close $handle
