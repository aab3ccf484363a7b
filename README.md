# dongting-egress

Dongting-egress is the rate-aware cut-through egress port toward the host in an
NVMe fanout PCIe switch. It takes TLPs from four 256-bit crossbar write
channels on `core_clk` (1.125 GHz), keeps them as linked 64-byte cells in ten
128x64 two-port SRAMs, and starts each one on eight forwarded-clock transmit
lanes (`tx_clk`, 1.0 GHz) as soon as host credits cover it and enough of it is
buffered that the stream cannot run dry. It is one flat ASAP7 block,
`dongting_egress`, in SystemVerilog with our own OpenROAD Tcl flow under make.

<img src="runs/final_e27702f.png" width="200" alt="routed dongting_egress with fill, ten register-file macros in three rows">

The block is **not signed off**. The RTL, testbench, models, constraints and
the whole flow from synthesis to GDS, with the hand-off views and the
project's own clock, lane and scan checks, exist, and the RTL is frozen on
cdab1bf. The ninth full run (runs/full_e27702f.rst) is one `make signoff`
from a clean clone of e27702f with an empty build folder, run once without
a restart, to GDS, the views, the project's checks and a whole `signoff
run` of both modes at SS, TT and FF. Its flow repeated the seventh run's
database byte for byte up to detailed routing, then repaired setup and
slew on the extracted wires in the ECO stage and routed the changed nets
again. Setup and hold are met at every corner of both modes (setup SS
+1.8 ps, hold FF +2.4 ps), and routing, DRC, LVS, equivalence, gate
simulation, power, static IR drop (1.95%, an estimate), crossings, the
clock trees and every lane window pass. It ends in SIGNOFF OPEN on one
miss: at FF, 13 loads of one 69-load logic net (net17341) see up to
0.3284 ns of slew against 0.32 ns, because the routed wire of that net is
far more resistive than the estimate with which `repair_design` plans its
buffers. The ECO stage now plans that repair with the wire resistance
raised eightfold (fed1dcf). Its trial on the ninth run's routed database
(runs/trials_e27702f.rst: the ECO and final stages, then sign-off's slack,
electrical, routing, LVS and placement checks) passes slew at every corner
(worst 0.2875 ns) with setup and hold still met, so that row is gone from
`signoff/pending`; a whole `make signoff` of fed1dcf has not been run.
One bad case of the project's four-state reset check does not
fail where it should (pending row reset_x_case). Every miss stands in
`signoff/pending` with its figure and cause.

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| first beat latency (`bench_first_beat_latency_ns`) | at most 12.999 ns | 11.852 ns | sign-off bench check on cdab1bf |
| sustained beats (`bench_tx_beat_pct`) | 100% | 100.00% | sign-off bench check on cdab1bf |
| bench, coverage, mutants | pass, 90% lines and branches, 26 of 30 and 14 of 20 | pass (15 of 15 runs), 99.16% and 97.98%, 28 of 30 and 18 of 20 | `signoff run --only lock,design,bench,coverage,mutants` on the RTL of cdab1bf (coverage in CI from 5cd2d8c) |
| setup, func mode | no negative slack | met: SS +1.8 ps (into u_tlp_tracker.follows[815]), TT +146.7 ps, FF +205.2 ps; every lane output and port path met | `make signoff` of runs/full_e27702f.rst |
| hold, func mode | no negative slack | met at SS (+22.6 ps), TT (+12.3 ps) and FF (+2.4 ps) | `make signoff` of runs/full_e27702f.rst |
| hold, shift mode | no negative slack | met at SS (+2.2 ps), TT (+3.1 ps) and FF (+2.4 ps) | `make signoff` of runs/full_e27702f.rst |
| placement targets | core_clk -44 ps, tx_clk -50 ps | -14.6 ps, +61.3 ps (8 threads; -25.8 ps and +56.3 ps at 4 threads in runs/place_syn_nf.rst) | placement stage of runs/full_970109c.rst (the same in runs/full_5254a81.rst) |
| lane data against its forwarded clock | within 40 ps at SS and FF | SS -10.0 to +28.6 ps, FF -6.6 to +15.3 ps, every lane | flow/checks.mk lane-skew on the routed database and its SPEF, `make signoff` of runs/full_e27702f.rst |
| forwarded clocks against each other | within 120 ps | 23.9 ps (SS), 22.2 ps (FF) | as above |
| insertion delay, core_clk | at most 350 ps at SS | 294.3 ps | flow/checks.mk clock-report on the routed database, `make signoff` of runs/full_e27702f.rst |
| insertion delay, tx_clk to the lane launch registers | at most 350 ps | 187.3 ps | as above |
| skew per domain | at most 80 ps | SS: core_clk 53.4, tx_clk 37.3, ring_clk 52.2 ps (FF 40.2, 32.0, 33.8) | as above |
| SLVT share | at most 35% | 2.6% (3,248 of 125,836 cells) | flow/checks.mk slvt-share, `make signoff` of runs/full_e27702f.rst |
| equivalence, gate simulation, crossings | pass | equiv 6 of 6 (every output, register, clock, reset and macro input proved against the synthesized netlist; the rtl check leaves 40 of 72,888 compare points to 20,000 random cycles), gatesim 18 of 18, crossings 7 of 7 | `make signoff` of runs/full_e27702f.rst |
| electrical | Liberty's and the SDC's limits | slew: SS and TT pass in both modes (worst 0.3121 and 0.3131 ns); FF 13 pins over 0.32 ns in both modes, every one a load of the 69-load net17341, worst 0.3284 ns; capacitance passes; every port buffered. With the ECO of fed1dcf: every corner passes, worst 0.2875 ns (SS), 0.2703 ns (TT), 0.2788 ns (FF) | `make signoff` of runs/full_e27702f.rst; trial of runs/trials_e27702f.rst |
| static IR drop | at most 2.5% per rail | worst rail 1.95% (13.6 mV), 1.5 mW per SRAM, bumps at 50 um with 16 um pads (estimate); power 120.0 mW (estimate) | `make signoff` of runs/full_e27702f.rst |
| detailed route | no violation | 0 after 8 iterations (52,378 after the first), 5,661 s for the stage, 46.2 GB peak; the database equal byte for byte to that of runs/full_970109c.rst | runs/full_e27702f.rst |
| routing check, DRC, LVS | clean | pass: no open, short or rule violation; DRC deck on 77 of 384 windows with no judged marker, GDS equal to the database; LVS traces metal to the cell pins (the kit has no device deck) | `make signoff` of runs/full_e27702f.rst (the ECO's reroute: 13 nets, 0 violations after 4 iterations) |
| outline and utilization | 1.5:1 at 53% | 1.5:1, 53.09% at the floorplan (die 155.898 x 233.847 um); 61.2% after routing | floorplan check, runs/place_syn_nf.rst; runs/full_970109c.rst |
| pin sides, macro orientation, layers, scan chains | as the plan | pass | floorplan check on the placement of runs/place_syn_nf.rst |
| scan | 16 chains shift; no control output unknown after reset | shift passes on the final netlist (flush and random); reset: every control output known; the skipped-tx-reset bad case no longer fails (row reset_x_case), a skipped core and tx reset does | tb/scan/scan.mk in `make signoff` of runs/full_e27702f.rst |
| placed cells | about 50,000 (the limits file allows 1.5 times 100,000 synthesized) | 106,337 placed, 96,627 synthesized (size check: 96,617 cells, buffers and ties aside); 125,836 after routing | runs/full_970109c.rst (placement), runs/full_e27702f.rst (routing) |

Open items with their figures are in `signoff/pending`. The block is one
level, so flat timing is the block's own timing. Figures that rest on the
register file's typical-only Liberty view (every core_clk path through a
macro) are estimates.

## Using it

The test command, which CI runs from a clean checkout, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the
reference model's tests, the flow from synthesis through global placement and
the scan stitch with the floorplan check, and sign-off's early check of the
constraints and taps on the stitched database. Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis to detailed placement in `build/flow`, with reports and pictures |
| `make -f flow/flow.mk final` | the rest of the flow: clock trees, lanes, repair, routing, the ECO stage (setup, slew and hold repair on the extracted wires and an incremental reroute of the changed nets; `ECO_REPAIR`), the final database and GDS |
| `make views` | hand-off views from the final database: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode |
| `make signoff` | from a clean checkout to GDS, then, side by side, the views, `signoff run` and the project's own checks (clock insertion and skew, lane windows, SLVT share, scan shift and four-state reset simulations), each with its log in `build/signoff`; it fails at the end if any of them failed. Detailed routing needs about 50 GB of RAM and swap together |
| `make bench` | the nine testbench runs in Verilator, for debugging |
| `make test` | the reference model's unit tests |
| `make model` | the two Murphi models (outside CI, about 5 minutes) |

`build/` is ignored; every result is rebuilt from the committed files. Each
flow stage reruns only when the content of its inputs changes.

## Tools

The project needs these installed tools: the `signoff` command, which is the
project's sign-off (only SIGNOFF PASS signs the block off), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog (the four-state reset run),
KLayout (the GDS), Python 3, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME` (its cell and tech LEFs, Liberty, GDS, extraction rules and the
KLayout stream script are read where they lie), `rumur` from Debian for
`make model`, and `xvfb-run` (Debian's `xvfb`) for the placement and layout
pictures, which the flow draws in `make place` and `make signoff`.

## Notes

- Four drawn mutants survive the bench in sign-off's mutant check (28 of 30
  and 18 of 20 caught in the ninth full run on e27702f, and the same in a
  mutants-only run on 42f53c8, whose RTL is the same). We prove with EQY and
  SBY that three of them change no port of the block.
  `make -f tests/proofs/proofs.mk -j 2 proofs` repeats those proofs (38 EQY
  and SBY runs, all passed in 25 minutes on the commit that adds them), and
  `proof-faults` in the same file runs each proof on a bad input, where it
  fails as it must (4 minutes).

  | mutant | change | proof | what is proved |
  |---|---|---|---|
  | 29 | `flush_point[2]` stuck at 1 in the aligner's full-beat compare | `flush_point.eqy` | every register input and output of the aligner equals the original's, because the compare differs only at a flush point of 8, where both arms give 0 |
  | 107 | core reset stuck at 0 in the reset of the ring node's snapshot handshake | `snapshot_reset.sby`, tasks `handshake` and `outputs` | every output of the ring node equals the original's in every step from power-up, with the top's clock muxes and reset synchronizers in front of both nodes |
  | 91 | `current_fresh` stuck at 1 as the load condition of `current_src` in the read engine | `age_order.sby` (34 tasks) and `event_source.sby`, task `source` | every output of the read engine equals the original's, and `event_src` does too in every cycle that sets an event, which is the only time the ring node reads it |

  Mutant 107 lets the core side acknowledge snapshots during a core reset
  that the ring side has not yet seen. The proof shows that the ring side
  never reads that acknowledge before its own reset, and never copies counts
  taken in that window. It rests on the specification's clocks and reset
  lengths, taken as given: at least 8 core_clk edges in every ring_clk cycle
  (the clocks give 11 or 12), every reset held for at least 4 ring_clk cycles,
  and power-up with the resets asserted. The scan inputs are held at 0, as
  sign-off holds them. Within these rules no bench run can catch the mutant,
  and with resets shorter than the minimum the proof fails (task
  `short_reset`).

  Mutant 91 reloads `current_src` in every cycle instead of only during the
  first fragment of a TLP. The proof shows that the tracker never reallocates
  the slot that the read engine is reading, so every reload gives the same
  source. It covers the tracker, the scheduler and both read engines from the
  core reset, with the outputs of every other unit free. Some descriptor
  fields of the tracker and the scheduler's eligibility are cut to free
  values as well, which only adds behaviour. The scheduler's pick is cut and
  constrained to one oldest candidate, which the age order tasks prove of the
  tracker's older matrix under the same cuts.

  Mutant 19 (`received[7]` stuck at 1 on ingress channel 2) stays a miss of
  the bench. It enables the write of dword 7 of a last beat whose enables are
  not all set, and in a TLP that ends where its header says, the length mask
  clears that dword anyway. So it writes only dwords that the crossbar never
  sent, in a TLP whose last beat came short or has a hole and which therefore
  has a tail error. The interface specification leaves those dwords undefined
  in the nullified copy (Transmit lanes), so no check drawn from it can fail
  on this mutant. It is not equivalent either, since the dword that it writes
  can reach the lanes inside that copy. We looked for a kill and for a proof
  by reading the ingress channel and the buffer manager's write enables, and
  found neither.

