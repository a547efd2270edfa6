foreach variable {PICTURE_DB PICTURE_DATA} {
    if {![info exists ::env($variable)]} {
        puts "FLOW ERROR $variable is not set"
        exit 1
    }
}
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DATA) w]

proc microns {value} {
    return [format %.2f [ord::dbu_to_microns $value]]
}

proc box {shape} {
    return "[microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]"
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# OUTLINE
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"

# CELLS
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
        continue
    }
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    puts $out "$kind [plain [$inst getName]] [box [$inst getBBox]]"
}

# CLOCK TREE
# Nets from the clock ports through buffers, inverters, the clock muxes' data inputs and the clock
# gates. A net before the group roots (the clock muxes) has level -1, and one after them its number
# of cells below the root. Only nets that reach no register are drawn.
set pending {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(core_clk|ring_clk|scan_clk[0-9]+)$} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend pending [list [$bterm getNet] -1]
    }
}
set seen [dict create]
set decoder [odb::dbWireDecoder]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net level
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set trunk 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set root [expr {[regexp {^sg13g2_mux2_} $master] && $pin in {A0 A1}}]
        if {!$root && ![regexp {^sg13g2_(buf|inv)_} $master] && !([regexp {gcp_} $master] && $pin eq "CLK")} {
            set trunk 0
            continue
        }
        set next [expr {$root ? 0 : $level < 0 ? -1 : $level + 1}]
        lassign [$inst getLocation] x y
        puts $out "clockcell $next [microns $x] [microns $y] $master"
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] $next]
            }
        }
    }
    if {!$trunk || [$net getWire] eq "NULL"} {
        continue
    }

    # Routed segments; a via keeps the point and changes the layer.
    $decoder begin [$net getWire]
    set last ""
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode <= 3} {
            set last ""
        } elseif {$opcode == 4 || $opcode == 5} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                puts $out "wire $level [microns [lindex $last 0]] [microns [lindex $last 1]] [microns [lindex $point 0]] [microns [lindex $point 1]]"
            }
            set last $point
        }
    }
}
close $out
