Release 1.3 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran from a new clone of commit
c3a5649 with an empty build folder and an empty home, from 23:05 to 01:56 UTC
(10,269 s, 171.2 min, 4 threads a tool). It built the bank and the 1.1 top
from synthesis, ran the 1.2 ECO on the routed top and the 1 GHz timing ECO on
the routed bank and ECO top, signed off all five levels with the release bars,
ran the own checks of both grades and wrote the hand-off of both:

.. code-block:: text

   SIGNOFF PASS wcb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS wcb_top_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS wcb_bank_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_top_1ghz: 32 passed; not applicable: antenna, rebuilt

Each report says ``release: true``. The record check compared 22, 23, 24, 22
and 24 figures with ``runs/signoff.csv`` and found all within its bounds. The
``signoff/pending`` of that commit held only the project's own rows
(``grade_1ghz:*``), which name no sign-off check. The final DEFs are
``3e6fb866fa2c`` (bank), ``4d44b06d24b3`` (1.1 top) and ``6b4ac465134d``
(1.2 ECO top), as in the release runs of 1.1 and 1.2, and ``e30930bfcf6d``
(``wcb_bank_1ghz``) and ``931ac5341f8c`` (``wcb_top_1ghz``), first 12
characters of their SHA-256.

.. list-table:: Sign-off figures of the release run (slack in ps)
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - power (mW)
     - static drop (%)
     - routed wire (um)
     - mutants, all / control (%)
   * - wcb_bank
     - +89.1
     - +11.1
     - 38.25
     - 0.354
     - 181,196
     - 100.0 / 100.0
   * - wcb_top
     - +80.5
     - +8.7
     - 179.08
     - 1.808
     - 476,272
     - 96.7 / 85.0
   * - wcb_top_eco
     - +77.1
     - +8.8
     - 179.22
     - 1.808
     - 482,616
     - 96.7 / 85.0
   * - wcb_bank_1ghz
     - +22.6
     - +11.1
     - 42.40
     - 0.392
     - 181,195
     - 93.3 / 100.0
   * - wcb_top_1ghz
     - +5.8
     - +1.3
     - 198.73
     - 2.005
     - 482,603
     - 93.3 / 85.0

The grade levels' figures equal those of their record runs in the working
build of 27a70f9. The mutant figures of the grade levels count the locked
testbench alone, as a release does (run record "Surviving mutants of the
1 GHz grade").

Own checks
----------

``make checks``, ``make eco-checks`` and ``make grade-checks`` passed. Flat
timing on both levels' sign-off parasitics, worst setup and hold in ps:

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
   * - wcb_top_1ghz
     - +16.73 / +18.05
     - +198.34 / +1.27
     - +593.92 / +18.05
     - +783.53 / +1.27

Scan shift passed through 4 chains in the bank and 21 at the top on every
level, and the four-state reset simulation on each. SLVT is 0.13% of the
900 MHz bank's cells, 0.58% of the 1.1 top's and 0.57% of the 1.2 ECO top's,
and 0.14% and 1.00% of the 1 GHz bank's and top's, at most 32%. The clock insertion check passed on every top, with the 1 GHz top's
partitions from 12.8 ps early to 6.9 ps late against their boundary registers
at SS. Floorplan and feed-point checks passed on each top.

.. code-block:: text

   check_flat_timing: func_ss: ok setup WNS 16.73 ps, TNS 0.00, hold WNS 18.05 ps, TNS 0.00
   check_flat_timing: func_ff: ok setup WNS 198.34 ps, TNS 0.00, hold WNS 1.27 ps, TNS 0.00
   check_vt_share: PASS SLVT share 1.00%, at most 32%
   bump_feeds: PASS the feed points of signoff/wcb_top_1ghz.toml lie on the straps under the bumps

Hand-off
--------

``make handoff`` wrote ``build/handoff/900mhz`` and ``build/handoff/1ghz``.
The manifest names the sign-off that each view comes from:

.. code-block:: text

   handoff_manifest: 900mhz/wcb_bank: sign-off of wcb_bank PASS in build/signoff-bank/report.json
   handoff_manifest: 900mhz/wcb_top: sign-off of wcb_top_eco PASS in build/signoff-top-eco/report.json
   handoff_manifest: 1ghz/wcb_bank: sign-off of wcb_bank_1ghz PASS in build/signoff-bank-1ghz/report.json
   handoff_manifest: 1ghz/wcb_top: sign-off of wcb_top_1ghz PASS in build/signoff-top-1ghz/report.json
   compare_slack: PASS 8 figures within 1 ps of sign-off
   compare_slack: PASS 8 figures within 1 ps of sign-off
   check_handoff: PASS

All 16 SDC read-backs, four for each level handed off, equal the sign-off's
slack to 0.000 ps.

Record runs
-----------

A release run cannot record, so no whole run with ``--record`` was made at
c3a5649 itself. The rows that the release compared came from 050bd87 (bank and
1.1 top), 79bb30e (1.2 ECO top) and the working build of 27a70f9 (both grade
levels). After the release, every level had a whole run with ``--record`` on
the release's build at commit bc03a2d, whose build inputs equal the release's
and whose grade configurations add the directed drain-trigger bench:

.. code-block:: text

   SIGNOFF PASS wcb_bank_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wcb_top_1ghz: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS wcb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wcb_top_eco: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS wcb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Each wrote its figures to ``runs/signoff.csv``, and the file came out equal
to the committed one byte for byte. With the directed bench, the grade levels
caught 30 of 30 (bank) and 29 of 30 (top) of the drawn mutants.
