# SYNTHESIS

set design fde_lane
set vt_list {RVT LVT SLVT}             ;# the first one gives flops and clock buffers
set synth_vt_list {RVT LVT}

# SLVT is kept for the setup repair after placement, which takes it only on
# failing paths. The specification allows it on up to 35% of the cells.
set repair_vt_list {SLVT}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64}
set abc_delay_ps 800                   ;# 941 ps less room for wires and clock skew
set slvt_max_pct 35

# DFFHQx4 and DFFLQx4 have no scan twin, so flops must map to the QN types.
# Flops and latches stay RVT through every repair.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL DLL*_ASAP7_75t_L DLL*_ASAP7_75t_SL DHL*_ASAP7_75t_L DHL*_ASAP7_75t_SL
}

# FLOORPLAN

# 1,478 sites by 875 rows. The core is 75.49 x 231.93 um (17,509 um2), so
# the 9,104 um2 of cells and macros of the frozen RTL start at 52%. Eight
# lanes with 12 um channels and 5 um side margins make the die 732.3 um wide,
# and the lane with the 48 um band and 2 um above and below it makes it
# 288.25 um high, about 5:2.
set die {0 0 79.812 236.25}
set core_margin 2.16                   ;# 8 rows, and a whole number of M4 tracks
set min_route_layer M2
set max_route_layer M5

# Each macro is found by master and instance pattern and stands flush with a
# long core edge, pins towards the logic. y is its lower edge above the core's,
# moved onto the M4 track grid (up from the south, down from the north) so
# that its pins lie on tracks. Stacked macros stand 0.192 um apart, because
# the lowest signal pins of fakeram_256x64 and fakeregfile_128x64 lie 0.048 um
# above their lower edge, and M4 needs 0.072 um from the obstruction of an
# abutted macro (a spacing violation at the weight banks' joint).
# West column from the south: FFT stages 1 to 3 (33.6, 28 and 16.8 um).
# West column from the north: IFFT stages 9 to 7, the same heights.
# East edge: the two weight banks (2 x 42 um) about the core's mid-height.
set macro_placement {
  {role fft    master fakeregfile_128x64 pattern *u_fft*stage1*  edge west orient MY y 0.0}
  {role fft    master fakeregfile_64x64  pattern *u_fft*stage2*  edge west orient MY y 33.792}
  {role fft    master fakeregfile_32x46  pattern *u_fft*stage3*  edge west orient MY y 61.984}
  {role ifft   master fakeregfile_32x46  pattern *u_ifft*stage7* edge west orient MY y top-78.784}
  {role ifft   master fakeregfile_64x64  pattern *u_ifft*stage8* edge west orient MY y top-61.792}
  {role ifft   master fakeregfile_128x64 pattern *u_ifft*stage9* edge west orient MY y top-33.6}
  {role weight master fakeram_256x64     pattern *u_weight*bank0* edge east orient R0 y mid-42.096}
  {role weight master fakeram_256x64     pattern *u_weight*bank1* edge east orient R0 y mid+0.096}
}

# Pins: every port on the south edge, except the symbol stream on the north.
# Both regions keep clear of the west macro column (x below 10.5 um).
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_regions {
  {pins sym_*            edge north from 20 to 60}
  {pins *                edge south from 12 to 74}
}

# The ADC bus and its clock stand in bit order at the pitch of the top's ADC
# pins (0.432 um, 9 M5 tracks), so that the top's pins and buffers sit right
# under them. The row starts at x = 36 um because lane 4 stands over the
# PLL keep-out, which ends 34 um into that lane, and every lane's bundle
# then comes straight up from the die edge.
set pin_rows {
  {pins {fclk adc_data[15] adc_data[14] adc_data[13] adc_data[12] adc_data[11] adc_data[10] adc_data[9] adc_data[8]
         adc_data[7] adc_data[6] adc_data[5] adc_data[4] adc_data[3] adc_data[2] adc_data[1] adc_data[0]}
   edge south first 36.0 pitch 0.432}
}

# TAPS

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25                    ;# every cell within 12.5 um of a tap on both wells
set tap_halo 2.0                       ;# rows stop this far from a macro, which keeps its pins clear

# POWER GRID

# M1 and M2 follow the rails of the rows (0.27 um rows, so 0.54 um per net).
# The M5 straps become the lane's power pins, where the top's M6 feeds them.
# The top's analysis draws the lane's whole current (118 mA a net) where the
# pins cross its mid-height, so the straps are wide and dense: a 0.216 um pair
# every 2.688 um (56 M5 tracks), 26 pairs in all. The first pair stands just
# east of the west macro column, and another just inside the rows' east end
# beside the weight banks.
# Five narrow pairs 1.344 um apart cover the west column, so that every M4
# rail of the 6.08 um SRAMs meets five straps of each net.
# The straps cover 16.5% of M5 and, with their spacing, block about 28% of
# its tracks. The routed lane used 8.6% of the M5 routing resources.
set rail_width 0.018
set rail_pitch 0.54
set strap_layer M5
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 2.688
set strap_offset 7.82                  ;# centre of the first strap, from the core's west edge
set column_strap_width 0.12
set column_strap_spacing 0.072
set column_strap_pitch 1.344
set column_strap_offset 0.288
set column_straps 5

