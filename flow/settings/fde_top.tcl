# SYNTHESIS

set design fde_top
set vt_list {RVT LVT}                  ;# the first one gives flops and clock buffers
set macro_masters {fakeram_256x64}
set abc_delay_ps 800
set slvt_max_pct 35
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# The lane is a hardened block. Until it is routed, the top reads the views
# written from the placed lane, which are estimates.
set lane_master fde_lane
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
set lane_lef build/lane_views/fde_lane_placed.lef
set lane_libs [dict create \
  slow build/lane_views/fde_lane_placed_ss.lib \
  typical build/lane_views/fde_lane_placed_tt.lib \
  fast build/lane_views/fde_lane_placed_ff.lib]

# FLOORPLAN

# Lanes stand in one row above the south band, R0, with the die built around
# them from the lane's outline. Lane origins sit on the 48 nm grid of M5 (x)
# and M4 (y), so that the lanes' edge pins fall on the top's tracks. The lane
# pitch is rounded down to that grid, so channels stay at most 12 um.
set lane_grid 0.048
set lane_channel_max 12.0
set lane_side_margin 5.0               ;# west of lane 0 and east of lane 7
set band_height 48.0                   ;# south band, y 0 to 48 um
set lane_gap_south 2.0                 ;# lanes start at y = 50 um
set lane_gap_north 2.0                 ;# lanes end 2 um below the north edge
set core_margin 0.54                   ;# two rows, which keeps the grid off the edge pins
set min_route_layer M2
set max_route_layer M7

# PLL keep-out on the south edge, centred 20 um east of the die centre. No
# cell, tap, supply strap or signal wire may enter it on any layer.
set keepout_width 40.0
set keepout_height 30.0
set keepout_offset 20.0

# Each lane's CE SRAM stands under one end of its lane, flush with the core's
# south edge, with its pins (west edge of the master, M4) facing the slice
# logic and the lane's CE and weight ports: R0 at the east end, MY at the west
# end. The first end in this list that keeps clear of the keep-out is taken.
set ce_store_pattern u_ce_store*
set ce_store_master fakeram_256x64
set ce_store_ends {east R0 west MY}

# Rows stop this far from a lane or an SRAM. The SRAMs' pins need room in x.
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_halo_x 2.0
set tap_halo_y 0.54

# PINS

set pin_layer_vertical M5              ;# north and south edges
set pin_layer_horizontal M4            ;# west edge

# ADC pins sit under their lane's ADC ports in the lane's own order, one
# buffer pitch apart (8 sites, 9 M5 tracks), so each pin feeds its buffer in
# a straight line. Lane 4's start this far east of the keep-out.
set adc_pin_pitch 0.432
set adc_keepout_clearance 1.0

# Symbol stream pins sit over their lane's north ports in the same way.
set sym_pin_pitch 0.432

# clk_core sits on the south edge just west of the keep-out, at the centre of
# the lane row, where the clock root starts its trunk.
set clock_pin clk_core
set clock_keepout_clearance 2.0

# West edge, south to north from this height, 5 M4 tracks apart, so that all
# 178 pins stay within the band, where their buffers find rows.
set west_pin_start 2.0
set west_pin_pitch 0.24
set west_pins {
  cfg_valid cfg_ready cfg_last cfg_data*
  sts_valid sts_ready sts_last sts_data*
  rst_n test_mode scan_en scan_clk scan_in* scan_out*
}

# PORT BUFFERS

# One cell for all 17 pins of an ADC lane, fclk included, so the bundle stays
# matched. The first matching pattern gives a port its cell.
set port_buffer_cells {
  adc*     BUFx4_ASAP7_75t_R
  clk_core BUFx4_ASAP7_75t_R
  *        BUFx2_ASAP7_75t_R
}
set port_buffer_reach 5.0              ;# most a buffer may sit from its pin, in um

# POWER GRID

# M1 and M2 follow the rows in the band and the north strip. M5 straps run
# over the band at the lane's pitch. Each CE SRAM (16.72 um wide) gets three
# pairs of its own, which meet its M4 rails. M6 and M7 cover the whole die. M6
# crosses the lanes' M5 power pins, and M7 carries the feed from the chip
# grid above and becomes the top's power pins. Vias from M6 to M7 keep 80 nm
# between cuts, because the default arrays break the V6 spacing rule. The M6
# offset keeps strap edges off the ends of the lanes' M5 pins, where a sliver
# of overlap gets no via.
set rail_width 0.018
set rail_pitch 0.54
set band_strap_layer M5
set band_strap_width 0.12
set band_strap_spacing 0.072
set band_strap_pitch 5.376
set band_strap_offset 1.5
set ce_store_strap_offset 2.0
set mesh_horizontal_layer M6
set mesh_horizontal_width 0.288
set mesh_horizontal_spacing 0.16
set mesh_horizontal_pitch 5.44
set mesh_horizontal_offset 0.5
set mesh_vertical_layer M7
set mesh_vertical_width 0.544
set mesh_vertical_spacing 0.16
set mesh_vertical_pitch 10.88
set mesh_vertical_offset 2.0
set mesh_cut_pitch {0.08 0.08}

# SCAN

set scan_enable_port scan_en
set scan_in_ports {scan_in[48] scan_in[49] scan_in[50] scan_in[51]}
set scan_out_ports {scan_out[48] scan_out[49] scan_out[50] scan_out[51]}
set scan_chain_max 1500
set scan_domains {
  {name all source * chains {0 1 2 3}}
}
set scan_order_script top/scan_order.tcl   ;# chains leave from the west edge and return
set scan_port_reach 100.0              ;# most a chain's first or last flop may sit from its port, in um

# Both stages of the reset synchronizer stay off the chains.
set scan_exclude {
  u_reset_control.u_reset_sync.*
}
set lockup_latch_rising DLLx1_ASAP7_75t_R
set lockup_latch_falling DHLx1_ASAP7_75t_R
set scan_band_height 10.0
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_R
set scan_enable_fanout 24
set scan_enable_branch 6

# PLACEMENT

set place_density 0.55
set buffer_cell BUFx2_ASAP7_75t_R
