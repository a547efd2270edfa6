set flow_root [file dirname [info script]]
source $flow_root/settings.tcl
source $flow_root/settings_layout.tcl
source $flow_root/lib.tcl
source $flow_root/lib_layout.tcl
set out [flow_dir]/route
set_thread_count [threads]

# ROUNDS
# The stage runs this script once for each round. Round 1 reads the routed database; each later round
# reads the one before, since the first round's rerouting moves the parasitics that its repair saw
# (run 14: -0.36 ns after repair, -1.02 ns once rerouted; a second round left -0.38 ns).
if {![info exists ::env(ECO_ROUND)] || ![info exists ::env(ECO_OUTPUT)]} {
    stop "ECO_ROUND and ECO_OUTPUT name the round and the database that it writes"
}
set round $::env(ECO_ROUND)
set mode [lindex $eco_modes [expr {$round - 1}]]
if {$mode eq ""} {
    stop "no mode for ECO round $round"
}
set input [expr {$round == 1 ? "$out/routed.odb" : "$out/eco[expr {$round - 1}].odb"}]
set output $out/$::env(ECO_OUTPUT)
set tag eco$round

# CORNERS
# The earlier stages time the slow corner alone. The routed design is repaired at the slow, typical and
# fast corners together, so that hold misses that only the fast corner shows (SRAM inputs) are mended
# too, and so are the SRAM pins' slew limits, which are tighter at the typical corner than at the slow one
# (run 17: u_eb_lo B_REN 0.87 ns against 0.476 ns, typical only).
read_db $input
define_corners slow typical fast
set slow_corner $corner
foreach name {slow typical fast} cells [list $corner $typical_corner $fast_corner] \
        macros [list $corner $typical_corner $fast_macro_corner] {
    read_liberty -corner $name $platform_dir/lib/sg13g2_stdcell_$cells.lib
    set ::corner $macros
    foreach master $macro_masters {
        read_liberty -corner $name [macro_view $master lib]
    }
}
set ::corner $slow_corner
set ::clock_tree_built 1
read_constraints $mode
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use
unset_dont_use $hold_cells
set_dont_use $repair_dont_use
set block [ord::get_db_block]

proc timing_summary {name} {
    with_report $name {
        report_tns
        report_wns
        report_worst_slack -max
        report_worst_slack -min
        report_checks -path_delay max -group_path_count 5 -format end
        report_checks -path_delay min -group_path_count 5 -format end
        report_check_types -max_slew -max_capacitance -violators -max_count 20
    }
}

# Extraction with the kit's rules for every corner, read back through SPEFs, as sign-off reads them.
proc read_corner_spefs {base} {
    foreach name {slow typical fast} {
        read_spef -corner $name ${base}_$name.spef
    }
}
proc extract_both {base} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_corner_spefs ${base}_typical.spef ${base}_slow.spef ${base}_fast.spef
    read_corner_spefs $base
}

# BEFORE
# The routed database is extracted in a session of its own (flow/extract.tcl), since the extractor
# rewrites the wires of the database that it reads and the router then misreads them.
set env(EXTRACT_DB) $input
set env(EXTRACT_SPEF) $out/${tag}_before_typical.spef
set env(EXTRACT_SLOW_SPEF) $out/${tag}_before_slow.spef
set env(EXTRACT_FAST_SPEF) $out/${tag}_before_fast.spef
if {[catch {exec openroad -exit -no_init -threads [threads] $flow_root/extract.tcl >@ stdout 2>@ stderr} message]} {
    stop "extraction of the routed database failed: $message"
}
read_corner_spefs $out/${tag}_before
timing_summary ${tag}_before.txt

# CELLS AND NETS AS ROUTED
# Each instance keeps its master and place, and each net its pins, so that the nets that repair changes
# lose their wires and only those are routed again.
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}
proc net_states {} {
    set states [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        dict set states [$net getName] [lsort $pins]
    }
    return $states
}
remove_fillers
set cells_before [cell_states]
set nets_before [net_states]

