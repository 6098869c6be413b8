Saker-WCB design specification
==============================

The write-combining buffer (WCB) of one four-core cluster takes the stores of
its four cores, coalesces them by 64 B line in four banks interleaved on line
address, and drains them to the L2 as 32 B rows with byte enables. Stores are
ordered by epoch. A barrier or a store-release closes the open epoch, and every
row of epoch n reaches the L2 and is completed before any row of epoch n+1 is
sent. The block also answers the cluster interconnect's snoops and keeps a log
of snooped lines, which it sends to the four L1 caches as invalidates when a
core performs an acquire.

The design is built as one hardened partition, ``wcb_bank``, placed four
times, and the top level ``wcb_top``, which holds the store crossbar, the epoch
sequencer, the snoop front end, the invalidation log, the L2 arbiter and the
register port. What is seen at the ports and registers of ``wcb_top`` is
specified in the interface document (Saker-WCB interface). This document gives
the micro-architecture that the RTL implements, the interface between the two
levels, and the floorplan and clocking.

Parameters and sizes
--------------------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``ENTRIES``
     - 32
     - line entries per bank (16 to 32 accepted, capacity follows)
   * - ``BANK_QUEUE``
     - 8
     - bank input queue entries, one per cycle of the bank credit loop
   * - ``DRAIN_CREDITS``
     - 4
     - row slots of each bank in its L2 channel's row buffer
   * - epoch width
     - 4 bits
     - at most 15 epochs live
   * - ``LOG_HALF``
     - 256
     - entries in each half of the invalidation log
   * - ``MAX_OUTSTANDING``
     - 64
     - L2 writes outstanding on one channel

Size
----

The requirements estimate about 22,000 cells a partition and 12,000 at the
top, about 100,000 in all with ``ENTRIES`` at 32. The signed-off design of
release 1.1 has 119,886 placed cells, counted as the sign-off counts them
(fill, tap and endcap cells and macros aside). Synthesis meets the estimate's
total but not its split, and the layout adds the rest.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized cells
     - placed cells
   * - ``wcb_bank``
     - about 22,000
     - 18,388
     - 20,758
   * - ``wcb_top``
     - about 12,000
     - 27,160
     - 36,854
   * - whole design, four banks and the top
     - about 100,000
     - 100,712
     - 119,886

Registers make 5,292 of the bank's cells and 10,927 of the top's. The units
that hold them are these:

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - register bits
     - contents
   * - ``wcb_bank``
     - ``u_tags``
     - 2,116
     - 32 entries of 66 bits
   * -
     - ``u_queue``
     - 1,735
     - 8-entry store queue and port register
   * -
     - ``u_drain``
     - 896
     - drain register of 335 bits, age matrix of 496 bits
   * -
     - ``u_store``
     - 423
     - B1 and B2 registers
   * -
     - other
     - 122
     - snoop key and match, report, input registers
   * - ``wcb_top``
     - ``u_l2_arbiter0``, ``u_l2_arbiter1``
     - 6,370
     - per channel 8 row slots of 334 bits (``DRAIN_CREDITS`` for each of
       two banks), output register, 128 outstanding bits
   * -
     - ``g_port[0..3].u_port``
     - 2,348
     - per port an input register and a 2-entry queue
   * -
     - ``u_crossbar``
     - 818
     - 4 bank registers of 191 bits, credits
   * -
     - ``u_inv_log``
     - 891
     - 4 invalidate queues, walker
   * -
     - other
     - 500
     - epoch sequencer, snoop front end, register port, synchronizers

In the bank the 32 entries and the store, snoop and drain-pick matches over
them take 10,476 of the 18,183 synthesized cells that remain after layout.
The top's estimate left out the storage that its credit loops need. The drain
row slots, port queues and input registers and the crossbar registers hold
9,536 flops, and with their logic they take most of the top's synthesized
cells. The layout of release 1.1 adds 20,130 cells to the whole design
(9,805 design-repair buffers, 3,690 port buffers, 2,813 hold buffers, 1,802
clock-tree buffers, 1,693 setup-repair cells and 327 tie cells) and its
repairs remove 956 synthesized ones, for 19,174 more placed cells than
synthesis gives. Release 1.0 added 42,984, of them 27,198 hold buffers, most on scan hops
between clock-tree leaves; release 1.1 stitches the chains again by leaf
after the tree (Saker-WCB top floorplan, section Spine utilization, and the
run record Release 1.1 against release 1.0).

The size was neither padded nor cut to meet the estimate. ``ENTRIES`` stays at
32, every queue and buffer has the depth that its credit loop above needs, and
no unit holds a register that this specification does not describe. The
counts, the rules that sort the cells, and what they leave unchecked are in
the run record Cell accounting of both levels (``make cell-table``), whose
figures are those of release 1.0; the same command gives the figures above.

Address fields
--------------

A store carries a 48-bit byte address and covers the 16 B at ``addr[47:4]``.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - use
   * - line address
     - ``addr[47:6]``
     - snoops, log entries, invalidates
   * - bank
     - ``addr[7:6]``
     - crossbar target, compared with ``bank_id`` by the snoop match
   * - tag
     - ``addr[47:8]``
     - 40 bits kept in each bank entry
   * - row
     - ``addr[5]``
     - row of the line, macro row index is ``{entry, row}``
   * - half
     - ``addr[4]``
     - half of the row: data macros 0 and 1 hold half 0, macros 2 and 3 half 1
   * - row address
     - ``addr[47:5]``
     - L2 write address, ``{tag, bank, row}``

