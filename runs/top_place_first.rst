First placed top
================

The top, synthesized from the RTL of the working tree at commit 8c96200
against an interim partition view, was placed through detailed placement with
``make top-place top-timing`` (the view's paths given by ``TOP_BANK_LEF`` and
``TOP_BANK_LIB``). The view was written from the bank's global placement with
ideal clocks, so every path through a partition pin is an estimate, and the
SRAM views are typical only. Scan chains are not stitched at the top, and
there is no clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 27,116 (10,927 registers)
   * - top cell area after placement
     - 5,279 um2, 66.9% of the free rows
   * - die
     - 238.572 x 190.890 um, spine 46.17 um, column gap 9.96 um
   * - setup WNS, TNS (SS, 5% derates, ideal clocks)
     - +90.7 ps, 0
   * - hold WNS (ideal clocks)
     - +35.1 ps
   * - global route without clock tree
     - 100 tracks of overflow, 0.2% of the die above 100%
   * - nets across the centre line
     - 1,186

The worst paths start at inputs that feed counters in the same cycle.

.. code-block:: text

   Startpoint: l2_wr0_ready (input port clocked by clk_core)
   Endpoint: u_l2_arbiter0.in_flight[6]$_SDFF_PP0_
                         500.0  500.0 ^ input external delay
        2   12.7   56.7   24.3  524.3 ^ l2_wr0_ready (in)
        2    1.1   61.0   39.5  921.9 ^ _42006_/CON (FAx1_ASAP7_75t_L)
                                981.7   data arrival time
                                 90.7   slack (MET)

   u_l2_arbiter0.in_flight[6]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_L) 1072.38  981.67   90.70 (MET)
   u_l2_arbiter0.in_flight[5]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_L) 1062.93  961.93  101.00 (MET)
   u_snoop_fe.u_queue.slot_count[2]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_L) 1065.07  925.44  139.63 (MET)
   u_crossbar.credit_left[3]$_SDFF_PP1_/D (DFFHQNx1_ASAP7_75t_L) 1072.56  910.68  161.88 (MET)

``l2_wr{w}_ready`` and ``snp_rsp_ready`` reach the in-flight and queue counts
through about 480 ps of logic after their 500 and 555 ps budgets. Synthesis
named the path from the clk_core reset synchronizer through the reset gate to
``l2_comp0_ready`` its latest, since that one flop also drives the
synchronous reset of every register of the domain. Both pass here, and both
will lose margin to the clock tree and to the buffer tree of that reset.

The early sign-off of this DEF passed lock, placement, constrained and
exceptions, and failed one item of sdc, because the interim view has one
corner and is taken as typical only (``derate/func``). The crossings check on
the same DEF passed all 9 items.

Not done: the clock tree, scan stitching at the top, routing, hold repair at
the fast corner, the drop run that fixes the bump pitch, and timing against
the routed partition's views.
