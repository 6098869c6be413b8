Figures of releases 1.0 to 1.3
==============================

Saker-WCB is built in releases, each from its own commit: 1.0 at 43a78fe, 1.1
at a14aecf, 1.2 at 79bb30e and 1.3 at c3a5649. The tables below compare these
releases and name the run that made each figure. What each release changed,
its sign-off and its open items are in the Saker-WCB release notes. Setup is
at SS (0.63 V, 100 C) and hold at FF, with 5% OCV, 30 ps setup and 10 ps hold
uncertainty. Figures through an SRAM rest on the SRAMs' typical-only views,
and power and drop on estimated SRAM power, so they are estimates.

Release 1.1 targets and results
-------------------------------

This table gives the figures of release 1.1, whose bank releases 1.2 and 1.3
keep at 900 MHz. Release 1.2 changes the top by the ECO alone, and its figures
follow in section Release 1.2 against 1.1.

Every figure in this table comes from the layouts of release 1.1: the
sign-off figures from the whole runs of commit 050bd87 (``make signoff
SIGNOFF_FLAGS=--record``, which wrote ``runs/signoff.csv``), which the release
run of a14aecf compared and found equal, and the own checks from the same
command.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - wcb_bank
     - wcb_top
     - from
   * - clk_core setup slack at SS
     - 1.111 ns (900 MHz)
     - +89.1 ps
     - +80.5 ps
     - sign-off ``slack``
   * - hold slack at FF
     - 0
     - +11.1 ps
     - +8.7 ps
     - sign-off ``slack``
   * - worst setup and hold path of each group (ports, SRAM read, tag match,
       drain, crossbar, snoop gather, log, register crossing)
     - 0
     - all met
     - all met
     - ``make worst-paths`` on the layouts of 050bd87
   * - flat timing across the hierarchy, func and shift, SS and FF
     - 0
     -
     - setup +89.9 ps, hold +4.3 ps
     - ``make check-flat``
   * - port budgets: stores 445 ps, snoop 555 ps, L2 500 ps, L1 445 ps,
       register port 50%; bank inputs from top registers at least 20 ps
     - met
     - met
     - met
     - sign-off ``constrained``, ``slack``
   * - port register skew at SS
     - 55.6 ps
     - 7.3 ps
     - 15.2 ps
     - sign-off ``clocks``
   * - clock slew at TT
     - 60 ps
     - 26.8 ps
     - 30.3 ps
     - sign-off ``clocks``
   * - partition insertion against the top's boundary registers
     - 30 ps
     -
     - -12.4 to -2.3 ps
     - ``make check-clock-top``
   * - SLVT share of cells
     - 32%
     - 0.13%
     - 0.58%
     - ``make check-vt``
   * - die area (outline at RTL freeze)
     - 8,270 um2, 45,545 um2
     - 8,268.1 um2
     - 45,541.0 um2
     - sign-off ``goals``
   * - partition starting utilization, aspect
     - 56%, about 1.6:1
     - 56%, 1.60:1
     -
     - ``scripts/check_floorplan.py``
   * - channel between partitions
     - 10 um
     -
     - 9.96 um
     - ``make check-floorplan-top``
   * - global route, edges over the reserve at its end
     - none
     - none
     - none, also on the 1.0 and the probe bank's views
     - router log, run record "Routing margin at the top"
   * - static drop, VDD
     - 2.5%, shared 0.5% and 2.0%
     - 0.35%
     - 1.74%, 2.10% with the bank's
     - sign-off ``ir``
   * - static drop, VSS
     - 2.5%, shared 0.5% and 2.0%
     - 0.29%
     - 1.81%, 2.09% with the bank's
     - sign-off ``ir``
   * - routing layers
     - M1 to M6, top M1 to M7, M8 and M9 supply
     - 0 nets above M6
     - 0 nets above M7
     - sign-off ``routing``
   * - DRC, LVS, router violations
     - 0
     - 0
     - 0
     - sign-off ``drc``, ``lvs``, ``routing``
   * - stores a cycle
     - 4.0
     - 4.0
     - 4.0
     - testbench, ``+test=workload``
   * - snoops a cycle
     - 1.0
     - 1.0
     - 1.0
     - testbench, ``+test=workload``
   * - rows drained a cycle
     - 2.0
     - 2.0
     - 2.0
     - testbench, ``+test=workload``
   * - snoop latency
     - 6 cycles
     - 5
     - 5
     - testbench, ``+test=latency``
   * - drain latency
     - 5 cycles
     - 4
     - 4
     - testbench, ``+test=latency``
   * - per-bank tag and epoch match
     - 1 cycle
     - 1 cycle: held in stage B1 and registered in B2, an assertion bound into
       every bank checked 60,589 moves from B1 to B2 in the 12 runs
     -
     - ``make check-match``
   * - hold buffers
     - at most 6,000 at all levels (release 1.1)
     - 408
     - 1,181; 2,813 at all levels
     - final DEFs, ``make release-table``
   * - cells
     - about 22,000 a partition, 12,000 at the top; at most 125,000 at all
       levels (release 1.1)
     - 20,758 placed, 18,388 at synthesis
     - 36,854 placed, 27,160 at synthesis; 119,886 placed at all levels, fill,
       taps and endcaps aside
     - sign-off ``size``, ``placement``
   * - SRAMs
     - 22
     - 5 (64x64)
     - 22
     - netlists
   * - withdrawn 64x256 shape
     - none instanced
     - none
     - none
     - ``scripts/check_withdrawn.py`` at every synthesis
   * - coverage of lines and branches
     - 90%
     - 100%, 100%
     - 100%, 100%
     - sign-off ``coverage``
   * - mutants caught
     - 85%, control 70%
     - 30 of 30, 20 of 20
     - 29 of 30, 17 of 20
     - sign-off ``mutants``
   * - power on the workload
     - below release 1.0's (38.39 and 179.76 mW)
     - 38.25 mW
     - 179.08 mW
     - sign-off ``power``

