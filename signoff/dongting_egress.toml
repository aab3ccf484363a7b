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
# (156.654 x 234.981 um die at 53%): a 3 x 5 array at 50 um, power
# and ground alternating, each bump a 16 um pad above the M9 straps that
# joins every strap of its net under it, fed at points one strap width
# apart along them. Rerun it when the die size or the M9 straps change.
[power]
sources.VDD = [
  ["M9", 33.88, 9.491],
  ["M9", 33.88, 11.29],
  ["M9", 33.88, 13.091],
  ["M9", 33.88, 14.89],
  ["M9", 33.88, 16.691],
  ["M9", 33.88, 18.491],
  ["M9", 33.88, 20.291],
  ["M9", 33.88, 22.09],
  ["M9", 33.88, 23.89],
  ["M9", 28.28, 9.491],
  ["M9", 28.28, 11.29],
  ["M9", 28.28, 13.091],
  ["M9", 28.28, 14.89],
  ["M9", 28.28, 16.691],
  ["M9", 28.28, 18.491],
  ["M9", 28.28, 20.291],
  ["M9", 28.28, 22.09],
  ["M9", 28.28, 23.89],
  ["M9", 22.68, 9.491],
  ["M9", 22.68, 11.29],
  ["M9", 22.68, 13.091],
  ["M9", 22.68, 14.89],
  ["M9", 22.68, 16.691],
  ["M9", 22.68, 18.491],
  ["M9", 22.68, 20.291],
  ["M9", 22.68, 22.09],
  ["M9", 22.68, 23.89],
  ["M9", 33.88, 109.49],
  ["M9", 33.88, 111.29],
  ["M9", 33.88, 113.091],
  ["M9", 33.88, 114.891],
  ["M9", 33.88, 116.691],
  ["M9", 33.88, 118.49],
  ["M9", 33.88, 120.29],
  ["M9", 33.88, 122.091],
  ["M9", 33.88, 123.891],
  ["M9", 28.28, 109.49],
  ["M9", 28.28, 111.29],
  ["M9", 28.28, 113.091],
  ["M9", 28.28, 114.891],
  ["M9", 28.28, 116.691],
  ["M9", 28.28, 118.49],
  ["M9", 28.28, 120.29],
  ["M9", 28.28, 122.091],
  ["M9", 28.28, 123.891],
  ["M9", 22.68, 109.49],
  ["M9", 22.68, 111.29],
  ["M9", 22.68, 113.091],
  ["M9", 22.68, 114.891],
  ["M9", 22.68, 116.691],
  ["M9", 22.68, 118.49],
  ["M9", 22.68, 120.29],
  ["M9", 22.68, 122.091],
  ["M9", 22.68, 123.891],
  ["M9", 33.88, 209.49],
  ["M9", 33.88, 211.291],
  ["M9", 33.88, 213.09],
  ["M9", 33.88, 214.891],
  ["M9", 33.88, 216.69],
  ["M9", 33.88, 218.49],
  ["M9", 33.88, 220.291],
  ["M9", 33.88, 222.09],
  ["M9", 33.88, 223.891],
  ["M9", 28.28, 209.49],
  ["M9", 28.28, 211.291],
  ["M9", 28.28, 213.09],
  ["M9", 28.28, 214.891],
  ["M9", 28.28, 216.69],
  ["M9", 28.28, 218.49],
  ["M9", 28.28, 220.291],
  ["M9", 28.28, 222.09],
  ["M9", 28.28, 223.891],
  ["M9", 22.68, 209.49],
  ["M9", 22.68, 211.291],
  ["M9", 22.68, 213.09],
  ["M9", 22.68, 214.891],
  ["M9", 22.68, 216.69],
  ["M9", 22.68, 218.49],
  ["M9", 22.68, 220.291],
  ["M9", 22.68, 222.09],
  ["M9", 22.68, 223.891],
  ["M9", 84.28, 59.49],
  ["M9", 84.28, 61.291],
  ["M9", 84.28, 63.09],
  ["M9", 84.28, 64.891],
  ["M9", 84.28, 66.691],
  ["M9", 84.28, 68.49],
  ["M9", 84.28, 70.29],
  ["M9", 84.28, 72.091],
  ["M9", 84.28, 73.891],
  ["M9", 78.68, 59.49],
  ["M9", 78.68, 61.291],
  ["M9", 78.68, 63.09],
  ["M9", 78.68, 64.891],
  ["M9", 78.68, 66.691],
  ["M9", 78.68, 68.49],
  ["M9", 78.68, 70.29],
  ["M9", 78.68, 72.091],
  ["M9", 78.68, 73.891],
  ["M9", 73.08, 59.49],
  ["M9", 73.08, 61.291],
  ["M9", 73.08, 63.09],
  ["M9", 73.08, 64.891],
  ["M9", 73.08, 66.691],
  ["M9", 73.08, 68.49],
  ["M9", 73.08, 70.29],
  ["M9", 73.08, 72.091],
  ["M9", 73.08, 73.891],
  ["M9", 84.28, 159.49],
  ["M9", 84.28, 161.291],
  ["M9", 84.28, 163.09],
  ["M9", 84.28, 164.891],
  ["M9", 84.28, 166.69],
  ["M9", 84.28, 168.49],
  ["M9", 84.28, 170.291],
  ["M9", 84.28, 172.09],
  ["M9", 84.28, 173.891],
  ["M9", 78.68, 159.49],
  ["M9", 78.68, 161.291],
  ["M9", 78.68, 163.09],
  ["M9", 78.68, 164.891],
  ["M9", 78.68, 166.69],
  ["M9", 78.68, 168.49],
  ["M9", 78.68, 170.291],
  ["M9", 78.68, 172.09],
  ["M9", 78.68, 173.891],
  ["M9", 73.08, 159.49],
  ["M9", 73.08, 161.291],
  ["M9", 73.08, 163.09],
  ["M9", 73.08, 164.891],
  ["M9", 73.08, 166.69],
  ["M9", 73.08, 168.49],
  ["M9", 73.08, 170.291],
  ["M9", 73.08, 172.09],
  ["M9", 73.08, 173.891],
  ["M9", 134.68, 9.491],
  ["M9", 134.68, 11.29],
  ["M9", 134.68, 13.091],
  ["M9", 134.68, 14.89],
  ["M9", 134.68, 16.691],
  ["M9", 134.68, 18.491],
  ["M9", 134.68, 20.291],
  ["M9", 134.68, 22.09],
  ["M9", 134.68, 23.89],
  ["M9", 129.08, 9.491],
  ["M9", 129.08, 11.29],
  ["M9", 129.08, 13.091],
  ["M9", 129.08, 14.89],
  ["M9", 129.08, 16.691],
  ["M9", 129.08, 18.491],
  ["M9", 129.08, 20.291],
  ["M9", 129.08, 22.09],
  ["M9", 129.08, 23.89],
  ["M9", 123.48, 9.491],
  ["M9", 123.48, 11.29],
  ["M9", 123.48, 13.091],
  ["M9", 123.48, 14.89],
  ["M9", 123.48, 16.691],
  ["M9", 123.48, 18.491],
  ["M9", 123.48, 20.291],
  ["M9", 123.48, 22.09],
  ["M9", 123.48, 23.89],
  ["M9", 134.68, 109.49],
  ["M9", 134.68, 111.29],
  ["M9", 134.68, 113.091],
  ["M9", 134.68, 114.891],
  ["M9", 134.68, 116.691],
  ["M9", 134.68, 118.49],
  ["M9", 134.68, 120.29],
  ["M9", 134.68, 122.091],
  ["M9", 134.68, 123.891],
  ["M9", 129.08, 109.49],
  ["M9", 129.08, 111.29],
  ["M9", 129.08, 113.091],
  ["M9", 129.08, 114.891],
  ["M9", 129.08, 116.691],
  ["M9", 129.08, 118.49],
  ["M9", 129.08, 120.29],
  ["M9", 129.08, 122.091],
  ["M9", 129.08, 123.891],
  ["M9", 123.48, 109.49],
  ["M9", 123.48, 111.29],
  ["M9", 123.48, 113.091],
  ["M9", 123.48, 114.891],
  ["M9", 123.48, 116.691],
  ["M9", 123.48, 118.49],
  ["M9", 123.48, 120.29],
  ["M9", 123.48, 122.091],
  ["M9", 123.48, 123.891],
  ["M9", 134.68, 209.49],
  ["M9", 134.68, 211.291],
  ["M9", 134.68, 213.09],
  ["M9", 134.68, 214.891],
  ["M9", 134.68, 216.69],
  ["M9", 134.68, 218.49],
  ["M9", 134.68, 220.291],
  ["M9", 134.68, 222.09],
  ["M9", 134.68, 223.891],
  ["M9", 129.08, 209.49],
  ["M9", 129.08, 211.291],
  ["M9", 129.08, 213.09],
  ["M9", 129.08, 214.891],
  ["M9", 129.08, 216.69],
  ["M9", 129.08, 218.49],
  ["M9", 129.08, 220.291],
  ["M9", 129.08, 222.09],
  ["M9", 129.08, 223.891],
  ["M9", 123.48, 209.49],
  ["M9", 123.48, 211.291],
  ["M9", 123.48, 213.09],
  ["M9", 123.48, 214.891],
  ["M9", 123.48, 216.69],
  ["M9", 123.48, 218.49],
  ["M9", 123.48, 220.291],
  ["M9", 123.48, 222.09],
  ["M9", 123.48, 223.891],
]
sources.VSS = [
  ["M9", 31.08, 59.49],
  ["M9", 31.08, 61.291],
  ["M9", 31.08, 63.09],
  ["M9", 31.08, 64.891],
  ["M9", 31.08, 66.691],
  ["M9", 31.08, 68.49],
  ["M9", 31.08, 70.29],
  ["M9", 31.08, 72.091],
  ["M9", 31.08, 73.891],
  ["M9", 25.48, 59.49],
  ["M9", 25.48, 61.291],
  ["M9", 25.48, 63.09],
  ["M9", 25.48, 64.891],
  ["M9", 25.48, 66.691],
  ["M9", 25.48, 68.49],
  ["M9", 25.48, 70.29],
  ["M9", 25.48, 72.091],
  ["M9", 25.48, 73.891],
  ["M9", 31.08, 159.49],
  ["M9", 31.08, 161.291],
  ["M9", 31.08, 163.09],
  ["M9", 31.08, 164.891],
  ["M9", 31.08, 166.69],
  ["M9", 31.08, 168.49],
  ["M9", 31.08, 170.291],
  ["M9", 31.08, 172.09],
  ["M9", 31.08, 173.891],
  ["M9", 25.48, 159.49],
  ["M9", 25.48, 161.291],
  ["M9", 25.48, 163.09],
  ["M9", 25.48, 164.891],
  ["M9", 25.48, 166.69],
  ["M9", 25.48, 168.49],
  ["M9", 25.48, 170.291],
  ["M9", 25.48, 172.09],
  ["M9", 25.48, 173.891],
  ["M9", 81.48, 9.491],
  ["M9", 81.48, 11.29],
  ["M9", 81.48, 13.091],
  ["M9", 81.48, 14.89],
  ["M9", 81.48, 16.691],
  ["M9", 81.48, 18.491],
  ["M9", 81.48, 20.291],
  ["M9", 81.48, 22.09],
  ["M9", 81.48, 23.89],
  ["M9", 75.88, 9.491],
  ["M9", 75.88, 11.29],
  ["M9", 75.88, 13.091],
  ["M9", 75.88, 14.89],
  ["M9", 75.88, 16.691],
  ["M9", 75.88, 18.491],
  ["M9", 75.88, 20.291],
  ["M9", 75.88, 22.09],
  ["M9", 75.88, 23.89],
  ["M9", 81.48, 109.49],
  ["M9", 81.48, 111.29],
  ["M9", 81.48, 113.091],
  ["M9", 81.48, 114.891],
  ["M9", 81.48, 116.691],
  ["M9", 81.48, 118.49],
  ["M9", 81.48, 120.29],
  ["M9", 81.48, 122.091],
  ["M9", 81.48, 123.891],
  ["M9", 75.88, 109.49],
  ["M9", 75.88, 111.29],
  ["M9", 75.88, 113.091],
  ["M9", 75.88, 114.891],
  ["M9", 75.88, 116.691],
  ["M9", 75.88, 118.49],
  ["M9", 75.88, 120.29],
  ["M9", 75.88, 122.091],
  ["M9", 75.88, 123.891],
  ["M9", 81.48, 209.49],
  ["M9", 81.48, 211.291],
  ["M9", 81.48, 213.09],
  ["M9", 81.48, 214.891],
  ["M9", 81.48, 216.69],
  ["M9", 81.48, 218.49],
  ["M9", 81.48, 220.291],
  ["M9", 81.48, 222.09],
  ["M9", 81.48, 223.891],
  ["M9", 75.88, 209.49],
  ["M9", 75.88, 211.291],
  ["M9", 75.88, 213.09],
  ["M9", 75.88, 214.891],
  ["M9", 75.88, 216.69],
  ["M9", 75.88, 218.49],
  ["M9", 75.88, 220.291],
  ["M9", 75.88, 222.09],
  ["M9", 75.88, 223.891],
  ["M9", 131.88, 59.49],
  ["M9", 131.88, 61.291],
  ["M9", 131.88, 63.09],
  ["M9", 131.88, 64.891],
  ["M9", 131.88, 66.691],
  ["M9", 131.88, 68.49],
  ["M9", 131.88, 70.29],
  ["M9", 131.88, 72.091],
  ["M9", 131.88, 73.891],
  ["M9", 126.28, 59.49],
  ["M9", 126.28, 61.291],
  ["M9", 126.28, 63.09],
  ["M9", 126.28, 64.891],
  ["M9", 126.28, 66.691],
  ["M9", 126.28, 68.49],
  ["M9", 126.28, 70.29],
  ["M9", 126.28, 72.091],
  ["M9", 126.28, 73.891],
  ["M9", 120.68, 59.49],
  ["M9", 120.68, 61.291],
  ["M9", 120.68, 63.09],
  ["M9", 120.68, 64.891],
  ["M9", 120.68, 66.691],
  ["M9", 120.68, 68.49],
  ["M9", 120.68, 70.29],
  ["M9", 120.68, 72.091],
  ["M9", 120.68, 73.891],
  ["M9", 131.88, 159.49],
  ["M9", 131.88, 161.291],
  ["M9", 131.88, 163.09],
  ["M9", 131.88, 164.891],
  ["M9", 131.88, 166.69],
  ["M9", 131.88, 168.49],
  ["M9", 131.88, 170.291],
  ["M9", 131.88, 172.09],
  ["M9", 131.88, 173.891],
  ["M9", 126.28, 159.49],
  ["M9", 126.28, 161.291],
  ["M9", 126.28, 163.09],
  ["M9", 126.28, 164.891],
  ["M9", 126.28, 166.69],
  ["M9", 126.28, 168.49],
  ["M9", 126.28, 170.291],
  ["M9", 126.28, 172.09],
  ["M9", 126.28, 173.891],
  ["M9", 120.68, 159.49],
  ["M9", 120.68, 161.291],
  ["M9", 120.68, 163.09],
  ["M9", 120.68, 164.891],
  ["M9", 120.68, 166.69],
  ["M9", 120.68, 168.49],
  ["M9", 120.68, 170.291],
  ["M9", 120.68, 172.09],
  ["M9", 120.68, 173.891],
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

# Room for a non-posted first beat counted while both entries are in use
[[fault]]
patch = "tests/cases/np_room_full.patch"
fails = "bench:run/test=credit_cases"

# The read engine's drop releasing only the cells of rows with data
[[fault]]
patch = "tests/cases/drop_releases_written_cells.patch"
fails = "bench:run/test=errors"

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
