# wcb_top layout targets

TOP := $(BUILD)/wcb_top
TOP_SYNTH := $(TOP)/synth
TOP_NETLIST := $(TOP_SYNTH)/wcb_top.v
TOP_CONFIG := $(ROOT)/flow/wcb_top/config.mk
TOP_WORK := $(TOP)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/wcb_top/base
TOP_RTL = $(call rtl_files,wcb_top)
TOP_SDC := $(ROOT)/constraints/wcb_top.sdc
TOP_SDC_PARTS := $(wildcard $(ROOT)/constraints/wcb_top*.sdc) $(ROOT)/constraints/wcb_common.sdc

# Interim partition views of the bank's global placement, which CI builds, so that the top can be
# synthesized and its constraints checked before the bank is routed. Each corner is written in a
# session of its own, so that the fast view keeps the fast clock-to-output, and from the bank's own
# constraints, because the stage's copy names the slow library. Their clocks are ideal, so they
# serve floorplanning and constraint checks only.
TOP_INTERIM_WORK := $(TOP)/bank_interim
TOP_INTERIM := $(TOP_INTERIM_WORK)/results/asap7/wcb_bank/base
TOP_VIEW_CORNERS := slow typical fast
TOP_INTERIM_VIEWS := $(TOP_INTERIM)/wcb_bank.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_INTERIM)/wcb_bank_$(corner).lib)

$(TOP_INTERIM_VIEWS) &: $(BANK_RESULTS)/3_3_place_gp.odb $(BANK_SDC) $(BANK_SDC_PARTS)
	@mkdir -p $(TOP_INTERIM)
	cp $(BANK_RESULTS)/3_3_place_gp.odb $(TOP_INTERIM)/
	cp $(BANK_SDC) $(TOP_INTERIM)/2_floorplan.sdc
	for corner in $(TOP_VIEW_CORNERS); do \
	  $(BANK_ORFS) WORK_HOME=$(TOP_INTERIM_WORK) ABSTRACT_SOURCE=3_3_place_gp CORNERS=$$corner \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' do-generate_abstract > /dev/null; \
	done

.PHONY: top-interim-views
top-interim-views: $(TOP_INTERIM_VIEWS)

# Partition views for the top
TOP_BANK_VIEWS ?= $(TOP_INTERIM)
TOP_BANK_LEF = $(TOP_BANK_VIEWS)/wcb_bank.lef
TOP_BANK_LIB = $(TOP_BANK_VIEWS)/wcb_bank_slow.lib

# Synthesis reads the partitions as their Liberty views, which stand in for their RTL
TOP_SYNTH_LIBS = $(filter-out %/fakeregfile_64x64.lib,$(BANK_SYNTH_LIBS)) \
  $(SYNTH_LIB_DIR)/fakeram_256x64.lib $(TOP_BANK_LIB)

# The stamp follows the partition view's content, so that a switch of views resynthesizes
$(TOP)/stamps/synth.sha: $(TOP_RTL) $(TOP_SDC_PARTS) $(TOP_BANK_LIB) tools/synth.tcl $(KIT) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC_PARTS) $(TOP_BANK_LIB) tools/synth.tcl $(KIT),$(TOOL_VERSIONS) $(TOP_SYNTH_LIBS) $(SYNTH_DONT_USE))

$(TOP_NETLIST): $(TOP)/stamps/synth.sha scripts/check_withdrawn.py
	python3 scripts/check_withdrawn.py $(TOP_RTL)
	@mkdir -p $(TOP_SYNTH)
	cd $(TOP_SYNTH) && SYNTH_TOP=wcb_top SYNTH_SOURCES="$(addprefix $(ROOT)/,$(TOP_RTL))" \
	  SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(TOP_SYNTH_LIBS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SCAN_EXCLUDE_MODULES="$(SYNTH_SCAN_EXCLUDE_MODULES)" \
	  SYNTH_OUT_DIR=$(TOP_SYNTH) SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTH_EXE) $(ROOT)/tools/synth.tcl 2>&1 | tee $(TOP_SYNTH)/synth.log
	python3 scripts/check_withdrawn.py $@

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

# Layout through detailed placement, with the same cells barred as in the bank
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
  BANK_LEF=$(TOP_BANK_LEF) BANK_LIB=$(TOP_BANK_LIB) \
  DONT_USE_CELLS="$(BANK_DONT_USE)" $(ORFS_TOOL_VARS)

TOP_LAYOUT_INPUTS = $(TOP_NETLIST) $(TOP_BANK_LEF) $(TOP_BANK_LIB) $(KIT) $(TOP_CONFIG) \
  $(wildcard $(ROOT)/flow/wcb_top/*.tcl)

$(TOP_RESULTS)/3_place.odb: $(TOP_LAYOUT_INPUTS)
	$(TOP_ORFS) place

$(TOP_RESULTS)/3_place.odb.def: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) 3_place.odb.def

.PHONY: top-floorplan top-place
top-floorplan: $(TOP_LAYOUT_INPUTS)
	$(TOP_ORFS) floorplan

top-place: $(TOP_RESULTS)/3_place.odb.def

# Placed timing at the slow corner, with the constraints as written
.PHONY: top-timing
top-timing: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/wcb_top/report_timing.tcl RUN_LOG_NAME_STEM=3_timing

# Early sign-off of the synthesized top, against the partition views that the layout uses
.PHONY: top-early
top-early: $(TOP_NETLIST) $(TOP_BANK_LEF) $(TOP_BANK_LIB)
	signoff run -j $(TOOL_THREADS) signoff/wcb_top.toml -D bank_views=$(patsubst $(ROOT)/%,%,$(TOP_BANK_VIEWS)) \
	  --early $(patsubst $(ROOT)/%,%,$(TOP_NETLIST)) --out $(BUILD)/signoff-early-top

# Continuous integration of the top: views of the bank's global placement, synthesis and the early
# sign-off
.PHONY: ci-top
ci-top:
	$(MAKE) --no-print-directory top-early TOP_BANK_VIEWS=$(TOP_INTERIM)
