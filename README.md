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

## Release 1.5

Release 1.5 repairs the bank's drain pick order. D0 chooses among the
eligible entries first, urgent ones and then the oldest, and picks the chosen
entry once the bank holds its drain credits, so that behind a slow L2 a line
with two dirty rows drains within the age limit's bound (105 cycles in the
testbench's case, where the bound is 144; release 1.4's picker took 1,515).
The repair is a patch on a copy of the RTL (`eco/bank_rtl.patch`), and the
testbench's new cases (`eco/bank_tb.patch`) fail on release 1.4's RTL (run
record [Drain pick order of release 1.5](runs/bank_drain_order.rst)).

The bank is placed and routed again from the repaired RTL in the die and with
the pins of release 1.4's bank (`wcb_bank_eco`, LEF equal byte for byte), with
its M5 straps on the rails beside the SRAM row (`eco/bank_pdn.tcl`). The top
of release 1.4 takes it with a hold ECO of 43 buffers (`wcb_top_bank_eco`),
which also keeps hold on the top's inputs when the two levels are timed flat,
and the 1 GHz grade (`wcb_bank_1ghz`, `wcb_top_1ghz`) is made from these two
levels. Every script and patch of the earlier ECOs stays in the build,
because release 1.5's layouts are built on them: the top of 1.1 and its ECOs
of 1.2 and 1.4, and the bank with spares of 1.4, whose die and pins the new
bank takes.

Release 1.5 is commit 1e869ec and is signed off: all ten levels passed
`signoff run --release` in one `make signoff SIGNOFF_FLAGS=--release` from a
new clone of it, with the own checks and the hand-off of both grades
(357.5 min, [Release 1.5 sign-off](runs/release_signoff_1_5.rst)).

<img src="doc/images/wcb_bank_eco_routed.png" width="320" alt="Routed wcb_bank_eco">
The routed bank of release 1.5 (`wcb_bank_eco`), its five SRAMs along the upper edge and every port on the lower edge, as in release 1.4 (`make bank-eco-picture`).

<img src="doc/images/wcb_bank_eco_drop_vdd.png" width="320" alt="Static drop on VDD of wcb_bank_eco">
Its static drop on VDD at 900 MHz, largest in each 0.54 um square, black at none and red at the bank's limit of 3.5 mV, grey where no cell terminal lies (`make bank-eco-drop-map`, from the sign-off of the working build of 8b4eaf5, whose final DEF the release run rebuilt unchanged; worst 2.49 mV, 0.356%).

## Release 1.4

Release 1.4 puts spare cells into the 900 MHz databases and changes the reset
value of `AGE_LIMIT` from 16 to 8 by a metal-only ECO of the top that uses only
those spares. Its 900 MHz grade is four `wcb_bank_spares` around
`wcb_top_metal`, which the build still makes and signs off. Release 1.4 is
commit eff3f03 and is signed off: all eight levels passed `signoff run
--release` in one `make signoff SIGNOFF_FLAGS=--release` from a new clone of
it, with the own checks and the hand-off of both grades (243.5 min,
[Release 1.4 sign-off](runs/release_signoff_1_4.rst)).

## Targets and results

Limits come from `signoff/*.limits.toml` and the sign-off command's bars. Setup
is at SS (0.63 V, 100 C) and hold at FF, with 5% OCV, 30 ps setup and 10 ps
hold uncertainty. Paths through an SRAM, power and drop are estimates, as the
SRAM views and power are. Release 1.4's figures come from its
[release run](runs/release_signoff_1_4.rst) at eff3f03 and release 1.5's from
its [release run](runs/release_signoff_1_5.rst) at 1e869ec, the flat timing
from the own checks in the same command. A release run counts the 1 GHz bank's mutants with the
locked testbench alone; its record runs, with the directed bench, caught all
30. A figure in bold misses its limit.

