Scan chains stitched by clock leaf
==================================

The bank's four scan chains and the top's five are stitched by location after
the first global placement, before the clock tree exists, so most hops join
flops on different leaves of the tree. The record "Hold buffers by the
endpoint that they protect" finds that 3,086 of the bank's 4,153 hold buffers
and 9,876 of the top's 10,586 sit on such hops. This probe stitches the chains
again after the clock tree and before the hold repair, leaf by leaf, and
builds the bank to GDS with it. The released design is unchanged.

The re-stitch
-------------

``flow/common/scan_leaf_stitch.tcl`` runs in the repair hook after the clock
tree (``cts_repair.tcl`` of each level), once the constraints are read again
and the clocks are propagated. It is off unless you set ``SCAN_LEAF_STITCH=1``
on the make command line:

.. code-block:: text

   make bank-gds bank-views SCAN_LEAF_STITCH=1
   make top-gds SCAN_LEAF_STITCH=1

The variable is part of the clock tree step's stamp at both levels, so
setting or clearing it rebuilds that step and whatever follows.

The step reads the chains from the stitch report of the placement
(``scan_chains.txt``) and keeps each chain's ports, its length and its clock
domain. A leaf is the net on a flop's clock pin. Its arrival is the mean over
its flops at the FF scene (``SCAN_LEAF_SCENE``), midway between early and
late. Within a domain the flops are cut into columns of the chains' lengths,
leaf by leaf from left to right. Each column then takes its leaves in order
of falling arrival, so that every hop between two leaves launches no earlier
than it captures, and within a leaf each flop goes to the nearest free one.
The columns go to the chains in the assignment that puts the least wire
between the ports and the columns' ends. ``SCAN_LEAF_GROUP`` can cut each
column, bottom to top, into groups of that many flops, and leaves the hop
between two groups to the hold repair. It is 0 by default, which keeps each
column whole.

Each chain keeps the net behind its ``scan_in`` buffer. At the other end the
walk back from ``scan_out`` stops at the first net that also feeds logic,
because the top's repair hangs functional loads on the port buffers, and the
step fails if what it leaves behind holds an odd count of inverters.
Buffers and inverters that fed only an old hop are removed. The step fails
if a hop between two leaves of one group would capture later than it
launches.

With the variable at 0, every layout step of both levels was run again on
this branch, since their settings files changed. ``6_final.def`` and
``6_final.v`` of the bank and the top match the released ones byte for byte,
and the bank's views match too.
The bank's GDS differs only in its time stamps, and KLayout's layout
comparison finds the same geometry.

Bank results
------------

