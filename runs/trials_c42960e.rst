Trials for the fifth full run (c42960e, 2cd24a0)
=================================================

Each trial below ran one changed stage of the flow, or one sign-off group, on
a database of the fourth full run (e7eae9a, ``runs/full_e7eae9a.rst``), to
judge a fix before the fifth full run took it from a clean checkout. The
figures are the flow's own analysis unless a line names ``signoff run``.
Nothing here is a sign-off result of the fifth run.

Shift-mode hold: why the flow read +10 ps and sign-off -98 ps
-------------------------------------------------------------

The shift SDC holds ``scan_en`` at 1. OpenSTA then passes no edge through a
clock gate whose SE is held, so in the flow every register behind a clock
gate was untimed in shift mode, while sign-off times them.

A probe on the fourth run's final database with its SPEF, shift SDC, FF only:

.. list-table::
   :header-rows: 1

   * - analysis
     - worst hold (ps)
   * - shift SDC as written (scan_en held at 1)
     - -4.7
   * - the same with ``unset_case_analysis scan_en``
     - -80.7 (sign-off's FF figure of the fourth run: -80.7)

With ``scan_en`` free, 693 endpoints missed hold: 439 from crossbar input
ports into the ingress registers, 121 inside ``u_credit_sync``, 110 inside
``u_ring_node``, the rest scan inputs and the tx FIFO. The ring and tx trees
are shorter than the core tree, and in shift all three carry scan_clk.

Fix (``flow/shift_hold.tcl``): the stage leaves ``scan_en`` free, and before
its hold repair it puts buffers (``SHIFT_DELAY_BUFFER``, BUFx2 SLVT) between
the scan_clk net and the scan input of the ring and tx root muxes until their
mean register arrival at SS is within 8 ps of the core's. The functional
clocks do not pass these buffers.

On the fourth run's ``5_3_cts_repair.odb``:

.. list-table::
   :header-rows: 1

   * - tree
     - mean register arrival in shift, SS (ps)
     - buffers
     - after (ps)
   * - core
     - 357.4
     - none
     - 357.4
   * - ring
     - 241.0
     - 8
     - 363.9
   * - tx
     - 340.9
     - 1
     - 351.3

Hold repair then found 2,243 endpoints under the 10 ps margin and inserted
4,482 hold buffers; shift hold WNS +9.5 ps over SS and FF on placement
estimates; 126,771 cells (122,788 in the fourth run's stage 5_4, which timed
the gated registers not at all).

ECO by threshold-voltage swaps
------------------------------

``flow/eco.tcl`` with ``ECO_REPAIR = 1`` and ``ECO_SETUP_MARGIN_PS = 5``, then
``flow/eco_apply.tcl``, on the fourth run's routed database
(``6_2_detail_route.odb``), corners SS and FF, parasitics extracted from the
routed wires:

- before: setup -29.3 ps, hold +3.8 ps;
- 64 cells swapped to SLVT (53 from LVT, 11 from RVT), no cell added or
  moved, no wire changed;
- after: setup +5.1 ps, hold +3.8 ps (core_clk), tx_clk setup +30.1 ps;
  SLVT 2.0% of cells;
- ``eco_apply.tcl`` read the routed database afresh and applied all 64 swaps.

Port buffers
------------

``flow/place.tcl`` on the fourth run's stitched database: 1,328 port buffers
(every switching port but the clock inputs and the lane outputs; at this
stage the ports still meet logic directly). After repair and legalization:
core_clk WNS -25.8 ps (unchanged), TNS -1,417 ps (-1,099 before), 106,184
cells (105,363 before). Repair's electrical pass inserted 552 buffers in 10
nets (1,058 in 12 before).

Scan chain ends
---------------

``scripts/scan_stitch.py`` on the fourth run's global placement. The reset
search counted flops whose clock comes from a clock gate, which may not
capture in reset: chains 2, 3 and 5 ended on ``decoded_end_keep[0]`` of
three ingress channels, and the four-state simulation left their scan_out
unknown. With gated flops left out (1,193 of 23,418 scan flops found reset,
1,841 before), a stripe that had one end flop gave it away to another and
chain 1 had none; a stripe now gives one away only if it keeps one. Chain ends
after the fix: the ingress ``xbar_np_ready`` and ``xbar_tready`` registers,
``core_reset_copy`` registers, ``u_core_reset.rst_early`` and, as before,
control registers of the read engine, scheduler and aligner, ``u_ring_node``
``factor[16]`` and the tx lane ``launch_ctl[5]``. The four-state simulation
needs a final netlist and runs in the fifth full run.

Static IR drop
--------------

``signoff run --only ir`` with its own ``--out``, on the fourth run's final
database with the grid removed (``pdngen -ripup``) and built again with the
trial grid. The signal wires were not rerouted, so this database is for drop
only. Bumps as the toml gives them (50 um, power and ground alternating, 1.5
mW per SRAM).

.. list-table::
   :header-rows: 1

   * - grid
     - feeds
     - VDD
     - VSS
   * - fourth run: M7 at 21.6 um; M8, M9 1.6 um at 21.6 um
     - one point a bump
     - 14.1%
     - 10.6%
   * - c42960e: M7 at 21.6 um; M8, M9 1.6 um at 6.4 um
     - 16 um pad over the straps of its net
     - 2.62% (18.3 mV, completion_bank[3])
     - 2.55% (17.9 mV, posted_bank[1])
   * - 2cd24a0: M7 at 10.8 um; M8, M9 1.8 um at 5.6 um
     - 16 um pad over the straps of its net
     - 1.48% (10.3 mV, header_bank[1])
     - 1.61% (11.3 mV, posted_bank[1])

In the second row the standard cells' worst was 14.2 mV (VDD) and their mean
6.2 mV; the SRAMs were 2 to 4 mV below their neighbours, since their current
climbs the M6 straps over them to the nearest M7 strap. 2cd24a0 therefore
halves the M7 pitch to 10.8 um and widens M8 and M9 to 1.8 um at 5.6 um
(1.0 um apart, the layers' spacing at that width). The third row's run also
failed the check on the two pending IR rows, under which nothing failed any
more.
