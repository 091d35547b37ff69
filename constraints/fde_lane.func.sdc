# CLOCKS

create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name fclk -period 2272 [get_ports fclk]
set_clock_uncertainty -setup 60 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays get 10% each way and their
# setup checks 10% more.
set typical_only_macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $typical_only_macros
set_timing_derate -late -cell_delay 1.10 $typical_only_macros
set_timing_derate -late -cell_check 1.10 $typical_only_macros

# MODE

# Functional mode: test_mode low puts fclk on the capture branch.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan_en low holds every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

# The fclk branch mux passes clk_core only in test mode. OpenSTA's clock search
# ignores the case analysis above, so the unused clk_core arc of the mux is cut here
# to keep clk_core off the 400 fclk registers in this mode.
set_disable_timing -from B1 -to Y [get_cells *u_fclk_mux*u_mux]

# PORT DRIVERS AND LOADS

set adc_inputs [get_ports adc_data*]
set band_inputs [get_ports {rst_n test_mode scan_en scan_in* ctl_* wt_*}]
set band_outputs [get_ports {scan_out* stat_* ce_*}]
set north_inputs [get_ports sym_ready]
set north_outputs [get_ports {sym_valid sym_last sym_data*}]

# The top drives clk_core from a trunk buffer of its clock tree, which is
# stronger than the BUFx8 assumed here, and fclk from the BUFx4f pin buffer that
# the ADC data share. The lane's timing views are written
# without these driving cells, which write_timing_model would count into every
# arc, so the flow sets lane_view_export while it writes them.
if {![info exists ::lane_view_export] || !$::lane_view_export} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk_core]
    set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [get_ports fclk]
}
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y $adc_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $band_inputs $north_inputs]
set_load 4 [concat $band_outputs $north_outputs]

source /opt/signoff/sdc.tcl
set core_mean [at_mean_arrival clk_core]

# ADC INTERFACE

# At the top pins the data is valid 380 ps before and after each fclk edge (input
# delay 380 to 756 ps). Data and fclk pass the same pin buffer and a matched route,
# which may skew them by 15 ps either way, so the lane ports see 365 to 771 ps
# after each edge of fclk at the lane's own fclk port.
set_input_delay -clock fclk -min 365 $adc_inputs
set_input_delay -clock fclk -max 771 $adc_inputs
set_input_delay -clock fclk -clock_fall -min 365 -add_delay $adc_inputs
set_input_delay -clock fclk -clock_fall -max 771 -add_delay $adc_inputs

# BAND INTERFACE

# These ports meet the top's band registers, whose clock is balanced to the lanes'
# mean arrival within 50 ps. The top side takes 60% of the period (565 ps) for its
# register, the band wire and that offset. The lane keeps 376 ps for one port
# register and its route to the south edge. The least input delay is the top's
# fastest launch, an SDFHx1 at FF (35 ps from clock to QN, 33 ps with the early
# derate), less the 50 ps offset. The top's pin buffer and band wire add to it
# and are not counted. The least output delay still allows for the top's
# capture register at 10 ps and the same offset.
set_input_delay {*}$core_mean -min -17 $band_inputs
set_input_delay {*}$core_mean -max 565 $band_inputs
set_output_delay {*}$core_mean -min -40 $band_outputs
set_output_delay {*}$core_mean -max 565 $band_outputs

# DEMAPPER INTERFACE

# The top allows 330 ps outside its north pins. Its pin buffer and the short route
# from the lane's north edge take up to 40 ps, and the lane's clock may sit 50 ps
# from the top's mean arrival, so the lane sees 420 ps. The least delay is -40 ps,
# the band's before its launch was counted.
set_input_delay {*}$core_mean -min -40 $north_inputs
set_input_delay {*}$core_mean -max 420 $north_inputs
set_output_delay {*}$core_mean -min -40 $north_outputs
set_output_delay {*}$core_mean -max 420 $north_outputs

# CLOCK DOMAIN CROSSINGS

# Register names, matched against the flat netlist. The stars allow either hierarchy
# separator that synthesis may leave (u_fifo.memory or u_fifo/memory).
set fifo_words [get_cells *u_fifo*memory*]
set write_pointer_sync [get_cells *u_fifo*u_write_pointer_sync*stage1*]
set read_pointer_sync [get_cells *u_fifo*u_read_pointer_sync*stage1*]
set start_count_hold [get_cells *u_control*start_count*]
set start_toggle_sync [get_cells *u_capture*u_toggle_sync*stage1*]
set start_seen_sync [get_cells *u_control*u_seen_sync*stage1*]
set restart_request_sync [get_cells *u_capture*u_request_sync*stage1*]
set restart_acknowledge_sync [get_cells *u_control*u_ack_sync*stage1*]
set count_gray_sync [get_cells *u_control*u_count_sync*stage1*]
set count_running_sync [get_cells *u_control*u_running_sync*stage1*]
set capture_reset_syncs [get_cells {*u_capture*u_chip_reset*stage* *u_capture*u_lane_reset*stage*}]