Clocks and resets
-----------------

``clk_core`` (1.111 ns) clocks everything except the register-port front end,
which runs on ``clk_cfg`` (10 ns, asynchronous). In the ``shift`` mode both
clocks run at 10 ns with ``scan_en`` at 1 and both resets held high.

Each reset input is sampled by a two-flop synchronizer of plain flops in every
domain that it resets, so that both assertion and release reach the logic on a
clock edge. The synchronizer output is the synchronous reset of that domain and
also gates every valid and ready output of it. A domain enters reset on the
second clock edge after its reset input is seen low and leaves it on the second
edge after it is seen high. Clocks must run while a reset is asserted, and a
reset must be held low for at least 4 cycles of the slowest clock that it
reaches (``rst_core_n``: 4 cycles of ``clk_core``; ``rst_cfg_n``: 4 cycles of
``clk_cfg``).

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized into
     - resets
   * - ``rst_core_n``
     - ``clk_core``
     - the banks, crossbar, sequencer, snoop front end, log, arbiter and the
       control and status registers
   * - ``rst_cfg_n``
     - ``clk_cfg`` and ``clk_core``
     - the register handshake in both domains (front end, request and
       acknowledge synchronizers, read-data hold)

The synchronizer flops are not scan flops. Every clock-gate enable is forced on
while its domain is in reset, and every clock gate takes ``scan_en`` at its test
enable.

Store path at the top
---------------------

Each store port has an input register and a 2-entry queue. ``st{c}_ready`` is
a register, set when the input register and queue together can take one more
store in the next cycle (3 places in all). A store accepted in cycle ``t`` is in
the input register in ``t+1``, at the queue head at the earliest in ``t+2``, and
leaves the queue in ``t+2`` into the crossbar register, which drives the bank's
store port in ``t+3``.

At the queue head:

* A store or store-release whose byte enables are all zero is dropped as it
  leaves the input register and takes no queue place, except that a
  store-release with no byte enabled becomes a barrier. It leaves the input
  register only when the queue has room, as any store does. The misaligned
  bit of ``STATUS`` is set one cycle after a store or store-release with at
  least one byte enabled and a non-zero ``addr[3:0]`` is accepted.
* A store leaves when its bank's arbiter grants it. It takes the open epoch
  number as it leaves.
* A barrier or store-release stops its port. When no more than 13 epochs
  separate the open epoch from the drain epoch (at most 15 live after the
  close), it leaves alone in its cycle: the crossbar then moves no other store.
  Barriers and releases at several heads are served round-robin, one a cycle,
  ahead of any store. A barrier closes the open epoch (open epoch + 1). A
  store-release closes it and then goes to its bank as a store of the new epoch
  with the urgent flag, in the same cycle, which also needs a credit of its
  bank.
* An acquire leaves for the log walker when its core has no acquire
  outstanding, that is, when the ``done`` of its previous acquire has been
  accepted on ``inv{c}``. It sets the core's pending bit.

Each bank has an arbiter that grants one of the four heads that target it,
round-robin, when the bank has a credit. The crossbar therefore moves up to four
stores a cycle. The crossbar register carries valid, urgent, epoch, tag, row,
half, data and byte enables (191 bits).

Bank credit loop. The top holds 8 credits per bank, one per bank queue entry.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - a store leaves its port queue, the bank's credit count falls, crossbar register loaded
   * - 1
     - bank port register loaded
   * - 2
     - store written into the bank queue
   * - 3
     - B0 takes it from the queue head, credit output register set
   * - 4
     - top credit register set
   * - 5
     - credit count rises and can grant again

A credit is away for 5 cycles, so 5 credits sustain one store a cycle, and 8
leave room for the B1 stall of a full bank to be seen before the queue fills.

``st{c}_ready`` is computed as if a store were accepted whenever ready is high,
so that no port input reaches it. When the queue holds two stores and the input
register a third, ready alternates between high and low.

Epoch sequencer
---------------

The sequencer keeps the open epoch ``O`` and the drain epoch ``D`` (both reset
to 0) and a count of stores in flight for each of the 16 epoch numbers. A count
rises when a store of that epoch leaves its port queue and falls when its bank
reports it written. ``D`` advances to ``D+1`` only when all of these hold in one
cycle:

* ``D`` is closed (``D != O``),
* the count of ``D`` is zero,
* every bank's latest report carries ``D`` as the epoch it compared against and
  shows no work of ``D``,
* the L2 arbiter holds no row and no write is outstanding on either channel.

``D`` is broadcast to the banks from a register, with a flag that says whether
``D`` is the open epoch (``drain_open``). Because each advance waits for the
reports to carry the new ``D``, an empty closed epoch takes about 4 cycles to
pass. A bank sees a new ``D`` two cycles
after the sequencer changes it, and its report carries the ``D`` that it used,
so the sequencer never takes a report computed against an older ``D``.

Bank pipeline
-------------

A bank holds ``ENTRIES`` line entries. Each entry has a state (free, open,
closed, waiting), tag, epoch, urgent bit, an age count, and for each of its two
rows a dirty bit (data not yet read for the L2), a written bit (the row's mask
has been initialized since allocation) and an outstanding bit (sent to the L2,
completion not yet returned). The data sits in four ``fakeregfile_64x64``
macros, each holding 64 bits of every row, and the byte-valid mask of each row
in a fifth. The macro row index is ``{entry, row}``.

