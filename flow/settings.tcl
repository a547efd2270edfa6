# PLATFORM
set design macsec_ingress
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set corner slow_1p08V_125C
set cell_lib $platform_dir/lib/sg13g2_stdcell_$corner.lib
set macro_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}
set site CoreSite
set row_height 3.78
set site_width 0.48

# SYNTHESIS
set clock_period_ps 8510
set abc_driver sg13g2_buf_2
set abc_load_ff 20
# Clock gates and tristates come only from wrappers, scan flops only from scan replacement.
set dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_antennanp sg13g2_dfrbp_2 sg13g2_dfrbpq_2
}
# Repair leaves out the weakest buffer from placement on. In run 21 the ECO's repair_design, judging by
# wire load, strung sg13g2_buf_1 fanout buffers on a GHASH multiplicand net (310 fF, 1.95 ns of slew,
# 4 ns along the worst path), and in run 25 a buffer of placement's repair drove 373 fF once routed
# (2.35 ns of slew, the worst path before the ECO at -1.95 ns).
set repair_dont_use {sg13g2_buf_1}
set tie_low {sg13g2_tielo L_LO}
set tie_high {sg13g2_tiehi L_HI}
set port_buffer {sg13g2_buf_1 A X}

# EXTRACTION
# The kit's OpenRCX rules are nominal only, and sign-off takes the slow and fast corners' capacitance as
# 1.12 and 0.88 times theirs; the flow's own extraction scales its SPEF alike for those corners.
set extraction_scale {slow 1.12 fast 0.88}

# SCAN
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable_port scan_en
set scan_tie_fanout 8
# SRAM pins on one tie cell, after the floorplan (place_global.tcl)
set macro_tie_fanout 2

# FLOORPLAN
set aspect_ratio 1.3
set utilization 0.52
set halo 20.0
set min_channel 40.0
# The west strip takes this share of the width beside the two macro columns, and the channel the rest.
set west_strip_share 0.45
# Each lane band takes this share of the free height in the east column, and the lookup band the rest.
set lane_band_share 0.32
# The commit band takes this share of the free height under the PN state, and the statistics band the rest.
set commit_band_share 0.55
# Die margin for the power ring north and south. The east and west margins keep the die at 1.3 to 1.
set die_margin_y 56.7

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_spacing_min 2.0

# POWER GRID
set rail_width 0.44
set ring_width 20.0
set ring_spacing 5.0
set ring_offset 4.0
set tm1_strap_width 10.0
set tm1_strap_spacing 5.0
set tm1_strap_pitch 100.0
set tm2_strap_width 10.0
set tm2_strap_spacing 5.0
set tm2_strap_pitch 100.0
set sram_strap_width 4.0
set sram_strap_spacing 2.0
set sram_strap_pitch 30.0
# TopMetal2 lines wider than this that run side by side for longer than tm2_wide_run stand tm2_wide_space apart.
set tm2_wide_width 5.0
set tm2_wide_run 50.0
set tm2_wide_space 5.0

# PLACEMENT
set place_density 0.62
set place_pad 1
# Timing-driven global placement took 20 minutes on the first netlist against 2 without it, and ended
# with a quarter of the negative slack.
set place_timing_driven 1
set repair_passes 20
# Repair before routing holds data slews to 1.0 ns, against the kit's 2.5 ns. In run 32, 2,398 pins
# ended over 1.0 ns at the slow corner, among them two of 1.43 and 1.32 ns on the worst path after the
# reset tree's, with 2.95 ns of cell delay between them.
set flow_max_transition_ns 1.0
# The ECO's limit repair in the extracted view takes the data nets over 1.5 ns. In run 36's routed
# database, before the ECO, the worst paths had nets of 1.9 to 3.3 ns (up to 2.9 ns of cell delay on
# one sg13g2_nand3_1) that the kit's 2.5 ns limit left to setup repair.
set eco_max_transition_ns 1.5
# Runs of linked rebuffer cells at least this long are taken out after each setup repair (lib.tcl).
set rebuffer_chain_min 4
set repair_iterations 500

# ROUTING LAYERS
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}
# The trunk from the clock pin to the group muxes runs north to south on TopMetal1 and east to west on
# Metal5. The global router takes one layer range for every net of the clock network, so the trunk
# nets get a pass of their own.
set trunk_layers {Metal5 TopMetal1}
set grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}
set track_pitch_x 0.48
set track_pitch_y 0.42

# TIMING
# Placed worst slack allowed at the slow corner, 5% of the core clock period.
set setup_target_ns -0.43
