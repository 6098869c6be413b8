Top floorplan with the log SRAMs at the inner end of the drain halves
=====================================================================

The top was synthesized against an interim view of the partition (LEF and
slow Liberty written from the bank's global placement, 114.264 x 72.360 um) and
placed through detailed placement with the log SRAMs standing in the spine
with their inner edges 2 um short of the middle of each column's port edge.
Every core's store and invalidate pins were spread over the whole width of its
partition. A global route without clock tree or scan chains then failed.

.. code-block:: text

   Total          2117244        760956           35.94%            15 /  9 / 23698
   Tightest area (52.4, 118.6) (54.7, 120.8) um: 238% of what detailed routing can fill;
   5.5% of the die is above 100%.

The overflow stood in two columns over the SRAMs, from the bottom of the die
to the top. The partition's abstract closes M1 to M6 over the whole partition,
so the spine carries all horizontal wiring, and over an SRAM only M6 is left.
About 1,000 nets crossed each SRAM: the drain pins above it, on their way to
the arbiter at the spine's end, and the store queues, which the placer had
spread to both sides of it because their pins spanned the whole partition.
An earlier trial on a stand-in partition view had routed with little overflow
only because that view left M6 open over the partitions.

Two changes were tried, each from the same netlist.

.. list-table::
   :header-rows: 1

   * - log SRAMs
     - store and invalidate pins
     - overflow (tracks)
     - die above 100%
   * - inner end of the drain halves
     - whole partition width
     - 23,698
     - 5.5%
   * - inner end of the drain halves
     - store halves only
     - 5,607
     - 8.9%
   * - outer ends of the spine
     - store halves only
     - 1,952
     - 7.3%
   * - outer ends of the spine
     - from the SRAM's inner edge to the centre group
     - 100
     - 0.2%

With the pins on the store halves alone, 242 pins shared 42 um of M7 over
each partition and the vertical overflow moved there. The last row became the
floorplan (see the run record of the first placed top). Clock tree, scan
chains and repair buffers were not in any of these routes.
