# Hand-off of both levels in each speed grade

# Every call writes the hand-off afresh from the signed-off builds. It reads the routed results and the
# sign-off folders as files and names no rule of the layout, so that it can never start a rebuild.
# make signoff builds every level and runs every sign-off before it.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_GRADES := 900mhz 1ghz
HANDOFF_LEVELS := wcb_bank wcb_top
HANDOFF_JOBS := 4
HANDOFF_OPENROAD ?= openroad
HANDOFF_THREADS := 4
HANDOFF_TOLERANCE_PS := 1.0

# The 900 MHz grade of release 1.5: the repaired bank, signed off as wcb_bank_eco, and the top after the
# metal-only ECO around it, signed off as wcb_top_bank_eco
HANDOFF_PERIOD_900mhz := 1.111
HANDOFF_SIGNOFF_900mhz_wcb_bank = $(BANK_ECO_SIGNOFF)
HANDOFF_SIGNOFF_900mhz_wcb_top = $(TOP_BANK_ECO_SIGNOFF)
HANDOFF_SIGNED_AS_900mhz_wcb_bank := wcb_bank_eco
HANDOFF_SIGNED_AS_900mhz_wcb_top := wcb_top_bank_eco
HANDOFF_RESULTS_900mhz_wcb_bank = $(BANK_ECO_RESULTS)
HANDOFF_RESULTS_900mhz_wcb_top = $(TOP_BANK_ECO_RESULTS)
HANDOFF_BANK_VIEWS_900mhz = $(BANK_ECO_VIEWS)
HANDOFF_SDC_900mhz_wcb_bank_func = $(BANK_SDC)
HANDOFF_SDC_900mhz_wcb_bank_shift = $(BANK_SHIFT_SDC)
HANDOFF_SDC_900mhz_wcb_top_func = $(TOP_SDC)
HANDOFF_SDC_900mhz_wcb_top_shift = $(TOP_SHIFT_SDC)

# The 1 GHz grade: both levels by timing ECO, the top timed with the 1 GHz bank's views. The rules below
# expand these when they are read, so grade/grade.mk must be included before this file.
HANDOFF_PERIOD_1ghz = $(GRADE_PERIOD_NS)
HANDOFF_SIGNOFF_1ghz_wcb_bank = $(GRADE_BANK_SIGNOFF)
HANDOFF_SIGNOFF_1ghz_wcb_top = $(GRADE_TOP_SIGNOFF)
HANDOFF_SIGNED_AS_1ghz_wcb_bank := wcb_bank_1ghz
HANDOFF_SIGNED_AS_1ghz_wcb_top := wcb_top_1ghz
HANDOFF_RESULTS_1ghz_wcb_bank = $(GRADE_BANK_RESULTS)
HANDOFF_RESULTS_1ghz_wcb_top = $(GRADE_TOP_RESULTS)
HANDOFF_BANK_VIEWS_1ghz = $(GRADE_BANK_VIEWS)
HANDOFF_SDC_1ghz_wcb_bank_func = $(GRADE_BANK_SDC)
HANDOFF_SDC_1ghz_wcb_bank_shift = $(GRADE_BANK_SHIFT_SDC)
HANDOFF_SDC_1ghz_wcb_top_func = $(GRADE_TOP_SDC)
HANDOFF_SDC_1ghz_wcb_top_shift = $(GRADE_TOP_SHIFT_SDC)

# Stock flow of a level, $(1) grade, $(2) level. The top reads the partition's views of its grade as
# handed off, in place of those that the top's own build names.
handoff_orfs = $(if $(filter wcb_bank,$(2)),$(BANK_ORFS),$(TOP_ORFS) BANK_VIEWS=$(HANDOFF)/$(1)/wcb_bank) \
  WORK_HOME=$(HANDOFF_WORK)/$(1)/$(2)

# Layout views that the timer reads the DEF with, $(1) grade, $(2) level
handoff_lefs = $(if $(filter wcb_bank,$(2)),$(BANK_LEFS),\
  $(CHECK_KIT_LEFS) $(KIT_DIR)/lef/fakeram_256x64.lef $(HANDOFF)/$(1)/wcb_bank/wcb_bank.lef)

