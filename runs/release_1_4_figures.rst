.. This file is written by scripts/release_grades.py. Do not edit it, but run the command
   below, which reads the sign-off reports, own checks and layouts named in its run lists.

   make release-grades

Figures of release 1.3 and release 1.4
======================================

The tables hold the figures of both grades in release 1.3 and in release 1.4, each level under its own name. Every figure names the run that made it, and the runs are listed under each table. Slack and skew are in ps and timed with 5% OCV. Power and drop rest on the estimated SRAM power, so they are estimates. The drops of the bank and the top are added, because they add at every bank, and the power of the top already counts its four banks.

release 1.3: the release run of commit c3a5649 (run record Release 1.3 sign-off), own checks from the same run.

release 1.4: whole sign-off runs with --record of the working tree, own checks by make metal-checks and make grade-checks.

900 MHz grade
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
     - run, release 1.3
     - run, release 1.4
   * - level, bank
     - wcb_bank
     - wcb_bank_spares
     -
     -
   * - level, top with spares
     - n/a, no level with spares
     - wcb_top_spares
     -
     -
   * - level, top
     - wcb_top_eco
     - wcb_top_metal
     -
     -
   * - sign-off verdict, bank
     - PASS, 29 checks passed
     - PASS, 29 checks passed
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - sign-off verdict, top with spares
     - n/a, no level with spares
     - PASS, 31 checks passed
     -
     - ``sign-off wcb_top_spares``
   * - sign-off verdict, top
     - PASS, 32 checks passed
     - PASS, 31 checks passed
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - setup at SS, func (ps), bank
     - +89.1
     - +88.9
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - setup at SS, func (ps), top with spares
     - n/a, no level with spares
     - +76.8
     -
     - ``sign-off wcb_top_spares``
   * - setup at SS, func (ps), top
     - +77.1
     - +77.0
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - setup at SS, shift (ps), bank
     - +4645.1
     - +4644.9
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - setup at SS, shift (ps), top with spares
     - n/a, no level with spares
     - +704.9
     -
     - ``sign-off wcb_top_spares``
   * - setup at SS, shift (ps), top
     - +704.9
     - +667.0
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - hold at FF, func (ps), bank
     - +11.1
     - +11.0
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - hold at FF, func (ps), top with spares
     - n/a, no level with spares
     - +8.8
     -
     - ``sign-off wcb_top_spares``
   * - hold at FF, func (ps), top
     - +8.8
     - +8.8
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - hold at FF, shift (ps), bank
     - +11.1
     - +11.0
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - hold at FF, shift (ps), top with spares
     - n/a, no level with spares
     - +8.8
     -
     - ``sign-off wcb_top_spares``
   * - hold at FF, shift (ps), top
     - +8.8
     - +8.8
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - flat setup WNS at SS, func (ps)
     - +88.70
     - +90.49
     - ``own checks, 900 MHz``
     - ``own checks, 900 MHz``
   * - flat hold WNS at FF, func (ps)
     - +4.86
     - +4.24
     - ``own checks, 900 MHz``
     - ``own checks, 900 MHz``
   * - flat setup WNS at SS, shift (ps)
     - +698.26
     - +667.03
     - ``own checks, 900 MHz``
     - ``own checks, 900 MHz``
   * - flat hold WNS at FF, shift (ps)
     - +6.36
     - +5.37
     - ``own checks, 900 MHz``
     - ``own checks, 900 MHz``
   * - flat timing check
     - PASS
     - PASS
     - ``own checks, 900 MHz``
     - ``own checks, 900 MHz``
   * - spare clusters, bank
     - 0
     - 24
     - ``DEF wcb_bank``
     - ``spare map wcb_bank_spares``
   * - spare clusters, top with spares
     - n/a, no level with spares
     - 28
     -
     - ``spare map wcb_top_spares``
   * - spare clusters, top
     - 0
     - 28
     - ``DEF wcb_top_eco``
     - ``DEF wcb_top_metal``
   * - spare and tie cells, bank
     - 0
     - 276
     - ``DEF wcb_bank``
     - ``spare map wcb_bank_spares``
   * - spare and tie cells, top with spares
     - n/a, no level with spares
     - 308
     -
     - ``spare map wcb_top_spares``
   * - spare and tie cells, top
     - 0
     - 308
     - ``DEF wcb_top_eco``
     - ``DEF wcb_top_metal``
   * - spare cells by function, bank
     - none
     - INVx1 24, BUFx2 24, NAND2x1 24, NOR2x1 24, AND2x2 24, OR2x2 24, AOI21x1 24, OAI21x1 24, XOR2x2 24, AO22x1 24, SDFHx1 12, TIELOx1 24
     - ``DEF wcb_bank``
     - ``spare map wcb_bank_spares``
   * - spare cells by function, top with spares
     - n/a, no level with spares
     - INVx1 28, BUFx2 28, NAND2x1 28, NOR2x1 28, AND2x2 28, OR2x2 28, AOI21x1 28, OAI21x1 28, XOR2x2 28, AO22x1 28, TIELOx1 28
     -
     - ``spare map wcb_top_spares``
   * - spare cells by function, top
     - none
     - INVx1 28, BUFx2 28, NAND2x1 28, NOR2x1 28, AND2x2 28, OR2x2 28, AOI21x1 28, OAI21x1 28, XOR2x2 28, AO22x1 28, TIELOx1 28
     - ``DEF wcb_top_eco``
     - ``DEF wcb_top_metal``
   * - logic cells' share of the rows (%), bank
     - 57.75 (3,461.0 of 5,993.4 um2)
     - 58.23 (3,490.2 of 5,993.4 um2)
     - ``DEF wcb_bank``
     - ``DEF wcb_bank_spares``
   * - logic cells' share of the rows (%), top with spares
     - n/a, no level with spares
     - 80.17 (6,410.2 of 7,995.5 um2)
     -
     - ``DEF wcb_top_spares``
   * - logic cells' share of the rows (%), top
     - 79.81 (6,381.2 of 7,995.5 um2)
     - 80.17 (6,410.2 of 7,995.5 um2)
     - ``DEF wcb_top_eco``
     - ``DEF wcb_top_metal``
   * - trial global route of the whole top: gcell edges over the reserve at the end
     - 0
     - 0
     - ``trial route wcb_top_eco``
     - ``trial route wcb_top_spares``
   * - trial global route: overflow after the last congestion pass (tracks on edges)
     - 1 on 1
     - 1 on 1
     - ``trial route wcb_top_eco``
     - ``trial route wcb_top_spares``
   * - trial global route: estimated wire (um)
     - 569,212
     - 569,668
     - ``trial route wcb_top_eco``
     - ``trial route wcb_top_spares``
   * - cells added, bank
     - n/a, frozen not applicable at wcb_bank (the configuration freezes nothing)
     - 276
     -
     - ``sign-off wcb_bank_spares``
   * - cells added, top with spares
     - n/a, no level with spares
     - 308
     -
     - ``sign-off wcb_top_spares``
   * - cells added, top
     - 531
     - 0
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - cells removed, bank
     - n/a, frozen not applicable at wcb_bank (the configuration freezes nothing)
     - 0
     -
     - ``sign-off wcb_bank_spares``
   * - cells removed, top with spares
     - n/a, no level with spares
     - 0
     -
     - ``sign-off wcb_top_spares``
   * - cells removed, top
     - 0
     - 0
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - cells moved, bank
     - n/a, frozen not applicable at wcb_bank (the configuration freezes nothing)
     - 0
     -
     - ``sign-off wcb_bank_spares``
   * - cells moved, top with spares
     - n/a, no level with spares
     - 0
     -
     - ``sign-off wcb_top_spares``
   * - cells moved, top
     - 0
     - 0
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - cells resized, bank
     - n/a, frozen not applicable at wcb_bank (the configuration freezes nothing)
     - 0
     -
     - ``sign-off wcb_bank_spares``
   * - cells resized, top with spares
     - n/a, no level with spares
     - 0
     -
     - ``sign-off wcb_top_spares``
   * - cells resized, top
     - 0
     - 0
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - nets rerouted, bank
     - n/a, frozen not applicable at wcb_bank (the configuration freezes nothing)
     - 52
     -
     - ``sign-off wcb_bank_spares``
   * - nets rerouted, top with spares
     - n/a, no level with spares
     - 36
     -
     - ``sign-off wcb_top_spares``
   * - nets rerouted, top
     - 1,127
     - 23
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - power on the workload (mW), bank
     - 38.25
     - 38.31
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - power on the workload (mW), top with spares
     - n/a, no level with spares
     - 179.44
     -
     - ``sign-off wcb_top_spares``
   * - power on the workload (mW), top
     - 179.22
     - 179.83
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - leakage (mW), bank
     - 0.676
     - 0.677
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - leakage (mW), top with spares
     - n/a, no level with spares
     - 0.316
     -
     - ``sign-off wcb_top_spares``
   * - leakage (mW), top
     - 0.316
     - 0.316
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - power of the spine alone, top less four banks (mW)
     - 26.22
     - 26.61
     - ``sign-off wcb_bank, sign-off wcb_top_eco``
     - ``sign-off wcb_bank_spares, sign-off wcb_top_metal``
   * - leakage of four banks and the top (mW)
     - 3.022
     - 3.023
     - ``sign-off wcb_bank, sign-off wcb_top_eco``
     - ``sign-off wcb_bank_spares, sign-off wcb_top_metal``
   * - static drop of VDD (%), bank
     - 0.354
     - 0.354
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - static drop of VDD (%), top with spares
     - n/a, no level with spares
     - 1.746
     -
     - ``sign-off wcb_top_spares``
   * - static drop of VDD (%), top
     - 1.743
     - 1.746
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - static drop of VSS (%), bank
     - 0.286
     - 0.286
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - static drop of VSS (%), top with spares
     - n/a, no level with spares
     - 1.811
     -
     - ``sign-off wcb_top_spares``
   * - static drop of VSS (%), top
     - 1.808
     - 1.811
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - static drop of VDD, bank and top added (%)
     - 2.097
     - 2.100
     - ``sign-off wcb_bank, sign-off wcb_top_eco``
     - ``sign-off wcb_bank_spares, sign-off wcb_top_metal``
   * - static drop of VSS, bank and top added (%)
     - 2.094
     - 2.097
     - ``sign-off wcb_bank, sign-off wcb_top_eco``
     - ``sign-off wcb_bank_spares, sign-off wcb_top_metal``
   * - clock insertion at SS (ps), bank
     - 210.7
     - 210.8
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - clock insertion at SS (ps), top with spares
     - n/a, no level with spares
     - 347.7
     -
     - ``sign-off wcb_top_spares``
   * - clock insertion at SS (ps), top
     - 347.7
     - 347.7
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - port skew at SS (ps), bank
     - 7.3
     - 7.4
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - port skew at SS (ps), top with spares
     - n/a, no level with spares
     - 15.3
     -
     - ``sign-off wcb_top_spares``
   * - port skew at SS (ps), top
     - 15.3
     - 15.3
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - bank's stated insertion less its port registers' mean at SS (ps)
     - +15.4
     - +15.4
     - ``own checks, 900 MHz``
     - ``own checks, 900 MHz``
   * - bank's stated insertion less its port registers' mean at FF (ps)
     - +4.9
     - +2.7
     - ``own checks, 900 MHz``
     - ``own checks, 900 MHz``
   * - partition boundary, worst from the joint mean at SS (ps)
     - 18.8
     - 18.9
     - ``own checks, 900 MHz``
     - ``own checks, 900 MHz``
   * - partition boundary, worst from the joint mean at FF (ps)
     - 9.4
     - 9.4
     - ``own checks, 900 MHz``
     - ``own checks, 900 MHz``
   * - clock checks of the bank and the top
     - PASS, PASS
     - PASS, PASS
     - ``own checks, 900 MHz``
     - ``own checks, 900 MHz``
   * - DRC violations, bank
     - 0, drc pass
     - 0, drc pass
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - DRC violations, top with spares
     - n/a, no level with spares
     - 0, drc pass
     -
     - ``sign-off wcb_top_spares``
   * - DRC violations, top
     - 0, drc pass
     - 0, drc pass
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - LVS, bank
     - lvs pass
     - lvs pass
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - LVS, top with spares
     - n/a, no level with spares
     - lvs pass
     -
     - ``sign-off wcb_top_spares``
   * - LVS, top
     - lvs pass
     - lvs pass
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - router violations, bank
     - 0, routing pass
     - 0, routing pass
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - router violations, top with spares
     - n/a, no level with spares
     - 0, routing pass
     -
     - ``sign-off wcb_top_spares``
   * - router violations, top
     - 0, routing pass
     - 0, routing pass
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - stores per cycle, bank
     - 4
     - 4
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - stores per cycle, top
     - 4
     - 4
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - snoops per cycle, bank
     - 1
     - 1
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - snoops per cycle, top
     - 1
     - 1
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - rows drained per cycle, bank
     - 2
     - 2
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - rows drained per cycle, top
     - 2
     - 2
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - snoop latency, largest (cycles), bank
     - 5
     - 5
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - snoop latency, largest (cycles), top
     - 5
     - 5
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - drain latency, largest (cycles), bank
     - 4
     - 4
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - drain latency, largest (cycles), top
     - 4
     - 4
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - lines covered (%), bank
     - 100.0
     - 100.0
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - lines covered (%), top
     - 100.0
     - 100.0
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - branches covered (%), bank
     - 100.0
     - 100.0
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - branches covered (%), top
     - 100.0
     - 99.7
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - mutants caught (%), bank
     - 100.0
     - 100.0
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - mutants caught (%), top
     - 96.7
     - 96.7
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``
   * - control mutants caught (%), bank
     - 100.0
     - 100.0
     - ``sign-off wcb_bank``
     - ``sign-off wcb_bank_spares``
   * - control mutants caught (%), top
     - 85.0
     - 85.0
     - ``sign-off wcb_top_eco``
     - ``sign-off wcb_top_metal``

