Worst paths by group on the routed levels
=========================================

``make worst-paths`` times the final netlist of each level with the
parasitics of its last whole sign-off run (``build/signoff-bank`` and
``build/signoff-top``), the project's constraints of both modes and the kit's
libraries, and prints the worst setup path at SS and the worst hold path at FF
of every path group. The top reads each partition copy as the bank's timing
view, slow at SS and fast at FF, as its sign-off does. The final DEFs and the
bank's views hash the same as the inputs that those sign-off reports list, so
the figures below are those of the signed-off layouts. Both levels took 4 min
13 s at 4 threads.

A group is a set of ``-from``, ``-through`` and ``-to`` patterns, listed in
``scripts/path_groups.tcl``. The script fails when a pattern matches nothing
or a group has no path at a check that it lists. Its bad input (a group that
names a register the design lacks, and one with no path) stands in
``tests/cases/worst_paths_bad_groups.tcl`` and fails in ``make checks-tests``.

Groups
------

.. list-table::
   :header-rows: 1

   * - group
     - level
     - patterns
   * - input ports
     - both
     - ``-from`` every input port but the clock and scan ports
   * - output ports
     - both
     - ``-to`` every output port but the scan outputs
   * - SRAM read
     - both
     - bank ``-from *u_macro/rclk``, top ``-from u_inv_log.g_half[*].u_ram.u_ram/clk``
   * - tag match
     - bank
     - ``-from`` the entries' ``tag``, ``epoch`` and ``state`` registers, ``u_store.b1_payload``, ``b1_epoch``,
       ``b2_tag``, ``b2_epoch``, ``b2_valid``, ``b2_alloc``, and ``-to`` ``u_store.b2_onehot``, ``b2_entry``,
       ``b2_alloc``, ``b2_first``, ``b1_valid``
   * - snoop match
     - bank
     - ``-from u_snoop.key_addr``, ``key_valid`` and the entries' ``tag`` and ``state``, and ``-to u_snoop.match_q``
       and the entries' ``urgent``
   * - drain
     - bank
     - ``-to u_drain.*/D``
   * - drain
     - top
     - ``-through u_bank*/dr_*``
   * - crossbar
     - top
     - ``-to u_crossbar.*/D``
   * - crossbar to banks
     - top
     - ``-to`` the copies' ``st_valid``, ``st_urgent``, ``st_epoch``, ``st_tag``, ``st_row``, ``st_half``,
       ``st_data`` and ``st_be`` pins
   * - snoop gather
     - top
     - ``-through u_bank*/snp_hit``
   * - log
     - top
     - ``-to u_inv_log.*/D u_inv_log.*/*_in*``
   * - register crossing
     - top
     - ``-from clock:clk_cfg -to clock:clk_core``, and the reverse
   * - scan chains
     - both
     - ``-to */SI`` and the ``scan_out`` ports, in both modes

The tag and snoop match exist only in the bank, and the crossbar, snoop
gather, log and register crossing only at the top. The constraints cut every
hold check across the register port, so its groups have setup only (no hold
path was found between the clocks, constrained or not).

wcb_bank
--------

