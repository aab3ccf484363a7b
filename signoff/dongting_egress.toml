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
# are written by scripts/power_sources.py --pad 16 from build/flow/3_pdn.odb
# (155.898 x 233.847 um die, since e7eae9a): a 3 x 5 array at 50 um, power
# and ground alternating, each bump a 16 um pad above the M9 straps that
# joins every strap of its net under it, fed at points one strap width
# apart along them. Rerun it when the die size or the M9 straps change.
[power]
sources.VDD = [
  ["M9", 31.88, 8.924],
  ["M9", 31.88, 10.524],
  ["M9", 31.88, 12.123],
  ["M9", 31.88, 13.723],
  ["M9", 31.88, 15.323],
  ["M9", 31.88, 16.924],
  ["M9", 31.88, 18.523],
  ["M9", 31.88, 20.123],
  ["M9", 31.88, 21.724],
  ["M9", 31.88, 23.323],
  ["M9", 31.88, 24.924],
  ["M9", 25.48, 8.924],
  ["M9", 25.48, 10.524],
  ["M9", 25.48, 12.123],
  ["M9", 25.48, 13.723],
  ["M9", 25.48, 15.323],
  ["M9", 25.48, 16.924],
  ["M9", 25.48, 18.523],
  ["M9", 25.48, 20.123],
  ["M9", 25.48, 21.724],
  ["M9", 25.48, 23.323],
  ["M9", 25.48, 24.924],
  ["M9", 31.88, 108.924],
  ["M9", 31.88, 110.523],
  ["M9", 31.88, 112.124],
  ["M9", 31.88, 113.724],
  ["M9", 31.88, 115.323],
  ["M9", 31.88, 116.924],
  ["M9", 31.88, 118.523],
  ["M9", 31.88, 120.124],
  ["M9", 31.88, 121.724],
  ["M9", 31.88, 123.323],
  ["M9", 31.88, 124.924],
  ["M9", 25.48, 108.924],
  ["M9", 25.48, 110.523],
  ["M9", 25.48, 112.124],
  ["M9", 25.48, 113.724],
  ["M9", 25.48, 115.323],
  ["M9", 25.48, 116.924],
  ["M9", 25.48, 118.523],
  ["M9", 25.48, 120.124],
  ["M9", 25.48, 121.724],
  ["M9", 25.48, 123.323],
  ["M9", 25.48, 124.924],
  ["M9", 31.88, 208.923],
  ["M9", 31.88, 210.524],
  ["M9", 31.88, 212.124],
  ["M9", 31.88, 213.724],
  ["M9", 31.88, 215.323],
  ["M9", 31.88, 216.923],
  ["M9", 31.88, 218.524],
  ["M9", 31.88, 220.124],
  ["M9", 31.88, 221.724],
  ["M9", 31.88, 223.323],
  ["M9", 31.88, 224.923],
  ["M9", 25.48, 208.923],
  ["M9", 25.48, 210.524],
  ["M9", 25.48, 212.124],
  ["M9", 25.48, 213.724],
  ["M9", 25.48, 215.323],
  ["M9", 25.48, 216.923],
  ["M9", 25.48, 218.524],
  ["M9", 25.48, 220.124],
  ["M9", 25.48, 221.724],
  ["M9", 25.48, 223.323],
  ["M9", 25.48, 224.923],
  ["M9", 83.08, 58.923],
  ["M9", 83.08, 60.523],
  ["M9", 83.08, 62.123],
  ["M9", 83.08, 63.724],
  ["M9", 83.08, 65.323],
  ["M9", 83.08, 66.924],
  ["M9", 83.08, 68.523],
  ["M9", 83.08, 70.124],
  ["M9", 83.08, 71.724],
  ["M9", 83.08, 73.323],
  ["M9", 83.08, 74.924],
  ["M9", 76.68, 58.923],
  ["M9", 76.68, 60.523],
  ["M9", 76.68, 62.123],
  ["M9", 76.68, 63.724],
  ["M9", 76.68, 65.323],
  ["M9", 76.68, 66.924],
  ["M9", 76.68, 68.523],
  ["M9", 76.68, 70.124],
  ["M9", 76.68, 71.724],
  ["M9", 76.68, 73.323],
  ["M9", 76.68, 74.924],
  ["M9", 70.28, 58.923],
  ["M9", 70.28, 60.523],
  ["M9", 70.28, 62.123],
  ["M9", 70.28, 63.724],
  ["M9", 70.28, 65.323],
  ["M9", 70.28, 66.924],
  ["M9", 70.28, 68.523],
  ["M9", 70.28, 70.124],
  ["M9", 70.28, 71.724],
  ["M9", 70.28, 73.323],
  ["M9", 70.28, 74.924],
  ["M9", 83.08, 158.923],
  ["M9", 83.08, 160.524],
  ["M9", 83.08, 162.124],
  ["M9", 83.08, 163.724],
  ["M9", 83.08, 165.323],
  ["M9", 83.08, 166.923],
  ["M9", 83.08, 168.524],
  ["M9", 83.08, 170.124],
  ["M9", 83.08, 171.724],
  ["M9", 83.08, 173.323],
  ["M9", 83.08, 174.923],
  ["M9", 76.68, 158.923],
  ["M9", 76.68, 160.524],
  ["M9", 76.68, 162.124],
  ["M9", 76.68, 163.724],
  ["M9", 76.68, 165.323],
  ["M9", 76.68, 166.923],
  ["M9", 76.68, 168.524],
  ["M9", 76.68, 170.124],
  ["M9", 76.68, 171.724],
  ["M9", 76.68, 173.323],
  ["M9", 76.68, 174.923],
  ["M9", 70.28, 158.923],
  ["M9", 70.28, 160.524],
  ["M9", 70.28, 162.124],
  ["M9", 70.28, 163.724],
  ["M9", 70.28, 165.323],
  ["M9", 70.28, 166.923],
  ["M9", 70.28, 168.524],
  ["M9", 70.28, 170.124],
  ["M9", 70.28, 171.724],
  ["M9", 70.28, 173.323],
  ["M9", 70.28, 174.923],
  ["M9", 134.28, 8.924],
  ["M9", 134.28, 10.524],
  ["M9", 134.28, 12.123],
  ["M9", 134.28, 13.723],
  ["M9", 134.28, 15.323],
  ["M9", 134.28, 16.924],
  ["M9", 134.28, 18.523],
  ["M9", 134.28, 20.123],
  ["M9", 134.28, 21.724],
  ["M9", 134.28, 23.323],
  ["M9", 134.28, 24.924],
  ["M9", 127.88, 8.924],
  ["M9", 127.88, 10.524],
  ["M9", 127.88, 12.123],
  ["M9", 127.88, 13.723],
  ["M9", 127.88, 15.323],
  ["M9", 127.88, 16.924],
  ["M9", 127.88, 18.523],
  ["M9", 127.88, 20.123],
  ["M9", 127.88, 21.724],
  ["M9", 127.88, 23.323],
  ["M9", 127.88, 24.924],
  ["M9", 121.48, 8.924],
  ["M9", 121.48, 10.524],
  ["M9", 121.48, 12.123],
  ["M9", 121.48, 13.723],
  ["M9", 121.48, 15.323],
  ["M9", 121.48, 16.924],
  ["M9", 121.48, 18.523],
  ["M9", 121.48, 20.123],
  ["M9", 121.48, 21.724],
  ["M9", 121.48, 23.323],
  ["M9", 121.48, 24.924],
  ["M9", 134.28, 108.924],
  ["M9", 134.28, 110.523],
  ["M9", 134.28, 112.124],
  ["M9", 134.28, 113.724],
  ["M9", 134.28, 115.323],
  ["M9", 134.28, 116.924],
  ["M9", 134.28, 118.523],
  ["M9", 134.28, 120.124],
  ["M9", 134.28, 121.724],
  ["M9", 134.28, 123.323],
  ["M9", 134.28, 124.924],
  ["M9", 127.88, 108.924],
  ["M9", 127.88, 110.523],
  ["M9", 127.88, 112.124],
  ["M9", 127.88, 113.724],
  ["M9", 127.88, 115.323],
  ["M9", 127.88, 116.924],
  ["M9", 127.88, 118.523],
  ["M9", 127.88, 120.124],
  ["M9", 127.88, 121.724],
  ["M9", 127.88, 123.323],
  ["M9", 127.88, 124.924],
  ["M9", 121.48, 108.924],
  ["M9", 121.48, 110.523],
  ["M9", 121.48, 112.124],
  ["M9", 121.48, 113.724],
  ["M9", 121.48, 115.323],
  ["M9", 121.48, 116.924],
  ["M9", 121.48, 118.523],
  ["M9", 121.48, 120.124],
  ["M9", 121.48, 121.724],
  ["M9", 121.48, 123.323],
  ["M9", 121.48, 124.924],
  ["M9", 134.28, 208.923],
  ["M9", 134.28, 210.524],
  ["M9", 134.28, 212.124],
  ["M9", 134.28, 213.724],
  ["M9", 134.28, 215.323],
  ["M9", 134.28, 216.923],
  ["M9", 134.28, 218.524],
  ["M9", 134.28, 220.124],
  ["M9", 134.28, 221.724],
  ["M9", 134.28, 223.323],
  ["M9", 134.28, 224.923],
  ["M9", 127.88, 208.923],
  ["M9", 127.88, 210.524],
  ["M9", 127.88, 212.124],
  ["M9", 127.88, 213.724],
  ["M9", 127.88, 215.323],
  ["M9", 127.88, 216.923],
  ["M9", 127.88, 218.524],
  ["M9", 127.88, 220.124],
  ["M9", 127.88, 221.724],
  ["M9", 127.88, 223.323],
  ["M9", 127.88, 224.923],
  ["M9", 121.48, 208.923],
  ["M9", 121.48, 210.524],
  ["M9", 121.48, 212.124],
  ["M9", 121.48, 213.724],
  ["M9", 121.48, 215.323],
  ["M9", 121.48, 216.923],
  ["M9", 121.48, 218.524],
  ["M9", 121.48, 220.124],
  ["M9", 121.48, 221.724],
  ["M9", 121.48, 223.323],
  ["M9", 121.48, 224.923],
]
sources.VSS = [
  ["M9", 35.08, 58.923],
  ["M9", 35.08, 60.523],
  ["M9", 35.08, 62.123],
  ["M9", 35.08, 63.724],
  ["M9", 35.08, 65.323],
  ["M9", 35.08, 66.924],
  ["M9", 35.08, 68.523],
  ["M9", 35.08, 70.124],
  ["M9", 35.08, 71.724],
  ["M9", 35.08, 73.323],
  ["M9", 35.08, 74.924],
  ["M9", 28.68, 58.923],
  ["M9", 28.68, 60.523],
  ["M9", 28.68, 62.123],
  ["M9", 28.68, 63.724],
  ["M9", 28.68, 65.323],
  ["M9", 28.68, 66.924],
  ["M9", 28.68, 68.523],
  ["M9", 28.68, 70.124],
  ["M9", 28.68, 71.724],
  ["M9", 28.68, 73.323],
  ["M9", 28.68, 74.924],
  ["M9", 22.28, 58.923],
  ["M9", 22.28, 60.523],
  ["M9", 22.28, 62.123],
  ["M9", 22.28, 63.724],
  ["M9", 22.28, 65.323],
  ["M9", 22.28, 66.924],
  ["M9", 22.28, 68.523],
  ["M9", 22.28, 70.124],
  ["M9", 22.28, 71.724],
  ["M9", 22.28, 73.323],
  ["M9", 22.28, 74.924],
  ["M9", 35.08, 158.923],
  ["M9", 35.08, 160.524],
  ["M9", 35.08, 162.124],
  ["M9", 35.08, 163.724],
  ["M9", 35.08, 165.323],
  ["M9", 35.08, 166.923],
  ["M9", 35.08, 168.524],
  ["M9", 35.08, 170.124],
  ["M9", 35.08, 171.724],
  ["M9", 35.08, 173.323],
  ["M9", 35.08, 174.923],
  ["M9", 28.68, 158.923],
  ["M9", 28.68, 160.524],
  ["M9", 28.68, 162.124],
  ["M9", 28.68, 163.724],
  ["M9", 28.68, 165.323],
  ["M9", 28.68, 166.923],
  ["M9", 28.68, 168.524],
  ["M9", 28.68, 170.124],
  ["M9", 28.68, 171.724],
  ["M9", 28.68, 173.323],
  ["M9", 28.68, 174.923],
  ["M9", 22.28, 158.923],
  ["M9", 22.28, 160.524],
  ["M9", 22.28, 162.124],
  ["M9", 22.28, 163.724],
  ["M9", 22.28, 165.323],
  ["M9", 22.28, 166.923],
  ["M9", 22.28, 168.524],
  ["M9", 22.28, 170.124],
  ["M9", 22.28, 171.724],
  ["M9", 22.28, 173.323],
  ["M9", 22.28, 174.923],
  ["M9", 79.88, 8.924],
  ["M9", 79.88, 10.524],
  ["M9", 79.88, 12.123],
  ["M9", 79.88, 13.723],
  ["M9", 79.88, 15.323],
  ["M9", 79.88, 16.924],
  ["M9", 79.88, 18.523],
  ["M9", 79.88, 20.123],
  ["M9", 79.88, 21.724],
  ["M9", 79.88, 23.323],
  ["M9", 79.88, 24.924],
  ["M9", 73.48, 8.924],
  ["M9", 73.48, 10.524],
  ["M9", 73.48, 12.123],
  ["M9", 73.48, 13.723],
  ["M9", 73.48, 15.323],
  ["M9", 73.48, 16.924],
  ["M9", 73.48, 18.523],
  ["M9", 73.48, 20.123],
  ["M9", 73.48, 21.724],
  ["M9", 73.48, 23.323],
  ["M9", 73.48, 24.924],
  ["M9", 79.88, 108.924],
  ["M9", 79.88, 110.523],
  ["M9", 79.88, 112.124],
  ["M9", 79.88, 113.724],
  ["M9", 79.88, 115.323],
  ["M9", 79.88, 116.924],
  ["M9", 79.88, 118.523],
  ["M9", 79.88, 120.124],
  ["M9", 79.88, 121.724],
  ["M9", 79.88, 123.323],
  ["M9", 79.88, 124.924],
  ["M9", 73.48, 108.924],
  ["M9", 73.48, 110.523],
  ["M9", 73.48, 112.124],
  ["M9", 73.48, 113.724],
  ["M9", 73.48, 115.323],
  ["M9", 73.48, 116.924],
  ["M9", 73.48, 118.523],
  ["M9", 73.48, 120.124],
  ["M9", 73.48, 121.724],
  ["M9", 73.48, 123.323],
  ["M9", 73.48, 124.924],
  ["M9", 79.88, 208.923],
  ["M9", 79.88, 210.524],
  ["M9", 79.88, 212.124],
  ["M9", 79.88, 213.724],
  ["M9", 79.88, 215.323],
  ["M9", 79.88, 216.923],
  ["M9", 79.88, 218.524],
  ["M9", 79.88, 220.124],
  ["M9", 79.88, 221.724],
  ["M9", 79.88, 223.323],
  ["M9", 79.88, 224.923],
  ["M9", 73.48, 208.923],
  ["M9", 73.48, 210.524],
  ["M9", 73.48, 212.124],
  ["M9", 73.48, 213.724],
  ["M9", 73.48, 215.323],
  ["M9", 73.48, 216.923],
  ["M9", 73.48, 218.524],
  ["M9", 73.48, 220.124],
  ["M9", 73.48, 221.724],
  ["M9", 73.48, 223.323],
  ["M9", 73.48, 224.923],
  ["M9", 131.08, 58.923],
  ["M9", 131.08, 60.523],
  ["M9", 131.08, 62.123],
  ["M9", 131.08, 63.724],
  ["M9", 131.08, 65.323],
  ["M9", 131.08, 66.924],
  ["M9", 131.08, 68.523],
  ["M9", 131.08, 70.124],
  ["M9", 131.08, 71.724],
  ["M9", 131.08, 73.323],
  ["M9", 131.08, 74.924],
  ["M9", 124.68, 58.923],
  ["M9", 124.68, 60.523],
  ["M9", 124.68, 62.123],
  ["M9", 124.68, 63.724],
  ["M9", 124.68, 65.323],
  ["M9", 124.68, 66.924],
  ["M9", 124.68, 68.523],
  ["M9", 124.68, 70.124],
  ["M9", 124.68, 71.724],
  ["M9", 124.68, 73.323],
  ["M9", 124.68, 74.924],
  ["M9", 131.08, 158.923],
  ["M9", 131.08, 160.524],
  ["M9", 131.08, 162.124],
  ["M9", 131.08, 163.724],
  ["M9", 131.08, 165.323],
  ["M9", 131.08, 166.923],
  ["M9", 131.08, 168.524],
  ["M9", 131.08, 170.124],
  ["M9", 131.08, 171.724],
  ["M9", 131.08, 173.323],
  ["M9", 131.08, 174.923],
  ["M9", 124.68, 158.923],
  ["M9", 124.68, 160.524],
  ["M9", 124.68, 162.124],
  ["M9", 124.68, 163.724],
  ["M9", 124.68, 165.323],
  ["M9", 124.68, 166.923],
  ["M9", 124.68, 168.524],
  ["M9", 124.68, 170.124],
  ["M9", 124.68, 171.724],
  ["M9", 124.68, 173.323],
  ["M9", 124.68, 174.923],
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
