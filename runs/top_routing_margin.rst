Routing margin at the top
=========================

Release 1.0 of the top ended global route with 12 gcell edges over the
routing reserve, each with free tracks, and its repair's incremental route
left 116. The record "Scan chains stitched by clock leaf" found that the top
failed global route (GRT-0116) when its own chains were stitched again by clock
leaf (run A) and also with the probe bank's views alone (run C). This record
finds the causes of both failures, fixes them, and shows the top's global route
ending with no edge over the reserve.

Runs A and C were built again for this record in a clone of commit 222fced's
parent (d3443de, the 1.0 flow), with ``make top-grt`` and the views given
through ``TOP_BANK_VIEWS``, and gave the same overflow figures as the probe's
record. The maps below are drawn by ``make top-congestion`` from the router's
congestion reports: red marks a horizontal gcell edge over the reserve, blue
a vertical one, grey the partitions and the log SRAMs.

Run C: nothing in the bank's abstract changed
---------------------------------------------

The released and the probe bank's LEFs are the same file byte for byte (pins,
obstructions, and no M7 at all), so over the partitions the top has the same
M7 and nothing else in both. Only the timing views differ, which moves the
timing-driven placement and the repairs. Of the 10 edges that run C left over
at the end, 7 have no capacity at all and lie over the partitions, at the top
and bottom edges of the die. Each carries one store port's net:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:st2_data[126]
           comment: capacity:0 usage:1 congestion:1
           bbox = (39.9000, 0.0000) - (40.4700, 0.5700) on Layer -

Every one of the seven ports has its pin between 0.13 and 0.15 um from the
edge of an M7 supply strap, which is the two tracks of clearance that the pin
placement kept. The router's gcells are 0.57 um wide, so such a pin lies in a
column of gcells that the 0.544 um strap has nearly closed. Where another net
takes the column's last track, the port's net must step sideways into the next
column, and over a partition no horizontal layer is left: the step overflows an
edge of zero capacity, and no later pass can clear it. Which ports lose their
column depends on the order and weight that timing gives the nets, so any
change of views or repairs moves them.

.. image:: ../doc/images/wcb_top_congestion_run_c.png
   :width: 600

Run A: more first-route overflow, over the partitions
-----------------------------------------------------

Run A gave 36,450 tracks of first-route overflow against 21,852 in the
release. The map of the fifth congestion pass shows where the difference lies:

.. list-table::
   :header-rows: 1

   * - edges over the reserve, fifth pass
     - release
     - run A
   * - over the four partitions, horizontal
     - 338
     - 545
   * - spine and channels
     - 188
     - 225

.. image:: ../doc/images/wcb_top_congestion_1_0.png
   :width: 600

.. image:: ../doc/images/wcb_top_congestion_run_a.png
   :width: 600

The first map is the release, the second run A. Most of the added overflow is
the store and invalidate ports' nets stepping sideways over the partitions, as
in run C, and it ended the same way: 8 of the 13 edges left over had no
capacity. The rest of the first-route overflow is in the spine's middle.

The spine
---------

The 12 edges that the release left over lay in the middle of the spine (x from
97 to 125 um), on the horizontal layers, where the 1,186 nets between the two
halves of the die cross. The macro placer had put soft placement blockages 5.9
um into the spine from every partition and log SRAM, from the platform's
default halo of 10 um:

.. code-block:: text

   [WARNING MPL-0106] Wires would crowd the die, so cells keep off the fixed macros
   by their halos, up to 5.9 um, and fill 85.0 % of the free rows instead of 60.6 %.
   [INFO GPL-1003] Available Free Area          6476.6807
   [INFO GPL-1004] Minimum Feasible Density        0.9427 (cell_area / free_area)

Global placement saw 6,477 of the spine's 7,996 um2 of rows (81%) and packed
the cells to 94% in the middle, and the hold repair then brought the rows to
86%. The standard-cell utilization of the spine's rows (``make
top-utilization``, macros and blockages out, filler and tap cells apart):

