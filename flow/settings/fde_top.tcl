# SYNTHESIS

set design fde_top
set vt_list {RVT LVT}                  ;# the first one gives flops and clock buffers
set macro_masters {fakeram_256x64}
set abc_delay_ps 800
set slvt_max_pct 35
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# The reciprocal's flops are mapped ahead of generic synthesis, which would
# drop 17 of them (bit 15 of r0 is always 1, and others are merged or unread).
# The newton_pair and seed_pair rows after them then differ from the RTL's
# next states until the pipeline fills.
set keep_registers {u_engine.u_datapath.u_reciprocal.*}

# The lane is a hardened block. Synthesis reads the views written from the
# placed lane, which are estimates. The floorplan and every later stage up to
# fill read those of the routed lane (LANE_VIEW_SET routed), and the ECO those
# of the lane's final stage (final).
set lane_master fde_lane
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
set lane_view_set placed
if {[info exists ::env(LANE_VIEW_SET)]} {
  set lane_view_set $::env(LANE_VIEW_SET)
}
set lane_lef build/lane_views/$lane_view_set/fde_lane.lef
set lane_libs [dict create \
  slow build/lane_views/$lane_view_set/fde_lane_ss.lib \
  typical build/lane_views/$lane_view_set/fde_lane_tt.lib \
  fast build/lane_views/$lane_view_set/fde_lane_ff.lib]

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
set keepout_row_halo 0.54              ;# um, two rows clear of the keep-out's obstruction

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
# matched. Its rising and falling delays differ, and since the lane captures on
# both edges of fclk, that difference enters the bundle's skew twice: on run
# 16's lane 7 at SS, BUFx4_R gave a top-route share of 21.2 ps, BUFx4f_L 9.2 ps,
# with the routes unchanged (record 16). clk_core gets a strong LVT buffer as
# the first stage of its trunk. The first matching pattern gives a port its
# cell.
set port_buffer_cells {
  adc*     BUFx4f_ASAP7_75t_L
  clk_core BUFx12f_ASAP7_75t_L
  *        BUFx2_ASAP7_75t_R
}
set port_buffer_reach 5.0              ;# most a buffer may sit from its pin, in um

# POWER GRID

# M1 and M2 follow the rows in the band and the north strip. M5 straps run
# over the band every 5.376 um. They end lane_pin_access below the lane row,
# which leaves the router room to reach the lanes' south pins while the
# straps still meet the rail of the last row. They also keep
# adc_bundle_clearance from each lane's ADC bundle, which climbs straight
# from the die edge on M5, and one more pair stands on the keep-out's east
# edge for lane 4's ADC buffers. Each CE SRAM (16.72 um wide) gets three
# pairs of its own, which meet its M4 rails.
# M7 covers the whole die and becomes the top's power pins, where the chip
# grid feeds it. M6 crosses the band and the channels every 5.44 um. Each
# lane draws 82 mW, so it gets M6 straps of its own, twice as wide and twice
# as dense, that cross every one of its M5 power pins. Their offset, from the
# lane's origin, keeps strap edges off the ends of those pins, where a sliver
# of overlap gets no via. Vias from M6 to M7 keep 80 nm between cuts, because
# the default arrays break the V6 spacing rule.
set rail_width 0.018
set rail_pitch 0.54
set band_strap_layer M5
set band_strap_width 0.12
set band_strap_spacing 0.072
set band_strap_pitch 5.376
set band_strap_offset 1.5
set lane_pin_access 0.5                ;# the straps still meet the last row's rail
set adc_bundle_clearance 0.5
set keepout_strap_gap 0.2              ;# from the keep-out to that pair
set ce_store_strap_offset 2.0
set mesh_horizontal_layer M6
set mesh_horizontal_width 0.288
set mesh_horizontal_spacing 0.16
set mesh_horizontal_pitch 5.44
set mesh_horizontal_offset 0.5
set lane_mesh_width 0.544
set lane_mesh_spacing 0.16
set lane_mesh_pitch 2.72
set lane_mesh_offset 0.5
set mesh_vertical_layer M7
set mesh_vertical_width 0.544
set mesh_vertical_spacing 0.16
set mesh_vertical_pitch 5.44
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

