Second whole sign-off of wcb_top
================================

The top was rebuilt from a clean build folder at commit 9684662 (same layout
scripts as commit 67faa6d) and went through a whole sign-off run with
``--record`` (``signoff run signoff/wcb_top.toml -j 4 --record``, 43 min, of
which DRC took 40). Every check of the layout and the function passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 325 s
   PASS  lvs          7 of 7 items passed, 341 s
   PASS  routing      6 of 6 items passed, 572 s
   PASS  clocks       16 of 16 items passed, 978 s
   OPEN  ir           0 of 2 items passed, 1042 s
           fail drop/VDD: 3.7123 % (at most 2), 26 mV at u_bank3 (181.356, 37.983)
           fail drop/VSS: 3.8624 % (at most 2), 27 mV at u_bank3 (181.356, 38.367)
   PASS  drc          3 of 3 items passed, 2427 s
   PASS  mutants      2 of 2 items passed, 2561 s
   SIGNOFF FAIL wcb_top (not signed off): 26 passed; failed: gatesim, structure, record; open: ir

``gatesim``, ``structure`` and ``record`` failed only on their pending rows,
because nothing failed under them any more: the bank's assertions and the
``[[allow]]`` entries had cleared the first two, and this run wrote the
top's row into ``runs/signoff.csv``. The rows were removed.

Figures: setup slack +107.9 ps at SS, hold slack +3.4 ps at FF, port skew
15.0 ps at SS (limit 55.6), clock slew 30.6 ps at TT (limit 60), 27,213 logic
cells at synthesis against 36,000, 0 router violations, 0 opens and shorts,
power 179.7 mW, mutants 29 of 30 and 17 of 20 of the control draw caught,
coverage 100% of 696 lines and 290 branches.

Drop
----

The drop report showed where the current goes. The analysis takes each
partition's current at the middle of each of its thirteen M6 supply pins of a
net, about 4.2 mA a pin. At the worst pin 2.4 mA ran 2.2 um along the 0.288 um
M6 pin to the nearest M7 strap of its net, and 1.8 mA ran 3.2 um the other
way. With M7 straps every 10.8 um and the partition's centre line between two
straps, that M6 run and M7 alone made about half of the drop. The bumps fed
only three points on each strap under them, and the M8 and M9 straps used
2.0 um of every 10.8 um.

The grid that followed is described in the floorplan document (Saker-WCB top
floorplan, section Power grid) and its drop runs in ``top_grid_drop``.

Surviving mutants
-----------------

Four mutants survived. Each was applied to a copy of the RTL outside the flow and run
in lockstep with the unchanged design through the testbench's 12 runs and
further stress cases (480 minimum-width core resets with stores in flight to
banks 1 and 2, repeated log overflows with short walks), comparing every
output bit in every cycle. None of them changed an output, so no directed test
at the ports can catch them, and the testbench was left as it was. They are
not proven equivalent, and they stay listed:

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - why the ports don't show it
   * - all
     - ``rtl/wcb_crossbar.sv:221``, bit 1 of ``is_store | is_release`` stuck
       at 1 in ``u_crossbar.bank_wanted``
     - the crossbar's payload registers load in extra cycles in which no store
       is granted to that bank, and a bank takes the payload only with its
       valid
   * - control
     - ``rtl/wcb_bank_store.sv:117``, ``u_bank1.reset_n`` stuck at 1 in the
       reset of ``b2_valid``
     - the stage before B2 clears it one cycle into the reset, and the extra
       write lands in an entry that the reset clears; the only difference
       seen was in data bytes whose enable is low, which the interface leaves
       undefined
   * - control
     - ``rtl/wcb_inv_log.sv:90``, ``!fill_count[active][8]`` stuck at 1 in
       the log's write enable
     - the extra writes go to entry 0 of a half already marked overflowed,
       which is answered with one ``all`` and refilled from entry 0 before a
       walk reads it
   * - control
     - ``rtl/wcb_bank_entry.sv:71``, ``rst_sync_n`` stuck at 1 in the enable
       of entry 22's key clock gate in ``u_bank2``
     - the tag, epoch and phase registers of an entry have no reset and are
       loaded at every allocation before they are read

The second mutant showed that the bytes of an L2 write whose enable is low can
carry bytes of earlier stores, also from before a core reset. The interface
document now states that those bytes are undefined and that the L2 must drop
them (Saker-WCB interface, section L2 writes and completions).

Their later comparison with the design by sequential equivalence is recorded
in *Equivalence of the top's surviving mutants*.
