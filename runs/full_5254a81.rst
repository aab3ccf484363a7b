Sixth full run: make signoff from a clean checkout (5254a81)
============================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone of
5254a81 with an empty build folder, on 2026-12-25, started at 07:18 UTC in
one command that ran to its end without a restart. The flow inputs against
the fifth run (runs/full_fd0bf09.rst): one tie cell for each tie load at
placement (26a94aa), a setup margin of 30 ps in the repair at global route
(48afeb1), and each lane's scan tap in the lane row beside its launch flop
(5254a81); the trials that chose them are in runs/trials_5254a81.rst. The
RTL is that of cdab1bf (frozen). The shift-mode hold stage at global route
(b419eab) came after this run started and is not in it.

A CI rehearsal of b419eab (clean clone, ``env -i`` with an empty HOME,
``THREADS=4 bash .ci/run``) passed in 17 minutes beside this run.

Stages to global route
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures (SS and FF, flow analysis)
   * - 1 synthesis
     - 71
     -
   * - 3 power grid
     - 70
     -
   * - 4_1 global placement
     - 436
     -
   * - 4_2 scan stitch
     - 8
     - 14 core_clk chains of 1,530 or 1,531 flops, ring_clk 1,065, tx_clk 925;
       14 synchronizer first stages kept off the chain ends; scan wire
       estimate 34,556 um
   * - 4_3 placement with repair
     - 217
     - 1,327 port buffers; 37 TIELO and 29 TIEHI cells, one for each tie
       load; core_clk -14.6 ps (TNS -394.6 ps, 120 endpoints), tx_clk
       +61.3 ps; 106,337 cells, SLVT 0.6%, 56.1%
   * - 5_1 tree
     - 106
     - leaf balance: 8 leaf buffers, 5 of 900 gates moved up
   * - 5_2 lanes
     - 330
     - data minus forwarded clock -9.8 to +23.9 ps (SS), -6.7 to +11.5 ps
       (FF), every lane within 0.6 ps of the others; forwarded clocks within
       15.9 ps (SS) and 16.1 ps (FF)
   * - 5_3 repair
     - 779
     - setup core_clk -13.5 ps (35 endpoints), tx_clk +24.3 ps; hold
       core_clk -5.6 ps (4 endpoints); 8,958 hold endpoints, 11,701 hold
       buffers; 124,164 cells, SLVT 2.1%, 60.8%
   * - 5_4 shift-mode hold
     - 307
     - ring_clk branch 7 buffers (241.8 to 349.1 ps), tx_clk branch 1
       (343.1 to 353.4 ps), core 355.7 ps; 530 hold endpoints, 1,120 hold
       buffers; scan_clk hold +9.8 ps
   * - 6_1 global route
     - 671
     - no overflow (35.30%; M2 48.49%, M3 57.02%); 1,241,666 um; 29 slew
       misses repaired (41 buffers); setup repair to the 30 ps margin: 2,249
       endpoints under it, 500 cells resized, 91 buffers, 187 left under it
       (RSZ-0062); 463 hold buffers; setup core_clk +2.5 ps, tx_clk +32.3 ps;
       hold +10.0 ps; 125,887 cells, SLVT 2.4%, 61.2%

Detailed route onwards
----------------------

.. image:: final_5254a81.png
   :width: 300

Detailed routing (6_2, 8 threads, 117,766 fill and decap cells placed
first): 5,853 s, peak 46.2 GB resident (time's figure) beside the 48 GB swap
file. Violations by iteration: 52,758, 12,552, 10,845, 582, 69, 24, 14, 14,
0. 1,002,632 um of wire, 1,484,191 vias; check_antennas found no net or pin
violation.

ECO stage (6_3, 566 s), on the extracted routed wires with SS and FF
loaded: worst setup -3.4 ps and worst hold +3.4 ps before repair (the fifth
run: -43.1 ps at 688 endpoints). Five cells went to SLVT
(``_090079_``, ``_102349_``, ``_114885_``, ``place15547``, ``place15469``),
after which worst setup was +6.7 ps and hold +3.4 ps; eco_apply.tcl applied
the five swaps to the routed database.

Final stage (6_final, 298 s; GDS 15 s): core_clk setup +6.7 ps, tx_clk
+44.1 ps, hold +3.4 ps (core_clk), +3.7 ps (tx_clk), +8.7 ps (ring_clk);
125,887 cells, SLVT 2.4%, 61.2%; 83 nets renamed that shared a port's name.

Worst setup endpoints after the ECO (flow report, SS, extracted):

::

  u_read_engine.current_slot[0]_reg/D                  6.73
  u_dword_aligner.waiting_beat[3].stored[119]_reg/D    6.88
  u_read_engine.current_select[30]_reg/D               7.06
  u_dword_aligner.waiting_beat[2].stored[112]_reg/D    7.84
  u_tlp_tracker.follows[634]_reg/D                     8.44

The fifth run's worst path (into ``u_tlp_tracker.follows[634]``, -30.6 ps
at sign-off) now has +8.4 ps in the flow's analysis: the repair at global
route worked to 30 ps over the estimate, and the routed wires came out
within 6 ps of the global route's figure (+2.5 ps) instead of 34 ps under it.

