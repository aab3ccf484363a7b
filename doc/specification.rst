Specification
=============

Dongting-egress is the egress port toward the host in the NVMe fanout switch.
It takes TLPs from four crossbar write channels, keeps their payload in SRAM
as linked 64-byte cells, and starts each one toward the host link controller
once host credits cover all of it and enough of it is buffered that the
transmit stream cannot run dry. A TLP that starts before its tail has arrived
is cut through, and every other TLP is stored and forwarded. The block is one
flat ASAP7 design of about 100,000 placed cells with ten ``fakeregfile_128x64``
two-port SRAMs, and its top module is ``dongting_egress``.

Everything that can be seen at the ports and in the registers is given in the
Interface page, and we do not repeat it here. This page says how the block is
built and derives its sizes and margins.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 48

   * - clock
     - frequency
     - source
     - logic
   * - ``core_clk``
     - 1.125 GHz
     - switch core PLL, north edge
     - ingress, buffer manager, tracker, scheduler, read engine, aligner,
       write side of the tx FIFO
   * - ``tx_clk``
     - 1.0 GHz
     - host link controller, east edge
     - read side of the tx FIFO, credit capture, lane launch
   * - ``fwd_clk[7:0]``
     - 1.0 GHz
     - gated from ``tx_clk``, one per lane
     - none (outputs)
   * - ``ring_clk``
     - 100 MHz
     - north edge
     - ring node registers
   * - ``scan_clk``
     - 100 MHz
     - north edge
     - every register, in shift mode only

The three functional clocks are asynchronous to one another.

Resets
~~~~~~

Each domain has its own active-low reset port. A reset reaches every domain
that uses it through a ``reset_sync`` in that domain. Two ``DFFASRHQNx1``
cells assert asynchronously and release on the clock, and two plain flops
follow them. Functional logic uses only the second flop's output (``rst``),
synchronously, so both assertion and release reach it on clock edges. No
other register has an asynchronous reset, because ASAP7 has no scan flop with
one, and the synchronizer cells stay off the scan chains. The first plain flop (``rst_early``) leads ``rst`` by one
cycle. It clears the ``xbar_tready`` and ``xbar_np_ready`` registers and the
ring's valid registers one edge early, so that those ports are idle in the
first cycle in which ``rst`` acts.

In the core domain the second flop of ``u_core_reset`` is repeated once for
each block that it resets: the four ingress channels, the buffer manager, the
tracker, the scheduler, the read engine, and the aligner with the core halves
of the tx FIFO and the credit word. Every copy loads ``rst_early`` as the
synchronizer's own flop does, so all blocks enter and leave reset in the same
cycle as ``core_rst``. The copies only share out the load, because one flop
driving every synchronous reset of the core took a long buffer chain.

.. list-table::
   :header-rows: 1

   * - reset port
     - synchronizer in core
     - in tx
     - in ring
   * - ``core_rst_n``
     - ``u_core_reset``
     - ``u_core_reset_in_tx``
     - ``u_core_reset_in_ring``
   * - ``tx_rst_n``
     - ``u_tx_reset_in_core``
     - ``u_tx_reset``
     -
   * - ``ring_rst_n``
     - ``u_ring_reset_in_core``
     -
     - ``u_ring_reset``

A crossing is held in reset while either of its sides is. The halves of the
tx FIFO, of the credit word and of the two ring handshakes therefore return
to their reset state together, and none of them can be left waiting for a
toggle that the other half has forgotten.

The minimum lengths in the Interface page, section Resets, come from the
slowest clock that each reset must reach. A ``reset_sync`` raises ``rst`` at
the second edge of its clock after the port falls, and a toggle that was in
flight is gone two receiving edges after its sender was cleared. For
``core_rst_n`` the slowest clock is ``ring_clk``. The ring side raises its
reset within two ring cycles (20 ns), while the core side leaves reset a few
core cycles after the port rises. The port must therefore stay low for about
two ring cycles, so that both halves of the configuration and counter
handshakes are in reset together and the ring side's cleared toggles have
passed the core's synchronizers. Four ring cycles (40 ns) give twice that.
``ring_rst_n`` reaches the same two clocks and has the same length.
``tx_rst_n`` reaches only ``tx_clk`` and ``core_clk``, where the FIFO pointers
and the credit word are cleared and drained within about four tx cycles, so
sixteen tx cycles leave a wide margin.

Modes
~~~~~

In functional mode ``scan_mode`` and ``scan_en`` are 0. In shift mode both are
1, the clock muxes at the roots of the core, tx and ring trees select
``scan_clk``, and the 16 chains shift. Capture is not a timed mode.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - unit
     - count
     - clock
     - function
   * - ``ingress_channel``
     - 4
     - core
     - port register, registered ``xbar_tready`` and ``xbar_np_ready``,
       header decode and checks, payload realignment, staging FIFO
   * - ``tlp_tracker``
     - 1
     - core
     - per-source arrival queues, allocation, ``TLP_SLOTS`` descriptors, age
       and ordering matrices, drop of failed TLPs
   * - ``buffer_manager``
     - 1
     - core
     - the ten macros, write arbitration, cell free lists, reservation and
       links, non-posted store, cell release
   * - ``start_scheduler``
     - 1
     - core
     - eligibility, oldest-eligible selection, consumed credit counts
   * - ``read_engine``
     - 1
     - core
     - next register, fragment reads along the cell chain, pacing, nullify,
       restart, give-back and release queue
   * - ``dword_aligner``
     - 1
     - core
     - packs fragments into 256-bit beats with the lane control bits and the
       credit totals
   * - ``tx_fifo``
     - 1
     - core to tx
     - 8 entries in flops, Gray pointers, start rule
   * - ``lane_launch``
     - 1
     - tx
     - hold capture, lane and launch registers, delivered counts, forwarded
       clock gates
   * - ``credit_sync``
     - 1
     - tx to core
     - capture of the six Gray limits and transfer of limits and delivered
       counts as a held word
   * - ``ring_node``
     - 1
     - ring
     - ring protocol, rate and margin registers, rate factors, counters and
       their snapshot

Ingress channel
~~~~~~~~~~~~~~~

