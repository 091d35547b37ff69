# A second clock on the clk port gives every arc a twin with the same pin,
# related pin, type and edge, which the derates cannot tell apart.
create_clock -name clk_slow -period 1000 -add [get_ports clk]