# Every crossing is bounded at one clk_core period, the shorter of the two. No Gray
# code here steps more than once a clk_core period, so the skew between its bits
# stays under one step and its synchronizer samples the old or the new code. Held
# data gets the same bound, well inside the two destination edges its qualifier needs.
set crossing_bound 941

# FIFO write pointer, Gray coded, into its clk_core synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -to $write_pointer_sync
set_false_path -hold -to $write_pointer_sync ;# asynchronous, no hold relation

# FIFO read pointer, Gray coded, into its fclk synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -to $read_pointer_sync
set_false_path -hold -to $read_pointer_sync ;# asynchronous, no hold relation

# FIFO words are written on fclk and read on clk_core only after the write pointer
# that covers them has passed both synchronizer stages.
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $fifo_words -to [get_clocks clk_core] ;# asynchronous, no hold relation

# Start count S is held on clk_core until its load toggle has come back, and the
# fclk side loads it only after the toggle has passed both synchronizer stages.
set_max_delay $crossing_bound -ignore_clock_latency -from $start_count_hold -to [get_clocks fclk]
set_false_path -hold -from $start_count_hold -to [get_clocks fclk] ;# asynchronous, no hold relation

# Start count load toggle into its fclk synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -to $start_toggle_sync
set_false_path -hold -to $start_toggle_sync ;# asynchronous, no hold relation

# Returned start count toggle into its clk_core synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -to $start_seen_sync
set_false_path -hold -to $start_seen_sync ;# asynchronous, no hold relation

# Capture restart request, a four-phase level held until acknowledged, into fclk.
set_max_delay $crossing_bound -ignore_clock_latency -to $restart_request_sync
set_false_path -hold -to $restart_request_sync ;# asynchronous, no hold relation

# Capture restart acknowledge, a four-phase level, back into clk_core.
set_max_delay $crossing_bound -ignore_clock_latency -to $restart_acknowledge_sync
set_false_path -hold -to $restart_acknowledge_sync ;# asynchronous, no hold relation

# Sample counter, Gray coded on fclk, into its clk_core synchronizer. Its jump to
# zero on a restart is not Gray, and the readback ignores the count until the
# handshake is over.
set_max_delay $crossing_bound -ignore_clock_latency -to $count_gray_sync
set_false_path -hold -to $count_gray_sync ;# asynchronous, no hold relation

# Sample counter running flag, a level that rises once after the fclk side leaves
# reset, into its clk_core synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -to $count_running_sync
set_false_path -hold -to $count_running_sync ;# asynchronous, no hold relation

# The fclk side's chip and lane resets assert asynchronously from clk_core registers
# and are released through their own two-stage synchronizers, which are safe at any
# arrival time. The bound only keeps the paths limited. The source clock is named so
# that the second stage keeps its fclk timing from the first.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $capture_reset_syncs
set_false_path -hold -from [get_clocks clk_core] -to $capture_reset_syncs ;# asynchronous, no hold relation

# Scan chain 0 holds the lane's fclk-domain flops, while its scan ports are budgeted
# against clk_core with the other band ports. scan_en is 0 in this mode, so the
# paths between those ports and the fclk flops' scan pins carry no data, and they are
# bounded as crossings rather than timed against clk_core.
# Their budgets count from the mean clk_core arrival at the registers, which
# -ignore_clock_latency leaves in, so that arrival is added to the bound. A
# session with both corners loaded (the flow from global routing on) takes
# the slow corner's arrival.
set fclk_chain_in [get_ports {scan_in[0]}]
set fclk_chain_out [get_ports {scan_out[0]}]
if {[catch {mean_clock_arrival clk_core} core_arrival]} {
    set core_arrival [mean_clock_arrival clk_core slow]
}
set fclk_chain_bound [expr {$crossing_bound + $core_arrival}]
set_max_delay $fclk_chain_bound -ignore_clock_latency -from $fclk_chain_in
set_false_path -hold -from $fclk_chain_in ;# asynchronous, no hold relation
set_max_delay $fclk_chain_bound -ignore_clock_latency -to $fclk_chain_out
set_false_path -hold -to $fclk_chain_out ;# asynchronous, no hold relation
