Drain pick order of release 1.5
===============================

Behind a slow L2, a line with two dirty rows could wait in its bank for as
long as younger one-row lines kept arriving, far past the bound that the
age limit gives (Saker-WCB interface, section Draining). D0 left out every
entry for which the bank did not hold as many drain credits as the entry had
dirty rows, and only then chose urgent entries first and the oldest among
them. With ``l2_wr0_ready`` high one cycle in three, each row that left its
slot returned one credit, and D0 spent it at once on the oldest one-row
entry, so the count never reached two at a pick and the older two-row entry
was never a candidate. The same held wherever D0 picks by age.

``eco/bank_rtl.patch`` makes D0 choose among the eligible entries first
(urgent, then oldest) and pick the chosen entry only once the bank holds a
credit for each of its dirty rows, picking no other meanwhile. The choice is
made again every cycle. ``make bank-eco-src`` applies it to a copy after the
patches of releases 1.2 and 1.4. The figures below come from the working
build of commits 368d811 to 7aa77b8 (the first layout) and of commit 8b4eaf5
(the final layout, with the bank's M5 straps moved and the top's inputs given
their flat hold margin), and from the sign-off runs named with them.

Testbench
---------

``eco/bank_tb.patch`` adds two cases, run behind ``+test=entries`` since the
bench takes at most twelve runs, and alone as ``+test=drain_order`` and
``+test=age_order``.

``+test=drain_order`` writes ``WATERMARK`` 63, ``AGE_LIMIT`` 1 and
``IDLE_LIMIT`` 255, opens channel 0 one cycle in three, then one in four, and
streams one-row stores of core 0 into new lines of bank 0 for 1,500 cycles.
After 100 cycles core 1 stores both rows of line X back to back. The first
write of X must come within 48 ready periods of its second store, since X can
wait for the 32 lines in the bank and the 12 stores that reach the bank
before it, one row a period, and then for its two credits and the pick to
port latency. Every one-row line of the stream is held to the same bound.

.. list-table:: First write of X after its second store, in cycles
   :header-rows: 1

   * - ``l2_wr0_ready``
     - bound
     - release 1.4's RTL
     - repaired RTL
     - slowest one-row line, repaired RTL
   * - one cycle in 3
     - 144
     - 1,515 (505 rows of bank 0 first)
     - 105 (35 rows first)
     - 121
   * - one cycle in 4
     - 192
     - 1,563 (391 rows first)
     - 153 (38 rows first)
     - 168

Behind ``+test=entries`` the figures are 107 and 152 on the repaired RTL and
1,511 and 1,557 on release 1.4's. ``make bank-eco-bench-old-rtl`` runs both
on release 1.4's RTL in CI and needs both to fail. The 12 runs pass on the
repaired RTL, with 4.000 stores, 1.000 snoops and 2.000 rows a cycle and a
pick to write latency of 4 cycles, as before.

The first whole sign-off of ``wcb_bank_eco`` caught 29 of 30 drawn mutants.
The survivor inverts the value that one pair bit of the drain picker's age
matrix (entries 10 and 30) takes when the lower entry is allocated, which
makes the bit toggle every cycle, so the two entries trade places in age for
a cycle at a time. No run allocated the two entries against their index order
while both were the oldest candidates. ``+test=age_order`` fills bank 0 in
index order with every completion held, frees one entry at a time in a
chosen order and gives each a new line at once, closes the epoch and checks
that the 32 new lines are written in the order of allocation. Its 64 orders
are the 16 paths of Walecki's zigzag over the entries, each way, each with
the closing barrier at both cycle parities, so every pair of entries stands
side by side in age in both directions. The surviving mutant, and the same
change on the pairs 3 and 4, 0 and 31, and 17 and 18, fail the new case in
the simulator. The second whole run caught 30 of 30 and 20 of 20.

A review of the new rule by a reviewer with no part in it, given the
requirements, the specification and the interface, worked the credit loop,
the triggers, closed epochs, snoops, resets, a long-low ready and the rates
through it and found no deadlock, remaining starvation or missed target. It
found two faults of wording, which the specification now mends: the trigger
"some entry is urgent" counts only open entries of the drain epoch, and the
choice is made again every cycle.

Bank layout
-----------

