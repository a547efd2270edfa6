# Cells the scan path and the scan clocks may pass through. Hold repair and the clock tree add
# buffers and delay cells, and inverters appear only on clocks.
set scan_buffer_pattern {^sg13g2_(buf|dlygate4sd[123])_}
set scan_inverter_pattern {^sg13g2_inv_}
set scan_clock_pattern {^scan_clk([0-9])$}
set scan_lockup_master sg13g2_dllrq_1
# First stage of the sync_bit and reset_sync wrappers, by its register name.
set sync_first_stage_pattern {(^|\.)stage1(\$|$)}

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc bterms_by_name {} {
    set found [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        dict set found [plain_name $bterm] $bterm
    }
    return $found
}

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc is_lockup_latch {inst} {
    return [expr {[[$inst getMaster] getName] eq $::scan_lockup_master}]
}

proc is_sync_first_stage {name} {
    return [regexp -- $::sync_first_stage_pattern $name]
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_scan_flop $inst]} {
            lappend flops $inst
        }
    }
    return $flops
}

# The driver of a net: an output pin of a cell, or an input port, or NULL.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        return NULL
    }
    return [lindex $inputs 0]
}

# Group of a clock net in test mode, as {group inversions}. The walk goes back through buffers,
# inverters, clock gates (CLK) and clock muxes (A1, which test_mode selects) to a scan clock port.
proc clock_group {net} {
    set key [$net getId]
    if {[info exists ::clock_group_of($key)]} {
        return $::clock_group_of($key)
    }
    set start $net
    set inversions 0
    for {set step 0} {$step < 200} {incr step} {
        if {$net eq "NULL"} {
            error "clock net [plain_name $start] has an open input on its way to a scan clock"
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "clock net [plain_name $net] has no driver"
        }
        if {[string match *dbBTerm* $driver]} {
            if {![regexp -- $::scan_clock_pattern [plain_name $driver] -> group]} {
                error "clock net [plain_name $start] comes from port [plain_name $driver] in test mode"
            }
            set ::clock_group_of($key) [list $group $inversions]
            return $::clock_group_of($key)
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master findMTerm A1] ne "NULL" && [$master findMTerm S] ne "NULL" && [$master findMTerm A2] eq "NULL"} {
            set next [$inst findITerm A1]
        } elseif {[$master findMTerm GCLK] ne "NULL"} {
            set next [$inst findITerm CLK]
        } elseif {[regexp -- $::scan_buffer_pattern $master_name] || [regexp -- $::scan_inverter_pattern $master_name]} {
            set next [single_input $inst]
            if {[regexp -- $::scan_inverter_pattern $master_name]} {
                incr inversions
            }
        } else {
            error "clock net [plain_name $start] passes through [plain_name $inst] ($master_name)"
        }
        set net [$next getNet]
    }
    error "clock net [plain_name $start] does not reach a scan clock"
}

# Walks back from a net through buffers to the pin or port that drives the scan data.
proc scan_source {net} {
    for {set step 0} {$step < 100} {incr step} {
        if {$net eq "NULL"} {
            error "open scan input"
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "net [plain_name $net] has no driver"
        }
        if {[string match *dbBTerm* $driver]} {
            return $driver
        }
        set inst [$driver getInst]
        if {![regexp -- $::scan_buffer_pattern [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[single_input $inst] getNet]
    }
    error "net [plain_name $net] passes more than 100 buffers"
}

proc flop_group {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        error "[plain_name $inst] has no clock"
    }
    lassign [clock_group [$clock getNet]] group inversions
    if {$inversions % 2} {
        error "[plain_name $inst] shifts on the falling edge of scan_clk$group"
    }
    return $group
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
