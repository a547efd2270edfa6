set project_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $project_root/flow/settings.tcl
source $project_root/flow/lib.tcl

foreach variable {PHYSICAL_DB PHYSICAL_PART PHYSICAL_REPORTS} {
    if {![info exists ::env($variable)]} {
        stop "$variable is not set"
    }
}
set part $::env(PHYSICAL_PART)
set reports $::env(PHYSICAL_REPORTS)
set spef_file $reports/parasitics.spef
file mkdir $reports

# LIMITS
set insertion_limit_ns 3.0
set skew_limit_ns 0.6
set hold_area_limit 0.08
set utilization_tolerance 0.005
set clock_port_pattern {^(core_clk|ring_clk|scan_clk[0-9]+)$}
set trunk_port core_clk
# Hold repair names its cells hold1, hold2 and so on, and only hold repair may use the delay cells.
set hold_name_pattern {^hold[0-9]+$}
set hold_master_pattern {^sg13g2_dlygate}
set filler_pattern {^sg13g2_(fill|decap)_}
# The kit's SRAM views have no -40 C corner, so the fast corner takes their -55 C view.
set corner_libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C}
}

read_db $::env(PHYSICAL_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# VERDICTS
# A check whose code stops with an error fails with the error as its reason. A failed check prints a
# MISS line for each of its faults, worst first, after its verdict.
proc verdict {check faults detail {headline ""}} {
    if {[llength $faults]} {
        if {$headline eq ""} {
            set headline [join [lrange $faults 0 4] {; }]
        }
        puts "FAIL $check: [llength $faults] faults, $headline"
        foreach fault $faults {
            puts "MISS $check: $fault"
        }
    } else {
        puts "PASS $check: $detail"
    }
}

proc run_check {check body} {
    if {[catch {uplevel 1 $body} message]} {
        puts "FAIL $check: could not run ([lindex [split $message \n] 0])"
    }
}

proc note {text} {
    puts "NOTE $text"
}

proc plain {object} {
    return [string map {\\ ""} [$object getName]]
}

proc is_filler {master} {
    return [expr {[$master getType] eq "CORE_SPACER" || [regexp -- $::filler_pattern [$master getName]]}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc has_guides {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[llength [$net getGuides]]} {
            return 1
        }
    }
    return 0
}

# CLOCK NETS
# Nets that a clock port reaches through buffers and inverters, and with through_gates also through
# the clock muxes' data inputs and the clock gates. Without it the trace ends at the group roots.
proc trace_clock_nets {nets through_gates} {
    set found [dict create]
    set pending $nets
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set follow [regexp {^sg13g2_(buf|inv)_} $master]
            if {$through_gates && (([regexp {^sg13g2_mux2_} $master] && $pin in {A0 A1}) || ([regexp {gcp_} $master] && $pin eq "CLK"))} {
                set follow 1
            }
            if {!$follow} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# The nets from net through buffers to the A1 input of one of the muxes, or none if no such mux lies
# behind it.
proc scan_leg {net muxes} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A1" && $inst in $muxes} {
            lappend found $net
        } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            set below [scan_leg [[$inst findITerm X] getNet] $muxes]
            if {[llength $below]} {
                lappend found $net {*}$below
            }
        }
    }
    return [lsort -unique $found]
}

proc clock_port_nets {pattern} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp -- $pattern [plain $bterm]] && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    return $nets
}

