Runs
====

Each row is one run of the flow or of sign-off that decided something. The
records beside this file give the cause, the fix and the figures before and
after. ``signoff.csv`` is generated: ``signoff run --record`` wrote it from
the closure run's sign-off, runs/full_4d6cc70.rst (equal to the one of
runs/rehearsal_d316227.rst), and the
``record`` check compares later runs with it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS core_clk (ps)
     - TNS core_clk (ps)
     - WNS tx_clk (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `place_76d8c1a`_
     - 76d8c1a
     - detailed placement
     - -225.5
     - -1,856,487
     - -9.7
     - not run
     - not routed
     - not routed
     - 116,832 placed (99,323 synthesized)
     - 16,412 synthesized, core 34,235

   * - `place_4d68010`_
     - 4d68010
     - detailed placement
     - -155.6
     - -928,781
     - +14.1
     - not run
     - not routed
     - not routed
     - 119,941 placed (104,518 synthesized)
     - 16,930 synthesized, core 35,299

   * - `place_12b7adc`_
     - 12b7adc
     - detailed placement
     - -127.8
     - -70,392
     - +4.4
     - not run
     - not routed
     - not routed
     - 118,137 placed (103,492 synthesized)
     - 17,136 synthesized, core 35,890

   * - `cts_trials_4d68010`_
     - 4d68010 (trial versions of flow/cts.tcl)
     - clock tree trials
     - not timed
     - not timed
     - not timed
     - not run
     - not routed
     - not routed
     - core_clk insertion 433 ps at SS on trial E
     - as place_4d68010

   * - `full_12b7adc`_
     - 12b7adc (flow of be7950f to c84a753)
     - global route (stopped in its repair)
     - -154.8 (after the tree, scan_out[2])
     - -68,753
     - -19.8
     - -327.2 core_clk (scan_in into the first SI)
     - 0
     - not routed
     - 131,837 cells after the tree
     - core 35,890

   * - `place_11212dc`_
     - 11212dc (flow of da56214)
     - detailed placement
     - -98.3
     - -22,578
     - +46.5
     - not run
     - not routed
     - not routed
     - 118,516 placed (106,298 synthesized)
     - 17,366 synthesized, core 36,380

   * - `full_309d1f1`_
     - 309d1f1 (RTL of cdab1bf, tree of b46835f)
     - global route
     - -68.5 (global route, SS)
     - -58,042
     - -16.1
     - -3.6 core_clk (SS and FF)
     - 0
     - not routed
     - 119,066 placed, 140,583 after global route
     - core 36,380

   * - `tree_be235a5`_
     - be235a5 (placements of 11212dc and cdab1bf)
     - global route
     - -54.0 (global route, SS)
     - -66,281
     - -13.8
     - +9.4 (met, SS and FF)
     - 0
     - not routed
     - 138,402 after global route; core_clk insertion 326.4 ps, skew 69.9 ps at SS
     - core 36,380

   * - `place_syn_nf`_
     - e7eae9a synthesis (RTL of cdab1bf), trial at 4 threads
     - detailed placement
     - -25.8
     - -1,099
     - +56.3
     - not run
     - not routed
     - not routed
     - 105,363 placed (96,627 synthesized)
     - 16,963 synthesized, core 35,615

   * - `full_e7eae9a`_
     - e7eae9a (RTL of cdab1bf), finished by make signoff at 96766f2
     - GDS, views and a whole sign-off run (SIGNOFF FAIL)
     - -29.3 (routed, SS, sign-off); -15.3 at global route
     - -1,244
     - +30.1 (flow report)
     - func: TT -0.8, FF -6.7; shift -97.8 (sign-off)
     - 0
     - router 0; sign-off routing, DRC and LVS clean after the patch fix (d397da4)
     - 123,818 after routing; core_clk insertion 300.3 ps, skew 62.4 ps (routed, SS)
     - 16,963 synthesized, core 35,615

   * - `trials_c42960e`_
     - c42960e and 2cd24a0, single stages and sign-off groups on the fourth run's databases
     - trials (shift-mode hold with scan_en free, Vt-swap ECO, port buffers, chain ends, IR drop of two grids)
     - SS -29.3 to +5.1 by 64 Vt swaps (flow analysis)
     -
     -
     - shift: -80.7 with scan_en held against -4.7 with it free (FF probe)
     - not routed again
     - not run
     - 1,327 port buffers (trial)
     - IR VDD 14.1% to 1.48% with the 2cd24a0 grid (signoff --only ir)

   * - `full_fd0bf09`_
     - fd0bf09 (flow inputs of 2cd24a0, RTL of cdab1bf), one make signoff from a clean clone
     - GDS, views and a whole sign-off run (SIGNOFF FAIL; every miss pending)
     - -30.6 (routed, SS, sign-off, after 230 Vt swaps); -9.3 at global route
     - -828
     - +5.0 (flow report)
     - func met (FF +1.0); shift: SS -0.9, TT -0.8, FF -7.9 (sign-off)
     - 0
     - router 0; sign-off routing, DRC (77 of 384 windows) and LVS pass
     - 125,735 after routing; core_clk insertion 297.0 ps, skew 51.6 ps (routed, SS)
     - 16,963 synthesized, core 35,615

   * - `trials_5254a81`_
     - 48afeb1 and 5254a81, single stages on the fifth run's databases
     - trials (lane scan taps in the lane rows, shift hold margin 30 ps stopped, setup margin 30 ps at global route, shift-mode hold at global route: -13.7 to +9.7 ps)
     - -9.3 to +2.0 at global route with the 30 ps margin (flow analysis)
     -
     - +0.4 to +28.3 (global route)
     - +9.7 (global route, SS and FF)
     - not read
     - not routed
     - 125,795 (trial); lanes -9.8 to +23.9 ps at SS (placement estimates)
     -

   * - `full_5254a81`_
     - 5254a81 (RTL of cdab1bf), one make signoff from a clean clone, no restart
     - GDS, views and a whole sign-off run (SIGNOFF FAIL; every miss pending)
     - -0.4 (routed, SS, sign-off, one input port path); +2.5 at global route; +6.7 after 5 Vt swaps (flow)
     - -0.4
     - +44.1 (flow report)
     - func met (FF +3.4); shift: SS -1.4, TT -2.3, FF -3.8 at one port path (sign-off)
     - 0
     - router 0; sign-off routing, DRC (77 of 384 windows) and LVS pass
     - 125,887 after routing; core_clk insertion 290.8 ps, skew 46.9 ps (routed, SS); lanes within -10.1 to +27.9 ps
     - 16,963 synthesized, core 35,615

   * - `trials_18bca25`_
     - 970109c, a probe and the ECO stage on the sixth run's databases
     - trials (SDC read again after the parasitics: xbar_tdata[27] +12.5 ps before, -0.1 ps after; ECO stage with it: 7 swaps, -3.4 to +5.5 ps)
     - +5.5 after the ECO stage (flow analysis, extracted)
     -
     -
     - +3.4 (ECO stage, SS and FF)
     - not read
     - not rerouted
     -
     -

   * - `full_970109c`_
     - 970109c (RTL of cdab1bf), one make signoff from a clean clone, no restart
     - GDS, views and a whole sign-off run (SIGNOFF FAIL; every miss pending)
     - -4.1 (routed, SS, sign-off and flow, 6 endpoints); +8.4 at global route; -17.4 before the ECO stage
     - -11.6
     - +43.9 (flow report)
     - func met (FF +2.4); shift met (SS +2.8, TT +3.7, FF +2.4) (sign-off)
     - 0
     - router 0; sign-off routing, DRC (77 of 384 windows) and LVS pass
     - 125,833 after routing; core_clk insertion 294.4 ps, skew 53.5 ps (routed, SS); lanes within -10.0 to +28.6 ps
     - 16,963 synthesized, core 35,615

   * - `trials_53561cf`_
     - 004cc01 to 6309b40, on the seventh run's routed database
     - ECO stage with reroute, sign-off of trial 1; probes of the repair
     - -15.0 (trial 1, routed, SS, sign-off and flow, 36 endpoints); probes: +3.0 on the extraction with setup first
     - -160.6 (trial 1)
     - +43.9 (flow report)
     - func met (FF +2.4); shift met (SS +2.2, TT +3.1, FF +2.4) (sign-off, trial 1)
     - 0
     - router 0 after 4 iterations; sign-off routing, DRC and LVS pass (trial 1)
     - 125,839 after the ECO (trial 1); slew passes at SS and TT, 13 pins over at FF
     - 16,963 synthesized, core 35,615

   * - `eco_6309b40`_
     - 6309b40 (RTL of cdab1bf); make signoff with the stages to detailed routing reused from full_970109c by their stamps
     - ECO with reroute, GDS, views and a whole sign-off run (SIGNOFF FAIL on a stale pending row; slew open)
     - +1.8 (routed, SS, sign-off and flow); -17.4 before the ECO stage
     - 0
     - +43.9 (flow report)
     - func met (FF +2.4); shift met (SS +2.2, TT +3.1, FF +2.4) (sign-off)
     - 0
     - router 0 after 4 iterations of the ECO's reroute; sign-off routing, DRC (77 of 384 windows) and LVS pass
     - 125,833 after the ECO; core_clk insertion 294.3 ps, skew 53.5 ps (routed, SS); lanes within -10.0 to +28.6 ps
     - 16,963 synthesized, core 35,615

   * - `full_e27702f`_
     - e27702f (RTL of cdab1bf); make signoff from a clean checkout and an empty build folder
     - every stage to GDS, views, project checks and a whole sign-off run (SIGNOFF OPEN; slew open at FF on one net)
     - +1.8 (routed, SS, sign-off and flow); -17.4 before the ECO stage
     - 0
     - +43.9 (flow report)
     - func met (FF +2.4); shift met (SS +2.2, TT +3.1, FF +2.4) (sign-off)
     - 0
     - detailed route equal byte for byte to full_970109c; ECO reroute of 13 nets 0 after 4 iterations; sign-off routing, DRC (77 of 384 windows) and LVS pass
     - 125,836 after the ECO; core_clk insertion 294.3 ps, skew 53.4 ps (routed, SS); lanes within -10.0 to +28.6 ps
     - 16,963 synthesized, core 35,615

   * - `trials_e27702f`_
     - 95c383c (the flow files of fed1dcf on e27702f); the ECO and final stages on the ninth run's routed database
     - ECO with reroute and sign-off's slack, electrical, routing, LVS and placement checks only
     - +1.8 (routed, SS, sign-off and flow)
     - 0
     - +43.9 (flow report)
     - met at every corner of both modes (sign-off)
     - 0
     - ECO reroute of 21 nets 0 after 5 iterations; sign-off routing and LVS pass
     - 125,842 after the ECO; slew passes at every corner (worst 0.2875 ns, SS)
     - as full_e27702f

   * - `wire_rc_e27702f`_
     - 9ea1832; the ninth run's routed database and extraction
     - measurement only (wire R and C, extraction against the estimate)
     - as full_e27702f
     - as full_e27702f
     - as full_e27702f
     - as full_e27702f
     - as full_e27702f
     - as full_e27702f
     - as full_e27702f
     - as full_e27702f
   * - `rehearsal_d316227`_
     - 3b15aad (ECO and final stages) and d316227 (make signoff), on the ninth run's routed database
     - ECO with the measured factor 4.4, views, whole sign-off and the project's checks
     - +1.7 (routed, SS, sign-off)
     - 0
     - +43.9 (flow report)
     - met at every corner of both modes (sign-off)
     - 0
     - ECO reroute of 18 nets 0 after 4 iterations; sign-off routing, DRC and LVS pass
     - 125,839; SIGNOFF PASS, make signoff exit 0
     - as full_e27702f
   * - `full_4d6cc70`_
     - 4d6cc70 in a fresh clone with an empty build folder, 8 threads
     - closure run: ``make signoff`` from synthesis to GDS, views, the whole sign-off and the project's checks; release 1.0
     - +1.7 (routed, SS, sign-off)
     - 0
     - +43.9 (routed, SS, sign-off)
     - met at every corner of both modes (sign-off)
     - 0
     - detailed route 0 after 8 iterations, its database equal byte for byte to full_e27702f's; ECO reroute of 18 nets 0 after 4 iterations; sign-off routing, DRC and LVS pass
     - 125,839; SIGNOFF PASS (30 checks), make signoff exit 0; the release run SIGNOFF PASS (31)
     - 16,963 synthesized, core 35,615

   * - `trial_1_1`_
     - release 1.1 candidate: make RELEASE_1_1=1 signoff of the patch, and a trial on an integration commit before it, 8 threads
     - global route (detailed routing stopped by the end of the session)
     - patch: -18.1 (placement), +9.4 at global route; trial: -14.0 and -7.9
     - patch: -737.9 (placement), 0 at global route
     - patch: +82.5 (placement), +44.5 at global route
     - patch: +8.9 at global route (SS and FF in one session)
     - 0 at global route
     - not routed
     - patch: 108,257 placed, 128,674 at global route (97,975 synthesized)
     - 17,133 synthesized, core 35,615 (release 1.0's die at 53.5%)

   * - `full_52243f8`_
     - 52243f8 (the patched tree), 8 threads; stages through global route from the build of trial_1_1
     - release 1.1 candidate: detailed route, ECO (Vt swaps only, no reroute), wire restore, final, views, sign-off and the project's checks; sign-off had not ended at the session's close
     - +5.2 (flow's final summary, SS); sign-off slack check passed
     - 0
     - +40.9 (flow's final summary)
     - +5.5 core_clk, +2.5 tx_clk (flow's final summary, FF)
     - 0
     - detailed route 0 after 9 iterations; sign-off routing, DRC and LVS pass (LVS failed on e282a50 with 41 open nets before the wire restore)
     - 129,073; no verdict (24 checks passed, 8 not ended)
     - 17,133 synthesized, core 35,615

   * - `layout_d213b40`_
     - d213b40 (the patched tree at 53% with the read engine's release mend), 8 threads, empty build folder
     - release 1.1 candidate at 53%: detailed route; the ECO stage was running at the session's close
     - placement -54.5 before 477b949 and -4.0 after; +2.6 at global route; -38.2 on the extraction before the ECO
     - placement -12,036.8 before 477b949 and -5.3 after; 0 at global route; -1,501.9 on the extraction
     - -4.3 at global route; +29.8 on the extraction
     - +9.6 core_clk at global route (SS and FF in one session); +3.9 on the extraction
     - 0 at global route
     - detailed route 0 after 8 iterations
     - 108,024 placed, 127,811 at global route (98,022 synthesized)
     - 17,143 synthesized, die 36,811 (53%)
   * - `eco_96e25dd`_
     - 96e25dd's ECO stage on the routed database of layout_d213b40, 8 threads
     - release 1.1 candidate: setup closed on the extraction, reroute stopped on DRT-1231 at untouched scan-enable pins
     - -38.2 on the extraction before repair; +5.0 after the repair with 50 registers in SLVT (extraction read again, resized cells estimated)
     - -1,501.9 before repair
     - not timed after the repair
     - +3.3 after the repair (SS and FF in one session)
     - not measured
     - reroute not ended
     - 9 new and 26 resized cells in the ECO
     - die 36,811 (53%)
   * - `layout_cdd17af`_
     - c41f140's flow to detailed routing (the same stage inputs as cdd17af), then cdd17af and a479c20 for the ECO stage, 8 threads, empty build folder
     - release 1.1 RTL on main: the ECO's route ended with 0 violations and no DRT-1231 stop, then failed on a second fill (fixed in a479c20); its rerun had not ended at the session's close
     - -4.0 at placement; +2.6 at global route; -38.2 on the extraction; +5.0 after the ECO's repair (extraction read again, resized cells estimated)
     - -5.3 at placement; 0 at global route; -1,501.9 on the extraction
     - -4.3 at global route; +29.8 on the extraction
     - +3.9 on the extraction; +3.3 after the ECO's repair
     - 0 at global route
     - detailed route 0 after 8 iterations; ECO route 0 after 5
     - 127,811 at global route (98,022 synthesized); 9 new and 26 resized cells in the ECO
     - 17,143 synthesized, die 36,811 (53%)
   * - `layout_2dd6452`_
     - 2dd6452 (the stage inputs of a479c20) to the ECO stage, then the Vt stage of the next commit with ``ECO_FINAL_VT=1``; 8 threads, empty build folder
     - release 1.1 RTL on main: final database and GDS; views and sign-off not run
     - -4.0 at placement; +2.6 at global route; -2.9 after the ECO's reroute; +5.2 at the final stage after 60 Vt swaps
     - -5.3 at placement; -18.2 after the ECO's reroute; 0 at the final stage
     - -4.3 at global route; +30.0 at the final stage
     - +3.4 core_clk at the final stage (SS and FF in one session)
     - 0 at global route
     - detailed route 0 after 8 iterations; ECO route 0 after 5
     - 108,024 placed, 127,811 at global route, 128,251 final (98,022 synthesized)
     - 17,143 synthesized, die 36,811 (53%)
   * - `full_242f0c3`_
     - cf49cd8's flow from an empty build folder (8 threads, 14 for the two detailed-routing stages, ``ECO_FINAL_VT=1``), then ``make signoff`` in a fresh clone of 242f0c3 on that build
     - release 1.1 sign-off attempt: final database, views, the whole sign-off and the project's checks; SIGNOFF FAIL on clock slew
     - +5.2 (routed, SS, sign-off; through a register file, an estimate)
     - 0
     - +30.0 (routed, SS, sign-off)
     - met at every corner of both modes (sign-off); +3.4 at FF
     - 0 at global route
     - detailed route 0 after 8 iterations; ECO reroute of 80 nets 0 after 5; sign-off routing, DRC and LVS pass
     - 108,024 placed, 128,251 final (98,022 synthesized); SIGNOFF FAIL (29 passed; clocks failed: clock slew 92.654 ps against 60 ps at TT on 3 pins), make signoff exit 2; every project check passed
     - 17,143 synthesized, die 36,811 (53%)

.. _place_76d8c1a: place_76d8c1a.rst
.. _place_4d68010: place_4d68010.rst
.. _place_12b7adc: place_12b7adc.rst
.. _cts_trials_4d68010: cts_trials_4d68010.rst
.. _full_12b7adc: full_12b7adc.rst
.. _place_11212dc: place_11212dc.rst
.. _full_309d1f1: full_309d1f1.rst
.. _tree_be235a5: tree_be235a5.rst
.. _place_syn_nf: place_syn_nf.rst
.. _full_e7eae9a: full_e7eae9a.rst
.. _trials_c42960e: trials_c42960e.rst
.. _full_fd0bf09: full_fd0bf09.rst
.. _trials_5254a81: trials_5254a81.rst
.. _full_5254a81: full_5254a81.rst
.. _trials_18bca25: trials_18bca25.rst
.. _full_970109c: full_970109c.rst
.. _trials_53561cf: trials_53561cf.rst
.. _eco_6309b40: eco_6309b40.rst
.. _full_e27702f: full_e27702f.rst
.. _trials_e27702f: trials_e27702f.rst
.. _wire_rc_e27702f: wire_rc_e27702f.rst
.. _rehearsal_d316227: rehearsal_d316227.rst
.. _full_4d6cc70: full_4d6cc70.rst
.. _trial_1_1: trial_1_1.rst
.. _full_52243f8: full_52243f8.rst
.. _layout_d213b40: layout_d213b40.rst
.. _eco_96e25dd: eco_96e25dd.rst
.. _layout_cdd17af: layout_cdd17af.rst
.. _layout_2dd6452: layout_2dd6452.rst
.. _full_242f0c3: full_242f0c3.rst
