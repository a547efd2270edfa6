# SETUP AND CLOCK TUNING
# One more ECO round on the routed database after the five of flow/eco.tcl, in a stage of its own so that
# those rounds need not run again. The five rounds leave functional setup misses in the keystream
# scheduler (booked_j0, job_valid, booked, frames_full), whose paths run from the input register through
# the SCI match and the parser's binding, about 8.1 ns of logic at the slow corner; sizing in the ECO's
# rounds gains little there once routed, since repair_timing judges the nets that it touches without
# wires (EST-0027). Some leaves also end late against the 3.0 ns insertion and 0.6 ns skew budgets, and
# some clock sinks come close to their fast-corner slew limits.
#
# This round times the design in the extracted view of its input, and lets the resizer estimate the
# nets that it changes from placement (estimate_parasitics -placement, then the SPEFs again over it). It
#  1. gives each leaf whose sinks end later than the insertion target a repeater half-way along the wire
#     into it, where that wire takes more than tune_leaf_wire_ns;
#  2. gives each clock sink over a share of its Liberty slew limit a buffer beside it;
#  3. delays the clock of each register whose setup slack is under the margin, by a chain of leaf delay
#     buffers at its clock pin (useful skew), as far as the slack of the paths that it starts and the
#     clock window allow. The need is read in the extracted view, before any cell changes;
#     Each register that starts such a path and hangs behind the first rounds' leaf balance buffers
#     takes its clock from the input of one of them, where its own inputs have the slack, and no
#     earlier than the window's lower edge;
#  4. sizes cells and swaps pins on the paths still under the margin (no buffering: repair_timing's
#     rebuffering and cloning crash on this database, SIGSEGV in makeBufferedNet). Its own view is
#     optimistic, since the nets that it changes keep their placement estimates;
#  5. repairs hold with the scan enable free, so that the scan inputs of the delayed registers are held too;
# and routes again only the nets that changed.
#
# The round runs in two passes, each in a session of its own (TUNE_PASS). The first reads the ECO's
# database. Its steps judge the nets that they change by placement estimates, so the second reads the
# first's routed database in the extracted view and repeats the round there, but only where that view
# still misses setup or hold; otherwise the first pass's database stands unchanged.
set flow_root [file dirname [info script]]
source $flow_root/settings.tcl
source $flow_root/settings_layout.tcl
source $flow_root/lib.tcl
source $flow_root/lib_layout.tcl
set out [flow_dir]/route
set_thread_count [threads]
if {![info exists ::env(TUNE_PASS)]} {
    stop "TUNE_PASS names the pass of the tuning round (1 or 2)"
}
set pass $::env(TUNE_PASS)
if {$pass eq "1"} {
    set input $out/eco.odb
    set output $out/tune1.odb
    set tag tune
} elseif {$pass eq "2"} {
    set input $out/tune1.odb
    set output $out/tuned.odb
    set tag tune2
} else {
    stop "TUNE_PASS is $pass, not 1 or 2"
}

# SETTINGS
# Setup slack (ns) that the skew and sizing steps aim for at the slow corner of the extracted view.
set tune_setup_margin_ns 0.1
# A leaf whose sinks end later than this (ns, slow corner) is looked at; the insertion budget is 3.0 ns.
set tune_insertion_target_ns 2.9
# Clock tree budgets (ns, slow corner): insertion delay and skew of the functional clock.
set tune_insertion_limit_ns 3.0
set tune_skew_limit_ns 0.6
# Every sink that steps 3 and 3b move stays inside the window from the latest sink less the skew budget
# to the earliest plus the skew budget or the insertion budget, whichever is less. Arrivals are read as
# check-physical reads them: late, derated, slow cells and the extracted wires at nominal RC (the window
# corner). Run 73's chains of four skew buffers ended about 0.03 ns later once routed than their placement
# estimate; the margin covers that at both edges.
set tune_window_margin_ns 0.04
# scan_clk2's leg reaches its group 0.37 ns after core_clk, so the group's shift insertion is already
# at its budget: no sink of these groups is delayed past the group's latest.
set tune_capped_groups {g2}
# A leaf whose input wire takes longer than this (ns) gets a repeater half-way along it.
set tune_leaf_wire_ns 0.25
set tune_repeater_cell sg13g2_buf_16
# A clock sink over this share of its Liberty slew limit gets a buffer beside it (the flow's fast corner
# takes the extracted capacitance at 0.88 times, where check-physical takes it as extracted).
set tune_slew_share 0.9
set tune_slew_buffer sg13g2_buf_8
# A register moved to an earlier tap is reckoned this much (ns) later than the tap's buffer input, for
# the wire to it.
set tune_tap_wire_ns 0.05
# A register that an earlier tap would put below the window gets this cell, or more, on its clock pin.
set tune_pad_buffer sg13g2_buf_1
# At most this many delay buffers on one register's clock pin.
set tune_skew_buffer_limit 8

