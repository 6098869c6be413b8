Whole sign-off of both levels under the outline goals
=====================================================

Once the die areas joined the limits as goals (at most 8,270 um2 for the bank
and 45,545 um2 for the top), both levels were rebuilt and signed off from a
new clone of commit 0305913 with an empty build folder and an empty home:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

This builds the bank to GDS and its timing views, runs the bank's whole
sign-off, builds the top, runs the top's whole sign-off, then the own checks
and the hand-off target of that commit. Both sign-off runs took 4 threads.
The whole command ended with exit 0 after 4,196 s (69.9 min), from
21:31 to 22:41 UTC on one machine with 15 cores.

.. code-block:: text

   PASS  goals        1 of 1 items passed
           die_area_um2: 8268.1 (at most 8270)
   SIGNOFF PASS wcb_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  goals        6 of 6 items passed
           die_area_um2: 45541 (at most 45545)
   SIGNOFF PASS wcb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check had nothing to compare in a clone outside the project's
folder, and CI compares it on every landing. The record check was not
compared, because ``--record`` writes the figures instead. The file it wrote,
``runs/signoff.csv``, came out byte for byte equal to the committed one, so
every recorded figure is the same as in the earlier whole runs of commits
622ee27 (bank) and 3bcc8c1 (top).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - wcb_bank
     - wcb_top
   * - setup slack, func, SS
     - +113.3 ps
     - +87.7 ps
   * - hold slack, func and shift, FF
     - +8.2 ps
     - +4.7 ps
   * - drop, VDD and VSS
     - 0.40%, 0.42%
     - 1.75%, 1.81%
   * - clock latency at SS, skew
     - 195 ps, 17.5 ps
     - 305 ps, 18.5 ps
   * - port register skew at SS
     - 7.9 ps
     - 10.7 ps
   * - clock slew at TT
     - 26.0 ps
     - 32.9 ps
   * - placed cells
     - 24,488
     - 44,889
   * - die area
     - 8,268.1 um2
     - 45,541.0 um2
   * - power on the workload
     - 38.4 mW
     - 179.8 mW
   * - mutants caught, all and control
     - 100%, 100%
     - 96.7%, 85%
   * - snoop and drain latency (cycles)
     - 5, 4
     - 5, 4

The final DEFs of both levels are byte for byte equal to those of the working
build from which the cell, path and hold-buffer records were made. The GDS
files differ in 726 (bank) and 972 (top) bytes, which were not examined
further.

Own checks
----------

Every own check of the routed levels passed in the same command:

.. code-block:: text

   check_vt_share: PASS SLVT share 0.41%, at most 32%
   check_vt_share: PASS SLVT share 0.26%, at most 32%
   check_scan_shift: PASS 4 chains shift
   check_scan_shift: PASS 21 chains shift
   check_reset_x: PASS every control output of wcb_top is 0 or 1 after reset
   check_clock_tree: PASS wcb_bank
   check_clock_tree: PASS wcb_top
   check_flat_timing: func_ss: ok setup WNS 95.11 ps, TNS 0.00, hold WNS 15.01 ps, TNS 0.00
   check_flat_timing: func_ff: ok setup WNS 303.99 ps, TNS 0.00, hold WNS 5.07 ps, TNS 0.00
   check_flat_timing: PASS wcb_top flat, 4 mode and corner pairs

The hand-off step of commit 0305913 copied only GDS, netlist, SPEF, LEF,
Liberty and the constraints. The complete hand-off with its manifest and
checks came after this run and is recorded with the release.
