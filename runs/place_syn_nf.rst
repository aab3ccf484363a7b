Placement with the core logic mapped by &nf (synthesis of e7eae9a)
=================================================================

A trial of ``make -f flow/flow.mk place THREADS=4`` on the RTL of cdab1bf
with the synthesis script of e7eae9a (before its comment was reworded and
``ABC_PERIOD_PS`` dropped, which change nothing in the netlist), beside
other runs. It compares with the placement of the third full run
(runs/full_309d1f1.rst), same RTL, old synthesis, 8 threads.

.. image:: place_syn_nf.png
   :width: 300

.. image:: congestion_syn_nf.png
   :width: 300

Cause
-----

The ABC script mapped with ``map`` and then sized with ``upsize`` and
``dnsize``, all with the load-based delay model, and it buffers nothing.
ABC reported the core logic's delay as 24,066 ps (``1_synth.log``), set by
unbuffered high-fanout nets. With a target of 750 ps the mapper said
"Cannot meet the target required times" and went on with that single
required time, so area recovery slowed every cone towards it. The first
attempt, which only passed the target and mapped the ring node apart, gave
114,003 cells and the same 24 ns.

Fix
---

``&nf`` maps to the target with its own delay model (``&get -n; &dch -f;
&nf -D 750; &put``); the ring node's logic, selected by its source file, is
mapped apart without a target. Sizing and Vt choice are left to repair.

.. list-table::
   :header-rows: 1

   * - figure
     - old synthesis (third full run)
     - &nf
   * - synthesized cells, flops, area (um2)
     - 106,578, 23,418, 17,375
     - 96,627, 23,418, 16,963
   * - core_clk WNS at placement, SS (ps)
     - -82.3
     - -25.8
   * - core_clk TNS (ps), failing endpoints
     - -31,070, 2,243
     - -1,099, 145
   * - tx_clk WNS (ps)
     - +35.1
     - +56.3
   * - placed cells, SLVT
     - 119,066, 6.0%
     - 105,363, 0.6%
   * - utilization after placement
     - 57.2% of 36,380 um2
     - 56.1% of 35,615 um2

Worst core_clk endpoints (``4_3_worst_endpoints.rpt``):

::

  u_tlp_tracker.rows_written[127]_reg/D          -25.80
  u_tlp_tracker.rows_written[128]_reg/D          -21.81
  u_tlp_tracker.rows_written[129]_reg/D          -20.79
  u_tlp_tracker.rows_written[152]_reg/D          -19.57
  u_buffer_manager.header_pending_data[3]_reg/D  -16.40
  u_tlp_tracker.source[92]_reg/D                 -15.86

The lane ports read -56 to -118 ps at placement with ideal clocks in both
runs; they are balanced by hand in the lane stage and judged there.

The start of a run at e7eae9a itself, at 8 threads from a clean build
folder, gave the same synthesis and placement figures to the last digit
(96,627 cells; -25.8 ps, -1,098.9 ps, 145 endpoints; +56.3 ps; 105,363
placed cells).

The floorplan check passed on this placement. The netlist of this synthesis
has not yet been through sign-off's equivalence, gate simulation or size
checks; the synthesized count is within the size limit (150,000).
