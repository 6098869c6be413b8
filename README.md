# Saker-WCB

Saker-WCB is the write-combining buffer of one four-core cluster: a
store-coalescing write buffer and coherence agent in ASAP7 at 900 MHz. Four
store ports feed four line-interleaved banks of 32 entries each, which merge
16 B stores into 64 B lines and drain them as 32 B rows over two L2 write
channels. A snoop front end answers the cluster interconnect, and a lazy
invalidation log of 512 lines is walked on acquire to send bulk invalidates
to the L1s. The bank is the hardened partition `wcb_bank`, placed four times
and mirrored around the spine of the top level `wcb_top`.

<img src="doc/images/wcb_top_routed.png" width="320" alt="Routed wcb_top with the supply grid hidden">
The routed top of release 1.1, whose layout later releases change only by ECO, with the M7 to M9 supply grid hidden and 8 x 2 um of the spine's middle magnified below (`make top-routed-picture`).

## Release 1.4

Release 1.4 puts spare cells into the 900 MHz databases and changes the reset
value of `AGE_LIMIT` from 16 to 8 by a metal-only ECO of the top that uses only
those spares. After a reset, a line that only the age limit drains reaches the
L2 141 or 142 cycles after its store instead of 269 or 270. The 900 MHz grade
is four `wcb_bank_spares` around `wcb_top_metal`, and the 1 GHz grade
(`wcb_bank_1ghz`, `wcb_top_1ghz`) is made again from them by the same timing
ECO. `wcb_bank`, `wcb_top` and `wcb_top_eco` stay as released. Release 1.4 is
commit eff3f03 and is signed off: all eight levels passed `signoff run
--release` in one `make signoff SIGNOFF_FLAGS=--release` from a new clone of
it, with an empty build folder and an empty home, and the own checks and the
hand-off of both grades passed in the same command (243.5 min,
[Release 1.4 sign-off](runs/release_signoff_1_4.rst)).

## Targets and results

Limits come from `signoff/*.limits.toml` and the sign-off command's bars. Setup
is at SS (0.63 V, 100 C) and hold at FF, with 5% OCV, 30 ps setup and 10 ps
hold uncertainty. Paths through an SRAM, power and drop are estimates, as the
SRAM views and power are. Release 1.3's figures come from its
[release run](runs/release_signoff_1_3.rst) unless the last column names another run.
Release 1.4's come from its [release run](runs/release_signoff_1_4.rst) at
eff3f03, whose figures equal those of the record runs in the working build of
992feab but for the 1 GHz bank's mutants; the generated table
[Release 1.4 against release 1.3](runs/release_1_4_figures.rst) gives every
figure of both grades with its record run.

| target | limit at 900 MHz (1 GHz) | 1.3, 900 MHz: `wcb_bank`, `wcb_top_eco` | 1.3, 1 GHz: `wcb_bank_1ghz`, `wcb_top_1ghz` | 1.4, 900 MHz: `wcb_bank_spares`, `wcb_top_metal` | 1.4, 1 GHz: `wcb_bank_1ghz`, `wcb_top_1ghz` | run |
|---|---|---|---|---|---|---|
| `clk_core` period | 1.111 ns (1.000 ns) | 1.111 ns | 1.000 ns | 1.111 ns | 1.000 ns | sign-off `period_ns` |
| setup slack at SS, bank / top | 0 | +89.1 / +77.1 ps | +22.6 / +5.8 ps | +88.9 / +77.0 ps | +32.8 / +8.5 ps | sign-off `slack` |
| hold slack at FF, bank / top | 0 | +11.1 / +8.8 ps | +11.1 / +1.3 ps | +11.0 / +8.8 ps | +11.0 / +2.3 ps | sign-off `slack` |
| flat timing, setup at SS / hold at FF | 0 | +88.7 / +4.9 ps | +16.7 / +1.27 ps | +90.5 / +4.2 ps | +16.1 / +2.3 ps | `make eco-checks` and `make grade-checks` (1.4: `make metal-checks`) |
| power on the workload, bank / top | none, with SRAMs estimated at 1.5 and 2.5 mW (1.67 and 2.78 mW) | 38.25 / 179.22 mW | 42.40 / 198.73 mW | 38.31 / 179.83 mW | 42.45 / 199.38 mW | sign-off `power` |
| static drop, bank / top, worse rail | 0.5% / 2.0% (0.45% / 2.05%) | 0.354% / 1.808% | 0.392% / 2.005% | 0.354% / 1.811% | 0.392% / 2.007% | sign-off `ir` |
| static drop summed, VDD / VSS | 2.5% | 2.10% / 2.09% | 2.33% / 2.32% | 2.10% / 2.10% | 2.33% / 2.32% | sign-off `ir` of both levels |
| mutants caught, all / control, bank and top | 85% / 70% | 100.0 / 100.0% and 96.7 / 85.0% | 93.3 / 100.0% and 93.3 / 85.0% | 100.0 / 100.0% and 96.7 / 85.0% | 93.3 / 100.0% and 96.7 / 85.0% | sign-off `mutants`, locked testbench |
| lines / branches covered | 90% / 90% | 100 / 100% | 100 / 100% | 100 / 100% and 100 / 99.7% | 100 / 100% | sign-off `coverage` |
| stores, snoops, rows a cycle, and snoop / drain latency | 4, 1, 2, at most 6 / 5 cycles | 4, 1, 2, 5 / 4 cycles | 4, 1, 2, 5 / 4 cycles | 4, 1, 2, 5 / 4 cycles | 4, 1, 2, 5 / 4 cycles | testbench, `+test=workload` and `+test=latency` |
| cells placed (synthesized), bank / top | about 22,000 / 12,000 estimated, at most 66,000 / 36,000 synthesized | 20,758 (18,388) / 37,385 (27,165) | 20,758 (18,388) / 37,390 (27,165) | 21,034 (18,388) / 37,693 (27,238) | 21,034 (18,388) / 37,699 (27,238) | sign-off `size`, [Zeroed L2 byte lanes ECO](runs/eco_lane_mask.rst), [1 GHz grade timing ECO](runs/grade_1ghz_eco.rst) |
| die area, bank / top | 8,270 / 45,545 um2 | 8,268.1 / 45,541.0 um2 | 8,268.1 / 45,541.0 um2 | 8,268.1 / 45,541.0 um2 | 8,268.1 / 45,541.0 um2 | sign-off `goals` |
| SLVT share, bank / top | 32% | 0.13% / 0.57% | 0.14% / 1.00% | 0.13% / 0.57% | 0.22% / 1.00% | `make check-vt` |
| DRC, LVS, router violations | 0 | 0 | 0 | 0 | 0 | sign-off `drc`, `lvs`, `routing` |
| withdrawn 64x256 shape | none instanced | none | none | none | none | `scripts/check_withdrawn.py` at every synthesis |