# Routing layers of a net's wires and vias, by the upper layer of each via. The decoder's opcodes are
# 0 to 5 for wire steps, 6 for a block via, 7 for a technology via and 12 for the end.
set wire_decoder [odb::dbWireDecoder]
proc wire_layers {net} {
    set layers [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder $::wire_decoder
        $decoder begin $wire
        while {[set opcode [$decoder next]] != 12} {
            if {$opcode <= 5} {
                dict set layers [[$decoder getLayer] getName] 1
            } elseif {$opcode == 6} {
                dict set layers [[[$decoder getVia] getTopLayer] getName] 1
            } elseif {$opcode == 7} {
                dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                dict set layers [[$via getTopLayer] getName] 1
            } else {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    return [dict keys $layers]
}

# The ring's TopMetal2 segment of a net on one side, as {left bottom right top} in database units.
proc ring_segment_box {net side} {
    set best {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDX] < [$box getDY]} {
                continue
            }
            if {[microns [$box getDY]] < $::ring_width - 0.01} {
                continue
            }
            if {![llength $best] || ($side eq "north" && [$box yMin] > [lindex $best 1]) || ($side eq "south" && [$box yMin] < [lindex $best 1])} {
                set best [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {![llength $best]} {
        error "no ring segment"
    }
    return $best
}

# LAYOUT CHECKS
proc check_layout {} {
    global block tech

    # HOLD CELLS
    run_check hold_cells {
        set cell_area 0.0
        set hold_area 0.0
        set hold_count 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [is_filler $master]} {
                continue
            }
            set area [master_area $master]
            set cell_area [expr {$cell_area + $area}]
            if {[regexp -- $::hold_name_pattern [plain $inst]] || [regexp -- $::hold_master_pattern [$master getName]]} {
                incr hold_count
                set hold_area [expr {$hold_area + $area}]
            }
        }
        set share [expr {$cell_area > 0 ? $hold_area / $cell_area : 1.0}]
        set faults {}
        if {!$hold_count} {
            lappend faults "no instance is named like $::hold_name_pattern or is a delay cell, so hold repair has not run or names its cells otherwise"
        }
        if {$share > $::hold_area_limit} {
            lappend faults [format "%d hold cells take %.0f um2, %.2f%% of %.0f um2 of cells, over %.0f%%" \
                $hold_count $hold_area [expr {100 * $share}] $cell_area [expr {100 * $::hold_area_limit}]]
        }
        verdict hold_cells $faults [format "%d hold cells, %.0f um2, %.2f%% of %.0f um2 of cells (limit %.0f%%)" \
            $hold_count $hold_area [expr {100 * $share}] $cell_area [expr {100 * $::hold_area_limit}]]
    }

    # UTILIZATION
    # The starting figure comes from the floorplan's database, whose cells are the scan netlist's, and
    # the final core must be that floorplan's.
    run_check utilization {
        set core [$block getCoreArea]
        set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
        set cell_area 0.0
        set hard_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock]} {
                set hard_area [expr {$hard_area + [master_area $master]}]
            } elseif {![is_filler $master]} {
                set cell_area [expr {$cell_area + [master_area $master]}]
            }
        }
        set final [expr {($cell_area + $hard_area) / $core_area}]
        if {![info exists ::env(PHYSICAL_FLOORPLAN_DB)] || ![file exists $::env(PHYSICAL_FLOORPLAN_DB)]} {
            error "no floorplan database (PHYSICAL_FLOORPLAN_DB)"
        }
        set floorplan_db [odb::dbDatabase_create]
        odb::read_db $floorplan_db $::env(PHYSICAL_FLOORPLAN_DB)
        set floorplan [[$floorplan_db getChip] getBlock]
        set floorplan_core [$floorplan getCoreArea]
        set units [[$floorplan_db getTech] getDbUnitsPerMicron]
        set start_area 0.0
        foreach inst [$floorplan getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ([$inst getSourceType] ne "TIMING" && ![is_filler $master])} {
                set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
            }
        }
        set start [expr {$start_area / ([$floorplan_core dx] * double([$floorplan_core dy]) / $units / $units)}]
        set faults {}
        if {abs($start - $::utilization) > $::utilization_tolerance} {
            lappend faults [format "starting utilization %.1f%% against %.1f%%" [expr {100 * $start}] [expr {100 * $::utilization}]]
        }
        foreach edge {xMin yMin xMax yMax} {
            if {abs([microns [$core $edge]] - [$floorplan_core $edge] / double($units)) > 0.001} {
                lappend faults [format "the core's %s is %.3f um, the floorplan's %.3f um" $edge [microns [$core $edge]] \
                    [expr {[$floorplan_core $edge] / double($units)}]]
            }
        }
        odb::dbDatabase_destroy $floorplan_db
        verdict utilization $faults [format "starting %.1f%% (plan %.0f%%), final %.1f%%: cells %.0f um2, macros %.0f um2, core %.0f um2" \
            [expr {100 * $start}] [expr {100 * $::utilization}] [expr {100 * $final}] $cell_area $hard_area $core_area]
    }

    # SUPPLY TAPS
    # Each rail has four TopMetal2 pins, two on the north and two on the south ring segment of its own
    # net, at a quarter and three quarters of the die width.
    run_check supply_taps {
        set die [$block getDieArea]
        set faults {}
        set found_count 0
        foreach name {VDD VSS} {
            set net [$block findNet $name]
            set bterm [$block findBTerm $name]
            if {$net eq "NULL" || $bterm eq "NULL"} {
                lappend faults "$name has no net or no block pin"
                continue
            }
            set segments {}
            foreach side {north south} {
                if {[catch {ring_segment_box $net $side} segment]} {
                    lappend faults "$name has no $side ring segment"
                    continue
                }
                dict set segments $side $segment
            }
            set found {}
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    set fraction [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / [$die dx]}]
                    set where ""
                    dict for {side segment} $segments {
                        lassign $segment left bottom right top
                        if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
                            set where $side
                        }
                    }
                    if {$layer ne "TopMetal2" || $where eq ""} {
                        lappend faults [format "%s pin at %.1f%% of the width on %s lies on no ring segment of its net" \
                            $name [expr {100 * $fraction}] $layer]
                        continue
                    }
                    lappend found [format "%s %.2f" $where $fraction]
                    incr found_count
                }
            }
            if {[lsort $found] ne {{north 0.25} {north 0.75} {south 0.25} {south 0.75}}} {
                lappend faults "$name taps are at [expr {[llength $found] ? [join [lsort $found] {, }] : {nothing}}]"
            }
        }
        verdict supply_taps $faults "$found_count TopMetal2 taps, two a rail on the north and two on the south ring at 1/4 and 3/4 of the width"
    }

    # ROUTING LAYERS
    # Signals stay on Metal5 and below. Clock nets too, except the trunks, which may use TopMetal1. The
    # functional trunk runs from core_clk to the group muxes and on through each mux along its
    # single-load buffers (the group balance buffers and the root buffer) up to the net that branches
    # into the group's tree; each scan clock's trunk runs from its port through buffers to the scan input
    # of a group mux. Nothing but the grid reaches TopMetal2.
    run_check layers {
        set clock_nets [trace_clock_nets [clock_port_nets $::clock_port_pattern] 1]
        set trunk_nets [trace_clock_nets [clock_port_nets "^$::trunk_port\$"] 0]
        set group_muxes {}
        dict for {name net} $trunk_nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^sg13g2_mux2_} [[[$iterm getInst] getMaster] getName]]} {
                    lappend group_muxes [$iterm getInst]
                }
            }
        }
        set group_muxes [lsort -unique $group_muxes]
        foreach net [clock_port_nets {^scan_clk[0-9]+$}] {
            foreach leg [scan_leg $net $group_muxes] {
                dict set trunk_nets [$leg getName] $leg
            }
        }
        foreach mux $group_muxes {
            set net [[$mux findITerm X] getNet]
            while {$net ne "NULL"} {
                dict set trunk_nets [$net getName] $net
                set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
                if {[llength $loads] != 1 || ![regexp {^sg13g2_buf_} [[[lindex $loads 0] getMaster] getName]]} {
                    break
                }
                set net [[[lindex $loads 0] findITerm X] getNet]
            }
        }
        set signal_top [[$tech findLayer [lindex $::signal_layers 1]] getRoutingLevel]
        set trunk_top [[$tech findLayer TopMetal1] getRoutingLevel]
        set faults {}
        set routed 0
        set trunk_on_top 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} {
                continue
            }
            set name [$net getName]
            set kind [expr {[dict exists $trunk_nets $name] ? "trunk" : [dict exists $clock_nets $name] ? "clock" : "signal"}]
            set limit [expr {$kind eq "trunk" ? $trunk_top : $signal_top}]
            if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} {
                incr routed
            }
            foreach layer_name [wire_layers $net] {
                set level [[$tech findLayer $layer_name] getRoutingLevel]
                if {$level > $limit} {
                    lappend faults "$kind net [string map {\\ ""} $name] uses $layer_name"
                } elseif {$kind eq "trunk" && $level == $trunk_top} {
                    incr trunk_on_top
                }
            }
        }
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getRoutingLevel] > $signal_top} {
                        lappend faults "pin [plain $bterm] lies on [[$box getTechLayer] getName]"
                    }
                }
            }
        }
        if {!$routed} {
            lappend faults "no signal or clock net is routed"
        }
        verdict layers $faults "$routed routed nets, [dict size $clock_nets] clock nets of which [dict size $trunk_nets] trunk ($trunk_on_top on TopMetal1), nothing above [lindex $::signal_layers 1] elsewhere"
    }

    # TOPMETAL2 SPACING
    # Lines wider than tm2_wide_width that run side by side for more than tm2_wide_run stand at least
    # tm2_wide_space apart. Shapes of one net that overlap are one polygon. Only the grid's wires and
    # the pins are compared, because the layer check keeps routed nets off TopMetal2.
    run_check tm2_spacing {
        set shapes {}
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                        lappend shapes [list [$net getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
                    }
                }
            }
        }
        foreach bterm [$block getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                        lappend shapes [list [[$bterm getNet] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
                    }
                }
            }
        }
        set faults {}
        set count [llength $shapes]
        set wide 0
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $shapes $i] net_a ax0 ay0 ax1 ay1
            set wide_a [expr {min($ax1 - $ax0, $ay1 - $ay0) > $::tm2_wide_width}]
            incr wide $wide_a
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $shapes $j] net_b bx0 by0 bx1 by1
                if {!$wide_a && min($bx1 - $bx0, $by1 - $by0) <= $::tm2_wide_width} {
                    continue
                }
                set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
                set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
                if {$run_x >= 0 && $run_y >= 0} {
                    if {$net_a ne $net_b} {
                        lappend faults [format "%s and %s touch at (%.2f, %.2f)" $net_a $net_b [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}]]
                    }
                    continue
                }
                if {$run_x > $run_y} {
                    set run $run_x
                    set space [expr {-$run_y}]
                } else {
                    set run $run_y
                    set space [expr {-$run_x}]
                }
                if {$run > $::tm2_wide_run && $space < $::tm2_wide_space - 0.001} {
                    lappend faults [format "%s at (%.2f, %.2f) and %s stand %.2f um apart over %.1f um" $net_a $ax0 $ay0 $net_b $space $run]
                }
            }
        }
        if {!$count} {
            lappend faults "no TopMetal2 shape"
        }
        verdict tm2_spacing $faults "$count TopMetal2 shapes, $wide wider than $::tm2_wide_width um, none closer than $::tm2_wide_space um over more than $::tm2_wide_run um"
    }
}