# Both stages of the reset synchronizer stay off the chains. So do the lanes'
# pipeline registers, which are already stages of the lanes' own chains.
set scan_exclude {
  u_reset_control.u_reset_sync.*
  u_scan_pipe*
}
# The lane side of a pipeline register has about 95 ps more of the period
# than the west side, since a lane port needs 376 ps inside and a top pin
# keeps 470 ps outside. Lane 7's paths in run 11 took 1.2 ps per um at SS, so
# that is worth 80 um of wire. On the way in (lane_in), the registers are
# clocked up to 93 ps ahead of the top's mean arrival in run 13, which the
# west side loses and the lane side gains: lane 7's west side kept -26.1 ps
# and its lane side +192.7 ps at SS. The lead on that way is 200 um, which
# moves lane 7's registers 60 um west, worth about 70 ps. The way out
# (port_out) kept +30 ps west and +129 ps on the lane side in run 13, and its
# west side sets the scan outputs' hold, so it kept 80 um; in run 19 lane 7's
# scan_out[46] missed setup by 6.6 ps at SS with 80 um, so it takes 95 um,
# about 7.5 um nearer the pin and 9 ps at SS.
set scan_pipe_lead {lane_in 200.0 port_out 95.0} ;# um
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

# Long band nets left placement and global routing just within the 320 ps
# slew limit and ended up to 407 ps once routed, so their repair keeps a
# margin.
set slew_margin 25                     ;# percent
set repair_design_last 1               ;# again after the timing repairs at global routing

# Setup repair keeps the buffers that placement put on long wires.
set repair_setup_options {-skip_buffer_removal}

# CLOCK TREE

# The trunk is placed by the top's own script: a binary tree from the scan mux
# over the lane row, one level on each of clock_trunk_y (um, in the band) and
# a repeater every clock_segment_max um. Its last level drives a pair of lane
# pins directly. Beside each pair buffer a tap buffer on the same input roots
# the tree of the top's registers and CE stores nearest that pair, and a gate
# buffer feeds its clock gates. Delay buffers ahead of each tap and each gate
# bring every group of registers within half of clock_balance_target of the
# lanes' mean arrival.
set clock_root_instance u_clock_mux.u_mux
set clock_root_output Y
set clock_root_master AO22x2_ASAP7_75t_L
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_tap_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_y {38.0 40.0 42.0}
set clock_segment_max 200.0            ;# um, so that the quarter points need no repeater
set clock_route_layers M5-M7
set clock_estimate_layer M6
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 16              ;# leaves within the 60 ps slew limit at TT
set clock_cluster_diameter 30
set clock_leaf_span 50                 ;# um, half perimeter of a leaf with its buffer
set clock_delay_buffer BUFx2_ASAP7_75t_R
set clock_delay_step 35.0              ;# ps, above one buffer's delay, so that the first round falls short
set clock_balance_target 20.0          ;# ps, against 50 for R10, to leave room for routing
# Hold is repaired to 20 ps: 10 ps for flat timing and the SRAMs' typical-only
# views, and 10 ps for the global-route estimate, which in run 19 put the
# controller inputs' registers 32 ps after the reference register at FF where
# extraction gives 47 ps (the estimate makes the long trunk wires, which most
# registers sit behind, slower than extraction does). Two passes, since the
# first stopped early in run 19 (RSZ-0064 after 6 buffers), and a second from
# its result reached the margin with 78 more.
set hold_margin 20                     ;# ps
set hold_repair_passes 2
# Setup margins of the ECO's setup and hold repairs (ps), as at the lane. In
# run 46 the hold repair kept none, and its buffer on sym0_ready took setup
# at SS to -0.4 ps once routed.
set eco_setup_margin 8
set eco_hold_setup_margin 10

# ROUTING

set route_adjustment {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
# About 250 violations stayed from the sixth iteration to the ninth in the
# first routed top, so the router stops at ten and the rest is listed.
set drt_end_iteration 10
set eco_drt_end_iteration 10
set eco_violation_rounds 3
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# TIMING VIEWS

set view_pin_max_transition 320        ;# ps, the kit's limit, as at the lane
