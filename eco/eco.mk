# Release 1.2 ECO on the routed top: zeroed disabled L2 byte lanes

ECO := $(BUILD)/wcb_top_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SRC_DONE := $(ECO_SRC)/patched

# Copy the RTL and testbench and apply the patches, refusing any hunk that needs fuzz
$(ECO)/stamps/src.sha: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv) FORCE
	$(call stamp,$(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv),src)

$(ECO_SRC_DONE): $(ECO)/stamps/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; \
	done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC_DONE)

# Synthesis of the patched top, with the top's own script and libraries
ECO_SYNTH := $(ECO)/synth
ECO_NETLIST := $(ECO_SYNTH)/wcb_top.v
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

$(ECO)/stamps/synth.sha: $(ECO_SRC_DONE) $(TOP_SDC_PARTS) $(TOP_BANK_LIB) tools/synth.tcl $(KIT) FORCE
	$(call stamp,$(ECO_RTL) $(TOP_SDC_PARTS) $(TOP_BANK_LIB) tools/synth.tcl $(KIT),$(TOOL_VERSIONS) $(TOP_SYNTH_LIBS) $(SYNTH_DONT_USE))

$(ECO_NETLIST): $(ECO)/stamps/synth.sha scripts/check_withdrawn.py
	python3 scripts/check_withdrawn.py $(ECO_RTL)
	@mkdir -p $(ECO_SYNTH)
	cd $(ECO_SYNTH) && SYNTH_TOP=wcb_top SYNTH_SOURCES="$(ECO_RTL)" \
	  SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(TOP_SYNTH_LIBS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SCAN_EXCLUDE_MODULES="$(SYNTH_SCAN_EXCLUDE_MODULES)" \
	  SYNTH_OUT_DIR=$(ECO_SYNTH) SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTH_EXE) $(ROOT)/tools/synth.tcl 2>&1 | tee $(ECO_SYNTH)/synth.log
	python3 scripts/check_withdrawn.py $@

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# The edit on the routed 1.1 top, read with its sign-off's parasitics. Each byte enable gets a buffer
# where its eight gates leave the path less than ECO_BUFFER_MARGIN_PS at global route.
ECO_WORK := $(ECO)/orfs
ECO_RESULTS := $(ECO_WORK)/results/asap7/wcb_top/base
ECO_ORFS = $(TOP_ORFS) WORK_HOME=$(ECO_WORK)
ECO_PARASITICS ?= $(BUILD)/signoff-top/parasitics
ECO_SETTINGS = ECO_GATE_CELL=AND2x2_ASAP7_75t_L ECO_BUFFER_CELL=BUFx4f_ASAP7_75t_L ECO_BUFFER_MARGIN_PS=150

$(ECO)/stamps/eco.sha: $(TOP_RESULTS)/6_final.odb $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef eco/eco.tcl \
    $(TOP_LAYOUT_INPUTS) FORCE
	$(call stamp,$(TOP_RESULTS)/6_final.odb $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef eco/eco.tcl \
	  $(TOP_LAYOUT_INPUTS),$(TOP_LAYOUT_WORDS) $(ECO_SETTINGS))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO)/stamps/eco.sha
	@mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_START_ODB=$(TOP_RESULTS)/6_final.odb \
	  ECO_PARASITICS=$(ECO_PARASITICS) $(ECO_SETTINGS)

# Final report, netlist, DEF and parasitics of the flow, then the GDS merged with the bank's
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(TOP_BANK_GDS)
	$(ECO_ORFS) do-gds

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_RESULTS)/6_1_fill.odb
eco-gds: $(ECO_RESULTS)/6_final.gds

# Sign-off of the ECO's top as its own level, after the 1.1 top's
.PHONY: eco-signoff eco-checks
eco-signoff: $(ECO_RESULTS)/6_final.gds $(ECO_NETLIST) $(ECO_SRC_DONE)
	signoff run -j $(TOOL_THREADS) signoff/wcb_top_eco.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-top-eco

# The own checks of the routed top, on the ECO's top and the patched synthesis
eco-checks:
	$(MAKE) --no-print-directory check-vt-top check-scan-top check-clock-top check-flat check-floorplan-top check-feeds \
	  check-reset-top-netlist TOP_RESULTS=$(ECO_RESULTS) TOP_NETLIST=$(ECO_NETLIST) CHECKS=$(BUILD)/checks-eco

# Worst path of each group on the ECO's top, with its sign-off's parasitics
.PHONY: eco-worst-paths
eco-worst-paths:
	$(MAKE) --no-print-directory worst-paths-top TOP_RESULTS=$(ECO_RESULTS) \
	  TOP_SIGNOFF_PARASITICS=$(BUILD)/signoff-top-eco/parasitics PATHS=$(BUILD)/paths-eco

# The patched testbench in the simulator on the patched RTL, and on release 1.1's RTL, whose disabled
# bytes are stale, where every run must fail
ECO_OLD_RTL_DESIGN := $(ECO)/design_rtl_1_1.json

.PHONY: eco-bench-sim eco-bench-old-rtl
eco-bench-sim: $(ECO_SRC_DONE)
	python3 scripts/run_bench.py --design designs/wcb_top_eco.json --sim '$(BENCH_SIM)' --work $(ECO)/bench_sim

eco-bench-old-rtl: $(ECO_SRC_DONE)
	sed 's#build/wcb_top_eco/src/rtl/wcb_l2_arbiter.sv#rtl/wcb_l2_arbiter.sv#' designs/wcb_top_eco.json > $(ECO_OLD_RTL_DESIGN)
	$(call expect_failure,eco-bench-old-rtl,python3 scripts/run_bench.py --design $(ECO_OLD_RTL_DESIGN) \
	  --sim '$(BENCH_SIM)' --work $(ECO)/bench_rtl_1_1,FAIL 12 of 12 runs)
	@grep -h -m1 "disabled bytes are not zero" $(ECO)/bench_rtl_1_1/*.log

# Picture of the spine with the ECO's gates (red) and buffers (blue) beside the output registers (green)
doc/images/wcb_top_eco_cells.png: $(ECO_RESULTS)/6_final.odb eco/save_eco_image.py
	@mkdir -p $(dir $@)
	LEF_FILES="$(TOP_LEFS)" DEF_FILE=$(ECO_RESULTS)/6_final.def IMAGE_FILE=$@ IMAGE_BOX="0 70 238.6 121" IMAGE_WIDTH=2400 \
	  klayout -zz -r eco/save_eco_image.py

.PHONY: eco-picture
eco-picture: doc/images/wcb_top_eco_cells.png
