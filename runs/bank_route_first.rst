First clock tree and route of wcb_bank
======================================

The placed bank was taken through the clock tree, repair, global and detailed
routing, fill and GDS (``make bank-gds``) at commit 0ec8e89, with the power
grid of commit eec4653. From the synthesized netlist to the GDS, the views
and the picture it takes 1 min 35 s at 4 threads: 8 s for the tree and its
repair, 6 s for global route, 5 s for detailed route, 3 s for the final
report.

Clock tree
----------

The tree is built of BUFx12 cells priced on M5, with ``-max_skew 40``. The
tree builder reported 190 to 200 ps of latency and 11 ps of skew at SS before
the SRAMs were joined. How the five SRAMs join the tree decided most of the
hold repair, because their inputs need 50 ps of hold.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - SRAM arrival against the registers' mean, FF
     - hold WNS before repair
     - hold buffers
   * - on the nearest leaf net (three SRAMs on one leaf)
     - +160 ps
     - -155 ps
     - 4,275, stopped at the 20% cap
   * - a buffer each, on the leaf's input net
     - +20 to +57 ps (placement estimate)
     - -51 ps
     - 4,280 at a 20 ps margin, stopped at the cap; 3,399 at 10 ps
   * - a buffer each, one level higher (kept)
     - +7 to +19 ps (global route)
     - -58 ps
     - 3,517, then 636 at global route

Each SRAM's two clock pins load 25 fF, and no row lies within 20 um of them,
so a shared leaf clocked them late. A trial that moved each SRAM buffer up
the tree until the placement estimate put it at the mean climbed to the root,
and global route then read the SRAMs 30 to 100 ps early, because the estimate
prices the long clock wire too high. The buffer now stands one level above
the nearest leaf, which global route and extraction both put within 20 ps of
the mean.

The hold margin was cut from 20 to 10 ps. At 20 ps, 3,600 of the buffers sat
on scan hops (QN to SI of the next flop), whose slack before repair lies
between 0 and 20 ps. The HB delay cells are freed for this repair, which the
platform bars with its other weak cells.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS
     - hold WNS (ps)
     - cells
     - SLVT
   * - tree built, before repair
     - +51.6
     - 0
     - -57.4
     - 20,330
     - 0.0%
   * - after repair and legalization
     - +104.8
     - 0
     - +10.0
     - 23,779
     - 0.2%
   * - global route, after its repair
     - +104.4
     - 0
     - +10.0
     - 24,420
     - 0.4%
   * - routed and extracted
     - +112.4
     - 0
     - +7.5
     - 24,420
     - 0.4%

Setup is read at SS and hold at SS and FF, with each corner annotated from
the extraction. On the routed bank the insertion delay is 196 ps at SS and
112 ps at FF, the register skew 18 and 15 ps.

Global route overflowed 4,138 tracks on its first routes and 4 after the
extra passes. After the repairs one gcell edge stays one track over the
adjusted capacity, with free tracks left; the tightest gcell, at 57 x 22 um in
the logic below the macro row, is at 100%. Detailed routing went from 1,940
violations to none in 8 passes. ASAP7 has no antenna rules, so the antenna
repair found nothing to do.

Not run here: the fast-corner setup and the typical corner, which only the
sign-off run reads, and an ECO, which no check has needed yet.