Runs of release 1.3 in the 900 MHz grade:

* ``sign-off wcb_bank``: ``/var/cache/release13-reports/signoff-bank/report.json`` (release run, SIGNOFF PASS), final DEF 3e6fb866fa2c.
* ``DEF wcb_bank``: ``scripts/row_utilization.py`` and the spare cells' names on ``build/handoff/900mhz/wcb_bank/wcb_bank.def`` (3e6fb866fa2c, the DEF that the sign-off read).
* ``sign-off wcb_top_eco``: ``/var/cache/release13-reports/signoff-top-eco/report.json`` (release run, SIGNOFF PASS), final DEF 6b4ac465134d.
* ``DEF wcb_top_eco``: ``scripts/row_utilization.py`` and the spare cells' names on ``build/handoff/900mhz/wcb_top/wcb_top.def`` (6b4ac465134d, the DEF that the sign-off read).
* ``own checks, 900 MHz``: ``/var/cache/release13.log``, flat from line 11947 (``/var/cache/release13-reports/checks-eco/flat``), clock_top from line 11929 (``/var/cache/release13-reports/checks-eco/clock_top``), clock_bank from line 11761 (``/var/cache/release13-reports/checks/clock_bank``). The flat check read the router's extraction.
* ``trial route wcb_top_eco``: ``build/wcb_top_spares/orfs/logs/asap7/wcb_top/base/6_0_trial_release_1_2.log``, a global route of every signal and clock net of ``build/wcb_top_eco/orfs/results/asap7/wcb_top/base/6_final.odb`` with the flow's reserve.

