create_clock -name clk -period 500 [get_ports clk]
set_propagated_clock [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {din* en}]
set_load 4 [get_ports {dout flag}]
set_input_delay -clock clk -min 20 [get_ports {din* en}]
set_input_delay -clock clk -max 200 [get_ports {din* en}]
set_output_delay -clock clk -min 0 [get_ports {dout flag}]
set_output_delay -clock clk -max 200 [get_ports {dout flag}]
