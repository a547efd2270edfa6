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
source $flow_root/layer_rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
unset_case_analysis [get_ports $scan_enable_port]
set block [ord::get_db_block]

# PORT BUFFERS
# Every data and test port meets the logic through a buffer of its own beside the port, so that what
# lies outside sees one known cell; the chains are stitched by now, so the scan ports get theirs too.
# buffer_ports passes over inputs under case analysis and over the clocks of the SDC: the test mode is
# freed while it runs, and the scan clocks, which functional mode does not define, are held untouched.
unset_case_analysis [get_ports test_mode]
set scan_clock_nets [get_nets {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set_dont_touch $scan_clock_nets
buffer_ports -inputs -outputs -buffer_cell [lindex $port_buffer 0]
unset_dont_touch $scan_clock_nets
set_dont_use $repair_dont_use
set_case_analysis 0 [get_ports test_mode]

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
# One gate for each unit adds its own delay above a tree of five levels, which the tree builder then
# matched on every other branch (registers at 2.46 to 3.32 ns in run 17, the GHASH and lane registers
# last). Each gate is cloned instead: the loads are taken in the order of a Hilbert curve over the core
# into parts of at most the gate fanout and within a diameter, and a clone in the middle of each part
# clocks it directly, so that the clones take the place of the leaf buffers. The clones share the enable
# and the test enable, and the gates' own nets get no tree.
proc cut_loads {items fanout} {
    set count [llength $items]
    if {$count <= $fanout} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set first [expr {(($count + $fanout - 1) / $fanout / 2) * $fanout}]
    return [concat [cut_loads [lrange $sorted 0 [expr {$first - 1}]] $fanout] \
        [cut_loads [lrange $sorted $first end] $fanout]]
}
proc hilbert_index {x y order} {
    set index 0
    for {set side [expr {1 << ($order - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
        set right [expr {($x & $side) > 0}]
        set up [expr {($y & $side) > 0}]
        incr index [expr {$side * $side * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}
proc leaf_clusters {loads fanout diameter} {
    set core [[ord::get_db_block] getCoreArea]
    set span [expr {max([$core dx], [$core dy]) / 4096.0}]
    set ordered {}
    foreach load $loads {
        lassign $load x y
        set cell_x [expr {min(4095, max(0, int(($x - [$core xMin]) / $span)))}]
        set cell_y [expr {min(4095, max(0, int(($y - [$core yMin]) / $span)))}]
        lappend ordered [list [hilbert_index $cell_x $cell_y 12] $load]
    }
    set parts {}
    set part {}
    foreach entry [lsort -integer -index 0 $ordered] {
        set load [lindex $entry 1]
        if {[llength $part]} {
            lassign [lindex $part 0] first_x first_y
            set distance [expr {abs([lindex $load 0] - $first_x) + abs([lindex $load 1] - $first_y)}]
            if {[llength $part] >= $fanout || $distance > $diameter} {
                lappend parts $part
                set part {}
            }
        }
        lappend part $load
    }
    if {[llength $part]} {
        lappend parts $part
    }
    return $parts
}
proc load_points {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
    }
    return $loads
}
proc place_at_middle {inst part} {
    set x 0
    set y 0
    foreach load $part {
        incr x [lindex $load 0]
        incr y [lindex $load 1]
    }
    $inst setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
    $inst setPlacementStatus PLACED
}
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}
set gate_index 0
foreach gate $gates {
    incr gate_index
    set output [[$gate findITerm GCLK] getNet]
    set loads [load_points $output]
    set parts [leaf_clusters $loads $clock_gate_fanout [dbu $clock_leaf_diameter]]
    place_at_middle $gate [lindex $parts 0]
    set index 0
    foreach part [lrange $parts 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$gate getMaster] clock_gate_${gate_index}_$index]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block clock_gate_${gate_index}_${index}_clk]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach load $part {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $net
        }
        place_at_middle $clone $part
    }
    puts [format "clock gate %s: %d loads on %d gates" [$gate getName] [llength $loads] [llength $parts]]
}

# An sg13g2_slgcp_1 on eight registers gave their clock pins 306 ps of slew at the typical corner in
# run 25, against sign-off's 150 ps, so every gate drives its registers through a buffer of its own.
set gate_buffers 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set loads [load_points $output]
    incr gate_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_gate_buffer] clock_gate_buffer_$gate_buffers]
    set net [odb::dbNet_create $block clock_gate_buffer_${gate_buffers}_clk]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach load $loads {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $output
    place_at_middle $buffer $loads
}
puts "clock gate buffers: $gate_buffers"
detailed_placement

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
# Below each group mux, and below the ring mux, a tree of equal depth. The leaves take the registers in
# the order of a Hilbert curve over the core, up to the fanout limit and within a diameter, so that no
# register hangs far from its leaf buffer. Above them, the buffers are cut in halves along the longer
# side of their box into parts of at most the level's fanout, level by level, up to one buffer beside
# the mux. The builder of the kit's flow branched in twos and stacked eight to nine buffer levels under
# a group mux (1.4 ns in run 25's tree stage) where the fanout limit allows five. Every group takes the
# same number of levels, each with the smallest fanout that reaches its leaves in that many, so that
# the groups end together. The gate clones take the place of leaf buffers.
proc clock_tree_depth {count} {
    set depth 1
    while {pow($::clock_tree_fanout, $depth) < $count} {
        incr depth
    }
    return $depth
}
proc clock_leaves {net} {
    set gates {}
    set loads {}
    foreach load [load_points $net] {
        set inst [[lindex $load 2] getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend gates $load
        } else {
            lappend loads $load
        }
    }
    return [list [leaf_clusters $loads $::clock_tree_fanout [dbu $::clock_leaf_diameter]] $gates]
}
proc add_clock_buffer {net name part} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_tree_buffer] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach load $part {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $output
    }
    place_at_middle $buffer $part
    lassign [$buffer getLocation] x y
    return [list $x $y [$buffer findITerm A]]
}
proc build_clock_tree {net prefix depth leaves gates} {
    set count [expr {[llength $leaves] + [llength $gates]}]
    set fanout [expr {min($::clock_tree_fanout, max(2, int(ceil(pow($count, 1.0 / $depth)))))}]
    set loads $gates
    set index 0
    foreach part $leaves {
        lappend loads [add_clock_buffer $net ${prefix}_leaf_$index $part]
        incr index
    }
    set total $index
    for {set level 1} {$level <= $depth} {incr level} {
        set above {}
        set index 0
        foreach part [cut_loads $loads $fanout] {
            lappend above [add_clock_buffer $net ${prefix}_${level}_$index $part]
            incr index
        }
        incr total $index
        set loads $above
    }
    return [list $fanout $total]
}
set tree_groups {g0 g1 g2 g3 ring}
set depth 1
foreach group $tree_groups {
    set net [[[$block findInst u_clock_mux_$group.u_mux] findITerm X] getNet]
    set tree_leaves($group) [clock_leaves $net]
    lassign $tree_leaves($group) leaves gates
    set depth [expr {max($depth, [clock_tree_depth [expr {[llength $leaves] + [llength $gates]}]])}]
}
foreach group $tree_groups {
    set net [[[$block findInst u_clock_mux_$group.u_mux] findITerm X] getNet]
    lassign $tree_leaves($group) leaves gates
    lassign [build_clock_tree $net clock_tree_$group $depth $leaves $gates] fanout count
    puts "clock tree $group: [llength $leaves] leaves and [llength $gates] gates, $depth levels above them of fanout $fanout, $count buffers"
}
detailed_placement

