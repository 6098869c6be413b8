# Timing ECO stages of the 1 GHz grade

# Setup slack to reach at SS on each level. The hold margin of each level is its share of the flat
# hold margin (release 1.2: bank +11.1 ps, top +8.8 ps, flat +4.9 ps). A cell may be made faster only
# with 8 ps of hold slack at FF to spare when timed flat, which is that share above 8 ps at the level.
GRADE_SETUP_TARGET_PS := 15
# The floor of the setup check after placement and route is sign-off's own, 0 ps. The L2 ready inputs
# into the outstanding-write counters end under the 10 ps class margin, which stays an open item.
GRADE_SETUP_FLOOR_PS := 0
GRADE_BANK_HOLD_MARGIN_PS := 7
# Release 1.3's top repaired hold to +4.9 ps on the start's parasitics and signed off at +1.3 ps. The
# top's margin takes in that 3.6 ps.
GRADE_TOP_HOLD_MARGIN_PS := 7.6
GRADE_BANK_HOLD_FLOOR_PS := 15
# Timed flat, the top's input budgets count from the mean clock arrival of all registers, the banks'
# included, which the repaired bank's faster tree puts earlier than the top's own mean at FF. The
# top's inputs of the core clock therefore keep the top's hold margin from an arrival 8 ps earlier.
GRADE_TOP_INPUT_HOLD_SHIFT_PS := 8
GRADE_TOP_INPUT_HOLD_PORTS := st*_valid st*_op* st*_addr* st*_data* st*_be* snp_req_valid snp_req_op snp_req_addr* \
  snp_req_txnid* snp_rsp_ready l2_wr*_ready l2_comp*_valid l2_comp*_txnid* inv*_ready
GRADE_TOP_HOLD_FLOOR_PS := 12
GRADE_SWAP_ROUNDS := 8
GRADE_SIZE_ROUNDS := 4
GRADE_ECO_SCRIPTS := grade/timing_eco.tcl grade/timing_eco_finish.tcl
# Spares stay LVT and off every swap list, used or not: a metal change can't change an implant.
GRADE_KEEP_LVT := spare_*

# The cells near a hold miss at FF, the swaps and sizes at SS, then the hold check at FF with the
# placement and route of sized cells; each session has one corner, as sign-off's.
# $(1) stock flow of the level, $(2) start database, $(3) its sign-off parasitics, $(4) settings
define grade_eco
	$(1) run RUN_SCRIPT=$(ROOT)/grade/timing_eco.tcl RUN_LOG_NAME_STEM=6_0_timing_eco_guard CORNERS=fast \
	  ECO_PHASE=guard ECO_ODB=$(2) ECO_PARASITICS=$(3) $(4)
	$(1) run RUN_SCRIPT=$(ROOT)/grade/timing_eco.tcl RUN_LOG_NAME_STEM=6_0_timing_eco_setup CORNERS=slow \
	  ECO_PHASE=setup ECO_ODB=$(2) ECO_PARASITICS=$(3) $(4)
	$(1) run RUN_SCRIPT=$(ROOT)/grade/timing_eco_finish.tcl RUN_LOG_NAME_STEM=6_0_timing_eco_finish CORNERS=fast \
	  ECO_PARASITICS=$(3) $(4)
	$(1) run RUN_SCRIPT=$(ROOT)/grade/timing_eco.tcl RUN_LOG_NAME_STEM=6_0_timing_eco_verify CORNERS=slow \
	  ECO_PHASE=verify ECO_ODB=$(2) ECO_PARASITICS=$(3) $(4)
endef

# Bank
# ==============================================================================

