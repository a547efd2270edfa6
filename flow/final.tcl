set flow_root [file dirname [info script]]
source $flow_root/settings.tcl
source $flow_root/settings_layout.tcl
source $flow_root/lib.tcl
set out [flow_dir]/final
file mkdir $out
set_thread_count [threads]

read_db [flow_dir]/route/routed.odb
read_libraries
set block [ord::get_db_block]

# DATABASE AND NETLIST
global_connect
check_supplies
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [concat $fill_cells $antenna_cell] $out/$design.v

# LAYOUT PICTURE
save_image -resolution 4 [report_file final.png]
