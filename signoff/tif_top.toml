include = ["signoff/tif_top.limits.toml", "signoff/tif_top_bumps.toml", "signoff/tif_top_$power_mode.toml"]
design = "designs/tif_top.json"

[vars]
# the power workload: func (the power virus) or shift (-D power_mode=shift)
power_mode = "func"
# the routed tile's views; CI's early run points them at the placed tile's abstract
tile_views = "build/tif_tile/views"
tile_gds = "build/tif_tile/11_eco.gds"
# the tile's own whole run, whose power each copy adds in the functional workload
tile_report = "build/signoff/tif_tile/report.json"

[files]
synth = "build/tif_top/1_synth.v"
odb = "build/tif_top/11_eco.odb"
gds = "build/tif_top/11_eco.gds"

[[macro]]
name = "tif_tile"
lef = "$tile_views/tif_tile.lef"
gds = "$tile_gds"
report = "$tile_report"
lib = { slow = "$tile_views/tif_tile_SS.lib", typical = "$tile_views/tif_tile_TT.lib", fast = "$tile_views/tif_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tif_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tif_top_shift.sdc"]

# scan ports in functional mode and functional ports in shift mode, as the SDC of each mode times them
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["inv_valid", "inv_data*", "fill_valid*", "fill_data*", "ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["inv_ready", "fill_ready", "target_*", "ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 2.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched by location after global placement"


[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where the top's last scan chain passes from the clk tree to the ring_clk tree"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.sync_stage1_reg"]
modes = ["func"]
reason = "asynchronous rst_n into its two-flop tif_sync on clk, whose output is registered once more and sent to every tile"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.sync_stage1_reg"]
modes = ["func"]
reason = "asynchronous ring_rst_n into its two-flop tif_sync on ring_clk, whose output is registered once more and sent to every tile"
