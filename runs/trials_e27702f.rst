ECO trial: slew repair with the wire resistance raised eightfold
================================================================

The ninth full run (runs/full_e27702f.rst) left one slew miss: 13 loads of
net17341 at FF, up to 0.3284 ns against 0.32 ns. Its ECO stage had opened
the net to ``repair_design``, which found the violation and inserted no
buffer on it. The cause, from probes on that run's routed database, is the
resizer's wire model: on the extraction the net's wire adds 257 ps of slew
at its farthest load, on the placement estimate 32 ps, and
``repair_design`` plans its buffer trees with the estimate.

Fix
---

fed1dcf (first committed as 95c383c beside e27702f, with the same two
files) raises the signal wire resistance by ``ECO_SLEW_WIRE_RES_SCALE`` (8)
for the ECO's ``repair_design`` call only and sets it back after it. The
factor comes from the same probe: on the routed wires the slew that the
wire adds at the worst load reads 2.8 to 9.8 times the estimate on the four
logic and scan-enable nets over the margin, 8 on net17341. The call stays
restricted to the nets with a load over 288 ps, so the raised resistance
changes nothing else.

Run
---

``make -f flow/flow.mk final THREADS=8`` in a clone of 95c383c whose build
folder held hard links to the ninth run's files up to detailed routing
(their stamps matched, and that database is equal byte for byte to a build
from an empty folder, as the ninth run showed), so make reran only the ECO
stage and the final stage. Then ``signoff run --only
slack,electrical,routing,lvs,placement`` with its own ``--out``. No views,
project checks or other sign-off checks were run on this database.

- Setup passes as in the ninth run: -17.4 to +3.0 ps, the same 31 cells.
- Slew: the same 5 nets open; ``repair_design`` found 5 slew violations
  and inserted 9 buffers in 5 nets (3 in the ninth run). 9 new cells, 4
  resized or moved, 21 nets routed again; detailed routing 1,374, 105, 77,
  1 and 0 violations; 3,595 s for the repair and reroute session, 43.1 GB
  peak.
- Final stage, flow report: core_clk setup +1.8 ps, hold +2.4 ps, tx_clk
  +43.9 ps; 125,842 cells, SLVT 2.6%, 61.2%.

.. image:: final_eco_trial_e27702f.png
   :width: 300

.. list-table:: Sign-off's electrical and slack checks
   :header-rows: 1

   * - item
     - ninth run (e27702f)
     - this trial (95c383c)
   * - worst slew, SS, both modes
     - 0.3121 ns, 0 pins over
     - 0.2875 ns (``_097367_/C1``), 0 pins over
   * - worst slew, TT, both modes
     - 0.3131 ns, 0 pins over
     - 0.2703 ns (``_122195_/A2``), 0 pins over
   * - worst slew, FF, both modes
     - 0.3284 ns, 13 pins over (net17341)
     - 0.2788 ns (``_140847_/B1``), 0 pins over
   * - capacitance
     - pass
     - pass
   * - setup / hold, every corner and mode
     - met, SS setup +1.8 ps, FF hold +2.4 ps
     - met, 39 of 39 items
   * - routing, LVS, placement
     - pass
     - pass (routing 5 of 5, LVS 7 of 7, placement 4 of 4)

The verdict of that partial run was SIGNOFF FAIL, 4 checks passed (slack,
routing, LVS, placement). Electrical failed only because the pending row
for slew had no failure under it any more ("remove the row"); the commit
that adds this record removes it. With the trial's database, the misses
left in ``signoff/pending`` are cell_count and reset_x_case.

Not run
-------

This is not a ``make signoff`` of fed1dcf: the GDS, views, DRC, power, IR
drop, gate simulation, equivalence and the project's clock, lane and scan
checks were not run on the trial's database, so the effect of the 6 extra
buffers on the lane windows and the clock checks is not measured. A whole
``make signoff`` from a clean checkout of the current commit is the next
run.
