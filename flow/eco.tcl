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
# A fifth round follows the four of the layout settings (FINAL ROUND below). It is named here rather than
# there, so that no earlier stage reruns.
lappend eco_modes final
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

# An SRAM clock is only brought to the latest less this window (ns), wider than leaf_window_ns, so that
# it stays in the early half of the skew window: in run 36 the first round raised the macro clocks with
# the registers, and the second round's hold repair left -0.27 ns at lane 0's round-key SRAM inputs once
# routed. Only this stage reads it, so it stands here rather than among the layout settings that the
# tree and route stages read.
set macro_window_ns 0.55
# Share of its Liberty capacitance limit over which a round buffers a macro output (MACRO OUTPUTS below).
set macro_output_cap_share 0.8
# Delay buffers that the shift round may put on the ring mux's scan clock input.
set ring_test_delay_limit 16
# The last round (FINAL ROUND below) buffers the outputs of gates that the kit offers in one size only
# where they drive more than this load (F) at the slow corner on a path with less setup slack than the
# margin (ns). These stand here rather than among the layout settings, so that no earlier stage reruns.
set final_buffer_load 30e-15
set final_setup_margin_ns 0.1
# A buf_4 loads such a gate with 3.5 fF where a buf_8 takes 8.0 fF (slow corner Liberty), and drives up
# to 1.2 pF.
set final_buffer_cell sg13g2_buf_4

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
read_constraints [expr {$mode eq "shift" ? "shift" : "func"}]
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

# CLOCK BALANCE
# The tree stage balances the groups on estimated wires, and routed they come apart (run 32: group 1's
# registers 0.35 to 0.45 ns after the others, 2.35 to 3.38 ns in all at the slow corner). The functional
# rounds measure every leaf of the trees in the extracted view. A leaf that ends later than the insertion
# target hangs from the net above its parent where that net has room under the fanout limit, which
# saves about one level; then every leaf that ends earlier than the latest less the window gets buffers
# ahead of it. A gate buffer's clone moves up in its place, and an SRAM clock buffer only takes delay.
# The ring's leaves are counted from group 1's mux, since scan_clk1 clocks both in the test modes.
proc pin_arrival {name clock} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return ""
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock]} {
        return ""
    }
    return [sta::time_sta_ui [lindex [dict values [dict get $arrivals $clock]] 0]]
}
# Mean arrival of a group's registers on a clock, from the clock's source.
proc mux_arrival {group clock} {
    set start [dict get [::clock_arrival::at_vertex [lindex [[get_pins u_clock_mux_$group.u_mux/X] vertices] 0] rise] $clock]
    return [expr {[sta::time_sta_ui [lindex [dict values $start] 0]] + [tree_latency $group $clock]}]
}
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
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
# MACRO OUTPUTS
# An SRAM output drives at most 64 fF, and a round's detailed route moves such a net's wires: in run 50
# the second round took lane 0's round-key output A_DOUT[5] from 44.5 to 57.7 fF at the slow corner
# (65.9 fF with its loads, against 64), after the last round that repaired limits. Each macro output is
# therefore judged against a share of its Liberty limit, and one over it gets a buffer beside the macro
# like any other net over its limit. In run 50's third round 82 outputs were over 80% of the limit, the
# least setup slack among them 0.63 ns, which a buffer's delay leaves positive.
proc macro_output_limits {} {
    set limits [dict create]
    foreach master $::macro_masters {
        set file [open [macro_view $master lib]]
        set text [read $file]
        close $file
        if {![regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(pf|ff)\s*\)} $text -> unit_count unit]} {
            stop "$master: no capacitive_load_unit in its Liberty view"
        }
        set farads [expr {$unit_count * ($unit eq "pf" ? 1e-12 : 1e-15)}]
        set starts [regexp -all -indices -inline {(?:bus|pin)\s*\(\s*"?([A-Za-z_][A-Za-z0-9_]*)"?\s*\)\s*\{} $text]
        set found 0
        foreach {whole name} $starts {
            set port [string range $text {*}$name]
            set rest [string range $text [lindex $whole 1] end]
            set next [regexp -indices -inline {(?:bus|pin)\s*\(} $rest]
            set body [expr {$next eq "" ? $rest : [string range $rest 0 [lindex $next 0 0]]}]
            if {![regexp {direction\s*:\s*output\s*;} $body]} {
                continue
            }
            if {![regexp {max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $body -> limit]} {
                stop "$master: output $port has no max_capacitance in its Liberty view"
            }
            dict set limits $master $port [expr {$limit * $farads}]
            incr found
        }
        if {!$found} {
            stop "$master: no output pin read from its Liberty view"
        }
    }
    return $limits
}
proc macro_output_overloads {} {
    set limits [macro_output_limits]
    set scene [sta::find_scene slow]
    if {$scene eq "" || $scene eq "NULL"} {
        stop "no slow corner for the macro outputs' loads"
    }
    set nets {}
    foreach inst [macro_instances] {
        set master [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            set port [regsub {\[\d+\]$} [[$iterm getMTerm] getName] ""]
            if {![dict exists $limits $master $port]} {
                stop "$master: no Liberty limit read for output $port"
            }
            set limit [dict get $limits $master $port]
            set load [sta::Net_capacitance [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] \
                $scene max]
            if {$load > $::macro_output_cap_share * $limit} {
                lappend nets $net
            }
        }
    }
    return $nets
}

proc repair_extracted_limits {tag} {
    set block [ord::get_db_block]
    set drive_nets [dict create]
    set overloads [macro_output_overloads]
    foreach net $overloads {
        dict set drive_nets [$net getName] $net
    }
    puts "$tag: [llength $overloads] macro outputs over [expr {round(100 * $::macro_output_cap_share)}]% of their capacitance limit"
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
        insert_buffer -net $name -buffer_cell $::limit_buffer -location [list [microns $x] [microns $y]] \
            -buffer_name ${tag}_drive_$index -net_name ${tag}_drive_${index}_net
    }
    puts "$tag: [dict size $drive_nets] nets over a slew or capacitance limit, $resized drivers resized, $index buffered at their drivers"
}