Store path
~~~~~~~~~~

#. B0 takes the head of the input queue and returns one credit.
#. B1 compares tag and epoch with every open entry. A hit names the entry. If
   the store in B2 is allocating an entry for the same tag and epoch, B1 takes
   that entry as its hit. On a miss B1 allocates the lowest free entry (tag,
   epoch, age 0, state open). With no free entry B1 stalls, and B0 and the
   queue stall behind it.
#. B2 writes. Two data macros take the 16 B with the byte enables as their
   write mask. The mask macro sets the byte-valid bits of the row. The first
   write to a row after allocation writes all 32 mask bits of the row (the
   store's bytes set, the rest clear), so masks never need clearing. B2 takes
   the row's written bit as updated by the store before it, so back-to-back
   stores to a new row keep the bytes of both. The row becomes dirty. A store
   with the urgent flag sets the entry's urgent bit.

Snoop path
~~~~~~~~~~

The bank's snoop input register is loaded one cycle after the top's snoop input
register. S1 compares the tag with every entry that is open, closed or waiting,
of any epoch, and compares ``addr[7:6]`` with ``bank_id``. The hit vector sets
the urgent bit of the hit entries at the end of S1 and is registered. S2 ORs it
into the bank's response register. An entry is seen by S1 from the cycle
after B2 writes it, so an entry allocated by B2 in the cycle of S1 is not
seen. The snoop port never stalls.

Drain path
~~~~~~~~~~

#. D0 chooses an entry whose epoch equals ``D``, whose state is open (not yet
   picked) and which has a dirty row. Urgent entries go first, then the oldest
   allocation (an age matrix), so urgent entries are also taken oldest first.
   D0 picks the chosen entry once the bank holds as many drain credits as it
   has dirty rows, and picks no other entry while it waits. The choice is made
   again every cycle, so an entry that becomes urgent while an older one waits
   is chosen in its place. An entry of the open epoch (``drain_open``) is
   eligible only when the bank's occupancy has reached the watermark, the bank
   is full, some open entry of ``D`` is urgent, some entry of the epoch has
   reached the age limit, or no store has entered the bank for the idle limit. An entry whose
   age count reaches the age limit becomes urgent, whatever its epoch. The
   picked entry closes, so that a store reaching B1 from the next cycle on
   misses it and allocates a new entry. The dirty rows of the picked entry are
   read on consecutive cycles, and no other entry is picked meanwhile.
   Urgent first is strict: while any open entry of ``D`` is urgent, only
   urgent entries are candidates. The credit check counts the dirty rows
   registered at the pick. A row that B2 adds in the pick cycle or the next is
   still read, after a credit for it is back, so in that case the rows are not
   on consecutive cycles. No entry is picked while D1 is busy, so one entry
   takes two cycles for one row and three for two.
#. D1 sends the row index to the five macros, which capture it at the end of
   the cycle. If the store in B2 writes the row being read in that cycle, the
   read is repeated in the next cycle. A B2 write to the entry's other row adds
   that row to the reads.
#. D2 loads the read data and mask into the drain register, which drives the
   bank's drain output with the row's tag, row bit and entry index. The row's
   dirty bit clears and its outstanding bit sets. After its last row the entry
   is waiting. It is freed when the completions of all its rows have returned.

Each credit that D0 spends is returned by the top when that row leaves its slot.

Bank report
~~~~~~~~~~~

Each cycle the bank registers one word: whether B2 wrote a store and its epoch,
the ``D`` that the bank compared against, and whether the bank holds any work
of that ``D``: a store of that epoch in the port register, queue, B0, B1 or B2,
a dirty row, or a row in D1, D2 or the drain register. A row in D1, D2 or the
drain register counts whatever its epoch, which only delays an advance.
``rpt_wrote_epoch`` keeps its last value between writes.

Bank age and idle counts
~~~~~~~~~~~~~~~~~~~~~~~~

The age count of an entry advances every 16 cycles from its allocation and
saturates at 255. An entry in any state but free becomes urgent when its age
count is at or above ``AGE_LIMIT``, so ``AGE_LIMIT`` 0 makes every entry urgent
at once. The idle count of the bank is cleared while a store is in the bank's
port register and otherwise advances each cycle, saturating at 255. Occupancy
counts open, closed and waiting entries. The occupancy, full and idle triggers
are taken from registers about two cycles old, which only delays a drain.

The bank registers ``rst_sync_n`` like its other inputs, so it enters and
leaves reset one cycle after the top. B1 stalls only on a miss with no free
entry, and the entry that B2 is allocating does not count as free. An entry is
freed in the cycle in which the completion of its last outstanding row
arrives and no row of it is dirty. The mask macro uses bits 31 to 0 of its word.

Top-level paths
---------------

Snoop front end
~~~~~~~~~~~~~~~

The snoop pipeline, for a snoop accepted in cycle 0:

.. list-table::
   :header-rows: 1

   * - cycle
     - register loaded at its end
   * - 0
     - top snoop input register (top side of the boundary)
   * - 1
     - bank snoop input register; an invalidating snoop is loaded into the log's insert register
   * - 2
     - bank match register, urgent bits set (S1)
   * - 3
     - bank response register (S2)
   * - 4
     - top merge register, OR of the four banks' hits, with the txnid carried alongside
   * - 5
     - ``snp_rsp_valid`` at the port

