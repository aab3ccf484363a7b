Release 1.1 layout, third run from an empty build folder (2dd6452), to GDS
=========================================================================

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

The ECO stage on that routed database (session of 2026-12-29 and 30)
---------------------------------------------------------------------

The build folder came back, and ``make -f flow/flow.mk THREADS=8 final``
(at 678d4d2, whose stage inputs are those of 2dd6452) started at the ECO
stage on 2026-12-29 at 21:43 UTC; every earlier stamp held.

.. list-table::
   :header-rows: 1

   * - step
     - figures
     - time (s)
   * - extraction (``flow/eco.tcl``)
     - worst setup -38.2 ps, hold +3.9 ps (SS and FF), as in
       runs/layout_cdd17af.rst
     - 601
   * - repair (``flow/eco_route.tcl``)
     - pass 1: 49 registers take SLVT, -4.2 ps on the extraction; pass
       2: +5.0 ps, hold +3.3 ps; 7 nets with a load over 288 ps; 9 new
       cells, 26 resized or moved, 77 nets to route again, 50 registers
       in SLVT; the same figures as runs/layout_cdd17af.rst
     - 2,218 (10.4 GB peak)
   * - reroute (``flow/eco_detail_route.sh``, fill placed first)
     - 80 nets (77 and the 3 of ``ECO_OPEN_PINS``); 5,872, 420, 225, 9
       and 0 violations, no DRT-1231 stop, no retry; 1,034,058 um of
       wire, 1,521,654 vias
     - 5,936 (47.2 GB peak)
   * - wire restore (``6_3_wires``)
     - 0 nets needed their wires back
     - 
   * - final (``flow/finish.tcl``, SS and FF in one session)
     - ``core_clk`` setup -2.9 ps (9 endpoints, TNS -18.2 ps), hold +3.4
       ps; ``tx_clk`` setup +30.0 ps; 128,251 cells
     - 797 + 32 (GDS)

The reroute cost 7.9 ps against the repair's figure: the worst paths run
from ``u_buffer_manager.posted_bank[0].ram.macro`` (read data, bit 17)
through the read mux into ``u_tx_fifo.fifo_entry[0..1].data[209]_reg``,
whose buffer ``place16234`` took 113.1 ps at SS on its routed input wire.

Vt swaps after the reroute (``ECO_FINAL_VT = 1``)
------------------------------------------------

The new stage 6_4_vt of 1b79807 (``flow/eco_vt.tcl`` and ``flow/eco_vt_apply.tcl``,
off by default) extracts ``6_3_wires.odb`` and gives every combinational
cell on the paths short of ``ECO_SETUP_MARGIN_PS`` (5 ps) the SLVT
flavour of its master, judged with the extraction read again; a flavour
has its cell's outline and pins, so no wire changes. Its first try, with
the resizer's ``repair_timing -sequence vt_swap``, stopped with signal 11
in ``grt::GlobalRouter::addDirtyNet`` (the session had no incremental
global route open), so the stage swaps by its own path walk.

::

   VT: worst setup -2.9 ps, worst hold 3.4 ps on the extraction before the swaps
   VT: pass 1: 60 cells take SLVT; worst setup 5.2 ps on the extraction
   VT: 0 registers at the ends of paths short of the margin; 0 take SLVT
   VT: 60 cells swapped; worst setup 5.2 ps, worst hold 3.4 ps (3.4 ps with scan_en free) on the extraction, corners ss ff
   VT apply: 60 cells take the flavour of 6_4_vt_swaps.txt

The 60 swaps: 13 AO21, 12 AO221 and 2 more from RVT, 9 NOR2, 7 BUF, 3
AO222, 2 OA211, 2 NAND2, OR4, OR3 and others, each LVT or RVT to SLVT
(1,683 s for the stage, 7.4 GB peak). The final stage then read
(``6_final_summary.rpt``, SS and FF in one session):

::

   clock      setup_WNS   setup_TNS  count  hold_WNS    hold_TNS  count
   core_clk         5.2         0.0      0       3.4         0.0      0
   ring_clk      5208.6         0.0      0       6.2         0.0      0
   tx_clk          30.0         0.0      0       7.0         0.0      0
   cells 128251, SLVT 2.6%
   utilization 61.4% (cells, taps and macros over 35957 um2 of core)

The eight ``fwd_clk`` rows of the same summary read -109.0 to -115.1 ps
of setup and -98.8 to -105.1 ps of hold; as in runs/full_4d6cc70.rst
they come from loading both corners in one session, and are not figures
of the block (sign-off and the lane check time one corner a session).
These are the flow's figures; sign-off has not timed this layout.

.. image:: final_2dd6452.png
   :width: 200

The final database with fill (``6_final.png``), ten register files in
three rows.

Views
-----

The views build was first stopped: a check target started by hand at 2
threads in the same build folder (the thread count is a stamp input)
rewrote the stamps of the placement, tree and tree-repair stages, and
with a views make beside it, placement began again. Both were ended; the
placement and the first tree stage were built again at 8 threads, and
the stamps of the stages after them, which hash those databases, held,
so their content is the earlier one's; the tree-repair database was kept
(its stamp inputs are unchanged). ``make views-release THREADS=8
ECO_FINAL_VT=1`` then built the views of this layout from ``6_final.odb``
(abstract, netlists and parasitics in 277 s, then the SDC and Liberty
views), and every view check of ``flow/views.mk`` passed: both SDC views
read on the view netlist with no warning, the LEF (block of 156.654 x
234.981 um, 1,628 signal pins on their edges, VDD and VSS on M8 and M9,
M1 to M7 blocked), and the Liberty models at SS, TT and FF against the
flat layout with 0 problems. Those views are not committed to main,
whose ``views/`` stays release 1.0's until a ``make signoff`` of this
layout passes.

Not run
-------

``make signoff`` (with ``ECO_FINAL_VT=1``, from a clean checkout with
these views committed), and with it sign-off's timing, electrical, DRC,
LVS, IR drop, ``rebuilt`` and the project's clock, lane, scan, reset and
proof checks on this layout. Sign-off has not timed any database of it;
every timing figure above is the flow's. Detailed routing took 12,110 s
and the ECO route 5,936 s on this machine, so the layout from an empty
build folder takes about 8 hours here, more than one session; with this
build folder, ``make signoff`` starts at the views, whose stamps hold.
