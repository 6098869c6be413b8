# wcb_top layout targets

TOP := $(BUILD)/wcb_top
TOP_SYNTH := $(TOP)/synth
TOP_NETLIST := $(TOP_SYNTH)/wcb_top.v
TOP_CONFIG := $(ROOT)/flow/wcb_top/config.mk
TOP_WORK := $(TOP)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/wcb_top/base
TOP_RTL = $(call rtl_files,wcb_top)
TOP_SDC := $(ROOT)/constraints/wcb_top.sdc
TOP_SHIFT_SDC := $(ROOT)/constraints/wcb_top_shift.sdc
# The 900 MHz grade's constraint files; those of the 1 GHz grade (*_1ghz*.sdc) belong to its own stages
TOP_SDC_PARTS := $(filter-out %_1ghz.sdc %_1ghz_shift.sdc %_1ghz_crossings.sdc %_1ghz_resets.sdc,$(wildcard $(ROOT)/constraints/wcb_top*.sdc)) \
  $(ROOT)/constraints/wcb_common.sdc

# Interim partition views of a stage of the bank, so that the top can start before the bank is
# routed. Each corner is written in a session of its own, so that the fast view keeps the fast
# clock-to-output, and from the bank's own constraints, because the stage's copy names the slow
# library. Views of the global placement, which CI builds, have ideal clocks and serve the top's
# synthesis and constraint checks. Views of the bank's clock tree carry its insertion delay.
TOP_VIEW_CORNERS := slow typical fast
TOP_INTERIM_WORK := $(TOP)/bank_interim
TOP_INTERIM := $(TOP_INTERIM_WORK)/results/asap7/wcb_bank/base
TOP_CTS_VIEWS_WORK := $(TOP)/bank_cts
TOP_CTS_VIEWS := $(TOP_CTS_VIEWS_WORK)/results/asap7/wcb_bank/base

# $(1) work folder, $(2) the bank's stage
define top_bank_views
$(1)/results/asap7/wcb_bank/base/wcb_bank.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(1)/results/asap7/wcb_bank/base/wcb_bank_$(corner).lib) &: \
    $(BANK_RESULTS)/$(2).odb $(BANK_SDC) $(BANK_SDC_PARTS)
	@mkdir -p $(1)/results/asap7/wcb_bank/base
	cp $(BANK_RESULTS)/$(2).odb $(1)/results/asap7/wcb_bank/base/
	cp $(BANK_SDC) $(1)/results/asap7/wcb_bank/base/2_floorplan.sdc
	for corner in $(TOP_VIEW_CORNERS); do \
	  $(BANK_ORFS) WORK_HOME=$(1) ABSTRACT_SOURCE=$(2) CORNERS=$$$$corner \
	    TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' \
	    FAST_LIB_FILES='$$$$(BC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' do-generate_abstract > /dev/null; \
	done
endef

$(eval $(call top_bank_views,$(TOP_INTERIM_WORK),3_3_place_gp))
$(eval $(call top_bank_views,$(TOP_CTS_VIEWS_WORK),4_cts))

.PHONY: top-interim-views top-cts-views
top-interim-views: $(TOP_INTERIM)/wcb_bank.lef
top-cts-views: $(TOP_CTS_VIEWS)/wcb_bank.lef

# Partition views for the top: the routed bank's abstract, timing views and GDS
TOP_BANK_VIEWS ?= $(BANK)/views
TOP_BANK_GDS ?= $(BANK_RESULTS)/6_final.gds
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

# Layout, with the same cells barred as in the bank
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) SYNTH_NETLIST_FILES=$(TOP_NETLIST) BANK_VIEWS=$(TOP_BANK_VIEWS) \
  BANK_GDS=$(TOP_BANK_GDS) DONT_USE_CELLS="$(BANK_DONT_USE)" $(ORFS_TOOL_VARS)