| target | limit at 900 MHz (1 GHz) | 1.4, 900 MHz: `wcb_bank_spares`, `wcb_top_metal` | 1.4, 1 GHz: `wcb_bank_1ghz`, `wcb_top_1ghz` | 1.5, 900 MHz: `wcb_bank_eco`, `wcb_top_bank_eco` | 1.5, 1 GHz: `wcb_bank_1ghz`, `wcb_top_1ghz` | run |
|---|---|---|---|---|---|---|
| `clk_core` period | 1.111 ns (1.000 ns) | 1.111 ns | 1.000 ns | 1.111 ns | 1.000 ns | sign-off `period_ns` |
| setup slack at SS, bank / top | 0 | +88.9 / +77.0 ps | +32.8 / +8.5 ps | +115.9 / +79.0 ps | +41.6 / +6.9 ps | sign-off `slack` |
| hold slack at FF, bank / top | 0 | +11.0 / +8.8 ps | +11.0 / +2.3 ps | +10.1 / +7.9 ps | +10.1 / +6.7 ps | sign-off `slack` |
| flat timing, setup at SS / hold at FF | 0 | +90.5 / +4.2 ps | +16.1 / +2.3 ps | +97.5 / +3.3 ps | +17.2 / +3.0 ps | `make metal-checks`, `make bank-eco-checks`, `make grade-checks` |
| power on the workload, bank / top | none, with SRAMs estimated at 1.5 and 2.5 mW (1.67 and 2.78 mW) | 38.31 / 179.83 mW | 42.45 / 199.38 mW | 38.29 / 179.81 mW | 42.44 / 199.36 mW | sign-off `power` |
| static drop, bank / top, worse rail | 0.5% / 2.0% (0.45% / 2.05%) | 0.354% / 1.811% | 0.392% / 2.007% | 0.356% / 1.811% | 0.395% / 2.007% | sign-off `ir` |
| static drop summed, VDD / VSS | 2.5% | 2.10% / 2.10% | 2.33% / 2.32% | 2.10% / 2.09% | 2.33% / 2.32% | sign-off `ir` of both levels |
| mutants caught, all / control, bank and top | 85% / 70% | 100.0 / 100.0% and 96.7 / 85.0% | 93.3 / 100.0% and 96.7 / 85.0% | 100.0 / 100.0% and 96.7 / 85.0% | 96.7 / 100.0% and 96.7 / 85.0% | sign-off `mutants` |
| lines / branches covered | 90% / 90% | 100 / 100% and 100 / 99.7% | 100 / 100% | 100 / 100% | 100 / 100% and 100 / 99.7% | sign-off `coverage` |
| stores, snoops, rows a cycle, and snoop / drain latency | 4, 1, 2, at most 6 / 5 cycles | 4, 1, 2, 5 / 4 cycles | 4, 1, 2, 5 / 4 cycles | 4, 1, 2, 5 / 4 cycles | 4, 1, 2, 5 / 4 cycles | testbench, `+test=workload` and `+test=latency` |
| a two-row line behind a slow L2 (`+test=drain_order`), ready 1 in 3 / 1 in 4 | 144 / 192 cycles (48 ready periods) | **1,515 / 1,563 cycles** | **1,515 / 1,563 cycles** | 105 / 153 cycles | 105 / 153 cycles | testbench, release 1.4's RTL by `make bank-eco-bench-old-rtl` |
| cells placed (synthesized), bank / top | about 22,000 / 12,000 estimated, at most 66,000 / 36,000 synthesized | 21,034 (18,388) / 37,693 (27,238) | 21,034 (18,388) / 37,699 (27,238) | 21,393 (18,405) / 37,736 (27,238) | 21,393 (18,405) / 37,745 (27,238) | sign-off `size` |
| die area, bank / top | 8,270 / 45,545 um2 | 8,268.1 / 45,541.0 um2 | 8,268.1 / 45,541.0 um2 | 8,268.1 / 45,541.0 um2 | 8,268.1 / 45,541.0 um2 | sign-off `goals` |
| SLVT share, bank / top | 32% | 0.13% / 0.57% | 0.22% / 1.00% | 0.34% / 0.57% | 0.35% / 1.02% | `make check-vt` |
| DRC, LVS, router violations | 0 | 0 | 0 | 0 | 0 | sign-off `drc`, `lvs`, `routing` |
| withdrawn 64x256 shape | none instanced | none | none | none | none | `scripts/check_withdrawn.py` at every synthesis |

## What is closed and what is open

Closed: releases 1.0 to 1.5 each passed `signoff run --release` at every level
from a new clone of its commit; release 1.5 (1e869ec) at all ten levels, with
the own checks and the hand-off of both grades in the same command. In
release 1.5:

- The repaired drain picker passes all 12 runs of the testbench. Its new
  cases fail on release 1.4's RTL (`make bank-eco-bench-old-rtl`, in CI), and
  `+test=age_order` catches a mutant of the age matrix that the other cases
  miss.
- The [frozen] tables hold the bank's ports, pins, pin order and outline to
  release 1.4's bank, and the top's placement, logic and clock tree to
  release 1.4's top, which gains 43 hold buffers and nothing else.
- Flat timing, the spare map, scan shift with the spare lists, SLVT share,
  clock insertion, four-state reset, floorplan and feed points pass on both
  grades.
- A review of the new D0 rule found no deadlock, remaining starvation or
  missed rate or latency.

Open, as rows of `signoff/pending`:

