source [file join [file dirname [info script]] scan_clocks.sdc]

# TEST PINS
# Shift mode selects the scan clocks, moves every scan flop to its scan input and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] scan_ports.sdc]
