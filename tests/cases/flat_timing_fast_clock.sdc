# Read after the top's functional constraints: 3.7 ns of setup uncertainty on the core clock
# leaves 3.8 ns of its 7.5 ns period, which the flat timing must report as failing.
set_clock_uncertainty -setup 3.7 [get_clocks clk]
