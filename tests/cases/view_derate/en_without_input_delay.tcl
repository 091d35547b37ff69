# The SDC leaves en without an input delay, so its model arcs have no path.
unset_input_delay -clock clk [get_ports en]
