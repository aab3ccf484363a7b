Integration notes
=================

Dongting-egress is placed between the switch crossbar, which feeds it on the
west edge, and the host link controller macro, which it feeds on the east
edge. The register ring and ``core_clk`` come in at the north edge. What the
ports do is given in the Interface page, and this page collects the rules that
chip integration must keep and the figures measured on the layout.

Ports by edge
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 50 18

   * - edge
     - interface
     - ports
     - clock
   * - west
     - crossbar write channels, channel 0 in the north
     - ``xbar_tvalid[3:0]``, ``xbar_tready[3:0]``, ``xbar_tfirst[3:0]``,
       ``xbar_tdata[1023:0]``, ``xbar_tkeep[31:0]``, ``xbar_tlast[3:0]``,
       ``xbar_tsrc[11:0]``, ``xbar_tclass[7:0]``, ``xbar_terr[3:0]``,
       ``xbar_np_ready[3:0]``
     - ``core_clk``
   * - east
     - transmit lanes, lane 0 in the north
     - ``tx_data[255:0]``, ``tx_ctl[31:0]``, ``fwd_clk[7:0]``
     - ``fwd_clk[i]``
   * - east
     - host credits and hold
     - ``crd_ph``, ``crd_pd``, ``crd_nph``, ``crd_npd``, ``crd_cplh``,
       ``crd_cpld``, ``crd_hold``
     - ``tx_clk``
   * - east
     - tx clock and reset
     - ``tx_clk``, ``tx_rst_n``
     -
   * - north
     - register ring
     - ``ring_in_valid``, ``ring_in_word[63:0]``, ``ring_out_valid``,
       ``ring_out_word[63:0]``
     - ``ring_clk``
   * - north
     - clocks and resets
     - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``,
       ``scan_clk``
     -
   * - north
     - scan
     - ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``scan_clk``

The block is timed with a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on
each output.

Clocks
------

``core_clk`` (1.125 GHz) comes from the switch core PLL, ``tx_clk`` (1.0 GHz)
from the link controller, and ``ring_clk`` (100 MHz) from the ring. They are
asynchronous to one another, and the block needs no phase relation between
them. ``scan_clk`` (100 MHz) is used for shift only.

Insertion delay is at most 350 ps on ``core_clk``, to match the crossbar and
drive-port blocks, and at most 350 ps from ``tx_clk`` to the lane launch
registers, which the controller's round-trip FIFO is sized for. Skew is at
most 80 ps in each domain.

The port budgets count from the mean clock arrival at the block's port
registers. Every switching port but the clock inputs meets one buffer inside
the block; the lane outputs are driven by their matched output stages.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``xbar_*``
     - ``core_clk``
     - 400 ps
     - 450 ps
   * - ``crd_*``
     - ``tx_clk``
     - 450 ps
     -
   * - ``ring_*``
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
   * - ``tx_data``, ``tx_ctl`` of lane i
     - ``fwd_clk[i]``
     -
     - within 40 ps of the clock edge at the pins

Resets
------

The effect of each reset and its minimum length are given in the Interface
page, section Resets. For integration the rules are these.

* Each reset is active low and may assert at any time, in any order and
  overlapping the others. No sequence between them is needed.
* A reset acts on clock edges in every domain that it reaches, so each of
  those clocks must run for its whole minimum length: ``core_clk``,
  ``tx_clk`` and ``ring_clk`` for ``core_rst_n``, ``tx_clk`` and
  ``core_clk`` for ``tx_rst_n``, and ``ring_clk`` and ``core_clk`` for
  ``ring_rst_n``. At power-up all three resets are asserted together with
  their clocks running.
* While ``core_rst_n`` acts, ``xbar_tready`` and ``xbar_np_ready`` are low.
  After it, each channel discards beats until one carries ``xbar_tfirst``,
  so the crossbar need not be reset with the block.
* While ``tx_rst_n`` acts, the lanes and ``fwd_clk`` are held low. The
  controller must restart its flow control with it, because the block's
  delivered counts and credit limits return to zero.

Crossbar rules
--------------

* Every TLP begins with a beat that has ``xbar_tfirst`` set and ends with a
  beat that has ``xbar_tlast`` set, and all its beats use one channel. A
  one-beat TLP has both.
