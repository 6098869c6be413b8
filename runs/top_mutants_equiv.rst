Equivalence of the top's surviving mutants
==========================================

Four mutants survived the top's mutant draw in the second whole sign-off, and
no test at the ports has caught them. Each was compared here with the design
by sequential equivalence, to find out whether it can change an output of
``wcb_top`` at all. The RTL was not changed. Each mutant is a patch in
``tests/cases/mutants`` that the run applies to a copy of the RTL, and the two
mutants that sit in one instance (bank 1, and entry 22 of bank 2) get that
instance its own elaboration through a parameter that only the patch adds.

How the runs compare
--------------------

The design is read from the RTL as the reference, and the patched copy is
synthesized flat with registers kept by name. Both are compared from a reset
of both designs, with registers free (not paired one to one), so that a
mutant may hold other values in registers that never reach an output. Every
run holds ``scan_en`` at 0 and runs without the checker's rule on pulses of
clocks and resets, so glitches and clock crossings are not judged. The top
runs tick both clocks and hold ``rst_core_n`` and ``rst_cfg_n`` low together
for 8 cycles, which covers the minimum reset of 4 cycles, the synchronizer's
2 and the bank's own reset register. Unit runs hold the unit's reset for the 4 cycles
of the shortest reset that the top gives a unit. After that first reset every
input is free, the resets included. The SRAMs are compared at their pins,
except where the mutant writes an SRAM in other cycles: there both designs
read the SRAM's simulation model (``models``) as logic. Each run has 4
threads and a wall budget of 30 minutes (25, or 15 for the second tries of
the unit runs). Only a proof counts as a pass, and an answer that did not
come within the budget is undecided.

The same comparison of the unmutated RTL's flat netlist with the reference,
SRAMs at their pins, passed in 24 s. It was run outside the make targets, in
``build/mutants/try`` with the job that the script writes, to show that the
set-up itself proves equality.

A unit proof decides the top only where the top drives the unit's inputs in a
way that the proof covers. A unit run therefore either passes for every input
after its reset, or runs the unit behind a wrapper in
``tests/cases/mutants/unit`` that narrows it to what the top can see: every
reset stretched to 4 cycles, and outputs that the top never reads or that the
interface leaves undefined cleared.

Results
-------

Steps are those of the checker's traces and bounded searches, two to a
``clk_core`` cycle. The depth is the longest bounded search from the reset
that the run's log shows, each of which found no difference. The second tries
(``MUTANT_UNSET=chosen_after_reset``) let the checker choose what registers
without a reset hold once the reset ends, which the checker had named as a
way that might close the proof. That claims less, and none of them closed.

