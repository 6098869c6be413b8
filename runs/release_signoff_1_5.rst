Release 1.5 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran from a new clone of commit
1e869ec with an empty build folder and an empty home
(``env -i PATH=$PATH HOME=$(mktemp -d)``), from 11:20 to 17:17 UTC on
2026-12-25 (21,452 s, 357.5 min, 4 threads a tool, no other run on the
machine). It built the bank and the 1.1 top from synthesis, ran the 1.2 ECO on
the routed top, added the spare cells to the routed bank and to the routed ECO
top, ran the metal-only ECO of ``AGE_LIMIT`` on the top with spares, placed
and routed the repaired bank in release 1.4's die and pins, ran the hold ECO
of the metal top around it and the 1 GHz timing ECO on both new levels,
signed off all ten levels with the release bars, ran the own checks of both
grades and wrote the hand-off of both. The command ended with exit status 0,
and no line of its log reads FAIL.

.. code-block:: text

   SIGNOFF PASS wcb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS wcb_top_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS wcb_bank_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_top_spares: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS wcb_top_metal: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS wcb_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS wcb_top_bank_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS wcb_bank_1ghz: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS wcb_top_1ghz: 32 passed; not applicable: antenna, rebuilt

Each report says ``release: true`` and lists no check as not run (sign-off
1.6d). The record check compared 20, 21, 22, 21, 22, 22, 21, 22, 21 and 22
figures with ``runs/signoff.csv`` and found all within its bounds. The lock
check passed at every level: no locked file is missing or changed, and
``signoff/pending`` holds no row that is not on the locked list. The
``signoff/pending`` of that commit held only the project's own rows, which
name no sign-off check.

The reports finished at 11:32 (``wcb_bank``), 12:12 (``wcb_top``), 12:51
(``wcb_top_eco``), 13:03 (``wcb_bank_spares``), 13:45 (``wcb_top_spares``),
14:26 (``wcb_top_metal``), 14:42 (``wcb_bank_eco``), 15:30
(``wcb_top_bank_eco``), 15:45 (``wcb_bank_1ghz``), 16:32 (``wcb_top_1ghz``);
the own checks and the hand-off took the last 45 minutes.

The final DEFs, first 12 characters of their SHA-256 as the reports give
them, are the same as in the working build of the record runs (commit
8b4eaf5; the later commits up to 1e869ec add the drop map's script and
target and change documents, ``signoff/pending`` and ``runs/signoff.csv``)
and, for the first six levels, as in the release run of 1.4:

.. list-table::
   :header-rows: 1

   * - level
     - final DEF
   * - wcb_bank
     - ``3e6fb866fa2c``
   * - wcb_top
     - ``4d44b06d24b3``
   * - wcb_top_eco
     - ``6b4ac465134d``
   * - wcb_bank_spares
     - ``49924fd29f09``
   * - wcb_top_spares
     - ``4e3bfe3d4d93``
   * - wcb_top_metal
     - ``f19bfad96623``
   * - wcb_bank_eco
     - ``73dc7bf892b0``
   * - wcb_top_bank_eco
     - ``647de1c992f7``
   * - wcb_bank_1ghz
     - ``6c9687dddfae``
   * - wcb_top_1ghz
     - ``fb8a4a2a3d62``

