Release 1.1 candidate: first layouts of the repaired RTL
========================================================

These runs judge the repairs of five faults of release 1.0 (README,
section Release 1.1 candidate) at placement and global route, before a
whole ``make signoff`` of ``release-1.1/change.patch``. All ran at 8
threads on 2026-12-27, beside bench, mutant and proof runs on the same
machine.

Die size
--------

The first trial placed the RTL of two of the three repair sets (one-beat
payloads and the non-posted count, and the credit claim) with the stock
floorplan settings. Synthesis gave 97,510 cells, and the floorplan, which
sizes the core from the synthesized area at 53%, grew the die to
156.654 x 234.981 um::

   die 156.654 x 234.981 um, core 154.494 x 232.740 um, 862 rows, utilization 53.0%

That is 36,811 um2, over the die area goal of 35,800 to 36,500 um2 in the
locked limits. ``CORE_UTILIZATION`` 53.5 gives back release 1.0's die
exactly (155.898 x 233.847 um, 36,456 um2), so the macro and pin
positions and the power sources of the sign-off configuration stay valid,
and the starting utilization is 53.5%, within the floorplan check's
53 +/- 1. The change is part of the patch.

Trial to global route
---------------------

``make signoff THREADS=8`` on an integration commit whose RTL is the
patch's except for one register: there, the read engine's
``release_valid`` was the OR of the first fill bit and the pushed bit,
where the patch keeps it as a register because the tracker's drop waits on
it. The run was stopped after global route, before detailed routing, so
that the run of the patch itself could have the memory that detailed
routing needs.

.. image:: place_1_1_trial.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (runs/full_4d6cc70.rst)
     - trial
   * - synthesized cells, flops
     - 96,627, 23,418
     - 97,986, 23,529
   * - core_clk WNS at placement, SS (ps), failing endpoints
     - -14.6
     - -14.0, 172
   * - tx_clk WNS at placement (ps)
     - +61.3
     - +36.4
   * - placed cells
     - 106,337
     - 108,018
   * - after the tree's repair (SS and FF in one session)
     - not recorded
     - setup -1.9 ps (4 endpoints), hold -11.9 ps (10 endpoints), 124,919 cells
   * - global route overflow, wire
     - 0
     - 0 after the extra iterations, 1,277,474 um
   * - core_clk after the repair at global route (30 ps margin)
     - not recorded
     - setup -7.9 ps (17 endpoints), hold +9.7 ps, tx_clk +45.6 ps, 127,615 cells, 61.8%

Stage times: synthesis 80 s, global placement 422 s, placement 180 s,
tree 103 s, lanes 314 s, repair after the tree 1,157 s, shift-mode hold
656 s, global route with its repair 1,646 s.

The worst path at global route runs from the buffer manager's count of
unreserved cells through the allocation's fit test to the descriptor's
payload length (``6_1_global_route_worst_paths.rpt``)::

   Startpoint: u_buffer_manager.unreserved[9]_reg
   Endpoint: u_tlp_tracker.payload_dwords[81]_reg
                         303.9  303.9   clock network delay (propagated)
                         245.8 1134.6   clock network delay (propagated)
                               -7.9   slack (VIOLATED)

The capture register's clock comes 58 ps before the launch register's,
and the fit test now also asks for a free cell when a payload of one to
four dwords is stored as a payload row. Release 1.0's worst path at
sign-off was the same allocation (``follows[815]``, +1.7 ps). The ECO
stage took release 1.0 from -17.4 to +3.0 ps on the extraction, so this
is not yet a miss, but the margin is thinner than in release 1.0.

The placement of the first trial, with the stock die, read -49.3 ps on
the buffer manager's link table (663 endpoints); with release 1.0's die
the next placement read -14.0 ps. The two differ in RTL as well as die,
so the difference is not put down to the die alone.

The congestion map of the trial's placement (``congestion_1_1_trial.png``)
has the pattern of the placement in runs/place_syn_nf.rst
(``congestion_syn_nf.png``), which has release 1.0's floorplan and
synthesis, with no new hot spot.

Run of the patch
----------------

``make RELEASE_1_1=1 signoff THREADS=8`` on the patch (from 468b971,
whose flow inputs are those of the patch at landing except the floorplan
check below), in ``build/release-1.1``.

.. image:: place_1_1.png
   :width: 300

Synthesis gave 97,975 cells and 23,530 flops in 17,132.8 um2, the
floorplan release 1.0's die at 53.5%, and placement read::

   clock       WNS_ps    TNS_ps  failing_endpoints
   core_clk      -18.1    -737.9    216
   tx_clk         82.5       0.0      0
   placed cells 108257, SLVT 0.4%

After the tree's repair (SS and FF in one session) ``core_clk`` read -4.7 ps
of setup at 3 endpoints and -10.5 ps of hold at 12, with 125,975 cells.

The floorplan check on this placement failed one item, which the trial's
placement passed::

   FAIL scan chains: chain 6 does not reach scan_out[6]

Chain 6 of this layout ends on ``core_reset_copy[5].rst_reg``, a copy of
the core reset, whose output net feeds the reset's buffer tree, and the
``scan_out[6]`` port buffer hangs deep in that tree after placement repair.
The check follows a chain link through buffers but stopped after 64 nets,
short of the port. It now stops after 4,096. On the same database the check
then passes, and with the port buffer's driver disconnected it fails on
chain 6 as it must. The check script is an input of the scan stitch stage,
so the run was stopped during global route and started again. The scan
stitch wrote a database equal to the one before, so the stages after it,
whose stamps follow the content of their inputs, were kept, and only global
route, which the stop had cut, ran again.

Global route (``6_1_global_route_summary.rpt``, SS and FF in one session,
1,121 s)::

   clock      setup_WNS   setup_TNS  count  hold_WNS    hold_TNS  count
   core_clk         9.4         0.0      0       8.9         0.0      0
   tx_clk          44.5         0.0      0      10.0         0.0      0
   cells 128674, SLVT 2.5%
   utilization 62.1% (cells, taps and macros over 35615 um2 of core)

with no overflow and 1,274,768 um of wire. The worst ``core_clk`` path now
runs from ``u_read_engine.current_slot[1]_reg`` to
``u_buffer_manager.header_write_data[18]_reg`` (+9.4 ps). The allocation
path that the trial read at -7.9 ps is no longer the worst. The patch
differs from the trial in the read engine's ``release_valid`` register,
which the tracker's drop reads, and in placement, so the gain is not put
down to that register alone.

The run went on into detailed routing. Its first iteration ended with
53,640 violations (release 1.0's closure run: 52,378) at about 43 GB of
memory in use, and the end of the session stopped it in the second. The stage databases up to global route are in
``build/release-1.1/build/flow``; detailed routing, the ECO stage, the views,
sign-off and the project's checks of the patch were not run.

Not run
-------

Detailed routing, the ECO stage, the views and sign-off of the repaired
RTL, and so gate simulation, equivalence and the scan and reset
simulations on its netlists. The function checks of sign-off ran on the
patched tree apart (design, bench 18 of 18, coverage 99.70% of lines and
98.51% of branches, mutants 28 of 30 and 18 of 20 with the survivors of
release 1.0, faults 5 of 5, ``first_beat_latency_ns`` 11.1).

The same build folder went on to detailed routing, the ECO stage and
sign-off in runs/full_52243f8.rst.
