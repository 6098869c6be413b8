Saker-WCB integration notes
===========================

``wcb_top`` is the write-combining buffer of one four-core cluster in ASAP7. It
is a hard macro of 238.572 x 190.890 um that contains four placed copies of
the partition ``wcb_bank`` and, in the spine between them, the top's own logic
and the two log SRAMs. Its ports, registers and protocol are specified in the
Saker-WCB interface document, and its pins, bumps and power grid in the
Saker-WCB top floorplan document. These notes give what you need to place,
connect, time, supply and test the block in the chip.

Both levels are signed off in release 1.1, at commit a14aecf. Its release
run (run record Release 1.1 sign-off) took both levels from a new clone to
GDS and gave SIGNOFF PASS for ``wcb_bank`` (the bank run below) and for
``wcb_top`` (the top run), with nothing open and every figure compared with
the record that the whole runs of commit 050bd87 wrote. The layouts of the
two commits are the same. The hand-off views were written in the release
build at commit 36328f5, which mends only the hand-off's TT libraries. A figure below comes from one of these runs, or
from one of the project's own checks on the same layouts, named beside it.
Release 1.0 (commit 43a78fe) stays buildable, and its notes are in the
release notes.

Release 1.2 changes one thing that you see at the ports. Every byte
``l2_wr{w}_data[8i+7:8i]`` whose ``l2_wr{w}_be[i]`` is low is zero, in every
write on either channel and after every reset (Saker-WCB interface, section
L2 writes and completions). In release 1.1 such a byte carries whatever the
bank's data macros last held there. Release 1.2 is an ECO on the routed top
of 1.1 and has a sign-off level of its own, ``wcb_top_eco`` (section Views
of release 1.2). The figures in these notes are those of release 1.1.

