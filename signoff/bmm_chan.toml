# Channel partition sign-off

include = "signoff/bmm_chan.limits.toml"
design = "designs/bmm_chan.json"

[files]
synth = "build/bmm_chan/synth.v"
odb = "build/bmm_chan/final.odb"
gds = "build/bmm_chan/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/bmm_chan.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bmm_chan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bmm_chan.sdc"]

# SRAMs with the project's overwrite models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps scan flops and stitches the chains after synthesis; the RTL ties scan_out low"

# ring node crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.ring_resync", "u_ring_node.ring_follow"]
reason = "the ring node's request and link-state flags, ring_clk registers sampled by two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.core_resync", "u_ring_node.core_follow"]
reason = "the core side's acknowledge and link-state flags, clk registers sampled by two flops on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.status_held"]
reason = "quasi-static STATUS flags, registered on clk and synchronised bit by bit for ring reads"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.transfer_address", "u_ring_node.transfer_data"]
reason = "handshake data held until the acknowledge returns; the core loads it on the synchronised request"

# constant record bits
[[allow]]
what = "constant_output"
names = ["edge_data[0]", "edge_data[1]", "edge_data[2]"]
reason = "bits 2:0 of an edge record are zero by format"

# Port budgets outside the partition, derived from the top's in the
# constraints: PHY 612 ps plus the top's port buffer and its share of OCV,
# north ports 55% of the period, ring ports 4 ns on ring_clk. Shift keeps the
# same delays.
[[timing.port]]
name = "phy_*"
input_ns = [-0.012, 0.680]
output_ns = [-0.012, 0.680]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The top drives the clock pins from an SLVT BUFx24; strength 8 is the most
# that sign-off takes.
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_SL"

[[timing.port]]
name = ["ring_in_*", "ring_rst_n", "scan_in[16]"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_*", "scan_out[16]"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["sch_*", "edge_*", "rst_n", "mbist_*", "test_mode", "scan_en", "scan_in*"]
input_ns = [0.0, 0.518]

[[timing.port]]
name = ["sch_*", "edge_*", "mbist_*", "scan_out*"]
output_ns = [0.0, 0.518]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# worst workload for power and IR
# Power counts only the sweep, from phy_own rising to its fall, and not the
# set-up and edge finding around it. The partition is fed over its M6 pins,
# where the top's M7 straps land every 2.7 um along each pin.
[power]
workload = "test=workload"
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"
