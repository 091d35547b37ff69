# CLOCKS

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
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

# The CE SRAM view is typical only, so its delays and checks get 10% each way.
set typical_only_macros [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $typical_only_macros
set_timing_derate -late -cell_delay 1.10 $typical_only_macros
set_timing_derate -late -cell_check 1.10 $typical_only_macros

# MODE

# Shift mode: test_mode high puts scan_clk on the clk_core trunk at the clock root,
# and each lane puts its clk_core port on its capture branch, so every register
# shifts on scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan_en high selects the scan input of every scan flop and holds every
# clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Every lane's fclk branch takes clk_core in this mode, so the forwarded clock pins
# are idle. They are held high, as the ADCs park them, so that the lanes' views see
# a constant rather than an unclocked clock pin.
set_case_analysis 1 [get_ports adc*_fclk]

# PORT DRIVERS AND LOADS

# clk_core and the fclk pins are idle inputs in this mode and are budgeted like
# the others.
set inputs [get_ports {clk_core adc*_fclk adc*_data* sym*_ready cfg_valid cfg_last cfg_data* sts_ready test_mode scan_en scan_in*}]
set outputs [get_ports {sym*_valid sym*_last sym*_data* cfg_ready sts_valid sts_last sts_data* scan_out*}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_clk rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 4 $outputs

source /opt/signoff/sdc.tcl
set shift_mean [at_mean_arrival scan_clk]

# PORT BUDGETS

set_input_delay {*}$shift_mean -min 0 $inputs
set_input_delay {*}$shift_mean -max 3000 $inputs
set_output_delay {*}$shift_mean -min 0 $outputs
set_output_delay {*}$shift_mean -max 3000 $outputs

# RESET

# rst_n asserts asynchronously and reaches only the reset synchronizer, so it has
# no hold relation to scan_clk. Its delay counts from the clock edge without a
# reference pin, because the bound ignores clock latency. The bound of one scan_clk
# period includes the 3000 ps outside the pin.
set_input_delay -clock scan_clk -min 0 [get_ports rst_n]
set_input_delay -clock scan_clk -max 3000 [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] ;# asynchronous, no hold relation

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

# The lanes' timing views model functional mode. Inside each lane its sym_ready
# pin reaches only D pins of scan flops (35 SDFHx1 D pins in the routed lane of
# run 15), which take their scan inputs here for the same reason, and the
# lane's shift SDC takes those checks out as this one does. The views' checks
# at that pin are therefore taken out in this mode too; the scan shift check
# flushes every chain with sym_ready unknown.
set_false_path -to [get_pins u_lane*/sym_ready]
