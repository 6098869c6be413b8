# Release 1.4: spare cells in the routed 900 MHz bank and top

SPARES_SCRIPTS := spares/add_spares.tcl

# The bank and the top take the same cluster, all LVT. The top may thin every other cluster to
# its common gates; the trial route below decides.
SPARES_THIN_FUNCTIONS := flop xor2 ao22

# Bank
# ==============================================================================

# 24 clusters: two rows of eight below the SRAM block, and two by two in the rows at each side of it.
# The SRAMs stand at y 43.2 um, with rows stopping 2 um below and 5 um beside them. The drain valid
# output's last stages, sized by the 1 GHz grade, keep 3 um of free rows round them. Most clock leaves
# of the bank reach a port register, so a spare flop may have to join a leaf some way off; two spare
# flops a leaf at most keep the added load small.
SPARES_BANK := $(BUILD)/wcb_bank_spares
SPARES_BANK_WORK := $(SPARES_BANK)/orfs
SPARES_BANK_RESULTS := $(SPARES_BANK_WORK)/results/asap7/wcb_bank/base
SPARES_BANK_REPORTS := $(SPARES_BANK_WORK)/reports/asap7/wcb_bank/base
SPARES_BANK_VIEWS := $(SPARES_BANK)/views
SPARES_BANK_SIGNOFF := $(BUILD)/signoff-bank-spares
SPARES_BANK_ORFS = $(BANK_ORFS) WORK_HOME=$(SPARES_BANK_WORK)
SPARES_BANK_KEEPOUT_CELLS := _18730_
SPARES_BANK_SETTINGS = SPARE_REGIONS='{0 1 114.26 41.2 8 2} {0 41.2 24.16 71.3 2 2} {90.15 41.2 114.26 71.3 2 2}' SPARE_SEARCH_UM=3 SPARE_WINDOW_UM=2 SPARE_TRIES=5 SPARE_SPREAD_UM=4 \
  SPARE_KEEPOUT_UM=3 SPARE_KEEPOUT_CELLS='$(SPARES_BANK_KEEPOUT_CELLS)' SPARE_KEEPOUT_OUTPUTS='dr_valid' SPARE_KEEPOUT_DEPTH=3 \
  SPARE_KEEPOUT_INPUTS= SPARE_KEEPOUT_REGISTERS= SPARE_QUIET_INPUTS='clk_core' SPARE_PARTITION=none \
  SPARE_THIN_FUNCTIONS='$(SPARES_THIN_FUNCTIONS)' SPARE_THIN_EVERY=1 SPARE_DROP_FUNCTIONS= SPARE_LEAF_FLOPS=2 SPARE_LEAF_REACH_UM=25
SPARES_BANK_INPUTS = $(BANK_RESULTS)/6_final.odb $(SPARES_SCRIPTS) $(BANK_LAYOUT_INPUTS)

$(SPARES_BANK)/stamps/spares.sha: $(SPARES_BANK_INPUTS) FORCE
	$(call stamp,$(SPARES_BANK_INPUTS),$(BANK_LAYOUT_WORDS) $(SPARES_BANK_SETTINGS))

$(SPARES_BANK_RESULTS)/6_1_fill.odb: $(SPARES_BANK)/stamps/spares.sha
	@mkdir -p $(SPARES_BANK_RESULTS)
	cp $(BANK_RESULTS)/6_final.sdc $(SPARES_BANK_RESULTS)/6_1_fill.sdc
	cp $(BANK_RESULTS)/6_final.sdc $(SPARES_BANK_RESULTS)/6_final.sdc
	$(SPARES_BANK_ORFS) run RUN_SCRIPT=$(ROOT)/spares/add_spares.tcl RUN_LOG_NAME_STEM=6_0_spares \
	  SPARE_START_ODB=$(BANK_RESULTS)/6_final.odb $(SPARES_BANK_SETTINGS)

# Final report, netlist, DEF and parasitics of the flow, then the GDS
$(SPARES_BANK_RESULTS)/6_final.odb: $(SPARES_BANK_RESULTS)/6_1_fill.odb
	$(SPARES_BANK_ORFS) do-6_report

$(SPARES_BANK_RESULTS)/6_final.gds: $(SPARES_BANK_RESULTS)/6_final.odb
	$(SPARES_BANK_ORFS) do-gds