- The clock tree is not the stock one: the root muxes are fixed at their pins
  with a trunk driver, every register-driving clock gate is cloned per
  cluster of 16 registers and drives it directly, and the SRAM clock pins get
  one buffer each from the register tree (doc/specification.rst, runs/
  cts_trials_4d68010.rst). Since be235a5 the tree cells are SLVT, the gate
  clusters come from recursive bisection, and a leaf-balance step evens out
  registers on branch buffers and late gates (runs/tree_be235a5.rst). Its
  insertion delay, skew and lane windows are measured on the routed
  database with its SPEF by `flow/checks.mk` inside `make signoff`
  (runs/full_e7eae9a.rst, runs/full_fd0bf09.rst, runs/full_5254a81.rst).
- The power sources in `signoff/dongting_egress.toml` assume bumps at a 50 um
  pitch over the block, each a 16 um pad joined to the M9 straps of its net
  under it, written by `scripts/power_sources.py --pad 16` from the
  floorplan. The chip's real bump map and pad size are not known here.
- A TLP with a known tail error was started again after an underrun and
  nullified twice; cdab1bf fixes it in the tracker and the errors run now
  checks it. The third full run is on that RTL; the earlier layout runs are
  not.
- Detailed routing needs more memory than this machine's 47 GB. The third
  full run's router was killed by the kernel at 44 GB (8 threads). Probes on
  the global route of e7eae9a (2026-12-24) measured the router's memory after
  10% of its first pass: 14.2 GB with 4 threads and the fill placed first,
  13.3 GB with 4 threads and no fill, 13.5 GB with jemalloc in place of the
  C library's allocator, against 15.8 GB with 8 threads; a cap of two malloc
  arenas slowed pin access more than threefold and was stopped. The memory
  follows the area routed so far, not the threads, the fill or the
  allocator: the router keeps every worker of a batch (about a quarter of
  the die) until the batch ends. Detailed routing of this block therefore
  needs RAM and swap of about 50 GB together; the fourth and fifth runs'
  routing had a 48 GB swap file beside the 47 GB of RAM (the fifth run's
  router peaked at 45.95 GB and left the swap unused). The thread count
  stays at 8.
