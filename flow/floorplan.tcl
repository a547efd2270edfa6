set flow_root [file dirname [info script]]
source $flow_root/settings.tcl
source $flow_root/lib.tcl
set out [flow_dir]/floorplan
file mkdir $out
set_thread_count [threads]

read_db [flow_dir]/scan/scan.odb
read_libraries
set block [ord::get_db_block]

# OUTLINE
# The die adds a margin for the power ring and keeps the core's aspect ratio.
set cell_area [std_cell_area]
set hard_area [macro_area]
set core_area [expr {($cell_area + $hard_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
set margin_y $die_margin_y
set margin_x [expr {round(($aspect_ratio * ($core_height + 2 * $margin_y) - $core_width) / 2 / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $hard_area $core_width $core_height $die_width $die_height]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# The per-SA counters leave the east column to lane 2 and face a band of their own, under the back of
# the per-SC counters.
set rk_hi(0) [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {g_lane\[0\]\.u_rk_hi\.}]
set rk_lo(0) [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {g_lane\[0\]\.u_rk_lo\.}]
set rk_hi(1) [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {g_lane\[1\]\.u_rk_hi\.}]
set rk_lo(1) [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {g_lane\[1\]\.u_rk_lo\.}]
set rk_hi(2) [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {g_lane\[2\]\.u_rk_hi\.}]
set rk_lo(2) [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {g_lane\[2\]\.u_rk_lo\.}]
set sc_table [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist {u_sc_table\.}]
set hash_keys [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist {u_hash_keys\.}]
set pn_state [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist {u_pn_state\.}]
set counters_sc [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist {u_counters_sc\.}]
set counters_sa [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist {u_counters_sa\.}]
set eb_hi [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist {u_eb_hi\.}]
set eb_lo [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist {u_eb_lo\.}]

proc width_of {inst} { return [microns [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [microns [[$inst getMaster] getHeight]] }

set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set column_width [width_of $rk_hi(0)]
set spare_width [expr {$core_width - 2 * $column_width}]
set west_strip [snap [expr {$west_strip_share * $spare_width}] $site_width]
set west_column [expr {$core_left + $west_strip}]
set east_column [snap [expr {$core_right - $column_width}] $site_width]
set gap $halo

# EAST COLUMN
set east_stack [expr {4 * [height_of $rk_hi(0)] + [height_of $hash_keys] + [height_of $eb_hi] + 2 * $gap}]
set free [expr {$core_height - $east_stack}]
set lane_band [expr {$lane_band_share * $free}]
set lookup_band [expr {$free - 2 * $lane_band}]
set y(rk_hi_top) [expr {$core_top - [height_of $rk_hi(0)]}]
set y(rk_lo_top) [expr {$y(rk_hi_top) - $lane_band - [height_of $rk_lo(0)]}]
set y(tables) [expr {$y(rk_lo_top) - $gap - [height_of $hash_keys]}]
set y(buffers) [expr {$y(tables) - $lookup_band - [height_of $eb_hi]}]
set y(rk_hi_bottom) [expr {$y(buffers) - $gap - [height_of $rk_hi(2)]}]
set y(rk_lo_bottom) $core_bottom

# WEST COLUMN
set y(pn) [expr {$y(buffers) - $gap - [height_of $pn_state]}]
set commit_free [expr {$y(pn) - $core_bottom - [height_of $counters_sc] - [height_of $counters_sa]}]
set y(counters_sc) [expr {$y(pn) - $commit_band_share * $commit_free - [height_of $counters_sc]}]
set y(counters_sa) $core_bottom

set east_buffer [snap [expr {$core_right - [width_of $eb_hi]}] $site_width]
set west_buffer [snap [expr {$west_column + $column_width - [width_of $eb_lo]}] $site_width]
set placements [list \
    $rk_hi(0) $west_column $y(rk_hi_top) R0 \
    $rk_lo(0) $west_column $y(rk_lo_top) MX \
    $rk_hi(1) $east_column $y(rk_hi_top) R0 \
    $rk_lo(1) $east_column $y(rk_lo_top) MX \
    $sc_table $west_column $y(tables) R0 \
    $hash_keys $east_column $y(tables) R0 \
    $eb_lo $west_buffer $y(buffers) MX \
    $eb_hi $east_buffer $y(buffers) MX \
    $pn_state $west_column $y(pn) R0 \
    $counters_sc $west_column $y(counters_sc) MX \
    $counters_sa $west_column $y(counters_sa) MX \
    $rk_hi(2) $east_column $y(rk_hi_bottom) R0 \
    $rk_lo(2) $east_column $y(rk_lo_bottom) MX]
foreach {inst x_position y_position orientation} $placements {
    set y_position [expr {ceil($y_position / 0.01 - 1e-6) * 0.01}]
    place_macro -macro_name [$inst getName] -location [list $x_position $y_position] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
}
puts [format "west strip %.1f um, channel %.1f um, lane bands %.1f um, lookup band %.1f um" \
    $west_strip [expr {$east_column - $west_column - $column_width}] $lane_band $lookup_band]

# KEEP-OUTS
# The halo around every macro is cut out of the rows for legalization and blocked for global placement,
# which would otherwise pull cells right up to the macro pins.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set core [$block getCoreArea]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - [dbu $halo])}] [expr {max([$core yMin], [$box yMin] - [dbu $halo])}] \
        [expr {min([$core xMax], [$box xMax] + [dbu $halo])}] [expr {min([$core yMax], [$box yMax] + [dbu $halo])}]
}
check_macros

# PINS
set band_low [expr {$y(buffers) + [height_of $eb_hi]}]
set band_high $y(tables)
set ingress {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser s_axis_tvalid s_axis_tready}
set egress {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid m_axis_tready}
set south {ring_* scan_* test_mode core_rst_n}
set_io_pin_constraint -pin_names [get_ports $ingress] -region left:[format %.2f-%.2f $band_low $band_high]
set_io_pin_constraint -pin_names [get_ports $egress] -region right:[format %.2f-%.2f $band_low $band_high]
set_io_pin_constraint -pin_names [get_ports $south] \
    -region bottom:[format %.2f-%.2f [expr {$core_left + 30}] [expr {$west_column - $halo}]]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [expr {$core_left + 10}] 0] \
    -pin_size {0.3 1.0} -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing_min \
    -corner_avoidance 10

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width -spacing $tm1_strap_spacing \
    -pitch $tm1_strap_pitch -offset [expr {$tm1_strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_strap_width -spacing $tm2_strap_spacing \
    -pitch $tm2_strap_pitch -offset [expr {$tm2_strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# The macro grid stops a row short of the cut rows. With the same halo as the rows, the via stacks of the
# last row's outer rail reached into the macro grid and were dropped, which left that rail fed only from
# the far side of the macro, 850 um away.
define_pdn_grid -name sram_grid -macro -cells $macro_masters -voltage_domains CORE \
    -halo [expr {$halo - $row_height}] -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -spacing $sram_strap_spacing \
    -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
pdngen

# SUPPLY TAPS
# Each tap is a pin on the ring where the chip's TopMetal2 lands.
set tap_layer [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
set half [dbu [expr {$ring_width / 2}]]
foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach side {north south} {
        set segment [ring_segment $net $side]
        foreach fraction {0.25 0.75} {
            set x [expr {round([$die xMin] + $fraction * [$die dx])}]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $tap_layer [expr {$x - $half}] [$segment yMin] [expr {$x + $half}] [$segment yMax]
            $pin setPlacementStatus FIRM
            puts [format "tap %s %s at (%.2f, %.2f) on TopMetal2" $name $side [microns $x] \
                [microns [expr {([$segment yMin] + [$segment yMax]) / 2}]]]
        }
    }
}
check_supplies

write_db $out/floorplan.odb
