# Saker-WCB

Saker-WCB is the write-combining buffer of one four-core cluster: a
store-coalescing write buffer and coherence agent in ASAP7 at 900 MHz. Four
store ports feed four line-interleaved banks of 32 entries each, which merge
16 B stores into 64 B lines and drain them as 32 B rows over two L2 write
channels. A snoop front end answers the cluster interconnect, and a lazy
invalidation log of 512 lines is walked on acquire to send bulk invalidates
to the L1s. The bank is the hardened partition `wcb_bank`, placed four times
and mirrored around the spine of the top level `wcb_top`.

Release 1.0 is commit 43a78fe. Both levels passed `signoff run --release`
in one `make signoff` from a new clone of that commit with an empty build
folder (run record [Release 1.0 sign-off](runs/release_signoff.rst)), and the hand-off views, their manifest
and the integration notes come from that build. The release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

| wcb_bank, routed | wcb_top, routed, supply grid hidden |
|---|---|
| ![Routed wcb_bank partition](doc/images/wcb_bank_routed.png) | ![Routed wcb_top with the supply grid hidden](doc/images/wcb_top_routed.png) |

The top picture shows the four partitions, the two log SRAMs and the spine's
signal wiring, with the M7 to M9 supply grid left out; the strip below it
magnifies 8 x 2 um of the spine (`make top-routed-picture`). The placed top
is in [doc/images/wcb_top_placed.png](doc/images/wcb_top_placed.png).

## Targets and results

Every figure in this table comes from commit 43a78fe: the sign-off figures
from its release run (run record [Release 1.0 sign-off](runs/release_signoff.rst)), the own checks from the
same command on the same layouts, and the analysis records from the final
databases, which are byte for byte those of the release build. The layouts
are unchanged since commit 09ff114 (top) and 622ee27 (bank). Setup is at SS
(0.63 V, 100 C) and hold at FF, with 5% OCV, 30 ps setup and 10 ps hold
uncertainty. Figures through an SRAM rest on the SRAMs' typical-only views,
and power and drop on estimated SRAM power, so they are estimates.

| target | limit | wcb_bank | wcb_top | from |
|---|---|---|---|---|
| clk_core setup slack at SS | 1.111 ns (900 MHz) | +113.3 ps | +87.7 ps | sign-off `slack` |
| hold slack at FF | 0 | +8.2 ps | +4.7 ps | sign-off `slack` |
| worst setup and hold path of each group (ports, SRAM read, tag match, drain, crossbar, snoop gather, log, register crossing) | 0 | all met | all met | `make worst-paths`, run record [Worst paths by group on the routed levels](runs/worst_paths.rst) |
| flat timing across the hierarchy, func and shift, SS and FF | 0 | | setup +95.1 ps, hold +5.1 ps | `make check-flat` |
| port budgets: stores 445 ps, snoop 555 ps, L2 500 ps, L1 445 ps, register port 50% | met | met | met | sign-off `constrained`, `slack` |
| port register skew at SS | 55.6 ps | 7.9 ps | 10.7 ps | sign-off `clocks` |
| clock slew at TT | 60 ps | 26.0 ps | 32.9 ps | sign-off `clocks` |
| partition insertion against the top's boundary registers | 30 ps | | -5.4 to +10.0 ps | `make check-clock-top` |
| SLVT share of cells | 32% | 0.41% | 0.26% | `make check-vt` |
| die area (outline at RTL freeze) | 8,270 um2, 45,545 um2 | 8,268.1 um2 | 45,541.0 um2 | sign-off `goals` |
| partition starting utilization, aspect | 56%, about 1.6:1 | 56%, 1.60:1 | | `scripts/check_floorplan.py` |
| channel between partitions | 10 um | | 9.96 um | `make check-floorplan-top` |
| static drop, VDD | 2.5%, shared 0.5% and 2.0% | 0.40% | 1.75%, 2.15% with the bank's | sign-off `ir` |
| static drop, VSS | 2.5%, shared 0.5% and 2.0% | 0.42% | 1.81%, 2.22% with the bank's | sign-off `ir` |
| routing layers | M1 to M6, top M1 to M7, M8 and M9 supply | 0 nets above M6 | 0 nets above M7 | sign-off `routing` |
| DRC, LVS, router violations | 0 | 0 | 0 | sign-off `drc`, `lvs`, `routing` |
| stores a cycle | 4.0 | 4.0 | 4.0 | testbench, `+test=workload` |
| snoops a cycle | 1.0 | 1.0 | 1.0 | testbench, `+test=workload` |
| rows drained a cycle | 2.0 | 2.0 | 2.0 | testbench, `+test=workload` |
| snoop latency | 6 cycles | 5 | 5 | testbench, `+test=latency` |
| drain latency | 5 cycles | 4 | 4 | testbench, `+test=latency` |
| per-bank tag and epoch match | 1 cycle | 1 cycle: held in stage B1 and registered in B2, an assertion bound into every bank checked 60,589 moves from B1 to B2 in the 12 runs; match path +179.0 ps at SS | | `make check-match`, `make worst-paths` |
| cells | about 22,000 a partition, 12,000 at the top | 24,488 placed, 18,388 at synthesis | 44,889 placed, 27,229 at synthesis; 142,841 placed at all levels, fill, taps and endcaps aside | sign-off `size`, `placement`, `make cell-table` |
| SRAMs | 22 | 5 (64x64) | 22 | netlists |
| withdrawn 64x256 shape | none instanced | none | none | `scripts/check_withdrawn.py` at every synthesis and on both final netlists |
| coverage of lines and branches | 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| mutants caught | 85%, control 70% | 30 of 30, 20 of 20 | 29 of 30, 17 of 20 | sign-off `mutants` |
| power on the workload | | 38.4 mW | 179.8 mW | sign-off `power` |

