Saker-WCB design review
=======================

The architecture was reviewed before design work began. It was given, with the
customer's requirements and nothing else, to reviewers who had no part in it.
They worked concrete cases through it step by step (ordinary traffic, limits,
errors, resets, and the area, pin, timing and power budgets recomputed from the
ASAP7 kit) and reported only the faults that they could show with a failing
case. The plan was then fixed, and the fixed plan is the design specification.
Findings R1 to R15 come from that review. The fixed specification was then
reviewed again in the same way, and its cases are S1 to S6. A change to the
architecture is reviewed the same way before it is built. The change of
release 1.2, which zeroes the disabled bytes of the L2 writes, was reviewed
in the same way, and its cases are E1 to E5. The 1 GHz grade of release 1.3
was reviewed in the same way. Its cases are S1 to S5 of that review and its
moderate points M1 to M5, in a table of their own, apart from the
specification's S1 to S6. The spare cells and the metal-only change of
release 1.4 were reviewed in the same way before they were built, and their
cases M1 to M6 are in their own table, apart from those of release 1.3. The
drain pick order of release 1.5 was reviewed in the same way after its RTL
and its first bank layout were made, and its cases D1 to D3 are in the last
table.

The table gives each failing case, its severity, what the specification now
says, and the test or run that covers it. A row is covered when its test
passes, planned when the test is named but has not yet run, and open when no
test covers it yet. A testbench run is named by its ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 24 6

   * - finding
     - severity
     - fix
     - cover
     - status
   * - R1. Epochs 4 and 5 are closed and fully written while bank 1 still
       holds a dirty epoch-4 entry. After the drain epoch moves to 4, the
       sequencer reads bank reports made against epoch 3, sees no epoch-4
       work and moves on to 5 and 6, so epoch-5 rows overtake the epoch-4
       entry, which is never picked again.
     - serious
     - Each bank report carries the drain epoch that it was computed against
       and counts queued and pipeline stores, dirty rows and rows being read.
       The drain epoch advances only on reports that carry its current value
       (Saker-WCB design specification, sections Epoch sequencer and Bank
       pipeline).
     - ``+test=epochs`` with several closed epochs already written when the
       drain epoch's last write completes.
     - covered
   * - R2. With one store per bank in every cycle, a bank credit returns five
       cycles after it is spent, so a 4-entry bank queue limits the block to
       3.2 stores a cycle.
     - serious
     - The bank credit loop is given cycle by cycle and the bank queue has 8
       entries (Saker-WCB design specification, sections Parameters and sizes
       and Store path at the top).
     - ``+test=workload``, which must report 4.0 stores a cycle.
     - covered
   * - R3. A port's ready is set before its operation is seen, so a barrier
       and another port's store are accepted together, and a store behind the
       barrier on the same port can take the old epoch. A barrier that waits
       for empty queues starves while other ports stream.
     - serious
     - A store takes its epoch as it leaves its port queue. A barrier or
       release at a queue head stops its port and leaves alone in its cycle,
       ahead of any store, and the 15-epoch limit is applied there (Saker-WCB
       design specification, section Store path at the top).
     - ``+test=epochs`` with one core sending store, barrier, store while the
       other three stream. The first store must be completed before the
       second is sent.
     - covered
   * - R4. A store-release to a flag line sits in the open epoch, which is
       also the drain epoch. Light traffic keeps the bank under the watermark
       and never lets the idle limit expire, and a query snoop marks nothing
       urgent, so the flag never drains and a consumer spins on it.
     - serious
     - A release marks its entry urgent, a snoop hit marks the hit entries
       urgent, and the open epoch also drains when an entry reaches the age
       limit (Saker-WCB design specification, section Bank pipeline, and
       Saker-WCB interface, section Draining).
     - ``+test=epochs`` with a release under steady light traffic, which must
       reach the L2 within the age limit.
     - covered
   * - R5. Writes are outstanding when ``rst_core_n`` is asserted. After the
       reset a late completion of an old write matches a new write with the
       same ID and the drain epoch advances early. A snoop accepted before
       the reset is never answered.
     - serious
     - ``rst_core_n`` is a link reset. The L2 and the interconnect abandon the
       block's outstanding writes and snoops, valid and ready outputs fall
       with the reset, and a completion with an ID that is not outstanding is
       ignored and counted (Saker-WCB interface, sections Reset and L2 writes
       and completions, and Saker-WCB integration notes, section Resets in
       traffic).
     - ``+test=core_reset`` in mid-traffic, with the testbench's L2 and
       interconnect keeping the contract and one completion with an unknown
       ID.
     - covered
   * - R6. An invalidating snoop of line X is answered and logged, and a core
       reset then clears the log. A later acquire finds the log empty and the
       core reads a stale X. An acquire accepted before the reset never gets
       its ``done``.
     - serious
     - When the reset ends, every invalidate channel sends ``all`` and then
       ``done`` (Saker-WCB interface, section Reset).
     - ``+test=core_reset``, checking ``all`` and ``done`` on all four
       channels.
     - covered
   * - R7. The bank tag leaves out ``addr[7:6]``, so a broadcast snoop of
       line 0x1000 (bank 0) hits the entry of bank 1 for 0x1040. The response
       reports pending for a line that is not held and the wrong entry is
       made urgent.
     - serious
     - Every bank has a ``bank_id`` input, tied at the top, which the snoop
       match compares with ``addr[7:6]`` (Saker-WCB design specification,
       sections Bank pipeline and Interface between the levels).
     - ``+test=snoops`` with lines that share a tag in different banks.
     - covered
   * - R8. Over the partitions the top has only vertical M7, so every signal
       between the left and right halves crosses the spine's center. About
       880 signals cross there, and with both log macros at the center only
       750 to 910 tracks remain.
     - serious
     - The log macros stand under the drain halves of the two columns, away
       from the center, and the spine's height is derived from a count of the
       signals and tracks at each cut (Saker-WCB floorplan).
     - The top's global route without overflow, and the cut count in the
       floorplan document.
       The routed top has no router violation (whole sign-off run, routing check).
     - covered
   * - R9. The front end catches the acknowledge just before a core reset
       clears it and the read data, so a read returns a changing value and a
       write that the reset then loses is acknowledged.
     - moderate
     - The handshake in both domains is reset by ``rst_cfg_n`` alone. The
       core side does not acknowledge during its reset and serves a held
       request after it (Saker-WCB design specification, sections Clocks and
       resets and Register port).
     - ``+test=core_reset`` with a register access in flight when the reset
       is asserted.
     - covered
   * - R10. With synchronous resets a ready register stays high until the
       first clock edge after the reset is asserted, and registers behind a
       closed clock gate are never reset.
     - moderate
     - The synchronized reset gates every valid and ready output, and every
       clock-gate enable is forced on during reset (Saker-WCB design
       specification, section Clocks and resets).
     - ``+test=core_reset`` and ``+test=cfg_reset`` check that no handshake
       completes during a reset. The four-state simulation checks that no
       control output is unknown after reset.
     - covered
   * - R11. Stores to 0x2000 and 0x2010 in consecutive cycles both find the
       new row unwritten, so the second writes the whole mask and clears the
       bytes of the first.
     - moderate
     - B2 decides a first write from the row's written bit as updated by the
       store before it (Saker-WCB design specification, section Bank
       pipeline).
     - ``+test=conflicts`` with back-to-back stores to one new row: both
       halves, one half twice with complementary masks, from one core in
       consecutive cycles, from two cores in one cycle and a cycle apart, and
       into an entry opened by its other row. The row must reach the L2 once
       with every byte stored (64 cases, run passing).
     - covered
   * - R12. The register and scan ports (118) and the snoop, clock and reset
       ports (68, with a double-spaced clock trunk) need more than the 256
       tracks of a 4 um column gap.
     - moderate
     - The column gap is 10 um, and those pins also spread on M7 over the
       inner ends of the partitions (Saker-WCB floorplan).
     - The top floorplan check (``scripts/check_top_floorplan.py``, ``make
       check-floorplan-top``): partitions mirrored with a column gap of
       9.96 um, log SRAMs in the spine and outside its middle half, and all
       1,856 signal ports on the edges that the floorplan document gives.
     - covered
   * - R13. Two rows a cycle need each channel to send a row in every cycle,
       and a row's drain credit is away for about six cycles. The row buffers
       this needs, with the port queues and crossbar registers, put about
       8,000 flops in the top, beyond its 12,000-cell estimate.
     - moderate
     - The drain credit loop is given cycle by cycle and each bank has 4 row
       slots in its channel (Saker-WCB design specification, section L2
       arbiter). The top's cell count is taken from its first synthesis.
     - ``+test=workload``, which must report 2.0 rows a cycle, and the top's
       cell count at first synthesis in the run records.
     - covered
   * - R14. The 22 macros draw 35 mW on about 0.038 mm2. A top-level M8 and
       M9 mesh fed at bumps drops 1.3 to 2.7% in a comparable case while a
       partition drops about 0.2%, so the planned split left the top too
       little of the 2.5% limit.
     - moderate
     - The partition has 0.5% and the top 2.0%, and the bump pitch is set
       from an early top-level drop run (Saker-WCB floorplan, section Power
       grid).
     - The static IR check of both levels in sign-off. The partition passes
       at 0.42% and the top at 1.81% in their whole runs, after the top's
       grid was made denser over the partitions.
     - covered
   * - R15. The latency counts left out the registers on each side of the
       partition boundary.
     - moderate
     - The snoop and drain pipelines are given register by register with the
       side of the boundary named, giving 5 cycles for a snoop and 4 for a
       drain (Saker-WCB design specification, sections Snoop front end and L2
       arbiter).
     - ``+test=latency``.
     - covered
   * - S1. A query hits a line and returns pending. The entry drains and is
       freed while its row still waits in the channel's row buffer or for its
       completion, so a second query of the line returns not pending and the
       requester reads old data from the L2.
     - serious
     - An entry stays visible to snoops until every write of it is completed.
       Pending means store data held in an entry whose writes are not all
       completed, and stores still ahead of the tag array do not count
       (Saker-WCB design specification, sections Bank pipeline and L2
       arbiter, and Saker-WCB interface, section Snoops).
     - ``+test=snoops``, querying a line while its rows wait in the row
       buffer behind a held ready, while their completions are held back, and
       in the first cycle after the last completion settles (16 cases, run
       passing).
     - covered
   * - S2. After a core reset, a core whose acquire is accepted in the first
       cycle can take the reset's ``done`` as its answer. Every later acquire
       then finishes one ``done`` early, and the core can read a stale line.
     - serious
     - ``st{c}_ready`` stays low until ``inv{c}`` has accepted the reset's
       ``done``, and a core ignores a ``done`` with no acquire outstanding
       (Saker-WCB interface, section Reset).
     - ``+test=core_reset`` with an acquire in the first cycle after the
       reset.
     - covered
   * - S3. An asynchronously asserted reset reaches running logic as untimed
       data. A ready output can fall inside the setup window of a running
       core, and ``rst_cfg_n`` asserted alone can corrupt a control-register
       write.
     - serious
     - Assertion and release both pass through two plain flops in every
       domain that the reset reaches. The synchronized reset gates the
       outputs, and each reset has a minimum width (Saker-WCB design
       specification, section Clocks and resets).
     - The clock-domain crossing check of sign-off, and ``+test=core_reset``
       and ``+test=cfg_reset`` in mid-traffic.
     - covered
   * - S4. The two banks of a channel share its drain credits with no rule for
       which bank owns a credit. Both can take the last slot in one cycle, or
       an idle bank can hold credits that the busy one needs.
     - serious
     - Each bank has 4 row slots and credits of its own, returned only to it
       and sized from the 6-cycle drain credit loop (Saker-WCB design
       specification, sections Parameters and sizes and L2 arbiter).
     - ``+test=conflicts`` with one bank of a channel idle and the other
       busy, and with the L2 holding back one bank's rows. The drain rate of
       ``+test=workload``.
     - covered
   * - S5. Two acquires of one core that one walk serves get a single
       ``done``. A core that lets one ``done`` finish both fails when the two
       fall in different walks.
     - serious
     - An acquire waits at its queue head until the previous ``done`` of its
       core has been accepted, and every accepted acquire gets exactly one
       ``done`` (Saker-WCB design specification, section Store path at the
       top, and Saker-WCB interface, section Invalidates and acquires).
     - ``+test=snoops`` with two acquires of one core sent back to back
       during a walk.
     - covered
   * - S6. Under steady snooped traffic every pick finds an urgent entry, so
       a line that is never snooped passes the age limit and still never
       drains.
     - serious
     - An entry that reaches the age limit becomes urgent, and urgent entries
       are picked oldest first (Saker-WCB design specification, section Bank
       pipeline).
     - ``+test=epochs`` with snoop hits in the drain epoch in every cycle and
       one line that is never snooped.
     - covered
   * - E1. A byte enable's input net drives its own register and, after the
       change, eight new gates along the channel's pins at the spine's end.
       Unbuffered, that can cost up to about 90 ps at SS, while the change's
       budget counted 15 to 20 ps for the gate and took its margin from
       release 1.0's drain group, before 1.1's longer clock insertion. Every
       1.1 cell is fixed, so repair can only add cells.
     - moderate
     - The ECO reads release 1.1's worst paths into the output registers
       first (setup +230.2 ps from ``u_bank1/dr_valid`` to
       ``u_l2_arbiter1.l2_wr_data[239]``, hold +18.3 ps) and gives a byte
       enable a buffer for its eight gates where global route leaves the path
       short (Saker-WCB design specification, section Disabled byte lanes).
     - The worst path into the L2 output registers before and after the
       edit, in the run record Zeroed L2 byte lanes ECO, and the setup and
       hold slack of the ``wcb_top_eco`` sign-off.
     - covered
   * - E2. The lock check wants a configuration to include the locked limits
       of its own name. A new level that also included the top's limits
       would state every budget and goal twice and fail the lock.
     - moderate
     - ``wcb_top_eco`` includes only its own locked limits, which equal the
       top's.
     - The lock group of ``wcb_top_eco`` in CI.
     - covered
   * - E3. Sign-off reads the paths of the design file from the project's
       root. A configuration copied from the top's would name the frozen
       arbiter and the unpatched testbench, so the equivalence of RTL and
       netlist would fail at all 512 masked register bits and the bench would
       run without the new check.
     - moderate
     - ``wcb_top_eco`` has a design file of its own that names the patched
       arbiter and testbench, and CI applies the patches before the level's
       sign-off groups.
     - The design and bench groups of ``wcb_top_eco`` in CI, and its fault
       case ``tests/cases/eco_mask_removed.patch``, which takes the mask out
       and must fail the bench.
     - covered
   * - E4. ``make handoff`` reads the top's final database and the top's
       sign-off parasitics, so release 1.2 would hand over the unmasked 1.1
       top while ``wcb_top_eco`` passes.
     - moderate
     - The hand-off of release 1.2 takes the top's database, DEF, GDS,
       netlist, parasitics and SDC from the ECO level and its sign-off, and
       the manifest names that level (Saker-WCB integration notes, section
       Views of release 1.2).
     - ``make handoff`` in the release run of 1.2, with each SDC read back
       against the ``wcb_top_eco`` sign-off.
     - covered
   * - E5. The change's plan put the source of the stale bytes in the
       arbiter's row slots. The slots carry each row whole with its enables.
       The stale bytes come from the bank's data macros, in which B2 writes
       only the enabled bytes of a row.
     - minor
     - The specification names the data macros as the source. The mask at
       the output register covers the slots and the macros alike (Saker-WCB
       design specification, section Disabled byte lanes).
     - This table and that section.
     - covered

