Saker-WCB interface
===================

This is what you see at the ports and registers of ``wcb_top``. Every port is
synchronous to ``clk_core`` except the register port (``cfg_*``), which is
synchronous to ``clk_cfg``, and the two resets, which are asynchronous. A
transfer on a valid and ready pair happens in a cycle in which both are high at
the rising edge. A sender keeps valid and its payload stable until the transfer.
This document describes release 1.4. Releases 1.2 and 1.3 differ from it only
in the reset value of ``AGE_LIMIT`` (section Registers), and release 1.1 also
in the bytes of an L2 write whose enable is low (section L2 writes and
completions).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - 900 MHz clock
   * - ``clk_cfg``
     - in
     - 1
     - 100 MHz register-port clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - reset of the ``clk_core`` domain, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - reset of the register handshake, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21, 21
     - scan chains: bits 0 to 15 the banks' (bank ``b`` chain ``k`` on bit
       ``4b+k``), 16 to 19 the top's ``clk_core`` chains, 20 the ``clk_cfg``
       chain
   * - ``st{c}_valid``, ``st{c}_ready``
     - in, out
     - 1, 1
     - store port of core ``c`` (0 to 3)
   * - ``st{c}_op``
     - in
     - 2
     - 0 store, 1 store-release, 2 barrier, 3 acquire
   * - ``st{c}_addr``
     - in
     - 48
     - byte address; the store covers the 16 B at ``addr[47:4]``
   * - ``st{c}_data``, ``st{c}_be``
     - in
     - 128, 16
     - data, byte ``i`` on ``data[8i+7:8i]``, and its byte enables
   * - ``snp_req_valid``, ``snp_req_ready``
     - in, out
     - 1, 1
     - snoop request
   * - ``snp_req_op``
     - in
     - 1
     - 0 query, 1 invalidate
   * - ``snp_req_addr``, ``snp_req_txnid``
     - in
     - 42, 8
     - line address ``addr[47:6]`` and transaction ID
   * - ``snp_rsp_valid``, ``snp_rsp_ready``
     - out, in
     - 1, 1
     - snoop response
   * - ``snp_rsp_txnid``, ``snp_rsp_pending``
     - out
     - 8, 1
     - the request's ID, and whether the block holds store data for the line
   * - ``l2_wr{w}_valid``, ``l2_wr{w}_ready``
     - out, in
     - 1, 1
     - write channel ``w`` (0, 1) to the L2
   * - ``l2_wr{w}_addr``
     - out
     - 43
     - row address ``addr[47:5]``
   * - ``l2_wr{w}_data``, ``l2_wr{w}_be``
     - out
     - 256, 32
     - row data, byte ``i`` on ``data[8i+7:8i]``, and its byte enables
   * - ``l2_wr{w}_txnid``
     - out
     - 8
     - transaction ID of the write
   * - ``l2_comp{w}_valid``, ``l2_comp{w}_ready``
     - in, out
     - 1, 1
     - completion of a write on channel ``w``
   * - ``l2_comp{w}_txnid``
     - in
     - 8
     - ID of the completed write
   * - ``inv{c}_valid``, ``inv{c}_ready``
     - out, in
     - 1, 1
     - invalidate channel to the L1 of core ``c``
   * - ``inv{c}_op``
     - out
     - 2
     - 0 line, 1 all, 2 done
   * - ``inv{c}_addr``
     - out
     - 42
     - line address ``addr[47:6]`` of a ``line`` message
   * - ``cfg_req``, ``cfg_ack``
     - in, out
     - 1, 1
     - four-phase request and acknowledge on ``clk_cfg``
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 8, 32
     - access kind, byte address, write data
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid while ``cfg_ack`` is high

Every input is registered before any logic that decides a ready output, and
every output comes from a register through at most the reset gate. The inputs
``l2_wr{w}_ready``, ``inv{c}_ready`` and ``snp_rsp_ready`` advance the output
register that they accept from in the same cycle.

Stores
------

A store writes the bytes that ``st{c}_be`` enables to the 16 B at
``addr[47:4]``. A store whose ``addr[3:0]`` is not zero is written at the
aligned address and sets the core's misaligned bit in ``STATUS``. A store whose
byte enables are all zero has no effect.

Stores of one line are merged in the buffer and reach the L2 as 32 B row writes
whose byte enables are the bytes that were stored. A row write carries the last
value stored to each of its bytes in that epoch. Two stores of one core to the
same byte reach the L2 in program order. Stores of different cores to the same
byte in one epoch reach it in an order that you can't choose: the result is one
of them.

A store is not visible to snoops until its bank has allocated or matched its
entry. A store accepted 16 or more cycles before a snoop is seen by it when
no acquire, barrier or store-release of its core waited ahead of it at its
port, its bank's queue was empty and the bank had a free entry.

Epochs and ordering
-------------------