read_db $input
define_corners slow typical fast window
set slow_corner $corner
foreach name {slow typical fast window} cells [list $corner $typical_corner $fast_corner $corner] \
        macros [list $corner $typical_corner $fast_macro_corner $corner] {
    read_liberty -corner $name $platform_dir/lib/sg13g2_stdcell_$cells.lib
    set ::corner $macros
    foreach master $macro_masters {
        read_liberty -corner $name [macro_view $master lib]
    }
}
set ::corner $slow_corner
set ::clock_tree_built 1
read_constraints func
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use
unset_dont_use $hold_cells
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# The window corner has the slow cells on the nominal extraction, as check-physical times the tree.
proc read_corner_spefs {base} {
    foreach name {slow typical fast} {
        read_spef -corner $name ${base}_$name.spef
    }
    read_spef -corner window ${base}_typical.spef
}
proc timing_summary {name} {
    with_report $name {
        report_tns
        report_wns
        report_worst_slack -max
        report_worst_slack -min
        report_checks -path_delay max -group_path_count 12 -format end
        report_checks -path_delay min -group_path_count 5 -format end
        report_check_types -max_slew -max_capacitance -violators -max_count 20
    }
}
# Timer names print bus bits without escapes, while odb names and get_pins patterns escape them.
proc pin_of {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} {
        stop "no pin $name"
    }
    return $pin
}
proc inst_of {pin} {
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    if {$iterm eq "NULL" || $iterm eq ""} {
        return NULL
    }
    return [$iterm getInst]
}
# Late arrival (ns) of core_clk's rising edge at a pin (a name or a timer pin), at the slow corner.
proc arrival {pin} {
    if {[llength [info commands $pin]] == 0} {
        set pin [pin_of $pin]
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals core_clk]} {
        stop "no core_clk arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [lindex [dict values [dict get $arrivals core_clk]] 0]]
}
# Late derated arrival (ns) of core_clk's rising source edge at a pin, at the window corner.
proc window_arrival {pin} {
    if {[llength [info commands $pin]] == 0} {
        set pin [pin_of $pin]
    }
    set vertex [lindex [$pin vertices] 0]
    set late ""
    foreach transition {rise fall} {
        dict for {key time} [::clock_arrival::edges $vertex $transition max] {
            lassign $key clock corner edge
            if {$clock eq "core_clk" && $corner eq "window" && $edge eq "rise" && ($late eq "" || $time > $late)} {
                set late $time
            }
        }
    }
    if {$late eq ""} {
        stop "no core_clk arrival at [get_full_name $pin] in the window corner"
    }
    return [sta::time_sta_ui $late]
}
# Clock group (g0 to g3) of a clock pin, from the clock mux above its leaf.
proc clock_group {iterm} {
    set driver [net_driver_inst [$iterm getNet]]
    while {$driver ne "NULL"} {
        if {[regexp {^u_clock_mux_(g[0-3])\.u_mux$} [$driver getName] -> group]} {
            return $group
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set driver [net_driver_inst [$input getNet]]
    }
    return ""
}
# Takes out the buffer that this round put last on a clock pin (insert_buffer numbers its name), and
# gives its loads the buffer's input net back.
proc undo_buffer {iterm} {
    set buffer [net_driver_inst [$iterm getNet]]
    if {$buffer eq "NULL" || ![string match ${::tag}_* [$buffer getName]]} {
        stop "no buffer of this round drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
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
proc location_of {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# BEFORE
# The extraction runs in a session of its own (flow/extract.tcl), as in flow/eco.tcl.
set env(EXTRACT_DB) $input
set env(EXTRACT_SPEF) $out/${tag}_before_typical.spef
set env(EXTRACT_SLOW_SPEF) $out/${tag}_before_slow.spef
set env(EXTRACT_FAST_SPEF) $out/${tag}_before_fast.spef
if {[catch {exec openroad -exit -no_init -threads [threads] $flow_root/extract.tcl >@ stdout 2>@ stderr} message]} {
    stop "extraction of the routed database failed: $message"
}
read_corner_spefs $out/${tag}_before
timing_summary ${tag}_before.txt
if {$pass eq "2"} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$setup >= 0 && $hold >= 0} {
        puts [format "$tag: the first pass meets setup (%.3f ns) and hold (%.3f ns) in the extracted view: its database stands" $setup $hold]
        file copy -force $input $output
        exit
    }
    puts [format "$tag: the first pass leaves setup at %.3f ns and hold at %.3f ns in the extracted view: the round runs again" $setup $hold]
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
}
global_route -start_incremental
# The hybrid view: placement estimates for every net, then the extracted SPEFs over them, so that only
# the nets that this round changes keep an estimate.
estimate_parasitics -placement
read_corner_spefs $out/${tag}_before
sta::worst_slack_cmd max
puts [format "$tag: worst setup slack %.3f ns in the extracted view" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# 1. LATE LEAVES
set late_leaves [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set late [sta::time_sta_ui [lindex [dict values $corners] 0]]
    if {$late <= $tune_insertion_target_ns} {
        continue
    }
    set name [sta::get_full_name $pin]
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    if {$iterm eq "NULL" || $iterm eq ""} {
        continue
    }
    set leaf [net_driver_inst [$iterm getNet]]
    if {$leaf eq "NULL" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
        continue
    }
    dict set late_leaves [$leaf getName] [expr {max($late, [dict exists $late_leaves [$leaf getName]] ? [dict get $late_leaves [$leaf getName]] : 0)}]
}
set repeaters 0
dict for {name late} $late_leaves {
    set leaf [$block findInst $name]
    set parent [net_driver_inst [[$leaf findITerm A] getNet]]
    if {$parent eq "NULL"} {
        continue
    }
    set wire [expr {[arrival [$leaf getName]/A] - [arrival [$parent getName]/X]}]
    if {$wire <= $tune_leaf_wire_ns} {
        puts [format "$tag: leaf %s ends at %.3f ns, its input wire takes %.3f ns: left as it is" $name $late $wire]
        continue
    }
    set before [arrival $name/X]
    lassign [location_of $leaf] x1 y1
    lassign [location_of $parent] x0 y0
    incr repeaters
    insert_buffer -load_pins [get_pins $name/A] -buffer_cell $tune_repeater_cell \
        -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -buffer_name ${tag}_repeater_$repeaters -net_name ${tag}_repeater_${repeaters}_clk
    sta::worst_slack_cmd max
    puts [format "$tag: leaf %s (sinks up to %.3f ns) took %.3f ns of wire, output %.3f ns; with a repeater %.3f ns" \
        $name $late $wire $before [arrival $name/X]]
}

# 2. CLOCK SLEW AT THE SINKS
# The timer's slew check of every pin, worst corner first, as check-physical reads it.
set slow_sinks {}
sta::redirect_string_begin
report_check_types -max_slew -max_count 100000000 -digits 4
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]
            && $limit > 0 && $slew > $tune_slew_share * $limit} {
        lappend slow_sinks $name
    }
}
set slew_buffers 0
foreach name [lsort -unique $slow_sinks] {
    set pin [pin_of $name]
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
    }
    incr slew_buffers
    set box [$iterm getBBox]
    insert_buffer -load_pins $pin -buffer_cell $tune_slew_buffer \
        -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
        -buffer_name ${tag}_sink_$slew_buffers -net_name ${tag}_sink_${slew_buffers}_clk
    puts "$tag: clock sink $name over its slew limit gets a buffer beside it"
}

