set flow_root [file dirname [info script]]
source $flow_root/settings.tcl
source $flow_root/lib.tcl
set out [flow_dir]/place
set_thread_count [threads]

read_db $out/global.odb
read_libraries
read_constraints func
set_max_transition $flow_max_transition_ns [current_design]
source $flow_root/layer_rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set_dont_use $repair_dont_use

# Functional mode holds the scan enable at 0, which hides its loads from repair. It is free while the
# flow buffers it, and held again for the timing reports.
unset_case_analysis [get_ports $scan_enable_port]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -max_passes $repair_passes -max_iterations $repair_iterations
remove_rebuffer_chains placement

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
write_db $out/placed.odb

# TIMING
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
with_report place_timing.txt {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "setup target %.2f ns: %s" $setup_target_ns [expr {$worst >= $setup_target_ns ? "met" : "missed"}]]
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max -fields {fanout cap slew} -digits 3
}
report_paths_by_unit place_paths_by_unit.txt

# UTILIZATION
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cells [std_cell_area]
set hard [macro_area]
with_report place_utilization.txt {
    puts [format "std cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
        $cells $hard $core_area [expr {100 * ($cells + $hard) / $core_area}]]
    report_design_area
}

# CONGESTION ESTIMATE
with_report place_congestion.txt {
    global_route -allow_congestion -verbose
}
save_image -web [report_file place.png]