GRADE_BANK_STAMPS := $(GRADE_BANK)/stamps
GRADE_BANK_START := $(BANK_ECO_RESULTS)/6_final.odb
GRADE_BANK_START_PARASITICS ?= $(BANK_ECO_SIGNOFF)/parasitics
GRADE_BANK_ORFS = $(BANK_ORFS) WORK_HOME=$(GRADE_BANK_WORK) SDC_FILE=$(GRADE_BANK_SDC) WCB_SDC=$(GRADE_BANK_SDC)
GRADE_BANK_SETTINGS = ECO_SETUP_TARGET_PS=$(GRADE_SETUP_TARGET_PS) ECO_SETUP_FLOOR_PS=$(GRADE_SETUP_FLOOR_PS) ECO_HOLD_FLOOR_PS=$(GRADE_BANK_HOLD_FLOOR_PS) \
  ECO_HOLD_MARGIN_PS=$(GRADE_BANK_HOLD_MARGIN_PS) ECO_SWAP_ROUNDS=$(GRADE_SWAP_ROUNDS) ECO_SIZING=1 \
  ECO_SIZE_ROUNDS=$(GRADE_SIZE_ROUNDS) ECO_REPAIR=1 ECO_KEEP_LVT='$(GRADE_KEEP_LVT)' ECO_SKEW_REGISTERS= ECO_SKEW_CELL= ECO_SKEW_STAGES=0
GRADE_BANK_INPUTS = $(GRADE_BANK_START) $(GRADE_BANK_START_PARASITICS)/SS.spef $(GRADE_BANK_START_PARASITICS)/FF.spef \
  $(GRADE_ECO_SCRIPTS) $(GRADE_BANK_SDC) $(GRADE_BANK_SDC_PARTS) $(BANK_LAYOUT_INPUTS)

$(GRADE_BANK_STAMPS)/eco.sha: $(GRADE_BANK_INPUTS) FORCE
	$(call stamp,$(GRADE_BANK_INPUTS),$(BANK_LAYOUT_WORDS) $(GRADE_BANK_SETTINGS))

$(GRADE_BANK_RESULTS)/6_1_fill.odb: $(GRADE_BANK_STAMPS)/eco.sha
	@mkdir -p $(GRADE_BANK_RESULTS)
	$(call grade_eco,$(GRADE_BANK_ORFS),$(GRADE_BANK_START),$(GRADE_BANK_START_PARASITICS),$(GRADE_BANK_SETTINGS))

# Final report, netlist, DEF and parasitics of the flow, then the GDS
$(GRADE_BANK_RESULTS)/6_final.odb: $(GRADE_BANK_RESULTS)/6_1_fill.odb
	cp $(GRADE_BANK_RESULTS)/6_1_fill.sdc $(GRADE_BANK_RESULTS)/6_final.sdc
	$(GRADE_BANK_ORFS) do-6_report

$(GRADE_BANK_RESULTS)/6_final.gds: $(GRADE_BANK_RESULTS)/6_final.odb
	$(GRADE_BANK_ORFS) do-gds

# Abstract and a timing view for each corner, in sessions of one corner each, as for 900 MHz
GRADE_BANK_VIEW_SDC := $(GRADE_BANK_VIEWS)/wcb_bank_views.sdc
GRADE_BANK_VIEW_FILES := $(GRADE_BANK_VIEWS)/wcb_bank.lef \
  $(foreach corner,$(BANK_VIEW_CORNERS),$(GRADE_BANK_VIEWS)/wcb_bank_$(corner).lib)

$(GRADE_BANK_VIEW_SDC): $(GRADE_BANK_RESULTS)/6_final.odb
	@mkdir -p $(dir $@)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $(GRADE_BANK_RESULTS)/6_final.sdc > $@

$(GRADE_BANK_VIEW_FILES) &: $(GRADE_BANK_VIEW_SDC) flow/common/write_views.tcl
	for corner in $(BANK_VIEW_CORNERS); do \
	  $(GRADE_BANK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl CORNERS=$$corner VIEW_DIR=$(GRADE_BANK_VIEWS) \
	    VIEW_ODB=$(GRADE_BANK_RESULTS)/6_final.odb VIEW_SPEF=$(GRADE_BANK_RESULTS)/6_final.spef \
	    VIEW_SDC=$(GRADE_BANK_VIEW_SDC) VIEW_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) RUN_LOG_NAME_STEM=views_$$corner; \
	done

.PHONY: bank-1ghz-layout bank-1ghz-gds bank-1ghz-views bank-1ghz-signoff
bank-1ghz-layout: $(GRADE_BANK_RESULTS)/6_1_fill.odb
bank-1ghz-gds: $(GRADE_BANK_RESULTS)/6_final.gds
bank-1ghz-views: $(GRADE_BANK_VIEW_FILES)

