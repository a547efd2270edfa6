# CLOCK TREE
set cts_root_buffer sg13g2_buf_16
set clock_tree_buffer sg13g2_buf_16
# The kit's fanout limit of 8 binds the clock nets too.
set clock_tree_fanout 8
# A leaf buffer takes registers within this distance (um) of the first that it takes. At 80 um group 0
# needed 526 leaves for its 3,790 registers, over the 512 that three levels of eight reach, so every
# group took a fourth level; at 120 um it needs 499, and the groups' mean arrivals at the tree stage
# fell from 2.58 to 2.70 ns to 2.41 to 2.49 ns (runs 39 and 40).
set clock_leaf_diameter 120
# Each clock gate is cloned so that every clone clocks at most this many registers. An sg13g2_slgcp_1
# took 0.55 ns on eight (run 26, routed), but four or six made the GHASH group too wide for three levels
# of eight above its leaves, and the extra level cost every group more (runs 27 and 28).
set clock_gate_fanout 8
set clock_gate_buffer sg13g2_buf_8
# Groups whose registers end earlier on average than the latest group by more than the tolerance (ns)
# get up to the limit of buffers after their mux.
set group_balance_ns 0.08
set group_delay_limit 4
# The ECO's clock balance: leaves whose registers end after the insertion target (ns) move up a level,
# and leaves that end earlier than the latest less the window (ns) get buffers ahead of them, each worth
# about the delay given, up to the limit.
set eco_insertion_target_ns 2.9
set leaf_window_ns 0.45
set leaf_delay_buffer sg13g2_buf_4
set leaf_buffer_delay_ns 0.09
set eco_leaf_delay_limit 6
# A register whose clock driver stands further away than this (um) moves beside it after the tree.
set clock_sink_reach 150
# SRAM clock pins: the buffer beside each pin, the quantile of the registers' latencies that they aim
# at, the tolerance above it in ns, and the rounds in which their buffers may climb the tree.
set macro_clock_buffer sg13g2_buf_16
set macro_clock_quantile 0.02
set macro_clock_tolerance 0.05
set macro_clock_rounds 3
# Delay cells put ahead of a pin's buffer where the pin still arrives early, and the most for one pin.
set macro_delay_cell sg13g2_dlygate4sd1_1
set macro_delay_limit 3
set hold_margin_ns 0.05
# Hold repair may use the delay cells, which synthesis and placement leave out.
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set mux_cell sg13g2_mux2_2
# The ring tree is brought to group 1's latency below their muxes with these buffers, within the
# tolerance, and with at most the limit of them. A delay cell overshot by 0.63 ns (run 27), and four
# buffers left the ring 0.21 ns short of group 1 at the tree stage.
set ring_delay_cell sg13g2_buf_16
set ring_balance_ns 0.15
set ring_delay_limit 8
# Reset trees: loads per buffer, and the buffer of each level from the registers up.
set reset_fanout 8
set reset_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set gate_enable_buffers {sg13g2_buf_8 sg13g2_buf_16}
set max_wire_length 800
# Hold buffers may take this share of the instances.
set hold_buffer_percent 20

# ROUTING
# Crowding Metal2 slows detailed routing most, so it keeps the largest share of its tracks free. With
# 0.65 on Metal2 and 0.5 on Metal3 the global router still had overflow after 18 extra iterations.
set layer_adjustments {Metal2 0.45 Metal3 0.35 Metal4 0.1 Metal5 0.1}
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration 64
# ECO: the typical and fast corners join the slow one, and antenna repair gets this many rounds after
# the router.
set typical_corner typ_1p20V_25C
set fast_corner fast_1p32V_m40C
set fast_macro_corner fast_1p32V_m55C
set eco_antenna_rounds 3
# The mode of each ECO round: two functional rounds, hold in shift mode, and setup by sizing alone.
set eco_modes {func func shift setup}
# The flow's extraction read setup 0.5 ns better than sign-off's in run 16 (-0.38 against -0.90 ns), so
# the ECO repairs setup to this margin; nets over a limit get this buffer beside their driver.
set eco_setup_margin_ns 0.3
set limit_buffer sg13g2_buf_8

