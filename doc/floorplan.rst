Saker-WCB top floorplan
=======================

The top level places the four ``wcb_bank`` partitions in two columns and two
rows. Each partition has its port edge on the spine, the horizontal band
between the rows, which holds all of the top's own logic and the two log
SRAMs. The scripts in ``flow/wcb_top`` find the partitions, the SRAMs and the
ports by query and derive every position from the partition's LEF, so the
figures below follow the partition's size. They are given for the partition
of 114.264 x 72.360 um that the bank's floorplan makes now.

Die and partitions
------------------

.. list-table::
   :header-rows: 1

   * - item
     - size
     - how it is set
   * - partition
     - 114.264 x 72.360 um
     - the bank's floorplan
   * - column gap
     - 9.960 um
     - at most 10 um, so that the mirrored column's M5 pins fall on the top's tracks
   * - spine
     - 46.170 um
     - 46 um, derived below, rounded up to whole rows
   * - die
     - 238.572 x 190.890 um
     - two partitions and the gap wide, two partitions and the spine high

The die is rounded up to whole sites (0.054 um) and rows (0.27 um), and the
core is the whole die. Rows stop 5 um from every macro at its sides and 2 um
at its top and bottom, so no row is left in the column gap, which is a routing
channel only.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
     - origin (um)
     - port edge
   * - ``u_bank0``
     - upper left
     - R0
     - 0, 118.530
     - bottom
   * - ``u_bank1``
     - upper right
     - MY
     - 124.224, 118.530
     - bottom
   * - ``u_bank2``
     - lower left
     - MX
     - 0, 0
     - top
   * - ``u_bank3``
     - lower right
     - R180
     - 124.224, 0
     - top
   * - log half 0 (``fakeram_256x64``)
     - left end of the spine
     - MY
     - 2.000, 74.445
     - pins face the centre
   * - log half 1 (``fakeram_256x64``)
     - right end of the spine
     - R0
     - 219.852, 74.445
     - pins face the centre

A partition's pin at x lies at origin + width - x in a mirrored copy. Since
the partition's tracks start where the top's do, the mirrored column's origin
is placed on the M5 pitch (0.048 um) at 2 x offset - width, and the gap is the
largest such distance up to 10 um. Pins on M3 can't meet their grid in both
orientations at once (the M3 and M5 conditions have no common solution), so the
partition should put its ports on M5 alone.

Each log SRAM stands at an outer end of the spine, under the drain half of its
column. The drain rows then drop straight into the L2 arbiter beside it, and
only the L2 channel's port wires pass over it on M6. With the SRAMs at the
inner end of the drain halves instead, the drain pins above them and the store
queues on both sides made global routing fail (see the run records).

Spine height
------------

Over a partition the top routes only on M7, which is vertical, so every signal
between the left and the right half of the die crosses the spine's centre line
on one of the horizontal layers M2, M4 and M6. The table counts those signals
from the data flow, with cores 0 and 2, banks 0 and 2, L2 channel 0 and log
half 0 on the left.

.. list-table::
   :header-rows: 1

   * - group
     - signals
   * - queue heads of the two far cores, to this column's crossbar registers (4 x 191)
     - 764
   * - snoop broadcast to the far column and the far banks' hits
     - 45
   * - line address and control to the far log half, and its read data
     - 94
   * - walker messages to the far invalidate channels, and their readies
     - 47
   * - drain epoch, bank reports and credits of the far column
     - 27
   * - drain controls from the registers, and status to them
     - 40
   * - scan chains and synchronized resets
     - 20
   * - total
     - 1,037

The tracks that through routes can use in each micron of spine height are
these.

.. list-table::
   :header-rows: 1

   * - layer
     - tracks per um
     - share for through routes
     - usable per um
   * - M2
     - 25.9 (7 tracks a row of 0.27 um)
     - 25%, the rest serves cell pins and rails
     - 6.5
   * - M4
     - 20.8 (0.048 um pitch)
     - 60%
     - 12.5
   * - M6
     - 13.1 (0.064 um pitch, less 16% under the supply straps)
     - 60%
     - 7.9
   * - total
     -
     -
     - 26.9

The 1,037 signals need 38.5 um. With a fifth of the height left to the
spine's own horizontal wiring this gives 46 um.

The placed top was counted and routed globally to check the derivation
(without clock tree or scan chains, with an interim partition view). In that
placement 1,186 nets have pins on both sides of the centre line, because the
placer splits some units across it. Global routing ends with 100 tracks of
overflow, at 0.2% of the die, and the tightest gcell at 108% of what detailed
routing can fill, at the right column's port edge. In an earlier trial on a
stand-in partition view, a spine of 52 or 56 um lowered the tightest gcell
only from 108% to 104 and 103%, because the peaks are local, so the spine stays
at 46 um.

.. list-table::
   :header-rows: 1

   * - cut (x in um)
     - where
     - nets across it in the placed top
   * - 10.4
     - over log half 0
     - 351
   * - 57.1
     - middle of the left column's port edge
     - 903
   * - 119.2
     - centre line, in the column gap
     - 1,186
   * - 181.4
     - middle of the right column's port edge
     - 903
   * - 228.2
     - over log half 1
     - 351

