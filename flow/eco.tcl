set flow_root [file dirname [info script]]
source $flow_root/settings.tcl
source $flow_root/settings_layout.tcl
source $flow_root/lib.tcl
source $flow_root/lib_layout.tcl
set out [flow_dir]/route
set_thread_count [threads]

read_db $out/routed.odb
read_libraries
set ::clock_tree_built 1
read_constraints func
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
unset_dont_use $hold_cells
set block [ord::get_db_block]

proc timing_summary {name} {
    with_report $name {
        report_tns
        report_wns
        report_worst_slack -max
        report_worst_slack -min
        report_checks -path_delay max -group_path_count 5 -format end
        report_checks -path_delay min -group_path_count 5 -format end
    }
}

# BEFORE
extract_routed $out/eco_before.spef
timing_summary eco_before.txt

# CELLS AS ROUTED
# Every instance keeps its master and place here, so that the nets of changed cells can lose their wires.
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}
remove_fillers
set before [cell_states]

# REPAIR
# The enable is free while repair runs, as in every stage, so that its own loads are repaired too.
unset_case_analysis [get_ports $scan_enable_port]
global_route -start_incremental
repair_design
repair_timing -setup -max_passes $repair_passes -max_iterations $repair_iterations
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent $hold_buffer_percent
detailed_placement
set after [cell_states]

# WIRES OF CHANGED NETS
set touched [dict create]
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# WIRES AT MACRO PINS AND PORTS
# The detailed router leaves diagonal segments where it reaches off-grid macro pins and ports, and
# refuses them when it reads the routing back (DRT-1010), so those nets are routed again as well.
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set outside [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set outside 1
            break
        }
    }
    if {$outside} {
        dict set touched [$net getName] $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_iterations 50

# DETAILED ROUTE
detailed_route -output_drc [report_file eco_drc.rpt] -droute_end_iter $route_end_iteration -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file [report_file eco_antenna.txt]
write_db $out/eco.odb

# AFTER
set_case_analysis 0 [get_ports $scan_enable_port]
extract_routed $out/eco_after.spef
timing_summary eco_after.txt
