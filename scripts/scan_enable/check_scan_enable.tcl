set project_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $project_root/flow/settings.tcl
source $project_root/flow/lib.tcl
source $project_root/scripts/scan/scan_lib.tcl

foreach variable {SCAN_ENABLE_DB SCAN_ENABLE_REPORTS SCAN_ENABLE_CONSTRAINTS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        stop "$variable is not set"
    }
}
set reports $::env(SCAN_ENABLE_REPORTS)
file mkdir $reports

# LIMIT
# The test ports on the south edge have 40% of the 40 ns scan period (16 ns), counted from the pin with
# the SDC's driving cell and late derate, as the test modes' bound on the resets is.
set limit_ns 16.0

proc note {text} {
    puts "NOTE $text"
}

proc is_routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

read_db $::env(SCAN_ENABLE_DB)
set block [ord::get_db_block]
set port [$block findBTerm $scan_enable_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    stop "no port $scan_enable_port"
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        stop "[plain_name $inst] is not placed"
    }
}

# ENABLE TREE
# Loads that the port reaches through buffers and delay cells, with their depth. An inverter or any
# other cell ends the walk, so a pin behind it counts as not reached.
set tree_nets [list [$port getNet]]
set buffers 0
set depth [dict create]
set other_loads {}
set pending [list [$port getNet] 0]
set visited [dict create]
while {[llength $pending]} {
    set pending [lassign $pending net level]
    if {[dict exists $visited [$net getId]]} {
        continue
    }
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [plain_name $inst]/[[$iterm getMTerm] getName]
        if {[regexp -- $scan_buffer_pattern [[$inst getMaster] getName]]} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tree_nets [$output getNet]
                    lappend pending [$output getNet] [expr {$level + 1}]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            dict set depth $name $level
        } else {
            lappend other_loads $name
        }
    }
}

# ENABLE PINS
# Every scan flop's SCE and every clock gate's SCE.
set enable_pins [dict create]
set kinds [dict create flop 0 gate 0 other 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCE] eq "NULL"} {
        continue
    }
    if {[is_scan_flop $inst]} {
        set kind flop
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
        set kind gate
    } else {
        set kind other
    }
    dict incr kinds $kind
    dict set enable_pins [plain_name $inst]/SCE [list $kind $inst]
}
note [format "tree: %d buffers, %d scan flops, %d clock gates and %d other cells with SCE, %d other loads%s" \
    $buffers [dict get $kinds flop] [dict get $kinds gate] [dict get $kinds other] [llength $other_loads] \
    [expr {[llength $other_loads] ? " (first [lindex $other_loads 0])" : ""}]]

# PARASITICS
# The final stage writes the extractor's nominal SPEF. A copy with its capacitance unit scaled to the
# slow corner's share (extraction_scale) is read, as sign-off scales its own extraction.
read_libraries
set spef [expr {[info exists ::env(SCAN_ENABLE_SPEF)] ? $::env(SCAN_ENABLE_SPEF) : ""}]
if {$spef ne ""} {
    if {![file exists $spef]} {
        stop "no SPEF $spef"
    }
    set scale [dict get $extraction_scale slow]
    set scaled $reports/slow.spef
    set input [open $spef]
    set output [open $scaled w]
    set found 0
    while {!$found && [gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $scale}] $unit"
            set found 1
        } elseif {[regexp {^\*(D_NET|NAME_MAP|PORTS)} $line]} {
            break
        }
        puts $output $line
    }
    if {$found} {
        fcopy $input $output
    }
    close $input
    close $output
    if {!$found} {
        stop "$spef has no *C_UNIT line in its header"
    }
    read_spef $scaled
    note "parasitics: $spef, capacitance times $scale"
} elseif {[is_routed]} {
    stop "the database is routed and SCAN_ENABLE_SPEF names no SPEF"
} else {
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
    note "parasitics: estimated from placement, the database is not routed"
}

# CONSTRAINTS
# Shift mode's SDC with the enable released, so that its tree is timed from the port.
set ::clock_tree_built 1
read_constraints shift $::env(SCAN_ENABLE_CONSTRAINTS)/shift.sdc
unset_case_analysis [get_ports $scan_enable_port]
sta::worst_slack_cmd max

