Zeroed L2 byte lanes ECO
========================

Release 1.2 zeroes every byte of an L2 write whose enable is low. The change is
an ECO on the routed top of release 1.1 (Saker-WCB design specification,
section Disabled byte lanes): ``make eco-gds`` applies ``eco/rtl.patch`` and
``eco/tb.patch`` to a copy, synthesizes the patched top, and runs
``eco/eco.tcl`` on the routed 1.1 top with the parasitics of its sign-off. The
figures below come from the build of commit 79bb30e in the working build
folder. The release run of that commit from a new clone is recorded in
"Release 1.2 sign-off".

Paths before the edit
---------------------

``make worst-paths`` on the 1.1 layouts, with the two groups that this ECO
added to ``scripts/path_groups.tcl``, at the sign-off's parasitics:

.. code-block:: text

   worst_paths: L2 output register  func  +230.2  +18.3  u_bank1/dr_valid -> u_l2_arbiter1.l2_wr_data[239]
   worst_paths: L2 write ports      func  +284.5  +50.9  u_l2_arbiter1.l2_wr_data[164] -> l2_wr1_data[164]

Release 1.0's drain group read +206.5 ps, so 1.1's longer clock insertion did
not cost these paths. Each byte enable's input net is driven by an INVx1 or a
NAND2x1 next to its own register, between 10 and 30 um from the eight data
registers of its byte, which spread over up to 35 um of the channel's pins.

Buffering the byte enables
--------------------------

The script first adds the 512 AND gates, places them with every 1.1 cell
locked, routes the changed nets globally and reads the slack of each byte's
eight data inputs on the global routes. That estimate read the whole design
7 ps short of the sign-off (+72.9 against +80.0 ps). With the enables
unbuffered the output registers' worst setup fell from +230.4 ps at the
sign-off's parasitics to +75.5 ps on the global routes. Even allowing for the
estimate, that is more than the 90 ps that the plan expected, since each
enable's driver is an X1 cell that now drives nine loads.

Two settings were compared on the same database:

.. list-table::
   :header-rows: 1

   * - enables buffered
     - output registers' worst setup at global route
     - worst bytes after buffering
   * - none
     - +75.5 ps
     -
   * - 19, where the unbuffered byte kept under 150 ps
     - +104.1 ps
     - channel 1 bytes 16 and 25 at +104.1 and +115.6 ps
   * - all 64
     - +101.3 ps
     - buffers placed in full rows, farther from the centroid

A BUFx4f at the centroid of a byte's eight gates saved 15 to 50 ps on the
bytes that needed it, and cost a few picoseconds on bytes whose enable lay
close to its gates. The ECO therefore buffers the 19 bytes that keep less than
150 ps unbuffered (``ECO_BUFFER_MARGIN_PS``), so that the output registers stay
clear of the top's worst path with the estimate's error to spare.

Placement, route and fill
-------------------------

The spine's rows near the L2 pins are full, so the detailed placer moved 91 of
the 512 gates more than 12 rows, the farthest 11.1 um, and 11 of the 19
buffers, the farthest 8.9 um. No 1.1 cell moved. The incremental global route
of the 1,088 changed nets left one gcell edge one track over the reserve after
the gates (with free tracks), and none after the buffers. The detailed router
took four passes from 32 violations to none. 694 fill and decap cells stood
where new cells went; the other 20,749 were put back under their own names and
places, and 438 new fill cells closed the gaps.

No ``repair_timing`` pass followed, because the global routes left no
violation (setup +72.9 ps, hold +8.6 ps over the whole design). The buffering
above is the ECO's only repair.

Sign-off
--------

``signoff run signoff/wcb_top_eco.toml --record`` gave SIGNOFF PASS with 31
checks passed in 35 min, with ``frozen`` reporting no change to ports, pins,
pin order, outline, clock tree or placement:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 86 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wcb_top_eco: 31 passed; not applicable: antenna, rebuilt, record

