Surviving mutants of the 1 GHz grade
====================================

The grade levels run the locked testbench at 1.000 ns. Of sign-off's draw of
30 mutants, the bank's testbench missed numbers 7 and 12 there (both caught at
900 MHz) and the top's missed 0 and 26 (only 0 survives at 900 MHz). The
directed drain-trigger bench, ``tests/bench/wcb_drain_tb.sv``, now stands
beside the locked testbench as an extra bench of both grade levels and catches
three of them. Sign-off counts an extra bench outside a release only, so the
release figures stay at 28 of 30 at both levels, which the bar allows.

The survivors
-------------

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - why the locked testbench misses it at 1.000 ns
   * - bank 7
     - ``b2_epoch == drain_epoch`` stuck at 1 in the report's ``store_busy``
       (``wcb_bank_report.sv``)
     - A store of any epoch in stage B2 keeps the bank busy for the drain
       epoch, so a closed epoch waits while another bank takes stores. The
       testbench bounds no such wait. At 900 MHz it fails only through the
       reference model's weakness below.
   * - bank 12
     - ``cycle_phase[1]`` stuck at 0 in entry 13's age step
       (``wcb_bank_entry.sv``)
     - The entry ages twice as fast or never, by the phase at allocation. The
       registers are written on the 10 ns ``clk_cfg``, so at 1.000 ns the lone
       entry of the ``entries`` test is allocated on the fast phase, and that
       test's lower bound of 48 cycles is hidden by the drain epoch's own wait.
   * - top 26
     - bit 6 of bank 3 entry 3's ``age`` stuck at 1
       (``wcb_bank_entry.sv``)
     - The entry is urgent from allocation on. At 900 MHz only an unrelated
       register check after a core reset failed.
   * - top 0
     - bit 1 of ``is_store | is_release`` stuck at 1 in bank 3's payload
       enable (``wcb_crossbar.sv``)
     - Bank 3's crossbar payload also loads while its valid is low, and no
       bank reads the payload without its valid. No test at the ports can show
       it. This is read from the RTL. Sequential equivalence of the top's
       survivors stayed undecided (run record "Equivalence of the top's
       surviving mutants").

The directed bench
------------------

``wcb_drain_tb`` drives ``wcb_top`` at its ports with two runs:

- ``test=age`` sets AGE_LIMIT to 8, WATERMARK to 63 and IDLE_LIMIT to 255. For
  each entry k, entries 0 to k-1 of every bank are filled and drained with
  their completions held, and a lone line then takes entry k in the open
  epoch. It must reach the L2 between 128 and 168 cycles after its store (141
  to 142 seen).
- ``test=stream`` holds two closed epochs of one line each behind a held L2
  while all four store ports feed one line of another bank every cycle. Once
  the L2 takes writes, the second epoch's line must be written within 150
  cycles with the stream still running (14 to 15 seen), for each bank in turn.

Every L2 write is checked against the stored bytes, and every stored byte must
be written by the end. Both runs pass on the unchanged RTL at 1.000 and
1.111 ns and take under 0.4 s each.

``signoff run -j 4 --only mutants`` before (commit c3a5649) and ``--only
bench,coverage,mutants`` after (commit 4a79264), at 1.000 ns:

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
   * - wcb_bank_1ghz
     - all
     - 28 of 30
     - 30 of 30 (7 by ``stream``, 12 by ``age``)
   * - wcb_bank_1ghz
     - control
     - 20 of 20
     - 20 of 20
   * - wcb_top_1ghz
     - all
     - 28 of 30
     - 29 of 30 (26 by ``age``)
   * - wcb_top_1ghz
     - control
     - 17 of 20
     - 17 of 20

Coverage stays at 100% of lines and branches at both levels. The mutant runs
took 2.5 min at the bank and 7.2 min at the top.

Two weaknesses of the locked testbench
--------------------------------------

The bank's mutant 7 fails at 900 MHz in ``test=random +seed=2`` with "L2
write of row 400000002cd carries a store of core 2 after its barrier 0, while
a store before it is not completed" at cycle 4831. A trace of that run, with
the mutant in all four banks, shows the design in order. The drain epoch
stayed at 11 from cycle 2121 to 4375 while core 2 stored bytes 0xcf0 to 0xcff
of one line about 260 times, all merged into bank 3 entry 20 of epoch 14. The
row's write at 4585 carried the last epoch-14 values, and the epoch-15 write
came at 4830, after the drain epoch moved on at 4824 (Saker-WCB interface,
section Epochs and ordering).

The reference model matches the bytes of each L2 write to stores by value,
and its fresh values stay unique only while fewer than 256 values of one byte
are unmatched. Byte 0xcf1 had 259, so the write's value matched store 700
instead of store 5957, the store's completion was never seen, and every later
write of core 2 failed. A scratch test on the unchanged RTL, with the L2 held
while core 0 stores one line 300 times after a barrier, fails the same way
(``tests/cases/tb_probe_long_hold_status_reset.diff``, applied to a copy of the
testbench; it is not run by make, since it fails on the model and not on the
design). Mutant 7 at 900 MHz is thus caught only through this weakness.

The second weakness is the register check across a core reset. The model
empties its record of misaligned stores and of unknown completions when
``rst_core_n`` falls, and keeps no earlier copy of STATUS or COMP_UNKNOWN, as
it does for WATERMARK, AGE_LIMIT and IDLE_LIMIT. A read that the core domain
serves just before the reset still returns the value read then, because its
acknowledge reaches the port through the ``clk_cfg`` synchronizer a few
cycles later, and the model fails it. Of seeds 1 to 80 of
``test=random_resets`` at 1.111 ns on the unchanged RTL, seed 30 fails with
"COMP_UNKNOWN reads 00000010, expected 0 to 0" at cycle 6762 (request at
about 6717, served at 6728, reset at 6754). The signed-off seeds pass. The
interface now states the design's behaviour in its section Reset.

Neither weakness can be mended in the locked testbench. Both are listed in the
README's open items.
