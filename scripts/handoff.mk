# Hand-off of both levels

# Every call writes the hand-off afresh from the signed-off build. It reads the routed results and the
# sign-off folders as files and names no rule of the layout, so that it can never start a rebuild.
# make signoff builds both levels and runs both sign-offs before it.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_LEVELS := wcb_bank wcb_top
HANDOFF_JOBS := 4
HANDOFF_OPENROAD ?= openroad
HANDOFF_THREADS := 4
HANDOFF_TOLERANCE_PS := 1.0

# Sign-off run, routed results, modes and stock flow of each level. From release 1.2 the top is the
# ECO's, signed off as wcb_top_eco.
HANDOFF_SIGNOFF_wcb_bank := $(BUILD)/signoff-bank
HANDOFF_SIGNOFF_wcb_top := $(BUILD)/signoff-top-eco
HANDOFF_SIGNED_AS_wcb_bank := wcb_bank
HANDOFF_SIGNED_AS_wcb_top := wcb_top_eco
HANDOFF_RESULTS_wcb_bank := $(BANK_RESULTS)
HANDOFF_RESULTS_wcb_top := $(ECO_RESULTS)
HANDOFF_SDC_wcb_bank_func := $(BANK_SDC)
HANDOFF_SDC_wcb_bank_shift := $(BANK_SHIFT_SDC)
HANDOFF_SDC_wcb_top_func := $(TOP_SDC)
HANDOFF_SDC_wcb_top_shift := $(ROOT)/constraints/wcb_top_shift.sdc
HANDOFF_ORFS_wcb_bank = $(BANK_ORFS) WORK_HOME=$(HANDOFF_WORK)/wcb_bank
HANDOFF_ORFS_wcb_top = $(TOP_ORFS) WORK_HOME=$(HANDOFF_WORK)/wcb_top

# Layout views that the timer reads the DEF with. The top reads the partition's abstract as handed off.
HANDOFF_LEFS_wcb_bank = $(BANK_LEFS)
HANDOFF_LEFS_wcb_top = $(CHECK_KIT_LEFS) $(KIT_DIR)/lef/fakeram_256x64.lef $(HANDOFF)/wcb_bank/wcb_bank.lef

