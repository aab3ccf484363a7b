[tasks]
allocation
pick
stale
--pycode-begin--
for row in range(32):
    output(f"row{row} rows")
--pycode-end--

[options]
~stale: mode prove
~stale: depth 1
stale: mode bmc
stale: depth 8
stale: expect fail

[engines]
smtbmc z3

[script]
allocation: read_slang -D ALLOCATION --top age_order dongting_pkg.sv row_arbiter.sv tlp_tracker.sv start_scheduler.sv age_order.sv
stale: read_slang -D ROW=0 --top age_order dongting_pkg.sv row_arbiter.sv tlp_tracker.sv start_scheduler.sv age_order.sv
pick: read_slang --top age_order dongting_pkg.sv row_arbiter.sv tlp_tracker.sv start_scheduler.sv age_order.sv
--pycode-begin--
if task and task.startswith("row"):
    output(f"read_slang -D ROW={task[3:]} --top age_order dongting_pkg.sv row_arbiter.sv tlp_tracker.sv start_scheduler.sv age_order.sv")
--pycode-end--
prep -flatten -top age_order
cutpoint w:u_start_scheduler.eligible
~allocation: cutpoint w:u_tlp_tracker.allocating w:u_tlp_tracker.freeing w:u_start_scheduler.candidate
cutpoint w:u_tlp_tracker.tail_seen w:u_tlp_tracker.error w:u_tlp_tracker.threshold w:u_tlp_tracker.rows_written w:u_tlp_tracker.store_and_forward
cutpoint w:u_tlp_tracker.payload_dwords w:u_tlp_tracker.first_cell w:u_tlp_tracker.cells w:u_tlp_tracker.data_credits w:u_tlp_tracker.tlp_class w:u_tlp_tracker.header_4dw
cutpoint w:u_tlp_tracker.follows w:u_tlp_tracker.waits_for w:u_tlp_tracker.pending
opt_clean
zinit -all

[files]
rtl/dongting_pkg.sv
rtl/row_arbiter.sv
~stale: rtl/tlp_tracker.sv
stale: tlp_tracker.sv build/proofs/faults/tlp_tracker_stale.sv
rtl/start_scheduler.sv
tests/proofs/age_order.sv
