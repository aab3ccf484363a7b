Closure run: make signoff from a clean checkout (4d6cc70)
=========================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone of
4d6cc70 with an empty build folder, on 2026-12-26, started at 13:00 UTC in
one command that ran to its end without a restart (20,472 s, make's
exit status 0; the flow ended at 17:27, the views, sign-off and project
checks at 18:42). The machine has 15 cores and 47 GB of RAM, with a
48 GB swap file added as the README says. This is the run that signs the
block off; the release run of the same build follows in section Release.

Stages to the final database
----------------------------

No input of the flow changed since the ninth full run
(runs/full_e27702f.rst) up to detailed routing, and since the ECO and
final stages of 2c63c2f on that run's routed database (the database of the
committed views, runs/rehearsal_d316227.rst). The results repeat: the
placement summary and every stage database up to the shift-mode hold
repair after global routing are equal byte for byte to the ninth run's,
``6_2_detail_route.odb`` is equal byte for byte to the ninth run's, and
``6_3_eco.odb`` and ``6_final.odb`` are equal byte for byte to those of
the committed views' database (``cmp``). Times ran about 10% over the ninth run's, most of it
in detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s), this run / ninth run
     - peak resident memory (GB)
   * - 1 synthesis
     - 90 / 77
     - 0.6
   * - 4_1 global placement
     - 487 / 409
     - 1.9
   * - 4_3 placement with repair
     - 271 / 215
     - 1.3
   * - 5_2 lanes
     - 364 / 298
     - 2.1
   * - 5_3 repair after the tree
     - 1,224 / 1,093
     - 3.0
   * - 5_4 shift-mode hold
     - 598 / 486
     - 2.8
   * - 6_1 global route and its shift-mode hold
     - 1,197 + 578 / 1,089 + 484
     - 4.4
   * - 6_2 detailed route
     - 6,160 / 5,661
     - 46.2
   * - 6_3 ECO, extraction / repair and reroute
     - 415 + 3,926 / 375 + 3,515
     - 48.7 (with 3 GB in swap)
   * - 6_final
     - 416 + 18 (GDS) / 394
     - 4.2

Placement (``4_3_place_summary.rpt``): core_clk -14.6 ps, tx_clk +61.3 ps
against the targets of -44 and -50 ps, 106,337 cells, 56.1% of the core.
Detailed routing: 52,378 violations after the first iteration, then
12,111, 10,895, 486, 52, 11, 11 and 0.

ECO stage (6_3)
---------------

::

   ECO: worst setup -17.4 ps, worst hold 2.4 ps on the extraction before repair
   ECO: pass 1: worst setup 3.0 ps on the resizer's view, 3.0 ps with the extraction read again; worst hold 2.4 ps
   ECO: pass 2: worst setup 3.0 ps on the resizer's view, 3.0 ps with the extraction read again; worst hold 2.4 ps
   ECO: 5 nets with a load over 288 ps: net17968 net17341 _031400_ net15966 net10823
   ECO: worst setup 3.0 ps, worst hold 2.4 ps after repair
   ECO: 6 new cells, 4 cells resized or moved, 18 nets to route again
   [INFO DRT-0199]   Number of violations = 1452.
   [INFO DRT-0199]   Number of violations = 107.
   [INFO DRT-0199]   Number of violations = 100.
   [INFO DRT-0199]   Number of violations = 0.

The reroute took 3,926 s at a peak of 48.7 GB of resident memory, with
up to 3 GB in the swap file; routing the 18 changed nets costs the whole
die's pin access and worker passes (README, Notes).

Final stage (``6_final_summary.rpt``, SS and FF loaded in one session):
core_clk setup +1.7 ps and hold +2.4 ps, tx_clk setup +43.9 ps, ring_clk
hold +7.5 ps; 125,839 cells, SLVT 2.6%, 61.2% of the core. The same
summary reads -96.6 to -109.8 ps of setup and hold on the eight ``fwd_clk``
groups. Those rows are not figures of the block: with both corners loaded
in one session a generated clock takes the other corner's latency (the
sign-off command's notes on closing say so), and the forwarded clocks'
insertion differs by about 100 ps between SS (254 to 277 ps from
``tx_clk``) and FF (156 to 177 ps), the size of both misses. Sign-off and
the lane check time one corner per session, and read those paths met
(section Sign-off).