The port register takes a beat at every edge where ``xbar_tvalid`` and
``xbar_tready`` are both high (E0). A first beat also pulses ``arrival_valid``
with its source toward the tracker at that edge. The header is decoded and
checked on the crossbar word itself, and the results (class, malformed, sizes
and end position) are registered beside the port register at E0. In the next
cycle the payload is shifted so that its first dword lands at offset 0 of a
cell row, and the result is written into the staging FIFO (E1). An empty FIFO
is bypassed, so the entry written at E1 is the head in the following cycle.
The head's fields other than its data are kept in a register of their own,
which is loaded at every edge with the entry that will be at the front, so
the allocation and the bank arbitration start from flops. Each TLP leaves a head entry, which carries its header
and waits for a descriptor, and then its rows, which wait for their bank. A
short tail of one to four dwords that follows a full row is flagged for the
header bank. A row with
no dword enabled carries only the last or error status. ``xbar_tready`` is
registered and drops early enough that staging never overflows, bearing in
mind that a last beat can push two rows.

``xbar_np_ready`` is registered and stays high while the channel has a free
non-posted entry after the current edge. The entries in use are the first
beats with class code 1 taken at the port, less the ``np_entry_freed``
pulses. A first beat is counted only if its header passes the checks, judged
by the same decode of the crossbar word that sets the malformed flag at that
edge, so a malformed TLP never holds an entry. The count without the new beat
is prepared from registers, and the decode only selects between the two
outcomes.

TLP tracker
~~~~~~~~~~~

Each channel holds at most one TLP that waits for its descriptor. The tracker
records, in a four by four waits-for matrix set when first beats are taken at
the ports, which of those TLPs arrived earlier (at the same edge the lower
channel counts as earlier). A head is allocated only when no earlier waiting
TLP of its source is left, so allocation follows arrival within each source,
and allocation order is the age order.

Allocation is decided combinationally in cycle 2, for one channel per cycle,
round-robin among the heads that may go. It needs the first configuration
copy since reset (``config_valid``), the queue front, a free slot of the right
kind and, for a posted TLP or a completion, enough unreserved cells. The free
shared slot is picked from registers a cycle ahead, and two allocations of
shared slots are at least two cycles apart, so the pick and the reservation
(applied one edge after the allocation) are always current. At E2 the
descriptor is written, the header write and the cell reservation are passed
to the buffer manager, and the threshold follows in the next two cycles,
before any row of the TLP can be written. A descriptor
holds the class, source, header size, payload length, data credits, first
cell, rows written, total rows, tail seen, error, threshold, started and
store-and-forward bits. The age matrix is updated at the same edge. The new
slot's row is set to the slots that are valid now, and its column is cleared,
so ``slot_older[s][j]`` is 1 when slot j was allocated before slot s. A second
matrix, ``slot_follows``, is written the same way, with the row limited to
the valid slots of the same source that are posted or of the new TLP's class.
It holds the pairs that the ordering rule compares, because source and class
never change while a slot is valid.

Rows written, tail seen, error and the first cell are updated at the edge
that loads the bank write registers, which for the first row of a TLP is E3
at the earliest. An unstarted TLP with a tail error is picked for dropping
from registers and dropped a cycle later. The tracker marks a slot started at the
scheduler's start, and handles the read engine's finish kinds as below.

.. list-table::
   :header-rows: 1

   * - finish
     - slot
     - cells
   * - ``SENT``
     - freed
     - released by the read engine
   * - ``RESTART``
     - started cleared, store and forward set
     - kept
   * - ``DROP``
     - freed
     - released by the read engine
   * - ``RETURN``
     - started cleared
     - kept

Buffer manager
~~~~~~~~~~~~~~

Each bank takes one write per cycle. The requests are the four channels' head
rows and, in the header bank, the allocation's header write, which waits two
cycles and then has priority. It still reaches the macro at E5, two cycles
before the first read of its slot. Channels are served round-robin, except that the channel whose row
belongs to the TLP being read wins its bank (R5). Non-posted rows go to the
non-posted store in flops and never conflict. The write data of a payload bank
is selected by four copies of its arbiter, one for each quarter of the row.
They see the same requests and keep their own order registers, so they always
grant the same channel.

Each payload bank has a free map of its 64 cells, two spare cells already
taken from the map, a link table and a count of unreserved free cells. An
allocation reserves all of its TLP's cells at once. Each row with an even
index then pops one cell from the spares, which the reservation guarantees,
and links it after the TLP's previous cell. The map refills the spares in the
background, and the next odd row uses the second
half of the same cell. Reads come straight from the read engine's address
registers, and both payload banks may see the same address, with only the
named bank enabled. The walk queue has two places. It takes one request per
cycle, the front of the read engine's release queue first and then the
tracker's drops, and frees one cell per cycle by following the links.

Start scheduler
~~~~~~~~~~~~~~~

Each cycle the scheduler registers, for every slot (E4 for a new one-beat TLP), whether it is valid, not
started, ready, covered by credits, free of ordering constraints and not held
back by a credit claim. A slot is
ready when its tail has been seen, or when its rows written reach its
threshold and it is not in store-and-forward mode. A non-posted TLP and a TLP
without payload are ready only at their tail. A slot whose error bit is set is
never ready, because the tracker's drop takes a cycle longer than a start and
would lose the slot to the scheduler. The ordering test looks for an
older, valid slot of the same source whose class is posted or equal to this
slot's class and that has not both started and had its last beat written,
which is the table in the Interface page, section Ordering and selection. The
pairs come from the tracker's ``slot_follows`` matrix, so the test is an AND
of that row with the slots that still block. The room of each class (limit
less consumed) is a register loaded from the same terms as the consumed count,
and the eligibility takes only the pending start off it.

In the next cycle the oldest eligible slot is selected, when the read engine's next
register is free and no start was made in the previous cycle. The start and
the credit consumption are registered at that edge (E5 for a new one-beat
TLP).

Credit claims keep a large TLP from waiting behind smaller ones of its class.
Take a 512-byte posted write that needs 32 data credits, with the host's limit
40 credits ahead and small writes behind it. Each credit that the host frees
would go to a small write at once, so the room would never reach 32. A slot
that is valid, not started, ready and free of ordering constraints, but not
covered by credits, therefore claims the credits of its class, and every later
slot of the same class that carries payload is held back while it claims, so
the freed credits collect for it. A slot without payload is not held, because
it takes no data credit. Once the claiming slot's data is covered, it meets
such slots only at the header room, where the older one is selected.

The claims come from two registers per slot, so the hold is formed beside the
credit compare and not behind it. ``ready_last`` holds whether the slot was
ready and free of ordering constraints in the previous cycle, and
``short_last`` whether it was not covered then or the counts were waiting for a
credit word. A slot claims when both are set. It also claims when
``ready_last`` is set and a start of its class (not its own) is being charged,
because only a charged start can take a covered slot below its cost, and
``short_last`` would show that a cycle late. So a slot that became ready in
cycle v can be passed by a later slot of its class with payload only if that
one was selected in cycle v or v+1, on eligibility registered before the claim
took effect. No selection follows a start directly, so that is at most one
slot. After that, only older slots of its class with payload start before it,
and it can be selected in the cycle after the room covers it. Non-posted TLPs
use only the first eight slots and the other classes the other 24, so the hold
is searched in an 8 by 8 and a 24 by 24 part, and the second compares one
class bit.

