# read after the functional constraints
# half the period as setup uncertainty is far more than the worst clk path's slack.
set_clock_uncertainty -setup 445 [get_clocks clk]
