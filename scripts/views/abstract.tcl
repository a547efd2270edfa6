source [file join [file dirname [file normalize [info script]]] views_lib.tcl]
set_thread_count [threads]

set database [setting VIEWS_DB]
set lef [setting VIEWS_LEF]
set netlist [setting VIEWS_PG_NETLIST]
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set supply_nets {VDD VSS}
set supply_layers {TopMetal1 TopMetal2}

proc box_rect {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc lef_rect {rect} {
    return "RECT  [join [lmap value $rect {format %.10g [microns $value]}]] ;"
}

# Keeps a shape on a supply layer as an obstruction, bloated by the layer's minimum spacing.
proc keep_other {layer rect} {
    if {[$layer getName] ni $::supply_layers} {
        return
    }
    set space [$layer getSpacing]
    lassign $rect left bottom right top
    lappend ::other([$layer getName]) [list [expr {max([$::die xMin], $left - $space)}] \
        [expr {max([$::die yMin], $bottom - $space)}] [expr {min([$::die xMax], $right + $space)}] \
        [expr {min([$::die yMax], $top + $space)}]]
}

proc keep_via {via x y} {
    foreach box [$via getBoxes] {
        keep_other [$box getTechLayer] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
}

# SUPPLY SHAPES
# Every ring and strap of VDD and VSS on TopMetal1 and TopMetal2 becomes part of its pin, so the chip
# grid can connect anywhere on them. The taps of the floorplan lie on the rings.
foreach name $supply_nets {
    foreach layer $supply_layers {
        set supply($name,$layer) {}
    }
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} {
                lappend supply($name,[[$box getTechLayer] getName]) [box_rect $box]
            }
        }
    }
}

# OTHER SHAPES ON THE SUPPLY LAYERS
foreach layer $supply_layers {
    set other($layer) {}
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia]} {
                    keep_other [$shape getTechLayer] [box_rect $shape]
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set via_box [$via getBBox]
                keep_via $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}]
            }
        }
    }
    if {[$net getName] in $supply_nets} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                keep_other [$box getTechLayer] [box_rect $box]
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            keep_via $via $x $y
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    keep_other [$box getTechLayer] [box_rect $box]
}

# No cell or macro of the kit draws on TopMetal1 or TopMetal2. A master that does stops the abstract,
# because its shapes would be left open to the chip.
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        foreach box $boxes {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $supply_layers} {
                stop "[$master getName] has shapes on [[$box getTechLayer] getName]"
            }
        }
    }
}

# LEF ABSTRACT
# Below the supply layers each layer that the block uses is one obstruction over the whole die.
# OpenROAD bloats to the extent of the layer's shapes, which stops short of the die edge above the north
# ring, so the rectangle is widened to the die and no chip wire enters the outline on those layers.
write_abstract_lef -bloat_occupied_layers $lef.raw
set text [read_text $lef.raw]
file delete $lef.raw

foreach name $supply_nets {
    if {![regexp -indices "\n  PIN $name\n.*?\n  END $name\n" $text section]} {
        stop "no pin $name in the abstract"
    }
    lassign $section first last
    regexp {^(.*?\n)    PORT\n} [string range $text $first $last] -> pin
    append pin "    PORT\n"
    foreach layer $supply_layers {
        if {[llength $supply($name,$layer)] == 0} {
            continue
        }
        append pin "      LAYER $layer ;\n"
        foreach rect $supply($name,$layer) {
            append pin "        [lef_rect $rect]\n"
        }
    }
    append pin "    END\n  END $name\n"
    set text [string replace $text $first $last $pin]
}

if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obstructions]} {
    stop "no obstructions in the abstract"
}
lassign $obstructions first last
set section "\n  OBS\n"
foreach {match layer} [regexp -all -inline {LAYER (\S+) ;} [string range $text $first $last]] {
    set rects [expr {$layer in $supply_layers ? $other($layer) : [list [box_rect $die]]}]
    if {[llength $rects] == 0} {
        continue
    }
    append section "    LAYER $layer ;\n"
    foreach rect $rects {
        append section "     [lef_rect $rect]\n"
    }
}
append section "  END\n"
write_view $lef [string replace $text $first $last $section]

foreach name $supply_nets {
    puts "abstract: pin $name, [join [lmap layer $supply_layers {format "%d shapes on %s" [llength $supply($name,$layer)] $layer}] {, }]"
}
foreach layer $supply_layers {
    puts "abstract: [llength $other($layer)] obstructions on $layer"
}

# NETLIST WITH SUPPLY PINS
# The same cells as the final netlist, which leaves out fill and antenna diodes.
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $antenna_cell] $netlist
puts "abstract: [llength [$block getBTerms]] pins, die [format %.2f [microns [$die dx]]] x [format %.2f [microns [$die dy]]] um"
