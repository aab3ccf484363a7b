Fourth full run: &nf synthesis and the tree of be235a5 (e7eae9a)
================================================================

``make -f flow/flow.mk build/flow/6_1_global_route.odb THREADS=8`` at
e7eae9a on a clean build folder: the RTL of cdab1bf, the synthesis that maps
the core logic with ``&nf`` (runs/place_syn_nf.rst) and the clock tree of
be235a5 (runs/tree_be235a5.rst). It ran beside a CI rehearsal; detailed
routing was not started in this run, since the router's memory at this size
is still open (runs/full_309d1f1.rst).

.. image:: place_syn_nf.png
   :width: 300

Figures
-------

Placement (SS, ideal clocks): core_clk -25.8 ps (TNS -1,098.9 ps, 145
endpoints), tx_clk +56.3 ps; 96,627 synthesized and 105,363 placed cells,
56.1% of a 35,615 um2 core. Scan: 14 core_clk chains of 1,530 or 1,531
flops, one ring_clk chain of 1,065 and one tx_clk chain of 925.

Clock trees after the lane stage (``make -f flow/checks.mk clock-report`` on
5_2_lanes.odb, SS, placement estimates; the leaf balance added 12 leaf
buffers and moved 4 of 900 gates):

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - core_clk insertion
     - 252.6 to 312.9 ps
     - 350 ps
   * - core_clk skew
     - 60.3 ps
     - 80 ps
   * - tx_clk to the lane launch registers
     - 165.6 to 183.6 ps
     - 350 ps
   * - tx_clk skew
     - 42.3 ps
     - 80 ps
   * - ring_clk skew
     - 51.8 ps
     - 80 ps

Lanes at the end of the lane stage, data minus forwarded clock at the pins:
-11.0 to +27.4 ps at SS and -6.9 to +12.9 ps at FF, every lane within
40 ps; the forwarded clocks spread 17.8 ps (SS) and 16.6 ps (FF) against
120 ps.

Stage times: synthesis 98 s, grid 67 s, global placement 472 s, detailed
placement with repair 250 s, tree 121 s, lane stage 362 s.

Repair after the tree (5_3, SS and FF, placement estimates, 865 s, 1,698
hold buffers):

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS / TNS (ps), endpoints
     - hold WNS / TNS (ps), endpoints
   * - core_clk
     - -0.2 / -0.3, 2
     - -8.0 / -50.9, 39
   * - tx_clk
     - +23.3
     - -11.2 / -219.6, 41
   * - ring_clk
     - +5,232.2
     - +3.8

122,280 cells, SLVT 1.9%, utilization 60.5% of the core. On the older
synthesis the same stage ended at core_clk -57.5 ps with 9,793 hold buffers
(runs/tree_be235a5.rst).

Shift-mode hold (5_4): scan_clk hold +10.0 ps.

Global route and its repair (6_1, 844 s, 977 hold buffers), worst over SS
and FF on the route's estimates:

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS / TNS (ps), endpoints
     - hold WNS (ps)
   * - core_clk
     - -15.3 / -19.3, 5
     - +9.5 (met)
   * - tx_clk
     - +2.1
     - +9.7 (met)
   * - ring_clk
     - +5,135.1
     - +10.0 (met)

No overflow on any layer; 34.3% of the resources used (M2 47.6%, M3 55.7%,
M4 30.1%, M5 37.1%, M6 13.2%, M7 12.4%); 1,217,782 um of wire. 123,818
cells, SLVT 1.9%, utilization 60.8%. Worst setup endpoints:

::

  ingress[2].u_ingress.malformed_reg/D                      -15.27  (from xbar_tdata[539])
  u_tlp_tracker.older[597]_reg/D                            -1.66
  u_buffer_manager.np_entry[3].np_gate.gate_leaf1/ENA       -1.03  (clock gating)
  u_tlp_tracker.rows_written[2]_reg/D                       -0.74
  u_tlp_tracker.rows_written[113]_reg/D                     -0.64

The worst path starts at a crossbar data port, so it rests on the input's
port budget.

