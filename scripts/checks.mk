# The project's own checks of the targets that sign-off does not measure

include tools/sim.mk

CHECKS := $(BUILD)/checks
CHECK_OPENROAD ?= openroad
CHECK_STA ?= sta
CHECK_THREADS := 2
CHECK_CELLS := $(CHECKS)/cells/cells.f
CHECK_KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Routed results of each level, which the timing checks and the final SLVT count read
BANK_FINAL_DEF := $(BANK_RESULTS)/6_final.def
BANK_FINAL_NETLIST := $(BANK_RESULTS)/6_final.v
BANK_FINAL_SPEF := $(BANK_RESULTS)/6_final.spef
TOP_FINAL_DEF := $(TOP_RESULTS)/6_final.def
TOP_FINAL_NETLIST := $(TOP_RESULTS)/6_final.v
TOP_FINAL_SPEF := $(TOP_RESULTS)/6_final.spef

# Constraints and partition abstract that the checks of routed levels read. A grade's checks set these
# alone, since the flow's own variables also feed synthesis and layout stamps.
CHECK_BANK_SDC = $(BANK_SDC)
CHECK_TOP_SDC = $(TOP_SDC)
CHECK_TOP_SHIFT_SDC = $(TOP_SHIFT_SDC)
CHECK_TOP_BANK_LEF = $(TOP_BANK_LEF)

# Timing views of the routed bank, and those that the top was built with
CHECK_BANK_VIEWS = $(or $(BANK_VIEWS),$(BANK)/views)
CHECK_TOP_BANK_VIEWS = $(or $(TOP_BANK_VIEWS),$(CHECK_BANK_VIEWS))
BANK_COPIES := u_bank0 u_bank1 u_bank2 u_bank3

# Requirement targets
SLVT_MAX_PERCENT := 32

# Port registers on both sides of a partition boundary stay this close to their joint mean clock
# arrival. It is the sign-off bound for port registers of one ASAP7 level, carried across the boundary.
CLOCK_BOUNDARY_SKEW_PS := 30

