Tag and epoch match of the bank in one cycle
============================================

A store is matched in B1 of the bank's store pipeline. Its key sits in B1's
registers (``u_store.b1_payload``, whose bits 185 to 146 are the tag, and
``u_store.b1_epoch``). Each of the 32 entries compares the key with its own
``tag``, ``epoch`` and ``state`` registers, ``wcb_bank_store`` adds the entry
that B2 is allocating, and the result is registered in B2 (``b2_alloc``,
``b2_onehot``, ``b2_entry``, ``b2_first``). The requirement is that this match
completes in one cycle. The workload run's 4.0 stores a cycle does not show
it, because a pipelined two-cycle match would give the same rate, so
``make check-match`` now checks it in simulation.

The check
---------

The module ``wcb_bank_match_check`` (``tb/wcb_bank_match_check.sv``) is bound
into every ``wcb_bank`` of the RTL and runs with the unchanged testbench. In
every cycle in which B1 holds a store, it works out from the entries'
registered ``state``, ``tag``, ``epoch`` and ``written`` bits what B2 must hold
one cycle later, using the store path rules of the specification (section
"Bank pipeline"):

- an open entry with the store's tag and epoch is a hit,
- the entry that the store in B2 allocates for the same tag and epoch is also
  a hit, and does not count as free,
- a miss takes the lowest free entry, and with no free entry the store stays
  in B1,
- a hit is a first write when the row's written bit, as the store in B2
  leaves it, is clear.

What the store in B2 allocates is taken from the check's own record of the
move before, not from the RTL's B2 registers. The assertions are:

.. list-table::
   :header-rows: 1

   * - assertion
     - must hold
   * - ``match_one_entry``
     - at most one entry hits, counting the entry that B2 allocates
   * - ``match_moved``
     - a store with a hit or a free entry is in B2 the next cycle
   * - ``match_result``
     - then ``b2_alloc``, ``b2_onehot``, ``b2_entry`` and ``b2_first`` equal the values worked out in its B1 cycle
   * - ``match_store``
     - then B2 holds that store's epoch, tag, row, half, byte enables, data and urgent flag
   * - ``match_stall``
     - a miss with no free entry leaves B2 empty and the store unchanged in B1
   * - ``match_idle``
     - B2 is empty after a cycle in which B1 was empty

A store that waited a cycle in B1 with a hit or a free entry fails
``match_moved``, and a B2 that takes a match older than its store's B1 cycle
fails ``match_result``. Both the checks and the counts are held off until the
bank's registered reset has been seen, and while it is asserted. Each bank
prints its counts at the end of the run, and four cover statements name a
hit, a hit on B2's allocation, an allocation and a stall.

``scripts/check_bank_match.py`` runs the 12 runs of the design file in the
simulator with the check module added to the file list. A run fails on a
non-zero exit, a ``MATCH FAIL`` line, a missing ``BENCH PASS``, a bank that
printed no counts or an unparsed count line, or no move checked. The whole
check fails as well if no hit, no hit on B2's allocation or no allocation was
seen in all runs. The check module is kept out of ``design.json`` and the
sign-off configurations, because the sign-off also runs the testbench on
netlists, where ``u_store`` and the entries' registers do not exist by these
names.

Runs
----

``make check-match`` at 2 threads took 16.8 s for the 12 runs:

