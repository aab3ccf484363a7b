Fifth full run: make signoff from a clean checkout (fd0bf09)
============================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone of
fd0bf09 with an empty build folder, on 2026-12-25. The flow inputs are those
of 2cd24a0 (later commits change docs and run records only): the RTL of
cdab1bf, the synthesis of e7eae9a, the tree of be235a5, and the stages of
c42960e and 2cd24a0 (Vt-swap ECO, shift-mode tree balance with scan_en free,
port buffers, M7 to M9 straps, bump pads as IR feeds).

The first start stopped after the placement stage, in its picture step:
``xvfb-run`` was not installed on this machine (exit 127, and make deleted
4_3_place.odb). After ``apt-get install xvfb`` the same command was started
again in the same checkout and build folder; the content stamps of stages 1
to 4_2 were unchanged, so it went on from the placement stage. Every stage's
figures below come from that one build folder. An earlier start of the same flow
inputs (2cd24a0, 2026-12-24, on the machine before this one), cut off in
detailed routing by a restart and not recorded apart, gave the same figures
stage by stage up to global route: the flow repeats at 8 threads.

A CI rehearsal of fd0bf09 (clean clone, ``env -i`` with an empty HOME,
``THREADS=4 bash .ci/run``) passed in 21 minutes on this machine beside the
first start.