The block keeps an open epoch. A barrier closes it and opens the next. A
store-release closes it and is then the first store of the next epoch, marked
urgent. Every row of an epoch is sent on the L2 channels and completed before
any row of a later epoch is sent. For each core this gives:

* every store accepted before its barrier or store-release is written to the
  L2 and completed before any store that it sends after it is sent,
* a store-release is written to the L2 within a bounded time, since it is
  urgent.

A barrier or store-release waits at its queue head while 15 epochs are live. It
leaves its queue alone in its cycle, ahead of any store of the other ports at
their queue heads in that cycle, which therefore join the new epoch. Between
ports, a store takes the epoch that is open when it leaves its port queue, so
a store of another core that is still in its port when the barrier leaves
joins the new epoch, whenever it was accepted.

The rows of a line leave on one channel (channel 0 for banks 0 and 2, that is
``addr[6]`` = 0, channel 1 for banks 1 and 3) in order. The L2 must keep the
order of a channel's writes to one line.

Draining
--------

Within the drain epoch the block writes a line to the L2 when any of these
holds: the epoch is closed, the line's bank holds at least ``WATERMARK``
entries or is full, an entry of the bank in the drain epoch that is not yet
being written is urgent (a store-release, a snoop hit, or the age limit), an
entry has waited ``16 * AGE_LIMIT`` cycles, or no store has reached the bank
for ``IDLE_LIMIT`` cycles. Every store is therefore written to the L2 within
about ``16 * AGE_LIMIT`` cycles after its epoch becomes the drain epoch, while
the L2 accepts writes.

A line that only the age limit drains (its epoch open and the drain epoch,
its bank under the watermark and taking stores within the idle limit, and no
release or snoop hit marking an entry urgent) has its first
``l2_wr{w}_valid`` at the port ``16 * AGE_LIMIT + 13`` cycles after its store
is accepted. It is one cycle later when the other bank of its channel offers a
row in the same cycle and is served first, and later still when other rows of
its bank or channel go first or ``l2_wr{w}_ready`` is low. At the reset value
8 this is 141 or 142 cycles. The cycle-by-cycle derivation is in the
Saker-WCB design specification, section Drain by the age limit.

Snoops
------

A snoop is answered with its ``txnid``, in the order the snoops were accepted.
``snp_rsp_pending`` is 1 when, two cycles after the snoop was accepted, the
block holds store data for the line whose L2 writes are not all completed: a
line entry of any epoch, open, drained but waiting for its completions, or
between the two. Stores accepted at a store port but not yet in their bank's
entries are not seen. A snoop that hits marks the line's entry urgent. An
invalidating snoop also enters the line into the invalidation log.

One snoop is accepted every cycle while the response channel takes one every
cycle. ``snp_req_ready`` falls while responses wait on ``snp_rsp_ready``.

Invalidates and acquires
------------------------

An acquire is answered by exactly one ``done`` on its core's invalidate
channel. Before it, the channel carries a ``line`` message for every line that
an invalidating snoop accepted in or before the cycle in which the acquire was
accepted has logged, or an ``all`` in place of them. Lines snooped later may be
sent too. A core has at most one acquire outstanding: a further acquire waits
at its queue head, and holds back the stores behind it, until the ``done`` of
the previous one has been accepted. The four channels carry the same ``line``
and ``all`` messages, since every walk is sent to all four, and only the cores
whose acquires a walk serves get its ``done``.

L2 writes and completions
-------------------------

Each write carries one row, its address, byte enables and a transaction ID.
A byte ``l2_wr{w}_data[8i+7:8i]`` whose ``l2_wr{w}_be[i]`` is low is zero in
every write on either channel, also in the first write after any reset.

.. list-table::
   :header-rows: 1

   * - release
     - byte whose enable is low
   * - 1.2 and later
     - zero
   * - 1.1
     - whatever the bank's data macros last held in that byte of the row:
       bytes of other lines, of earlier epochs or from before a core reset.
       A store writes only its enabled bytes and the drain reads the whole
       row. The L2 must drop these bytes.

Nothing else seen at a port or register differs between releases 1.1 and
1.2. Enables, addresses, transaction IDs, order, latencies and rates are those
of release 1.1.

The L2 returns one completion for each write on the same channel, in any order.
At most 64 writes are outstanding on a channel. A write is outstanding from
the cycle of its transfer until its completion is taken, so a completion in
that cycle completes it, and one for a write that is only presented is
unknown. ``l2_comp{w}_ready`` is high outside reset. A completion whose ID is
not outstanding is taken, ignored and counted in ``COMP_UNKNOWN``.

Registers
---------

