Hold buffers by the endpoint that they protect
==============================================

The layout flow repairs hold at FF after the clock tree and again after global
route, with a margin of 10 ps in the bank and 5 ps at the top, and the repair
names each buffer that it inserts ``hold<N>``. The flow logs count 3,517 and
636 of them in the bank (4,153 in all) and 8,307 and 2,279 at the top (10,586).
The routed databases and parasitics are those of the last whole sign-off runs,
as in the record "Worst paths by group on the routed levels".

``make hold-buffers`` follows each buffer's output through chains of hold
buffers to the pins that it reaches, and times the worst hold path to each pin
at FF in the functional mode with the sign-off's parasitics. A pin on a gate
is followed to the worst endpoint behind it. The slack without the buffers is
the slack less the delay from the chain's first input to its last output,
which leaves out the lighter load on the driver. A buffer that reaches several
endpoints counts once, with the endpoint of least slack. The skew is the late
arrival of the capturing clock pin less the early arrival of the launching
one, with the 5% derates and before the common part of the two clock paths is
credited back. The script took 2 min 5 s for both levels at 4 threads.

Counts
------

.. list-table::
   :header-rows: 1

   * - endpoint
     - wcb_bank buffers
     - endpoints, below 0 without buffers
     - wcb_top buffers
     - endpoints, below 0 without buffers
   * - scan hop (a scan flop's SI)
     - 3,086
     - 2,831, 755
     - 9,876
     - 8,103, 3,425
   * - SRAM pin
     - 549 (43 through logic)
     - 425, 344
     - 41 (all through logic)
     - 41, 0
   * - partition pin
     - none at this level
     -
     - 0
     -
   * - output port
     - 0
     -
     - 0
     -
   * - register fed from an input port
     - 484: ``u_queue`` 339, ``u_snoop`` 80, port registers of the bank 65
     - 290, 185
     - 272: ``g_port`` 161, ``u_snoop_fe`` 103, arbiters 8
     - 169, 70
   * - register fed from a register
     - 34: ``u_store`` 33, ``u_drain`` 1
     - 34, 0
     - 397: ``g_port`` 368, ``u_crossbar`` 17, ``u_inv_log`` 8, arbiters 4
     - 433, 15
   * - in all
     - 4,153
     -
     - 10,586
     -

No hold buffer sits on a clock gate's enable, on a partition pin or on an
output port.

Scan hops
---------

Every hop between two flops that has a hold buffer joins flops on different
leaf nets of the clock tree (the net of a leaf buffer, of the main tree or of a
clock gate's subtree). In the bank 2,826 of
its 3,502 hops between leaves have buffers and none of its 1,657 hops within a
leaf, and at the top 8,101 of 8,956 and none of 1,956. The chains are stitched
by location after global placement, before the tree exists, so a chain crosses
leaves at will. A flop whose leaf is clocked later than the one before it
needs that skew, 10 ps of uncertainty and about 6 ps of SI hold time from a
path that is only the previous flop's clock-to-QN of about 28 ps. The median
skew over the buffered hops is 18.5 ps in the bank and 26.6 ps at the top. In
this hop of the bank the capture clock is 31 ps late:

.. code-block:: text

   Startpoint: u_queue.g_entry[0].payload_q[15]$_DFF_P_
   Endpoint: u_store.b1_payload[27]$_DFFE_PP_
                  95.1   95.1   clock network delay (propagated)
      1.2   13.7   28.9  124.0 v u_queue.g_entry[0].payload_q[15]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.6   10.8   27.0  151.1 v hold2903/Y (HB3xp67_ASAP7_75t_L)
      0.7    4.8   11.2  162.3 v hold5717/Y (BUFx2_ASAP7_75t_L)
                        162.4   data arrival time
                 126.2  126.2   clock network delay (propagated)
                  10.0  136.2   clock uncertainty
                  -3.2  133.0   clock reconvergence pessimism
                   6.9  139.9   library hold time
                          22.5   slack (MET)

The two buffers add about 37 ps, so the hop would miss by 14.2 ps without
them.
About three quarters of the buffered hops in the bank, and nearly three
fifths at the top, would still pass without their buffers at the sign-off's parasitics. The
repair met its margin on the placement estimate, which put them closer.

Fix: stitch the chains again after the clock tree, taking all flops of one
leaf net in a row and the leaves in order of falling clock arrival, so that
each hop between leaves launches after its capture. The bank's scan flops sit
on 246 leaf nets in 4 chains and the top's on 320 in 21, so about 250 and 340
hops would cross leaves in place of 3,502 and 8,956. Even at today's rate of
buffers on such hops, about 220 buffers would remain in the bank and 375 at
the top, which saves about 2,850 and 9,500. A lock-up latch is not needed for
this, and the flow bars latches. Since a leaf's flops sit together, the chains
grow little in wire.

SRAM pins
---------

The bank's write pins of the five row macros need 50 ps of hold after
``wclk``, and each macro's clock buffer hangs one level above the nearest
leaf, so ``wclk`` arrives 26.5 ps (median) after the B2 registers that launch
the write data. B2 reaches ``wdata_in`` through the byte merge in 30 to 40 ps.
Of the 549 buffers, 522 sit before ``wdata_in`` and ``wmask_in``:

.. code-block:: text

   Startpoint: u_store.b2_data[124]$_DFF_P_
   Endpoint: g_data[1].u_ram.u_macro
                 107.0  107.0   clock network delay (propagated)
      1.6   16.0   31.0  138.0 v u_store.b2_data[124]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.8    6.4    4.8  142.9 ^ _18958_/Y (INVx2_ASAP7_75t_L)
      1.0   15.9   30.8  173.8 ^ hold2271/Y (HB4xp67_ASAP7_75t_L)
     15.9   45.6   21.9  195.8 ^ hold2272/Y (BUFx2_ASAP7_75t_SL)
      7.6   25.9   21.4  225.7 ^ hold5559/Y (BUFx2_ASAP7_75t_L)
                        229.6   data arrival time
                 133.8  133.8   clock network delay (propagated)
                  10.0  143.8   clock uncertainty
                  -3.2  140.6   clock reconvergence pessimism
                  50.0  190.6   library hold time
                          39.0   slack (MET)

Without the three buffers this pin would miss by 43.7 ps, the worst of any
endpoint. The top's 41 buffers sit before the log macros' ``addr_in``,
``ce_in`` and ``wd_in``, and all of those pins would pass without them (+2.5 ps
at least).

Fix: tap each SRAM's clock buffer high enough in the tree that ``wclk``
arrives about 55 ps earlier than now at FF, which covers the worst miss of
43.7 ps and the repair's margin. The write pins have +386 ps of setup at SS
and the read path +170.6 ps of hold at FF (record "Worst paths by group on the
routed levels"), so both take the lead. This saves all
549 in the bank and the top's 41 with the same tap. The first route of the
bank found a tap at the root 30 to 100 ps early after global route, which
would serve here, but the SRAM clock pins' 25 fF and their long wire must be
priced again at that point.

Registers fed from input ports
------------------------------

The port budgets set a minimum input delay of 0 at the mean clock arrival of
the port registers. A port register whose clock comes later (23 ps in this
bank example, 27 ps at the top's store ports) needs that skew, 10 ps and its
hold time from a path that is only the port's wire:

.. code-block:: text

   Startpoint: cfg_age_limit[1] (input port clocked by clk_core)
   Endpoint: age_limit_q[1]$_DFF_P_
                 102.5  102.5   clock network delay (propagated)
                   0.0  102.5 v input external delay
      0.6    8.6   19.2  126.5 v input72/Y (HB2xp67_ASAP7_75t_L)
      0.6   10.5   25.5  152.1 v hold2917/Y (HB3xp67_ASAP7_75t_L)
      0.6    4.6   11.1  163.2 v hold5649/Y (BUFx2_ASAP7_75t_L)
                        163.3   data arrival time
                 125.2  125.2   clock network delay (propagated)
                  10.0  135.2   clock uncertainty
                   6.9  142.1   library hold time
                          21.2   slack (MET)

Fix, bank: every bank input but ``bank_id`` and the scan ports comes from a
top register (crossbar, snoop front end, sequencer, control registers and
arbiters), whose clock the top's tree aligns with the
bank's registers to within the 30 ps that ``make check-clock-top`` holds. Its
clock-to-QN at FF is about 28 ps, and the crossbar's hold slack at the bank's
pins is +58.2 ps with these buffers. A minimum
input delay of 20 ps on the bank's inputs, checked across the boundary by
``make check-flat``, covers the worst miss of 11.9 ps and saves about 480 of
the 484.

Fix, top: the top's inputs come from the cores, the interconnect and the L2,
which this block does not see. A minimum input delay can be stated only with
the integration, in the integration notes. At 20 ps it would save about 270 of
the 272. Until then they stay.

Registers fed from registers
----------------------------

At the top, 368 buffers sit in the store ports, between ``in_*``,
``tail_entry`` and ``head_entry``, which each stand behind a clock gate of
their own. The gated subtrees differ by 27 ps (median):

.. code-block:: text

   Startpoint: g_port[2].u_port.in_data[78]$_DFF_P_
   Endpoint: g_port[2].u_port.tail_entry[94]$_DFF_P_
                 161.1  161.1   clock network delay (propagated)
      0.4    9.5   29.1  190.2 ^ g_port[2].u_port.in_data[78]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      1.2   13.6   18.9  209.2 ^ hold10012/Y (HB2xp67_ASAP7_75t_L)
      1.2    9.0    6.0  215.2 v _32978_/Y (INVx1_ASAP7_75t_L)
                        215.3   data arrival time
                 191.4  191.4   clock network delay (propagated)
                  10.0  201.4   clock uncertainty
                 -10.9  190.4   clock reconvergence pessimism
                   6.6  197.0   library hold time
                          18.3   slack (MET)

Only 15 of the 433 endpoints would miss without their buffers (by 2.2 ps at
most), and none of the bank's 34. Fix: have the tree builder balance the
gated subtrees against the ungated leaves (its ``-balance_levels`` option, or
a skew bound over both, as the bank's ``-max_skew 40``). It could save most of
the 397 at the top. This estimate is the weakest of the four, because the
skew that the tree builder reaches with it is not known.

Summary of fixes
----------------

.. list-table::
   :header-rows: 1

   * - endpoint
     - fix
     - saves in wcb_bank
     - saves in wcb_top
   * - scan hop
     - chains stitched after the tree, by leaf, leaves in order of falling arrival
     - about 2,850 of 3,086
     - about 9,500 of 9,876
   * - SRAM pin
     - SRAM clock tapped about 55 ps ahead of the registers
     - 549 of 549
     - 41 of 41
   * - register fed from an input port
     - minimum input delay of 20 ps, bank from the top's registers, top by agreement
     - about 480 of 484
     - about 270 of 272, only once agreed
   * - register fed from a register
     - gated subtrees balanced with the ungated leaves
     - not estimated (34)
     - most of 397, not estimated closely

None of the fixes was tried, and the layouts are unchanged. HB cells that the
flow inserted under other names (``rebuffer``, ``input``, ``output``,
``max_length``) are not hold buffers and are not counted here.
