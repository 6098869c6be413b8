Global route of the placed bank
===============================

The 6 um pin channels were sized from a count of tracks, not from a route:
two macros put 416 signal pins on M4 into each channel, and the channel and
the M5 over the macros must carry them down to the logic. To judge that
before the clock tree exists, the detailed placement of commit 310829b was
routed globally with the clock as a plain net (``make bank-route-probe``).

.. list-table::
   :header-rows: 1

   * - layer
     - usage
   * - M2
     - 17.3%
   * - M3
     - 31.9%
   * - M4
     - 33.6%
   * - M5
     - 25.8%
   * - M6
     - 33.1%
   * - all
     - 28.6%

The first routes overflowed 3,785 tracks on 2,123 edges. Five extra passes
took that to zero, and no part of the die stays above capacity. The tightest
area is at 52.4 to 54.7 um by 13.7 to 16.0 um, in the logic below the macro
row near the clock pin, at 98% of what detailed routing can fill, and not in
a channel. Setup slack after detailed placement is +120.9 ps.

The channels and their mouths route, so their width stays at 6 um. Not run:
the clock tree, hold repair, the buffers that the macros' hold will need at
their inputs, and detailed routing, which decide the channels in the end.
