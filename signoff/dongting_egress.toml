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
  ["M9", 33.88, 8.924],
  ["M9", 33.88, 10.723],
  ["M9", 33.88, 12.524],
  ["M9", 33.88, 14.323],
  ["M9", 33.88, 16.123],
  ["M9", 33.88, 17.924],
  ["M9", 33.88, 19.724],
  ["M9", 33.88, 21.523],
  ["M9", 33.88, 23.323],
  ["M9", 28.28, 8.924],
  ["M9", 28.28, 10.723],
  ["M9", 28.28, 12.524],
  ["M9", 28.28, 14.323],
  ["M9", 28.28, 16.123],
  ["M9", 28.28, 17.924],
  ["M9", 28.28, 19.724],
  ["M9", 28.28, 21.523],
  ["M9", 28.28, 23.323],
  ["M9", 22.68, 8.924],
  ["M9", 22.68, 10.723],
  ["M9", 22.68, 12.524],
  ["M9", 22.68, 14.323],
  ["M9", 22.68, 16.123],
  ["M9", 22.68, 17.924],
  ["M9", 22.68, 19.724],
  ["M9", 22.68, 21.523],
  ["M9", 22.68, 23.323],
  ["M9", 33.88, 108.924],
  ["M9", 33.88, 110.724],
  ["M9", 33.88, 112.523],
  ["M9", 33.88, 114.323],
  ["M9", 33.88, 116.124],
  ["M9", 33.88, 117.924],
  ["M9", 33.88, 119.724],
  ["M9", 33.88, 121.523],
  ["M9", 33.88, 123.323],
  ["M9", 28.28, 108.924],
  ["M9", 28.28, 110.724],
  ["M9", 28.28, 112.523],
  ["M9", 28.28, 114.323],
  ["M9", 28.28, 116.124],
  ["M9", 28.28, 117.924],
  ["M9", 28.28, 119.724],
  ["M9", 28.28, 121.523],
  ["M9", 28.28, 123.323],
  ["M9", 22.68, 108.924],
  ["M9", 22.68, 110.724],
  ["M9", 22.68, 112.523],
  ["M9", 22.68, 114.323],
  ["M9", 22.68, 116.124],
  ["M9", 22.68, 117.924],
  ["M9", 22.68, 119.724],
  ["M9", 22.68, 121.523],
  ["M9", 22.68, 123.323],
  ["M9", 33.88, 208.923],
  ["M9", 33.88, 210.724],
  ["M9", 33.88, 212.524],
  ["M9", 33.88, 214.323],
  ["M9", 33.88, 216.124],
  ["M9", 33.88, 217.923],
  ["M9", 33.88, 219.724],
  ["M9", 33.88, 221.524],
  ["M9", 33.88, 223.323],
  ["M9", 28.28, 208.923],
  ["M9", 28.28, 210.724],
  ["M9", 28.28, 212.524],
  ["M9", 28.28, 214.323],
  ["M9", 28.28, 216.124],
  ["M9", 28.28, 217.923],
  ["M9", 28.28, 219.724],
  ["M9", 28.28, 221.524],
  ["M9", 28.28, 223.323],
  ["M9", 22.68, 208.923],
  ["M9", 22.68, 210.724],
  ["M9", 22.68, 212.524],
  ["M9", 22.68, 214.323],
  ["M9", 22.68, 216.124],
  ["M9", 22.68, 217.923],
  ["M9", 22.68, 219.724],
  ["M9", 22.68, 221.524],
  ["M9", 22.68, 223.323],
  ["M9", 84.28, 58.923],
  ["M9", 84.28, 60.724],
  ["M9", 84.28, 62.523],
  ["M9", 84.28, 64.323],
  ["M9", 84.28, 66.124],
  ["M9", 84.28, 67.924],
  ["M9", 84.28, 69.724],
  ["M9", 84.28, 71.523],
  ["M9", 84.28, 73.323],
  ["M9", 78.68, 58.923],
  ["M9", 78.68, 60.724],
  ["M9", 78.68, 62.523],
  ["M9", 78.68, 64.323],
  ["M9", 78.68, 66.124],
  ["M9", 78.68, 67.924],
  ["M9", 78.68, 69.724],
  ["M9", 78.68, 71.523],
  ["M9", 78.68, 73.323],
  ["M9", 73.08, 58.923],
  ["M9", 73.08, 60.724],
  ["M9", 73.08, 62.523],
  ["M9", 73.08, 64.323],
  ["M9", 73.08, 66.124],
  ["M9", 73.08, 67.924],
  ["M9", 73.08, 69.724],
  ["M9", 73.08, 71.523],
  ["M9", 73.08, 73.323],
  ["M9", 84.28, 158.923],
  ["M9", 84.28, 160.724],
  ["M9", 84.28, 162.524],
  ["M9", 84.28, 164.323],
  ["M9", 84.28, 166.124],
  ["M9", 84.28, 167.923],
  ["M9", 84.28, 169.724],
  ["M9", 84.28, 171.524],
  ["M9", 84.28, 173.323],
  ["M9", 78.68, 158.923],
  ["M9", 78.68, 160.724],
  ["M9", 78.68, 162.524],
  ["M9", 78.68, 164.323],
  ["M9", 78.68, 166.124],
  ["M9", 78.68, 167.923],
  ["M9", 78.68, 169.724],
  ["M9", 78.68, 171.524],
  ["M9", 78.68, 173.323],
  ["M9", 73.08, 158.923],
  ["M9", 73.08, 160.724],
  ["M9", 73.08, 162.524],
  ["M9", 73.08, 164.323],
  ["M9", 73.08, 166.124],
  ["M9", 73.08, 167.923],
  ["M9", 73.08, 169.724],
  ["M9", 73.08, 171.524],
  ["M9", 73.08, 173.323],
  ["M9", 134.68, 8.924],
  ["M9", 134.68, 10.723],
  ["M9", 134.68, 12.524],
  ["M9", 134.68, 14.323],
  ["M9", 134.68, 16.123],
  ["M9", 134.68, 17.924],
  ["M9", 134.68, 19.724],
  ["M9", 134.68, 21.523],
  ["M9", 134.68, 23.323],
  ["M9", 129.08, 8.924],
  ["M9", 129.08, 10.723],
  ["M9", 129.08, 12.524],
  ["M9", 129.08, 14.323],
  ["M9", 129.08, 16.123],
  ["M9", 129.08, 17.924],
  ["M9", 129.08, 19.724],
  ["M9", 129.08, 21.523],
  ["M9", 129.08, 23.323],
  ["M9", 123.48, 8.924],
  ["M9", 123.48, 10.723],
  ["M9", 123.48, 12.524],
  ["M9", 123.48, 14.323],
  ["M9", 123.48, 16.123],
  ["M9", 123.48, 17.924],
  ["M9", 123.48, 19.724],
  ["M9", 123.48, 21.523],
  ["M9", 123.48, 23.323],
  ["M9", 134.68, 108.924],
  ["M9", 134.68, 110.724],
  ["M9", 134.68, 112.523],
  ["M9", 134.68, 114.323],
  ["M9", 134.68, 116.124],
  ["M9", 134.68, 117.924],
  ["M9", 134.68, 119.724],
  ["M9", 134.68, 121.523],
  ["M9", 134.68, 123.323],
  ["M9", 129.08, 108.924],
  ["M9", 129.08, 110.724],
  ["M9", 129.08, 112.523],
  ["M9", 129.08, 114.323],
  ["M9", 129.08, 116.124],
  ["M9", 129.08, 117.924],
  ["M9", 129.08, 119.724],
  ["M9", 129.08, 121.523],
  ["M9", 129.08, 123.323],
  ["M9", 123.48, 108.924],
  ["M9", 123.48, 110.724],
  ["M9", 123.48, 112.523],
  ["M9", 123.48, 114.323],
  ["M9", 123.48, 116.124],
  ["M9", 123.48, 117.924],
  ["M9", 123.48, 119.724],
  ["M9", 123.48, 121.523],
  ["M9", 123.48, 123.323],
  ["M9", 134.68, 208.923],
  ["M9", 134.68, 210.724],
  ["M9", 134.68, 212.524],
  ["M9", 134.68, 214.323],
  ["M9", 134.68, 216.124],
  ["M9", 134.68, 217.923],
  ["M9", 134.68, 219.724],
  ["M9", 134.68, 221.524],
  ["M9", 134.68, 223.323],
  ["M9", 129.08, 208.923],
  ["M9", 129.08, 210.724],
  ["M9", 129.08, 212.524],
  ["M9", 129.08, 214.323],
  ["M9", 129.08, 216.124],
  ["M9", 129.08, 217.923],
  ["M9", 129.08, 219.724],
  ["M9", 129.08, 221.524],
  ["M9", 129.08, 223.323],
  ["M9", 123.48, 208.923],
  ["M9", 123.48, 210.724],
  ["M9", 123.48, 212.524],
  ["M9", 123.48, 214.323],
  ["M9", 123.48, 216.124],
  ["M9", 123.48, 217.923],
  ["M9", 123.48, 219.724],
  ["M9", 123.48, 221.524],
  ["M9", 123.48, 223.323],
]
sources.VSS = [
  ["M9", 31.08, 58.923],
  ["M9", 31.08, 60.724],
  ["M9", 31.08, 62.523],
  ["M9", 31.08, 64.323],
  ["M9", 31.08, 66.124],
  ["M9", 31.08, 67.924],
  ["M9", 31.08, 69.724],
  ["M9", 31.08, 71.523],
  ["M9", 31.08, 73.323],
  ["M9", 25.48, 58.923],
  ["M9", 25.48, 60.724],
  ["M9", 25.48, 62.523],
  ["M9", 25.48, 64.323],
  ["M9", 25.48, 66.124],
  ["M9", 25.48, 67.924],
  ["M9", 25.48, 69.724],
  ["M9", 25.48, 71.523],
  ["M9", 25.48, 73.323],
  ["M9", 31.08, 158.923],
  ["M9", 31.08, 160.724],
  ["M9", 31.08, 162.524],
  ["M9", 31.08, 164.323],
  ["M9", 31.08, 166.124],
  ["M9", 31.08, 167.923],
  ["M9", 31.08, 169.724],
  ["M9", 31.08, 171.524],
  ["M9", 31.08, 173.323],
  ["M9", 25.48, 158.923],
  ["M9", 25.48, 160.724],
  ["M9", 25.48, 162.524],
  ["M9", 25.48, 164.323],
  ["M9", 25.48, 166.124],
  ["M9", 25.48, 167.923],
  ["M9", 25.48, 169.724],
  ["M9", 25.48, 171.524],
  ["M9", 25.48, 173.323],
  ["M9", 81.48, 8.924],
  ["M9", 81.48, 10.723],
  ["M9", 81.48, 12.524],
  ["M9", 81.48, 14.323],
  ["M9", 81.48, 16.123],
  ["M9", 81.48, 17.924],
  ["M9", 81.48, 19.724],
  ["M9", 81.48, 21.523],
  ["M9", 81.48, 23.323],
  ["M9", 75.88, 8.924],
  ["M9", 75.88, 10.723],
  ["M9", 75.88, 12.524],
  ["M9", 75.88, 14.323],
  ["M9", 75.88, 16.123],
  ["M9", 75.88, 17.924],
  ["M9", 75.88, 19.724],
  ["M9", 75.88, 21.523],
  ["M9", 75.88, 23.323],
  ["M9", 70.28, 8.924],
  ["M9", 70.28, 10.723],
  ["M9", 70.28, 12.524],
  ["M9", 70.28, 14.323],
  ["M9", 70.28, 16.123],
  ["M9", 70.28, 17.924],
  ["M9", 70.28, 19.724],
  ["M9", 70.28, 21.523],
  ["M9", 70.28, 23.323],
  ["M9", 81.48, 108.924],
  ["M9", 81.48, 110.724],
  ["M9", 81.48, 112.523],
  ["M9", 81.48, 114.323],
  ["M9", 81.48, 116.124],
  ["M9", 81.48, 117.924],
  ["M9", 81.48, 119.724],
  ["M9", 81.48, 121.523],
  ["M9", 81.48, 123.323],
  ["M9", 75.88, 108.924],
  ["M9", 75.88, 110.724],
  ["M9", 75.88, 112.523],
  ["M9", 75.88, 114.323],
  ["M9", 75.88, 116.124],
  ["M9", 75.88, 117.924],
  ["M9", 75.88, 119.724],
  ["M9", 75.88, 121.523],
  ["M9", 75.88, 123.323],
  ["M9", 70.28, 108.924],
  ["M9", 70.28, 110.724],
  ["M9", 70.28, 112.523],
  ["M9", 70.28, 114.323],
  ["M9", 70.28, 116.124],
  ["M9", 70.28, 117.924],
  ["M9", 70.28, 119.724],
  ["M9", 70.28, 121.523],
  ["M9", 70.28, 123.323],
  ["M9", 81.48, 208.923],
  ["M9", 81.48, 210.724],
  ["M9", 81.48, 212.524],
  ["M9", 81.48, 214.323],
  ["M9", 81.48, 216.124],
  ["M9", 81.48, 217.923],
  ["M9", 81.48, 219.724],
  ["M9", 81.48, 221.524],
  ["M9", 81.48, 223.323],
  ["M9", 75.88, 208.923],
  ["M9", 75.88, 210.724],
  ["M9", 75.88, 212.524],
  ["M9", 75.88, 214.323],
  ["M9", 75.88, 216.124],
  ["M9", 75.88, 217.923],
  ["M9", 75.88, 219.724],
  ["M9", 75.88, 221.524],
  ["M9", 75.88, 223.323],
  ["M9", 70.28, 208.923],
  ["M9", 70.28, 210.724],
  ["M9", 70.28, 212.524],
  ["M9", 70.28, 214.323],
  ["M9", 70.28, 216.124],
  ["M9", 70.28, 217.923],
  ["M9", 70.28, 219.724],
  ["M9", 70.28, 221.524],
  ["M9", 70.28, 223.323],
  ["M9", 131.88, 58.923],
  ["M9", 131.88, 60.724],
  ["M9", 131.88, 62.523],
  ["M9", 131.88, 64.323],
  ["M9", 131.88, 66.124],
  ["M9", 131.88, 67.924],
  ["M9", 131.88, 69.724],
  ["M9", 131.88, 71.523],
  ["M9", 131.88, 73.323],
  ["M9", 126.28, 58.923],
  ["M9", 126.28, 60.724],
  ["M9", 126.28, 62.523],
  ["M9", 126.28, 64.323],
  ["M9", 126.28, 66.124],
  ["M9", 126.28, 67.924],
  ["M9", 126.28, 69.724],
  ["M9", 126.28, 71.523],
  ["M9", 126.28, 73.323],
  ["M9", 120.68, 58.923],
  ["M9", 120.68, 60.724],
  ["M9", 120.68, 62.523],
  ["M9", 120.68, 64.323],
  ["M9", 120.68, 66.124],
  ["M9", 120.68, 67.924],
  ["M9", 120.68, 69.724],
  ["M9", 120.68, 71.523],
  ["M9", 120.68, 73.323],
  ["M9", 131.88, 158.923],
  ["M9", 131.88, 160.724],
  ["M9", 131.88, 162.524],
  ["M9", 131.88, 164.323],
  ["M9", 131.88, 166.124],
  ["M9", 131.88, 167.923],
  ["M9", 131.88, 169.724],
  ["M9", 131.88, 171.524],
  ["M9", 131.88, 173.323],
  ["M9", 126.28, 158.923],
  ["M9", 126.28, 160.724],
  ["M9", 126.28, 162.524],
  ["M9", 126.28, 164.323],
  ["M9", 126.28, 166.124],
  ["M9", 126.28, 167.923],
  ["M9", 126.28, 169.724],
  ["M9", 126.28, 171.524],
  ["M9", 126.28, 173.323],
  ["M9", 120.68, 158.923],
  ["M9", 120.68, 160.724],
  ["M9", 120.68, 162.524],
  ["M9", 120.68, 164.323],
  ["M9", 120.68, 166.124],
  ["M9", 120.68, 167.923],
  ["M9", 120.68, 169.724],
  ["M9", 120.68, 171.524],
  ["M9", 120.68, 173.323],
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

# The protocol models' findings put back in the RTL, each failing its directed case
[[fault]]
patch = "tests/cases/order_waits_for_start.patch"
fails = "bench:run/test=underrun"

[[fault]]
patch = "tests/cases/restart_hold_one_cycle.patch"
fails = "bench:run/test=underrun"

[[fault]]
patch = "tests/cases/error_restart_frees_slot.patch"
fails = "bench:run/test=underrun"

[[fault]]
patch = "tests/cases/eligibility_kept_tx_reset.patch"
fails = "bench:run/test=credit_cases"

[[fault]]
patch = "tests/cases/nonposted_credit_blocks_all.patch"
fails = "bench:run/test=credit_cases"

# The abstract, the timing models and the constraints by mode are committed
# in views/, copied there from a checked build by
# make -f flow/flow.mk views-release; make views builds them again from the
# final database.
[[rebuilt]]
committed = "views/dongting_egress.lef"
built = "build/flow/views/dongting_egress.lef"

[[rebuilt]]
committed = "views/dongting_egress_*.lib"
built = "build/flow/views/dongting_egress_*.lib"

[[rebuilt]]
committed = "views/dongting_egress_*.sdc"
built = "build/flow/views/dongting_egress_*.sdc"