Equivalence of the final netlist with the patched synthesis and with the
patched RTL proved all 10,927 registers, 910 outputs and 1,266 macro inputs.
The testbench's 12 runs passed on the RTL and, in ``gatesim``, on both
netlists. The fault case ``tests/cases/eco_mask_removed.patch`` failed the
bench. ``make eco-checks`` passed every own check of the routed top on the
ECO's top: SLVT share, scan shift through 21 chains, clock insertion against
the partitions, flat timing, floorplan, feed points and the four-state reset
simulation of the patched synthesis.

The patched testbench fails on release 1.1's RTL in all 12 runs
(``make eco-bench-old-rtl``), for example::

   ERROR cycle 930: l2_wr0 row 20000000444 byte 0 is 10 with its enable low, 16 disabled bytes are not zero

Release 1.1 against the ECO
---------------------------

Sign-off figures come from the whole runs of ``wcb_top`` (release 1.1, the
record of commit 050bd87, equal to the working build's) and ``wcb_top_eco``
(above). Worst paths come from ``make worst-paths`` and ``make
eco-worst-paths``, and flat timing from ``make check-flat`` and ``make
eco-checks``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO
   * - cells added, removed, resized, moved
     -
     - 531 (512 AND2x2, 19 BUFx4f), 0, 0, 0
   * - nets rerouted
     -
     - 1,127
   * - placed cells at the top
     - 36,854
     - 37,385
   * - setup at SS, functional / shift
     - +80.5 / +704.9 ps
     - +77.1 / +704.9 ps
   * - hold at FF, functional and shift
     - +8.7 ps
     - +8.8 ps
   * - flat setup at SS, functional / shift
     - +89.9 / +698.3 ps
     - +88.7 / +698.3 ps
   * - flat hold at FF, functional / shift
     - +4.3 / +6.0 ps
     - +4.9 / +6.4 ps
   * - worst path into the L2 output registers, setup / hold
     - +230.2 / +18.3 ps
     - +112.2 / +26.2 ps
   * - worst path out of the L2 write ports, setup / hold
     - +284.5 / +50.9 ps
     - +285.5 / +51.1 ps
   * - global route, edges over the reserve at its end
     - 0
     - 0
   * - routed wire
     - 476,272 um
     - 482,616 um
   * - power on the workload
     - 179.08 mW
     - 179.22 mW
   * - static drop, VDD / VSS, top alone
     - 1.743 / 1.808%
     - 1.743 / 1.808%
   * - static drop summed with the bank's, VDD / VSS
     - 2.10 / 2.09%
     - 2.10 / 2.09%
   * - DRC, LVS, router violations
     - 0
     - 0
   * - turnaround on 4 threads
     - 137.8 s, ``make top-gds`` in a new clone from synthesis, the bank's views given
     - 35.6 s, ``make eco-gds`` in the same clone, after 16.7 s of synthesis

The new worst path of the output registers runs from ``u_bank1/dr_valid``
through the pick logic and the enable multiplexer to ``eco_lane_enable1_25``
and ``eco_lane_mask1_200``. Its enable net leaves an INVx1 at a slew of
104 ps. The design's worst setup path, ``l2_wr1_ready`` to
``u_l2_arbiter1.in_flight[6]``, lost 3.4 ps although none of its cells changed.
Why was not traced. Its nets lie beside the rerouted enables and the router
may have moved them. The rebuild of the 1.1 top in the new clone gave the
same DEF (4d44b06d24b3) as the release, and the clone's ECO the same DEF as
the working build's (6b4ac465134d).

Weaknesses
----------

* The sign-off bench runs in a simulator that starts the macros at zero, so
  rows that were never written read as zero there. Only the four-state runs
  of ``make eco-bench-old-rtl`` see those bytes as unknown.
* The bench takes at most twelve runs, so the directed case runs at the end of
  ``+test=core_reset`` (and alone as ``+test=stale_lanes``). Its second phase
  shows that the rows after the reset were stale, but not the order in which
  the entries were reused. Its first L2 write comes 23 cycles after the reset
  ends, not in the first few cycles, because it waits for all 16 stores.
* The 91 gates placed more than 12 rows from their registers add wire to the
  data paths, which still keep +112 ps.