set climbs {}
set leaf_buffers [dict create]
if {$mode eq "func"} {
    sta::worst_slack_cmd max
    set ring_offset [expr {[pin_arrival u_clock_mux_g1.u_mux/X core_clk] - [pin_arrival u_clock_mux_ring.u_mux/X ring_clk]}]
    set leaf_arrivals [dict create]
    dict for {clock pins} [::clock_arrival::latencies] {
        if {$clock ni {core_clk ring_clk}} {
            continue
        }
        dict for {pin corners} $pins {
            set latency [sta::time_sta_ui [lindex [dict values $corners] 0]]
            if {$clock eq "ring_clk"} {
                set latency [expr {$latency + $ring_offset}]
            }
            set driver [net_driver_inst [[lindex [sta::sta_to_db_pin $pin] 0] getNet]]
            if {$driver ne "NULL" && [regexp {^(clock_tree_\w+_leaf_\d+|clock_gate_buffer_\d+|macro_clock_buffer_\d+)$} [$driver getName]]} {
                dict lappend leaf_arrivals [$driver getName] $latency
            }
        }
    }
    set latest 0.0
    set earliest 1e9
    dict for {name latencies} $leaf_arrivals {
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        dict set leaf_arrivals $name [list $mean [tcl::mathfunc::max {*}$latencies]]
        set latest [expr {max($latest, [tcl::mathfunc::max {*}$latencies])}]
        set earliest [expr {min($earliest, [tcl::mathfunc::min {*}$latencies])}]
    }
    puts [format "$tag clock leaves: %d, registers from %.3f to %.3f ns" [dict size $leaf_arrivals] $earliest $latest]

    # Late leaves climb one level.
    set latest_after 0.0
    set added [dict create]
    set removed [dict create]
    set by_lateness [lsort -real -decreasing -index 1 [lmap {name arrival} $leaf_arrivals {list $name [lindex $arrival 1]}]]
    foreach entry $by_lateness {
        set name [lindex $entry 0]
        lassign [dict get $leaf_arrivals $name] mean last
        set leaf [$block findInst $name]
        set mover $leaf
        set pin A
        if {[string match clock_gate_buffer_* $name]} {
            set mover [net_driver_inst [[$leaf findITerm A] getNet]]
            while {$mover ne "NULL" && [string match *_leaf_balance_* [$mover getName]]} {
                set mover [net_driver_inst [[$mover findITerm A] getNet]]
            }
            if {$mover ne "NULL" && ![string match sg13g2_slgcp* [[$mover getMaster] getName]]} {
                set mover NULL
            }
            set pin CLK
        }
        set gain 0.0
        if {$last > $eco_insertion_target_ns && ![string match macro_clock_* $name] && $mover ne "NULL"} {
            set parent [net_driver_inst [[$mover findITerm $pin] getNet]]
            if {$parent ne "NULL" && [string match sg13g2_buf_* [[$parent getMaster] getName]]} {
                set below [[$parent findITerm X] getNet]
                set above [[$parent findITerm A] getNet]
                set grandparent [net_driver_inst $above]
                set clock [expr {[string match clock_tree_ring_* $name] ? "ring_clk" : "core_clk"}]
                if {$grandparent ne "NULL" && [string match sg13g2_buf_* [[$grandparent getMaster] getName]] \
                        && [sink_count $above] + [expr {[dict exists $added [$above getName]] ? [dict get $added [$above getName]] : 0}] < $clock_tree_fanout \
                        && [sink_count $below] - [expr {[dict exists $removed [$below getName]] ? [dict get $removed [$below getName]] : 0}] > 1} {
                    set gain [expr {[pin_arrival [plain [$parent getName]]/X $clock] - [pin_arrival [plain [$grandparent getName]]/X $clock]}]
                    lappend climbs [list $mover $pin $above]
                    dict incr added [$above getName]
                    dict incr removed [$below getName]
                }
            }
        }
        dict set leaf_arrivals $name [list [expr {$mean - $gain}] [expr {$last - $gain}]]
        set latest_after [expr {max($latest_after, $last - $gain)}]
    }

    # Early leaves take delay, up to the window below the latest register or the insertion target,
    # whichever is earlier: in run 70 an SRAM clock that ended late after the first round set the second
    # round's window, and the second round raised 1,331 leaves by up to 0.4 ns towards it. An SRAM clock
    # takes delay in the first round only, so that the second round's hold repair sees the macro inputs
    # with their clocks routed (run 35), and only up to the early edge of the window.
    set reference [expr {min($latest_after, $eco_insertion_target_ns)}]
    dict for {name arrival} $leaf_arrivals {
        if {[string match macro_clock_* $name]} {
            continue
        }
        set count [expr {min($eco_leaf_delay_limit, int(($reference - $leaf_window_ns - [lindex $arrival 0]) / $leaf_buffer_delay_ns + 0.5))}]
        if {$count > 0} {
            dict set leaf_buffers $name $count
        }
    }

    # An SRAM clock buffer hangs on a register leaf, so the delay ahead of that leaf reaches the SRAM too
    # (run 70: six buffers ahead of the leaf and three of its own put u_hash_keys' clock at 3.43 ns). The
    # leaf takes no more than keeps the SRAM clock within the reference, and the SRAM's own count allows
    # for the leaf's.
    dict for {name arrival} $leaf_arrivals {
        if {![string match macro_clock_* $name]} {
            continue
        }
        set parent [net_driver_inst [[[$block findInst $name] findITerm A] getNet]]
        while {$parent ne "NULL" && [string match *_leaf_balance_* [$parent getName]]} {
            set parent [net_driver_inst [[$parent findITerm A] getNet]]
        }
        set upstream 0
        if {$parent ne "NULL" && [dict exists $leaf_buffers [$parent getName]]} {
            set allowed [expr {max(0, int(($reference - [lindex $arrival 1]) / $leaf_buffer_delay_ns))}]
            set upstream [expr {min($allowed, [dict get $leaf_buffers [$parent getName]])}]
            if {$upstream > 0} {
                dict set leaf_buffers [$parent getName] $upstream
            } else {
                dict unset leaf_buffers [$parent getName]
            }
        }
        if {$round > 1} {
            continue
        }
        set target [expr {$reference - $macro_window_ns - $upstream * $leaf_buffer_delay_ns}]
        set count [expr {min($eco_leaf_delay_limit, int(($target - [lindex $arrival 0]) / $leaf_buffer_delay_ns + 0.5))}]
        if {$count > 0} {
            dict set leaf_buffers $name $count
        }
    }
    puts [format "$tag clock balance: %d leaves climb a level, latest expected %.3f ns, reference %.3f ns; %d leaves take %d buffers" \
        [llength $climbs] $latest_after $reference [dict size $leaf_buffers] [tcl::mathop::+ 0 {*}[dict values $leaf_buffers]]]
}