Runs of release 1.4 in the 900 MHz grade:

* ``sign-off wcb_bank_spares``: ``build/signoff-bank-spares/report.json`` (run with --record, SIGNOFF PASS, written 2026-12-24 06:49 UTC), final DEF 49924fd29f09.
* ``DEF wcb_bank_spares``: ``scripts/row_utilization.py`` and the spare cells' names on ``build/wcb_bank_spares/orfs/results/asap7/wcb_bank/base/6_final.def`` (49924fd29f09, the DEF that the sign-off read).
* ``spare map wcb_bank_spares``: ``build/wcb_bank_spares/orfs/reports/asap7/wcb_bank/base/spare_map.csv`` and the stage log ``build/wcb_bank_spares/orfs/logs/asap7/wcb_bank/base/6_0_spares.log``, both equal to the DEF's spares.
* ``sign-off wcb_top_spares``: ``build/signoff-top-spares/report.json`` (run with --record, SIGNOFF PASS, written 2026-12-24 07:28 UTC), final DEF 4e3bfe3d4d93.
* ``DEF wcb_top_spares``: ``scripts/row_utilization.py`` and the spare cells' names on ``build/wcb_top_spares/orfs/results/asap7/wcb_top/base/6_final.def`` (4e3bfe3d4d93, the DEF that the sign-off read).
* ``spare map wcb_top_spares``: ``build/wcb_top_spares/orfs/reports/asap7/wcb_top/base/spare_map.csv`` and the stage log ``build/wcb_top_spares/orfs/logs/asap7/wcb_top/base/6_0_spares.log``, both equal to the DEF's spares.
* ``sign-off wcb_top_metal``: ``build/signoff-top-metal/report.json`` (run with --record, SIGNOFF PASS, written 2026-12-24 08:09 UTC), final DEF f19bfad96623.
* ``DEF wcb_top_metal``: ``scripts/row_utilization.py`` and the spare cells' names on ``build/wcb_top_metal/orfs/results/asap7/wcb_top/base/6_final.def`` (f19bfad96623, the DEF that the sign-off read).
* ``own checks, 900 MHz``: ``build/checks-metal.log``, flat from line 109 (``build/checks-metal/flat``), clock_top from line 91 (``build/checks-metal/clock_top``), clock_bank from line 78 (``build/checks-metal/clock_bank``). The flat check read the sign-off's parasitics.
* ``trial route wcb_top_spares``: ``build/wcb_top_spares/orfs/logs/asap7/wcb_top/base/6_0_trial_spares.log``, a global route of every signal and clock net of ``build/wcb_top_spares/orfs/results/asap7/wcb_top/base/6_1_fill.odb`` with the flow's reserve.

