ECO stage of 6309b40 on the seventh run's routed database, and sign-off
=======================================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone of
6309b40, on 2026-12-25 from 21:55 UTC. Its build folder held hard links to
the seventh full run's files of every stage up to detailed routing
(``runs/full_970109c.rst``): no input of those stages changed between
970109c and 6309b40, so their stamps matched and make reran only the ECO
stage (6_3), the final stage, the views, the project's checks and a whole
``signoff run``. This run is therefore not a build from an empty folder;
the seventh run is, and the eighth, which started from one, reproduced the
seventh run's figures to the global route before it was stopped
(``runs/trials_53561cf.rst``). The RTL is that of cdab1bf (frozen).

ECO stage (6_3)
---------------

``flow/eco.tcl`` (348 s) extracted the routed wires: setup -17.4 ps, hold
+2.4 ps (flow, SS and FF loaded, lane ports set false), 40 pins over the
slew limit. ``flow/eco_route.tcl`` (3,302 s, 43.3 GB peak):

- Setup pass 1 (``repair_timing -sequence vt_swap`` with the last-gasp
  sizing, 5 ps margin): 27 Vt swaps and 4 size-ups; +3.0 ps on the
  resizer's view and +3.0 ps with the extraction read again. Pass 2 sized
  the same 4 cells and changed nothing, so the passes stopped at +3.0 ps.
  No hold violation.
- Slew: ``repair_design`` stopped on RSZ-0074 (``_159432_/Y``, net
  ``_025406_``: the session's global route reached 1 of its 2 pins) on a
  fresh global route of the whole design as well, so no slew buffer was
  added; the stage went on, as written. The buffer drivers of nets with a
  load over 288 ps (10% under the limit) were sized up: ``place17344``
  (the 70-load net17341) and ``place15966`` from BUFx10 to BUFx12f,
  ``place10823`` from BUFx6f to BUFx10; ``_143514_`` (NOR2x1) was left; the
  scan-enable net's driver is already the largest buffer (BUFx24) and was
  left without a message.
- Reroute: 0 new cells, 6 resized or moved, 12 nets with their wires
  destroyed; detailed routing 4 iterations (1,404, 92, 89, 0 violations),
  no antenna violation; 117,899 fill cells placed again; 1,003,385 um of
  wire.

Final stage (376 s), flow report on the extraction: core_clk setup +1.8 ps
(worst ``u_tlp_tracker.follows[815]_reg/D``, the seventh run's -4.1 ps
endpoint), hold +2.4 ps; tx_clk +43.9 ps; 125,833 cells, SLVT 2.6%,
61.2%.

Sign-off
--------

.. image:: final_6309b40.png
   :width: 300

``signoff run`` inside ``make signoff`` (7,638 s for the whole command):
SIGNOFF FAIL, 25 checks passed; failed: slack; open: electrical.

- Slack: every corner of both modes meets setup and hold. Setup func SS
  +1.8 ps (``ingress[3].u_ingress.front[271]_reg/QN`` to
  ``u_tlp_tracker.follows[815]_reg/D``, the endpoint of the seventh run's
  -4.1 ps), TT +146.7 ps, FF +205.5 ps; hold func SS +22.6, TT +12.3, FF
  +2.4 ps; shift setup SS +4,462.8 ps, hold SS +2.2, TT +3.1, FF +2.4 ps.
  The check failed only because the pending row for setup at SS had no
  miss under it any more ("remove the row"); 13a6e3f removes it.
- Electrical (open, every failure pending): slew over 0.32 ns in both
  modes, SS 36 pins, TT 38, FF 45 (seventh run: 27, 26, 40). The
  scan-enable net17968 is as in the seventh run (worst
  ``ingress[3].u_ingress.staging[2].entry_gate.gate_leaf7/SE`` 0.3727,
  0.3698, 0.3809 ns), since ``repair_design`` stopped; net17341's loads
  are worse (worst ``_096841_/C2`` 0.3213 ns at SS, 0.3429 ns at FF) after
  its driver went from BUFx10 to BUFx12f. Why the larger driver gave slower
  edges at its loads was not traced (its placement moved in the
  legalization, or its input slew rose); the step is removed in 13a6e3f.
  Capacitance passes; every port is buffered.
- Passed: design, bench (15 of 15), coverage, mutants, equiv (6 of 6),
  rtl, gatesim (18 of 18), structure, crossings (7 of 7), size, placement,
  macros, grid, routing, DRC (77 of 384 windows), LVS, power (120.0 mW,
  estimate), IR drop (VDD 1.95%, VSS 1.63%, estimate), corners,
  parasitics, clocks, exceptions, sdc, goals.

Project checks in the same ``make signoff``: core_clk insertion 294.3 ps
and skew 53.5 ps at SS (tx_clk 37.3, ring_clk 52.2 ps), tx_clk to the lane
launch registers 187.3 ps; every lane -10.0 to +28.6 ps at SS and -6.6 to
+15.3 ps at FF; forwarded clocks within 23.9 ps (SS) and 22.2 ps (FF);
scan shift passes (flush and random) and its bad case fails as it must;
the four-state reset run passes, and its skipped-tx-reset bad case still
does not fail (pending row reset_x_case), as in the seventh run.

A recheck with the pending list of 13a6e3f (``signoff run --only
slack,electrical`` on this build, its own ``--out``, 518 s): slack PASS (39
of 39 items), electrical OPEN (7 of 13; every slew failure pending),
SIGNOFF PARTIAL.

Slew repair after this run (568ad1a)
------------------------------------

A probe of the repair alone (no legalization or routing) on the same
routed database, with the 6309b40 setup passes and then every signal net
dont_touch except the 5 nets with a load over 288 ps (net17968, the
scan-enable net; net17341; ``_031400_``; net15966; net10823):
``repair_design`` found 5 slew violations and inserted 3 buffers in 5 nets
without an error, and 13 pins were still over 320 ps on the session's mixed
parasitics (the extraction for nets not changed, placement estimates for
the new ones); the driver sizing then took net17341's and net15966's
drivers up as above. 568ad1a makes the restricted ``repair_design`` the
stage's slew repair, and 13a6e3f drops the driver sizing (see Sign-off).
Neither has been routed or signed off.
