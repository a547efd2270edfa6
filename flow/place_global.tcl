set flow_root [file dirname [info script]]
source $flow_root/settings.tcl
source $flow_root/lib.tcl
set out [flow_dir]/place
file mkdir $out
set_thread_count [threads]

read_db [flow_dir]/floorplan/floorplan.odb
read_libraries
read_constraints func
source $flow_root/layer_rc.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set_dont_use $repair_dont_use

# Functional mode holds the scan enable at 0, which hides its loads from repair. It is free while the
# flow buffers it, and held again for the timing reports.
unset_case_analysis [get_ports $scan_enable_port]

# SRAM TIE CELLS
# The scan stage leaves each tie cell eight loads. Eight bit-mask pins along an SRAM's edge on one tie
# cell reached 1.05 ns of slew against the macro's 0.60 ns in run 25, so the SRAM pins of every tie
# net move to tie cells of their own, a few pins each, in pin-name order so that each cell serves
# neighbouring pins; a tie cell that drives SRAM pins alone keeps the first few. This runs after the
# floorplan has sized the core from the netlist: in the scan stage the same cells raised the starting
# cell area and so the die (a CI trial of 9144892). The new cells are marked as inserted, as repair's
# are, so that the floorplan check counts the netlist alone.
set tie_masters [list [lindex $tie_low 0] [lindex $tie_high 0]]
set tie_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $tie_masters || [string match *_sram_tie_* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm [expr {$master eq [lindex $tie_low 0] ? [lindex $tie_low 1] : [lindex $tie_high 1]}]]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output && [[[$iterm getInst] getMaster] isBlock]} {
            lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
        }
    }
    set loads [lsort -dictionary -index 0 $loads]
    set others [expr {[llength [$net getITerms]] - 1 - [llength $loads]}]
    set index 0
    for {set first [expr {$others ? 0 : $macro_tie_fanout}]} {$first < [llength $loads]} {incr first $macro_tie_fanout} {
        set name [$net getName]_sram_tie_$index
        incr index
        set split_net [odb::dbNet_create [ord::get_db_block] $name]
        set split_tie [odb::dbInst_create [ord::get_db_block] [$inst getMaster] ${name}_cell]
        $split_tie setSourceType TIMING
        [$split_tie findITerm [[$output getMTerm] getName]] connect $split_net
        foreach load [lrange $loads $first [expr {$first + $macro_tie_fanout - 1}]] {
            set iterm [lindex $load 1]
            $iterm disconnect
            $iterm connect $split_net
        }
        incr tie_cells
    }
}
puts "SRAM tie cells: $tie_cells of at most $macro_tie_fanout pins each"

# GLOBAL PLACEMENT
set timing_option [expr {$place_timing_driven ? "-timing_driven" : ""}]
global_placement -density $place_density -pad_left $place_pad -pad_right $place_pad {*}$timing_option

# Cells that repair inserted take their supplies from the rules kept in the database. They are not in
# their rows yet, so the grid is checked against the macros alone.
global_connect
check_macros
check_supplies 0
write_db $out/global.odb
