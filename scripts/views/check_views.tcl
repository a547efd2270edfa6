set project_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $project_root/flow/settings.tcl
source $project_root/flow/lib.tcl

# OpenSTA reads one view, after the libraries and the netlist that it needs. Whatever it prints after
# the mark is the view's own.
set kind $::env(VIEWS_CHECK_KIND)
set file $::env(VIEWS_CHECK_FILE)
if {[catch {
    if {$kind eq "sdc"} {
        read_libraries
        read_verilog $::env(VIEWS_CHECK_NETLIST)
        link_design $design
    }
    puts "VIEW READ $file"
    if {$kind eq "sdc"} {
        read_sdc $file
        puts "VIEW CLOCKS [lsort [lmap clock [all_clocks] {get_name $clock}]]"
    } else {
        read_liberty $file
    }
} message]} {
    puts "VIEW ERROR $message"
    exit 1
}
puts "VIEW DONE"
