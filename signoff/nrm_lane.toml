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

# Port budgets, as the functional constraints set them
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

# The ring chain's scan bits come ahead of the core chains' buses, since the first match binds.
[[timing.port]]
name = ["ring_rst_n", "lane_id", "ring_in_*", "scan_in[9]"]
input_ns = [0.03, 2.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ring_out_*", "scan_out[9]"]
output_ns = [-0.022, 2.5]
load_ff = 45

[[timing.port]]
name = ["rst_n", "wr_*", "req_*", "credit_word", "scan_in"]
input_ns = [0.03, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["credit_wr", "credit_req", "word_*", "scan_out"]
output_ns = [-0.022, 0.6]
load_ff = 45

# scan_en has only a ten-cycle bound in functional mode and is held in shift mode.
[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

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

# Counter reads from the ring and the core's reset state
[[crossing]]
scheme = "synchroniser"
from = ["u_counter_port.cnt_ack", "u_ring_node.cnt_req", "core_in_reset"]
reason = "request and acknowledge of the counter handshake, and the core's reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_counter_port.cnt_data", "u_counter_port.cnt_fault"]
to = ["u_ring_node.out_data"]
reason = "counter snapshot and its reset bit, written before cnt_ack rises and held until cnt_req falls; the ring node takes them only after its synchronized cnt_ack"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cnt_sel"]
to = ["u_counter_port.cnt_data"]
reason = "counter select, set with cnt_req and held until the acknowledge returns; the port reads it only after its synchronized cnt_req"