.. list-table::
   :header-rows: 1

   * - run
     - moves checked
     - hits
     - of them from B2
     - allocations
     - first writes on a hit
     - stall cycles
   * - ``+test=workload``
     - 9,776
     - 8,437
     - 220
     - 1,339
     - 1,093
     - 0
   * - ``+test=latency``
     - 20
     - 4
     - 4
     - 16
     - 4
     - 0
   * - ``+test=epochs``
     - 3,538
     - 724
     - 80
     - 2,814
     - 233
     - 1,260
   * - ``+test=conflicts``
     - 4,045
     - 2,645
     - 82
     - 1,400
     - 353
     - 4,624
   * - ``+test=snoops``
     - 58
     - 8
     - 8
     - 50
     - 8
     - 0
   * - ``+test=entries``
     - 4,596
     - 2,232
     - 744
     - 2,364
     - 744
     - 0
   * - ``+test=regs``
     - 351
     - 313
     - 0
     - 38
     - 21
     - 0
   * - ``+test=core_reset``
     - 4,096
     - 1,771
     - 88
     - 2,325
     - 629
     - 9,337
   * - ``+test=cfg_reset``
     - 5,274
     - 2,878
     - 75
     - 2,396
     - 902
     - 12,585
   * - ``+test=random +seed=1``
     - 8,200
     - 4,064
     - 63
     - 4,136
     - 561
     - 11,155
   * - ``+test=random +seed=2``
     - 9,792
     - 6,854
     - 174
     - 2,938
     - 1,081
     - 7,533
   * - ``+test=random_resets +seed=3``
     - 10,843
     - 5,084
     - 105
     - 5,759
     - 419
     - 10,282
   * - all four banks, 12 runs
     - 60,589
     - 35,014
     - 1,643
     - 25,575
     - 6,048
     - 56,776

No assertion failed and every run ended in ``BENCH PASS``::

   check_bank_match: PASS 60589 B1 to B2 moves checked in 12 runs, 35014 hits, 1643 of them from B2, 25575 allocations, 6048 first writes on a hit, 56776 stalls

The moves equal the testbench's store count in the workload, latency,
conflicts, snoops, entries, regs and cfg_reset runs. The other runs report
more stores than moves, because a store with no byte enabled is dropped at
its port and a core reset drops the stores in flight.

Failure on a bad input
----------------------

``tests/cases/wcb_bank_store_late_match.sv`` is a copy of the store pipeline
whose B2 takes the match vector registered one cycle earlier, so each store is
written with the match result of the store before it. ``make check-match-test``
compiles it in place of ``rtl/wcb_bank_store.sv`` for the conflicts run, which
must fail with a ``match_result`` failure. It did, in 9.1 s, with 2,366 failed
checks (1,750 ``match_result``, 556 ``match_one_entry``, 33 ``match_moved``,
27 ``match_stall``). The first two were::

   MATCH FAIL wcb_tb.dut.u_bank2.u_match_check.match_result: store tag 400000006a epoch 0 reached B2 with alloc 1 entry 6 onehot 00000040 first 1, expected alloc 0 entry 2 onehot 00000004 first 0
   MATCH FAIL wcb_tb.dut.u_bank2.u_match_check.match_result: store tag 4000000088 epoch 0 reached B2 with alloc 0 entry 2 onehot 00000004 first 1, expected alloc 1 entry 6 onehot 00000040 first 1

The store to tag ``400000006a`` hit entry 2 but allocated entry 6 with the
miss of the store before it, and the next store took its hit. The testbench
itself ended with 10,864 mismatches at its 200,000-cycle limit, and the
pipeline's own ``store_single_hit`` fired 573 times once lines sat in two
entries.

Two more copies were run outside the make targets and are not kept, each on
the workload and entries runs: one without the bypass from B2 and one that marks every hit on
B2's allocation as a first write. Both failed the check in both runs.

Not checked
-----------

- The check runs on the RTL alone, in the simulator, and not in Verilator.
  Whether the netlist matches in one cycle at speed rests on the timing of the
  match path, +179.0 ps at SS in the record "Worst paths by group on the
  routed levels".
- Only the store match port (B1) is checked. The snoop match (S1) and the
  drain pick (D0) are not.
- The entries' registers are taken as given. Whether B2's write updates them
  correctly is left to the testbench's data checks and the entries' own
  assertions.
- The stimulus is the testbench's 12 runs, one seed each. This is simulation,
  not a proof, and which entries, rows and epochs were reached was not
  measured. The latency, snoops and regs runs move few stores, and regs has
  no hit on B2's allocation.
- The simulator prints no count for the cover statements, so the counts come
  from the check's own counters.
