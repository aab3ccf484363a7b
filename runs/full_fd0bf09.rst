Fifth full run: make signoff from a clean checkout (fd0bf09)
============================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone of
fd0bf09 with an empty build folder, on 2026-12-25. The flow inputs are those
of 2cd24a0 (later commits change docs and run records only): the RTL of
cdab1bf, the synthesis of e7eae9a, the tree of be235a5, and the stages of
c42960e and 2cd24a0 (Vt-swap ECO, shift-mode tree balance with scan_en free,
port buffers, M7 to M9 straps, bump pads as IR feeds).

The first start stopped after the placement stage, in its picture step:
``xvfb-run`` was not installed on this machine (exit 127, and make deleted
4_3_place.odb). After ``apt-get install xvfb`` the same command was started
again in the same checkout and build folder; the content stamps of stages 1
to 4_2 were unchanged, so it went on from the placement stage. Every stage's
figures below come from that one build folder. An earlier start of the same flow
inputs (2cd24a0, 2026-12-24, on the machine before this one), cut off in
detailed routing by a restart and not recorded apart, gave the same figures
stage by stage up to global route: the flow repeats at 8 threads.

A CI rehearsal of fd0bf09 (clean clone, ``env -i`` with an empty HOME,
``THREADS=4 bash .ci/run``) passed in 21 minutes on this machine beside the
first start.

Stages to global route
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures (SS and FF, flow analysis)
   * - 1 synthesis
     - 108
     -
   * - 3 power grid
     - 107
     -
   * - 4_1 global placement
     - 499
     -
   * - 4_2 scan stitch
     - 13
     - 14 core_clk chains of 1,530 or 1,531 flops, ring_clk 1,065, tx_clk 925;
       chain ends on 1,193 reset flops (2 end flops moved into stripes without
       one); 14 synchronizer first stages kept off the ends; scan wire
       estimate 34,556 um
   * - 4_3 placement with repair
     - 215
     - core_clk -14.6 ps (TNS -394.6 ps, 120 endpoints), tx_clk +61.3 ps;
       1,327 port buffers; 106,280 cells, SLVT 0.6%, 56.1%
   * - 5_1 tree
     - 112
     - leaf balance: 8 leaf buffers, 5 of 900 gates moved up
   * - 5_2 lanes
     - 326
     - data minus forwarded clock -10.2 to +27.6 ps (SS), -6.9 to +12.8 ps
       (FF); forwarded clocks within 16.1 ps (SS) and 16.3 ps (FF)
   * - 5_3 repair
     - 913
     - setup core_clk -13.5 ps (35 endpoints), tx_clk +24.3 ps; hold
       core_clk -5.6 ps (4 endpoints); 8,960 hold endpoints found (worst at
       the register files' write data pins, -58.7 ps), 11,704 hold buffers;
       124,109 cells, SLVT 2.1%, 60.8%
   * - 5_4 shift-mode hold
     - 368
     - ring_clk mux branch 241.8 to 349.1 ps (7 buffers), tx_clk mux branch
       343.1 to 353.5 ps (1), core 355.7 ps; 526 hold endpoints, 1,114 hold
       buffers; scan_clk hold +9.9 ps
   * - 6_1 global route
     - 608
     - no overflow (35.3% of resources; M2 48.4%, M3 57.0%); 1,242,412 um;
       33 slew misses repaired, 416 hold buffers; setup core_clk -9.3 ps
       (13 endpoints, TNS -60.0 ps), tx_clk +0.4 ps; hold +9.9 ps;
       125,735 cells, SLVT 2.1%, 61.1%

Worst setup endpoints at global route (SS):

::

  u_buffer_manager.header_write_data[51]_reg/D   -9.33
  u_buffer_manager.header_write_data[19]_reg/D   -6.31
  u_buffer_manager.header_write_data[14]_reg/D   -5.78
  u_buffer_manager.header_write_data[24]_reg/D   -5.77
  u_buffer_manager.header_write_data[6]_reg/D    -5.45

Detailed route onwards
----------------------

.. image:: final_fd0bf09.png
   :width: 300

Detailed routing (6_2, 8 threads, 118,036 fill and decap cells placed
first): 6,191 s for the stage, peak 45.95 GB resident (time's figure; the
router's own peak 44.9 GB), beside a 48 GB swap file that stayed unused.
Violations by iteration: 53,452, 12,428, 10,955, 699, 46, 25, 16, 16, 0.
1,002,030 um of wire, 1,481,200 vias; check_antennas found no net
violation.

ECO stage (6_3, 564 s): a global route in the session, extraction, and
``repair_timing -sequence vt_swap`` on the extracted wires (flow analysis
with SS and FF loaded). Before: worst setup -43.1 ps, 688 endpoints, worst
hold +1.0 ps. The stage swapped 230 cells to SLVT (build/flow/
6_3_eco_swaps.txt; from RVT and LVT, same footprints and pins) and could not
repair every miss (RSZ-0062). After: core_clk setup -30.6 ps at 67 endpoints
(TNS -827.1 ps), tx_clk +5.0 ps, hold +1.0 ps (core_clk), +4.0 ps
(tx_clk), +9.3 ps (ring_clk). eco_apply.tcl applied the 230 swaps to the
routed database as saved.

Final stage (6_final, 284 s; GDS 15 s): 125,735 cells, SLVT 2.3%,
utilization 61.1%; 83 nets renamed that shared a port's name. The flow's own
report, with both corners in one session, shows the forwarded clocks at
about -100 ps for setup and hold, which is the mixing of corners in one
session (see runs/full_e7eae9a.rst); the lane check and sign-off judge them
one corner at a time.

Worst setup path after the ECO (flow report, SS, extracted):

::

  Startpoint: ingress[3].u_ingress.front[272]_reg (core_clk)
  Endpoint: u_tlp_tracker.follows[634]_reg (core_clk)
     284.0  clock network delay (launch)
     ...    AOI21 OR3 OA211 OA211 OA31 OA21 OR3 AND4, 4 buffers, NOR2
     935.9  v _135247_/Y (NOR2x2_ASAP7_75t_SL)
     985.5  v place11065/Y (BUFx5_ASAP7_75t_SL), fanout 39, 35.9 fF
    1128.3  v _139500_/Y (AO32x1_ASAP7_75t_SL), 142.8 ps with the wire
     232.1  clock network delay (capture), 21.9 CRPR, -27.0 uncertainty
     -30.6  slack

  u_tlp_tracker.follows[634]_reg/D   -30.64
  u_tlp_tracker.follows[631]_reg/D   -30.16
  u_tlp_tracker.follows[636]_reg/D   -29.97
  u_tlp_tracker.follows[633]_reg/D   -28.08
  u_tlp_tracker.follows[632]_reg/D   -27.25

The worst paths run from an ingress channel's front TLP into the tracker's
waits-for matrix (``follows``): a 39-load net spread over the tracker's rows
and the capture clock 51.9 ps earlier than the launch clock (284.0 against
232.1 ps), of which pessimism removal gives back 21.9 ps. No register file lies on them, so these figures do not rest on
the typical-only SRAM view.

Sign-off and the project's checks
---------------------------------

The views, ``signoff run`` and the project's clock and scan checks started
side by side at 05:07 from the final database; their results follow below
once written.
