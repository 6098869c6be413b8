# Saker-WCB

Saker-WCB is the write-combining buffer of one four-core cluster: a
store-coalescing write buffer and coherence agent in ASAP7 at 900 MHz. Four
store ports feed four line-interleaved banks of 32 entries each, which merge
16 B stores into 64 B lines and drain them as 32 B rows over two L2 write
channels. A snoop front end answers the cluster interconnect, and a lazy
invalidation log of 512 lines is walked on acquire to send bulk invalidates
to the L1s. The bank is the hardened partition `wcb_bank`, placed four times
and mirrored around the spine of the top level `wcb_top`.

![Routed wcb_bank partition](doc/images/wcb_bank_routed.png)

## Targets and results

Setup at SS (0.63 V, 100 C), hold at SS and FF, with 5% OCV, 30 ps setup and
10 ps hold uncertainty. The bank's figures come from its whole sign-off run of
commit 622ee27 and the top's from its third whole run, of commit 3bcc8c1
(layout of commit 09ff114); both ended in SIGNOFF PASS, and a further whole
run of the top at commit a3f1a39 passed with its figures compared to the
record. The own checks were
run on the same layouts. Figures through an SRAM rest on the SRAMs'
typical-only views, and power and drop on estimated SRAM power, so they are
estimates.

| target | limit | wcb_bank | wcb_top | from |
|---|---|---|---|---|
| clk_core setup slack at SS | 1.111 ns (900 MHz) | +113.3 ps | +87.7 ps | sign-off `slack` |
| hold slack at FF | 0 | +8.2 ps | +4.7 ps | sign-off `slack` |
| flat timing across the hierarchy, func and shift, SS and FF | 0 | | setup +95.1 ps, hold +5.1 ps | `make check-flat` |
| port budgets: stores 445 ps, snoop 555 ps, L2 500 ps, L1 445 ps, register port 50% | met | met | met | sign-off `constrained`, `slack` |
| port register skew at SS | 55.6 ps | 7.9 ps | 10.7 ps | sign-off `clocks` |
| clock slew at TT | 60 ps | 26.0 ps | 32.9 ps | sign-off `clocks` |
| partition insertion against the top's boundary registers | 30 ps | | -5.4 to +10.0 ps | `make check-clock-top` |
| SLVT share of cells | 32% | 0.41% | 0.26% | `make check-vt` |
| partition starting utilization, aspect | 56%, about 1.6:1 | 56%, 1.60:1 | | `scripts/check_floorplan.py` |
| channel between partitions | 10 um | | 9.96 um | `make check-floorplan-top` |
| static drop per rail | 2.5%, shared 0.5% and 2.0% | 0.40% VDD, 0.42% VSS | 1.75% VDD, 1.81% VSS | sign-off `ir` |
| routing layers | M1 to M6, top M1 to M7, M8 and M9 supply | 0 nets above M6 | 0 nets above M7 | sign-off `routing` |
| DRC, LVS, router violations | 0 | 0 | 0 | sign-off `drc`, `lvs`, `routing` |
| stores a cycle | 4.0 | 4.0 | 4.0 | testbench, `+test=workload` |
| snoops a cycle | 1.0 | 1.0 | 1.0 | testbench, `+test=workload` |
| rows drained a cycle | 2.0 | 2.0 | 2.0 | testbench, `+test=workload` |
| snoop latency | 6 cycles | 5 | 5 | testbench, `+test=latency` |
| drain latency | 5 cycles | 4 | 4 | testbench, `+test=latency` |
| per-bank tag and epoch match | 1 cycle | 1 cycle for the 60,589 stores that reached a bank in the RTL's 12 runs, +179.0 ps slack | | `make check-match`, `make worst-paths` |
| cells | about 22,000 a partition, 12,000 at the top | 24,488 placed, 18,388 at synthesis | 44,889 placed, 27,213 logic cells at synthesis; 142,841 placed at all levels, fill cells aside | sign-off `size`, `placement` |
| SRAMs | 22 | 5 (64x64) | 22 | netlists |
| withdrawn 64x256 shape | none instanced | none | none | `scripts/check_withdrawn.py` at every synthesis |
| coverage of lines and branches | 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| mutants caught | 85%, control 70% | 30 of 30, 20 of 20 | 29 of 30, 17 of 20 | sign-off `mutants` |
| power on the workload | | 38.4 mW | 179.8 mW | sign-off `power` |

## What is closed and what is open

Closed:

- Both levels are signed off: `wcb_bank` and `wcb_top` each gave SIGNOFF PASS
  in a whole run from a clean build, and `signoff/pending` is empty.
- The RTL of both levels is frozen, the testbench passes its 12 runs on both
  levels in Verilator and in the simulator, and both protocol models end
  without error within five minutes.
- The own checks pass on the routed levels: scan shift through all 4 bank
  chains and 21 top chains, the four-state reset simulation, flat timing,
  clock insertion across the hierarchy, SLVT share, both floorplans and the
  bump feed points.

Open and known weaknesses:

- Four mutants of the top's draw survive. Run in lockstep with the design
  through the 12 runs and further stress cases, none of them changed an
  output in any cycle, so no test at the ports can catch them. They are not
  proven equivalent (`runs/top_signoff_second.rst`).
- Bytes of an L2 write whose enable is low can carry bytes of earlier stores,
  also from before a core reset. The interface document leaves them undefined
  and asks the L2 to drop them.
- The flow's own drop estimate (`make top-ir`) reads about a third of the
  sign-off figure and serves only to compare grids.

A miss of a sign-off check or of an own check would stand in
`signoff/pending` with its figure; there is none now, and the items above
are weaknesses that no check fails on. The run records are in `runs/`, whose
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
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, the own checks and the hand-off views |
| `make checks-routed` | the own checks of the routed levels: SLVT share, scan shift, clock insertion across the hierarchy, flat timing, top floorplan, bump feed points |
| `make model` | the two protocol models and the model mutant, outside CI |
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
| [doc/integration.rst](doc/integration.rst) | integration notes |
| [doc/models.rst](doc/models.rst) | protocol models and what they leave out |

The RTL is frozen. A later change needs a reason from a report, a review or a
failing test.
