Cell accounting of both levels
==============================

Every instance of the final databases of ``wcb_bank`` and ``wcb_top`` was
sorted into one class, and the synthesized cells into the RTL units that hold
them. The counts come from ``make cell-table``, which runs
``scripts/cell_table.py`` on each level's synthesized netlist, the DEF that
the flow writes after each step, the kit's LEFs and sequential Liberty files,
and the level's sign-off report. It fails when an instance fits no class or a
sum differs from the sign-off figures, and ``make cell-table-test`` sees it
fail on the bad case in ``tests/cases/cell_table_bad.*``.

The databases in the build folder come from commit 970b70b, whose layout is
unchanged from the signed-off commits 622ee27 (bank) and 3bcc8c1 and a3f1a39
(top). Both final
DEFs and both synthesized netlists have the SHA-256 sums that the last whole
sign-off runs (``build/signoff-bank``, ``build/signoff-top``) list among their
inputs, so the layouts counted here are the signed-off ones, byte for byte:

.. code-block:: text

   cell_table: placed_cells: 24488, as in the sign-off report
   cell_table: .../wcb_bank/orfs/results/asap7/wcb_bank/base/6_final.def: the same file as the sign-off run read
   cell_table: PASS 48875 instances in 13 classes, 24488 placed cells as the sign-off run counts them
   cell_table: placed_cells: 44889, as in the sign-off report
   cell_table: .../wcb_top/orfs/results/asap7/wcb_top/base/6_final.def: the same file as the sign-off run read
   cell_table: placed cells of every level, fill, taps, endcaps and macros aside: 44889 (wcb_top) + 4 x 24488 (wcb_bank) = 142841
   cell_table: PASS 56372 instances in 13 classes, 44889 placed cells as the sign-off run counts them

How the classes are told apart
------------------------------

A cell that the synthesized netlist holds is a register, a clock gate or
logic, by its Liberty cell (``ff``, ``clock_gating_integrated_cell``, neither).
Sizing and the scan swap change its master but keep its name. Every other cell
is sorted by the step whose DEF first holds it and by the name that step
gives, except for fill, tap cells, endcaps, ties and macros, whose LEF class
tells them.

.. list-table::
   :header-rows: 1

   * - class
     - step
     - told by
   * - tie cells
     - floorplan, tie repair (one per tied pin)
     - LEF class ``CORE TIEHIGH`` or ``CORE TIELOW``
   * - tap cells, endcaps
     - tap insertion
     - ``TAP_TAPCELL_ROW_*``, ``PHY_EDGE_ROW_*``
   * - port buffers
     - global placement, port buffering
     - ``inputN``, ``outputN``
   * - design-repair buffers
     - global placement (timing-driven, its repair kept), resizing, global route
     - ``rebufferN`` first seen after global placement, ``max_lengthN``,
       ``load_slewN``
   * - clock-tree buffers
     - clock tree, and the hooks that hang the SRAMs on the register tree
     - ``clkbuf_*``
   * - setup-repair cells
     - repair after the clock tree
     - ``rebufferN`` first seen after the clock tree, ``remapN`` (rebuilt logic)
   * - hold buffers
     - repair after the clock tree and after global route
     - ``holdN``
   * - fill cells
     - fill insertion
     - LEF class ``CORE SPACER`` (fill and decap cells)

