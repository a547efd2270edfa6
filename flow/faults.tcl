set flow_root [file dirname [info script]]
source $flow_root/settings.tcl
source $flow_root/lib.tcl
set fault $::env(FLOW_FAULT)
set scratch [flow_dir]/faults
file mkdir $scratch

read_db [flow_dir]/place/global.odb
read_libraries
set block [ord::get_db_block]

# Each case spoils one input and runs the flow check that must stop on it.
set handle [open $project_root/constraints/func.sdc]
set constraints [string map [list {[file dirname [info script]]} $project_root/constraints] [read $handle]]
close $handle
switch -- $fault {
    unmatched_constraint {
        set file $scratch/unmatched.sdc
        set handle [open $file w]
        puts $handle $constraints
        puts $handle "set_false_path -hold -from \[get_ports no_such_port\]"
        close $handle
        read_constraints func $file
    }
    unconstrained_endpoint {
        set file $scratch/unconstrained.sdc
        set handle [open $file w]
        puts $handle [regsub -all -line {^set_output_delay .*egress_outputs$} $constraints ""]
        close $handle
        read_constraints func $file
        check_constrained func
    }
    overlapping_macro {
        set moved [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist {u_pn_state\.}]
        set fixed [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist {u_sc_table\.}]
        $moved setPlacementStatus PLACED
        $moved setLocation [[$fixed getBBox] xMin] [expr {[[$fixed getBBox] yMin] + 10000}]
        check_macros
    }
    floating_supply {
        set macro [[find_macro RM_IHPSG13_1P_256x64_c2_bm_bist {u_counters_sa\.}] getBBox]
        foreach net {VDD VSS} {
            foreach swire [[$block findNet $net] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax] && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
                        odb::dbSBox_destroy $box
                    }
                }
            }
        }
        check_supplies 0
    }
    default {
        stop "unknown fault $fault"
    }
}
puts "FLOW FAULT MISSED: $fault"
