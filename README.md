# dongting-egress

Dongting-egress is the rate-aware cut-through egress port toward the host in an
NVMe fanout PCIe switch. It takes TLPs from four 256-bit crossbar write
channels on `core_clk` (1.125 GHz), keeps them as linked 64-byte cells in ten
128x64 two-port SRAMs, and starts each one on eight forwarded-clock transmit
lanes (`tx_clk`, 1.0 GHz) as soon as host credits cover it and enough of it is
buffered that the stream cannot run dry. It is one flat ASAP7 block,
`dongting_egress`, in SystemVerilog with the project's own OpenROAD Tcl flow under make.

<img src="runs/final_4d6cc70.png" width="200" alt="routed dongting_egress with fill, ten register-file macros in three rows">

## Status: release 1.1 RTL on main, its layout not signed off

The RTL, testbench, documents and constraints on main are those of release
1.1. They repair six faults of the release 1.0 RTL, each with a case in the
testbench that fails on release 1.0 and passes on release 1.1:

| fault of release 1.0 | rule | repair | run and case |
|---|---|---|---|
| a last fragment or a nullify dword waits for the cell release queue and leaves empty beats inside a TLP | no gap inside a TLP (Interface, Transmit lanes) | the read engine keeps its releases in a four-place queue and claims a place before the first fragment of a TLP with cells | errors, `release_backlog` |
| at a `HOST_RATE` below 128 a cut-through read is paced below the lane rate and runs dry | the same | pace and threshold from the larger of `HOST_RATE` and 128 | cut_through, `host_rate_below_lanes` |
| later TLPs of a class take every credit that the host returns while an older large TLP waits | a TLP starts once credits cover it (Interface, Ordering and selection) | a ready slot short of credits holds back later slots of its class with payload | starvation, `large_write_starvation` |
| a one-beat TLP with 1 to 4 payload dwords writes the tx FIFO at E9 | no stage beyond the table (Specification, Pipeline and latency) | such a payload is payload row 0, read with the header | latency, `one_beat_latency` |
| `xbar_np_ready` drops for a malformed TLP with class code 1 | 1 while the channel has a free entry (Interface, Non-posted TLPs) | the count leaves a malformed TLP out from its first beat | credit_cases, `np_ready_malformed` |
| a started cut-through TLP whose last beat came short is dropped with only the cells of its rows with data released, so the posted bank loses up to six cells at each such drop | every cell of a sent or dropped TLP comes back (Interface, Crossbar write channels) | the read engine releases every cell that the TLP reserved | errors, `short_drop_cells` |

The functional SDC's reset comments now name every synchronizer that each
reset reaches (values unchanged). The floorplan starts at the requirements'
53% utilization of the repaired RTL, which gives a die of 156.654 x
234.981 um (36,811 um2) inside the die area goal of 35,800 to 37,200 um2
of the locked limits file, and the bump feeds of the IR drop check follow
the new die.

**Release 1.1 is not signed off.** `make signoff` of its layout ended in
SIGNOFF FAIL on one check of sign-off, `clocks` (below). The last
signed-off layout is release 1.0's, commit 4d6cc70 (section Release 1.0).
The hand-off views in `views/` and every figure of the table under Targets
and results are those of that layout, which is not a layout of the RTL on
main: they describe the release 1.0 RTL at its own die (155.898 x 233.847
um). `make signoff` on main builds the release 1.1 layout from the
committed files, and until its views are committed, its `rebuilt` check
compares the new views with release 1.0's and cannot pass.

Where the layout of this RTL stands (runs/full_242f0c3.rst): it ran from
an empty build folder on 2027-01-01 to the final database and GDS with
`ECO_FINAL_VT=1` and `DRT_THREADS=14` (both off by default), and repeated
runs/layout_2dd6452.rst figure for figure: detailed routing and the ECO's
reroute of 80 nets ended with no violation, and the final stage read
`core_clk` setup +5.2 ps and hold +3.4 ps, `tx_clk` +30.0 ps, 128,251
cells. Its views passed the view checks, and were committed in 242f0c3
with those two settings on by default; `make signoff SIGNOFF_ARGS=--record`
in a fresh clone of 242f0c3 then ran on that build. Every project check
passed (views, clock insertion and skew, lane windows, SLVT share, scan
and reset simulations, mutant proofs), and so did every check of
`signoff run` but `clocks`: the clock slew at TT is 92.654 ps against its
limit of 60 ps on 3 of 23,544 clock pins (the worst
`u_lane_launch.lane_credits[14]_reg/CLK`), in both modes. Sign-off's
timing read `core_clk` setup +5.2 ps at SS (through a register file, an
estimate) and hold +3.4 ps at FF. The next commit took the views and the
two settings back, so `views/` is release 1.0's again. The clock net of
those pins needs a repair on the routed database before release 1.1 can
be signed off.