Detailed routing, final stage and make signoff (2026-12-24)
-----------------------------------------------------------

The same build folder was carried on by ``make -f flow/flow.mk final
THREADS=8`` and then ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from
the checkout of 96766f2. The stamps showed every stage up to global route
unchanged (flow inputs as at e7eae9a), so only detailed routing, the ECO
stage and the final stage ran; the earlier stages are those of the clean
build above.

.. image:: final_e7eae9a.png
   :width: 300

Detailed routing (6_2, 8 threads, fill and decaps placed first): 6,009 s
wall, peak 43.6 GB resident, with a 48 GB swap file beside the machine's
47 GB of RAM (README, notes). Violations by iteration: 51,691, 11,869,
10,483, 695, 47, 19, 5, 3, 2, 2, 1, 1, 0. 984,713 um of wire, 1,465,546
vias, no antenna violation (check_antennas).

ECO stage (6_3, ECO_REPAIR = 0): extraction gave setup -29.3 ps at SS and
hold +3.8 ps over SS and FF, flow analysis with both corners loaded. Its
repair, tried first on global-route parasitics, stopped with RSZ-0074 (the
resizer found no route to every pin of a net, with the saved guides and with
a new global route); a Steiner-estimate repair crashed in the global
router's callback (signal 11 in GlobalRouter::addDirtyNet). The stage runs
with its repair off. A trial apart (build folder of its own, 6 threads), with
a new global route in the session, Steiner estimates for changed nets and
sizing only (no buffering, cloning or buffer removal), resized 27 cells (22
to a faster Vt, 5 up) and brought setup at SS from -29.3 ps to +0.5 ps on
those parasitics; its detailed route of the 79 changed nets then reported
connectivity breaks on 1,899 nets and crashed (signal 11), so that trial
gave no database. A second trial, Vt swap only (``repair_timing -sequence
vt_swap``) after a new global route in the session, swapped 27 cells (RVT
or LVT to SLVT, same footprints and pins, so no wire changes) and took setup
at SS from -29.3 ps to +0.5 ps on the extracted wires, hold unchanged at
+3.8 ps (flow analysis with SS and FF loaded, not sign-off). Without the
global route in the session the same swap crashed in the global router's
callback. A Vt-swap ECO, applied by name to the routed database as saved
before extraction, is the next version of the stage.

Final stage (6_final, 330 s; GDS 17 s): 123,818 cells, SLVT 1.9%,
utilization 60.8%. Worst setup paths after routing (flow report, SS):

::

  u_dword_aligner.waiting_beat[2].stored[110]_reg/D   -29.27  (from posted_bank[3] SRAM rdata_out[2])
  u_dword_aligner.waiting_beat[0].stored[110]_reg/D   -27.13
  u_tx_fifo.fifo_entry[6].data[219]_reg/D             -25.99
  u_tx_fifo.fifo_entry[7].data[219]_reg/D             -25.75
  u_dword_aligner.waiting_beat[3].stored[110]_reg/D   -24.89

On the worst path the SRAM read takes 239.8 ps (typical view with the 10%
derate, so an estimate) and the SRAM's clock pin arrives at 305.9 ps against
246.1 ps at the capturing flop, 60 ps of skew against the path.

Clock and lane checks on the routed database with its SPEF (``make -k -f
flow/checks.mk clock-checks``, rerun after a variable clash in checks.mk
stopped them inside make signoff):

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
     - TT
     - limit
   * - core_clk insertion
     - 238.0 to 300.3 ps
     -
     -
     - 350 ps
   * - tx_clk to the lane launch registers
     - 162.5 to 190.2 ps
     -
     -
     - 350 ps
   * - skew core_clk / tx_clk / ring_clk
     - 62.4 / 41.3 / 49.6 ps
     - 43.1 / 36.1 / 31.2 ps
     - 49.6 / 36.4 / 37.2 ps
     - 80 ps
   * - lane data minus forwarded clock
     - -10.4 to +40.6 ps (lane 3 fails by 0.6 ps at tx_data[127])
     - -7.0 to +18.9 ps
     -
     - +-40 ps
   * - forwarded clock spread
     - 28.5 ps
     - 26.0 ps
     -
     - 120 ps
   * - SLVT share
     - 1.9% (2,375 of 123,818)
     -
     -
     - 35%