The two drop analyses join at the partition's M6 supply pins. The bank's run
feeds the bank's grid at those pins as ideal supplies, so its figure is the
drop from the pins to its worst cell. The top's run draws each copy's whole
current (38.4 mW from the bank's run) at the middle of those pins and feeds
the grid at the bump points, and its worst drop lies at those pins. The
partition's drop therefore adds to the top's, and the sum of the two is held
against the requirements' 2.5% (Saker-WCB integration notes, section Supply).

### Size

The design has 142,841 placed cells: four copies of the bank at 24,488 and
the top at 44,889, fill, tap and endcap cells and macros aside. The
requirements estimated about 100,000 with `ENTRIES` at 32. Synthesis gives
100,781 cells, near that total but split otherwise: the bank has 18,388
against 22,000, and the top 27,229 against 12,000. The top is larger because
its drain row slots (6,370 register bits in the two L2 arbiters), store port
queues (2,348) and crossbar registers (818) hold 9,536 flops that the
estimate left out. The layout adds 42,984 cells, 27,198 of them hold buffers
(19% of the placed cells). Nothing was padded or cut to meet the estimate.
`make cell-table` counts every cell by class and unit
(run record [Cell accounting of both levels](runs/cell_accounting.rst)), and the plan gives the corrected size
(Saker-WCB design specification, section Size).

## What is closed and what is open

Closed:

- Release 1.0: both levels passed `signoff run --release` at commit
  43a78fe, with nothing pending, the die-area goals met and every figure
  within the record. `signoff/pending` is empty.
- The outline of both levels is that of RTL freeze, now held by goals in the
  limits. The whole sign-off of both levels at commit 0305913, which wrote
  the record, passed with the same figures (run record [Whole sign-off of both levels under the outline goals](runs/closing_signoff.rst)).
- The RTL of both levels is frozen, the testbench passes its 12 runs on both
  levels in Verilator and in the simulator, and both protocol models end
  without error within five minutes.
- The own checks pass on the routed levels: scan shift through all 4 bank
  chains and 21 top chains, the four-state reset simulation, flat timing,
  clock insertion across the hierarchy, SLVT share, both floorplans and the
  bump feed points. The one-cycle tag and epoch match is checked on the RTL
  in CI (`make check-match`).
- `make handoff` writes and checks every view of both levels, and reads the
  SDC of each mode back into the timer with the sign-off's slack to 0 ps.

Open and known weaknesses:

- Hold buffers are 27,198 of the 142,841 placed cells, most of them on scan
  hops between flops on different clock-tree leaves, since the chains are
  stitched before the tree is built (run record [Hold buffers by the endpoint that they protect](runs/hold_buffers.rst)). Stitching the
  chains again by leaf after the tree, an earlier SRAM clock tap in the bank
  and a 20 ps minimum input delay at the bank's inputs would save an
  estimated 12,000. None is in this release, because each changes both
  layouts; they are the first target of area and power recovery after it.
  A first probe, off by default (`SCAN_LEAF_STITCH=1`), re-stitched the
  bank's chains by leaf after the tree: its hold buffers fell from 4,153 to
  1,367 with setup (+96.7 ps) and hold (+11.0 ps) met and the chains
  shifting, but the top then failed global route, with its own chains
  re-stitched and also with the new bank views alone
  (run record [Scan chains stitched by clock leaf](runs/scan_leaf_probe.rst)).
- Four mutants of the top's draw survive. Run in lockstep with the design
  through the 12 runs and further stress cases, none of them changed an
  output. Sequential equivalence of each with the design at the top's ports
  stayed undecided within 22 to 30 minutes (no difference within 22 steps);
  the crossbar mutant was proved equal at its own unit behind a wrapper of
  what the top can see, and the bank and log mutants were not
  (run record [Equivalence of the top's surviving mutants](runs/top_mutants_equiv.rst)). They stay listed as surviving.
- Bytes of an L2 write whose enable is low can carry bytes of earlier stores,
  also from before a core reset. The interface document leaves them undefined
  and asks the L2 to drop them.
- The partition's timing views, and the own flat timing of the top, read
  the router's extraction of the bank, which has about 9% more wire
  capacitance than the sign-off's own. Only the bank's sign-off times the
  bank with the sign-off's extraction.
- The flow's own drop estimate (`make top-ir`) reads about a third of the
  sign-off figure and serves only to compare grids.

A miss of a sign-off check or of an own check would stand in
`signoff/pending` with its figure; there is none now, and the items above
are weaknesses that no check fails on. The run records are in [runs/](runs/README.rst), whose
table gives each decisive run.

## Building and testing

The test command is `make ci`, which `.ci/run` calls from an empty home. It
runs the project's own checks and their failures on bad inputs, the bank's
flow through global placement with its constraint, macro and supply checks,
the equivalence proof of the placed bank, the early sign-off of both levels,
and the function groups of the sign-off command (lock, design, bench,
coverage, mutants) on both levels.

| command | what it does |
|---|---|
| `make ci` | everything that continuous integration runs, about 13 minutes |
| `make signoff SIGNOFF_FLAGS=--release` | the release: as `make signoff`, with the release bars on both whole runs (`--record` writes `runs/signoff.csv` instead of comparing) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, the own checks and the hand-off views |
| `make checks-routed` | the own checks of the routed levels: SLVT share, scan shift, clock insertion across the hierarchy, flat timing, top floorplan, bump feed points |
| `make model` | the two protocol models and the model mutant, outside CI |
| `make cell-table`, `make worst-paths`, `make hold-buffers` | cells by class and unit, the worst path of each group, hold buffers by endpoint, on the final databases |
| `make check-match` | the one-cycle tag and epoch match, an assertion bound into every bank over the 12 testbench runs (in CI) |
| `make mutant-equiv-NAME` | sequential equivalence of a surviving mutant with the design, outside CI |
| `make handoff` | database, DEF, GDS, LEF, Liberty by corner, netlists, SPEF by corner and SDC by mode of both levels under `build/handoff`, with a manifest and a guide. It fails on a missing or empty view, or on SDC slack more than 1 ps from sign-off's |

The build needs the installed `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`,
OpenROAD, OpenSTA, KLayout, Verilator and, for `make model`, the Debian
package rumur. The synthesis, layout, simulation and equivalence tools, with
their versions and the step each one runs, are listed in
[tools/README.rst](tools/README.rst). `make kit` copies the ASAP7 platform
into `build/kit` without the withdrawn 64x256 SRAM shape, and every synthesis
fails on a netlist that instances it.

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | design specification: pipeline, sizes, floorplan derivation, clocking, RTL freeze |
| [doc/interface.rst](doc/interface.rst) | ports, registers, requests that meet, resets |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [doc/floorplan.rst](doc/floorplan.rst) | top floorplan, pins, power grid and bumps, partition clock tree |
| [doc/integration.rst](doc/integration.rst) | integration notes for the team that instances `wcb_top`: views, clocks, budgets, supply, resets, scan |
| [doc/release_notes.rst](doc/release_notes.rst) | release 1.0: contents, sign-off runs, hand-off, figures, open items, rebuilding |
| [doc/models.rst](doc/models.rst) | protocol models and what they leave out |

The RTL is frozen. A later change needs a reason from a report, a review or a
failing test.
