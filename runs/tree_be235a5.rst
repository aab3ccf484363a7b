Clock tree of be235a5: compact gate clusters, SLVT tree, leaf balance
=====================================================================

Cause
-----

On the trees of 11212dc and of the third full run, core_clk missed both of
its limits at SS: insertion 390 to 405 ps against 350, skew 121 to 129 ps
against 80. The arrivals at the register clock pins (SS, placement
estimates, tree of 11212dc) showed three causes:

- Gate clones whose cluster spanned a large part of the die: the old
  clustering cut a sorted order at fixed counts, and the registers of, for
  example, every ``u_tx_fifo.fifo_entry[*].entry_gate`` third clone arrived
  near 400 ps, 60 ps after the median.
- A few registers hung straight on branch buffers of the builder, a leaf
  delay ahead of the rest (289 ps against a 336 ps median).
- Gated registers come one gate delay (35 to 55 ps) after free-running ones,
  since the builder balances the gates' clock pins with the registers.

The tree itself was slow: LVT buffers from the pin to the leaves took about
335 ps to the median register.

Fix (be235a5)
-------------

Gate clones are clustered by recursive bisection on the longer side of each
group; the trunk, tree buffers and gate clones are SLVT; after the tree, a
register pin on a net that also drives tree cells gets a leaf buffer of its
own, and a gate whose registers arrive more than ``GATE_LATE_PS`` (30 ps)
after the free-running median is fed from the net above its leaf buffer,
one gate a parent net.

Trials and run
--------------

All figures are from ``make -f flow/checks.mk clock-report`` at SS with
placement estimates (nominal arrival, midway between early and late).

.. list-table::
   :header-rows: 1

   * - tree
     - placement
     - core_clk insertion (ps)
     - core_clk skew (ps)
     - tx_clk skew (ps)
     - tx launch insertion (ps)
   * - b46835f (old)
     - 11212dc
     - 390.1
     - 121.0
     - 84.5
     - 211.8
   * - clusters and SLVT only
     - 11212dc
     - 329.9
     - 93.9
     - 47.4
     - 186.2
   * - as be235a5, no gate moved (GATE_LATE_PS 1000)
     - 11212dc
     - 329.9
     - 74.1
     - 47.4
     - 186.2
   * - be235a5 (GATE_LATE_PS 30, 6 gates moved)
     - 11212dc
     - 319.1
     - 62.8
     - 47.4
     - 186.2
   * - b46835f (old), third full run, after the lane stage
     - cdab1bf
     - 404.6
     - 129.2
     - 84.1
     - 236.3
   * - be235a5, after the lane stage
     - cdab1bf
     - 326.4
     - 69.9
     - 49.7
     - 208.3

A trial with a threshold of 20 ps and no limit per parent net moved 104 of
900 gates and gave 78.6 ps: the moved gates loaded their parent nets and
made other branches late. One that moved 898 gates gave 72.3 ps. At FF the tree of
be235a5 on cdab1bf gives core_clk 174.8 to 226.8 ps (skew 52.0 ps).

The lane stage on the new tree (cdab1bf): data minus forwarded clock -10.1 to
+30.9 ps at SS and -6.3 to +13.9 ps at FF, forwarded clocks within 41.1 ps
(SS) and 37.3 ps (FF).

Run on the new tree
-------------------

``make -f flow/flow.mk`` at be235a5 (detailed routing at 0afb10f) from the
placement of the third full run (runs/full_309d1f1.rst, same RTL and
placement stages), THREADS=8, beside other runs. Figures from the stage
summaries, worst over SS and FF.

.. list-table::
   :header-rows: 1

   * - stage
     - third full run (old tree)
     - be235a5
   * - 5_3 setup core_clk WNS / TNS (ps)
     - -53.6 / -107,762
     - -57.5 / -110,828
   * - 5_3 hold core_clk WNS (ps), endpoints
     - -63.3, 1,792
     - -19.2, 478
   * - 5_3 hold buffers, time
     - 6,710, 1,019 s
     - 9,793, 800 s
   * - 6_1 setup core_clk WNS / TNS (ps)
     - -68.5 / -58,042
     - -54.0 / -66,281
   * - 6_1 setup tx_clk WNS (ps)
     - -16.1 (1 endpoint)
     - -13.8 (3 endpoints)
   * - 6_1 hold, all clocks (ps)
     - -3.6 (1 endpoint)
     - +9.4 (met)
   * - 6_1 overflow, resources used
     - 0, 35.4%
     - 0, 35.8%
   * - 6_1 cells, utilization
     - 140,583, 62.5%
     - 138,402, 62.0%
   * - 6_1 stage time
     - 4,261 s
     - 1,493 s

The worst core_clk endpoints after global route are the tracker's
``older`` and ``follows`` order masks (-54.0 to -52.5 ps). Detailed routing
of this run was started at 0afb10f; its state is given below.
