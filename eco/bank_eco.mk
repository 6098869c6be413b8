# Release 1.5: the bank's drain pick order, by a new run of the bank in the released bank's frame

BANK_ECO := $(BUILD)/wcb_bank_eco
BANK_ECO_SRC := $(BANK_ECO)/src
BANK_ECO_PATCHES := $(METAL_PATCHES) eco/bank_rtl.patch eco/bank_tb.patch
BANK_ECO_SRC_DONE := $(BANK_ECO_SRC)/patched

# Copy the RTL and testbench and apply the patches of releases 1.2 and 1.4, then this one's, refusing any fuzz
$(BANK_ECO)/stamps/src.sha: $(BANK_ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv) FORCE
	$(call stamp,$(BANK_ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv),src)

$(BANK_ECO_SRC_DONE): $(BANK_ECO)/stamps/src.sha
	rm -rf $(BANK_ECO_SRC)
	mkdir -p $(BANK_ECO_SRC)
	cp -r rtl tb $(BANK_ECO_SRC)/
	for patch in $(BANK_ECO_PATCHES); do \
	  echo "bank-eco-src: applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(BANK_ECO_SRC) < $$patch; \
	done
	touch $@

.PHONY: bank-eco-src
bank-eco-src: $(BANK_ECO_SRC_DONE)

# The design files of the levels with the repaired bank name these copies
bank-eco-signoff top-bank-eco-signoff bank-1ghz-signoff top-1ghz-signoff: $(BANK_ECO_SRC_DONE)

# Bank
# ==============================================================================

# The bank's own flow and spare stage, run again in folders of their own on the patched RTL. The die
# and every port are taken from the released bank with spares, so that the routed top fits the new
# bank as it fitted the old one; the frozen table of the level's sign-off holds them to it.
BANK_ECO_ROUTE := $(BANK_ECO)/route
BANK_ECO_RESULTS := $(BANK_ECO)/orfs/results/asap7/wcb_bank/base
BANK_ECO_VIEWS := $(BANK_ECO)/views
BANK_ECO_SIGNOFF := $(BUILD)/signoff-bank-eco
BANK_ECO_FRAME := $(SPARES_BANK_RESULTS)/6_final.def
BANK_ECO_NETLIST := $(BANK_ECO_ROUTE)/synth/wcb_bank.v
BANK_ECO_RTL = $(addprefix build/wcb_bank_eco/src/,$(BANK_RTL))
BANK_ECO_FRAME_SCRIPTS := eco/bank_frame.tcl eco/bank_pins.tcl eco/bank_pdn.tcl

# No cell of the new netlist is named for the keep-out: the dr_valid output's last stages stay clear
BANK_ECO_FLOW = $(MAKE) --no-print-directory BANK_ECO_INNER=1 BANK=$(BANK_ECO_ROUTE) BANK_RTL='$(BANK_ECO_RTL)' \
  SYNTH_NETLIST_FILES=$(BANK_ECO_NETLIST) SCAN_EXCLUDE_FILE=$(BANK_ECO_ROUTE)/synth/scan_exclude.txt \
  PRE_FLOORPLAN_TCL=$(ROOT)/eco/bank_frame.tcl PRE_IO_PLACEMENT_TCL=$(ROOT)/eco/bank_pins.tcl PDN_TCL=$(ROOT)/eco/bank_pdn.tcl \
  BANK_FRAME_DEF=$(BANK_ECO_FRAME) BANK_LAYOUT_INPUTS='$(BANK_LAYOUT_INPUTS) $(BANK_ECO_FRAME_SCRIPTS) $(BANK_ECO_FRAME)' \
  SPARES_BANK=$(BANK_ECO) SPARES_BANK_KEEPOUT_CELLS=

# The targets below call the flow above, so the inner make leaves them out
ifndef BANK_ECO_INNER
.PHONY: bank-eco-gds bank-eco-views bank-eco-signoff
bank-eco-gds: $(BANK_ECO_SRC_DONE) $(BANK_ECO_FRAME)
	$(BANK_ECO_FLOW) bank-gds
	$(BANK_ECO_FLOW) bank-spares-gds

bank-eco-views: bank-eco-gds
	$(BANK_ECO_FLOW) bank-spares-views

$(BANK_ECO_RESULTS)/6_final.def $(BANK_ECO_RESULTS)/6_final.gds: bank-eco-gds
$(BANK_ECO_VIEWS)/wcb_bank.lef $(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_ECO_VIEWS)/wcb_bank_$(corner).lib): bank-eco-views