The merge register is the head of an 8-entry response queue. A response goes
straight into the head when the queue is empty, else behind the others.
``snp_req_ready`` is a register that is set when the queue's occupancy, plus the
four pipeline stages, plus a snoop accepted in the current cycle, is below 8.

Invalidation log
~~~~~~~~~~~~~~~~

Two halves of 256 entries, one ``fakeram_256x64`` each, hold line addresses.
The active half takes one insert a cycle and counts them. A walk starts when an
acquire is pending and no walk runs. It swaps the halves, takes the pending
acquires as the ones it serves, and reads the closed half one entry a cycle,
sending each line address as ``line`` to all four L1 channels. A half that took
more than 256 inserts sends one ``all`` to every channel in place of its lines.
Then each channel whose core the walk serves gets one ``done``. The walker moves
only when all four channels can take the message. An acquire accepted during a
walk is served by the next walk, which starts as soon as the current one ends.
An invalidating snoop reaches the log's insert register one cycle after the
top's input register and is written in the next cycle. The halves swap at the
end of the cycle in which a walk starts, and an insert in that cycle still goes
into the half being walked and counts towards its overflow. An acquire leaves
its queue at the earliest two cycles after it is accepted and its walk starts
one cycle later, so every invalidating snoop accepted in or before the
acquire's cycle is in the walked half. The walker sends a message only when
every channel's queue has room for it and for the two messages that may still
be in flight behind it.

Each invalidate channel has a 4-entry queue whose head register drives the port.

When a ``clk_core`` reset ends the log is empty and no acquire is pending. Every
channel first sends ``all`` and then ``done``, and each store port keeps
``st{c}_ready`` low until its channel has accepted that ``done``, so that the
reset's ``done`` can never be taken as the answer to a later acquire.

L2 arbiter
~~~~~~~~~~

Channel 0 serves banks 0 and 2 and channel 1 banks 1 and 3. Each bank has
``DRAIN_CREDITS`` row slots in its channel. A row arriving from a bank's drain
register goes straight into the channel's output register when that bank's slots
are empty and the output register is free or being sent, else into the bank's
slots. The output register drives the port. It is loaded round-robin between the
two banks, in order within each bank. A credit returns to the bank when its row
enters the output register.

Drain credit loop, for a row picked in cycle 0 with the channel free:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - D0 picks, the bank's credit count falls
   * - 1
     - D1 macro read
   * - 2
     - drain register loaded
   * - 3
     - output register loaded, credit return register set
   * - 4
     - ``l2_wr{w}_valid`` at the port; bank credit input register loaded
   * - 5
     - bank credit count rises
   * - 6
     - D0 can spend the credit again

A credit is away for 6 cycles. A bank needs half the channel, one row every two
cycles, so 3 credits are its least, and 4 cover one cycle of arbitration wait.
A bank alone on its channel therefore drains at most 4 rows in 6 cycles, and the
full rate of two rows a cycle needs both banks of each channel draining.

The transaction ID of a write is ``{0, bank[1], entry[4:0], row}``. The arbiter
keeps an outstanding bit for each of the 128 IDs of a channel and a count,
and sends no write while 64 are outstanding on the channel. The count covers
the output register and the writes sent, and falls one cycle after a completion
is matched. A completion is unknown when its ``txnid[7]`` is 1 or its ID is not
outstanding. A completion whose
ID is outstanding clears it and is passed to the bank, which clears the row's
outstanding bit. A completion whose ID is not outstanding is ignored and counted.

Disabled byte lanes
~~~~~~~~~~~~~~~~~~~

From release 1.2 each byte of the data that the output register loads is
masked by the byte enable loaded with it in the same cycle, with one two-input
AND gate a bit (256 a channel, 512 in all). The register's clock gate loads
data and enables together and is enabled during reset, so the register never
holds a disabled byte that is not zero, and none survives a reset.

The stale bytes come from the bank's data macros. B2 writes only the enabled
bytes of a row, so the rest keep what earlier stores left there, of other
lines, of earlier epochs or from before a core reset, and D1 reads the row
whole. The row slots carry that row whole too. The output register is the one
point that every row of a channel passes, from the slots or straight from a
drain register, so the mask there covers both channels and every source of
stale bytes, and the banks, their database and their views stay as they are.

Release 1.1 is frozen, and 1.2 is an ECO on its routed top. The RTL change is
``eco/rtl.patch`` and the testbench change ``eco/tb.patch``, which make applies
to a copy in ``build/wcb_top_eco/src``. ``eco/eco.tcl`` adds the gates to the
routed 1.1 top with every 1.1 cell fixed, buffers a byte enable where its eight
gates leave the path short at global route, routes the changed nets and writes
the new top, and ``eco/eco.mk`` holds the make targets. The level
``wcb_top_eco`` signs it off with the top's limits
(``signoff/wcb_top_eco.toml``, ``designs/wcb_top_eco.json``), timed with the
1.1 bank's views. The patched testbench checks on every L2 write that each
disabled byte is zero. Its run ``+test=core_reset`` ends with a directed case
(also ``+test=stale_lanes`` alone) that drains whole lines and then stores two
bytes of other lines into the same macro rows, also across a core reset, since
the bench takes at most twelve runs.

Register port
~~~~~~~~~~~~~

