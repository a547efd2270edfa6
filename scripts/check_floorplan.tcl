set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/settings.tcl
source $project_root/flow/lib.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "global"}]
read_db [flow_dir]/place/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# A fault run spoils the database or the settings here, before any check.
if {[info exists ::env(FLOORPLAN_FAULT)]} {
    source $project_root/scripts/check_floorplan.faults.tcl
    apply_fault $::env(FLOORPLAN_FAULT)
}

set failures 0
set checks 0
proc verdict {check faults detail} {
    incr ::checks
    if {[llength $faults]} {
        incr ::failures
        puts "FAIL $check: [llength $faults] faults, [join [lrange $faults 0 4] {; }]"
    } else {
        puts "PASS $check: $detail"
    }
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set macros {}
foreach inst [macro_instances] {
    lappend macros [list [$inst getName] [box_of [$inst getBBox]] [$inst getOrient] $inst]
}
lassign [box_of $core] core_left core_bottom core_right core_top
lassign [box_of $die] die_left die_bottom die_right die_top

# UTILIZATION
# The starting utilization counts the cells of the netlist, not those that placement inserted.
set netlist_area 0.0
set all_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set all_area [expr {$all_area + $area}]
    if {[$inst getSourceType] ne "TIMING"} {
        set netlist_area [expr {$netlist_area + $area}]
    }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set start [expr {($netlist_area + [macro_area]) / $core_area}]
set now [expr {($all_area + [macro_area]) / $core_area}]
set faults {}
if {abs($start - $utilization) > 0.005} {
    lappend faults [format "starting utilization %.3f against %.3f" $start $utilization]
}
verdict utilization $faults [format "starting %.1f%%, after placement %.1f%%" [expr {100 * $start}] [expr {100 * $now}]]

# OUTLINE
set faults {}
foreach {name width height} [list die [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] \
        core [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]] {
    if {abs($width / $height - $aspect_ratio) > 0.002} {
        lappend faults [format "%s is %.2f by %.2f um, ratio %.4f" $name $width $height [expr {$width / $height}]]
    }
}
verdict outline $faults [format "die %.2f x %.2f um" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]]

# MACRO ORIENTATION
set faults {}
foreach macro $macros {
    lassign $macro name box orient
    if {$orient ni {R0 MX MY R180}} {
        lappend faults "$name is $orient"
    }
}
verdict macro_orientation $faults "[llength $macros] macros, none turned by 90 degrees"

# PIN EDGES
# The signal pins of every macro lie on one long edge, which must face at least a channel of free
# space inside the core: no other macro and no core edge.
set faults {}
foreach macro $macros {
    lassign $macro name box orient inst
    lassign $box left bottom right top
    set low 0
    set high 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getMPins] eq ""} {
            continue
        }
        set pin_box [box_of [$iterm getBBox]]
        if {[lindex $pin_box 1] - $bottom < $top - [lindex $pin_box 3]} {
            incr low
        } else {
            incr high
        }
    }
    if {$low && $high} {
        lappend faults "$name has pins on both long edges"
        continue
    }
    if {$low} {
        set front [list $left [expr {$bottom - $min_channel}] $right $bottom]
    } else {
        set front [list $left $top $right [expr {$top + $min_channel}]]
    }
    if {[lindex $front 1] < $core_bottom - 0.001 || [lindex $front 3] > $core_top + 0.001} {
        lappend faults "$name faces the core edge"
    }
    foreach other $macros {
        if {[lindex $other 0] ne $name && [overlaps $front [lindex $other 1]]} {
            lappend faults "$name faces [lindex $other 0] closer than $min_channel um"
        }
    }
}
verdict pin_edges $faults "every macro's pin edge faces at least $min_channel um of logic space"

