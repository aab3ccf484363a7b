Fourth full run: &nf synthesis and the tree of be235a5 (e7eae9a)
================================================================

``make -f flow/flow.mk build/flow/6_1_global_route.odb THREADS=8`` at
e7eae9a on a clean build folder: the RTL of cdab1bf, the synthesis that maps
the core logic with ``&nf`` (runs/place_syn_nf.rst) and the clock tree of
be235a5 (runs/tree_be235a5.rst). It ran beside a CI rehearsal; detailed
routing was not started in this run, since the router's memory at this size
is still open (runs/full_309d1f1.rst).

.. image:: place_syn_nf.png
   :width: 300

Figures
-------

Placement (SS, ideal clocks): core_clk -25.8 ps (TNS -1,098.9 ps, 145
endpoints), tx_clk +56.3 ps; 96,627 synthesized and 105,363 placed cells,
56.1% of a 35,615 um2 core. Scan: 14 core_clk chains of 1,530 or 1,531
flops, one ring_clk chain of 1,065 and one tx_clk chain of 925.

Clock trees after the lane stage (``make -f flow/checks.mk clock-report`` on
5_2_lanes.odb, SS, placement estimates; the leaf balance added 12 leaf
buffers and moved 4 of 900 gates):

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - core_clk insertion
     - 252.6 to 312.9 ps
     - 350 ps
   * - core_clk skew
     - 60.3 ps
     - 80 ps
   * - tx_clk to the lane launch registers
     - 165.6 to 183.6 ps
     - 350 ps
   * - tx_clk skew
     - 42.3 ps
     - 80 ps
   * - ring_clk skew
     - 51.8 ps
     - 80 ps

Lanes at the end of the lane stage, data minus forwarded clock at the pins:
-11.0 to +27.4 ps at SS and -6.9 to +12.9 ps at FF, every lane within
40 ps; the forwarded clocks spread 17.8 ps (SS) and 16.6 ps (FF) against
120 ps.

Stage times: synthesis 98 s, grid 67 s, global placement 472 s, detailed
placement with repair 250 s, tree 121 s, lane stage 362 s.

Repair after the tree (5_3, SS and FF, placement estimates, 865 s, 1,698
hold buffers):

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS / TNS (ps), endpoints
     - hold WNS / TNS (ps), endpoints
   * - core_clk
     - -0.2 / -0.3, 2
     - -8.0 / -50.9, 39
   * - tx_clk
     - +23.3
     - -11.2 / -219.6, 41
   * - ring_clk
     - +5,232.2
     - +3.8

122,280 cells, SLVT 1.9%, utilization 60.5% of the core. On the older
synthesis the same stage ended at core_clk -57.5 ps with 9,793 hold buffers
(runs/tree_be235a5.rst).

Shift-mode hold (5_4): scan_clk hold +10.0 ps.

Global route and its repair (6_1, 844 s, 977 hold buffers), worst over SS
and FF on the route's estimates:

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS / TNS (ps), endpoints
     - hold WNS (ps)
   * - core_clk
     - -15.3 / -19.3, 5
     - +9.5 (met)
   * - tx_clk
     - +2.1
     - +9.7 (met)
   * - ring_clk
     - +5,135.1
     - +10.0 (met)

No overflow on any layer; 34.3% of the resources used (M2 47.6%, M3 55.7%,
M4 30.1%, M5 37.1%, M6 13.2%, M7 12.4%); 1,217,782 um of wire. 123,818
cells, SLVT 1.9%, utilization 60.8%. Worst setup endpoints:

::

  ingress[2].u_ingress.malformed_reg/D                      -15.27  (from xbar_tdata[539])
  u_tlp_tracker.older[597]_reg/D                            -1.66
  u_buffer_manager.np_entry[3].np_gate.gate_leaf1/ENA       -1.03  (clock gating)
  u_tlp_tracker.rows_written[2]_reg/D                       -0.74
  u_tlp_tracker.rows_written[113]_reg/D                     -0.64

The worst path starts at a crossbar data port, so it rests on the input's
port budget. Detailed routing was not started in this session: the run
stops here with timing nearly met, the state in which routing should begin.