.. list-table::
   :header-rows: 1

   * - group
     - setup SS (ps)
     - setup startpoint, endpoint
     - hold FF (ps)
     - hold startpoint, endpoint
   * - whole level
     - +113.3
     - ``bank_id[1]``, ``u_tags.g_entry[4].u_entry.urgent``
     - +8.2
     - ``u_queue.g_entry[6].epoch_q[0]``, ``u_tags.g_entry[20].u_entry.epoch[2]/SI``
   * - input ports
     - +113.3
     - ``bank_id[1]``, ``u_tags.g_entry[4].u_entry.urgent``
     - +10.6
     - ``cfg_idle_limit[6]``, ``idle_limit_q[6]``
   * - output ports
     - +179.4
     - ``u_drain.dr_data[238]``, ``dr_data[238]``
     - +49.5
     - ``u_drain.dr_data[103]``, ``dr_data[103]``
   * - SRAM read
     - +793.9
     - ``g_data[2].u_ram.u_macro``, ``u_drain.dr_data[143]``
     - +170.6
     - ``u_ram_mask.u_macro``, ``u_drain.dr_be[15]``
   * - tag match
     - +179.0
     - ``u_store.b1_payload[152]``, ``u_store.b2_entry[1]``
     - +58.1
     - ``u_tags.g_entry[14].u_entry.state[0]``, ``u_store.b2_onehot[14]``
   * - snoop match
     - +383.7
     - ``u_snoop.key_addr[23]``, ``u_snoop.match_q[31]``
     - +36.7
     - ``u_tags.g_entry[19].u_entry.tag[39]``, ``u_snoop.match_q[19]``
   * - drain
     - +146.3
     - ``u_tags.g_entry[14].u_entry.state[1]``, ``u_drain.d1_pending[1]``
     - +14.9
     - ``u_drain.d2_row``, ``u_drain.dr_row``
   * - scan chains, func
     - +213.7
     - ``scan_in[0]``, ``age_limit_q[3]/SI``
     - +8.2
     - as the whole level
   * - scan chains, shift
     - +4770.3
     - ``scan_in[0]``, ``age_limit_q[3]/SI``
     - +8.6
     - ``u_drain.u_age.older_pair[259]``, ``u_drain.u_age.older_pair[354]/SI``

What limits each group:

- Input ports: ``bank_id``, which the top ties but the bank times with the
  667 ps budget, reaches the urgent bits of all 32 entries through the snoop's
  bank compare, and a ``cfg_*`` input meets its register 20 ps after the
  budgets' reference clock with no logic between.
- Output ports: a drain register bit drives 10.8 fF and then its pin through
  an HB1 output buffer, 229 ps against the 667 ps budget.
- SRAM read: the macro's 240 ps read time at its typical view with the 10%
  derate, straight into the drain register.
- Tag match: B1's tag bit fans out to 32 comparators, which takes 180 ps of
  inverters and rebuffers before the hit vector is encoded into ``b2_entry``.
- Snoop match: the same 32-way fan-out of the snoop address, then OR trees into
  the hit register.
- Drain: D0's urgent-first and oldest-first choice over the entries' state
  takes 905 ps from the clock into D1's pending rows, while D2 into the drain
  register is a plain copy on hold.
- Scan chains: ``scan_in`` passes its input buffer and a hold buffer, and the
  tightest hop goes from a gated queue entry to a gated tag entry on another
  clock leaf, 15 ps later.

wcb_top
-------

