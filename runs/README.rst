Runs
====

Each run that decided something has a record beside this file. Figures are at
the SS corner (0.63 V, 100 C) with 5% derates, 30 ps setup and 10 ps hold
uncertainty, and ideal clocks until the clock tree is built. Area is the
placed area of cells and macros. The SRAM views are typical only, so every
figure that runs through a macro is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
   * - `bank_synth_first`_
     - wcb_bank
     - synthesis
     - +2
     - 0
     - not timed
     - not placed
     - not routed
     - 4,012 (2,866 cells, 1,147 macros)
   * - `bank_place_first`_
     - wcb_bank
     - global placement
     - +15.6
     - 0
     - +18.4 (ideal clock)
     - 0.0996
     - not routed
     - 4,577

   * - `bank_scan_bands`_
     - wcb_bank
     - global placement
     - +118.8
     - 0
     - +19.4 (ideal clock)
     - 0.0996
     - not routed
     - 4,577

   * - `bank_route_probe`_
     - wcb_bank
     - detailed placement, global route without a clock tree
     - +120.9
     - 0
     - not repaired
     - 0 after 5 extra passes
     - not routed
     - 4,577

   * - `top_sram_inner`_
     - wcb_top
     - detailed placement, global route without a clock tree
     - +100.9
     - 0
     - +21.4 (ideal clock)
     - 23,698 tracks
     - not routed
     - not kept

   * - `top_place_first`_
     - wcb_top
     - detailed placement, global route without a clock tree
     - +90.7
     - 0
     - +35.1 (ideal clock)
     - 100 tracks
     - not routed
     - 5,279 cells, 1,404 SRAMs, 33,073 partitions

   * - `bank_route_first`_
     - wcb_bank
     - clock tree, routing, fill, GDS
     - +112.4 (extracted)
     - 0
     - +7.5 (FF)
     - 1 gcell edge 1 track over the reserve
     - 0
     - 4,902

   * - `bank_signoff_first`_
     - wcb_bank
     - whole sign-off, PASS on the second run
     - +113.3
     - 0
     - +8.2 (FF)
     - not judged
     - 0
     - 4,905

   * - `top_signoff_first`_
     - wcb_top
     - whole sign-off, FAIL
     - +107.9
     - 0
     - +3.4 (FF)
     - not judged
     - 0
     - die 45,541

   * - `top_signoff_second`_
     - wcb_top
     - whole sign-off from a clean build, FAIL on stale pending rows, drop open
     - +107.9
     - 0
     - +3.4 (FF)
     - not judged
     - 0
     - die 45,541

   * - `top_grid_drop`_
     - wcb_top
     - four trial grids to GDS, drop checks alone
     - +83.9 (flow, trial 4)
     - 0
     - +5.1 (flow, trial 4)
     - 0 at the first pass (trials 3 and 4)
     - not judged
     - die 45,541

   * - `top_flat_timing`_
     - wcb_top with the bank's netlist in each copy
     - flat timing, both modes, SS and FF
     - +95.1 (func SS)
     - 0
     - +5.1 (func FF)
     - not judged
     - not judged
     - die 45,541

   * - `top_signoff_third`_
     - wcb_top
     - whole sign-off, PASS
     - +87.7
     - 0
     - +4.7 (FF)
     - not judged
     - 0
     - die 45,541

   * - `closing_signoff`_
     - wcb_bank and wcb_top
     - make signoff from a clean clone, both PASS with the die-area goals
     - +113.3, +87.7
     - 0
     - +8.2, +4.7 (FF)
     - not judged
     - 0
     - die 8,268.1 and 45,541.0

   * - `release_signoff`_
     - wcb_bank and wcb_top
     - release 1.0, make signoff with --release from a new clone of 43a78fe, both PASS, record compared
     - +113.3, +87.7
     - 0
     - +8.2, +4.7 (FF)
     - not judged
     - 0
     - die 8,268.1 and 45,541.0

   * - `cell_accounting`_
     - wcb_bank and wcb_top
     - final databases counted by class, 24,488 and 44,889 placed cells
     - not timed
     - not timed
     - not timed
     - not judged
     - not judged
     - 4,905 (bank), die 45,541 (top)

   * - `worst_paths`_
     - both
     - signed-off layouts timed by path group, no change
     - +113.3 bank, +86.5 top
     - 0
     - +8.2 bank, +4.7 top (FF)
     - not judged
     - not judged
     - unchanged

   * - `hold_buffers`_
     - both
     - signed-off layouts, hold buffers grouped by endpoint, no change
     - not read
     - not read
     - not read, the buffers' endpoints only
     - not judged
     - not judged
     - unchanged

   * - `bank_match_cycle`_
     - wcb_bank RTL in the top's testbench
     - match checked against B2 a cycle later in 12 runs, 60,589 moves, no failure
     - not timed
     - not timed
     - not timed
     - not judged
     - not judged
     - unchanged

   * - `top_mutants_equiv`_
     - wcb_top RTL, crossbar, bank and log units
     - sequential equivalence of the four surviving mutants, one unit proof
       passed, no top-level answer
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - not synthesized for area

   * - `scan_leaf_probe`_
     - wcb_bank, then wcb_top
     - bank with its chains stitched again by clock leaf, to GDS with a slack
       and electrical sign-off, top stopped at global route
     - +96.7 (bank)
     - 0
     - +11.0 (FF, bank)
     - bank 3 tracks over the reserve, top fails
     - 0 (bank)
     - 4,731 (bank)

   * - `bank_hold_recovery`_
     - wcb_bank
     - leaf re-stitch by default, SRAM clock tap at the root, 20 ps input
       budget, ports three tracks apart; 4,153 hold buffers to 408
     - +89.1
     - 0
     - +11.1 (FF)
     - none over the reserve at the end
     - 0
     - cells 3,488.1

   * - `top_routing_margin`_
     - wcb_top
     - causes of runs A and C, pins out of strap columns, no halo, centre
       channel, wider M5 and M6, swelling at 80%, tree without double spacing;
       global route ends with no edge over the reserve on three sets of views
     - +68.5 at global route
     - 0
     - +8.6 at global route
     - none over the reserve, before and after the repair
     - not routed in the trials
     - spine rows 80.5% at global route

   * - `closing_signoff_1_1`_
     - wcb_bank and wcb_top
     - make signoff with --record at 050bd87, both PASS, record written; the
       hand-off's SDC read-back failed and was fixed by 9098742
     - +89.1, +80.5
     - 0
     - +11.1, +8.7 (FF)
     - not judged
     - 0
     - die 8,268.1 and 45,541.0

   * - `release_1_1_figures`_
     - both, 1.0 against 1.1
     - 113 figures of each release side by side, 9 release targets met
     - +89.1, +80.5
     - 0
     - +11.1, +8.7 (FF)
     - none over the reserve at the end
     - 0
     - cells 20,360 at all levels

   * - `release_signoff_1_1`_
     - wcb_bank and wcb_top
     - release 1.1, make signoff with --release from a new clone of a14aecf,
       both PASS, record compared; hand-off mended by 36328f5 and passed in
       the same build
     - +89.1, +80.5
     - 0
     - +11.1, +8.7 (FF)
     - not judged
     - 0
     - die 8,268.1 and 45,541.0

   * - `eco_lane_mask`_
     - wcb_top_eco
     - release 1.2 ECO on the routed 1.1 top, 531 cells added, whole
       sign-off with --record at 79bb30e, PASS
     - +77.1
     - 0
     - +8.8 (FF)
     - none over the reserve at the end
     - 0
     - die 45,541.0, cell area 6,455.1

   * - `release_signoff_1_2`_
     - wcb_bank, wcb_top and wcb_top_eco
     - release 1.2, make signoff with --release from a new clone of 79bb30e,
       all three PASS, record compared, hand-off from the ECO
     - +89.1, +80.5, +77.1
     - 0
     - +11.1, +8.7, +8.8 (FF)
     - not judged
     - 0
     - die 8,268.1 and 45,541.0

   * - `grade_1ghz_start`_
     - wcb_bank, wcb_top
     - the routed 1.1 bank and 1.2 top at 1.000 ns, before the 1 GHz ECO
     - +13.2, -34.0
     - not judged
     - +11.2, +8.8 (FF)
     - not judged
     - not judged
     - die 8,268.1 and 45,541.0

   * - `grade_1ghz_eco`_
     - wcb_bank_1ghz, wcb_top_1ghz
     - 1 GHz timing ECO, whole sign-off with --record at 27a70f9, both PASS
     - +22.6, +5.8
     - 0
     - +11.1, +1.3 (FF)
     - no new overflow
     - 0
     - die 8,268.1 and 45,541.0

   * - `grade_1ghz_mutants`_
     - wcb_bank_1ghz, wcb_top_1ghz
     - mutants at 1.000 ns with the directed drain-trigger bench, 30 and 29 of
       30 caught (28 each with the locked testbench alone); two weaknesses of
       the testbench's model
     - not timed
     - not timed
     - not timed
     - not judged
     - not judged
     - not judged

   * - `release_signoff_1_3`_
     - all five levels
     - release 1.3, make signoff with --release from a new clone of c3a5649,
       all five PASS, record compared, own checks on both grades, hand-off of
       both grades
     - +89.1, +80.5, +77.1, +22.6, +5.8
     - 0
     - +11.1, +8.7, +8.8, +11.1, +1.3 (FF)
     - not judged
     - 0
     - die 8,268.1 and 45,541.0

   * - `metal_function`_
     - wcb_top_metal, wcb_bank_spares, the 1 GHz levels
     - release 1.4's function: AGE_LIMIT resets to 8; the patched testbench
       passes 12 of 12 runs on the patched RTL and fails 3 of 12 on release
       1.2's
     - not timed
     - not timed
     - not timed
     - not judged
     - not judged
     - not judged
   * - `spare_cells`_
     - wcb_bank_spares, wcb_top_spares
     - 24 and 28 spare clusters (276 and 308 cells), trial global route of
       the whole top, record runs PASS, cost at 1.000 ns
     - +88.9, +76.8
     - 0
     - +11.0, +8.8 (FF)
     - 0 edges over the reserve (trial)
     - 0
     - die 8,268.1 and 45,541.0
   * - `metal_eco`_
     - wcb_top_metal
     - metal-only ECO of AGE_LIMIT from four spares, 16 nets routed, no cell
       added, moved or resized, record run PASS
     - +77.0
     - 0
     - +8.8 (FF)
     - not judged
     - 0
     - die 45,541.0
   * - `grade_1ghz_1_4`_
     - wcb_bank_1ghz, wcb_top_1ghz
     - the 1 GHz grade made again from release 1.4's databases, record runs
       PASS
     - +32.8, +8.5
     - 0
     - +11.0, +2.3 (FF)
     - not judged
     - 0
     - die 8,268.1 and 45,541.0
   * - `release_1_4_figures`_
     - all eight levels
     - release 1.3 against release 1.4 in both grades, generated by
       scripts/release_grades.py
     - see the record
     - see the record
     - see the record
     - see the record
     - see the record
     - see the record
   * - `release_history`_
     - wcb_bank, wcb_top
     - figures of releases 1.0 to 1.3 and their comparisons, moved from the
       README
     - see the record
     - see the record
     - see the record
     - see the record
     - see the record
     - see the record
   * - `release_signoff_1_4`_
     - all eight levels
     - release 1.4, make signoff with --release from a new clone of eff3f03,
       all eight PASS, record compared, own checks on both grades, hand-off
       of both grades, 243.5 min
     - +89.1, +80.5, +77.1, +88.9, +76.8, +77.0, +32.8, +8.5
     - 0
     - +11.1, +8.7, +8.8, +11.0, +8.8, +8.8, +11.0, +2.3 (FF)
     - not judged
     - 0
     - die 8,268.1 and 45,541.0
   * - `bank_drain_order`_
     - wcb_bank_eco, wcb_top_bank_eco, wcb_bank_1ghz, wcb_top_1ghz
     - release 1.5: the repaired drain picker, the bank placed and routed
       again in release 1.4's die and pins with its M5 straps moved, a hold
       ECO of 43 buffers at the top, the 1 GHz grade made again; record runs
       PASS at all four levels, flat timing met at both grades
     - +115.9, +79.0, +41.6, +6.9
     - 0
     - +10.1, +7.9, +10.1, +6.7 (FF)
     - not judged
     - 0
     - die 8,268.1 and 45,541.0

   * - `release_signoff_1_5`_
     - all ten levels
     - release 1.5, make signoff with --release from a new clone of 1e869ec,
       all ten PASS, record and lock compared, own checks on both grades,
       hand-off of both grades, 357.5 min
     - +89.1, +80.5, +77.1, +88.9, +76.8, +77.0, +115.9, +79.0, +41.6, +6.9
     - 0
     - +11.1, +8.7, +8.8, +11.0, +8.8, +8.8, +10.1, +7.9, +10.1, +6.7 (FF)
     - not judged
     - 0
     - die 8,268.1 and 45,541.0