* Every beat but the last has all eight dword enables of ``xbar_tkeep`` set.
  The last beat enables dwords 0 to k-1 only. Any other pattern is a tail
  error and the TLP is dropped or nullified.
* ``xbar_tsrc`` and ``xbar_tclass`` are read on the first beat, ``xbar_terr``
  on the last.
* Every TLP is sent without a digest (``TD`` at 0). A digest dword is one
  dword too many, which is a tail error.
* The first beat of a non-posted TLP, or of any TLP with class code 1, may
  be offered on channel i only in a cycle in which ``xbar_np_ready[i]`` is 1.
  Each channel has two non-posted entries, and the bit drops in the cycle
  after the edge that took the first beat into the last free one. A crossbar
  that breaks this rule will see the channel stall until an entry is freed,
  and the posted writes and completions behind it stall too.
* A payload longer than 512 bytes, or 32 bytes for a non-posted TLP, is
  malformed and discarded.
* One drive's TLPs may be spread over several channels. The block takes their
  order from the edges that took their first beats, with the lower channel
  first at the same edge, so the crossbar must present each drive's first
  beats in the drive's order under that rule.

Controller rules
----------------

* A beat with any valid dword leaves at ``tx_clk`` edge u only if
  ``crd_hold`` was 0 at edge u-2. At most two beats follow a rise of
  ``crd_hold``, and the controller's round-trip FIFO must absorb them
  together with the ``tx_clk`` insertion delay.
* TLPs are packed back to back at dword granularity, and no beat inside a TLP
  is empty unless ``crd_hold`` withheld it. The controller can therefore send
  a TLP as it arrives.
* A last dword with nullify set ends a nullified TLP, which the controller
  sends with an inverted LCRC and EDB.
* The ``crd_*`` counts are Gray-coded cumulative limits on ``tx_clk`` and may
  move by any number of credits in a cycle. How far each limit may run ahead
  is given in the Interface page, section Host credits.
* For a credit type that the host advertises as infinite, the controller
  must still drive a limit, because the block always compares against it.
  It can keep that limit a fixed amount ahead of the credits of the TLPs that
  it has received without nullify, for example 128 header credits and 2048
  data credits. The amount must be less than the field size (256 or 4096),
  and at least the cost of the largest TLP (1 header or 32 data credits), or
  that TLP never starts.
* Each class must be advertised at least one header credit and the data
  credits of the largest TLP of that class that the drives send (32 for a
  512-byte payload, 2 for a non-posted TLP of 8 dwords), as a PCIe receiver
  does for its largest payload. A TLP that is ready but not covered holds back
  the later TLPs of its class with payload, so a TLP that the limits can never
  cover stops its class.
* Lane i is launched on the rising edge of ``fwd_clk[i]``, edge-aligned with
  it at the pins, and must be sampled on the falling edge. Every bit of a lane
  arrives within 40 ps of its clock edge at SS and FF, and the eight forwarded
  clocks arrive within 120 ps of one another.

The hand-off carries a per-lane skew table at SS and at FF, whose columns
are these. The table itself is in the section Measured figures.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - lane
     - 0 to 7
   * - corner
     - SS or FF
   * - clock arrival
     - ``fwd_clk[i]`` at its pin, from the ``tx_clk`` pin
   * - earliest bit
     - earliest of the 36 lane bits at the pins, against ``fwd_clk[i]``
   * - latest bit
     - latest of the 36 lane bits at the pins, against ``fwd_clk[i]``

Register ring
-------------

The node id is 6'h11. Every word passes the block with two ``ring_clk``
cycles of latency, whether it is answered or not, and the ring protocol is in
the Interface page, section Register ring.

Scan
----

The scan ports are ``scan_clk``, ``scan_mode``, ``scan_en``,
``scan_in[15:0]`` and ``scan_out[15:0]``. In functional mode ``scan_mode``
and ``scan_en`` are both 0. In shift mode both are 1, and every register
shifts on ``scan_clk`` through the root clock muxes. Capture is not a timed
mode. The 16 chains each lie in one clock domain and invert, because the scan
flops have only an inverted output. The flow's scan report gives each chain's
domain, length, order and polarity, which the chip test program needs.

Supply
------

