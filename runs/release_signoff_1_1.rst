Release 1.1 sign-off
====================

Release 1.1 is commit a14aecf. Both levels were built and signed off from a
new clone of that commit, with an empty build folder and an empty home, by:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

The command builds the run-time kit, the bank to GDS and its timing views,
runs ``signoff run --release`` on the bank, builds the top and runs
``signoff run --release`` on it, then the own checks of the routed levels and
``make handoff``. Both sign-off runs took 4 threads. The sign-off runs and the
own checks passed. The command then stopped in the hand-off after 4,216 s
(70.3 min), from 06:14 to 07:24 UTC on one machine with 15 cores:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wcb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2517 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``release: true``. Nothing was pending. The record check
compared every main figure with ``runs/signoff.csv``, which the whole runs of
commit 050bd87 had written (run record Whole sign-off of both levels for
release 1.1), and each came out equal. The final DEFs have the same SHA-256 as
those of that working build (``3e6fb866fa2c`` for the bank, ``4d44b06d24b3`` for
the top), from which the figures, path and hold-buffer records were made.

Hand-off
--------

The hand-off failed on its first SDC of the TT corner:

.. code-block:: text

   Error: write_sdc.tcl, 10 cannot read file .../handoff-work/liberty/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib.
   handoff: FAIL sdc_wcb_bank_func_TT

The hand-off makes copies of the sequential libraries, with the clock gates'
timing, for the corners that it reads. Commit 9098742 had added the TT corner
to the SDC, but not to those copies. The working build passed because its
folder still held TT copies from an earlier run, and the target did not clear
that folder. Commit 36328f5 makes the TT copies and clears the folder at each
hand-off. It changes only ``scripts/handoff.mk``: the layouts, the
constraints and the sign-off configurations are those of a14aecf. The same
build was then brought to 36328f5, and ``make handoff`` ran in it:

.. code-block:: text

   make handoff

   commit   36328f5f0866c70a97e18f2bb5b85d8a4caa83ee  clean
   signoff  wcb_bank  PASS  build/signoff-bank/report.json  2026-12-23 06:29:23 UTC
   signoff  wcb_top   PASS  build/signoff-top/report.json   2026-12-23 07:14:31 UTC
   compare_slack: PASS 8 figures within 1 ps of sign-off
   check_handoff: 41 of 41 required files present and not empty
   check_handoff: PASS build/handoff

It took 222 s. The manifest names the two release runs of that build. Each of
the 12 SDC files (two levels, two modes, three corners) is stand-alone, and
the SS and FF files read back into the timer gave the sign-off's slack to
0 ps on all eight figures.

The whole command was then run once more, from a new clone of commit 3cebe62
(the release's layout inputs with the mended hand-off and later documents),
with an empty build folder and an empty home. It ended with exit 0 after
3,998 s (66.6 min), from 07:29 to 08:36 UTC:

.. code-block:: text

   SIGNOFF PASS wcb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   compare_slack: PASS 8 figures within 1 ps of sign-off
   check_handoff: 41 of 41 required files present and not empty
   check_handoff: PASS build/handoff

Its final DEFs are byte for byte those of a14aecf's release build.

Figures
-------

The figures equal those of the record (run record Release 1.1 against
release 1.0, which gives 113 of them with their sources).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - wcb_bank
     - wcb_top
   * - setup slack, func, SS
     - 0
     - +89.1 ps
     - +80.5 ps
   * - hold slack, func and shift, FF
     - 0
     - +11.1 ps
     - +8.7 ps
   * - setup slack, shift, SS
     - 0
     - +4,645.1 ps
     - +704.9 ps
   * - drop, VDD
     - 0.5% and 2.0%
     - 0.35% (2.48 mV)
     - 1.74% (12.2 mV)
   * - drop, VSS
     - 0.5% and 2.0%
     - 0.29% (2.00 mV)
     - 1.81% (12.7 mV)
   * - die area
     - 8,270 and 45,545 um2
     - 8,268.1 um2
     - 45,541.0 um2
   * - clock latency at SS, skew
     -
     - 211 ps, 16.0 ps
     - 347 ps, 24.6 ps
   * - port register skew at SS
     - 55.6 ps
     - 7.3 ps
     - 15.2 ps
   * - clock slew at TT
     - 60 ps
     - 26.8 ps
     - 30.3 ps
   * - cells at synthesis, placed
     -
     - 18,388, 20,758
     - 27,160, 36,854
   * - wire length
     -
     - 181,196 um
     - 476,272 um
   * - power on the workload, TT
     -
     - 38.25 mW
     - 179.08 mW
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

With the bank's drop added, the top's worst drop sums to 2.10% on VDD and
2.09% on VSS, against the requirements' 2.5%.

Own checks
----------

.. code-block:: text

   kit_setup: PASS 194 files, 3 withdrawn views left out
   check_withdrawn: PASS
   check_vt_share: PASS SLVT share 0.13%, at most 32%
   check_vt_share: PASS SLVT share 0.58%, at most 32%
   check_scan_shift: PASS 4 chains shift
   check_scan_shift: PASS 21 chains shift
   check_reset_x: PASS every control output of wcb_bank is 0 or 1 after reset
   check_reset_x: PASS every control output of wcb_top is 0 or 1 after reset
   check_clock_tree: PASS wcb_bank
   check_clock_tree: PASS wcb_top
   check_flat_timing: PASS wcb_top flat, 4 mode and corner pairs
   check_top_floorplan: PASS the top meets its floorplan targets
   bump_feeds: PASS the feed points of signoff/wcb_top.toml lie on the straps under the bumps

The flat timing gave +89.9 ps of setup and +4.3 ps of hold at its worst (func
at SS and FF). The one-cycle match check (``make check-match``) runs on the
RTL in CI and is not part of ``make signoff``.

Not checked
-----------

The DRC deck ran on 36 of the bank's 96 windows and 96 of the top's 480, as
the sign-off samples them. ASAP7 has no antenna rules. The SRAMs have
typical-only views and no layout. The hand-off's Liberty of the bank is the
one the top was signed off with, written from the router's extraction. The
hand-off of a14aecf's build was written at commit 36328f5 for the reason
above; the whole command at 3cebe62 wrote it in one run.