Registers are 32 bits wide at byte addresses ``cfg_addr`` (bits 1:0 are
ignored). Unlisted addresses read 0 and ignore writes. No read has a side
effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``WATERMARK``
     - RW
     - 24
     - [5:0] bank occupancy at which the open epoch drains
   * - 0x04
     - ``AGE_LIMIT``
     - RW
     - 8 (16 up to release 1.3)
     - [7:0] age limit, in units of 16 cycles
   * - 0x08
     - ``IDLE_LIMIT``
     - RW
     - 64
     - [7:0] idle limit, in cycles
   * - 0x0C
     - ``STATUS``
     - RW1C
     - 0
     - [3:0] misaligned store seen on core 0 to 3; write 1 to clear
   * - 0x10
     - ``COMP_UNKNOWN``
     - RO, write clears
     - 0
     - [15:0] completions with an unknown ID, saturating
   * - 0x14
     - ``EPOCH``
     - RO
     - 0
     - [3:0] open epoch, [7:4] drain epoch

A request is a four-phase handshake on ``clk_cfg``. You raise ``cfg_req`` with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, the block raises
``cfg_ack`` with ``cfg_rdata`` valid, you lower ``cfg_req``, and the block
lowers ``cfg_ack``. The next request may start once ``cfg_ack`` is low. A write
takes effect in the ``clk_core`` domain before ``cfg_ack`` rises.

Latencies and rates
-------------------

A latency is counted from the cycle in which a request is accepted at its port
to the first cycle in which the result is valid at its port, without
contention.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - snoop request to response
     - 5 cycles
     - at most 6
   * - drain pick to L2 write
     - 4 cycles
     - at most 5
   * - store rate, four ports, no bank conflicts
     - 4 per cycle
     - at least 4
   * - snoop rate
     - 1 per cycle
     - at least 1
   * - drain rate, both channels
     - 2 rows per cycle
     - at least 2

The drain pick is internal. You measure it from a query snoop that hits an
entry of the drain epoch in an otherwise idle bank that has its drain credits:
the entry becomes urgent at the end of the second cycle after the snoop is
accepted and is picked in the third, so the drain latency is the cycle of the
first ``l2_wr{w}_valid`` of that line less the snoop's cycle, less 3.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - store and snoop on one line
     - a snoop accepted 5 or fewer cycles after the store does not see it (the
       store neither sets pending nor marks the entry urgent); one accepted 6
       or more cycles after it does when the store waited neither at its port
       nor in its bank
   * - store and drain on one entry
     - a store that reaches its bank's match stage in or before the pick cycle
       is written with the entry; a later one opens a new entry of the line,
       sent after it on the same channel
   * - snoop and allocation in one cycle
     - the allocation is not seen
   * - snoop of a drained line
     - pending stays 1 until every write of the entry is completed
   * - acquire and invalidating snoop
     - a snoop accepted in or before the acquire's cycle is covered by the
       acquire's walk; a later one may be
   * - two acquires of one core
     - the second waits at its queue head until the first's ``done`` is accepted
   * - barrier and stores on other ports in one cycle
     - the barrier leaves first, and stores at the other heads join the new epoch
   * - barriers on several ports in one cycle
     - served round-robin, one a cycle
   * - more than 256 invalidating snoops in one half
     - that walk sends ``all`` in place of the lines
   * - completion with an unknown ID
     - ignored, counted in ``COMP_UNKNOWN``
   * - bank full
     - the bank's stores wait in its queue, the crossbar stops granting it when
       its credits run out, and other banks go on

Reset
-----

``rst_core_n`` alone resets the whole ``clk_core`` domain: the buffer's
contents, the log, the epochs (both to 0), the outstanding writes and the
control and status registers. It is also a link reset of the coherence
interface, so the L2 and the interconnect must abandon this block's outstanding
writes and snoops when it is asserted. Two ``clk_core`` cycles after
``rst_core_n`` is seen low, every valid and ready output of the domain is low,
and none rises until two cycles after it is seen high. When the reset ends, each
invalidate channel sends ``all`` and then ``done``, because the log no longer
records which L1 lines are stale. ``st{c}_ready`` stays low until ``inv{c}`` has
accepted that ``done``, so a core's next acquire is answered by a later ``done``.
A core ignores a ``done`` for which it has no accepted acquire outstanding.

A register request during a ``clk_core`` reset is held and served after the
reset ends. A request acknowledged before the reset keeps its read data until
its handshake ends. A read that the ``clk_core`` domain served just before the
reset also returns the value it read then, although its ``cfg_ack`` can rise
at the port a few ``clk_cfg`` cycles after the reset, because the acknowledge
crosses a two-stage synchronizer. Such a read of ``AGE_LIMIT`` therefore
returns the value that the register held before the reset, not the reset
value. A write acknowledged before the reset is lost with the register.

``rst_cfg_n`` alone returns the register handshake to idle in both domains and
leaves the registers and traffic alone. ``cfg_ack`` is low during it.

Hold each reset low for at least 4 cycles of its slowest clock (``rst_core_n``:
4 ``clk_core`` cycles, ``rst_cfg_n``: 4 ``clk_cfg`` cycles), with the clocks
running.
