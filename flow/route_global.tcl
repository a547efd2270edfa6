set flow_root [file dirname [info script]]
source $flow_root/settings.tcl
source $flow_root/settings_layout.tcl
source $flow_root/lib.tcl
set out [flow_dir]/route
file mkdir $out
set_thread_count [threads]

read_db [flow_dir]/cts/cts.odb
read_libraries
set ::clock_tree_built 1
read_constraints func
set_max_transition $flow_max_transition_ns [current_design]
source $flow_root/layer_rc.tcl
set_dont_use $dont_use
unset_dont_use $hold_cells
set_dont_use $repair_dont_use
unset_case_analysis [get_ports $scan_enable_port]
set block [ord::get_db_block]

# MACRO INPUT DIODES
# The SRAM abstracts carry no antenna area, so a diode stands beside each macro input that a net drives.
set diodes 0
foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_cell] macro_diode_$diodes]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
    }
}
puts "macro input diodes: $diodes"
detailed_placement
global_connect

# LAYERS
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
with_report global_route.txt {
    global_route -congestion_iterations 50 -congestion_report_file [report_file congestion.rpt] -verbose
}

# REPAIR
estimate_parasitics -global_routing
repair_design
repair_timing -setup -max_passes $repair_passes -max_iterations $repair_iterations
remove_rebuffer_chains "global route"
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent $hold_buffer_percent
detailed_placement
global_connect
global_route -congestion_iterations 50
# Antenna repair comes last: it legalizes its diodes and reroutes their nets itself, and a global route
# after it drops its jumpers (229 nets broke the rule again in the first routed run).
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
check_antennas -report_file [report_file antenna_global.txt]
write_guides $out/global.guide
write_db $out/global.odb

# TIMING
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -global_routing
with_report route_global_timing.txt {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max -fields {fanout cap slew} -digits 3
}

# CLOCK TRUNK
# The design is routed once more with the clock nets in the trunk's layer range, and the trunk nets'
# guides from it replace those of the full route, which keeps every other clock net below TopMetal1.
# The trunk runs from core_clk to the group muxes and on to the first level below each group's root
# buffer, whose net spans the group's region (run 32: 1.4 to 3.2 mm, 0.14 to 0.26 ns of wire on Metal2
# to Metal5 at the slow corner), and from each scan clock port to its group mux (clock_trunk_nets).
set trunk_nets [clock_trunk_nets]
# The scan clocks are no clocks in the functional SDC, so their legs are marked as clock nets, which the
# router then takes in the clock range.
foreach name $trunk_nets {
    [$block findNet $name] setSigType CLOCK
}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
global_route
write_guides $out/trunk.guide
set guides [read_guide_file $out/global.guide]
set trunk_guides [read_guide_file $out/trunk.guide]
foreach name $trunk_nets {
    if {![dict exists $trunk_guides $name] || ![dict exists $guides $name]} {
        stop "no guides of the trunk net $name"
    }
    dict set guides $name [dict get $trunk_guides $name]
}
set handle [open $out/global.guide w]
dict for {name text} $guides {
    puts -nonewline $handle "$name\n$text"
}
close $handle
puts "clock trunk: [join $trunk_nets {, }] on [join $trunk_layers { to }]"