# SCAN

set scan_enable_port scan_en
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
set scan_chain_max 1500

# Chains by clock domain, found by the driver of the flops' clock nets. The
# scan flops time their scan input whatever scan_en is, so a chain that
# crossed from clk_core to fclk would be a cross-clock path in functional
# mode. The fclk flops behind the branch mux (capture, FIFO write side and
# counters, about 390) take chain 0, and the clk_core flops chains 1 to 5.
# The flops on the ungated clk_core (lane control and status, about 125)
# lead chain 1, and a lockup latch follows them where the chain passes to
# the gated branch.
set scan_domains {
  {name fclk source *u_fclk_mux* chains {0}}
  {name core source *            chains {1 2 3 4 5}}
}

# Flops that stay off the chains: every reset synchronizer flop, the first
# stage of every other synchronizer, and the fclk flops that clk_core reads,
# which the fclk resets clear asynchronously (the kit has no scan flop with a
# reset).
set scan_exclude {
  *u_chip_reset.*
  *u_lane_reset.*
  *_sync.stage1*
  *u_capture.restart_ack*
  *u_capture.count_running*
  *u_capture.start_toggle_seen*
  *u_fifo.write_gray*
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
set matched_clock_inputs {fclk}        ;# get the data inputs' buffer too

# CLOCK TREE

# SLVT buffers on M4 and M5 keep the insertion near the lane's 290 ps. Each
# macro gets a leaf of its own (its two clock pins), because four SRAM clock
# pins on one leaf gave 315 ps of slew.
set clock_route_layers M4-M5
set clock_estimate_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 30
set clock_cluster_diameter 50
set clock_macro_cluster_size 2
set clock_macro_cluster_diameter 30

# The lane's root gate: SLVT and a size up cut ICGx2_R's 52 ps at SS on its load to
# about 30 ps.
set clock_gate_masters {u_control.u_root_gate.u_icg ICGx3_ASAP7_75t_SL}

# Input port registers hang on leaves of their own, port_clock_levels buffer
# stages above their leaves in the built tree, about 25 ps ahead of the
# lane's mean at SS. The band's least input delay then needs a few hold
# buffers at FF instead of eight, which had taken 260 ps and more at SS.
# Choosing the level by arrival measured on the estimated wires (run 17)
# clocked them 100 ps early once routed (record 16).
set port_clock_levels 2
set port_clock_fanout 16
set port_clock_buffer BUFx8_ASAP7_75t_SL

# In run 15 the gated port registers (167 band inputs) hung on a leaf two
# levels up, a tree buffer 45 um up the lane whose net reaches them over
# 2.3 kOhm of wire: 72.7 ps at FF once extracted, so they were clocked 40 ps
# after the lane's mean, where the global-route estimate had 9 ps. The root
# gate now stands at the clk_core pin, and those registers take a chain of
# their own on its output, along the south edge: seven BUFx12f_SL, then their
# BUFx8_SL leaves. From the pin (11 ps at FF), the gate (about 17 ps), seven
# stages of about 9.5 ps, the spread to the leaves (5 ps) and a leaf (13 ps),
# they are clocked about 115 ps after the pin at FF, against the lane's mean
# of 144 ps in run 15: about 30 ps ahead, and about 40 ps ahead at SS, where
# the chain's cells slow more than the tree's wires. The ungated port
# registers (lane control, 30 of them) hang on the ungated branch's delay
# chain, which the tree builder puts at the south edge. Two levels up, as in
# run 15, they were clocked 35 ps after the mean at SS and missed hold at FF
# by up to 15.8 ps. Six levels up (run 20) still left chip_rst_n_reg 4.7 ps
# ahead of the reference register at FF and 10.7 ps short of hold, since the
# tree builder lengthened that chain to 16 buffers; eight levels take two more
# buffers of about 10 ps at FF.
set root_gate_at_pin {u_control.u_root_gate.u_icg clk_core}
# The chains' lengths come from the routed lanes of runs 58 and 60, where
# each gated stage added 18.8 ps at SS and 11.3 ps at FF and each ungated
# stage 14.6 and 9.2 ps. With seven and ten stages (run 58) the gated leaves
# stood 40.9 to 55.7 ps ahead of the mean at SS and the ungated ones 52.4 to
# 55.3; with six and nine (run 60) 48.7 to 55.1 and 60.3 to 62.1, against the
# 47.05 ps window. Eight and eleven put them about 11 to 41 ps ahead by those
# figures, so that the ECO's clock pass delays no leaf. The global-route
# estimate reads them 25 to 40 ps further ahead than extraction, since it
# takes the gated tree's long wires about 35 to 44 ps later at SS.
set port_clock_chain {BUFx12f_ASAP7_75t_SL 8 1.0} ;# master, stages, pitch in um
set port_clock_levels_ungated 8
# Eight levels up put them 65 ps ahead of the lane's mean at SS in run 25
# (start_count and sample_count, 48 of the 77 registers outside the port skew
# window), since that branch's delay chain extracted 50 ps later than the
# gated tree. The south-half ones now take a chain like the gated ones. With
# eight BUFx12f it clocked them at 182 ps at SS in run 26, against 214 ps on
# the gated chain and a window from 205.5 ps, since it starts at the gate's
# input and the gate is slower than a buffer. Two more stages of about 14 ps
# at SS put them with the gated ones.
set port_clock_chain_ungated {BUFx12f_ASAP7_75t_SL 11 1.0}
# Nets that leave global routing just within the 320 ps slew limit ended up to
# 383 ps once routed (record 15), so the repair there keeps a margin.
set slew_margin 20                     ;# percent
# The global-route estimate puts the gated tree, with its long wires, later
# than extraction does (the gate's 113 um wire to the tree's root buffer read
# 49 ps at FF on the estimate and 36 ps extracted in run 20), so it sees the
# port registers on the chain well ahead of the registers they feed, and
# most hold buffers go onto those paths, in the south-east corner behind the
# control and weight ports (230 to 243 of them in runs 24 and 25). Hold
# repaired to 20 ps in two passes (405 buffers in run 24, against 279 at
# 10 ps in one pass in run 25) made that corner's rows overflow in global
# routing (runs 23 and 24), and a setup margin of 30 ps chased port nets that
# the estimate reads at 18 to 21 fF. Hold is repaired to 10 ps in one pass,
# for flat timing and the SRAMs' typical-only views, and what extraction
# leaves goes to the ECO stage.
set hold_margin 10                     ;# ps
# The ECO stage's port register window: clock, late and early threshold (ps)
# at SS on the routed wires. Sign-off allows 5% of the 941 ps period, 47.05 ps.
# A leaf that clocks a port register later than 32 ps after the mean moves one
# level up the tree. The stat output registers on the ungated branch extracted
# at 49.4 ps in run 33, and the 15 ps cover the change to the rerouted wires.
# A leaf whose port registers come more than 46 ps ahead of the mean gets one
# more buffer. The ungated port chain's registers stood 46.8 ps ahead in run 36
# and 48.2 ps on run 37's routed lane. They are clocked ahead on purpose, for
# their hold at FF, and their branches are cells and short wires that the
# reroute leaves alone, so the margin is small.
set eco_port_clock {clk_core 32 46}
# Setup margin of the ECO's setup repair (ps). The route took 3.4 ps from
# the repaired path of run 45's lane; the margin is that twice, and more.
set eco_setup_margin 8
# Setup margin kept by the ECO's hold repair (ps)
set eco_hold_setup_margin 10
# The ECO takes out, on the extracted wires, the hold buffers whose paths end
# on register D pins with more than this hold slack (ps): a BUFx2 and its
# wire give up to about 35 ps at FF, so the path keeps more than twice the
# hold margin. It needs eco_full_route (see the stage).
set eco_hold_release 60
# Margin of the ECO's slew and load repair, for the full reroute after it:
# run 65's lane ended with 4 pins 4% over the slew limit. Run 65 also lost
# 21.4 ps of hold at FF from the repair to the extracted reroute, but a hold
# margin of 30 ps for the whole lane (run 67) took 5,474 hold buffers for
# 5,825 endpoints and left 1,654 overflowing edges in the full global route,
# so the lane's ECO keeps the hold margin of the earlier stages.
set eco_slew_margin 20                 ;# percent
set hold_repair_passes 1

# ROUTING

set route_adjustment {M2 0.4 M3 0.3 M4 0.2 M5 0.2}
# The detailed route stops at its 20th iteration. Run 62's came down to 3
# violations by its 16th iteration, at 48 minutes, and kept 2 or 3 to its
# 52nd, with 16 minutes for each of its 43rd and 46th iterations; run 54's ECO
# route kept 3 from its 28th iteration on. The nets of the violations left,
# with every net whose guide comes within 0.5 um of one (79 nets for the one
# violation of run 60's ECO clock pass), are then routed again
# for 10 iterations. Routing the violations' own nets again took run 55's 3
# violations against the supplies to 6 and 9, so the neighbours' nets are
# routed again with them.
set drt_end_iteration 20
set drt_violation_rounds 1
set drt_round_end_iteration 10
set drt_violation_halo 0.5
# The ECO's clock pass routes its changed nets for 10 iterations, since the
# full route of its repair pass works on every violation in the block after
# it; run 60's clock pass took 37 minutes over 30 iterations for 17 nets.
# The full route of the repair pass has its own bound and no further round
# (see the stage).
set eco_drt_end_iteration 10
set eco_violation_rounds 2
# The ECO's repair pass routes every signal net again from its guide (see
# the stage), since its incremental route of a few hundred nets did not
# converge on runs 58 and 60.
set eco_full_route 1
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# TIMING VIEWS

set view_pin_max_transition 320        ;# ps, the kit's limit, which the top is held to
# Slowest edge (ps) at the lane's clock pins in the top, by corner, from the
# extracted top of run 57. The views' hold arcs are timed with it.
set view_clock_slew {
  clk_core {slow 73 typical 69 fast 69}
  fclk     {slow 29 typical 23 fast 20}
}
