# Release 1.4 function: AGE_LIMIT resets to 8

METAL := $(BUILD)/wcb_top_metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := eco/rtl.patch eco/tb.patch metal/rtl.patch metal/tb.patch
METAL_SRC_DONE := $(METAL_SRC)/patched

# Copy the RTL and testbench and apply release 1.2's patches, then release 1.4's, refusing any fuzz
$(METAL)/stamps/src.sha: $(METAL_PATCHES) $(wildcard rtl/*.sv tb/*.sv) FORCE
	$(call stamp,$(METAL_PATCHES) $(wildcard rtl/*.sv tb/*.sv),src)

$(METAL_SRC_DONE): $(METAL)/stamps/src.sha
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	  echo "metal-src: applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch; \
	done
	touch $@

.PHONY: metal-src
metal-src: $(METAL_SRC_DONE)

# The design files of release 1.4's bank and of the 1 GHz levels name these copies
bank-spares-signoff bank-1ghz-signoff top-1ghz-signoff: $(METAL_SRC_DONE)

# Synthesis of the patched top, with the top's own script and libraries
METAL_SYNTH := $(METAL)/synth
METAL_NETLIST := $(METAL_SYNTH)/wcb_top.v
METAL_RTL = $(addprefix $(METAL_SRC)/,$(TOP_RTL))

$(METAL)/stamps/synth.sha: $(METAL_SRC_DONE) $(TOP_SDC_PARTS) $(TOP_BANK_LIB) tools/synth.tcl $(KIT) FORCE
	$(call stamp,$(METAL_RTL) $(TOP_SDC_PARTS) $(TOP_BANK_LIB) tools/synth.tcl $(KIT),$(TOOL_VERSIONS) $(TOP_SYNTH_LIBS) $(SYNTH_DONT_USE))

$(METAL_NETLIST): $(METAL)/stamps/synth.sha scripts/check_withdrawn.py
	python3 scripts/check_withdrawn.py $(METAL_RTL)
	@mkdir -p $(METAL_SYNTH)
	cd $(METAL_SYNTH) && SYNTH_TOP=wcb_top SYNTH_SOURCES="$(METAL_RTL)" \
	  SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(TOP_SYNTH_LIBS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SCAN_EXCLUDE_MODULES="$(SYNTH_SCAN_EXCLUDE_MODULES)" \
	  SYNTH_OUT_DIR=$(METAL_SYNTH) SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTH_EXE) $(ROOT)/tools/synth.tcl 2>&1 | tee $(METAL_SYNTH)/synth.log
	python3 scripts/check_withdrawn.py $@

.PHONY: metal-synth
metal-synth: $(METAL_NETLIST)

# The patched testbench in the simulator on the patched RTL, and on release 1.2's RTL, whose AGE_LIMIT
# resets to 16. Only the runs that read AGE_LIMIT after a reset or time an age drain can fail there.
METAL_OLD_RTL_DESIGN := $(METAL)/design_rtl_1_2.json
METAL_OLD_RTL_FAILURES := FAIL 3 of 12 runs: +test=regs, +test=cfg_reset, +test=random_resets +seed=3

.PHONY: metal-bench-sim metal-bench-old-rtl
metal-bench-sim: $(METAL_SRC_DONE)
	python3 scripts/run_bench.py --design designs/wcb_top_metal.json --sim '$(BENCH_SIM)' --work $(METAL)/bench_sim

metal-bench-old-rtl: $(METAL_SRC_DONE) $(ECO_SRC_DONE)
	sed 's#build/wcb_top_metal/src/rtl/#build/wcb_top_eco/src/rtl/#' designs/wcb_top_metal.json > $(METAL_OLD_RTL_DESIGN)
	$(call expect_failure,metal-bench-old-rtl,python3 scripts/run_bench.py --design $(METAL_OLD_RTL_DESIGN) \
	  --sim '$(BENCH_SIM)' --work $(METAL)/bench_rtl_1_2,$(METAL_OLD_RTL_FAILURES))
	@grep -h -m1 "AGE_LIMIT reads 00000010" $(METAL)/bench_rtl_1_2/*.log
	@grep -h -m1 "the reset value of AGE_LIMIT drains it" $(METAL)/bench_rtl_1_2/*.log