# Kit libraries of one corner (SS or FF) in every Vt, the sequential ones from the clock-gate copies
HANDOFF_GATE_LIBS := $(HANDOFF_WORK)/liberty
handoff_libs = $(foreach vt,LVT SLVT RVT,$(addprefix $(SYNTH_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
    INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(HANDOFF_GATE_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
HANDOFF_VIEW_SS := slow
HANDOFF_VIEW_TT := typical
HANDOFF_VIEW_FF := fast

# Macro views of each level by corner: the SRAMs' typical ones, and the partition's as handed off
handoff_macro_libs = $(if $(filter wcb_bank,$(1)),$(SYNTH_LIB_DIR)/fakeregfile_64x64.lib,\
  $(HANDOFF)/wcb_bank/wcb_bank_$(HANDOFF_VIEW_$(2)).lib $(SYNTH_LIB_DIR)/fakeram_256x64.lib)

HANDOFF_RUN := $(HANDOFF_WORK)/run
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_SLACK := $(HANDOFF_WORK)/slack

# $(1) log name, $(2) command; the log's tail is shown when the command fails
define handoff_logged
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(1), log $(HANDOFF_LOGS)/$(1).log"
	@$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: FAIL $(1)"; exit 1; }
endef

# Clock-gate copies of the sequential libraries
$(HANDOFF_RUN)/liberty: scripts/clock_gate_liberty.py
	@mkdir -p $(HANDOFF_RUN)
	python3 scripts/clock_gate_liberty.py --dest $(HANDOFF_GATE_LIBS) \
	  $(foreach corner,SS TT FF,$(foreach vt,LVT SLVT RVT,$(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
	@touch $@

# Routed database, DEF and GDS, and the parasitics of each RC corner that sign-off timed with. Sign-off
# extracted them itself, with the kit's one set of rules, so the three files are equal. They are taken
# in place of the router's own extraction, which reads more wire capacitance (the guide gives both), so
# that the views, the SDC and its read-back stand on what sign-off timed.
define handoff_copy
$(HANDOFF_RUN)/$(1).copied:
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_RUN)
	cp $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF)/$(1)/$(1).odb
	cp $(HANDOFF_RESULTS_$(1))/6_final.def $(HANDOFF)/$(1)/$(1).def
	cp $(HANDOFF_RESULTS_$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	for corner in SS TT FF; do cp $(HANDOFF_SIGNOFF_$(1))/parasitics/$$$$corner.spef $(HANDOFF)/$(1)/$(1)_$$$$corner.spef; done
	@touch $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy,$(level))))

# The partition's abstract and timing views are those that the top was built and signed off with
$(HANDOFF_RUN)/wcb_bank.views: $(HANDOFF_RUN)/wcb_bank.copied
	cp $(BANK_VIEWS)/wcb_bank.lef $(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_VIEWS)/wcb_bank_$(corner).lib) $(HANDOFF)/wcb_bank/
	@touch $@

# Resolved constraints of each mode and corner, written by the timer after it has read the project's
# constraints on the routed level with the corner's libraries and sign-off parasitics alone, so that the port
# budgets count from the register that sign-off takes at that corner. OpenROAD writes them, because the
# router's own timer puts the port budgets on another register near the mean clock arrival than sign-off does.
# $(1) level, $(2) mode, $(3) corner
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_RUN)/liberty $(HANDOFF_RUN)/$(1).copied $(HANDOFF_RUN)/wcb_bank.views
	$$(call handoff_logged,sdc_$(1)_$(2)_$(3),SDC_CORNERS=$(3) \
	  SDC_LIBS_$(3)="$$(call handoff_libs,$(3)) $$(call handoff_macro_libs,$(1),$(3))" \
	  SDC_SPEF_$(3)=$(HANDOFF)/$(1)/$(1)_$(3).spef SDC_LEFS="$$(HANDOFF_LEFS_$(1))" SDC_DEF=$(HANDOFF)/$(1)/$(1).def \
	  SDC_MODE_FILE=$$(HANDOFF_SDC_$(1)_$(2)) SDC_OUT=$$@ \
	  $(HANDOFF_OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/write_sdc.tcl)
	@echo "handoff: wrote $$@"
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(foreach corner,SS TT FF,\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# Each written SDC read back on the level's DEF with the parasitics of its corner, for the worst setup at SS
# and hold at FF. $(1) level, $(2) mode, $(3) corner
define handoff_slack
$(HANDOFF_SLACK)/$(1)_$(2)_$(3).tsv: $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc
	@mkdir -p $(HANDOFF_SLACK)
	$$(call handoff_logged,slack_$(1)_$(2)_$(3),SLACK_LIBS="$$(call handoff_libs,$(3)) $$(call handoff_macro_libs,$(1),$(3))" \
	  SLACK_LEFS="$$(HANDOFF_LEFS_$(1))" SLACK_DEF=$(HANDOFF)/$(1)/$(1).def SLACK_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
	  SLACK_SDC=$$< SLACK_OUT=$$@ \
	  $(HANDOFF_OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/sdc_slack.tcl)
	@if grep -E 'STA-(1648|1650)' $(HANDOFF_LOGS)/slack_$(1)_$(2)_$(3).log | head -3; then \
	  echo "handoff: FAIL the parasitics name pins or nets that $(1).def lacks"; exit 1; fi
	@echo "handoff: $(1) $(2) at $(3), $$$$(tr '\t\n' '  ' < $$@)"
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(foreach corner,SS FF,\
  $(eval $(call handoff_slack,$(level),$(mode),$(corner))))))

# The top's abstract and timing views, each corner in a session of its own, from the functional SDC of the corner
# without its driving cells and derates and with the sign-off parasitics of the corner. The top's
# settings name no typical libraries, since its layout is repaired at SS and FF alone.
$(HANDOFF_RUN)/wcb_top.views: $(foreach corner,SS TT FF,$(HANDOFF)/wcb_top/wcb_top_func_$(corner).sdc) flow/common/write_views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@for corner in SS TT FF; do \
	  view=$$(case $$corner in SS) echo slow;; TT) echo typical;; FF) echo fast;; esac); \
	  grep -v -e '^set_driving_cell' -e '^set_timing_derate' $(HANDOFF)/wcb_top/wcb_top_func_$$corner.sdc \
	    > $(HANDOFF_WORK)/wcb_top_views_$$corner.sdc; \
	  $(HANDOFF_ORFS_wcb_top) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl CORNERS=$$view \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TOP_BANK_VIEWS)/wcb_bank_typical.lib $$(LOG_LIB)' \
	    VIEW_ODB=$(HANDOFF_RESULTS_wcb_top)/6_final.odb VIEW_SPEF=$(HANDOFF)/wcb_top/wcb_top_$$corner.spef \
	    VIEW_SDC=$(HANDOFF_WORK)/wcb_top_views_$$corner.sdc VIEW_DIR=$(HANDOFF)/wcb_top \
	    VIEW_LEF=$$([ $$view = slow ] && echo 1 || echo 0) RUN_LOG_NAME_STEM=views_$$view \
	    > $(HANDOFF_LOGS)/views_$$view.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/views_$$view.log; exit 1; }; \
	  echo "handoff: wrote $(HANDOFF)/wcb_top/wcb_top_$$view.lib, log $(HANDOFF_LOGS)/views_$$view.log"; \
	done
	@touch $@

