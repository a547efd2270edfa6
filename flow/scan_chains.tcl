set flow_root [file dirname [info script]]
source $flow_root/settings.tcl
source $flow_root/lib.tcl
source $project_root/scripts/scan/scan_lib.tcl
set_thread_count [threads]

set placed_db [expr {[info exists ::env(SCAN_PLACED_DB)] ? $::env(SCAN_PLACED_DB) : "[flow_dir]/place/placed.odb"}]
set out [expr {[info exists ::env(SCAN_DIR)] ? $::env(SCAN_DIR) : "[flow_dir]/scan_chains"}]
file mkdir $out

read_db $placed_db
read_liberty $cell_lib
foreach master $macro_masters {
    read_liberty [macro_view $master lib]
}
set block [ord::get_db_block]

# PORTS
set ports [bterms_by_name]
set chain_count 0
while {[dict exists $ports "scan_in\[$chain_count\]"]} {
    if {![dict exists $ports "scan_out\[$chain_count\]"]} {
        stop "scan_in\[$chain_count\] has no scan_out"
    }
    incr chain_count
}
if {$chain_count == 0} {
    stop "no scan_in ports"
}

# GROUPS
set flops [scan_flops]
set members [dict create]
foreach inst $flops {
    if {[catch {flop_group $inst} group]} {
        stop $group
    }
    set group_of([$inst getId]) $group
    dict lappend members $group $inst
}
set groups [lsort -integer [dict keys $members]]
foreach group $groups expected [lsearch -all $groups *] {
    if {$group != $expected} {
        stop "scan groups $groups leave out group $expected"
    }
}

# SYNCHRONIZERS
# A synchronizer's first stage goes right before the flop it feeds, so that its output reaches
# nothing else and no chain ends on it.
set follower [dict create]
foreach inst $flops {
    set name [plain_name $inst]
    if {![is_sync_first_stage $name]} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [is_scan_flop [$iterm getInst]]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} {
        stop "synchronizer stage $name feeds [llength $loads] flops"
    }
    set next [lindex $loads 0]
    if {$group_of([$next getId]) != $group_of([$inst getId])} {
        stop "synchronizer stage $name and [plain_name $next] are in different groups"
    }
    dict set follower [$next getId] $inst
    set glued([$inst getId]) 1
}

# ORDER WITHIN EACH GROUP
# Serpentine over horizontal stripes. For a uniform spread of density d the expected link is
# 1/(d h) along a stripe plus h/3 across it, shortest at h = sqrt(3/d). The density is taken over
# the 25 um bins that hold a flop of the group, and each group starts at the corner nearest the
# end of the previous one (the first at the scan_in pins).
proc serpentine {cells start} {
    set bin [dbu 25.0]
    set occupied [dict create]
    set x_min Inf
    set y_min Inf
    set x_max -Inf
    set y_max -Inf
    foreach inst $cells {
        lassign [center $inst] x y
        dict set occupied "[expr {$x / $bin}] [expr {$y / $bin}]" 1
        set x_min [expr {min($x_min, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set x_max [expr {max($x_max, $x)}]
        set y_max [expr {max($y_max, $y)}]
    }
    set area [expr {[dict size $occupied] * double($bin) * $bin}]
    set row [dbu $::row_height]
    set stripe [expr {max($row, round(sqrt(3.0 * $area / [llength $cells]) / $row) * $row)}]
    set best {}
    foreach flip_y {0 1} {
        foreach flip_x {0 1} {
            set keyed {}
            foreach inst $cells {
                lassign [center $inst] x y
                set band [expr {$flip_y ? ($y_max - $y) / $stripe : ($y - $y_min) / $stripe}]
                set along [expr {(($band + $flip_x) % 2) ? -$x : $x}]
                lappend keyed [list $band $along $inst]
            }
            set order {}
            foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
                lappend order [lindex $item 2]
            }
            lassign [center [lindex $order 0]] x y
            set distance [expr {abs($x - [lindex $start 0]) + abs($y - [lindex $start 1])}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $order]
            }
        }
    }
    return [list [lindex $best 1] [microns $stripe]]
}

set x_sum 0
set y_sum 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set box [[dict get $ports "scan_in\[$chain\]"] getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
}
set start [list [expr {$x_sum / $chain_count}] [expr {$y_sum / $chain_count}]]
set ordered {}
foreach group $groups {
    set cells {}
    foreach inst [dict get $members $group] {
        if {![info exists glued([$inst getId])]} {
            lappend cells $inst
        }
    }
    lassign [serpentine $cells $start] order stripe($group)
    foreach inst $order {
        if {[dict exists $follower [$inst getId]]} {
            lappend ordered [dict get $follower [$inst getId]]
        }
        lappend ordered $inst
    }
    set start [center [lindex $ordered end]]
}
if {[llength $ordered] != [llength $flops]} {
    stop "ordered [llength $ordered] of [llength $flops] scan flops"
}

# CUT INTO CHAINS
# Equal shares, with a cut moved one flop on where it would end a chain on a synchronizer.
set chains {}
set first 0
set total [llength $ordered]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set last [expr {round(($chain + 1) * double($total) / $chain_count) - 1}]
    if {$last < $total - 1 && [is_sync_first_stage [plain_name [lindex $ordered $last]]]} {
        incr last
    }
    lappend chains [lrange $ordered $first $last]
    set first [expr {$last + 1}]
}

