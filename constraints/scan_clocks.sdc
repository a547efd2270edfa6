# SCAN CLOCKS
# The tester staggers the rising edges of the four groups by a quarter period so that no two groups switch
# together. core_clk and ring_clk drive nothing in the test modes and are not defined.
create_clock -name scan_clk0 -period 40.0 -waveform {0 20} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 40.0 -waveform {10 30} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 40.0 -waveform {20 40} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 40.0 -waveform {30 50} [get_ports scan_clk3]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
