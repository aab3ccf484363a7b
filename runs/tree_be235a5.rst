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

The run on the new tree (``build/flow`` of be235a5 from the placement of the
third full run, stages 5_1 to 6_1) is recorded below as far as it went.