# FAR CLOCK SINKS
# The tree builder hangs a register that placement left apart from the rest of its group on a branch
# net high in the tree (in the first routed run, the core reset synchronizer 600 um from its driver,
# with 536 ps of clock slew; in the first trial of the gate clones, the BIST flags beside their SRAMs
# on level-one buffers, 1.0 ns before the other registers). Such a register joins the nearest leaf of
# its own group, and of its own clock gate, that has room under the fanout limit within reach; where no
# leaf has, a copy of the nearest leaf whose input net has room is placed beside it, and failing that it
# moves beside the buffer that drives its clock.
proc clock_source {inst} {
    set gate ""
    while {$inst ne "NULL"} {
        if {[string match u_clock_mux_* [$inst getName]]} {
            return [list [$inst getName] $gate]
        }
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            if {$gate eq ""} {
                set gate [[[$inst findITerm GATE] getNet] getName]
            }
            set input [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set input [$inst findITerm A]
        } else {
            break
        }
        if {[$input getNet] eq "NULL"} {
            break
        }
        set inst [net_driver_inst [$input getNet]]
    }
    return [list "" $gate]
}
proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]}]
}
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![is_register $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} {
        continue
    }
    set driver [net_driver_inst [[$inst findITerm CLK] getNet]]
    if {$driver eq "NULL" || [dict exists $leaves [$driver getName]]} {
        continue
    }
    set output [[$inst findITerm CLK] getNet]
    dict set leaves [$driver getName] [list $driver $output [llength [load_points $output]] [clock_source $driver]]
}
proc leaf_input {inst} {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}
proc leaf_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
set joined 0
set moved 0
set added 0
foreach inst [$block getInsts] {
    if {![is_register $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} {
        continue
    }
    set clock [$inst findITerm CLK]
    set driver [net_driver_inst [$clock getNet]]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= [dbu $clock_sink_reach]} {
        continue
    }
    set source [lindex [dict get $leaves [$driver getName]] 3]
    set best ""
    set best_distance [dbu $clock_sink_reach]
    dict for {name leaf} $leaves {
        lassign $leaf candidate net count candidate_source
        if {$count >= $clock_tree_fanout || $candidate_source ne $source || $name eq [$driver getName]} {
            continue
        }
        lassign [$candidate getLocation] leaf_x leaf_y
        set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$leaf_distance <= $best_distance} {
            set best $name
            set best_distance $leaf_distance
        }
    }
    if {$best ne ""} {
        lassign [dict get $leaves $best] candidate net count candidate_source
        $clock disconnect
        $clock connect $net
        dict set leaves $best [list $candidate $net [expr {$count + 1}] $candidate_source]
        puts [format "far clock sink %s: %.1f um from %s, joins %s at %.1f um" [$inst getName] \
            [microns $distance] [$driver getName] $best [microns $best_distance]]
        incr joined
        continue
    }
    # A new leaf beside the register, a copy of the nearest leaf whose own input net has room.
    set best ""
    set best_distance ""
    dict for {name leaf} $leaves {
        lassign $leaf candidate net count candidate_source
        set input [leaf_input $candidate]
        if {$candidate_source ne $source || [llength [load_points [$input getNet]]] >= $clock_tree_fanout} {
            continue
        }
        lassign [$candidate getLocation] leaf_x leaf_y
        set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$best_distance eq "" || $leaf_distance < $best_distance} {
            set best $name
            set best_distance $leaf_distance
        }
    }
    if {$best ne ""} {
        set model [lindex [dict get $leaves $best] 0]
        incr added
        set leaf [odb::dbInst_create $block [$model getMaster] far_clock_leaf_$added]
        foreach iterm [$model getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$leaf findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set net [odb::dbNet_create $block far_clock_leaf_${added}_clk]
        $net setSigType CLOCK
        [leaf_output $leaf] connect $net
        $clock disconnect
        $clock connect $net
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        dict set leaves [$leaf getName] [list $leaf $net 1 $source]
        puts [format "far clock sink %s: %.1f um from %s, new leaf beside it after %s" [$inst getName] \
            [microns $distance] [$driver getName] $best]
        incr moved
        continue
    }
    puts [format "far clock sink %s: %.1f um from %s, moved beside it" [$inst getName] \
        [microns $distance] [$driver getName]]
    $inst setLocation $driver_x $driver_y
    incr moved
}
puts "far clock sinks: $joined joined a near leaf, $added new leaves, [expr {$moved - $added}] moved"
if {$moved} {
    detailed_placement
}
write_db $out/tree.odb

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints func
set_max_transition $flow_max_transition_ns [current_design]
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement

# GROUP BALANCE
# The groups' trees have the same depth, but their top nets span regions of different size and the
# trunk reaches the muxes at different times, so a group that ends early gets buffers on its mux's
# functional input (A0, from the trunk) until its registers' mean arrival is within the tolerance of the
# latest group's. The scan clocks, whose edges stand 10 ns apart, need no such balance between groups,
# and a buffer after the mux delayed them too: in run 60 group 1's two buffers there took scan_clk1 to
# 3.016 ns at the slow corner, over the 3.0 ns limit, while the same registers met it in func (2.746 ns).
# On A0 the shift latency of group 1 fell by 0.18 ns at the tree stage and func was unchanged (trial 63).
set balance_groups {g0 g1 g2 g3}
for {set round 1} {$round <= $group_delay_limit} {incr round} {
    set arrivals [dict create]
    foreach group $balance_groups {
        dict set arrivals $group [group_arrival $group]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts "group balance, round $round: [join [lmap group $balance_groups {format "%s %.3f" $group [dict get $arrivals $group]}] {, }] ns"
    set added 0
    foreach group $balance_groups {
        if {[dict get $arrivals $group] >= $latest - $group_balance_ns} {
            continue
        }
        set mux [$block findInst u_clock_mux_$group.u_mux]
        lassign [$mux getLocation] x y
        insert_buffer -load_pins [get_pins u_clock_mux_$group.u_mux/A0] -buffer_cell $clock_tree_buffer \
            -location [list [microns $x] [microns $y]] -buffer_name group_balance_${group}_$round \
            -net_name group_balance_${group}_${round}_clk
        incr added
    }
    if {$added == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

# MACRO CLOCK PINS
# The tree builder balances each SRAM clock pin against the registers with chains of delay buffers; in
# run 14 the pins arrived 0.3 to 1.2 ns after the earliest registers, at the late end of the window,
# where the plan puts them in its early half, and the SRAMs' long clock-to-output (7 ns at the slow
# corner) made their read paths the worst. Each pin gets a buffer of its own beside it, and the
# buffer's input climbs the pin's own path towards the group root until the pin arrives near the
# target, a low quantile of the registers' latencies; delay buffers left without a load are removed.
proc clock_rise_latency {pin} {
    set edge_time [[sta::find_clock core_clk] time rise]
    set latency ""
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> name mark]} {
                continue
            }
            if {$name eq "core_clk" && $mark eq "^"} {
                set time [expr {[$path arrival] - $edge_time}]
                if {$latency eq "" || $time > $latency} {
                    set latency $time
                }
            }
        }
        $paths finish
    }
    if {$latency eq ""} {
        return ""
    }
    return [expr {$latency * 1e9}]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc sram_clock_iterms {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match RM_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach pin {A_CLK B_CLK} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend found $iterm
            }
        }
    }
    return $found
}
proc iterm_pin {iterm} {
    return [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}
sta::worst_slack_cmd max
set register_latencies {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match RM_* [[[$pin instance] cell] name]]} {
        continue
    }
    set latency [clock_rise_latency $pin]
    if {$latency ne ""} {
        lappend register_latencies $latency
    }
}
if {![llength $register_latencies]} {
    stop "no register has a propagated arrival of core_clk"
}
set register_latencies [lsort -real $register_latencies]
set macro_target [lindex $register_latencies [expr {int([llength $register_latencies] * $macro_clock_quantile)}]]
puts [format "macro clock pins: registers from %.3f to %.3f ns, target %.3f ns" [lindex $register_latencies 0] \
    [lindex $register_latencies end] $macro_target]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