# CLOCK CHECKS
# The late arrival of the clock's rising source edge at the pin, in seconds after that edge. It holds
# the SDC's late derate, so a tree is judged about 5% above its nominal delay.
proc rise_latency {pin clock} {
    set edge_time [[sta::find_clock $clock] time rise]
    set latency ""
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> name mark]} {
                continue
            }
            if {$name eq $clock && $mark eq "^"} {
                set time [expr {[$path arrival] - $edge_time}]
                if {$latency eq "" || $time > $latency} {
                    set latency $time
                }
            }
        }
        $paths finish
    }
    return $latency
}

proc sink_kind {pin} {
    set cell [[[$pin instance] cell] name]
    if {[regexp {^RM_} $cell]} {
        return macro
    }
    if {[regexp {^sg13g2_dl} $cell]} {
        return latch
    }
    return flop
}

# Sinks are the clock pins of flops, latches and macros. A clock gate is a node of the tree, so the
# flops behind it carry its delay, and its own clock pin is no sink. Skew is the spread of the sinks'
# arrivals.
proc check_tree {check clock handle} {
    set sinks [all_registers -clock $clock -clock_pins]
    if {![llength $sinks]} {
        error "$clock reaches no register"
    }
    set latencies {}
    set kinds [dict create flop 0 latch 0 macro 0]
    set bare [lmap name $::bare_clock_drivers {format "%s drives a clock net without parasitics" $name}]
    set faults $bare
    foreach pin $sinks {
        set latency [rise_latency $pin $clock]
        set name [get_full_name $pin]
        if {$latency eq ""} {
            lappend faults "$name has no propagated arrival of $clock"
            continue
        }
        dict incr kinds [sink_kind $pin]
        lappend latencies [list [expr {$latency * 1e9}] $name]
        puts $handle [format "%-10s %8.4f  %s" $clock [expr {$latency * 1e9}] $name]
    }
    set latencies [lsort -real -decreasing -index 0 $latencies]
    lassign [lindex $latencies end] earliest earliest_pin
    lassign [lindex $latencies 0] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set population "[llength $latencies] sinks ([dict get $kinds flop] flops, [dict get $kinds latch] latches, [dict get $kinds macro] macro pins)"
    set unannotated [expr {[llength $bare] ? ", [llength $bare] clock drivers without parasitics" : ""}]

    # Every sink over the insertion limit
    set insertion_faults $faults
    foreach entry $latencies {
        lassign $entry latency name
        if {$latency <= $::insertion_limit_ns} {
            break
        }
        lappend insertion_faults [format "%s at %.3f ns, over %.1f ns" $name $latency $::insertion_limit_ns]
    }
    set late [expr {[llength $insertion_faults] - [llength $faults]}]
    verdict insertion.$check $insertion_faults [format "%.3f ns at %s (limit %.1f), %s" $latest $latest_pin $::insertion_limit_ns $population] \
        [format "%.3f ns at %s, %d sinks over %.1f ns%s" $latest $latest_pin $late $::insertion_limit_ns $unannotated]

    # Every sink later than the skew limit after the earliest
    set skew_faults $faults
    foreach entry $latencies {
        lassign $entry latency name
        if {$latency - $earliest <= $::skew_limit_ns} {
            break
        }
        lappend skew_faults [format "%s at %.3f ns, %.3f ns after the earliest sink, over %.1f ns" $name $latency [expr {$latency - $earliest}] $::skew_limit_ns]
    }
    set spread [expr {[llength $skew_faults] - [llength $faults]}]
    verdict skew.$check $skew_faults [format "%.3f ns from %.3f at %s to %.3f at %s (limit %.1f)" $skew $earliest $earliest_pin $latest $latest_pin $::skew_limit_ns] \
        [format "%.3f ns from %.3f at %s to %.3f at %s, %d sinks over %.1f ns after the earliest%s" \
            $skew $earliest $earliest_pin $latest $latest_pin $spread $::skew_limit_ns $unannotated]
}

