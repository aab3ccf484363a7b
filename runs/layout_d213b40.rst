Release 1.1 candidate at 53%: layout of the repaired RTL (d213b40)
===================================================================

``make -f flow/flow.mk final THREADS=8`` of the release 1.1 tree on
2026-12-28, in a build folder of its own that started empty, on the
machine of 15 cores, 47 GB of RAM and a 48 GB swap file. The tree is the
one of runs/full_52243f8.rst with three changes: the read engine releases
every cell of a dropped TLP (4112ddd, testbench case ``short_drop_cells``
in b3815eb), the floorplan starts at the requirements' 53% with the
locked limits file's die area goal of 35,800 to 37,200 um2 (4112ddd, bump
feeds of the IR drop check for the new die in 82d34f4), and the placement
repair leaves the lane ports out (477b949, below). Its flow inputs are
those of d213b40, whose only other flow change is two comments of
``flow/eco_route.tcl``.

Read engine mend
----------------

The errors run's new case sends 40 rounds of a started cut-through write
whose last beat comes short (28 to 120 dwords), dropped behind a completion
that ``crd_hold`` keeps in the tx FIFO, each followed by a 512-byte write,
then eight 512-byte writes under ``crd_hold`` that need all 64 posted
cells. Bench runs of the errors test in Verilator:

.. list-table::
   :header-rows: 1

   * - RTL
     - errors run
     - first failure
   * - release 1.0
     - BENCH FAIL (``release_backlog`` and ``short_drop_cells``)
     - round 14, 32 dwords sent: the 512-byte write is not taken
   * - release 1.1 before the mend (52243f8)
     - BENCH FAIL (``short_drop_cells`` only)
     - round 14, the same
   * - mended (4112ddd)
     - BENCH PASS, 40 of 40 rounds, prefixes of 11 to 12 dwords
     - none

With the mend the twelve runs of ``design.json`` pass, and
``signoff run --only bench,coverage,mutants,faults`` passed 18 of 18
bench items, coverage 3 of 3, mutants 2 of 2 (survivors 19, 28, 92 and
108, the numbers of the previous draw) and faults 6 of 6, the new planted
fault ``tests/cases/drop_releases_written_cells.patch`` among them.
``make proofs`` passed with the read engine mutant's lines moved to 417
and 589.

Floorplan
---------

Synthesis gave 98,022 cells and 23,530 flops in 17,142.7 um2 (147.5 s).
The floorplan at 53%::

   die 156.654 x 234.981 um, core 154.494 x 232.740 um, 862 rows, utilization 53.0%

The die is 36,811 um2. Macros and pins moved by less than 2.2 um from
release 1.0's die. ``scripts/power_sources.py --pad 16`` on this
``3_pdn.odb`` wrote the new feed points (the same 3 x 5 bumps at 50 um).

Placement: the repair's budget went to the lane ports
------------------------------------------------------

.. image:: place_4112ddd.png
   :width: 200

.. image:: place_477b949.png
   :width: 200

The first placement (left) read::

   clock       WNS_ps    TNS_ps  failing_endpoints
   core_clk      -54.5  -12036.8    508

and the tree's repair left -61.6 ps at 2,192 endpoints, all on the
allocation paths from the staging fronts through the tracker's grant into
its descriptors. The repair log of ``4_3_place`` showed the cause: from
about its 110th iteration to its end the worst endpoint was
``tx_data[119]`` at -107.6 ps (1,823 of its report lines), a lane port
whose forwarded clock has no latency before the tree. Every later repair
(``cts_repair.tcl``, ``global_route.tcl``, the ECO) drops the lane ports
for that reason, but the placement repair did not, so the core_clk paths
got only the first hundred or so iterations. The run was stopped during
global routing. 477b949 sets the same session-only false path in
``flow/place.tcl``; global placement's stamp did not change, so the
placement restarted from ``4_1_global_place.odb``. The second placement
(right, the same global placement)::

   clock       WNS_ps    TNS_ps  failing_endpoints
   core_clk       -4.0      -5.3      2
   tx_clk         87.6       0.0      0
   placed cells 108024, SLVT 0.4%