.. list-table::
   :header-rows: 1

   * - group
     - setup SS (ps)
     - setup startpoint, endpoint
     - hold FF (ps)
     - hold startpoint, endpoint
   * - whole level
     - +86.5
     - ``l2_wr0_ready``, ``u_l2_arbiter0.in_flight[6]``
     - +4.7
     - ``g_port[0].u_port.tail_entry[28]``, ``g_port[0].u_port.head_entry[28]/SI``
   * - input ports
     - +86.5
     - ``l2_wr0_ready``, ``u_l2_arbiter0.in_flight[6]``
     - +8.3
     - ``st0_data[64]``, ``g_port[0].u_port.in_data[64]``
   * - output ports
     - +206.1
     - ``u_core_reset_sync/q``, ``inv3_valid``
     - +43.5
     - ``u_l2_arbiter1.l2_wr_be[16]``, ``l2_wr1_be[16]``
   * - SRAM read
     - +362.1
     - ``u_inv_log.g_half[0].u_ram.u_ram``, ``u_inv_log.message_addr[12]``
     - +180.1
     - ``u_inv_log.g_half[1].u_ram.u_ram``, ``u_inv_log.message_addr[5]``
   * - drain
     - +206.5
     - ``u_bank0/dr_valid``, ``u_l2_arbiter0.l2_wr_data[83]``
     - +22.6
     - ``u_bank3/dr_data[13]``, ``u_l2_arbiter1.g_side[1].g_slot[0].held[45]``
   * - crossbar
     - +127.2
     - ``u_crossbar.credit_return[0]``, ``u_crossbar.g_register[1].held_tag[20]``
     - +17.4
     - ``g_port[1].u_port.head_entry[133]``, ``u_crossbar.g_register[3].held_data[117]``
   * - crossbar to banks
     - +591.8
     - ``u_crossbar.g_register[2].held_tag[1]``, ``u_bank2/st_tag[1]``
     - +58.2
     - ``u_crossbar.g_register[0].held_data[4]``, ``u_bank0/st_data[4]``
   * - snoop gather
     - +596.8
     - ``u_bank2/snp_hit``, ``u_snoop_fe.u_queue.head_data[0]``
     - +109.4
     - ``u_bank1/snp_hit``, ``u_snoop_fe.u_queue.slot_data[6][0]``
   * - log
     - +124.9
     - ``inv0_ready``, ``u_inv_log.g_channel[0].u_queue.slot_count[1]``
     - +13.3
     - ``u_inv_log.stage1_serve[2]``, ``u_inv_log.message_serve[2]``
   * - register crossing, clk_cfg to clk_core
     - +727.6
     - ``u_cfg_front.hold_addr[7]``, ``u_cfg_core.hold_rdata[1]``
     - none
     - hold cut by the constraints
   * - register crossing, clk_core to clk_cfg
     - +962.3
     - ``u_cfg_core.hold_rdata[21]``, ``u_cfg_front.cfg_rdata[21]``
     - none
     - hold cut by the constraints
   * - scan chains, func
     - +193.8
     - ``u_bank0/scan_out[1]``, ``scan_out[1]``
     - +4.7
     - as the whole level
   * - scan chains, shift
     - +4632.8
     - ``u_bank0/scan_out[1]``, ``scan_out[1]``
     - +6.6
     - ``u_epoch_seq.in_flight_zero[15]``, ``u_crossbar.moved_epoch[0]/SI``

A startpoint or endpoint on a copy (``u_bank2/snp_hit``) is the copy's pin,
because the top sees the bank as its timing view.

What limits each group:

- Input ports: ``l2_wr0_ready`` arrives 500 ps into the cycle and feeds the
  full-adder chain of arbiter 0's outstanding-write count, and ``st0_data``
  meets an input register clocked 27 ps after the budgets' reference.
- Output ports: the core reset synchronizer's output gates ``inv3_valid``
  across the die within the 445 ps budget.
- SRAM read: the log macro's 240 ps read time, then five rebuffers to the
  walker's message register.
- Drain: ``dr_valid`` leaves the copy 371 ps after its clock pin and selects
  the load of all 256 data bits of the arbiter's output register.
- Crossbar: the credit return register decides the bank arbiters' grants,
  which steer the load of every crossbar register, and the queue head to the
  crossbar register is a gated-to-gated copy on hold.
- Crossbar to banks: the crossbar register's wire to the farthest copy, 300 ps
  with its rebuffers, against the view's setup at the pin.
- Snoop gather: the hit leaves its copy 356 ps after the clock pin and is
  ORed into the merge register.
- Log: ``inv0_ready`` arrives 445 ps into the cycle and feeds the slot count of
  its channel queue.
- Register crossing: the held address selects the core side's read data,
  360 ps against the 1,111 ps bound, and the held read data goes straight into
  ``cfg_rdata``.
- Scan chains: ``scan_out`` of bank 0 leaves its copy 339 ps after the clock
  pin against the 555.5 ps budget, and the tightest hop joins two port queue
  registers behind different clock gates.

Agreement with the sign-off
---------------------------

.. list-table::
   :header-rows: 1

   * - level, figure
     - this run (ps)
     - sign-off report (ps)
   * - wcb_bank, func setup at SS
     - +113.28
     - +113.28
   * - wcb_bank, func hold at FF
     - +8.24
     - +8.24
   * - wcb_bank, shift setup at SS
     - +4669.91
     - +4669.28
   * - wcb_bank, shift hold at FF
     - +8.56
     - +8.24
   * - wcb_top, func setup at SS
     - +86.53
     - +87.74
   * - wcb_top, func hold at FF
     - +4.72
     - +4.72
   * - wcb_top, shift setup at SS
     - +727.60
     - +727.60
   * - wcb_top, shift hold at FF
     - +6.61
     - +4.72