# KEEP-OUTS
# Every halo is cut out of the rows and blocked for placement, macros stand flush with the core edge or
# a halo off it, and apart by a halo. Cells are held to the halos once detailed placement has put them
# in rows. Global placement leaves some over a halo's border, which are counted only.
set faults {}
set halos {}
foreach macro $macros {
    lassign [lindex $macro 1] left bottom right top
    lappend halos [list [lindex $macro 0] [list [expr {max($left - $halo, $core_left) + 0.001}] \
        [expr {max($bottom - $halo, $core_bottom) + 0.001}] [expr {min($right + $halo, $core_right) - 0.001}] \
        [expr {min($top + $halo, $core_top) - 0.001}]]]
    foreach {edge distance} [list west [expr {$left - $core_left}] east [expr {$core_right - $right}] \
            south [expr {$bottom - $core_bottom}] north [expr {$core_top - $top}]] {
        if {$distance > $site_width && $distance < $halo} {
            lappend faults [format "%s stands %.2f um off the %s core edge" [lindex $macro 0] $distance $edge]
        }
    }
}
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend blockages [box_of [$blockage getBBox]]
    }
}
foreach halo_box $halos {
    lassign $halo_box name box
    lassign $box left bottom right top
    set covered 0
    foreach blockage $blockages {
        lassign $blockage block_left block_bottom block_right block_top
        if {$block_left <= $left && $block_bottom <= $bottom && $block_right >= $right && $block_top >= $top} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend faults "no placement blockage covers the halo of $name"
    }
    foreach row [$block getRows] {
        if {[overlaps [box_of [$row getBBox]] $box]} {
            lappend faults "row [$row getName] runs into the halo of $name"
        }
    }
    foreach other $macros {
        if {[lindex $other 0] ne $name && [overlaps [lindex $other 1] $box]} {
            lappend faults "[lindex $other 0] lies within the halo of $name"
        }
    }
}
set inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [box_of [$inst getBBox]]
    foreach halo_box $halos {
        if {[overlaps $box [lindex $halo_box 1]]} {
            incr inside
            if {$stage eq "placed"} {
                lappend faults "[$inst getName] lies in the halo of [lindex $halo_box 0]"
            }
            break
        }
    }
}
verdict keep_outs $faults "halos of $halo um cut and blocked, macros flush or a halo off the core edge, $inside cells over a halo border after [expr {$stage eq "placed" ? "detailed" : "global"}] placement"

# PIN SIDES
# Ingress on the west edge, egress on the east edge, ring, scan and resets on the south edge west of
# the counter macros, and core_clk within 100 um of the southwest corner.
set counters_west $core_right
foreach macro $macros {
    if {[regexp {u_counters_s[ac]} [lindex $macro 0]]} {
        set counters_west [expr {min($counters_west, [lindex $macro 1 0])}]
    }
}
set faults {}
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend faults "$name is not placed"
        continue
    }
    lassign [box_of [[lindex $pins 0] getBBox]] left bottom right top
    set side [expr {$left <= $die_left + 0.01 ? "west" : $right >= $die_right - 0.01 ? "east" : $bottom <= $die_bottom + 0.01 ? "south" : $top >= $die_top - 0.01 ? "north" : "inside"}]
    if {[regexp {^s_axis_} $name]} {
        set wanted west
    } elseif {[regexp {^m_axis_} $name]} {
        set wanted east
    } elseif {$name eq "core_clk"} {
        set wanted corner
    } else {
        set wanted south
    }
    if {$wanted eq "corner"} {
        if {$side ni {south west} || $left - $die_left + $bottom - $die_bottom > 100} {
            lappend faults "core_clk is not at the southwest corner"
        }
    } elseif {$side ne $wanted} {
        lappend faults "$name is on the $side edge, not the $wanted"
    } elseif {$wanted eq "south" && $right > $counters_west} {
        lappend faults "$name lies east of the counter macros"
    }
    incr placed
}
verdict pin_sides $faults "$placed signal pins on their interface's edge"

# ROUTING LAYERS
# The settings against the specification's layer limits, and what the database already holds.
set faults {}
set limits [read [set handle [open $project_root/signoff/macsec_ingress.limits.toml]]]
close $handle
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set tech [ord::get_db_tech]
proc level {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
if {$signal_layers ne {Metal2 Metal5}} {
    lappend faults "signal layers are $signal_layers, not Metal2 to Metal5"
}
if {[level [lindex $clock_layers 1]] > [level $top_layer]} {
    lappend faults "clock layers reach [lindex $clock_layers 1], above $top_layer"
}
if {[level [lindex $trunk_layers 1]] > [level $top_layer]} {
    lappend faults "the clock trunk reaches [lindex $trunk_layers 1], above $top_layer"
}
if {[level [lindex $grid_layers end]] > [level $top_supply_layer]} {
    lappend faults "the grid reaches [lindex $grid_layers end], above $top_supply_layer"
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] ni {POWER GROUND} && ([level $layer] < [level [lindex $signal_layers 0]] || [level $layer] > [level [lindex $signal_layers 1]])} {
                lappend faults "pin [$bterm getName] is on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] ni $grid_layers} {
                lappend faults "[$net getName] has a grid shape on [[$box getTechLayer] getName]"
                break
            }
        }
    }
}
verdict routing_layers $faults "signals [join $signal_layers -], clocks [join $clock_layers -], trunk [join $trunk_layers -], grid [join $grid_layers {, }]"

