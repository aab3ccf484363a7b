Measured ECO factor and the second half of make signoff
========================================================

The ninth full run (runs/full_e27702f.rst) left one slew miss, net17341 at
FF, because the ECO's `repair_design` planned its buffers on the platform's
wire estimate. fed1dcf raised the estimate's wire resistance eightfold for
that call, a factor taken from the ratio of added slew. The wire RC
measurement of runs/wire_rc_e27702f.rst showed that the added slew
overstates the resistance the estimate lacks. The factor that makes the
estimate's slowest load as slow as the extraction's, over the five nets the
repair opens, is 4.39 (net15966), so 2e63782 set `ECO_SLEW_WIRE_RES_SCALE`
to 4.4. About 60% of those nets' extracted resistance sits in the via
stacks at their loads, which the estimate has no model for.

This record covers two runs on the ninth run's routed database, whose
stages up to detailed routing were taken over unchanged (hard links to
`6_2_detail_route.odb` and everything before it, which a clean run repeats
byte for byte at 8 threads).

1. The ECO and final stages of 3b15aad, `make -f flow/flow.mk final
   THREADS=8`, 4,926 s. That commit ran the router on jemalloc; 2f1f150
   went back to the C library's allocator (README, memory note), so this
   database is the ECO of the factor 4.4 routed on jemalloc.
2. `make signoff SIGNOFF_ARGS=--record THREADS=8` of d316227 on that
   build. Every flow stage was up to date, so it ran the views, the whole
   `signoff run` of both modes at SS, TT and FF, and the project's clock,
   lane, SLVT and scan checks, in 4,331 s. It is the second half of the
   closure run, with the new bench runs (directed tests, random-start
   resets), the fault patches and the corrected four-state reset cases. It
   is not a run from a clean checkout.

ECO
---

The setup passes took SS setup from -17.4 to +3.0 ps on the extraction
(31 cells resized, 27 of them Vt swaps). The slew repair, with the wire
resistance at 4.4 times the estimate, found the same five nets as before
and inserted 6 buffers in them (9 with the factor 8). 18 nets were routed
again.

::

   ECO: 5 nets with a load over 288 ps: net17968 net17341 _031400_ net15966 net10823
   [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
   ECO: 6 new cells, 4 cells resized or moved, 18 nets to route again
   [INFO DRT-0199]   Number of violations = 1452.
   [INFO DRT-0199]   Number of violations = 107.
   [INFO DRT-0199]   Number of violations = 100.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:01:34, elapsed time = 00:38:18, memory = 4180.86 (MB), peak = 39088.82 (MB)

The reroute ran beside a probe of the main router (stopped halfway to
free memory) and swapped for part of its first pass, so its time is not
comparable with the ninth run's.

Sign-off
--------

``SIGNOFF PASS dongting_egress: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, record``, and `make signoff` exited 0 with every
project script passing. ``lock`` was not applicable only because this
clone had no locked folder beside it, and ``rebuilt`` because d316227 had
no committed views yet.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - ninth run (no factor)
     - trial of fed1dcf (factor 8)
     - this run (factor 4.4)
   * - buffers inserted by the slew repair
     - 3
     - 9
     - 6
   * - worst slew SS / TT / FF (ns, limit 0.32)
     - 0.3121 / 0.3131 / 0.3284 (13 pins over at FF)
     - 0.2875 / 0.2703 / 0.2788
     - 0.2875 / 0.2703 / 0.2789
   * - setup func SS / TT / FF (ps)
     - +1.8 / +146.7 / +205.2
     - +1.8 at SS
     - +1.7 / +147.2 / +205.3
   * - hold func SS / TT / FF (ps)
     - +22.6 / +12.3 / +2.4
     - met
     - +22.6 / +12.3 / +2.4
   * - hold shift SS / TT / FF (ps)
     - +2.2 / +3.1 / +2.4
     - met
     - +2.2 / +3.1 / +2.4
   * - cells after routing
     - 125,836
     - 125,842
     - 125,839

The worst slew pins after the ECO are loads of other nets (``_097367_/C1``
at SS, ``_140847_/B1`` at FF), which the repair does not open because they
are more than 10% under the limit.

Other figures of the sign-off run: setup func SS from
``ingress[3].u_ingress.front[271]_reg/QN`` to
``u_tlp_tracker.follows[815]_reg/D``; hold func FF from
``u_buffer_manager.payload_write_enable[0]_reg/QN`` to the register
file's ``wen_in``; bench 12 runs, coverage 99.70% of lines and 98.48% of
branches, mutants 28 of 30 and 18 of 20, faults 5 of 5, gate simulation
24 of 24 (twelve runs on the synthesized and the final netlist),
equivalence 6 of 6, crossings 7 of 7, routing and DRC with no violation
(77 of 384 windows), LVS by traced metal, power 120.0 mW and IR drop
1.95% (13.6 mV), both estimates, first beat 11.852 ns, 100% of beats.

The project's checks on the same database: ``core_clk`` insertion 294.3 ps
and skew 53.5 ps at SS, ``tx_clk`` to the lane launch registers 187.3 ps,
lanes -10.0 to +28.6 ps at SS and -6.6 to +15.3 ps at FF, forwarded clocks
within 23.9 ps, SLVT 2.6% (3,248 of 125,839), scan shift of 16 chains,
the four-state reset run, the skipped tx reset (now a good case) and both
bad cases as expected.

What this does not show
-----------------------

The flow before the ECO was not run, since the database was taken over.
The ECO was routed on jemalloc, which the flow no longer uses. The ECO and
final stages of 2c63c2f, on the C library's allocator, were run again on
the same routed database (4,467 s for the reroute, 47.4 GB peak, the same
violation counts 1452, 107, 100, 0), and their ``6_3_eco.odb`` is equal
byte for byte to this run's, so this database is the one the flow builds.
The committed views were made from that second run with
``make views-release``. `runs/signoff.csv` is this run's record
and replaces the ninth run's; the closure run records again.
