Release 1.1 sign-off attempt: make signoff from a clean checkout (242f0c3)
==========================================================================

The layout of the release 1.1 RTL was built from an empty build folder on
2027-01-01 with ``make -f flow/flow.mk THREADS=8 DRT_THREADS=14
ECO_FINAL_VT=1 final`` at cf49cd8 (started 07:03 UTC, final database and
GDS at 11:06, 14,552 s). ``make views-release`` then built the
hand-off views from its final database in the same checkout (every view
check passing), and 242f0c3 commits them with the flow defaults that this layout needs
(``ECO_FINAL_VT`` 1, ``DRT_THREADS`` 14). ``make signoff
SIGNOFF_ARGS=--record`` then ran in a fresh clone of 242f0c3 whose
``build`` folder was the one the layout was built in. Every stage input and
setting of 242f0c3 equals those of the build (the commits between change
only the views, documents, the defaults to the values the build was made
with, and the Vt stage's check cases), so every stamp of the flow held and
``make signoff`` began at the views, which it built again from the final
database (the SDC and Liberty views, whose rules follow file dates) and
compared with the committed ones. It ended in SIGNOFF FAIL on one check,
``clocks`` (clock slew at TT), so release 1.1 is not signed off, and
a0fd20d takes the views and the two defaults back. The machine has 15 cores and 47 GB of RAM, with 48 GB of swap files
added as the README says.

Stages to the final database
----------------------------

Every figure up to the final database equals runs/layout_2dd6452.rst, the
release 1.1 layout built at 8 threads throughout on another machine:
placement, the tree's repair, the shift-mode hold repair, the global
route, the detailed route's violation counts at every iteration, the ECO
stage's figures and its reroute's via count, the Vt stage's 60 swaps and
the final summary. The detailed route and the ECO's reroute ran at 14
threads here.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (s)
     - peak resident memory (GB)
   * - 1 synthesis
     - 98,022 cells, 23,530 flops, 17,142.7 um2
     - 76
     - 0.5
   * - 2 floorplan to 3 power grid
     - die 156.654 x 234.981 um, 53.10% (floorplan check)
     - 91
     - 1.7
   * - 4_1 global placement
     -
     - 356
     - 1.8
   * - 4_3 placement with repair (``4_3_place_summary.rpt``)
     - ``core_clk`` -4.0 ps (2 endpoints), ``tx_clk`` +87.6 ps, 108,024
       cells, 56.2%
     - 170
     - 1.3
   * - 5_1 tree, 5_2 lanes
     -
     - 98 + 301
     - 2.4
   * - 5_3 repair after the tree (SS and FF)
     - setup -2.6 ps (11), hold -3.3 ps (2), 125,351 cells, 60.7%
     - 1,068
     - 2.9
   * - 5_4 shift-mode hold
     - ``scan_clk`` hold +10.0 ps, 127,128 cells
     - 593
     - 2.8
   * - 6_1 global route and its shift-mode hold (SS and FF)
     - ``core_clk`` +2.6 / +9.6 ps, ``tx_clk`` -4.3 ps (5) / +10.1 ps,
       127,811 cells, 61.3%, no overflow; shift hold +7.5 ps
     - 1,882 + 594
     - 4.4
   * - 6_2 detailed route (14 threads)
     - 53,550, 11,689, 10,409, 574, 54, 9, 9 and 0 violations
     - 3,953
     - 46.7
   * - 6_3 ECO: extraction, repair
     - -38.2 ps (203 endpoints) on the extraction; repair to +5.0 ps,
       hold +3.3 ps: 50 registers in SLVT, 9 new cells, 26 resized or
       moved, 77 nets to route again
     - 372 + 1,312
     - 9.9
   * - 6_3 ECO reroute (14 threads)
     - 80 nets; 5,872, 420, 225, 9 and 0 violations, no DRT-1231 stop;
       1,521,654 vias; 0 nets needed their wires back
     - 2,111
     - 46.6
   * - 6_4 Vt stage
     - -2.9 ps before, 60 cells to SLVT, +5.2 ps and hold +3.4 ps on
       the extraction
     - 1,056
     - 7.0
   * - 6_final (SS and FF in one session)
     - ``core_clk`` setup +5.2 ps, hold +3.4 ps; ``tx_clk`` +30.0 ps;
       ``ring_clk`` hold +6.2 ps; 128,251 cells, SLVT 2.6%, 61.4%
     - 486 + 22 (GDS)
     - 4.1

The eight ``fwd_clk`` rows of the final summary read -109.0 to -115.1 ps
of setup and -98.8 to -105.1 ps of hold; as in runs/full_4d6cc70.rst they
come from loading both corners in one session, and are not figures of the
block (sign-off and the lane check time one corner a session).

.. image:: final_242f0c3.png
   :width: 300

The final database with fill (``6_final.png``), ten register files in
three rows.

Checks of the flow on this build
--------------------------------

- ``check-floorplan`` on the placed database: every item passed (pin
  sides, layers, macros, halos, channel and lane order, 23,530 scan
  flops, 16 chains each in one domain).
- ``check-vt-cases``: first run at cf49cd8, the foreign case's session
  stopped but its message was not in the OpenROAD log (a script error goes
  to the session's error output), so the target failed; 5566e43 reads the
  message there, and both cases then stopped with their messages
  (``place17307`` from ``BUFx2`` to ``BUFx3``: not a Vt flavour; 1,000 ps
  of setup uncertainty: -967.8 ps, negative slack remains).
  ``check-vt-apply-case`` and ``check-restore-wires-case`` passed.
- ``make views-release``: both SDC views read with no warning, the LEF
  check passed, and the Liberty models at SS, TT and FF against the flat
  layout with 0 problems.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the fresh clone of 242f0c3
(``build`` a link to the build folder of the layout), started at 11:29
UTC: ``make -f flow/flow.mk final`` found every stamp holding, the views
were built again (the abstract, netlists and parasitics were not, their
stamp holding; the SDC and Liberty views and their checks were, since
their rules follow the dates of the freshly checked-out files), and
``signoff run`` and the project's checks ran side by side. ``signoff run``
ended at 12:45 (its timing checks took 3,858 s), and
``make signoff`` exited 2 with the failure of its step ``signoff-run``;
the project's steps all passed.

``signoff run`` (``build/signoff/full.log``)::

   SIGNOFF FAIL dongting_egress (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, record
   FAIL  clocks       14 of 16 items passed, 3858 s
           fail slew/func/TT: 92.654 ps (at most 60), u_lane_launch.lane_credits[14]_reg/CLK; 3 of 23544 pins over
           fail slew/shift/TT: 92.654 ps (at most 60), u_lane_launch.lane_credits[14]_reg/CLK; 3 of 23544 pins over

``lock`` compared the locked limits file and passed; ``rebuilt`` found the
six committed views (LEF, Liberty at SS, TT and FF, the two SDC views)
equal to the ones this run built again (6 of 6). ``--record`` wrote
``runs/signoff.csv`` in the clone; it is not committed, since the run did
not sign the block off, and the committed one stays release 1.0's.

Cause of the clock slew miss, read on ``6_final.odb``: the leaf net
``clknet_leaf_12_tx_clk_root_regs`` (driver ``clkbuf_leaf_12_tx_clk_root_regs``,
``BUFx8_ASAP7_75t_SL`` at x 148.6, y 87.2 um) clocks 21 registers and a
load buffer between y 64.8 and 99.9 um, and
``u_lane_launch.lane_credits[14]_reg`` at y 169.3 um, 82 um from the
rest; the net has 135.6 um of wire. Why the register lies so far from
its cluster's buffer (placement after the tree, or the tree's clustering)
was not traced. The
other checks of the clock tree (port skew at every corner, the tree
itself) passed, and the project's clock report read tx_clk's latest pin
at that register (206.1 ps at SS). A repair is a routed-database change
of that net (the register on a nearer leaf of ``tx_clk``, or a buffer
beside it), then the reroute; it has not been made.

Worst path of each mode and corner (sign-off's ``timing/MODE/CORNER``
reports, slack in ps):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack
     - group
     - startpoint
     - endpoint
   * - func
     - SS
     - setup
     - +5.2
     - core_clk
     - ``u_buffer_manager.posted_bank[0].ram.macro``
     - ``u_tx_fifo.fifo_entry[5].data[241]_reg``
   * - func
     - SS
     - hold
     - +18.2
     - core_clk
     - ``u_tlp_tracker.older[801]_reg``
     - ``u_tlp_tracker.older[419]_reg``
   * - func
     - TT
     - setup
     - +19.5
     - fwd_clk0
     - ``u_lane_launch.launch_data[28]_reg``
     - ``tx_data[28]``
   * - func
     - TT
     - hold
     - +8.5
     - core_clk
     - ``u_tlp_tracker.older[801]_reg``
     - ``u_tlp_tracker.older[419]_reg``
   * - func
     - FF
     - setup
     - +24.4
     - fwd_clk0
     - ``u_lane_launch.launch_data[28]_reg``
     - ``tx_data[28]``
   * - func
     - FF
     - hold
     - +3.4
     - core_clk
     - ``u_tlp_tracker.older[801]_reg``
     - ``u_tlp_tracker.older[419]_reg``
   * - shift
     - SS
     - setup
     - +4325.9
     - scan_clk
     - ``core_reset_copy[5].rst_reg``
     - ``scan_out[5]``
   * - shift
     - SS
     - hold
     - +2.4
     - scan_clk
     - ``u_ring_node.held_malformed_count[27]_reg``
     - ``u_ring_node.malformed_count_copy[27]_reg``
   * - shift
     - TT
     - hold
     - +4.1
     - scan_clk
     - ``u_ring_node.held_malformed_count[27]_reg``
     - ``u_ring_node.malformed_count_copy[27]_reg``
   * - shift
     - FF
     - hold
     - +3.4
     - scan_clk
     - ``u_tlp_tracker.older[801]_reg``
     - ``u_tlp_tracker.older[419]_reg``

By clock at SS, setup: core_clk +5.2 (read data of a register file, an
estimate; +6.0 on the worst path without one, from
``ingress[3].u_ingress.front[272]_reg`` to
``u_tlp_tracker.follows[864]_reg``), the eight ``fwd_clk`` groups +8.9 to
+10.7, tx_clk +30.0, ring_clk +5,209.2 ps; core_clk alone +146.7 at TT
and +218.2 at FF. At FF, hold: core_clk +3.4, ring_clk +6.2, tx_clk +7.0,
``fwd_clk`` +26.1 to +26.9 ps. These equal the flow's final summary for
core_clk and tx_clk (+5.2 and +3.4, +30.0), which loads both corners in
one session. Shift setup at TT and FF: +4,483.2 and +4,571.8 ps, the
scan-clock period's slack.

Other items of the same run:

- Electrical: slew passes at every corner of both modes, worst
  ``u_lane_launch.launch_data[122]_reg/D`` 0.2899 ns (SS),
  ``u_lane_launch.launch_data[97]_reg/SE`` 0.2771 ns (TT) and 0.2855 ns
  (FF) against 0.32 ns; capacitance worst ``_100270_/Y`` 17.91 fF against
  23.04 fF (FF); every port buffered.
- Function: design 14 of 14, bench 18 of 18 (12 runs, with the directed
  cases of release 1.1's six faults), coverage 99.70% of lines and 98.51%
  of branches, mutants 28 of 30 and 18 of 20 (survivors 19, 28, 92, 108),
  faults 7 of 7, first beat 11.1 ns, 100% of beats.
- Netlists: size, equivalence 6 of 6, ``rtl`` 7 of 7 (40 of 73,224
  compare points on 20,000 random cycles), gate simulation 24 of 24,
  structure, crossings 7 of 7.
- Layout: placement, macros, grid, routing (no open, short or
  violation), DRC on 77 of 384 windows with no judged marker (86,801
  markers in 16 rules that stock blocks also break are not judged), LVS
  by traced metal.
- Power 120.3 mW at TT (internal 87.2, switching 16.6, leakage 1.5 mW;
  register files 77.3 mW, clock 12.6 mW) and IR drop 1.70% (11.9 mV) on
  VSS, 1.58% on VDD, both estimates (register file's typical view, bumps
  assumed).

Project checks in the same ``make signoff``:

- Clock report (``build/signoff/clock_checks.log``), which measures
  insertion and skew and not slew: core_clk insertion
  304.6 ps and skew 56.5 ps at SS (FF 206.2 and 36.8 ps); tx_clk to the
  lane launch registers 196.7 ps at SS; skew tx_clk 41.5 ps, ring_clk
  14.5 ps; every item within its limit.
- Lanes: every lane within -7.7 to +30.1 ps of its forwarded clock at SS
  and -5.9 to +14.6 ps at FF (window 40 ps); forwarded clocks within
  26.9 ps (SS) and 24.2 ps (FF).
- SLVT share 2.6% (3,314 of 128,251 cells, limit 35%).
- Scan (``build/signoff/scan_checks.log``): 16 chains shift on the final
  netlist (flush 1,555 shifts and random 3,078, 0 mismatches, longest
  1,539 flops); the exchanged-flop case fails as it must; the four-state
  reset run and the skipped tx reset pass with every control output
  known; tx_clk stopped through the core reset with the tx reset skipped,
  and both resets skipped, fail as they must.
- Mutant proofs (``build/signoff/proofs.log``): the 38 EQY and SBY runs
  pass, and every proof fails on its bad input.
- Views (``build/signoff/views.log``): the SDC, LEF and Liberty checks
  pass (the models at SS, TT and FF with 0 problems, the largest
  difference 1.52 ps).

What this run does not show
---------------------------

- The register file has a typical Liberty view only: every timing figure
  on a ``core_clk`` path through a macro, the power and the IR drop are
  estimates (sign-off's notes say the same). The worst setup path at SS
  is such a path.
- LVS traces metal and vias to the cell pins (the kit has no device deck),
  and the DRC deck ran on 77 of the 384 windows that sign-off draws by
  default.
- ``make signoff`` did not run from an empty build folder: it reused the
  layout built at cf49cd8 (its stamps holding) and began at the views.
  The layout itself ran from an empty folder in this session.
- ``signoff run --release`` was not run on this build.
- The thread counts were 8, and 14 for the two detailed-routing stages;
  the databases repeat only at those counts.
- The flow's own stage summaries time SS and FF in one session, and their
  ``fwd_clk`` rows are not figures of the block.
