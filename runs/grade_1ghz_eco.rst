1 GHz grade timing ECO
======================

The 1 GHz grade is the routed 900 MHz design closed again at 1.000 ns by a
timing ECO, with no RTL change: the bank of release 1.1 becomes
``wcb_bank_1ghz`` (``make bank-1ghz-gds``) and the top of release 1.2 becomes
``wcb_top_1ghz`` (``make top-1ghz-gds``), timed with the 1 GHz bank's views.
Both stages run ``grade/timing_eco.tcl`` and ``grade/timing_eco_finish.tcl``
in the router on the routed database with the parasitics of the level's own
sign-off run. The figures below come from the working build of commit
27a70f9 and the whole sign-off runs named in each row. The starting point is
in the run record "Starting point of the 1 GHz grade".

The stage
---------

Each session loads one corner, as sign-off does. With both corners loaded,
the port budgets counted from a register chosen for both corners, 40 ps off
the slow corner's mean clock arrival in the bank. Even with one corner the
router's sessions pick another reference register than the sign-off's timer
(190.7 ps against 230.6 ps of clock arrival at SS in the bank), so the
stage's slack on port paths differs from the sign-off's by up to 25 ps: the
bank's ``dr_valid`` output read -11.6 ps in the stage and +13.2 ps in
sign-off's timer before any change. The stage's figures below are its own;
the sign-off's are those of the whole runs.

1. At FF, before any change, every cell with less hold slack than the floor
   is listed (15 ps at the bank, 12 ps at the top, which is 8 ps above each
   level's share of the flat hold margin).
2. At SS, every LVT cell of a path under +15 ps is swapped to SLVT, round by
   round, except flops, clock cells, macros and the listed cells.
3. Where swaps fall short, each cell of the worst path is sized to the drive
   of the same function and Vt that gives that path the most slack, then the
   router's own repair runs with pin swaps and buffers, logic kept and flops
   untouched.
4. At the top only, the registers named in ``GRADE_TOP_SKEW_REGISTERS`` get
   one BUFx2 ahead of their clock pins on each clock leaf.
5. At FF, hold is repaired to the level's share of the flat margin (7 ps at
   the bank, 4 ps at the top). The fill comes out, the sized and new cells are
   legalized with every other cell locked, the nets of those cells are routed
   again, and the fill goes back.
6. At SS, setup after route must not be negative.

The bank
--------

Only ``dr_valid`` needed work. Its inverter and output buffer were swapped
to SLVT and sized (INVx1 to INVx3, BUFx2 to BUFx12f). The inverter no longer
fit its site and moved to the next row, which ``signoff/wcb_bank_1ghz.toml``
lists under ``except``.

.. code-block:: text

   timing_eco: start, setup -11.6 ps at SS
   timing_eco: swap round 1, 1 ends under 15 ps, 2 cells to SLVT, setup 7.8 ps at SS
   timing_eco: size round 1, 1 ends under 15 ps, 2 cells sized, setup 16.3 ps at SS

The whole sign-off of ``wcb_bank_1ghz`` passed with 30 checks (the record
run passed 29, and a second run compared its figures with the record). The
bank in the 1.2 top, both flat with their sign-off parasitics, before the
top's round (``make grade-flat-bank-round``):

.. code-block:: text

   check_flat_timing: func_ss            -20.93      -65.11      18.98       0.00
   check_flat_timing: func_ff            185.11        0.00       3.59       0.00
   check_flat_timing: shift_ss           593.92        0.00      28.52       0.00
   check_flat_timing: shift_ff           783.53        0.00       5.19       0.00

Flat hold fell by 0.9 ps with the faster ``dr_valid`` path and stayed
positive; setup still failed on the top's counters, which the top's round
takes on.

The top
-------

.. code-block:: text

   timing_eco: start, setup -31.1 ps at SS
   timing_eco: 395 cells kept off the lists for hold
   timing_eco: swap round 1, 40 ends under 15 ps, 161 cells to SLVT, setup -11.9 ps at SS
   timing_eco: size round 1, 3 ends under 15 ps, 3 cells sized, setup -11.5 ps at SS
   timing_eco: repair changed 2 cells
   timing_eco: after repair, setup -10.4 ps at SS
   timing_eco: after useful skew, their own launches 521.1 ps, setup 10.7 ps at SS
   timing_eco: 1 hold buffers, hold 4.9 ps at FF
   timing_eco: after placement and route, setup 4.0 ps at SS

