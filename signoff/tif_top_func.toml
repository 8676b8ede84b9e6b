# functional power and IR, on the power virus; each tile adds the power of its own whole run
[power]
mode = "func"
workload = "test=virus"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
