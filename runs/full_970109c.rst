Seventh full run: make signoff from a clean checkout (970109c)
==============================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone of
970109c with an empty build folder, on 2026-12-25, started at 13:02 UTC in
one command that ran to its end without a restart. The flow inputs against
the sixth run (runs/full_5254a81.rst): a shift-mode hold repair on the
global routes (6_1 shift hold, b419eab), a 30% slew margin in the
electrical repair at global route (0f93949), and the SDC read again in
every stage after the tree once its parasitics are set, so that port
budgets count from the wired mean clock arrival (970109c); the trials that
chose them are in runs/full_5254a81.rst and runs/trials_18bca25.rst. The
RTL is that of cdab1bf (frozen).

A CI rehearsal of 970109c (clean clone, ``env -i`` with an empty HOME,
``THREADS=3 bash .ci/run``) passed in 20 minutes beside this run.

Stages to global route
----------------------

Synthesis, floorplan, grid, global placement, scan stitch and placement
have the same inputs as in the sixth run and gave the same figures
(placement: core_clk -14.6 ps, TNS -394.6 ps at 120 endpoints, tx_clk
+61.3 ps, 106,337 cells, SLVT 0.6%, 56.1%; 1,327 port buffers, 37 TIELO
and 29 TIEHI; 14 core_clk chains of 1,530 or 1,531 flops, ring_clk 1,065,
tx_clk 925), as did the tree (8 leaf buffers, 5 of 900 gates moved up) and
the lane stage (every lane -9.8 to +23.9 ps at SS and -6.7 to +11.5 ps at
FF on placement estimates; forwarded clocks within 15.9 and 16.1 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - time (s), this run / sixth run
     - figures (SS and FF, flow analysis)
   * - 1 synthesis
     - 89 / 71
     -
   * - 4_1 global placement
     - 453 / 436
     -
   * - 4_3 placement with repair
     - 257 / 217
     - as the sixth run
   * - 5_3 repair
     - 1,213 / 779
     - 48 slew and 16 capacitance misses (154 buffers); 2,749 setup
       endpoints (585 resized, 470 of them Vt swaps, 28 buffers, 11
       clones); 8,934 hold endpoints, 10,311 hold buffers (11,701 in the
       sixth run); setup core_clk -3.1 ps at 34 endpoints (sixth run
       -13.5 ps at 35), tx_clk +24.3 ps; hold met (+2.3 ps; sixth run
       -5.6 ps at 4 endpoints); 123,529 cells, SLVT 2.1%
   * - 5_4 shift-mode hold
     - 563 / 307
     - balance as the sixth run (ring_clk branch 7 buffers, tx_clk 1);
       644 hold endpoints, 1,290 hold buffers (530 and 1,120); scan_clk
       hold +9.8 ps; 124,827 cells
   * - 6_1 global route
     - 1,041 / 671
     - no overflow (35.26%; M2 48.22%, M3 57.02%); 1,240,129 um; 81 slew
       misses at the 30% margin (125 buffers in 79 nets); setup repair to
       the 30 ps margin: 2,635 endpoints under it, 656 resized (612 Vt),
       101 buffers; 404 hold buffers; setup core_clk +8.4 ps (sixth run
       +2.5 ps), tx_clk +33.8 ps; hold +9.7 ps; 125,457 cells, SLVT 2.6%,
       61.1%
   * - 6_1 shift-mode hold at global route (new)
     - 486 / -
     - shift hold -12.0 ps before repair on the global-route parasitics;
       289 endpoints, 376 hold buffers; scan_clk hold +7.6 ps; no overflow
       (35.37%); 125,833 cells, SLVT 2.6%, 61.2%

The stages from 5_3 to 6_1 took 1,058 s longer than in the sixth run, and
the new stage 486 s; how much of the 1,058 s is the timing updates of the
SDC read again and how much the repairs' own work was not measured.

Detailed route onwards
----------------------

.. image:: final_970109c.png
   :width: 300

Detailed routing (6_2, 8 threads, 117,901 fill and decap cells placed
first): 6,077 s, peak 46.3 GB resident (time's figure) beside the 48 GB swap
file. Violations by iteration: 52,378, 12,111, 10,895, 486, 52, 11, 11, 0.
1,003,453 um of wire, 1,482,271 vias; check_antennas found no net or pin
violation.

ECO stage (6_3, 851 s, one pass of Vt swaps as flow/eco.tcl then stood),
with the SDC read again on the extraction: worst setup -17.4 ps at 134
endpoints and worst hold +2.4 ps before repair. The resizer resized 27
cells to SLVT and swapped the input pins of 6 cells, and read +5.3 ps on
its own view; the extraction annotated again read -1.8 ps after. eco_apply
applied the 27 swaps (masters only). Final stage (6_final, 421 s; GDS 16
s): core_clk setup -4.1 ps at 6 endpoints (TNS -11.6 ps), tx_clk +43.9 ps,
hold +2.4 ps (core_clk), +7.7 ps (tx_clk), +7.8 ps (ring_clk); 125,833
cells, SLVT 2.6%, 61.2%; 83 nets renamed that shared a port's name.

Worst setup endpoints after the ECO (flow report, SS and FF, extracted):

::

  u_tlp_tracker.follows[815]_reg/D    -4.11
  u_tlp_tracker.older[799]_reg/D      -2.05
  u_tlp_tracker.follows[798]_reg/D    -1.94
  u_tlp_tracker.follows[822]_reg/D    -1.77
  u_tlp_tracker.follows[795]_reg/D    -1.43
  u_tlp_tracker.follows[634]_reg/D    -0.29

The final report's -4.1 ps, worse than the ECO session's -1.8 ps, is the 6
pin swaps that the routed database never received.

Sign-off and the project's checks
---------------------------------

After the final stage, make signoff ran the views, ``signoff run
signoff/dongting_egress.toml -j 8 --record``, the clock checks and the scan
checks side by side (16:34 to 17:24 UTC). The whole command took 15,701 s
(4 h 22 min) and exited 2: sign-off failed, and so did one scan case
(reset-x-case, a listed miss).

Sign-off: SIGNOFF FAIL, 25 checks passed; failed slack; open electrical;
not applicable lock (the clone has no copy of the locked limits beside it),
frozen, antenna, rebuilt, levels, faults and record (its figures were
written to runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, placement, structure, grid, design, bench, equiv, coverage, crossings, lvs, macros, parasitics, corners, power, gatesim, drc, ir, mutants, routing, rtl, exceptions, clocks, constrained, sdc, goals
     - pass. power 120.0 mW (TT, workload; an estimate, with the register file's 1.5 mW each); IR drop 1.946% (13.6 mV), limit 2.5%, an estimate; routing: no open, short or rule violation; drc: no judged marker on 77 of 384 windows; lvs: metal traced to the cell pins (the kit has no device deck); gatesim 18 of 18; crossings 7 of 7; mutants 28 of 30 and 18 of 20 (the same four survivors); coverage 99.16% lines, 97.98% branches; bench 15 of 15
   * - slack
     - setup func SS -4.1 ps at 6 of 49,201 endpoints (worst ingress[3].u_ingress.front[271]_reg/QN to u_tlp_tracker.follows[815]_reg/D, -11.6 ps in all); TT +146.7 ps and FF +205.4 ps (both at the input port xbar_tdata[768]); hold func SS +22.6, TT +12.3, FF +2.4 ps; shift mode met at every corner: hold SS +2.8, TT +3.7, FF +2.4 ps, setup +4.46 ns; one stale pending row (hold/shift/*)
   * - electrical
     - slew at every corner and in both modes: SS 27 pins, TT 26, FF 40 over 0.32 ns; worst ingress[3].u_ingress.staging[2].entry_gate.gate_leaf7/SE, 0.3727 ns (SS), 0.3698 ns (TT), 0.3809 ns (FF); capacitance passes; the failing items match the pending row slew/*/*, whose text described the sixth run's net

Against the sixth run: the port path xbar_tdata[27] that missed setup by
0.4 ps is gone (the flow now sees the port budgets as sign-off does), and
the flow's final report and sign-off agree on setup (-4.1 ps both); the
shift-mode hold miss at scan_in[7] is gone (the shift-mode hold repair at
global route took the shift mode from -12.0 to +7.6 ps there, and sign-off
reads +2.4 to +3.7 ps); the FF slew net of the sixth run is gone, and the
slew misses moved to two other high-fanout nets and grew (below).

Slew misses (probes on the final database after the run): the 27 clock-gate
SE pins are loads of one scan-enable net, net17968, with 102 loads (36 ICGx5
SE pins, 63 scan flops, 2 buffers) over 52 by 41 um on one BUFx24, the last
of a chain of seven repair buffers (``wire`` and ``load_slew``) each driving
55 to 102 loads; the other 13 pins at FF are loads of net17341, 70 loads
over 14 by 30 um on one BUFx10 (a fanout of ingress[2]'s data_select). The
30% slew margin at global route buffered these nets differently from the
sixth run; its repair judges the global route's estimate, and the routed
wires came out longer. Not fixed in the flow yet (signoff/pending). A probe
of the 6_1 shift-hold database (its own global route, global-route
parasitics, the SDC read again, scan_en free) read the worst SE pin at
0.242 to 0.271 ns at SS and 0.238 to 0.264 ns at FF, already above the 30%
margin's 0.224 ns that the repair at global route keeps, and _096841_/C2
at 0.167 to 0.193 ns; why the repair left the SE net above its margin
(or which later step raised it) was not traced.

After the run the pending rows were rewritten with this run's figures and
the stale shift-mode hold row was removed. A recheck on the same final
database with that pending list (``signoff run
signoff/dongting_egress.toml --only slack,electrical -j 4 --out
build/signoff/pending_check`` at b0817af, 18:09 to 18:17 UTC) gave SIGNOFF
PARTIAL with slack and electrical OPEN: every failure is on the pending
list.

Project clock checks (flow/checks.mk on 6_final.odb with 6_final.spef, one
corner a session):

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
     - TT
     - limit
   * - core_clk insertion
     - 241.0 to 294.4 ps
     - 161.7 to 202.0 ps
     - 189.1 to 234.1 ps
     - 350 ps at SS
   * - tx_clk to the lane launch registers
     - 162.0 to 187.4 ps
     - 105.1 to 129.3 ps
     - 124.5 to 148.9 ps
     - 350 ps at SS
   * - skew core_clk / tx_clk / ring_clk
     - 53.5 / 37.4 / 51.8 ps
     - 40.2 / 32.1 / 33.4 ps
     - 45.0 / 33.4 / 40.1 ps
     - 80 ps
   * - forwarded clock spread
     - 23.9 ps
     - 22.2 ps
     -
     - 120 ps
   * - SLVT share
     - 2.6% of 125,833 cells
     -
     -
     - 35%

Lane windows, data minus forwarded clock at the pins (ps), every lane within
plus or minus 40 ps:

::

  lane    ss_min    ss_max    ff_min    ff_max  result
     0      -9.4      24.7      -6.2      11.9  pass
     1      -9.6      25.1      -6.3      12.2  pass
     2     -10.0      25.9      -6.4      12.6  pass
     3      -9.4      28.6      -6.1      15.3  pass
     4      -9.1      25.6      -6.1      12.5  pass
     5      -9.3      24.3      -6.2      11.7  pass
     6     -10.0      24.7      -6.6      11.9  pass
     7      -9.7      25.4      -6.3      12.3  pass

Scan (tb/scan/scan.mk inside make signoff): the shift simulation through all
16 chains of the final netlist passes (flush and random pattern), and its
bad case (two flops exchanged in chain 3) fails as it must. The four-state
reset run passes (995 samples over 16 ring_clk cycles after release, no
control output unknown). Its bad case with the tx reset skipped does not
fail, as on the fifth and sixth runs (row reset_x_case); the bad case with
core and tx resets skipped fails as it must.

Views (make views inside make signoff): GDS, LEF, netlists, SPEF, Liberty at
SS, TT and FF (one session a corner) and both modes' SDC were written.

ECO stage after the run
-----------------------

The ECO stage was changed after this run (65f62ac): ``-skip_pin_swap``, and
passes that each start from the extraction annotated again, up to
``ECO_PASSES`` = 4. A continuation of this run's build (a clone of 65f62ac,
the stages up to detailed routing taken from this run's build folder; make
reran only the ECO stage) read -17.4 ps before repair and +3.0 ps on the
extraction after its first pass (27 Vt swaps, 4 cells sized up). Its later
passes only sized the same 4 cells up again, and the stage then stopped on
its own guard, which refuses any change that is not a Vt flavour of the
same cell (``_135228_`` NOR2x1 to NOR2x2). The stage now skips last-gasp
moves, puts any such change back before a pass is judged, and stops when a
pass adds no swap (10a865e).

A second continuation at 10a865e (same way, only the ECO stage rerun, 8
threads): worst setup -17.4 ps before repair; the first pass swapped 34
cells to a faster flavour with nothing to put back and read -4.1 ps on the
extraction; the second pass added no swap, so the stage stopped there. Vt
swaps alone therefore do not close the six tracker endpoints on this
route: the +3.0 ps of the first continuation came from the 4 size changes,
which the routed database cannot take without rerouting, and the sixth
run's +6.7 ps rested on pin swaps as well. The make signoff of this
continuation was stopped in its final stage to free the cores for a recheck
of this run's sign-off; it has no sign-off result.

Noticed and left alone
----------------------

- The repair after the tree (5_3) found 8,934 hold endpoints and inserted
  10,311 hold buffers (pending row cell_count).
- Stage times from 5_3 to 6_1 grew by 1,058 s against the sixth run; the
  share of the SDC's second reading was not measured.