1 GHz grade
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
     - run, release 1.3
     - run, release 1.4
   * - level, bank
     - wcb_bank_1ghz
     - wcb_bank_1ghz
     -
     -
   * - level, top
     - wcb_top_1ghz
     - wcb_top_1ghz
     -
     -
   * - sign-off verdict, bank
     - PASS, 30 checks passed
     - PASS, 29 checks passed
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - sign-off verdict, top
     - PASS, 32 checks passed
     - PASS, 31 checks passed
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - setup at SS, func (ps), bank
     - +22.6
     - +32.8
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - setup at SS, func (ps), top
     - +5.8
     - +8.5
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - setup at SS, shift (ps), bank
     - +4646.8
     - +4644.9
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - setup at SS, shift (ps), top
     - +593.9
     - +556.0
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - hold at FF, func (ps), bank
     - +11.1
     - +11.0
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - hold at FF, func (ps), top
     - +1.3
     - +2.3
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - hold at FF, shift (ps), bank
     - +11.1
     - +11.0
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - hold at FF, shift (ps), top
     - +1.3
     - +2.3
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - flat setup WNS at SS, func (ps)
     - +16.73
     - +16.05
     - ``own checks, 1 GHz``
     - ``own checks, 1 GHz``
   * - flat hold WNS at FF, func (ps)
     - +1.27
     - +2.32
     - ``own checks, 1 GHz``
     - ``own checks, 1 GHz``
   * - flat setup WNS at SS, shift (ps)
     - +593.92
     - +556.02
     - ``own checks, 1 GHz``
     - ``own checks, 1 GHz``
   * - flat hold WNS at FF, shift (ps)
     - +1.27
     - +2.32
     - ``own checks, 1 GHz``
     - ``own checks, 1 GHz``
   * - flat timing check
     - PASS
     - PASS
     - ``own checks, 1 GHz``
     - ``own checks, 1 GHz``
   * - spare clusters, bank
     - 0
     - 24
     - ``DEF wcb_bank_1ghz``
     - ``DEF wcb_bank_1ghz``
   * - spare clusters, top
     - 0
     - 28
     - ``DEF wcb_top_1ghz``
     - ``DEF wcb_top_1ghz``
   * - spare and tie cells, bank
     - 0
     - 276
     - ``DEF wcb_bank_1ghz``
     - ``DEF wcb_bank_1ghz``
   * - spare and tie cells, top
     - 0
     - 308
     - ``DEF wcb_top_1ghz``
     - ``DEF wcb_top_1ghz``
   * - spare cells by function, bank
     - none
     - INVx1 24, BUFx2 24, NAND2x1 24, NOR2x1 24, AND2x2 24, OR2x2 24, AOI21x1 24, OAI21x1 24, XOR2x2 24, AO22x1 24, SDFHx1 12, TIELOx1 24
     - ``DEF wcb_bank_1ghz``
     - ``DEF wcb_bank_1ghz``
   * - spare cells by function, top
     - none
     - INVx1 28, BUFx2 28, NAND2x1 28, NOR2x1 28, AND2x2 28, OR2x2 28, AOI21x1 28, OAI21x1 28, XOR2x2 28, AO22x1 28, TIELOx1 28
     - ``DEF wcb_top_1ghz``
     - ``DEF wcb_top_1ghz``
   * - logic cells' share of the rows (%), bank
     - 57.75 (3,461.2 of 5,993.4 um2)
     - 58.23 (3,490.2 of 5,993.4 um2)
     - ``DEF wcb_bank_1ghz``
     - ``DEF wcb_bank_1ghz``
   * - logic cells' share of the rows (%), top
     - 79.81 (6,381.6 of 7,995.5 um2)
     - 80.18 (6,410.8 of 7,995.5 um2)
     - ``DEF wcb_top_1ghz``
     - ``DEF wcb_top_1ghz``
   * - trial global route of the whole top: gcell edges over the reserve at the end
     - n/a, the grade's ECO routed only its changed nets, and its run record (1 GHz grade timing ECO) gives no new overflow
     - n/a, the grade's ECO routes only its changed nets on the top of the 900 MHz grade, whose trial route stands in the 900 MHz table
     -
     -
   * - trial global route: overflow after the last congestion pass (tracks on edges)
     - n/a, the grade's ECO routed only its changed nets, and its run record (1 GHz grade timing ECO) gives no new overflow
     - n/a, the grade's ECO routes only its changed nets on the top of the 900 MHz grade, whose trial route stands in the 900 MHz table
     -
     -
   * - trial global route: estimated wire (um)
     - n/a, the grade's ECO routed only its changed nets, and its run record (1 GHz grade timing ECO) gives no new overflow
     - n/a, the grade's ECO routes only its changed nets on the top of the 900 MHz grade, whose trial route stands in the 900 MHz table
     -
     -
   * - cells added, bank
     - 0
     - 0
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - cells added, top
     - 5
     - 6
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - cells removed, bank
     - 0
     - 0
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - cells removed, top
     - 0
     - 0
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - cells moved, bank
     - 1
     - 0
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - cells moved, top
     - 2
     - 2
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - cells resized, bank
     - 2
     - 18
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - cells resized, top
     - 164
     - 168
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - nets rerouted, bank
     - 3
     - 0
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - nets rerouted, top
     - 427
     - 923
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - power on the workload (mW), bank
     - 42.40
     - 42.45
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - power on the workload (mW), top
     - 198.73
     - 199.38
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - leakage (mW), bank
     - 0.677
     - 0.677
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - leakage (mW), top
     - 0.318
     - 0.318
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - power of the spine alone, top less four banks (mW)
     - 29.13
     - 29.57
     - ``sign-off wcb_bank_1ghz, sign-off wcb_top_1ghz``
     - ``sign-off wcb_bank_1ghz, sign-off wcb_top_1ghz``
   * - leakage of four banks and the top (mW)
     - 3.024
     - 3.026
     - ``sign-off wcb_bank_1ghz, sign-off wcb_top_1ghz``
     - ``sign-off wcb_bank_1ghz, sign-off wcb_top_1ghz``
   * - static drop of VDD (%), bank
     - 0.392
     - 0.392
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - static drop of VDD (%), top
     - 1.933
     - 1.936
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - static drop of VSS (%), bank
     - 0.316
     - 0.316
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - static drop of VSS (%), top
     - 2.005
     - 2.007
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - static drop of VDD, bank and top added (%)
     - 2.325
     - 2.328
     - ``sign-off wcb_bank_1ghz, sign-off wcb_top_1ghz``
     - ``sign-off wcb_bank_1ghz, sign-off wcb_top_1ghz``
   * - static drop of VSS, bank and top added (%)
     - 2.321
     - 2.324
     - ``sign-off wcb_bank_1ghz, sign-off wcb_top_1ghz``
     - ``sign-off wcb_bank_1ghz, sign-off wcb_top_1ghz``
   * - clock insertion at SS (ps), bank
     - 210.7
     - 210.8
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - clock insertion at SS (ps), top
     - 348.9
     - 351.7
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - port skew at SS (ps), bank
     - 7.3
     - 7.4
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - port skew at SS (ps), top
     - 32.6
     - 32.1
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - bank's stated insertion less its port registers' mean at SS (ps)
     - +15.4
     - +15.4
     - ``own checks, 1 GHz``
     - ``own checks, 1 GHz``
   * - bank's stated insertion less its port registers' mean at FF (ps)
     - +4.8
     - +2.7
     - ``own checks, 1 GHz``
     - ``own checks, 1 GHz``
   * - partition boundary, worst from the joint mean at SS (ps)
     - 28.4
     - 28.0
     - ``own checks, 1 GHz``
     - ``own checks, 1 GHz``
   * - partition boundary, worst from the joint mean at FF (ps)
     - 22.4
     - 22.1
     - ``own checks, 1 GHz``
     - ``own checks, 1 GHz``
   * - clock checks of the bank and the top
     - PASS, PASS
     - PASS, PASS
     - ``own checks, 1 GHz``
     - ``own checks, 1 GHz``
   * - DRC violations, bank
     - 0, drc pass
     - 0, drc pass
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - DRC violations, top
     - 0, drc pass
     - 0, drc pass
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - LVS, bank
     - lvs pass
     - lvs pass
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - LVS, top
     - lvs pass
     - lvs pass
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - router violations, bank
     - 0, routing pass
     - 0, routing pass
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - router violations, top
     - 0, routing pass
     - 0, routing pass
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - stores per cycle, bank
     - 4
     - 4
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - stores per cycle, top
     - 4
     - 4
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - snoops per cycle, bank
     - 1
     - 1
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - snoops per cycle, top
     - 1
     - 1
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - rows drained per cycle, bank
     - 2
     - 2
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - rows drained per cycle, top
     - 2
     - 2
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - snoop latency, largest (cycles), bank
     - 5
     - 5
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - snoop latency, largest (cycles), top
     - 5
     - 5
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - drain latency, largest (cycles), bank
     - 4
     - 4
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - drain latency, largest (cycles), top
     - 4
     - 4
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - lines covered (%), bank
     - 100.0
     - 100.0
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - lines covered (%), top
     - 100.0
     - 100.0
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - branches covered (%), bank
     - 100.0
     - 100.0
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - branches covered (%), top
     - 100.0
     - 100.0
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - mutants caught (%), bank
     - 93.3
     - 100.0
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - mutants caught (%), top
     - 93.3
     - 96.7
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``
   * - control mutants caught (%), bank
     - 100.0
     - 100.0
     - ``sign-off wcb_bank_1ghz``
     - ``sign-off wcb_bank_1ghz``
   * - control mutants caught (%), top
     - 85.0
     - 85.0
     - ``sign-off wcb_top_1ghz``
     - ``sign-off wcb_top_1ghz``