A claim points from an older slot to later ones of its class, and an ordering
wait from a later slot to an older one, so no cycle of waits can form, and the
oldest claiming slot of a class waits only for the host. A slot that underruns
is returned in store-and-forward mode and is ready, so it can claim, only once
its tail is written. A slot with an error bit never claims, and a slot that a
tx reset returns claims against the credits of the first word after the
reset. The hold relies on the host advertising enough credits for the largest
TLP of each class (Integration notes, Controller rules). A TLP that the limits
can never cover holds back the later TLPs of its class with payload for good.

Read engine
~~~~~~~~~~~

A start loads the next register. The current TLP is read in fragments, at
most one per cycle, with the addresses registered at the macro pins and the
fragment description passed to the aligner from the same registers. The
aligner registers the description, and the non-posted store data, one cycle
later, together with the macro read.

#. The first fragment holds header row 2s and payload row 0, or the
   non-posted store entry, in the same cycle. For a non-posted TLP and for a
   TLP of at most eight payload dwords it is also the last, so every TLP that
   fits in one beat is read in one fragment.
#. Middle fragments read payload rows 1 to R-1 along the cell chain, with a
   link lookup whenever the row index becomes even.
#. The tail row 2s+1 goes with the last payload row. When that row is payload
   row 0 (P of 9 to 12), the tail follows alone in the next fragment, because
   it shares its macros with the header row.

Before each later payload or tail read the engine checks the descriptor. An
error ends the TLP with nullify. The first fragment does not wait for the
error bit: a TLP that was started before its tail error showed still sends
its header and payload row 0, as not last, and the nullify dword follows.
A row that is not yet written, while the tail has
not been seen, is an underrun. Otherwise a cut-through TLP waits for pacing
tokens, and every TLP waits until the fragment fits in the aligner. The engine
counts the aligner's free places (``ALIGNER_DWORDS``, 32) and adds back
``aligner_drained`` every cycle. 32 places hold two fragments of at most 12
dwords between issue and the aligner, plus the dwords carried over from the
last beat.

After the last fragment the engine reports ``SENT``, releases the cells and
counts the TLP. It marks the last fragment as the end of the stream when no
other TLP waits in the next register, so the aligner can flush a partial
beat. ``reading_valid`` and ``reading_slot`` name the TLP being read for the
write priority.

Releases wait in a queue of four places until the buffer manager takes them.
A TLP with payload rows claims its place before it opens. Its first fragment
issues only while a place is free, counting a release that entered in the
previous cycle, and nothing else can fill the queue until the TLP ends. Its
release at ``SENT`` or ``DROP`` therefore always finds room, and neither the
last fragment nor the nullify dword ever waits for the buffer manager. This
matters because the tx FIFO sends a beat that continues a TLP at once, so a
TLP that opens in the last beat of the one before has only the cushion of the
stream ahead of it, and a wait of a few cycles inside it leaves empty beats on
the lanes. A wait before the first fragment costs nothing of the kind,
because the aligner then closes the previous TLP with a partial beat, and the
new TLP opens at a FIFO head under the start rule.

Once the first fragment has issued, only two checks can hold a TLP back, and
neither leaves a gap.

* The pacing tokens of a cut-through TLP come at no less than the lane rate
  (see Threshold and pacing). The bucket hands out a row every 1.12 core
  cycles (0.998 ns) or faster, so a row is never more than one core cycle
  behind the lanes' pace of one beat per ns. That is less than the tx cycle
  by which the start rule keeps the FIFO ahead of the lanes.
* The aligner count refuses a fragment only when more than 28 of its 32
  places are taken, and at least 17 of those dwords are then in the aligner
  itself. It writes a full beat in that cycle, unless the tx FIFO is full,
  and in every cycle until the fragment fits.

Link lookups come from the link table in the same cycle, and no other unit
reads the macros, so neither can make the engine wait.

Four places cover sent TLPs without any wait. A TLP of k cells takes at least
2k-1 core cycles to read (two for a single cell) and the walk frees one cell
a cycle, so the cells of sent TLPs that wait for the walk never exceed eight.
At most three releases then wait in the read engine's queue and two in the
walk's, and the fourth place is the one that the TLP being read has claimed.
A run of late errors can fill the queue, because a TLP dropped after its
first fragment gives up to eight cells two cycles after it became current,
and the tracker's drops share the walk. The next TLP then waits before its
first fragment.

Dword aligner
~~~~~~~~~~~~~

In each cycle with a fragment, the aligner lines up its header dwords, its
payload dwords from the posted bank, the completion bank or the non-posted
store, its tail dwords, or its single nullify dword, each with its valid,
first, last and nullify flags. It appends them to its buffer and writes a full
beat into the FIFO at E7 whenever it holds eight dwords and the FIFO has room.
A partial beat is written only at the end of the stream, with the valid dwords
in lanes 0 upward, so a TLP never has a gap inside it.

Each FIFO entry also carries the credit totals, by class, of every TLP whose
last dword is in that beat without nullify. The aligner keeps a queue of end
records (class, data credits, nullified) in TLP order and pops one per last
dword. Up to three TLPs can end in one beat, because the tail of one TLP and
two three-dword TLPs fill seven lanes, and three whole TLPs need nine (S6).

tx FIFO
~~~~~~~

The FIFO holds eight entries of 256 data bits, 32 control bits and the credit
totals in flops, with one clock gate per entry. It is written on
``core_clk`` and read on ``tx_clk``. Both pointers are 4-bit Gray codes with
two-stage synchronizers, and an entry is read only after the synchronized
write pointer covers it. The write side reads as full while either reset is
seen in the core.

A head entry that holds a TLP's first dword, but not its last, is read only
when three entries are readable or a later readable entry holds the TLP's last
dword. A cut-through TLP drains from the FIFO at the lane rate between
``crd_hold`` pauses while it is filled at the paced rate, and the three
entries keep it from running dry (A1). Every other head entry is read as soon
as it is readable.

Eight entries are enough for full rate. A read reaches the writer through the
pointer synchronizer within about three ``core_clk`` cycles (2.7 ns), in which
the lanes take at most three beats, and the start rule needs three more.

Lane launch
~~~~~~~~~~~