.. list-table::
   :header-rows: 1

   * - stage
     - 1.0 logic
     - 1.0 hold buffers
     - 1.0 in all
     - 1.1 logic
     - 1.1 hold buffers
     - 1.1 in all
   * - placement
     - 76.6%
     - 0
     - 76.9%
     - 77.9%
     - 0
     - 78.2%
   * - clock tree
     - 77.9%
     - 6.3%
     - 84.6%
     - 79.1%
     - 0.2%
     - 79.6%
   * - global route
     - 78.0%
     - 8.0%
     - 86.3%
     - 79.2%
     - 0.9%
     - 80.5%

In all, taps included. The 1.1 columns are the release build of commit
01d7943.

Fixes
-----

Each fix was judged at global route, on a trial clone of the top, from the
macro placement on.

* Pins. An M7 pin on the top or bottom edge keeps out of every column of gcells
  that a strap enters (``TOP_PIN_GCELL``, 0.57 um), and pins on the opposite
  edge no longer block a track, since their wires run over other partitions.
  This took every zero-capacity edge away.
* Placement halo. ``MACRO_PLACE_HALO`` is 0 at the top, so global placement
  sees all rows. The rows keep their own 2 um from the partitions and 5 um
  from the log SRAMs.
* Channel. A soft placement blockage 10 um wide down the middle of the spine,
  under the column gap, leaves that strip to the nets that cross between the
  halves (``TOP_CENTRE_CHANNEL``).
* Grid. Every edge left over after those fixes lay in a column of gcells that
  an M5 strap crosses. Each strap has a via stack to the row rails every
  0.54 um, whose landing pads take M4 tracks, so such a column is the narrowest
  point for every net that crosses it. M5 went from 2.16 to 4.32 um and M6,
  whose straps take horizontal tracks themselves, from 4.32 to 8.64 um.
* Placement swelling. Routability-driven placement swells cells until the
  routing demand is 80% of the capacity (``-routability_target_rc_metric 0.8``),
  in place of 100%.
* Clock tree. A skew bound of 40 ps, as in the bank, was set so that the tree
  builder would balance the store ports' gated subtrees against the free
  leaves. An earlier version of this record gave a fall in the ports' hold
  buffers from a trial, but that trial's count was not kept, so the figure is
  withdrawn. Measured on the release 1.1 layouts (``make hold-buffers``), the
  bound did not balance the subtrees, and 382 buffers between registers remain
  in the store ports (368 in 1.0), at a median skew from launch to capture of
  31.5 ps (run record Release 1.1 against release 1.0, section Hold buffers
  that remain). The tree's nets no longer take the builder's double-spacing
  rule, whose 115 root nets took two tracks each. One of the last edges over the reserve read ``capacity:18 usage:16``,
  which only a net of double spacing explains.
