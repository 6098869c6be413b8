# Release 1.4: the metal-only ECO of AGE_LIMIT on the routed top with spares

METAL_WORK := $(METAL)/orfs
METAL_RESULTS := $(METAL_WORK)/results/asap7/wcb_top/base
METAL_REPORTS := $(METAL_WORK)/reports/asap7/wcb_top/base
METAL_SIGNOFF := $(BUILD)/signoff-top-metal
METAL_ORFS = $(TOP_ORFS) WORK_HOME=$(METAL_WORK) SYNTH_NETLIST_FILES=$(METAL_NETLIST) \
  BANK_VIEWS=$(SPARES_BANK_VIEWS) BANK_GDS=$(SPARES_TOP_BANK_GDS)
METAL_INPUTS = $(SPARES_TOP_RESULTS)/6_final.odb metal/metal_eco.tcl $(KIT) $(TOP_CONFIG)

$(METAL)/stamps/eco.sha: $(METAL_INPUTS) FORCE
	$(call stamp,$(METAL_INPUTS),$(TOP_LAYOUT_WORDS))

# The spares and their new wires only: no cell is added, removed, moved or resized, and the fill stays
$(METAL_RESULTS)/6_1_fill.odb: $(METAL)/stamps/eco.sha
	@mkdir -p $(METAL_RESULTS)
	cp $(SPARES_TOP_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(SPARES_TOP_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_ORFS) run RUN_SCRIPT=$(ROOT)/metal/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal \
	  METAL_START_ODB=$(SPARES_TOP_RESULTS)/6_final.odb

# Final report, netlist, DEF and parasitics of the flow, then the GDS merged with the spare bank's
$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_1_fill.odb
	$(METAL_ORFS) do-6_report

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.odb $(SPARES_TOP_BANK_GDS)
	$(METAL_ORFS) do-gds

.PHONY: metal-layout metal-gds metal-signoff
metal-layout: $(METAL_RESULTS)/6_1_fill.odb
metal-gds: $(METAL_RESULTS)/6_final.gds

metal-signoff: $(METAL_RESULTS)/6_final.gds $(METAL_NETLIST) $(METAL_SRC_DONE)
	signoff run -j $(TOOL_THREADS) signoff/wcb_top_metal.toml $(SIGNOFF_FLAGS) --out $(METAL_SIGNOFF)

# Worst path of each group, the AGE_LIMIT bits among them, on the top with spares and after the ECO,
# each with its own sign-off's parasitics
.PHONY: metal-paths
metal-paths:
	$(MAKE) --no-print-directory worst-paths-top TOP_FINAL_NETLIST=$(SPARES_TOP_RESULTS)/6_final.v \
	  TOP_SIGNOFF_PARASITICS=$(SPARES_TOP_SIGNOFF)/parasitics CHECK_TOP_BANK_VIEWS=$(SPARES_BANK_VIEWS) PATHS=$(BUILD)/paths-spares
	$(MAKE) --no-print-directory worst-paths-top TOP_FINAL_NETLIST=$(METAL_RESULTS)/6_final.v \
	  TOP_SIGNOFF_PARASITICS=$(METAL_SIGNOFF)/parasitics CHECK_TOP_BANK_VIEWS=$(SPARES_BANK_VIEWS) PATHS=$(BUILD)/paths-metal

# Picture of the spine after the ECO: spares (green), the spares that it uses (red) and tie cells (blue)
METAL_PICTURE_CELLS := $(METAL)/picture_cells.tsv

doc/images/wcb_top_metal_spares.png: $(METAL_RESULTS)/6_final.odb eco/save_eco_image.py $(SPARES_METAL_USED)
	@mkdir -p $(dir $@) $(dir $(METAL_PICTURE_CELLS))
	awk -F, 'NR == FNR {used[$$1] = 1; next} FNR > 1 {kind = $$2 ~ /^spare_tie_/ ? "added" : ($$2 in used ? "sized" : "swapped"); \
	  print kind "\t" $$2 "\t"}' $(SPARES_METAL_USED) $(SPARES_TOP_REPORTS)/spare_map.csv > $(METAL_PICTURE_CELLS)
	LEF_FILES="$(TOP_LEFS)" DEF_FILE=$(METAL_RESULTS)/6_final.def IMAGE_FILE=$@ IMAGE_BOX="0 70 238.6 121" IMAGE_WIDTH=2400 \
	  CHANGES_FILE=$(METAL_PICTURE_CELLS) LEGEND="spares,spares used by the metal-only ECO,tie cells" \
	  klayout -zz -r eco/save_eco_image.py

.PHONY: metal-picture
metal-picture: doc/images/wcb_top_metal_spares.png
