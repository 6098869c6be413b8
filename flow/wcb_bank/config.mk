# Bank layout settings

export WCB_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export WCB_FLOW := $(WCB_ROOT)/flow
export DESIGN_HOME := $(WCB_ROOT)

export DESIGN_NAME = wcb_bank
export DESIGN_NICKNAME = wcb_bank
export PLATFORM = asap7
export PLATFORM_DIR = $(WCB_ROOT)/build/kit/asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(WCB_ROOT)/build/wcb_bank/synth/wcb_bank.v
export SDC_FILE ?= $(WCB_ROOT)/constraints/wcb_bank.sdc

# Corner and cells
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Floorplan
export CORE_UTIL_TARGET = 0.56
export CORE_ASPECT_TARGET = 1.6
export MACRO_AREA_UM2 = 1171
export CORE_MARGIN_UM = 1.08
export PRE_FLOORPLAN_TCL = $(WCB_FLOW)/wcb_bank/floorplan.tcl
export POST_FLOORPLAN_TCL = $(WCB_FLOW)/wcb_bank/scan.tcl
export MACRO_PLACEMENT_TCL = $(WCB_FLOW)/wcb_bank/macros.tcl
export MACRO_ROW_ORDER = u_ram_mask.* g_data?0?.* g_data?1?.* g_data?2?.* g_data?3?.*
export MACRO_CHANNEL_UM = 6.0
export MACRO_BACK_GAP_UM = 1.08
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 2.16
export TAPCELL_TCL = $(WCB_FLOW)/wcb_bank/tapcell.tcl
export PDN_TCL = $(WCB_FLOW)/wcb_bank/pdn.tcl
export TAG_ARRAY_PREFIX = u_tags

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Scan
export SCAN_CHAINS = 4
export SCAN_EXCLUDE_FILE = $(WCB_ROOT)/build/wcb_bank/synth/scan_exclude.txt

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(WCB_FLOW)/common/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(WCB_FLOW)/wcb_bank/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Views for the top, one corner to a session
export SLOW_LIB_FILES = $(LIB_FILES)
