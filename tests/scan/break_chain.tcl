set script_root [file dirname [file normalize [info script]]]
source $script_root/../../flow/settings.tcl
source $script_root/../../flow/lib.tcl
source $script_root/../../scripts/scan/scan_lib.tcl

foreach variable {SCAN_DB SCAN_FAULT BROKEN_NETLIST} {
    if {![info exists ::env($variable)]} {
        stop "$variable is not set"
    }
}
read_db $::env(SCAN_DB)
read_liberty $cell_lib
set block [ord::get_db_block]

proc move_scan_input {inst net} {
    set pin [$inst findITerm SCD]
    $pin disconnect
    $pin connect $net
}

switch -- $::env(SCAN_FAULT) {
    lockup {
        set latches {}
        foreach inst [$block getInsts] {
            if {[is_lockup_latch $inst]} {
                lappend latches [$inst getName]
            }
        }
        if {![llength $latches]} {
            stop "no lockup latch to remove"
        }
        set latch [$block findInst [lindex [lsort $latches] 0]]
        set data [[$latch findITerm D] getNet]
        foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $data
            }
        }
        puts "removed lockup latch [$latch getName]"
        odb::dbInst_destroy $latch
    }
    swap {
        # Two neighbours 100 places before the end of chain 0 change places.
        set source [scan_source [[dict get [bterms_by_name] "scan_out\[0\]"] getNet]]
        set behind {}
        while {[llength $behind] < 103} {
            set inst [$source getInst]
            if {![is_scan_flop $inst] || [is_sync_first_stage [plain_name $inst]]} {
                stop "chain 0 has [plain_name $inst] where the swap was to be made"
            }
            lappend behind $inst
            set source [scan_source [[$inst findITerm SCD] getNet]]
        }
        lassign [lrange $behind 99 102] next second first previous
        set into_first [[$first findITerm SCD] getNet]
        set into_second [[$second findITerm SCD] getNet]
        set into_next [[$next findITerm SCD] getNet]
        move_scan_input $second $into_first
        move_scan_input $first $into_next
        move_scan_input $next $into_second
        puts "swapped [plain_name $first] and [plain_name $second] in chain 0"
    }
    default {
        stop "unknown fault $::env(SCAN_FAULT)"
    }
}

write_verilog $::env(BROKEN_NETLIST)