The two drop analyses join at the partition's M6 supply pins. The bank's run
feeds the bank's grid at those pins as ideal supplies, so its figure is the
drop from the pins to its worst cell. The top's run draws each copy's whole
current (38.25 mW from the bank's run) at the middle of those pins and feeds
the grid at the bump points, and its worst drop lies at those pins. The
partition's drop therefore adds to the top's, and the sum of the two is held
against the requirements' 2.5% (Saker-WCB integration notes, section Supply).

.. image:: ../doc/images/wcb_bank_routed.png
   :width: 360

The routed ``wcb_bank`` of release 1.1 (``make bank-routed-picture``).

.. image:: ../doc/images/wcb_top_routed.png
   :width: 360

The routed ``wcb_top`` of release 1.1 shows the four partitions, the two log
SRAMs and the spine's signal wiring, with the M7 to M9 supply grid left out.
The strip below it magnifies 8 x 2 um of the spine's middle, where a 10 um
channel is kept free of cells for the nets between the die's halves (``make
top-routed-picture``). The placed top is in ``doc/images/wcb_top_placed.png``.

Release 1.1 against release 1.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - hold buffers at all levels
     - 27,198
     - 2,813
   * - placed cells at all levels
     - 142,841
     - 119,886
   * - cell area at all levels
     - 21,816 um2
     - 20,360 um2
   * - power, bank and top
     - 38.39 and 179.76 mW
     - 38.25 and 179.08 mW
   * - setup at SS, bank and top
     - +113.3 and +87.7 ps
     - +89.1 and +80.5 ps
   * - hold at FF, bank and top
     - +8.2 and +4.7 ps
     - +11.1 and +8.7 ps
   * - flat timing, setup and hold
     - +95.1 and +5.1 ps
     - +89.9 and +4.3 ps
   * - top's global route, edges over the reserve
     - 12, and 116 after its repair
     - 0 and 0
   * - routed wire, scan wire at all levels
     - 1,158.8 and 76.0 mm
     - 1,201.1 and 113.6 mm
   * - drop summed, VDD and VSS
     - 2.15% and 2.22%
     - 2.10% and 2.09%
   * - clock insertion at SS, bank and top
     - 195.3 and 304.9 ps
     - 210.7 and 347.4 ps

All 113 figures of each release, with the file and line that each comes from,
are in the run record "Release 1.1 against release 1.0" (``make
release-figures``, ``make release-table``). Power fell far less than the
cells, because the SRAMs draw 32.4 of the bank's 38.2 mW and the longer scan
wire switches with the flops in functional mode.

Release 1.2 against 1.1
-----------------------

The sign-off figures come from the whole runs of ``wcb_top`` (record of
050bd87) and ``wcb_top_eco`` (record of 79bb30e), the worst paths from ``make
worst-paths`` and ``make eco-worst-paths``, and flat timing from ``make
check-flat`` and ``make eco-checks``. The full table is in the run record
"Zeroed L2 byte lanes ECO".

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``wcb_top``)
     - release 1.2 (``wcb_top_eco``)
   * - cells added, removed, resized, moved
     -
     - 531 (512 AND2x2, 19 BUFx4f; goal at most 1,000), 0, 0, 0
   * - nets rerouted
     -
     - 1,127
   * - setup at SS, functional and shift
     - +80.5 ps, +704.9 ps
     - +77.1 ps, +704.9 ps
   * - hold at FF, functional and shift
     - +8.7 ps
     - +8.8 ps
   * - flat setup at SS / hold at FF, functional
     - +89.9 / +4.3 ps
     - +88.7 / +4.9 ps
   * - flat setup at SS / hold at FF, shift
     - +698.3 / +6.0 ps
     - +698.3 / +6.4 ps
   * - worst path into the L2 output registers, setup / hold
     - +230.2 / +18.3 ps
     - +112.2 / +26.2 ps
   * - worst path out of the L2 write ports, setup / hold
     - +284.5 / +50.9 ps
     - +285.5 / +51.1 ps
   * - global route, edges over the reserve at its end
     - 0
     - 0
   * - routed wire
     - 476,272 um
     - 482,616 um
   * - power on the workload
     - 179.08 mW
     - 179.22 mW
   * - static drop VDD / VSS, top alone and summed with the bank's
     - 1.74 / 1.81%, 2.10 / 2.09%
     - 1.74 / 1.81%, 2.10 / 2.09%
   * - DRC, LVS, router violations
     - 0
     - 0
   * - disabled bytes not zero, patched testbench
     - fails all 12 runs (``make eco-bench-old-rtl``)
     - passes all 12 runs on the RTL and both netlists
   * - turnaround, 4 threads
     - 137.8 s to rebuild the top from synthesis
     - 35.6 s from the routed 1.1 top to GDS

