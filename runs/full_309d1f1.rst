Third full run: RTL of cdab1bf, flow of 309d1f1
================================================

``make -f flow/flow.mk final THREADS=8`` from synthesis on a clean build
folder, with the RTL of cdab1bf (the errored-TLP fix) and the flow and
constraints of b46835f. Detailed routing stopped at once on the filler
placer (DPL-0050, no fillers for the LVTN implant): only RVT fill was listed.
309d1f1 lists fill in all three flavours, which changes the detailed-route
stage alone, and the run went on from there. The clock tree is the one of
b46835f, from before be235a5.

.. image:: place_309d1f1.png
   :width: 300

.. image:: congestion_309d1f1.png
   :width: 300

Stage by stage
--------------

Figures from the stage summaries (``build/flow/*_summary.rpt``), worst over
SS and FF from 5_3 on; placement and the tree use placement estimates, the
global-route stage its own route.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup WNS / TNS (ps)
     - tx_clk setup WNS (ps)
     - hold WNS (ps)
     - cells
     - utilization
     - time
   * - 4_3 placement (SS, ideal clocks)
     - -82.3 / -31,070 (2,243 endpoints)
     - +35.1
     - not judged
     - 119,066
     - 57.2%
     - 400 s global, 344 s detailed with repair
   * - 5_3 repair after the tree
     - -53.6 / -107,762 (4,969)
     - +32.5
     - core_clk -63.3 (1,792 endpoints), tx_clk -42.4, ring_clk -15.0
     - 132,389
     - 60.9%
     - 1,019 s, 6,710 hold buffers
   * - 5_4 shift-mode hold
     - scan_clk only
     - 
     - scan_clk +10.0
     - 133,157
     - 61.0%
     - 158 s, 768 hold buffers
   * - 6_1 global route and repair
     - -68.5 / -58,042 (3,684)
     - -16.1 (1 endpoint)
     - core_clk -3.6 (1 endpoint), tx_clk +10.1, ring_clk +9.6
     - 140,583
     - 62.5%
     - 4,261 s, 552 hold buffers

Global route: no overflow on any layer; 35.4% of the resources used (M2
47.2%, M3 55.5%, M4 31.7%, M5 38.3%, M6 16.1%, M7 14.5%); 1,278,525 um of
wire.

Scan: 16 chains by location (4_2_scan_stitch.log): 14 core_clk chains of
1,530 or 1,531 flops, one ring_clk chain of 1,065 and one tx_clk chain of
925; 14 synchronizer first stages kept off the chain ends.

Clock tree (``make -f flow/checks.mk clock-report`` on 5_2_lanes.odb, SS,
placement estimates): core_clk insertion 275.4 to 404.6 ps (limit 350, miss),
skew 129.2 ps (limit 80, miss); tx_clk to the launch registers 236.3 ps,
tx_clk skew 84.1 ps (miss); ring_clk skew 20.8 ps. Lanes at the end of the
lane stage, data minus forwarded clock: -9.7 to +30.5 ps at SS and -6.2 to
+13.7 ps at FF, every lane inside 40 ps; the forwarded clocks spread
45.5 ps (SS) and 38.5 ps (FF) against 120 ps.

Worst paths after global route
------------------------------

::

  u_tlp_tracker.rows_written[119]_reg/D      -68.48  (from ingress[0].u_ingress.front[256]_reg)
  u_start_scheduler.header_room[23]_reg/D    -64.81  (from u_start_scheduler.pending_valid_reg)
  u_tlp_tracker.rows_written[118]_reg/D      -59.15
  u_tlp_tracker.follows[707]_reg/D           -52.16
  u_tlp_tracker.older[85]_reg/D              -51.71
  ingress[2].u_ingress.malformed_reg/D       -48.42
  u_tx_fifo.fifo_entry[4].credits[19]_reg/D  -47.36

The worst path takes 359 ps of clock insertion at its launch register and
about 28 logic levels from the ingress front word to the tracker's row count.

Detailed routing
----------------

After the fill (all three flavours) the router's pin access took about
25 minutes; the first pass then reported 57,207 violations at 10% of its
work and grew from 15.8 GB to 40.7 GB in 20 minutes (8 threads, with the
maze log on). The kernel killed it at 43.9 GB resident, while a synthesis
trial and another run's global route were also running (about 7 GB between
them). The run ends at global route.