.. _bank_synth_first: bank_synth_first.rst
.. _bank_place_first: bank_place_first.rst
.. _bank_scan_bands: bank_scan_bands.rst
.. _bank_route_probe: bank_route_probe.rst
.. _top_sram_inner: top_sram_inner.rst
.. _top_place_first: top_place_first.rst
.. _bank_route_first: bank_route_first.rst
.. _bank_signoff_first: bank_signoff_first.rst
.. _top_signoff_first: top_signoff_first.rst
.. _top_signoff_second: top_signoff_second.rst
.. _top_grid_drop: top_grid_drop.rst
.. _top_flat_timing: top_flat_timing.rst
.. _top_signoff_third: top_signoff_third.rst
.. _closing_signoff: closing_signoff.rst
.. _release_signoff: release_signoff.rst
.. _cell_accounting: cell_accounting.rst
.. _worst_paths: worst_paths.rst
.. _hold_buffers: hold_buffers.rst
.. _bank_match_cycle: bank_match_cycle.rst
.. _top_mutants_equiv: top_mutants_equiv.rst
.. _scan_leaf_probe: scan_leaf_probe.rst
.. _bank_hold_recovery: bank_hold_recovery.rst
.. _top_routing_margin: top_routing_margin.rst
.. _closing_signoff_1_1: closing_signoff_1_1.rst
.. _release_1_1_figures: release_1_1_figures.rst
.. _release_signoff_1_1: release_signoff_1_1.rst
.. _eco_lane_mask: eco_lane_mask.rst
.. _release_signoff_1_2: release_signoff_1_2.rst
.. _grade_1ghz_start: grade_1ghz_start.rst
.. _grade_1ghz_eco: grade_1ghz_eco.rst
.. _grade_1ghz_mutants: grade_1ghz_mutants.rst
.. _release_signoff_1_3: release_signoff_1_3.rst
.. _metal_function: metal_function.rst
.. _spare_cells: spare_cells.rst
.. _metal_eco: metal_eco.rst
.. _grade_1ghz_1_4: grade_1ghz_1_4.rst
.. _release_1_4_figures: release_1_4_figures.rst
.. _release_history: release_history.rst
.. _release_signoff_1_4: release_signoff_1_4.rst
.. _bank_drain_order: bank_drain_order.rst
.. _release_signoff_1_5: release_signoff_1_5.rst

The CI part of the bank (``make ci-bank``) took 63 s at 4 threads from a fresh
clone of commit bc2a62a, with the early sign-off stopping at once because
``designs/wcb_bank.json`` did not exist yet. Once it did, the whole target
passed in 2 min 19 s from an empty build folder at commit 7978488: the
project's checks, synthesis, the floorplan, placement through timing-driven
global placement, the placed-design checks and their failure on a damaged
copy, the timing report, the equivalence proof, and the early sign-off
(lock, taps, exceptions, constrained and sdc passed, 69 s of it, verdict
PARTIAL, which is the best an early run gives).