Sign-off
--------

.. image:: final_4d6cc70.png
   :width: 300

The picture is drawn by the final stage (``6_final.png``); it is equal
byte for byte to the one of the rehearsal's database, which it replaces.

``signoff run`` inside ``make signoff`` (``build/signoff/full.log``)::

   SIGNOFF PASS dongting_egress: 30 passed; not applicable: frozen, antenna, levels, record

``lock`` compared the locked limits file and passed (2 of 2); ``rebuilt``
found the six committed views (LEF, Liberty at SS, TT and FF, the two SDC
views) equal to the ones this run built (6 of 6). ``--record`` wrote
``runs/signoff.csv``, which is committed with this record.

Worst path of each mode at SS and FF (sign-off's ``timing/MODE/CORNER``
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
     - +1.7
     - core_clk
     - ``ingress[3].u_ingress.front[271]_reg``
     - ``u_tlp_tracker.follows[815]_reg``
   * - func
     - SS
     - hold
     - +22.0
     - fwd_clk2
     - ``u_lane_launch.launch_data[78]_reg``
     - ``tx_data[78]``
   * - func
     - FF
     - setup
     - +23.7
     - fwd_clk3
     - ``u_lane_launch.launch_data[96]_reg``
     - ``tx_data[96]``
   * - func
     - FF
     - hold
     - +2.4
     - core_clk
     - ``u_buffer_manager.payload_write_enable[0]_reg``
     - ``u_buffer_manager.posted_bank[2].ram.macro``
   * - shift
     - SS
     - setup
     - +4464.4
     - scan_clk
     - ``xbar_tdata[792]``
     - ``ingress[3].u_ingress.malformed_reg``
   * - shift
     - SS
     - hold
     - +2.2
     - scan_clk
     - ``u_ring_node.held_malformed_count[36]_reg``
     - ``u_ring_node.malformed_count_copy[36]_reg``
   * - shift
     - FF
     - setup
     - +4642.7
     - scan_clk
     - ``xbar_tdata[768]``
     - ``ingress[3].u_ingress.malformed_reg``
   * - shift
     - FF
     - hold
     - +2.4
     - scan_clk
     - ``u_buffer_manager.payload_write_enable[0]_reg``
     - ``u_buffer_manager.posted_bank[2].ram.macro``

At TT: func setup +19.6 ps (``fwd_clk3``), hold +12.3 ps (``core_clk``);
shift setup +4,583.1 ps, hold +3.1 ps. By clock at SS, setup: core_clk
+1.7, the eight ``fwd_clk`` groups +10.4 to +14.7, tx_clk +43.9,
ring_clk +5,206.0 ps; at FF, hold: core_clk +2.4, ring_clk +7.5, tx_clk
+7.8, ``fwd_clk`` +25.4 to +25.9 ps. The func SS setup path runs from
``ingress[3].u_ingress.front[271]_reg/QN`` to
``u_tlp_tracker.follows[815]_reg/D``; the FF hold path ends at a register
file's write enable, so it rests on the typical-only model and is an
estimate. The shift setup figures are the scan-clock period's slack.

Other items of the same run:

- Electrical: slew passes at every corner of both modes, worst
  ``_097367_/C1`` 0.2875 ns (SS), ``_122195_/A2`` 0.2703 ns (TT),
  ``_140847_/B1`` 0.2789 ns (FF) against 0.32 ns; capacitance worst
  ``_123421_/Y`` 20.33 fF against 23.04 fF (FF); every port buffered.
- Function: design 14 of 14, bench 18 of 18 (12 runs: the workload and
  protocol tests, the directed tests ``underrun`` and ``credit_cases``, and
  three reset runs from random starts), coverage 99.70% of lines and 98.48%
  of branches, mutants 28 of 30 and 18 of 20 (survivors 19, 29, 91, 107),
  faults 5 of 5, first beat 11.852 ns, 100% of beats.
- Netlists: size, equivalence 6 of 6, ``rtl`` (40 of 72,888 compare
  points on 20,000 random cycles), gate simulation 24 of 24, structure,
  crossings 7 of 7.
- Layout: placement, macros, grid, routing (no open, short or violation),
  DRC on 77 of 384 windows with no judged marker, LVS by traced metal.
- Power 120.0 mW at TT and IR drop 1.95% (13.6 mV) on the worst rail,
  both estimates (register file's typical view, bumps assumed).

Project checks in the same ``make signoff``, each passing:

- Clock report (``build/signoff/clock_checks.log``): core_clk insertion
  294.3 ps and skew 53.5 ps at SS (FF 201.9 and 40.2 ps); tx_clk to the
  lane launch registers 187.3 ps; skew tx_clk 37.3 ps, ring_clk 52.2 ps.
- Lanes: every lane within -10.0 to +28.6 ps of its forwarded clock at SS
  and -6.6 to +15.3 ps at FF (window 40 ps); forwarded clocks within
  23.9 ps (SS) and 22.2 ps (FF).
- SLVT share 2.6% (3,248 of 125,839 cells, limit 35%).
- Scan (``build/signoff/scan_checks.log``): 16 chains shift on the final
  netlist (flush and random, longest 1,531 flops); the exchanged-flop case
  fails as it must; the four-state reset run and the skipped tx reset pass
  with every control output known; tx_clk stopped through the core reset
  with the tx reset skipped, and both resets skipped, fail as they must.
- Mutant proofs (``build/signoff/proofs.log``): the 38 EQY and SBY runs
  pass, and every proof fails on its bad input.
- Views (``build/signoff/views.log``): the SDC, LEF and Liberty checks
  pass; the built LEF, Liberty and SDC views are equal byte for byte to
  the committed ones.

Release
-------

``signoff run signoff/dongting_egress.toml --release -j 6 --out
build/signoff/release`` on the same build folder, started when the views
were built (17:36) and run beside the closure run's own sign-off, ended at
18:43::

   SIGNOFF PASS dongting_egress: 31 passed; not applicable: frozen, antenna, levels

Its ``record`` check compared the run's figures with the committed
``runs/signoff.csv`` and passed (20 of 20). Every other check gave the
items and figures of the closure run's sign-off. Nothing was open, so
nothing is listed against release 1.0 in sign-off.

Both runs' figures equal those of runs/rehearsal_d316227.rst except the
bench's simulation time, and the ``--record`` of this run wrote a
``runs/signoff.csv`` equal to the committed one, so that file is
unchanged.

New-user trial
--------------

A second fresh clone of 4d6cc70 ran ``make ci THREADS=4`` as the README
gives it, beside the first two hours of this run: it passed in 1,331 s
(sign-off's lock, design, bench, coverage and mutant checks, the model
tests, the flow to the scan stitch, the early check). This run is the
trial of ``make signoff``, and ``make views`` ran inside it. What the
README left out, and now says: the platform folder (``FLOW_HOME``) and the
thread count (``THREADS``) with their defaults, that results repeat only
at one thread count, the time and disk that ``make signoff`` takes, where
its verdict, report, logs and views land, and the release command.

What this run does not show
---------------------------

- The register file has a typical Liberty view only: every timing figure
  on a ``core_clk`` path through a macro, the power and the IR drop are
  estimates (sign-off's notes say the same).
- LVS traces metal and vias to the cell pins (the kit has no device deck),
  and the DRC deck ran on 77 of the 384 windows that sign-off draws by
  default.
- The thread count was 8 throughout; the databases repeat only at that
  count (runs/place_syn_nf.rst has the placement at 4 threads).
- The flow's own stage summaries time SS and FF in one session, and their
  ``fwd_clk`` rows are not figures of the block (section Stages).