# Transition limits that the SDC sets, recorded as it is read.
set transition_limits {}
rename ::set_max_transition ::physical_set_max_transition
proc ::set_max_transition {args} {
    lappend ::transition_limits $args
    uplevel 1 [list ::physical_set_max_transition {*}$args]
}

# The timer applies Liberty's limits to clock pins but not the SDC's -clock_path limit, so that one is
# applied here to every pin of the clock network, where it is the lower.
proc check_clock_slew {check} {
    # Limits on clock pins from the SDC
    set sdc_limit ""
    foreach arguments $::transition_limits {
        if {"-data_path" ni $arguments} {
            set value [lindex [lsearch -all -inline -regexp $arguments {^[0-9.]+$}] 0]
            if {$sdc_limit eq "" || $value < $sdc_limit} {
                set sdc_limit $value
            }
        }
    }
    if {$sdc_limit ne ""} {
        set source "the SDC's set_max_transition of $sdc_limit ns or Liberty's max_transition, whichever is lower"
    } else {
        set source "Liberty's max_transition, because the SDC sets no transition limit on clock pins"
    }

    # Every pin of the clock network
    set clock_pins {}
    foreach pin [get_pins -hierarchical *] {
        if {[sta::is_clock $pin]} {
            lappend clock_pins $pin
        }
    }
    foreach port [get_ports *] {
        set pin [sta::get_port_pin $port]
        if {[sta::is_clock $pin]} {
            lappend clock_pins $pin
        }
    }
    if {![llength $clock_pins]} {
        error "no clock pin"
    }

    # The timer's slew checks of every pin
    sta::redirect_string_begin
    report_check_types -max_slew -max_count 100000000 -digits 4
    set text [sta::redirect_string_end]
    set checked [dict create]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} {
            dict set checked $name [list $limit $slew]
        }
    }

    set faults [lmap name $::bare_clock_drivers {list -1e9 "$name drives a clock net without parasitics"}]
    set worst ""
    set unlimited 0
    set max_slew 0.0
    foreach pin $clock_pins {
        set name [get_full_name $pin]
        if {[dict exists $checked $name]} {
            lassign [dict get $checked $name] limit slew
            set origin Liberty
        } else {
            set limit ""
            set slew [get_property $pin slew_max]
        }
        if {$sdc_limit ne "" && ($limit eq "" || $sdc_limit < $limit)} {
            set limit $sdc_limit
            set origin SDC
        }
        set max_slew [expr {max($max_slew, $slew)}]
        if {$limit eq ""} {
            incr unlimited
            continue
        }
        set slack [expr {$limit - $slew}]
        if {$worst eq "" || $slack < [lindex $worst 3]} {
            set worst [list $name $limit $slew $slack]
        }
        if {$slack < 0} {
            lappend faults [list $slack [format "%s %.3f ns over its %s limit of %.3f" $name $slew $origin $limit]]
        }
    }
    if {$worst eq ""} {
        error "no clock pin has a slew limit"
    }
    set faults [lmap fault [lsort -real -index 0 $faults] {lindex $fault 1}]
    lassign $worst name limit slew slack
    verdict slew.$check $faults [format "%d clock pins against %s, %d without a limit, slowest %.3f ns, tightest %s %.3f ns against %.3f" \
        [llength $clock_pins] $source $unlimited $max_slew $name $slew $limit]
}

