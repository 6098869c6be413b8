# Saker-WCB build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.SUFFIXES:

ROOT := $(abspath .)
BUILD := $(ROOT)/build
export FLOW_HOME ?= /opt/orfs/flow

KIT_DIR := $(BUILD)/kit/asap7
KIT := $(KIT_DIR)/KIT_MANIFEST

include tools/tools.mk

# RTL files that a top module reaches, one module to a file named after it. The search counts whole
# matches, because a grep that stops at the first one can break the pipe before sed ends.
define rtl_files
$(shell todo=$(1); seen=; \
  while [ -n "$$todo" ]; do \
    set -- $$todo; module=$$1; shift; todo="$$*"; seen="$$seen $$module"; \
    for file in rtl/*.sv; do \
      name=$$(basename $$file .sv); \
      if echo " $$seen $$todo " | grep -q " $$name "; then continue; fi; \
      if [ "$$(sed 's://.*$$::' rtl/$$module.sv | grep -cw "$$name")" != 0 ]; then todo="$$todo $$name"; fi; \
    done; \
  done; \
  for module in $$seen; do echo rtl/$$module.sv; done)
endef

# Write a stamp of the inputs' content, whose date moves only when that content changes
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: help
help:
	@echo "make kit            run-time ASAP7 platform without the withdrawn shape"
	@echo "make bank-synth     bank netlist, checked for the withdrawn shape"
	@echo "make bank-floorplan bank floorplan, scan swap, macros, taps and power grid"
	@echo "make bank-gp        bank global placement, scan chains stitched"
	@echo "make bank-place     bank placement through detailed placement"
	@echo "make bank-picture   picture of the placed bank"
	@echo "make bank-abstract  interim LEF and slow timing view of the placed bank, for the top"
	@echo "make bank-cts       bank clock tree, SRAMs on the register tree, setup and hold repaired"
	@echo "make bank-grt       bank global route with repair and antenna check"
	@echo "make bank-route     bank detailed route and fill cells"
	@echo "make bank-gds       bank final database, DEF, parasitics and GDS"
	@echo "make bank-views     bank LEF and slow, typical and fast timing views for the top"
	@echo "make bank-routed-picture picture of the routed bank in doc/images"
	@echo "make top-routed-picture picture of the routed top in doc/images, without the supply grid"
	@echo "make bank-signoff-slack sign-off slack and electrical checks of the routed bank"
	@echo "make bank-signoff   whole sign-off run of the routed bank"
	@echo "make bank-checks    constraints, endpoints, macros, supplies, floorplan and scan targets"
	@echo "make bank-timing    placed timing report"
	@echo "make bank-route-probe global route of the placed bank, before the clock tree"
	@echo "make bank-equiv     netlist of the first global placement (3_3_place_gp), chains stitched by location, proved equal to the RTL"
	@echo "make bank-early     early sign-off on the placed DEF"
	@echo "make ci-bank        bank flow through global placement with its checks"
	@echo "make ci             everything that continuous integration runs"
	@echo "make check-tests    the project's own checks, each seen to fail on a bad input"
	@echo "make signoff        every level of both grades to GDS, the sign-off command on each, the own checks and the hand-off views"
	@echo "make eco-src        RTL and testbench of release 1.2, patched from eco/ into build/wcb_top_eco/src"
	@echo "make eco-gds        release 1.2 ECO on the routed 1.1 top, its final report and GDS"
	@echo "make eco-signoff    whole sign-off run of the ECO's top (wcb_top_eco)"
	@echo "make eco-checks     the own checks of the routed top on the ECO's top"
	@echo "make metal-src      RTL and testbench of release 1.4, patched from eco/ and metal/ into build/wcb_top_metal/src"
	@echo "make metal-synth    synthesis of release 1.4's top, checked for the withdrawn shape"
	@echo "make metal-bench-sim release 1.4's testbench on release 1.4's RTL, every run must pass"
	@echo "make metal-bench-old-rtl release 1.4's testbench on release 1.2's RTL, the runs that see AGE_LIMIT must fail"
	@echo "make bank-spares-gds spare clusters in the routed 1.1 bank (wcb_bank_spares), its final report and GDS"
	@echo "make bank-spares-signoff whole sign-off run of the bank with spares"
	@echo "make top-spares-trial trial global route of the whole top with spares, beside the 1.2 top"
	@echo "make top-spares-gds spare clusters in the routed 1.2 top (wcb_top_spares), after the trial route"
	@echo "make top-spares-signoff whole sign-off run of the top with spares"
	@echo "make metal-gds      metal-only ECO of AGE_LIMIT on the top with spares (wcb_top_metal)"
	@echo "make metal-signoff  whole sign-off run of the metal-only ECO's top"
	@echo "make metal-checks   the own checks of release 1.4's 900 MHz grade"
	@echo "make spares-map-checks spare map of every level that carries spares"
	@echo "make spares-grade-start the bank and top with spares at 1.000 ns with the grade's constraints"
	@echo "make bank-1ghz-gds  1 GHz grade's timing ECO on the routed bank with spares, its final report and GDS"
	@echo "make bank-1ghz-views LEF and timing views of the 1 GHz bank, for the 1 GHz top"
	@echo "make bank-1ghz-signoff whole sign-off run of the 1 GHz bank (wcb_bank_1ghz)"
	@echo "make top-1ghz-gds   1 GHz grade's timing ECO on the metal-only ECO's top, with the 1 GHz bank's views"
	@echo "make top-1ghz-signoff whole sign-off run of the 1 GHz top (wcb_top_1ghz)"
	@echo "make grade-checks   the own checks of the routed top on the 1 GHz grade, with its constraints"
	@echo "make model          the two protocol models (outside CI)"
	@echo "make handoff        database, GDS, LEF, Liberty, netlists, SPEF and SDC of both levels under build/handoff, checked"
	@echo "make worst-paths    worst setup and hold path of each path group of both routed levels"
	@echo "make hold-buffers   hold buffers of both routed levels by the endpoint that they protect"
	@echo "make release-figures FIGURES_RUN=... [FIGURES_BUILD=...] figures of a build folder as CSV"
	@echo "make release-table  table of runs/figures_1_0.csv against those figures, with the release targets"
	@echo "make release-grades runs/release_1_4_figures.rst, both grades of release 1.3 against release 1.4 [GRADES_FLAGS=--allow-pending]"
	@echo "make check-match    tag and epoch match of every bank checked against B2 a cycle later, in the testbench runs"
	@echo "make top-congestion map of the top's overflowing global-routing edges over its floorplan"
	@echo "make top-utilization standard-cell utilization of the spine's rows at each stage of the top"

FORCE:

# Run-time kit
# ==============================================================================

$(BUILD)/stamps/kit.sha: scripts/kit_setup.py FORCE
	$(call stamp,scripts/kit_setup.py $(shell find $(FLOW_HOME)/platforms/asap7 -type f | sort),$(FLOW_HOME))

$(KIT): $(BUILD)/stamps/kit.sha
	python3 scripts/kit_setup.py --source $(FLOW_HOME)/platforms/asap7 --dest $(KIT_DIR)

.PHONY: kit
kit: $(KIT)

# Bank
# ==============================================================================

BANK := $(BUILD)/wcb_bank
BANK_STAMPS := $(BANK)/stamps
BANK_SYNTH := $(BANK)/synth
BANK_NETLIST := $(BANK_SYNTH)/wcb_bank.v
BANK_CONFIG := $(ROOT)/flow/wcb_bank/config.mk
BANK_WORK := $(BANK)/orfs
BANK_RESULTS := $(BANK_WORK)/results/asap7/wcb_bank/base
BANK_REPORTS := $(BANK_WORK)/reports/asap7/wcb_bank/base
BANK_LOGS := $(BANK_WORK)/logs/asap7/wcb_bank/base

BANK_RTL := $(call rtl_files,wcb_bank)
BANK_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT_DIR)/lef/fakeregfile_64x64.lef
BANK_SDC := $(ROOT)/constraints/wcb_bank.sdc
BANK_SHIFT_SDC := $(ROOT)/constraints/wcb_bank_shift.sdc
BANK_SDC_PARTS := constraints/wcb_common.sdc constraints/wcb_bank_ports.sdc

# The platform sets DONT_USE_CELLS after the design's settings, so the list goes on the command line.
# Scan flops stay free for sizing. Flops without a scan twin, latches and RVT, which is loaded for the
# clock gates and the constraints' driving cell, are barred.
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* *_ASAP7_75t_R

BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BANK_CONFIG) \
  WORK_HOME=$(BANK_WORK) SDC_FILE=$(BANK_SDC) DONT_USE_CELLS="$(BANK_DONT_USE)" $(ORFS_TOOL_VARS)

BANK_LAYOUT_INPUTS = $(BANK_CONFIG) $(BANK_SDC) $(BANK_SDC_PARTS) $(KIT)
BANK_LAYOUT_WORDS = $(TOOL_VERSIONS) $(ORFS_TOOL_VARS) $(BANK_DONT_USE)

# Synthesis, with the withdrawn shape checked in the sources and the netlist
$(BANK_STAMPS)/synth.sha: $(BANK_RTL) $(BANK_SDC) $(BANK_SDC_PARTS) tools/synth.tcl $(KIT) FORCE
	$(call stamp,$(BANK_RTL) $(BANK_SDC) $(BANK_SDC_PARTS) tools/synth.tcl $(KIT),$(TOOL_VERSIONS) $(BANK_SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_SCAN_EXCLUDE_MODULES))

$(BANK_NETLIST): $(BANK_STAMPS)/synth.sha scripts/check_withdrawn.py
	python3 scripts/check_withdrawn.py $(BANK_RTL)
	$(call run_synth,wcb_bank,$(addprefix $(ROOT)/,$(BANK_RTL)),$(BANK_SDC),$(BANK_SYNTH))
	python3 scripts/check_withdrawn.py $@

.PHONY: bank-synth
bank-synth: $(BANK_NETLIST)

# $(1) step, $(2) its inputs, $(3) the stock flow's targets, $(4) settings that only this step reads
define bank_step
$(BANK_STAMPS)/$(1).sha: $(2) $(BANK_LAYOUT_INPUTS) FORCE
	$$(call stamp,$(2) $(BANK_LAYOUT_INPUTS),$(BANK_LAYOUT_WORDS) $(4))

$(BANK_RESULTS)/$(1).odb: $(BANK_STAMPS)/$(1).sha
	$(BANK_ORFS) $(3)
	$(BANK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_def.tcl STAGE=$(1) RUN_LOG_NAME_STEM=$(1)_def > /dev/null
endef

SCAN_SCRIPTS = flow/common/scan_cells.tcl flow/common/scan_swap.tcl flow/wcb_bank/scan.tcl

$(eval $(call bank_step,1_synth,$(BANK_NETLIST),do-yosys do-1_synth))
$(eval $(call bank_step,2_1_floorplan,$(BANK_RESULTS)/1_synth.odb flow/wcb_bank/floorplan.tcl $(SCAN_SCRIPTS),do-2_1_floorplan))
$(eval $(call bank_step,2_2_floorplan_macro,$(BANK_RESULTS)/2_1_floorplan.odb flow/wcb_bank/macros.tcl,do-2_2_floorplan_macro))
$(eval $(call bank_step,2_3_floorplan_tapcell,$(BANK_RESULTS)/2_2_floorplan_macro.odb flow/wcb_bank/tapcell.tcl,do-2_3_floorplan_tapcell))
$(eval $(call bank_step,2_floorplan,$(BANK_RESULTS)/2_3_floorplan_tapcell.odb flow/wcb_bank/pdn.tcl,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call bank_step,3_1_place_gp_skip_io,$(BANK_RESULTS)/2_floorplan.odb flow/common/scan_stitch.tcl flow/common/scan_cells.tcl,do-3_1_place_gp_skip_io))
$(eval $(call bank_step,3_2_place_iop,$(BANK_RESULTS)/3_1_place_gp_skip_io.odb flow/wcb_bank/pins.tcl,do-3_2_place_iop))
$(eval $(call bank_step,3_3_place_gp,$(BANK_RESULTS)/3_2_place_iop.odb,do-3_3_place_gp))
$(eval $(call bank_step,3_4_place_resized,$(BANK_RESULTS)/3_3_place_gp.odb,do-3_4_place_resized))
$(eval $(call bank_step,3_place,$(BANK_RESULTS)/3_4_place_resized.odb,do-3_5_place_dp do-3_place do-3_place.sdc))

.PHONY: bank-floorplan bank-gp bank-place
bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb
bank-gp: $(BANK_RESULTS)/3_3_place_gp.odb
bank-place: $(BANK_RESULTS)/3_place.odb

# Clock tree, with setup and hold repaired behind it. SCAN_LEAF_STITCH stitches the chains again by
# clock leaf before the repair, in groups of SCAN_LEAF_GROUP flops (0 for whole chains). Each level's
# settings give its default, on at both levels, and the command line sets both.
level_scan_leaf_stitch = $(if $(filter command line environment,$(origin SCAN_LEAF_STITCH)),$(SCAN_LEAF_STITCH),$(shell sed -n 's/^export SCAN_LEAF_STITCH ?= *//p' $(1)))
BANK_SCAN_LEAF_STITCH := $(call level_scan_leaf_stitch,$(BANK_CONFIG))
SCAN_LEAF_GROUP ?= 0
CTS_SCRIPTS = flow/wcb_bank/cts.tcl flow/wcb_bank/cts_repair.tcl flow/common/report_stage.tcl \
  flow/common/scan_leaf_stitch.tcl

$(eval $(call bank_step,4_cts,$(BANK_RESULTS)/3_place.odb $(CTS_SCRIPTS),do-4_1_cts do-4_cts,SCAN_LEAF_STITCH=$(BANK_SCAN_LEAF_STITCH) SCAN_LEAF_GROUP=$(SCAN_LEAF_GROUP)))

.PHONY: bank-cts
bank-cts: $(BANK_RESULTS)/4_cts.odb

# Global route with antenna repair, detailed route, fill cells
$(eval $(call bank_step,5_1_grt,$(BANK_RESULTS)/4_cts.odb flow/wcb_bank/global_route.tcl flow/common/report_stage.tcl,do-5_1_grt))
$(eval $(call bank_step,5_2_route,$(BANK_RESULTS)/5_1_grt.odb,do-5_2_route))
$(eval $(call bank_step,5_route,$(BANK_RESULTS)/5_2_route.odb,do-5_3_fillcell do-5_route do-5_route.sdc))

.PHONY: bank-grt bank-route
bank-grt: $(BANK_RESULTS)/5_1_grt.odb
bank-route: $(BANK_RESULTS)/5_route.odb

# Final database, DEF, netlist and parasitics, then the GDS
$(BANK_STAMPS)/6_final.sha: $(BANK_RESULTS)/5_route.odb flow/wcb_bank/final_report.tcl flow/common/report_stage.tcl $(BANK_LAYOUT_INPUTS) FORCE
	$(call stamp,$(BANK_RESULTS)/5_route.odb flow/wcb_bank/final_report.tcl flow/common/report_stage.tcl $(BANK_LAYOUT_INPUTS),$(BANK_LAYOUT_WORDS))

$(BANK_RESULTS)/6_final.odb: $(BANK_STAMPS)/6_final.sha
	$(BANK_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(BANK_RESULTS)/6_final.gds: $(BANK_RESULTS)/6_final.odb
	$(BANK_ORFS) do-gds

.PHONY: bank-final bank-gds
bank-final: $(BANK_RESULTS)/6_final.odb
bank-gds: $(BANK_RESULTS)/6_final.gds

# Views of the routed bank for the top: the abstract and a timing view for each corner, written in
# sessions of one corner each. Their constraints drop the driving cell, which would count into
# every arc, and the derates, which the top puts on the view as on any other cell.
BANK_VIEWS := $(BANK)/views
BANK_VIEW_SDC := $(BANK_VIEWS)/wcb_bank_views.sdc
BANK_VIEW_CORNERS := slow typical fast
BANK_VIEW_FILES := $(BANK_VIEWS)/wcb_bank.lef $(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_VIEWS)/wcb_bank_$(corner).lib)

$(BANK_VIEW_SDC): $(BANK_RESULTS)/6_final.odb
	@mkdir -p $(dir $@)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $(BANK_RESULTS)/6_final.sdc > $@

$(BANK_VIEW_FILES) &: $(BANK_VIEW_SDC) flow/common/write_views.tcl
	for corner in $(BANK_VIEW_CORNERS); do \
	  $(BANK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl CORNERS=$$corner VIEW_DIR=$(BANK_VIEWS) \
	    VIEW_ODB=$(BANK_RESULTS)/6_final.odb VIEW_SPEF=$(BANK_RESULTS)/6_final.spef \
	    VIEW_SDC=$(BANK_VIEW_SDC) VIEW_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) RUN_LOG_NAME_STEM=views_$$corner; \
	done

.PHONY: bank-views
bank-views: $(BANK_VIEW_FILES)

# Sign-off of the routed bank: slack and electrical between layouts, then the whole run
.PHONY: bank-signoff-slack bank-signoff
bank-signoff-slack: $(BANK_RESULTS)/6_final.gds
	signoff run -j $(TOOL_THREADS) signoff/wcb_bank.toml --only slack,electrical --out $(BUILD)/signoff-bank-slack

# SIGNOFF_FLAGS passes --record or --release to both whole runs
SIGNOFF_FLAGS ?=

bank-signoff: $(BANK_RESULTS)/6_final.gds
	signoff run -j $(TOOL_THREADS) signoff/wcb_bank.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-bank

# Check that every constraint matches and every endpoint is constrained in both modes, that macros
# are legal and supplies joined, and that the floorplan and scan targets hold

.PHONY: bank-checks
bank-checks: $(BANK_RESULTS)/3_3_place_gp.odb
	$(BANK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/check_flow.tcl STAGE=3_3_place_gp CHECK_SDC=$(BANK_SDC) RUN_LOG_NAME_STEM=3_3_check_func
	$(BANK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/check_flow.tcl STAGE=3_3_place_gp CHECK_SDC=$(BANK_SHIFT_SDC) RUN_LOG_NAME_STEM=3_3_check_shift
	python3 scripts/check_withdrawn.py $(BANK_RESULTS)/3_3_place_gp.def
	python3 scripts/check_floorplan.py --def $(BANK_RESULTS)/3_3_place_gp.def --floorplan-def $(BANK_RESULTS)/2_floorplan.def \
	  --lef $(BANK_LEFS) --config $(BANK_CONFIG) --limits signoff/wcb_bank.limits.toml --scan-exclude $(BANK_SYNTH)/scan_exclude.txt

# See the placed-design checks fail on a damaged copy of the placement under faulty constraints
.PHONY: bank-check-tests
bank-check-tests: $(BANK_RESULTS)/3_3_place_gp.odb
	$(BANK_ORFS) run RUN_SCRIPT=$(ROOT)/tests/cases/damage_layout.tcl RUN_LOG_NAME_STEM=3_3_damage > /dev/null
	@if $(BANK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/check_flow.tcl STAGE=3_3_damaged \
	  CHECK_SDC=$(ROOT)/tests/cases/constraints_bad.sdc RUN_LOG_NAME_STEM=3_3_check_damaged > $(BANK)/check_damaged.log 2>&1; then \
	  echo "bank-check-tests: FAIL the checks passed a damaged placement"; exit 1; fi
	@for kind in "constraints: " "check_setup: " "macro " "supply "; do \
	  if ! grep -q "check_flow: FAIL $$kind" $(BANK)/check_damaged.log; then \
	    echo "bank-check-tests: FAIL no '$$kind' fault reported"; exit 1; fi; \
	  echo "bank-check-tests: $$(grep -m1 "check_flow: FAIL $$kind" $(BANK)/check_damaged.log)"; \
	done
	@echo "bank-check-tests: PASS the checks failed on the damaged placement"

# Global route of the detailed placement without a clock tree, to judge the channels
.PHONY: bank-route-probe
bank-route-probe: $(BANK_RESULTS)/3_place.odb
	$(BANK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/route_probe.tcl STAGE=3_place RUN_LOG_NAME_STEM=3_route_probe

# Placed timing, read at the SS corner with the derates of the constraints
.PHONY: bank-timing
bank-timing: $(BANK_RESULTS)/3_3_place_gp.odb
	$(BANK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_timing.tcl STAGE=3_3_place_gp RUN_LOG_NAME_STEM=3_3_timing

# Equivalence of the placed netlist with scan held off and the chains' outputs left out
$(BANK_RESULTS)/3_3_place_gp.v: $(BANK_RESULTS)/3_3_place_gp.odb flow/common/write_netlist.tcl
	$(BANK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_netlist.tcl STAGE=3_3_place_gp RUN_LOG_NAME_STEM=3_3_netlist > /dev/null

.PHONY: bank-equiv
bank-equiv: $(BANK_RESULTS)/3_3_place_gp.v
	$(call run_equiv,wcb_bank,$<,$(BANK_RTL),$(BANK_SYNTH),$(BANK)/equiv,--clock clk_core --hold scan_en=0 --remove-port scan_out) \
	  2>&1 | tee $(BANK)/equiv.log

# Picture of the placed layout
BANK_PICTURE := $(BANK)/pictures/wcb_bank_placed.png
$(BANK_PICTURE): $(BANK_RESULTS)/3_3_place_gp.odb flow/common/save_image.py
	@mkdir -p $(dir $@)
	LEF_FILES="$(BANK_LEFS)" DEF_FILE=$(BANK_RESULTS)/3_3_place_gp.def IMAGE_FILE=$@ klayout -zz -r flow/common/save_image.py

.PHONY: bank-picture
bank-picture: $(BANK_PICTURE)

# Picture of the routed layout, committed under doc/images as this target writes it
BANK_ROUTED_PICTURE := doc/images/wcb_bank_routed.png
$(BANK_ROUTED_PICTURE): $(BANK_RESULTS)/6_final.odb flow/common/save_routed_image.py
	@mkdir -p $(dir $@)
	LEF_FILES="$(BANK_LEFS)" DEF_FILE=$(BANK_RESULTS)/6_final.def IMAGE_FILE=$@ \
	  klayout -zz -r flow/common/save_routed_image.py 2>&1 | { grep -v '^Warning: Invalid via name' || true; }

.PHONY: bank-routed-picture
bank-routed-picture: $(BANK_ROUTED_PICTURE)

# Interim abstract of the placed bank, so that the top can start before the bank is routed. Its
# timing view counts the constraints' driving cell into each arc, so it serves floorplanning only.
BANK_ABSTRACT := $(BANK_RESULTS)/wcb_bank.lef $(BANK_RESULTS)/wcb_bank_slow.lib

$(BANK_ABSTRACT) &: $(BANK_RESULTS)/3_place.odb
	$(BANK_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow

.PHONY: bank-abstract
bank-abstract: $(BANK_ABSTRACT)

# Early sign-off on the placed DEF
.PHONY: bank-early
bank-early: $(BANK_RESULTS)/3_3_place_gp.odb
	signoff run -j $(TOOL_THREADS) signoff/wcb_bank.toml --early $(BANK_RESULTS)/3_3_place_gp.def --out $(BUILD)/signoff-early-bank

# Continuous integration of the bank, through global placement
.PHONY: ci-bank
ci-bank: check-tests
	$(MAKE) --no-print-directory bank-checks
	$(MAKE) --no-print-directory bank-check-tests
	$(MAKE) --no-print-directory bank-timing
	$(MAKE) --no-print-directory bank-equiv
	$(MAKE) --no-print-directory bank-early

# The project's own checks, each seen to fail on a bad input in tests/cases
.PHONY: check-tests
check-tests: $(KIT)
	@echo "check-tests: the withdrawn-shape check on a netlist that instances the shape"
	@if python3 scripts/check_withdrawn.py tests/cases/withdrawn_shape.v; then echo "check-tests: FAIL the check passed a bad netlist"; exit 1; fi
	@echo "check-tests: the floorplan check on a floorplan that misses its targets"
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --lef $(BANK_LEFS) --config $(BANK_CONFIG) \
	  --limits signoff/wcb_bank.limits.toml; then echo "check-tests: FAIL the check passed a bad floorplan"; exit 1; fi
	@echo "check-tests: PASS both checks failed on their bad inputs"

# Top level
# ==============================================================================

-include flow/wcb_top/top.mk
include scripts/checks.mk
include eco/eco.mk
include metal/function.mk
include spares/spares.mk
include metal/layout.mk
include eco/bank_eco.mk
include spares/checks.mk
include grade/grade.mk

# Continuous integration: the project's checks, each level's flow and the sign-off groups of every landing
SIGNOFF_LEVELS = $(basename $(notdir $(filter-out %.limits.toml,$(wildcard signoff/*.toml))))

CI_TOP_TARGETS = ci-top

.PHONY: ci ci-checks ci-signoff
ci: check-tests ci-bank $(CI_TOP_TARGETS) ci-checks ci-signoff

# The own checks that need no routed level
ci-checks:
	$(MAKE) --no-print-directory checks-tests
	$(MAKE) --no-print-directory check-vt-bank check-scan-bank check-reset bench-sim check-match eco-bench-sim eco-bench-old-rtl
	$(MAKE) --no-print-directory metal-bench-sim metal-bench-old-rtl check-spares-test check-scan-spares-test
	$(MAKE) --no-print-directory bank-eco-bench-sim bank-eco-bench-old-rtl

# Function groups of each level, each in a folder of its own; mutants take most of the time, so they get more jobs
CI_SIGNOFF_JOBS = 8
CI_RUNS := $(BUILD)/ci/runs.txt

# Lock runs at every level, the function groups once for each distinct design, bench, period and set of
# extra benches, and mutants once for each distinct top and RTL, at the first level that has them.
ci-signoff: eco-src metal-src bank-eco-src
	@mkdir -p $(dir $(CI_RUNS))
	python3 scripts/ci_runs.py $(addprefix signoff/,$(addsuffix .toml,$(SIGNOFF_LEVELS))) > $(CI_RUNS)
	while read -u 3 level groups; do \
	  signoff run -j $(CI_SIGNOFF_JOBS) signoff/$$level.toml --only $$groups --out $(BUILD)/ci/signoff-$$level; \
	done 3< $(CI_RUNS)

# A level whose design file is missing, beside a good one, and a design that names a patched copy never made
CI_RUNS_TEST = python3 scripts/ci_runs.py signoff/wcb_bank.toml tests/cases/ci_runs_no_design.toml
CI_RUNS_COPY_TEST = python3 scripts/ci_runs.py tests/cases/ci_runs_no_copy.toml

.PHONY: ci-runs-test
ci-runs-test:
	$(call expect_failure,ci-runs-test,$(CI_RUNS_TEST),cannot read its design file tests/cases/ci_runs_no_such_design.json)
	$(call expect_failure,ci-runs-copy-test,$(CI_RUNS_COPY_TEST),tests/cases/ci_runs_no_copy.json files: cannot read build/ci_runs_test/src/rtl/wcb_l2_arbiter.sv)

# Release: every level from a clean checkout to GDS, the sign-off command on each, and the own checks
# ==============================================================================

.PHONY: signoff top-signoff model

top-signoff: $(TOP_RESULTS)/6_final.gds
	signoff run -j $(TOOL_THREADS) signoff/wcb_top.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-top

signoff:
	$(MAKE) --no-print-directory bank-gds bank-views bank-signoff
	$(MAKE) --no-print-directory top-gds top-signoff
	$(MAKE) --no-print-directory eco-gds eco-signoff
	$(MAKE) --no-print-directory bank-spares-gds bank-spares-views bank-spares-signoff
	$(MAKE) --no-print-directory top-spares-gds top-spares-signoff
	$(MAKE) --no-print-directory metal-synth metal-gds metal-signoff
	$(MAKE) --no-print-directory bank-eco-gds bank-eco-views bank-eco-signoff
	$(MAKE) --no-print-directory top-bank-eco-gds top-bank-eco-signoff
	$(MAKE) --no-print-directory bank-1ghz-gds bank-1ghz-views bank-1ghz-signoff
	$(MAKE) --no-print-directory top-1ghz-gds top-1ghz-signoff
	$(MAKE) --no-print-directory checks eco-checks metal-checks bank-eco-checks grade-checks handoff

# Protocol models, outside CI
model:
	$(MAKE) --no-print-directory -C formal all

# Hand-off of both levels: database, DEF, GDS, LEF, Liberty by corner, netlists, SPEF by corner and SDC by mode,
# with a manifest and a guide, checked for completeness
include scripts/handoff.mk