# Kit libraries of one corner (SS or FF) in every Vt, the sequential ones from the clock-gate copies
HANDOFF_GATE_LIBS := $(HANDOFF_WORK)/liberty
handoff_libs = $(foreach vt,LVT SLVT RVT,$(addprefix $(SYNTH_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
    INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(HANDOFF_GATE_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
HANDOFF_VIEW_SS := slow
HANDOFF_VIEW_TT := typical
HANDOFF_VIEW_FF := fast

# Macro views of a level by corner: the SRAMs' typical ones, and the partition's of the grade as handed off.
# $(1) grade, $(2) level, $(3) corner
handoff_macro_libs = $(if $(filter wcb_bank,$(2)),$(SYNTH_LIB_DIR)/fakeregfile_64x64.lib,\
  $(HANDOFF)/$(1)/wcb_bank/wcb_bank_$(HANDOFF_VIEW_$(3)).lib $(SYNTH_LIB_DIR)/fakeram_256x64.lib)

HANDOFF_RUN := $(HANDOFF_WORK)/run
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_SLACK := $(HANDOFF_WORK)/slack

# $(1) log name, $(2) command; the log's tail is shown when the command fails
define handoff_logged
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(1), log $(HANDOFF_LOGS)/$(1).log"
	@$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: FAIL $(1)"; exit 1; }
endef

# Build files that the hand-off reads, looked for before the last hand-off is removed
HANDOFF_INPUTS = $(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS),\
    $(addprefix $(HANDOFF_RESULTS_$(grade)_$(level))/6_final.,odb def gds spef) \
    $(HANDOFF_SIGNOFF_$(grade)_$(level))/report.json \
    $(foreach corner,SS TT FF,$(HANDOFF_SIGNOFF_$(grade)_$(level))/parasitics/$(corner).spef)) \
  $(HANDOFF_BANK_VIEWS_$(grade))/wcb_bank.lef \
  $(foreach corner,$(BANK_VIEW_CORNERS),$(HANDOFF_BANK_VIEWS_$(grade))/wcb_bank_$(corner).lib) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(HANDOFF_SDC_$(grade)_$(level)_$(mode)))))

# Clock-gate copies of the sequential libraries
$(HANDOFF_RUN)/liberty: scripts/clock_gate_liberty.py
	@mkdir -p $(HANDOFF_RUN)
	python3 scripts/clock_gate_liberty.py --dest $(HANDOFF_GATE_LIBS) \
	  $(foreach corner,SS TT FF,$(foreach vt,LVT SLVT RVT,$(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
	@touch $@

# Routed database, DEF and GDS, and the parasitics of each RC corner that sign-off timed with. Sign-off
# extracted them itself, with the kit's one set of rules, so the three files are equal. They are taken
# in place of the router's own extraction, which reads more wire capacitance (the guide gives both), so
# that the views, the SDC and its read-back stand on what sign-off timed. $(1) grade, $(2) level
define handoff_copy
$(HANDOFF_RUN)/$(1)/$(2).copied:
	@mkdir -p $(HANDOFF)/$(1)/$(2) $(HANDOFF_RUN)/$(1)
	cp $(HANDOFF_RESULTS_$(1)_$(2))/6_final.odb $(HANDOFF)/$(1)/$(2)/$(2).odb
	cp $(HANDOFF_RESULTS_$(1)_$(2))/6_final.def $(HANDOFF)/$(1)/$(2)/$(2).def
	cp $(HANDOFF_RESULTS_$(1)_$(2))/6_final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds
	for corner in SS TT FF; do \
	  cp $(HANDOFF_SIGNOFF_$(1)_$(2))/parasitics/$$$$corner.spef $(HANDOFF)/$(1)/$(2)/$(2)_$$$$corner.spef; done
	@touch $$@
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy,$(grade),$(level)))))

