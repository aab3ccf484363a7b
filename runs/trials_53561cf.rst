Trials of the rerouting ECO stage (004cc01 to 6309b40)
=====================================================

The seventh full run (``runs/full_970109c.rst``) ended with setup at SS
-4.1 ps at 6 tracker endpoints and slew over 0.32 ns on two high-fanout nets.
Vt swaps alone could not close the setup endpoints, and slew needs buffers,
which change wires. The ECO stage was rewritten to repair with every kind of
move and route the changed nets again (``flow/eco.tcl`` extracts,
``flow/eco_route.tcl`` repairs and routes; the sequence of ``signoff help
closing``, ECOs). Every trial below ran on the seventh run's routed database
(``6_2_detail_route.odb``), in a build folder whose stages up to 6_2 are hard
links to that run's build (the stamps of every earlier stage are unchanged
by these commits). Figures marked "flow" are the flow's own analysis
(OpenROAD, SS and FF loaded, lane ports set false); only the sign-off rows
are sign-off results.

First versions (004cc01, 0ba79c0, 7a63d62)
-------------------------------------------

- 004cc01: ``global_route -start_incremental`` and ``remove_fillers``
  after the session's parasitics: ``repair_design`` stopped on EST-0104
  (inconsistent parasitics state). The filler removal left edits pending in
  the estimator; 7a63d62 removes the fill before the session's global route
  and estimate.
- 7a63d62, with the changed nets estimated from the session's global
  routes: ``repair_design`` stopped on RSZ-0074 (``place10365/Y``, a global
  route that reached 7 of a net's 8 pins). The global router, run over the
  detailed wires, leaves some pins without a route (EST-0026 on the
  scan-enable nets). 53561cf estimates changed nets from placement.

Trial 1: one repair pass and the reroute (53561cf)
--------------------------------------------------

``openroad`` with ``flow/eco_route.tcl``, 8 threads, after ``flow/eco.tcl``
had written the extraction: 2,807 s, 45.4 GB peak.

- Before (flow, extraction): setup -17.4 ps, hold +2.4 ps; 40 pins over the
  slew limit (``6_3_eco_before_electrical.rpt``, worst
  ``ingress[3].u_ingress.staging[2].entry_gate.gate_leaf7/SE`` 380.9 ps).
- ``repair_design -slew_margin 10``: 5 slew violations, 3 buffers in 5 nets.
  ``repair_timing -setup`` (5 ps margin, no pin swaps, cloning or buffer
  removal): 11 Vt swaps, 1 size-up, 3 buffers; +5.3 ps on its own view.
  No hold violation.
- Reroute: 6 new cells, 1 resized or moved, 13 nets with their wires
  destroyed; detailed routing 4 iterations (610, 83, 50, 0 violations),
  0 antenna violations, 117,896 fill cells placed again.
- Final stage (flow, extraction): core_clk setup -15.0 ps at 36 endpoints,
  worst ``u_read_engine.current_slot[2]_reg/QN`` to
  ``u_buffer_manager.header_write_data[19]_reg/D`` (it read -14.7 ps
  before the stage).
- ``make signoff`` on that build (no ``--record``, 4,442 s): SIGNOFF OPEN
  (26 passed; open: slack, electrical). Routing, DRC (77 of 384 windows)
  and LVS pass on the rerouted database, as do equivalence, gate
  simulation, crossings, power (120.0 mW, estimate) and IR drop. Setup SS
  -15.0 ps at 36 of 49,201 endpoints; TT +147.2, FF +205.4 ps; hold func
  SS +22.6, TT +12.3, FF +2.4 ps; hold shift SS +2.2, TT +3.1, FF +2.4 ps.
  Slew now passes at SS (worst 0.3121 ns) and TT (0.3131 ns): the
  scan-enable net is repaired. At FF 13 pins of one 70-load net are over in
  both modes, worst ``_096841_/C2`` 0.3283 ns; the flow's report before the
  stage read the same 328.3 ps, and ``repair_design`` left that net as it
  was.

The resizer's view and the extraction
-------------------------------------

The resizer estimates every net at a cell that it changes from placement,
and for the paths it touched that read about 20 ps better than the routed
wires (+5.3 ps on its view, -15.0 ps after the reroute). Probes of the
repair alone (no legalization or routing, ``make -f flowprobe.mk probe`` in
the trial build) read the extraction again after each pass; that read is
exact for a Vt swap, close for a resized cell, and keeps the whole routed
tree of a net that a buffer split.

.. list-table::
   :header-rows: 1

   * - probe
     - pass 1: view / extraction read again (ps)
     - later passes, extraction read again (ps)
     - moves in pass 1
   * - slew first, all moves, 5 ps margin
     - +5.3 / -14.8
     - -13.8, -10.4, -10.9
     - 11 Vt, 1 up, 3 buffers
   * - slew first, all moves, 25 ps margin
     - +20.3 / -14.8
     - -13.8, -10.4 (stopped)
     - 130 Vt, 14 up, 6 buffers
   * - slew first, all moves, 40 ps margin
     - +19.6 / -19.6
     - -26.5 (stopped)
     - 439 Vt, 64 up
   * - slew first, Vt swaps only
     - -4.1 / -14.8
     - (stopped)
     - 11 Vt
   * - setup first, Vt swaps only, no last gasp
     - -4.1 / -4.1
     - (stopped)
     - 34 Vt
   * - setup first, all moves
     - stopped on RSZ-0074 in the setup pass
     -
     -
   * - setup first, Vt swaps with last-gasp sizing (6309b40)
     - +3.0 / +3.0
     - +3.0 (no change), then ``repair_design`` stopped on RSZ-0074
     - 27 Vt, 4 up

With the slew repair first, the extraction read again stays near -14.8 ps
however many moves the setup pass makes, and it matches the -15.0 ps read
after trial 1's reroute; with setup first and Vt swaps only it reads the
seventh run's -4.1 ps, and with the resizer's last-gasp sizing +3.0 ps (the
same as the 10a865e continuation of ``runs/full_970109c.rst`` read before
its four size-ups were put back). The setup passes therefore come first in
6309b40, and ``repair_design`` follows on a fresh global route of the whole
design, since after the setup passes it stopped on RSZ-0074
(``_159432_/Y``, a route that reached 1 of 2 pins); should it stop again the
stage goes on without it and says so. The FF slew net that
``repair_design`` left is handled by sizing up the buffer driver of any net
with a load within the margin of the limit. Which of the five nets of
trial 1's slew repair moved the tracker and header paths was not traced.

Eighth full run, stopped
------------------------

A clean clone of 004cc01 (``make signoff SIGNOFF_ARGS=--record
THREADS=8``, empty build) reproduced the seventh run's stage summaries up
to the global route's shift-mode hold (6_1, every figure equal). It was
paused at the start of detailed routing while trial 1 routed, resumed, and
stopped 40 minutes into detailed routing, with 46 GB of RAM and 26 GB of
swap in use beside trial 1's sign-off and two probes. Its checkout had the
ECO stage of 004cc01, which stops on EST-0104, so it could not have passed
6_3; the run of 6309b40 continues from the seventh run's routed database
instead (``runs/eco_6309b40.rst``).
