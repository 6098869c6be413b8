First whole sign-off of wcb_bank
================================

The routed bank of commit 0ec8e89 went through one whole sign-off run
(``signoff run signoff/wcb_bank.toml -j 4 --out build/signoff-bank``, 14 min).
It failed two checks, and every other one passed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 588 s
           fail drop/VDD: 0.65286 % (at most 0.5), 4.57 mV at g_data[1].u_ram.u_macro (57.154, 57.168)
           fail drop/VSS: 0.64343 % (at most 0.5), 4.5 mV at g_data[0].u_ram.u_macro (42.79, 57.168)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wcb_bank: run once with --record, and commit it
   SIGNOFF FAIL wcb_bank (not signed off): 26 passed; failed: ir, record

Cause and fix
-------------

The drop analysis draws each SRAM's current, 1.5 mW by the specification's
estimate, at the middle of the macro, on the two M4 supply pins nearest to
it. From there the current ran along those pins, 0.096 um wide, to the M5
strap 0.7 um away and up through its two cuts, and the worst drop of every
supply sat at an SRAM's middle, 4.2 mV below its pins. The macro grid now puts
a VDD strap of 0.504 um over the middle of each SRAM, with VSS beside it
(commit eec4653). The worst drop moved to an SRAM clock buffer beside the
right end of the macro row (``clkbuf_sram_2`` at 97.8, 50.0 um).

``record`` fails on a project without a row for the bank in
``runs/signoff.csv``. The second run was made with ``--record`` and the file
is committed with it.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - VDD drop
     - 0.653% (4.57 mV, SRAM middle)
     - 0.403% (2.82 mV, SRAM clock buffer)
   * - VSS drop
     - 0.643% (4.50 mV, SRAM middle)
     - 0.416% (2.91 mV, SRAM clock buffer)
   * - setup slack, SS
     - +99.1 ps
     - +113.3 ps
   * - hold slack, FF
     - +8.0 ps
     - +8.2 ps
   * - clock latency at SS, register skew
     - 195 ps, 15.5 ps
     - 195 ps, 17.5 ps
   * - clock slew at TT
     - 28 ps
     - 26 ps (limit 60)
   * - port skew
     - 7.3 ps
     - 7.9 ps
   * - router violations, DRC
     - 0, 0 (18,529 stock markers)
     - 0, 0 (19,079 markers in 12 rules that stock blocks break too)
   * - cell area, utilization
     - 3,732 um2, 62.7%
     - 3,735 um2, 62.7%
   * - power
     - 38.3 mW
     - 38.4 mW, 32.4 mW of it in the SRAMs
   * - verdict
     - FAIL (ir, record)
     - PASS

The second run, on the layout of commit eec4653 with ``--record``, ended:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 591 s
           note: static, with ideal supplies: VDD over its 13 pin shapes on M6; VSS over its 13 pin shapes on M6
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wcb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

What the run leaves as estimates or unchecked
---------------------------------------------

Paths through the SRAMs are timed on their typical-only views with 10%
derates, and their power is the specification's estimate, so slack through
them, power and the drop are estimates. The drop is static, fed over the
partition's M6 pins as ideal supplies, so the top's own share is not in it.
DRC ran on 36 of the die's 96 windows. ASAP7 has no antenna rules and no LVS
deck beyond the metal trace. Three of 30 mutants survived the testbench
(four in the first run), above the bar of 85% caught. The ``record`` check
was not compared in the recording run. A third whole run on the same
layout, without ``--record``, compared them and ended
``SIGNOFF PASS wcb_bank: 28 passed``.
