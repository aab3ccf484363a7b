include = "signoff/dongting_egress.limits.toml"
design = "design.json"
# About 124,000 placed cells and 117,000 fill cells: every tool gets three
# times its default time.
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/dongting_egress_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dongting_egress_shift.sdc"]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Static IR drop is fed at bumps, not over every top strap. The points below
# are written by scripts/power_sources.py from build/flow/3_pdn.odb (155.898 x
# 233.847 um die, since e7eae9a): a 3 x 5
# array at 50 um, power and ground alternating, each bump on the nearest M9
# strap of its net. Rerun it when the die size changes.
[power]
sources.VDD = [
  ["M9", 27.88, 16.924],
  ["M9", 27.88, 116.924],
  ["M9", 27.88, 216.923],
  ["M9", 71.08, 66.924],
  ["M9", 71.08, 166.923],
  ["M9", 135.88, 16.924],
  ["M9", 135.88, 116.924],
  ["M9", 135.88, 216.923],
]
sources.VSS = [
  ["M9", 24.68, 66.924],
  ["M9", 24.68, 166.923],
  ["M9", 67.88, 16.924],
  ["M9", 67.88, 116.924],
  ["M9", 67.88, 216.923],
  ["M9", 132.68, 66.924],
  ["M9", 132.68, 166.923],
]

# The chains are idle in functional mode, and the SDC times their ports
# there with a token 100 ps outside, only so that nothing is left
# unconstrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Shift mode times every port on scan_clk, with half the period outside,
# but for the forwarded clock pins, which carry scan_clk itself there.
[[timing.port]]
name = "fwd_clk*"
modes = ["shift"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The flow swaps every flop for its scan twin after synthesis and stitches
# the chains after global placement.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released through its own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_credit_sync.acknowledge_reg", "u_credit_sync.request_reg", "u_ring_node.config_acknowledge_reg", "u_ring_node.config_request_reg", "u_ring_node.snapshot_acknowledge_reg", "u_ring_node.snapshot_request_reg", "u_tx_fifo.read_gray[*]_reg", "u_tx_fifo.write_gray[*]_reg"]
reason = "toggle request and acknowledge of the credit, configuration and snapshot handshakes, and the tx FIFO's Gray pointers, each into a two-stage sync_bit (the &nf synthesis of e7eae9a keeps the write pointer's top Gray bit as its own flop)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_underrun_count[*]_reg", "u_ring_node.held_tlp_count[*]_reg", "u_ring_node.held_factor[*]_reg", "u_ring_node.held_margin[*]_reg", "u_ring_node.held_malformed_count[*]_reg", "u_ring_node.held_pace[*]_reg", "u_ring_node.held_error_count[*]_reg", "u_credit_sync.held_limits[*]_reg", "u_credit_sync.held_delivered[*]_reg"]
reason = "held words, stable while their toggle request crosses, captured when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.fifo_entry[*].data[*]_reg", "u_tx_fifo.fifo_entry[*].ctl[*]_reg", "u_tx_fifo.fifo_entry[*].credits[*]_reg"]
reason = "tx FIFO entries, read only once the synchronized write pointer has passed them"

# The last flop of the ring and tx chains drives its scan_out port, which the
# functional SDC times on core_clk only so that it is constrained. The chains
# shift on scan_clk, and nothing reads scan_out in functional mode.
[[crossing]]
scheme = "other"
from = ["u_lane_launch.*", "u_ring_node.*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out is idle in functional mode; the ring and tx chains end there"