.. image:: ../doc/images/wcb_top_eco_cells.png
   :width: 480

The picture shows the spine of the ECO's top between the partitions (grey
bars), with the L2 output registers in green, the 512 mask gates in red and
the 19 enable buffers in blue at both ends, and the cells of release 1.1 in
light grey (``make eco-picture``).

Rates, latencies, coverage (100% of lines and branches) and mutants (29 of 30,
17 of 20) are those of release 1.1. Equivalence of the ECO's final netlist
with the patched synthesis and with the patched RTL passed (sign-off
``equiv`` and ``rtl``), and every own check of the routed top passed on the
ECO's top.

The 1 GHz grade against 900 MHz
-------------------------------

The sign-off figures come from the release run of 1.3 from a new clone of
c3a5649 (``wcb_bank`` and ``wcb_top_eco`` for 900 MHz, ``wcb_bank_1ghz`` and
``wcb_top_1ghz`` for 1 GHz), which equal those of the record runs of 050bd87,
79bb30e and the working build of 27a70f9. Slack is in ps. Flat timing, worst
paths by group and the starting point are in the run records "1 GHz grade
timing ECO" and "Starting point of the 1 GHz grade".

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
     - 93.3 / 100.0 (100.0 / 100.0 with the directed bench)
     - 96.7 / 85.0
     - 93.3 / 85.0 (96.7 / 85.0 with the directed bench)
   * - SLVT share of the level's cells (%)
     - 0.13
     - 0.14
     - 0.57
     - 1.00
   * - global route overflow at the end (tracks)
     - 0
     - none added
     - 0 at the 1.1 top, none added by the ECO
     - none added
   * - turnaround at 4 threads
     - 112 s from synthesis to views, with the top's synthesis
     - ECO 16 s, GDS and views 30 s
     - 137.8 s for the 1.1 top from synthesis to GDS, 35.6 s for the ECO
     - ECO, final report and GDS 93 s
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

.. image:: ../doc/images/wcb_top_1ghz_cells.png
   :width: 480

The picture shows the spine of the 1 GHz top between the partitions (grey
bars), with cells swapped to SLVT in green, sized cells in red, and the clock
and hold buffers in blue. The unchanged cells of release 1.2 are light grey
(``make grade-picture``).

Flat timing on both levels' sign-off parasitics (``make grade-checks``) gave
setup +16.7 ps at SS and hold +1.27 ps at FF in the functional mode, and
+593.9 and +1.27 ps in shift. The drop summed with the bank's is 2.33% on VDD
and 2.32% on VSS against 2.5%. SLVT is 0.14% of the bank's cells, 1.00% of
the top's and 0.41% of all. Both grades have the same outline, pins, bump
points and clock trees, and the partition insertion check passed with
28.4 ps against 30.

Size
----

Release 1.1 has 119,886 placed cells: four copies of the bank at 20,758 and
the top at 36,854, fill, tap and endcap cells and macros aside. The
requirements estimated about 100,000 with ``ENTRIES`` at 32. Synthesis gives
100,712 cells, near that total but split otherwise. The bank has 18,388
against 22,000, and the top 27,160 against 12,000. The top is larger because
its drain row slots (6,370 register bits in the two L2 arbiters), store port
queues (2,348) and crossbar registers (818) hold 9,536 flops that the
estimate left out. The layout adds 20,130 cells, 2,813 of them hold buffers,
and removes 956 synthesized ones (``make cell-table``). Nothing was padded or
cut to meet the estimate (Saker-WCB design specification, section Size).

Release 1.2 adds 531 cells at the top (37,385 placed, run record "Zeroed L2
byte lanes ECO"), and the 1 GHz top of release 1.3 five more (37,390, run
record "1 GHz grade timing ECO"). The bank keeps 20,758 placed cells in both
grades.
