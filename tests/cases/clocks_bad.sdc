source constraints/agg_part.sdc

# A source latency of 400 ps puts every register past the insertion limit.
set_clock_latency -source 400 [get_clocks clk_core]