TOP_LAYOUT_INPUTS = $(TOP_NETLIST) $(TOP_BANK_LEF) $(TOP_BANK_LIB) $(TOP_BANK_VIEWS)/wcb_bank_fast.lib \
  $(TOP_SDC_PARTS) $(KIT) $(TOP_CONFIG) flow/common/write_def.tcl
TOP_LAYOUT_WORDS = $(TOOL_VERSIONS) $(ORFS_TOOL_VARS) $(BANK_DONT_USE) $(TOP_BANK_VIEWS) $(TOP_BANK_GDS)

# $(1) step, $(2) its inputs, $(3) the stock flow's targets, $(4) settings that only this step reads
define top_step
$(TOP)/stamps/$(1).sha: $(2) $(TOP_LAYOUT_INPUTS) FORCE
	$$(call stamp,$(2) $(TOP_LAYOUT_INPUTS),$(TOP_LAYOUT_WORDS) $(4))

$(TOP_RESULTS)/$(1).odb: $(TOP)/stamps/$(1).sha
	$(TOP_ORFS) $(3)
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_def.tcl STAGE=$(1) RUN_LOG_NAME_STEM=$(1)_def > /dev/null
endef

TOP_SCAN_SCRIPTS = flow/common/scan_cells.tcl flow/common/scan_swap.tcl flow/wcb_top/scan_stitch.tcl
TOP_CTS_SCRIPTS = flow/wcb_top/cts.tcl flow/wcb_top/cts_repair.tcl flow/wcb_top/report_stage.tcl flow/wcb_top/port_buffers.tcl \
  flow/common/scan_leaf_stitch.tcl

$(eval $(call top_step,1_synth,,do-yosys do-1_synth))
$(eval $(call top_step,2_1_floorplan,$(TOP_RESULTS)/1_synth.odb $(TOP_SCAN_SCRIPTS),do-2_1_floorplan))
$(eval $(call top_step,2_2_floorplan_macro,$(TOP_RESULTS)/2_1_floorplan.odb flow/wcb_top/macro_place.tcl,do-2_2_floorplan_macro))
$(eval $(call top_step,2_3_floorplan_tapcell,$(TOP_RESULTS)/2_2_floorplan_macro.odb,do-2_3_floorplan_tapcell))
$(eval $(call top_step,2_floorplan,$(TOP_RESULTS)/2_3_floorplan_tapcell.odb flow/wcb_top/pdn.tcl,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call top_step,3_1_place_gp_skip_io,$(TOP_RESULTS)/2_floorplan.odb $(TOP_SCAN_SCRIPTS),do-3_1_place_gp_skip_io))
$(eval $(call top_step,3_2_place_iop,$(TOP_RESULTS)/3_1_place_gp_skip_io.odb flow/wcb_top/pin_place.tcl,do-3_2_place_iop))
$(eval $(call top_step,3_3_place_gp,$(TOP_RESULTS)/3_2_place_iop.odb flow/wcb_top/global_place.tcl flow/wcb_top/port_buffers.tcl,do-3_3_place_gp))
$(eval $(call top_step,3_4_place_resized,$(TOP_RESULTS)/3_3_place_gp.odb,do-3_4_place_resized))
$(eval $(call top_step,3_place,$(TOP_RESULTS)/3_4_place_resized.odb,do-3_5_place_dp do-3_place do-3_place.sdc))
TOP_SCAN_LEAF_STITCH := $(call level_scan_leaf_stitch,$(TOP_CONFIG))
$(eval $(call top_step,4_cts,$(TOP_RESULTS)/3_place.odb $(TOP_CTS_SCRIPTS),do-4_1_cts do-4_cts,SCAN_LEAF_STITCH=$(TOP_SCAN_LEAF_STITCH) SCAN_LEAF_GROUP=$(SCAN_LEAF_GROUP)))
$(eval $(call top_step,5_1_grt,$(TOP_RESULTS)/4_cts.odb flow/wcb_top/fastroute.tcl flow/wcb_top/grt_repair.tcl flow/wcb_top/port_buffers.tcl,do-5_1_grt))
$(eval $(call top_step,5_2_route,$(TOP_RESULTS)/5_1_grt.odb,do-5_2_route))
$(eval $(call top_step,5_route,$(TOP_RESULTS)/5_2_route.odb,do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call top_step,6_final,$(TOP_RESULTS)/5_route.odb flow/wcb_top/final.tcl flow/wcb_top/final_figures.tcl,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))

