Release 1.1 against release 1.0
===============================

Release 1.1 takes most hold buffers out of both levels and gives the top
routing margin (run records "Bank hold buffers after the leaf re-stitch, SRAM
tap and input budget" and "Routing margin at the top"). This record sets the
figures of the two releases side by side and judges the release targets.

The 1.0 figures are those of ``runs/figures_1_0.csv``, read from the working
build of release 1.0, whose final DEFs are those of its release run (run
record "Release 1.0 sign-off"). The 1.1 figures are those of
``runs/figures_1_1.csv``, read from the working build of commit 050bd87: its
layouts, the whole sign-off runs of both levels that ``make signoff
SIGNOFF_FLAGS=--record`` made of them on 2026-12-23 (``SIGNOFF PASS wcb_bank:
28 passed``, ``SIGNOFF PASS wcb_top: 29 passed``), and the flat timing check of
the same command. The release commit a14aecf has the same layout inputs, and
its own release run is recorded in "Release 1.1 sign-off".

``make release-figures`` wrote each CSV and ``make release-table`` the table
and the target lines below, without edits:

.. code-block:: text

   make release-figures FIGURES_RUN='...' FIGURES_CSV=runs/figures_1_1.csv
   make release-table FIGURES_CSV=runs/figures_1_1.csv

Summary
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - hold buffers, bank and top
     - 4,153 and 10,586
     - 408 and 1,181
   * - hold buffers at all levels, bank four times
     - 27,198
     - 2,813
   * - placed cells, bank and top
     - 24,488 and 44,889
     - 20,758 and 36,854
   * - placed cells at all levels
     - 142,841
     - 119,886
   * - cell area at all levels
     - 21,816 um2
     - 20,360 um2
   * - power on the workload, bank and top
     - 38.39 and 179.76 mW
     - 38.25 and 179.08 mW
   * - setup at SS and hold at FF, bank
     - +113.3 and +8.2 ps
     - +89.1 and +11.1 ps
   * - setup at SS and hold at FF, top
     - +87.7 and +4.7 ps
     - +80.5 and +8.7 ps
   * - flat timing, worst setup and hold
     - +95.1 and +5.1 ps
     - +89.9 and +4.3 ps
   * - global route, edges over the reserve at the end, bank and top
     - 1 and 116 (118 tracks)
     - 0 and 0
   * - routed wire at all levels
     - 1,158.8 mm
     - 1,201.1 mm
   * - scan wire at all levels, between placed cell centres
     - 76.0 mm
     - 113.6 mm
   * - static drop summed over both levels, VDD and VSS
     - 2.15% and 2.22%
     - 2.10% and 2.09%
   * - clock insertion at SS, bank and top registers
     - 195.3 and 304.9 ps
     - 210.7 and 347.4 ps
   * - clock skew at SS, bank and top
     - 17.5 and 18.5 ps
     - 16.0 and 24.6 ps

Every target of the release is met. Power fell by 0.14 mW in the bank and
0.68 mW at the top, which is small, because the SRAMs draw 32.4 of the bank's
38.2 mW and the four banks most of the top's: the standard cells of the bank
draw 2% less and those of the top 1% less. The longer scan wire, which
switches with the flops in functional mode, takes back part of what the hold
buffers cost. Setup slack fell at both levels and stays met. The bank's fell
where the SRAMs' earlier write clock takes it from the write pins, and the
top's clock insertion rose by 42.5 ps to meet the bank's later one. The flat
hold at FF fell from +5.1 to +4.3 ps and stays met. Latencies, rates,
coverage and mutants are unchanged (sign-off ``bench``, ``coverage``,
``mutants``), the scan chains shift (``make checks``), and neither netlist
instances the withdrawn shape.

Hold buffers that remain
------------------------

``make hold-buffers`` on the same layouts and the sign-off's FF parasitics
groups the 2,813 buffers by the endpoint that each protects. "Without" is the
endpoint's hold slack less the buffers' delay.

.. list-table::
   :header-rows: 1

   * - endpoint
     - wcb_bank (1.0)
     - wcb_top (1.0)
     - below 0 without buffers, bank and top
   * - scan hop
     - 177 (3,086)
     - 230 (9,876)
     - 5 and 12
   * - SRAM pin
     - 63 (549)
     - 64 (41)
     - 0 and 18
   * - register fed from an input port
     - 111 (484)
     - 233 (272)
     - 0 and 71
   * - register fed from a register
     - 57 (34)
     - 654 (397)
     - 0 and 0
   * - in all
     - 408 (4,153)
     - 1,181 (10,586)
     -

The scan hops, the bank's SRAM pins and its inputs took the fixes as planned.
Two groups did not:

* The top's register-to-register buffers rose from 397 to 654, 382 of them in
  the store ports (368 in 1.0), where ``in_*``, ``tail_entry`` and
  ``head_entry`` stand behind clock gates of their own. The tree's skew bound
  of 40 ps did not bring the gated subtrees together: the median skew from
  launch to capture over these endpoints is 31.5 ps. None of the 661
  endpoints would miss hold without its buffers at the sign-off's parasitics
  (the least is +5.2 ps), so the buffers come from the repair's 5 ps margin on
  its own estimate. Tapping the gated subtrees as the SRAMs are tapped, or a
  repair on extracted parasitics, was not tried in this release.
* The top's log SRAM pins took 64 buffers (41 in 1.0), 18 of them needed. The
  log SRAMs' clock was not tapped earlier, because in the trials they took
  none; in the release layout they do.

All figures
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - level
     - unit
     - 1.0
     - 1.1
     - change
     - source
   * - hold_buffers_inserted_cts
     - wcb_bank
     - count
     - 3,517
     - 194
     - -3,323 (-94.5%)
     - ``1.0 wcb_bank/orfs/logs/asap7/wcb_bank/base/4_1_cts.log:188, 1.1 wcb_bank/orfs/logs/asap7/wcb_bank/base/4_1_cts.log:220``
   * - hold_buffers_inserted_grt
     - wcb_bank
     - count
     - 636
     - 214
     - -422 (-66.4%)
     - ``1.0 wcb_bank/orfs/logs/asap7/wcb_bank/base/5_1_grt.log:214, 1.1 wcb_bank/orfs/logs/asap7/wcb_bank/base/5_1_grt.log:218``
   * - hold_buffers_inserted
     - wcb_bank
     - count
     - 4,153
     - 408
     - -3,745 (-90.2%)
     - ``1.0 wcb_bank/orfs/logs/asap7/wcb_bank/base/4_1_cts.log:188 + wcb_bank/orfs/logs/asap7/wcb_bank/base/5_1_grt.log:214, 1.1 wcb_bank/orfs/logs/asap7/wcb_bank/base/4_1_cts.log:220 + wcb_bank/orfs/logs/asap7/wcb_bank/base/5_1_grt.log:218``
   * - grt_overflow_first_routes
     - wcb_bank
     - tracks
     - 4,138
     - 6,001
     - +1,863 (+45.0%)
     - ``wcb_bank/orfs/logs/asap7/wcb_bank/base/5_1_grt.log:112``
   * - grt_overflow_last_pass
     - wcb_bank
     - tracks
     - 4
     - 1
     - -3 (-75.0%)
     - ``wcb_bank/orfs/logs/asap7/wcb_bank/base/5_1_grt.log:126``
   * - grt_overflow_step_end
     - wcb_bank
     - tracks
     - 1
     - 0
     - -1 (-100.0%)
     - ``1.0 wcb_bank/orfs/logs/asap7/wcb_bank/base/5_1_grt.log:238, 1.1 wcb_bank/orfs/logs/asap7/wcb_bank/base/5_1_grt.log:272 (no GRT-9010 after the route of line 238)``
   * - placed_cells
     - wcb_bank
     - count
     - 24,488
     - 20,758
     - -3,730 (-15.2%)
     - ``signoff-bank/report.json:figures.placed_cells``
   * - cell_area_um2
     - wcb_bank
     - um2
     - 3,735.06
     - 3,488.06
     - -247 (-6.6%)
     - ``signoff-bank/report.json:figures.cell_area_um2``
   * - power_mw
     - wcb_bank
     - mW
     - 38.3852
     - 38.2491
     - -0.1361 (-0.4%)
     - ``signoff-bank/report.json:figures.power_mw``
   * - setup_slack_ns
     - wcb_bank
     - ns
     - 0.113282
     - 0.089137
     - -0.02414 (-21.3%)
     - ``signoff-bank/report.json:figures.setup_slack_ns``
   * - hold_slack_ns
     - wcb_bank
     - ns
     - 0.008235
     - 0.011081
     - +0.002846 (+34.6%)
     - ``signoff-bank/report.json:figures.hold_slack_ns``
   * - hold_slack_func_FF_ns
     - wcb_bank
     - ns
     - 0.008235
     - 0.011081
     - +0.002846 (+34.6%)
     - ``signoff-bank/report.json:figures.hold_slack_func_FF_ns``
   * - hold_slack_func_SS_ns
     - wcb_bank
     - ns
     - 0.015392
     - 0.021173
     - +0.005781 (+37.6%)
     - ``signoff-bank/report.json:figures.hold_slack_func_SS_ns``
   * - hold_slack_func_TT_ns
     - wcb_bank
     - ns
     - 0.011907
     - 0.015081
     - +0.003174 (+26.7%)
     - ``signoff-bank/report.json:figures.hold_slack_func_TT_ns``
   * - hold_slack_shift_FF_ns
     - wcb_bank
     - ns
     - 0.008235
     - 0.011081
     - +0.002846 (+34.6%)
     - ``signoff-bank/report.json:figures.hold_slack_shift_FF_ns``
   * - hold_slack_shift_SS_ns
     - wcb_bank
     - ns
     - 0.015392
     - 0.021173
     - +0.005781 (+37.6%)
     - ``signoff-bank/report.json:figures.hold_slack_shift_SS_ns``
   * - hold_slack_shift_TT_ns
     - wcb_bank
     - ns
     - 0.011907
     - 0.015081
     - +0.003174 (+26.7%)
     - ``signoff-bank/report.json:figures.hold_slack_shift_TT_ns``
   * - setup_slack_func_FF_ns
     - wcb_bank
     - ns
     - 0.249199
     - 0.242342
     - -0.006857 (-2.8%)
     - ``signoff-bank/report.json:figures.setup_slack_func_FF_ns``
   * - setup_slack_func_SS_ns
     - wcb_bank
     - ns
     - 0.113282
     - 0.089137
     - -0.02414 (-21.3%)
     - ``signoff-bank/report.json:figures.setup_slack_func_SS_ns``
   * - setup_slack_func_TT_ns
     - wcb_bank
     - ns
     - 0.203127
     - 0.189058
     - -0.01407 (-6.9%)
     - ``signoff-bank/report.json:figures.setup_slack_func_TT_ns``
   * - setup_slack_shift_FF_ns
     - wcb_bank
     - ns
     - 4.8052
     - 4.79834
     - -0.00686 (-0.1%)
     - ``signoff-bank/report.json:figures.setup_slack_shift_FF_ns``
   * - setup_slack_shift_SS_ns
     - wcb_bank
     - ns
     - 4.66928
     - 4.64514
     - -0.02414 (-0.5%)
     - ``signoff-bank/report.json:figures.setup_slack_shift_SS_ns``
   * - setup_slack_shift_TT_ns
     - wcb_bank
     - ns
     - 4.75913
     - 4.74506
     - -0.01407 (-0.3%)
     - ``signoff-bank/report.json:figures.setup_slack_shift_TT_ns``
   * - wire_length_um
     - wcb_bank
     - um
     - 169,717
     - 181,196
     - +1.148e+04 (+6.8%)
     - ``signoff-bank/report.json:figures.wire_length_um``
   * - vias
     - wcb_bank
     - count
     - 258,384
     - 249,455
     - -8,929 (-3.5%)
     - ``signoff-bank/report.json:figures.vias``
   * - clock_skew_ns
     - wcb_bank
     - ns
     - 0.017545
     - 0.015982
     - -0.001563 (-8.9%)
     - ``signoff-bank/report.json:figures.clock_skew_ns``
   * - clock_latency_ns
     - wcb_bank
     - ns
     - 0.195317
     - 0.210691
     - +0.01537 (+7.9%)
     - ``signoff-bank/report.json:figures.clock_latency_ns``
   * - clock_arrival_clk_core_func_FF_ns
     - wcb_bank
     - ns
     - 0.111503
     - 0.11935
     - +0.007847 (+7.0%)
     - ``signoff-bank/report.json:figures.clock_arrival_clk_core_func_FF_ns``
   * - clock_arrival_clk_core_func_SS_ns
     - wcb_bank
     - ns
     - 0.195317
     - 0.210691
     - +0.01537 (+7.9%)
     - ``signoff-bank/report.json:figures.clock_arrival_clk_core_func_SS_ns``
   * - clock_arrival_clk_core_shift_FF_ns
     - wcb_bank
     - ns
     - 0.111503
     - 0.11935
     - +0.007847 (+7.0%)
     - ``signoff-bank/report.json:figures.clock_arrival_clk_core_shift_FF_ns``
   * - clock_arrival_clk_core_shift_SS_ns
     - wcb_bank
     - ns
     - 0.195317
     - 0.210691
     - +0.01537 (+7.9%)
     - ``signoff-bank/report.json:figures.clock_arrival_clk_core_shift_SS_ns``
   * - ir_drop_mv
     - wcb_bank
     - mV
     - 2.909
     - 2.475
     - -0.434 (-14.9%)
     - ``signoff-bank/report.json:figures.ir_drop_mv``
   * - ir_drop_vdd_mv
     - wcb_bank
     - mV
     - 2.818
     - 2.475
     - -0.343 (-12.2%)
     - ``signoff-bank/ir/VDD.voltage.csv``
   * - ir_drop_vdd_pct
     - wcb_bank
     - %
     - 0.4026
     - 0.3536
     - -0.049 (-12.2%)
     - ``signoff-bank/ir/VDD.voltage.csv``
   * - ir_drop_vss_mv
     - wcb_bank
     - mV
     - 2.909
     - 1.999
     - -0.91 (-31.3%)
     - ``signoff-bank/ir/VSS.voltage.csv``
   * - ir_drop_vss_pct
     - wcb_bank
     - %
     - 0.4156
     - 0.2856
     - -0.13 (-31.3%)
     - ``signoff-bank/ir/VSS.voltage.csv``
   * - hold_buffers_final
     - wcb_bank
     - count
     - 4,153
     - 408
     - -3,745 (-90.2%)
     - ``wcb_bank/orfs/results/asap7/wcb_bank/base/6_final.def:COMPONENTS hold<N>``
   * - scan_chains
     - wcb_bank
     - count
     - 4
     - 4
     - +0 (+0.0%)
     - ``wcb_bank/orfs/results/asap7/wcb_bank/base/6_final.def:chains followed from SI pins``
   * - scan_flops
     - wcb_bank
     - count
     - 5,292
     - 5,292
     - +0 (+0.0%)
     - ``wcb_bank/orfs/results/asap7/wcb_bank/base/6_final.def:chains followed from SI pins``
   * - scan_hops
     - wcb_bank
     - count
     - 5,288
     - 5,288
     - +0 (+0.0%)
     - ``wcb_bank/orfs/results/asap7/wcb_bank/base/6_final.def:chains followed from SI pins``
   * - scan_wire_um
     - wcb_bank
     - um
     - 11,505.5
     - 20,344
     - +8838 (+76.8%)
     - ``wcb_bank/orfs/results/asap7/wcb_bank/base/6_final.def:chains followed from SI pins``
   * - hold_buffers_inserted_cts
     - wcb_top
     - count
     - 8,307
     - 273
     - -8,034 (-96.7%)
     - ``1.0 wcb_top/orfs/logs/asap7/wcb_top/base/4_1_cts.log:198, 1.1 wcb_top/orfs/logs/asap7/wcb_top/base/4_1_cts.log:205``
   * - hold_buffers_inserted_grt
     - wcb_top
     - count
     - 2,279
     - 908
     - -1,371 (-60.2%)
     - ``1.0 wcb_top/orfs/logs/asap7/wcb_top/base/5_1_grt.log:284, 1.1 wcb_top/orfs/logs/asap7/wcb_top/base/5_1_grt.log:231``
   * - hold_buffers_inserted
     - wcb_top
     - count
     - 10,586
     - 1,181
     - -9,405 (-88.8%)
     - ``1.0 wcb_top/orfs/logs/asap7/wcb_top/base/4_1_cts.log:198 + wcb_top/orfs/logs/asap7/wcb_top/base/5_1_grt.log:284, 1.1 wcb_top/orfs/logs/asap7/wcb_top/base/4_1_cts.log:205 + wcb_top/orfs/logs/asap7/wcb_top/base/5_1_grt.log:231``
   * - grt_overflow_first_routes
     - wcb_top
     - tracks
     - 21,852
     - 22,705
     - +853 (+3.9%)
     - ``wcb_top/orfs/logs/asap7/wcb_top/base/5_1_grt.log:121``
   * - grt_overflow_last_pass
     - wcb_top
     - tracks
     - 12
     - 1
     - -11 (-91.7%)
     - ``1.0 wcb_top/orfs/logs/asap7/wcb_top/base/5_1_grt.log:171, 1.1 wcb_top/orfs/logs/asap7/wcb_top/base/5_1_grt.log:137``
   * - grt_overflow_step_end
     - wcb_top
     - tracks
     - 118
     - 0
     - -118 (-100.0%)
     - ``1.0 wcb_top/orfs/logs/asap7/wcb_top/base/5_1_grt.log:304, 1.1 wcb_top/orfs/logs/asap7/wcb_top/base/5_1_grt.log:259 (no GRT-9010 after the route of line 165)``
   * - placed_cells
     - wcb_top
     - count
     - 44,889
     - 36,854
     - -8,035 (-17.9%)
     - ``signoff-top/report.json:figures.placed_cells``
   * - cell_area_um2
     - wcb_top
     - um2
     - 6,875.72
     - 6,408.13
     - -467.6 (-6.8%)
     - ``signoff-top/report.json:figures.cell_area_um2``
   * - power_mw
     - wcb_top
     - mW
     - 179.762
     - 179.081
     - -0.681 (-0.4%)
     - ``signoff-top/report.json:figures.power_mw``
   * - setup_slack_ns
     - wcb_top
     - ns
     - 0.087741
     - 0.080466
     - -0.007275 (-8.3%)
     - ``signoff-top/report.json:figures.setup_slack_ns``
   * - hold_slack_ns
     - wcb_top
     - ns
     - 0.004721
     - 0.008744
     - +0.004023 (+85.2%)
     - ``signoff-top/report.json:figures.hold_slack_ns``
   * - hold_slack_func_FF_ns
     - wcb_top
     - ns
     - 0.004721
     - 0.008744
     - +0.004023 (+85.2%)
     - ``signoff-top/report.json:figures.hold_slack_func_FF_ns``
   * - hold_slack_func_SS_ns
     - wcb_top
     - ns
     - 0.015091
     - 0.026831
     - +0.01174 (+77.8%)
     - ``signoff-top/report.json:figures.hold_slack_func_SS_ns``
   * - hold_slack_func_TT_ns
     - wcb_top
     - ns
     - 0.010149
     - 0.016504
     - +0.006355 (+62.6%)
     - ``signoff-top/report.json:figures.hold_slack_func_TT_ns``
   * - hold_slack_shift_FF_ns
     - wcb_top
     - ns
     - 0.004721
     - 0.008744
     - +0.004023 (+85.2%)
     - ``signoff-top/report.json:figures.hold_slack_shift_FF_ns``
   * - hold_slack_shift_SS_ns
     - wcb_top
     - ns
     - 0.015091
     - 0.026831
     - +0.01174 (+77.8%)
     - ``signoff-top/report.json:figures.hold_slack_shift_SS_ns``
   * - hold_slack_shift_TT_ns
     - wcb_top
     - ns
     - 0.010149
     - 0.016504
     - +0.006355 (+62.6%)
     - ``signoff-top/report.json:figures.hold_slack_shift_TT_ns``
   * - setup_slack_func_FF_ns
     - wcb_top
     - ns
     - 0.302002
     - 0.288758
     - -0.01324 (-4.4%)
     - ``signoff-top/report.json:figures.setup_slack_func_FF_ns``
   * - setup_slack_func_SS_ns
     - wcb_top
     - ns
     - 0.087741
     - 0.080466
     - -0.007275 (-8.3%)
     - ``signoff-top/report.json:figures.setup_slack_func_SS_ns``
   * - setup_slack_func_TT_ns
     - wcb_top
     - ns
     - 0.231548
     - 0.218496
     - -0.01305 (-5.6%)
     - ``signoff-top/report.json:figures.setup_slack_func_TT_ns``
   * - setup_slack_shift_FF_ns
     - wcb_top
     - ns
     - 0.906829
     - 0.894529
     - -0.0123 (-1.4%)
     - ``signoff-top/report.json:figures.setup_slack_shift_FF_ns``
   * - setup_slack_shift_SS_ns
     - wcb_top
     - ns
     - 0.727596
     - 0.704916
     - -0.02268 (-3.1%)
     - ``signoff-top/report.json:figures.setup_slack_shift_SS_ns``
   * - setup_slack_shift_TT_ns
     - wcb_top
     - ns
     - 0.842999
     - 0.827266
     - -0.01573 (-1.9%)
     - ``signoff-top/report.json:figures.setup_slack_shift_TT_ns``
   * - wire_length_um
     - wcb_top
     - um
     - 479,927
     - 476,272
     - -3655 (-0.8%)
     - ``signoff-top/report.json:figures.wire_length_um``
   * - vias
     - wcb_top
     - count
     - 529,318
     - 458,180
     - -71,138 (-13.4%)
     - ``signoff-top/report.json:figures.vias``
   * - clock_skew_ns
     - wcb_top
     - ns
     - 0.018525
     - 0.024561
     - +0.006036 (+32.6%)
     - ``signoff-top/report.json:figures.clock_skew_ns``
   * - clock_latency_ns
     - wcb_top
     - ns
     - 0.304908
     - 0.347428
     - +0.04252 (+13.9%)
     - ``signoff-top/report.json:figures.clock_latency_ns``
   * - clock_arrival_clk_cfg_func_FF_ns
     - wcb_top
     - ns
     - 0.0722482
     - 0.0768776
     - +0.004629 (+6.4%)
     - ``signoff-top/report.json:figures.clock_arrival_clk_cfg_func_FF_ns``
   * - clock_arrival_clk_cfg_func_SS_ns
     - wcb_top
     - ns
     - 0.124697
     - 0.133308
     - +0.008611 (+6.9%)
     - ``signoff-top/report.json:figures.clock_arrival_clk_cfg_func_SS_ns``
   * - clock_arrival_clk_cfg_shift_FF_ns
     - wcb_top
     - ns
     - 0.0722482
     - 0.0768776
     - +0.004629 (+6.4%)
     - ``signoff-top/report.json:figures.clock_arrival_clk_cfg_shift_FF_ns``
   * - clock_arrival_clk_cfg_shift_SS_ns
     - wcb_top
     - ns
     - 0.124697
     - 0.133308
     - +0.008611 (+6.9%)
     - ``signoff-top/report.json:figures.clock_arrival_clk_cfg_shift_SS_ns``
   * - clock_arrival_clk_core_func_FF_ns
     - wcb_top
     - ns
     - 0.176366
     - 0.205035
     - +0.02867 (+16.3%)
     - ``signoff-top/report.json:figures.clock_arrival_clk_core_func_FF_ns``
   * - clock_arrival_clk_core_func_SS_ns
     - wcb_top
     - ns
     - 0.304908
     - 0.347428
     - +0.04252 (+13.9%)
     - ``signoff-top/report.json:figures.clock_arrival_clk_core_func_SS_ns``
   * - clock_arrival_clk_core_shift_FF_ns
     - wcb_top
     - ns
     - 0.176366
     - 0.205035
     - +0.02867 (+16.3%)
     - ``signoff-top/report.json:figures.clock_arrival_clk_core_shift_FF_ns``
   * - clock_arrival_clk_core_shift_SS_ns
     - wcb_top
     - ns
     - 0.304908
     - 0.347428
     - +0.04252 (+13.9%)
     - ``signoff-top/report.json:figures.clock_arrival_clk_core_shift_SS_ns``
   * - ir_drop_mv
     - wcb_top
     - mV
     - 12.653
     - 12.657
     - +0.004 (+0.0%)
     - ``signoff-top/report.json:figures.ir_drop_mv``
   * - ir_drop_vdd_mv
     - wcb_top
     - mV
     - 12.217
     - 12.203
     - -0.014 (-0.1%)
     - ``signoff-top/ir/VDD.voltage.csv``
   * - ir_drop_vdd_pct
     - wcb_top
     - %
     - 1.7453
     - 1.7433
     - -0.002 (-0.1%)
     - ``signoff-top/ir/VDD.voltage.csv``
   * - ir_drop_vss_mv
     - wcb_top
     - mV
     - 12.653
     - 12.657
     - +0.004 (+0.0%)
     - ``signoff-top/ir/VSS.voltage.csv``
   * - ir_drop_vss_pct
     - wcb_top
     - %
     - 1.8076
     - 1.8081
     - +0.0005 (+0.0%)
     - ``signoff-top/ir/VSS.voltage.csv``
   * - hold_buffers_final
     - wcb_top
     - count
     - 10,586
     - 1,181
     - -9,405 (-88.8%)
     - ``wcb_top/orfs/results/asap7/wcb_top/base/6_final.def:COMPONENTS hold<N>``
   * - scan_chains
     - wcb_top
     - count
     - 21
     - 21
     - +0 (+0.0%)
     - ``wcb_top/orfs/results/asap7/wcb_top/base/6_final.def:chains followed from SI pins``
   * - scan_flops
     - wcb_top
     - count
     - 10,917
     - 10,917
     - +0 (+0.0%)
     - ``wcb_top/orfs/results/asap7/wcb_top/base/6_final.def:chains followed from SI pins``
   * - scan_hops
     - wcb_top
     - count
     - 10,912
     - 10,912
     - +0 (+0.0%)
     - ``wcb_top/orfs/results/asap7/wcb_top/base/6_final.def:chains followed from SI pins``
   * - scan_wire_um
     - wcb_top
     - um
     - 30,004.6
     - 32,206.6
     - +2202 (+7.3%)
     - ``wcb_top/orfs/results/asap7/wcb_top/base/6_final.def:chains followed from SI pins``
   * - hold_buffers_inserted
     - all
     - count
     - 27,198
     - 2,813
     - -24,385 (-89.7%)
     - ``wcb_top + 4 x wcb_bank``
   * - hold_buffers_final
     - all
     - count
     - 27,198
     - 2,813
     - -24,385 (-89.7%)
     - ``wcb_top + 4 x wcb_bank``
   * - placed_cells
     - all
     - count
     - 142,841
     - 119,886
     - -22,955 (-16.1%)
     - ``wcb_top + 4 x wcb_bank``
   * - cell_area_um2
     - all
     - um2
     - 21,816
     - 20,360.4
     - -1456 (-6.7%)
     - ``wcb_top + 4 x wcb_bank``
   * - wire_length_um
     - all
     - um
     - 1,158,794
     - 1,201,056
     - +4.226e+04 (+3.6%)
     - ``wcb_top + 4 x wcb_bank``
   * - vias
     - all
     - count
     - 1,562,854
     - 1,456,000
     - -106,854 (-6.8%)
     - ``wcb_top + 4 x wcb_bank``
   * - scan_wire_um
     - all
     - um
     - 76,026.6
     - 113,583
     - +3.756e+04 (+49.4%)
     - ``wcb_top + 4 x wcb_bank``
   * - ir_drop_vdd_mv
     - all
     - mV
     - 15.035
     - 14.678
     - -0.357 (-2.4%)
     - ``wcb_top + wcb_bank``
   * - ir_drop_vdd_pct
     - all
     - %
     - 2.1479
     - 2.0969
     - -0.051 (-2.4%)
     - ``wcb_top + wcb_bank``
   * - ir_drop_vss_mv
     - all
     - mV
     - 15.562
     - 14.656
     - -0.906 (-5.8%)
     - ``wcb_top + wcb_bank``
   * - ir_drop_vss_pct
     - all
     - %
     - 2.2232
     - 2.0937
     - -0.1295 (-5.8%)
     - ``wcb_top + wcb_bank``
   * - flat_setup_wns_func_SS
     - all
     - ps
     - 95.11
     - 89.92
     - -5.19 (-5.5%)
     - ``checks/flat/func_ss.txt:1``
   * - flat_setup_tns_func_SS
     - all
     - ps
     - 0
     - 0
     - +0
     - ``checks/flat/func_ss.txt:2``
   * - flat_hold_wns_func_SS
     - all
     - ps
     - 15.01
     - 20.39
     - +5.38 (+35.8%)
     - ``checks/flat/func_ss.txt:3``
   * - flat_hold_tns_func_SS
     - all
     - ps
     - 0
     - 0
     - +0
     - ``checks/flat/func_ss.txt:4``
   * - flat_setup_wns_func_FF
     - all
     - ps
     - 303.99
     - 295.98
     - -8.01 (-2.6%)
     - ``checks/flat/func_ff.txt:1``
   * - flat_setup_tns_func_FF
     - all
     - ps
     - 0
     - 0
     - +0
     - ``checks/flat/func_ff.txt:2``
   * - flat_hold_wns_func_FF
     - all
     - ps
     - 5.07
     - 4.35
     - -0.72 (-14.2%)
     - ``checks/flat/func_ff.txt:3``
   * - flat_hold_tns_func_FF
     - all
     - ps
     - 0
     - 0
     - +0
     - ``checks/flat/func_ff.txt:4``
   * - flat_setup_wns_shift_SS
     - all
     - ps
     - 721.17
     - 698.26
     - -22.91 (-3.2%)
     - ``checks/flat/shift_ss.txt:1``
   * - flat_setup_tns_shift_SS
     - all
     - ps
     - 0
     - 0
     - +0
     - ``checks/flat/shift_ss.txt:2``
   * - flat_hold_wns_shift_SS
     - all
     - ps
     - 25.67
     - 28.52
     - +2.85 (+11.1%)
     - ``checks/flat/shift_ss.txt:3``
   * - flat_hold_tns_shift_SS
     - all
     - ps
     - 0
     - 0
     - +0
     - ``checks/flat/shift_ss.txt:4``
   * - flat_setup_wns_shift_FF
     - all
     - ps
     - 904.05
     - 891.61
     - -12.44 (-1.4%)
     - ``checks/flat/shift_ff.txt:1``
   * - flat_setup_tns_shift_FF
     - all
     - ps
     - 0
     - 0
     - +0
     - ``checks/flat/shift_ff.txt:2``
   * - flat_hold_wns_shift_FF
     - all
     - ps
     - 6.99
     - 6.04
     - -0.95 (-13.6%)
     - ``checks/flat/shift_ff.txt:3``
   * - flat_hold_tns_shift_FF
     - all
     - ps
     - 0
     - 0
     - +0
     - ``checks/flat/shift_ff.txt:4``

Release targets on the figures of 1.1:

* PASS hold buffers in the final layouts of every level, bank four times: 2,813, at most 6,000
* PASS placed cells of every level, bank four times: 119,886, at most 125,000
* PASS wcb_bank power on the workload: 38.25 mW, below 38.39 mW
* PASS wcb_top power on the workload: 179.08 mW, below 179.76 mW
* PASS wcb_bank setup and hold met: +89.1 ps and +11.1 ps
* PASS wcb_top setup and hold met: +80.5 ps and +8.7 ps
* PASS flat setup and hold met in func and shift at SS and FF: worst +89.9 ps (func_ss) and +4.3 ps (func_ff)
* PASS VDD static drop: 0.35% bank and 1.74% top, at most 0.5% and 2.0%, 2.10% summed, at most 2.5%
* PASS VSS static drop: 0.29% bank and 1.81% top, at most 0.5% and 2.0%, 2.09% summed, at most 2.5%