Stages to global route
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures (SS and FF, flow analysis)
   * - 1 synthesis
     - 108
     -
   * - 3 power grid
     - 107
     -
   * - 4_1 global placement
     - 499
     -
   * - 4_2 scan stitch
     - 13
     - 14 core_clk chains of 1,530 or 1,531 flops, ring_clk 1,065, tx_clk 925;
       chain ends on 1,193 reset flops (2 end flops moved into stripes without
       one); 14 synchronizer first stages kept off the ends; scan wire
       estimate 34,556 um
   * - 4_3 placement with repair
     - 215
     - core_clk -14.6 ps (TNS -394.6 ps, 120 endpoints), tx_clk +61.3 ps;
       1,327 port buffers; 106,280 cells, SLVT 0.6%, 56.1%
   * - 5_1 tree
     - 112
     - leaf balance: 8 leaf buffers, 5 of 900 gates moved up
   * - 5_2 lanes
     - 326
     - data minus forwarded clock -10.2 to +27.6 ps (SS), -6.9 to +12.8 ps
       (FF); forwarded clocks within 16.1 ps (SS) and 16.3 ps (FF)
   * - 5_3 repair
     - 913
     - setup core_clk -13.5 ps (35 endpoints), tx_clk +24.3 ps; hold
       core_clk -5.6 ps (4 endpoints); 8,960 hold endpoints found (worst at
       the register files' write data pins, -58.7 ps), 11,704 hold buffers;
       124,109 cells, SLVT 2.1%, 60.8%
   * - 5_4 shift-mode hold
     - 368
     - ring_clk mux branch 241.8 to 349.1 ps (7 buffers), tx_clk mux branch
       343.1 to 353.5 ps (1), core 355.7 ps; 526 hold endpoints, 1,114 hold
       buffers; scan_clk hold +9.9 ps
   * - 6_1 global route
     - 608
     - no overflow (35.3% of resources; M2 48.4%, M3 57.0%); 1,242,412 um;
       33 slew misses repaired, 416 hold buffers; setup core_clk -9.3 ps
       (13 endpoints, TNS -60.0 ps), tx_clk +0.4 ps; hold +9.9 ps;
       125,735 cells, SLVT 2.1%, 61.1%

Worst setup endpoints at global route (SS):

::

  u_buffer_manager.header_write_data[51]_reg/D   -9.33
  u_buffer_manager.header_write_data[19]_reg/D   -6.31
  u_buffer_manager.header_write_data[14]_reg/D   -5.78
  u_buffer_manager.header_write_data[24]_reg/D   -5.77
  u_buffer_manager.header_write_data[6]_reg/D    -5.45

Detailed route onwards
----------------------

.. image:: final_fd0bf09.png
   :width: 300

Detailed routing (6_2, 8 threads, 118,036 fill and decap cells placed
first): 6,191 s for the stage, peak 45.95 GB resident (time's figure; the
router's own peak 44.9 GB), beside a 48 GB swap file that stayed unused.
Violations by iteration: 53,452, 12,428, 10,955, 699, 46, 25, 16, 16, 0.
1,002,030 um of wire, 1,481,200 vias; check_antennas found no net
violation.

ECO stage (6_3, 564 s): a global route in the session, extraction, and
``repair_timing -sequence vt_swap`` on the extracted wires (flow analysis
with SS and FF loaded). Before: worst setup -43.1 ps, 688 endpoints, worst
hold +1.0 ps. The stage swapped 230 cells to SLVT (build/flow/
6_3_eco_swaps.txt; from RVT and LVT, same footprints and pins) and could not
repair every miss (RSZ-0062). After: core_clk setup -30.6 ps at 67 endpoints
(TNS -827.1 ps), tx_clk +5.0 ps, hold +1.0 ps (core_clk), +4.0 ps
(tx_clk), +9.3 ps (ring_clk). eco_apply.tcl applied the 230 swaps to the
routed database as saved.

Final stage (6_final, 284 s; GDS 15 s): 125,735 cells, SLVT 2.3%,
utilization 61.1%; 83 nets renamed that shared a port's name. The flow's own
report, with both corners in one session, shows the forwarded clocks at
about -100 ps for setup and hold, which is the mixing of corners in one
session (see runs/full_e7eae9a.rst); the lane check and sign-off judge them
one corner at a time.

Worst setup path after the ECO (flow report, SS, extracted):

::

  Startpoint: ingress[3].u_ingress.front[272]_reg (core_clk)
  Endpoint: u_tlp_tracker.follows[634]_reg (core_clk)
     284.0  clock network delay (launch)
     ...    AOI21 OR3 OA211 OA211 OA31 OA21 OR3 AND4, 4 buffers, NOR2
     935.9  v _135247_/Y (NOR2x2_ASAP7_75t_SL)
     985.5  v place11065/Y (BUFx5_ASAP7_75t_SL), fanout 39, 35.9 fF
    1128.3  v _139500_/Y (AO32x1_ASAP7_75t_SL), 142.8 ps with the wire
     232.1  clock network delay (capture), 21.9 CRPR, -27.0 uncertainty
     -30.6  slack

  u_tlp_tracker.follows[634]_reg/D   -30.64
  u_tlp_tracker.follows[631]_reg/D   -30.16
  u_tlp_tracker.follows[636]_reg/D   -29.97
  u_tlp_tracker.follows[633]_reg/D   -28.08
  u_tlp_tracker.follows[632]_reg/D   -27.25

The worst paths run from an ingress channel's front TLP into the tracker's
waits-for matrix (``follows``): a 39-load net spread over the tracker's rows
and the capture clock 51.9 ps earlier than the launch clock (284.0 against
232.1 ps), of which pessimism removal gives back 21.9 ps. No register file lies on them, so these figures do not rest on
the typical-only SRAM view.

Sign-off and the project's checks
---------------------------------

After the final stage, make signoff ran the views, ``signoff run
signoff/dongting_egress.toml -j 8 --record``, the clock checks and the scan
checks side by side (05:07 to 06:19, 72 minutes). make signoff exited 2:
sign-off failed, and so did the lane window and one scan case.

Sign-off: SIGNOFF FAIL, 23 checks passed; failed slack, clocks, electrical
and ir; not applicable lock (the clone has no copy of the locked limits
beside it; ``signoff lock`` in the project checkout passes), frozen,
antenna, rebuilt, levels, faults and record (its 18 figures were written to
runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, size, structure, grid, design, bench, coverage, crossings, lvs, macros, power, parasitics, corners, gatesim, drc, routing, mutants, rtl, exceptions, constrained, sdc, goals, equiv
     - pass. equiv: every output, register, clock, reset and macro input proved equal to the synthesized netlist; rtl: 40 of 72,888 compare points rest on 20,000 random cycles; gatesim 18 of 18 (synthesized and final netlists, nine tests each); power 120.1 mW (TT, workload; an estimate, with the register file's 1.5 mW each); routing: no open, short or rule violation; drc: 258 rules on 77 of 384 windows, no judged marker, the GDS matches the database; lvs: traced metal to the cell pins (the kit has no device deck), no open or short; crossings 7 of 7; mutants: the same four survivors
   * - slack
     - setup func SS -30.6 ps (69 of 49,201 endpoints, -0.828 ns in all; TT +135.6, FF +209.0); lane output setup SS -3.3 ps at tx_data[121] (3 of 377); hold func met (SS +20.7, TT +10.4, FF +1.0 ps); hold shift SS -0.9 and TT -0.8 ps at scan_in[7] into u_ring_node.word[33]_reg/SI, FF -7.9 ps at 37 endpoints (u_credit_sync.held_delivered into credit_delivered); shift setup +4.43 ns; two stale pending rows (func hold at TT and FF)
   * - clocks
     - every item passes: clock-pin slew at TT 58.2 ps (limit 60), port skew within limits in both modes; one stale pending row (TT clock slew)
   * - electrical
     - slew over 0.32 ns at 10 pins (SS) and 2 (TT, FF) in both modes, worst u_dword_aligner.offset_source[9]_reg/D 0.358 to 0.368 ns, on a constant net that one TIELOx1 drives into 37 loads; capacitance passes; every port buffered; one stale pending row (port buffers)
   * - ir
     - VDD 1.97% (13.8 mV at clkbuf_3_3_0_core_clk_root), VSS 1.63% (11.4 mV), limit 2.5%; estimates with the register file's 1.5 mW each; two stale pending rows

Every failure of this run is a miss listed in signoff/pending or a pending
row with nothing left under it; those rows were removed after the run, and
the rows of the real misses were rewritten with this run's figures (8022296).
A recheck on the same final database with that pending list (``signoff run
signoff/dongting_egress.toml --only slack,electrical,ir -j 8 --out
build/signoff/pending_check``, 14 minutes) gave SIGNOFF PARTIAL: slack and
electrical OPEN (every failure pending), ir PASS. The clocks group, whose
only failure was the removed row, was not rerun (65 minutes).

Worst hold path in shift mode at FF (sign-off's report): the launching
register sits behind the tx_clk root mux, whose shift-mode balance buffer
the flow chose on the latest arrival (arrival_max_rise, the SS figure with
SS and FF loaded); at FF its clock gate output arrives at 164.5 ps, the
capturing core_clk gate at 231.8 ps, and two hold buffers on the data path
leave it 7.9 ps short.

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
     - 245.4 to 297.0 ps
     - 165.3 to 203.8 ps
     - 193.2 to 236.1 ps
     - 350 ps at SS
   * - tx_clk to the lane launch registers
     - 161.5 to 184.2 ps
     - 104.7 to 126.4 ps
     - 124.1 to 145.9 ps
     - 350 ps at SS
   * - skew core_clk / tx_clk / ring_clk
     - 51.6 / 41.2 / 51.9 ps
     - 38.5 / 35.5 / 33.0 ps
     - 42.9 / 36.8 / 40.0 ps
     - 80 ps
   * - forwarded clock spread
     - 21.6 ps
     - 19.8 ps
     -
     - 120 ps
   * - SLVT share
     - 2.3% of 125,735 cells
     -
     -
     - 35%

Lane windows, data minus forwarded clock at the pins (ps):

::

  lane    ss_min    ss_max    ff_min    ff_max  result
     0     -10.3      23.4      -6.7      11.5  pass
     1     -10.5      25.0      -6.8      12.1  pass
     2     -10.2      33.9      -5.9      15.9  pass
     3      -5.1      42.3      -3.8      19.7  FAIL
     4     -10.5      24.9      -7.0      11.9  pass
     5     -10.3      24.9      -6.9      12.0  pass
     6     -10.8      24.2      -6.9      11.5  pass
     7     -10.5      23.8      -6.9      11.6  pass

Lane 3 ends 2.3 ps outside the window at SS; at the lane stage it was
+27.6 ps, so routing added about 15 ps to that lane's latest output
(tx_data[121]). This is the same lane as the sign-off output setup miss.

Scan (tb/scan/scan.mk inside make signoff): the shift simulation through all
16 chains of the final netlist passes (flush and random pattern), and its
bad case (two flops exchanged in chain 3) fails as it must. The four-state
reset run passes: every control output, scan_out[0] to [15] among them, is
known within 16 ring_clk cycles after release (1,003 samples); the chain
ends on reset flops (c42960e) removed the fourth run's unknown scan_out[2],
[3] and [5]. Its bad case, the tx reset skipped, no longer fails: with the
core reset alone, no control output stays unknown on this netlist, so the
case fails where the check must (pending row reset_x_case). A second bad
case, core and tx resets skipped (0e8d4a5), was run apart on this netlist
with ``make -f tb/scan/scan.mk reset-x-case-core-tx`` and fails as it must
(one scan_out bit unknown from release on); the scan checks of make signoff did
not yet include it.

Views (make views inside make signoff): GDS, LEF, netlists, SPEF, Liberty at
SS, TT and FF (one session a corner) and both modes' SDC were written.

Noticed and left alone
----------------------

- The repair after the tree (5_3) found 8,960 hold endpoints and inserted
  11,704 hold buffers; the fourth run's same stage inserted 1,698. The worst were at the register files' write-data pins (-58.7 ps).
  The cause of the rise (port buffers, the stronger clock-gate clones, or
  the shift-mode paths) was not traced.
- Setup at SS lost 34 ps between the global route's estimate (-9.3 ps) and
  the extracted route (-43.1 ps before the ECO); the fourth run lost 14 ps.
- The ECO stage ran out of Vt swaps with 67 endpoints still missing in its
  own analysis (RSZ-0062); sizing and buffering on the routed database are
  not part of the stage (runs/full_e7eae9a.rst).

Trial after the run: one tie cell a load
----------------------------------------

flow/place.tcl now runs ``repair_tie_fanout`` for the TIELO and TIEHI cells
before the electrical repair (the electrical slew miss above). A trial of the
placement stage alone, in a build folder of its own holding this run's
stages 1 to 4_2 (their stamps unchanged, so only 4_3 ran, 8 threads),
inserted 37 TIELOx1 and 29 TIEHIx1 cells, one for each tie load. Placement
timing was unchanged: core_clk -14.6 ps (TNS -394.6 ps, 120 endpoints),
tx_clk +61.3 ps; 106,337 cells against 106,280. The stages after placement
and sign-off have not run with it; the slew miss stays pending until a full
run shows it gone.
