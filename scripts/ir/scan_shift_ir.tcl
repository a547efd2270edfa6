set project_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $project_root/flow/settings.tcl
source $project_root/flow/lib.tcl

proc fail {message} {
    puts "SCAN IR: $message"
    puts "SCAN IR FAIL"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set database [setting IR_DB]
set activity [setting IR_SAIF]
set scope [setting IR_SCOPE]
set corner [setting IR_CORNER]
set power_scale [setting IR_POWER_SCALE]
set limit_pct [setting IR_LIMIT_PCT]
set min_annotated_pct [setting IR_MIN_ANNOTATED_PCT]
set out [setting IR_OUT]
file mkdir $out
set_thread_count [threads]
set summary {}

proc figure {line} {
    lappend ::summary $line
    puts $line
}

foreach file [list $database $activity] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}

# LIBRARIES
# The macros' fast corner is characterized at -55 C and the cells' at -40 C, so the macro views are
# found by process and voltage alone.
if {![regexp {^([a-z]+)_(\d+)p(\d+)V_} $corner -> process volts decimals]} {
    fail "cannot read a supply voltage from the corner name $corner"
}
set supply [expr {double("$volts.$decimals")}]
set cell_lib $platform_dir/lib/sg13g2_stdcell_$corner.lib
if {![file exists $cell_lib]} {
    fail "no cell library for $corner"
}
read_db $database
read_liberty $cell_lib
foreach master $macro_masters {
    set views [glob -nocomplain $sram_dir/lib/${master}_${process}_${volts}p${decimals}V_*.lib]
    if {[llength $views] != 1} {
        fail "[llength $views] Liberty views of $master at $process ${volts}p${decimals}V"
    }
    read_liberty [lindex $views 0]
}

# PARASITICS
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set ::clock_tree_built $routed
read_constraints shift
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/extracted.spef
    read_spef $out/extracted.spef
    figure "parasitics: extracted from the routing"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    figure "parasitics: estimated from the placement, clocks ideal"
}

# ACTIVITY
utl::teeStringBegin
read_saif -scope $scope $activity
report_activity_annotation
set log [utl::teeStringEnd]
if {![regexp -line {^saif\s+(\d+)$} $log -> annotated]} {
    set annotated 0
}
if {![regexp -line {^unannotated\s+(\d+)$} $log -> unannotated]} {
    fail "no count of unannotated pins in the annotation report"
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
figure [format "activity: %d of %d pins from %s (%.1f%%)" $annotated [expr {$annotated + $unannotated}] \
    [file tail $activity] $annotated_pct]
if {$annotated_pct < $min_annotated_pct} {
    fail [format "activity covers %.1f%% of the pins, below %.0f%%" $annotated_pct $min_annotated_pct]
}

# Random fill toggles a scan flop on half of the shift cycles. A figure far below that means that the
# chains did not shift in the simulation.
set period [get_property [get_clocks scan_clk0] period]
set flops 0
set toggles 0.0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "direction == output"] {
    incr flops
    set toggles [expr {$toggles + [lindex [get_property $pin activity] 0] * $period * 1e-9}]
}
if {$flops == 0} {
    fail "no scan flop outputs found"
}
set toggle_rate [expr {$toggles / $flops}]
figure [format "activity: scan flop outputs toggle on %.2f of the shift cycles (%d outputs)" $toggle_rate $flops]
if {$toggle_rate < 0.4} {
    fail "scan flops toggle too rarely for random fill"
}

