set script_root [file dirname [file dirname [file normalize [info script]]]]
source $script_root/flow/settings.tcl
source $script_root/flow/lib.tcl
set_thread_count [threads]

foreach name {CALIBRATE_DB CALIBRATE_SPEF CALIBRATE_RC CALIBRATE_ESTIMATE CALIBRATE_REPORT} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set estimate $::env(CALIBRATE_ESTIMATE)
if {$estimate ni {placement global_routing}} {
    stop "CALIBRATE_ESTIMATE is placement or global_routing, not $estimate"
}
set constraints [expr {[info exists ::env(CALIBRATE_CONSTRAINTS)] ? $::env(CALIBRATE_CONSTRAINTS) : ""}]
set endpoint_count 200
foreach path [list $::env(CALIBRATE_DB) $::env(CALIBRATE_SPEF) $::env(CALIBRATE_RC)] {
    if {![file exists $path]} {
        stop "missing $path"
    }
}

read_db $::env(CALIBRATE_DB)
read_libraries
set ::clock_tree_built 1
read_constraints func $constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {$estimate eq "global_routing"} {
    set guides 0
    foreach net [[ord::get_db_block] getNets] {
        if {[llength [$net getGuides]]} {
            set guides 1
            break
        }
    }
    if {!$guides} {
        stop "$::env(CALIBRATE_DB) holds no global routing"
    }
}

# MEASURES
# The late arrival of the clock's rising edge at a pin, after that edge, in ns.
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
                set time [expr {([$path arrival] - $edge_time) * 1e9}]
                if {$latency eq "" || $time > $latency} {
                    set latency $time
                }
            }
        }
        $paths finish
    }
    return $latency
}

proc latencies {} {
    set found [dict create]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach pin [all_registers -clock $name -clock_pins] {
            set latency [rise_latency $pin $name]
            if {$latency ne ""} {
                dict set found "$name [get_full_name $pin]" $latency
            }
        }
    }
    return $found
}

proc worst_endpoints {count} {
    set slacks [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_full_name [$path_end pin]]
        if {![dict exists $slacks $pin]} {
            dict set slacks $pin [expr {[$path_end slack] * 1e9}]
        }
    }
    set sorted [lsort -real -stride 2 -index 1 $slacks]
    return [lrange $sorted 0 [expr {2 * $count - 1}]]
}

proc endpoint_slacks {names} {
    set slacks [dict create]
    foreach name $names {
        set object [get_pins -quiet $name]
        if {![llength $object]} {
            set object [get_ports $name]
        }
        dict set slacks $name [get_property $object slack_max]
    }
    return $slacks
}

proc timing {endpoints} {
    return [dict create \
        wns [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        latency [latencies] \
        endpoints [endpoint_slacks $endpoints]]
}

# Minimum, maximum, mean and mean absolute error of the estimated figures against the extracted ones.
proc errors {estimated extracted} {
    set count 0
    set sum 0.0
    set absolute 0.0
    set low ""
    set high ""
    dict for {key value} $extracted {
        if {![dict exists $estimated $key]} {
            stop "$key has no estimated figure"
        }
        set error [expr {[dict get $estimated $key] - $value}]
        set sum [expr {$sum + $error}]
        set absolute [expr {$absolute + abs($error)}]
        if {$low eq "" || $error < $low} {
            set low $error
        }
        if {$high eq "" || $error > $high} {
            set high $error
        }
        incr count
    }
    if {!$count} {
        stop "nothing to compare"
    }
    return [list $low $high [expr {$sum / $count}] [expr {$absolute / $count}] $count]
}

# EXTRACTED
read_spef $::env(CALIBRATE_SPEF)
sta::worst_slack_cmd max
set worst [dict keys [worst_endpoints $endpoint_count]]
if {[llength $worst] < $endpoint_count} {
    stop "only [llength $worst] endpoints with a setup path"
}
set extracted [timing $worst]

# ESTIMATES
set results [dict create]
foreach {label file} [list kit $platform_dir/setRC.tcl fitted $::env(CALIBRATE_RC)] {
    source $file
    estimate_parasitics -$estimate
    sta::worst_slack_cmd max
    dict set results $label [timing $worst]
}

# REPORT
proc latency_range {latencies} {
    set values [lsort -real [dict values $latencies]]
    return [format "%.3f to %.3f" [lindex $values 0] [lindex $values end]]
}
set handle [open $::env(CALIBRATE_REPORT) w]
set columns "%-9s %7s %8s  %-14s  %-23s  %-23s"
set lines [list \
    "estimate_parasitics -$estimate on $::env(CALIBRATE_DB), extracted $::env(CALIBRATE_SPEF)" \
    [format $columns rc wns tns latency "latency error" "slack error"] \
    [format $columns "" "" "" "" "min / max / mean" "mean / |mean| / |max|"] \
    [format $columns extracted [format %.3f [dict get $extracted wns]] [format %.2f [dict get $extracted tns]] \
        [latency_range [dict get $extracted latency]] "" ""]]
dict for {label result} $results {
    lassign [errors [dict get $result latency] [dict get $extracted latency]] low high mean absolute sinks
    set latency [format "%.3f / %.3f / %.3f" $low $high $mean]
    lassign [errors [dict get $result endpoints] [dict get $extracted endpoints]] low high mean absolute
    set slack [format "%.3f / %.3f / %.3f" $mean $absolute [expr {max(abs($low), abs($high))}]]
    lappend lines [format $columns $label [format %.3f [dict get $result wns]] [format %.2f [dict get $result tns]] \
        [latency_range [dict get $result latency]] $latency $slack]
}
lappend lines "Latency at $sinks register clock pins and slack at the $endpoint_count worst endpoints of the extracted timing."
lappend lines "Times in ns. Errors are estimated less extracted."
foreach line $lines {
    puts $line
    puts $handle $line
}
close $handle
