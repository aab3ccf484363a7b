Wire RC of the ninth run's routed database against the placement estimate
===========================================================================

Every stage up to global route plans with the platform's wire estimate
(``set_wire_rc -signal``, 32.3 ohm and 0.173 fF per um on every signal
net), and sign-off reads the OpenRCX extraction with the platform's rules
file. The ECO's slew repair raises the estimate's resistance by
``ECO_SLEW_WIRE_RES_SCALE`` (8), a factor taken from the ratio of the slew
that the wire adds at net17341's farthest load (257 ps on the extraction,
32 ps on the estimate). We measured how the two models differ, layer by
layer and net by net, on the ninth run's routed database, to set that
factor by a rule.

Run
---

::

  make -f flow/checks.mk wire-rc \
    RC_DB=/var/cache/dongting-egress/build_m/flow/6_2_detail_route.odb \
    RC_SPEF=/var/cache/dongting-egress/build_m/flow/6_3_eco_before.spef \
    RC_NETS="net17341 net15966 net17968 net10823 _031400_"

``scripts/wire_rc_correlation.py`` loads the database through
``flow/setup.tcl`` (SS libraries, the platform's ``setRC.tcl``), writes the
resizer's estimate with ``estimate_parasitics -placement -spef_file``, and
takes each signal net's routed length per layer and its vias per cut layer
from the dbWire shapes. Both SPEF files are read in full. For each net it
gives the total R and C and, from the driver, the resistance and the Elmore
delay to the farthest load (coupling capacitance grounded, load pins at
their SS Liberty capacitance). The extraction's R and C per layer and per
via come from a least-squares fit of the nets' totals against their layer
lengths and via counts. It took 58 s and 1.7 GB (30 s to load, estimate
and decode the wires, 21 s to read the two SPEF files). 125,752 signal
nets were compared; 90 have no routed wire, no net was missing from either
file, and the extraction has no resistor loops. The clock nets are left out.

Per layer
---------

The fit reproduces the extraction's total resistance to 0.2% (median per
net), and its wire values are the rules file's ``RESOVER`` entries for
minimum width (read by hand: 29.7, 31.3, 18.0, 19.0, 11.9 and 12.5 ohm per
um for M2 to M7). The capacitance fit is looser, 10.2% median error per net.

.. list-table:: Routed signal wires and the fitted extraction
   :header-rows: 1

   * - layer
     - routed length (um)
     - share
     - R, extraction (ohm/um)
     - R, set_layer_rc (ohm/um)
     - C, extraction (fF/um)
     - C, set_layer_rc (fF/um)
   * - M2
     - 127,163
     - 13.4%
     - 29.8
     - 46.2
     - 0.171
     - 0.185
   * - M3
     - 338,730
     - 35.6%
     - 31.3
     - 36.3
     - 0.158
     - 0.154
   * - M4
     - 187,261
     - 19.7%
     - 18.0
     - 20.3
     - 0.179
     - 0.189
   * - M5
     - 191,328
     - 20.1%
     - 19.0
     - 19.3
     - 0.180
     - 0.172
   * - M6
     - 54,609
     - 5.7%
     - 11.9
     - 11.9
     - 0.165
     - 0.176
   * - M7
     - 52,191
     - 5.5%
     - 12.5
     - 12.5
     - 0.188
     - 0.147
   * - all (set_wire_rc -signal)
     - 951,283
     - 
     - 23.9
     - 32.3
     - 0.170
     - 0.173

The vias are 1,394,344 in all, 1.47 per routed um. Fitted at 17.6, 17.7
and 17.8 ohm for V1 to V3, 12.2 for V4 and V5 and 8.6 for V6 (platform
17.2, 11.8, 8.2), they hold 51.7% of the extracted signal resistance. The
estimate has no vias. It puts 13.2 ohm at every pin instead.

Per net
-------

Each cell gives the median, 90th and 95th percentile and maximum. The wire
R factor is the smallest factor on the estimate's wire resistance at which
its slowest load reaches the extraction's slowest Elmore delay, which is
what ``ECO_SLEW_WIRE_RES_SCALE`` changes.