The new netlist changes the floorplan script's area sum, the pin placer's
choices and every placement, while the routed top of release 1.4 needs the
bank's outline and pins exactly. ``make bank-eco-gds`` therefore runs the
bank's own flow again in ``build/wcb_bank_eco`` on the patched RTL, with two
hooks in place of the floorplan and pin scripts: ``eco/bank_frame.tcl`` takes
the die of ``wcb_bank_spares`` and the core inside the flow's margin
(114.264 x 72.360 um), and ``eco/bank_pins.tcl`` draws each of the 630 signal
ports with its layer, shape and place from that bank's DEF, fixed, so that
the pin placer has none left. The spare stage of release 1.4 then runs on the
routed result with the same settings, less the one cell of the old netlist
that its keep-out named. The LEF of the new bank is byte for byte that of
``wcb_bank_spares``, and the sign-off's [frozen] table holds ports, pins, pin
order and outline to it.

.. list-table:: The bank at 900 MHz
   :header-rows: 1

   * - figure
     - ``wcb_bank_spares`` (release 1.4)
     - ``wcb_bank_eco``, first layout
     - ``wcb_bank_eco``, M5 straps moved
   * - synthesized cells
     - 18,388
     - 18,405
     - 18,405
   * - placed cells
     - 21,034
     - 21,213
     - 21,393
   * - setup at SS, flow's extraction / sign-off
     - +91.2 / +88.9 ps
     - +118.2 / +126.7 ps
     - +111.6 / +115.9 ps
   * - hold at FF, flow's extraction / sign-off
     - +8.9 / +11.0 ps
     - +11.4 / +10.8 ps
     - +10.4 / +10.1 ps
   * - clock insertion at FF, registers' mean (flow's report)
     - not recorded here
     - 110.8 ps
     - 113.9 ps
   * - power on the workload
     - 38.31 mW
     - 38.27 mW
     - 38.29 mW
   * - static drop, VDD / VSS
     - 0.354% / not recorded here
     - 0.467% / 0.385%
     - 0.356% / 0.282%
   * - routed wire
     - 181,414 um
     - 176,256 um
     - 176,635 um
   * - spare flops
     - 12
     - 13 (clusters 0 to 2, 8 to 13 and 16 to 19)
     - 13 (clusters 0 to 2, 8 to 11, 13, 14 and 16 to 19)
   * - mutants caught, all / control
     - 100.0 / 100.0%
     - 100.0 / 100.0%
     - 100.0 / 100.0%

.. image:: ../doc/images/wcb_bank_eco_routed.png
   :width: 480
   :alt: Routed wcb_bank_eco

The routed ``wcb_bank_eco`` with its M5 straps moved (``make bank-eco-picture``).

Drop
~~~~

The first layout read 0.467% on VDD at 900 MHz, inside the bank's 0.5%
but 0.518% at 1 GHz, against the grade's 0.45%, where release 1.4's bank read
0.354% and 0.392%. The worst terminal was the store data register
``u_store.b2_data[107]`` at (89.5, 44.0 um), just right of the SRAM row's
lower end. The voltage table of the ``ir`` check (``ir/VDD.voltage.csv`` of
``signoff run --only ir``) and the grid in the DEF gave the cause. The five
SRAMs stand from x = 29.16 to 85.15 um, and the rows stop 3 um from them, at
the row's halo. The M5 strap pair nearest the right end, at x = 87.97 um,
fell inside the halo, where there is no rail to reach, so it joined no rail
above y = 41.3 um, and the rails beside the row, from x = 88.15 to 93.37 um,
were fed from their right end alone, 5.2 um away. The release 1.4 bank has
the same grid, and its placement put fewer busy cells at those rail ends.

``eco/bank_pdn.tcl`` is the bank's grid with the M5 straps 0.408 um further
right. The pair beside the row's right end then stands at x = 88.19 and
88.38 um, on the rails and 0.2 um from their ends, with 62 rails joined each,
and the pair left of the row, at 23.39 and 23.58 um, 2.4 um from the rails'
ends there (2.6 to 3.0 um before). The M6 straps, which are the bank's supply
pins, stay where they were, and the LEF stays byte for byte that of
``wcb_bank_spares``. The run made again with it reads 0.356% on VDD, at the
clock root buffer, and 0.282% on VSS, and the 1 GHz bank made from it reads
0.395% on VDD.