# The path up from a net through the buffers that drive it: each node is a net and the arrival at its
# driver. A group mux drives only its tree's root buffer, so the path ends below it.
proc clock_path_nodes {net} {
    set nodes {}
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        lappend nodes [list $net [clock_rise_latency [iterm_pin $driver]]]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $nodes
}
# Buffers that drive nothing are removed, up the path from the net.
proc remove_dead_buffers {net} {
    set removed 0
    while {[load_count $net] == 0} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set inst [$driver getInst]
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $above
    }
    return $removed
}
# Each pin first gets its own buffer beside it, on the pin's net; then, round by round, the buffer's
# input moves up the path to the deepest node from which the pin, by the delay measured from the
# buffer's present node, arrives no later than the target.
set index 0
set pins {}
foreach iterm [sram_clock_iterms] {
    incr index
    set buffer [odb::dbInst_create [ord::get_db_block] $buffer_master macro_clock_buffer_$index]
    set net [odb::dbNet_create [ord::get_db_block] macro_clock_$index]
    $net setSigType CLOCK
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $old
    set box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$box yMin] - [dbu 10.0]}]
    $buffer setPlacementStatus PLACED
    lappend pins [list $iterm $buffer]
}
# Each wrapper's BIST mismatch flag stays on its group's register tree. On its macro's clock buffer,
# placement had left it up to 1.2 mm from that buffer, on its way to the central BIST unit that reads it
# (u_hash_keys: 353 ps of clock slew at the tree stage of run 30, against 150 ps). The macro's read data
# is launched at the early half of the window and caught with the registers, which adds to its setup
# time; its hold rests on the macros' clock-to-output (1.89 ns at the fast corner), well above the
# window of the tree. The register tree keeps the flag in its macro's scan group.
detailed_placement
for {set round 1} {$round <= $macro_clock_rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set moves 0
    foreach entry $pins {
        lassign $entry iterm buffer
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set latency [clock_rise_latency [iterm_pin $iterm]]
        set nodes [clock_path_nodes [[$buffer findITerm A] getNet]]
        if {$latency eq "" || [lindex $nodes 0 1] eq ""} {
            stop "$name or its buffer has no propagated arrival of core_clk"
        }
        set below [expr {$latency - [lindex $nodes 0 1]}]

        # A full node is passed over: run 43's buffers climbed onto two level-2 nets that already drove
        # eight buffers, a fanout of 10 and 9 at sign-off.
        set old [[$buffer findITerm A] getNet]
        set chosen $old
        foreach node $nodes {
            lassign $node node_net arrival
            if {$node_net ne $old && [load_count $node_net] >= $clock_tree_fanout} {
                continue
            }
            set chosen $node_net
            if {$arrival ne "" && $arrival + $below <= $macro_target + $macro_clock_tolerance} {
                break
            }
        }
        if {$chosen eq $old} {
            puts [format "macro clock pin %s, round %d: %.3f ns, kept" $name $round $latency]
            continue
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $chosen
        set removed [remove_dead_buffers $old]
        incr moves
        puts [format "macro clock pin %s, round %d: %.3f ns, %d nodes up, %d buffers removed" $name $round \
            $latency [lsearch -index 0 $nodes $chosen] $removed]
    }
    if {$moves == 0} {
        break
    }
    detailed_placement
}

# A pin that still arrives before the target, since its own branch of the builder's macro tree is
# shallower than the registers' trees, gets delay cells ahead of its buffer (run 24's tree stage: the
# elastic buffer, PN, hash-key and SC table pins at 1.95 to 2.10 ns against a target of 2.57 ns).
unset_dont_use $macro_delay_cell
for {set round 1} {$round <= $macro_delay_limit} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set added 0
    foreach entry $pins {
        lassign $entry iterm buffer
        set latency [clock_rise_latency [iterm_pin $iterm]]
        if {$latency >= $macro_target - $macro_clock_tolerance} {
            continue
        }
        lassign [$buffer getLocation] x y
        insert_buffer -buffer_cell $macro_delay_cell -load_pins [get_pins [string map {\\ ""} [$buffer getName]]/A] \
            -location [list [microns $x] [microns $y]] -buffer_name macro_clock_delay -net_name macro_clock_delay_net
        incr added
    }
    puts "macro clock pins, delay round $round: $added delay cells"
    if {$added == 0} {
        break
    }
    detailed_placement
}
set_dont_use $macro_delay_cell
global_connect
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $pins {
    set iterm [lindex $entry 0]
    puts [format "macro clock pin %s/%s: %.3f ns" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [clock_rise_latency [iterm_pin $iterm]]]
}

