# Saker-WCB

Saker-WCB is the write-combining buffer of one four-core cluster: a
store-coalescing write buffer and coherence agent in ASAP7 at 900 MHz. Four
store ports feed four line-interleaved banks of 32 entries each, which merge
16 B stores into 64 B lines and drain them as 32 B rows over two L2 write
channels. A snoop front end answers the cluster interconnect, and a lazy
invalidation log of 512 lines is walked on acquire to send bulk invalidates
to the L1s. The bank is the hardened partition `wcb_bank`, placed four times
and mirrored around the spine of the top level `wcb_top`.

Release 1.3 is commit c3a5649. It adds a 1 GHz grade of release 1.2:
`clk_core` at 1.000 ns, with the same function, floorplan, pins, bump points
and clock trees, made as a timing ECO on the routed databases. The bank of
release 1.1 becomes the level `wcb_bank_1ghz` (two cells swapped to SLVT and
sized) and the top of release 1.2 becomes `wcb_top_1ghz` (161 cells swapped to
SLVT, five sized, one clock buffer ahead of the L2 outstanding-write counters
on each of four clock leaves and one hold buffer), each with its own locked
limits (run records [Starting point of the 1 GHz grade](runs/grade_1ghz_start.rst) and
[1 GHz grade timing ECO](runs/grade_1ghz_eco.rst)). All five levels, `wcb_bank`, `wcb_top`,
`wcb_top_eco`, `wcb_bank_1ghz` and `wcb_top_1ghz`, passed `signoff run
--release` in one `make signoff SIGNOFF_FLAGS=--release` from a new clone of
that commit with an empty build folder, in 171.2 min. The own checks passed
on both grades, and the hand-off wrote each grade's views in a folder of its
own, read back against its level's sign-off (run record [Release 1.3 sign-off](runs/release_signoff_1_3.rst)).
Every level then passed a whole run with `--record` on that build at bc03a2d,
and `runs/signoff.csv` came out unchanged. The 900 MHz grade is that of
release 1.2, rebuilt unchanged.

Release 1.2 is commit 79bb30e. It is release 1.1 with every byte of an L2
write whose enable is low set to zero, made as an ECO on the routed 1.1 top:
512 AND gates at the data inputs of the L2 arbiters' output registers and 19
enable buffers, placed and routed with every 1.1 cell fixed. The bank, its
database and its views are those of 1.1. The ECO's top is signed off as the
level `wcb_top_eco` with the top's limits (run record [Zeroed L2 byte lanes ECO](runs/eco_lane_mask.rst)).
All three levels, `wcb_bank`, `wcb_top` and `wcb_top_eco`, passed `signoff run
--release` in one `make signoff SIGNOFF_FLAGS=--release` from a new clone of
that commit with an empty build folder, in 101.9 min, and the hand-off took
the top's views from the ECO (run record [Release 1.2 sign-off](runs/release_signoff_1_2.rst)).

Release 1.1 is commit a14aecf, and every build of a later commit rebuilds its
two databases unchanged. It is release 1.0 with most of its hold
buffers taken out and with routing margin at the top, and has the same
function, limits, outline, ports and testbench. Both levels passed `signoff
run --release` in one `make signoff` from a new clone of that commit with an
empty build folder (run record [Release 1.1 sign-off](runs/release_signoff_1_1.rst)). The hand-off step of
that command failed for want of the TT copies of the sequential libraries;
commit 36328f5 adds them, changing nothing else, and `make handoff` then passed
in the same build. The whole command passed end to end, hand-off included,
from a new clone of commit 3cebe62 in 66.6 min. The hand-off views, their manifest and the integration notes
come from that build. Release 1.0, commit 43a78fe, still builds the same way. The release notes of all three are
in [doc/release_notes.rst](doc/release_notes.rst).

| wcb_bank, routed | wcb_top, routed, supply grid hidden |
|---|---|
| ![Routed wcb_bank partition](doc/images/wcb_bank_routed.png) | ![Routed wcb_top with the supply grid hidden](doc/images/wcb_top_routed.png) |