proc check_clocks {mode corner} {
    global block
    set libraries [dict get $::corner_libraries $corner]
    set ::cell_lib $::platform_dir/lib/[lindex $libraries 0]
    set ::corner [lindex $libraries 1]
    read_libraries

    # PARASITICS
    if {[is_routed]} {
        if {![file exists $::spef_file]} {
            stop "the database is routed and $::spef_file is missing"
        }
        read_spef $::spef_file
        note "parasitics: extracted ($::spef_file)"
    } elseif {[has_guides]} {
        source $::platform_dir/setRC.tcl
        estimate_parasitics -global_routing
        note "parasitics: estimated from the global routing, the database has no detailed routing"
    } else {
        source $::platform_dir/setRC.tcl
        estimate_parasitics -placement
        note "parasitics: estimated from placement, the database is not routed"
    }

    # CONSTRAINTS
    set ::clock_tree_built 1
    set constraints [expr {[info exists ::env(PHYSICAL_CONSTRAINTS)] ? $::env(PHYSICAL_CONSTRAINTS) : "$::project_root/constraints"}]
    read_constraints $mode $constraints/$mode.sdc
    sta::worst_slack_cmd max
    set buffers 0
    foreach net [dict values [trace_clock_nets [clock_port_nets $::clock_port_pattern] 1]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
                incr buffers
            }
        }
    }
    note "clock tree: $buffers buffers and inverters from the clock ports to the sinks"

    # Clock nets that the SPEF left bare would time as ideal wires. The tree builder's dummy loads drive
    # no pin and are left out.
    set ::bare_clock_drivers {}
    if {[is_routed]} {
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set text [sta::redirect_string_end]
        set bare 0
        foreach line [split $text \n] {
            if {[regexp {^\s+(\S+)$} $line -> name]} {
                incr bare
                set pin [get_pins -quiet $name]
                if {[llength $pin] && [sta::is_clock $pin] && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
                    lappend ::bare_clock_drivers $name
                }
            }
        }
        note "parasitics: $bare drivers unannotated, [llength $::bare_clock_drivers] of them on clock nets"
    }

    # TREES
    set clocks [expr {$mode eq "func" ? {core_clk} : $mode eq "shift" ? {scan_clk0 scan_clk1 scan_clk2 scan_clk3} : {}}]
    if {[llength $clocks]} {
        set handle [open $::reports/latency_${mode}_$corner.txt w]
        puts $handle "# late arrival of the rising source edge at each sink, ns"
        foreach clock $clocks {
            set name [expr {$mode eq "func" ? "func.$corner" : "$mode.$clock.$corner"}]
            run_check insertion.$name {
                check_tree $name $clock $handle
            }
        }
        close $handle
    }

    # SLEW
    run_check slew.$mode.$corner {
        check_clock_slew $mode.$corner
    }
}

# SESSION
switch -- $part {
    layout {
        read_libraries
        check_layout
        # The clock sessions read these parasitics.
        if {[is_routed] && (![info exists ::env(PHYSICAL_EXTRACT)] || $::env(PHYSICAL_EXTRACT))} {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
            write_spef $spef_file
            note "parasitics written to $spef_file"
        } elseif {![is_routed]} {
            file delete $spef_file
        }
    }
    clocks {
        foreach variable {PHYSICAL_MODE PHYSICAL_CORNER} {
            if {![info exists ::env($variable)]} {
                stop "$variable is not set"
            }
        }
        check_clocks $::env(PHYSICAL_MODE) $::env(PHYSICAL_CORNER)
    }
    default {
        stop "unknown part $part"
    }
}