if {$mode eq "shift"} {
    # SHIFT-MODE HOLD
    # The ring logic and group 0 share scan_clk0 only in the test modes, so functional timing sees no
    # hold between their trees (run 25: -0.267 ns from ring node registers to the replay unit's scan
    # inputs in capture and shift). This round repairs hold alone, with the shift constraints.
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent $hold_buffer_percent
} else {
    # REPAIR
    # The enable is free while repair runs, as in every stage, so that its own loads are repaired too; so is
    # the test mode while the design is repaired, since its net reaches the clock muxes and the reset
    # bypasses across the die and broke the slew limit by 1.1 ns at sign-off in run 16.
    unset_case_analysis [get_ports $scan_enable_port]
    global_route -start_incremental
    unset_case_analysis [get_ports test_mode]

    # The reset trees are balanced by the tree stage. Repair by wire load split two of their leaf nets with
    # buf_1 fanout buffers in run 17 (recovery -1.03 ns at g_lane[2]), so they are held while it runs and
    # left to the extracted-view repair below.
    set reset_tree_nets [get_nets -quiet *_reset_tree_*]
    foreach pin [get_pins -quiet *_reset_tree_*/A] {
        lappend reset_tree_nets [get_nets -of_objects $pin]
    }
    if {![llength $reset_tree_nets]} {
        stop "no reset tree nets"
    }
    set_dont_touch $reset_tree_nets
    repair_design
    unset_dont_touch $reset_tree_nets

    # LIMITS IN THE EXTRACTED VIEW
    # Without estimated parasitics repair_design judges the nets by wire load (EST-0027): before run 16's
    # second round it found 32 slew and 45 capacitance misses where the extracted view showed 124 pins, and
    # mended none of them. Each net that still breaks a slew or capacitance limit at either corner in the
    # extracted view, clock nets apart, gets the next stronger size of its driver where the kit has one, and
    # otherwise a buffer beside its driver that takes over all its loads. A resized driver keeps its net's
    # extracted wires, so the repair below sees the net as it is; a buffer moves the wire to its own output,
    # which the session cannot see until the net is extracted again (run 19: a buffer on a register that
    # drives SRAM data inputs left -0.60 ns of hold that the session did not see), so the next round repairs
    # what such a buffer changed.
    proc stronger_master {master} {
        if {![regexp {^(.*)_(\d+)$} [$master getName] -> base size]} {
            return NULL
        }
        foreach next {2 4 8 16} {
            if {$next > $size} {
                set found [[ord::get_db] findMaster ${base}_$next]
                if {$found ne "NULL"} {
                    return $found
                }
            }
        }
        return NULL
    }
    proc limit_violators {} {
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -violators -max_count 100000
        set text [sta::redirect_string_end]
        set pins {}
        foreach line [split $text "\n"] {
            if {[regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
                lappend pins $pin
            } elseif {[string match *VIOLATED* $line]} {
                stop "unread line of the limit report: $line"
            }
        }
        return [lsort -unique $pins]
    }
    proc driver_location {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set box [$iterm getBBox]
                return [list [$box xCenter] [$box yCenter]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            return [list [$box xCenter] [$box yCenter]]
        }
        return ""
    }
    set drive_nets [dict create]
    foreach name [limit_violators] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            stop "limit report names $name, which is no pin"
        }
        lassign [sta::sta_to_db_pin $pin] iterm bterm
        set object [expr {$iterm ne "NULL" ? $iterm : $bterm}]
        set net [$object getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial]} {
            continue
        }
        dict set drive_nets [$net getName] $net
    }
    set index 0
    set resized 0
    dict for {name net} $drive_nets {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "NULL" && ![[$driver getMaster] isBlock]} {
            set stronger [stronger_master [$driver getMaster]]
            if {$stronger ne "NULL"} {
                replace_cell [$driver getName] [$stronger getName]
                incr resized
                continue
            }
        }
        set location [driver_location $net]
        if {$location eq ""} {
            continue
        }
        incr index
        lassign $location x y
        insert_buffer -net $name -buffer_cell $limit_buffer -location [list [microns $x] [microns $y]] \
            -buffer_name ${tag}_drive_$index -net_name ${tag}_drive_${index}_net
    }
    puts "$tag: [dict size $drive_nets] nets over a slew or capacitance limit, $resized drivers resized, $index buffered at their drivers"
    set_case_analysis 0 [get_ports test_mode]

    # TEST-MODE PATHS
    # Functional mode times no hold from the scan inputs, which shift mode does (run 16: -0.113 ns at the
    # fast corner from scan_in[7]), so their hold is timed here against the core clock's input budget and
    # the false path is restored before the report after routing.
    unset_path_exceptions -hold -from [get_ports scan_in*]

    repair_timing -setup -setup_margin $eco_setup_margin_ns -max_passes $repair_passes -max_iterations $repair_iterations
    repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent $hold_buffer_percent
    set_false_path -hold -from [get_ports scan_in*]
}

# LEGALIZE
# Cells that repair left as they were are locked, so that the legalizer moves only new and resized cells
# and the wires of the rest still meet their pins.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set cells_after [cell_states]
set nets_after [net_states]

# WIRES OF CHANGED NETS
set touched [dict create]
dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}

# WIRES AT MACRO PINS AND PORTS
# The detailed router leaves short diagonal segments where it reaches off-grid macro pins and ports, and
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
        dict set touched [$net getName] 1
    }
}
dict for {name flag} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set added [expr {[dict size $cells_after] - [dict size $cells_before]}]
puts "$tag: $added cells added, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_iterations 50

# DETAILED ROUTE
# The router must accept the trunk's wires on TopMetal1.
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $trunk_layers 1] \
    -clock [lindex $clock_layers 0]-[lindex $trunk_layers 1]
detailed_route -output_drc [report_file ${tag}_drc.rpt] -droute_end_iter $route_end_iteration -verbose 1

# ANTENNAS
# Diodes where a routed net still breaks the rule, and the router again, as often as the rounds allow.
for {set pass 1} {$pass <= $eco_antenna_rounds} {incr pass} {
    set broken [check_antennas]
    puts "$tag antenna round $pass: $broken nets"
    if {$broken == 0 || ![repair_antennas -ratio_margin $antenna_margin]} {
        break
    }
    detailed_route -output_drc [report_file ${tag}_drc.rpt] -droute_end_iter $route_end_iteration -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file [report_file ${tag}_antenna.txt]
write_db $output

# AFTER
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports $scan_enable_port]
}
extract_both $out/${tag}_after
timing_summary ${tag}_after.txt
