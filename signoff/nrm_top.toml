include = ["signoff/nrm_top.limits.toml", "signoff/nrm_top.bumps.toml"]
design = "designs/nrm_top.json"

[files]
synth = "build/nrm_top/1_synth.v"
odb = "build/nrm_top/6_final.odb"
gds = "build/nrm_top/6_final.gds"

# Hardened partitions, as built by make views
[[macro]]
name = "nrm_lane"
lef = "build/nrm_lane/final/nrm_lane.lef"
gds = "build/nrm_lane/6_final.gds"
lib = { slow = "build/nrm_lane/final/nrm_lane.slow.lib", typical = "build/nrm_lane/final/nrm_lane.typical.lib", fast = "build/nrm_lane/final/nrm_lane.fast.lib" }
report = "build/signoff/nrm_lane/report.json"

[[macro]]
name = "nrm_search"
lef = "build/nrm_search/final/nrm_search.lef"
gds = "build/nrm_search/6_final.gds"
lib = { slow = "build/nrm_search/final/nrm_search.slow.lib", typical = "build/nrm_search/final/nrm_search.typical.lib", fast = "build/nrm_search/final/nrm_search.fast.lib" }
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

# Port budgets beyond the specification's stream and ring ports
[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en"]
driver = "BUFx2_ASAP7_75t_R"

# Each level's ring-clock scan chain is timed with the ring ports.
[[timing.port]]
name = ["scan_in[15]", "scan_in[23]", "scan_in[33]", "scan_in[43]", "scan_in[53]", "scan_in[63]"]
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out[15]", "scan_out[23]", "scan_out[33]", "scan_out[43]", "scan_out[53]", "scan_out[63]"]
modes = ["func"]
output_ns = [0.0, 2.5]
load_ff = 10

# Scan pins carry data only in shift mode; in functional mode they keep a short budget.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 10

# Shift mode: every data port has half the 10 ns shift period outside.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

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

# The ingress takes every beat as a full word; the header gives the section sizes (Interface,
# port table).
[[allow]]
what = "unread_input"
names = ["s_axis_tkeep", "s_axis_tlast"]
reason = "the ingress takes every beat as a full 32-byte word and the header gives the section sizes, so tkeep and tlast are not read"

# Resets, and the control's counter and mode transfers between the ring and the core
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.meta"]
reason = "core reset input, asynchronous, into its two-flop reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.meta"]
reason = "ring reset input, asynchronous, into its two-flop reset synchronizer on ring_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_control.u_mode.u_sync.meta"]
reason = "ring reset input, asynchronous, into a two-flop synchronizer on clk, so that the core leaves its reset only once the ring is out of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_counter.cnt_ack", "u_control.u_node.cnt_req", "u_control.u_mode.mode_ack", "u_control.u_node.mode_req", "u_control.u_node.mode_stale", "core_in_reset"]
reason = "request and acknowledge of the counter and mode handshakes, node 0's stale flag and the core's reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_counter.cnt_data", "u_control.u_counter.cnt_fault"]
to = ["u_control.u_node.out_data"]
reason = "counter snapshot and its reset bit, written before cnt_ack rises and held until cnt_req falls; the ring node takes them only after its synchronized cnt_ack"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_node.cnt_sel"]
to = ["u_control.u_counter.cnt_data"]
reason = "counter select, set with cnt_req and held until the acknowledge returns; the port reads it only after its synchronized cnt_req"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_node.mode_shadow"]
to = ["u_control.u_mode.mode"]
reason = "mode shadow copy, written before mode_req rises and held until the acknowledge returns; the core copies it only on its synchronized mode_req"
