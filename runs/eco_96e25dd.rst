Release 1.1 candidate: ECO stage on the routed database of layout d213b40
==========================================================================

The ECO stage of the release 1.1 tree, run on 2026-12-28 with 8 threads on
the routed database of runs/layout_d213b40.rst (``6_2_detail_route.odb`` of
that build, unchanged, since no earlier stage's inputs changed). On the
extracted wires ``core_clk`` read -38.2 ps there, and the Vt-swap passes of
that run stopped at -17.1 ps. This run closes setup on the extraction but
has not finished the ECO's reroute: the router stops on DRT-1231 at
scan-enable pins of registers that the ECO did not touch.

Setup on the extraction
-----------------------

The -17.1 ps paths run from the ingress channels' front registers
(``ingress[3].u_ingress.front[272]``) through 23 cells, all SLVT already, to
the tracker's age matrix (``u_tlp_tracker.older[802]``). Two wires cost the
most: ``place18023`` drives 150 um to the tracker (35.3 ps of wire), and
the BUFx24 ``place11120`` drives 36 loads over 143 um of wire (62.8 ps and
190 ps of slew at the farthest). The resizer never changes a register, and
both ends of these paths were LVT flops (SDFHx1, 71.7 ps clock to QN at SS).

Three flow changes (c41f140 and its parents on the release 1.1 tree):

- ``ECO_SEQUENCE`` is ``vt_swap,sizeup``.
- With ``ECO_FLOP_VT``, each setup pass gives the registers at both ends of
  every path still short of the 5 ps margin the SLVT flavour of their
  master, kept only where every hold path from and into the register, scan
  paths included (``scan_en`` freed for the check), keeps 2 ps.
- The route runs in a session of its own (``flow/eco_detail_route.tcl``)
  from ``6_3_eco_placed.odb``, which the repair session writes, so that a
  failed route restarts without the 40 minutes of extraction and repair.

::

   ECO: worst setup -38.2 ps, worst hold 3.9 ps before repair
   ECO: 49 registers at the ends of paths short of the margin; 49 take SLVT, 0 stay for hold
   ECO: pass 1: worst setup -4.2 ps after the register swaps
   ECO: pass 1: worst setup -4.2 ps on the resizer's view, -4.2 ps with the extraction read again; worst hold 3.3 ps
   ECO: 6 registers at the ends of paths short of the margin; 1 take SLVT, 0 stay for hold
   ECO: pass 2: worst setup 5.0 ps on the resizer's view, 5.0 ps with the extraction read again; worst hold 3.3 ps
   ECO: 7 nets with a load over 288 ps: net18759 _032299_ net36237 _051847_ net17015 net16759 net13747
   ECO: worst setup 5.0 ps, worst hold 3.3 ps after repair
   ECO: 9 new cells, 26 cells resized or moved, 77 nets to route again

.. list-table::
   :header-rows: 1

   * - ECO setup passes (SS and FF, extraction read again)
     - worst setup (ps)
     - moves
   * - before repair
     - -38.2 (203 endpoints)
     -
   * - Vt swaps only (layout_d213b40)
     - -17.1 (50 endpoints)
     - 125 swaps, 4 size-ups
   * - pass 1, Vt swaps and size-ups
     - -17.0
     - 125 swaps, 27 size-ups
   * - pass 1, then 49 registers in SLVT
     - -4.2
     -
   * - pass 2
     - +5.0
     - 1 size-up, 1 register

The figure on the extraction is exact for swapped cells and registers and
an estimate for the 27 resized cells, whose nets are routed again.
Sign-off has not timed this database.

The reroute: DRT-1231 on untouched scan-enable pins
---------------------------------------------------

Four routes stopped in the first pass with DRT-1231 (a pin without an
access point)::

   [ERROR DRT-1231] Pin ingress\[1\].u_ingress.carry\[35\]_reg/SE does not have access point

.. list-table::
   :header-rows: 1

   * - route
     - nets opened beyond the 77
     - stopped at
   * - ECO session, flops in SLVT
     - none
     - ``ingress[1].u_ingress.carry[35]_reg/SE``, near 10% of the pass
   * - ECO session, registers back to their own masters, new and resized
       cells padded by a site
     - none
     - the same pin, after 20% of the pass
   * - ``flow/eco_detail_route.tcl``
     - net18683 (72 pins, that register's scan enable)
     - ``u_read_engine.next_slot[1]_reg/SE``, 40%
   * - the same
     - net18683, net18997
     - ``u_dword_aligner.waiting_beat[2].stored[194]_reg/SE``, 60%
       (stopped by hand)

None of the three registers was swapped or moved, each keeps its wires in
``6_3_eco_placed.odb``, and no new or moved cell lies within a micron of
the first along its row or in the rows beside it. Each is the scan-enable pin, which lies on the cell's bottom
edge beside the rail. Opening the named pin's net moves the stop to the
next such pin, so opening pins one by one does not converge at about
20 minutes a try. The padding and the registers' return to their own
masters were tried against the first stop and did not cure it; both stay
in the flow, since the placed database was made with them. The route
retry that read the pins from the session's log did not work, because the
log did not yet hold the error when it was read, and is gone.

The preferred access points that the databases store for the three pins
are the same in ``6_2_detail_route.odb`` and ``6_3_eco_placed.odb``, one
each on the right-hand M1 piece of the pin, and 11,790 of the 23,530
scan-enable pins have that same access point (on 401 nets), so the stored
pin access does not single them out. Left for the next run: find why the
router finds no access point at these pins when it rips up their nets,
or open every
scan-enable net (about 330, from 23,530 flops at about 72
a net), and
measure what that costs the reroute and the timing. ``ECO_OPEN_PINS``
holds the three pins met so far.

Times and memory
----------------

Extraction 401 s (4.2 GB). The repair session, with the failed route in
it, 2,271 s at a peak of 49.0 GB of resident memory (swap in use). Each
route session reads the placed database and builds pin access in about
10 minutes and reached its stop 10 to 20 minutes later, at 43 GB.

Not run
-------

The end of the reroute, the wire restore, the final stage, the views,
sign-off and the project's checks. The runs were pieced together: the
repair is that of 9c0f93e's ``flow/eco_route.tcl``, which differs from
the current script only in comments and in the route, now moved out, and
the last two routes read a plan file written by hand from that session's
log in the form that the current script writes. The next run of the stage
repeats it whole from ``6_2_detail_route.odb``.
