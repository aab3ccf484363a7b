[tasks]
handshake
outputs
short_reset
valid_stuck

[options]
~valid_stuck: mode prove
valid_stuck: mode bmc
valid_stuck: depth 60
multiclock on
short_reset: expect fail
valid_stuck: expect fail

[engines]
handshake: abc pdr
short_reset: abc pdr
outputs: abc &get; &scorr; &put; pdr
valid_stuck: abc bmc3

[script]
read_verilog -sv asap7_cells.sv
read_verilog -formal environment.v
short_reset: chparam -set MIN_RESET_RING_EDGES 0 environment
handshake: read_slang -D HANDSHAKE --top snapshot_reset dongting_pkg.sv clock_mux.sv clock_gate.sv sync_bit.sv reset_sync.sv ring_node.sv ring_node_mutant.sv snapshot_reset.sv
short_reset: read_slang -D HANDSHAKE --top snapshot_reset dongting_pkg.sv clock_mux.sv clock_gate.sv sync_bit.sv reset_sync.sv ring_node.sv ring_node_mutant.sv snapshot_reset.sv
valid_stuck: read_slang --top snapshot_reset dongting_pkg.sv clock_mux.sv clock_gate.sv sync_bit.sv reset_sync.sv ring_node.sv ring_node_mutant.sv snapshot_reset.sv
outputs: read_slang --top snapshot_reset dongting_pkg.sv clock_mux.sv clock_gate.sv sync_bit.sv reset_sync.sv ring_node.sv ring_node_mutant.sv snapshot_reset.sv
prep -top snapshot_reset
zinit -all

[files]
rtl/dongting_pkg.sv
sim/asap7_cells.sv
rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/ring_node.sv
~valid_stuck: build/proofs/mutants/ring_node_mutant.sv
valid_stuck: ring_node_mutant.sv build/proofs/faults/ring_node_mutant.sv
tests/proofs/snapshot_reset.sv
tests/proofs/environment.v