# STITCH
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] scan_[$inst getId]_$pin]
        $iterm connect $net
    }
    return $net
}

proc add_length {chain from to} {
    lassign [center $from] x0 y0
    lassign [center $to] x1 y1
    dict incr ::link_length $chain [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set lockup_master [[ord::get_db] findMaster $scan_lockup_master]
set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set freed_nets {}
set latch_count 0
set link_length [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous NULL
    foreach inst [lindex $chains $chain] {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            lappend freed_nets [$scan_data getNet]
            $scan_data disconnect
        }
        if {$previous eq "NULL"} {
            set net [[dict get $ports "scan_in\[$chain\]"] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_in_$chain]
                [dict get $ports "scan_in\[$chain\]"] connect $net
            }
            $scan_data connect $net
            set previous $inst
            continue
        }
        set net [output_net $previous Q]
        set from_group $group_of([$previous getId])
        set to_group $group_of([$inst getId])
        if {$to_group == $from_group + 1} {
            set name scan_lockup_${chain}_$to_group
            set latch [odb::dbInst_create $block $lockup_master $name]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            set tie_net [odb::dbNet_create $block ${name}_reset]
            [$tie findITerm [lindex $tie_high 1]] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $net
            lassign [$previous getLocation] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            incr latch_count
        } elseif {$to_group != $from_group} {
            stop "chain $chain would cross from group $from_group to group $to_group"
        }
        $scan_data connect $net
        add_length $chain $previous $inst
        set previous $inst
    }

    # The RTL ties scan_out low through a buffer, which now takes the last flop instead.
    set port [dict get $ports "scan_out\[$chain\]"]
    if {[$port getNet] eq "NULL"} {
        stop "scan_out\[$chain\] is open"
    }
    set driver [net_driver [$port getNet]]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver] || ![regexp -- $scan_buffer_pattern [[[$driver getInst] getMaster] getName]]} {
        stop "scan_out\[$chain\] is not driven by a buffer"
    }
    set input [single_input [$driver getInst]]
    set tie [net_driver [$input getNet]]
    if {$tie eq "NULL" || [string match *dbBTerm* $tie] || ![regexp {^sg13g2_tie} [[[$tie getInst] getMaster] getName]]} {
        stop "scan_out\[$chain\] is not tied, so the design may be stitched already"
    }
    lappend freed_nets [$input getNet]
    $input disconnect
    $input connect [output_net $previous Q]
}

# Tie cells whose every load has gone, taken in the order of their nets' names: the objects' handles
# hold memory addresses, so an order of handles changes from one session to the next, and with it the
# order in which the database frees and reuses its slots and the legalizer's result.
set freed_by_name [dict create]
foreach net $freed_nets {
    dict set freed_by_name [$net getName] $net
}
set removed_ties 0
foreach name [lsort [dict keys $freed_by_name]] {
    set net [dict get $freed_by_name $name]
    set driver [net_driver $net]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"
            && [string match *dbITerm* $driver] && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr removed_ties
    }
}

# LEGALIZE
# Only the latches and their tie cells are new, so only their supply pins are checked here.
detailed_placement
check_placement -verbose
global_connect
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        set net [$iterm getNet]
        if {$type in {POWER GROUND} && ($net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}])} {
            stop "[$inst getName]/[[$iterm getMTerm] getName] is not on its supply"
        }
    }
}

# REPORT
set flop_count [llength $flops]
set lengths [lmap cells $chains {llength $cells}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set lines [list [format "%-6s %8s %8s %10s" group flops share "stripe um"]]
foreach group $groups {
    set count [llength [dict get $members $group]]
    lappend lines [format "%-6s %8d %7.1f%% %10.2f" $group $count [expr {100.0 * $count / $flop_count}] $stripe($group)]
}
lappend lines "" [format "%-6s %8s %-8s %8s %12s" chain flops groups latches "wire um"]
set wire_total 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set cells [lindex $chains $chain]
    set spanned [lsort -unique -integer [lmap inst $cells {set group_of([$inst getId])}]]
    set wire [microns [dict get $link_length $chain]]
    set wire_total [expr {$wire_total + $wire}]
    lappend lines [format "%-6d %8d %-8s %8d %12.0f" $chain [llength $cells] [join $spanned ,] \
        [expr {[llength $spanned] - 1}] $wire]
}
lappend lines "" \
    "scan flops $flop_count in $chain_count chains, lengths $shortest to $longest,\
    spread [format %.2f [expr {100.0 * ($longest - $shortest) / $longest}]]% of the longest" \
    "lockup latches $latch_count, tie cells removed $removed_ties,\
    flop to flop wire [format %.0f $wire_total] um (Manhattan, cell centres)"
set handle [open [report_file scan_chains.txt] w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

write_db $out/stitched.odb
write_verilog $out/netlist.v