``crd_hold`` is registered at every tx edge. The FIFO is read into the lane
registers (T2) when its head may start, the registered hold is low and no
nullify beat is pending. The launch registers at the pins (T3) take the lane
registers at the next edge, and ``tx_data`` and ``tx_ctl`` come straight from
them. A beat that leaves at edge u therefore needed ``crd_hold`` low at edge
u-2. When a beat leaves, its credit totals are added to the six delivered
counts.

The forwarded clocks leave through ``lane_clock[lane].forward_gate``. Its
enable is a register that is 0 while the tx reset is asserted, so
``fwd_clk`` is held low in reset.

Credit sync
~~~~~~~~~~~

The tx half registers the six ``crd_*`` counts, converts them from Gray to
binary and registers the limits. On each request toggle from the core it
loads a held word of the limits and the delivered counts and toggles its
acknowledge. On each acknowledge the core half loads the word, pulses
``credit_word_valid`` and toggles the request again at once. One round trip
is about two tx cycles and two core cycles of synchronizer plus a phase on
each side, about 6 ns, and the word is renewed at that rate.

Ring node
~~~~~~~~~

Every ring word leaves two ``ring_clk`` cycles after it arrives. Requests for
node 6'h11 are answered in place. ``SRC_RATE``, ``MARGIN`` and ``HOST_RATE``
live in the ring domain and are reset only by ``ring_rst_n``. After any rate
write the ring side recomputes the eight rate factors against the drain rate
(``HOST_RATE``, but never less than 128) with a small sequential divider, and
sends the whole copy (rate factors, margins and ``host_pace``) to the core as
a held word with a toggle handshake. The copy must arrive within 100 ring
cycles of the write. The core side counts events per source and sends a
snapshot of all counters to the ring side at least every 40 ring cycles, and
ring reads return the snapshot.

Special cases
~~~~~~~~~~~~~

Malformed TLP
   The first beat fails the type, class or length check. The TLP is taken and
   discarded. Its head still passes through its source's arrival queue, is
   taken without a slot, and is counted.

Tail error before the start
   The last beat carries ``xbar_terr``, the wrong dword count or broken
   enables. The slot is dropped as soon as it is unstarted, has seen its tail
   with an error and is not being started in that cycle. Its cells are freed
   and a non-posted entry is returned to its channel. The error bit keeps the
   slot out of the eligibility register, so only a cut-through start selected
   from an eligibility registered before the error can still win, and that
   TLP is then nullified.

Tail error after the start
   The read engine finds the error before its next payload or tail read. It
   sends one zero dword with last and nullify, gives the credits back,
   releases every cell that the TLP reserved and reports ``DROP``. The error
   reaches the descriptor only with the TLP's last row, after any pad rows,
   so all of those cells are linked by then (see Short TLP cut through).

Underrun
   A cut-through TLP reaches a row that is not written. The engine ends it
   with nullify, gives back its credits and reports ``RESTART``, which keeps
   its cells and marks it store and forward. The TLP in the next register is
   returned with its give-back too, because it could belong to the same
   source and would otherwise pass the restarted TLP (A2). The restarted TLP
   keeps its age and starts again once its tail has arrived. If the tail
   carries an error, the slot is dropped as above and never starts again.

Short TLP cut through
   A TLP whose last beat comes short of its declared length still pops every
   cell that it reserved, because its channel pushes the missing rows as pad
   rows after the last beat, at most one a cycle, and the last pad row carries the
   last and error status. A cut-through read can follow the pad rows and run
   dry in them before the error shows. Its TLP then counts as an underrun and
   as an error, and it is dropped at its tail like any other restarted TLP
   with an error.

Non-posted TLP against the rule
   When both entries of a channel are taken, a further non-posted head waits
   in staging until one is freed. This only happens when the crossbar breaks
   the ``xbar_np_ready`` rule.

Lone core reset
   Every TLP in the core is lost, and the tx FIFO is emptied from both sides.
   If a TLP is open on the lanes, ``lane_launch`` closes it with one beat whose
   lane 0 carries a zero dword with valid, last and nullify. The delivered
   counts and the ring registers are kept. After the reset each channel
   discards beats until one carries ``xbar_tfirst`` (S3), nothing is
   allocated before a fresh configuration copy, and nothing starts before a
   fresh credit word.

Lone tx reset
   The lanes, limits and delivered counts go to 0. The read engine aborts its
   read, drops the fragments in flight and returns the TLP being read and the
   one in the next register, without give-back, because the counts are
   reloaded anyway (S4). The aligner and the FIFO are cleared. The scheduler
   holds its consumed counts at 0 until a credit word arrives that was taken
   after the reset.

Lone ring reset
   The ring registers return to their reset values. The core keeps its old
   copy and ``config_valid`` stays 1, so traffic goes on, and a fresh copy
   follows the reset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - bank
     - instances
     - rows
     - content
   * - posted
     - ``posted_bank[0..3].ram``
     - 128 x 256 bits
     - posted payload, 64 cells
   * - completion
     - ``completion_bank[0..3].ram``
     - 128 x 256 bits
     - completion payload, 64 cells
   * - header
     - ``header_bank[0..1].ram``
     - 128 x 128 bits
     - headers of every class and short payload tails
   * - non-posted store
     - flops
     - 8 x 256 bits
     - non-posted payload, one entry per non-posted slot

The macro is ``fakeregfile_128x64``, 8.36 um by 33.6 um, with all 210 pins on
one M4 edge (the west edge in R0) and both ports on ``core_clk``. Its write
mask is per bit and is built from the dword enables. It reads 218 ps after
the clock edge in its typical-only model, so that figure and all that rest on
it are estimates.

Macro m of a payload bank holds dwords 2m and 2m+1 of a 256-bit row, and
macro m of the header bank holds dwords 2m and 2m+1 of a 128-bit row. A cell is
two rows (64 bytes), so each payload bank holds 64 cells (4 KB), and the row
address is the 6-bit cell number followed by the half.

A TLP of P payload dwords uses R payload rows and a tail of t dwords:

.. code-block:: text

   R     = floor(P/8) + (1 if P mod 8 > 4, or if P is 1 to 4)
   t     = P mod 8       if P mod 8 is 1 to 4 and P > 8, else 0
   cells = ceil(R/2)

The tail goes to dwords 0 to t-1 of header row 2s+1, where s is the TLP's
slot, and the header to dwords 0 to H-1 of row 2s. A last row of one to four
dwords would cost a whole payload read for a few dwords, and that read is what
made 68-byte completions miss full rate (R2).