# RING TREE IN TEST MODES
# In the test modes scan_clk1 clocks group 1 and the ring logic through their own muxes, so their trees
# below the muxes must end together: the ring's small tree ends earlier than group 1's, which misses hold
# from the ring into group 1 and spreads the port registers of scan_clk1. Buffers after the ring mux
# make up the difference, as measured below the two muxes at this stage's corner; in functional mode
# ring_clk is asynchronous to core_clk and its port budgets follow its tree.
set ring_mux [$block findInst u_clock_mux_ring.u_mux]
lassign [$ring_mux getLocation] ring_x ring_y
unset_dont_use $ring_delay_cell
set delays 0
while {1} {
    set group1 [tree_latency g1 core_clk]
    set ring [tree_latency ring ring_clk]
    puts [format "ring tree: %.3f ns below its mux, group 1 tree %.3f ns" $ring $group1]
    if {$delays > 0} {
        set step [expr {$ring - $last_ring}]
    } else {
        set step 0.0
    }
    if {$group1 - $ring <= $step / 2.0 || $group1 - $ring < $ring_balance_ns || $delays >= $ring_delay_limit} {
        break
    }
    set last_ring $ring
    incr delays
    insert_buffer -net [[[$ring_mux findITerm X] getNet] getName] -buffer_cell $ring_delay_cell \
        -location [list [microns $ring_x] [microns $ring_y]] -buffer_name ring_clock_delay_$delays \
        -net_name ring_clock_delay_${delays}_clk
    estimate_parasitics -placement
}
puts "ring tree: $delays delay cells after the ring clock mux"

with_report cts_tree.txt {
    report_clock_latency
}