.. list-table:: Sign-off figures of the release run (slack in ps)
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - power (mW)
     - static drop (%)
     - routed wire (um)
     - placed cells
     - mutants, all / control (%)
   * - wcb_bank
     - +89.1
     - +11.1
     - 38.25
     - 0.354
     - 181,196
     - 20,758
     - 100.0 / 100.0
   * - wcb_top
     - +80.5
     - +8.7
     - 179.08
     - 1.808
     - 476,272
     - 36,854
     - 96.7 / 85.0
   * - wcb_top_eco
     - +77.1
     - +8.8
     - 179.22
     - 1.808
     - 482,616
     - 37,385
     - 96.7 / 85.0
   * - wcb_bank_spares
     - +88.9
     - +11.0
     - 38.31
     - 0.354
     - 181,414
     - 21,034
     - 100.0 / 100.0
   * - wcb_top_spares
     - +76.8
     - +8.8
     - 179.44
     - 1.811
     - 482,849
     - 37,693
     - 96.7 / 85.0
   * - wcb_top_metal
     - +77.0
     - +8.8
     - 179.83
     - 1.811
     - 482,968
     - 37,693
     - 96.7 / 85.0
   * - wcb_bank_eco
     - +115.9
     - +10.1
     - 38.29
     - 0.356
     - 176,635
     - 21,393
     - 100.0 / 100.0
   * - wcb_top_bank_eco
     - +79.0
     - +7.9
     - 179.81
     - 1.811
     - 483,052
     - 37,736
     - 96.7 / 85.0
   * - wcb_bank_1ghz
     - +41.6
     - +10.1
     - 42.44
     - 0.395
     - 176,634
     - 21,393
     - 96.7 / 100.0
   * - wcb_top_1ghz
     - +6.9
     - +6.7
     - 199.36
     - 2.007
     - 483,043
     - 37,745
     - 96.7 / 85.0

Every figure equals that of the level's record run in the working build but
one: ``wcb_bank_1ghz`` catches 29 of 30 drawn mutants here, because a
release run counts the locked testbench alone, while its record run with the
directed bench caught 30 of 30. Mutant 7 survives, as in the release runs of
1.3 and 1.4: the report's note reads ``rtl/wcb_bank_report.sv:25:
'b2_epoch == drain_epoch' stuck at 1 in 'b2_valid && b2_epoch ==
drain_epoch', in the logic of u_report.store_busy``. Mutant 12, which the
locked testbench let survive in release 1.4's grade, is caught.

The goals of each ECO level, as the reports give them:

.. list-table::
   :header-rows: 1

   * - level
     - cells added
     - removed
     - moved
     - resized
     - nets rerouted
   * - wcb_top_eco
     - 531
     - 0
     - 0
     - 0
     - 1,127
   * - wcb_bank_spares
     - 276
     - 0
     - 0
     - 0
     - 52
   * - wcb_top_spares
     - 308
     - 0
     - 0
     - 0
     - 36
   * - wcb_top_metal
     - 0
     - 0
     - 0
     - 0
     - 23
   * - wcb_bank_eco
     - 906
     - 547
     - 20,452
     - 10,348
     - 22,050
   * - wcb_top_bank_eco
     - 43
     - 0
     - 0
     - 0
     - 89
   * - wcb_bank_1ghz
     - 0
     - 0
     - 0
     - 2
     - 3
   * - wcb_top_1ghz
     - 9
     - 0
     - 2
     - 176
     - 456

``wcb_bank_eco`` is placed and routed again, so its goals count every cell
against ``wcb_bank_spares``; its [frozen] table holds only the ports, pins,
pin order and outline, and its LEF is that of ``wcb_bank_spares`` byte for
byte. ``wcb_top_bank_eco``'s [frozen] table holds the placement, logic and
clock tree of ``wcb_top_metal``: it adds 43 hold buffers and moves, removes
and resizes no cell.

Own checks
----------

``make checks``, ``make eco-checks``, ``make metal-checks``,
``make bank-eco-checks`` and ``make grade-checks`` passed. Flat timing on
both levels' sign-off parasitics, worst setup and hold in ps:

.. list-table::
   :header-rows: 1

   * - top
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - wcb_top (1.1)
     - +89.92 / +20.39
     - +295.98 / +4.35
     - +698.26 / +28.52
     - +891.61 / +6.04
   * - wcb_top_eco (1.2)
     - +88.70 / +19.24
     - +296.42 / +4.86
     - +698.26 / +29.15
     - +891.61 / +6.36
   * - wcb_top_metal (1.4, 900 MHz)
     - +90.49 / +19.45
     - +296.71 / +4.24
     - +667.03 / +27.96
     - +875.27 / +5.37
   * - wcb_top_bank_eco (1.5, 900 MHz)
     - +97.50 / +23.34
     - +300.53 / +3.31
     - +667.03 / +27.79
     - +875.27 / +5.32
   * - wcb_top_1ghz (1.5, 1 GHz)
     - +17.17 / +24.04
     - +203.49 / +3.00
     - +556.05 / +27.04
     - +764.27 / +6.68

