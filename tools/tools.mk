# Tools of the flow

SYNTH_EXE := /usr/local/bin/gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQUIV_EXE := /usr/local/bin/eqcheck
SIM_EXE := /usr/local/bin/poppy
TOOL_THREADS := 4

TOOL_VERSIONS := $(shell for tool in $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE); do $$tool --version 2>&1 | head -1; done)

# The stock flow's steps run in the router with pinned threads
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS)

# Bank synthesis: SS corner, LVT first, the macros' view last
SYNTH_LIB_DIR = $(KIT_DIR)/lib/NLDM
BANK_SYNTH_LIBS = \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(SYNTH_LIB_DIR)/fakeregfile_64x64.lib

# Flops without a scan twin, latches, the platform's weak cells, and RVT, which is read only for the
# clock gate that the wrapper instantiates
SYNTH_DONT_USE = DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R

SYNTH_SCAN_EXCLUDE_MODULES = wcb_sync

# $(1) top, $(2) sources, $(3) SDC, $(4) output folder
define run_synth
	@mkdir -p $(4)
	cd $(4) && SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_LIBS="$(BANK_SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_SCAN_EXCLUDE_MODULES="$(SYNTH_SCAN_EXCLUDE_MODULES)" \
	  SYNTH_OUT_DIR=$(4) SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTH_EXE) $(ROOT)/tools/synth.tcl 2>&1 | tee $(4)/synth.log
endef

# Equivalence of a flow netlist against the RTL, with the stages of its synthesis as hints
EQUIV_NETLIST_LIBS = $(wildcard $(foreach vt,LVT SLVT RVT,$(SYNTH_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
  $(SYNTH_LIB_DIR)/fakeregfile_64x64.lib

# $(1) top, $(2) netlist, $(3) sources, $(4) synthesis folder, $(5) work folder, $(6) more options
define run_equiv
	python3 tools/equiv.py --top $(1) --netlist $(2) --sources $(3) --stages $(4)/stages --work $(5) \
	  --ref-libs $(BANK_SYNTH_LIBS) --netlist-libs $(EQUIV_NETLIST_LIBS) \
	  --synth-exe $(SYNTH_EXE) --equiv-exe $(EQUIV_EXE) --threads $(TOOL_THREADS) $(6)
endef

include $(dir $(lastword $(MAKEFILE_LIST)))mutants.mk
