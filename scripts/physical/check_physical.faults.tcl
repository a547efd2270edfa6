set project_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $project_root/flow/settings.tcl
source $project_root/flow/lib.tcl

foreach variable {FAULT FAULT_SOURCE_DB FAULT_DB} {
    if {![info exists ::env($variable)]} {
        stop "$variable is not set"
    }
}
read_db $::env(FAULT_SOURCE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        stop "no master $name"
    }
    return $found
}

# The first scan flop whose name starts with the prefix.
proc flop_in {prefix} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string equal -length [string length $prefix] $prefix $name] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
            return $inst
        }
    }
    stop "no scan flop under $prefix"
}

proc add_cells {master_name prefix count} {
    set master [master $master_name]
    for {set i 1} {$i <= $count} {incr i} {
        set inst [odb::dbInst_create [ord::get_db_block] $master $prefix$i]
        if {$inst eq "NULL"} {
            stop "could not create $prefix$i"
        }
    }
}

# The scan flop whose reference arrivals of both clocks stand least after each clock's earliest sink.
proc earliest_flop {first_clock second_clock} {
    if {![info exists ::env(FAULT_LATENCIES)]} {
        stop "FAULT_LATENCIES is not set"
    }
    set arrivals [dict create]
    set earliest [dict create]
    foreach file $::env(FAULT_LATENCIES) {
        set handle [open $file]
        foreach line [split [read $handle] \n] {
            if {![regexp {^(\S+)\s+([0-9.]+)\s+(\S+)$} $line -> clock latency pin] || $clock ni [list $first_clock $second_clock]} {
                continue
            }
            if {![dict exists $earliest $clock] || $latency < [dict get $earliest $clock]} {
                dict set earliest $clock $latency
            }
            if {[regexp {^(.+)/CLK$} $pin -> name]} {
                dict set arrivals $name $clock $latency
            }
        }
        close $handle
    }
    set best ""
    dict for {name clocks} $arrivals {
        if {[dict size $clocks] < 2} {
            continue
        }
        set score [expr {max([dict get $clocks $first_clock] - [dict get $earliest $first_clock], \
            [dict get $clocks $second_clock] - [dict get $earliest $second_clock])}]
        if {$best eq "" || $score < [lindex $best 1]} {
            set best [list $name $score]
        }
    }
    if {$best eq ""} {
        stop "no flop in the reference arrivals of both $first_clock and $second_clock"
    }
    set name [lindex $best 0]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
        stop "$name is no scan flop of the database"
    }
    dict for {clock latency} [dict get $arrivals $name] {
        puts [format "FAULT NOTE %s reaches %s at %.3f ns, %.3f ns after the earliest sink" $name $clock $latency [expr {$latency - [dict get $earliest $clock]}]]
    }
    return $inst
}

# Cells in front of a sink's clock pin, each on a new net, placed on the sink.
proc insert_before {sink pin master_name prefix count} {
    set block [ord::get_db_block]
    set iterm [$sink findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    set location [$sink getLocation]
    set driver_net $net
    for {set i 1} {$i <= $count} {incr i} {
        set inst [odb::dbInst_create $block [master $master_name] ${prefix}_cell$i]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $driver_net
        set driver_net [odb::dbNet_create $block ${prefix}_net$i]
        [$inst findITerm X] connect $driver_net
    }
    $iterm connect $driver_net
    return $driver_net
}

switch -- $::env(FAULT) {
    supply_taps {
        odb::dbBPin_destroy [lindex [[$block findBTerm VDD] getBPins] 0]
    }
    layers {
        set net [[$block findBTerm s_axis_tvalid] getNet]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            set wire [odb::dbWire_create $net]
        }
        set encoder [odb::dbWireEncoder]
        $encoder append $wire
        $encoder newPath [$tech findLayer TopMetal1] ROUTED
        set x [expr {[$core xMin] + 100000}]
        $encoder addPoint $x [expr {[$core yMin] + 100000}]
        $encoder addPoint $x [expr {[$core yMin] + 300000}]
        $encoder end
    }
    tm2_spacing {
        set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
        set layer [$tech findLayer TopMetal2]
        set y [expr {([$core yMin] + [$core yMax]) / 2}]
        set x [expr {[$core xMin] + 100000}]
        odb::dbSBox_create $wire $layer $x $y [expr {$x + 200000}] [expr {$y + 10000}] STRIPE
        odb::dbSBox_create $wire $layer $x [expr {$y + 12000}] [expr {$x + 200000}] [expr {$y + 14000}] STRIPE
    }
    hold_cells {
        # Buffers of hold repair's names, enough for over 8% of the cell area.
        set needed [expr {int(0.09 * [std_cell_area] / 45.36) + 1}]
        add_cells sg13g2_buf_16 hold900000 $needed
    }
    utilization {
        add_cells sg13g2_buf_16 fault_utilization_ 1000
    }
    skew {
        # Four delay cells ahead of one flop of scan_clk2's group. The flop is the one that arrives
        # nearest the earliest sink of both trees in the reference run, so that it meets both limits there.
        set flop [earliest_flop core_clk scan_clk2]
        insert_before $flop CLK sg13g2_dlygate4sd3_1 fault_skew 4
        puts "FAULT SINK [string map {\\ ""} [$flop getName]]"
    }
    slew {
        # The weakest buffer drives one flop's clock and the inputs of 40 large buffers.
        set flop [flop_in {u_datapath.}]
        set net [insert_before $flop CLK sg13g2_buf_1 fault_slew 1]
        set location [$flop getLocation]
        for {set i 1} {$i <= 40} {incr i} {
            set load [odb::dbInst_create $block [master sg13g2_buf_16] fault_slew_load$i]
            $load setLocation {*}$location
            $load setPlacementStatus PLACED
            [$load findITerm A] connect $net
        }
    }
    default {
        stop "unknown fault $::env(FAULT)"
    }
}
write_db $::env(FAULT_DB)
