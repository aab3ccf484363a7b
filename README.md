# dongting-egress

Dongting-egress is the rate-aware cut-through egress port toward the host in an
NVMe fanout PCIe switch. It takes TLPs from four 256-bit crossbar write
channels on `core_clk` (1.125 GHz), keeps them as linked 64-byte cells in ten
128x64 two-port SRAMs, and starts each one on eight forwarded-clock transmit
lanes (`tx_clk`, 1.0 GHz) as soon as host credits cover it and enough of it is
buffered that the stream cannot run dry. It is one flat ASAP7 block,
`dongting_egress`, in SystemVerilog with our own OpenROAD Tcl flow under make.

<img src="runs/place_4d68010.png" width="200" alt="placed dongting_egress, posted bank north, completion bank south, header pair between">

The block is **not signed off**. The RTL, testbench, models, constraints and
the flow through detailed placement exist; timing at placement is not yet
closed, and clock trees, routing and the sign-off run are still to come.

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| first beat latency (`bench_first_beat_latency_ns`) | at most 12.999 ns | 11.852 ns | sign-off bench check on 4d68010 |
| sustained beats (`bench_tx_beat_pct`) | 100% | 100.00% | bench workload run |
| bench, coverage, mutants | pass, 90% lines and branches, 26 of 30 and 14 of 20 | pass, 99.0% and 98.1%, 29 of 30 and 17 of 20 | sign-off on 4d68010 |
| setup at SS, core_clk | no negative slack (placement target -44 ps) | -155.6 ps at placement, ideal clocks | runs/place_4d68010.rst |
| setup at SS, tx_clk | no negative slack (placement target -50 ps) | +14.1 ps at placement (met) | runs/place_4d68010.rst |
| hold at SS and FF | no negative slack | not run | |
| lane data against its forwarded clock | within 40 ps at SS and FF | not measured (no clock tree) | |
| forwarded clocks against each other | within 120 ps | not measured | |
| insertion delay core_clk, tx_clk to lanes | at most 350 ps | not measured | |
| skew per domain | at most 80 ps | not measured | |
| port budgets, constraints | the limits | early sign-off passes (sdc, constrained, exceptions, taps) | `signoff run --early` in CI |
| SLVT share | at most 35% | 5.7% of placed cells | runs/place_4d68010.rst |
| outline and utilization | 1.5:1 at 53% | 1.5:1, 53.2% at the floorplan (core 35,299 um2) | floorplan check, runs/place_4d68010.rst |
| pin sides, macro orientation, layers | as the plan | pass | floorplan check |
| static IR drop | at most 2.5% per rail | not run | |
| placed cells | about 50,000 | 119,941 | runs/place_4d68010.rst |

Open items with their figures are in `signoff/pending`. The block is one
level, so flat timing is the block's own timing.

## Using it

The test command, which CI runs from a clean checkout, is

    make ci

It runs sign-off's lock, design, bench and mutant checks, the reference
model's tests, the flow from synthesis through global placement with the
floorplan check, and sign-off's early check of the constraints and taps on the
placed database. Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis to detailed placement in `build/flow`, with reports and pictures |
| `make bench` | the nine testbench runs in Verilator, for debugging |
| `make test` | the reference model's unit tests |
| `make model` | the two Murphi models (outside CI, about 5 minutes) |

`build/` is ignored; every result is rebuilt from the committed files. Each
flow stage reruns only when the content of its inputs changes.

## Tools

The project needs these installed tools: the `signoff` command, which is the
project's sign-off (only SIGNOFF PASS signs the block off), OpenROAD, Yosys
with `read_slang`, Verilator, Python 3, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, `rumur` from Debian for `make model`,
and `xvfb-run` for the placement pictures.

## Notes

- Four drawn mutants survive the bench (sign-off on 4d68010): `received[7]`
  stuck at 1 on channel 2 (it changes only dwords past those sent, which reach
  the lanes only inside a nullified copy), `current_fresh` stuck at 1 for the
  event source in the read engine, `credit_word_valid` stuck at 1 for the
  consumed counts while a credit word is awaited, and the core reset stuck at
  0 in the reset of the ring node's snapshot handshake. The middle two look
  equivalent at the ports from reading the RTL, which no proof has confirmed,
  and the last needs a core reset that falls inside a snapshot transfer,
  which no run aims at yet.
- The forwarded-clock outputs are checked on one edge of their own clock
  (multicycle 0 for setup and -1 for hold), which is the standard form for
  source-synchronous outputs against "pin" budgets; the reason is written in
  the SDC beside each exception.
- The SRAM has a typical Liberty view only (218 ps read), so every timing
  figure that rests on it is an estimate, and the flow derates the macros
  by 10%.
- The documents are in `doc/`: the specification, the interface (ports and
  registers), the integration notes, the design review table and the protocol
  models.