The timing-driven global placement keeps the buffers of the design repair that
it runs between its iterations (its log reports the iteration as not virtual,
with the repair's added area) and names them ``rebuffer`` like the setup
repair after the clock tree, so only the step tells the two apart. The
numbers in the names run on from step to step (the bank's setup repair named
its buffers ``rebuffer1869`` to ``rebuffer1886``, above the placement's 702 to
1868), so no name is used twice.

Cells by class
--------------

Placed cells are those that the sign-off counts: every instance but fill,
tap cells, endcaps and macros. At both levels that sum equals the sign-off's
``placed_cells`` exactly.

.. list-table::
   :header-rows: 1

   * - class
     - wcb_bank synthesis
     - wcb_bank placed
     - wcb_top synthesis
     - wcb_top placed
   * - registers
     - 5,292
     - 5,292
     - 10,927
     - 10,927
   * - clock gates
     - 41
     - 41
     - 34
     - 34
   * - synthesized logic
     - 13,054
     - 12,850
     - 16,266
     - 16,164
   * - tie cells
     - 1
     - 68
     - 2
     - 61
   * - port buffers
     -
     - 628
     -
     - 1,176
   * - design-repair buffers
     -
     - 976
     -
     - 4,753
   * - clock-tree buffers
     -
     - 329
     -
     - 405
   * - setup-repair cells
     -
     - 151
     -
     - 783
   * - hold buffers
     -
     - 4,153
     -
     - 10,586
   * - **placed cells**
     - **18,388**
     - **24,488**
     - **27,229**
     - **44,889**
   * - tap cells
     -
     - 300
     -
     - 549
   * - endcaps
     -
     - 744
     -
     - 310
   * - macros
     - 5
     - 5
     - 6
     - 6
   * - fill cells
     -
     - 23,338
     -
     - 10,618
   * - instances
     - 18,393
     - 48,875
     - 27,235
     - 56,372

The synthesis column is the netlist. Less its buffers and ties it gives the
sign-off's logic cells, 18,383 and 27,213. The layout removed 205 synthesized
cells of the bank and 104 of the top (the synthesized ties, the buffers on
``scan_out`` before stitching, and cells that the repairs rebuilt or dropped)
and added 6,305 and 17,764. With four copies of the bank, the whole design
has 100,781 synthesized and 142,841 placed cells.

The clock-tree buffers include the bank's five ``clkbuf_sram_*`` and the top's
two ``clkbuf_log_*``, which the clock-tree hooks add beside the tree's own 324
and 403. The design-repair buffers split into 971 ``rebuffer`` and 5
``load_slew`` in the bank, and 4,547 ``rebuffer``, 197 ``max_length`` and 9
``load_slew`` at the top. The setup repair added 18 buffers and 133 rebuilt
cells in the bank, 704 and 79 at the top.

Synthesized cells by unit
-------------------------

Registers and clock gates belong to the unit in their name, the RTL module
instance at the first ``u_`` level (the level's own input registers go to the
level). A logic cell goes to the one unit whose registers feed it, else to the
one unit whose registers it feeds, else it lies between units. Macros,
partitions and ports are passed over. Logic is counted at synthesis and as
placed.

.. list-table:: wcb_bank
   :header-rows: 1

   * - unit
     - holds
     - register bits
     - clock gates
     - logic
     - placed
   * - ``u_tags``
     - 32 entries of 66 bits: tag 40, epoch 4, age 8, phase 4, state 2, and
       dirty, written and outstanding for each row, urgent, drain-epoch bit
     - 2,116
     - 32
     - 4,352
     - 6,468
   * - ``u_queue``
     - 8-entry store queue of 191 bits, port register of 192 bits
     - 1,735
     - 8
     - 1,023
     - 2,762
   * - ``u_drain``
     - drain register (256 data, 32 byte enables, 40 tag, entry, row), age
       matrix of 496 pairs, read one-hot, D1 and D2, counts
     - 896
     - 1
     - 2,004
     - 2,878
   * - ``u_store``
     - B1 register (192 bits), B2 register (231 bits)
     - 423
     -
     - 1,138
     - 1,515
   * - ``u_snoop``
     - key register, match vector, hit
     - 76
     -
     - 88
     - 164
   * - ``u_report``
     - report word
     - 10
     -
     - 228
     - 236
   * - ``wcb_bank``
     - input registers of drain epoch, limits, completion, reset
     - 36
     -
     - 103
     - 138
   * - between ``u_store`` and ``u_tags``
     - store match
     -
     -
     - 1,891
     - 1,837
   * - between ``u_snoop`` and ``u_tags``
     - snoop match
     -
     -
     - 1,543
     - 1,528
   * - between ``u_drain``, ``u_tags`` and ``wcb_bank``
     - drain pick
     -
     -
     - 664
     - 643
   * - other between and none
     -
     -
     -
     - 20
     - 14
   * - all
     -
     - 5,292
     - 41
     - 13,054
     - 18,183

.. list-table:: wcb_top
   :header-rows: 1

   * - unit
     - holds
     - register bits
     - clock gates
     - logic
     - placed
   * - ``u_l2_arbiter0``, ``u_l2_arbiter1``
     - each: 2 banks x 4 row slots of 334 bits (2,672), output register of 336
       bits, 128 outstanding bits, completion and credit state
     - 6,370
     - 18
     - 6,784
     - 13,153
   * - ``g_port[0..3].u_port``
     - each: input register of 196 bits, 2-entry queue of 194 bits
     - 2,348
     - 12
     - 3,215
     - 5,574
   * - ``u_crossbar``
     - 4 bank registers of 191 bits, valid, credits, epoch tags
     - 818
     - 4
     - 2,538
     - 3,348
   * - ``u_inv_log``
     - 4 invalidate queues (3 slots and a head of 44 bits), walker, insert
       register, fill count
     - 891
     -
     - 1,812
     - 2,670
   * - ``u_epoch_seq``
     - 16 in-flight counts of 7 bits, epochs, bank reports
     - 197
     -
     - 919
     - 1,112
   * - ``u_snoop_fe``
     - input, stage and merge registers, 7-slot response queue
     - 166
     -
     - 415
     - 575
   * - ``u_cfg_front``, ``u_cfg_core``, ``u_regs``, reset synchronizers
     - register port, its synchronizers, registers, three reset synchronizers
     - 137
     -
     - 367
     - 501
   * - between ``g_port`` copies, ``u_crossbar`` and ``u_epoch_seq``
     - port heads into the crossbar grant
     -
     -
     - 197
     - 183
   * - other between and none
     -
     -
     -
     - 19
     - 9
   * - all
     -
     - 10,927
     - 34
     - 16,266
     - 27,125

The arbiters, the ports and the crossbar hold 9,536 of the top's 10,927
register bits, and with their logic 22,075 of its 27,125 placed synthesized
cells. The row slots alone are 5,344 bits. In the bank, the 32 entries with
the three matches over them (store, snoop, drain pick) take 10,476 placed
cells, and the queue, the drain register with the age matrix and the store
pipeline most of the rest. ``make cell-table`` lists every register by unit
with its bits in ``build/cells/wcb_*.txt``.

Hold buffers
------------

Hold buffers are the largest class that the layout adds. The bank has 4,153
(17.0% of its placed cells) and the top 10,586 (23.6%), so with the four
copies they make 27,198 of the design's 142,841 placed cells (19.0%). The
flow's logs give the size of each repair, and the stage reports give the
slack before and after it.

.. list-table::
   :header-rows: 1

   * - level
     - repair after
     - hold WNS before (ps)
     - endpoints failing
     - hold buffers added
     - hold WNS after (ps)
   * - wcb_bank
     - clock tree
     - -57.4
     - 3,449
     - 3,517
     - +10.0
   * - wcb_bank
     - global route
     - not reported
     - 226
     - 636
     - +10.0
   * - wcb_top
     - clock tree
     - -16.8
     - 7,219
     - 8,307
     - +5.1
   * - wcb_top
     - global route
     - -16.0
     - 162
     - 2,279
     - +5.3

The repairs keep 10 ps (bank) and 5 ps (top) of hold margin on top of the 10
ps hold uncertainty. The buffers are counted here only. Which endpoints they
serve, and how many a leaner repair would need, was not analysed.

Against the estimate
--------------------

The requirements estimate about 22,000 cells a partition and 12,000 at the
top, about 100,000 in all. At synthesis the design meets that total (100,781)
but not its split. The bank is 18,388, under its estimate, and the top 27,229,
because the top's estimate left out the storage of the credit loops: the
drain row slots, the port queues and input registers and the crossbar
registers (9,536 flops with the arbiters' output registers). The layout then
adds 42,984 cells, 27,198 of them hold buffers, 8,657 design-repair buffers,
3,688 port buffers, 1,721 clock-tree buffers, 1,387 setup-repair cells and 333
ties, and removes 924. No unit holds a register that the specification does
not describe, and ``ENTRIES`` stays at 32.

What was not checked
--------------------

* The split of logic among units follows the registers around each cell, not
  the RTL module that describes it. Read multiplexers go to the unit that
  holds the data. ``u_merge`` holds no register, so its byte placement is
  counted with ``u_store``, whose B2 register feeds it. Cells between units
  are not split further.
* The classes after synthesis rest on the names and steps that the flow gave
  in this build. A step that names its cells otherwise fails the script.
* The sign-off's definition of placed cells was not read from the sign-off
  command. It equals the instances less fill, tap cells, endcaps and macros at
  both levels, to the cell.
* No cell was judged needed or redundant, and no timing was run.