- The ECO stage (after detailed routing) has two sessions. flow/eco.tcl
  extracts the routed wires and reports timing and the electrical checks on
  them (6_3_eco_before_*.rpt); flow/eco_route.tcl repairs on that
  extraction and routes the changed nets again, in the sequence of the
  routed-block ECO of `signoff help closing`: fill out, the session's
  global route and parasitics (placement estimates for the nets that the
  repair changes), then setup in passes of `repair_timing -sequence vt_swap`
  with the resizer's last-gasp sizing (5 ps margin, `ECO_PASSES` 4), each
  judged with the extraction read again; then slew, with `repair_design`
  (10% margin) on a fresh global route, open only to the nets with a load
  within that margin of the limit (every other signal net dont_touch for
  the call, 568ad1a); then hold (2 ps margin). The unchanged
  cells are locked around `detailed_placement`, the wires of every net
  whose pins changed or whose cells are new, moved or resized are
  destroyed, and `global_route -end_incremental`, `detailed_route`, fill
  and `global_connect` follow. A Vt flavour of the same cell keeps its
  wires. Why the setup passes come first and are judged on the extraction,
  and the errors met on the way (EST-0104, RSZ-0074), are in
  runs/trials_53561cf.rst: the resizer's own view read about 20 ps better
  than the routed wires on the paths it touched. In the run of 6309b40
  (runs/eco_6309b40.rst) the setup passes took -17.4 ps to +3.0 ps on the
  extraction (27 Vt swaps, 4 size-ups), 12 nets were routed again with no
  violation, and sign-off read +1.8 ps; its `repair_design`, then open to
  every net, stopped on RSZ-0074, and its sizing of slew drivers (since
  removed) made one net's slew worse.
  In the ninth full run (runs/full_e27702f.rst) the restricted repair
  inserted 3 buffers in the 5 open nets without an error, which fixed the
  scan-enable net, and left net17341 as routed: the resizer plans its
  buffer trees with the platform's wire estimate, which on that net reads
  one eighth of the slew that the extraction adds. Since fed1dcf the call
  runs with the signal wire resistance raised by `ECO_SLEW_WIRE_RES_SCALE`
  (8) and set back after it; its trial inserted 9 buffers in the 5 nets,
  and every slew item of sign-off passed (runs/trials_e27702f.rst).
  Earlier versions swapped threshold voltage only, applied by name to the
  routed database: in the fifth run 230 swaps took SS setup from -43.1 to
  -30.6 ps and ran out (runs/full_fd0bf09.rst); in the sixth, five swaps
  took -3.4 to +6.7 ps (runs/full_5254a81.rst); in the seventh, 34 swaps
  left -4.1 ps, and slew misses on two high-fanout nets remained
  (runs/full_970109c.rst).
