Trials for the sixth full run (48afeb1, 5254a81)
================================================

Each trial below ran one changed stage on a database of the fifth full run
(fd0bf09, ``runs/full_fd0bf09.rst``) at 4 threads, to judge a fix before the
sixth full run took it from a clean checkout. The figures are the flow's own
analysis (placement or global-route estimates, SS and FF); nothing here is a
sign-off result.

Lane stage: scan taps in the lane rows (5_2, 5254a81)
-----------------------------------------------------

Cause. Sign-off of the fifth run read lane 3 from -5.1 to +42.3 ps against
its forwarded clock at SS (window plus or minus 40 ps) and -3.3 ps of output
setup at ``tx_data[121]``. The worst path (SS, routed, with the SPEF) has
81.7 ps of clock to QN at ``u_lane_launch.launch_data[121]_reg`` into 3.6 fF,
against 66.9 ps into 1.4 fF at ``tx_data[31]``. The lane stage put each
launch flop's scan tap (the buffer that carries the chain on to the next SI)
at the flop's own location and left it to legalization; in the fifth run's
final database the tap of bit 121 stood 7.0 um from its flop, those of bits
95, 120 and 122 2 to 3 um away, and that of bit 31 0.3 um away.

Fix. The tap now takes the lane row itself, west of its flop, placed with
the port buffer, inverter and flop (``flow/lanes.tcl``).

Result on the fifth run's tree (5_1), lane check of the lane stage at
placement estimates:

.. list-table::
   :header-rows: 1

   * - lane
     - SS, fd0bf09 (ps)
     - SS, trial (ps)
     - FF, fd0bf09 (ps)
     - FF, trial (ps)
   * - 0
     - -9.7 to +23.8
     - -9.7 to +23.9
     - -6.6 to +11.4
     - -6.6 to +11.5
   * - 2
     - -10.2 to +26.1
     - -9.7 to +23.8
     - -5.8 to +12.4
     - -6.6 to +11.5
   * - 3
     - -9.7 to +27.6
     - -9.6 to +23.9
     - -6.7 to +12.8
     - -6.5 to +11.5
   * - all eight
     - -10.2 to +27.6
     - -9.8 to +23.9
     - -6.9 to +12.8
     - -6.7 to +11.5

Forwarded clocks within 15.9 ps (SS) and 16.1 ps (FF). The stage took 355 s.

Shift-mode hold margin of 30 ps (5_4, 48afeb1): stopped
--------------------------------------------------------

The fifth run's shift-mode hold stage left +9.9 ps at its 10 ps margin on
placement estimates, and sign-off read -7.9 ps at FF (37 endpoints, the tx
branch of ``u_credit_sync`` into its core branch). With a 30 ps margin the
same stage found 26,943 endpoints short of the margin, against 526 at 10 ps:
in shift mode the D paths are timed as well, so nearly every register to
register path fell under it, and its buffers would have gone onto func
paths. The trial was stopped before its repair ended, and the margin was
set back to the func repair's 10 ps in 5254a81. The FF shift hold miss stays
open (``signoff/pending``).

Setup margin of 30 ps at global route (6_1, 48afeb1)
----------------------------------------------------

The fifth run's global route estimated -9.3 ps at SS (13 endpoints), and the
extracted routed wires gave -43.1 ps at 688 endpoints before the ECO, a gap
of 33.8 ps. The repair after global route now aims 30 ps above the estimate
(``GRT_SETUP_MARGIN_PS``). On the fifth run's 5_4 database:

.. list-table::
   :header-rows: 1

   * - figure
     - fd0bf09, margin 0
     - trial, margin 30
   * - core_clk setup (SS, global route)
     - -9.3 ps (13 endpoints)
     - +2.0 ps (0)
   * - tx_clk setup
     - +0.4 ps
     - +28.3 ps
   * - hold, SS and FF
     - +9.9 ps
     - +9.7 ps
   * - endpoints under the margin at the start of repair
     - not logged
     - 2,638; 244 left at the end (RSZ-0062)
   * - repair moves
     - 
     - 622 resized (562 Vt swaps), 102 buffers, 1 clone, 416 hold buffers
   * - cells, SLVT
     - 125,735, 2.1%
     - 125,795, 2.5%
   * - stage time
     - 608 s at 8 threads
     - 889 s at 4 threads

Overflow was not compared: the trial's global route is the same as the fifth
run's until the repair (1,242,412 um), and its incremental route was not read.

Shift-mode hold at global route (new stage 6_1 shift hold, after 5254a81)
-------------------------------------------------------------------------

Cause. On the trial's global-route database above (setup margin 30 ps), the
shift mode read +4.3 ps of hold with placement estimates and -17.9 ps at 113
endpoints with the global-route parasitics (``u_credit_sync.credit_delivered``
D pins, the fifth run's sign-off miss at FF). The shift-mode hold stage 5_4
repairs on placement estimates only, so routing shows what it could not see.

Fix. A stage after global route (``flow/route_shift_hold.tcl``) reads the
shift SDC, routes globally in its own session with the settings of 6_1,
repairs shift-mode hold on those parasitics with the func margin (10 ps) and
routes the changed nets incrementally; detailed routing starts from its
database. On the trial's 6_1 database at 4 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - before the stage
     - after
   * - shift hold, SS and FF (global route)
     - -13.7 ps (314 endpoints under the margin)
     - +9.7 ps
   * - func setup, SS (global route, a probe with the func SDC)
     - +2.0 ps
     - +0.6 ps
   * - func hold, SS and FF
     - +9.7 ps
     - +8.9 ps
   * - hold buffers, cells
     - 125,795
     - 415 buffers, 126,210 cells, SLVT 2.5%
   * - overflow after the incremental route
     - 0
     - 0 (35.47%, 1,247,164 um)
   * - stage time
     -
     - 343 s

The sixth full run (5254a81) was started before this stage existed and does
not contain it.
