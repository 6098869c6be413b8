Saker-WCB release notes
=======================

Release 1.5
-----------

Release 1.5 repairs the order in which a bank drains its lines. D0 used to
leave out every entry for which the bank lacked a drain credit for each of
its dirty rows before it chose by priority, so behind a slow L2 a line with
two dirty rows waited for as long as younger one-row lines of its bank kept
arriving (1,515 cycles where the age limit gives about 144). D0 now chooses
among the eligible entries first, urgent ones and then the oldest, and picks
the chosen entry once the bank holds its credits (Saker-WCB design
specification, section Bank pipeline). Nothing else that you see at the
ports or registers changes: rates, latencies, the age-limit bound and the
register map are those of release 1.4.

.. list-table::
   :header-rows: 1

   * - level
     - start
     - change
     - grade
   * - ``wcb_bank`` to ``wcb_top_metal``
     - as released
     - none, still built and signed off; ``wcb_bank_spares`` and
       ``wcb_top_metal`` stay the 900 MHz grade of release 1.4
     - none
   * - ``wcb_bank_eco``
     - the repaired RTL, placed and routed again in the die and with the
       pins of ``wcb_bank_spares``
     - the new drain picker, M5 straps moved onto the rails beside the SRAM
       row, and the spare stage of release 1.4
     - 900 MHz
   * - ``wcb_top_bank_eco``
     - routed ``wcb_top_metal``, with the views, GDS and power of
       ``wcb_bank_eco``
     - 43 hold buffers at the epoch sequencer's report registers and
       behind the core-clock inputs
     - 900 MHz
   * - ``wcb_bank_1ghz``
     - routed ``wcb_bank_eco``
     - the grade's timing ECO, run again
     - 1 GHz
   * - ``wcb_top_1ghz``
     - routed ``wcb_top_bank_eco``, with the views of ``wcb_bank_1ghz``
     - the grade's timing ECO, run again
     - 1 GHz

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - where
     - why
     - run record
   * - D0 chooses by priority among the eligible entries and waits for the
       chosen entry's credits, in a patched copy of the RTL
     - ``eco/bank_rtl.patch``, ``eco/bank_eco.mk``
     - a two-row line could wait behind younger one-row lines without bound
     - Drain pick order of release 1.5
   * - the testbench's ``+test=drain_order`` and ``+test=age_order``, run
       behind ``+test=entries``
     - ``eco/bank_tb.patch``
     - the first fails on release 1.4's RTL; the second catches a mutant of
       the age matrix that the other cases miss
     - Drain pick order of release 1.5
   * - the bank's flow run again on the patched RTL, with the die and all
       630 signal ports taken from ``wcb_bank_spares``
     - ``eco/bank_frame.tcl``, ``eco/bank_pins.tcl``, ``eco/bank_eco.mk``
     - the routed top needs the bank's outline and pins exactly
     - Drain pick order of release 1.5
   * - the bank's M5 straps 0.408 um further right
     - ``eco/bank_pdn.tcl``
     - the pair beside the SRAM row's right end fell inside the row's halo,
       so the rails there were fed from one end, and the drop there passed
       the 1 GHz grade's 0.45%
     - Drain pick order of release 1.5
   * - a hold ECO on the routed top
     - ``eco/bank_eco.mk``, ``signoff/wcb_top_bank_eco.toml``
     - the new bank's report outputs reach the epoch sequencer up to
       12.6 ps inside hold at FF
     - Drain pick order of release 1.5
   * - the top's hold ECO keeps the core-clock inputs' margin from a clock
       arrival 8 ps earlier, at both grades
     - ``grade/timing_eco_finish.tcl``, ``grade/eco.mk``
     - timed flat, the banks' faster trees move the port budgets earlier,
       which took flat hold on ``snp_req_addr[13]`` below zero in both
       grades
     - Drain pick order of release 1.5
   * - the ECO stages take the fill out before hold repair, time the routed
       result with the router's extraction, and may size a hold delay cell
       on a failing setup path to a buffer
     - ``grade/timing_eco.tcl``, ``grade/timing_eco_finish.tcl``
     - hold repair found no free site with the fill in place, the start's
       parasitics mistimed a net that a new buffer split, and the 1 GHz
       bank's ``dr_valid`` output buffer was a hold delay cell
     - Drain pick order of release 1.5
   * - the 1 GHz grade, the hand-off's 900 MHz grade and the own checks
       move to the new levels
     - ``grade/eco.mk``, ``scripts/handoff.mk``, ``spares/checks.mk``,
       ``signoff/*_1ghz.toml``, ``designs/*_1ghz.json``
     - they are release 1.5's levels
     -

Sign-off
~~~~~~~~

Release 1.5 is commit 1e869ec. All ten levels passed ``signoff run
--release`` in one ``make signoff SIGNOFF_FLAGS=--release`` from a new clone
of it with an empty build folder and an empty home, in 357.5 min (run record
"Release 1.5 sign-off"): ``wcb_bank`` with 29 checks,
``wcb_top`` with 30, ``wcb_top_eco`` with 32, ``wcb_bank_spares`` with 30,
``wcb_top_spares`` with 32, ``wcb_top_metal`` with 32, ``wcb_bank_eco`` with
31, ``wcb_top_bank_eco`` with 32, ``wcb_bank_1ghz`` with 31 and
``wcb_top_1ghz`` with 32. The record check found every main figure
within its bounds, and the final DEFs equal
those of the working build and, for the first six levels, those of release
1.4's release run. The same command ran ``make checks eco-checks
metal-checks bank-eco-checks grade-checks handoff``, which all passed. The
levels of release 1.4's 900 MHz grade and those before it are built and
signed off unchanged; release 1.5's four levels read:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS (ps)
     - hold at FF (ps)
     - power (mW)
     - drop, VDD / VSS (%)
     - mutants, all / control (%)
   * - wcb_bank_eco
     - +115.9
     - +10.1
     - 38.29
     - 0.356 / 0.282
     - 100 / 100
   * - wcb_top_bank_eco
     - +79.0
     - +7.9
     - 179.81
     - 1.746 / 1.811
     - 96.7 / 85
   * - wcb_bank_1ghz
     - +41.6
     - +10.1
     - 42.44
     - 0.395 / 0.312
     - 96.7 / 100
   * - wcb_top_1ghz
     - +6.9
     - +6.7
     - 199.36
     - 1.935 / 2.007
     - 96.7 / 85

The summed drop is 2.10% and 2.09% at 900 MHz and 2.33% and 2.32% at
1 GHz, inside 2.5%. Flat, the 900 MHz grade reads +97.50 ps and +3.31 ps of setup and
hold in functional mode, and the 1 GHz grade +17.17 and +3.00 ps. The spare map, the
scan shift with the spare lists, SLVT share, clock insertion, four-state
reset, floorplan and feed points pass on both grades. CI passed on the
release commit in 1,779 s.

Hand-off
~~~~~~~~

``make handoff`` writes the 900 MHz grade from ``wcb_bank_eco`` and
``wcb_top_bank_eco``, and the 1 GHz grade from ``wcb_bank_1ghz`` and
``wcb_top_1ghz``, into the folders of release 1.3. In the release run it
passed with all 16 SDC read-backs at 0.000 ps from their level's sign-off and
76 files in the manifest. The bank's LEF is release 1.4's byte for byte, and
the top's ports, pins, pin order, outline, clock tree and cell placement are
release 1.4's, but every other view changes, so you take every view of
release 1.5 again (Saker-WCB integration notes, section Views of release
1.5).

Open items
~~~~~~~~~~

- The 1 GHz top's setup class, +6.9 ps against the plan's 10 ps. Its hold,
  +6.7 ps, clears the 4 ps that release 1.3 aimed at.
- The top's four surviving mutants, the locked testbench's model weaknesses,
  and the spare flops missing from 11 bank clusters and every top cluster.
- The review's two points of wording (D2, D3), which have no test.
- The 1 GHz bank's mutant 7 survives the locked testbench in the release
  run; the directed bench catches it.

Release 1.4
-----------

Release 1.4 puts spare cells into the base layers of the 900 MHz databases,
so that a fix found after tape-out can change the metal masks alone. It then
makes one change of function on the top as a metal-only ECO that uses only
those spares and their tie cells: ``AGE_LIMIT`` resets to 8 instead of 16.
With no register write after a reset, a line that only the age limit drains
now reaches the L2 141 or 142 cycles after its store instead of 269 or 270
(Saker-WCB interface, section Draining). Every other port and register
behaves as in release 1.2. The 1 GHz grade is made again from the new
databases with the same timing ECO, so both grades carry the spares and the
new reset value.

.. list-table::
   :header-rows: 1

   * - level
     - start
     - change
     - grade
   * - ``wcb_bank``, ``wcb_top``, ``wcb_top_eco``
     - as released
     - none, still built and signed off
     - none
   * - ``wcb_bank_spares``
     - routed bank of release 1.1 (``wcb_bank``)
     - 24 spare clusters and their tie cells
     - 900 MHz
   * - ``wcb_top_spares``
     - routed ECO top of release 1.2 (``wcb_top_eco``), with the views, GDS
       and power of ``wcb_bank_spares``
     - 28 spare clusters in the spine
     - none, the base of later metal changes
   * - ``wcb_top_metal``
     - routed ``wcb_top_spares``
     - the reset value of ``AGE_LIMIT``, in metal only
     - 900 MHz
   * - ``wcb_bank_1ghz``
     - routed ``wcb_bank_spares``
     - the grade's timing ECO, run again
     - 1 GHz
   * - ``wcb_top_1ghz``
     - routed ``wcb_top_metal``, with the views of ``wcb_bank_1ghz``
     - the grade's timing ECO, run again
     - 1 GHz

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - where
     - why
     - run record
   * - 24 spare clusters in the bank, each of ``INVx1``, ``BUFx2``,
       ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI21x1``,
       ``OAI21x1``, ``XOR2x2``, ``AO22x1`` and a ``TIELOx1``, 12 of them
       with an ``SDFHx1``, 276 cells in all, every one LVT
     - ``spares/add_spares.tcl``, ``spares/spares.mk``,
       ``spares/wcb_bank.toml``
     - a fix after tape-out then changes metal alone, and a metal change
       cannot change an implant
     - Spare cells
   * - 28 spare clusters in the spine, the same cells without a flop, 308
       cells and 29.0 um2, which take the spine's logic cells from 79.8% to
       80.2%
     - the same scripts, ``spares/wcb_top.toml``
     - as above. A trial global route of the whole top with the spares ended
       with no gcell edge over the reserve, so no cluster was thinned
     - Spare cells
   * - the spare map check, and the scan shift check with the listed spare
       flops left out of the chains' count
     - ``scripts/check_spares.py``, ``scripts/check_scan_shift.py``,
       ``spares/checks.mk``
     - every spare input must stay tied and every output open unless an ECO
       lists the spare as used, and a spare flop is on no chain
     - Spare cells
   * - ``AGE_LIMIT`` resets to 8, in a patched copy of the RTL, and the
       testbench's model follows
     - ``metal/rtl.patch``, ``metal/tb.patch``, ``metal/function.mk``
     - a line that only the age limit drains waited about 270 cycles after
       a reset
     - AGE_LIMIT reset value of release 1.4
   * - bit 3 of ``age_limit`` now takes write ? data : (reset | value)
       through ``spare_4_ao22`` and ``spare_4_or2``, and bit 4 takes
       write ? data : (run & value) through ``spare_3_ao22`` and
       ``spare_4_and2``. The old AO32 and OA33 stay in place with their
       outputs open. 16 nets are routed again, and no cell is added,
       removed, moved or resized
     - ``metal/metal_eco.tcl``, ``metal/layout.mk``,
       ``signoff/wcb_top_metal.toml``
     - the change must leave the base layers as they are
     - Metal-only ECO of AGE_LIMIT
   * - the 1 GHz levels start from ``wcb_bank_spares`` and
       ``wcb_top_metal``, with release 1.4's synthesis, design files,
       [frozen] starts and ``except`` lists. Spares stay LVT and off every
       swap list
     - ``designs/*_1ghz.json``, ``signoff/*_1ghz.toml``, ``grade/eco.mk``
     - with release 1.2's files, equivalence and the RTL check would fail
       at bits 3 and 4 of ``age_limit``
     - AGE_LIMIT reset value of release 1.4
   * - the grade's timing ECO puts back every cell that the legalisation of
       an inserted buffer shifted, and places the new cells round them
     - ``grade/timing_eco.tcl``, ``grade/timing_eco_finish.tcl``
     - the grade's [frozen] table keeps the placement of every cell that
       its ``except`` list does not name
     -
   * - the top's hold repair aims at 7.6 ps instead of 4 ps
     - ``grade/eco.mk``
     - in release 1.3 the top's repair reached +4.9 ps on its own estimate
       and the sign-off read +1.3 ps, so the margin takes in that 3.6 ps
     - 1 GHz grade timing ECO
   * - CI chooses its sign-off runs by configuration
     - ``scripts/ci_runs.py``, ``Makefile``
     - the bench's outcome depends on the period and the extra benches, and
       the mutant draws differ between tops
     -
   * - the 900 MHz hand-off comes from ``wcb_bank_spares`` and
       ``wcb_top_metal``
     - ``scripts/handoff.mk``
     - they are release 1.4's 900 MHz grade
     -

The patched testbench's model resets ``AGE_LIMIT`` to 8. It also judges a
``STATUS`` or ``COMP_UNKNOWN`` read that the core side served just before a
core reset against the value before that reset, which the locked model did
not. The directed case ``test_age_reset`` runs at the end of ``+test=regs``,
since the bench takes at most twelve runs, and alone as ``+test=age_reset``
outside the sign-off list. It reads ``AGE_LIMIT`` after each reset alone, in
mid-traffic and in the first cycle after each reset ends, and checks that a
lone line leaves within 16 x ``AGE_LIMIT`` + 13 to + 14 cycles of its store.
On release 1.2's RTL the bench fails in the three runs that read
``AGE_LIMIT`` after a reset (``+test=regs``, ``+test=cfg_reset`` and
``+test=random_resets +seed=3``, ``make metal-bench-old-rtl``), and on the
patched RTL all 12 pass. The other runs write the limit first or never read
it, as the run record "AGE_LIMIT reset value of release 1.4" lists run by
run.

In the bank the spares take the rows' logic cells from 57.7% to 58.2%, and
every logic cell lies within 13.40 um of a cluster (bound 15 um). At the top
the farthest logic cell is 18.81 um from a cluster (bound 20 um).

Figures
~~~~~~~

The figures of both grades of release 1.4 come from the whole runs with
``--record`` of its levels and from ``make metal-checks`` and
``make grade-checks`` in the same build. ``runs/release_1_4_figures.rst``
(written by ``make release-grades``) sets every figure of both grades beside
release 1.3's, each with its run. The release run (run record "Release 1.4
sign-off") gave the same figures, but for the mutants of ``wcb_bank_1ghz``,
93.3 / 100% with the locked testbench alone.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS (ps)
     - hold at FF (ps)
     - power (mW)
     - drop, worse rail (%)
     - mutants, all / control (%)
   * - wcb_bank_spares
     - +88.9
     - +11.0
     - 38.31
     - 0.354
     - 100 / 100
   * - wcb_top_spares
     - +76.8
     - +8.8
     - 179.44
     - 1.811
     - 96.7 / 85
   * - wcb_top_metal
     - +77.0
     - +8.8
     - 179.83
     - 1.811
     - 96.7 / 85
   * - wcb_bank_1ghz
     - +32.8
     - +11.0
     - 42.45
     - 0.392
     - 100 / 100
   * - wcb_top_1ghz
     - +8.5
     - +2.3
     - 199.38
     - 2.007
     - 96.7 / 85

Flat, the 900 MHz grade reads +90.49 ps of setup and +4.24 ps of hold in
functional mode, and the 1 GHz grade +16.05 and +2.32 ps.

Sign-off
~~~~~~~~

Release 1.4 is commit eff3f03. All eight levels passed ``signoff run
--release`` in one ``make signoff SIGNOFF_FLAGS=--release`` from a new clone
of it with an empty build folder and an empty home, in 243.5 min (run record
"Release 1.4 sign-off"): ``wcb_bank`` with 29 checks, ``wcb_top`` with 30,
``wcb_top_eco`` with 32, ``wcb_bank_spares`` with 30, ``wcb_top_spares`` with
32, ``wcb_top_metal`` with 32, ``wcb_bank_1ghz`` with 30 and ``wcb_top_1ghz``
with 32. The record check found every main figure within its bounds, and the
final DEFs equal those of the working build. The same command ran ``make
checks eco-checks metal-checks grade-checks handoff``, which all passed.
``wcb_top_metal``'s [frozen] table kept the base layers, with zero cells
added, removed, moved and resized and 23 nets rerouted. Before the release
run, every new and remade level passed a whole run with ``--record`` in the
working build of the release 1.4 files (inputs equal to 992feab's), which
wrote their rows of ``runs/signoff.csv``. The release run's figures equal
those of the record runs but one: ``wcb_bank_1ghz`` catches 28 of 30 drawn
mutants, because a release run counts the locked testbench alone (its record
run with the directed bench caught 30). CI passed on the release commit in
1,148 s.

Hand-off
~~~~~~~~

``make handoff`` writes the 900 MHz grade from ``wcb_bank_spares`` and
``wcb_top_metal``, and the 1 GHz grade from ``wcb_bank_1ghz`` and
``wcb_top_1ghz``, into the folders of release 1.3. In the release run it
passed with all 16 SDC read-backs at 0.000 ps from their level's sign-off and
76 files in the manifest (in the working build it took 245 s). The manifest names
``wcb_bank_spares`` and ``wcb_top_metal`` as the levels that the 900 MHz
views were signed off as. The ports, pins, pin order and outline are those
of release 1.3, which every [frozen] table holds, but the databases, GDS,
netlists, parasitics and timing views all change, so you take every view of
release 1.4 again. The spare map is given in the Saker-WCB integration
notes, section Spare cells.

Open items
~~~~~~~~~~

* 12 of the bank's 24 clusters have no flop (clusters 3 to 7, 11 to 15, 22
  and 23, at the port edge and the SRAM block's corners). Only 19 of the
  bank's 262 register clock nets are ungated ``clk_core`` leaves without a
  port or boundary register, and a flop is left out where the nearest such
  leaf has no register within 25 um.
* The top's clusters have no flop, because every ``clk_core`` leaf of the
  top reaches a port or a partition through logic. A metal-only fix in the
  spine can therefore add no register.
* The rule on clock leaves follows the plan. No spare flop was tried on a
  port register's leaf against the sign-off's clocks checks.
* The top's setup class at 1 GHz reads +8.5 ps against the plan's 10 ps,
  and its hold +2.3 ps against 4 ps (release 1.3: +5.8 and +1.3 ps). The
  raised hold margin bought 1.0 ps, and the gap between the repair's
  estimate and the sign-off grew to 6.0 ps (run record "1 GHz grade of
  release 1.4").
* The top keeps four surviving mutants in both grades (0, 90, 93, 106).
  Release 1.4's testbench catches the bank's mutants 7 and 12 and the top's
  26 at 1.000 ns, which the locked testbench let survive.
* The patched model judges a read against the values before the last core
  reset only, so a read that spans two core resets can still fail a correct
  design. No test makes one. Its value matching stays as in the locked
  model: seed 47 of ``+test=random_resets`` fails at 1.111 ns on the
  patched RTL, while seeds 1 to 80 pass at 1.000 ns. The signed-off seeds
  pass.

Release 1.3
-----------

Release 1.3 adds a 1 GHz grade of release 1.2 beside the 900 MHz grade, which
stays as it was and is still built and signed off by the same ``make
signoff``. The grade has release 1.2's function, testbench, floorplan, pins,
bump points and clock trees, and it is made as a timing ECO on the routed
databases: the bank of release 1.1 becomes ``wcb_bank_1ghz`` and the top of
release 1.2 becomes ``wcb_top_1ghz``, each signed off as its own level with
the grade's locked limits (``clk_core`` at 1.000 ns, SRAM power scaled to
1 GHz, the static drop split 0.45% to the bank and 2.05% to the top).

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - where
     - run record
   * - the grade's constraints, with the clock, the crossing and reset bounds
       and the scan budget from 1.000 ns, and the bank's boundary budgets by
       interface from the top's own paths, ``bank_id`` a static input
     - ``constraints/*_1ghz*.sdc``, ``make grade-boundary``
     - Starting point of the 1 GHz grade
   * - the bank's ECO: two cells on the ``dr_valid`` output path swapped to
       SLVT and sized, one of them moved a row
     - ``grade/timing_eco.tcl``, ``grade/timing_eco_finish.tcl``
     - 1 GHz grade timing ECO
   * - the top's ECO: 161 cells swapped to SLVT, five sized, one BUFx2 ahead of
       the clock of the two L2 outstanding-write counters on each of four
       clock leaves, one hold buffer
     - the same scripts, ``grade/eco.mk``
     - 1 GHz grade timing ECO
   * - the levels ``wcb_bank_1ghz`` and ``wcb_top_1ghz`` with design files at
       1.000 ns and [frozen] tables against the routed 1.1 bank and 1.2 top
     - ``signoff/*_1ghz.toml``, ``designs/*_1ghz.json``
     - 1 GHz grade timing ECO
   * - the own checks with the SDC and period as variables, the grade's run of
       them, and flat timing on both levels' sign-off parasitics
     - ``scripts/checks.mk``, ``grade/checks.mk``
     - 1 GHz grade timing ECO
   * - the hand-off in a folder for each grade, each SDC read back against its
       own level's sign-off, the manifest naming the level
     - ``scripts/handoff.mk``
     - 1 GHz grade timing ECO

The directed drain-trigger bench, ``tests/bench/wcb_drain_tb.sv``, runs as
an extra bench of both grade levels. It checks that a lone entry leaves at its
age limit in every entry place and that a closed epoch drains while another
bank takes a store every cycle.

Figures, 900 MHz against 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full table, with the runs that made each figure, is in the run records
"Figures of releases 1.0 to 1.3" (section The 1 GHz grade against 900 MHz)
and "1 GHz grade timing ECO". In short, from the release run:

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz
     - 1 GHz
   * - bank setup at SS / hold at FF
     - +89.1 / +11.1 ps
     - +22.6 / +11.1 ps
   * - top setup at SS / hold at FF
     - +77.1 / +8.8 ps
     - +5.8 / +1.3 ps
   * - flat setup at SS / hold at FF, functional
     - +88.7 / +4.9 ps
     - +16.7 / +1.3 ps
   * - power on the workload, bank and top
     - 38.25 and 179.22 mW
     - 42.40 and 198.73 mW
   * - static drop summed, VDD / VSS
     - 2.10 / 2.09%
     - 2.33 / 2.32%
   * - SLVT share of all placed cells
     - 0.27%
     - 0.41%

Rates, latencies and coverage are those of 900 MHz. The ECO took 16 s at the
bank and 93 s at the top, against 112 s and 137.8 s for a rebuild from
synthesis.

Sign-off
~~~~~~~~

All five levels passed ``signoff run --release`` in one ``make signoff
SIGNOFF_FLAGS=--release`` from a new clone of commit c3a5649 with an empty
build folder, in 171.2 min (run record "Release 1.3 sign-off"):
``wcb_bank`` with 29 checks, ``wcb_top`` with 30, ``wcb_top_eco`` with 32,
``wcb_bank_1ghz`` with 30 and ``wcb_top_1ghz`` with 32. The record check found
every main figure within its bounds. The own checks passed on both grades. On
the 1 GHz grade (``make grade-checks``) they took its constraints and period:
flat timing in both modes at SS and FF on both levels' sign-off parasitics,
clock insertion against the partitions, scan shift through 4 and 21 chains,
the four-state reset at 1.000 ns, SLVT share, floorplan and feed points.
After the release, every level passed a whole run with ``--record`` on the
release's build at commit bc03a2d, and ``runs/signoff.csv`` came out
unchanged. The 900 MHz grade of release 1.3 is that of release 1.2, rebuilt
unchanged.

Both grade levels passed their whole sign-off runs with the grade's locked
limits, with [frozen] tables that keep the 900 MHz ports, pins, pin order,
outline, logic, clock tree and placement but for the listed cells (run record
"1 GHz grade timing ECO"). Before the first ECO round the grade's static drop
was 0.392% in the bank (0.45% allowed) and 2.004% at the top (2.05%), with the
SRAM estimates scaled to 1 GHz and the top drawing the 1 GHz bank's power (run
record "Starting point of the 1 GHz grade").

Hand-off
~~~~~~~~

``make handoff`` writes each grade in a folder of its own,
``build/handoff/900mhz`` and ``build/handoff/1ghz``, with the database, DEF,
GDS, LEF, Liberty for each corner, netlists, SPEF and SDC for each mode and
corner at the grade's period. Each SDC is read back against its level's
sign-off, and the manifest names the level that each view was signed off as.
In the release build each SDC read back within 0 ps of its level's sign-off.
The 1 GHz grade has the 900 MHz grade's footprint, pins and bump points. Its
Liberty views, power and drop differ (Saker-WCB integration notes, section
The 1 GHz grade).

Open items
~~~~~~~~~~

No sign-off check and no own check fails. ``signoff/pending`` holds the
project's own rows ``grade_1ghz:*``:

* The L2 ready inputs into the outstanding-write counters close at +5.8 ps
  in the sign-off (+8.8 ps in ``make worst-paths`` on the same parasitics),
  under the 10 ps that the plan keeps on every class, because a ripple of
  seven FAx1 full adders has no faster cells left and the counters' clock
  can move only as far as the port skew and partition insertion bounds
  allow. With that margin the grade would hold at about 1.005 ns. The top's
  hold at FF is +1.3 ps, from the slot counters into the counters' low bits,
  under the 4 ps that its hold repair aimed at on its own estimate, and flat
  hold is +1.27 ps. Both pass sign-off.
* Two mutants of the bank that the locked testbench catches at 900 MHz
  survive it at 1.000 ns (numbers 7 and 12 of the draw, in the bank's report
  and age logic), and the top's testbench catches 28 of 30 against 29 at
  900 MHz. The directed drain-trigger bench catches the bank's two and the
  top's 26 outside a release, which counts the locked testbench alone. The
  top's mutant 0 changes no port.
* The locked testbench's reference model matches L2 bytes to stores by
  value, which fails a correct design once one byte has 256 or more
  unmatched values behind a long drain stall. The bank's mutant 7 is caught
  at 900 MHz only through that. Its register check also fails a STATUS or
  COMP_UNKNOWN read that the core domain served just before a core reset
  (seed 30 of ``+test=random_resets`` fails on the unchanged RTL). The
  signed-off seeds pass (run record "Surviving mutants of the 1 GHz grade").
* The grade's ECO sessions in the router count the port budgets from another
  register than the sign-off's timer, so their port-path slack reads up to
  25 ps off the sign-off. The bank's ``dr_valid`` output was sized on that
  estimate although the sign-off's timer read +13.2 ps before the change.

Release 1.2
-----------

Release 1.2 zeroes every byte of an L2 write whose enable is low, at commit
79bb30e. In release 1.1 such a byte carried whatever the bank's data macros
last held in that row, including bytes of other lines, of earlier epochs and
from before a core reset (Saker-WCB interface, section L2 writes and
completions). Nothing else seen at a port or register changes. The bank is
that of release 1.1, and its database, views and sign-off serve release 1.2
unchanged.

The change is an ECO on the routed top of release 1.1, which stays frozen and
still builds. Its RTL and testbench changes are patches in ``eco/`` that make
applies to a copy, and ``eco/eco.tcl`` adds the new gates to the routed 1.1
top. The ECO's top is signed off as its own level, ``wcb_top_eco``, with the
top's limits.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - where
     - run record
   * - the data input of each L2 arbiter's output register masked by the byte
       enables loaded with it, 512 AND2x2 gates
     - ``eco/rtl.patch``, added to the routed top by ``eco/eco.tcl``
     - Zeroed L2 byte lanes ECO
   * - a BUFx4f for the eight gates of each byte enable whose path kept under
       150 ps at global route, 19 of 64
     - ``eco/eco.tcl``
     - Zeroed L2 byte lanes ECO
   * - a check on every L2 write that each disabled byte is zero, and a
       directed case that leaves stale bytes in a macro row, also across a
       core reset, at the end of ``+test=core_reset``
     - ``eco/tb.patch``
     - Zeroed L2 byte lanes ECO
   * - the level ``wcb_top_eco``, with its own design file, a [frozen] table
       against the routed 1.1 top and a fault case that takes the mask out
     - ``signoff/wcb_top_eco.toml``, ``designs/wcb_top_eco.json``
     - Zeroed L2 byte lanes ECO
   * - the hand-off takes the top's views from the ECO and its sign-off, and
       its manifest names the level
     - ``scripts/handoff.mk``
     - Release 1.2 sign-off

The patched testbench fails on release 1.1's RTL in all 12 runs and passes on
release 1.2's RTL, on its synthesis and on the ECO's final netlist.

Figures, 1.1 against 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

The full table, with the runs that made each figure, is in the run record
"Zeroed L2 byte lanes ECO". In short:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - cells added, removed, resized, moved at the top
     -
     - 531, 0, 0, 0
   * - top setup at SS / hold at FF
     - +80.5 / +8.7 ps
     - +77.1 / +8.8 ps
   * - flat setup / hold, functional
     - +89.9 / +4.3 ps
     - +88.7 / +4.9 ps
   * - worst path into the L2 output registers, setup / hold
     - +230.2 / +18.3 ps
     - +112.2 / +26.2 ps
   * - power on the workload, top
     - 179.08 mW
     - 179.22 mW
   * - static drop summed, VDD / VSS
     - 2.10 / 2.09%
     - 2.10 / 2.09%
   * - routed wire at the top
     - 476.3 mm
     - 482.6 mm

Rates, latencies, coverage (100% of lines and branches) and mutants (29 of 30
and 17 of 20) are those of release 1.1. The ECO took 35.6 s from the routed
1.1 top to the ECO's GDS, against 137.8 s for a rebuild of the top from
synthesis.

Sign-off
~~~~~~~~

All three levels passed ``signoff run --release`` in one ``make signoff
SIGNOFF_FLAGS=--release`` from a new clone of commit 79bb30e with an empty build
folder, in 101.9 min (run record "Release 1.2 sign-off"): ``wcb_bank`` with 29
checks, ``wcb_top`` with 30 and ``wcb_top_eco`` with 32. The record check found
every main figure equal to ``runs/signoff.csv``. The bank's and the 1.1 top's
rows there come from the record run of 050bd87, whose layouts the build gave
again, and the ECO's from its own record run at 79bb30e.

Hand-off
~~~~~~~~

The hand-off holds the bank's views of release 1.1 and the top's from the
ECO: its database, DEF, GDS, LEF, Liberty for each corner, netlists, SPEF and
SDC for each mode and corner, read back against the sign-off of
``wcb_top_eco``. The manifest names ``wcb_top_eco`` as the level that the
top's files were signed off as. A user of 1.1 takes every view of the top
again. The bank's views and the top's ports, pins and outline are unchanged.

Open items
~~~~~~~~~~

No sign-off check and no own check fails, and ``signoff/pending`` is empty.
The open items of release 1.1 stand, except that disabled bytes are now zero,
and these are new:

* The testbench's directed case waits for all 16 of its stores, so its first
  L2 write comes 23 cycles after the core reset ends, and the bench's runs in
  the sign-off start the macros at zero, so rows never written show only in
  the four-state simulator (``make eco-bench-old-rtl``).
* The top's worst setup path, ``l2_wr1_ready`` to
  ``u_l2_arbiter1.in_flight[6]``, lost 3.4 ps in the ECO although none of its
  cells changed. The cause was not traced.
* 91 mask gates stand more than 12 rows from their registers, because the
  spine's rows near the L2 pins are full.
* The ECO runs no ``repair_timing`` pass. The global routes left no violation,
  so the enable buffers are its only repair.

Release 1.1
-----------

Release 1.1 is release 1.0 with most of its hold buffers taken out and with
routing margin at the top, at commit a14aecf. Function, limits,
outline, ports and testbench are those of release 1.0, and every rate and
latency is unchanged. The hand-off has the views of release 1.0, except that
the SDC now comes as one file for each mode and corner. The layouts, the top's
pins, the scan chain order, the partition's port positions and the timing
views differ, so a user of 1.0 must take all views of 1.1 together.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - level
     - why
     - run record
   * - scan chains stitched again after the clock tree, leaf by leaf in order
       of falling clock arrival
     - both
     - most hold buffers of 1.0 protected scan hops between clock-tree leaves
     - Scan chains stitched by clock leaf
   * - each SRAM's clock tapped on a branch of its own at the tree's root
     - bank
     - the write pins need 50 ps of hold after ``wclk``, and 549 buffers gave it
     - Bank hold buffers after the leaf re-stitch, SRAM tap and input budget
   * - a minimum input delay of 20 ps on the bank's inputs from top registers
     - bank
     - 484 buffers sat behind inputs that the top's registers launch
     - as above
   * - ports three M5 tracks apart
     - bank
     - 127 store ports bunched next to the column gap
     - as above, and Routing margin at the top
   * - a skew bound of 40 ps on the tree
     - top
     - to balance the store ports' gated subtrees, which were clocked apart
       from the free leaves. In 1.1 the tree builder did not balance them.
     - Routing margin at the top, and Release 1.1 against release 1.0
       (section Hold buffers that remain)
   * - M7 pins kept out of the routing columns that a strap enters
     - top
     - run A and run C failed on port nets stepping sideways over partitions
     - Routing margin at the top
   * - no placement halo past the rows, a 10 um channel down the spine's middle
     - top
     - global placement saw 81% of the spine's rows and packed its middle to 94%
     - Routing margin at the top
   * - M5 straps at 4.32 um and M6 at 8.64 um in the spine
     - top
     - each M5 strap's via stacks narrow the column that every crossing net passes
     - Routing margin at the top
   * - placement swelling aimed at 80% of routing capacity, tree without double
       spacing, port buffers put back after each repair
     - top
     - the last edges over the reserve, and one port left without a buffer
     - Routing margin at the top

Sign-off
~~~~~~~~

Both levels passed ``signoff run --release`` in one ``make signoff
SIGNOFF_FLAGS=--release`` from a new clone of commit a14aecf with an empty
build folder and an empty home, in 70.3 min on 15 cores (run record Release
1.1 sign-off):

.. code-block:: text

   SIGNOFF PASS wcb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared every main figure with ``runs/signoff.csv``, which
the whole runs of commit 050bd87 had written with ``--record`` (run record
Whole sign-off of both levels for release 1.1), and all came out equal. The
own checks of the routed levels passed in the same command. Its hand-off step
then failed for want of the TT copies of the sequential libraries, which
commit 36328f5 adds, changing nothing else. ``make handoff`` ran in the same
build at that commit and passed, with all eight SDC read-backs equal to the
sign-off's. The whole command then passed end to end, hand-off included, from
a new clone of commit 3cebe62 in 66.6 min, and the hand-off views, their
manifest and the integration notes come from that build. Every build of a
later commit rebuilds the two databases of release 1.1 unchanged.

The testbench is that of release 1.0, unchanged, and passes its 12 runs on
both levels. The own checks passed on the routed levels: scan shift through
all 4 bank chains and 21 top chains, the four-state reset simulation, flat
timing, clock insertion across the hierarchy, SLVT share, both floorplans and
the bump feed points. The one-cycle tag and epoch match is checked on the RTL
in CI (``make check-match``). The top's global route ends with no gcell edge
over the routing reserve with the 1.1 bank's views, with the released ones
and with those of the scan leaf probe. The probe's failures were port nets
beside M7 straps stepping sideways over the partitions, and release 1.0's
overflow came from placement halos that left global placement 81% of the
spine's rows (run record "Routing margin at the top").

The hand-off has the files of release 1.0 with one change: the SDC is written
for each mode and corner (``LEVEL_func_SS.sdc`` and so on), because each port
budget counts from the register nearest the mean clock arrival at its corner.
Time each corner with its own file.

Figures, 1.0 against 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Figures are those of the whole runs of commit 050bd87, whose layouts the
release commit has unchanged, against those of release 1.0 (run record Release
1.1 against release 1.0, which lists 113 figures of each with their sources).
Setup is at SS and hold at FF, with 5% OCV, 30 ps setup and 10 ps hold
uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - 1.0
     - 1.1
   * - hold buffers at all levels, bank four times
     - at most 6,000
     - 27,198
     - 2,813 (408 a bank, 1,181 at the top)
   * - placed cells at all levels
     - at most 125,000
     - 142,841
     - 119,886 (20,758 a bank, 36,854 at the top)
   * - power on the workload, bank and top
     - below 1.0's
     - 38.39 and 179.76 mW
     - 38.25 and 179.08 mW
   * - setup at SS, bank and top
     - met
     - +113.3 and +87.7 ps
     - +89.1 and +80.5 ps
   * - hold at FF, bank and top
     - met
     - +8.2 and +4.7 ps
     - +11.1 and +8.7 ps
   * - flat timing, worst setup and hold
     - met
     - +95.1 and +5.1 ps
     - +89.9 and +4.3 ps
   * - the top's global route, edges over the reserve at its end
     - none
     - 116
     - 0, also on the 1.0 and the probe bank's views
   * - cell area at all levels
     -
     - 21,816 um2
     - 20,360 um2
   * - routed wire and scan wire at all levels
     -
     - 1,158.8 and 76.0 mm
     - 1,201.1 and 113.6 mm
   * - static drop summed, VDD and VSS
     - 2.5%
     - 2.15% and 2.22%
     - 2.10% and 2.09%
   * - clock insertion at SS, bank and top
     -
     - 195.3 and 304.9 ps
     - 210.7 and 347.4 ps
   * - die area, bank and top
     - at most 8,270 and 45,545 um2
     - 8,268.1 and 45,541.0 um2
     - unchanged
   * - rates, latencies, coverage, mutants
     - as the limits
     - 4, 1, 2 a cycle; 5 and 4 cycles; 100%; 96.7% and 85% at the top
     - unchanged

The power fell less than the cells, because the SRAMs draw 32.4 of the bank's
38.2 mW and the four banks most of the top's, and the longer scan wire switches
with the flops in functional mode. The standard cells draw about 2% less in the
bank and 1% less at the top.

Open items
~~~~~~~~~~

No sign-off check and no own check fails, and ``signoff/pending`` is empty.
These items stand:

* Four mutants of the top's draw survive, as in release 1.0 (run record
  Equivalence of the top's surviving mutants).
* Bytes of an L2 write whose enable is low can carry bytes of earlier stores.
  They are undefined, and the L2 must drop them.
* The top's routing margin is small. Its spine's rows are 80.5% full at global
  route, and trials with small changes ended with one to five edges over the
  reserve (run record Routing margin at the top).
* Of the 2,813 hold buffers, some protect endpoints that would meet hold at the
  sign-off's parasitics without them, because the flow repairs on its own
  estimate with a margin. Two fixes fell short: the top's store ports keep 382
  buffers between registers behind different clock gates (368 in 1.0), as the
  tree's skew bound of 40 ps did not bring the gated subtrees together
  (median skew from launch to capture 31.5 ps over those endpoints), and the log
  SRAMs' pins took 64 (41 in 1.0), since their clock was not tapped earlier.
  The top's inputs keep a minimum input delay of 0 until the integration
  states one (run record Release 1.1 against release 1.0).
* The bank's SRAM clock lead is taken at the root of its tree for every SRAM.
  The setting that asks for 30 ps at FF on the placement estimate chose no
  other tap, and the lead is about 90 ps at SS, which the write pins' setup
  pays.
* The top's clock tree no longer takes the double-spacing rule, so its nets
  are closer to their neighbours. No limit asks for the rule and no check
  judges coupling.
* The hold margin at FF is thin in the flat timing across the hierarchy,
  +4.3 ps.
* ASAP7 has no LVS or antenna deck of its own, the kit's SRAMs have no layout,
  and the DRC deck ran on a sample of windows at both levels, as in release
  1.0. The partition's timing views and the flat timing read the router's
  extraction, and ``make top-ir`` reads about a third of the sign-off drop.

Release 1.0
-----------

Release 1.0 is the write-combining buffer of one four-core cluster in ASAP7
at 900 MHz, at commit 43a78fe. It contains the top level ``wcb_top``
(238.572 x 190.890 um) with four placed and mirrored copies of the hardened
partition ``wcb_bank`` (114.264 x 72.360 um). Each bank holds 32 line entries
and five ``fakeregfile_64x64`` SRAMs for row data and byte masks. The spine
between the partitions holds the four store ports, the store crossbar, the
epoch sequencer, the snoop front end, the invalidation log with its two
``fakeram_256x64`` SRAMs, the two L2 arbiters and the register port. The
design has 22 SRAMs and 142,841 placed cells at all levels, fill, tap and
endcap cells aside. Its function is given in the Saker-WCB interface document
and its micro-architecture in the Saker-WCB design specification.

Sign-off
~~~~~~~~

Both levels passed ``signoff run --release`` in one ``make signoff`` from a
new clone of commit 43a78fe with an empty build folder:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

.. code-block:: text

   SIGNOFF PASS wcb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The command took 69.8 min on 15 cores, with 4 threads for each sign-off
run.

Nothing was open: ``signoff/pending`` is empty, and the release bars allow
no pending row. The record check compared every main figure with
``runs/signoff.csv``, which the whole runs of commit 0305913 had written, and
all lay within it (run records Release 1.0 sign-off and Whole sign-off of
both levels under the outline goals). The same command ran the project's own
checks of the routed levels and wrote the hand-off, whose slack read-back
matched the sign-off.

Hand-off
~~~~~~~~

``make handoff`` writes the views of both levels under ``build/handoff``
from the signed-off build, and fails when a view is missing or empty, when a
DEF, GDS or partition view differs from the inputs that the sign-off run
recorded, or when an SDC read back into the timer gives slack more than 1 ps
from the sign-off's.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.odb``, ``LEVEL.def``
     - routed and filled database and its DEF
   * - ``LEVEL.gds``
     - layout merged with the cells; the top's holds the partition's
   * - ``LEVEL.lef``
     - abstract, the partition's as the top uses it and the top's for the
       cluster
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS, TT and FF, one corner to a session
   * - ``LEVEL.v``, ``LEVEL_physical.v``
     - final netlist without and with the physical-only cells
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the parasitics that the sign-off timing read at each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - stand-alone constraints of each mode, written by the timer
   * - ``kit/kit_setup.py``, ``README.rst``
     - the kit set-up script and how to run it
   * - ``models/``
     - simulation models of both SRAMs
   * - ``MANIFEST.tsv``
     - every file with its size and SHA-256, the commit, the tool versions
       and the verdict of each level's whole run

How to use the views is given in the Saker-WCB integration notes.

Figures
~~~~~~~

Figures are from the release run. Setup is at SS (0.63 V, 100 C) and hold at
FF, with 5% OCV, 30 ps setup and 10 ps hold uncertainty. Paths through an
SRAM use its typical-only view, and power and drop use estimated SRAM power,
so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - wcb_bank
     - wcb_top
   * - setup slack at SS, func
     - 0 at 1.111 ns
     - +113.3 ps
     - +87.7 ps
   * - hold slack at FF
     - 0
     - +8.2 ps
     - +4.7 ps
   * - flat timing across the hierarchy, setup SS and hold FF
     - 0
     -
     - +95.1 ps, +5.1 ps
   * - static drop, VDD and VSS
     - 0.5% and 2.0%, 2.5% in sum
     - 0.40%, 0.42%
     - 1.75%, 1.81% (sums 2.15%, 2.22%)
   * - port register skew at SS
     - 55.6 ps
     - 7.9 ps
     - 10.7 ps
   * - clock slew at TT
     - 60 ps
     - 26.0 ps
     - 32.9 ps
   * - die area
     - 8,270 and 45,545 um2
     - 8,268.1 um2
     - 45,541.0 um2
   * - placed cells
     -
     - 24,488
     - 44,889
   * - power on the workload at TT
     -
     - 38.4 mW
     - 179.8 mW
   * - stores, snoops and rows a cycle
     - 4, 1, 2
     - 4, 1, 2
     - 4, 1, 2
   * - snoop and drain latency
     - 6 and 5 cycles
     - 5, 4
     - 5, 4
   * - coverage of lines and branches
     - 90%
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control draw
     - 85%, 70%
     - 100%, 100%
     - 96.7%, 85%

Known weaknesses and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No sign-off check and no own check fails. These items stand:

* Hold buffers are 27,198 of the 142,841 placed cells (run record Hold
  buffers by the endpoint that they protect). Most protect scan hops between
  flops on different clock-tree leaves, because the chains are stitched
  before the tree is built. Stitching the chains again by leaf after the
  tree, tapping the bank's SRAM clocks earlier and a 20 ps minimum input
  delay at the bank's inputs were estimated to save about 12,000 of them.
  They are the first target of area and power recovery after this release. A
  probe that re-stitches the bank's chains by leaf (off by default) left
  1,367 of the bank's 4,153 with timing met, but the top did not yet route
  with it (run record Scan chains stitched by clock leaf).
* Four mutants of the top's draw survive. None changed an output in
  lockstep simulation, and sequential equivalence with the design at the
  top's ports stayed undecided for each within 22 to 30 minutes (run record
  Equivalence of the top's surviving mutants).
* Bytes of an L2 write whose enable is low can carry bytes of earlier
  stores. They are undefined, and the L2 must drop them (Saker-WCB interface,
  section L2 writes and completions).
* The hold margin at FF is thin, +4.7 ps at the top and +8.2 ps in the bank.
* ASAP7 has no LVS or antenna deck of its own. LVS traced the GDS's metal to
  the cells' pins, the top's LVS did not look inside the partitions, and the
  kit's SRAMs have no layout. The DRC deck ran on 96 of the top's 480
  windows and 36 of the bank's 96.
* The flow's own drop estimate (``make top-ir``) reads about a third of the
  sign-off figure and serves only to compare grids.
* The partition's timing views are written from the router's extraction,
  which reads about 9% more wire capacitance than the sign-off's.

Rebuilding
~~~~~~~~~~

Every view rebuilds from the committed files. From a clone, with the
sign-off command, OpenROAD-flow-scripts and the tools in the tool notes
installed, make ``build`` an empty folder (or a link to one), then run:

.. code-block:: text

   make signoff

This builds the run-time kit, both levels from RTL to GDS, the partition's
views, runs both whole sign-offs, the own checks and ``make handoff``. The
runs repeat exactly at the pinned thread count, so the DEFs come out byte
for byte the same.