161 swaps closed the crossbar and the L2 output registers. The L2 ready
inputs into the two outstanding-write counters (``in_flight``) stayed about
10 ps short: ``l2_wr*_ready`` passes an input buffer, two gates and a ripple
of seven FAx1 full adders, which have no larger drive in the kit, and every
cell on it was SLVT after the swaps. The counters are clocked about 55 ps
ahead of the mean arrival that the port budget counts from, and their own
launches have 521 ps to spare, so their clock was delayed instead. One BUFx2
on each of the four clock leaves that reach them was the most that the
bounds allow: the counters are port registers, held within 5% of the period
of the mean by sign-off's ``clocks`` check, and boundary registers of the
partitions, held within 30 ps by ``make check-clock-top``. Two BUFx2 or two
BUFx4f in series gave about 66 ps and failed both (``port_skew/func/SS``
52.3 ps against 50, boundary 49.0 ps against 30). Delaying only the top bits
broke hold from the low bits; delaying the whole counter left short hold
paths from the slot counters into its low bits, which one hold buffer mends.

Worst path of each group
------------------------

``make worst-paths`` with the grade's constraints, before any edit (the
starting point) and on the final databases, each with the parasitics of its
own sign-off run, in ps, functional mode. The 900 MHz column is release 1.2's
at 1.111 ns (``build/paths`` and ``make eco-worst-paths``).

.. list-table::
   :header-rows: 1

   * - level
     - group
     - 900 MHz setup / hold
     - start at 1.000 ns
     - 1 GHz grade
   * - wcb_bank
     - all paths
     - +89.3 / +11.2
     - +13.2 / +11.2
     - +22.6 / +11.1
   * - wcb_bank
     - input ports
     - +89.3 / +11.2
     - +346.3 / +11.2
     - +348.4 / +11.1
   * - wcb_bank
     - output ports
     - +181.8 / +50.0
     - +13.2 / +50.0
     - +56.4 / +50.1
   * - wcb_bank
     - SRAM read
     - +870.3 / +120.9
     - +759.3 / +120.9
     - +759.3 / +120.9
   * - wcb_bank
     - tag match
     - +167.6 / +43.2
     - +56.6 / +43.2
     - +56.8 / +43.2
   * - wcb_bank
     - snoop match
     - +357.8 / +43.9
     - +246.8 / +43.9
     - +247.2 / +43.9
   * - wcb_bank
     - drain
     - +133.2 / +22.6
     - +22.2 / +22.6
     - +22.6 / +22.6
   * - wcb_bank
     - scan chains
     - +189.9 / +11.5
     - +245.9 / +11.5
     - +248.3 / +11.5
   * - wcb_top
     - all paths
     - +77.0 / +8.8
     - -34.0 / +8.8
     - +8.8 / +1.3
   * - wcb_top
     - input ports
     - +77.0 / +9.7
     - -34.0 / +9.7
     - +8.8 / +9.8
   * - wcb_top
     - output ports
     - +194.3 / +50.5
     - +83.3 / +50.5
     - +82.9 / +50.4
   * - wcb_top
     - SRAM read
     - +500.7 / +125.5
     - +389.7 / +125.5
     - +389.5 / +125.7
   * - wcb_top
     - drain
     - +112.2 / +15.2
     - +1.2 / +15.2
     - +57.2 / +15.5
   * - wcb_top
     - crossbar
     - +104.4 / +16.2
     - -6.6 / +16.2
     - +16.7 / +16.2
   * - wcb_top
     - crossbar to banks
     - +611.0 / +35.9
     - +500.0 / +35.9
     - +500.1 / +35.6
   * - wcb_top
     - snoop gather
     - +584.7 / +78.3
     - +473.7 / +78.3
     - +473.2 / +77.5
   * - wcb_top
     - log
     - +126.0 / +13.1
     - +15.0 / +13.1
     - +15.9 / +13.0
   * - wcb_top
     - register crossing, clk_cfg to clk_core
     - +704.9 / none
     - +593.9 / none
     - +593.9 / none
   * - wcb_top
     - register crossing, clk_core to clk_cfg
     - +940.0 / none
     - +829.0 / none
     - +829.0 / none
   * - wcb_top
     - L2 output register
     - +112.2 / +26.2
     - +1.2 / +26.2
     - +57.2 / +26.2
   * - wcb_top
     - L2 write ports
     - +285.5 / +51.1
     - +174.5 / +51.1
     - +171.0 / +51.0
   * - wcb_top
     - scan chains
     - +169.1 / +8.8
     - +113.6 / +8.8
     - +116.4 / +1.3

