set project_root [file dirname [file dirname [file normalize [info script]]]]

# Views of a macro master, from the kit's SRAM library before the flow platform. The platform's Liberty
# copies of the single-port macros give the outputs a max_capacitance of 6.4e-14 pF, which stops repair.
proc macro_view {master kind} {
    set suffix [dict get {lef .lef gds .gds lib _$::corner.lib} $kind]
    set suffix [subst $suffix]
    foreach folder [list $::sram_dir $::platform_dir] {
        set path $folder/$kind/$master$suffix
        if {[file exists $path]} {
            return $path
        }
    }
    error "no $kind view of $master"
}

proc stop {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

proc flow_dir {} {
    if {![info exists ::env(FLOW_DIR)]} {
        stop "FLOW_DIR is not set"
    }
    return $::env(FLOW_DIR)
}

proc threads {} {
    if {[info exists ::env(THREADS)]} {
        return $::env(THREADS)
    }
    return 8
}

# OpenROAD only from here on.

# Writes the extracted parasitics as the nominal SPEF and, scaled as sign-off scales them, as the SPEF
# of the slow and of the fast corner.
proc write_corner_spefs {nominal slow fast} {
    write_spef $nominal
    set slow_scale [dict get $::extraction_scale slow]
    set fast_scale [dict get $::extraction_scale fast]
    adjust_rc -cc_factor $slow_scale -gndc_factor $slow_scale
    write_spef $slow
    # Each adjust_rc scales the extracted figures, not those of the one before.
    adjust_rc -cc_factor $fast_scale -gndc_factor $fast_scale
    write_spef $fast
}
proc read_libraries {} {
    read_liberty $::cell_lib
    foreach master $::macro_masters {
        read_liberty [macro_view $master lib]
    }
}

proc read_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::macro_masters {
        read_lef [macro_view $master lef]
    }
    read_libraries
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# The one macro whose master and instance name match, with the name's escapes removed.
proc find_macro {master pattern} {
    set found {}
    foreach inst [macro_instances] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        stop "[llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc std_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

proc macro_area {} {
    set area 0.0
    foreach inst [macro_instances] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc report_file {name} {
    file mkdir [flow_dir]/reports
    return [flow_dir]/reports/$name
}

# A guide file as a dictionary from each net to its block of guides, in the file's order.
proc read_guide_file {path} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set guides [dict create]
    set name ""
    foreach line $lines {
        if {$name eq ""} {
            if {$line ne ""} {
                set name $line
                set text ""
            }
            continue
        }
        append text $line\n
        if {$line eq ")"} {
            dict set guides $name $text
            set name ""
        }
    }
    if {$name ne "" || ![dict size $guides]} {
        stop "unreadable guide file $path"
    }
    return $guides
}

# Runs the commands, keeps what they print and log in a report, and still stops on an error.
proc with_report {name body} {
    utl::teeFileBegin [report_file $name]
    set failed [catch {uplevel 1 $body} result options]
    utl::teeFileEnd
    if {$failed} {
        return -options $options $result
    }
    return $result
}

# Macros lie inside the core, on the manufacturing grid, unturned and apart.
proc check_macros {} {
    set core [[ord::get_db_block] getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set placed {}
    foreach inst [macro_instances] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name is turned ([$inst getOrient])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $placed {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        lappend placed $inst
    }
    foreach fault $faults {
        puts "MACRO: $fault"
    }
    if {[llength $faults]} {
        stop "[llength $faults] macro faults"
    }
    puts "macros: [llength $placed] placed legally"
}

# The ring's TopMetal2 segment of a net on one side of the core.
proc ring_segment {net side} {
    set best NULL
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDX] < [$box getDY]} {
                continue
            }
            if {[microns [$box getDY]] < $::ring_width - 0.01} {
                continue
            }
            if {$best eq "NULL" || ($side eq "north" && [$box yMin] > [$best yMin]) || ($side eq "south" && [$box yMin] < [$best yMin])} {
                set best $box
            }
        }
    }
    if {$best eq "NULL"} {
        stop "no TopMetal2 ring segment of [$net getName] on the $side side"
    }
    return $best
}

# Every supply pin is on its net, and each net's grid reaches every macro, and every cell once the
# cells sit in their rows.
proc check_supplies {{legal 1}} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                puts "SUPPLY: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
                incr faults
            }
        }
    }
    foreach net {VDD VSS} {
        set options [expr {$legal ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net -error_file [report_file grid_$net.rpt] {*}$options} message]} {
            puts "SUPPLY: $message"
            incr faults
        }
    }
    if {$faults} {
        stop "$faults supply faults"
    }
    puts "supplies: every supply pin reaches the grid"
}

