# Broken input for make views-clock-bad: 50 ps of source latency on
# core_clk, which every flop clock arrival takes, so that a database within
# the goal of the mean flop insertion delay reads over it
set_clock_latency -source 50 [get_clocks core_clk]