Every group of the grade is above +10 ps in this timer but the top's input
ports: ``l2_wr0_ready`` into ``u_l2_arbiter0.in_flight[6]`` at +8.8 ps, and
+5.8 ps in the sign-off's own timing of the same layout. The top's hold at FF
is +1.3 ps, from ``u_l2_arbiter0.dr_credit[1]`` and the slot counters into the
counters' low bits, which the stage's estimate put at +4.9 ps.

Flat timing
-----------

``make grade-checks`` on the final databases, both levels with their sign-off
parasitics and the grade's top constraints:

.. code-block:: text

   check_flat_timing: func_ss             16.73        0.00      18.05       0.00
   check_flat_timing: func_ff            198.34        0.00       1.27       0.00
   check_flat_timing: shift_ss           593.92        0.00      18.05       0.00
   check_flat_timing: shift_ff           783.53        0.00       1.27       0.00
   check_flat_timing: PASS wcb_top flat, 4 mode and corner pairs

The same target passed the partition insertion check at both corners (worst
28.4 ps from the joint mean at SS against 30), scan shift through the bank's
4 and the top's 21 chains, the four-state reset at 1.000 ns, SLVT share (0.14%
and 1.00%), the top floorplan and the feed points of
``signoff/wcb_top_1ghz.toml``.

Both grades side by side
------------------------

Sign-off figures of the whole runs: ``wcb_bank`` of 050bd87's record and
``wcb_top_eco`` of 79bb30e's, ``wcb_bank_1ghz`` and ``wcb_top_1ghz`` of the
record runs in this build at 27a70f9 (``signoff run --record``; SIGNOFF PASS,
29 and 31 passed) and the bank's later compare run (PASS, 30). Slack in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - wcb_bank (900 MHz)
     - wcb_bank_1ghz
     - wcb_top_eco (900 MHz)
     - wcb_top_1ghz
   * - setup at SS, functional
     - +89.1
     - +22.6
     - +77.1
     - +5.8
   * - setup at SS, shift
     - +4645.1
     - +4646.8
     - +704.9
     - +593.9
   * - hold at FF, functional
     - +11.1
     - +11.1
     - +8.8
     - +1.3
   * - hold at FF, shift
     - +11.1
     - +11.1
     - +8.8
     - +1.3
   * - cells added
     - –
     - 0
     - 531
     - 5
   * - cells removed
     - –
     - 0
     - 0
     - 0
   * - cells resized
     - –
     - 2
     - 0
     - 164
   * - cells moved
     - –
     - 1
     - 0
     - 2
   * - nets rerouted
     - –
     - 3
     - 1127
     - 427
   * - power on the workload (mW)
     - 38.25
     - 42.40
     - 179.22
     - 198.73
   * - leakage (mW)
     - 0.676
     - 0.677
     - 0.316
     - 0.318
   * - static drop VDD / VSS (%)
     - 0.354 / 0.286
     - 0.392 / 0.316
     - 1.743 / 1.808
     - 1.933 / 2.005
   * - routed wire (um)
     - 181,196
     - 181,195
     - 482,616
     - 482,603
   * - clock insertion at SS (ps)
     - 210.7
     - 210.7
     - 347.7
     - 348.9
   * - port skew (ps)
     - 7.3
     - 7.3
     - 15.3
     - 32.6
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - mutants caught, all / control (%)
     - 100.0 / 100.0
     - 93.3 / 100.0
     - 96.7 / 85.0
     - 93.3 / 85.0
   * - lines / branches covered (%)
     - 100 / 100
     - 100 / 100
     - 100 / 100
     - 100 / 100
   * - store, drain, snoop rate per cycle
     - 4, 2, 1
     - 4, 2, 1
     - 4, 2, 1
     - 4, 2, 1
   * - drain, snoop latency (cycles)
     - 4, 5
     - 4, 5
     - 4, 5
     - 4, 5

