# wcb_top layout targets

TOP_WORK := $(CURDIR)/build/wcb_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/wcb_top/base
TOP_NETLIST ?= $(TOP_WORK)/synth/wcb_top.v
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Run the flow on the synthesized netlist, at most 4 threads
TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/wcb_top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
  NUM_CORES=4 \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-floorplan top-place top-early

top-floorplan: $(TOP_NETLIST)
	$(TOP_FLOW) floorplan

top-place: $(TOP_NETLIST)
	$(TOP_FLOW) place
	$(TOP_FLOW) 3_place.odb.def

# Check the constraints on the placed top
top-early: top-place
	signoff run signoff/wcb_top.toml --early $(TOP_RESULTS)/3_place.odb.def --out build/signoff-early-top
