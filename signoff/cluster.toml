# Cluster top level
include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"
patience = 8

[files]
synth = "build/cluster/1_synth.v"
odb = "build/cluster/6_final.odb"
gds = "build/cluster/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "tile"
lef = "build/tile/tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "build/tile/tile_slow.lib", fast = "build/tile/tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