## Release 1.0

Release 1.0 is the RTL, flow, constraints and hand-off views of commit
4d6cc70. The block is **signed off** by the closure run,
runs/full_4d6cc70.rst: one `make signoff SIGNOFF_ARGS=--record THREADS=8`
in a fresh clone of 4d6cc70 with an empty build folder, started on
2026-12-26 at 13:00 UTC and run to its end in one command (20,472 s, 5.7 h). It
ended in SIGNOFF PASS (30 checks passed; not applicable:
frozen, antenna, levels, record) with every project script passing (views and their checks,
clock and lane checks, SLVT share, scan shift and reset simulations, the
mutant proofs), and `make signoff` exited 0. `signoff run
signoff/dongting_egress.toml --release` on the same build gave
SIGNOFF PASS as well (31 checks passed, `record` among them, which compared
the figures with `runs/signoff.csv`; not applicable: frozen, antenna,
levels). Every figure below is from that run unless its row names
another. The commits after 4d6cc70 add the run record, the
`runs/signoff.csv` that the run wrote, documents, and the release 1.1 RTL
with its testbench cases and flow repairs, whose layout is not signed off
(section Status).

Closed at the release: every limit in the table below, from the
requirements and the locked limits file, and every item of sign-off.
The requirements' size of about 50,000 placed cells is an estimate, not a
limit: the design's 23,418 flops cannot fit it, and the specification's
planned size (section Size) stands beside the measured one in the table.

Open or not signed off, each written down where it is measured:

- Six faults of the release 1.0 RTL, found after the release, break rules
  of the interface and the pipeline table. They are repaired in the RTL on
  main (section Status), whose layout is not signed off.
- The register file has a typical Liberty view only. Every timing figure on
  a `core_clk` path through a macro, the power and the IR drop are
  estimates; the flow and sign-off derate the macros by 10%.
- Power and IR drop assume bumps at a 50 um pitch with 16 um pads and take
  activity from a simulation without cell delays (Notes).
- The kit has no device-level LVS deck: sign-off's LVS traces the GDS's
  metal and vias to the cell pins. Its DRC deck ran on 77 of the die's 384
  windows, and 83,458 markers in 15 rules that stock blocks also break are
  not judged.
- The `rtl` equivalence check leaves 40 of 72,888 compare points to 20,000
  random cycles.
- Mutant 19 survives the bench and stays a listed miss; mutants 29, 107 and
  91 are proved to change no port by `make proofs` (Notes).
- The two exceptions inside one clock (`constraints/dongting_egress_func.sdc`,
  lines 94 and 96) rest on the bench's same-edge lane assertion, not on a
  proof.
- Not run: timing inside a chip top with the real bump map; the views were
  read back only by the project's own checks.
- The margins are thin: setup +1.7 ps at SS on `core_clk`, hold +2.4 ps at
  FF.

## Targets and results

Every result in this table is of release 1.0's layout (commit 4d6cc70),
not of the RTL on main (section Status).