A payload of one to four dwords has no full row before it and is stored as
payload row 0, like one of five to eight dwords. As a tail it would share the
header's macros and need a fragment of its own a cycle after the header,
which is one core stage more than the pipeline table allows for a one-beat
TLP. Such a TLP takes a whole cell (64 bytes) for at most 16 bytes of payload.
Each shared slot holds one TLP, so these cells never exceed ``TLP_SLOTS`` - 8
in a bank (24 at 32 slots). The TLP is read in one fragment and ends a cycle
later, so back-to-back TLPs of this size are read at one every two core cycles
(0.5625 per ns).

.. list-table::
   :header-rows: 1

   * - P (dwords)
     - R
     - tail
     - cells
   * - 0
     - 0
     - 0
     - 0
   * - 4
     - 1
     - 0
     - 1
   * - 5
     - 1
     - 0
     - 1
   * - 12
     - 1
     - 4
     - 1
   * - 16
     - 2
     - 0
     - 1
   * - 17
     - 2
     - 1
     - 1
   * - 21
     - 3
     - 0
     - 2
   * - 128
     - 16
     - 0
     - 8

``TLP_SLOTS`` is 32 by default and may be set from 24 to 48 after trial
synthesis. Slots 0 to 7 are non-posted, channel c owning slots 2c and 2c+1,
and their payload (at most 8 dwords) stays in the non-posted store. Slots 8
and up serve posted TLPs and completions. A bank of 64 cells holds eight
512-byte TLPs. Because every TLP reserves all its cells at allocation, a bank
can never fill with TLPs that are waiting for their own rows (R3).

Pipeline and latency
--------------------

E0 is the ``core_clk`` edge that takes a beat at the port, and Ek is the k-th
core edge after it. T0 is the first ``tx_clk`` edge that samples the new
write pointer. No stage may be added to this table.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - work
   * - E0
     - port register takes the beat, with the header decode and checks
   * - E1
     - payload realignment, staging entry (bypass when empty), head register
   * - E2
     - allocation (decided in cycle 2), descriptor written
   * - E3
     - first row in the bank write registers, rows written and tail seen
   * - E4
     - SRAM write edge, eligibility registered
   * - E5
     - selection and credit consumption registered, started set, next
       register loaded
   * - E6
     - read address registers at the macro pins
   * - E7
     - macros read (218 ps, estimate), aligner's fragment and non-posted data
       registers
   * - E8
     - aligner compaction, rotation and merge, FIFO entry and Gray write
       pointer
   * - T0, T1
     - write pointer synchronizer
   * - T2
     - FIFO read into the lane registers
   * - T3
     - launch registers at the pins

The bound is 9 ``core_clk`` plus 5 ``tx_clk`` cycles, 12.999 ns, for a TLP
whose start condition holds on arrival. Only a TLP that fits in one beat can
meet that condition, because the first beat holds at most five payload dwords
and every threshold is at least one full row.

.. list-table::
   :header-rows: 1

   * - segment
     - cycles
     - time (ns)
   * - E0 to E8
     - 8 core
     - 7.111
   * - E8 to T0, the asynchronous phase
     - up to 1 tx, and 1 more when the first synchronizer flop resolves late
     - up to 2.000
   * - T0 to T3
     - 3 tx
     - 3.000
   * - arrival to launch edge
     - 8 core + 5 tx
     - up to 12.111
   * - bound
     - 9 core + 5 tx
     - 12.999

The plan's table had the first row written at E2 and the FIFO at E7. The
first row moved to E3 when the allocation, the bank arbitration and the
descriptor update were split for timing, so E8, the plan's spare, now holds
the FIFO write, and no core stage is left spare. What remains of the bound,
0.89 ns, covers the ``tx_clk`` insertion (at most 350 ps) and the launch
flops' clock-to-output.

Every one-beat TLP writes its FIFO entry at E8. The latency run of the
testbench sends each one-beat kind alone (posted, completion and
non-posted, with 0 to 5 payload dwords and a 3-dword header, or 0 to 4 and a
4-dword header, where the type allows) at 125 phases of ``tx_clk`` against
E0, and fails a TLP whose launch edge comes later than the table allows. It
prints the worst launch edge over all of them as ``first_beat_latency_ns``,
11.1 ns in sign-off's bench check. The worst case is a ``tx_clk`` edge just
before E8, so that T0 is the next one, which gives 7.110 + 1 + 3 =
11.110 ns. No synchronizer resolves late in simulation, and
the late step in the table above adds at most 1 ns to that.

At E7 the macros take 218 ps (estimate) of the 888.8 ps cycle. With the 10%
derate on their typical view and 27 ps of setup uncertainty, about 620 ps
remain for the aligner's compaction, rotation and merge, less the setup time
of the FIFO entry flops (estimate).

Throughput
----------

Back-to-back TLPs of 16 payload dwords and up, with either header size, must
fill every lane of every beat. A TLP of P payload dwords and an H-dword header
takes (H + P)/8 beats of 1 ns on the lanes, since TLPs are packed at dword
granularity. The read engine needs R core cycles of 0.889 ns, one per payload
row, with the header and the tail riding along. The tail row rule gives
8R <= P + 3 for every P of five dwords and more, because a last row of five to
seven dwords is rounded up by at most three dwords and a shorter one goes into
the tail row. With H >= 3 the reads never outnumber the beats, and each read
is 12.5% shorter than a beat. The aligner writes at most one beat per core cycle, which has the
same 12.5% in hand over the lanes.

The selection loop allows one start every other core cycle, because the
eligibility register does not yet show the previous start. Two core cycles
(1.778 ns) are less than the 2.375 ns of the shortest TLP in scope (P = 16,
3-dword header), so a start is always ready in time.

.. list-table::
   :header-rows: 1

   * - P (dwords)
     - R
     - core cycles
     - core time (ns)
     - lane time, 3DW (ns)
     - lane time, 4DW (ns)
   * - 16
     - 2
     - 2
     - 1.778
     - 2.375
     - 2.500
   * - 17
     - 2
     - 2
     - 1.778
     - 2.500
     - 2.625
   * - 20
     - 2
     - 2
     - 1.778
     - 2.875
     - 3.000
   * - 21
     - 3
     - 3
     - 2.667
     - 3.000
     - 3.125
   * - 24
     - 3
     - 3
     - 2.667
     - 3.375
     - 3.500
   * - 29
     - 4
     - 4
     - 3.556
     - 4.000
     - 4.125
   * - 128
     - 16
     - 16
     - 14.222
     - 16.375
     - 16.500

The tightest case is P = 8k+5 with a 3-dword header (P = 21 above), where
reads and beats are equal in number and the core side has exactly the 12.5%
of the clock ratio to spare. Without the tail row, P = 17 would need three
reads (2.667 ns) for 2.5 beats.

Credit accounting
-----------------

The block keeps three counts for each of the six host limits (header and data,
for posted, non-posted and completion).

