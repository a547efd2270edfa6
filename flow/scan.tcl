set flow_root [file dirname [info script]]
source $flow_root/settings.tcl
source $flow_root/lib.tcl
set out [flow_dir]/scan
file mkdir $out

read_views
read_verilog [flow_dir]/synth/netlist.v
link_design $design
set block [ord::get_db_block]

# AREA BY UNIT
# Mapping ran before flattening, so every cell name still starts with the instance path of its unit.
# Macros, buffers and tie cells are left out.
set unit_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(buf|tiehi|tielo)} [$master getName]]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set path [split [string map {\\ ""} [$inst getName]] .]
    set unit [lindex $path 0]
    if {[llength $path] > 2} {
        append unit .[lindex $path 1]
    }
    dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
}
set handle [open [report_file synth_unit_area.txt] w]
set total 0.0
foreach unit [lsort [dict keys $unit_area]] {
    puts $handle [format "%-44s %11.1f um2" $unit [dict get $unit_area $unit]]
    set total [expr {$total + [dict get $unit_area $unit]}]
}
puts $handle [format "%-44s %11.1f um2" total $total]
close $handle

# SCAN REPLACEMENT
# Every flop becomes its scan twin with SE on the scan enable port. SI is tied low, one tie cell for each
# group of flops in name order, until the chains are stitched.
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    stop "no net $scan_enable_port"
}
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
    }
}
set tie_master [$db findMaster [lindex $tie_low 0]]
set replaced 0
set tie_net NULL
foreach name [lsort $flops] {
    set inst [$block findInst $name]
    set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    if {$replaced % $scan_tie_fanout == 0} {
        set tie_name scan_tie_[expr {$replaced / $scan_tie_fanout}]
        set tie_net [odb::dbNet_create $block $tie_name]
        set tie [odb::dbInst_create $block $tie_master ${tie_name}_cell]
        [$tie findITerm [lindex $tie_low 1]] connect $tie_net
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $tie_net
    incr replaced
}
set left 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && ![regexp {^sg13g2_(sdf|slgcp|dll|dlh)} [[$inst getMaster] getName]]} {
        puts "not replaced: [$inst getName] ([[$inst getMaster] getName])"
        incr left
    }
}
if {$left} {
    stop "$left flops have no scan twin"
}
puts "scan flops: $replaced, tie cells: [expr {($replaced + $scan_tie_fanout - 1) / $scan_tie_fanout}]"

# TIE CELLS
# Synthesis leaves one tie cell a value. Its loads are shared out in name order, so that each tie
# cell drives at most the fanout limit and stays near registers of one bus. A new tie cell's name
# differs from its net's: with both named alike, OpenSTA took the SPEF's name for the instance and
# dropped the coupling capacitance at those nets (89,128 entries, 43 pF on run 18's extraction).
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
        continue
    }
    set output [$inst findITerm [expr {$master eq [lindex $tie_low 0] ? [lindex $tie_low 1] : [lindex $tie_high 1]}]]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
        }
    }
    set loads [lsort -index 0 $loads]
    for {set first $scan_tie_fanout} {$first < [llength $loads]} {incr first $scan_tie_fanout} {
        set name [$net getName]_$first
        set split_net [odb::dbNet_create $block $name]
        set split_tie [odb::dbInst_create $block [$inst getMaster] ${name}_cell]
        [$split_tie findITerm [[$output getMTerm] getName]] connect $split_net
        foreach load [lrange $loads $first [expr {$first + $scan_tie_fanout - 1}]] {
            set iterm [lindex $load 1]
            $iterm disconnect
            $iterm connect $split_net
        }
    }
}

write_db $out/scan.odb
write_verilog $out/netlist.v
