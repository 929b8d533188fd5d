# CROSSINGS
# clk_pix and clk_reg are unrelated. Requests and acknowledges cross as levels through two-flop
# synchronisers while the handshake holds address, data and read data, so each direction is
# bounded by a maximum delay of one pixel period instead of a setup check against an arbitrary edge.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_pix]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_reg]

# Hold between the unrelated clocks has no fixed edge to refer to, and the synchronisers
# absorb any early arrival.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_reg]
