set project_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $project_root/flow/settings.tcl
source $project_root/flow/lib.tcl
source $project_root/scripts/scan/scan_lib.tcl

foreach variable {FAULT FAULT_SOURCE_DB FAULT_DB} {
    if {![info exists ::env($variable)]} {
        stop "$variable is not set"
    }
}
read_db $::env(FAULT_SOURCE_DB)
set block [ord::get_db_block]

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        stop "no master $name"
    }
    return $found
}

# The scan flop or clock gate whose enable arrives earliest in the reference run and is driven by a
# buffer of the tree, so that the reference names it nowhere.
proc enable_load {kind} {
    if {![info exists ::env(FAULT_PINS)] || ![file exists $::env(FAULT_PINS)]} {
        stop "FAULT_PINS names no reference pin list"
    }
    set handle [open $::env(FAULT_PINS)]
    set lines [lreverse [split [string trim [read $handle]] \n]]
    close $handle
    foreach line $lines {
        if {![regexp {^(\S+) \d+ (\S+) (\S+)/SCE$} $line -> arrival pin_kind name] || $pin_kind ne $kind} {
            continue
        }
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} {
            continue
        }
        set driver [net_driver [[$inst findITerm SCE] getNet]]
        if {$driver ne "NULL" && ![string match *dbBTerm* $driver]
                && [regexp -- $::scan_buffer_pattern [[[$driver getInst] getMaster] getName]]} {
            puts [format "FAULT NOTE %s/SCE at %.3f ns in the reference" $name $arrival]
            return $inst
        }
    }
    stop "no $kind in the reference pin list is on a buffer of the enable tree"
}

# The enable pin leaves the tree for a tie cell of its own.
proc tie_enable {inst tie} {
    set block [ord::get_db_block]
    set name fault_enable_tie
    set cell [odb::dbInst_create $block [master [lindex $tie 0]] ${name}_cell]
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$cell findITerm [lindex $tie 1]] connect $net
    set enable [$inst findITerm SCE]
    $enable disconnect
    $enable connect $net
}

switch -- $::env(FAULT) {
    cut_flop {
        set inst [enable_load flop]
        tie_enable $inst $tie_high
        puts "FAULT SINK [plain_name $inst]"
    }
    cut_gate {
        set inst [enable_load gate]
        tie_enable $inst $tie_low
        puts "FAULT SINK [plain_name $inst]"
    }
    slow_net {
        # 32 delay cells of about 0.55 ns each at the slow corner between a leaf buffer and its net,
        # which takes every load of that net well past the limit from any arrival of a few ns.
        set inst [enable_load flop]
        set net [[$inst findITerm SCE] getNet]
        set leaf [[net_driver $net] getInst]
        set output [net_driver $net]
        $output disconnect
        set driver_net [odb::dbNet_create $block fault_slow_net0]
        $output connect $driver_net
        for {set i 1} {$i <= 32} {incr i} {
            set cell [odb::dbInst_create $block [master sg13g2_dlygate4sd3_1] fault_slow_cell$i]
            $cell setLocation {*}[$leaf getLocation]
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $driver_net
            set driver_net [expr {$i < 32 ? [odb::dbNet_create $block fault_slow_net$i] : $net}]
            [$cell findITerm X] connect $driver_net
        }
        puts "FAULT SINK [plain_name $inst]"
    }
    default {
        stop "unknown fault $::env(FAULT)"
    }
}
write_db $::env(FAULT_DB)