The supply pins are the ``VDD`` and ``VSS`` straps on M8 and M9 (1.8 um wide,
each net every 5.6 um), and the chip grid connects to them there. The block's
drop figures assume bumps at a 50 um pitch, power and ground alternating, each
a 16 um pad over the M9 straps of its net; a chip with another bump map must
judge the drop again. The block routes its signals on M1 to M7. Its
static IR drop is held within 2.5% per rail from its own supply pins, with
1.5 mW per SRAM. The chip's grid adds its own drop on top, so the chip budget
must leave room for the block's share.

Hand-off views
--------------

``make views`` builds every view from the final routed database into
``build/flow/views`` and checks them there. The abstract, the three timing
models and the two constraint files are also committed in ``views/``, each
with a header line that names its generator. ``make views-release`` builds
and checks them and copies them there, and sign-off compares the committed
files with the ones just built (Liberty figures within 1% or 0.5 ps, the
others exactly). The GDS, the netlists and the SPEF are built only.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - view
     - file
     - content
   * - GDS
     - ``dongting_egress.gds``
     - full layout
   * - LEF
     - ``dongting_egress.lef``
     - abstract with the signal pins on their edges, the ``VDD`` and ``VSS``
       straps on M8 and M9 as supply pins, and M1 to M7 blocked over the whole
       outline
   * - Liberty
     - ``dongting_egress_ss.lib``, ``dongting_egress_tt.lib``,
       ``dongting_egress_ff.lib``
     - timing model of the block at each corner
   * - netlist
     - ``dongting_egress.v``, ``dongting_egress.pg.v``
     - final netlist with the scan chains, without and with supplies
   * - SPEF
     - ``dongting_egress.spef``
     - extracted parasitics of the final layout
   * - SDC
     - ``dongting_egress_func.sdc``, ``dongting_egress_shift.sdc``
     - constraints of the functional and the scan shift mode

The hand-off also gives the per-lane skew table and the first-beat latency
measured by the testbench.

Constraints
~~~~~~~~~~~

The flow's own SDC files count every port budget from the mean clock arrival
at the block's registers, and they read that arrival from the layout while
they are sourced, with a helper of the sign-off installation. The view SDC
files stand alone. ``flow/views_sdc.tcl`` loads the final layout with the
flow's SDC of one mode, runs it command by command, and writes each command
with its objects named and each port delay as a number. The flow SDC's
comments come along, so every exception keeps its reason.

A port delay in the view is the budget plus the arrival of its clock at the
register nearest the mean (less that arrival for an output), taken at SS,
late for ``-max`` and early for ``-min``. The comment above each delay names
that register and gives its arrival at SS, TT and FF. For example, the
crossbar inputs arrive 400 ps after ``core_clk`` reaches the registers. The
register nearest the mean sees ``core_clk`` late at 284.93 ps at SS, so the
view says ``set_input_delay -clock core_clk -max 684.93``. To time the block
at another corner with the view, each input delay moves by that corner's
arrival less the SS one, and each output delay by the opposite amount (the
crossbar inputs' ``-min`` of 242.43 ps at SS becomes 159.23 ps at FF).

On the final database of the ECO trial of fed1dcf (runs/trials_e27702f.rst),
timed at SS once with the flow's SDC and once with the view (a comparison
made once, not by ``make views``), the two give the
same worst setup slack (+1.822 ps) and hold slack (+21.984 ps) in the
functional mode, the same worst hold slack (+7.397 ps) in the shift mode
(setup +4488.0 ps against +4488.2 ps), and slacks within 1.0 ps at the 13
ports that were compared. The difference comes from the choice of the
register nearest the mean, which the view makes over all three corners and
the flow at each corner alone.

``make views`` reads each view SDC in a fresh OpenSTA session with the
hand-off netlist and the kit's SS libraries, and fails on a missing file, on
a view that reads another file, and on any warning or error while the SDC is
read, such as a port that matches nothing.

Abstract
~~~~~~~~

Signals route on M1 to M7, so the abstract blocks those layers over the whole
outline and the top reaches the block only at its pins. M8 and M9 hold only
the supply straps, which are the supply pins, so the top may route over the
block on those layers. ``make views`` reads the abstract back with OpenROAD
and holds it to the pin edges of the table above, to supply pins ``VDD``
(power) and ``VSS`` (ground) on M8 and M9 only, and to obstructions on M1 to
M7 only, each over the whole outline.

Timing models
~~~~~~~~~~~~~