* Bank ports. The bank's ports are placed three M5 tracks apart in place of
  two. At two, 127 of its store ports bunched in the 14 um next to the column
  gap, 10 to a micron, where the nets between the die's halves also pass, and
  the last edges over the reserve lay at the spine's edges there. The bank's
  own global route then also ends with no edge over the reserve (record "Bank
  hold buffers after the leaf re-stitch, SRAM tap and input budget").
* Hold buffers. The chains are stitched again by clock leaf after the tree at
  both levels (record "Scan chains stitched by clock leaf").

Trial runs
----------

All trials rebuilt the top from the macro placement to global route. Those
marked "re-stitched bank" used the bank of the scan leaf probe, those marked
"1.1 bank" the bank of this release, and those marked "1.0 bank" the released
views. Each row adds its fix to the row above unless it says otherwise. The
overflow is the count of edges over the reserve at the end of the first global
route and after the repair's incremental route.

.. list-table::
   :header-rows: 1

   * - run
     - bank views
     - change
     - hold buffers
     - edges over, first route
     - edges over, after repair
   * - release 1.0
     - 1.0
     -
     - 10,586
     - 12
     - 116
   * - C
     - re-stitched
     - none
     - 7,955 after the tree
     - fails, 10 (7 of zero capacity)
     -
   * - A
     - 1.0
     - top chains re-stitched
     - 267 after the tree
     - fails, 13 (8 of zero capacity)
     -
   * - 1
     - re-stitched
     - both re-stitched, pins clear of strap columns
     - 284 + 884
     - 55
     - 99
   * - 2
     - re-stitched
     - halo 0
     - 245 + 868
     - 225
     - 264
   * - E2
     - re-stitched
     - halo 0 and channel
     - 278 + 1,005
     - 33
     - 71
   * - E3
     - re-stitched
     - M6 at 8.64 um
     - 355 + 731
     - 21
     - 34
   * - E7
     - re-stitched
     - skew bound 40 ps
     - 294 + 793
     - 14
     - 19
   * - E10
     - re-stitched
     - swelling to 80%
     - 650 + 871
     - 0
     - 0
   * - 222fced
     - 1.1
     - as E10
     - 466 + 818
     - 5
     - 3
   * - V7, 884d95a
     - 1.1
     - M5 at 4.32 um
     - 441 + 815
     - 0
     - 0
   * - R2
     - 1.0
     - as 884d95a
     - 483 + 1,785
     - 2
     - 2
   * - 65b6c62
     - 1.1, ports three tracks apart
     - as 884d95a
     - 253 + 767
     - 1
     - 2
   * - R5
     - 1.0
     - clock tree without double spacing
     - 483 + 1,645
     - 0
     - 0
   * - b3b496e
     - 1.1, ports three tracks apart
     - as R5
     - 253 + 830
     - 0
     - 0
   * - 01d7943
     - 1.1, ports three tracks apart
     - port buffer put back, the release's flow
     - 273 + 908
     - 0
     - 0
   * - 01d7943
     - 1.0
     - the release's flow
     - 483 + 1,645
     - 0
     - 0
   * - 01d7943
     - re-stitched
     - the release's flow
     - 339 + 1,019
     - 0
     - 0

The last three rows are the release's flow on the three sets of views: the
top's global route ends with no gcell edge over the reserve on each, before and
after its repair. The runs on the 1.0 and the re-stitched views rebuilt the top
from synthesis on those views in clones of 01d7943 with ``make top-grt
TOP_BANK_VIEWS=...``, and the run on the 1.1 views is the release build.
Commit 01d7943 puts back a port buffer that timing-driven placement had
dropped on the 1.1 views, which the sign-off's ``electrical`` check wants
(``port_buffers``). On the other two views no port lost its buffer, and their
layouts are those of b3b496e. Each
log's first route ends with this congestion table, and no GRT-9010 line follows
the repair's route:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Total          2207612        822548           37.26%             0 /  0 /  0

The halo alone made the spine's middle worse, because the 5.9 um strips
along the partitions had carried crossing traffic with few cells of their own.
With the channel in their place the crossing traffic has a strip of its own.
Trials of a 16 um channel, of M6 at 12.96 um and of a swelling target of 70%
were each worse than the row above them in some run and are not kept.

Not run or not checked
----------------------

* The cause of run A's added first-route overflow is placed by the maps, over
  the partitions, and its mechanism by run C's edges. Why the re-stitch gives
  the store ports' nets a worse order at the first routes was not traced.
* The trials named E, V and R rebuilt the top from its macro placement on a
  top netlist synthesized on other views (E on the re-stitched bank, V on the
  1.1 bank before its ports were spread, R on the 1.0 bank), so their timing is
  indicative only. The three runs of b3b496e synthesized the top on their own
  views.
* The margin is thin: several trials ended with 1 to 5 edges over the reserve
  after changes that moved nothing near them, and the router stops its passes
  once no edge is short of real tracks, so an edge or two over the reserve can
  come back with any change to the top's cells.
* The counts of edges over the reserve come from the router's GRT-9010 lines;
  a route that leaves none prints none, and the final congestion table then
  reads 0.
