# GROUP 0 PORTS
set group0_outside [at_mean_arrival scan_clk0]
set group0_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser s_axis_tvalid}]
set_input_delay {*}$group0_outside -max 16.0 $group0_inputs
set_input_delay {*}$group0_outside -min 0.0 $group0_inputs
set_output_delay {*}$group0_outside -max 16.0 [get_ports s_axis_tready]
set_output_delay {*}$group0_outside -min 0.0 [get_ports s_axis_tready]

# GROUP 1 PORTS
# The register ring is registered in the ring logic, which joins group 1 in test modes.
set group1_outside [at_mean_arrival scan_clk1]
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_input_delay {*}$group1_outside -max 16.0 $ring_inputs
set_input_delay {*}$group1_outside -min 0.0 $ring_inputs
set_output_delay {*}$group1_outside -max 16.0 $ring_outputs
set_output_delay {*}$group1_outside -min 0.0 $ring_outputs

# GROUP 3 PORTS
set group3_outside [at_mean_arrival scan_clk3]
set group3_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid}]
set_output_delay {*}$group3_outside -max 16.0 $group3_outputs
set_output_delay {*}$group3_outside -min 0.0 $group3_outputs
set_input_delay {*}$group3_outside -max 16.0 [get_ports m_axis_tready]
set_input_delay {*}$group3_outside -min 0.0 [get_ports m_axis_tready]

# SCAN PORTS
# The chains are cut in group order into 16 equal lengths, so with the group shares of 32.9%, 18.3%,
# 28.9% and 20.0% each scan input counts from the group of its chain's first flop and each scan output
# from the group of its last. The scan chain check holds the chain definition to these groups.
set group2_outside [at_mean_arrival scan_clk2]
foreach {group first last} {0 0 5 1 6 8 2 9 12 3 13 15} {
    set outside [set group${group}_outside]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay {*}$outside -max 16.0 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    }
}
foreach {group first last} {0 0 4 1 5 7 2 8 11 3 12 15} {
    set outside [set group${group}_outside]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_output_delay {*}$outside -max 16.0 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
}

# RESETS
# In test modes both resets reach their registers directly, past the synchronizers, from a tester that
# holds them steady through each shift and capture cycle. The bound keeps each reset tree within the
# port budget of 40% of the scan period, and hold against the staggered clocks means nothing for them.
set_max_delay 16.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