# Abstract and a timing view for each corner, in sessions of one corner each
SPARES_BANK_VIEW_SDC := $(SPARES_BANK_VIEWS)/wcb_bank_views.sdc
SPARES_BANK_VIEW_FILES := $(SPARES_BANK_VIEWS)/wcb_bank.lef \
  $(foreach corner,$(BANK_VIEW_CORNERS),$(SPARES_BANK_VIEWS)/wcb_bank_$(corner).lib)

$(SPARES_BANK_VIEW_SDC): $(SPARES_BANK_RESULTS)/6_final.odb
	@mkdir -p $(dir $@)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $(SPARES_BANK_RESULTS)/6_final.sdc > $@

$(SPARES_BANK_VIEW_FILES) &: $(SPARES_BANK_VIEW_SDC) flow/common/write_views.tcl
	for corner in $(BANK_VIEW_CORNERS); do \
	  $(SPARES_BANK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl CORNERS=$$corner VIEW_DIR=$(SPARES_BANK_VIEWS) \
	    VIEW_ODB=$(SPARES_BANK_RESULTS)/6_final.odb VIEW_SPEF=$(SPARES_BANK_RESULTS)/6_final.spef \
	    VIEW_SDC=$(SPARES_BANK_VIEW_SDC) VIEW_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) RUN_LOG_NAME_STEM=views_$$corner; \
	done

.PHONY: bank-spares-layout bank-spares-gds bank-spares-views bank-spares-signoff
bank-spares-layout: $(SPARES_BANK_RESULTS)/6_1_fill.odb
bank-spares-gds: $(SPARES_BANK_RESULTS)/6_final.gds
bank-spares-views: $(SPARES_BANK_VIEW_FILES)

bank-spares-signoff: $(SPARES_BANK_RESULTS)/6_final.gds
	signoff run -j $(TOOL_THREADS) signoff/wcb_bank_spares.toml $(SIGNOFF_FLAGS) --out $(SPARES_BANK_SIGNOFF)

# Top
# ==============================================================================

# The routed 1.2 top, timed with the spare bank's views and merged with its GDS. Clusters stand in
# two rows along each half of the spine, clear of the middle channel and of 3 um at each port edge.
# They hold no flop: every clk_core leaf of the top reaches a port or partition through logic, so a
# spare flop could join none.
# The L2 ready inputs' paths into the outstanding-write counters, the counters with their clock
# drivers, and the cells that the 1 GHz grade sizes or moves keep 3 um of free rows round them.
SPARES_TOP := $(BUILD)/wcb_top_spares
SPARES_TOP_WORK := $(SPARES_TOP)/orfs
SPARES_TOP_RESULTS := $(SPARES_TOP_WORK)/results/asap7/wcb_top/base
SPARES_TOP_REPORTS := $(SPARES_TOP_WORK)/reports/asap7/wcb_top/base
SPARES_TOP_LOGS := $(SPARES_TOP_WORK)/logs/asap7/wcb_top/base
SPARES_TOP_SIGNOFF := $(BUILD)/signoff-top-spares
SPARES_TOP_BANK_GDS := $(SPARES_BANK_RESULTS)/6_final.gds
SPARES_TOP_ORFS = $(TOP_ORFS) WORK_HOME=$(SPARES_TOP_WORK) SYNTH_NETLIST_FILES=$(ECO_NETLIST) \
  BANK_VIEWS=$(SPARES_BANK_VIEWS) BANK_GDS=$(SPARES_TOP_BANK_GDS)
SPARES_TOP_THIN_EVERY ?= 1
SPARES_TOP_SETTINGS = SPARE_REGIONS='{23.72 77.4 114.28 113.5 7 2} {124.28 77.4 214.85 113.5 7 2}' \
  SPARE_SEARCH_UM=8 SPARE_WINDOW_UM=3 SPARE_TRIES=5 SPARE_SPREAD_UM=6 SPARE_KEEPOUT_UM=3 SPARE_KEEPOUT_CELLS='_30213_ port_input8809' \
  SPARE_KEEPOUT_OUTPUTS= SPARE_KEEPOUT_DEPTH=0 SPARE_KEEPOUT_INPUTS='l2_wr0_ready l2_wr1_ready' \
  SPARE_KEEPOUT_REGISTERS='u_l2_arbiter*.in_flight*' SPARE_QUIET_INPUTS='clk_core clk_cfg' SPARE_PARTITION=wcb_bank \
  SPARE_THIN_FUNCTIONS='$(SPARES_THIN_FUNCTIONS)' SPARE_THIN_EVERY=$(SPARES_TOP_THIN_EVERY) SPARE_DROP_FUNCTIONS=flop SPARE_LEAF_FLOPS=2 SPARE_LEAF_REACH_UM=25
