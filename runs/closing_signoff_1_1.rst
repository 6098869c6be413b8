Whole sign-off of both levels for release 1.1
=============================================

Once the top routed with margin and the hold buffers were out, both levels
were signed off in the working build of commit 050bd87, whose layouts had been
built from its committed files:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

The command runs the bank's whole sign-off, the top's whole sign-off, the own
checks of the routed levels and the hand-off, and ``--record`` writes the
sign-off figures to ``runs/signoff.csv`` in place of comparing them. Both
sign-off runs took 4 threads. They ran from 04:56 to 05:52 UTC on one machine
with 15 cores.

.. code-block:: text

   PASS  goals        1 of 1 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wcb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  levels       1 of 1 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wcb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks passed: SLVT share, scan shift through the 4 bank chains and
the 21 top chains, the four-state reset simulation, clock insertion across the
hierarchy, flat timing in both modes at SS and FF, the top floorplan and the
bump feed points.

The hand-off then failed its read-back, which the command runs last:

.. code-block:: text

   compare_slack: FAIL wcb_bank func hold at FF: sign-off 0.011081 ns, read back 0.008909 ns, -2.172 ps apart
   compare_slack:   sign-off path st_be[9] to u_queue.port_payload[137]$_DFF_P_/D

The hand-off wrote one SDC for each mode with the SS libraries loaded, and
the port budgets in it count from the register that lay nearest the mean
clock arrival at SS. Sign-off takes that register at each corner anew. In
release 1.0 no port path set the worst hold, but the bank's new 20 ps input
budget put one there, and at FF the SS register lies 2.2 ps from the FF mean.
An SDC written with all three corners loaded read the top's setup at SS 3.4 ps
off instead. Commit 9098742 writes one SDC for each mode and corner, each with
that corner alone, and ``make handoff`` on the same build then passed, with all
eight read-backs equal to the sign-off's:

.. code-block:: text

   compare_slack: PASS 8 figures within 1 ps of sign-off
   check_handoff: PASS build/handoff

The layouts, the sign-off runs and ``runs/signoff.csv`` are unchanged by that
commit. Commit a14aecf, the release, adds the record that this run wrote.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - wcb_bank
     - wcb_top
   * - setup slack, func, SS
     - +89.1 ps
     - +80.5 ps
   * - hold slack, func and shift, FF
     - +11.1 ps
     - +8.7 ps
   * - drop, VDD and VSS
     - 0.35%, 0.29%
     - 1.74%, 1.81%
   * - clock latency at SS, skew
     - 210.7 ps, 16.0 ps
     - 347.4 ps, 24.6 ps
   * - port register skew at SS
     - 7.3 ps
     - 15.2 ps
   * - clock slew at TT
     - 26.8 ps
     - 30.3 ps
   * - placed cells
     - 20,758
     - 36,854
   * - die area
     - 8,268.1 um2
     - 45,541.0 um2
   * - power on the workload
     - 38.25 mW
     - 179.08 mW
   * - mutants caught, all and control
     - 100%, 100%
     - 96.7%, 85%
   * - snoop and drain latency (cycles)
     - 5, 4
     - 5, 4
   * - DRC deck windows
     - 36 of 96
     - 96 of 480

Before this run, the whole run of commit 935812b had passed the bank and
failed the top's ``electrical`` check, because timing-driven placement had
left ``l2_wr1_ready`` without a port buffer. It was stopped, and commit
01d7943 puts the buffer back (run record Routing margin at the top).

Not run or not checked
----------------------

* The record check wrote the figures in place of comparing them. The release
  run compares them.
* The DRC deck ran on a sample of windows, as the notes give.
