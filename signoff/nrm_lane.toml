include = "signoff/nrm_lane.limits.toml"
design = "designs/nrm_lane.json"

[files]
synth = "build/nrm_lane/1_synth.v"
odb = "build/nrm_lane/6_final.odb"
gds = "build/nrm_lane/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The search partition's memory, simulated where the lane is tested in the top's bench
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/nrm_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nrm_lane.shift.sdc"]

# Scan chains are stitched by the flow after placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"