- The top's setup class at 1 GHz reads +6.9 ps against the plan's 10 ps.
- Four surviving mutants of the top, the 1 GHz bank's mutant 7, which only
  the directed bench catches, the locked testbench's model weaknesses,
  and 11 of the repaired bank's 24 clusters and all 28 of the top's without a
  spare flop.
- The review's two faults of wording in the new D0 rule are mended in the
  documents, and no test covers them (D2 and D3 of
  [the design review](doc/design_review.rst)).

Every release's open items are in the [release notes](doc/release_notes.rst).

## Building and testing

The test command is `make ci`, which `.ci/run` calls from an empty home. It
runs the own checks and their failures on bad inputs, the bank's flow through
global placement with its checks and equivalence proof (`3_3_place_gp`, since
the final netlists are proved by the sign-off's `equiv`), the early sign-off of
both levels and the patched testbenches of releases 1.2, 1.4 and 1.5. `scripts/ci_runs.py` chooses
the sign-off runs by configuration: lock on every level, design, bench and
coverage once for each distinct RTL, testbench, period and set of extra
benches, and mutants once for each distinct top and RTL. CI passed on the
release commit 1e869ec in 29.7 min, as its landing reports.

| command | what it does |
|---|---|
| `make signoff` | `wcb_bank` and `wcb_top` from a clean checkout to GDS, then `wcb_top_eco`, `wcb_bank_spares`, `wcb_top_spares`, `wcb_top_metal`, `wcb_bank_eco`, `wcb_top_bank_eco`, `wcb_bank_1ghz` and `wcb_top_1ghz` from their start databases, the sign-off command on all ten levels, and `make checks eco-checks metal-checks bank-eco-checks grade-checks handoff` |
| `make signoff SIGNOFF_FLAGS=--release` | the release, with the release bars on every whole run (`--record` writes `runs/signoff.csv` instead of comparing). It takes hours, so start it early in a session |
| `make eco-src`, `make eco-gds`, `make eco-signoff`, `make eco-bench-sim`, `make eco-bench-old-rtl` | release 1.2's patched RTL and testbench, its ECO on the routed 1.1 top to GDS, its whole sign-off, and its testbench on its RTL and on release 1.1's, where every run must fail (in CI) |
| `make bank-spares-gds`, `make bank-spares-views`, `make bank-spares-signoff`, `make top-spares-trial`, `make top-spares-gds`, `make top-spares-signoff` | the spares in the routed 1.1 bank to GDS, its views and sign-off, the trial global route of the whole top with spares on a copy, and the spares in the routed 1.2 top to GDS and its sign-off |
| `make metal-src`, `make metal-synth`, `make metal-gds`, `make metal-signoff` | release 1.4's patched RTL and testbench, their synthesis, the metal-only ECO on `wcb_top_spares` to GDS, and its whole sign-off |
| `make metal-bench-sim`, `make metal-bench-old-rtl` | release 1.4's testbench on its RTL, and on release 1.2's, where `+test=regs`, `+test=cfg_reset` and `+test=random_resets +seed=3` must fail |
| `make bank-eco-src`, `make bank-eco-gds`, `make bank-eco-views`, `make bank-eco-signoff`, `make top-bank-eco-gds`, `make top-bank-eco-signoff` | release 1.5's patched RTL and testbench, the bank's flow run again on it in release 1.4's die and pins with the spare stage, its views and sign-off, and the hold ECO of the top around it to GDS and its sign-off |
| `make bank-eco-bench-sim`, `make bank-eco-bench-old-rtl`, `make bank-eco-checks`, `make bank-eco-picture`, `make bank-eco-drop-map` | release 1.5's testbench on its RTL, its new cases on release 1.4's RTL, where both must fail (in CI), the own checks of release 1.5's 900 MHz grade, and the pictures of the routed repaired bank and of its drop on VDD from its sign-off |
| `make bank-1ghz-gds`, `make bank-1ghz-views`, `make bank-1ghz-signoff`, `make top-1ghz-gds`, `make top-1ghz-signoff` | the 1 GHz grade's timing ECO on `wcb_bank_eco` and on `wcb_top_bank_eco` with the 1 GHz bank's views, and their whole sign-off |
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

- Release 1.5: check out 1e869ec and run `make signoff`.
- Release 1.4: check out eff3f03 and run `make signoff`. Its 900 MHz levels are also built and signed off at later commits; its 1 GHz grade is not.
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
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.5 to 1.0: what changed, sign-off runs, hand-off, figures, open items, rebuilding |
| [doc/models.rst](doc/models.rst) | protocol models and what they leave out |
| [runs/README.rst](runs/README.rst) | the table of decisive runs and their records |
| [runs/release_history.rst](runs/release_history.rst) | figures of releases 1.0 to 1.3 and their comparisons |