# 3. USEFUL SKEW
proc setup_slack_from {pin} {
    set paths [find_timing_paths -path_delay max -from $pin -group_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# Clock window, after the late leaves and sink buffers
sta::worst_slack_cmd max
set window_sinks [dict create]
set group_latest [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set time [window_arrival $pin]
    dict set window_sinks [sta::get_full_name $pin] $time
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    if {$iterm ne "NULL" && $iterm ne ""} {
        set group [clock_group $iterm]
        if {$group ne "" && (![dict exists $group_latest $group] || [dict get $group_latest $group] < $time)} {
            dict set group_latest $group $time
        }
    }
}
set times [lsort -real [dict values $window_sinks]]
set earliest [lindex $times 0]
set latest [lindex $times end]
set window_high [expr {min($tune_insertion_limit_ns, $earliest + $tune_skew_limit_ns) - $tune_window_margin_ns}]
set window_low [expr {max($latest, $window_high) - $tune_skew_limit_ns + $tune_window_margin_ns}]
puts [format "$tag: %d clock sinks from %.3f to %.3f ns; moved sinks stay within %.3f to %.3f ns" \
    [dict size $window_sinks] $earliest $latest $window_low $window_high]
if {$latest > $window_high} {
    puts [format "$tag: the latest sink, at %.3f ns, is over the window: no sink is delayed" $latest]
}
proc window_high_of {inst} {
    set group [clock_group [$inst findITerm CLK]]
    if {$group in $::tune_capped_groups && [dict exists $::group_latest $group]} {
        return [expr {min($::window_high, [dict get $::group_latest $group])}]
    }
    return $::window_high
}

set skewed [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $tune_setup_margin_ns] {
    set end [get_property $path endpoint]
    if {[get_property $end lib_pin_name] ne "D"} {
        continue
    }
    set inst [inst_of $end]
    if {$inst eq "NULL" || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        continue
    }
    dict set skewed [$inst getName] [expr {$tune_setup_margin_ns - [get_property $path slack]}]
}
set skew_cells 0
dict for {inst_name need} $skewed {
    set inst [$block findInst $inst_name]
    set clock_pin [pin_of $inst_name/CLK]
    set start [arrival $clock_pin]
    set high [window_high_of $inst]
    set room [expr {min($need, [setup_slack_from $clock_pin] - $tune_setup_margin_ns)}]
    if {$room < $leaf_buffer_delay_ns / 2 || [window_arrival $clock_pin] >= $high} {
        puts [format "$tag: %s short by %.3f ns, clock at %.3f ns: no room for delay" $inst_name $need $start]
        continue
    }
    lassign [location_of $inst] x y
    set count 0
    while {$count < $tune_skew_buffer_limit} {
        incr skew_cells
        insert_buffer -load_pins $clock_pin -buffer_cell $leaf_delay_buffer -location [list $x $y] \
            -buffer_name ${tag}_skew_$skew_cells -net_name ${tag}_skew_${skew_cells}_clk
        sta::worst_slack_cmd max
        if {[window_arrival $clock_pin] > $high} {
            undo_buffer [$inst findITerm CLK]
            incr skew_cells -1
            sta::worst_slack_cmd max
            break
        }
        incr count
        if {[arrival $clock_pin] - $start >= $room - $leaf_buffer_delay_ns / 2} {
            break
        }
    }
    puts [format "$tag: %s short by %.3f ns, clock from %.3f to %.3f ns with %d buffers, %.3f ns in the window corner" \
        $inst_name $need $start [arrival $clock_pin] $count [window_arrival $clock_pin]]
}

# 3b. EARLIER LAUNCH
# A register that starts a path still under the margin, and whose own leaf hangs behind the first
# rounds' leaf balance buffers, takes its clock from the input of one of those buffers instead, where
# the paths into it have the slack to spare and the buffer's input net has room under the fanout
# limit. The scheduler misses start at the input register (main_data), whose leaves carry balance
# buffers and whose inputs have about 1 ns or more of setup slack. A tap that would put the
# register below the window's lower edge is padded back up to it with small buffers.
set launches [dict create]
sta::worst_slack_cmd max
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 200 -slack_max $tune_setup_margin_ns] {
    set start [get_property $path startpoint]
    if {[get_property $start lib_pin_name] ne "Q"} {
        continue
    }
    set inst [inst_of $start]
    if {$inst eq "NULL"} {
        continue
    }
    set slack [get_property $path slack]
    set name [$inst getName]
    if {![dict exists $launches $name] || [dict get $launches $name] > $slack} {
        dict set launches $name $slack
    }
}
proc setup_slack_to {pins} {
    set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}
set moved 0
set pad_cells 0
dict for {inst_name slack} $launches {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        continue
    }
    set clock_iterm [$inst findITerm CLK]
    set home [$clock_iterm getNet]
    set leaf [net_driver_inst $home]
    if {$leaf eq "NULL"} {
        continue
    }
    set need [expr {$tune_setup_margin_ns - $slack}]
    set spare [expr {[setup_slack_to [pin_of $inst_name/D]] - $tune_setup_margin_ns}]
    set now [arrival $inst_name/CLK]
    if {[window_arrival $inst_name/CLK] - $leaf_buffer_delay_ns / 2 < $window_low} {
        puts [format "$tag: %s starts paths at %.3f ns of slack: at the window's lower edge" $inst_name $slack]
        continue
    }
    # Balance buffers from the leaf upwards; each one's input net is a tap.
    set chosen NULL
    set gain 0
    set above [net_driver_inst [[$leaf findITerm A] getNet]]
    while {$above ne "NULL" && [string match *_leaf_balance_* [$above getName]]} {
        set tap [[$above findITerm A] getNet]
        set tap_gain [expr {$now - [arrival [$above getName]/A] - $tune_tap_wire_ns}]
        if {$tap_gain > $spare} {
            break
        }
        if {[sink_count $tap] < $clock_tree_fanout} {
            set chosen $tap
            set gain $tap_gain
            if {$gain >= $need || [window_arrival [$above getName]/A] < $window_low} {
                break
            }
        }
        set above [net_driver_inst $tap]
    }
    if {$chosen eq "NULL" || $gain < $leaf_buffer_delay_ns / 2} {
        puts [format "$tag: %s starts paths at %.3f ns of slack: no tap" $inst_name $slack]
        continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $chosen
    sta::worst_slack_cmd max
    set pads {}
    lassign [location_of $inst] x y
    while {[window_arrival $inst_name/CLK] < $window_low && [llength $pads] < $tune_skew_buffer_limit} {
        incr pad_cells
        lappend pads ${tag}_pad_$pad_cells
        insert_buffer -load_pins [pin_of $inst_name/CLK] -buffer_cell $tune_pad_buffer -location [list $x $y] \
            -buffer_name ${tag}_pad_$pad_cells -net_name ${tag}_pad_${pad_cells}_clk
        sta::worst_slack_cmd max
    }
    set gain [expr {$now - [arrival $inst_name/CLK]}]
    if {$gain < $leaf_buffer_delay_ns / 2 || [window_arrival $inst_name/CLK] < $window_low} {
        foreach pad $pads {
            undo_buffer $clock_iterm
            incr pad_cells -1
        }
        $clock_iterm disconnect
        $clock_iterm connect $home
        sta::worst_slack_cmd max
        puts [format "$tag: %s starts paths at %.3f ns of slack: a tap gains too little inside the window" $inst_name $slack]
        continue
    }
    incr moved
    puts [format "$tag: %s starts paths at %.3f ns of slack, inputs %.3f ns spare: clock from %s and %d pad buffers, %.3f ns earlier, %.3f ns in the window corner" \
        $inst_name $slack $spare [$chosen getName] [llength $pads] $gain [window_arrival $inst_name/CLK]]
}

# 4. SIZING
repair_timing -setup -setup_margin $tune_setup_margin_ns -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -max_passes $repair_passes -max_iterations $repair_iterations

# 5. HOLD
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports $scan_enable_port]
puts [format "$tag: worst setup slack %.3f ns with the changed nets estimated" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# LEGALIZE
# Unchanged cells are locked, so that only new and resized cells move (as in flow/eco.tcl).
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

# WIRES OF CHANGED NETS, and of nets at macro pins and ports, which the router refuses to read back
# (DRT-1010, as in flow/eco.tcl).
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    set outside [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set outside 1
        }
    }
    if {$outside || ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
dict for {name flag} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "$tag: $repeaters repeaters, $slew_buffers sink buffers, $skew_cells skew buffers, $moved registers on earlier taps with $pad_cells pad buffers; [dict size $touched] nets routed again"
global_route -end_incremental -congestion_iterations 50

# DETAILED ROUTE AND ANTENNAS
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $trunk_layers 1] \
    -clock [lindex $clock_layers 0]-[lindex $trunk_layers 1]