# Reads one mode's constraints and stops on any object that they name and the design lacks.
proc read_constraints {mode {file ""}} {
    if {$file eq ""} {
        set file [file join $::project_root constraints $mode.sdc]
    }
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        stop "$mode.sdc: $message"
    }
    set unmatched [regexp -all -line {STA-\d+\].*(not found|no valid objects)} $log]
    if {$unmatched} {
        stop "$mode.sdc names $unmatched objects that match nothing"
    }
}

# The design's endpoints all have a clock or a path bound in this mode.
proc check_constrained {mode} {
    sta::redirect_string_begin
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]
    set text [sta::redirect_string_end]
    if {!$clean} {
        puts $text
        stop "$mode: unconstrained endpoints, unclocked registers or loops"
    }
    puts "$mode: every endpoint is constrained"
}

# The unit of a flattened instance: its first level of hierarchy, or the top for a port.
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^(g_lane\[\d+\])\.} $name -> unit] || [regexp {^([^./]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# The worst setup path between each pair of units, with the logic cells and buffers between its registers.
proc report_paths_by_unit {name {count 20000}} {
    set seen {}
    set rows {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set path [$path_end path]
        set start [get_full_name [[$path start_path] pin]]
        set end [get_full_name [$path_end pin]]
        set key "[unit_of $start] [unit_of $end]"
        if {[dict exists $seen $key]} {
            continue
        }
        dict set seen $key 1
        set stages 0
        set buffers 0
        set counting 0
        foreach pin [lreverse [$path pins]] {
            if {[get_full_name $pin] eq $start} {
                set counting 1
                continue
            }
            if {$counting && ![sta::Pin_is_top_level_port $pin] && [sta::Pin_is_driver $pin]} {
                incr stages
                if {[regexp {^sg13g2_buf_} [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
                    incr buffers
                }
            }
        }
        lappend rows [list [format %.3f [expr {[$path_end slack] * 1e9}]] $key [expr {$stages - $buffers}] $buffers $start $end]
    }
    set handle [open [report_file $name] w]
    puts $handle [format "%-9s %-36s %5s %7s  %s" slack units logic buffers "start -> end"]
    foreach row $rows {
        lassign $row slack key logic buffers start end
        puts $handle [format "%-9s %-36s %5d %7d  %s -> %s" $slack [join $key " -> "] $logic $buffers $start $end]
    }
    close $handle
}


# CLOCK GROUPS
proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc plain {name} {
    return [string map {\\ ""} $name]
}
proc tree_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|slgcp|dlygate|mux)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[tree_sinks [$output getNet]]
                }
            }
        } elseif {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
            lappend found [plain [$inst getName]]/[[$iterm getMTerm] getName]
        }
    }
    return $found
}
# Mean latency, in ns at the loaded corner, from the mux output to the registers below it.
proc tree_latency {group clock} {
    set mux u_clock_mux_$group.u_mux
    sta::worst_slack_cmd max
    set start [dict get [::clock_arrival::at_vertex [lindex [[get_pins $mux/X] vertices] 0] rise] $clock]
    set start [lindex [dict values $start] 0]
    set sinks [tree_sinks [[[[ord::get_db_block] findInst $mux] findITerm X] getNet]]
    set wanted [dict create]
    foreach sink $sinks {
        dict set wanted $sink 1
    }
    set total 0.0
    set count 0
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
        if {[dict exists $wanted [plain [sta::get_full_name $pin]]]} {
            set total [expr {$total + [lindex [dict values $corners] 0] - $start}]
            incr count
        }
    }
    if {$count == 0} {
        stop "no registers found below $mux"
    }
    return [expr {[sta::time_sta_ui [expr {$total / $count}]]}]
}
# Mean arrival of a group's registers from the clock source.
proc group_arrival {group} {
    set mux u_clock_mux_$group.u_mux
    sta::worst_slack_cmd max
    set start [dict get [::clock_arrival::at_vertex [lindex [[get_pins $mux/X] vertices] 0] rise] core_clk]
    return [expr {[sta::time_sta_ui [lindex [dict values $start] 0]] + [tree_latency $group core_clk]}]
}


