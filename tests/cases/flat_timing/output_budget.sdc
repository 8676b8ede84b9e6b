# read after the functional constraints
# inv_ready's output budget is raised to 880 ps of the 888.889 ps period, which leaves less
# than any register's clock to output, so its port path fails setup.
set_output_delay {*}[at_mean_arrival clk] -max 880 [get_ports inv_ready]