# Kit libraries of one corner (SS or FF) in every Vt, and the SRAMs' typical views, comma separated
comma := ,
empty :=
space := $(empty) $(empty)
corner_libs = $(subst $(space),$(comma),$(strip \
  $(foreach vt,LVT SLVT RVT,$(addprefix $(SYNTH_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
    INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
    SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(SYNTH_LIB_DIR)/fakeregfile_64x64.lib $(SYNTH_LIB_DIR)/fakeram_256x64.lib))
CHECK_CORNERS = ss=$(call corner_libs,SS) ff=$(call corner_libs,FF)

.PHONY: checks checks-tests
checks: check-vt check-scan check-reset check-clock check-flat check-floorplan-top check-feeds
checks-tests: check-vt-test check-scan-test check-reset-test check-clock-test check-flat-test check-floorplan-top-test check-feeds-test bench-sim-test cell-table-test \
  check-handoff-test check-slack-readback-test worst-paths-test check-match-test release-figures-test release-grades-test \
  top-congestion-test ci-runs-test

# Checks that need a routed level. check-vt and check-scan-top take a placed one until then.
.PHONY: checks-routed
checks-routed: check-vt check-scan-bank-final check-scan-top check-clock check-flat check-floorplan-top check-feeds

# $(1) test name, $(2) command that must fail, $(3) text that its output must hold
define expect_failure
	@mkdir -p $(CHECKS)/tests
	@echo "$(1): running a check on its bad input, which must fail"
	@if $(2) > $(CHECKS)/tests/$(1).log 2>&1; then \
	  cat $(CHECKS)/tests/$(1).log; echo "$(1): FAIL the check passed its bad input"; exit 1; fi
	@cat $(CHECKS)/tests/$(1).log
	@if ! grep -q "$(3)" $(CHECKS)/tests/$(1).log; then \
	  echo "$(1): FAIL the check failed without saying '$(3)'"; exit 1; fi
	@echo "$(1): PASS the check failed as expected"
endef

# Kit cell models for the simulator, one copy for each Vt
$(CHECK_CELLS): scripts/cell_models.py $(KIT)
	python3 scripts/cell_models.py --source $(KIT_DIR)/verilog/stdcell --dest $(CHECKS)/cells

# SLVT share
# ==============================================================================

# Count the routed layout once it exists, else the placed one
BANK_VT_LAYOUT = $(firstword $(wildcard $(BANK_FINAL_DEF)) $(BANK_RESULTS)/3_3_place_gp.def)
TOP_VT_LAYOUT = $(firstword $(wildcard $(TOP_FINAL_DEF)) $(TOP_RESULTS)/3_place.odb.def)

.PHONY: check-vt check-vt-bank check-vt-top check-vt-test
check-vt: check-vt-bank check-vt-top

check-vt-bank:
	python3 scripts/check_vt_share.py --max-percent $(SLVT_MAX_PERCENT) $(BANK_VT_LAYOUT)

check-vt-top:
	python3 scripts/check_vt_share.py --max-percent $(SLVT_MAX_PERCENT) $(TOP_VT_LAYOUT)

# A netlist with two of its five logic cells in SLVT
VT_TEST = python3 scripts/check_vt_share.py --max-percent $(SLVT_MAX_PERCENT) tests/cases/vt_share_bad.v

check-vt-test:
	$(call expect_failure,check-vt-test,$(VT_TEST),FAIL SLVT share)

# Scan shift
# ==============================================================================

BANK_SCAN_NETLIST := $(CHECKS)/wcb_bank_scan.v
TOP_SCAN_NETLIST := $(CHECKS)/wcb_top_scan.v
TOP_SCAN_BANK_NETLIST := $(CHECKS)/wcb_top_scan_bank.v
TOP_SCAN_BANK_DEF = $(firstword $(wildcard $(BANK_FINAL_DEF)) $(BANK_RESULTS)/3_3_place_gp.def)
TOP_SCAN_DEF = $(firstword $(wildcard $(TOP_FINAL_DEF)) $(TOP_RESULTS)/3_place.odb.def)

# $(1) DEF, $(2) LEFs, $(3) netlist
define def_netlist
	@mkdir -p $(dir $(3))
	CHECK_DEF=$(1) CHECK_LEFS="$(2)" CHECK_NETLIST=$(3) $(CHECK_OPENROAD) -no_init -exit -threads $(CHECK_THREADS) \
	  scripts/def_netlist.tcl > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }
endef

.PHONY: check-scan check-scan-bank check-scan-bank-final check-scan-top check-scan-test
check-scan: check-scan-bank check-scan-bank-final check-scan-top

# Netlists from the flow's DEF, written at every call because the DEF can change under a stamp
check-scan-bank: $(BANK_RESULTS)/3_3_place_gp.odb $(CHECK_CELLS)
	$(call def_netlist,$(BANK_RESULTS)/3_3_place_gp.def,$(BANK_LEFS),$(BANK_SCAN_NETLIST))
	python3 scripts/check_scan_shift.py --netlist $(BANK_SCAN_NETLIST) --top wcb_bank --chains 4 \
	  --clock clk_core --hold rst_sync_n=1 --models $(CHECK_CELLS) models/fakeregfile_64x64.sv \
	  --sim '$(CHECK_SIM)' --work $(CHECKS)/scan_bank

# The routed bank, whose chains carry the hold buffers of the repair
check-scan-bank-final: $(CHECK_CELLS)
	python3 scripts/check_scan_shift.py --netlist $(BANK_FINAL_NETLIST) --top wcb_bank --chains 4 \
	  --clock clk_core --hold rst_sync_n=1 --models $(CHECK_CELLS) models/fakeregfile_64x64.sv \
	  --sim '$(CHECK_SIM)' --work $(CHECKS)/scan_bank_final

check-scan-top: $(CHECK_CELLS)
	$(call def_netlist,$(TOP_SCAN_BANK_DEF),$(BANK_LEFS),$(TOP_SCAN_BANK_NETLIST))
	$(call def_netlist,$(TOP_SCAN_DEF),$(CHECK_KIT_LEFS) $(KIT_DIR)/lef/fakeram_256x64.lef $(CHECK_TOP_BANK_LEF),$(TOP_SCAN_NETLIST))
	python3 scripts/check_scan_shift.py --netlist $(TOP_SCAN_NETLIST) $(TOP_SCAN_BANK_NETLIST) --top wcb_top --chains 21 \
	  --clock clk_core clk_cfg --hold rst_core_n=1 rst_cfg_n=1 \
	  --models $(CHECK_CELLS) models/fakeregfile_64x64.sv models/fakeram_256x64.sv \
	  --sim '$(CHECK_SIM)' --work $(CHECKS)/scan_top

# A chain behind a clock gate that stays shut in shift
SCAN_TEST = python3 scripts/check_scan_shift.py --netlist tests/cases/scan_gated_off.v --top scan_gated_off --chains 2 \
  --clock clk_core --hold rst_sync_n=1 --models $(CHECK_CELLS) --sim '$(CHECK_SIM)' --work $(CHECKS)/scan_test

check-scan-test: $(CHECK_CELLS)
	$(call expect_failure,check-scan-test,$(SCAN_TEST),FAIL chain 1:)

# Control outputs after reset, in four states
# ==============================================================================

CHECK_CORE_PERIOD_NS := 1.111
RESET_ARGS = --clock clk_core=$(CHECK_CORE_PERIOD_NS) clk_cfg=10 --reset rst_core_n=clk_core:4 rst_cfg_n=clk_cfg:4 \
  --hold '*_ready=1' --controls '(valid|ready|ack|op|pending)$$' --sim '$(CHECK_SIM)'
RESET_MODELS = models/ICGx1_ASAP7_75t_R.sv models/fakeregfile_64x64.sv models/fakeram_256x64.sv

.PHONY: check-reset check-reset-rtl check-reset-bank check-reset-top-netlist check-reset-test
check-reset: check-reset-rtl check-reset-bank check-reset-top-netlist

check-reset-rtl:
	python3 scripts/check_reset_x.py --sources $(call rtl_files,wcb_top) $(RESET_MODELS) --top wcb_top $(RESET_ARGS) \
	  --work $(CHECKS)/reset_rtl

# The bank's synthesized netlist alone, with its own reset input and control outputs
check-reset-bank: $(BANK_NETLIST) $(CHECK_CELLS)
	python3 scripts/check_reset_x.py --sources $(BANK_NETLIST) $(CHECK_CELLS) models/fakeregfile_64x64.sv \
	  --top wcb_bank --clock clk_core=$(CHECK_CORE_PERIOD_NS) --reset rst_sync_n=clk_core:4 \
	  --controls '(valid|credit|hit|wrote|busy)$$' --sim '$(CHECK_SIM)' --work $(CHECKS)/reset_bank

# The top's synthesized netlist with the bank's in each partition copy. A level whose bank has a
# synthesis of its own names it in RESET_BANK_NETLIST.
RESET_BANK_NETLIST ?= $(BANK_NETLIST)

check-reset-top-netlist: $(TOP_NETLIST) $(RESET_BANK_NETLIST) $(CHECK_CELLS)
	python3 scripts/check_reset_x.py --sources $(TOP_NETLIST) $(RESET_BANK_NETLIST) $(CHECK_CELLS) models/fakeregfile_64x64.sv \
	  models/fakeram_256x64.sv --top wcb_top $(RESET_ARGS) --work $(CHECKS)/reset_top_netlist

# A valid output whose register has no reset
RESET_TEST = python3 scripts/check_reset_x.py --sources tests/cases/reset_x_bad.sv --top reset_x_bad $(RESET_ARGS) \
  --work $(CHECKS)/reset_test

check-reset-test:
	$(call expect_failure,check-reset-test,$(RESET_TEST),UNKNOWN inv0_valid)

# Clock arrivals at port registers and across the boundary
# ==============================================================================

CLOCK_ARGS = --corner $(CHECK_CORNERS) --bound-ps $(CLOCK_BOUNDARY_SKEW_PS) --sta $(CHECK_STA) --threads $(CHECK_THREADS)

.PHONY: check-clock check-clock-bank check-clock-top check-clock-test
check-clock: check-clock-bank check-clock-top

# The routed bank against the insertion that its own views state
check-clock-bank:
	python3 scripts/check_clock_tree.py --level wcb_bank --netlist $(BANK_FINAL_NETLIST) --spef $(BANK_FINAL_SPEF) \
	  --sdc $(CHECK_BANK_SDC) --skip-ports 'scan_* bank_id*' \
	  --view ss=$(CHECK_BANK_VIEWS)/wcb_bank_slow.lib ff=$(CHECK_BANK_VIEWS)/wcb_bank_fast.lib \
	  $(CLOCK_ARGS) --work $(CHECKS)/clock_bank

# Each copy's pin arrival plus its stated insertion against the top's registers on its boundary
TOP_VIEW_PAIR = ss:$(CHECK_TOP_BANK_VIEWS)/wcb_bank_slow.lib$(comma)ff:$(CHECK_TOP_BANK_VIEWS)/wcb_bank_fast.lib

check-clock-top:
	python3 scripts/check_clock_tree.py --level wcb_top --netlist $(TOP_FINAL_NETLIST) --spef $(TOP_FINAL_SPEF) \
	  --sdc $(CHECK_TOP_SDC) --skip-ports 'scan_*' \
	  --partition $(foreach copy,$(BANK_COPIES),$(copy)=$(TOP_VIEW_PAIR)) $(CLOCK_ARGS) --work $(CHECKS)/clock_top

# A partition whose input register sits six buffers down its clock, with a view that states no insertion
CLOCK_TEST = python3 scripts/check_clock_tree.py --level clock_skew_bad --netlist tests/cases/clock_skew_bad.v \
  --spef tests/cases/clock_skew_bad.spef --sdc tests/cases/clock_skew_bad.sdc --view ss=tests/cases/clock_skew_bad.lib \
  --corner ss=$(call corner_libs,SS) --bound-ps $(CLOCK_BOUNDARY_SKEW_PS) --sta $(CHECK_STA) --work $(CHECKS)/clock_test

check-clock-test: $(KIT)
	$(call expect_failure,check-clock-test,$(CLOCK_TEST),ss: FAIL at a)

# Flat timing across the hierarchy
# ==============================================================================

# Parasitics of each level, the router's own by default. A path may hold {CORNER}, which each corner
# fills with its name in upper case, as in a sign-off run's parasitics folder.
FLAT_TOP_SPEF = $(TOP_FINAL_SPEF)
FLAT_BANK_SPEF = $(BANK_FINAL_SPEF)
FLAT_WORK = $(CHECKS)/flat

.PHONY: check-flat check-flat-test
check-flat:
	python3 scripts/check_flat_timing.py --top wcb_top --netlist $(TOP_FINAL_NETLIST) $(BANK_FINAL_NETLIST) \
	  --spef $(FLAT_TOP_SPEF) --partition $(foreach copy,$(BANK_COPIES),$(copy)=$(FLAT_BANK_SPEF)) \
	  --mode func=$(CHECK_TOP_SDC) shift=$(CHECK_TOP_SHIFT_SDC) --corner $(CHECK_CORNERS) \
	  --sta $(CHECK_STA) --threads $(CHECK_THREADS) --work $(FLAT_WORK)

# A top register that feeds the skewed partition's late input register, which misses hold only when timed flat
FLAT_TEST = python3 scripts/check_flat_timing.py --top flat_bad_top --netlist tests/cases/flat_bad_top.v \
  tests/cases/clock_skew_bad.v --spef tests/cases/flat_bad_top.spef --partition u_part=tests/cases/clock_skew_bad.spef \
  --mode func=tests/cases/flat_bad_top.sdc --corner ss=$(call corner_libs,SS) --sta $(CHECK_STA) --work $(CHECKS)/flat_test

# Parasitics by corner, of which the partition's FF file is missing
FLAT_CORNER_CASE := $(CHECKS)/flat_corner_case
FLAT_CORNER_TEST = python3 scripts/check_flat_timing.py --top flat_bad_top --netlist tests/cases/flat_bad_top.v \
  tests/cases/clock_skew_bad.v --spef $(FLAT_CORNER_CASE)/top_{CORNER}.spef --partition u_part=$(FLAT_CORNER_CASE)/part_{CORNER}.spef \
  --mode func=tests/cases/flat_bad_top.sdc --corner ss=$(call corner_libs,SS) ff=$(call corner_libs,FF) --sta $(CHECK_STA) \
  --work $(CHECKS)/flat_corner_test

check-flat-test: $(KIT)
	$(call expect_failure,check-flat-test,$(FLAT_TEST),func_ss: FAIL hold:)
	@rm -rf $(FLAT_CORNER_CASE)
	@mkdir -p $(FLAT_CORNER_CASE)
	cp tests/cases/flat_bad_top.spef $(FLAT_CORNER_CASE)/top_SS.spef
	cp tests/cases/flat_bad_top.spef $(FLAT_CORNER_CASE)/top_FF.spef
	cp tests/cases/clock_skew_bad.spef $(FLAT_CORNER_CASE)/part_SS.spef
	$(call expect_failure,check-flat-corner-test,$(FLAT_CORNER_TEST),FAIL ff: no parasitics of u_part: $(FLAT_CORNER_CASE)/part_FF.spef is missing)

# Top floorplan: mirrored partitions, the channel between them, log SRAMs and port sides
# ==============================================================================

.PHONY: check-floorplan-top check-floorplan-top-test
check-floorplan-top:
	python3 scripts/check_top_floorplan.py --def $(TOP_FINAL_DEF) --partition-lef $(CHECK_TOP_BANK_LEF) \
	  --sram-lef $(KIT_DIR)/lef/fakeram_256x64.lef

# Partitions a channel too far apart and one unmirrored, a log SRAM at the centre and ports on wrong edges
TOP_FLOORPLAN_TEST = python3 scripts/check_top_floorplan.py --def tests/cases/top_floorplan_bad.def \
  --partition-lef tests/cases/top_floorplan_bad.lef --sram-lef tests/cases/top_floorplan_bad.lef

check-floorplan-top-test:
	$(call expect_failure,check-floorplan-top-test,$(TOP_FLOORPLAN_TEST),FAIL 12 of the floorplan targets missed)

# Bump feed points of the sign-off configuration against the routed grid
# ==============================================================================

FEEDS_CONFIG = signoff/wcb_top.toml

.PHONY: top-feeds check-feeds check-feeds-test
top-feeds:
	python3 flow/wcb_top/bump_feeds.py --def $(TOP_FINAL_DEF) --write signoff/wcb_top.toml

check-feeds:
	python3 flow/wcb_top/bump_feeds.py --def $(TOP_FINAL_DEF) --check $(FEEDS_CONFIG)

# A grid whose M9 straps sit 1 um off the top's
FEEDS_TEST = python3 flow/wcb_top/bump_feeds.py --def tests/cases/bump_feeds_shifted.def --check signoff/wcb_top.toml

check-feeds-test:
	$(call expect_failure,check-feeds-test,$(FEEDS_TEST),which differ from the)

# Testbench in the simulator, besides the sign-off command's runs in Verilator
# ==============================================================================

.PHONY: bench-sim bench-sim-test
bench-sim:
	python3 scripts/run_bench.py --design design.json --sim '$(BENCH_SIM)' --work $(CHECKS)/bench_sim

# A run that the testbench does not know, which must end in its failure
BENCH_SIM_TEST = python3 scripts/run_bench.py --design design.json --sim '$(BENCH_SIM)' --work $(CHECKS)/bench_sim_test \
  --runs +test=no_such_run

bench-sim-test:
	$(call expect_failure,bench-sim-test,$(BENCH_SIM_TEST),FAIL 1 of 1 runs)

# Tag and epoch match in one cycle, by a check bound into every bank of the RTL
# ==============================================================================

# The check module stays out of the design file, whose bench also runs on netlists without u_store
MATCH_WORK := $(BUILD)/match
MATCH_CHECK = python3 scripts/check_bank_match.py --design design.json --check tb/wcb_bank_match_check.sv \
  --sim '$(BENCH_SIM)' --instances 4

.PHONY: check-match check-match-test
check-match:
	$(MATCH_CHECK) --work $(MATCH_WORK)/runs

# A store pipeline whose B2 takes the match of the store before
MATCH_TEST = $(MATCH_CHECK) --replace rtl/wcb_bank_store.sv=tests/cases/wcb_bank_store_late_match.sv \
  --runs +test=conflicts --work $(MATCH_WORK)/test

check-match-test:
	$(call expect_failure,check-match-test,$(MATCH_TEST),match_result: store tag)

# Cells by class and unit
# ==============================================================================

CELL_TABLES := $(BUILD)/cells
CELL_STEPS := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan 3_1_place_gp_skip_io 3_2_place_iop \
  3_3_place_gp 3_4_place_resized 3_place 4_cts 5_1_grt 5_2_route 5_route 6_final
CELL_LIBERTY = $(foreach vt,LVT SLVT RVT,$(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
TOP_SIGNOFF_REPORT ?= $(BUILD)/signoff-top/report.json

# $(1) level, $(2) its results, $(3) LEFs, $(4) its sign-off report, $(5) more options
define cell_table
	@mkdir -p $(CELL_TABLES)
	python3 scripts/cell_table.py --level $(1) --netlist $(BUILD)/$(1)/synth/$(1).v \
	  --stage $(foreach step,$(CELL_STEPS),$(step)=$(2)/$(step).def) --lef $(3) --liberty $(CELL_LIBERTY) \
	  --report $(4) --registers $(5) | tee $(CELL_TABLES)/$(1).txt
endef

.PHONY: cell-table cell-table-test
cell-table:
	$(call cell_table,wcb_bank,$(BANK_RESULTS),$(BANK_LEFS),$(BANK_SIGNOFF_REPORT))
	$(call cell_table,wcb_top,$(TOP_RESULTS),$(TOP_LEFS),$(TOP_SIGNOFF_REPORT),--partition wcb_bank=$(BANK_SIGNOFF_REPORT))

# A placed cell that no step of the flow names, against a report that lacks a figure
CELL_TABLE_TEST = python3 scripts/cell_table.py --level cell_table_bad --netlist tests/cases/cell_table_bad.v \
  --stage 4_cts=tests/cases/cell_table_bad.def --lef $(CHECK_KIT_LEFS) --liberty $(CELL_LIBERTY) \
  --report tests/cases/cell_table_bad.json

cell-table-test: $(KIT)
	$(call expect_failure,cell-table-test,$(CELL_TABLE_TEST),FAIL 1 of 5 instances unclassified)

# Hand-off completeness and the read-back slack
# ==============================================================================

.PHONY: check-handoff-test check-slack-readback-test

# A small hand-off tree of both grades, whole and then with one fault each: a view removed after the
# manifest, a parasitics file emptied, a shift SDC that sources the sign-off helper, a top GDS whose partition
# is empty, a top signed off at the level of release 1.1 in place of the ECO's, and a 1 GHz top whose
# functional SDC keeps the 900 MHz period
HANDOFF_TEST_TREE := $(CHECKS)/handoff_tree
HANDOFF_TEST_CHECK = python3 scripts/check_handoff.py --root $(HANDOFF_TEST_TREE) --grade 900mhz=1.111 1ghz=1.000 \
  --levels wcb_bank wcb_top --partition wcb_top=wcb_bank --signed-as 900mhz/wcb_bank=wcb_bank \
  900mhz/wcb_top=wcb_top_eco 1ghz/wcb_bank=wcb_bank_1ghz 1ghz/wcb_top=wcb_top_1ghz

check-handoff-test:
	@mkdir -p $(CHECKS)/tests
	python3 tests/cases/handoff_tree.py --dest $(HANDOFF_TEST_TREE) --fault none
	@echo "check-handoff-test: running the check on the whole tree, which must pass"
	@$(HANDOFF_TEST_CHECK) > $(CHECKS)/tests/check-handoff-whole.log 2>&1 || { cat $(CHECKS)/tests/check-handoff-whole.log; \
	  echo "check-handoff-test: FAIL the check failed the whole tree"; exit 1; }
	@echo "check-handoff-test: PASS the whole tree passed"
	python3 tests/cases/handoff_tree.py --dest $(HANDOFF_TEST_TREE) --fault missing
	$(call expect_failure,check-handoff-missing,$(HANDOFF_TEST_CHECK),FAIL missing 900mhz/wcb_bank/wcb_bank_fast.lib)
	python3 tests/cases/handoff_tree.py --dest $(HANDOFF_TEST_TREE) --fault empty
	$(call expect_failure,check-handoff-empty,$(HANDOFF_TEST_CHECK),FAIL empty 900mhz/wcb_top/wcb_top_FF.spef)
	python3 tests/cases/handoff_tree.py --dest $(HANDOFF_TEST_TREE) --fault sdc
	$(call expect_failure,check-handoff-sdc,$(HANDOFF_TEST_CHECK),wcb_top_shift_FF.sdc line 1 holds a path of the build machine)
	python3 tests/cases/handoff_tree.py --dest $(HANDOFF_TEST_TREE) --fault gds
	$(call expect_failure,check-handoff-gds,$(HANDOFF_TEST_CHECK),wcb_bank is an empty cell)
	python3 tests/cases/handoff_tree.py --dest $(HANDOFF_TEST_TREE) --fault signed
	$(call expect_failure,check-handoff-signed,$(HANDOFF_TEST_CHECK),does not name wcb_top_eco as the sign-off level of 900mhz/wcb_top)
	python3 tests/cases/handoff_tree.py --dest $(HANDOFF_TEST_TREE) --fault period
	$(call expect_failure,check-handoff-period,$(HANDOFF_TEST_CHECK),1ghz/wcb_top/wcb_top_func_SS.sdc: clk_core at 1111 ps$(comma) the grade's period is 1000 ps)

# A read-back setup slack 2 ps below its sign-off figure
SLACK_READBACK_TEST = python3 scripts/compare_slack.py --report slack_bad=tests/cases/slack_readback/report.json \
  --modes func --readback tests/cases/slack_readback --tolerance-ps 1

check-slack-readback-test:
	$(call expect_failure,check-slack-readback-test,$(SLACK_READBACK_TEST),FAIL slack_bad func setup at SS)

# Worst path of each path group, and hold buffers by the endpoint that they protect
# ==============================================================================

# Both read the routed netlists with the sign-off's parasitics, so they need its last whole runs
PATHS := $(BUILD)/paths
PATHS_THREADS := 4
BANK_SIGNOFF_PARASITICS = $(BUILD)/signoff-bank/parasitics
TOP_SIGNOFF_PARASITICS = $(BUILD)/signoff-top/parasitics
TOP_PATH_CORNERS = ss=$(call corner_libs,SS),$(CHECK_TOP_BANK_VIEWS)/wcb_bank_slow.lib \
  ff=$(call corner_libs,FF),$(CHECK_TOP_BANK_VIEWS)/wcb_bank_fast.lib

.PHONY: worst-paths worst-paths-bank worst-paths-top worst-paths-test
worst-paths: worst-paths-bank worst-paths-top

worst-paths-bank:
	python3 scripts/worst_paths.py --level wcb_bank --netlist $(BANK_FINAL_NETLIST) \
	  --spef ss=$(BANK_SIGNOFF_PARASITICS)/SS.spef ff=$(BANK_SIGNOFF_PARASITICS)/FF.spef --corner $(CHECK_CORNERS) \
	  --mode func=$(BANK_SDC) shift=$(BANK_SHIFT_SDC) --groups scripts/path_groups.tcl \
	  --sta $(CHECK_STA) --threads $(PATHS_THREADS) --work $(PATHS)/wcb_bank

# The copies are their timing views, as in the top's sign-off
worst-paths-top:
	python3 scripts/worst_paths.py --level wcb_top --netlist $(TOP_FINAL_NETLIST) \
	  --spef ss=$(TOP_SIGNOFF_PARASITICS)/SS.spef ff=$(TOP_SIGNOFF_PARASITICS)/FF.spef --corner $(TOP_PATH_CORNERS) \
	  --mode func=$(TOP_SDC) shift=$(TOP_SHIFT_SDC) --groups scripts/path_groups.tcl \
	  --sta $(CHECK_STA) --threads $(PATHS_THREADS) --work $(PATHS)/wcb_top

# Groups of the skewed partition, one of whose patterns matches nothing and one of which has no path
PATHS_TEST = python3 scripts/worst_paths.py --level clock_skew_bad --netlist tests/cases/clock_skew_bad.v \
  --spef ss=tests/cases/clock_skew_bad.spef --corner ss=$(call corner_libs,SS) --hold-corner ss \
  --mode func=tests/cases/clock_skew_bad.sdc --groups tests/cases/worst_paths_bad_groups.tcl \
  --sta $(CHECK_STA) --threads $(CHECK_THREADS) --work $(CHECKS)/worst_paths_test

worst-paths-test: $(KIT)
	$(call expect_failure,worst-paths-test,$(PATHS_TEST),FAIL 2 of 5 groups without a figure)

# The hold repair names each buffer that it inserts hold<N>
HOLD_PREFIX := hold

# $(1) level, $(2) netlist, $(3) libraries, comma separated, $(4) parasitics, $(5) constraints
define hold_buffers
	@mkdir -p $(PATHS)/$(1)
	HOLD_LIBS="$(subst $(comma),$(space),$(3))" HOLD_NETLIST=$(2) HOLD_TOP=$(1) HOLD_SPEF=$(4) HOLD_SDC=$(5) \
	  HOLD_PREFIX=$(HOLD_PREFIX) HOLD_OUT=$(PATHS)/$(1)/hold_buffers.tsv HOLD_REPORT=$(PATHS)/$(1)/hold_paths.rpt \
	  $(CHECK_STA) -no_init -exit -threads $(PATHS_THREADS) scripts/hold_buffers.tcl > $(PATHS)/$(1)/hold_buffers.log 2>&1 \
	  || { grep -e '^hold_buffers:' -e '^Error' $(PATHS)/$(1)/hold_buffers.log; exit 1; }
	@grep '^hold_buffers:' $(PATHS)/$(1)/hold_buffers.log
endef

.PHONY: hold-buffers hold-buffers-bank hold-buffers-top
hold-buffers: hold-buffers-bank hold-buffers-top

hold-buffers-bank:
	$(call hold_buffers,wcb_bank,$(BANK_FINAL_NETLIST),$(call corner_libs,FF),$(BANK_SIGNOFF_PARASITICS)/FF.spef,$(BANK_SDC))

hold-buffers-top:
	$(call hold_buffers,wcb_top,$(TOP_FINAL_NETLIST),$(call corner_libs,FF)$(comma)$(CHECK_TOP_BANK_VIEWS)/wcb_bank_fast.lib,$(TOP_SIGNOFF_PARASITICS)/FF.spef,$(TOP_SDC))

# Release figures
# ==============================================================================

# Figures of one build folder, this one unless FIGURES_BUILD names another, written under this one.
# FIGURES_RUN names the run that made that build and goes into the file's first line.
FIGURES_BUILD ?= $(BUILD)
FIGURES_CSV ?= $(BUILD)/figures/figures.csv
FIGURES_BEFORE ?= runs/figures_1_0.csv
FIGURES_TABLE ?= $(BUILD)/figures/release_figures.rst
FIGURES_LEFS = $(addprefix $(FIGURES_BUILD)/kit/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_64x64.lef fakeram_256x64.lef) \
  $(FIGURES_BUILD)/wcb_bank/views/wcb_bank.lef

.PHONY: release-figures release-table release-figures-test
release-figures:
	$(if $(FIGURES_RUN),,$(error FIGURES_RUN must name the run that made $(FIGURES_BUILD)))
	python3 scripts/release_figures.py figures --build $(FIGURES_BUILD) --lef $(FIGURES_LEFS) \
	  --run '$(FIGURES_RUN)' --out $(FIGURES_CSV)

# Both releases' figures side by side, with the release targets judged on the later one
release-table:
	python3 scripts/release_figures.py table --before $(FIGURES_BEFORE) --after $(FIGURES_CSV) --out $(FIGURES_TABLE)

# A bank whose hold repair line is cut short, whose report lacks the power and whose second flop
# takes SI from a gate, without its IR drop files, top or flat timing
RELEASE_FIGURES_TEST = python3 scripts/release_figures.py figures --build tests/cases/release_figures_bad \
  --lef $(CHECK_KIT_LEFS) --run 'bad case' --out $(CHECKS)/release_figures_test/figures.csv

# Release 1.0 against a copy of itself without the top's power
RELEASE_TABLE_LACKING := $(CHECKS)/release_figures_test/lacks_power.csv
RELEASE_TABLE_TEST = python3 scripts/release_figures.py table --before $(FIGURES_BEFORE) --after $(RELEASE_TABLE_LACKING) \
  --out $(CHECKS)/release_figures_test/table.rst

release-figures-test: $(KIT)
	$(call expect_failure,release-figures-test,$(RELEASE_FIGURES_TEST),cannot follow the chain at SI of flop_b)
	@mkdir -p $(dir $(RELEASE_TABLE_LACKING))
	grep -v '^power_mw,wcb_top,' $(FIGURES_BEFORE) > $(RELEASE_TABLE_LACKING)
	$(call expect_failure,release-table-test,$(RELEASE_TABLE_TEST),power_mw of wcb_top is in only one of)

# Both grades of release 1.3 against release 1.4
# ==============================================================================

# Release 1.3: copies of its release run's sign-off reports and own-check folders, the make log of that
# run, and its hand-off, whose DEFs are the final DEFs that it signed off
GRADES_OLD_REPORTS ?= /var/cache/release13-reports
GRADES_OLD_LOG ?= /var/cache/release13.log
GRADES_OLD_HANDOFF ?= $(BUILD)/handoff
GRADES_OLD_RUN ?= the release run of commit c3a5649 (run record Release 1.3 sign-off), own checks from the same run

# Release 1.4: the record runs of this build. The own checks' make logs are their output, kept with
# make metal-checks 2>&1 | tee $(BUILD)/checks-metal.log and the same for grade-checks.
GRADES_NEW_METAL_LOG ?= $(BUILD)/checks-metal.log
GRADES_NEW_GRADE_LOG ?= $(BUILD)/checks-1ghz.log
GRADES_NEW_RUN ?= whole sign-off runs with --record of the working tree, own checks by make metal-checks and make grade-checks
GRADES_TABLE ?= runs/release_1_4_figures.rst

# Set to --allow-pending to write a level of release 1.4 that is missing or still release 1.3's as pending
GRADES_FLAGS ?=

GRADES_LEFS = $(addprefix $(KIT_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_64x64.lef fakeram_256x64.lef)
GRADES_OLD_LEVELS = \
  old:900mhz:bank=wcb_bank,$(GRADES_OLD_REPORTS)/signoff-bank/report.json,$(GRADES_OLD_HANDOFF)/900mhz/wcb_bank/wcb_bank.def \
  old:900mhz:top=wcb_top_eco,$(GRADES_OLD_REPORTS)/signoff-top-eco/report.json,$(GRADES_OLD_HANDOFF)/900mhz/wcb_top/wcb_top.def \
  old:1ghz:bank=wcb_bank_1ghz,$(GRADES_OLD_REPORTS)/signoff-bank-1ghz/report.json,$(GRADES_OLD_HANDOFF)/1ghz/wcb_bank/wcb_bank.def \
  old:1ghz:top=wcb_top_1ghz,$(GRADES_OLD_REPORTS)/signoff-top-1ghz/report.json,$(GRADES_OLD_HANDOFF)/1ghz/wcb_top/wcb_top.def
GRADES_NEW_LEVELS = \
  new:900mhz:bank=wcb_bank_spares,$(SPARES_BANK_SIGNOFF)/report.json,$(SPARES_BANK_RESULTS)/6_final.def \
  new:900mhz:spares=wcb_top_spares,$(SPARES_TOP_SIGNOFF)/report.json,$(SPARES_TOP_RESULTS)/6_final.def \
  new:900mhz:top=wcb_top_metal,$(METAL_SIGNOFF)/report.json,$(METAL_RESULTS)/6_final.def \
  new:1ghz:bank=wcb_bank_1ghz,$(GRADE_BANK_SIGNOFF)/report.json,$(GRADE_BANK_RESULTS)/6_final.def \
  new:1ghz:top=wcb_top_1ghz,$(GRADE_TOP_SIGNOFF)/report.json,$(GRADE_TOP_RESULTS)/6_final.def

# $(1) make log of the own checks, $(2) folders of the flat, top clock and bank clock checks
grades_checks = $(subst $(space),$(comma),$(strip $(1) $(2)))

# The 900 MHz bank's clock check of release 1.3 ran in make checks, not in eco-checks
GRADES_CHECKS = \
  old:900mhz=$(call grades_checks,$(GRADES_OLD_LOG),$(addprefix $(GRADES_OLD_REPORTS)/,checks-eco/flat checks-eco/clock_top checks/clock_bank)) \
  old:1ghz=$(call grades_checks,$(GRADES_OLD_LOG),$(addprefix $(GRADES_OLD_REPORTS)/checks-1ghz/,flat clock_top clock_bank)) \
  new:900mhz=$(call grades_checks,$(GRADES_NEW_METAL_LOG),$(addprefix $(METAL_CHECKS)/,flat clock_top clock_bank)) \
  new:1ghz=$(call grades_checks,$(GRADES_NEW_GRADE_LOG),$(addprefix $(BUILD)/checks-1ghz/,flat clock_top clock_bank))
GRADES_BANK_LEFS = old:900mhz=$(GRADES_OLD_HANDOFF)/900mhz/wcb_bank/wcb_bank.lef \
  old:1ghz=$(GRADES_OLD_HANDOFF)/1ghz/wcb_bank/wcb_bank.lef new:900mhz=$(SPARES_BANK_VIEWS)/wcb_bank.lef \
  new:1ghz=$(GRADE_BANK_VIEWS)/wcb_bank.lef

# Trial routes of the whole top from its placement, both made by the spare stage of release 1.4
GRADES_TRIALS = old:900mhz=wcb_top_eco,$(SPARES_TOP_LOGS)/6_0_trial_release_1_2.log \
  new:900mhz=wcb_top_spares,$(SPARES_TOP_LOGS)/6_0_trial_spares.log
GRADES_SPARES = \
  new:900mhz:bank=$(SPARES_BANK_REPORTS)/spare_map.csv,$(SPARES_BANK_WORK)/logs/asap7/wcb_bank/base/6_0_spares.log \
  new:900mhz:spares=$(SPARES_TOP_REPORTS)/spare_map.csv,$(SPARES_TOP_LOGS)/6_0_spares.log

GRADES_COMMAND = python3 scripts/release_grades.py --name old='release 1.3' new='release 1.4' \
  --run old='$(GRADES_OLD_RUN)' new='$(GRADES_NEW_RUN)' --lef $(GRADES_LEFS)

.PHONY: release-grades release-grades-test
release-grades:
	$(GRADES_COMMAND) --level $(GRADES_OLD_LEVELS) $(GRADES_NEW_LEVELS) --checks $(GRADES_CHECKS) \
	  --bank-lef $(GRADES_BANK_LEFS) --trial $(GRADES_TRIALS) --spares $(GRADES_SPARES) $(GRADES_FLAGS) \
	  --command 'make release-grades$(if $(GRADES_FLAGS), GRADES_FLAGS=$(GRADES_FLAGS))' --out $(GRADES_TABLE)

# A bank report without its figures section, then a release 1.4 bank whose report is missing, which the
# default refuses as pending
GRADES_TEST_LEVELS = old:900mhz:bank=wcb_bank,tests/cases/release_grades_no_figures.json,$(CHECKS)/release_grades_test/none.def \
  new:900mhz:bank=wcb_bank_spares,$(CHECKS)/release_grades_test/no_report.json,$(CHECKS)/release_grades_test/none.def
GRADES_TEST = $(GRADES_COMMAND) --level $(GRADES_TEST_LEVELS) \
  old:900mhz:top=wcb_top_eco,tests/cases/release_grades_no_figures.json,$(CHECKS)/release_grades_test/none.def \
  old:1ghz:bank=wcb_bank_1ghz,tests/cases/release_grades_no_figures.json,$(CHECKS)/release_grades_test/none.def \
  old:1ghz:top=wcb_top_1ghz,tests/cases/release_grades_no_figures.json,$(CHECKS)/release_grades_test/none.def \
  new:900mhz:top=wcb_top_metal,tests/cases/release_grades_no_figures.json,$(CHECKS)/release_grades_test/none.def \
  new:1ghz:bank=wcb_bank_1ghz,tests/cases/release_grades_no_figures.json,$(CHECKS)/release_grades_test/none.def \
  new:1ghz:top=wcb_top_1ghz,tests/cases/release_grades_no_figures.json,$(CHECKS)/release_grades_test/none.def \
  --checks $(foreach key,old:900mhz old:1ghz new:900mhz new:1ghz,$(key)=$(CHECKS)/release_grades_test/checks.log,a,b,c) \
  --bank-lef $(foreach key,old:900mhz old:1ghz new:900mhz new:1ghz,$(key)=$(CHECKS)/release_grades_test/bank.lef) \
  --trial old:900mhz=wcb_top_eco,$(CHECKS)/release_grades_test/trial.log new:900mhz=wcb_top_spares,$(CHECKS)/release_grades_test/trial.log \
  --command 'make release-grades-test' --out $(CHECKS)/release_grades_test/table.rst

release-grades-test:
	$(call expect_failure,release-grades-test,$(GRADES_TEST),tests/cases/release_grades_no_figures.json: no figures section)
	$(call expect_failure,release-grades-pending-test,$(GRADES_TEST),no_report.json does not exist$(comma) and pending levels are refused)

# Congestion map and row utilization of the top
# ==============================================================================

TOP_CONGESTION_REPORT ?= $(TOP_WORK)/reports/asap7/wcb_top/base/congestion_post_repair_timing.rpt
TOP_CONGESTION_IMAGE ?= $(BUILD)/images/wcb_top_congestion.png

.PHONY: top-congestion top-utilization top-congestion-test
top-congestion:
	@mkdir -p $(dir $(TOP_CONGESTION_IMAGE))
	python3 flow/wcb_top/congestion_map.py --def $(TOP_RESULTS)/3_place.def \
	  --lef $(KIT_DIR)/lef/fakeram_256x64.lef $(TOP_BANK_LEF) --report $(TOP_CONGESTION_REPORT) --image $(TOP_CONGESTION_IMAGE)

# Standard-cell utilization of the spine's rows at each stage of the top
top-utilization:
	for stage in 3_place 4_cts 5_1_grt 6_final; do \
	  python3 scripts/row_utilization.py --def $(TOP_RESULTS)/$$stage.def --lef $(TOP_LEFS) --label "wcb_top $$stage" || exit 1; \
	done

# A congestion report with a line that the map can't read, and a DEF without rows
TOP_CONGESTION_TEST = python3 flow/wcb_top/congestion_map.py --def tests/cases/top_floorplan_bad.def \
  --lef tests/cases/top_floorplan_bad.lef --report tests/cases/congestion_unparsed.rpt --image $(CHECKS)/tests/congestion.png
TOP_UTILIZATION_TEST = python3 scripts/row_utilization.py --def tests/cases/top_floorplan_bad.def \
  --lef tests/cases/top_floorplan_bad.lef --label bad

top-congestion-test:
	$(call expect_failure,top-congestion-test,$(TOP_CONGESTION_TEST),unparsed line)
	$(call expect_failure,top-utilization-test,$(TOP_UTILIZATION_TEST),FAIL)
