Ninth full run: make signoff from a clean checkout (e27702f)
============================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone of
e27702f with an empty build folder, on 2026-12-26, started at 01:06 UTC in
one command that ran to its end without a restart (17,762 s). It is
the first run from an empty folder with the ECO stage that repairs on the
extracted wires (6309b40, 568ad1a, 13a6e3f); the RTL is that of cdab1bf
(frozen).

Stages to detailed routing
--------------------------

No input of these stages changed since the seventh run
(runs/full_970109c.rst), and they gave the same results: every stage
summary up to the shift-mode hold repair is equal to that run's, and
``6_2_detail_route.odb`` is equal byte for byte to the seventh run's
database (``cmp``). The flow at 8 threads therefore repeats exactly from a
clean checkout. Detailed routing: 52,378 violations after the first
iteration and 0 after the last, as in the seventh run.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s), this run / seventh run
   * - 1 synthesis
     - 77 / 89
   * - 4_1 global placement
     - 409 / 453
   * - 4_3 placement with repair
     - 215 / 257
   * - 5_3 repair after the tree
     - 1,093 / 1,213
   * - 5_4 shift-mode hold
     - 486 / 563
   * - 6_1 global route
     - 1,089 / 1,041
   * - 6_2 detailed route
     - 5,661 (46.2 GB) / 6,077 (46.3 GB)
   * - 6_3 ECO, extraction / repair and reroute
     - 375 / 3,515 (48.5 GB with swap)
   * - 6_final
     - 394

ECO stage (6_3)
---------------

The extraction read setup -17.4 ps and hold +2.4 ps (flow analysis, SS and
FF loaded), as in runs/eco_6309b40.rst.

- Setup pass 1: 31 cells resized (27 Vt swaps, 4 size-ups), +3.0 ps on the
  resizer's view and on the extraction read again. Pass 2 sized the same 4
  cells and changed nothing, so the passes stopped at +3.0 ps.
- Slew: 5 nets with a load over 288 ps (net17968, the scan-enable net;
  net17341; ``_031400_``; net15966; net10823) were left open and every
  other signal net was dont_touch. ``repair_design`` found 5 slew
  violations and inserted 3 buffers in 5 nets without an error. On the
  session's parasitics 45 pins stayed over 288 ps, led by 25 loads of
  net17341, unchanged at up to 328.3 ps (``6_3_eco_slew_left.rpt``).
- Hold: no violation. Reroute: 3 new cells, 4 resized or moved, 13 nets
  with their wires destroyed; detailed routing 1,353, 93, 88 and 0
  violations; 1,003,398 um of wire; 117,896 fill cells.

Final stage, flow report on the extraction: core_clk setup +1.8 ps, hold
+2.4 ps; tx_clk +43.9 ps; 125,836 cells, SLVT 2.6%, 61.2%.

Sign-off
--------

.. image:: final_e27702f.png
   :width: 300

``signoff run`` inside ``make signoff``:
SIGNOFF OPEN, 26 checks passed; open: electrical. Not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record (``--record`` wrote
runs/signoff.csv).

- Slack: every corner of both modes meets setup and hold, as in
  runs/eco_6309b40.rst. Setup func SS +1.8 ps
  (``ingress[3].u_ingress.front[271]_reg/QN`` to
  ``u_tlp_tracker.follows[815]_reg/D``), TT +146.7 ps, FF +205.2 ps; hold
  func SS +22.6, TT +12.3, FF +2.4 ps; shift setup SS +4,462.7 ps, hold SS
  +2.2, TT +3.1, FF +2.4 ps. 39 of 39 items.
- Electrical (open, every failure pending): slew passes at SS and TT in
  both modes (worst ``_096841_/C2`` 0.3121 and 0.3131 ns against 0.32 ns).
  At FF 13 pins are over in both modes, every one a load of net17341, worst
  ``_096841_/C2`` 0.3284 ns and ``_096835_/C2`` 0.3282 ns. Capacitance
  passes at every corner (worst 20.33 fF against 23.04 fF at FF).
- Passed: design, bench (15 of 15), coverage (99.16% lines, 97.98%
  branches), mutants (28 of 30, 18 of 20), equiv (6 of 6), rtl, gatesim
  (18 of 18), structure, crossings (7 of 7), size (96,617 cells), placement,
  macros, grid, routing (0 of 127,609 nets open, 0 violations), DRC (77 of
  384 windows), LVS, power (120.0 mW, estimate), IR drop (VDD 1.95%, VSS
  1.63%, estimate), corners, parasitics, constrained, clocks, exceptions,
  sdc, goals (``bench_first_beat_latency_ns`` 11.852, ``bench_tx_beat_pct``
  100).

Project checks in the same ``make signoff``: core_clk insertion 294.3 ps
and skew 53.4 ps at SS (tx_clk 37.3 ps, ring_clk 52.2 ps; FF 40.2, 32.0,
33.8 ps), tx_clk to the lane launch registers 187.3 ps; every lane -10.0
to +28.6 ps at SS and -6.6 to +15.3 ps at FF; forwarded clocks within 23.9
ps (SS) and 22.2 ps (FF). Scan shift passes through the 16 chains (flush
and random) and its bad case (two exchanged flops in chain 3) fails as it
must. The four-state reset run passes; its skipped-core-and-tx-reset bad
case fails as it must, and its skipped-tx-reset bad case does not fail
(pending row reset_x_case), so ``make signoff`` ends with status 2, as in
the seventh run.

What this run shows
-------------------

The restricted ``repair_design`` of 568ad1a ran without an error and its
buffers fixed the scan-enable net: slew passes at SS and TT in both
modes, where the ECO run of 6309b40 had 36 and 38 pins over. net17341 is
the one miss left, at FF only, with its loads exactly as routed in the
seventh run (0.3284 ns against the seventh run's 0.3283 ns).

Why ``repair_design`` leaves net17341 alone was traced on the seventh run's
routed database (the same database as this run's) with a probe of the ECO
session. Its driver (``place17344``, BUFx10, at 17, 86 um) has an output
slew of 71 ps at SS and 17 ps at FF, and its 69 loads spread to 6, 115 um.
On the extraction the wire adds 257 ps of slew at the farthest load
(``_096841_/C2``, 4.02 kohm from the driver in the SPEF, 108 ps of wire
delay at FF); on the resizer's placement estimate (32.3 ohm per um) it adds
32 ps. ``repair_design`` plans its buffer trees with that estimate, so it
finds no tree to build. Over the 2,752 signal nets with 16 or more loads
the slew that the wire adds at the worst load reads 2.6 times the estimate
in the median (1,408 nets where the estimate adds more than 5 ps), and
2.8 to 9.8 times on the four nets that were over the margin (net17341 8,
net17968 3.5, net15966 9.8, net10823 2.8). With the wire resistance raised
for the call, the probe split net17341: threefold inserted 6 buffers in the
5 nets and left the driver 32 of its loads over 31 um, eightfold inserted
10 buffers and left it 6 loads within 5.6 um. Neither probe was routed.
The routed trial of the eightfold repair, which clears the miss, is in
runs/trials_e27702f.rst.
