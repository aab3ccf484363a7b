Release 1.1 layout, third run from an empty build folder (2dd6452)
==================================================================

The build folder of runs/layout_cdd17af.rst was gone at the start of this
run, so the layout of the RTL on main ran again from synthesis, in a build
folder that started empty on 2026-12-29 at 15:21 UTC, at 8 threads:
``make -f flow/flow.mk THREADS=8 final`` at 2dd6452. Every stage input is
that of a479c20 (the commits since then change the testbench, its test
inputs and the README, which no stage reads). The machine has 15 cores,
47 GB of RAM and a 32 GB swap file, and ran every stage slower than the
machine of runs/layout_cdd17af.rst: synthesis 132 s against 80, detailed
routing 12,110 s against 5,620.

Up to detailed routing the run repeats cdd17af figure for figure
----------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - runs/layout_cdd17af.rst
     - time (s)
   * - synthesis
     - 98,022 cells, 23,530 flops, 17,142.7 um2
     - the same
     - 132
   * - floorplan to power grid
     - die 156.654 x 234.981 um, 53%
     - the same
     - 172
   * - placement (``4_3_place_summary.rpt``)
     - ``core_clk`` -4.0 ps (2 endpoints), ``tx_clk`` +87.6 ps, 108,024
       cells, 56.2%
     - the same
     - 672 + 13 + 288
   * - after the tree's repair (``5_3_cts_repair_summary.rpt``, SS and FF)
     - setup -2.6 ps (11), hold -3.3 ps (2), 125,351 cells
     - the same
     - 192 + 535 + 1,779
   * - shift-mode hold (``5_4_shift_hold_summary.rpt``)
     - ``scan_clk`` hold +10.0 ps, 127,128 cells
     - not recorded
     - 943
   * - global route (``6_1_global_route_summary.rpt``, SS and FF)
     - ``core_clk`` +2.6 / +9.6 ps, ``tx_clk`` -4.3 ps (5) / +10.1 ps,
       127,811 cells, 61.3%, no overflow on any layer
     - the same
     - 2,742 + 829
   * - detailed route
     - 53,550, 11,689, 10,409, 574, 54, 9, 9, 0 violations; 46.8 GB
       peak resident memory
     - the same counts
     - 12,110

.. image:: place_2dd6452.png
   :width: 200

The placed database (``4_3_place.odb``), from the flow's placement picture.

Not run
-------

``6_2_detail_route.odb`` was written at 21:00 UTC. The ECO stage
(``flow/eco.tcl`` and ``flow/eco_route.tcl``, then the route of
``flow/eco_detail_route.tcl`` with a479c20's fill mend) had just started
when the session had to close, and the stop ends it. The wire restore, the
final stage and GDS, the views, ``make signoff`` and the project's checks
have not run on this layout, and sign-off has not timed any database of it.
The route of this run was not compared with cdd17af's database, which was
gone; its figures, not its bytes, are equal.

If this build folder comes back, the stamps (which follow the content of
the committed files) let ``make -f flow/flow.mk THREADS=8 final`` start at
the ECO stage on this routed database. On this machine that stage takes
about 1,752 s of extraction and repair and about an hour of route on
the earlier machine, and up to twice that on this one; then come the
final stage, the views and sign-off.