The probe bank was built with ``make bank-gds bank-views SCAN_LEAF_STITCH=1``
at commit 63fee8b, every layout step from the released synthesized netlist,
which this clone's build folder had made again byte for byte. The later
commits of this branch give the same ``6_final.def``. The released figures are those of the
release build and its whole sign-off run. The probe's sign-off figures come
from ``signoff run signoff/wcb_bank.toml --only slack,electrical -j 4 --out
build/signoff-bank-slack``, and the hold buffers from ``make
hold-buffers-bank`` on that run's FF parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - released
     - probe
     - source
   * - hold buffers
     - 4,153 (3,517 after the tree, 636 after global route)
     - 1,367 (865 and 502)
     - flow logs, ``make hold-buffers-bank``
   * - hold buffers on scan hops
     - 3,086
     - 161
     - ``make hold-buffers-bank``
   * - hops between leaves (with buffers)
     - 3,502 (2,826)
     - 245 (141)
     - ``make hold-buffers-bank``
   * - endpoints below the hold margin before the repair after the tree
     - 3,449
     - 788
     - flow log, clock tree step
   * - placed cells
     - 24,488
     - 21,717
     - cell table
   * - cell area
     - 3,732.1 um2
     - 3,560.5 um2
     - flow figures of ``6_final``
   * - setup slack, func at SS
     - +113.3 ps
     - +96.7 ps
     - sign-off
   * - setup slack, shift at SS
     - +4,669.3 ps
     - +4,652.7 ps
     - sign-off
   * - hold slack, func and shift at FF
     - +8.2 ps
     - +11.0 ps
     - sign-off
   * - hold slack at SS
     - +15.4 ps
     - +33.0 ps
     - sign-off
   * - clock latency, mean at SS and FF
     - 196.5 ps, 111.9 ps
     - 197.3 ps, 112.4 ps
     - flow figures of ``6_final``
   * - clock skew over the registers at SS and FF
     - 18.1 ps, 15.4 ps
     - 17.4 ps, 15.2 ps
     - flow figures of ``6_final``
   * - scan wire, flop to flop between placed cell centers
     - 11,505 um
     - 19,464 um
     - flow log, clock tree step
   * - routed wire
     - 169,716 um, 258,384 vias
     - 180,635 um, 253,875 vias
     - router log
   * - global route
     - 1 gcell edge 1 track over the reserve, with free tracks
     - 3 gcell edges 3 tracks over the reserve, with free tracks
     - global route log
   * - router DRC
     - 0
     - 0
     - router log
   * - electrical checks
     - PASS
     - PASS, 13 of 13
     - sign-off
   * - scan shift check
     - PASS, 4 chains of 1,323
     - PASS, 4 chains of 1,323
     - ``make check-scan-bank-final``

The re-stitch saves 2,786 hold buffers and 2,771 placed cells in each bank,
so the four copies would save 11,144 of the design's 27,198 hold buffers and
about 11,080 of its 142,841 placed cells. That last figure assumes that the
top stays as it is, which was not reached (see below). The scan wire grows by
about 8 mm in each bank, and the routed wire by 6.4%. Setup slack falls by
16.6 ps. The worst setup path is the same port path in both layouts, from
``bank_id[1]`` into the ``urgent`` flag of a ``u_tags`` entry, and its logic
is 19 ps slower after the repair sized and placed it differently. It does not
touch a scan hop.

Lines from the probe's clock tree step and the hold buffer script:

.. code-block:: text

   scan leaf: 5292 flops of 4 chains on 246 leaves of clk_core at fast
   scan leaf: 245 hops between leaves, 0 of them capture later than they launch
   scan leaf: flop-to-flop wire 11505 um before, 19464 um after, between placed cell centers
   scan leaf: 2 buffers and inverters of old hops removed
   [INFO RSZ-0046] Found 788 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 865 hold buffers.
   hold_buffers: wcb_bank: scan hops of the level: 4 from a port or a partition, 104 other leaf bare, 141 other leaf with buffers, 5043 same leaf bare
   hold_buffers: wcb_bank: PASS 1367 buffers grouped

Of the 144 scan-hop endpoints that still have buffers (141 of them hops
between leaves), only 12 would miss without them at the sign-off's
parasitics, and the median is +7.7 ps without the buffers. The repair meets
its 10 ps margin on the placement estimate, and a hop between leaves of
nearly equal arrival still pays the derates on the parts of the two clock
paths that it does not share.

Two variants were built the same way and not kept. Taking the leaves of each
whole domain in one order of arrival, then cutting that order into chains,
gave 1,312 hold buffers and +97.5 ps of setup slack, but 24,474 um of scan
wire and 186,096 um routed. Groups of 200 flops (``SCAN_LEAF_GROUP=200``)
gave 18,018 um of scan wire and 179,790 um routed with 1,431 hold buffers,
because nearly every hop from one group to the next captures later than it
launches (23 of 24). Neither variant had a sign-off run.

Top
---

The top was stopped at global route. With the re-stitch the flow fails there
with GRT-0116, and it also fails with the probe bank's views and no
re-stitch. Each run below rebuilt the top's layout in this clone's build
folder on commit b9ed326, run D with the group option of commit e425938. The
released views and GDS were copies of the release build's, given through
``TOP_BANK_VIEWS`` and ``TOP_BANK_GDS``.

