Saker-WCB release 1.0
=====================

Release 1.0 is the write-combining buffer of one four-core cluster in ASAP7
at 900 MHz, at commit 43a78fe. It contains the top level ``wcb_top``
(238.572 x 190.890 um) with four placed and mirrored copies of the hardened
partition ``wcb_bank`` (114.264 x 72.360 um). Each bank holds 32 line entries
and five ``fakeregfile_64x64`` SRAMs for row data and byte masks. The spine
between the partitions holds the four store ports, the store crossbar, the
epoch sequencer, the snoop front end, the invalidation log with its two
``fakeram_256x64`` SRAMs, the two L2 arbiters and the register port. The
design has 22 SRAMs and 142,841 placed cells at all levels, fill, tap and
endcap cells aside. Its function is given in the Saker-WCB interface document
and its micro-architecture in the Saker-WCB design specification.

Sign-off
--------

Both levels passed ``signoff run --release`` in one ``make signoff`` from a
new clone of commit 43a78fe with an empty build folder:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

.. code-block:: text

   SIGNOFF PASS wcb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The command took 69.8 min on 15 cores, with 4 threads for each sign-off
run.

Nothing was open: ``signoff/pending`` is empty, and the release bars allow
no pending row. The record check compared every main figure with
``runs/signoff.csv``, which the whole runs of commit 0305913 had written, and
all lay within it (run records Release 1.0 sign-off and Whole sign-off of
both levels under the outline goals). The same command ran the project's own
checks of the routed levels and wrote the hand-off, whose slack read-back
matched the sign-off.

Hand-off
--------

``make handoff`` writes the views of both levels under ``build/handoff``
from the signed-off build, and fails when a view is missing or empty, when a
DEF, GDS or partition view differs from the inputs that the sign-off run
recorded, or when an SDC read back into the timer gives slack more than 1 ps
from the sign-off's.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.odb``, ``LEVEL.def``
     - routed and filled database and its DEF
   * - ``LEVEL.gds``
     - layout merged with the cells; the top's holds the partition's
   * - ``LEVEL.lef``
     - abstract, the partition's as the top uses it and the top's for the
       cluster
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS, TT and FF, one corner to a session
   * - ``LEVEL.v``, ``LEVEL_physical.v``
     - final netlist without and with the physical-only cells
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the parasitics that the sign-off timing read at each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - stand-alone constraints of each mode, written by the timer
   * - ``kit/kit_setup.py``, ``README.rst``
     - the kit set-up script and how to run it
   * - ``models/``
     - simulation models of both SRAMs
   * - ``MANIFEST.tsv``
     - every file with its size and SHA-256, the commit, the tool versions
       and the verdict of each level's whole run

How to use the views is given in the Saker-WCB integration notes.

Figures
-------

Figures are from the release run. Setup is at SS (0.63 V, 100 C) and hold at
FF, with 5% OCV, 30 ps setup and 10 ps hold uncertainty. Paths through an
SRAM use its typical-only view, and power and drop use estimated SRAM power,
so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - wcb_bank
     - wcb_top
   * - setup slack at SS, func
     - 0 at 1.111 ns
     - +113.3 ps
     - +87.7 ps
   * - hold slack at FF
     - 0
     - +8.2 ps
     - +4.7 ps
   * - flat timing across the hierarchy, setup SS and hold FF
     - 0
     -
     - +95.1 ps, +5.1 ps
   * - static drop, VDD and VSS
     - 0.5% and 2.0%, 2.5% in sum
     - 0.40%, 0.42%
     - 1.75%, 1.81% (sums 2.15%, 2.22%)
   * - port register skew at SS
     - 55.6 ps
     - 7.9 ps
     - 10.7 ps
   * - clock slew at TT
     - 60 ps
     - 26.0 ps
     - 32.9 ps
   * - die area
     - 8,270 and 45,545 um2
     - 8,268.1 um2
     - 45,541.0 um2
   * - placed cells
     -
     - 24,488
     - 44,889
   * - power on the workload at TT
     -
     - 38.4 mW
     - 179.8 mW
   * - stores, snoops and rows a cycle
     - 4, 1, 2
     - 4, 1, 2
     - 4, 1, 2
   * - snoop and drain latency
     - 6 and 5 cycles
     - 5, 4
     - 5, 4
   * - coverage of lines and branches
     - 90%
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control draw
     - 85%, 70%
     - 100%, 100%
     - 96.7%, 85%

Known weaknesses and open items
-------------------------------

No sign-off check and no own check fails. These items stand:

* Hold buffers are 27,198 of the 142,841 placed cells (run record Hold
  buffers by the endpoint that they protect). Most protect scan hops between
  flops on different clock-tree leaves, because the chains are stitched
  before the tree is built. Stitching the chains again by leaf after the
  tree, tapping the bank's SRAM clocks earlier and a 20 ps minimum input
  delay at the bank's inputs were estimated to save about 12,000 of them.
  They are the first target of area and power recovery after this release. A
  probe that re-stitches the bank's chains by leaf (off by default) left
  1,367 of the bank's 4,153 with timing met, but the top did not yet route
  with it (run record Scan chains stitched by clock leaf).
* Four mutants of the top's draw survive. None changed an output in
  lockstep simulation, and sequential equivalence with the design at the
  top's ports stayed undecided for each within 22 to 30 minutes (run record
  Equivalence of the top's surviving mutants).
* Bytes of an L2 write whose enable is low can carry bytes of earlier
  stores. They are undefined, and the L2 must drop them (Saker-WCB interface,
  section L2 writes and completions).
* The hold margin at FF is thin, +4.7 ps at the top and +8.2 ps in the bank.
* ASAP7 has no LVS or antenna deck of its own. LVS traced the GDS's metal to
  the cells' pins, the top's LVS did not look inside the partitions, and the
  kit's SRAMs have no layout. The DRC deck ran on 96 of the top's 480
  windows and 36 of the bank's 96.
* The flow's own drop estimate (``make top-ir``) reads about a third of the
  sign-off figure and serves only to compare grids.
* The partition's timing views are written from the router's extraction,
  which reads about 9% more wire capacitance than the sign-off's.

Rebuilding
----------

Every view rebuilds from the committed files. From a clone, with the
sign-off command, OpenROAD-flow-scripts and the tools in the tool notes
installed, make ``build`` an empty folder (or a link to one), then run:

.. code-block:: text

   make signoff

This builds the run-time kit, both levels from RTL to GDS, the partition's
views, runs both whole sign-offs, the own checks and ``make handoff``. The
runs repeat exactly at the pinned thread count, so the DEFs come out byte
for byte the same.