.. image:: ../doc/images/wcb_bank_eco_drop_vdd_139478b.png
   :width: 424
   :alt: Drop on VDD of the first layout

.. image:: ../doc/images/wcb_bank_eco_drop_vdd.png
   :width: 424
   :alt: Drop on VDD with the moved straps

Drop on VDD at 900 MHz, largest in each 0.54 um square, black at none and red
at the bank's limit of 3.5 mV, grey where no cell terminal lies (the SRAM row,
whose current the analysis draws at each macro's middle). Above, the first
layout, at commit 139478b's inputs; below, with the moved straps
(``make bank-eco-drop-map``, ``scripts/drop_map.py``, from the sign-off's
voltage table).

The whole run of ``wcb_bank_eco`` with ``--record`` gave SIGNOFF PASS with 30
checks passed, for both layouts.

Top at 900 MHz
--------------

The first whole run of the top of release 1.4 around the new bank failed
hold at FF and TT: the new bank's ``rpt_epoch`` outputs reach
``u_epoch_seq.report_epoch_q`` sooner, and three endpoints missed by up to
12.6 ps::

    fail hold/func/FF: -0.012565 ns (at least 0), u_bank2/rpt_epoch[1] to u_epoch_seq.report_epoch_q[9]$_DFF_P_/D; 3 of 23077 endpoints miss

``wcb_top_bank_eco`` is therefore a hold ECO on the routed top of release
1.4: the 1 GHz grade's ECO stages at 900 MHz with no swap, size or setup
repair, and the 1 GHz top's hold margin of 7.6 ps. Its first try added no
buffer, because the fill cells still stood in every free site of the spine
when hold repair ran; the stages now take the fill out before hold repair and
put it back afterwards. On the first layout the ECO added 16 hold buffers and
moved, resized and removed no cell, and the level passed the sign-off
command, but the flat timing of ``make bank-eco-checks`` failed on hold::

    check_flat_timing: func_ss            100.11        0.00      10.91       0.00
    check_flat_timing: func_ff            302.84        0.00      -0.81      -0.85
    check_flat_timing: shift_ff           875.27        0.00      -0.96      -0.96

The path is the input ``snp_req_addr[13]`` into
``u_snoop_fe.bank_snp_addr[13]``, inside the top. The top's own timing, with
the sign-off's constraints, gave it +9.7 ps, counting the port budget from a
clock arrival of 189.5 ps at FF. Flat, the budget counts from the mean arrival
of every register, the partitions' included, which came to 179.0 ps: the
first layout's clock tree reached its registers at 110.9 ps on average at FF,
against 119.9 ps in release 1.4's bank. Release 1.4's flat run read +4.24 ps.

The ECO's hold repair now gives the top's inputs of the core clock
(``GRADE_TOP_INPUT_HOLD_PORTS``, 857 ports) the same 7.6 ps counted from a
clock arrival 8 ps earlier than the top's own mean. The first layout's lead
was 10.5 ps; the final bank's tree reaches its registers 3.1 ps later, which
takes most of that from the lead, since the banks hold most of the registers
(an estimate, not timed apart). On the layout with the moved straps, whose tree reaches the registers at 113.9 ps,
hold repair found 41 endpoints under the margin and added 43 buffers, and
moved, resized and removed no cell.

.. list-table:: The top at 900 MHz, sign-off
   :header-rows: 1

   * - figure
     - ``wcb_top_metal`` (release 1.4)
     - ``wcb_top_bank_eco``, first layout
     - ``wcb_top_bank_eco``, final
   * - hold buffers of the ECO
     - none
     - 16
     - 43
   * - setup at SS
     - +77.0 ps
     - +77.0 ps
     - +79.0 ps
   * - hold at FF
     - +8.8 ps
     - +7.7 ps
     - +7.9 ps
   * - power on the workload
     - 179.83 mW
     - 179.72 mW
     - 179.81 mW
   * - static drop, VDD / VSS
     - 1.811% on the worse rail
     - 1.810% on the worse rail
     - 1.746% / 1.811%
   * - placed cells
     - 37,693
     - 37,709
     - 37,736
   * - mutants caught, all / control
     - 96.7 / 85.0%
     - 96.7 / 85.0%
     - 96.7 / 85.0%