The front end on ``clk_cfg`` registers ``cfg_req``, ``cfg_write``, ``cfg_addr``
and ``cfg_wdata``. The core side serves a request only while both the
``clk_core`` reset and its copy of the ``rst_cfg_n`` reset are released, and it
lowers its acknowledge when the request falls, even during a core reset. In
``STATUS`` a misaligned store in the same cycle wins over a write-1 clear, and a
write to ``COMP_UNKNOWN`` keeps the count of that cycle's unknown completions. The request level crosses to ``clk_core`` through a two-flop
synchronizer. The core side, when out of reset, performs the access once,
holds the read data in a register and raises its acknowledge level, which
crosses back through a two-flop synchronizer. The front end then loads
``cfg_rdata`` from the held read data and raises ``cfg_ack``. The address, write
data and read data are stable while the levels that qualify them cross.

Drain by the age limit
----------------------

The age limit bounds the time for which a store stays in the buffer when no
other trigger drains its line: its epoch is open and is the drain epoch, the
bank stays under the watermark, stores keep reaching the bank before the idle
limit runs out, and no release or snoop hit marks an entry urgent. The table
follows one such store, accepted in cycle t with ``AGE_LIMIT`` at L, into a
bank that has no older urgent entry, no pick under way and its drain credits,
and out on an L2 channel that is ready. Each step is done in the cycle given,
and a register that it loads is loaded at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - step
     - cycle
   * - store accepted at ``st{c}``, store port's input register loaded
     - t
   * - port queue's head loaded
     - t+1
   * - leaves the port queue, crossbar register loaded
     - t+2
   * - bank port register loaded
     - t+3
   * - written into the bank queue
     - t+4
   * - B0 takes it from the queue head
     - t+5
   * - B1 misses and takes the lowest free entry
     - t+6
   * - B2 writes the entry (open, age 0, phase of this cycle)
     - t+7
   * - age count loaded with k, for k = 1 to L
     - t+7+16k
   * - age count at L, urgent bit loaded
     - t+8+16L
   * - D0 picks the entry
     - t+9+16L
   * - D1 macro read
     - t+10+16L
   * - drain register loaded
     - t+11+16L
   * - channel's output register loaded
     - t+12+16L
   * - first ``l2_wr{w}_valid`` of the line at the port
     - t+13+16L

The line's first write is therefore at the port 16 x ``AGE_LIMIT`` + 13
cycles after its store is accepted, 141 cycles at 8. Each entry keeps the
phase of the bank's 16-cycle counter from its own allocation cycle and steps
its age when the counter comes back to it, so every step takes exactly 16
cycles whatever the cycle of the store, and the bound has no spread from the
phase. ``AGE_LIMIT`` 0 fits the same formula, since the entry's urgent bit is
then loaded in the first cycle in which it is open, t+8.

