Trials for the seventh full run (18bca25 and later)
===================================================

Each probe or trial below ran on a database of the sixth full run (5254a81,
``runs/full_5254a81.rst``, build of that run) to judge a fix before the
seventh full run takes it from a clean checkout. The figures are the flow's
own analysis (OpenROAD with the project's SDC and the named parasitics, SS
and FF loaded); nothing here is a sign-off result.

Port budgets read before the parasitics (flow/setup.tcl, reread_sdc)
--------------------------------------------------------------------

Cause. Sign-off of the sixth run read setup at SS -0.4 ps on one port path,
``xbar_tdata[27]`` into ``ingress[0].u_ingress.malformed_reg/D``, while the
flow's report after the ECO stage read +6.7 ps worst and did not show it.
The SDC sets every port budget from the mean clock arrival at the registers
(``at_mean_arrival``), which it reads from the timing graph as the SDC is
sourced. Every stage after the tree sourced the SDC in ``flow/setup.tcl``,
before it estimated or read any parasitics, so the reference lacked the
tree's wires.

Probe (``openroad``, 4 threads, the sixth run's ``6_final.odb`` with its
``6_final.spef`` annotated to SS and FF, the lane ports set false as in the
repair stages):

.. list-table::
   :header-rows: 1

   * - SDC read
     - worst setup (ps)
     - ``xbar_tdata[27]`` to ``malformed_reg/D`` at SS (ps)
   * - before the SPEF (as every stage read it)
     - +6.7
     - +12.52
   * - again after the SPEF
     - -0.1
     - -0.13

Read again after the SPEF, the flow sees the port path as sign-off saw it
(-0.4 ps there; the remaining 0.3 ps is not traced). Fix: ``reread_sdc`` in
``flow/setup.tcl``, called by the repair after the tree (5_3), the shift-mode
hold stages (5_4, 6_1 shift hold), global route (6_1), the ECO stage (6_3)
and the final report (6_final) once their parasitics are set. Stages that
free ``scan_en`` for their own session pass that setting to apply again.

Trial of the ECO stage with the re-read (970109c): ``make -f flow/flow.mk
build/flow/6_3_eco.odb THREADS=4`` on the sixth run's routed database
(``6_2_detail_route.odb``), 954 s.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - before repair (ps)
     - swaps
     - after repair (ps)
     - ``xbar_tdata[27]`` path after (ps)
   * - sixth run (5254a81, SDC before the SPEF)
     - -3.4
     - 5
     - +6.7
     - not among the worst endpoints
   * - trial (970109c)
     - -3.4
     - 7
     - +5.5
     - +5.48, the worst endpoint

The two added swaps are ``hold25788`` (a hold buffer, BUFx2 RVT to SLVT) and
``place15547`` on the port path. Worst hold over SS and FF stays +3.4 ps.
