yosys -import
set flow_root [file dirname [info script]]
source $flow_root/settings.tcl
source $flow_root/lib.tcl
set out [flow_dir]/synth
file mkdir $out [flow_dir]/reports

# LIBRARIES
read_liberty -lib $cell_lib
foreach master $macro_masters {
    read_liberty -lib [macro_view $master lib]
}

# RTL
foreach file $::env(RTL_FILES) {
    read_verilog -defer -sv $file
}
hierarchy -check -top $design
chformal -remove

# COARSE
synth -top $design -run :fine
synth -top $design -noabc -run fine:check

# REGISTER NAMES
yosys rename -wire t:\$_*DFF*
opt -purge

# MAPPING
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load [expr {$abc_load_ff / 1000.0}]"
close $handle
set template [open $flow_root/abc.script]
set script [string map [list "{D}" $clock_period_ps] [read $template]]
close $template
set handle [open $out/abc.script w]
puts -nonewline $handle $script
close $handle
abc -script $out/abc.script -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $clock_period_ps
opt_clean

# AREA BY UNIT
# Cells get public names before flattening, so that each keeps its unit's instance path.
tee -q -o [flow_dir]/reports/synth_units.txt stat -liberty $cell_lib -top $design
yosys rename -enumerate -pattern c%

# FLAT NETLIST
flatten
opt_clean -purge
splitnets
hilomap -singleton -locell {*}$tie_low -hicell {*}$tie_high
insbuf -buf {*}$port_buffer
opt_clean -purge
check -assert -mapped
tee -q -o [flow_dir]/reports/synth_cells.txt stat -liberty $cell_lib

# CELL COUNT
# Logic cells alone, without buffers, tie cells and macros.
tee -q -o [flow_dir]/reports/synth_logic_cells.txt stat -liberty $cell_lib t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d
write_verilog -noattr -noexpr -nohex -nodec $out/netlist.v