bank-eco-signoff: bank-eco-gds
	signoff run -j $(TOOL_THREADS) signoff/wcb_bank_eco.toml $(SIGNOFF_FLAGS) --out $(BANK_ECO_SIGNOFF)
endif

# Top
# ==============================================================================

# The routed top after the metal-only ECO, timed with the new bank's views and merged with its GDS.
# The new bank's report outputs reach the epoch sequencer's registers sooner at FF, and the top's
# inputs lose hold when timed flat with the new bank's faster tree, so a hold ECO adds delay: the
# grade's ECO stages at 900 MHz, with no swap, size or setup repair, the 1 GHz top's hold margin, and
# that margin on the inputs from the earlier arrival that the grade gives them.
TOP_BANK_ECO := $(BUILD)/wcb_top_bank_eco
TOP_BANK_ECO_WORK := $(TOP_BANK_ECO)/orfs
TOP_BANK_ECO_RESULTS := $(TOP_BANK_ECO_WORK)/results/asap7/wcb_top/base
TOP_BANK_ECO_SIGNOFF := $(BUILD)/signoff-top-bank-eco
TOP_BANK_ECO_BANK_GDS := $(BANK_ECO_RESULTS)/6_final.gds
TOP_BANK_ECO_START := $(METAL_RESULTS)/6_final.odb
TOP_BANK_ECO_START_PARASITICS ?= $(METAL_SIGNOFF)/parasitics
TOP_BANK_ECO_ORFS = $(TOP_ORFS) WORK_HOME=$(TOP_BANK_ECO_WORK) SYNTH_NETLIST_FILES=$(METAL_NETLIST) \
  BANK_VIEWS=$(BANK_ECO_VIEWS) BANK_GDS=$(TOP_BANK_ECO_BANK_GDS)
TOP_BANK_ECO_SETTINGS = ECO_SETUP_TARGET_PS=0 ECO_SETUP_FLOOR_PS=0 ECO_HOLD_FLOOR_PS=$(GRADE_TOP_HOLD_FLOOR_PS) \
  ECO_HOLD_MARGIN_PS=$(GRADE_TOP_HOLD_MARGIN_PS) ECO_SWAP_ROUNDS=0 ECO_SIZING=0 ECO_SIZE_ROUNDS=0 ECO_REPAIR=0 \
  ECO_KEEP_LVT='$(GRADE_KEEP_LVT)' ECO_SKEW_REGISTERS= ECO_SKEW_CELL= ECO_SKEW_STAGES=0 \
  ECO_INPUT_HOLD_SHIFT_PS=$(GRADE_TOP_INPUT_HOLD_SHIFT_PS) ECO_INPUT_HOLD_PORTS='$(GRADE_TOP_INPUT_HOLD_PORTS)'
TOP_BANK_ECO_VIEW_FILES = $(BANK_ECO_VIEWS)/wcb_bank.lef $(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_ECO_VIEWS)/wcb_bank_$(corner).lib)
TOP_BANK_ECO_INPUTS = $(TOP_BANK_ECO_START) $(TOP_BANK_ECO_START_PARASITICS)/SS.spef $(TOP_BANK_ECO_START_PARASITICS)/FF.spef \
  $(GRADE_ECO_SCRIPTS) $(TOP_BANK_ECO_VIEW_FILES) $(METAL_NETLIST) $(TOP_SDC) $(KIT) $(TOP_CONFIG)

$(TOP_BANK_ECO)/stamps/eco.sha: $(TOP_BANK_ECO_INPUTS) FORCE
	$(call stamp,$(TOP_BANK_ECO_INPUTS),$(TOP_LAYOUT_WORDS) $(TOP_BANK_ECO_SETTINGS))

$(TOP_BANK_ECO_RESULTS)/6_1_fill.odb: $(TOP_BANK_ECO)/stamps/eco.sha
	@mkdir -p $(TOP_BANK_ECO_RESULTS)
	$(call grade_eco,$(TOP_BANK_ECO_ORFS),$(TOP_BANK_ECO_START),$(TOP_BANK_ECO_START_PARASITICS),$(TOP_BANK_ECO_SETTINGS))

