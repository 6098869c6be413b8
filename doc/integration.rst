Saker-WCB integration notes
===========================

The write-combining buffer is handed to chip integration as the top level
``wcb_top``, which contains four placed ``wcb_bank`` partitions. It connects to
the four cores and their L1 caches, the cluster interconnect's snoop channel,
two write channels of the L2 and a register port. The ports and registers are
specified in the interface document (Saker-WCB interface, section Ports). These
notes give what you must provide around the block and what it expects of the
L2, the interconnect and the cores.

Every input is registered before it is used, and every output is driven from a
register through at most the reset gate. A sender keeps valid and its payload
stable until the transfer.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func`` mode
     - ``shift`` mode
     - use
   * - ``clk_core``
     - 900 MHz (1.111 ns)
     - 100 MHz (10 ns)
     - every port except the register port
   * - ``clk_cfg``
     - 100 MHz (10 ns), asynchronous to ``clk_core``
     - 100 MHz (10 ns)
     - the register port (``cfg_*``)

You must keep both clocks running while either reset is asserted and while it
is released, because both edges of each reset are taken through synchronizers
clocked by them. Hold ``scan_en`` at 0 in functional operation.

Resets
------

Both resets are active low and may be asserted and released at any time
relative to the clocks. Each is sampled by a two-flop synchronizer in every
domain that it resets. A domain enters reset on the second clock edge after its
reset input is seen low and leaves it on the second edge after the input is
seen high.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized into
     - resets
     - minimum low time
   * - ``rst_core_n``
     - ``clk_core``
     - the whole ``clk_core`` domain: buffer contents, invalidation log,
       epochs, outstanding writes, control and status registers
     - 4 ``clk_core`` cycles
   * - ``rst_cfg_n``
     - ``clk_cfg`` and ``clk_core``
     - the register handshake in both domains
     - 4 ``clk_cfg`` cycles

Two ``clk_core`` cycles after ``rst_core_n`` is seen low, every valid and ready
output of the ``clk_core`` domain is low, and none rises until two cycles after
it is seen high. No port accepts a transfer while the logic behind it is in
reset. When ``rst_core_n`` ends, each invalidate channel sends ``all`` and then
``done``, and ``st{c}_ready`` stays low until ``inv{c}`` has accepted that
``done``.

L2 write channels
-----------------

Channel 0 carries the rows of banks 0 and 2 (``addr[6]`` = 0) and channel 1
those of banks 1 and 3. All rows of a line therefore leave on one channel, in
order. The L2 must keep the order of a channel's writes to one line, because
a later write can carry newer bytes of the same row.

The L2 must return exactly one completion for each write, on the channel that
carried the write, in any order. At most 64 writes are outstanding on a
channel. ``l2_comp{w}_ready`` is high outside reset.

Resets in traffic
-----------------

``rst_core_n`` is also a link reset of the block's coherence interface. When
you assert it, the L2 and the interconnect must abandon this block's
outstanding writes and snoops. The block will never answer a snoop that it
accepted before the reset, and the L2 must not return a completion for a write
that the block sent before the reset, because the block reuses its write IDs
after it. A completion whose ID is not outstanding is taken, ignored and
counted in ``COMP_UNKNOWN``. The block's valid outputs fall with the reset
whether or not their transfers have happened, so the L2, the interconnect and
the L1s must accept a valid that is withdrawn during ``rst_core_n``.

The ``done`` that follows a core reset answers no acquire. Each core must
ignore a ``done`` for which it has no accepted acquire outstanding. The ``all``
before it tells every L1 that any of its lines may be stale.

A register request made during a ``clk_core`` reset is held and served after
the reset ends. A request acknowledged before the reset keeps its read data
until its handshake ends, and a write acknowledged before the reset is lost
with the register.

``rst_cfg_n`` asserted alone returns the register handshake to idle in both
domains and leaves the registers and the traffic alone. ``cfg_ack`` is low
while it is asserted.

Scan
----

The block has 21 scan chains on ``scan_in[20:0]`` and ``scan_out[20:0]``. You
shift them at 100 MHz in the ``shift`` mode, with both clocks at 10 ns,
``scan_en`` at 1 and both resets held high.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
     - clock
   * - 0 to 15
     - the banks' chains, bank ``b`` chain ``k`` on bit ``4b+k``
     - ``clk_core``
   * - 16 to 19
     - the top's four chains
     - ``clk_core``
   * - 20
     - the top's register-port chain
     - ``clk_cfg``

The reset synchronizer flops are not scan flops and are on no chain. Every
clock gate takes ``scan_en`` at its test enable, so every scan flop is clocked
during shift.

Hand-off views
--------------

The Makefile builds the views of ``wcb_top`` that you need to place, connect
and time the block in the chip.

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS
     - layout for the chip's stream-out merge
   * - LEF
     - outline, pins and routing blockages for chip placement and routing
   * - Liberty
     - timing model of the ports for chip timing
   * - netlist
     - gate-level Verilog for chip simulation and equivalence
   * - SPEF
     - extracted parasitics for chip timing
   * - SDC
     - clocks, modes and port constraints that the block is signed off with

Power and bumps
---------------

The positions at which the chip's bumps must feed the block's power grid are
given in the floorplan document (Saker-WCB floorplan, section Power grid).
