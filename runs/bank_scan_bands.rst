Scan chains ordered in row bands
================================

In the first placement each chain ran up the left half of its column and
down the right half, with the flops of each half sorted by height alone.
Consecutive flops then sat anywhere across the half column, 2.7 um apart on
average at the final placement, and the four chains took 14.1 mm of wire
there. The hop at the stitching placement itself was not measured for that
order.

The stitching now walks each half in bands of four rows, serpentine, left to
right and back. At the placement where the chains are stitched the mean hop
fell to 1.2 um (6.4 mm in all), and at the final global placement, which
moves the flops again, the chains take 11.1 mm.

.. list-table::
   :header-rows: 1

   * - figure
     - first order
     - row bands
   * - chain wire at final global placement
     - 14.1 mm
     - 11.1 mm
   * - setup WNS after global placement
     - +15.6 ps
     - +118.8 ps
   * - hold WNS, ideal clock
     - +18.4 ps
     - +19.4 ps
   * - SLVT share of cells
     - 0.2%
     - 0.3%

The RTL (commit 737962c), floorplan and settings were the same. The setup
figure moved by 103 ps because the timing-driven placement buffered the B1
load enable differently once the scan loads on the flops' outputs changed.
The latest path is now ``bank_id`` into the snoop match and the urgent bits,
with 119 ps of slack. The B1 load enable keeps its fan-out of 187 and can come
back as the worst path after any small change, so it remains a suggestion to
the RTL owners. Placement at this size varies by about 100 ps between small
changes, which is the margin to keep in mind when reading a single run.