.. list-table:: Extracted against estimated, by class
   :header-rows: 1

   * - figure
     - 16 or more loads (2,752 nets)
     - of these, farthest load 80 ps or more (65)
     - fewer loads, 100 um or longer (687)
     - the rest (122,313)
   * - routed / Steiner length
     - 1.05, 1.11, 1.14, 1.75
     - 1.03, 1.09, 1.10, 1.19
     - 1.01, 1.08, 1.16, 1.37
     - 0.99, 1.13, 1.21, 4.37
   * - extracted R per routed um (ohm)
     - 66.0, 84.4, 89.0, 114
     - 61.3, 81.0, 85.6, 90.8
     - 21.5, 29.8, 33.5, 44.3
     - 99.9, 225, 295, 802
   * - vias per load
     - 4.6, 6.2, 6.6, 8.8
     - 4.7, 6.4, 6.5, 7.7
     - 7.5, 12, 14, 40
     - 4, 7, 9, 59
   * - share of R in vias
     - 0.59, 0.67, 0.68, 0.75
     - 0.55, 0.65, 0.66, 0.69
     - 0.15, 0.34, 0.38, 0.48
     - 0.70, 0.87, 0.91, 0.98
   * - total R, extracted / estimated
     - 1.69, 1.99, 2.08, 2.55
     - 1.60, 1.80, 1.84, 2.07
     - 0.67, 0.93, 1.03, 1.36
     - 1.68, 2.17, 2.33, 6.38
   * - total C, extracted / estimated
     - 1.12, 1.28, 1.33, 1.64
     - 1.10, 1.27, 1.30, 1.32
     - 1.11, 1.30, 1.36, 1.62
     - 1.01, 1.29, 1.39, 5.71
   * - R to the farthest load, extracted / estimated
     - 1.79, 2.44, 2.67, 4.09
     - 1.83, 2.79, 3.12, 3.40
     - 0.64, 0.83, 0.93, 1.46
     - 1.65, 2.20, 2.40, 6.38
   * - Elmore delay to the farthest load, extracted / estimated
     - 1.98, 3.19, 3.74, 8.17
     - 2.04, 3.50, 3.86, 4.70
     - 0.80, 1.08, 1.17, 2.04
     - 1.71, 2.30, 2.54, 9.57
   * - wire R factor
     - 2.02, 3.35, 3.96, 9.14
     - 2.06, 3.59, 3.93, 4.98
     - 0.80, 1.08, 1.17, 2.05
     - 2.24, 4.12, 4.89, 19.8
   * - Elmore delay to the farthest load, extracted (ps)
     - 26.6, 63.1, 72.1, 150
     - 88.1, 104, 110, 150
     - 33.4, 52.6, 59.2, 98.0
     - 0.09, 1.47, 4.10, 57.7

Summed over each class, the extracted C is 1.12, 1.12, 1.11 and 1.08
times the estimate (1.09 over every net): the routes are 3.1% longer than
the Steiner trees and carry 0.184 fF per routed um against 0.173.

.. list-table:: The five nets that the ninth run's ECO opened to repair_design
   :header-rows: 1

   * - net
     - loads
     - routed / Steiner (um)
     - R to the farthest load, extracted / estimated (ohm)
     - Elmore delay, extracted / estimated (ps)
     - wire R factor
   * - net17968 (scan enable)
     - 101
     - 204.1 / 217.4
     - 3,961 / 2,762
     - 149.7 / 64.5
     - 2.36
   * - net17341
     - 69
     - 142.1 / 135.1
     - 4,019 / 1,424
     - 123.8 / 31.8
     - 3.96
   * - ``_031400_``
     - 1
     - 93.2 / 84.4
     - 1,319 / 2,753
     - 23.3 / 21.6
     - 1.08
   * - net15966
     - 77
     - 122.0 / 113.3
     - 3,165 / 930
     - 108.7 / 25.4
     - 4.39
   * - net10823
     - 51
     - 144.4 / 134.2
     - 4,169 / 2,254
     - 112.3 / 55.4
     - 2.04

Why they differ
---------------

