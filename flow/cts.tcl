set flow_root [file dirname [info script]]
source $flow_root/settings.tcl
source $flow_root/settings_layout.tcl
source $flow_root/lib.tcl
set out [flow_dir]/cts
file mkdir $out
set_thread_count [threads]

read_db [flow_dir]/scan_chains/stitched.odb
read_libraries
read_constraints func
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]
set block [ord::get_db_block]

# GROUP ROOTS
# The placer leaves each group's clock mux beside the scan clock pins. It moves to the middle of the
# registers that it clocks, through the clock gates, so that the trunk ends where the group's tree starts.
proc clock_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            lappend found {*}[clock_loads [[$inst findITerm GCLK] getNet]]
        } else {
            lappend found $inst
        }
    }
    return $found
}
proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [microns [expr {$x / [llength $insts]}]] [microns [expr {$y / [llength $insts]}]]]
}
foreach group {g0 g1 g2 g3 ring} {
    set mux [$block findInst u_clock_mux_$group.u_mux]
    set loads [clock_loads [[$mux findITerm X] getNet]]
    lassign [centroid $loads] x y
    if {$group ne "ring"} {
        place_inst -name [$mux getName] -location [list $x $y] -status PLACED
    }
    replace_cell [$mux getName] $mux_cell
    puts [format "clock mux %s: %d loads around (%.1f, %.1f)" $group [llength $loads] $x $y]
}

# CLOCK GATES
# A clock gate stands in the middle of the registers that it clocks, so that its weak output drives
# only a short wire to the root of its own tree.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set loads [clock_loads [[$inst findITerm GCLK] getNet]]
    lassign [centroid $loads] x y
    place_inst -name [$inst getName] -location [list $x $y] -status PLACED
    puts [format "clock gate %s: %d loads around (%.1f, %.1f)" [$inst getName] [llength $loads] $x $y]
}

# TRUNK
# core_clk enters at the southwest corner. Its first buffer stands at the pin, the second at the
# corner of the trunk, and the third in the middle of the four group clock muxes, which it drives.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [microns [expr {max([$pin_box xMin], [$core xMin])}]]
set root_y [microns [expr {[$core yMin] + [dbu 2.0]}]]
set muxes [lmap group {g0 g1 g2 g3} {$block findInst u_clock_mux_$group.u_mux}]
lassign [centroid $muxes] middle_x middle_y
set net [$block findNet core_clk]
foreach name {clock_root clock_trunk_corner clock_trunk_middle} location [list \
        [list $root_x $root_y] [list $root_x $middle_y] [list $middle_x $middle_y]] {
    insert_buffer -net [$net getName] -buffer_cell $cts_root_buffer -location $location -buffer_name $name \
        -net_name ${name}_clk
    set buffer [[lindex [$net getITerms] 0] getInst]
    set net [[$buffer findITerm X] getNet]
}
detailed_placement

# TREES
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets
detailed_placement
write_db $out/tree.odb

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
with_report cts_tree.txt {
    report_clock_latency
}

# REPAIR
repair_design -max_wire_length $max_wire_length
repair_timing -setup -max_passes $repair_passes -max_iterations $repair_iterations
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
write_db $out/cts.odb

# TIMING
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
with_report cts_timing.txt {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay max -fields {fanout cap slew} -digits 3
}
with_report cts_utilization.txt {
    report_design_area
}
