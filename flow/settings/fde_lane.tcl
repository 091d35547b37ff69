# SYNTHESIS

set design fde_lane
set vt_list {RVT LVT}                  ;# the first one gives flops and clock buffers
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64}
set abc_delay_ps 800                   ;# 941 ps less room for wires and clock skew
set slvt_max_pct 35

# DFFHQx4 and DFFLQx4 have no scan twin, so flops must map to the QN types.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# FLOORPLAN

set die {0 0 64 188}
set core_margin 2.16                   ;# 8 rows, and a whole number of M4 tracks
set min_route_layer M2
set max_route_layer M5

# Each macro is found by master and instance pattern and stands flush with a
# long core edge, pins towards the logic. y is its lower edge above the core's,
# moved onto the M4 track grid (up from the south, down from the north) so
# that its pins lie on tracks.
# West column from the south: FFT stages 1 to 3 abutted (33.6 + 28 + 16.8 um).
# West column from the north: IFFT stages 9 to 7, the same heights.
# East edge: the two weight banks (2 x 42 um) centred on the core's mid-height.
set macro_placement {
  {role fft    master fakeregfile_128x64 pattern *u_fft*stage1*  edge west orient MY y 0.0}
  {role fft    master fakeregfile_64x64  pattern *u_fft*stage2*  edge west orient MY y 33.6}
  {role fft    master fakeregfile_32x46  pattern *u_fft*stage3*  edge west orient MY y 61.6}
  {role ifft   master fakeregfile_32x46  pattern *u_ifft*stage7* edge west orient MY y top-78.4}
  {role ifft   master fakeregfile_64x64  pattern *u_ifft*stage8* edge west orient MY y top-61.6}
  {role ifft   master fakeregfile_128x64 pattern *u_ifft*stage9* edge west orient MY y top-33.6}
  {role weight master fakeram_256x64     pattern *u_weight*bank0* edge east orient R0 y mid-42.0}
  {role weight master fakeram_256x64     pattern *u_weight*bank1* edge east orient R0 y mid}
}

# Pins: every port on the south edge, except the symbol stream on the north.
# The ADC bus and its clock stand together in bit order at the middle of the
# south edge, where the top level brings the matched bundle in.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_regions {
  {pins sym_*            edge north from 12 to 62}
  {pins *                edge south from 12 to 62}
}
set pin_groups {
  {pins {fclk adc_data[15] adc_data[14] adc_data[13] adc_data[12] adc_data[11] adc_data[10] adc_data[9] adc_data[8]
         adc_data[7] adc_data[6] adc_data[5] adc_data[4] adc_data[3] adc_data[2] adc_data[1] adc_data[0]}
   edge south from 30 to 38}
}

# TAPS

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25                    ;# every cell within 12.5 um of a tap on both wells
set tap_halo 2.0                       ;# rows stop this far from a macro, which keeps its pins clear

# POWER GRID

# M1 and M2 follow the rails of the rows (0.27 um rows, so 0.54 um per net).
# M5 straps become the lane's power pins. The pitch comes from the narrowest
# macro (6.08 um): both nets must cross the M4 rails of every macro, so the
# pitch plus one pair (0.12 + 0.072 + 0.12 = 0.312 um) stays below 6.08 um.
# 5.376 um is 112 M5 tracks. The rail drop between straps is then about
# 0.1 mV at 1 uA per um of row, far below the lane's 6.3 mV.
set rail_width 0.018
set rail_pitch 0.54
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.376
set strap_offset 1.5

# SCAN

set scan_enable_port scan_en
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
set scan_chain_max 1500

# Flops that stay off the chains: every reset synchronizer flop and the first
# stage of every other synchronizer.
set scan_exclude {
  *u_chip_reset.*
  *u_lane_reset.*
  *_sync.stage1*
}
set lockup_latch_rising DLLx1_ASAP7_75t_R
set lockup_latch_falling DHLx1_ASAP7_75t_R
set scan_band_height 10.0              ;# rows of the serpentine stitch order, in um
set scan_enable_buffer BUFx4f_ASAP7_75t_R ;# leaves
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_R ;# every level above the leaves
set scan_enable_fanout 24              ;# flops on each leaf buffer
set scan_enable_branch 6               ;# buffers on each buffer above the leaves

# PLACEMENT

set place_density 0.62
set buffer_cell BUFx2_ASAP7_75t_R
