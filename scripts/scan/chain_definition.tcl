set script_root [file dirname [file normalize [info script]]]
source $script_root/../../flow/settings.tcl
source $script_root/../../flow/lib.tcl
source $script_root/scan_lib.tcl

foreach variable {SCAN_DB SCAN_CHAINS} {
    if {![info exists ::env($variable)]} {
        stop "$variable is not set"
    }
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set ports [bterms_by_name]

# Every flop that a net reaches through buffers.
proc reached_flops {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp -- $::scan_buffer_pattern [[$inst getMaster] getName]]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend pending [$pin getNet]
                    }
                }
            } elseif {[is_scan_flop $inst] || [is_lockup_latch $inst]} {
                lappend found [plain_name $inst]
            }
        }
    }
    return [lsort -unique $found]
}

proc json_string {text} {
    return "\"[string map {\" \\\" \\ \\\\} $text]\""
}

# DESIGN
set flops [scan_flops]
set in_chain [dict create]
set enable_faults {}
foreach inst $flops {
    if {[catch {scan_source [[$inst findITerm SCE] getNet]} source]
            || ![string match *dbBTerm* $source] || [plain_name $source] ne $scan_enable_port} {
        lappend enable_faults [plain_name $inst]
    }
}

# CHAINS
set chain_count 0
while {[dict exists $ports "scan_in\[$chain_count\]"]} {
    incr chain_count
}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set cells {}
    set latches {}
    set port "scan_out\[$chain\]"
    if {![dict exists $ports $port] || [[dict get $ports $port] getNet] eq "NULL"} {
        stop "$port is missing or open"
    }
    if {[catch {scan_source [[dict get $ports $port] getNet]} source]} {
        stop "chain $chain: $source"
    }
    if {[catch {
        while {![string match *dbBTerm* $source]} {
            set inst [$source getInst]
            set name [plain_name $inst]
            set pin [[$source getMTerm] getName]
            if {[dict exists $in_chain $name]} {
                stop "chain $chain meets $name a second time"
            }
            dict set in_chain $name $chain
            if {[is_scan_flop $inst] && $pin eq "Q"} {
                set group [flop_group $inst]
                set record "{\"instance\": [json_string $name], \"group\": $group"
                if {[is_sync_first_stage $name]} {
                    append record ", \"sync_first_stage\": true, \"reaches\": \[[join [lmap flop [reached_flops [$source getNet]] {json_string $flop}] {, }]\]"
                }
                lappend cells "$record}"
                set next [[$inst findITerm SCD] getNet]
            } elseif {[is_lockup_latch $inst] && $pin eq "Q"} {
                lassign [clock_group [[$inst findITerm GATE_N] getNet]] group inversions
                set reset [scan_source [[$inst findITerm RESET_B] getNet]]
                set tied [expr {[string match *dbITerm* $reset] && [regexp {^sg13g2_tiehi} [[[$reset getInst] getMaster] getName]]}]
                lappend latches [list $name [llength $cells] $group $inversions $tied]
                set next [[$inst findITerm D] getNet]
            } else {
                stop "chain $chain passes through $name/$pin ([[$inst getMaster] getName])"
            }
            set source [scan_source $next]
        }
    } message]} {
        stop "chain $chain: $message"
    }
    set start [plain_name $source]

    # The walk ran from scan_out back to scan_in, so positions are counted again from scan_in.
    set length [llength $cells]
    set latch_records {}
    foreach latch [lreverse $latches] {
        lassign $latch name behind group inversions tied
        lappend latch_records "{\"instance\": [json_string $name], \"after\": [expr {$length - $behind - 1}],\
            \"clock_group\": $group, \"clock_inverted\": [expr {$inversions % 2 ? "true" : "false"}],\
            \"reset_tied_high\": [expr {$tied ? "true" : "false"}]}"
    }
    lappend chains "    {\"chain\": $chain, \"scan_in\": [json_string $start], \"scan_out\": [json_string $port],\
        \"length\": $length,\n     \"lockup_latches\": \[[join $latch_records {, }]\],\n     \"cells\": \[\n      [join [lreverse $cells] ",\n      "]\]}"
}

# WRITE
set unchained {}
foreach inst $flops {
    if {![dict exists $in_chain [plain_name $inst]]} {
        lappend unchained [json_string [plain_name $inst]]
    }
}
set handle [open $::env(SCAN_CHAINS) w]
puts $handle "{\"design\": [json_string [$block getName]], \"scan_enable\": [json_string $scan_enable_port],\
    \"scan_flops\": [llength $flops], \"chain_count\": $chain_count,"
puts $handle " \"unchained\": \[[join $unchained {, }]\],"
puts $handle " \"scan_enable_faults\": \[[join [lmap name $enable_faults {json_string $name}] {, }]\],"
puts $handle " \"chains\": \[\n[join $chains ",\n"]\n \]}"
close $handle
puts "chain definition: $chain_count chains, [dict size $in_chain] cells, [llength $unchained] scan flops outside every chain"