bank-1ghz-signoff: $(GRADE_BANK_RESULTS)/6_final.gds
	signoff run -j $(TOOL_THREADS) signoff/wcb_bank_1ghz.toml $(SIGNOFF_FLAGS) --out $(GRADE_BANK_SIGNOFF)

# Top
# ==============================================================================

# The routed top around the repaired bank, timed with the grade bank's views and merged with its GDS
GRADE_TOP_STAMPS := $(GRADE_TOP)/stamps
GRADE_TOP_START := $(TOP_BANK_ECO_RESULTS)/6_final.odb
GRADE_TOP_START_PARASITICS ?= $(TOP_BANK_ECO_SIGNOFF)/parasitics

# The outstanding-write counters of both L2 channels take l2_wr*_ready through a ripple of seven full
# adders, which SLVT and sizing leave about 10 ps short, and they are clocked 55 ps ahead of the mean
# arrival that the port budget counts from. Their own launches have over 500 ps to give. The whole
# counter is delayed, so that its carries keep their hold; the short hold paths from the slot counters
# into its low bits are left to hold repair. One BUFx2 keeps the counters, which are port and boundary
# registers, within 50 ps of the port registers' mean arrival and 30 ps of the partitions'. Two BUFx2
# or two BUFx4f gave about 66 ps, which broke both bounds.
GRADE_TOP_SKEW_REGISTERS := u_l2_arbiter*.in_flight*
GRADE_TOP_SKEW_CELL := BUFx2_ASAP7_75t_L
GRADE_TOP_SKEW_STAGES := 1
GRADE_TOP_BANK_GDS := $(GRADE_BANK_RESULTS)/6_final.gds
GRADE_TOP_ORFS = $(TOP_ORFS) WORK_HOME=$(GRADE_TOP_WORK) SYNTH_NETLIST_FILES=$(METAL_NETLIST) BANK_VIEWS=$(GRADE_BANK_VIEWS) \
  BANK_GDS=$(GRADE_TOP_BANK_GDS) SDC_FILE=$(GRADE_TOP_SDC) WCB_SDC=$(GRADE_TOP_SDC)
GRADE_TOP_SETTINGS = ECO_SETUP_TARGET_PS=$(GRADE_SETUP_TARGET_PS) ECO_SETUP_FLOOR_PS=$(GRADE_SETUP_FLOOR_PS) ECO_HOLD_FLOOR_PS=$(GRADE_TOP_HOLD_FLOOR_PS) \
  ECO_HOLD_MARGIN_PS=$(GRADE_TOP_HOLD_MARGIN_PS) ECO_SWAP_ROUNDS=$(GRADE_SWAP_ROUNDS) ECO_SIZING=1 \
  ECO_SIZE_ROUNDS=$(GRADE_SIZE_ROUNDS) ECO_REPAIR=1 ECO_KEEP_LVT='$(GRADE_KEEP_LVT)' \
  ECO_SKEW_REGISTERS='$(GRADE_TOP_SKEW_REGISTERS)' ECO_SKEW_CELL=$(GRADE_TOP_SKEW_CELL) \
  ECO_SKEW_STAGES=$(GRADE_TOP_SKEW_STAGES) ECO_INPUT_HOLD_SHIFT_PS=$(GRADE_TOP_INPUT_HOLD_SHIFT_PS) \
  ECO_INPUT_HOLD_PORTS='$(GRADE_TOP_INPUT_HOLD_PORTS)'
GRADE_TOP_INPUTS = $(GRADE_TOP_START) $(GRADE_TOP_START_PARASITICS)/SS.spef $(GRADE_TOP_START_PARASITICS)/FF.spef \
  $(GRADE_ECO_SCRIPTS) $(GRADE_TOP_SDC) $(GRADE_TOP_SDC_PARTS) $(GRADE_BANK_VIEW_FILES) $(METAL_NETLIST) $(KIT) $(TOP_CONFIG)