# The partition's abstract and timing views are those that the top of the same grade was built and
# signed off with
define handoff_bank_views
$(HANDOFF_RUN)/$(1)/wcb_bank.views: $(HANDOFF_RUN)/$(1)/wcb_bank.copied
	cp $(HANDOFF_BANK_VIEWS_$(1))/wcb_bank.lef \
	  $(foreach corner,$(BANK_VIEW_CORNERS),$(HANDOFF_BANK_VIEWS_$(1))/wcb_bank_$(corner).lib) $(HANDOFF)/$(1)/wcb_bank/
	@touch $$@
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_bank_views,$(grade))))

# Resolved constraints of each mode and corner, written by the timer after it has read the project's
# constraints on the routed level with the corner's libraries and sign-off parasitics alone, so that the port
# budgets count from the register that sign-off takes at that corner. OpenROAD writes them, because the
# router's own timer puts the port budgets on another register near the mean clock arrival than sign-off does.
# $(1) grade, $(2) level, $(3) mode, $(4) corner
define handoff_sdc
$(HANDOFF)/$(1)/$(2)/$(2)_$(3)_$(4).sdc: $(HANDOFF_RUN)/liberty $(HANDOFF_RUN)/$(1)/$(2).copied $(HANDOFF_RUN)/$(1)/wcb_bank.views
	$$(call handoff_logged,sdc_$(1)_$(2)_$(3)_$(4),SDC_CORNERS=$(4) \
	  SDC_LIBS_$(4)="$$(call handoff_libs,$(4)) $$(call handoff_macro_libs,$(1),$(2),$(4))" \
	  SDC_SPEF_$(4)=$(HANDOFF)/$(1)/$(2)/$(2)_$(4).spef SDC_LEFS="$$(call handoff_lefs,$(1),$(2))" \
	  SDC_DEF=$(HANDOFF)/$(1)/$(2)/$(2).def SDC_MODE_FILE=$$(HANDOFF_SDC_$(1)_$(2)_$(3)) SDC_OUT=$$@ \
	  $(HANDOFF_OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/write_sdc.tcl)
	@echo "handoff: wrote $$@"
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(foreach corner,SS TT FF,\
  $(eval $(call handoff_sdc,$(grade),$(level),$(mode),$(corner)))))))

# Each written SDC read back on the level's DEF with the parasitics of its corner, for the worst setup at SS
# and hold at FF. $(1) grade, $(2) level, $(3) mode, $(4) corner
define handoff_slack
$(HANDOFF_SLACK)/$(1)/$(2)_$(3)_$(4).tsv: $(HANDOFF)/$(1)/$(2)/$(2)_$(3)_$(4).sdc
	@mkdir -p $(HANDOFF_SLACK)/$(1)
	$$(call handoff_logged,slack_$(1)_$(2)_$(3)_$(4),SLACK_LIBS="$$(call handoff_libs,$(4)) $$(call handoff_macro_libs,$(1),$(2),$(4))" \
	  SLACK_LEFS="$$(call handoff_lefs,$(1),$(2))" SLACK_DEF=$(HANDOFF)/$(1)/$(2)/$(2).def \
	  SLACK_SPEF=$(HANDOFF)/$(1)/$(2)/$(2)_$(4).spef SLACK_SDC=$$< SLACK_OUT=$$@ \
	  $(HANDOFF_OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/sdc_slack.tcl)
	@if grep -E 'STA-(1648|1650)' $(HANDOFF_LOGS)/slack_$(1)_$(2)_$(3)_$(4).log | head -3; then \
	  echo "handoff: FAIL the parasitics name pins or nets that $(1)/$(2)/$(2).def lacks"; exit 1; fi
	@echo "handoff: $(1) $(2) $(3) at $(4), $$$$(tr '\t\n' '  ' < $$@)"
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(foreach corner,SS FF,\
  $(eval $(call handoff_slack,$(grade),$(level),$(mode),$(corner)))))))