Scan (``make -f tb/scan/scan.mk scan-checks`` inside make signoff): the
shift simulation through all 16 chains on the final netlist passes (flush
and random pattern), and its bad case (two exchanged flops) fails as it
must. The four-state reset simulation fails: scan_out[2], [3] and [5] stay
unknown after reset in functional mode, since those chains end on flops
without a reset; its bad case (no tx reset) fails as it must.

Views (``make views``): GDS, LEF, netlists, SPEF, Liberty at SS, TT and FF
(one session a corner) and the SDC of both modes were written.


Sign-off (``signoff run signoff/dongting_egress.toml -j 8 --record`` inside
make signoff, 2026-12-24, 95 minutes beside the views and checks):
SIGNOFF FAIL, 20 checks passed; failed crossings, routing, ir, drc, lvs,
slack, clocks, electrical; not applicable frozen, antenna, rebuilt, levels,
faults and record (its figures were written to runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, placement, structure, grid, macros, rtl, sdc, constrained, exceptions, corners, parasitics, power, equiv, gatesim, bench, coverage, mutants, goals
     - pass (equiv: 40 of 72,888 compare points by 20,000 random cycles; power 119.18 mW, an estimate with the register file's 1.5 mW each)
   * - slack
     - setup func SS -29.3 ps (151 endpoints); output setup -1.6 ps (tx_data[127]); hold func TT -0.8 ps, FF -6.7 ps (42); hold shift SS -97.8, TT -85.9, FF -80.7 ps
   * - clocks
     - clock-pin slew 68.3 ps at TT at 6 pins (limit 60); the rest pass
   * - electrical
     - slew up to 0.39 ns at the scan enable pins of clock gates (53 to 69 pins, limit 0.32 ns); 89 ports without a buffer
   * - ir
     - VDD 14.1%, VSS 10.6% (limit 2.5%) at u_buffer_manager.header_bank[1]
   * - routing
     - minimum area on M2 to M6 (21,599 on M2), corner spacing on M2 to M7, a few end-of-line and spacing markers; sign-off notes that no wire has a patch
   * - drc
     - V1 enclosure by M2 (23,588), M2 and M3 corner spacing, M4 spacing, V1 corner spacing, in 77 of 384 windows; 31 M2 pieces missing from the GDS
   * - lvs
     - the same 31 M2 pieces missing from the GDS; otherwise traced to the cell pins (no LVS deck for the kit)
   * - crossings
     - 6 of 7: the toml named u_tx_fifo.write_pointer[3]_reg, which the &nf netlist no longer uses for the Gray pointer; with the name removed, ``signoff run --only crossings`` passes 7 of 7

Cause found after the run: the ECO stage ran extract_parasitics before
writing 6_3_eco.odb, and extraction drops the router's patch wires (the
router reported no violation). Most of the routing check's minimum-area
misses, and perhaps the deck's V1 enclosure markers, come from that;
flow/eco.tcl now writes the database first (d397da4).

Project checks inside make signoff: the clock checks stopped at once on a
variable clash (views.mk's PARASITICS = extract reached checks.mk), fixed in
checks.mk and rerun on the same database (table above); scan shift passed
and the four-state reset run failed (scan_out[2], [3], [5]). make signoff
exited 2.

Recheck after the patch fix (``signoff run signoff/dongting_egress.toml
--only routing,drc,lvs -j 8 --out build/signoff/recheck``, 15 minutes, on
the final database rebuilt by ``make -f flow/flow.mk final`` at d397da4):
routing, drc (77 of 384 windows) and lvs found no miss of their own; they
failed only on the pending rows that no longer had anything under them,
which were then removed. The 31 M2 pieces missing from the GDS are gone as
well, so they were patch pieces too.
