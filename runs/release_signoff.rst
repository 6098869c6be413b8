Release 1.0 sign-off
====================

Release 1.0 is commit 43a78fe. Both levels were built and signed off from a
new clone of that commit, with an empty build folder and an empty home, by:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

The command builds the run-time kit, the bank to GDS and its timing views,
runs ``signoff run --release`` on the bank, builds the top and runs
``signoff run --release`` on it, then the own checks of the routed levels and
``make handoff``. Both sign-off runs took 4 threads. The command ended with
exit 0 after 4,185 s (69.8 min), from 23:23 to 00:33 UTC on one machine with
15 cores.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wcb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2556 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``release: true``. Nothing was pending. The record check
compared every main figure with ``runs/signoff.csv``, which the whole runs of
commit 0305913 had written (run record Whole sign-off of both levels under
the outline goals), and each figure came out equal to its recorded value.
Of all the figures in the two reports, only the RTL simulation's run time
differed from that run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - wcb_bank
     - wcb_top
   * - setup slack, func, SS
     - 0
     - +113.3 ps
     - +87.7 ps
   * - hold slack, func and shift, FF
     - 0
     - +8.2 ps
     - +4.7 ps
   * - setup slack, shift, SS
     - 0
     - +4,669.3 ps
     - +727.6 ps
   * - drop, VDD
     - 0.5% and 2.0%
     - 0.40% (2.82 mV)
     - 1.75% (12.2 mV)
   * - drop, VSS
     - 0.5% and 2.0%
     - 0.42% (2.91 mV)
     - 1.81% (12.7 mV)
   * - die area
     - 8,270 and 45,545 um2
     - 8,268.1 um2
     - 45,541.0 um2
   * - clock latency at SS, skew
     -
     - 195 ps, 17.5 ps
     - 305 ps, 18.5 ps
   * - port register skew at SS
     - 55.6 ps
     - 7.9 ps
     - 10.7 ps
   * - clock slew at TT
     - 60 ps
     - 26.0 ps
     - 32.9 ps
   * - cells at synthesis, placed
     -
     - 18,388, 24,488
     - 27,229, 44,889
   * - wire length
     -
     - 169,717 um
     - 479,927 um
   * - power on the workload, TT
     -
     - 38.4 mW
     - 179.8 mW
   * - stores, snoops, rows a cycle
     - 4, 1, 2
     - 4, 1, 2
     - 4, 1, 2
   * - snoop and drain latency (cycles)
     - 6, 5
     - 5, 4
     - 5, 4
   * - mutants caught, all and control
     - 85%, 70%
     - 100%, 100%
     - 96.7%, 85%

With the bank's drop added, the top's worst drop sums to 2.15% on VDD and
2.22% on VSS, against the requirements' 2.5%.

The final DEFs of both levels have the same SHA-256 as those of the working
build from which the cell, path and hold-buffer records were made
(``61530b59b91b`` for the bank, ``caac2a959b2d`` for the top).

Own checks
----------

.. code-block:: text

   kit_setup: PASS 194 files, 3 withdrawn views left out
   check_withdrawn: PASS
   check_vt_share: PASS SLVT share 0.41%, at most 32%
   check_vt_share: PASS SLVT share 0.26%, at most 32%
   check_scan_shift: PASS 4 chains shift
   check_scan_shift: PASS 21 chains shift
   check_reset_x: PASS every control output of wcb_bank is 0 or 1 after reset
   check_reset_x: PASS every control output of wcb_top is 0 or 1 after reset
   check_clock_tree: PASS wcb_bank
   check_clock_tree: PASS wcb_top
   check_flat_timing: func_ss: ok setup WNS 95.11 ps, TNS 0.00, hold WNS 15.01 ps, TNS 0.00
   check_flat_timing: func_ff: ok setup WNS 303.99 ps, TNS 0.00, hold WNS 5.07 ps, TNS 0.00
   check_flat_timing: shift_ss: ok setup WNS 721.17 ps, TNS 0.00, hold WNS 25.67 ps, TNS 0.00
   check_flat_timing: shift_ff: ok setup WNS 904.05 ps, TNS 0.00, hold WNS 6.99 ps, TNS 0.00
   check_top_floorplan: PASS the top meets its floorplan targets
   bump_feeds: PASS the feed points of signoff/wcb_top.toml lie on the straps under the bumps

The one-cycle match check (``make check-match``) runs on the RTL in CI and
is not part of ``make signoff``.

Hand-off
--------

``make handoff`` wrote 32 files under ``build/handoff`` and ended
``check_handoff: PASS``. Its manifest names the clean commit and the two
release runs:

.. code-block:: text

   commit   43a78fe43b7177f720558525bbb0d1ea08b8aef9  clean
   signoff  wcb_bank  PASS  build/signoff-bank/report.json  2026-12-22 23:38:06 UTC
   signoff  wcb_top   PASS  build/signoff-top/report.json   2026-12-23 00:23:09 UTC
   check_handoff: 33 of 33 required files present and not empty
   check_handoff: wcb_top/wcb_top.gds: wcb_bank placed 4 times, 266677 shapes and 321209 instances, as in wcb_bank/wcb_bank.gds

Each stand-alone SDC was read back into the timer on the final database with
the sign-off's parasitics, and gave the sign-off's slack exactly:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup at SS (ns)
     - hold at FF (ns)
     - difference
   * - wcb_bank
     - func
     - 0.113282
     - 0.008235
     - 0 ps
   * - wcb_bank
     - shift
     - 4.669281
     - 0.008235
     - 0 ps
   * - wcb_top
     - func
     - 0.087741
     - 0.004721
     - 0 ps
   * - wcb_top
     - shift
     - 0.727596
     - 0.004721
     - 0 ps

Not checked
-----------

The DRC deck ran on 36 of the bank's 96 windows and 96 of the top's 480, as
the sign-off samples them. ASAP7 has no antenna rules. The SRAMs have
typical-only views and no layout. The hand-off's Liberty of the bank is the
one the top was signed off with, written from the router's extraction.