The ``fwd_clk`` rows now read no path, since this session drops them.
The first run's database was not kept; release 1.1's earlier placement at
53.5% read -18.1 ps with the same repair (runs/trial_1_1.rst).

.. list-table::
   :header-rows: 1

   * - stage
     - first run (4112ddd)
     - second run (477b949)
   * - placement, core_clk (ps, endpoints)
     - -54.5 (508)
     - -4.0 (2)
   * - after the tree's repair, core_clk setup (SS and FF)
     - -61.6 (2,192)
     - -2.6 (11)
   * - after the tree's repair, hold
     - -3.3 (2)
     - -3.3 (2)
   * - cells after the tree's repair
     - 125,454
     - 125,351

Tree and global route
---------------------

Global route (``6_1_global_route_summary.rpt``, SS and FF in one
session, 1,861 s with the extra iterations that cleared the overflow):
``core_clk`` setup +2.6 ps and hold +9.6 ps, ``tx_clk`` setup -4.3 ps at
5 endpoints and hold +10.1 ps, no overflow, 1,274,807 um of wire, 127,811
cells, 61.3%. The ``tx_clk`` misses are the tx FIFO's read mux into
``lane_data[240]`` and its neighbours, whose path carries two hold buffers
(about 69 ps) put in by the hold repair after the setup repair; the ECO
stage's setup passes on the extraction are left to take them.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak resident memory (GB)
   * - 1 synthesis
     - 148
     - 0.6
   * - 3 power grid
     - 131
     - 1.8
   * - 4_1 global placement
     - 653
     - 1.9
   * - 4_3 placement with repair
     - 183
     - 1.3
   * - 5_1 tree, 5_2 lanes
     - 117 + 400
     - 2.5
   * - 5_3 repair after the tree
     - 1,292
     - 3.0
   * - 5_4 shift-mode hold
     - 766
     - 2.9
   * - 6_1 global route and its shift-mode hold
     - 1,861 + 579
     - 4.6

Detailed route and what follows
-------------------------------

Detailed routing (6_2, 8 threads, fill and decaps placed first): 53,550
violations after the first iteration, then 11,689, 10,409, 574, 54, 9, 9
and 0, in 7,265 s at a peak of 47.1 GB of resident memory (the previous
candidate at 53.5%: 53,640 to 0 in nine iterations, 7,083 s, 46.5 GB).
1,034,039 um of wire.

The ECO stage's first session (``flow/eco.tcl``, 461 s) extracted the
routed wires and read (``6_3_eco_before_summary.rpt``, SS and FF)::

   clock      setup_WNS   setup_TNS  count  hold_WNS    hold_TNS  count
   core_clk       -38.2     -1501.9    203       3.9         0.0      0
   tx_clk          29.8         0.0      0       7.4         0.0      0

Global route had read +2.6 ps on ``core_clk`` and -4.3 ps on ``tx_clk``,
so the routed wires cost about 40 ps on the worst paths and gave
``tx_clk`` 34 ps back. The worst path starts at the tx reset's core-side
synchronizer (``u_tx_reset_in_core.rst_reg``), whose net drives a
NAND2x1 with 25.3 fF and 281.6 ps of slew (143.4 ps of delay), and ends
in the aligner's waiting beats and the tx FIFO's entry data; the previous
candidate read -6.3 ps at the same point. In the second session
(``flow/eco_route.tcl``) the first setup pass on the extraction took the
worst slack to -17.0 ps. The second pass left -17.1 ps (50 endpoints, 3
instances resized), with the worst endpoint now on the allocation path
into the tracker's age matrix (``u_tlp_tracker.older[802]``): the
threshold-voltage swaps and last-gasp sizing have run out on these paths,
so this layout does not close by the ECO stage as it stands. The stage was
still running (setup passes 3 and 4, then slew, hold and the reroute)
when the session landed.

Not run
-------

The end of the ECO stage, the wire restore, the final stage, the views,
sign-off and the project's checks: the session landed while the ECO
stage was running, and a stage that has not ended keeps no database, so
the next run starts at the ECO stage on the routed database of this
build (``6_2_detail_route.odb``, whose stamp follows its inputs'
content). No ``make signoff`` of this tree has started from an empty build
folder.