The spare map check passed on ``wcb_bank_spares`` (24 clusters, 252 spares,
12 flops, every logic cell within 13.40 um of a cluster), on ``wcb_bank_eco``
and ``wcb_bank_1ghz`` (24 clusters, 253 spares, 13 flops, within 13.29 um), on
``wcb_top_spares`` (28 clusters, 280 spares, within 18.81 um) and on
``wcb_top_metal``, ``wcb_top_bank_eco`` and ``wcb_top_1ghz`` (4 spares used,
as ``spares/wcb_top_metal_used.txt`` lists). Scan shift passed through 4
chains in the bank and 21 at the top on every level, with the spare flops left
out by their written lists, and the four-state reset simulation on each. SLVT
is 0.34% of ``wcb_bank_eco``'s cells and 0.57% of ``wcb_top_bank_eco``'s, and
0.35% and 1.02% of the 1 GHz bank's and top's, at most 32%. The clock
insertion, floorplan and feed-point checks passed on every top.

.. code-block:: text

   check_flat_timing: func_ss: ok setup WNS 97.50 ps, TNS 0.00, hold WNS 23.34 ps, TNS 0.00
   check_flat_timing: func_ff: ok setup WNS 300.53 ps, TNS 0.00, hold WNS 3.31 ps, TNS 0.00
   check_flat_timing: func_ss: ok setup WNS 17.17 ps, TNS 0.00, hold WNS 24.04 ps, TNS 0.00
   check_flat_timing: func_ff: ok setup WNS 203.49 ps, TNS 0.00, hold WNS 3.00 ps, TNS 0.00
   check_spares: PASS 9 checks: 24 clusters, 253 spares, 0 used, every logic cell within 13.29 um of a cluster
   check_vt_share: PASS SLVT share 1.02%, at most 32%
   bump_feeds: PASS the feed points of signoff/wcb_top_1ghz.toml lie on the straps under the bumps

Hand-off
--------

``make handoff`` wrote ``build/handoff/900mhz`` and ``build/handoff/1ghz``,
76 files in the manifest and 77 of 77 required files present. The manifest names the sign-off that each view comes from:

.. code-block:: text

   handoff_manifest: 900mhz/wcb_bank: sign-off of wcb_bank_eco PASS in build/signoff-bank-eco/report.json, written 2026-12-25 14:42:17 UTC
   handoff_manifest: 900mhz/wcb_top: sign-off of wcb_top_bank_eco PASS in build/signoff-top-bank-eco/report.json, written 2026-12-25 15:30:51 UTC
   handoff_manifest: 1ghz/wcb_bank: sign-off of wcb_bank_1ghz PASS in build/signoff-bank-1ghz/report.json, written 2026-12-25 15:45:37 UTC
   handoff_manifest: 1ghz/wcb_top: sign-off of wcb_top_1ghz PASS in build/signoff-top-1ghz/report.json, written 2026-12-25 16:32:34 UTC
   compare_slack: PASS 8 figures within 1 ps of sign-off
   compare_slack: PASS 8 figures within 1 ps of sign-off
   check_handoff: 77 of 77 required files present and not empty
   check_handoff: manifest lists 76 files
   check_handoff: PASS

All 16 SDC read-backs, four for each level handed off, equal the sign-off's
slack to 0.000 ps.

CI
--

CI (``.ci/run`` on a clean clone, from an empty home) passed on the release
commit 1e869ec in 1,779 s, as its landing reports.

Record runs
-----------

A release run cannot record. The rows that this run compared came from the
whole runs with ``--record`` in the working build of commit 8b4eaf5 (run
record "Drain pick order of release 1.5") for the four levels of release
1.5, and from the runs that release 1.4's record names for the other six.
