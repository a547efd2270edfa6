set flow_root [file dirname [info script]]
source $flow_root/settings.tcl
source $flow_root/settings_layout.tcl
source $flow_root/lib.tcl
source $flow_root/lib_layout.tcl
set out [flow_dir]/final
file mkdir $out
set_thread_count [threads]

read_db [flow_dir]/route/tuned.odb
read_libraries
set block [ord::get_db_block]

# INSTANCE NAMES
# The tie cells that scan replacement splits off are named like the nets that they drive, which Yosys
# and Verilator refuse in a netlist. They take a suffix.
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
        incr renamed
    }
}
puts "instances renamed: $renamed"

# DATABASE AND NETLIST
global_connect
check_supplies
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [concat $fill_cells $antenna_cell] $out/$design.v

# TIMING
# Slow corner only, with the kit's extraction rules: the sign-off command judges every corner and mode.
set ::clock_tree_built 1
read_constraints func
extract_routed $out/$design.spef
with_report final_timing.txt {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay max -fields {fanout cap slew} -digits 3
}
with_report final_area.txt {
    report_design_area
}

# LAYOUT PICTURE
save_image -web [report_file final.png]