Vias make the difference, not detours or the per-micron values. The
high-fanout nets route only 4 to 5% longer than their Steiner trees, and
their wire is cheaper per um than the estimate (0.85 of 32.3 ohm in the
median, since most of it runs on M3 to M5). Each load is reached through a
V1-V2 stack, often with V3, and the tree changes layer at its branches:
4.6 vias per load, 2.0 per routed um. Those vias hold 59% of the extracted
R, so a high-fanout net has 66 ohm per routed um against the estimate's
32.3 and 1.8 times the estimate's resistance to its farthest load. The
extraction's 12% more capacitance then takes the Elmore ratio to 2.0 in
the median and 3.7 at the 95th percentile. Long nets with few loads run on
M4 to M7 with 0.27 vias per um, so the estimate overstates their
resistance (0.67 of it in the median).

The eightfold factor came from the slew that the wire adds, which grows
faster than the wire's delay. On net17341 the estimate's wire adds 32 ps
of slew (the probe of runs/full_e27702f.rst) for 31.8 ps of Elmore delay,
and the extraction's 257 ps for 123.8 ps. A factor on the resistance
scales the delay, and the delay asks for 3.96, not 8.

The factor
----------

The rule is the largest wire R factor over the nets that the slew repair
opens, because the repair must bring every load of each opened net under
the limit and it touches no other net. On this database those are the five
nets above (``ECO: 5 nets with a load over 288 ps`` in the ninth run's
6_3_eco_route.log), and the rule gives 4.39 on net15966, so 4.4. The same
rule over every net of 16 or more loads whose farthest load is 80 ps or
more away, which covers nets that may open in a later run, gives 4.98
(net17984, 74 loads, 59 um, not opened here), so 5.0. The 95th percentile
of that class, 3.93, would leave net15966 and net17341 under-estimated.

We recommend a committed value, ``ECO_SLEW_WIRE_RES_SCALE := 4.4``, whose
comment names this script and this record. The routed database is rebuilt
byte for byte from the same commit, so a value measured on it is exact for
the ECO that runs on it. Computing it inside the ECO stage would need the
list of opened nets, which exists only in the middle of the
``eco_route.tcl`` session after the setup passes, and would add the
script's minute to the stage for the same number. The measurement must be
repeated (``make -f flow/checks.mk wire-rc``, about a minute) whenever the
routed database changes. The lower factor makes ``repair_design`` see the
opened nets at their routed delay rather than twice it, so we expect
fewer than the 9 buffers of the eightfold trial.

Placement and global route
--------------------------

No single per-micron resistance fits the design. Summed over each class,
the extracted R is 1.63 times the estimate on the high-fanout nets, 1.29
on the short nets and 0.68 on the long nets with few loads, whose wire
delay (33 ps in the median) is already overstated by the estimate. Raising
``set_wire_rc -signal`` for the whole flow would make placement repair
those long nets for a resistance that they do not have.
The capacitance is low by 9% over every net, with the per-layer wire C
close to the platform's (0.170 against 0.173 fF per um), so the excess is
detour plus via and pin-shape capacitance. That is consistent with the
resizer's view reading about 20 ps better than the routed wires on the
setup paths it touched, but no path was timed here. A capacitance factor
near 1.09 in placement is the correction that this evidence supports. Global
route estimates with ``set_layer_rc`` per layer and per via. Its via values
and its M4 to M7 resistances equal the extraction's, and its M2 and M3
values are higher (46.2 and 36.3 against 29.8 and 31.3 ohm per um), so they
are not optimistic. The global route's own estimate was not compared. We
changed neither stage.

Bad inputs
----------

With a missing SPEF and with a copy of the extraction cut after line
379,250 and given a line ``*XYZ 0.5``, the target fails (make error 2):

::

  wire rc: .../missing.spef does not exist or is empty
  wire rc: .../bad_line.spef:379251: unparsed line: *XYZ 0.5

Not run
-------

No routed ECO trial with a factor of 4.4 or 5.0 was run, so the eightfold
trial (runs/trials_e27702f.rst) is still the only routed evidence that a
factor clears net17341. The Elmore delays were not compared with the slews
of a timer, and pin capacitance was taken at SS only. The per-net C fit has
a 10% median error, so the per-layer C values above are approximate.