$(GRADE_TOP_STAMPS)/eco.sha: $(GRADE_TOP_INPUTS) FORCE
	$(call stamp,$(GRADE_TOP_INPUTS),$(TOP_LAYOUT_WORDS) $(GRADE_TOP_SETTINGS))

$(GRADE_TOP_RESULTS)/6_1_fill.odb: $(GRADE_TOP_STAMPS)/eco.sha
	@mkdir -p $(GRADE_TOP_RESULTS)
	$(call grade_eco,$(GRADE_TOP_ORFS),$(GRADE_TOP_START),$(GRADE_TOP_START_PARASITICS),$(GRADE_TOP_SETTINGS))

$(GRADE_TOP_RESULTS)/6_final.odb: $(GRADE_TOP_RESULTS)/6_1_fill.odb
	cp $(GRADE_TOP_RESULTS)/6_1_fill.sdc $(GRADE_TOP_RESULTS)/6_final.sdc
	$(GRADE_TOP_ORFS) do-6_report

$(GRADE_TOP_RESULTS)/6_final.gds: $(GRADE_TOP_RESULTS)/6_final.odb $(GRADE_TOP_BANK_GDS)
	$(GRADE_TOP_ORFS) do-gds

.PHONY: top-1ghz-layout top-1ghz-gds top-1ghz-signoff
top-1ghz-layout: $(GRADE_TOP_RESULTS)/6_1_fill.odb
top-1ghz-gds: $(GRADE_TOP_RESULTS)/6_final.gds

top-1ghz-signoff: $(GRADE_TOP_RESULTS)/6_final.gds
	signoff run -j $(TOOL_THREADS) signoff/wcb_top_1ghz.toml $(SIGNOFF_FLAGS) --out $(GRADE_TOP_SIGNOFF)

# Boundary budgets
# ==============================================================================

# Time that the top's side of each bank interface takes at 1.000 ns, on the routed 1.2 top with its
# sign-off parasitics and the 1.1 bank's views: the measurement that the grade bank's budgets come from
GRADE_BOUNDARY := $(BUILD)/boundary
GRADE_BOUNDARY_LIBS = $(subst $(comma),$(space),$(call corner_libs,SS)) $(BANK)/views/wcb_bank_slow.lib

.PHONY: grade-boundary
grade-boundary:
	@mkdir -p $(GRADE_BOUNDARY)
	BUDGET_LIBS="$(GRADE_BOUNDARY_LIBS)" BUDGET_NETLIST=$(ECO_RESULTS)/6_final.v BUDGET_TOP=wcb_top \
	  BUDGET_SPEF=$(BUILD)/signoff-top-eco/parasitics/SS.spef BUDGET_SDC=$(GRADE_TOP_SDC) BUDGET_COPIES="$(BANK_COPIES)" \
	  BUDGET_INTERFACES=$(ROOT)/grade/boundary_interfaces.txt BUDGET_OUT=$(GRADE_BOUNDARY)/top_side_ss.tsv \
	  $(CHECK_STA) -no_init -exit -threads $(PATHS_THREADS) scripts/boundary_budgets.tcl > $(GRADE_BOUNDARY)/top_side_ss.log 2>&1 \
	  || { tail -5 $(GRADE_BOUNDARY)/top_side_ss.log; exit 1; }
	@grep '^boundary_budgets:' $(GRADE_BOUNDARY)/top_side_ss.log

# Picture of the grade's top: cells swapped to SLVT (green), sized (red) and added (blue)
doc/images/wcb_top_1ghz_cells.png: $(GRADE_TOP_RESULTS)/6_final.odb eco/save_eco_image.py
	@mkdir -p $(dir $@)
	LEF_FILES="$(TOP_LEFS)" DEF_FILE=$(GRADE_TOP_RESULTS)/6_final.def IMAGE_FILE=$@ IMAGE_BOX="0 70 238.6 121" IMAGE_WIDTH=2400 \
	  CHANGES_FILE=$(GRADE_TOP_WORK)/reports/asap7/wcb_top/base/timing_eco_changes.tsv klayout -zz -r eco/save_eco_image.py

.PHONY: grade-picture
grade-picture: doc/images/wcb_top_1ghz_cells.png