The functional figures of the bank agree to 0.01 ps. The top's setup comes
out 1.21 ps lower on the same path (``l2_wr0_ready`` to
``u_l2_arbiter0.in_flight[6]``). Its input budget counts from the register
nearest the mean clock arrival of the port registers, and that is
``g_port[0].u_port.tail_entry[101]`` at 330.1 ps here but
``u_crossbar.g_register[2].held_tag[18]`` at 328.9 ps in the sign-off's
report, while every other delay on the path matches to 0.1 ps.

The shift hold figures differ because the kit's clock gate view makes its
clock arcs conditional on ``ENA`` and ``SE``, which the shift mode holds at 1,
and the sign-off times with copies of the sequential libraries that drop the
condition (``build/signoff-*/liberty``). With those copies in place of the
kit's, the shift hold came out at +8.24 ps in the bank and +4.72 ps at the
top, equal to the sign-off's. The sign-off's figures are the lower ones, so
they stand. The sign-off's own endpoint table
(``build/signoff-bank/timing/func/SS/sta.tsv``) gives +179.01 ps for the tag
match endpoint below, as this run does.

Tag and epoch match in one cycle
--------------------------------

The store's tag and epoch are matched in B1. The key sits in B1's registers
(``u_store.b1_payload``, whose bits 185 to 146 are the tag, and
``u_store.b1_epoch``). Each of the 32 entries compares it with its own
``tag``, ``epoch`` and ``state`` registers (``store_match`` of
``wcb_bank_entry``), ``wcb_bank_store`` adds the bypass from B2 and the first
write decision, and the result is registered at the end of the same cycle in
B2 (``u_store.b2_onehot``, ``b2_entry``, ``b2_alloc``, ``b2_first``), with
``b1_valid`` held on a miss with no free entry. No register stands between the
key and B2.

No testbench assertion or run checks that the match takes one cycle. The
workload run's 4.0 stores a cycle shows that every bank takes a store each
cycle, which a pipelined two-cycle match would also give, and the assertion
``store_single_hit`` checks only that at most one entry hits. The evidence is
the RTL's structure above and the timing of the match path.

The worst path through the match into B2 has +179.0 ps of slack at SS in the
functional mode. It runs from tag bit 6 of the key through the 32-way fan-out
and the hit encoder:

.. code-block:: text

   Startpoint: u_store.b1_payload[152]$_DFFE_PP_
   Endpoint: u_store.b2_entry[1]$_DFF_P_
                  211.8  211.8   clock network delay (propagated)
      1.2   29.1   66.5  278.4 v u_store.b1_payload[152]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     14.2   89.2   48.7  327.2 ^ _20225_/Y (INVx2_ASAP7_75t_L)
     14.9   82.7   57.8  387.1 v rebuffer907/Y (INVx2_ASAP7_75t_L)
      5.0   70.5   67.9  456.2 v rebuffer909/Y (HB1xp67_ASAP7_75t_L)
      ...
      1.2   21.5   49.3 1069.2 v _23729_/Y (AO221x1_ASAP7_75t_L)
                        1069.5   data arrival time
                  177.1 1288.1   clock network delay (propagated)
                  -30.0 1258.1   clock uncertainty
                  -17.0 1248.5   library setup time
                         179.0   slack (MET)

The snoop match (S1) has +383.7 ps from its key register. Through
``bank_id``, which the bank times as a port with the 667 ps budget, the same
comparators give the bank's worst path, +113.3 ps into the urgent bits.

Not checked
-----------

The typical corner, hold at SS and setup at FF were not read here (the
sign-off reads them). The top was timed with the bank's views, so paths inside
the copies appear only as the views' delays and checks. ``make check-flat``
times them across the hierarchy.