``flow/views_corner.tcl`` writes each model with OpenSTA's
``write_timing_model`` from the flat layout at one corner, with the
functional view SDC less its driving cells. The model holds setup and hold
checks at the inputs, clock-to-output arcs at the outputs and the insertion
delay of each clock, all from the block's clock pins. It carries no derates,
uncertainty, port delays or loads, so the top applies its own. The output
arcs are tables over the load, which they take as the whole net.

The forwarded clocks are arcs from ``tx_clk`` to ``fwd_clk[i]``. The top
creates each lane clock on its pin, as the block's SDC does
(``create_generated_clock -source tx_clk -divide_by 1``), and propagates
``tx_clk`` so that the insertion arcs count. ``write_timing_model`` also
writes an output transition that no path makes (a ``fwd_clk`` rise from the
falling edge of ``tx_clk``, at about minus half a period), and the flow drops
those tables.

``make views`` reads each model back with the abstract, instantiates it in a
one-cell top, and compares its port figures with the flat layout at the same
corner, both without derates or uncertainty and with 5 fF on every output. It
fails on an arc that one side has and the other lacks, and on a figure that
differs by more than 2 ps or 1% of itself, whichever is larger. In the
closure run (runs/full_4d6cc70.rst), whose views are equal byte for byte to
the committed ones, the agreement was as follows (ps).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - SS
     - TT
     - FF
   * - ``fwd_clk[i]`` from ``tx_clk``, flat
     - 254.74 to 277.40
     - 191.02 to 212.39
     - 156.16 to 177.19
   * - lane bits minus their ``fwd_clk``, flat
     - 6.33 to 14.03
     - 3.72 to 9.31
     - 1.75 to 7.73
   * - lanes, largest difference of the model
     - 0.16
     - 0.11
     - 0.08
   * - crossbar outputs from ``core_clk``, latest, flat (model)
     - 484.92 (485.83)
     - 362.68 (363.28)
     - 295.22 (295.64)
   * - ring outputs from ``ring_clk``, latest, flat (model)
     - 347.09 (347.45)
     - 251.45 (251.69)
     - 199.22 (199.39)
   * - outputs, largest difference of the model
     - 1.06
     - 0.70
     - 0.50
   * - crossbar, credit and ring inputs, setup and hold, largest difference
       of the model
     - 0.003
     - 0.003
     - 0.002

Every one of the 5,642 compared figures agrees within 1.1 ps. The lane rows
compare the latest arrival of each bit with that of its clock, without OCV,
so they are not the 40 ps window that sign-off checks. The outputs differ
most (``ring_out_word[18]`` at every corner) because the model evaluates its
output driver at the load alone, where the flat layout times the extracted
port wire.

No compared port path reaches a register-file pin, so none of these figures
rests on the register file's typical-only model. Its paths are inside the
block, where the model does not look, but the flat timing that the block is
signed off with takes the register file at its typical view (218 ps read)
with a 10% derate at every corner, and those figures are estimates.

Measured figures
----------------

The figures below come from the closure run, runs/full_4d6cc70.rst: one
``make signoff`` of 4d6cc70 from a clean checkout with an empty build
folder, which ended in SIGNOFF PASS with every project check passing, and
from which release 1.0 is made. Every figure that rests on the register
file's typical-only model is an estimate.

Lane skew
~~~~~~~~~

Each lane's 36 bits against its own forwarded clock at the pins, from the
lane check of ``flow/checks.mk`` on the routed database and its SPEF. The
clock arrival is that of ``fwd_clk[i]`` at its pin from the ``tx_clk``
pin, early and late. The window is 40 ps either way at SS and FF.

.. list-table::
   :header-rows: 1

   * - lane
     - SS clock arrival (ps)
     - SS earliest / latest bit (ps)
     - FF clock arrival (ps)
     - FF earliest / latest bit (ps)
   * - 0
     - 246.3 to 288.6
     - -9.4 / +24.7
     - 155.4 to 180.1
     - -6.2 / +11.9
   * - 1
     - 244.2 to 285.8
     - -9.6 / +25.1
     - 152.9 to 177.0
     - -6.3 / +12.2
   * - 2
     - 239.8 to 280.6
     - -10.0 / +25.9
     - 148.1 to 171.2
     - -6.4 / +12.6
   * - 3
     - 253.6 to 297.0
     - -9.4 / +28.6
     - 163.0 to 188.6
     - -6.1 / +15.3
   * - 4
     - 239.3 to 280.3
     - -9.1 / +25.6
     - 149.0 to 172.3
     - -6.1 / +12.5
   * - 5
     - 233.2 to 273.1
     - -9.3 / +24.3
     - 143.9 to 166.4
     - -6.2 / +11.7
   * - 6
     - 243.8 to 286.4
     - -10.0 / +24.7
     - 155.0 to 180.0
     - -6.6 / +11.9
   * - 7
     - 247.9 to 291.5
     - -9.7 / +25.4
     - 159.2 to 185.2
     - -6.3 / +12.3

