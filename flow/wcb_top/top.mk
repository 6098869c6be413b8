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

# Partition views from the bank's own run, slow corner for layout
TOP_BANK_LEF ?= $(BANK_RESULTS)/wcb_bank.lef
TOP_BANK_LIB ?= $(BANK_RESULTS)/wcb_bank_slow.lib

# Synthesis reads the partitions as their Liberty views, which stand in for their RTL
TOP_SYNTH_LIBS = $(filter-out %/fakeregfile_64x64.lib,$(BANK_SYNTH_LIBS)) \
  $(SYNTH_LIB_DIR)/fakeram_256x64.lib $(TOP_BANK_LIB)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC_PARTS) $(TOP_BANK_LIB) tools/synth.tcl $(KIT) scripts/check_withdrawn.py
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

# Constraints and taps of the placed top
.PHONY: top-early
top-early: $(TOP_RESULTS)/3_place.odb.def
	signoff run signoff/wcb_top.toml --early $< --out $(BUILD)/signoff-early-top