# The top's abstract and timing views, each corner in a session of its own, from the functional SDC of the corner
# without its driving cells and derates and with the sign-off parasitics of the corner. The top's
# settings name no typical libraries, since its layout is repaired at SS and FF alone. $(1) grade
define handoff_top_views
$(HANDOFF_RUN)/$(1)/wcb_top.views: $(foreach corner,SS TT FF,$(HANDOFF)/$(1)/wcb_top/wcb_top_func_$(corner).sdc) \
    flow/common/write_views.tcl
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)/$(1)
	@for corner in SS TT FF; do \
	  view=$$$$(case $$$$corner in SS) echo slow;; TT) echo typical;; FF) echo fast;; esac); \
	  grep -v -e '^set_driving_cell' -e '^set_timing_derate' $(HANDOFF)/$(1)/wcb_top/wcb_top_func_$$$$corner.sdc \
	    > $(HANDOFF_WORK)/$(1)/wcb_top_views_$$$$corner.sdc; \
	  $$(call handoff_orfs,$(1),wcb_top) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl CORNERS=$$$$view \
	    TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $(HANDOFF)/$(1)/wcb_bank/wcb_bank_typical.lib $$$$(LOG_LIB)' \
	    VIEW_ODB=$(HANDOFF_RESULTS_$(1)_wcb_top)/6_final.odb VIEW_SPEF=$(HANDOFF)/$(1)/wcb_top/wcb_top_$$$$corner.spef \
	    VIEW_SDC=$(HANDOFF_WORK)/$(1)/wcb_top_views_$$$$corner.sdc VIEW_DIR=$(HANDOFF)/$(1)/wcb_top \
	    VIEW_LEF=$$$$([ $$$$view = slow ] && echo 1 || echo 0) RUN_LOG_NAME_STEM=views_$$$$view \
	    > $(HANDOFF_LOGS)/views_$(1)_$$$$view.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/views_$(1)_$$$$view.log; exit 1; }; \
	  echo "handoff: wrote $(HANDOFF)/$(1)/wcb_top/wcb_top_$$$$view.lib, log $(HANDOFF_LOGS)/views_$(1)_$$$$view.log"; \
	done
	@touch $$@
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_top_views,$(grade))))

# Final netlists with and without the physical-only cells, $(1) grade, $(2) level
define handoff_netlists
$(HANDOFF_RUN)/$(1)/$(2).netlists: flow/common/write_netlists.tcl $(HANDOFF_RUN)/$(1)/$(2).copied $(HANDOFF_RUN)/$(1)/wcb_bank.views
	$$(call handoff_logged,netlists_$(1)_$(2),$$(call handoff_orfs,$(1),$(2)) run \
	  RUN_SCRIPT=$(ROOT)/flow/common/write_netlists.tcl CORNERS=slow NETLIST_ODB=$(HANDOFF_RESULTS_$(1)_$(2))/6_final.odb \
	  NETLIST_LOGICAL=$(HANDOFF)/$(1)/$(2)/$(2).v NETLIST_PHYSICAL=$(HANDOFF)/$(1)/$(2)/$(2)_physical.v RUN_LOG_NAME_STEM=netlists)
	@echo "handoff: wrote $(HANDOFF)/$(1)/$(2)/$(2).v and $(2)_physical.v"
	@touch $$@
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_netlists,$(grade),$(level)))))

# Kit set-up script and the SRAMs' simulation models, the same for every grade
$(HANDOFF_RUN)/kit.copied: scripts/kit_setup.py models/fakeregfile_64x64.sv models/fakeram_256x64.sv
	@mkdir -p $(HANDOFF)/kit $(HANDOFF)/models $(HANDOFF_RUN)
	cp scripts/kit_setup.py $(HANDOFF)/kit/
	cp models/fakeregfile_64x64.sv models/fakeram_256x64.sv $(HANDOFF)/models/
	@touch $@