.. list-table::
   :header-rows: 1

   * - mutant
     - command (``make``)
     - level, SRAMs
     - result
     - time, depth
   * - 1
     - ``mutant-equiv-crossbar_wanted_port1``
     - top, at pins
     - undecided, no relation between the registers found
     - 1,312 s, 22 steps
   * - 1
     - ``mutant-unit-equiv-crossbar_wanted_port1``
     - crossbar
     - differs at ``bank_epoch[12]`` (bank 3's payload) in step 10
     - 2 s
   * - 1
     - ``mutant-unit-equiv-crossbar_defined_wanted_port1``
     - crossbar behind its wrapper
     - proved equal
     - 6 s
   * - 1
     - ``mutant-unit-equiv-bank_store_payload_masked``, also with
       ``MUTANT_UNSET=chosen_after_reset``
     - bank, at pins (not a mutant, see below)
     - undecided twice, no relation between the registers found
     - 1,400 s and 841 s, 14 steps
   * - 2
     - ``mutant-equiv-bank1_b2_valid_reset``
     - top, bank SRAM models
     - undecided, wall budget ran out
     - 1,801 s, 22 steps
   * - 2
     - ``mutant-unit-equiv-bank1_b2_valid_reset``
     - bank, at pins
     - differs at ``rpt_wrote`` in step 20, after a bank reset of 1 cycle
     - 73 s
   * - 2
     - ``mutant-unit-equiv-bank_defined_b2_valid_reset``, also with
       ``MUTANT_UNSET=chosen_after_reset``
     - bank behind its wrapper, SRAM models
     - undecided twice, no relation between the registers found
     - 1,249 s, 14 steps, and 847 s
   * - 3
     - ``mutant-equiv-log_write_enable``
     - top, log SRAM models
     - undecided, no relation between the registers found
     - 1,371 s, 22 steps
   * - 3
     - ``mutant-unit-equiv-log_write_enable``, also with
       ``MUTANT_UNSET=chosen_after_reset``
     - ``wcb_inv_log``, SRAM models
     - undecided twice, no relation between the registers found
     - 1,481 s and 819 s, 29 steps
   * - 4
     - ``mutant-equiv-bank2_entry22_key_gate``
     - top, at pins
     - undecided, no relation between the registers found
     - 1,314 s, 22 steps
   * - 4
     - ``mutant-unit-equiv-bank2_entry22_key_gate``
     - bank, at pins
     - differs at ``dr_tag[14]`` in step 14,746, after a bank reset of 2
       cycles
     - 226 s
   * - 4
     - ``mutant-unit-equiv-bank_defined_entry22_key_gate``, also with
       ``MUTANT_UNSET=chosen_after_reset``
     - bank behind its wrapper, at pins
     - undecided twice, no relation between the registers found
     - 1,400 s and 841 s, 14 steps

Each undecided run ended because its search for a relation between the two
designs' registers used up its share of the budget, except the top run of
mutant 2, whose whole wall budget ran out. The mutants hold other values in
registers that the design reads only under a condition (a valid, a free
entry, an overflowed half of the log, an occupied queue slot), and a proof has
to state that condition. The checker found such a relation only for the
crossbar, where it spans a single cycle.

Mutant 1, crossbar
------------------

``rtl/wcb_crossbar.sv:221`` with bit 1 of ``is_store | is_release`` stuck at 1
in bank 3's ``bank_wanted``, so bank 3's payload registers also load whenever
port 1's queue head names bank 3. At the top the comparison was undecided.
The crossbar alone differs from the design at once, in bank 3's epoch while
its valid is low. Behind ``wcb_crossbar_defined`` it was proved equal: for
every input after a reset of 4 cycles, with every later reset stretched to 4
cycles, the crossbar's outputs are equal in every cycle once a bank's payload
(urgent bit, epoch, tag, row, half, data and byte enables) is cleared while
that bank's valid is low. The proof covers 824 registers on each side and 797
output bits.

That proof decides the top only if a bank ignores its store payload while
``st_valid`` is low, because the crossbar's payload outputs go to the banks
alone. The bank queue's port register loads the payload every cycle, and its
slots load it on the registered valid and during a reset, so the payload
without its valid reaches only slots that, by the queue's RTL, are written
again before they are read.
``bank_store_payload_masked`` compares the bank with a copy that clears
``st_epoch`` and the store payload while ``st_valid`` is low, to prove this.
It stayed undecided, so mutant 1 is proved equal at the crossbar's defined
outputs and not at the top's ports.

Mutant 2, bank 1 ``b2_valid``
-----------------------------

``rtl/wcb_bank_store.sv:117`` with the reset of ``b2_valid`` stuck inactive in
``u_bank1``. The top comparison, with the 20 bank SRAMs as models (4,096 bits
each as registers), was undecided when its wall budget ran out.

The bank alone differs from the design at ``rpt_wrote`` in step 20. The trace
holds the bank's reset low for 4 cycles, releases it, and pulses it low again
for one cycle, which clears ``b2_valid`` in the design and not in the
mutant. The top never gives a bank a reset shorter than 4 cycles, so this
is a difference of the unit, not of the top.

Behind ``wcb_bank_defined``, which stretches every reset to 4 cycles, a first
run differed at ``dr_row`` in step 94 while ``dr_valid`` was low. The L2
arbiter takes a drain row only with its valid (its row slots load on
``dr_valid`` or in a reset, and count only what ``dr_valid`` put in), so the
wrapper was changed to clear the drain row while ``dr_valid`` is low, beside
the bytes whose enable is low, which the interface leaves undefined
(Saker-WCB interface, section L2 writes and completions). That run's folder
was replaced by the run of the changed wrapper, which stayed undecided, as
did its second try.

Mutant 3, log write enable
--------------------------

``rtl/wcb_inv_log.sv:90`` with ``!fill_count[active][8]`` stuck at 1, so the
log also writes entry 0 of a half that has already overflowed. Both the top
comparison and the comparison of ``wcb_inv_log`` alone, each with the two
256x64 log SRAMs as models, were undecided, and the unit runs named the data
input of one register as still open. The extra writes could show only if a
walk read entry 0 of an overflowed half before refilling it. The unit needs
no wrapper, so a pass there would have decided the top.

Mutant 4, bank 2 entry 22
-------------------------

``rtl/wcb_bank_entry.sv:71`` with ``rst_sync_n`` stuck at 1 in the enable of
entry 22's key clock gate in ``u_bank2``, so that entry's tag, epoch and phase
registers do not load during a reset. The top comparison was undecided.

The bank alone differs at ``dr_tag[14]`` in step 14,746, three steps after a
bank reset of 2 cycles (steps 14,739 to 14,743), shorter than the 4 cycles
that the top gives, so this too is a difference of the unit. Behind
``wcb_bank_defined`` the comparison was undecided twice.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome at the top's ports
     - what was shown
   * - 1, crossbar
     - undecided, stays surviving
     - proved equal at the crossbar's outputs with each bank's payload
       cleared while its valid is low; the step to the top is undecided
   * - 2, bank 1 ``b2_valid``
     - undecided, stays surviving
     - a bank-level difference that needs a reset of 1 cycle; no difference
       within 22 steps at the top
   * - 3, log write enable
     - undecided, stays surviving
     - no difference within 22 steps at the top and 29 at the log
   * - 4, bank 2 entry 22
     - undecided, stays surviving
     - a bank-level difference that needs a reset of 2 cycles; no difference
       within 22 steps at the top

No comparison produced a run that tells a mutant apart from the design at the
top's ports under the top's own resets, so no directed test was added to the
testbench. The four mutants stay listed as surviving.

Not covered
-----------

- Glitches on clocks and resets and the crossings between ``clk_core`` and
  ``clk_cfg`` are not judged, and ``scan_en`` is held at 0.
- The wrappers assume resets of at least 4 cycles, which the interface
  requires, and clear outputs where the top does not read them or the
  interface leaves them undefined. That the L2 arbiter reads a drain row only
  with its valid was read from its RTL, not proved, and the comparison that
  would show a bank ignoring its store payload while ``st_valid`` is low
  stayed undecided.
- The SRAMs are compared at their pins or read as their simulation models,
  which are not the macros' own views.
- The comparison of the unmutated design was run outside the make targets for the top with the
  SRAMs at their pins, not for the runs with SRAM models or wrappers.
