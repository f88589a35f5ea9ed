include = "signoff/nrm_top.limits.toml"
design = "designs/nrm_top.json"

[files]
synth = "build/nrm_top/1_synth.v"
odb = "build/nrm_top/6_final.odb"
gds = "build/nrm_top/6_final.gds"

# Hardened partitions, as built by make views
[[macro]]
name = "nrm_lane"
lef = "build/nrm_lane/nrm_lane.lef"
gds = "build/nrm_lane/6_final.gds"
lib = { slow = "build/nrm_lane/nrm_lane.slow.lib", fast = "build/nrm_lane/nrm_lane.fast.lib" }
report = "build/signoff/nrm_lane/report.json"

[[macro]]
name = "nrm_search"
lef = "build/nrm_search/nrm_search.lef"
gds = "build/nrm_search/6_final.gds"
lib = { slow = "build/nrm_search/nrm_search.slow.lib", fast = "build/nrm_search/nrm_search.fast.lib" }
report = "build/signoff/nrm_search/report.json"

# The partitions' memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/nrm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nrm_top.shift.sdc"]

# Scan chains are stitched by the flow after placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"