HANDOFF_PARTS := $(HANDOFF_RUN)/kit.copied $(foreach grade,$(HANDOFF_GRADES),\
  $(HANDOFF_RUN)/$(grade)/wcb_bank.views $(HANDOFF_RUN)/$(grade)/wcb_top.views \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_RUN)/$(grade)/$(level).netlists \
    $(foreach mode,func shift,$(HANDOFF)/$(grade)/$(level)/$(level)_$(mode)_TT.sdc \
      $(foreach corner,SS FF,$(HANDOFF_SLACK)/$(grade)/$(level)_$(mode)_$(corner).tsv))))

# Files whose checksum must equal the input that a sign-off run of the same grade recorded
HANDOFF_SIGNED = $(foreach grade,$(HANDOFF_GRADES),\
  $(foreach level,$(HANDOFF_LEVELS),$(foreach kind,def gds,\
    $(grade)/$(level)/$(level).$(kind)=$(HANDOFF_RESULTS_$(grade)_$(level))/6_final.$(kind))) \
  $(grade)/wcb_bank/wcb_bank.lef=$(HANDOFF_BANK_VIEWS_$(grade))/wcb_bank.lef \
  $(foreach corner,$(BANK_VIEW_CORNERS),\
    $(grade)/wcb_bank/wcb_bank_$(corner).lib=$(HANDOFF_BANK_VIEWS_$(grade))/wcb_bank_$(corner).lib))

# Read-back slack of one grade against the sign-off runs of its own levels, $(1) grade
define handoff_compare
python3 scripts/compare_slack.py --readback $(HANDOFF_SLACK)/$(1) --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
  --report $(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF_SIGNOFF_$(1)_$(level))/report.json) \
  --out $(HANDOFF_WORK)/slack_$(1).tsv

endef

.PHONY: handoff handoff-900mhz handoff-inputs handoff-parts
handoff-parts: $(HANDOFF_PARTS)

handoff-inputs:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: FAIL no $$file"; missing=1; fi; done; \
	if [ $$missing = 1 ]; then echo "handoff: FAIL grades $(HANDOFF_GRADES) are not all built and signed off," \
	  "and make handoff-900mhz hands off the 900 MHz grade alone"; exit 1; fi
	@echo "handoff: every input of grades $(HANDOFF_GRADES) is present"

handoff: handoff-inputs
	rm -rf $(HANDOFF) $(HANDOFF_RUN) $(HANDOFF_LOGS) $(HANDOFF_SLACK) $(HANDOFF_GATE_LIBS)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-parts
	$(foreach grade,$(HANDOFF_GRADES),$(call handoff_compare,$(grade)))
	python3 scripts/handoff_manifest.py --root $(HANDOFF) --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	  --tool-versions "$(TOOL_VERSIONS)" --timer $(HANDOFF_OPENROAD) \
	  --grade $(foreach grade,$(HANDOFF_GRADES),$(grade)=$(HANDOFF_PERIOD_$(grade))) \
	  --slack $(foreach grade,$(HANDOFF_GRADES),$(grade)=$(HANDOFF_WORK)/slack_$(grade).tsv) \
	  --report $(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS),\
	    $(grade)/$(level):$(HANDOFF_SIGNED_AS_$(grade)_$(level))=$(HANDOFF_SIGNOFF_$(grade)_$(level))/report.json)) \
	  --router-spef $(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS),\
	    $(grade)/$(level)=$(HANDOFF_RESULTS_$(grade)_$(level))/6_final.spef)) \
	  --signed $(HANDOFF_SIGNED)
	python3 scripts/check_handoff.py --root $(HANDOFF) --levels $(HANDOFF_LEVELS) --partition wcb_top=wcb_bank \
	  --grade $(foreach grade,$(HANDOFF_GRADES),$(grade)=$(HANDOFF_PERIOD_$(grade))) \
	  --signed-as $(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS),\
	    $(grade)/$(level)=$(HANDOFF_SIGNED_AS_$(grade)_$(level))))

# The 900 MHz grade alone, which needs no build of the 1 GHz grade
handoff-900mhz:
	$(MAKE) --no-print-directory handoff HANDOFF_GRADES=900mhz
