Bank hold buffers after the leaf re-stitch, SRAM tap and input budget
=====================================================================

Release 1.0 of ``wcb_bank`` carries 4,153 hold buffers (record "Hold buffers
by the endpoint that they protect"). Three fixes from that record were taken
into the bank's flow and constraints, and the bank was built to GDS and views
with ``make bank-gds bank-views`` after each step. Function, limits and
outline are unchanged, and the top was not rebuilt.

Scan chains stitched by clock leaf
----------------------------------

Cause: the chains are stitched by location before the clock tree exists, so
most scan hops join flops on different leaves and need hold buffers. Fix: the
leaf re-stitch of the record "Scan chains stitched by clock leaf" is now the
bank's default (``SCAN_LEAF_STITCH ?= 1`` in the bank's settings). The top keeps
its own default of 0. The clock tree step's stamp records each level's own
setting, and ``SCAN_LEAF_STITCH`` on the make command line still sets both.
This build reproduced the probe's flow figures exactly (865 and 502 hold
buffers, 3,560.5 um2, 180,635 um routed), so the probe's sign-off figures are
used for this step.

SRAM clock tap
--------------

Cause: each SRAM's clock buffer hung one level above the nearest register
leaf, so ``wclk`` arrived 2 to 13 ps after the registers' mean at FF, while the
write pins need 50 ps of hold. Fix: the clock tree step walks up the ungated
tree from the nearest leaf and, for each net, measures the clock pins'
arrival at FF with the new buffer standing in the first row below the macro's
clock pins. It keeps the first net at which both pins lead the registers' mean
by ``SRAM_CLOCK_LEAD_PS`` (30 ps, placement estimate). At the top of the walk
the SRAMs take a branch of their own, a BUFx12 beside the root buffer, because
a first try that hung the five buffers on the clock port net raised the
insertion delay to 236.0 ps at SS (bound 230 ps) and 129.4 ps at FF. A second
try that stood each buffer beside its tap's driver was read 20 to 60 ps later
on the placement estimate, because the estimate prices the long wire to the
pins high. No level met the lead on the estimate, so every SRAM took the root
branch:

.. code-block:: text

   cts: g_data\[0\].u_ram.u_macro tapped 4 above its leaf on clknet_0_clk_core: fast 85.5 ps, -26.9 ps from the registers' mean
   cts: g_data\[0\].u_ram.u_macro tapped 5 above its leaf on clknet_sram_trunk: fast 78.4 ps, -34.0 ps from the registers' mean
   cts: u_ram_mask.u_macro stays 8.8 ps short of the lead at the root
   cts: g_data\[0\].u_ram.u_macro clock pins at slow: 136.4 to 136.4 ps, registers' mean 197.8 ps, -61.4 to -61.4 ps from it
   cts: g_data\[0\].u_ram.u_macro clock pins at fast: 92.4 to 92.4 ps, registers' mean 112.4 ps, -20.1 to -20.1 ps from it

On the routed bank the SRAM clock pins lead the registers' mean by 36 to 37 ps
at FF and 78 to 80 ps at SS (flow figures of ``6_final``), about 45 ps earlier
at FF than in release 1.0. The lead at SS is about twice that at FF and costs
setup on the write pins. The bank's worst setup path
at SS is +63.1 ps against +96.7 ps in the probe. Which path took the 33.6 ps
was not read. The worst path into ``wdata_in`` at FF has 26.1 ps of hold
slack with one buffer:

.. code-block:: text

   Startpoint: u_store.b2_data[121]$_DFF_P_
   Endpoint: g_data[3].u_ram.u_macro
                 106.2  106.2   clock network delay (propagated)
      2.1   18.8   33.9  140.2 ^ u_store.b2_data[121]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.6    5.4    3.4  143.8 v _18955_/Y (INVx2_ASAP7_75t_L)
     18.3   46.5   20.8  164.6 v hold2081/Y (BUFx2_ASAP7_75t_SL)
                        170.0   data arrival time
                  83.9   83.9   clock network delay (propagated)
                  10.0   93.9   clock uncertainty
                  50.0  143.9   library hold time
                          26.1   slack (MET)

Bank inputs from top registers
------------------------------