# REBUFFER CHAINS
# Setup repair can string rebuffer cells one after another on a side path, one a pass, and then fail on
# it (run 32: 75 in series from the core reset synchronizer to a scan input of the ring node, 9.3 ns of
# delay on a path of 8.51 ns). A rebuffer cell whose output drives nothing but one other rebuffer cell
# links the two; each run of at least rebuffer_chain_min linked cells is removed whole, and the repair
# that follows buffers the net again as one.
proc rebuffer_chains {} {
    set block [ord::get_db_block]
    set next [dict create]
    set has_previous [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match rebuffer* $name]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength [[$output getNet] getBTerms]] == 0 && [llength $loads] == 1
                && [string match rebuffer* [[lindex $loads 0] getName]]} {
            dict set next $name [[lindex $loads 0] getName]
            dict set has_previous [[lindex $loads 0] getName] 1
        }
    }
    set chains {}
    dict for {name following} $next {
        if {[dict exists $has_previous $name]} {
            continue
        }
        set chain [list $name]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        lappend chains $chain
    }
    return $chains
}

proc remove_rebuffer_chains {tag} {
    set names {}
    set longest 0
    set count 0
    foreach chain [rebuffer_chains] {
        if {[llength $chain] > $longest} {
            set longest [llength $chain]
        }
        if {[llength $chain] >= $::rebuffer_chain_min} {
            lappend names {*}$chain
            incr count
        }
    }
    puts "$tag: $count rebuffer chains of $::rebuffer_chain_min cells or more ([llength $names] cells,\
        longest $longest) removed"
    # remove_buffers with no argument would strip every buffer, the clock trees' too.
    if {[llength $names]} {
        remove_buffers {*}$names
    }
}

# A trial run keeps its changed settings in its own build folder.
if {[info exists ::env(FLOW_DIR)] && [file exists $::env(FLOW_DIR)/overrides.tcl]} {
    source $::env(FLOW_DIR)/overrides.tcl
}
# The clock trunk's nets, which alone among the clock nets may run on TopMetal1: from core_clk to the
# group muxes, on through each mux along the group balance buffers to the group's root buffer and the
# net that this drives, and each scan clock's leg from its port through its buffers to a group mux's
# scan input (A1). The legs cross the die as the functional trunk does (run 66: scan_clk1 from the south
# edge to group 1's mux over about 1.8 mm, its last 0.77 mm on Metal2 to Metal5 into the mux at 0.52 ns,
# against 0.20 ns behind the balance buffer beside the mux on the functional input).
proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set names {}
    set group_roots {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^clock_(root|trunk_corner|trunk_middle)[0-9]*$} $name]
                || [regexp {^u_clock_mux_g[0-3]\.u_mux$|^group_balance_g[0-3]_[0-9]+$} $name]} {
            lappend names [[[$inst findITerm X] getNet] getName]
        } elseif {[regexp {^clock_tree_(g[0-3])_([0-9]+)_[0-9]+$} $name -> group level]} {
            if {![dict exists $group_roots $group] || [lindex [dict get $group_roots $group] 0] < $level} {
                dict set group_roots $group [list $level {}]
            }
            if {[lindex [dict get $group_roots $group] 0] == $level} {
                dict set group_roots $group [list $level [concat [lindex [dict get $group_roots $group] 1] $inst]]
            }
        }
    }
    dict for {group root} $group_roots {
        if {[llength [lindex $root 1]] != 1} {
            stop "group $group has [llength [lindex $root 1]] root buffers"
        }
        lappend names [[[[lindex $root 1 0] findITerm X] getNet] getName]
    }
    if {[llength $names] < 11 || [dict size $group_roots] != 4} {
        stop "trunk nets found: $names"
    }
    set legs 0
    foreach port {scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            stop "no scan clock port $port"
        }
        set found [scan_leg_nets [$bterm getNet]]
        if {![llength $found]} {
            stop "$port reaches no group mux through buffers"
        }
        lappend names {*}$found
        incr legs
    }
    return [lsort -unique $names]
}
# The nets from net through buffers to a group mux's A1 input, or nothing if no group mux lies behind it.
proc scan_leg_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^u_clock_mux_g[0-3]\.u_mux$} [$inst getName]] && [[$iterm getMTerm] getName] eq "A1"} {
            lappend found [$net getName]
        } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            set below [scan_leg_nets [[$inst findITerm X] getNet]]
            if {[llength $below]} {
                lappend found [$net getName] {*}$below
            }
        }
    }
    return [lsort -unique $found]
}