# GDS, merged with the bank's own
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_BANK_GDS)
	$(TOP_ORFS) do-gds

.PHONY: top-floorplan top-gp top-place top-cts top-grt top-route top-final top-gds
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-gp: $(TOP_RESULTS)/3_3_place_gp.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds

# Pictures of the placed and the routed top, kept in the documents
TOP_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT_DIR)/lef/fakeram_256x64.lef $(TOP_BANK_LEF)
TOP_PICTURES := doc/images/wcb_top_placed.png doc/images/wcb_top_routed.png

doc/images/wcb_top_placed.png: $(TOP_RESULTS)/3_place.odb flow/wcb_top/save_image.py
	@mkdir -p $(dir $@)
	LEF_FILES="$(TOP_LEFS)" DEF_FILE=$(TOP_RESULTS)/3_place.def IMAGE_FILE=$@ IMAGE_WIDTH=900 \
	  klayout -zz -r flow/wcb_top/save_image.py 2>&1 | grep -v '^Warning'

# Draw the routed top without its supply grid, with the partitions and log SRAMs named and a
# magnified strip of the spine below
doc/images/wcb_top_routed.png: $(TOP_RESULTS)/6_final.odb flow/wcb_top/save_routed_image.py
	@mkdir -p $(dir $@)
	LEF_FILES="$(TOP_LEFS)" DEF_FILE=$(TOP_RESULTS)/6_final.def IMAGE_FILE=$@ IMAGE_WIDTH=1600 \
	  SHOW_LAYERS="M2 M3 M4 M5 M6 M7" klayout -zz -r flow/wcb_top/save_routed_image.py 2>&1 | grep -v '^Warning'

.PHONY: top-pictures top-routed-picture
top-pictures: $(TOP_PICTURES)
top-routed-picture: doc/images/wcb_top_routed.png

# Static drop of the routed top at the bump feed points that the sign-off configuration names, with
# each partition at the power of its own sign-off run
TOP_IR := $(TOP)/ir
BANK_SIGNOFF_REPORT ?= $(BUILD)/signoff-bank/report.json
TOP_SUPPLY_VOLTS := 0.63

.PHONY: top-ir
top-ir: $(TOP_RESULTS)/6_final.odb signoff/wcb_top.toml flow/wcb_top/feed_points.py flow/wcb_top/ir.tcl
	@mkdir -p $(TOP_IR)
	for net in VDD VSS; do \
	  python3 flow/wcb_top/feed_points.py --config signoff/wcb_top.toml --net $$net --size 2.0 \
	    --volts $$([ $$net = VDD ] && echo $(TOP_SUPPLY_VOLTS) || echo 0) --output $(TOP_IR)/$$net.vsrc; \
	done
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/wcb_top/ir.tcl RUN_LOG_NAME_STEM=6_ir IR_DIR=$(TOP_IR) IR_VOLTS=$(TOP_SUPPLY_VOLTS) \
	  BANK_POWER_MW=$$(python3 -c "import json; print(json.load(open('$(BANK_SIGNOFF_REPORT)'))['figures']['power_mw'])") \
	  2>&1 | tee $(TOP_IR)/ir.log | grep -E 'PSM|Worst|Average|IR drop|Error'

# Placed timing at the slow corner, with the constraints as written
.PHONY: top-timing
top-timing: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/wcb_top/report_timing.tcl STAGE=3_place RUN_LOG_NAME_STEM=3_timing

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