Cause: the port budgets set a minimum input delay of 0 at the registers' mean,
so port registers clocked late need buffers on paths that are only the
port's wire. Fix: every bank input but ``bank_id`` and the scan ports has a
minimum input delay of 20 ps. The sign-off configuration's ``*`` entries state
20 ps (func) and 0.2% (shift), and a named entry keeps ``bank_id*`` and
``scan_*`` at 0. The drivers were read on the top's synthesized netlist
(``make top-synth`` on this branch's bank views) by a throwaway script that
traces each bank input of every copy back through buffers and inverters,
which was not committed:

.. list-table::
   :header-rows: 1

   * - bank inputs
     - launched by (every copy, through buffers and inverters only)
   * - ``st_valid``, ``st_urgent``, ``st_epoch``, ``st_tag``, ``st_row``, ``st_half``, ``st_data``, ``st_be``
     - crossbar registers (``u_crossbar.bank_valid``, ``held_*``)
   * - ``snp_valid``, ``snp_addr``
     - snoop front end (``u_snoop_fe.input_valid``, ``bank_snp_addr``)
   * - ``drain_epoch``, ``drain_open``
     - epoch sequencer (``u_epoch_seq.bank_drain_*``)
   * - ``cfg_watermark``, ``cfg_age_limit``, ``cfg_idle_limit``
     - control registers (``u_regs``)
   * - ``dr_credit``, ``comp_valid``, ``comp_entry``, ``comp_row``
     - L2 arbiters (``u_l2_arbiterN``)
   * - ``rst_sync_n``
     - second flop of the core reset synchronizer (``u_core_reset_sync``)
   * - ``bank_id``
     - tie cells, kept at 0
   * - ``scan_en``, ``scan_in``
     - top input ports in the synthesized netlist, kept at 0

The buffers behind input ports fell from 484 to 271 only, not to the few that
the earlier record expected. None of their 199 endpoints would miss hold at the
sign-off's parasitics without them (+3.8 ps at least, median +12.1 ps). The
flow's repair adds them to reach its 10 ps margin on its own parasitics, and the
port registers' clocks come about 23 ps after the registers' mean.

Results
-------

Released and probe figures are those of the records "Hold buffers by the
endpoint that they protect", "Scan chains stitched by clock leaf" and the
release sign-off record. Figures of this run come from the bank built at
commit cdb3bd1 with ``make bank-gds bank-views``, ``signoff run
signoff/wcb_bank.toml --only slack,electrical -j 4 --out
build/signoff-bank-slack``, and ``make hold-buffers-bank
BANK_SIGNOFF_PARASITICS=$PWD/build/signoff-bank-slack/parasitics`` (the target's
default path is the whole sign-off run's folder).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - leaf re-stitch (probe)
     - this run
     - source
   * - hold buffers (after the tree, after global route)
     - 4,153 (3,517, 636)
     - 1,367 (865, 502)
     - 724 (325, 399)
     - flow logs, ``make hold-buffers-bank``
   * - before SRAM write pins
     - 549
     - not split
     - 144 (none needed at sign-off, +5.1 ps least)
     - ``make hold-buffers-bank``
   * - behind input ports
     - 484
     - not split
     - 271 (none needed, +3.8 ps least)
     - ``make hold-buffers-bank``
   * - on scan hops
     - 3,086
     - 161
     - 203 (16 needed)
     - ``make hold-buffers-bank``
   * - register to register
     - 34
     - not split
     - 106
     - ``make hold-buffers-bank``
   * - cells (flow figures, without taps, fill and macros)
     - not read
     - 21,649
     - 21,004
     - flow figures of ``6_final``
   * - cell area
     - 3,732.1 um2
     - 3,560.5 um2
     - 3,504.0 um2
     - flow figures of ``6_final``
   * - setup slack, func SS, TT, FF
     - +113.3 ps at SS
     - +96.7 ps at SS
     - +63.1, +170.1, +227.9 ps
     - sign-off
   * - hold slack, func SS, TT, FF
     - +15.4, not read, +8.2 ps
     - +33.0, not read, +11.0 ps
     - +32.5, +19.8, +11.3 ps
     - sign-off
   * - setup slack, shift SS
     - +4,669.3 ps
     - +4,652.7 ps
     - +4,619.1 ps
     - sign-off
   * - hold slack, shift SS, TT, FF
     - as func
     - as func
     - +32.5, +19.8, +11.3 ps
     - sign-off
   * - clock latency, mean at SS and FF
     - 196.5, 111.9 ps
     - 197.3, 112.4 ps
     - 201.6, 115.0 ps
     - flow figures of ``6_final``
   * - clock skew over the registers, SS and FF
     - 18.1, 15.4 ps
     - 17.4, 15.2 ps
     - 17.7, 12.3 ps
     - flow figures of ``6_final``
   * - SRAM clock pins, SS and FF
     - about -9 to +1, +2 to +14 ps from the mean
     - 187.9 to 198.2, 114.2 to 125.0 ps
     - 122.1 to 123.2, 77.6 to 79.1 ps
     - flow figures of ``6_final``
   * - scan wire between placed cell centers
     - 11,505 um
     - 19,464 um
     - 19,914 um
     - clock tree step log
   * - routed wire
     - 169,716 um, 258,384 vias
     - 180,635 um, 253,875 vias
     - 177,342 um, 248,608 vias
     - router log
   * - global route at its end
     - 1 edge 1 track over the reserve
     - 3 edges 3 tracks over
     - 1 edge 1 track over, with free tracks
     - global route log
   * - router DRC
     - 0
     - 0
     - 0
     - router log
   * - electrical checks
     - PASS
     - PASS, 13 of 13
     - PASS, 13 of 13
     - sign-off
   * - scan shift check
     - PASS, 4 chains of 1,323
     - PASS, 4 chains of 1,323
     - PASS, 4 chains of 1,323
     - ``make check-scan-bank-final``

Setup and hold are met at every corner in both modes. The bank keeps 724
hold buffers, 47% fewer than the probe and 83% fewer than release 1.0, but
not the few hundred that were aimed at. Of the 724, 199 + 102 + 77 endpoints
(ports and SRAM pins) would pass at the sign-off's parasitics without their
buffers. They remain because the repair works on the placement estimate
after the tree, which reads the SRAM clock about 20 ps later than extraction,
and because of its 10 ps margin.

``make checks-tests`` passed, and so did ``make check-clock-bank`` (the view
states 198.3 ps of late insertion at SS, +12.9 ps from the port registers'
mean, bound 30 ps). The sign-off's ``sdc``, ``clocks`` and ``constrained``
checks passed on this bank (``signoff run signoff/wcb_bank.toml --only
sdc,clocks,constrained -j 4 --out build/signoff-bank-sdc``), so the new port
budget meets the rule that the SDC's minimum is at most the first value of
``input_ns``. Note that the view's early insertion now follows the SRAM
branch (99.0 ps at SS, 66.7 ps at FF, against 198.3 and 113.4 ps late). No project check held the old bound of 20 ps
on the SRAM clock pins (searched with grep in scripts, flow, tests and the
make files), so only the floorplan document's row changed.

Ports three tracks apart
------------------------

Cause: the pin placement put the bank's ports on every second M5 track where
it liked, and 127 store ports bunched in the 14 um of the port edge next to the
column gap, 10 to a micron (record "Routing margin at the top"). Fix: the
ports keep three M5 tracks apart (``PLACE_PINS_ARGS = -min_distance 3
-min_distance_in_tracks`` in the bank's settings), which spreads them to at most
7 a micron. Four tracks left too few slots for the 343 drain ports on their
half of the edge.

The bank of release 1.1, with all four fixes, was built at commit 65b6c62 and
signed off by the whole run of both levels at commit 935812b (``make signoff
SIGNOFF_FLAGS=--record``, ``SIGNOFF PASS wcb_bank: 28 passed``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - ports two tracks apart (above)
     - release 1.1
     - source
   * - hold buffers (after the tree, after global route)
     - 4,153 (3,517, 636)
     - 724 (325, 399)
     - 408 (194, 214)
     - flow logs and ``hold*`` cells of the final DEF
   * - placed cells
     - 24,488
     - not read
     - 20,758
     - sign-off ``size``
   * - cell area
     - 3,735.1 um2
     - 3,504.0 um2
     - 3,488.1 um2
     - sign-off
   * - setup slack, func at SS
     - +113.3 ps
     - +63.1 ps
     - +89.1 ps
     - sign-off ``slack``
   * - hold slack, func and shift at FF
     - +8.2 ps
     - +11.3 ps
     - +11.1 ps
     - sign-off ``slack``
   * - power on the workload
     - 38.39 mW
     - not run
     - 38.25 mW
     - sign-off ``power``
   * - static drop, VDD and VSS
     - 0.40%, 0.42%
     - not run
     - 0.35%, 0.29%
     - sign-off ``ir``
   * - clock latency at SS, skew
     - 195.3 ps, 17.5 ps
     - 201.6 ps, 17.7 ps
     - 210.7 ps, 16.0 ps
     - sign-off ``clocks``
   * - SRAM clock pins at SS and FF (flow figures)
     - 187.9 to 198.2, 114.2 to 125.0 ps
     - 122.1 to 123.2, 77.6 to 79.1 ps
     - 121.0 to 123.2, 75.7 to 77.6 ps
     - flow figures of ``6_final``
   * - scan wire between placed cell centers
     - 11,505 um
     - 19,914 um
     - 20,344 um
     - clock tree step log
   * - routed wire
     - 169,717 um
     - 177,342 um
     - 181,196 um, 249,455 vias
     - sign-off
   * - global route at its end
     - 1 edge over the reserve
     - 1 edge over
     - none over
     - global route log
   * - DRC, LVS, router violations
     - 0
     - not run
     - 0
     - sign-off ``drc``, ``lvs``, ``routing``

The write pins of the SRAMs have +339.3 ps of setup at SS on the release bank
(``report_checks`` to the ``u_macro`` write pins with the sign-off's SS
parasitics), against +386 ps in release 1.0, with ``wclk`` at 112.4 ps against
225.2 ps at the launching register. With the ports spread, the bank's own
global route needs fewer detours, setup at SS recovers 26 ps of what the SRAM
lead took, and the repairs add 316 fewer
hold buffers. The mean insertion rose from 201.6 to 210.7 ps at SS. The top's
tree takes it up (``make check-clock-top``: each copy's insertion lies within
16 ps of the joint mean of its boundary registers, bound 30 ps).

Not run or not checked
----------------------

* The sections before "Ports three tracks apart" ran only slack, electrical,
  sdc, clocks and constrained on their intermediate banks. The release bank had
  the whole sign-off run, power and drop included.
* Which path took the 33.6 ps of setup slack at SS in the intermediate bank was
  not read.
* The repair's buffers that the sign-off's parasitics do not need (ports, SRAM
  pins) were not removed. A smaller hold margin or a repair on extracted
  parasitics may recover most of them.
* The scan shift check simulates without delays. Shift timing is the sign-off's
  shift mode.
