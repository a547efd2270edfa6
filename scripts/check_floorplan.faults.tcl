proc fault_macro {pattern} {
    foreach inst [macro_instances] {
        if {[regexp -- $pattern [string map {\\ ""} [$inst getName]]]} {
            $inst setPlacementStatus PLACED
            return $inst
        }
    }
    error "no macro matches $pattern"
}

proc apply_fault {name} {
    set block [ord::get_db_block]
    switch -- $name {
        utilization {
            set ::utilization 0.45
        }
        outline {
            set ::aspect_ratio 1.5
        }
        macro_orientation {
            [fault_macro {u_pn_state}] setOrient R90
        }
        pin_edges {
            set inst [fault_macro {g_lane\[0\]\.u_rk_hi}]
            set box [$inst getBBox]
            set x [$box xMin]
            set y [$box yMin]
            $inst setOrient MX
            $inst setLocation $x $y
        }
        keep_outs {
            set halo [[fault_macro {u_sc_table}] getBBox]
            foreach blockage [$block getBlockages] {
                set box [$blockage getBBox]
                if {[$box xMin] <= [$halo xMin] && [$box xMax] >= [$halo xMax] && [$box yMin] <= [$halo yMin] && [$box yMax] >= [$halo yMax]} {
                    odb::dbBlockage_destroy $blockage
                }
            }
        }
        halo_cell {
            set ::stage placed
            set macro [fault_macro {u_sc_table}]
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isBlock]} {
                    break
                }
            }
            $inst setLocation [expr {[[$macro getBBox] xMin] + 10000}] [expr {[[$macro getBBox] yMin] - 5000}]
        }
        pin_sides {
            foreach bterm [$block getBTerms] {
                if {[string match {s_axis_tdata*} [$bterm getName]]} {
                    break
                }
            }
            set pin [lindex [$bterm getBPins] 0]
            set box [lindex [$pin getBoxes] 0]
            set layer [$box getTechLayer]
            set die [$block getDieArea]
            odb::dbBox_destroy $box
            odb::dbBox_create $pin $layer [expr {[$die xMax] - 400}] 1000000 [$die xMax] 1000200
        }
        routing_layers {
            set ::signal_layers {Metal2 TopMetal1}
        }
        trunk_layers {
            set ::trunk_layers {Metal5 TopMetal2}
        }
        tm2_spacing {
            set net [$block findNet VDD]
            set layer [[ord::get_db_tech] findLayer TopMetal2]
            set wire [odb::dbSWire_create $net ROUTED]
            set core [$block getCoreArea]
            set y [expr {([$core yMin] + [$core yMax]) / 2}]
            odb::dbSBox_create $wire $layer [$core xMin] $y [expr {[$core xMin] + 200000}] [expr {$y + 10000}] STRIPE
            odb::dbSBox_create $wire $layer [$core xMin] [expr {$y + 12000}] [expr {[$core xMin] + 200000}] [expr {$y + 14000}] STRIPE
        }
        supply_taps {
            odb::dbBPin_destroy [lindex [[$block findBTerm VDD] getBPins] 0]
        }
        rail_feeds {
            # The vias of one VSS rail between x = 1000 and 1500 um are taken out.
            set done 0
            foreach swire [[$block findNet VSS] getSWires] {
                set rail ""
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal1" && $rail eq ""} {
                        set rail [list [$box yMin] [$box yMax]]
                    }
                }
                if {$rail eq ""} {
                    continue
                }
                foreach box [$swire getWires] {
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    if {[$box isVia] && $y >= [lindex $rail 0] && $y <= [lindex $rail 1] && $x > [dbu 1000] && $x < [dbu 1500]} {
                        odb::dbSBox_destroy $box
                        incr done
                    }
                }
                if {$done} {
                    break
                }
            }
        }
        default {
            error "unknown fault $name"
        }
    }
}
