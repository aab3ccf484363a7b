First placement of the full design (76d8c1a)
=============================================

The whole RTL at ``TLP_SLOTS`` = 32, through ``make place`` on 8 threads, in a
clean checkout. Timing is at SS (0.63 V, 100 C) with 5% derates, the
uncertainties of the limits, ideal clocks, scan flops and clock gates. Repair
was capped at 3,000 iterations.

.. image:: place_76d8c1a.png
   :width: 300

.. image:: congestion_76d8c1a.png
   :width: 300

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells and flops
     - 99,323 and 21,111 (16,412 um2 with the macros)
   * - placed cells, SLVT share
     - 116,832, 11.1%
   * - die, utilization at the floorplan, after placement
     - 132.4 um by 198.6 um, 53.2%, 58.8%
   * - core_clk WNS, TNS, failing endpoints
     - -225.5 ps, -1,856,487 ps, 12,941
   * - tx_clk WNS
     - -9.7 ps (one endpoint)
   * - fwd_clk0 to fwd_clk7 WNS
     - -71 to -158 ps, lane outputs against ideal forwarded clocks
   * - stage times
     - synthesis 173 s, global placement 459 s, repair and detailed placement 582 s

From 4_3_worst_endpoints.rpt:

.. code-block:: text

   u_dword_aligner.residue[196]_reg/D (SDFHx1_ASAP7_75t_L)  838.15 1063.64 -225.49 (VIOLATED)
   ingress[3].u_ingress.staging[3].stored[118]_reg/D        837.96 1060.65 -222.69 (VIOLATED)
   u_tx_fifo.fifo_entry[6].data[242]_reg/D                  819.84 1042.48 -222.64 (VIOLATED)
   u_tlp_tracker.header_4dw[...]_reg/D                                      -222.2
   u_dword_aligner.waiting_beat[...].stored[...]_reg/D                     -220.8

Diagnosis
---------

The first trial of the RTL missed core_clk by about 1 ns after electrical
repair, with the bank arbitration of the buffer manager (a ripple of NAND3 and
NOR3 levels between the staging head and the descriptor row counts) and the
macro-to-FIFO path through the aligner as the longest paths. The arbiters
were flattened and the slots made one-hot, which brought the write side from
-1,029 ps to -697 ps before timing repair, and repair then reached -225 ps.
The remaining misses are spread evenly over the aligner, the staging FIFOs,
the tx FIFO write data and the descriptors, which says that the logic depth
of those units, not a single path, is over budget. The RUDY map shows the
densest routing demand east of the centre, between the aligner and the tx
FIFO, and along the east column of posted macros.

The forwarded-clock misses are expected before the clock tree, because the
forwarded clocks get their latency only from the tree.

What follows
------------

The next RTL round registers the non-posted data a cycle earlier, writes the
FIFO entry from a registered beat, and replaces the lowest-free cell search
with a pre-taken cell per bank. The cell count is twice the 50,000 estimate at
any ``TLP_SLOTS`` (99,138 at 24, 107,071 at 32, 125,150 at 48 in the trial
synthesis of the earlier RTL), because of the 21,000 flops and their inverted
scan outputs. Hold, the clock trees and routing were not run.