SPARES_TOP_INPUTS = $(ECO_RESULTS)/6_final.odb $(SPARES_SCRIPTS) $(SPARES_BANK_VIEW_FILES) $(ECO_NETLIST) $(KIT) $(TOP_CONFIG)

$(SPARES_TOP)/stamps/spares.sha: $(SPARES_TOP_INPUTS) FORCE
	$(call stamp,$(SPARES_TOP_INPUTS),$(TOP_LAYOUT_WORDS) $(SPARES_TOP_SETTINGS))

$(SPARES_TOP_RESULTS)/6_1_fill.odb: $(SPARES_TOP)/stamps/spares.sha
	@mkdir -p $(SPARES_TOP_RESULTS)
	cp $(ECO_RESULTS)/6_final.sdc $(SPARES_TOP_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(SPARES_TOP_RESULTS)/6_final.sdc
	$(SPARES_TOP_ORFS) run RUN_SCRIPT=$(ROOT)/spares/add_spares.tcl RUN_LOG_NAME_STEM=6_0_spares \
	  SPARE_START_ODB=$(ECO_RESULTS)/6_final.odb $(SPARES_TOP_SETTINGS)

# The trial: every wire of a copy taken out and the whole top routed globally with the flow's reserve.
# The spares are taken only if no gcell edge ends over it; the 1.2 top is routed the same way beside it.
SPARES_TRIAL = $(SPARES_TOP_REPORTS)/spares_trial.txt

define spares_trial
	$(SPARES_TOP_ORFS) run RUN_SCRIPT=$(ROOT)/spares/trial_route.tcl RUN_LOG_NAME_STEM=6_0_trial_$(2) \
	  TRIAL_ODB=$(1) TRIAL_NAME=trial_$(2)
	awk '/Final congestion report/ {final = 1} final && $$1 == "Total" {total = $$NF; found = 1} \
	  END {if (!found) {print "spares-trial: $(2): no final congestion report"; exit 1} \
	  print "spares-trial: $(2): " total " gcell edges over the reserve"; exit total != 0}' \
	  $(SPARES_TOP_LOGS)/6_0_trial_$(2).log | tee -a $(SPARES_TRIAL)
endef

$(SPARES_TRIAL): $(SPARES_TOP_RESULTS)/6_1_fill.odb spares/trial_route.tcl
	rm -f $@
	$(call spares_trial,$(ECO_RESULTS)/6_final.odb,release_1_2) || true
	$(call spares_trial,$(SPARES_TOP_RESULTS)/6_1_fill.odb,spares)

# Final report, netlist, DEF and parasitics of the flow, then the GDS merged with the spare bank's
$(SPARES_TOP_RESULTS)/6_final.odb: $(SPARES_TOP_RESULTS)/6_1_fill.odb $(SPARES_TRIAL)
	$(SPARES_TOP_ORFS) do-6_report

$(SPARES_TOP_RESULTS)/6_final.gds: $(SPARES_TOP_RESULTS)/6_final.odb $(SPARES_TOP_BANK_GDS)
	$(SPARES_TOP_ORFS) do-gds

.PHONY: top-spares-layout top-spares-trial top-spares-gds top-spares-signoff
top-spares-layout: $(SPARES_TOP_RESULTS)/6_1_fill.odb
top-spares-trial: $(SPARES_TRIAL)
top-spares-gds: $(SPARES_TOP_RESULTS)/6_final.gds

top-spares-signoff: $(SPARES_TOP_RESULTS)/6_final.gds $(ECO_NETLIST) $(ECO_SRC_DONE)
	signoff run -j $(TOOL_THREADS) signoff/wcb_top_spares.toml $(SIGNOFF_FLAGS) --out $(SPARES_TOP_SIGNOFF)