The cuts over the log SRAMs carry only the L2 channels' 351 port wires, on M6
and in the 2 um rows beside each SRAM.

Spine utilization
-----------------

The spine's rows are 191.052 x 41.850 um, or 7,995.5 um2. The table gives the
standard cells' share of them at each stage, with filler cells left out and
tap cells counted (``make top-utilization``). Releases 1.2 and 1.4 start from
the routed top of release 1.1, so their stages up to global route are those of
1.1. The last row counts logic cells alone on the final layout, with hold
buffers (0.9 point), fill and taps left out (``scripts/row_utilization.py`` on
the final DEF of ``wcb_top``, ``wcb_top_eco`` and ``wcb_top_spares``).

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0
     - release 1.1
     - release 1.2
     - release 1.4
   * - placement
     - 76.9%
     - 78.2%
     - as 1.1
     - as 1.1
   * - after the clock tree and its hold repair
     - 84.6%
     - 79.6%
     - as 1.1
     - as 1.1
   * - after global route and its repair
     - 86.3%
     - 80.5%
     - as 1.1
     - as 1.1
   * - final layout, logic cells alone
     - not measured
     - 79.2%
     - 79.8%
     - 80.2%, with spares

Hold buffers made 8.0 points of release 1.0's 86.3% and make 0.9 point of 1.1's
80.5%. In release 1.0 the macro placer also kept cells 5.9 um off every
partition and log SRAM by soft blockages, so global placement had only 81% of
the rows and filled them to 94%. Release 1.1 leaves global placement all rows
but a channel of 10 um down the middle of the spine, under the column gap, where
the nets between the halves of the die cross. That channel takes 5% of the
rows.