.. list-table::
   :header-rows: 1

   * - count
     - kept in
     - changes
   * - limit
     - ``credit_sync``, copied to the core
     - with every credit word, from the host's Gray count
   * - consumed
     - ``start_scheduler``
     - plus the cost at each start (E4), minus the cost of each give-back one
       cycle after it
   * - delivered
     - ``lane_launch``
     - plus the cost of each TLP whose last dword leaves without nullify (T3)

A TLP costs one header credit and ceil(P/4) data credits, at most 32. The
counts wrap at the field size (256 for headers, 4096 for data), and a TLP of
class c may start when (limit - consumed) mod the field size covers its cost
in both counts of c. Credits are given back when a started TLP is nullified
(late error or underrun) and when the next-register TLP is returned after an
underrun. At any time consumed minus delivered is the cost of the TLPs that
have started and have been neither given back nor delivered.

After a reset the scheduler starts nothing and holds its consumed counts at 0
until the first credit word that arrives with both the core reset and the tx
reset released. That word sets consumed to the delivered counts, and every
word updates the limits. Give-backs while waiting are ignored. For example,
after a lone core reset in mid-stream, the TLPs that fully left are in the
delivered counts, an open TLP was closed with nullify and is not, and nothing
else is in flight, so the reload is exact. After a tx reset both delivered
and the limits are 0, and the returned TLPs start again from their headers
with new credits.

Threshold and pacing
--------------------

A cut-through TLP is read at the drain rate h while its source writes at rate
r. If it starts with B bytes buffered, the reader reaches byte x at time x/h
and the writer at (x - B)/r, so it never overtakes when B >= x(1 - r/h) for
every x up to the payload length L. The worst case is x = L, which gives
B = L(h - r)/h, or L(h - r)/(32h) rows of 32 bytes.

The drain rate is the larger of ``HOST_RATE`` and 128, the rate of the eight
lanes (32 GB/s). The lanes take a beat in every ``tx_clk`` cycle in which
``crd_hold`` was low two edges before, whatever the host drains on average,
and a TLP that has opened must keep up with them, because a beat without data
inside it is a gap. Read at a lower ``HOST_RATE``, it would run dry on the
lanes whenever ``crd_hold`` stays low for longer than the tx FIFO can cover.
Where the host does drain less, it holds ``crd_hold``, and the tx FIFO and the
aligner fill and slow the read, which never lets the reader overtake the
writer. A ``HOST_RATE`` below 128 therefore acts as 128. One above 128 paces
the reads faster than the lanes can take them and raises the thresholds above
what the lanes need, which is safe but gains nothing.

The ring side turns the rates into an 8-bit fraction per source, and the
tracker computes the threshold in rows at allocation:

.. code-block:: text

   h   = max(HOST_RATE, 128)
   f   = 0                                  if r >= h
       = min(255, floor(256 (h - r) / h))   otherwise
   thr = ((4P * f + 8191) >> 13) + 1 + MARGIN[src]

With L = 4P, the first term is ceil(L f / 8192), which is L(h - r)/h in rows,
rounded down through f and then up to whole rows.

For example, a drive at ``SRC_RATE`` 64 (16 GB/s) feeding the default
``HOST_RATE`` of 128 (32 GB/s) has f = 128. A 512-byte write needs 8 + 1 + 1 =
10 rows, so it starts when 320 of its 512 bytes are in. It needs the same at
``HOST_RATE`` 64, because the lanes still take the TLP at 32 GB/s. A drive at
the drain rate or faster has f = 0 and needs 1 + ``MARGIN`` rows. The largest
threshold is 32 rows (f = 255, P = 128, ``MARGIN`` 15), more than the 16 rows
that TLP has, and such a TLP simply waits for its tail. The stored threshold
therefore needs six bits.

Cut-through reads are paced by a token bucket in units of 1/256 byte. One
``HOST_RATE`` unit is 0.25 GB/s, or 0.25/1.125 = 0.2222 bytes per core cycle,
which is 56.89 tokens. We use ``host_pace = h * 57``, 0.2% faster than h,
because a reader slower than the lanes would let a cut-through TLP run dry on
them. The bucket gains ``host_pace`` every cycle and is capped at
``ROW_TOKENS`` (8192, one row). A payload row read of a cut-through TLP takes
8192 tokens, while header reads and reads of store-and-forward TLPs are free.
At h = 128 the bucket gains 7296 tokens a cycle, which gives a row every 1.12
core cycles, or 32.06 GB/s. Since h is never below 128, a configuration copy
that arrives during a read never slows it below the lanes.

The extra row covers the bucket, which can be full when the TLP starts and
lets the reader run one row ahead of the paced line. The fast pace and the
rounding of f each cost less than 2 bytes on a 512-byte payload, which the
same row absorbs. ``MARGIN`` (1 after reset) covers the way the source
delivers. Beats arrive whole and a row counts only when its last dword is in,
and since the header shifts the payload by three or four dwords a row
straddles two beats. A row can also wait a few cycles for its bank behind
other channels until its TLP is being read. A source that delivers less
evenly needs a larger ``MARGIN``.

The write pipeline itself needs no margin. The read engine compares each row
with the rows written, counted at the edge that loads a row's write
registers, one edge before the macro writes it, and its own read comes later. If a source falls behind anyway, the TLP is nullified and
resent as store and forward, which costs bandwidth but never data.

Clock-domain crossings
----------------------

Every crossing bit passes through a ``sync_bit`` (two plain flops).

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - crossing
     - direction
     - scheme
   * - tx FIFO write pointer
     - core to tx
     - 4-bit Gray code, two-stage synchronizer
   * - tx FIFO read pointer
     - tx to core
     - 4-bit Gray code, two-stage synchronizer
   * - tx FIFO entries
     - core to tx
     - held in flops, read only once the synchronized write pointer covers
       them
   * - limits and delivered counts
     - tx to core
     - held word, request toggle from core, acknowledge toggle from tx,
       renewed about every 6 ns
   * - ring configuration copy
     - ring to core
     - held word with toggle request and acknowledge, sent after each change
       and after reset
   * - counter snapshot
     - core to ring
     - held word with toggle request and acknowledge, at least every 40 ring
       cycles
   * - resets
     - each port into each domain that uses it
     - asynchronous assertion, release on the clock, two plain flops

A held word or FIFO entry is stable for at least two receiving cycles before
it is used. The constraints therefore bound each crossing path to one
``core_clk`` period, as a limit on skew between its bits, and check no hold.

Size
----