# Final netlists with and without the physical-only cells
define handoff_netlists
$(HANDOFF_RUN)/$(1).netlists: flow/common/write_netlists.tcl $(HANDOFF_RUN)/$(1).copied
	$$(call handoff_logged,netlists_$(1),$$(HANDOFF_ORFS_$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/write_netlists.tcl \
	  CORNERS=slow NETLIST_ODB=$(HANDOFF_RESULTS_$(1))/6_final.odb NETLIST_LOGICAL=$(HANDOFF)/$(1)/$(1).v \
	  NETLIST_PHYSICAL=$(HANDOFF)/$(1)/$(1)_physical.v RUN_LOG_NAME_STEM=netlists)
	@echo "handoff: wrote $(HANDOFF)/$(1)/$(1).v and $(1)_physical.v"
	@touch $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_netlists,$(level))))

# Kit set-up script and the SRAMs' simulation models
$(HANDOFF_RUN)/kit.copied: scripts/kit_setup.py models/fakeregfile_64x64.sv models/fakeram_256x64.sv
	@mkdir -p $(HANDOFF)/kit $(HANDOFF)/models $(HANDOFF_RUN)
	cp scripts/kit_setup.py $(HANDOFF)/kit/
	cp models/fakeregfile_64x64.sv models/fakeram_256x64.sv $(HANDOFF)/models/
	@touch $@

HANDOFF_PARTS := $(HANDOFF_RUN)/kit.copied $(HANDOFF_RUN)/wcb_bank.views $(HANDOFF_RUN)/wcb_top.views \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_RUN)/$(level).netlists \
    $(foreach mode,func shift,$(HANDOFF)/$(level)/$(level)_$(mode)_TT.sdc \
      $(foreach corner,SS FF,$(HANDOFF_SLACK)/$(level)_$(mode)_$(corner).tsv)))

# Files whose checksum must equal the input that a sign-off run recorded
HANDOFF_SIGNED := wcb_bank/wcb_bank.def=$(BANK_RESULTS)/6_final.def wcb_bank/wcb_bank.gds=$(BANK_RESULTS)/6_final.gds \
  wcb_top/wcb_top.def=$(HANDOFF_RESULTS_wcb_top)/6_final.def wcb_top/wcb_top.gds=$(HANDOFF_RESULTS_wcb_top)/6_final.gds \
  wcb_bank/wcb_bank.lef=$(BANK_VIEWS)/wcb_bank.lef \
  $(foreach corner,$(BANK_VIEW_CORNERS),wcb_bank/wcb_bank_$(corner).lib=$(BANK_VIEWS)/wcb_bank_$(corner).lib)

.PHONY: handoff handoff-parts
handoff-parts: $(HANDOFF_PARTS)

handoff:
	rm -rf $(HANDOFF) $(HANDOFF_RUN) $(HANDOFF_LOGS) $(HANDOFF_SLACK) $(HANDOFF_GATE_LIBS)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-parts
	python3 scripts/compare_slack.py --readback $(HANDOFF_SLACK) --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	  --report $(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF_SIGNOFF_$(level))/report.json) \
	  --out $(HANDOFF_WORK)/slack.tsv
	python3 scripts/handoff_manifest.py --root $(HANDOFF) --slack $(HANDOFF_WORK)/slack.tsv \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) --tool-versions "$(TOOL_VERSIONS)" --timer $(HANDOFF_OPENROAD) \
	  --report $(foreach level,$(HANDOFF_LEVELS),$(level):$(HANDOFF_SIGNED_AS_$(level))=$(HANDOFF_SIGNOFF_$(level))/report.json) \
	  --router-spef $(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF_RESULTS_$(level))/6_final.spef) \
	  --signed $(HANDOFF_SIGNED)
	python3 scripts/check_handoff.py --root $(HANDOFF) --levels $(HANDOFF_LEVELS) --partition wcb_top=wcb_bank \
	  --signed-as $(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF_SIGNED_AS_$(level)))