Release 1.3 speed grade
-----------------------

The grade is a timing ECO of the routed 900 MHz levels at 1.000 ns (Saker-WCB
design specification, section Boundary budgets of the 1 GHz grade; run
records "Starting point of the 1 GHz grade" and "1 GHz grade timing ECO").

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 24 6

   * - finding
     - severity
     - fix
     - cover
     - status
   * - S1. At 1 GHz the dynamic power rises by 1.111 and the bump points stay,
       so the top's VSS drop reaches about 2.0% against its 2.0% share. A top
       that read the 900 MHz bank's report would pass at the wrong clock.
     - serious
     - The grade's limits scale the SRAM estimates to 1.67 and 2.78 mW and
       split the 2.5% as 0.45% to the bank and 2.05% to the top. The 1 GHz
       top names the 1 GHz bank's sign-off report for its partitions' power.
       The drop of both levels was measured at 1.000 ns before the first ECO
       round.
     - The ir check of ``wcb_bank_1ghz`` and ``wcb_top_1ghz`` and the summed
       figure in the run record "1 GHz grade timing ECO".
     - covered
   * - S2. Flat hold at FF is +4.9 ps while the bank alone reads +11.1 ps and
       the top +8.8 ps, so one SLVT flop and gate make a flat path fail while
       both levels pass.
     - serious
     - No flop is swapped or sized. A cell is swapped or sized only with
       8 ps of flat hold slack at FF to spare, which is 15 ps at the bank and
       12 ps at the top. Hold is repaired to each level's share of the flat
       margin (7 ps at the bank, 4 ps at the top), and the flat check runs
       after the bank's round and after the top's.
     - ``make grade-flat-bank-round`` after the bank's ECO and
       ``make grade-checks`` after the top's, at FF in both modes.
     - covered
   * - S3. One share of the period cannot fit both the drain outputs (about
       800 ps on the top's side) and the crossbar inputs (about 350 ps), and
       a flat check on the router's extraction reads 11.6 ps off the
       sign-off.
     - serious
     - The bank's budgets are measured per interface on the top's sign-off
       paths at 1.000 ns (``make grade-boundary``), ``bank_id`` is a static
       input 20 ps after the edge, and the grade's flat check reads both
       levels' sign-off parasitics.
     - The sdc, constrained and slack groups of ``wcb_bank_1ghz``, and the
       flat check of ``make grade-checks``.
     - covered
   * - S4. The list of close classes came from the 1.0 layouts: the snoop
       gather has +486 ps at 1 GHz, the log group about +14 ps, and the L2
       output registers lie within the error of the 1.2 ECO's estimate.
     - serious
     - The worst path of every group was measured at 1.000 ns on the 1.1
       bank and the 1.2 top with their sign-off parasitics before any edit,
       and every class under +10 ps counted as failing.
     - The worst-path runs before and after the ECO in the run records.
     - covered
   * - S5. A level implemented again from synthesis changes its logic,
       placement and clock tree, so it cannot pass a [frozen] table that
       keeps them, and a new bank tree moves the insertion that the top
       balances against.
     - serious
     - A level implemented again keeps only ports, pins, pin order and
       outline, holds its insertion within 15 ps of the released figure, and
       if the bank is rebuilt the top's tree is no longer kept and
       ``make check-clock-top`` runs again.
     - Neither level needed the fallback, so it has not run. The rule stands
       in the specification's section on the grade.
     - open
   * - M1. The constraints and own checks hard-code 1111, 667 and 555.5 ps
       and the 900 MHz SDC.
     - moderate
     - The grade has its own constraint files with every figure that follows
       the period, and the own checks take the SDC and period as variables.
     - ``make grade-checks`` and the sdc group of both grade levels.
     - covered
   * - M2. The bank's 20 ps least input delay assumes an LVT clock-to-output.
     - moderate
     - No flop of either level is swapped or sized, so every register that
       launches into the bank stays LVT.
     - The ECO's change lists in the run record, and the flat hold check.
     - covered
   * - M3. SLVT leaks about ten times as much as LVT.
     - moderate
     - Swaps are made only on the cells of paths under the target.
     - The SLVT share and leakage of each level in the run record.
     - covered
   * - M4. Sizing in the spine's full rows moves cells on the top's worst
       classes.
     - moderate
     - Swaps come first, and sizing runs only on paths that swaps left short.
       Moved cells are listed under ``except`` in the [frozen] table.
     - The frozen group of both grade levels.
     - covered
   * - M5. The [frozen] table takes one reason for its whole ``except`` list.
     - minor
     - Each grade level's reason names every cell on its list and why it
       changed.
     - The frozen group of both grade levels.
     - covered

Release 1.4 spare cells and metal-only ECO
------------------------------------------

Release 1.4 puts spare cells into the 900 MHz databases and changes the reset
value of ``AGE_LIMIT`` from 16 to 8 by a metal-only ECO of the top, and the
1 GHz grade is made again from the new databases (Saker-WCB design
specification, sections Spare cells and Drain by the age limit). The review
found the change buildable from the spares, with an AO22 and an OR2 or AND2 in
place of the two-input multiplexer that the kit lacks, and the drop that the
spares add negligible. Its cases follow. Release 1.4's release run from a new
clone of eff3f03 passed at all eight levels, and CI passed on that commit
(run record "Release 1.4 sign-off").

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 24 6

   * - finding
     - severity
     - fix
     - cover
     - status
   * - M1. A lone store accepted in cycle t is allocated by B2 in t+7, its age
       count reaches 8 at the end of t+135 and its urgent bit at the end of
       t+136, it is picked in t+137, and its first L2 write is at the port in
       t+141. A check of 128
       cycles plus the drain latency (132 or 133) fails the correct RTL, and
       with it the bench runs on the netlists of ``wcb_top_metal`` and
       ``wcb_top_1ghz``. The drain-trigger bench already saw 141 to 142 cycles
       with ``AGE_LIMIT`` at 8.
     - serious
     - The specification derives the bound cycle by cycle, 16 x
       ``AGE_LIMIT`` + 13 cycles from the store, one more when the other bank
       of the channel is served first, and the interface states it once
       (Saker-WCB design specification, section Drain by the age limit, and
       Saker-WCB interface, section Draining). The directed case checks that
       window.
     - The directed case of the patched testbench, which runs at the end of
       ``+test=regs`` (and alone as ``+test=age_reset``, outside the sign-off
       list), saw 141 and 142 cycles and passed on the patched RTL (``make
       metal-bench-sim``). On release 1.2's RTL ``+test=regs``,
       ``+test=cfg_reset`` and ``+test=random_resets +seed=3`` failed, as
       ``make metal-bench-old-rtl`` expects (run record "AGE_LIMIT reset
       value of release 1.4"). The bench and its netlist runs (gatesim on the
       synthesized and final netlists) passed in the record runs of
       ``wcb_top_metal`` and ``wcb_top_1ghz`` (run records "Metal-only ECO
       of AGE_LIMIT" and "1 GHz grade of release 1.4").
     - covered
   * - M2. The spine's budget began from release 1.1's 80.5%. Release 1.2's
       512 AND2x2 and 19 BUFx4f add 47.0 um2, so the spine starts near 81.1%
       before any spare, above the 80% or so at which it routes. Each cluster
       adds 1.40 um2 with its tie cell, so about 400 spares add more than half
       a point. An incremental route cannot show this, because it starts from
       guides already 372 tracks over. The bank's 24 clusters hold 288 cells,
       not the 200 first counted.
     - serious
     - The top's clusters are sized from the LEF against the utilization
       measured on release 1.2's final layout, the spare stage passes only
       when a trial global route of the whole top from the placement with the
       spares ends with no gcell edge over the reserve, and the top's clusters
       are thinned if it fails. The bank's count is corrected (Saker-WCB
       design specification, section Spare cells).
     - The trial global route of the whole top (``make top-spares-trial``)
       ended with no gcell edge over the reserve, with and without the
       spares, and the spine's logic cells measured 79.8% on release 1.2's
       final layout and 80.2% on that of ``wcb_top_spares``
       (``scripts/row_utilization.py``, run record "Spare cells"). The bank's
       clusters hold 276 cells, since 12 have no flop.
     - covered
   * - M3. The scan shift check counts every ``SDFHx*`` flop and fails on any
       that is on no chain, so an ``SDFHx1`` spare fails it at every spare and
       grade level. A ``DFFHQNx1`` spare would pass it but bring a non-scan
       flop into any ECO that used it, where every flop but the synchronizers
       must be a scan flop.
     - serious
     - The spare flop is ``SDFHx1`` with D, SI and SE tied low. The scan shift
       check leaves out the ``spare_*`` flops by a written list, which the
       spare map check proves unused, and a spare flop that an ECO uses is
       stitched into a chain in metal.
     - ``make check-scan-spares-test`` (the check fails when a listed spare
       flop drives logic, and when the list is left out) and ``make
       check-spares-test`` (the spare map check fails on an untied input, a
       driven output, a missing cell, a far cell and a wrong used list)
       passed. The scan shift check with the written lists passed on
       ``wcb_bank_spares``, ``wcb_top_spares`` and ``wcb_top_metal``
       (``make metal-checks``) and on both grade levels (``make
       grade-checks``), through all 21 top chains and the bank's 4.
     - covered
   * - M4. The ``in_flight`` counters of the 1 GHz top are port and boundary
       registers whose clock already takes the most delay the bounds allow
       (partition insertion 28.4 ps against its bound of 30 ps, setup
       +5.8 ps, hold +1.3 ps). A spare
       flop on one of their four clock leaves, clusters in the few free sites
       where the grade's ECO legalised its sized cells and buffers, or new tie
       wiring beside ``l2_wr1_ready``, where release 1.2 lost 3.4 ps with no
       cell changed, could fail the grade made again with no means left. The
       case is inferred from these margins, not seen in a run.
     - serious
     - Clusters keep out of the grade's closing places (those paths, the
       counters and their clock leaves, the bank's ``dr_valid`` driver and
       every cell in the grade's ``except`` lists), and a spare flop joins
       only a leaf that drives no port or boundary register. The partition
       insertion check and the flat timing check run at 1.000 ns on
       ``wcb_top_spares`` before the metal ECO (Saker-WCB design
       specification, section Spare cells).
     - The keep-out and the clock leaf rule of the spare stage (run record
       "Spare cells"), and ``make spares-grade-start``, which times
       ``wcb_bank_spares`` and ``wcb_top_spares`` at 1.000 ns with the
       grade's constraints and runs the partition insertion and flat timing
       checks: the top's groups read as on the released databases, the
       bank's worst group lost 0.2 ps, flat hold 0.2 ps in functional mode
       and 0.7 ps in shift, and the partition insertion was 18.9 ps from the
       joint mean against 30 (run record "Spare cells"). The grade made again
       signed off at +8.5 ps of setup and +2.3 ps of hold at the top, better
       than release 1.3's +5.8 and +1.3 ps (run record "1 GHz grade of
       release 1.4").
     - covered
   * - M5. The bench's outcome depends on the clock period (the bank's
       mutants 7 and 12 are caught at 900 MHz and survive at 1.000 ns), the
       grade levels have an extra bench, and ``wcb_bank`` and ``wcb_top``
       draw different mutants. CI that chose its runs by distinct RTL and
       testbench alone would drop checks that depend on the period.
     - moderate
     - CI chooses its runs by configuration: top, RTL, testbench, period and
       extra benches. It keeps bench and coverage on both 1 GHz levels and
       runs mutants once for each distinct top and RTL.
     - ``scripts/ci_runs.py``, which ``make ci`` runs, and its bad inputs
       (``make ci-runs-test``: a configuration whose design file is missing,
       and a design that names a patched copy never made), which failed as
       expected. CI passed on a clean clone of commit 992feab in 19.7 min,
       and on the release commit eff3f03 in 1,148 s, as its landing reports
       (run record "Release 1.4 sign-off"). The release run then passed the
       bench and coverage groups on both 1 GHz levels and the mutant draw of
       every distinct top.
     - covered
   * - M6. The grade's configurations name release 1.2's synthesis, design
       file, [frozen] start and ``except`` list, so equivalence and the RTL
       check would fail at bits 3 and 4 of ``age_limit``. The patched
       testbench cannot fail all 12 runs on release 1.2's RTL, because only
       the runs that read ``AGE_LIMIT`` after a reset or time an age drain see
       the change. A read case must predict a read served just before a core
       reset as the interface states, which the locked model gets wrong for
       ``STATUS``. The bank levels must run the bench with release 1.4's
       function, so that the tops draw their power from it.
     - moderate
     - The grade's configurations move to release 1.4's synthesis, design
       file, [frozen] start and ``except`` lists. The run record names the
       runs that cannot see the change. The interface states what a read of
       ``AGE_LIMIT`` served just before a core reset returns (Saker-WCB
       interface, section Reset), and the new read case predicts it so. The
       bank levels of release 1.4 run the bench with release 1.4's function.
     - ``designs/*_1ghz.json`` and ``signoff/*_1ghz.toml`` name release
       1.4's patched copies, synthesis and [frozen] starts, and the
       bench files of ``designs/wcb_bank_spares.json`` are release 1.4's. The
       design and bench groups passed on the design files of
       ``wcb_bank_spares``, ``wcb_top_metal`` and both grade levels, and the
       mutant draw of ``wcb_top_metal`` caught 29 of 30 and 17 of 20. The run
       record "AGE_LIMIT reset value of release 1.4" names the runs that
       cannot see the change and why.
     - covered

Release 1.5 drain pick order
----------------------------

Release 1.5 changes how D0 picks an entry (Saker-WCB design specification,
section Bank pipeline). It chooses among the eligible entries by priority,
urgent first and then oldest, and picks the chosen entry once the bank holds
a drain credit for each of its dirty rows. Case D1 is the fault that the
change mends, found after release 1.4. The review of the new rule worked the
credit loop, the open-epoch triggers, closed epochs, snoops, both resets, a
long-low ``l2_wr{w}_ready``, 64 writes outstanding and the rates through it,
and found no deadlock, remaining starvation or missed rate or latency. Its
two faults of wording are D2 and D3.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 24 6

   * - finding
     - severity
     - fix
     - cover
     - status
   * - D1. With ``AGE_LIMIT`` 1 and ``l2_wr0_ready`` high one cycle in
       three, core 0 streams one-row lines into bank 0 and core 1 stores
       both rows of line X. Each credit that comes back is spent at once on
       the oldest one-row entry, because D0 first leaves out the entries
       whose dirty rows outnumber the credits. X, older and urgent, is never
       a candidate and is written 1,515 cycles after its stores, only when
       the stream stops. Case S6's fix is defeated.
     - serious
     - D0 chooses by priority among the eligible entries and waits for the
       chosen entry's credits, picking no other meanwhile.
     - ``+test=entries`` (and ``+test=drain_order`` alone): X within 48
       ready periods, 105 and 153 cycles at one in 3 and one in 4, every
       one-row line of the stream too, and both runs fail on release 1.4's
       RTL (``make bank-eco-bench-old-rtl``, in CI). ``+test=age_order``
       checks oldest-first order over every pair of entries.
     - covered
   * - D2. A non-urgent entry A of a closed epoch waits for its second
       credit when a snoop makes a younger one-row entry B urgent. The rule
       as first written ("picks no other entry while it waits") reads as if A
       were kept, while B is picked at once.
     - minor
     - The specification says that the choice is made again every cycle.
       A becomes urgent at its age limit and is then the oldest urgent
       entry, so its wait stays bounded.
     - none: a change of wording, read against the RTL
     - open
   * - D3. A snoop marks a waiting entry of the drain epoch urgent. The
       specification and the interface counted any urgent entry as the
       trigger that drains the open epoch, while the RTL counts only open
       entries of the drain epoch, so a bench written from the documents
       would expect the open entries to drain at once.
     - minor
     - Both documents now name an urgent entry of the drain epoch that is
       not yet being written.
     - none: a change of wording, read against the RTL
     - open
