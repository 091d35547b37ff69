# CLOCKS

create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Each ADC forwards its own clock, asynchronous to clk_core and to the others.
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name fclk$lane -period 2272 [get_ports adc${lane}_fclk]
    set_clock_uncertainty -setup 60 [get_clocks fclk$lane]
    set_clock_uncertainty -hold 8 [get_clocks fclk$lane]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The CE SRAM view is typical only, so its delays and checks get 10% each way.
set typical_only_macros [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $typical_only_macros
set_timing_derate -late -cell_delay 1.10 $typical_only_macros
set_timing_derate -late -cell_check 1.10 $typical_only_macros

# MODE

# Functional mode: test_mode low selects clk_core at the clock root and fclk on
# every lane's capture branch.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan_en low holds every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS

set clock_inputs [get_ports {clk_core adc*_fclk}]
set adc_inputs [get_ports adc*_data*]
set demapper_inputs [get_ports sym*_ready]
set demapper_outputs [get_ports {sym*_valid sym*_last sym*_data*}]
set controller_inputs [get_ports {cfg_valid cfg_last cfg_data* sts_ready}]
set controller_outputs [get_ports {cfg_ready sts_valid sts_last sts_data*}]
set test_inputs [get_ports {scan_clk test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $clock_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $adc_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $demapper_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $controller_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $test_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports rst_n]
set_load 4 $demapper_outputs
set_load 12 $controller_outputs
set_load 4 $test_outputs

source /opt/signoff/sdc.tcl
set core_mean [at_mean_arrival clk_core]

# ADC INTERFACE

# The data is centred on each fclk edge and valid 380 ps either side of it at the
# pins, so it is timed from the pin's own fclk edge and not from the mean arrival.
foreach lane {0 1 2 3 4 5 6 7} {
    set data [get_ports adc${lane}_data*]
    set_input_delay -clock fclk$lane -min 380 $data
    set_input_delay -clock fclk$lane -max 756 $data
    set_input_delay -clock fclk$lane -clock_fall -min 380 -add_delay $data
    set_input_delay -clock fclk$lane -clock_fall -max 756 -add_delay $data
}

# DEMAPPER INTERFACE

set_input_delay {*}$core_mean -min 0 $demapper_inputs
set_input_delay {*}$core_mean -max 330 $demapper_inputs
set_output_delay {*}$core_mean -min 0 $demapper_outputs
set_output_delay {*}$core_mean -max 330 $demapper_outputs

# CONTROLLER INTERFACE

set_input_delay {*}$core_mean -min 0 $controller_inputs
set_input_delay {*}$core_mean -max 470 $controller_inputs
set_output_delay {*}$core_mean -min 0 $controller_outputs
set_output_delay {*}$core_mean -max 470 $controller_outputs

# TEST PINS

# scan_clk is an idle input in this mode and is budgeted like the other test pins.
set_input_delay {*}$core_mean -min 0 $test_inputs
set_input_delay {*}$core_mean -max 470 $test_inputs
set_output_delay {*}$core_mean -min 0 $test_outputs
set_output_delay {*}$core_mean -max 470 $test_outputs

# RESET

# rst_n asserts asynchronously and reaches only the reset synchronizer, which
# releases it on clk_core, so it has no hold relation to any clock. Its delay counts
# from the clock edge without a reference pin, because the bound ignores clock
# latency. The bound allows the 470 ps outside the pin and leaves 471 ps to the
# synchronizer.
set_input_delay -clock clk_core -min 0 [get_ports rst_n]
set_input_delay -clock clk_core -max 470 [get_ports rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] ;# asynchronous, no hold relation

# SCAN CHAINS OF THE FCLK DOMAIN

# Chain 0 of each lane (ports 6k) holds that lane's fclk-domain flops, while the
# top's pipeline registers on that chain run on clk_core like the others. scan_en
# is 0 in this mode, so the paths between those registers and the fclk flops' scan
# pins carry no data, and they are bounded as crossings rather than timed against
# clk_core. The ports themselves meet only the registers and keep their budgets.
set fclk_chain_in [get_pins {u_lane0/scan_in[0] u_lane1/scan_in[0] u_lane2/scan_in[0] u_lane3/scan_in[0]
                             u_lane4/scan_in[0] u_lane5/scan_in[0] u_lane6/scan_in[0] u_lane7/scan_in[0]}]
set fclk_chain_out [get_pins {u_lane0/scan_out[0] u_lane1/scan_out[0] u_lane2/scan_out[0] u_lane3/scan_out[0]
                              u_lane4/scan_out[0] u_lane5/scan_out[0] u_lane6/scan_out[0] u_lane7/scan_out[0]}]
set_max_delay 941 -ignore_clock_latency -to $fclk_chain_in
set_false_path -hold -to $fclk_chain_in ;# asynchronous, no hold relation
set_max_delay 941 -ignore_clock_latency -through $fclk_chain_out
set_false_path -hold -through $fclk_chain_out ;# asynchronous, no hold relation