Release 1.4 changes one register: ``AGE_LIMIT`` resets to 8 instead of 16
(Saker-WCB interface, section Registers). After a reset with no register write
since, a line that only the age limit drains reaches the L2 in about half the
time, and the interface states the bound (section Draining). If your software
writes ``AGE_LIMIT`` after every reset, nothing that you see changes. Release
1.4 also carries spare cells in both levels for later metal-only changes
(section Spare cells). Release 1.4 is commit eff3f03: all eight sign-off
levels passed its release run from a new clone (run record "Release 1.4
sign-off").

Release 1.5 changes the order in which a bank drains its lines: it chooses
the line first, urgent lines before others and the oldest among them, and
then waits for the drain credits of all its dirty rows, where release 1.4
passed over a line with two dirty rows while it had only one credit. Behind
a slow L2 a line with two dirty rows no longer waits for as long as younger
lines keep arriving, and the bound of section Draining holds for every line.
The bank is placed and routed again with the same outline, pins and spare
clusters, and the top of release 1.4 takes it with 43 hold buffers (section
Views of release 1.5). Nothing else that you see at the ports or registers
changes.
Release 1.5 is commit 1e869ec: all ten sign-off levels passed its release
run from a new clone (run record "Release 1.5 sign-off").

The neighbours of the block must keep the rules in these sections of the
Saker-WCB interface document.

.. list-table::
   :header-rows: 1

   * - neighbour
     - rule
     - section
   * - L2
     - one completion per write on its channel, and a channel's writes to
       one line kept in order
     - L2 writes and completions, Epochs and ordering
   * - L2 and interconnect
     - this block's outstanding writes and snoops abandoned when
       ``rst_core_n`` is asserted
     - Reset
   * - cores
     - a ``done`` without an accepted acquire ignored
     - Reset, Invalidates and acquires
   * - L2
     - in release 1.1 only, bytes whose enable is low dropped
     - L2 writes and completions

Hand-off views
--------------

``make handoff`` writes the views of each level of each speed grade into
``build/handoff/900mhz/wcb_bank``, ``build/handoff/900mhz/wcb_top``,
``build/handoff/1ghz/wcb_bank`` and ``build/handoff/1ghz/wcb_top``. The file
names are the same in both grades. You instance the block from the views of
``wcb_top`` of one grade, and you take every view from that grade's folder,
because each grade's top was timed with its own grade's bank.
``make handoff-900mhz`` writes the 900 MHz grade alone. Release 1.2 wrote the
same files one folder higher, without the grade. Those of ``wcb_bank`` are needed only to
work inside a partition. The target fails when a view is missing or empty,
when a DEF, GDS or partition view differs from what the sign-off run read,
or when an SDC read back into the timer on the final database gives setup or
hold slack more than 1 ps from the sign-off's. In the release build all
eight read-back figures (two modes, setup at SS and hold at FF, two levels)
equalled the sign-off's. The layouts, the pins of the top, the order of the
flops on each scan chain and every timing view differ from release 1.0, so
take all views of one release together.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - database and DEF
     - the routed and filled layout
   * - GDS
     - the merged layout stream
   * - LEF
     - abstract with the outline, pins and blockages
   * - Liberty
     - timing views at slow, typical and fast, with the clock tree in every
       arc from a clock pin
   * - netlist
     - gate-level Verilog with and without the physical-only cells
   * - SPEF
     - extracted parasitics for the SS, TT and FF RC corners
   * - SDC
     - one stand-alone file for each mode (``func``, ``shift``) and corner
       (SS, TT, FF), written by the timer. The port budgets count from the
       register nearest the mean clock arrival at that corner, as sign-off
       takes it, so time each corner with its own file. Release 1.0 had one
       file for each mode.
   * - kit
     - the kit set-up script and the SRAMs' simulation models
   * - manifest
     - ``MANIFEST.tsv``: every file with its size and SHA-256, the commit,
       the tool versions and each level's sign-off verdict
   * - guide
     - ``README.rst``: the files, how to run the kit set-up script, and the
       SDC read-back

Views of release 1.2
~~~~~~~~~~~~~~~~~~~~

In release 1.2 the top's database, DEF, GDS, netlist, parasitics and SDC come
from the ECO level ``wcb_top_eco`` and its sign-off, and the manifest names
that level. The bank's views are those of release 1.1, and the ECO's top is
timed with them. The ECO adds the 512 mask gates and a buffer for each byte
enable whose path needs one, takes out the fill cells where they stand, and
routes the nets that they touch. The top's ports, pins, outline and clock
tree, and the placement of every cell of 1.1, are those of release 1.1, and
the ECO's sign-off checks them against the routed 1.1 top. The ECO's timing
and sign-off figures are in the run record Zeroed L2 byte lanes ECO.

Views of release 1.4
~~~~~~~~~~~~~~~~~~~~

In release 1.4 the two folders come from these levels, and the manifest names
the level that each view was signed off as:

.. list-table::
   :header-rows: 1

   * - folder
     - ``wcb_bank`` views from
     - ``wcb_top`` views from
   * - ``build/handoff/900mhz``
     - ``wcb_bank_spares``, the bank of release 1.1 with spare cells
     - ``wcb_top_metal``, the top of release 1.2 with spare cells and the
       metal-only change of ``AGE_LIMIT``
   * - ``build/handoff/1ghz``
     - ``wcb_bank_1ghz``, the grade's timing ECO on ``wcb_bank_spares``
     - ``wcb_top_1ghz``, the grade's timing ECO on ``wcb_top_metal``

``wcb_top_spares``, the top with spares before the metal-only change, has a
sign-off level of its own but is not handed off. It is the base from which a
later metal-only change starts. The ports, pins, pin order and outline of both grades are
those of release 1.3, which every [frozen] table of release 1.4 holds, but
every database, GDS, netlist, parasitics file and timing view changes, so you
take all views of release 1.4 together.

Views of release 1.5
~~~~~~~~~~~~~~~~~~~~

In release 1.5 the two folders come from these levels:

.. list-table::
   :header-rows: 1

   * - folder
     - ``wcb_bank`` views from
     - ``wcb_top`` views from
   * - ``build/handoff/900mhz``
     - ``wcb_bank_eco``, the repaired bank placed and routed again in the
       outline and with the pins of ``wcb_bank_spares``, with spare cells
     - ``wcb_top_bank_eco``, ``wcb_top_metal`` with 43 hold buffers at the
       epoch sequencer's report registers and behind the core-clock inputs
   * - ``build/handoff/1ghz``
     - ``wcb_bank_1ghz``, the grade's timing ECO on ``wcb_bank_eco``
     - ``wcb_top_1ghz``, the grade's timing ECO on ``wcb_top_bank_eco``

The bank's LEF is the same byte for byte as in release 1.4, and the top's
ports, pins, pin order, outline, clock tree and the placement of every cell
of release 1.4 are kept, which the [frozen] tables hold. Every other bank
view, and the top's databases, GDS, netlists, parasitics and timing views,
change, so you take all views of release 1.5 together.

The 1 GHz grade
~~~~~~~~~~~~~~~

Release 1.3 adds a 1 GHz grade of release 1.2 (``clk_core`` at 1.000 ns). It
is a timing ECO on the routed 900 MHz databases, so the footprint, the LEF,
the pins and their order, the bump points, the supply grid and the clock
trees are those of release 1.2, and you can put either grade in the same
place at chip level. The function is release 1.2's, and rates and latencies
are the same in cycles, so the drain gives 64 GB/s.

What differs is in the timing views, the power and the drop:

* the SDC of each mode and corner carries the 1.000 ns clock and the grade's
  bounds on the register handshake and the resets (1.000 ns);
* the bank's Liberty views come from the 1 GHz bank, whose ``dr_valid``
  output path is faster, and the top's port timing comes from a top with
  SLVT cells on its failing paths, one clock buffer on each of four clock
  leaves ahead of the two L2 outstanding-write counters, and one hold
  buffer;
* power on the workload rises with the clock, and the static drop is judged
  against 0.45% in the bank and 2.05% at the top instead of 0.5% and 2.0%.

The port budgets of the block are unchanged in picoseconds (stores 445 ps,
snoop 555 ps, L2 500 ps, L1 invalidates 445 ps, register port 5 ns). You must
meet them at 1.000 ns on your side. Figures of both grades side by side are
in the run record "1 GHz grade timing ECO". From release 1.5 the grade is made
from ``wcb_bank_eco`` and ``wcb_top_bank_eco`` (section Views of release 1.5),
so it carries their spares, the reset value of ``AGE_LIMIT`` of release 1.4
and the drain order of release 1.5. The
grade's ECO leaves every spare LVT, unconnected and in its place.

Spare cells
-----------

From release 1.4 both levels carry spare cells in their base layers, so that
a fix found after tape-out can be made in the metal masks alone. Spares stand
in clusters. Each cluster holds one cell of each of ten common functions and
one tie cell, all LVT, and some bank clusters also hold a scan flop. Spares
are named ``spare_<cluster>_<function>`` (``spare_4_ao22``), their tie cells
``spare_tie_<cluster>`` and the tie nets ``spare_tie_<cluster>_net``. New fill
in the gaps around them is named ``SPARE_FILLER_*``.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - each cluster
     - cells
     - spare map, written by
   * - ``wcb_bank_spares``, and ``wcb_bank_1ghz`` made from it in release 1.4
     - 24, on a grid below the SRAM block and at its sides
     - ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``,
       ``AOI21x1``, ``OAI21x1``, ``XOR2x2``, ``AO22x1`` and ``TIELOx1``,
       with an ``SDFHx1`` in clusters 0 to 2, 8 to 10 and 16 to 21
     - 276
     - ``build/wcb_bank_spares/orfs/reports/asap7/wcb_bank/base/spare_map.csv``,
       ``make bank-spares-layout``
   * - ``wcb_bank_eco``, and ``wcb_bank_1ghz`` made from it from release 1.5
     - the same 24
     - the same, with an ``SDFHx1`` in clusters 0 to 2, 8 to 11, 13, 14 and
       16 to 19
     - 277
     - ``build/wcb_bank_eco/orfs/reports/asap7/wcb_bank/base/spare_map.csv``,
       ``make bank-eco-gds``
   * - ``wcb_top_spares``, and ``wcb_top_metal`` and ``wcb_top_1ghz`` made
       from it
     - 28, on a grid of 7 by 2 in each half of the spine, clear of the middle
       channel and of 3 um at each port edge
     - the same, without a flop
     - 308
     - ``build/wcb_top_spares/orfs/reports/asap7/wcb_top/base/spare_map.csv``,
       ``make top-spares-layout``

Each line of a spare map gives the cluster, the instance, its master and the
lower-left corner of the cell in um from the die's origin. Every logic cell of
the bank lies within 13.40 um of a cluster (13.55 um in ``wcb_bank_eco``) and
every logic cell of the top's
spine within 18.81 um (run record "Spare cells"). The maps are not among the
hand-off views, so you take them from a build of the release.

These rules hold for every spare:

* Every input is tied low to the tie cell of its cluster, also the flop's D,
  SI and SE, and every output is left open.
* No spare is on a scan chain. The scan shift check leaves out the spare
  flops that a written list names, and fails when a listed flop drives
  anything.
* A spare flop's clock pin joins an ungated ``clk_core`` leaf that drives no
  port register and no partition boundary register, with at most two spare
  flops on a leaf and a register of that leaf within 25 um. Every register
  stays clocked, and the clocks of the port and boundary registers keep their
  bounds. The top has no leaf that qualifies, so its clusters hold no flop,
  and 12 bank clusters found none (11 in ``wcb_bank_eco``).
* The spares, their tie cells and tie nets are marked dont-touch in the
  database, so that later repairs leave them.
* A spare flop that a later change uses must be stitched into a chain in
  metal.

The written lists are these:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``spares/wcb_bank.toml``, ``spares/wcb_bank_eco.toml``,
       ``spares/wcb_top.toml``
     - the number of clusters and the functions of each, which the spare map
       check holds each layout to
   * - ``spares/wcb_bank_spare_flops.txt``,
       ``spares/wcb_bank_eco_spare_flops.txt``,
       ``spares/wcb_top_spare_flops.txt``
     - the spare flops that the scan shift check leaves out (12 in
       ``wcb_bank_spares``, 13 in ``wcb_bank_eco``, none at the top)
   * - ``spares/wcb_top_metal_used.txt``
     - the spares that release 1.4's metal-only change connects:
       ``spare_3_ao22``, ``spare_4_and2``, ``spare_4_ao22`` and
       ``spare_4_or2``

``make spares-map-checks`` checks every level that carries spares: the cells
of each cluster by function, the largest distance from a logic cell to a
cluster (15 um in the bank, 20 um at the top), every input tied and every
output open, and for ``wcb_top_metal``, ``wcb_top_bank_eco`` and
``wcb_top_1ghz`` that exactly the listed spares are connected. Release 1.4 builds the new logic of bits 3 and 4
of ``age_limit`` from those four spares. The AO32 and OA33 that held the old
logic stay in place with their outputs open, and no cell was added, removed,
moved or resized. The spares that a later change can take at the top are
those of the spare map less the used list.

Clocks
------

In the ``func`` mode ``clk_core`` runs at 1.111 ns (900 MHz) and ``clk_cfg``
at 10 ns (100 MHz), asynchronous to it. In the ``shift`` mode both run at
10 ns with ``scan_en`` at 1 and both resets held high. Timing used 30 ps of
setup and 10 ps of hold uncertainty and 5% OCV on cells and nets, with setup
and hold at SS (0.63 V, 100 C), TT and FF.

The constraints set no source latency on either clock. Every port budget
counts from the mean clock arrival at the block's own port registers, so the
insertion from the clock pin to those registers lies inside the block. You
must clock the registers that face the block's ports at the same time as the
block's port registers, and any difference between the two comes out of the
budget or the hold margin. The Liberty views carry the tree in every arc from
a clock pin, so you can balance your tree against them.

.. list-table:: Insertion and skew at the top's port registers (top run, sign-off ``clocks``)
   :header-rows: 1

   * - clock
     - port registers
     - corner
     - mean insertion (ps)
     - largest distance from the mean (ps)
     - bound (ps)
   * - ``clk_core``
     - 2,088
     - SS
     - 347.4
     - 15.2
     - 55.6
   * -
     -
     - TT
     - 255.5
     - 10.4
     - 55.6
   * -
     -
     - FF
     - 205.0
     - 11.0
     - 55.6
   * - ``clk_cfg``
     - 51
     - SS
     - 133.3
     - 0.4
     - 500
   * -
     -
     - TT
     - 96.6
     - 0.4
     - 500
   * -
     -
     - FF
     - 76.9
     - 0.4
     - 500

Over all 10,933 clock pins of the top run the register skew at SS was
24.6 ps and the worst clock slew at TT 30.3 ps (bound 60 ps). Release 1.0 had
304.9 ps of insertion at SS. Release 1.1's tree is 42.5 ps longer, because
its partitions' own trees are longer and its nets keep the default spacing.

Partitions on the top's tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each copy of ``wcb_bank`` builds its own tree from its ``clk_core`` pin
(Saker-WCB top floorplan, section Partition clock tree). In the bank run its
registers sit at a mean of 210.7 ps at SS, 151.8 ps at TT and 119.4 ps at FF
after that pin, with 7.3 ps of skew at its 689 port registers at SS. The top's
tree brings each copy's pin 151 to 156 ps at SS after the ``clk_core`` port,
so that the copy's registers line up with the top's registers on its boundary.

``make check-clock-top`` adds each copy's pin arrival to the insertion that
the bank's timing view states and compares the sum with the top's 1,985
registers on that copy's boundary. It reads late arrivals without derates,
which is why its figures lie about 10 ps above the sign-off's means. Run for
these notes:

.. list-table::
   :header-rows: 1

   * - copy
     - SS pin + view (ps)
     - SS top registers, mean (ps)
     - SS difference (ps)
     - FF pin + view (ps)
     - FF top registers, mean (ps)
     - FF difference (ps)
   * - ``u_bank0``
     - 156.0 + 198.4 = 354.4
     - 361.5
     - -7.1
     - 90.8 + 117.6 = 208.4
     - 210.7
     - -2.3
   * - ``u_bank1``
     - 151.0 + 198.2 = 349.2
     - 361.6
     - -12.4
     - 88.4 + 117.5 = 205.9
     - 210.7
     - -4.8
   * - ``u_bank2``
     - 154.1 + 198.3 = 352.4
     - 362.3
     - -9.9
     - 89.1 + 117.5 = 206.7
     - 211.0
     - -4.4
   * - ``u_bank3``
     - 152.4 + 198.2 = 350.6
     - 362.4
     - -11.8
     - 89.8 + 117.5 = 207.3
     - 211.0
     - -3.7

The bound is 30 ps, and the check ended ``PASS wcb_top``. The same check on
the bank alone, at a clock slew of 60.4 ps at its pin, put the view's stated
insertion 15.4 ps below its port registers' mean at SS and 4.9 ps below it at
FF. The view's early insertion (95.9 ps at SS) follows the SRAMs' own branch
at the root of the bank's tree.

From release 1.1 the bank gives every input but ``bank_id`` and the scan
ports a minimum input delay of 20 ps, because each is launched by a top
register whose clock-to-Q at FF is about 28 ps (run record Bank hold buffers
after the leaf re-stitch, SRAM tap and input budget). The top keeps those
inputs driven from registers clocked with the bank's port registers, and
``make check-flat`` holds the margin across the boundary. This is internal to
the block. The top's own inputs keep a minimum input delay of 0, since what
drives them is yours to state.

The sign-off times the top with the bank's views. ``make check-flat`` times
it flat instead, with the routed bank's netlist and parasitics in every copy
(run record Flat timing and clock insertion across the hierarchy). The whole
run of release 1.1 gave the figures below, and TNS was 0 in every case.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func SS
     - +89.9
     - +20.4
   * - func FF
     - +296.0
     - +4.3
   * - shift SS
     - +698.3
     - +28.5
   * - shift FF
     - +891.6
     - +6.0

Port budgets
------------

A budget is the part of the period given to your side of a port, counted
from the mean clock arrival at the block's port registers. Every input and
output also has a minimum of 0 ps. For an input you must deliver the value
within the budget after that edge and hold it at least until that edge. For an
output your wire, logic and register setup must fit in the budget, and your
register's hold must be met without any delay credited from the block. The
block was timed with a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on
every port. Your chip timing with the hand-off views covers another driver or
load, but the budgets hold only for these.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - func, in and out
     - shift, in and out
   * - stores
     - ``st{c}_*``
     - ``clk_core``
     - 445 ps
     - 5 ns
   * - snoop
     - ``snp_*``
     - ``clk_core``
     - 555 ps
     - 5 ns
   * - L2 writes and completions
     - ``l2_wr{w}_*``, ``l2_comp{w}_*``
     - ``clk_core``
     - 500 ps
     - 5 ns
   * - L1 invalidates
     - ``inv{c}_*``
     - ``clk_core``
     - 445 ps
     - 5 ns
   * - register port
     - ``cfg_*``
     - ``clk_cfg``
     - 5 ns (50%)
     - 5 ns
   * - scan
     - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk_core``
     - 555.5 ps (50%)
     - 5 ns
   * - scan
     - ``scan_in[20]``, ``scan_out[20]``
     - ``clk_cfg``
     - 5 ns
     - 5 ns

The resets are asynchronous. In the ``func`` mode each reset input must reach
the first flops of its synchronizers within 1.111 ns, with no hold check. In
the ``shift`` mode both are held high.

The register port is a four-phase handshake between ``clk_cfg`` and
``clk_core``. You must keep ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
stable while ``cfg_req`` is high, because the core side takes them behind the
synchronized request (Saker-WCB interface, section Registers).

.. list-table:: Worst slack of each level
   :header-rows: 1

   * - figure
     - wcb_top (top run)
     - wcb_bank (bank run)
   * - setup at SS, func
     - +80.5 ps (from ``l2_wr1_ready`` into the arbiter's in-flight count)
     - +89.1 ps
   * - output setup at SS, func
     - +176.3 ps
     - +182.1 ps
   * - hold at FF
     - +8.7 ps
     - +11.1 ps
   * - output hold at FF
     - +50.4 ps
     - +50.1 ps
   * - setup at SS, shift
     - +704.9 ps
     - +4,645 ps

Latency and throughput
----------------------

The testbench measures these figures at the ports of ``wcb_top`` without
contention. Latency is counted as in Saker-WCB interface, section Latencies
and rates, and the rates over the steady window of the workload run, from
442 to 2,664 ns (2,000 cycles). The figures come from the sign-off's
testbench runs of the RTL (``+test=latency`` and ``+test=workload``) in the
top run. The bank run, which runs the same testbench with the bank in each
copy, gave the same figures, and both equalled the recorded ones.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - snoop request to response
     - at most 6 cycles
     - 5 cycles
     - ``+test=latency``
   * - drain pick to L2 data flit
     - at most 5 cycles
     - 4 cycles
     - ``+test=latency``
   * - stores, four ports, no bank conflicts
     - 4 a cycle
     - 4.000 a cycle
     - ``+test=workload``
   * - snoops
     - 1 a cycle
     - 1.000 a cycle
     - ``+test=workload``
   * - rows drained, both channels
     - 2 a cycle (57.6 GB/s)
     - 2.000 a cycle
     - ``+test=workload``

The sign-off's gate-level runs took the same 12 testbench runs through the
synthesized and the final netlist of each level, from four start states
each, and passed. Their logs print the same five figures in both runs, but
the sign-off records only those of the RTL runs.

Supply
------

The block has one supply, VDD with VSS as its ground. You feed it from bumps
on M9, the top layer of the block's grid.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - straps
   * - wcb_bank
     - M1, M2
     - rails of the rows
   * -
     - M5, M6
     - 0.12 and 0.288 um at a 5.4 um pitch, and a 0.504 um M5 strap over
       the middle of each SRAM
   * -
     - M6 pins
     - 13 supply pins of each net
   * - wcb_top
     - M1, M2
     - rails of the spine's rows
   * -
     - M5, M6
     - 0.12 um at 2.16 um and 0.288 um at 4.32 um in the spine, M5 also over
       the log SRAMs
   * -
     - M7
     - 0.544 um at 5.4 um over the whole die, one VSS and VDD pair
       straddling each partition's centre line
   * -
     - M8, M9
     - 2.0 um at 6.0 um over the whole die

Bumps
~~~~~

The grid was signed off with 16 um bumps in eight rows that alternate between
VDD and VSS, five to a row, 20 of each net (Saker-WCB top floorplan, section
Power grid, which gives every centre). The sign-off feeds each net at 384
points, one every 2 um along each own-net M9 strap under a bump, eight to a
strap and two or three straps to a bump. ``make check-feeds`` confirms that
these points lie on the routed straps, and ended ``PASS`` for these notes. If
your bumps sit elsewhere, the top's drop must be analysed again at your
points.

Static drop
~~~~~~~~~~~

The requirements allow 2.5% of static drop per rail. Because the drops of the
two levels add, the limit is shared out, 0.5% to the partition and 2.0% to
the top.

.. list-table::
   :header-rows: 1

   * - rail
     - wcb_bank (bank run)
     - wcb_top (top run)
     - sum
     - limit
   * - VDD
     - 0.35% (2.48 mV)
     - 1.74% (12.2 mV)
     - 2.10%
     - 2.5%
   * - VSS
     - 0.29% (2.00 mV)
     - 1.81% (12.7 mV)
     - 2.09%
     - 2.5%

In release 1.5 the 900 MHz grade reads 0.36% (2.49 mV) and 0.28% at the
repaired bank, whose M5 straps stand 0.408 um further right so that a pair
reaches the rails beside the SRAM row's right end, and 1.75% and 1.81% at the
top, 2.10% and 2.09% summed; the 1 GHz grade reads 0.40% and 0.31% at the bank
and 1.935% and 2.007% at the top, 2.33% and 2.32% summed, against 0.45%, 2.05% and 2.5%.

The two analyses join at the partition's M6 supply pins. The bank run feeds
the bank's grid over its 13 M6 pin shapes of each net as ideal supplies, so
its figure is the drop from those pins to the bank's worst cell (an SRAM's
supply pin on VDD, a fill cell on VSS). The top run draws each copy's whole
power, 38.25 mW from the bank run, at the middle of each of those pins, together with the top's own
cells and log SRAMs, and feeds the grid at the bump points. Its worst figures
lie at those pins (``u_bank0`` for VDD, ``u_bank3`` for VSS). The partition's
drop adds to the drop at its pins, so the sum of the two worst figures is the
one held against 2.5%.

Both analyses are static and treat the feed points as ideal. The drop of the
bumps, the package and anything above M9 is not in these figures. The
percentages are of 0.7 V, the supply at which the analysis ran with power at
TT. The same millivolts against the SS supply of 0.63 V would sum to 2.33% on
VDD and 2.33% on VSS, although the current would also fall with the supply,
which that sum leaves out.

Resets
------

Each reset is active low and asynchronous, and is sampled by a two-flop
synchronizer in every domain that it resets. Clocks must run while a reset is
asserted and released. What the ports do during and after each reset is
given in Saker-WCB interface, section Reset.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized into
     - minimum low time
     - cleared
     - not reset
   * - ``rst_core_n``
     - ``clk_core``
     - 4 ``clk_core`` cycles (4.4 ns)
     - every valid, state, pointer, count and credit of the ``clk_core``
       domain: the state, urgent, dirty, written and outstanding bits and the
       age of every entry, the bank and port queues, the crossbar's credits,
       both epochs (to 0) and their store counts, the log's fill counts and
       walker, the arbiters' outstanding IDs, the snoop response and
       invalidate queues, and the registers (to the reset values in
       Saker-WCB interface, section Registers)
     - the contents of all 22 SRAMs (row data and byte-valid masks, log line
       addresses), the tag, epoch and age phase of every entry, the bank's
       age matrix, and the data and address registers of the pipelines and
       queues
   * - ``rst_cfg_n``
     - ``clk_cfg`` and ``clk_core``
     - 4 ``clk_cfg`` cycles (40 ns)
     - the handshake state on both sides
     - the held address, write flag, write data and read data, ``cfg_rdata``,
       and the registers, which ``rst_core_n`` resets

The synchronizer flops have no reset in either domain. A register that is not
reset is loaded before it is read, so its old value never reaches a port,
with one exception in release 1.1: the bytes of an L2 write whose enable is
low. In release 1.2 they are zero, and the output register is loaded during
reset so that no other value survives one.

You may assert either reset alone at any time, also in mid-traffic, and both
together, and release them in either order. These cases were run:

* the testbench holds both low from time zero, releases ``rst_cfg_n`` and
  then ``rst_core_n`` three ``clk_core`` cycles later, and its runs
  ``core_reset``, ``cfg_reset`` and ``random_resets`` assert each reset alone
  in mid-traffic for 4 to 40 cycles of its clock (both sign-off runs),
* the four-state reset check (``make check-reset``, the RTL part run for these
  notes) holds each reset for exactly its minimum and releases ``rst_core_n``
  first. All 20 control outputs were 0 or 1 in each of the 100 cycles after.

Resets of the two domains that overlap in mid-traffic were not run.

Scan
----

The block has 21 chains on ``scan_in[20:0]`` and ``scan_out[20:0]``. You
shift them in the ``shift`` mode at 10 ns (100 MHz) on both clocks, with
``scan_en`` at 1 and both resets held high. The shift constraints time the
two clocks as one 10 ns waveform with their rising edges together. Every
flop except the ten synchronizer flops is on a chain, and every clock gate
takes ``scan_en`` at its test enable. Chains are stitched by location after
global placement, then stitched again after the clock tree, leaf by leaf in
order of falling clock arrival at FF, so that few hops join two leaves and
those launch no earlier than they capture. Each chain keeps its ports, its
length and its clock, so the table below is the same as in release 1.0; the
order of the flops on a chain is not.

.. list-table:: Chains of the routed layouts (own scan shift check, these notes)
   :header-rows: 1

   * - bits
     - chains
     - clock
     - flops a chain
     - ``scan_out`` against ``scan_in``
   * - 0 to 15
     - bank ``b`` chain ``k`` on bit ``4b+k``
     - ``clk_core``
     - 1,323
     - inverted
   * - 16, 17, 18
     - the top's
     - ``clk_core``
     - 2,716
     - true
   * - 19
     - the top's
     - ``clk_core``
     - 2,717
     - inverted
   * - 20
     - the register port's front end
     - ``clk_cfg``
     - 52
     - true

A chain is inverted when it holds an odd number of inversions, so the bits
leave it complemented. The longest chain needs 2,717 shift cycles, 27.2 us at
10 ns. The check (``make check-scan-top`` and ``make check-scan-bank-final``)
traced all 32,085 scan flops of the top onto the 21 chains and shifted 2,917
cycles through them in the simulator at 10 ns, with no bit wrong at any
output. It ended ``PASS 21 chains shift`` for the top and ``PASS 4 chains
shift`` for the bank alone.

The equivalence checks of the sign-off compare the netlists with
``scan_en`` at 0 and leave ``scan_out`` out, so the chains rest on the shift
check alone. Capture is not part of the targets, and no capture mode is
timed.

Withdrawn SRAM shape
--------------------

The memory release withdraws the 64x256 single-port shape
(``fakeram7_64x256``). ``make kit`` runs the kit set-up script, which copies
the installed ASAP7 platform into ``build/kit/asap7`` and leaves the shape
out. Every flow step of both levels reads that copy. The script drops the
shape's LEF, Liberty and Verilog model, removes its entry from the kit's SRAM
list, fails when any file of the copy still names the shape or when the
installed kit has no view of it, and writes a manifest. The manifest of the
copy now in the build folder reads:

.. code-block:: text

   withdrawn fakeram7_64x256
   dropped lef/fakeram7_64x256.lef
   dropped lib/NLDM/fakeram7_64x256.lib
   dropped verilog/fakeram7_64x256.sv
   edited ram/cva6.cfg

The withdrawn-shape check reads the RTL before synthesis and the netlist
after it, at both levels, and the bank's placed DEF, and fails the build on
any instance of the shape. ``make check-tests``, part of ``make ci``, sees it
fail on the test input ``tests/cases/withdrawn_shape.v``, a row store built
on the shape. Run on that input for these notes, it reported:

.. code-block:: text

   check_withdrawn: FAIL tests/cases/withdrawn_shape.v: instance u_row_ram of the withdrawn shape fakeram7_64x256
   check_withdrawn: FAIL

For these notes it was run on both final netlists
(``python3 scripts/check_withdrawn.py`` with the bank's and the top's
``6_final.v`` from ``build/wcb_bank/orfs/results/asap7/wcb_bank/base`` and
``build/wcb_top/orfs/results/asap7/wcb_top/base``):

.. code-block:: text

   check_withdrawn: build/wcb_bank/orfs/results/asap7/wcb_bank/base/6_final.v: no instance of fakeram7_64x256
   check_withdrawn: build/wcb_top/orfs/results/asap7/wcb_top/base/6_final.v: no instance of fakeram7_64x256
   check_withdrawn: PASS

The block uses 22 SRAMs: five ``fakeregfile_64x64`` in each bank and two
``fakeram_256x64`` in the spine.

Estimates
---------

These figures are estimates:

* Every path through an SRAM is timed on the SRAM's typical-only view, with
  10% derates in place of the 5% on other cells.
* SRAM power is the kit views' figure together with the specification's
  estimate (1.5 mW per 64x64, 2.5 mW per 256x64). The bank run gave 38.2 mW
  for the bank, 32.4 mW of it in its SRAMs, and the top run 179.1 mW for the
  whole block on the workload at TT, with each copy of the bank counted at the
  bank run's figure (release 1.0: 38.4 and 179.8 mW). The drop figures follow
  from these.
* Power activity comes from a simulation without cell delays, so glitch power
  is left out.

Known weaknesses and open items
-------------------------------

No sign-off check and no own check fails. These weaknesses stand:

* Four mutants of the top survive (29 of 30 caught, 17 of 20 of the control
  draw). Run in lockstep with the design, none changed an output in any
  cycle. Sequential equivalence with the design at the top's ports stayed
  undecided for each within 22 to 30 minutes, with no difference within 22
  steps (run record Equivalence of the top's surviving mutants).
* Hold buffers are 2,813 of the 119,886 placed cells (27,198 of 142,841 in
  release 1.0). Some of them protect endpoints that would meet hold at the
  sign-off's parasitics without them, because the flow repairs on its own
  estimate with a margin (run record Release 1.1 against release 1.0).
* The top's routing margin is small: the spine's rows are 80.5% full at global
  route, and the route ends with no edge over the reserve, but trials with small
  changes ended with one to five (run record Routing margin at the top). A
  change that adds cells to the spine must be routed again before it is taken.
* In release 1.1, bytes of an L2 write whose enable is low can carry bytes of
  earlier stores, also from before a core reset, and the L2 must drop them.
  Release 1.2 sends them as zero (Saker-WCB interface, section L2 writes and
  completions).
* The flow's own drop estimate (``make top-ir``) reads about a third of the
  sign-off figure and serves only to compare grids.
* The hold margin at FF is thin: +8.7 ps at the top, +11.1 ps in the bank and
  +4.3 ps in the flat timing across the hierarchy.
* ASAP7 has no LVS deck and no antenna rules. LVS traced the GDS's metal to
  the cells' pins, and the top's LVS did not look inside the partitions.
* The kit's SRAMs have no layout, so DRC and LVS took them as their LEF pins.
* The DRC deck ran on 96 of the top's 480 windows and on 36 of the bank's 96.
* In the bank run the equivalence of the netlist with the RTL rests, for 5 of
  16,943 compare points, on 20,000 random cycles in place of a proof.