Runs of release 1.3 in the 1 GHz grade:

* ``sign-off wcb_bank_1ghz``: ``/var/cache/release13-reports/signoff-bank-1ghz/report.json`` (release run, SIGNOFF PASS), final DEF e30930bfcf6d.
* ``DEF wcb_bank_1ghz``: ``scripts/row_utilization.py`` and the spare cells' names on ``build/handoff/1ghz/wcb_bank/wcb_bank.def`` (e30930bfcf6d, the DEF that the sign-off read).
* ``sign-off wcb_top_1ghz``: ``/var/cache/release13-reports/signoff-top-1ghz/report.json`` (release run, SIGNOFF PASS), final DEF 931ac5341f8c.
* ``DEF wcb_top_1ghz``: ``scripts/row_utilization.py`` and the spare cells' names on ``build/handoff/1ghz/wcb_top/wcb_top.def`` (931ac5341f8c, the DEF that the sign-off read).
* ``own checks, 1 GHz``: ``/var/cache/release13.log``, flat from line 12201 (``/var/cache/release13-reports/checks-1ghz/flat``), clock_top from line 12183 (``/var/cache/release13-reports/checks-1ghz/clock_top``), clock_bank from line 12170 (``/var/cache/release13-reports/checks-1ghz/clock_bank``). The flat check read the sign-off's parasitics.