.. list-table::
   :header-rows: 1

   * - run
     - bank views
     - re-stitch
     - hold buffers after the tree
     - first routes overflow
     - end of global route
   * - released
     - released
     - no
     - 8,307
     - 21,852 tracks on 12,044 edges
     - 12 edges 12 tracks over, all with free tracks
   * - A
     - released
     - yes
     - 267
     - 36,450 tracks on 16,131 edges
     - fails, 13 tracks on 13 edges, 8 short of tracks
   * - B
     - probe
     - yes
     - 333
     - 28,222 tracks on 15,512 edges
     - fails, 63 tracks on 63 edges, 6 short of tracks
   * - C
     - probe
     - no
     - 7,955
     - 22,303 tracks on 13,399 edges
     - fails, 10 tracks on 10 edges, 7 short of tracks
   * - D
     - released
     - yes, groups of 200
     - 395
     - 37,301 tracks on 16,408 edges
     - fails, 15 tracks on 15 edges, 7 short of tracks

Run A differs from the release only by the re-stitch, since the top's netlist
is the released one. Its clock tree step reports:

.. code-block:: text

   scan leaf: 10917 flops of 5 chains on 320 leaves of clk_core clk_cfg at fast
   scan leaf: 318 hops between leaves, 0 of them capture later than they launch
   scan leaf: flop-to-flop wire 28478 um before, 30598 um after, between placed cell centers
   4_cts_before_repair: hold WNS -9.2 ps, TNS -46.6 ps

against a hold TNS of -7,947.6 ps before the repair in the release. The hold
saving at the top is as large as in the bank, but the first global routes
overflow 67% more, although the scan wire grows only 7%. At the fifth
congestion pass, nets that carry a scan hop make 349 of the 3,485 nets on
overflowing edges in the release and 707 of 4,721 in run D, so most of the
added overflow is on other nets. The added overflow lies near the top and
bottom edges of the die rather than in the spine. Its cause was not found.
Run C shows that the top, as released, does not route with the probe bank's
views either.

The first attempt at the top stopped on the walk back from ``scan_out[17]``,
whose port buffer also drives an inverter of the logic. That case is the
reason the walk stops at the first shared net.

Not run or not checked
----------------------

* The probe bank had no whole sign-off run, only slack and electrical. The
  DRC deck, LVS, power, IR drop, equivalence, the clock checks and the
  remaining groups were not run on it.
* The cell table counted the probe bank, but its comparison with the sign-off
  report failed, because a slack and electrical run writes no
  ``placed_cells``, ``synth_cells``, ``registers`` or ``logic_cells``.
* No equivalence check covers the re-stitched netlist. ``make bank-equiv``
  reads the placement before the clock tree.
* The scan shift check simulates without delays. Shift-mode timing is the
  sign-off's shift mode above.
* Power was not measured. The longer scan wire loads flop outputs that also
  switch in functional mode.
* The top did not reach detailed route, so it has no sign-off, hold buffer
  count after global route, shift check or wire figures.
* The sign-off configuration still gives the reason "the chains are stitched
  by location after the first global placement" for the scan ports.

Readiness
---------

The bank is good: 67% fewer hold buffers, setup and hold met at every
corner in both modes, no router DRC, and the chains shift. It is not ready
for the next release, because the top does not route. To take it into main:

* Find why the top's first routes overflow more after the re-stitch, and
  recover the routing margin that runs A to D lack, or limit the re-stitch to
  the bank and rebuild the top on the new bank views until it routes (run C
  fails today).
* Run a whole sign-off on both levels, with the power figure, and the top's
  shift check and hold buffer count.
* Add an equivalence check of the routed netlist with ``scan_en`` at 0, or
  extend ``make bank-equiv`` past the clock tree.
* Update the sign-off configuration's reason for the scan ports and the
  documents that describe the chains, and decide whether the option becomes
  the default.
