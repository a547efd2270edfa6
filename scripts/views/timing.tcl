source [file join [file dirname [file normalize [info script]]] views_lib.tcl]
set_thread_count [threads]

set mode [setting MODE]
set view_corner [setting CORNER]
set report [setting VIEWS_REPORT]
read_db [setting VIEWS_DB]
read_corner_libraries $view_corner
read_spef [setting VIEWS_SPEF]
set ::clock_tree_built 1
read_constraints $mode [file join [setting VIEWS_CONSTRAINTS] $mode.sdc]

# STANDALONE SDC
# The constraints as OpenSTA holds them once read, with every port budget counted from this layout's
# clock arrival, and nothing sourced.
if {[info exists ::env(VIEWS_SDC)]} {
    write_sdc -no_timestamp $::env(VIEWS_SDC).raw
    write_view $::env(VIEWS_SDC) [read_text $::env(VIEWS_SDC).raw]
    file delete $::env(VIEWS_SDC).raw
}

# REPORTS
file mkdir [file dirname $report]
utl::teeFileBegin $report
puts "$design, mode $mode, corner $view_corner, parasitics [file tail [setting VIEWS_SPEF]]"
report_tns -max
report_wns -max
report_tns -min
report_wns -min
report_worst_slack -max
report_worst_slack -min
puts "\nworst setup and recovery slack by path group"
report_check_types -max_delay -format slack_only
puts "\nworst hold and removal slack by path group"
report_check_types -min_delay -format slack_only
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
utl::teeFileEnd