# Every net of the tree must carry the SPEF's parasitics, or it is timed as an ideal wire.
set unannotated {}
if {$spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set bare [dict create]
    foreach line [split $text \n] {
        if {[regexp {^\s*$} $line] || [regexp {^Found \d+ unannotated drivers\.$} $line]
                || [regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
            continue
        }
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            stop "unparsed line in the annotation report: $line"
        }
        dict set bare [string map {\\ ""} $name] 1
    }
    foreach net $tree_nets {
        set driver [net_driver $net]
        set name [expr {$driver eq "NULL" ? "" : [string match *dbBTerm* $driver] ? [plain_name $driver] \
            : "[plain_name [$driver getInst]]/[[$driver getMTerm] getName]"}]
        if {[dict exists $bare $name]} {
            lappend unannotated $name
        }
    }
    note "parasitics: [dict size $bare] drivers unannotated, [llength $unannotated] of them in the enable tree"
}

# ARRIVALS
# The later of the rising and falling arrival at each enable pin.
set sta_pins [dict create]
foreach pin [get_pins -quiet -hierarchical */SCE] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set sta_pins [plain_name [$iterm getInst]]/SCE $pin
}
set arrivals {}
set faults {}
dict for {name entry} $enable_pins {
    lassign $entry kind inst
    if {![dict exists $depth $name]} {
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL"} {
            set source open
        } else {
            set driver [net_driver $net]
            set source [expr {$driver eq "NULL" ? "no driver" : [string match *dbBTerm* $driver] ? "port [plain_name $driver]" \
                : "[plain_name [$driver getInst]] ([[[$driver getInst] getMaster] getName])"}]
        }
        lappend faults [list 1e9 "$name is not reached from $scan_enable_port ($kind, driven by $source)"]
        continue
    }
    set arrival ""
    if {[dict exists $sta_pins $name]} {
        set vertex [lindex [[dict get $sta_pins $name] vertices] 0]
        foreach transition {rise fall} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
            if {$path ne "NULL" && ($arrival eq "" || [$path arrival] > $arrival)} {
                set arrival [$path arrival]
            }
        }
    }
    if {$arrival eq ""} {
        lappend faults [list 1e9 "$name has no arrival from $scan_enable_port ($kind)"]
        continue
    }
    set arrival [expr {$arrival * 1e9}]
    lappend arrivals [list $arrival [dict get $depth $name] $kind $name]
}
set arrivals [lsort -real -decreasing -index 0 $arrivals]
foreach entry $arrivals {
    lassign $entry arrival level kind name
    if {$arrival <= $limit_ns} {
        break
    }
    lappend faults [list $arrival [format "%s at %.3f ns, over %.1f ns (%s, depth %d)" $name $arrival $limit_ns $kind $level]]
}
foreach name $unannotated {
    lappend faults [list 1e9 "$name drives a net of the enable tree without parasitics"]
}
if {![dict size $enable_pins]} {
    lappend faults [list 1e9 "no cell has an SCE pin"]
}

set handle [open $reports/enable_pins.txt w]
foreach entry $arrivals {
    lassign $entry arrival level kind name
    puts $handle [format "%.4f %d %s %s" $arrival $level $kind $name]
}
close $handle

# VERDICT
set faults [lsort -real -decreasing -index 0 $faults]
foreach fault $faults {
    puts "MISS scan_enable: [lindex $fault 1]"
}
if {[llength $arrivals]} {
    lassign [lindex $arrivals 0] latest level kind latest_pin
    lassign [lindex $arrivals end] earliest
    set figure [format "latest %.3f ns at %s (limit %.1f ns), earliest %.3f ns, %d of %d enable pins reached" \
        $latest $latest_pin $limit_ns $earliest [llength $arrivals] [dict size $enable_pins]]
} else {
    set figure "no enable pin timed"
}
puts "scan_enable: $figure, [llength $faults] faults, SCAN ENABLE [expr {[llength $faults] ? "FAIL" : "PASS"}]"