# Final report, netlist, DEF and parasitics of the flow, then the GDS merged with the new bank's
$(TOP_BANK_ECO_RESULTS)/6_final.odb: $(TOP_BANK_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_BANK_ECO_RESULTS)/6_1_fill.sdc $(TOP_BANK_ECO_RESULTS)/6_final.sdc
	$(TOP_BANK_ECO_ORFS) do-6_report

$(TOP_BANK_ECO_RESULTS)/6_final.gds: $(TOP_BANK_ECO_RESULTS)/6_final.odb $(TOP_BANK_ECO_BANK_GDS)
	$(TOP_BANK_ECO_ORFS) do-gds

.PHONY: top-bank-eco-gds top-bank-eco-signoff
top-bank-eco-gds: $(TOP_BANK_ECO_RESULTS)/6_final.gds

top-bank-eco-signoff: $(TOP_BANK_ECO_RESULTS)/6_final.gds $(METAL_NETLIST) $(METAL_SRC_DONE)
	signoff run -j $(TOOL_THREADS) signoff/wcb_top_bank_eco.toml $(SIGNOFF_FLAGS) --out $(TOP_BANK_ECO_SIGNOFF)

# Testbench
# ==============================================================================

# The patched testbench on the repaired RTL, and on release 1.4's RTL the new drain order test, alone and
# behind +test=entries, where both must fail
BANK_ECO_OLD_RTL_DESIGN := $(BANK_ECO)/design_rtl_1_4.json
BANK_ECO_OLD_RTL_FAILURES := FAIL 2 of 2 runs: +test=entries, +test=drain_order

.PHONY: bank-eco-bench-sim bank-eco-bench-old-rtl
bank-eco-bench-sim: $(BANK_ECO_SRC_DONE) $(METAL_SRC_DONE)
	python3 scripts/run_bench.py --design designs/wcb_top_bank_eco.json --sim '$(BENCH_SIM)' --work $(BANK_ECO)/bench_sim

bank-eco-bench-old-rtl: $(BANK_ECO_SRC_DONE) $(METAL_SRC_DONE)
	sed 's#build/wcb_bank_eco/src/rtl/wcb_bank_drain.sv#rtl/wcb_bank_drain.sv#' designs/wcb_top_bank_eco.json > $(BANK_ECO_OLD_RTL_DESIGN)
	$(call expect_failure,bank-eco-bench-old-rtl,python3 scripts/run_bench.py --design $(BANK_ECO_OLD_RTL_DESIGN) \
	  --sim '$(BENCH_SIM)' --work $(BANK_ECO)/bench_rtl_1_4 --runs +test=entries +test=drain_order,$(BANK_ECO_OLD_RTL_FAILURES))

# Picture of the repaired bank, routed, committed under doc/images as this target writes it
BANK_ECO_PICTURE := doc/images/wcb_bank_eco_routed.png

$(BANK_ECO_PICTURE): $(BANK_ECO_RESULTS)/6_final.def flow/common/save_routed_image.py
	@mkdir -p $(dir $@)
	LEF_FILES="$(BANK_LEFS)" DEF_FILE=$(BANK_ECO_RESULTS)/6_final.def IMAGE_FILE=$@ \
	  klayout -zz -r flow/common/save_routed_image.py 2>&1 | { grep -v '^Warning: Invalid via name' || true; }

.PHONY: bank-eco-picture
bank-eco-picture:
	$(MAKE) --no-print-directory $(BANK_ECO_PICTURE) -o $(BANK_ECO_RESULTS)/6_final.def

# Picture of the repaired bank's static drop on VDD at 900 MHz, from its sign-off's ir table, red at
# the bank's limit of 0.5% (3.5 mV), committed under doc/images as this target writes it
BANK_ECO_DROP_MAP := doc/images/wcb_bank_eco_drop_vdd.png

.PHONY: bank-eco-drop-map
bank-eco-drop-map: scripts/drop_map.py
	@mkdir -p $(dir $(BANK_ECO_DROP_MAP))
	python3 scripts/drop_map.py $(BANK_ECO_SIGNOFF)/ir/VDD.voltage.csv $(BANK_ECO_DROP_MAP) --supply 0.7 \
	  --die $$(awk '/^UNITS DISTANCE MICRONS/ {u = $$4} /^DIEAREA/ {print $$3/u, $$4/u, $$7/u, $$8/u; exit}' \
	  $(BANK_ECO_RESULTS)/6_final.def) --scale-mv 3.5 --zoom 4