At ``TLP_SLOTS`` 32 the block synthesizes to 97,975 standard cells and the ten
macros, with 23,530 flops and the 14 ``DFFASRHQNx1`` cells of the reset
synchronizers, in 17,133 um2 of cells and macros, of which flops take 40%.
The flow's flat synthesis of this RTL gives 98,022 cells; its layout placed
108,024 cells before the clock tree and ended with 128,251 after the tree,
repair and routing (runs/full_242f0c3.rst). Release 1.0's RTL,
with 96,627 cells, placed 106,337 and ended with 125,839
(runs/full_4d6cc70.rst). The planned size is therefore about 100,000 placed
cells before the clock tree at 32 slots. The design is neither padded
nor cut to meet another figure.

The first estimate of about 50,000 placed cells cannot hold these flops. Every
flop is a cell, and the scan swap to ``SDFHx*`` keeps the scan mux inside that
cell, so scan costs 0.073 um2 a flop (1,718 um2) but no cells. Every flop also
needs logic to load and read it. The tx FIFO has the least of any unit, 0.68
logic cells a flop for its eight clock-gated entries, their read mux and the
pointers. At that ratio the flops and their own logic already make about
39,500 cells, and placement added 10% to the cell count, so about 43,500
placed cells are taken before any decode, realignment, arbitration, selection
or alignment, while the dword aligner alone has 16,745 cells in the table
below. The tracker, scheduler and read engine, which hold the per-slot state,
come to 28,498 cells there, so the other units, which hardly change with
``TLP_SLOTS``, need about 74,100 by themselves. With 24 slots an earlier RTL
still synthesized to 99,138 cells (runs/place_76d8c1a.rst).

Cells by unit
~~~~~~~~~~~~~

The flow's synthesis flattens the design, so ``scripts/size_by_unit.py``
(``make -f flow/flow.mk size``) runs ``flow/synth.tcl`` again with the
hierarchy kept through mapping and takes each unit's own cells, flops and area
from the Yosys statistics of that run. Every clock gate and synchronizer
counts in the unit that instantiates it. The table is that run on the RTL and
scripts of release 1.1 (``TLP_SLOTS`` 32, SS libraries). Nothing is optimized
across the unit boundaries here, so the units add up to 4,570 cells (4.7%), 33
flops and 388 um2 more than the flat netlist.
The last column counts the flops of the flat netlist by their register names.
It agrees in every unit but the buffer manager, the read engine, the dword
aligner and the reset logic, which have 45 fewer named flops in the flat
netlist. The flat netlist also has 12 flops without a register name, which no
rule by name can place, so in all it has 33 flops fewer.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
     - flops, flat netlist
   * - ingress channel 0
     - 6,554
     - 1,732
     - 980.7
     - 1,732
   * - ingress channel 1
     - 6,550
     - 1,732
     - 980.6
     - 1,732
   * - ingress channel 2
     - 6,561
     - 1,732
     - 980.3
     - 1,732
   * - ingress channel 3
     - 6,552
     - 1,732
     - 980.9
     - 1,732
   * - buffer manager
     - 14,658
     - 4,131
     - 2,254.2
     - 4,125
   * - TLP tracker
     - 19,366
     - 3,715
     - 2,499.4
     - 3,715
   * - start scheduler
     - 6,319
     - 345
     - 784.0
     - 345
   * - read engine
     - 2,813
     - 274
     - 349.7
     - 268
   * - dword aligner
     - 16,745
     - 2,061
     - 2,223.9
     - 2,029
   * - tx FIFO
     - 4,253
     - 2,526
     - 964.5
     - 2,526
   * - lane launch
     - 1,867
     - 663
     - 288.1
     - 663
   * - credit sync
     - 744
     - 368
     - 131.0
     - 368
   * - ring node
     - 9,480
     - 2,529
     - 1,337.6
     - 2,529
   * - register-file macros
     - 10
     - 0
     - 2,751.9
     - 0
   * - clocks and resets
     - 83
     - 37
     - 14.5
     - 36
   * - no register name
     -
     -
     -
     - 12
   * - total, hierarchical run
     - 102,555
     - 23,577
     - 17,521.1
     -
   * - total, flat netlist
     - 97,985
     - 23,544
     - 17,132.8
     - 23,544

Cells include the macros and flops include the reset synchronizers' cells. The
flow's own summary leaves both out (97,975 cells and 23,530 flops). The clocks
and resets row holds the three clock muxes, the seven reset
synchronizers, the nine reset copies and 12 other cells at the top level (nine
inverters, two gates and a tie cell).

Flops by kind
~~~~~~~~~~~~~

The script also lists the flat netlist's registers by unit with their bit
counts (``size_registers.rpt``), and we sort them into four kinds by name.
Storage holds FIFO and store entries, the link table and free maps, the
tracker's descriptors and its age and ordering matrices, the scheduler's
per-slot bits, the read engine's release places and the ring node's rate and
margin tables. Pipeline holds the
port, write, launch and residue registers and the held words of the crossings.
Counters are the credit counts and limits, the delivered counts, the pacing
tokens and the event counters. Control is the rest (pointers, arbiters,
selects and state).

.. list-table::
   :header-rows: 1

   * - unit
     - storage
     - pipeline
     - counters
     - control
   * - ingress channel (each)
     - 1,148
     - 422
     - 0
     - 162
   * - buffer manager
     - 2,944
     - 896
     - 0
     - 285
   * - TLP tracker
     - 3,576
     - 0
     - 0
     - 139
   * - start scheduler
     - 128
     - 0
     - 207
     - 10
   * - read engine
     - 48
     - 0
     - 14
     - 206
   * - dword aligner
     - 1,272
     - 666
     - 0
     - 91
   * - tx FIFO
     - 2,496
     - 0
     - 0
     - 30
   * - lane launch
     - 0
     - 576
     - 60
     - 27
   * - credit sync
     - 0
     - 360
     - 0
     - 8
   * - ring node
     - 395
     - 128
     - 1,920
     - 86
   * - clocks and resets
     - 0
     - 0
     - 0
     - 36
   * - total
     - 15,451
     - 4,314
     - 2,201
     - 1,566