## What is closed and what is open

Closed: releases 1.0 to 1.4 each passed `signoff run --release` at every level
from a new clone of its commit; release 1.4 (eff3f03) at all eight levels,
with the own checks and the hand-off of both grades in the same command. In release 1.4 the spares pass the spare map
check, and the trial route of the whole top with them ended with no edge over
the reserve ([Spare cells](runs/spare_cells.rst)). The patched testbench fails
on release 1.2's RTL in the three runs that read `AGE_LIMIT` after a reset and
passes all 12 on the patched RTL ([AGE_LIMIT reset value of release 1.4](runs/metal_function.rst)).
The metal-only ECO connects four spares, routes 16 nets again and adds,
removes, moves or resizes no cell, and its [frozen] table shows no base-layer
change ([Metal-only ECO of AGE_LIMIT](runs/metal_eco.rst)). The spares cost the
1 GHz grade 0.2 ps at the bank and nothing at the top before its ECO
([Spare cells](runs/spare_cells.rst)), and the grade made again passed its
sign-off at +32.8 and +8.5 ps of setup ([1 GHz grade of release 1.4](runs/grade_1ghz_1_4.rst)).
Every one of the eight levels passed a whole run with `--record` before the
release run.

Open, as rows of `signoff/pending`: the top's
setup class at 1 GHz (+8.5 ps against the plan's 10 ps) and its hold (+2.3 ps
against 4 ps); four surviving mutants of the top, as at 900 MHz; the locked
testbench's model weaknesses; 12 of the bank's 24 clusters and all 28 of the
top's without a spare flop. Every release's open items are in the
[release notes](doc/release_notes.rst).

## Building and testing