# POWER
sta::redirect_string_begin
report_power
set power_report [sta::redirect_string_end]
set handle [open $out/power.txt w]
puts $handle $power_report
close $handle
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_report -> internal switching leakage total]
        || ![string is double -strict $total] || $total <= 0.0} {
    fail "no total power in the power report"
}
figure [format "power: %.2f mW at %s (internal %.2f, switching %.2f, leakage %.3f mW), %.2f mW at %.2f times" \
    [expr {$total * 1e3}] $corner [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
    [expr {$total * $power_scale * 1e3}] $power_scale]

# TAPS
# Each rail is fed at its TopMetal2 pins on the ring, two north and two south, at a quarter and three
# quarters of the die width.
set die [$block getDieArea]
set tap_layer [[ord::get_db_tech] findLayer TopMetal2]
set die_width [microns [$die dx]]
set die_middle [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
foreach {net_name voltage} [list VDD $supply VSS 0.0] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no net $net_name"
    }
    set taps {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $tap_layer} {
                    lappend taps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [microns [expr {min([$box getDX], [$box getDY])}]]]
                }
            }
        }
    }
    set places {}
    foreach tap $taps {
        lassign $tap x y
        set side [expr {$y > $die_middle ? "north" : "south"}]
        set fraction [expr {$x / $die_width}]
        if {abs($fraction - 0.25) > 0.01 && abs($fraction - 0.75) > 0.01} {
            fail [format "%s tap at (%.2f, %.2f) is not at a quarter or three quarters of the die width" $net_name $x $y]
        }
        lappend places "$side [expr {$fraction < 0.5 ? 1 : 3}]"
    }
    if {[lsort $places] ne {{north 1} {north 3} {south 1} {south 3}}} {
        fail "$net_name has [llength $taps] TopMetal2 taps ([join [lsort $places] {, }]), the plan has four"
    }
    set sources($net_name) $out/$net_name.sources.csv
    set handle [open $sources($net_name) w]
    foreach tap $taps {
        lassign $tap x y size
        puts $handle [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $voltage]
    }
    close $handle
    set_pdnsim_net_voltage -net $net_name -voltage $voltage
    set rail_voltage($net_name) $voltage
    figure [format "taps: %s fed at %s" $net_name [join [lmap tap $taps {format "(%.2f, %.2f)" {*}[lrange $tap 0 1]}] " "]]
}

# IR DROP
# The solver turns each instance's power into a current at the nominal supply and solves a linear
# resistive network, so the drop at 1.25 times the power is 1.25 times the drop at the workload's power.
# set_pdnsim_inst_power adds to the power from the timer in this build, rather than replacing it, so
# the scale is applied to the solved drop.
set failures 0
foreach net_name {VDD VSS} {
    utl::teeStringBegin
    set failed [catch {analyze_power_grid -net $net_name -vsrc $sources($net_name) \
        -voltage_file $out/$net_name.voltage.csv -error_file $out/$net_name.errors.txt} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        fail "analyze_power_grid on $net_name: $message"
    }
    if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V} $log -> solver_drop] || ![string is double -strict $solver_drop]} {
        fail "no worst IR drop for $net_name in the solver's report"
    }
    if {![regexp -line {^Total power\s*:\s*(\S+) W} $log -> solver_power] || abs($solver_power - $total) > 0.01 * $total} {
        fail "the solver's power on $net_name differs from the power report"
    }

    # The worst instance pin, from the voltage file, must agree with the solver's own figure.
    set handle [open $out/$net_name.voltage.csv]
    gets $handle
    set pins 0
    set worst_drop -1.0
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        if {![string is double -strict $volts]} {
            close $handle
            fail "unreadable line in $net_name.voltage.csv: $line"
        }
        set drop [expr {abs($volts - $rail_voltage($net_name))}]
        incr pins
        if {$drop > $worst_drop} {
            set worst_drop $drop
            set worst_place [format "%s/%s at (%.1f, %.1f)" $instance $terminal $x $y]
        }
    }
    close $handle
    if {$pins == 0} {
        fail "no instance pins in $net_name.voltage.csv"
    }
    set drop [expr {max($worst_drop, $solver_drop)}]
    set scaled_mv [expr {$drop * $power_scale * 1e3}]
    set pct [expr {100.0 * $drop * $power_scale / $supply}]
    set verdict [expr {$pct <= $limit_pct ? "within" : "over"}]
    if {$verdict eq "over"} {
        incr failures
    }
    figure [format "drop: %s %.2f mV at the workload, %.2f mV at %.2f times, %.2f%% of %.2f V, %s the limit of %.2f%%, worst at %s" \
        $net_name [expr {$drop * 1e3}] $scaled_mv $power_scale $pct $supply $verdict $limit_pct $worst_place]
}

set handle [open $out/scan_ir.txt w]
puts $handle [join $summary \n]
puts $handle [expr {$failures ? "SCAN IR FAIL" : "SCAN IR PASS"}]
close $handle
if {$failures} {
    puts "SCAN IR FAIL"
    exit 1
}
puts "SCAN IR PASS"
