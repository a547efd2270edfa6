source [file join [file dirname [info script]] scan_clocks.sdc]

# TEST PINS
# Capture mode selects the scan clocks and keeps every scan flop on its functional data input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] scan_ports.sdc]