The top picture shows the four partitions, the two log SRAMs and the spine's
signal wiring, with the M7 to M9 supply grid left out; the strip below it
magnifies 8 x 2 um of the spine's middle, where a 10 um channel is kept free
of cells for the nets between the die's halves (`make top-routed-picture`).
The placed top is in [doc/images/wcb_top_placed.png](doc/images/wcb_top_placed.png).

## Targets and results

The table below gives the figures of release 1.1, whose bank release 1.2
keeps. Release 1.2 changes the top by the ECO alone, and its figures follow in
[Release 1.2 against 1.1](#release-12-against-11).

Every figure in this table comes from the layouts of release 1.1: the
sign-off figures from the whole runs of commit 050bd87 (`make signoff
SIGNOFF_FLAGS=--record`, which wrote `runs/signoff.csv`), which the release run
of a14aecf compared and found equal, and the own checks from the same
command. Setup is at SS (0.63 V, 100 C) and hold at FF, with 5% OCV, 30 ps
setup and 10 ps hold uncertainty. Figures through an SRAM rest on the SRAMs'
typical-only views, and power and drop on estimated SRAM power, so they are
estimates.

| target | limit | wcb_bank | wcb_top | from |
|---|---|---|---|---|
| clk_core setup slack at SS | 1.111 ns (900 MHz) | +89.1 ps | +80.5 ps | sign-off `slack` |
| hold slack at FF | 0 | +11.1 ps | +8.7 ps | sign-off `slack` |
| worst setup and hold path of each group (ports, SRAM read, tag match, drain, crossbar, snoop gather, log, register crossing) | 0 | all met | all met | `make worst-paths` on the layouts of 050bd87 |
| flat timing across the hierarchy, func and shift, SS and FF | 0 | | setup +89.9 ps, hold +4.3 ps | `make check-flat` |
| port budgets: stores 445 ps, snoop 555 ps, L2 500 ps, L1 445 ps, register port 50%; bank inputs from top registers at least 20 ps | met | met | met | sign-off `constrained`, `slack` |
| port register skew at SS | 55.6 ps | 7.3 ps | 15.2 ps | sign-off `clocks` |
| clock slew at TT | 60 ps | 26.8 ps | 30.3 ps | sign-off `clocks` |
| partition insertion against the top's boundary registers | 30 ps | | -12.4 to -2.3 ps | `make check-clock-top` |
| SLVT share of cells | 32% | 0.13% | 0.58% | `make check-vt` |
| die area (outline at RTL freeze) | 8,270 um2, 45,545 um2 | 8,268.1 um2 | 45,541.0 um2 | sign-off `goals` |
| partition starting utilization, aspect | 56%, about 1.6:1 | 56%, 1.60:1 | | `scripts/check_floorplan.py` |
| channel between partitions | 10 um | | 9.96 um | `make check-floorplan-top` |
| global route, edges over the reserve at its end | none | none | none, also on the 1.0 and the probe bank's views | router log, run record [Routing margin at the top](runs/top_routing_margin.rst) |
| static drop, VDD | 2.5%, shared 0.5% and 2.0% | 0.35% | 1.74%, 2.10% with the bank's | sign-off `ir` |
| static drop, VSS | 2.5%, shared 0.5% and 2.0% | 0.29% | 1.81%, 2.09% with the bank's | sign-off `ir` |
| routing layers | M1 to M6, top M1 to M7, M8 and M9 supply | 0 nets above M6 | 0 nets above M7 | sign-off `routing` |
| DRC, LVS, router violations | 0 | 0 | 0 | sign-off `drc`, `lvs`, `routing` |
| stores a cycle | 4.0 | 4.0 | 4.0 | testbench, `+test=workload` |
| snoops a cycle | 1.0 | 1.0 | 1.0 | testbench, `+test=workload` |
| rows drained a cycle | 2.0 | 2.0 | 2.0 | testbench, `+test=workload` |
| snoop latency | 6 cycles | 5 | 5 | testbench, `+test=latency` |
| drain latency | 5 cycles | 4 | 4 | testbench, `+test=latency` |
| per-bank tag and epoch match | 1 cycle | 1 cycle: held in stage B1 and registered in B2, an assertion bound into every bank checked 60,589 moves from B1 to B2 in the 12 runs | | `make check-match` |
| hold buffers | at most 6,000 at all levels (release 1.1) | 408 | 1,181; 2,813 at all levels | final DEFs, `make release-table` |
| cells | about 22,000 a partition, 12,000 at the top; at most 125,000 at all levels (release 1.1) | 20,758 placed, 18,388 at synthesis | 36,854 placed, 27,160 at synthesis; 119,886 placed at all levels, fill, taps and endcaps aside | sign-off `size`, `placement` |
| SRAMs | 22 | 5 (64x64) | 22 | netlists |
| withdrawn 64x256 shape | none instanced | none | none | `scripts/check_withdrawn.py` at every synthesis |
| coverage of lines and branches | 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| mutants caught | 85%, control 70% | 30 of 30, 20 of 20 | 29 of 30, 17 of 20 | sign-off `mutants` |
| power on the workload | below release 1.0's (38.39 and 179.76 mW) | 38.25 mW | 179.08 mW | sign-off `power` |

The two drop analyses join at the partition's M6 supply pins. The bank's run
feeds the bank's grid at those pins as ideal supplies, so its figure is the
drop from the pins to its worst cell. The top's run draws each copy's whole
current (38.25 mW from the bank's run) at the middle of those pins and feeds
the grid at the bump points, and its worst drop lies at those pins. The
partition's drop therefore adds to the top's, and the sum of the two is held
against the requirements' 2.5% (Saker-WCB integration notes, section Supply).

### Release 1.1 against release 1.0

| figure | 1.0 | 1.1 |
|---|---|---|
| hold buffers at all levels | 27,198 | 2,813 |
| placed cells at all levels | 142,841 | 119,886 |
| cell area at all levels | 21,816 um2 | 20,360 um2 |
| power, bank and top | 38.39 and 179.76 mW | 38.25 and 179.08 mW |
| setup at SS, bank and top | +113.3 and +87.7 ps | +89.1 and +80.5 ps |
| hold at FF, bank and top | +8.2 and +4.7 ps | +11.1 and +8.7 ps |
| flat timing, setup and hold | +95.1 and +5.1 ps | +89.9 and +4.3 ps |
| top's global route, edges over the reserve | 12, and 116 after its repair | 0 and 0 |
| routed wire, scan wire at all levels | 1,158.8 and 76.0 mm | 1,201.1 and 113.6 mm |
| drop summed, VDD and VSS | 2.15% and 2.22% | 2.10% and 2.09% |
| clock insertion at SS, bank and top | 195.3 and 304.9 ps | 210.7 and 347.4 ps |

All 113 figures of each release, with the file and line that each comes from,
are in the run record [Release 1.1 against release 1.0](runs/release_1_1_figures.rst) (`make
release-figures`, `make release-table`). Power fell far less than the cells,
because the SRAMs draw 32.4 of the bank's 38.2 mW and the longer scan wire
switches with the flops in functional mode.

### Release 1.2 against 1.1

The sign-off figures come from the whole runs of `wcb_top` (record of
050bd87) and `wcb_top_eco` (record of 79bb30e), the worst paths from `make
worst-paths` and `make eco-worst-paths`, and flat timing from `make
check-flat` and `make eco-checks`. The full table is in the run record
[Zeroed L2 byte lanes ECO](runs/eco_lane_mask.rst).

| figure | release 1.1 (`wcb_top`) | release 1.2 (`wcb_top_eco`) |
|---|---|---|
| cells added, removed, resized, moved | | 531 (512 AND2x2, 19 BUFx4f; goal at most 1,000), 0, 0, 0 |
| nets rerouted | | 1,127 |
| setup at SS, functional and shift | +80.5 ps, +704.9 ps | +77.1 ps, +704.9 ps |
| hold at FF, functional and shift | +8.7 ps | +8.8 ps |
| flat setup at SS / hold at FF, functional | +89.9 / +4.3 ps | +88.7 / +4.9 ps |
| flat setup at SS / hold at FF, shift | +698.3 / +6.0 ps | +698.3 / +6.4 ps |
| worst path into the L2 output registers, setup / hold | +230.2 / +18.3 ps | +112.2 / +26.2 ps |
| worst path out of the L2 write ports, setup / hold | +284.5 / +50.9 ps | +285.5 / +51.1 ps |
| global route, edges over the reserve at its end | 0 | 0 |
| routed wire | 476,272 um | 482,616 um |
| power on the workload | 179.08 mW | 179.22 mW |
| static drop VDD / VSS, top alone and summed with the bank's | 1.74 / 1.81%, 2.10 / 2.09% | 1.74 / 1.81%, 2.10 / 2.09% |
| DRC, LVS, router violations | 0 | 0 |
| disabled bytes not zero, patched testbench | fails all 12 runs (`make eco-bench-old-rtl`) | passes all 12 runs on the RTL and both netlists |
| turnaround, 4 threads | 137.8 s to rebuild the top from synthesis | 35.6 s from the routed 1.1 top to GDS |

![The top's spine after the ECO](doc/images/wcb_top_eco_cells.png)

The picture shows the spine of the ECO's top between the partitions (grey
bars), with the L2 output registers in green, the 512 mask gates in red and
the 19 enable buffers in blue at both ends, and the cells of release 1.1 in
light grey (`make eco-picture`).

Rates, latencies, coverage (100% of lines and branches) and mutants (29 of 30,
17 of 20) are those of release 1.1. Equivalence of the ECO's final netlist with
the patched synthesis and with the patched RTL passed (sign-off `equiv` and
`rtl`), and every own check of the routed top passed on the ECO's top.

### The 1 GHz grade against 900 MHz

Sign-off figures of the release run of 1.3 from a new clone of c3a5649
(`wcb_bank` and `wcb_top_eco` for 900 MHz, `wcb_bank_1ghz` and `wcb_top_1ghz`
for 1 GHz), which equal those of the record runs of 050bd87, 79bb30e and the
working build of 27a70f9. Slack in ps; flat timing, worst paths by group and the starting point
are in the run records [1 GHz grade timing ECO](runs/grade_1ghz_eco.rst) and
[Starting point of the 1 GHz grade](runs/grade_1ghz_start.rst).

| figure | wcb_bank (900 MHz) | wcb_bank_1ghz | wcb_top_eco (900 MHz) | wcb_top_1ghz |
|---|---|---|---|---|
| setup at SS, functional | +89.1 | +22.6 | +77.1 | +5.8 |
| setup at SS, shift | +4645.1 | +4646.8 | +704.9 | +593.9 |
| hold at FF, functional | +11.1 | +11.1 | +8.8 | +1.3 |
| hold at FF, shift | +11.1 | +11.1 | +8.8 | +1.3 |
| cells added | – | 0 | 531 | 5 |
| cells removed | – | 0 | 0 | 0 |
| cells resized | – | 2 | 0 | 164 |
| cells moved | – | 1 | 0 | 2 |
| nets rerouted | – | 3 | 1127 | 427 |
| power on the workload (mW) | 38.25 | 42.40 | 179.22 | 198.73 |
| leakage (mW) | 0.676 | 0.677 | 0.316 | 0.318 |
| static drop VDD / VSS (%) | 0.354 / 0.286 | 0.392 / 0.316 | 1.743 / 1.808 | 1.933 / 2.005 |
| routed wire (um) | 181,196 | 181,195 | 482,616 | 482,603 |
| clock insertion at SS (ps) | 210.7 | 210.7 | 347.7 | 348.9 |
| port skew (ps) | 7.3 | 7.3 | 15.3 | 32.6 |
| DRC, router violations | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| mutants caught, all / control (%) | 100.0 / 100.0 | 93.3 / 100.0 (100.0 / 100.0 with the directed bench) | 96.7 / 85.0 | 93.3 / 85.0 (96.7 / 85.0 with the directed bench) |
| SLVT share of the level's cells (%) | 0.13 | 0.14 | 0.57 | 1.00 |
| global route overflow at the end (tracks) | 0 | none added | 0 at the 1.1 top, none added by the ECO | none added |
| turnaround at 4 threads | 112 s from synthesis to views, with the top's synthesis | ECO 16 s, GDS and views 30 s | 137.8 s for the 1.1 top from synthesis to GDS, 35.6 s for the ECO | ECO, final report and GDS 93 s |
| lines / branches covered (%) | 100 / 100 | 100 / 100 | 100 / 100 | 100 / 100 |
| store, drain, snoop rate per cycle | 4, 2, 1 | 4, 2, 1 | 4, 2, 1 | 4, 2, 1 |
| drain, snoop latency (cycles) | 4, 5 | 4, 5 | 4, 5 | 4, 5 |

![The 1 GHz top's spine after the timing ECO](doc/images/wcb_top_1ghz_cells.png)

The picture shows the spine of the 1 GHz top between the partitions (grey
bars): cells swapped to SLVT in green, sized cells in red, and the clock and
hold buffers in blue; the unchanged cells of release 1.2 are light grey (`make
grade-picture`).

Flat timing on both levels' sign-off parasitics (`make grade-checks`): setup
+16.7 ps at SS and hold +1.27 ps at FF in the functional mode, +593.9 and
+1.27 ps in shift. The drop summed with the bank's is 2.33% on VDD and 2.32%
on VSS against 2.5%. SLVT is 0.14% of the bank's cells, 1.00% of the top's
and 0.41% of all. Both grades have the same outline, pins, bump points and
clock trees; the partition insertion check passed with 28.4 ps against 30.

### Size

The design has 119,886 placed cells: four copies of the bank at 20,758 and
the top at 36,854, fill, tap and endcap cells and macros aside. The
requirements estimated about 100,000 with `ENTRIES` at 32. Synthesis gives
100,712 cells, near that total but split otherwise: the bank has 18,388
against 22,000, and the top 27,160 against 12,000. The top is larger because
its drain row slots (6,370 register bits in the two L2 arbiters), store port
queues (2,348) and crossbar registers (818) hold 9,536 flops that the
estimate left out. The layout adds 20,130 cells, 2,813 of them hold buffers,
and removes 956 synthesized ones (`make cell-table`).
Nothing was padded or cut to meet the estimate
(Saker-WCB design specification, section Size).

## What is closed and what is open

Closed:

- Release 1.3: all five levels passed `signoff run --release` in one `make
  signoff` from a new clone of c3a5649, every figure within the record, the
  own checks passed on both grades and `make handoff` delivered both grades
  (run record [Release 1.3 sign-off](runs/release_signoff_1_3.rst)).
- The 1 GHz grade: `wcb_bank_1ghz` and `wcb_top_1ghz` passed their whole
  sign-off runs with the grade's locked limits, with [frozen] tables that keep
  the 900 MHz ports, pins, pin order, outline, logic, clock tree and placement
  but for the listed cells (run record [1 GHz grade timing ECO](runs/grade_1ghz_eco.rst)).
  The own checks passed on the grade with its constraints and period (`make
  grade-checks`): flat timing in both modes at SS and FF on both levels'
  sign-off parasitics, clock insertion against the partitions, scan shift
  through 4 and 21 chains, the four-state reset at 1.000 ns, SLVT share,
  floorplan and feed points.
- `make handoff` delivered the grade's views under `build/handoff/1ghz`
  beside the 900 MHz grade's, each SDC read back within 0 ps of its level's
  sign-off, the manifest naming `wcb_bank_1ghz` and `wcb_top_1ghz`.
- The grade's static drop: 0.392% in the bank (0.45% allowed) and 2.004% at the
  top (2.05%) before the first ECO round, with the SRAM estimates scaled to
  1 GHz and the top drawing the 1 GHz bank's power.
- Release 1.2: all three levels passed `signoff run --release` at commit
  79bb30e with nothing pending, every figure within the record, and `make
  handoff` delivered the ECO's top, read back against its sign-off.
- Disabled L2 byte lanes are zero from release 1.2, in every write on both
  channels and after every reset. The patched testbench checks it on every L2
  write and fails on release 1.1's RTL in all 12 runs. The bank, the 1.1 top
  and their sign-offs stand as released.
- Release 1.1: both levels passed `signoff run --release` at commit a14aecf,
  with nothing pending, the die-area goals met and every figure within the
  record. `signoff/pending` then was empty; it now holds the 1 GHz grade's
  open items below as project rows (`grade_1ghz:*`).
- The release targets of 1.1: 2,813 hold buffers at all levels (at most
  6,000), 119,886 placed cells (at most 125,000), power below release 1.0's at
  both levels, every limit and goal met, and latencies, rates, coverage,
  mutants, scan shift, flat timing and the withdrawn shape as in 1.0.
- The top's global route ends with no gcell edge over the routing reserve,
  with the 1.1 bank's views, the released ones and those of the scan leaf
  probe (run record [Routing margin at the top](runs/top_routing_margin.rst)). The failures of the probe were port nets
  beside M7 straps stepping sideways over the partitions, and the release's
  overflow came from placement halos that left global placement 81% of the
  spine's rows.
- The scan chains are stitched again by clock leaf after the tree at both
  levels, the bank's SRAM clocks are tapped at the tree's root, and the bank's
  inputs from top registers have a 20 ps budget (run record [Bank hold buffers after the leaf re-stitch, SRAM tap and input budget](runs/bank_hold_recovery.rst)).
  The top's tree did not balance the store ports' gated subtrees (open items
  below).
- The testbench is that of release 1.0, unchanged, and passes its 12 runs on
  both levels. The RTL is frozen.
- The own checks pass on the routed levels: scan shift through all 4 bank
  chains and 21 top chains, the four-state reset simulation, flat timing,
  clock insertion across the hierarchy, SLVT share, both floorplans and the
  bump feed points. The one-cycle tag and epoch match is checked on the RTL
  in CI (`make check-match`).
- `make handoff` writes and checks every view of both levels, now with an SDC
  for each mode and corner, and reads each back into the timer with the
  sign-off's slack to 0 ps. In the release build it ran at commit 36328f5,
  which mends the hand-off alone, and the whole command passed at 3cebe62.

Open and known weaknesses:

- The top's L2 ready inputs into the outstanding-write counters close at
  +5.8 ps at SS in the sign-off (+8.8 ps in `make worst-paths` on the same
  parasitics), under the 10 ps that the plan
  counts as passing for every class; the ripple of seven FAx1 full adders has
  no faster cell, and the counters' clock already takes the most delay that
  the port skew and partition insertion bounds allow. The top's worst hold at
  FF is +1.3 ps, from the slot counters into the counters' low bits, against
  the 4 ps that the ECO aimed at on its own estimate, and flat hold is
  +1.27 ps. Both pass sign-off and stay listed.
- Two mutants of the bank that the locked testbench catches at 900 MHz
  survive it at 1.000 ns (numbers 7 and 12 of the draw, in the bank's report
  and age logic), and the top's testbench catches 28 of 30 against 29 at
  900 MHz. The directed drain-trigger bench (`tests/bench/wcb_drain_tb.sv`),
  an extra bench of both grade levels, catches the bank's two and the top's
  26, but a release counts the locked testbench alone, so the release
  figures stay at 28 of 30. The top's mutant 0 changes no port (run record
  [Surviving mutants of the 1 GHz grade](runs/grade_1ghz_mutants.rst)).
- The locked testbench's reference model matches L2 bytes to stores by value,
  which fails a correct design once one byte has 256 or more unmatched values
  behind a long drain stall; the bank's mutant 7 is caught at 900 MHz only
  through that. Its register check also fails a STATUS or COMP_UNKNOWN read
  that the core domain served just before a core reset (seed 30 of
  `test=random_resets` fails on the unchanged RTL; the signed-off seeds
  pass). The testbench is locked, so both stand (same run record).
- The grade's ECO sessions in the router count the port budgets from another
  register than the sign-off's timer, so their port-path slack reads up to
  25 ps off the sign-off; the bank's `dr_valid` output was sized on that
  estimate although the sign-off's timer read +13.2 ps before the change.

- The top's routing margin is small. The spine's rows are 80.5% full at
  global route, and trials with small changes ended with one to five edges
  over the reserve. A change that adds cells to the spine must be routed again
  before it is taken (Saker-WCB top floorplan, section Spine utilization).
- Some of the 2,813 hold buffers protect endpoints that would meet hold at the
  sign-off's parasitics without them, because the flow repairs on its own
  estimate with a margin. The top's store ports keep 382 buffers between
  registers behind different clock gates (368 in 1.0). The tree's skew bound
  of 40 ps was set so that the tree builder would balance the gated subtrees
  against the free leaves, and in release 1.1 it did not (median skew from
  launch to capture 31.5 ps over those endpoints). The log SRAMs' pins took 64
  (41 in 1.0), because their clock was not tapped earlier. The top's inputs
  keep a minimum input delay of 0 until the integration states one (run
  record [Release 1.1 against release 1.0](runs/release_1_1_figures.rst), section Hold buffers that remain).
- The bank's SRAM clock lead comes from the root of its tree for every SRAM,
  about 90 ps at SS, and costs the write pins' setup; the lead setting chose no
  other tap.
- The top's clock tree no longer takes the double-spacing rule, so its nets
  lie closer to their neighbours; no limit asks for the rule and no check
  judges coupling.
- Four mutants of the top's draw survive, as in 1.0. Sequential equivalence of
  each with the design at the top's ports stayed undecided
  (run record [Equivalence of the top's surviving mutants](runs/top_mutants_equiv.rst)). They stay listed as surviving.
- In release 1.1, bytes of an L2 write whose enable is low can carry bytes of
  earlier stores, also from before a core reset, and the interface document
  asks the L2 to drop them. Release 1.2 zeroes them.
- Release 1.2's ECO moved 91 of its 512 gates more than 12 rows from their
  registers, since the spine's rows near the L2 pins are full, and ran no
  timing repair beyond its 19 enable buffers, because the global routes left
  no violation. The top's worst setup path, `l2_wr1_ready` to
  `u_l2_arbiter1.in_flight[6]`, lost 3.4 ps without a change to its cells,
  and the cause was not traced.
- The directed case of the patched testbench makes its first L2 write 23
  cycles after the core reset ends, and the sign-off's bench starts the macros
  at zero, so only the four-state simulator sees rows that were never written.
- The partition's timing views, and the own flat timing of the top, read
  the router's extraction of the bank, which has about 9% more wire
  capacitance than the sign-off's own.
- The flow's own drop estimate (`make top-ir`) reads about a third of the
  sign-off figure and serves only to compare grids.

A miss of a sign-off check or of an own check would stand in
`signoff/pending` with its figure. No sign-off check fails now; the rows of
`signoff/pending` are the project's own (`grade_1ghz:*`): the top's setup
margin, its hold margin and the surviving mutants of both grade levels. The grade is signed off at 1.000 ns by sign-off's limits;
with the plan's 10 ps on every class it would hold at about 1.005 ns. The run
records are in [runs/](runs/README.rst), whose table gives each decisive run.

## Building and testing

The test command is `make ci`, which `.ci/run` calls from an empty home. It
runs the project's own checks and their failures on bad inputs, the bank's
flow through global placement with its constraint, macro and supply checks,
the equivalence proof of the bank's netlist after its first global placement
(`3_3_place_gp`, chains stitched by location, before the clock tree and the
leaf re-stitch; the final netlists are proved by the sign-off's `equiv`), the
early sign-off of both levels,
and the function groups of the sign-off command (lock, design, bench,
coverage, mutants) on every 900 MHz level, the ECO's after `make eco-src` has patched its copy, the same groups but mutants on the two 1 GHz levels, whose RTL and testbench are those of `wcb_bank` and `wcb_top_eco` and whose bench and coverage groups also run the directed drain-trigger bench (their mutants run in their whole sign-off), and the patched testbench in the simulator on the patched RTL and on release 1.1's.

| command | what it does |
|---|---|
| `make ci` | everything that continuous integration runs, about 20 minutes (`.ci/run` took 17.2 min on a clean clone of 52578d3 with an empty home, beside the record runs) |
| `make signoff SIGNOFF_FLAGS=--release` | the release: as `make signoff`, with the release bars on both whole runs (`--record` writes `runs/signoff.csv` instead of comparing) |
| `make signoff` | both 900 MHz levels from a clean checkout to GDS, then the release 1.2 ECO on the routed top and the 1 GHz grade's ECOs, the sign-off command on all five levels, the own checks on every top and the hand-off views of both grades |
| `make eco-src`, `make eco-gds`, `make eco-signoff` | the patched RTL and testbench copied to `build/wcb_top_eco/src`, the ECO on the routed 1.1 top to GDS, and its whole sign-off |
| `make bank-1ghz-gds`, `make bank-1ghz-views`, `make bank-1ghz-signoff` | the 1 GHz grade's timing ECO on the routed 1.1 bank to GDS, its views, and its whole sign-off |
| `make top-1ghz-gds`, `make top-1ghz-signoff` | the 1 GHz grade's timing ECO on the routed 1.2 top with the 1 GHz bank's views, and its whole sign-off |
| `make grade-checks`, `make grade-flat-bank-round`, `make grade-boundary` | the own checks of the routed top on the 1 GHz grade, the 1 GHz bank timed flat in the 1.2 top, and the top's side of each bank interface at 1.000 ns |
| `make eco-checks`, `make eco-worst-paths` | the own checks of the routed top and the worst paths of each group, on the ECO's top |
| `make eco-bench-sim`, `make eco-bench-old-rtl` | the patched testbench in the simulator on the patched RTL, and on release 1.1's RTL, where every run must fail (both in CI) |
| `make checks-routed` | the own checks of the routed levels: SLVT share, scan shift, clock insertion across the hierarchy, flat timing, top floorplan, bump feed points |
| `make model` | the two protocol models and the model mutant, outside CI |
| `make cell-table`, `make worst-paths`, `make hold-buffers` | cells by class and unit, the worst path of each group, hold buffers by endpoint, on the final databases |
| `make release-figures`, `make release-table` | the figures of a build as one CSV with the source of each, and two releases' figures side by side with the release targets judged |
| `make top-congestion`, `make top-utilization` | a map of the top's global-routing edges over the reserve, and the spine rows' standard-cell utilization at each stage |
| `make check-match` | the one-cycle tag and epoch match, an assertion bound into every bank over the 12 testbench runs (in CI) |
| `make mutant-equiv-NAME` | sequential equivalence of a surviving mutant with the design, outside CI |
| `make handoff`, `make handoff-900mhz` | database, DEF, GDS, LEF, Liberty by corner, netlists, SPEF by corner and SDC by mode and corner of both levels of each grade under `build/handoff/900mhz` and `build/handoff/1ghz` (the 900 MHz grade alone), with a manifest and a guide. It fails on a missing or empty view, or on SDC slack more than 1 ps from sign-off's |

The build needs the installed `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`,
OpenROAD, OpenSTA, KLayout, Verilator and, for `make model`, the Debian
package rumur. The synthesis, layout, simulation and equivalence tools, with
their versions and the step each one runs, are listed in
[tools/README.rst](tools/README.rst). `make kit` copies the ASAP7 platform
into `build/kit` without the withdrawn 64x256 SRAM shape, and every synthesis
fails on a netlist that instances it.

An earlier release builds from its commit with the same `make signoff`:
79bb30e for release 1.2, a14aecf for 1.1 and 43a78fe for 1.0. Each needs an
empty build folder of its own.

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | design specification: pipeline, sizes, floorplan derivation, clocking, RTL freeze |
| [doc/interface.rst](doc/interface.rst) | ports, registers, requests that meet, resets |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [doc/floorplan.rst](doc/floorplan.rst) | top floorplan, pins, power grid and bumps, partition clock tree |
| [doc/integration.rst](doc/integration.rst) | integration notes for the team that instances `wcb_top`: views, clocks, budgets, supply, resets, scan |
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.2, 1.1 and 1.0: what changed, sign-off runs, hand-off, figures, open items, rebuilding |
| [doc/models.rst](doc/models.rst) | protocol models and what they leave out |

The RTL is frozen. A later change needs a reason from a report, a review or a
failing test.
