Release 1.4 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran from a new clone of commit
eff3f03 with an empty build folder and an empty home
(``env -i PATH=$PATH HOME=$(mktemp -d)``), from 14:31 to 18:35 UTC on
2026-12-24 (14,610 s, 243.5 min, 4 threads a tool, no other run on the
machine). It built the bank and the 1.1 top from synthesis, ran the 1.2 ECO on
the routed top, added the spare cells to the routed bank and to the routed ECO
top, ran the metal-only ECO of ``AGE_LIMIT`` on the top with spares and the
1 GHz timing ECO on the spare bank and the metal top, signed off all eight
levels with the release bars, ran the own checks of both grades and wrote the
hand-off of both. The command ended with exit status 0, and no line of its log
reads FAIL.

.. code-block:: text

   SIGNOFF PASS wcb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS wcb_top_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS wcb_bank_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_top_spares: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS wcb_top_metal: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS wcb_bank_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_top_1ghz: 32 passed; not applicable: antenna, rebuilt

Each report says ``release: true`` and lists no check as not run (sign-off
1.6d). The record check compared 22, 23, 24, 23, 24, 24, 23 and 24 figures
with ``runs/signoff.csv`` and found all within its bounds. The
``signoff/pending`` of that commit held only the project's own rows, which
name no sign-off check.

The reports finished at 14:41 (``wcb_bank``), 15:15 (``wcb_top``), 15:50
(``wcb_top_eco``), 16:02 (``wcb_bank_spares``), 16:38 (``wcb_top_spares``),
17:14 (``wcb_top_metal``), 17:25 (``wcb_bank_1ghz``) and 18:03
(``wcb_top_1ghz``); the own checks and the hand-off took the last 32 minutes.

The final DEFs, first 12 characters of their SHA-256 as the reports give
them, are the same as in the working build of the record runs (inputs equal
to 992feab) and, for the first three levels, as in the release runs of 1.1 to
1.3:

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
   * - wcb_bank_1ghz
     - ``39ab9e6a84e8``
   * - wcb_top_1ghz
     - ``a4772db2ab04``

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
   * - wcb_bank_1ghz
     - +32.8
     - +11.0
     - 42.45
     - 0.392
     - 181,414
     - 21,034
     - 93.3 / 100.0
   * - wcb_top_1ghz
     - +8.5
     - +2.3
     - 199.38
     - 2.007
     - 482,987
     - 37,699
     - 96.7 / 85.0

Every figure equals that of the level's record run in the working build but
one: ``wcb_bank_1ghz`` catches 28 of 30 drawn mutants here (7 and 12 survive,
as in release 1.3's release run), because a release run counts the locked
testbench alone, while its record run with the directed drain-trigger bench
caught 30 of 30.

The goals of each ECO level, as the reports give them:

.. list-table::
   :header-rows: 1

   * - level
     - cells added
     - removed
     - moved
     - resized
     - nets rerouted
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
   * - wcb_bank_1ghz
     - 0
     - 0
     - 0
     - 18
     - 0
   * - wcb_top_1ghz
     - 6
     - 0
     - 2
     - 168
     - 923

``wcb_top_metal``'s [frozen] check passed all six items (ports, pins, pin
order, outline, clock tree and base layers) against the final DEF of
``wcb_top_spares``, so the metal-only ECO changed no base layer. Its ``equiv``
and ``rtl`` checks passed against release 1.4's patched synthesis and RTL, and
the mutant draw kept the four survivors of the earlier tops (0, 90, 93 and
106).

Own checks
----------

``make checks``, ``make eco-checks``, ``make metal-checks`` and
``make grade-checks`` passed. Flat timing on both levels' sign-off parasitics,
worst setup and hold in ps:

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
   * - wcb_top_1ghz (1.4, 1 GHz)
     - +16.05 / +18.61
     - +198.97 / +2.32
     - +556.02 / +18.61
     - +764.27 / +2.32

The spare map check passed on ``wcb_bank_spares`` and ``wcb_bank_1ghz`` (24
clusters, 276 cells, 252 spares tied and open, 12 flops on driven clock nets,
every logic cell within 13.40 um of a cluster) and on ``wcb_top_spares``,
``wcb_top_metal`` and ``wcb_top_1ghz`` (28 clusters, 308 cells, every logic
cell within 18.81 um; 4 spares used on the metal and grade tops, as
``spares/wcb_top_metal_used.txt`` lists). Scan shift passed through 4 chains
in the bank and 21 at the top on every level, with the spare flops left out
by their written lists, and the four-state reset simulation on each. SLVT is
0.13% of the 900 MHz bank's cells and 0.57% of the metal top's, and 0.22%
and 1.00% of the 1 GHz bank's and top's, at most 32%. The clock insertion
check passed on every top, with the 1 GHz top's partitions at most 28.0 ps
from the joint mean at SS (bound 30). Floorplan and feed-point checks passed
on each top.

.. code-block:: text

   check_flat_timing: func_ss: ok setup WNS 16.05 ps, TNS 0.00, hold WNS 18.61 ps, TNS 0.00
   check_flat_timing: func_ff: ok setup WNS 198.97 ps, TNS 0.00, hold WNS 2.32 ps, TNS 0.00
   check_spares: PASS 10 checks: 28 clusters, 280 spares, 4 used, every logic cell within 18.81 um of a cluster
   check_vt_share: PASS SLVT share 1.00%, at most 32%
   bump_feeds: PASS the feed points of signoff/wcb_top_1ghz.toml lie on the straps under the bumps

Hand-off
--------

``make handoff`` wrote ``build/handoff/900mhz`` and ``build/handoff/1ghz``,
76 files in the manifest and 77 of 77 required files present. The manifest
names the sign-off that each view comes from:

.. code-block:: text

   handoff_manifest: 900mhz/wcb_bank: sign-off of wcb_bank_spares PASS in build/signoff-bank-spares/report.json
   handoff_manifest: 900mhz/wcb_top: sign-off of wcb_top_metal PASS in build/signoff-top-metal/report.json
   handoff_manifest: 1ghz/wcb_bank: sign-off of wcb_bank_1ghz PASS in build/signoff-bank-1ghz/report.json
   handoff_manifest: 1ghz/wcb_top: sign-off of wcb_top_1ghz PASS in build/signoff-top-1ghz/report.json
   compare_slack: PASS 8 figures within 1 ps of sign-off
   compare_slack: PASS 8 figures within 1 ps of sign-off
   check_handoff: PASS

All 16 SDC read-backs, four for each level handed off, equal the sign-off's
slack to 0.000 ps.

CI
--

CI (``.ci/run`` on a clean clone, from an empty home) passed on the release
commit eff3f03 in 1,148 s, as its landing reports.

Record runs
-----------

A release run cannot record. The rows that this run compared came from the
whole runs with ``--record`` in the working build, whose inputs equal
992feab's and eff3f03's (run records "Spare cells", "Metal-only ECO of
AGE_LIMIT" and "1 GHz grade of release 1.4"), and, for the first three
levels, from the runs that release 1.3's record names.
