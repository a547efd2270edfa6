source [file join [file dirname [file normalize [info script]]] views_lib.tcl]
set_thread_count [threads]

set view_corner [setting CORNER]
set library [setting VIEWS_LIB]
read_db [setting VIEWS_DB]
read_corner_libraries $view_corner
read_spef [setting VIEWS_SPEF]
read_sdc [setting VIEWS_MODEL_SDC]

# TIMING MODEL
# Each corner is written in a session of its own, because with several corners loaded the fast model
# takes the slow clock-to-output.
write_timing_model -library_name ${design}_$view_corner -cell_name $design $library.raw

# write_timing_model sums the placed cells' area, fill included, and leaves the attribute without its
# semicolon. The view takes the die area.
set die [[ord::get_db_block] getDieArea]
set area [format %.3f [expr {[microns [$die dx]] * [microns [$die dy]]}]]
set text [read_text $library.raw]
if {![regsub -line {^(\s*area\s*:)\s*[0-9.]+\s*;?\s*$} $text "\\1 $area;" text]} {
    stop "no area in the timing model"
}

# SUPPLY PINS
# write_timing_model writes the supply ports as signal inputs. They become pg_pins on the voltage map,
# as in the kit's SRAM views, so that no chip net is tied to them as a signal.
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> volts]} {
    stop "no nominal voltage in the timing model"
}
set voltage_map {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pin_pattern [format {\n(\s*)pin\("%s"\) \{\n[^\}]*\}} $name]
    if {![regsub $pin_pattern $text "\n\\1pg_pin(\"$name\") {\n\\1  pg_type : $pg_type;\n\\1  voltage_name : \"$name\";\n\\1}" text]} {
        stop "no pin $name in the timing model"
    }
    append voltage_map [format "  voltage_map (%s, %s);\n" $name [expr {$type eq "POWER" ? $volts : "0.0"}]]
}
if {![regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n$voltage_map" text]} {
    stop "no nominal voltage in the timing model"
}
write_view $library $text "/*"
file delete $library.raw
puts "model: $library, area $area um2"