The whole run of the final ``wcb_top_bank_eco`` with ``--record`` gave
SIGNOFF PASS with 31 checks passed; its [frozen] table (ports, pins, pin
order, outline, logic, clock tree, placement) passed against
``wcb_top_metal``, and its goals read 43 cells added, none removed, moved or
resized, and 89 nets routed again. The summed drop at 900 MHz is 2.10% on VDD
and 2.09% on VSS.

``make bank-eco-checks`` on the final layouts, with the parasitics of their
whole runs, passed every check: the SLVT share (0.34% in the bank, 0.57% in
the top), the floorplan, the feed points, the four-state reset with the new
bank's netlist, the clock insertion, the scan shift of both levels with the
new spare list, and flat timing::

    check_flat_timing: func_ss: ok setup WNS 97.50 ps, TNS 0.00, hold WNS 23.34 ps, TNS 0.00
    check_flat_timing: func_ff: ok setup WNS 300.53 ps, TNS 0.00, hold WNS 3.31 ps, TNS 0.00
    check_flat_timing: shift_ss: ok setup WNS 667.03 ps, TNS 0.00, hold WNS 27.79 ps, TNS 0.00
    check_flat_timing: shift_ff: ok setup WNS 875.27 ps, TNS 0.00, hold WNS 5.32 ps, TNS 0.00

The worst flat hold path at FF is now a bank output, ``u_bank0`` ``dr_data[160]``
into ``u_l2_arbiter0``'s held write data, not an input. ``make spares-map-checks``
passed on every level with spares, the repaired bank's two with 253 spares
and every logic cell within 13.29 um of a cluster.

1 GHz grade
-----------

The grade's timing ECO runs again on the two new levels. On the first layout
the bank started from -31.3 ps at SS on the ``dr_valid`` output, whose output
buffer hold repair had made an ``HB1xp67`` delay cell, which sizing could not
change. Sizing now takes a hold delay cell that no hold miss guards as a
buffer of its Vt. The ECO then estimated +35.0 ps, but its check after
placement and route read -2.2 ps: it timed the routed result with the start's
parasitics, which gave the net from the ``dr_valid`` flop to its new buffer
the whole of its old wire. That check now extracts the routed result with the
router's own rules, and read +7.1 ps. On the final layout the bank started
from -25.3 ps, and the ECO swapped 2 cells to SLVT and sized 2, none of which
legalisation moved, so the 1 GHz bank's [frozen] table lists no moved cell;
its check after placement and route read +26.9 ps. The top's ECO swapped 172
cells to SLVT, sized 7, changed 2 in repair, put one ``BUFx2`` ahead of each
of the four clock leaves of the ``in_flight`` counters and added 5 hold
buffers, and its check after placement and route read +3.8 ps.

.. list-table:: The 1 GHz grade, sign-off
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5, first layout
     - release 1.5, final
   * - bank setup / hold
     - +32.8 / +11.0 ps
     - +21.6 / +10.0 ps
     - +41.6 / +10.1 ps
   * - top setup / hold
     - +8.5 / +2.3 ps
     - +6.6 / +6.7 ps
     - +6.9 / +6.7 ps
   * - bank drop, VDD / VSS
     - 0.392% on the worse rail
     - 0.518% / not recorded here
     - 0.395% / 0.312%
   * - top drop, VDD / VSS
     - 2.007% on the worse rail
     - 2.006% on the worse rail
     - 1.935% / 2.007%
   * - summed drop, VDD / VSS
     - 2.33% / 2.32%
     - 2.45% / 2.43%
     - 2.33% / 2.32%
   * - power, bank / top
     - 42.45 / 199.38 mW
     - 42.42 / 199.28 mW
     - 42.44 / 199.36 mW
   * - bank ECO: cells added, resized, moved
     - not recorded here
     - 92, 65, 25
     - 0, 2, 0
   * - top ECO: cells added, resized, moved
     - not recorded here
     - 9, 168, 2
     - 9, 176, 2
   * - mutants caught, all / control, bank and top
     - 93.3 / 100.0% and 96.7 / 85.0%
     - 100.0 / 100.0% and 96.7 / 85.0%
     - 100.0 / 100.0% and 96.7 / 85.0%

