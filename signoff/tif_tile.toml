include = "signoff/tif_tile.limits.toml"
design = "designs/tif_tile.json"

[vars]
power_mode = "func"
power_run = "test=virus"
power_from = "window_start_ns"
power_to = "window_end_ns"

[files]
synth = "build/tif_tile/1_synth.v"
odb = "build/tif_tile/11_eco.odb"
gds = "build/tif_tile/11_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/tif_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tif_tile_shift.sdc"]

[timing]
max_delay_ns = 0.888889

[[timing.port]]
name = ["rst", "req_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = ["hit_cores*", "ready"]
modes = ["func"]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["ring_rst", "ring_in_*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["scan_in*", "rst", "ring_rst", "req_*", "fill_*", "ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out*", "hit_cores*", "ready", "ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched by location after global placement"

# Power and IR are taken on the power virus in functional mode. The shift workload is run
# with -D power_mode=shift -D power_run=test=shift -D power_from=shift_start_ns
# -D power_to=shift_end_ns (make signoff does both).
[power]
mode = "$power_mode"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes from the clk tree to the ring_clk tree"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.reload_toggle_reg", "u_config.status_toggle_reg", "u_node.cfg_toggle_reg"]
reason = "toggles of the configuration and status handshakes, each through a two-flop tif_sync"

[[crossing]]
scheme = "qualified"
from = ["u_node.force_cores[*]_reg", "u_node.ext_limit[*]_reg", "u_node.disable_filter_reg"]
to = ["u_config.force_cores[*]_reg", "u_config.ext_limit[*]_reg", "u_config.disable_filter_reg"]
reason = "ring registers held between toggles, loaded into the clk shadow on a change of the synchronized cfg_toggle"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_hold[*]_reg"]
to = ["u_node.status_shadow[*]_reg"]
reason = "status held for 32 clk cycles after each toggle, loaded into the ring shadow on a change of the synchronized status_toggle"

# the tile at its own ports: idle hits, the configuration and status crossings, resets and shift mode
[[extra_bench]]
top = "tif_tile_tb"
files = ["tb/tile/tif_tile_tb.sv"]
plusargs = [
  "+test=requests +seed=1",
  "+test=requests +seed=2",
  # ring_clk drifts at 4 ns and at 3.992 ns, either side of 4.5 clk periods, and locks there at 3.996 ns
  "+test=config",
  "+test=config +ring_ns=3.992",
  "+test=config +ring_ratio=4.5",
  "+test=config +ring_ratio=6",
  "+test=resets",
  "+test=resets +ring_ns=3.992",
  "+test=resets +ring_ratio=4.5",
  "+test=resets +ring_ratio=6",
  "+test=shift",
]
