Drop runs of the top's supply grid
==================================

Each trial grid was built from the floorplan through GDS in a scratch copy of
the repository, against the routed bank's views, and judged by the sign-off
command's power and drop checks alone (``signoff run signoff/wcb_top.toml
--only power,ir``, 5 min each). The flow's own drop analysis
(``make top-ir``) served only to compare grids, because it read a third of
the sign-off figure and ignored the sheet resistances set on the database
(listed in the tool notes).

.. list-table::
   :header-rows: 1

   * - trial
     - M7
     - M8 and M9
     - feed points
     - global route
     - VDD drop
     - VSS drop
   * - before (second whole run)
     - 10.8 um pitch
     - 10.8 um pitch, 3.4 um apart
     - 3 a strap, 2 straps a bump
     - clean
     - 3.71%
     - 3.86%
   * - 1
     - 5.4 um pitch, pairs 0.352 um apart, a pair over the partitions'
       centre lines
     - 6.0 um pitch, 1.0 um apart
     - 8 a strap, 2 or 3 straps a bump
     - 6 gcell edges over at the first pass, the clock pin columns among
       them: stopped
     - not run
     - not run
   * - 2
     - 10.8 um pitch
     - 6.0 um pitch
     - as 1
     - not routed
     - flow's estimate 52% of before
     - 65% of before
   * - 3
     - 5.4 um pitch, offset 5.4 um
     - 6.0 um pitch
     - as 1
     - clean at the first pass
     - 2.11%
     - 2.14%
   * - 4 (committed)
     - 5.4 um pitch, a VSS and VDD pair 1.2 um apart straddling the
       partitions' centre lines
     - 6.0 um pitch
     - as 1
     - clean at the first pass
     - 1.75%
     - 1.81%

Trial 3 left the worst partition pin 2.3 um from its nearest M7 strap, and its
M6 run still made about 7 mV of the 14.8 mV. Trial 4 places the pair so that
each net's strap lies 0.87 um from the middle of the pins, and leaves the
clock pin's tracks free between them. The committed grid builds the same
layout as trial 4 (the DEFs are equal). Its routed figures in the flow's
report: setup slack +83.9 ps at SS before extraction, hold +5.1 ps, 44,828
cells at the top.