Sign-off and the project's checks
---------------------------------

After the final stage, make signoff ran the views, ``signoff run
signoff/dongting_egress.toml -j 8 --record``, the clock checks and the scan
checks side by side (about 10:11 to 11:21 UTC; the clocks group took 80
minutes). The whole command took 14,579 s (4 h 3 min) and exited 2:
sign-off failed, and so did one scan case (reset-x-case, a listed miss).

Sign-off: SIGNOFF FAIL, 25 checks passed; failed slack; open electrical;
not applicable lock (the clone has no copy of the locked limits beside it;
``signoff lock`` in the project checkout passes), frozen, antenna, rebuilt,
levels, faults and record (its 18 figures were written to runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, size, structure, grid, design, bench, coverage, crossings, lvs, macros, power, parasitics, corners, ir, gatesim, drc, routing, mutants, rtl, clocks, sdc, constrained, exceptions, goals, equiv
     - pass. equiv: 369 outputs, 23,440 registers, their clocks and resets and 1,460 macro inputs proved equal to the synthesized netlist; rtl: 40 of 72,888 compare points rest on 20,000 random cycles; gatesim 18 of 18 (synthesized and final netlists, nine tests each); power 120.1 mW (TT, workload; an estimate, with the register file's 1.5 mW each); IR drop VDD 1.936% (13.6 mV at clkbuf_3_3_0_core_clk_root), VSS 1.627% (11.4 mV), limit 2.5%, estimates; routing: 0 of 127,660 nets open, no short or rule violation; drc: 258 rules on 77 of 384 windows, no judged marker, the GDS matches the database; lvs: traced metal to the cell pins (the kit has no device deck); clocks: clock-pin slew at TT 58.8 ps (limit 60), port skew within limits in both modes; crossings 7 of 7; mutants 28 of 30 and 18 of 20 (the same four survivors); coverage 99.16% lines, 97.98% branches
   * - slack
     - setup func SS -0.4 ps at one endpoint (the input port xbar_tdata[27] into ingress[0].u_ingress.malformed_reg/D); TT +20.4, FF +24.7 ps; every lane output met (worst +11.1 ps, tx_data[155]); hold func met (SS +21.9, TT +13.6, FF +3.4 ps); hold shift SS -1.4, TT -2.3, FF -3.8 ps, each at one endpoint (the input port scan_in[7] into u_ring_node.word[33]_reg/SI); shift setup +4.43 ns; one stale pending row (lane output setup)
   * - electrical
     - slew at FF only, both modes: 19 pins over 0.32 ns, worst _099265_/A2 0.3235 ns, all loads of one 92-load net (net13146, driven by one BUFx10); SS and TT pass; capacitance passes; every port buffered; the tie-net pins of the fifth run pass

Against the fifth run: setup at SS from -30.6 ps at 69 endpoints to -0.4 ps
at one (a port path); the lane output miss and lane 3's window are gone;
shift hold at FF from -7.9 ps at 37 endpoints to -3.8 ps at one (a port
path); the tie-net slew is gone, and a new slew miss of up to 3.5 ps sits
on one buffered net at FF.

Worst setup path at SS (sign-off's report): the 0.4 ns input delay counts
from the core's mean clock arrival (the reference register's clock at 286.5
ps), and the port passes three hold buffers (hold20757, hold35154,
hold35522; 89 ps together) before its port buffer, then nine logic cells
into ``malformed``; the capturing clock arrives at 246.0 ps after the
period. The flow's report after the ECO stage (SS and FF in one session)
read +6.7 ps worst and did not show this path; the difference was not
traced.

Worst shift-mode hold path at FF (sign-off's report): ``scan_in[7]``, with a
minimum input delay of 0 from the core tree's mean arrival (180.8 ps),
reaches the ring chain's first flop through its port buffer at 210.9 ps,
while that flop's shift clock (through the ring mux's seven balance
buffers) arrives at 200.8 ps; uncertainty and hold time leave it 3.8 ps
short. The fifth run's miss between the tx and core branches of
``u_credit_sync`` now has +2.9 ps.

After the run the pending rows were rewritten with this run's figures, and
the stale lane output row and the lane window row were removed. A recheck on
the same final database with that pending list (``signoff run
signoff/dongting_egress.toml --only slack,electrical -j 8 --out
build/signoff/pending_check``, 11:24 to 11:43 UTC) gave SIGNOFF PARTIAL with
slack and electrical OPEN: every failure is on the pending list.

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
     - 243.9 to 290.8 ps
     - 164.5 to 200.4 ps
     - 191.9 to 230.0 ps
     - 350 ps at SS
   * - tx_clk to the lane launch registers
     - 161.5 to 183.9 ps
     - 104.6 to 126.0 ps
     - 124.0 to 145.6 ps
     - 350 ps at SS
   * - skew core_clk / tx_clk / ring_clk
     - 46.9 / 42.2 / 51.6 ps
     - 36.0 / 36.0 / 32.9 ps
     - 38.1 / 37.0 / 39.8 ps
     - 80 ps
   * - forwarded clock spread
     - 23.0 ps
     - 21.3 ps
     -
     - 120 ps
   * - SLVT share
     - 2.4% of 125,887 cells
     -
     -
     - 35%

Lane windows, data minus forwarded clock at the pins (ps), every lane within
plus or minus 40 ps:

::

  lane    ss_min    ss_max    ff_min    ff_max  result
     0      -9.4      24.7      -6.2      11.9  pass
     1      -9.6      25.1      -6.3      12.2  pass
     2     -10.1      25.9      -6.6      12.6  pass
     3      -9.3      25.2      -6.3      11.9  pass
     4      -8.4      27.9      -5.2      14.3  pass
     5      -9.5      24.7      -6.3      11.7  pass
     6      -8.7      25.8      -5.2      13.0  pass
     7      -9.7      25.6      -6.3      12.4  pass

Routing added 0.8 to 4.2 ps to each lane's latest output at SS (lane 3:
+23.9 to +25.2 ps, against +27.6 to +42.3 ps on the fifth run, where its
scan taps stood away from their flops).

Scan (tb/scan/scan.mk inside make signoff): the shift simulation through all
16 chains of the final netlist passes (flush and random pattern), and its
bad case (two flops exchanged in chain 3) fails as it must. The four-state
reset run passes (1,003 samples over 16 ring_clk cycles after release, no
control output unknown). Its bad case with the tx reset skipped does not
fail, as on the fifth run (row reset_x_case: the core reset clears the tx
side); the bad case with core and tx resets skipped fails as it must.

Views (make views inside make signoff): GDS, LEF, netlists, SPEF, Liberty at
SS, TT and FF (one session a corner) and both modes' SDC were written.

Noticed and left alone
----------------------

- The repair after the tree (5_3) again found about 9,000 hold endpoints
  (8,958) and inserted 11,701 hold buffers; the cause is in the pending row
  cell_count (scan SI, D and register-file pins short of the margin).
- The flow's two-corner reports and sign-off disagree by about 7 ps on the
  one port path that misses setup; input ports are timed against the mean
  clock arrival, which each tool finds on its own.
- The electrical repair at global route leaves a 92-load net whose slew is
  0.3 ps to 3.5 ps over the limit at FF only after routing. A probe after
  the run swapped its driver (place13146) to BUFx10_ASAP7_75t_SL on the
  final database (FF, with the SPEF, a session of its own): the worst pin
  then read 0.3213 ns, still over, so a Vt swap in the ECO stage would not
  clear it.

Trial after the run: slew margin of 30% at global route
-------------------------------------------------------

The FF slew miss sits on a net that the global route's estimate put at
234 ps at FF (limit 320 ps, inside the repair's 20% margin) and the routed
wires at 323.5 ps. flow/global_route.tcl now takes its slew margin from
``GRT_SLEW_MARGIN_PCT`` = 30. A trial of the global-route stage alone on
this run's 5_4 database (a build folder of its own, 8 threads, the other
settings unchanged):

.. list-table::
   :header-rows: 1

   * - figure
     - this run (20%)
     - trial (30%)
   * - slew misses found, buffers inserted
     - 29, 41 in 29 nets
     - 85, 128 in 82 nets
   * - the net of _099265_/A2 (FF, global-route estimate)
     - 92 loads on one BUFx10, 234 ps
     - 76 loads on a BUFx16f, 172 ps
   * - setup core_clk / tx_clk (SS), hold
     - +2.5 / +32.3 ps, +10.0 ps
     - +2.5 / +33.4 ps, +9.9 ps
   * - hold buffers, cells
     - 463, 125,887
     - 468, 125,977
   * - overflow
     - 0 (35.30%)
     - 0 (35.30%)
   * - stage time
     - 671 s
     - 1,081 s

The routed slew of that net with the change has not been measured; the miss
stays pending until a full run shows it gone.