| target | limit | result | from |
|---|---|---|---|
| first beat latency (`bench_first_beat_latency_ns`) | at most 12.999 ns | 11.852 ns | sign-off bench check of runs/full_4d6cc70.rst |
| sustained beats (`bench_tx_beat_pct`) | 100% | 100.00% | sign-off bench check of runs/full_4d6cc70.rst |
| bench, coverage, mutants, faults | pass, 90% lines and branches, 26 of 30 and 14 of 20, every fault caught | pass (12 runs, 18 of 18 items, with the five directed tests and three random-start reset runs), 99.70% and 98.48%, 28 of 30 and 18 of 20, 5 of 5 faults | sign-off of runs/full_4d6cc70.rst |
| setup, func mode | no negative slack | met: SS +1.7 ps (`core_clk`, into u_tlp_tracker.follows[815]), TT +19.6 ps and FF +23.7 ps (lane outputs against `fwd_clk3`); `core_clk` alone TT +147.2 ps, FF +205.3 ps | sign-off of runs/full_4d6cc70.rst |
| hold, func mode | no negative slack | met: SS +22.0 ps (lane outputs against `fwd_clk2`), TT +12.3 ps and FF +2.4 ps (`core_clk`, into a register file's write enable) | sign-off of runs/full_4d6cc70.rst |
| setup and hold, shift mode | no negative slack | setup SS +4,464.4 ps; hold met at SS (+2.2 ps), TT (+3.1 ps) and FF (+2.4 ps) | sign-off of runs/full_4d6cc70.rst |
| placement targets | core_clk -44 ps, tx_clk -50 ps | -14.6 ps, +61.3 ps (8 threads; -25.8 ps and +56.3 ps at 4 threads in runs/place_syn_nf.rst) | placement stage of runs/full_4d6cc70.rst (the same in runs/full_970109c.rst and runs/full_e27702f.rst) |
| lane data against its forwarded clock | within 40 ps at SS and FF | SS -10.0 to +28.6 ps, FF -6.6 to +15.3 ps, every lane | flow/checks.mk lane-skew on the routed database and its SPEF, `make signoff` of runs/full_4d6cc70.rst |
| forwarded clocks against each other | within 120 ps | 23.9 ps (SS), 22.2 ps (FF) | as above |
| insertion delay, core_clk | at most 350 ps at SS | 294.3 ps | flow/checks.mk clock-report on the routed database, `make signoff` of runs/full_4d6cc70.rst |
| insertion delay, tx_clk to the lane launch registers | at most 350 ps | 187.3 ps | as above |
| skew per domain | at most 80 ps | SS: core_clk 53.5, tx_clk 37.3, ring_clk 52.2 ps (FF 40.2, 32.0, 33.8) | as above |
| SLVT share | at most 35% | 2.6% (3,248 of 125,839 cells) | flow/checks.mk slvt-share, `make signoff` of runs/full_4d6cc70.rst |
| equivalence, gate simulation, crossings | pass | equiv 6 of 6 (every output, register, clock, reset and macro input proved against the synthesized netlist; the rtl check leaves 40 of 72,888 compare points to 20,000 random cycles), gatesim 24 of 24, crossings 7 of 7 | sign-off of runs/full_4d6cc70.rst |
| electrical | Liberty's and the SDC's limits | slew passes at every corner of both modes, worst 0.2875 ns (SS), 0.2703 ns (TT), 0.2789 ns (FF) against 0.32 ns; capacitance passes; every port buffered. The ninth run, before the ECO's measured wire factor, had 13 pins over at FF on net17341 (worst 0.3284 ns) | sign-off of runs/full_4d6cc70.rst; runs/full_e27702f.rst |
| static IR drop | at most 2.5% per rail | worst rail 1.95% (13.6 mV), 1.5 mW per SRAM, bumps at 50 um with 16 um pads (estimate); power 120.0 mW (estimate) | sign-off of runs/full_4d6cc70.rst |
| detailed route | no violation | 0 after 8 iterations (52,378 after the first), 6,160 s for the stage, 46.2 GB peak; the database equal byte for byte to those of runs/full_970109c.rst and runs/full_e27702f.rst | runs/full_4d6cc70.rst |
| routing check, DRC, LVS | clean | pass: no open, short or rule violation; DRC deck on 77 of 384 windows with no judged marker, GDS equal to the database; LVS traces metal to the cell pins (the kit has no device deck) | sign-off of runs/full_4d6cc70.rst (the ECO's reroute: 18 nets, 0 violations after 4 iterations) |
| outline and utilization | 1.5:1 at 53%; die area 35,800 to 37,200 um2 (goal `die_area_um2`) | 1.5:1, 53.09% at the floorplan (die 155.898 x 233.847 um, 36,456 um2); 61.2% after routing | floorplan check, runs/place_syn_nf.rst; sign-off of runs/full_4d6cc70.rst |
| pin sides, macro orientation, layers, scan chains | as the plan | pass | floorplan check on the placement of runs/place_syn_nf.rst |
| scan and reset | 16 chains shift; no control output unknown after reset | shift passes on the final netlist (flush and random); the four-state reset run and the skipped tx reset under the core reset pass with every control output known; tx_clk stopped through the core reset with the tx reset skipped, and core and tx resets skipped, fail as they must | tb/scan/scan.mk in `make signoff` of runs/full_4d6cc70.rst |
| placed cells | the requirements' estimate: about 50,000; planned (specification, Size): about 100,000 before the clock tree at TLP_SLOTS 32 | 96,627 synthesized (100,682 in the hierarchical synthesis by unit), 106,337 placed before the tree, 125,839 after the tree, repair and routing | `make -f flow/flow.mk size`; runs/full_4d6cc70.rst (placement and routing) |

The block is one level, so flat timing is the block's own timing. Figures that rest on the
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
| `make -f flow/flow.mk final` | the rest of the flow: clock trees, lanes, repair, routing, the ECO stage (setup, slew and hold repair on the extracted wires and an incremental reroute of the changed nets; `ECO_REPAIR`), with `ECO_FINAL_VT=1` Vt swaps on the rerouted database that change no wire (`make -f flow/flow.mk check-vt-apply-case` runs its apply step on a bad list, and `check-vt-cases` its choice of swaps on a foreign master and on negative slack, each of which must stop the session), the final database and GDS |
| `make views` | hand-off views from the final database: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and stand-alone SDC by mode, each read back and checked (SDC in a fresh OpenSTA on the view netlist, LEF pin sides, supplies and obstructions, Liberty against the flat timing of the layout) |
| `make views-release` | `make views`, then a copy of the LEF, Liberty and SDC views into `views/`, which sign-off's `rebuilt` check compares with the built ones; `make -f flow/flow.mk views-check-cases` shows each view check failing on its bad case |
| `make -f flow/flow.mk size` | cells, flops and area by unit, from a synthesis that keeps the hierarchy |
| `make -f flow/checks.mk wire-rc` | extracted wire R and C against the resizer's estimate on a routed database, which gives `ECO_SLEW_WIRE_RES_SCALE` |
| `make signoff` | from a clean checkout to GDS, then the views, `signoff run` and, side by side, the project's own checks (clock insertion and skew, lane windows, SLVT share, scan shift and four-state reset simulations, the mutant proofs), each with its log in `build/signoff`; it fails at the end if any of them failed. Detailed routing and the ECO stage first check for 50 GiB of RAM and swap together (below) |
| `signoff run signoff/dongting_egress.toml --release --out build/signoff/release` | the release bars on a finished `make signoff` build (about 70 minutes); nothing may be open |
| `make bench` | the testbench's twelve runs in Verilator with the plusargs that `design.json` lists, as sign-off's bench check makes them (three are reset runs from random starts), for debugging; it prints each run's verdict and fails if any run fails |
| `make proofs` | the equivalence proofs of three surviving mutants and their bad inputs (about 30 minutes on four threads) |
| `make test` | the reference model's unit tests |
| `make model` | the two Murphi models (outside CI, about 5 minutes) |

`build/` is ignored; every result is rebuilt from the committed files. Each
flow stage reruns only when the content of its inputs changes.

From a fresh clone, with the tools below installed: the flow reads the ASAP7
platform under `FLOW_HOME` (default `/opt/orfs/flow`, the `flow` folder of
OpenROAD-flow-scripts) and runs OpenROAD on `THREADS` threads (default 8),
and the two detailed-routing stages (the route and the ECO's reroute) on
`DRT_THREADS` (default `THREADS`): each of those takes nearly all of the
memory, so nothing else runs beside it and it can have the idle cores.
Placement, the trees and routing repeat byte for byte only at the same
thread counts, so every run record names them; the closure run used 8, and
a finished build is reused only by a make with the same counts.
On this machine (15 cores, 47 GB of RAM and a 48 GB swap file), `make ci`
took 1,331 s at `THREADS=4` in a fresh clone of 4d6cc70, and
`make signoff THREADS=8` took 5.7 h (20,472 s) in the closure run: about 1.4 h to
global routing, 1.7 h of detailed routing, 1.2 h of ECO and reroute, 0.1 h
for the final stage, and 1.2 h for the views, `signoff run` and the project's checks side
by side. Its build folder grows to about 10 GB. The verdict is the last
line of `build/signoff/full.log` (only SIGNOFF PASS signs the block off),
the report is `build/signoff/full/report.json`, the project checks' logs
are beside it, and `make signoff` exits 0 only if all of them passed. The
hand-off views are in `build/flow/views`; `make views` on a finished build
rebuilds and checks only what changed.

Detailed routing and the ECO stage's reroute each check, before they start,
that free RAM and swap together hold `ROUTE_MEMORY_GIB` (50 GiB), and stop at
once with the figure otherwise. On a machine of 48 GB without swap, add a
swap file before `make signoff`:

    fallocate -l 48G /var/cache/swap_route && chmod 600 /var/cache/swap_route
    mkswap /var/cache/swap_route && swapon /var/cache/swap_route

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
  and 18 of 20 caught by sign-off's mutant check on the release 1.1 RTL, in the
  function checks that `make ci` runs, on 2026-12-28; release 1.0's draw had the same four
  survivors under the numbers 19, 29, 107 and 91). EQY and SBY prove that
  three of them change no port of the block. `make proofs` runs those proofs (38 EQY and
  SBY runs) and then each proof on a bad input, where it must fail, and
  `make signoff` runs the same as its step `signoff-proofs`, with the log in
  `build/signoff/proofs.log`.

  | mutant | change | proof | what is proved |
  |---|---|---|---|
  | 28 | `flush_point[2]` stuck at 1 in the aligner's full-beat compare | `flush_point.eqy` | every register input and output of the aligner equals the original's, because the compare differs only at a flush point of 8, where both arms give 0 |
  | 108 | core reset stuck at 0 in the reset of the ring node's snapshot handshake | `snapshot_reset.sby`, tasks `handshake` and `outputs` | every output of the ring node equals the original's in every step from power-up, with the top's clock muxes and reset synchronizers in front of both nodes |
  | 92 | `current_fresh` stuck at 1 as the load condition of `current_src` in the read engine | `age_order.sby` (34 tasks) and `event_source.sby`, task `source` | every output of the read engine equals the original's, and `event_src` does too in every cycle that sets an event, which is the only time the ring node reads it |

  Mutant 108 lets the core side acknowledge snapshots during a core reset
  that the ring side has not yet seen. The proof shows that the ring side
  never reads that acknowledge before its own reset, and never copies counts
  taken in that window. It rests on the specification's clocks and reset
  lengths, taken as given: at least 8 core_clk edges in every ring_clk cycle
  (the clocks give 11 or 12), every reset held for at least 4 ring_clk cycles,
  and power-up with the resets asserted. The scan inputs are held at 0, as
  sign-off holds them. Within these rules no bench run can catch the mutant,
  and with resets shorter than the minimum the proof fails (task
  `short_reset`).

  Mutant 92 reloads `current_src` in every cycle instead of only during the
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
  can reach the lanes inside that copy. A reading of the ingress channel and
  the buffer manager's write enables found neither a kill nor a proof; no
  formal run was made on it.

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
- Detailed routing needs more memory than this machine's 47 GB. In the
  ninth run's router log the design, pin access and guides take 3.3 GB and
  track assignment 6.3 GB; the first pass then grows to 15.9 GB at 10% of
  its workers, 26.2 GB at 20% and 40.3 GB at its end, and the second and
  third passes peak at 45.1 GB (44.0 GiB of resident memory from
  `/usr/bin/time`). The router builds its workers in batches of about a
  quarter of the die and keeps each batch until it ends, so the working
  set follows the area of a batch. Earlier probes (runs of 2026-12-24)
  found 14.2 GB at 10% with 4 threads and the fill placed first, 13.3 GB
  with no fill, against 15.8 GB with 8 threads. With jemalloc in place of
  the C library's allocator (probe of 2026-12-26 on the same global route)
  the memory fell back to 10.1 GB after the first batch, where the C
  library kept 32.4 GB, but the next batch still rose to 32.5 GB, and the
  ECO's reroute on jemalloc peaked at 39.1 GB against 41.5 GB. This
  OpenROAD's `detailed_route` has no setting for the batch size, so the
  peak cannot be brought under 40 GB without changing the routing; the
  flow stays on 8 threads and the C library's allocator, whose routing
  repeats the seventh run's byte for byte, and both routing stages check
  for 50 GiB of RAM and swap before they start. The ECO's reroute of a few
  nets costs the whole die for the same reason: it builds pin access for
  every instance (8 to 9 minutes) and its first two passes visit every
  worker of the die (14 to 19 minutes each) to reach the 13 to 21 changed
  nets, since `detailed_route` has no net or region mode.
- The ECO stage (after detailed routing) has two sessions. flow/eco.tcl
  extracts the routed wires and reports timing and the electrical checks on
  them (6_3_eco_before_*.rpt); flow/eco_route.tcl repairs on that
  extraction and routes the changed nets again, in the sequence of the
  routed-block ECO of `signoff help closing`: fill out, the session's
  global route and parasitics (placement estimates for the nets that the
  repair changes), then setup in passes of `repair_timing -sequence
  vt_swap,sizeup` with the resizer's last-gasp sizing (5 ps margin,
  `ECO_PASSES` 4), each followed by the SLVT flavour for the registers at
  both ends of the paths still short of the margin where hold, scan paths
  included, keeps its 2 ps margin (`ECO_FLOP_VT`; the resizer changes no
  register), and each judged with the extraction read again; then slew, with `repair_design`
  (10% margin) on a fresh global route, open only to the nets with a load
  within that margin of the limit (every other signal net dont_touch for
  the call, 568ad1a); then hold (2 ps margin). The unchanged
  cells are locked around `detailed_placement`, the wires of every net
  whose pins changed or whose cells are new, moved or resized are
  destroyed, and `global_route -end_incremental` follows. The route is a
  stage of its own (`flow/eco_detail_route.tcl`, database
  `6_3_eco_placed.odb` in, `6_3_eco.odb` out): fill goes back in first, as
  in the main route, so that the router builds its pin access among the
  neighbours that it routed with, then the nets of `ECO_OPEN_PINS` lose
  their wires too and `detailed_route` runs. After a DRT-1231 stop (a pin
  without an access point) `flow/eco_detail_route.sh` starts the session
  again with that pin's net opened as well, at most `ECO_ROUTE_RETRIES` (4)
  times; then `global_connect`. Closing the incremental global route drops
  the wires of the nets on Vt-swapped cells too, and the stage `6_3_wires`
  (`scripts/restore_wires.py`) copies them back from the routed database
  word for word, failing if any signal net is left without a wire. Why the setup passes come first and are judged on the extraction,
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
  buffer trees with the platform's wire estimate, which has no vias, while
  on the extraction the via stacks at the loads hold about 60% of the
  resistance of these nets. The call now runs with the signal wire
  resistance raised by `ECO_SLEW_WIRE_RES_SCALE` and set back after it.
  The factor, 4.4, is measured by `make -f flow/checks.mk wire-rc`
  (scripts/wire_rc_correlation.py, runs/wire_rc_e27702f.rst): the largest,
  over the nets the repair opens, of the factor at which the estimate's
  slowest load is as slow as on the extraction. With it the repair
  inserted 6 buffers in the 5 nets and every slew item of sign-off passed
  (runs/rehearsal_d316227.rst); fed1dcf's hand-set 8, taken from the ratio
  of added slew, overstated it. Applying such a correction from placement
  on is not supported by the measurement: summed per class, the extracted
  resistance is 1.63 times the estimate on nets of 16 or more loads but
  0.68 times on long nets with few loads, so no single per-micron value
  fits the design.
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
- RTL freeze: declared on the RTL of cdab1bf, which is release 1.0's. Release
  1.1 changes `rtl/` only to repair the six faults of release 1.0 in the
  table of section Status, each named with its failing test in its commit. An RTL change needs its
  reason from a report, a review row or a failing test, named in its commit.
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