The test command is `make ci`, which `.ci/run` calls from an empty home. It
runs the own checks and their failures on bad inputs, the bank's flow through
global placement with its checks and equivalence proof (`3_3_place_gp`, since
the final netlists are proved by the sign-off's `equiv`), the early sign-off of
both levels and the patched testbenches of releases 1.2 and 1.4. `scripts/ci_runs.py` chooses
the sign-off runs by configuration: lock on every level, design, bench and
coverage once for each distinct RTL, testbench, period and set of extra
benches, and mutants once for each distinct top and RTL. CI (`.ci/run` from an empty home) passed on the release
commit eff3f03 in 19.1 min (1,148 s), as its landing reports, and on a clean
clone of 992feab in 19.7 min with other runs on the machine.

| command | what it does |
|---|---|
| `make signoff` | `wcb_bank` and `wcb_top` from a clean checkout to GDS, then `wcb_top_eco`, `wcb_bank_spares`, `wcb_top_spares`, `wcb_top_metal`, `wcb_bank_1ghz` and `wcb_top_1ghz` from their start databases, the sign-off command on all eight levels, and `make checks eco-checks metal-checks grade-checks handoff` |
| `make signoff SIGNOFF_FLAGS=--release` | the release, with the release bars on every whole run (`--record` writes `runs/signoff.csv` instead of comparing). It takes hours, so start it early in a session |
| `make eco-src`, `make eco-gds`, `make eco-signoff`, `make eco-bench-sim`, `make eco-bench-old-rtl` | release 1.2's patched RTL and testbench, its ECO on the routed 1.1 top to GDS, its whole sign-off, and its testbench on its RTL and on release 1.1's, where every run must fail (in CI) |
| `make bank-spares-gds`, `make bank-spares-views`, `make bank-spares-signoff`, `make top-spares-trial`, `make top-spares-gds`, `make top-spares-signoff` | the spares in the routed 1.1 bank to GDS, its views and sign-off, the trial global route of the whole top with spares on a copy, and the spares in the routed 1.2 top to GDS and its sign-off |
| `make metal-src`, `make metal-synth`, `make metal-gds`, `make metal-signoff` | release 1.4's patched RTL and testbench, their synthesis, the metal-only ECO on `wcb_top_spares` to GDS, and its whole sign-off |
| `make metal-bench-sim`, `make metal-bench-old-rtl` | release 1.4's testbench on its RTL, and on release 1.2's, where `+test=regs`, `+test=cfg_reset` and `+test=random_resets +seed=3` must fail |
| `make bank-1ghz-gds`, `make bank-1ghz-views`, `make bank-1ghz-signoff`, `make top-1ghz-gds`, `make top-1ghz-signoff` | the 1 GHz grade's timing ECO on `wcb_bank_spares` and on `wcb_top_metal` with the 1 GHz bank's views, and their whole sign-off |
| `make spares-map-checks`, `make check-spares-test`, `make check-scan-spares-test` | the spare map of every level with spares, and the spare map and scan shift checks on their bad inputs |
| `make checks`, `make eco-checks`, `make metal-checks`, `make grade-checks` | the own checks of the routed levels (SLVT share, scan shift, four-state reset, clock insertion across the hierarchy, flat timing, top floorplan, bump feed points) on release 1.1, on the 1.2 top, on release 1.4's 900 MHz grade and on the 1 GHz grade |
| `make spares-grade-start`, `make grade-boundary`, `make grade-flat-bank-round` | the levels with spares at 1.000 ns before the metal-only ECO, the top's side of each bank interface at 1.000 ns, and the 1 GHz bank timed flat in the top |
| `make cell-table`, `make worst-paths`, `make hold-buffers`, `make top-congestion`, `make top-utilization`, `make release-figures`, `make release-table` | cells by class and unit, the worst path of each group, hold buffers by endpoint, the top's global-routing edges over the reserve, the spine rows' utilization, the figures of a build as one CSV with the source of each, and two releases side by side with the release targets judged |
| `make check-match`, `make model`, `make mutant-equiv-NAME` | the one-cycle tag and epoch match, an assertion bound into every bank over the 12 testbench runs (in CI), the two protocol models and the model mutant, and sequential equivalence of a surviving mutant with the design (both outside CI) |
| `make handoff`, `make handoff-900mhz` | every view of both levels of each grade under `build/handoff/900mhz` and `build/handoff/1ghz` (the 900 MHz grade alone), with a manifest and a guide, each SDC read back against its level's sign-off |

The build needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD,
OpenSTA, KLayout, Verilator and, for `make model`, the Debian package rumur.
The synthesis, layout, simulation and equivalence tools are listed with their
versions and steps in [tools/README.rst](tools/README.rst). `make kit` copies
the ASAP7 platform into `build/kit` without the withdrawn 64x256 SRAM shape,
and every synthesis fails on a netlist that instances it. An earlier release
builds from its own commit, in an empty build folder:

- Release 1.4: eff3f03, whose build inputs later commits leave unchanged; run `make signoff`.
- Release 1.3: check out c3a5649 and run `make signoff`.
- Release 1.2: check out 79bb30e and run `make signoff`.
- Release 1.1: check out a14aecf and run `make signoff`.
- Release 1.0: check out 43a78fe and run `make signoff`.

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | design specification: pipeline, sizes, floorplan derivation, clocking, spare cells, RTL freeze |
| [doc/interface.rst](doc/interface.rst) | ports, registers, requests that meet, resets |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [doc/floorplan.rst](doc/floorplan.rst) | top floorplan, spine utilization, pins, power grid and bumps, partition clock tree |
| [doc/integration.rst](doc/integration.rst) | integration notes for the team that instances `wcb_top`: views, grades, spare map, clocks, budgets, supply, resets, scan |
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.4 to 1.0: what changed, sign-off runs, hand-off, figures, open items, rebuilding |
| [doc/models.rst](doc/models.rst) | protocol models and what they leave out |
| [runs/README.rst](runs/README.rst) | the table of decisive runs and their records |
| [runs/release_history.rst](runs/release_history.rst) | figures of releases 1.0 to 1.3 and their comparisons |