The margin that the spine needs was found by global routing, with the routing
reserve of a quarter of M2 and M3 and a sixth of M4 to M7 (record "Routing
margin at the top"). At 86% release 1.0 ended with 12 gcell edges over the
reserve and its repair with 116. Release 1.1 ends with none at 80.5%, and
trials between 79 and 81% ended with 0 to 5 edges over, all in the spine's
middle or at the partitions' port edges, until the M5 and M6 straps were
spread and the clock tree's double spacing was dropped. The spine therefore
needs its rows at no more than about 80% at global route, with global placement
free to use every row outside the channel. Any later change that adds cells to
the spine, hold buffers included, comes out of that margin.

Release 1.4's spares take 29.0 um2 of the spine, 28 clusters of 1.035 um2
(ten common functions and a tie cell, without a flop), which stand in sites
that filler cells held, so the fill fell by exactly that area and no cell
moved. A trial global route of the whole top with them ended with no gcell
edge over the reserve (run record "Spare cells"). The metal-only change and
the 1 GHz grade keep 80.2%.

Pins
----

Ports on the top and bottom edges are on M7, over the partitions and the gap,
and those at the spine's ends on M4 and M6 in turn. Each group is spread evenly
over the free tracks of its stretch, clear of the M7 supply straps. The pin
placer found no slots over the partitions, so the script places every pin
itself.

A pin on the top or bottom edge also keeps out of every column of global-routing
cells (0.57 um wide, counted from the die's origin) that an M7 strap enters.
Over a partition a pin's wire has only M7, so it can't step sideways into the
next column, and a column that a strap has nearly closed left such wires on
edges of no capacity at all. Pins on the opposite edge don't block a track,
since their wires run over the other partitions.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - stretch (um)
     - pins
   * - ``clk_core``
     - top
     - 1 um either side of the gap's centre (119.244)
     - 1
   * - ``snp_*``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``
     - top
     - 18 um either side of the gap's centre
     - 67
   * - ``st0_*``, ``inv0_*``
     - top
     - from 2 um inside log half 0 to the centre group
     - 242
   * - ``st1_*``, ``inv1_*``
     - top
     - from the centre group to 2 um inside log half 1
     - 242
   * - ``cfg_*``, ``scan_*``
     - bottom
     - 25 um either side of the gap's centre
     - 118
   * - ``st2_*``, ``inv2_*`` and ``st3_*``, ``inv3_*``
     - bottom
     - as cores 0 and 1
     - 242 each
   * - ``l2_wr0_*``, ``l2_comp0_*``
     - left
     - the spine, 1 um inside each partition
     - 351
   * - ``l2_wr1_*``, ``l2_comp1_*``
     - right
     - the spine, 1 um inside each partition
     - 351

Keeping the store and invalidate pins inside the SRAMs' inner edges keeps
each core's queue on the centre's side of its log SRAM.

Power grid
----------

The top routes signals on M1 to M7 and uses M8 and M9 for power only.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - where
   * - M1, M2
     - rails of the rows
     - spine
   * - M5
     - 0.12 um, 4.32 um pitch (2.16 um over the log SRAMs)
     - spine, and over the log SRAMs to reach their M4 supply pins
   * - M6
     - 0.288 um, 8.64 um pitch
     - spine
   * - M7
     - 0.544 um, 5.4 um pitch, VSS and VDD 1.2 um apart
     - whole die, with vias down to the partitions' M6 supply pins
   * - M8
     - 2.0 um, 6.0 um pitch, 1.0 um apart
     - whole die
   * - M9
     - 2.0 um, 6.0 um pitch, 1.0 um apart
     - whole die, VSS at 1.5 + 6.0 k um and VDD at 4.5 + 6.0 k um

The vias between M6 and M7 and between M7 and M8 have a cut pitch of
0.078 um, and those between M8 and M9 one of 0.114 um, because the DRC deck
wants wider spacing than the technology LEF.

Release 1.0 had M5 at 2.16 um and M6 at 4.32 um. Each M5 strap has a via
stack down to the row rails every 0.54 um, whose landing pads take M4 tracks in
the column of global-routing cells that the strap crosses, and every net that
crosses the spine passes those columns. The spine's cells draw a tenth of the
die's current, so the wider pitch costs little drop: the worst drop is at the
partitions' supply pins, where it was in release 1.0.

Each partition draws its current through its thirteen M6 supply pins of
each net, and the sign-off analysis takes a partition's current at the middle
of each pin. One VSS and VDD pair of M7 straps therefore straddles each
partition's centre line, 0.87 um to either side, so that the current reaches
M7 within a short run of M6. The 1.2 um between the pair keeps the tracks to
the partition's clock pin, which sits on that line. The pitch is found from the
placed partitions when the grid is built, and the copies on the right lie on
the same pitch within 24 nm. M8 and M9 are at their widest (2.0 um) with the
wide-metal spacing of 1.0 um.

The supply comes from 16 um bumps in eight rows that alternate between VDD and
VSS, 23.85 um apart.

.. list-table::
   :header-rows: 1

   * - row (y in um)
     - net
     - bump centres (x in um)
   * - 179.0, 131.2, 83.5, 35.8
     - VSS
     - 29.7, 72.9, 116.1, 159.3, 202.5
   * - 155.1, 107.4, 59.7, 11.9
     - VDD
     - 35.1, 78.3, 121.5, 164.7, 207.9

Bumps of one net are 43.2 um apart in a row and 47.7 um apart between rows.
Each bump covers two or three M9 straps of its own net. The sign-off
configuration feeds each of them every 2 um along the 16 um under the bump,
eight points a strap and 384 a net. ``flow/wcb_top/bump_feeds.py`` writes
these points from the routed grid (``make top-feeds``), and ``make
check-feeds`` fails when the configuration no longer matches the grid.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
     - run
   * - four bump rows, M7 to M9 at 10.8 um
     - 6.03%
     - 5.51%
     - first whole sign-off of the top
   * - eight bump rows, three feed points a strap
     - 3.71%
     - 3.86%
     - second whole sign-off of the top
   * - M8 and M9 at 6.0 um, M7 at 5.4 um, eight feed points a strap
     - 2.11%
     - 2.14%
     - drop run (``--only power,ir``) of a trial layout
   * - as above, M7 pairs straddling the partitions' centre lines
     - 1.75%
     - 1.81%
     - third whole sign-off of the top, which passed

The limit is the top's share, 2.0% of the 2.5% of static drop that the
requirements allow, since the partition's own 0.5% adds to it. The bumps must be moved with the die
if the partition changes size.

Partition clock tree
--------------------

Each partition builds its own tree from its ``clk_core`` pin at the middle of
the port edge. The tree is made of LVT BUFx12 cells, is priced on M5 while it
is built and is routed on M4 to M6. Its skew is bounded at 40 ps, so that the
tree builder spends none of it on data paths. The five SRAMs are kept off the
clock net while the tree is built, because the tree builder would give them a
tree of their own, clocked apart from the registers that feed them. Each SRAM
then gets a clock buffer of its own in the first row below its clock pins. The
clock tree step walks up the tree from the register leaf nearest to the pins
and taps the first net at which both pins lead the registers' mean by 30 ps at
FF on the placement estimate (``SRAM_CLOCK_LEAD_PS``), or else a branch of its
own at the root. The lead is needed because the write pins need 50 ps of hold
after ``wclk``, and it is taken from the setup margin of the write pins. The
placement estimate prices the long wire to the pins high, so every SRAM reaches
the root branch, and the routed lead is larger than the estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - SS
     - FF
   * - insertion delay, mean over the registers
     - at most 230 ps at SS
     - 212 ps
     - 120 ps
   * - register arrivals
     -
     - 204 to 221 ps
     - 113 to 127 ps
   * - skew over the registers
     - at most 40 ps
     - 17 ps
     - 14 ps
   * - SRAM clock pins, from the registers' mean
     - at least 30 ps ahead at FF, placement estimate
     - -89 to -91 ps
     - -42 to -44 ps

The figures are read on the routed and extracted partition of release 1.1
(flow figures of ``6_final``). The slew at the registers' clock pins is 27 ps
at TT. The top's trunk must reach each
partition pin earlier than the top's own registers by the partition's
insertion delay. The partition's timing views carry its tree in every arc
from ``clk_core``, so you balance the trunk against the views. They come from
the routed partition, written one corner to a session (``make bank-views``,
in ``build/wcb_bank/views``).