The eight forwarded clocks arrive within 23.9 ps of one another at SS and
22.2 ps at FF (limit 120 ps).

Clock trees
~~~~~~~~~~~

Nominal arrival at the register and SRAM clock pins, from the clock
report of ``flow/checks.mk``.

.. list-table::
   :header-rows: 1

   * - clock
     - pins
     - insertion SS (ps)
     - skew SS (ps)
     - insertion FF (ps)
     - skew FF (ps)
   * - ``core_clk``
     - 21,454
     - 294.3
     - 53.5
     - 201.9
     - 40.2
   * - ``tx_clk``, lane launch registers
     - 288
     - 187.3
     - 25.4
     - 129.2
     - 24.2
   * - ``tx_clk``, all
     - 929
     - 198.8
     - 37.3
     - 131.5
     - 32.0
   * - ``ring_clk``
     - 1,069
     - 170.5
     - 52.2
     - 111.7
     - 33.8

Traffic
~~~~~~~

The testbench measured the first beat on the lanes at most 11.1 ns after
the first beat of a TLP reached the crossbar port (at most 9 ``core_clk``
plus 5 ``tx_clk`` cycles, 12.999 ns), the worst over every one-beat kind at
125 ``tx_clk`` phases, and a sustained rate of 100% of
``tx_clk`` cycles carrying a beat in the workload run, both in RTL
simulation at the nominal periods.

Power and IR drop
~~~~~~~~~~~~~~~~~

Power is 120.0 mW at TT in the workload run (internal 87.0, switching
16.5, leakage 1.5 mW; the ten register files 77.3 mW of it at 1.5 mW each
from the limits file, and the clock 12.5 mW). Activity comes from a run
without cell delays, so glitch power is left out. The static drop is
1.95% (13.6 mV) on the worst rail, with the bumps of the Supply section.
Both figures are estimates.

Scan chains
~~~~~~~~~~~

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, shifts on the rising
edge of ``scan_clk`` with ``scan_mode`` and ``scan_en`` at 1, and stays
inside one clock domain. Every flop passes its inverted output on, so a bit
leaves a chain of odd length inverted.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops each
     - scan_out against scan_in
   * - 0 to 6, 8
     - ``core_clk``
     - 1,531
     - inverted
   * - 9 to 14
     - ``core_clk``
     - 1,530
     - true
   * - 7
     - ``ring_clk``
     - 1,065
     - inverted
   * - 15
     - ``tx_clk``
     - 925
     - inverted

The order of each chain is in ``build/flow/6_final_chains.txt``, which the
flow writes beside the final database.

Reset sequence
~~~~~~~~~~~~~~

At power-up the three resets are asserted together with their clocks
running for at least 4 ``ring_clk`` cycles (``core_rst_n`` and
``ring_rst_n``) and 16 ``tx_clk`` cycles (``tx_rst_n``), and may be
released in any order. The sign-off bench runs these lengths from random
register and memory contents, with the resets together and each alone,
and the four-state simulation of the final netlist leaves no control
output unknown after them.

Not signed off
~~~~~~~~~~~~~~

Sign-off's pending list is empty and the closure run passed every check of
``signoff run`` and of the project. What the block's sign-off does not
cover, or covers only as an estimate:

* Every timing figure on a ``core_clk`` path through a register file, and
  power and IR drop, rest on the register file's typical-only Liberty view
  (derated by 10% at every corner) and are estimates.
* Power and IR drop take the bump pitch and pad of the Supply section and
  activity from a simulation without cell delays; the chip's bump map is
  not known here.
* LVS traces the GDS's metal and vias to the cell pins, since the kit has
  no device deck; the DRC deck ran on 77 of the die's 384 windows, and
  markers in the rules that stock blocks also break are not judged.
* The block was not timed inside a chip top; its views were read back only
  by the checks of ``make views``.
