Release 1.1 candidate: make signoff of the repaired RTL (52243f8)
=================================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` of commit 52243f8, the
release 1.1 tree (release 1.0 with ``release-1.1/change.patch`` applied,
README section Release 1.1 candidate; the patch on main holds the same
tree), on 2026-12-28, on the machine of 15 cores, 47 GB of
RAM and a 48 GB swap file. Every stage ran at 8 threads.

How the build folder was made
-----------------------------

The run did not start from an empty build folder:

- Synthesis to the shift-mode hold repair after global routing
  (``6_1_shift_hold.odb``) was built on 2026-12-27 by
  ``make RELEASE_1_1=1 signoff THREADS=8`` of main, which built the same
  tree (release 1.0 with ``release-1.1/change.patch`` applied) in a copy
  (runs/trial_1_1.rst). make reran none of these stages later, because each
  stage's stamp, a hash of its inputs' content and its settings, did not
  change.
- Detailed routing ran from that database in the same copy (2026-12-27
  23:03 to 2026-12-28 01:01).
- The ECO stage, the wire-restore stage, the final stage, the views,
  sign-off and the project's checks ran in the release tree on the same
  build folder, as the sections below tell: the ECO stage twice, and the
  final stage, the views and sign-off each once before the wire-restore
  stage existed.

Stages to the final database
----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak resident memory (GB)
   * - 1 synthesis
     - 105
     - 0.6
   * - 4_1 global placement
     - 569
     - 1.9
   * - 4_3 placement with repair
     - 181
     - 1.4
   * - 5_1 tree, 5_2 lanes
     - 111 + 365
     - 2.3
   * - 5_3 repair after the tree
     - 1,031
     - 2.9
   * - 5_4 shift-mode hold
     - 554
     - 2.8
   * - 6_1 global route and its shift-mode hold
     - 1,121 + 548
     - 4.5
   * - 6_2 detailed route
     - 7,083
     - 46.5
   * - 6_3 ECO, extraction / repair (no reroute)
     - 511 + 1,166
     - 7.6
   * - 6_3 wire restore
     - not timed by the flow (8.8 s in a trial of the same step)
     - not measured
   * - 6_final
     - 544 + 18 (GDS)
     - 4.1

Synthesis: 97,975 cells, 23,530 flops, 17,133 um2. Placement
(``4_3_place_summary.rpt``): ``core_clk`` -18.1 ps (216 endpoints),
``tx_clk`` +82.5 ps against the targets of -44 and -50 ps, 108,257
cells, 56.9% of the core. After the tree's repair (SS and FF in one
session): setup -4.7 ps, hold -10.5 ps, 125,975 cells. Global route: no
overflow after the extra iterations, 1,274,768 um of wire, ``core_clk``
setup +9.4 ps and hold +8.9 ps, ``tx_clk`` +44.5 ps, 128,674 cells,
62.1%. Detailed routing: 53,640 violations after the first iteration,
then 12,491, 11,373, 650, 61, 18, 17, 17 and 0 (release 1.0: 52,378 to 0
in as many iterations), in 7,083 s at a peak of 46.5 GB.

ECO stage
---------

On the extraction of the routed wires (``6_3_eco_before_summary.rpt``):
``core_clk`` setup -6.3 ps (9 endpoints), hold +5.5 ps; ``tx_clk`` hold
+2.5 ps.

First attempt, with release 1.0's ``flow/eco_route.tcl``::

   ECO: pass 1: worst setup 5.2 ps on the resizer's view, 5.2 ps with the extraction read again; worst hold 2.5 ps
   ECO: 0 nets with a load over 288 ps:
   [INFO RSZ-0046] Found 238 endpoints with hold violations.
   ECO: worst setup 71.1 ps, worst hold 1.3 ps after repair
   ECO: 32 new cells, 0 cells resized or moved, 64 nets to route again
   [ERROR GRT-0116] Global routing finished with congestion.

The setup pass met its 5 ps margin with 12 threshold-voltage swaps. The
last hold repair then ran on the session's own estimates (the slew step's
``set_wire_rc`` leaves every net on them), which read faster than the
routed wires: it saw 238 endpoints down to -35.4 ps at FF, most at the
register files' data pins, where the extraction read +2.5 ps and the
pass's own hold repair had found none. Its 32 buffers went into routed
channels, and the incremental global route stopped on congestion. b2c3f06
reads the extraction again before that repair, and skips detailed routing
when no net is to be routed again.

Second attempt (b2c3f06)::

   ECO: pass 1: worst setup 5.2 ps on the resizer's view, 5.2 ps with the extraction read again; worst hold 2.5 ps
   ECO: 0 nets with a load over 288 ps:
   [INFO RSZ-0033] No hold violations found.
   ECO: worst setup 5.2 ps, worst hold 2.5 ps after repair
   ECO: 0 new cells, 0 cells resized or moved, 0 nets to route again
   ECO: no net to route again, so detailed routing is skipped

First sign-off (e282a50): 41 nets open
--------------------------------------

The final stage, the views (``make views-release``, committed as
e282a50) and ``make signoff`` followed (a first start with
``SIGNOFF_ARGS="--record --release"`` was refused by ``signoff run``, which
writes the record only in a run of its own, and restarted with
``--record``). Sign-off's LVS failed::

   FAIL  lvs          6 of 7 items passed, 810 s
           fail opens: 41 of 130850 nets open: u_buffer_manager.header_bank[0].ram.rd_data[42] (_096531_/A1 on M1 at 98.523 87.597 um does not reach _094444_/A), net16738 (_098175_/B1 on M1 at 109.053 20.097 um does not reach _095749_/A), ...

Each of the 41 nets had a wire in ``6_2_detail_route.odb`` and none in the
final database, and each holds a pin of one of the 12 swapped cells
(read with OpenDB). Closing the incremental global route destroys the
wires of every net on a swapped cell; in release 1.0 the ECO's detailed
route routed them again, and the second attempt had skipped it. The
checks that had ended by then passed (lock, rebuilt, placement, size,
structure, design, grid, macros, equiv, coverage, bench, crossings), and
the run was stopped.

09eff7e adds the stage ``6_3_wires``: ``scripts/restore_wires.py`` copies
each lost wire back from the routed database word for word (a Vt flavour
has the cell's pin shapes), checks that the copy decodes to the same
layers, vias, points and pins, and fails if any signal net of two or
more pins is left without a wire. Here it gave back the 41 wires (25,738
words); ``make -f flow/flow.mk check-restore-wires-case`` shows a cut
wire coming back, and the script failing by name when the database it is
given has no wires. The ECO stage's database did not change, so only the
final stage and what follows ran again.

Final stage and sign-off (52243f8)
----------------------------------

.. image:: final_52243f8.png
   :width: 300

Final stage (``6_final_summary.rpt``, SS and FF in one session):
``core_clk`` setup +5.2 ps and hold +5.5 ps, ``tx_clk`` setup +40.9 ps
and hold +2.5 ps, ``ring_clk`` hold +8.4 ps; 129,073 cells, SLVT 2.5%,
62.2% of the core. The ``fwd_clk`` rows of that summary are not figures of
the block (one session holds both corners; runs/full_4d6cc70.rst).
Views: ``make views-release`` on this database (52243f8); every view
check passed.

``make signoff SIGNOFF_ARGS=--record THREADS=8`` started at 03:27 UTC.
When this record was written (04:48 UTC) its sign-off run had not ended: the two
constraint audits (``timing/func/SS``, 64 minutes by then, and ``timing/shift/SS``, about 60
minutes) and the checks clocks, sdc, constrained, exceptions,
levels, goals, faults and record were still to report, so the run has no verdict and ``runs/signoff.csv`` was not
written. Every check that had ended passed::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  rtl          7 of 7 items passed

Notes of that run: mutant survivors 19, 28, 92 and 108 (the four of
release 1.0's draw, renumbered); DRC on 77 of 384 windows, 86,011 markers
in 16 rules that stock blocks break too not judged; ``rtl`` leaves 40 of
73,224 compare points to 20,000 random cycles.

The project's checks in the same ``make signoff`` all passed:

- Views (``build/signoff/views.log``): built on the same database, equal
  to the committed ones.
- Clock report, SS: ``core_clk`` insertion 306.6 ps and skew 59.0 ps,
  ``tx_clk`` to the lane launch registers 204.4 ps, skew ``tx_clk``
  57.9 ps and ``ring_clk`` 27.3 ps (FF: 214.3, 43.0, 144.6, 49.8 and
  17.2 ps).
- Lanes: every lane within -9.9 to +29.0 ps of its forwarded clock at SS
  and -6.7 to +13.8 ps at FF (window 40 ps); forwarded clocks within
  40.9 ps (SS) and 39.7 ps (FF).
- SLVT share 2.5% (3,244 of 129,073 cells, limit 35%).
- Scan: 16 chains shift on the final netlist (flush and random, longest
  1,539 flops); the exchanged-flop case fails as it must; the four-state
  reset run and the skipped tx reset pass with every control output
  known; the two bad reset cases fail as they must.
- Mutant proofs: the 38 EQY and SBY runs pass, and every proof fails on
  its bad input.

Not run
-------

The end of this sign-off run (clocks, sdc, constrained, exceptions,
levels, goals, faults, record),
the ``--record`` that writes ``runs/signoff.csv``, and the release run
(``--release``). No ``make signoff`` of release 1.1 has started from an
empty build folder.