Summed with the bank's, the grade's drop is 2.33% on VDD and 2.32% on VSS,
against 2.5% (the 900 MHz grade: 2.10 and 2.09%). The SLVT share of all
placed logic cells is 0.41% (4 x 30 + 375 of 4 x 20,758 + 37,390), against
0.27% in release 1.2. The grade's top resized 164 cells (161 swaps to SLVT,
the others sized) and added five (four BUFx2 ahead of the counters' clock, one
hold buffer); the router's incremental global route started from guides that
already overflowed by 372 tracks as read back from the routed 1.2 database
(GRT-1276), and reported no new overflow, and the detailed route of the 22
changed nets ended with no violation. LVS and DRC passed at both levels.

The bank's ECO stage took 16 s and its GDS and views 30 s; the top's stage,
final report and GDS took 93 s, all at 4 threads beside other runs. Rebuilding
the 900 MHz bank from synthesis to its views and the 1.2 top's synthesis took
112 s in the same build, and the 1.2 record gives 137.8 s for the top from
synthesis to GDS. No level of the grade was implemented again from synthesis.

Rates, latencies and coverage are those of 900 MHz. Two of the bank's 30
drawn mutants that the testbench catches at 900 MHz survive at 1.000 ns
(numbers 7 and 12), and the top catches 28 of 30 against 29 at 900 MHz; the
survivors stay listed. Equivalence of each grade netlist with its synthesis
and its RTL passed (sign-off ``equiv`` and ``rtl``).

Sign-off excerpts
-----------------

The top's record run (``signoff run signoff/wcb_top_1ghz.toml --record``, 44.6
min) and the bank's record and compare runs:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 144 s
           note: clock_tree: frozen.except allows 18 changes
           note: placement: frozen.except allows 2 changes
   PASS  slack        36 of 36 items passed, 388 s
   PASS  clocks       16 of 16 items passed, 1065 s
   PASS  ir           2 of 2 items passed, 1115 s
   PASS  drc          3 of 3 items passed, 2359 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS wcb_top_1ghz: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS wcb_bank_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wcb_bank_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. image:: ../doc/images/wcb_top_1ghz_cells.png

The spine of the 1 GHz top (``make grade-picture``): swapped cells in green,
sized cells in red, clock and hold buffers in blue. The swaps gather around
the crossbar's held registers left of the centre channel and the L2
arbiters' slots right of it.

Open items
----------

The top's setup margin (+5.8 ps), its hold margin (+1.3 ps) and the
surviving mutants of both levels stand in ``signoff/pending`` as the project's
own rows (``grade_1ghz:*``). No sign-off check fails on them. The release run
of 1.3 is in the run record "Release 1.3 sign-off".

Hand-off
--------

``make handoff HANDOFF_GRADES=1ghz`` in the same build wrote the grade's views
under ``1ghz/`` and passed: every file present, each functional SDC at
1000 ps, the top's GDS holding the 1 GHz bank four times, and all eight SDC
read-backs within 0.000 ps of the grade levels' sign-off:

.. code-block:: text

   compare_slack: PASS wcb_top func hold at FF: sign-off 0.001270 ns, read back 0.001270 ns, +0.000 ps apart
   compare_slack: PASS 8 figures within 1 ps of sign-off
   check_handoff: PASS

The 900 MHz half was not run in this build, whose 900 MHz bank GDS was
streamed again after its sign-off (below); ``make handoff-900mhz`` passed on
release 1.2's files before that, in the hand-off's own test folders.

What failed on the way
----------------------

* The whole sign-off of ``wcb_top_1ghz`` failed twice on ``frozen``: the
  counters' registers hang on the new clock buffers, and the first ``except``
  list named only the buffers.
* Two BUFx2 in series on the counters' clock failed ``clocks``
  (``port_skew/func/SS`` 52.3 ps against 50) and ``make check-clock-top``
  (49.0 ps against 30); two BUFx4f gave the same.
* A run of ``make top-1ghz-signoff`` rebuilt the bank's ECO after a change of
  the stage's settings, and the GDS, streamed again, no longer matched the
  bank's sign-off, so the top's ``levels`` failed until the bank was signed
  off again. The sign-off runs since were started directly.
* ``make grade-checks`` first set ``BANK_SDC`` and ``TOP_SDC`` for its checks,
  which reached the 900 MHz synthesis stamps and rebuilt the 900 MHz bank and
  the 1.2 top's synthesis at 1 GHz in the working build. The checks now have
  their own variables, and the bank was rebuilt to its released DEF
  (3e6fb866fa2c); its GDS, streamed again, no longer matches the 900 MHz
  sign-off in this build.
