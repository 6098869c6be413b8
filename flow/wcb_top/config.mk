# wcb_top flow settings

export WCB_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_HOME := $(WCB_ROOT)

export DESIGN_NAME = wcb_top
export DESIGN_NICKNAME = wcb_top
export PLATFORM = asap7
export PLATFORM_DIR = $(WCB_ROOT)/build/kit/asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(WCB_ROOT)/build/wcb_top/synth/wcb_top.v
export SDC_FILE = $(WCB_ROOT)/constraints/wcb_top.sdc

# Libraries at the slow corner, LVT first, SLVT for repair, RVT for the clock
# gates and the ports' driving cell
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT

# Partitions and log SRAMs
BANK_VIEWS ?= $(WCB_ROOT)/build/wcb_bank/orfs/results/asap7/wcb_bank/base
BANK_LEF ?= $(BANK_VIEWS)/wcb_bank.lef
BANK_LIB ?= $(BANK_VIEWS)/wcb_bank_slow.lib
export ADDITIONAL_LEFS = $(BANK_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(BANK_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan, two columns of partitions with the spine between their rows
export WCB_COLUMN_GAP = 10
export WCB_SPINE_HEIGHT = 46
BANK_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(BANK_LEF) 2>/dev/null)
# Round the die up to whole sites (0.054 um) and rows (0.27 um)
DIE_WIDTH := $(shell echo $(BANK_SIZE) | awk '{w = 2 * $$1 + $(WCB_COLUMN_GAP); n = int(w / 0.054); if (n * 0.054 < w - 1e-6) n++; printf "%.3f", n * 0.054}')
DIE_HEIGHT := $(shell echo $(BANK_SIZE) | awk '{h = 2 * $$2 + $(WCB_SPINE_HEIGHT); n = int(h / 0.27); if (n * 0.27 < h - 1e-6) n++; printf "%.3f", n * 0.27}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export MACRO_PLACEMENT_TCL = $(WCB_ROOT)/flow/wcb_top/macro_place.tcl

# Rows stop 5 um from each partition, so that none is left in the 10 um gap
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 2

# Pins, top and bottom on M7 over the partitions, spine ends on M4 and M6
export PRE_IO_PLACEMENT_TCL = $(WCB_ROOT)/flow/wcb_top/pin_place.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7

# Power grid
export PDN_TCL = $(WCB_ROOT)/flow/wcb_top/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
