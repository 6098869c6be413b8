First floorplan and global placement of wcb_bank
================================================

The bank at commit 737962c was taken through the floorplan, the scan swap,
macro placement, taps, the power grid, the first global placement with scan
stitching, pin placement and timing-driven global placement
(``make ci-bank``). The whole CI part, from an empty build folder, took 58 s
at 4 threads: 4 s of synthesis, 10 s of floorplan, 20 s of placement, 30 s of
checks, timing and equivalence.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cell area after scan
     - 3,237 um2
   * - macros
     - 1,170 um2
   * - core
     - 112.104 x 70.200 um (260 rows), aspect 1.60
   * - starting utilization
     - 56.0%
   * - die
     - 114.264 x 72.360 um (1.08 um margin)
   * - macro row
     - 55.9 um wide, bottom at 43.248 um, top 0.032 um under the core edge
   * - pin channels
     - two of 6.0 um, no rows, soft blockages 3 um deep at the mouths

All 630 signal ports are on the bottom edge on M3 and M5: 237 store and
snoop ports on the right half, 343 drain ports on the left half, the clock at
the middle. The four chains have 1,323 flops each. The floorplan check passes
every item.

Timing after global placement
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS
     - +15.6 ps
   * - setup TNS
     - 0
   * - hold WNS (ideal clock, before repair)
     - +18.4 ps
   * - density overflow
     - 0.0996
   * - SLVT share of cells
     - 0.2%
   * - after detailed placement
     - +37.2 ps, no placement violation

The target of at most 56 ps of negative slack is met with margin. The latest
paths, for the RTL owners:

* B1 match to the B1 register's load enable, 1,028 ps of 1,044: the 40-bit
  tag and epoch compare over 32 entries (``u_tags.g_entry[*].u_entry.tag``)
  makes ``hit`` and ``any_free``, which give ``b1_advance`` and ``b1_load``,
  and the load enable then fans out through three buffer levels to the 187
  bits of ``u_store.b1_payload``. The fan-out costs 260 ps of the path. A
  copy of the enable for each quarter of the payload, or a payload register
  that loads on ``head_valid`` alone while B1 is empty, would take most of it.
* The same match to ``u_queue.read_pointer``, 90 ps of slack.
* ``bank_id`` straight into the snoop match and the urgent bits, 95 ps of
  slack. The port is tied at the top, so this path is constant in use.
* Pick and drain, the report word and every output port have 160 ps or
  more.

Cause and fix
-------------

The supply check failed at first on this stage with hundreds of unconnected
rail pieces, because cells after global placement are not yet on rows. The
check now judges the grid as the floorplan built it at this stage, and the
cells' own rails from detailed placement on.

Not run here: clock tree, routing, hold repair and the fast corner. The early
sign-off run stops because ``designs/wcb_bank.json`` does not exist yet.
