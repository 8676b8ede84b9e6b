include = ["signoff/tif_top.limits.toml", "signoff/tif_top_bumps.toml"]
design = "designs/tif_top.json"

# the routed tile's views; CI's early run points them at the placed tile's abstract
[vars]
power_mode = "func"
power_run = "test=virus"
power_from = "window_start_ns"
power_to = "window_end_ns"
tile_views = "build/tif_tile/views"
tile_gds = "build/tif_tile/11_eco.gds"
# the tile's own run, whose power each copy adds; the shift workload names the tile's shift run
tile_report = "build/signoff/tif_tile"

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
output_ns = [0.0, 0.445]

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

# Power and IR are taken on the power virus in functional mode. The shift workload is run
# with -D power_mode=shift -D power_run=test=shift -D power_from=shift_start_ns
# -D power_to=shift_end_ns (make signoff does both).
[power]
mode = "$power_mode"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