On the first layout ``wcb_bank_1ghz`` missed the grade's drop limit on VDD::

    fail drop/VDD: 0.518 % (at most 0.45), 3.63 mV at u_store.b2_data[107]$_DFF_P_ (89.505, 44.01)

That was the cause found at 900 MHz (section Drop); the bank's whole run gave
SIGNOFF OPEN with 29 checks passed, and the whole run of ``wcb_top_1ghz``
passed 30 checks and failed ``levels`` alone, because the bank's first run
had said FAIL before its row was pending. Flat, the first layout's grade read
+16.64 ps of setup and -0.68 ps of hold, on the same input as at 900 MHz.

On the final layouts the whole runs with ``--record`` gave SIGNOFF PASS at
both levels, ``wcb_bank_1ghz`` with 30 checks (its drop 0.395% on VDD, at the
clock root buffer) and ``wcb_top_1ghz`` with 31; the top's setup class,
+6.9 ps, stays under the plan's 10 ps and in ``signoff/pending``. The top's
ECO was made from the parasitics of a slack-only run of ``wcb_top_bank_eco``
and made again by ``make top-1ghz-gds`` from those of its whole run before
the sign-off, with the same estimate (+3.8 ps). ``make grade-checks`` with the
whole runs' parasitics passed every check, the SLVT share 0.35% in the bank
and 1.02% in the top, and flat timing::

    check_flat_timing: func_ss: ok setup WNS 17.17 ps, TNS 0.00, hold WNS 24.04 ps, TNS 0.00
    check_flat_timing: func_ff: ok setup WNS 203.49 ps, TNS 0.00, hold WNS 3.00 ps, TNS 0.00
    check_flat_timing: shift_ss: ok setup WNS 556.05 ps, TNS 0.00, hold WNS 27.04 ps, TNS 0.00
    check_flat_timing: shift_ff: ok setup WNS 764.27 ps, TNS 0.00, hold WNS 6.68 ps, TNS 0.00

The top's four surviving mutants (0, 90, 93 and 106) are those of release
1.4, at both grades.

Sign-off excerpts of the final runs (``report.json`` of each whole run with
``--record``, working build of 8b4eaf5)::

    SIGNOFF PASS wcb_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS wcb_top_bank_eco: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS wcb_bank_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS wcb_top_1ghz: 31 passed; not applicable: antenna, rebuilt, record
    wcb_bank_eco      setup/func/SS 0.11588 ns, bank_id[0] to u_tags.g_entry[7].u_entry.urgent$_SDFF_PP0_/D
    wcb_bank_eco      drop/VDD 0.35571 % (at most 0.5), 2.49 mV at clkbuf_0_clk_core (58.86, 22.41)
    wcb_top_bank_eco  setup/func/SS 0.078986 ns, l2_wr1_ready to u_l2_arbiter1.in_flight[6]$_SDFF_PP0_/D
    wcb_top_bank_eco  hold/func/FF 0.007911 ns, u_bank0/dr_data[131] to u_l2_arbiter0.g_side[0].g_slot[3].held[163]$_DFF_P_/D
    wcb_top_bank_eco  drop/VSS 1.8106 % (at most 2), 12.7 mV at u_bank3 (181.356, 38.367)
    wcb_bank_1ghz     drop/VDD 0.395 % (at most 0.45), 2.76 mV at clkbuf_0_clk_core (58.86, 22.41)
    wcb_top_1ghz      setup/func/SS 0.006861 ns, l2_wr0_ready to u_l2_arbiter0.in_flight[6]$_SDFF_PP0_/D
    wcb_top_1ghz      hold/func/FF 0.006676 ns, u_crossbar.credit_count[8]$_SDFF_PP0_/QN to u_l2_arbiter0.in_flight[6]$_SDFF_PP0_/SI
    wcb_top_1ghz      drop/VSS 2.0067 % (at most 2.05), 14 mV at u_bank3 (181.356, 38.367)

``make handoff`` in the final build wrote both grades' views under
``build/handoff`` (76 files in the manifest, 900 MHz from ``wcb_bank_eco`` and
``wcb_top_bank_eco``, 1 GHz from the grade levels), and each of the 16 SDC
read-backs gave its level's sign-off slack to 0.000 ps.

Not run in this build: the own checks of release 1.4's grade
(``make metal-checks``) and a release run.