detailed_route -output_drc [report_file ${tag}_drc.rpt] -droute_end_iter $route_end_iteration -verbose 1
for {set pass 1} {$pass <= $eco_antenna_rounds} {incr pass} {
    set broken [check_antennas]
    puts "$tag antenna round $pass: $broken nets"
    if {$broken == 0} {
        break
    }
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set repaired [repair_antennas -ratio_margin $antenna_margin]
    set_routing_layers -signal [lindex $signal_layers 0]-[lindex $trunk_layers 1] \
        -clock [lindex $clock_layers 0]-[lindex $trunk_layers 1]
    if {!$repaired} {
        break
    }
    detailed_route -output_drc [report_file ${tag}_drc.rpt] -droute_end_iter $route_end_iteration -verbose 1
}

# SIGNALS ON THE TRUNK'S LAYER
# Only the trunk may use TopMetal1 (flow/eco.tcl, SIGNALS ON THE TRUNK'S LAYER). This round routes few
# nets and has no layer round of its own: a net that lands there stops the stage.
set trunk_net_names [dict create]
foreach name [clock_trunk_nets] {
    dict set trunk_net_names $name 1
}
set top [lindex $trunk_layers 1]
set decoder [odb::dbWireDecoder]
set on_top {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $trunk_net_names [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != 12} {
        if {($opcode <= 5 && [[$decoder getLayer] getName] eq $top)
                || ($opcode == 7 && [[[$decoder getTechVia] getTopLayer] getName] eq $top)} {
            lappend on_top [$net getName]
            break
        }
    }
}
if {[llength $on_top]} {
    stop "nets off the trunk on $top: [join $on_top {, }]"
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file [report_file ${tag}_antenna.txt]
write_db $output

# AFTER
set env(EXTRACT_DB) $output
set env(EXTRACT_SPEF) $out/${tag}_after_typical.spef
set env(EXTRACT_SLOW_SPEF) $out/${tag}_after_slow.spef
set env(EXTRACT_FAST_SPEF) $out/${tag}_after_fast.spef
if {[catch {exec openroad -exit -no_init -threads [threads] $flow_root/extract.tcl >@ stdout 2>@ stderr} message]} {
    stop "extraction of the tuned database failed: $message"
}
read_corner_spefs $out/${tag}_after
timing_summary ${tag}_after.txt
set times [lsort -real [lmap pin [dict keys [dict get [::clock_arrival::latencies] core_clk]] {window_arrival $pin}]]
puts [format "$tag: routed, %d clock sinks from %.3f to %.3f ns in the window corner, a skew of %.3f ns" \
    [llength $times] [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
