Third whole sign-off of wcb_top
===============================

The top with the new supply grid (commit 09ff114, the layout unchanged up to
commit 3bcc8c1) went through a whole sign-off run with ``--record``
(``signoff run signoff/wcb_top.toml -j 4 --record``, 41 min) and passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed, 772 s
           drop/VDD: 1.7453 % (at most 2), 12.2 mV at u_bank0 (57.132, 152.907)
           drop/VSS: 1.8076 % (at most 2), 12.7 mV at u_bank3 (181.356, 38.367)
   PASS  gatesim      24 of 24 items passed, 1371 s
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wcb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - second run (old grid)
     - third run (new grid)
   * - setup slack, SS
     - +107.9 ps
     - +87.7 ps
   * - hold slack, FF
     - +3.4 ps
     - +4.7 ps
   * - clock latency at SS, register skew
     - 280 ps, 24 ps
     - 305 ps, 18.5 ps
   * - port register skew, SS
     - 15.0 ps
     - 10.7 ps
   * - clock slew, TT
     - 30.6 ps
     - 32.9 ps
   * - VDD drop, VSS drop
     - 3.71%, 3.86%
     - 1.75%, 1.81%
   * - placed cells at the top
     - 44,485
     - 44,889
   * - wire length
     - 479,734 um
     - 479,927 um
   * - power on the workload
     - 179.7 mW
     - 179.8 mW
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The denser M7 took some of the top's tracks, and the tree builder's clock
reached the registers 25 ps later, which cost 20 ps of setup slack. The four
surviving mutants are those of the second run (``top_signoff_second``).
The record check was not compared in this run, because ``--record`` wrote
the figures. A further whole run at commit a3f1a39, without ``--record`` and
with 6 jobs (27 min), compared them and passed as well:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS wcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
