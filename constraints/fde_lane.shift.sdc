# CLOCKS

# In shift mode the top drives scan_clk onto the lane's clk_core port.
create_clock -name scan_clk -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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

# Shift mode: test_mode high puts the clk_core port on the capture branch, so every
# register shifts on scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan_en high selects the scan input of every scan flop and holds every
# clock gate open.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS

# fclk is an idle input in this mode and is budgeted like the others.
set inputs [get_ports {fclk adc_data* rst_n test_mode scan_en scan_in* ctl_* wt_* sym_ready}]
set outputs [get_ports {scan_out* stat_* ce_* sym_valid sym_last sym_data*}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [get_ports fclk] ;# the top's ADC pin buffer

# The top drives clk_core from a trunk buffer, stronger than this BUFx8. The lane's timing
# views are written without that driving cell, which write_timing_model would
# count into every arc.
if {![info exists ::lane_view_export] || !$::lane_view_export} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk_core]
}
set_load 4 $outputs

source /opt/signoff/sdc.tcl
set shift_mean [at_mean_arrival scan_clk]

# PORT BUDGETS

# The top allows 3000 ps outside every pin in shift mode. Its pin buffers and the
# route from the west-edge test pins to the farthest lane get another 1000 ps, so
# the lane sees 4000 ps. The least delay is the top's fastest buffer (10 ps at FF)
# less a 50 ps offset between the lane's and the top's mean clock arrival.
set_input_delay {*}$shift_mean -min -40 $inputs
set_input_delay {*}$shift_mean -max 4000 $inputs
set_output_delay {*}$shift_mean -min -40 $outputs
set_output_delay {*}$shift_mean -max 4000 $outputs

# SHIFT-ONLY EXCEPTIONS

# scan_en is held at 1, so every scan flop takes its scan input and no D pin
# of a scan flop is sampled in this mode. The kit's scan flops check D
# whatever SE is, so those checks are taken out here. The scan shift check
# flushes every chain with every functional input unknown to assert this.
# A netlist from before scan insertion has no scan flops.
set scan_data_pins [get_pins -quiet -of_objects [get_cells -quiet * -filter {ref_name =~ SDF*}] -filter {lib_pin_name == D}]
if {[llength $scan_data_pins] > 0} {
    set_false_path -to $scan_data_pins
}

# The reset synchronizers stay off the chains. The chain flops that drive
# their resets toggle with the scan data, and nothing on a chain reads the
# synchronizers while scan_en is 1 (asserted by the same flush), so these
# resets are not timed here.
set_false_path -to [get_pins {u_capture.u_chip_reset.stage*_reg/RESETN u_capture.u_lane_reset.stage*_reg/RESETN}]

# The first stage of every synchronizer stays off the chains and feeds only
# the D pin of its second stage, which takes its scan input while scan_en is
# 1. The crossings check holds each synchronizer to that shape, so a first
# stage's value is never shifted and its input is not timed here.
set_false_path -to [get_pins {*_sync.stage1*_reg/D}]