# RESET, SCAN ENABLE AND GATE ENABLE TREES
# Repair of the design splits a net by fanout into a chain of small buffers: 15 deep for the 5,700
# registers of the core reset, which missed recovery; up to 97 deep for the scan enable's 11,700 loads
# (run 42's placement, 1,761 sg13g2_buf_2, about 10 ns from the pin to lane 1's macro data registers);
# and six levels, 2.26 ns, from the GHASH clock enable to its 206 gate clones (run 42 routed, -0.41 ns,
# 75 of the 81 endpoints that missed setup). Each of these nets instead gets a balanced tree: its loads
# are cut in halves along the longer side of their box until each part has at most the fanout limit,
# and a buffer at each part's middle drives it; the buffers' inputs are cut the same way, level by
# level, until the net's driver drives at most the fanout limit.
proc buffers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend found [$inst getName] {*}[buffers_below [[$inst findITerm X] getNet]]
        }
    }
    return $found
}
proc build_reset_tree {driver prefix {buffers ""}} {
    if {$buffers eq ""} {
        set buffers $::reset_buffers
    }
    set block [ord::get_db_block]
    set level 0
    set total 0
    while {1} {
        set net [$driver getNet]
        set loads [load_points $net]
        if {[llength $loads] <= $::reset_fanout} {
            break
        }
        set master [[ord::get_db] findMaster [lindex $buffers [expr {min($level, [llength $buffers] - 1)}]]]
        set index 0
        foreach part [cut_loads $loads $::reset_fanout] {
            set name ${prefix}_${level}_$index
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_n]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            foreach load $part {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $output
            }
            place_at_middle $buffer $part
            incr index
        }
        incr total $index
        incr level
    }
    return [list $level $total]
}
foreach sync {u_core_reset_sync u_ring_reset_sync} name {core_reset_tree ring_reset_tree} {
    set stage [$block findInst "$sync.stage2\$_DFF_PN0_"]
    if {$stage eq "NULL"} {
        stop "no second stage in $sync"
    }
    set driver NULL
    foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
            set driver [[$iterm getInst] findITerm X]
        }
    }
    if {$driver eq "NULL"} {
        stop "no test bypass mux after $sync"
    }
    set old [buffers_below [$driver getNet]]
    if {[llength $old]} {
        remove_buffers {*}$old
    }
    lassign [build_reset_tree $driver $name] levels count
    puts "$name: [llength $old] buffers removed, $count placed in $levels levels"
}

# The scan enable's tree starts at the buffer beside its port, which buffer_ports leaves as placement's
# repair made it. Shift and capture modes hold the pin constant, so sign-off times none of the tree; it
# bounds the enable's delay and the buffers that a chain definition follows.
set enable_port_net [[$block findBTerm $scan_enable_port] getNet]
set enable_driver NULL
foreach iterm [$enable_port_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
        set enable_driver [[$iterm getInst] findITerm X]
    }
}
if {$enable_driver eq "NULL" || [load_count $enable_port_net] != 1} {
    stop "$scan_enable_port does not drive one buffer alone"
}
set old [buffers_below [$enable_driver getNet]]
if {[llength $old]} {
    remove_buffers {*}$old
}
lassign [build_reset_tree $enable_driver scan_enable_tree] levels count
puts "scan_enable_tree: [llength $old] buffers removed, $count placed in $levels levels"

# A cloned clock gate's enable reaches all its clones; each enable net that drives more than the fanout
# limit gets a tree of its own, from whatever drives it. The clones lie up to a leaf cluster apart, far
# sparser than registers, and the reset trees' sizes left the GHASH enable 1.55 ns in two levels once
# routed (run 44: an sg13g2_buf_2 on 265 fF), so these trees take larger buffers.
set enable_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set net [[$inst findITerm GATE] getNet]
        if {[lsearch -exact $enable_nets $net] < 0 && [load_count $net] > $reset_fanout} {
            lappend enable_nets $net
        }
    }
}
set enable_index 0
foreach net $enable_nets {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        stop "no driver on clock enable net [$net getName]"
    }
    set loads [load_count $net]
    lassign [build_reset_tree $driver gate_enable_tree_$enable_index $gate_enable_buffers] levels count
    puts "gate_enable_tree_$enable_index: [$net getName], $loads loads, $count buffers in $levels levels"
    incr enable_index
}
estimate_parasitics -placement

# REPAIR
repair_design -max_wire_length $max_wire_length
repair_timing -setup -max_passes $repair_passes -max_iterations $repair_iterations
remove_rebuffer_chains tree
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