Runs of release 1.4 in the 1 GHz grade:

* ``sign-off wcb_bank_1ghz``: ``build/signoff-bank-1ghz/report.json`` (run with --record, SIGNOFF PASS, written 2026-12-24 08:58 UTC), final DEF 39ab9e6a84e8.
* ``DEF wcb_bank_1ghz``: ``scripts/row_utilization.py`` and the spare cells' names on ``build/wcb_bank_1ghz/orfs/results/asap7/wcb_bank/base/6_final.def`` (39ab9e6a84e8, the DEF that the sign-off read).
* ``sign-off wcb_top_1ghz``: ``build/signoff-top-1ghz/report.json`` (run with --record, SIGNOFF PASS, written 2026-12-24 09:32 UTC), final DEF a4772db2ab04.
* ``DEF wcb_top_1ghz``: ``scripts/row_utilization.py`` and the spare cells' names on ``build/wcb_top_1ghz/orfs/results/asap7/wcb_top/base/6_final.def`` (a4772db2ab04, the DEF that the sign-off read).
* ``own checks, 1 GHz``: ``build/checks-1ghz.log``, flat from line 110 (``build/checks-1ghz/flat``), clock_top from line 92 (``build/checks-1ghz/clock_top``), clock_bank from line 79 (``build/checks-1ghz/clock_bank``). The flat check read the sign-off's parasitics.
