[tasks]
source
reallocate

[options]
source: mode prove
source: depth 2
reallocate: mode bmc
reallocate: depth 12
reallocate: expect fail

[engines]
smtbmc z3

[script]
source: read_slang --top event_source dongting_pkg.sv row_arbiter.sv tlp_tracker.sv start_scheduler.sv read_engine.sv read_engine_mutant.sv event_source.sv
reallocate: read_slang -D WITHOUT_INVARIANTS --top event_source dongting_pkg.sv row_arbiter.sv tlp_tracker.sv start_scheduler.sv read_engine.sv read_engine_mutant.sv event_source.sv
prep -flatten -top event_source
cutpoint w:u_start_scheduler.eligible w:u_start_scheduler.oldest
cutpoint w:u_tlp_tracker.tail_seen w:u_tlp_tracker.error w:u_tlp_tracker.threshold w:u_tlp_tracker.rows_written w:u_tlp_tracker.store_and_forward
cutpoint w:u_tlp_tracker.payload_dwords w:u_tlp_tracker.first_cell w:u_tlp_tracker.cells w:u_tlp_tracker.data_credits w:u_tlp_tracker.tlp_class w:u_tlp_tracker.header_4dw
cutpoint w:u_tlp_tracker.follows w:u_tlp_tracker.waits_for w:u_tlp_tracker.pending
opt_clean
zinit -all

[files]
rtl/dongting_pkg.sv
rtl/row_arbiter.sv
~reallocate: rtl/tlp_tracker.sv
reallocate: tlp_tracker.sv build/proofs/faults/tlp_tracker.sv
rtl/start_scheduler.sv
rtl/read_engine.sv
build/proofs/mutants/read_engine_mutant.sv
tests/proofs/event_source.sv
