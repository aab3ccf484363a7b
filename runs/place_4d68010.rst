Placement after the second RTL timing round (4d68010)
======================================================

The same flow and settings as the first placement (runs/place_76d8c1a.rst),
on the RTL after two rounds of restructuring for timing, in a clean checkout
on 8 threads.

.. image:: place_4d68010.png
   :width: 300

.. image:: congestion_4d68010.png
   :width: 300

Cause and fix
-------------

The first placement missed core_clk by 225 ps on a broad front. The read side
now reads the non-posted store and registers the fragment description a cycle
earlier, so the cycle after the macro read starts from local registers, and
its count and flush logic is shallower. The write side pops cells from two
spares per bank instead of a 64-bit lowest-free search, applies reservations
and drops from registers, and copies the staging front pointer per field
group. Latency stayed within the same stages, and all nine bench runs,
coverage and the mutant check pass on this commit.

.. list-table::
   :header-rows: 1

   * - figure
     - 76d8c1a
     - 4d68010
   * - core_clk WNS (ps)
     - -225.5
     - -155.6
   * - core_clk TNS (ps)
     - -1,856,487
     - -928,781
   * - core_clk failing endpoints
     - 12,941
     - 12,365
   * - tx_clk WNS (ps)
     - -9.7
     - +14.1
   * - synthesized cells, flops
     - 99,323, 21,111
     - 104,518, 21,704
   * - placed cells, SLVT share
     - 116,832, 11.1%
     - 119,941, 5.7%
   * - utilization at the floorplan, after placement
     - 53.2%, 58.8%
     - 53.2%, 58.1%
   * - synthesis, global placement, repair and legalization (s)
     - 173, 459, 582
     - 126, 356, 305

From 4_3_worst_endpoints.rpt:

.. code-block:: text

   ingress[0].u_ingress.staging[1].stored[64]_reg/D  833.03  988.58 -155.55 (VIOLATED)
   u_start_scheduler.data_consumed[...]_reg/D                        -153.0
   u_ring_node.tlp_count[...]_reg/D                                  -152.9
   u_start_scheduler.eligible[...]_reg/D                             -149.0

What is open
------------

core_clk still misses the placement target of -44 ps by about 110 ps, and
the failing endpoints are as many as before, only closer. The staging entries,
the scheduler's consumed counts and eligibility, and the ring node's counters
now lead. The allocation grant (a combinational decision from the staging
fronts into every descriptor) and the read engine's issue decision through the
tracker's descriptor mux are the known long paths that remain. The RUDY map
still shows the densest demand east of the centre around the aligner and the
tx FIFO. Hold, the clock trees and routing were not run, and the forwarded
clocks (-78 to -114 ps) wait for their tree.