- Every stage after the tree reads the SDC again once its parasitics are
  set (`reread_sdc` in flow/setup.tcl, 970109c): the port budgets count
  from the mean clock arrival at the registers, which the SDC reads from
  the timing graph, and read before the parasitics that reference lacked
  the tree's wires (runs/trials_18bca25.rst).
- RTL freeze: declared on the RTL of cdab1bf (`rtl/` has not changed since).
  With the synthesis of e7eae9a the placement meets its target without
  further RTL changes (runs/place_syn_nf.rst). From here on an RTL change
  needs its reason from a report, a review row or a failing test, named in
  its commit.
- Synthesis maps the core logic with ABC's `&nf` to a 750 ps target and the
  ring node apart (e7eae9a). Its final netlist passed sign-off's size,
  equivalence and gate-simulation checks in the fourth, fifth and sixth full
  runs (runs/full_e7eae9a.rst, runs/full_fd0bf09.rst, runs/full_5254a81.rst).
- The forwarded-clock outputs are checked on one edge of their own clock
  (multicycle 0 for setup and -1 for hold), which is the standard form for
  source-synchronous outputs against "pin" budgets; the reason is written in
  the SDC beside each exception. Its premise, that a lane changes only at the
  rising edge of its own forwarded clock, is asserted in every bench run
  (`tb/host_link.sv`, same-edge lane timing: 74,381 lane changes checked in the
  workload test), and `make -f tb/bench.mk bench-lane-edge-fault` shows the
  assertion failing on a lane that changes at the falling edge.
- The SRAM has a typical Liberty view only (218 ps read), so every timing
  figure that rests on it is an estimate, and the flow derates the macros
  by 10%.
- The documents are in `doc/`: the specification, the interface (ports and
  registers), the integration notes, the design review table and the protocol
  models.