# TOPMETAL2 SPACING
# A TopMetal2 line wider than tm2_wide_width that runs beside another for more than tm2_wide_run
# stands tm2_wide_space from it, in the grid as anywhere.
set faults {}
set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend shapes [list [$net getName] [box_of $box]]
            }
        }
    }
}
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] net_a box_a
    lassign $box_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $shapes $j] net_b box_b
        lassign $box_b bx0 by0 bx1 by1
        set wide [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0)) > $tm2_wide_width}]
        if {!$wide} {
            continue
        }
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$run_x > 0 && $run_y > 0} {
            if {$net_a ne $net_b} {
                lappend faults "$net_a and $net_b overlap at ($ax0, $ay0)"
            }
            continue
        }
        set space [expr {$run_x > $run_y ? -$run_y : -$run_x}]
        set run [expr {max($run_x, $run_y)}]
        if {$run > $tm2_wide_run && $space < $tm2_wide_space - 0.001} {
            lappend faults [format "%s at (%.2f, %.2f) and %s stand %.2f um apart over %.1f um" $net_a $ax0 $ay0 $net_b $space $run]
        }
    }
}
verdict tm2_spacing $faults "$count TopMetal2 shapes"

# SUPPLY TAPS
# Two taps a rail on the north side and two on the south side, at a quarter and three quarters of the width.
set faults {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set found {}
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lassign [box_of $box] left bottom right top
                set fraction [expr {(($left + $right) / 2 - $die_left) / ($die_right - $die_left)}]
                set side [expr {($bottom + $top) / 2 > ($die_bottom + $die_top) / 2 ? "north" : "south"}]
                lappend found [format "%s %s %.2f" [[$box getTechLayer] getName] $side $fraction]
            }
        }
    }
    set wanted [list "TopMetal2 north 0.25" "TopMetal2 north 0.75" "TopMetal2 south 0.25" "TopMetal2 south 0.75"]
    if {[lsort $found] ne [lsort $wanted]} {
        lappend faults "$name taps are [join [lsort $found] {, }]"
    }
}
verdict supply_taps $faults "four TopMetal2 taps a rail, two north and two south"

# RAIL FEEDS
# Every Metal1 rail has a via up to the straps at least once a strap pitch along its whole length, so no
# row hangs on a long stretch of Metal1 beside a macro.
set faults {}
set rails 0
foreach name {VDD VSS} {
    set segments {}
    set vias {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
                lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach segment $segments {
        lassign $segment left bottom right top
        set positions {}
        foreach via $vias {
            lassign $via x y
            if {$y >= $bottom && $y <= $top && $x >= $left && $x <= $right} {
                lappend positions $x
            }
        }
        set previous $left
        set gap 0
        foreach x [concat [lsort -integer $positions] $right] {
            set gap [expr {max($gap, $x - $previous)}]
            set previous $x
        }
        incr rails
        if {[microns $gap] > $tm1_strap_pitch + 1.0} {
            lappend faults [format "%s rail at y = %.2f um runs %.1f um without a via" $name [microns $bottom] [microns $gap]]
        }
    }
}
if {$rails == 0} {
    lappend faults "no Metal1 rails"
}
verdict rail_feeds $faults "$rails Metal1 rails, each fed at least every $tm1_strap_pitch um"

# LANE BANDS
# Reported only: the share of each lane's cell area that lies between its two key macros.
set shares {}
foreach lane {0 1 2} {
    set top [[find_macro RM_IHPSG13_1P_512x64_c2_bm_bist "g_lane\\\[$lane\\\]\\.u_rk_hi\\."] getBBox]
    set bottom [[find_macro RM_IHPSG13_1P_512x64_c2_bm_bist "g_lane\\\[$lane\\\]\\.u_rk_lo\\."] getBBox]
    set inside 0.0
    set total 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![string match "g_lane\\\[$lane\\\].*" [string map {\\ ""} [$inst getName]]]} {
            continue
        }
        set box [$inst getBBox]
        set area [expr {double([$box getDX]) * [$box getDY]}]
        set total [expr {$total + $area}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= [$top xMin] && $x <= [$top xMax] && $y >= [$bottom yMax] && $y <= [$top yMin]} {
            set inside [expr {$inside + $area}]
        }
    }
    lappend shares [format "lane %d %.0f%%" $lane [expr {$total > 0 ? 100 * $inside / $total : 0}]]
}
puts "NOTE lane_bands: [join $shares {, }] of the cell area between the key macros"

puts "check_floorplan: [expr {$checks - $failures}] passed, $failures failed"
if {$failures} {
    exit 1
}