One spread is left at the L2 arbiter. When the other bank of the channel
offers a row in the same cycle and the round-robin serves that bank first, the
line's row waits one cycle in its slot and reaches the port at 16 x
``AGE_LIMIT`` + 14. The drain-trigger bench stores a lone line into each of
the four banks in one cycle, so two of them meet this case, and with
``AGE_LIMIT`` at 8 it saw 141 to 142 cycles (run record "Surviving mutants of
the 1 GHz grade"). Rows already waiting on the channel, or
``l2_wr{w}_ready`` held low, add their own wait.

``AGE_LIMIT`` resets to 8 from release 1.4, in place of 16. With
no register write after a reset, a line that only the age limit drains now
reaches the L2 about 142 cycles after its store instead of about 270 (141 or
142, where it was 269 or 270). The change is in the synchronous reset of bits
3 and 4 of ``age_limit`` in ``wcb_regs``, which stands in the spine, and
nothing else at the ports or registers changes. The frozen RTL and release
1.2's patches stay as they are. ``metal/rtl.patch`` and ``metal/tb.patch``,
applied by make after release 1.2's patches to a copy in
``build/wcb_top_metal/src`` (``make metal-src``), change the reset value and
the testbench's model of it. The testbench's directed case reads
``AGE_LIMIT`` after each reset alone, in mid-traffic and in the first cycle
after each reset ends, and checks that a lone line leaves within the window
above. It runs at the end of ``+test=regs``, since the bench takes at most
twelve runs, and alone as ``+test=age_reset`` outside the sign-off list. The
layout change is a metal-only ECO of the routed top with spares,
``wcb_top_spares``. The new input logic of the two registers is made of the
nearest spare cells and their tie cells, and only the changed nets are routed
again, so that no cell is added, removed, moved or resized. The result is
signed off as the level ``wcb_top_metal`` (section Spare cells). The cells
that it uses and the nets that it changes are given in the run record
"Metal-only ECO of AGE_LIMIT".

Interface between the levels
----------------------------

Every port of ``wcb_bank`` is registered on both sides of the boundary, except
the clock, the scan ports and ``bank_id``, which is tied at the top.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - clock
   * - ``rst_sync_n``
     - in
     - 1
     - synchronous reset from the top's synchronizer, active low
   * - ``bank_id``
     - in
     - 2
     - bank number, tied at the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan enable and four chains
   * - ``st_valid``, ``st_urgent``, ``st_epoch``
     - in
     - 1, 1, 4
     - store from the crossbar register
   * - ``st_tag``, ``st_row``, ``st_half``
     - in
     - 40, 1, 1
     - ``addr[47:8]``, ``addr[5]``, ``addr[4]``
   * - ``st_data``, ``st_be``
     - in
     - 128, 16
     - store data and byte enables
   * - ``st_credit``
     - out
     - 1
     - one bank queue entry freed
   * - ``snp_valid``, ``snp_addr``
     - in
     - 1, 42
     - broadcast snoop, ``addr[47:6]``
   * - ``snp_hit``
     - out
     - 1
     - response register, three cycles after ``snp_valid`` is registered
   * - ``drain_epoch``, ``drain_open``
     - in
     - 4, 1
     - ``D`` and whether it is the open epoch
   * - ``cfg_watermark``, ``cfg_age_limit``, ``cfg_idle_limit``
     - in
     - 6, 8, 8
     - drain controls from the registers
   * - ``dr_valid``, ``dr_tag``, ``dr_row``, ``dr_entry``
     - out
     - 1, 40, 1, 5
     - drain register: a row for the L2
   * - ``dr_data``, ``dr_be``
     - out
     - 256, 32
     - row data and byte-valid mask
   * - ``dr_credit``
     - in
     - 1
     - one drain credit returned
   * - ``comp_valid``, ``comp_entry``, ``comp_row``
     - in
     - 1, 5, 1
     - completion of a row's write
   * - ``rpt_wrote``, ``rpt_wrote_epoch``
     - out
     - 1, 4
     - B2 wrote a store of this epoch
   * - ``rpt_busy``, ``rpt_epoch``
     - out
     - 1, 4
     - work of ``rpt_epoch`` held, and the ``D`` compared against

Boundary budgets of the 1 GHz grade
-----------------------------------

At 900 MHz every bank port gives 60% of the period (667 ps) to the top's side.
At 1.000 ns one share no longer fits both ends of the boundary, because the
drain's valid bit fans out over both L2 arbiters while the crossbar's store
registers sit close to the bank pins. The 1 GHz bank therefore takes its
budgets by interface from the top's own paths. ``make grade-boundary`` times
the routed 1.2 top at SS with its sign-off parasitics, the 1.1 bank's views
and the grade's constraints, and reports for each interface the time that the
top's side takes: for an input, the latest arrival at the bank pin after the
top's mean clock arrival at its registers; for an output, the time from the
pin to the capturing register, counted back from the next edge at that mean,
less the setup uncertainty. Both count from the mean, as the bank's own
budgets do, so the figures hold as long as the bank's port registers are
clocked within the boundary's 30 ps of the top's, which ``make check-clock-top``
checks.

Each budget is the measured time rounded up, with some margin where the bank
has room. The bank keeps the period less the budget and the 30 ps setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - top's side at 1.000 ns (ps)
     - budget (ps)
     - left to the bank (ps)
   * - store
     - ``st_valid`` to ``st_be`` (in)
     - 346.1
     - 400
     - 570
   * - snoop
     - ``snp_valid``, ``snp_addr`` (in)
     - 411.8
     - 450
     - 520
   * - drain controls
     - ``cfg_*`` (in)
     - 406.5
     - 450
     - 520
   * - reset
     - ``rst_sync_n`` (in)
     - 352.5
     - 400
     - 570
   * - drain sequencing
     - ``drain_epoch``, ``drain_open``, ``dr_credit`` (in)
     - 235.1
     - 300
     - 670
   * - completions
     - ``comp_*`` (in)
     - 196.1
     - 300
     - 670
   * - store credit
     - ``st_credit`` (out)
     - 207.4
     - 250
     - 720
   * - snoop response
     - ``snp_hit`` (out)
     - 329.7
     - 370
     - 600
   * - drain valid
     - ``dr_valid`` (out)
     - 779.5
     - 780
     - 190
   * - drain row
     - ``dr_tag``, ``dr_row``, ``dr_entry``, ``dr_data``, ``dr_be`` (out)
     - 422.1
     - 450
     - 520
   * - bank report
     - ``rpt_*`` (out)
     - 218.0
     - 250
     - 720
   * - scan
     - ``scan_in``, ``scan_en``, ``scan_out``
     - not measured
     - 500
     - 470

``dr_valid`` is the one tight interface. Its register drives the bank pin
through an inverter and the output buffer, about 180 ps at SS, and the 780 ps
on the top's side is the load enable of both arbiters' row slots. The budget
is the measured time itself, so the top's side must not grow. The grade's top
ECO only shortens it, since the L2 output registers are among its failing
classes.

``bank_id`` is tied at the top to each copy's number and never changes while
the clock runs. It is constrained as a static input, 20 ps after the clock
edge with no least delay, so that it is timed but never competes with the
ports above. In shift mode every port, ``bank_id`` included, keeps half of the
10 ns period. Inputs from the top's registers keep a least delay of 20 ps, the
LVT clock-to-output at FF, which is why the grade keeps every register of the
top in LVT.

Wrappers
--------

Every SRAM, clock gate and synchronizer stands behind a wrapper module of its
own: ``wcb_ram_row`` (``fakeregfile_64x64``), ``wcb_ram_log``
(``fakeram_256x64``), ``wcb_clock_gate`` (``ICGx1_ASAP7_75t_R``) and
``wcb_sync`` (two plain flops). The 64x256 single-port shape,
``fakeram7_64x256``, is withdrawn. The kit set-up script leaves it out of the
run-time copy of the platform, and the build fails on a netlist that instances
it.

Partition floorplan
-------------------

The partition's core is the cell area after scan plus the five macros'
1,171 um2, divided by the starting utilization of 56%. The first synthesis
gave 18,517 cells, 3,237 um2 after scan, so the core is 7,871 um2, laid out
as 112.104 x 70.200 um (260 rows, aspect 1.60) inside a die of
114.264 x 72.360 um.

.. list-table::
   :header-rows: 1

   * - item
     - place
   * - ports
     - all 630 on the bottom edge of the R0 copy, which faces the spine, on
       M5; store and snoop ports on the half nearer the spine's centre, drain
       and completion ports on the half nearer the die's side edge, the clock
       at the middle, each port at least three M5 tracks from the next
   * - macros
     - one row along the far edge, flush with the core, left to right mask
       (R0), data 0 (MY), 1 (R0), 2 (MY), 3 (R0), so that pins face in pairs
       into two shared 6 um channels with soft blockages at their mouths and
       halos of 3.0 x 2.16 um
   * - tag array
     - between the macro row and the port band
   * - power
     - M1 and M2 rails, M5 and M6 straps, a wide strap over the middle of each
       macro, supply pins on M6
   * - scan
     - four chains of 1,323 flops, cut into columns by x and stitched by
       location in serpentine bands after global placement, then stitched
       again after the clock tree, leaf by leaf in order of falling clock
       arrival

The ports are on M5 alone. With ports on both M3 and M5, no column gap at the
top puts both layers of the mirrored copy on the top's tracks. The top's
floorplan, spine, pins and power grid, and the clock tree of the partition,
are given in the Saker-WCB top floorplan document, with the spine's
utilization at each stage and the margin that it needs at global route
(section Spine utilization).

Spare cells
-----------

From release 1.4 the 900 MHz databases carry spare cells in their base
layers, so that a later change of function can be made in metal alone.
Release 1.4 makes one such change itself (section Drain by the age limit),
and the 1 GHz grade is then made again from the new databases with the same
timing ECO.

.. list-table::
   :header-rows: 1

   * - level
     - start
     - change
   * - ``wcb_bank_spares``
     - routed bank of release 1.1 (``wcb_bank``)
     - spare clusters and their tie cells in free rows
   * - ``wcb_top_spares``
     - routed ECO top of release 1.2 (``wcb_top_eco``), with the views, GDS
       and power of ``wcb_bank_spares``
     - spare clusters in the spine
   * - ``wcb_top_metal``
     - routed ``wcb_top_spares``
     - reset value of ``AGE_LIMIT``, in metal only
   * - ``wcb_bank_1ghz``
     - routed ``wcb_bank_spares``
     - the 1 GHz grade's timing ECO, run again
   * - ``wcb_top_1ghz``
     - routed ``wcb_top_metal``, with the views of ``wcb_bank_1ghz``
     - the 1 GHz grade's timing ECO, run again

The 900 MHz grade of release 1.4 is four ``wcb_bank_spares`` and
``wcb_top_metal``, and ``wcb_top_spares`` is the base from which a later metal
change starts. ``wcb_bank``, ``wcb_top`` and ``wcb_top_eco`` stay as released.
The grade's ECO leaves every spare LVT, unconnected and in its place.

Clusters
~~~~~~~~

A cluster holds eleven spare cells and one tie cell, all LVT, because a metal
change cannot change a cell's implant. The kit has no two-input multiplexer,
so the AO22 stands in for one. The flop is the design's own scan flop.

.. list-table::
   :header-rows: 1

   * - function
     - cell (``_ASAP7_75t_L``)
     - instance
     - width (um)
   * - inverter
     - ``INVx1``
     - ``spare_<cluster>_inv``
     - 0.162
   * - buffer
     - ``BUFx2``
     - ``spare_<cluster>_buf``
     - 0.270
   * - NAND2
     - ``NAND2x1``
     - ``spare_<cluster>_nand2``
     - 0.324
   * - NOR2
     - ``NOR2x1``
     - ``spare_<cluster>_nor2``
     - 0.324
   * - AND2
     - ``AND2x2``
     - ``spare_<cluster>_and2``
     - 0.324
   * - OR2
     - ``OR2x2``
     - ``spare_<cluster>_or2``
     - 0.324
   * - AOI21
     - ``AOI21x1``
     - ``spare_<cluster>_aoi21``
     - 0.432
   * - OAI21
     - ``OAI21x1``
     - ``spare_<cluster>_oai21``
     - 0.432
   * - XOR2
     - ``XOR2x2``
     - ``spare_<cluster>_xor2``
     - 0.594
   * - AO22
     - ``AO22x1``
     - ``spare_<cluster>_ao22``
     - 0.486
   * - scan flop
     - ``SDFHx1``
     - ``spare_<cluster>_flop``
     - 1.350
   * - tie low
     - ``TIELOx1``
     - ``spare_tie_<cluster>``
     - 0.162

By the cells' LEF sizes a cluster takes 5.184 um of 0.27 um rows, or
1.40 um2. Without its flop it takes 3.834 um, or 1.035 um2, and without its
flop, XOR2 and AO22 2.754 um, or 0.74 um2.

Every spare input is tied low to the cluster's tie cell, the flop's D, SI and
SE included, through the net ``spare_tie_<cluster>_net``. Every output is
left open, and no spare is on a scan chain. The spare flop's clock pin joins
the nearest ungated leaf net of ``clk_core``, that is, a net driven by a
clock-tree buffer with no clock gate between it and the root, so that no
register is left unclocked. A leaf that drives a port register or a
partition's boundary register is never used, since the clock of those
registers is held by the port skew and partition insertion bounds. A port or
boundary register is one that an input port or a partition output reaches
through logic alone, or that reaches an output port or a partition input
through logic alone. At most two spare flops join one leaf, and a cluster
whose nearest such leaf has no register within 25 um gets no flop, so that no
long stub loads a clock leaf. The scan
shift check leaves out the ``spare_*`` flops by a written list, and the spare
map check proves them unused. A spare flop that a later ECO uses is stitched
into a chain in metal.

The spare stage reads the routed database, takes out the fill and joins
neighbouring fill cells into free runs of each row. Each cluster centre starts
on a grid in each region and moves, within a search radius and clear of the
keep-out, to where its cluster spreads least. Each cell of the cluster takes
the nearest free spot of a run, so no existing cell moves. It then routes the tie nets and the clock leaves that the spare
flops join, puts the fill back under its own names wherever no spare stands,
fills the gaps left around the spares with new cells named
``SPARE_FILLER_*``, and writes a spare map of every cluster's cells and
places. The spare map check reads it
and the layout and measures the largest distance from a placed logic cell to
a cluster.

Spares in the bank
~~~~~~~~~~~~~~~~~~

The bank takes 24 clusters: two rows of eight below the SRAM block and two
by two in the rows at each side of it, so that every placed logic cell lies
within 15 um of a cluster. Every bank port is registered, and 19 of the bank's
262 register clock nets are leaves that a spare flop may join, so 12 clusters
keep their flop and 12 have none. The bank takes 276 cells with the tie cells.
``spares/wcb_bank.toml`` and ``spares/wcb_bank_spare_flops.txt`` list which
clusters have a flop, and the run record "Spare cells" gives the distances.

Spares at the top
~~~~~~~~~~~~~~~~~

Clusters stand along both halves of the spine beside each unit: the
crossbar, the epoch sequencer, the snoop front end, the log, both L2 arbiters
and the registers. None stands in the 10 um channel down the middle of the
spine or in the rows along the partitions' port edges.

The spine has little room for them. Its rows are at 80.5% after global route
in release 1.1, taps counted, and release 1.2's 512 AND2x2 and 19 BUFx4f add
47.0 um2, or 0.6 point, while the spine routes only with its rows at no more
than about 80% (Saker-WCB top floorplan, section Spine utilization). On the
final layouts, with fill and taps left out, logic cells take 79.2% of the
rows in release 1.1 and 79.8% in release 1.2. A whole cluster adds 0.0175
point of the spine's 7,995.5 um2 of rows, one without its flop 0.0129 point
and a thinned one 0.0093 point. The top's
clusters are therefore sized from the LEF against the spine's utilization
measured on release 1.2's final layout, and their count is set by a trial
global route of the whole top from the placement with the spares, on a copy,
which must end with no gcell edge over the routing reserve. An incremental
route of the routed database cannot show the cost, because it starts from
guides that already overflow (by 372 tracks as read back from the routed 1.2
top, run record "1 GHz grade timing ECO"). If the trial fails, the top's
clusters are thinned, so that only every other cluster keeps its flop, XOR2
and AO22.

Every register clock net of the top reaches a port or a partition through
logic, so no leaf qualifies and the top's clusters hold no flop. The top takes
28 clusters, seven by two in each half of the spine, 308 cells or 29.0 um2,
which take the spine's logic cells from 79.8% to 80.2% of its rows on the
final layout. The trial route ended with no gcell edge over the reserve, as
did the same route of release 1.2's top, so the clusters were not thinned.
Every placed logic cell of the top lies within 20 um of a cluster. The run
record "Spare cells" gives the figures.

Keep-out of the 1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At both levels no cluster stands where the 1 GHz grade was closed, on the
paths from ``l2_wr*_ready`` into the L2 arbiters' ``in_flight`` counters, by
those counters or their clock leaves, by the bank's ``dr_valid`` driver, or by
any cell that the grade's [frozen] ``except`` lists name: each of these cells
keeps 3 um of free rows round it
(``signoff/wcb_bank_1ghz.toml`` and ``signoff/wcb_top_1ghz.toml``). These
hold the grade's last margins (section Boundary budgets of the 1 GHz grade,
and the run record "1 GHz grade timing ECO"), which a spare's tie wire or
clock load beside them could take. Before the metal ECO, the partition
insertion check and the flat timing check run at 1.000 ns with the grade's
constraints on ``wcb_top_spares``, so that the spares' cost to the grade is
known before it is made again (run record "Spare cells").

Verification
------------

The two protocol models (Saker-WCB protocol models) were written from this
specification. The self-checking testbench and its reference model
were written from this specification and the interface document, apart from
the RTL, and run in Verilator and the simulator. The testbench
relies on these figures of the RTL, which the specification leaves to the
implementation:

* a snoop stops seeing an entry at most 8 cycles after the completion of its
  last write is accepted at the port,
* an invalidating snoop's ``line`` message leaves at the earliest 3 cycles
  after the snoop is accepted,
* register bits that no field names read 0,
* a write cut off by ``rst_cfg_n`` before its acknowledge may or may not take
  effect.

RTL freeze
----------

The RTL is frozen. A later change needs a reason from a report, a review or a
failing test, and is recorded with that reason in its commit and in the runs.
Release 1.2 leaves it as it is and changes a patched copy (section Disabled
byte lanes), and release 1.4 does the same for the reset value of
``AGE_LIMIT`` (section Drain by the age limit).
