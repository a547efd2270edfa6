source [file join [file dirname [file normalize [info script]]] views_lib.tcl]
set_thread_count [threads]

set database [setting VIEWS_DB]
set lef [setting VIEWS_LEF]
set netlist [setting VIEWS_PG_NETLIST]
read_db $database
set block [ord::get_db_block]

# LEF ABSTRACT
# Each layer that the block uses is bloated to one obstruction. OpenROAD bloats to the extent of the
# layer's shapes, which stops short of the die edge above the north ring, so each rectangle is widened
# to the whole die and no chip wire enters the outline. The supply ports come out as VDD and VSS pins on
# their TopMetal2 taps, which is where the chip connects, and stay as written.
write_abstract_lef -bloat_occupied_layers $lef.raw
set die [$block getDieArea]
set die_rect [format "RECT  %g %g %g %g ;" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set text [read_text $lef.raw]
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obstructions]} {
    stop "no obstructions in the abstract"
}
lassign $obstructions first last
set section [regsub -all {RECT\s+[-0-9.]+ [-0-9.]+ [-0-9.]+ [-0-9.]+ ;} [string range $text $first $last] $die_rect]
write_view $lef [string replace $text $first $last $section]
file delete $lef.raw

# NETLIST WITH SUPPLY PINS
# The same cells as the final netlist, which leaves out fill and antenna diodes.
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $antenna_cell] $netlist
puts "abstract: [llength [$block getBTerms]] pins, die [format %.2f [microns [$die dx]]] x [format %.2f [microns [$die dy]]] um"