Two thirds of the flops are storage. The largest arrays are the four staging
FIFOs (4 x 4 entries of 287 bits), the tx FIFO (8 entries of 312 bits), the
non-posted store (8 entries of 256 bits), the tracker's age and ordering
matrices (2 x 32 x 32) beside 1,528 bits of per-slot descriptors and selects,
the aligner's four waiting beats (280 bits each) and the link table (128 cells
of 6 bits). Each ingress channel's pipeline is its 256-bit port register and
its 160-bit carry, and the lane launch has two 288-bit stages. The ring node
keeps its 640 bits of event counters three times (the counters on
``core_clk``, their snapshot on ``core_clk`` and the ring side's copy), which
makes 1,920. The 12 flops without a register name are left out of this table.

Floorplan
---------

The outline is a rectangle 1.5 times as tall as it is wide. Its area is set
for 53% utilization, counting cells, tap cells and macros against the core.
The floorplan script computes it from the first synthesis. The cell area is
raised by 0.073 um2 for each flop, the cost of the swap to a scan flop, and
the ten macros add 10 x 8.36 x 33.6 = 2,809 um2. The core area is the sum
divided by 0.53. The width is the square root of two thirds of the core
area and the height is 1.5 times the width, both snapped to the placement
grid. The
run record of the first placement gives the resulting figures.

Data flows from west to east. The four ingress channels stand along the west
edge in channel order, channel 0 in the north, next to their pins. The posted
bank is a row of four macros in the north half and the completion bank a row
of four in the south half. Every macro is placed R0 or MY and never turned,
because all its pins are on one M4 edge, and every pin edge faces an open
channel with halos and soft blockages at its mouth. The header pair, the
tracker and the scheduler sit between the two rows. The read engine and
aligner sit at the centroid of the ten pin edges, since the 256-bit read path
after each 218 ps read is the known timing risk. The tx FIFO and credit logic
are east of them, the eight lanes' launch registers and forwarded clock gates
stand along the east edge beside their pins (lane 0 in the north), and the
ring node sits at the north edge. The first placement's congestion map and the
read path's wire lengths decide whether the macro rows stay as rows or become
facing pairs.

Clock trees
-----------

``core_clk`` enters at the north centre. Its root mux sits at the pin, and the
tree is a trunk on M5 and M6 with leaf clusters, with the SRAM clock pins on
the register tree. Insertion must stay within 350 ps and skew within 80 ps at
SS. The farthest sink is a gated register in the south-west corner, half a
width and a full height from the pin (about 245 um at the first area
estimate), where RVT clock cells would take about 385 ps (R10). The tree, the
root mux and the clock gates therefore use LVT cells, to this budget at SS:

.. list-table::
   :header-rows: 1

   * - stage
     - delay at SS (ps)
   * - root mux
     - 40
   * - trunk
     - 190
   * - clock gate
     - 45
   * - leaf buffer
     - 60
   * - total
     - 335

The tree as built (be235a5, runs/tree_be235a5.rst) takes this further: the
trunk driver, tree buffers and clock gate clones are SLVT, each
register-driving gate is cloned once for every 16 of its registers, clustered
by recursive bisection so that no cluster is spread, registers that the
builder hangs on a branch buffer get a leaf buffer of their own, and a gate
whose registers come more than 30 ps after the free-running median is fed one
level higher. On the placement of cdab1bf this gave 256 to 326 ps of
insertion and 70 ps of skew at SS with placement estimates, against 275 to
405 ps and 129 ps with the LVT tree.

``tx_clk`` enters at the east centre with its root mux at the pin. Its branch
to the lane launch registers must stay within 350 ps, because the
controller's round-trip FIFO is sized for that, and its skew within 80 ps.

Each forwarded clock leaves through its lane's clock gate and a matched output
stage, next to its lane's launch registers. The lane's data and clock leave on
the same ``tx_clk`` edge, so the skew at the pins is the difference of two
short paths. We balance each lane by hand and measure it one corner at a time,
to keep every bit within 40 ps of its forwarded clock at SS and FF and the
eight forwarded clocks within 120 ps of one another.

The lane stage of the flow (``flow/lanes.tcl``) does this after the tree.
Each lane gets one clock leaf (a BUFx12f) that drives exactly its 36 launch
flops and its clock gate, so data and clock share their whole clock path.
Every bit leaves through its flop, one inverter and one BUFx6f, in a column
of rows next to its pin, and anything else the flop drove (the next scan
flop's SI) moves behind a small tap buffer. The clock leaves through the gate,
three BUFx2 and the same BUFx6f. The three BUFx2 make up the difference
between the flop's clock-to-output plus its inverter and the gate's delay,
which left the clock about 50 ps early at SS and 27 ps at FF without them.
Every cell and net of these stages is held against later repair, except the
flops, whose inputs hold repair may still buffer.

``ring_clk`` enters at the north edge and feeds only the ring node and the
ring halves of its handshakes. In shift mode ``scan_clk`` reaches every tree
through the root muxes. The ring and tx trees are shorter than the core tree,
so the shift hold stage puts BUFx2 SLVT buffers between the ``scan_clk`` net
and the scan input of the ring and tx muxes until each tree's mean register
arrival at SS is within 8 ps of the core tree's (on the fourth run's tree: 8
buffers on the ring mux, 1 on the tx mux). Only the shift clock passes them.

Power grid
----------

The cells sit on M1 and M2 rails, with straps on M5 and M6 (5.4 um pitch)
and the macros on an M4 to M5 grid. M7 straps every 10.8 um join M6 to M8,
which run the same way. The block's supply pins are straps on M8 and M9,
1.8 um wide at a 5.6 um pitch for each net, since nothing else uses those
layers. Signals route on M1 to M7 only. Static IR drop must stay within 2.5% per rail, taking
1.5 mW for each SRAM (15 mW for the ten), and the cells' share comes from the
activity of the workload run. The drop is judged from bumps at a 50 um pitch,
power and ground alternating, each a 16 um pad joined to the M9 straps of its
net under it. The IR run records the drop.

Scan
----

Scan uses 16 chains, each inside one clock domain. After synthesis an OpenDB
script swaps every functional flop to ``SDFHx*``, and the chains are stitched
by location after global placement. The reset synchronizer cells are not on
the chains. The explicit clock gates in the RTL take ``scan_en`` as their test
enable, so every register shifts. The scan flops have only an inverted output,
so the chains invert. The flow's scan report gives each chain's domain,
order and polarity.

Sign-off names
--------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - level and top module
     - ``dongting_egress``
   * - configuration
     - ``signoff/dongting_egress.toml``, including the locked
       ``signoff/dongting_egress.limits.toml``
   * - modes
     - ``func``, ``shift``
   * - SDC clocks
     - ``core_clk``, ``tx_clk``, ``fwd_clk0`` to ``fwd_clk7``, ``ring_clk``,
       ``scan_clk``
   * - port prefixes
     - ``xbar_``, ``tx_``, ``crd_``, ``ring_``, ``scan_``
   * - bench figures
     - ``FIGURE tx_beat_pct`` from the workload run (goal
       ``bench_tx_beat_pct``, at least 100), ``FIGURE first_beat_latency_ns``
       from the latency run (goal ``bench_first_beat_latency_ns``, at most
       12.999)
