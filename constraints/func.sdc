# CLOCKS
create_clock -name core_clk -period 8.51 [get_ports core_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2553 [get_clocks core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PINS
# Functional mode selects core_clk and ring_clk at every clock mux and keeps the scan muxes on their data inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# INGRESS STREAM
set core_outside [at_mean_arrival core_clk]
set ingress_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser s_axis_tvalid}]
set_input_delay {*}$core_outside -max 3.8 $ingress_inputs
set_input_delay {*}$core_outside -min 0.0 $ingress_inputs
set_output_delay {*}$core_outside -max 4.3 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# EGRESS STREAM
set egress_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid}]
set_output_delay {*}$core_outside -max 4.3 $egress_outputs
set_output_delay {*}$core_outside -min 0.0 $egress_outputs
set_input_delay {*}$core_outside -max 3.8 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# SCAN PORTS
# Functional mode holds scan_en at 0, so scan_in reaches only scan data inputs that no flop selects, and
# scan_out carries chain ends that nothing outside reads in this mode. The ports get the core budgets,
# and shift mode times them. A chain can begin on ring node flops, a crossing into ring_clk, so the
# inputs keep a bound of one core period without hold.
set_input_delay {*}$core_outside -max 3.8 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 4.3 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
# The chains are stitched after placement, and until then the scan ports reach no register.
set scan_net [get_nets -quiet {scan_in[0]}]
set stitched [expr {[llength $scan_net] ? [llength [get_pins -quiet -of_objects $scan_net]] : 0}]
if {$stitched > 0} {
    set_max_delay 8.51 -ignore_clock_latency -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
    set_false_path -to [get_ports scan_out*]
}

# REGISTER RING
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# RESETS
# Both resets assert asynchronously and release through their reset synchronizers, so only the wire to the
# synchronizers is bounded, to one core clock period.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CORE AND RING CROSSING
# Requests and answers cross by a toggle handshake through two-flop synchronizers, and their data stay
# stable until the far side has seen the toggle. The bound of one core period lets the data settle before
# the receiving synchronizer passes the toggle, whichever side receives, and hold is meaningless between
# the unrelated clocks.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# MEMORY BIST COMPARE
# Each SRAM wrapper compares its macro's BIST read data in a mismatch flag on the macro's own clock. A BIST
# read's data stay on the macro outputs for two cycles: memory BIST never reads, writes or leaves BIST at
# the edge after a read, which an assertion in memory_bist holds in every bench run, and the flag takes
# the data at the second edge.
set_multicycle_path 2 -setup -from [get_cells *u_sram] -to [get_cells *bist_mismatch*]
# The hold check stays at the launch edge of the two-cycle path.
set_multicycle_path 1 -hold -from [get_cells *u_sram] -to [get_cells *bist_mismatch*]