if {$mode eq "shift"} {
    # SHIFT-MODE HOLD
    # The ring logic and group 1 share scan_clk1 only in the test modes, so functional timing sees no
    # hold between their trees (run 25, when the ring joined group 0: -0.267 ns from ring node
    # registers to the replay unit's scan inputs in capture and shift). This round repairs hold alone,
    # with the shift constraints.
    global_route -start_incremental

    # RING IN TEST MODES
    # The functional rounds balance the ring's leaves against group 1 from the two muxes down, but
    # scan_clk1 reaches the two muxes by paths of its own: in run 43 the ring's registers arrived at
    # 1.968 ns and group 1's latest at 3.023 ns, which failed the shift skew and the ring ports' output
    # hold. Buffers on the ring mux's scan clock input make up the difference in the test modes alone.
    # Each buffer is measured as it goes in (run 47: eight of them, counted at the leaves' 0.09 ns,
    # gave 1.03 ns for a difference of 0.69 ns).
    set ring_mux [$block findInst u_clock_mux_ring.u_mux]
    lassign [$ring_mux getLocation] x y
    set ring_late [expr {[mux_arrival g1 scan_clk1] - [mux_arrival ring scan_clk1]}]
    set first_late $ring_late
    set ring_delays 0
    set step 0.0
    while {$ring_late > $ring_balance_ns && $ring_late > $step / 2.0 && $ring_delays < $ring_test_delay_limit} {
        incr ring_delays
        insert_buffer -load_pins [get_pins u_clock_mux_ring.u_mux/A1] -buffer_cell $leaf_delay_buffer \
            -location [list [microns $x] [microns $y]] -buffer_name ${tag}_ring_test_clock_$ring_delays \
            -net_name ${tag}_ring_test_clock_${ring_delays}_clk
        set last_late $ring_late
        set ring_late [expr {[mux_arrival g1 scan_clk1] - [mux_arrival ring scan_clk1]}]
        set step [expr {$last_late - $ring_late}]
    }
    puts [format "$tag ring tree: %.3f ns before group 1 on scan_clk1, %d buffers on the ring mux's scan clock, %.3f ns after" \
        $first_late $ring_delays $ring_late]

    repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent $hold_buffer_percent
} elseif {$mode eq "setup"} {
    # SETUP BY SIZING
    # A functional round judges the buffers that it inserts without wires (EST-0027), so the last of them
    # can leave setup worse than it found it once routed: in run 50 the second round's repair_design split
    # a 9-load net of the input stage with a buf_4 whose eight loads took 0.19 pF once routed, and the
    # worst path went from -0.11 to -0.45 ns at hkm_ren. This round only sizes cells and swaps pins, in
    # the extracted view of the round before, so that every net is judged by its own wires. Limits are
    # repaired first, since the functional rounds' rerouting moves them too.
    global_route -start_incremental
    repair_extracted_limits $tag
    repair_timing -setup -setup_margin $eco_setup_margin_ns -skip_buffering -skip_gate_cloning -skip_buffer_removal \
        -max_passes $repair_passes -max_iterations $repair_iterations
    repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent $hold_buffer_percent
} elseif {$mode eq "final"} {
    # FINAL ROUND
    # Run 52 ended at -0.049 ns on two lane-1 endpoints, state[98] and head_data[98], both behind one
    # xnor2_1 of the AES round (u_round.c894) that drove 50.8 fF of wire and loads with a 0.69 ns slew
    # and took 0.57 ns. The kit has xor2 and xnor2 in one size only, so the sizing round cannot reach
    # it, and a functional round's repair_timing judges new buffers without wires (EST-0027). This
    # round puts a buffer beside each such gate, so that the net's wire moves to the buffer's output
    # and the gate drives only the buffer: each gate on a path with less than final_setup_margin_ns of
    # slack whose output carries more than final_buffer_load at the slow corner and whose master has
    # no stronger size, buffers and inverters apart (a buf_16 or inv_16 gains nothing from a buffer
    # behind it; the first trial of this round put buf_8s behind three buf_16s). Only these nets change, so the rest keeps the wires that the extraction judged.
    global_route -start_incremental
    set scene [sta::find_scene slow]
    if {$scene eq "" || $scene eq "NULL"} {
        stop "no slow corner for the final round"
    }
    set weak [dict create]
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $final_setup_margin_ns]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            lassign [sta::sta_to_db_pin $pin] iterm bterm
            if {$iterm eq "NULL" || $iterm eq ""} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [stronger_master $master] ne "NULL"
                    || [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                continue
            }
            set load [sta::Net_capacitance [get_nets -of_objects $pin] $scene max]
            if {$load > $final_buffer_load} {
                dict set weak [$net getName] [list [$inst getName] [$master getName] $load]
            }
        }
    }
    puts "$tag: [llength $paths] endpoints under [format %.2f $final_setup_margin_ns] ns of setup slack"
    set index 0
    dict for {name entry} $weak {
        lassign $entry driver master load
        lassign [driver_location [$block findNet $name]] x y
        incr index
        puts [format "$tag: buffer %d on %s, driven by %s (%s), %.1f fF" $index $name $driver $master [expr {$load * 1e15}]]
        insert_buffer -net $name -buffer_cell $final_buffer_cell -location [list [microns $x] [microns $y]] \
            -buffer_name ${tag}_weak_driver_$index -net_name ${tag}_weak_driver_${index}_net
    }
    repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent $hold_buffer_percent
} else {
    # REPAIR
    # The enable is free while repair runs, as in every stage, so that its own loads are repaired too; so is
    # the test mode while the design is repaired, since its net reaches the clock muxes and the reset
    # bypasses across the die and broke the slew limit by 1.1 ns at sign-off in run 16.
    unset_case_analysis [get_ports $scan_enable_port]
    global_route -start_incremental
    unset_case_analysis [get_ports test_mode]
    foreach climb $climbs {
        lassign $climb mover pin net
        set iterm [$mover findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    dict for {name count} $leaf_buffers {
        lassign [[$block findInst $name] getLocation] x y
        for {set index 1} {$index <= $count} {incr index} {
            insert_buffer -load_pins [get_pins $name/A] -buffer_cell $leaf_delay_buffer \
                -location [list [microns $x] [microns $y]] -buffer_name ${tag}_leaf_balance_${name}_$index \
                -net_name ${tag}_leaf_balance_${name}_${index}_clk
        }
    }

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
    set_max_transition $eco_max_transition_ns [current_design]

    repair_extracted_limits $tag
    set_case_analysis 0 [get_ports test_mode]

    # TEST-MODE PATHS
    # Functional mode times no hold from the scan inputs, which shift mode does (run 16: -0.113 ns at the
    # fast corner from scan_in[7]), so their hold is timed here against the core clock's input budget and
    # the false path is restored before the report after routing.
    unset_path_exceptions -hold -from [get_ports scan_in*]

    repair_timing -setup -setup_margin $eco_setup_margin_ns -max_passes $repair_passes -max_iterations $repair_iterations
    remove_rebuffer_chains $tag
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

# SIGNALS ON THE TRUNK'S LAYER
# The antenna repair routes the nets that take diodes while the range reaches TopMetal1 for the trunk, and
# the global router then takes their long vertical runs over the macros, where Metal4 is blocked, up to
# TopMetal1; the detailed router follows those guides (run 60's first round: 23 signal nets on TopMetal1,
# each with a diode of that round). Each signal net with wire on the trunk's top layer is routed again in
# the plan's signal range: its wire is destroyed, and since the global router routes a net again in an
# incremental pass only when its pins change, one load pin is disconnected for a first pass and connected
# again for a second, each in the signal range; the detailed router then follows the new guides (trial 61,
# runs/22: 23 nets moved below TopMetal1, no router violation, no antenna).
# Clock nets other than the trunk's are routed again the same way: run 66's first round repaired an
# antenna on the group tree net clock_tree_g0_1_34_clk with three diodes, and the repair took it up to
# TopMetal1 in the clock range of the trunk.
set trunk_net_names [dict create]
foreach name [clock_trunk_nets] {
    dict set trunk_net_names $name 1
}
proc top_layer_nets {} {
    set top [lindex $::trunk_layers 1]
    set decoder [odb::dbWireDecoder]
    set nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [dict exists $::trunk_net_names [$net getName]] || [$net getWire] eq "NULL"} {
            continue
        }
        $decoder begin [$net getWire]
        while {[set opcode [$decoder next]] != 12} {
            if {($opcode <= 5 && [[$decoder getLayer] getName] eq $top)
                    || ($opcode == 7 && [[[$decoder getTechVia] getTopLayer] getName] eq $top)} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}
proc load_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![[[$iterm getInst] getMaster] isBlock]} {
            return $iterm
        }
    }
    return NULL
}
for {set pass 1} {$pass <= $eco_antenna_rounds} {incr pass} {
    set nets [top_layer_nets]
    puts "$tag layer round $pass: [llength $nets] nets off the trunk on [lindex $trunk_layers 1]"
    if {[llength $nets] == 0} {
        break
    }
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    global_route -start_incremental
    set moved {}
    foreach net $nets {
        set iterm [load_pin $net]
        if {$iterm eq "NULL"} {
            stop "no load pin to route [$net getName] again"
        }
        odb::dbWire_destroy [$net getWire]
        $iterm disconnect
        lappend moved [list $iterm $net]
    }
    global_route -end_incremental -congestion_iterations 50
    global_route -start_incremental
    foreach pair $moved {
        lassign $pair iterm net
        $iterm connect $net
    }
    global_route -end_incremental -congestion_iterations 50
    set_routing_layers -signal [lindex $signal_layers 0]-[lindex $trunk_layers 1] \
        -clock [lindex $clock_layers 0]-[lindex $trunk_layers 1]
    detailed_route -output_drc [report_file ${tag}_drc.rpt] -droute_end_iter $route_end_iteration -verbose 1
    set broken [check_antennas]
    puts "$tag layer round $pass: $broken nets over an antenna rule"
    if {$broken > 0} {
        set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
        set repaired [repair_antennas -ratio_margin $antenna_margin]
        set_routing_layers -signal [lindex $signal_layers 0]-[lindex $trunk_layers 1] \
            -clock [lindex $clock_layers 0]-[lindex $trunk_layers 1]
        if {$repaired} {
            detailed_route -output_drc [report_file ${tag}_drc.rpt] -droute_end_iter $route_end_iteration \
                -verbose 1
        }
    }
}
puts "$tag: [llength [top_layer_nets]] nets off the trunk left on [lindex $trunk_layers 1]"
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file [report_file ${tag}_antenna.txt]
write_db $output

# AFTER
if {$mode ne "shift"} {
    set_case_analysis 0 [get_ports $scan_enable_port]
}
extract_both $out/${tag}_after
timing_summary ${tag}_after.txt
