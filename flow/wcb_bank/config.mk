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

# Setup at SS, hold at SS and FF. The SRAMs have a typical view only, which stands in at every corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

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
# Keep the ports three M5 tracks apart, so that they spread along the port edge; at
# the default two the store ports bunched at 10 a micron next to the column gap,
# where the top's nets between its halves also pass
export PLACE_PINS_ARGS = -min_distance 3 -min_distance_in_tracks
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree of BUFx12 cells priced on M5, skew bounded so that the tree builder spends none on
# data paths. The SRAM clock pins wait off the net until the tree stands.
export CLOCK_PORT = clk_core
export SRAM_CLOCK_PINS = wclk rclk
export PRE_CTS_TCL = $(WCB_FLOW)/wcb_bank/cts.tcl
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -max_skew 40

# Each SRAM's clock buffer taps the tree where both clock pins lead the registers' mean by this much
# at FF on the placement estimate
export SRAM_CLOCK_LEAD_PS = 30

# Repair behind the tree, with the constraints read again. Hold keeps 10 ps in hand for the
# difference between the flow's parasitics and those of sign-off.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(WCB_FLOW)/wcb_bank/cts_repair.tcl
export WCB_SDC = $(WCB_ROOT)/constraints/wcb_bank.sdc
export HOLD_SLACK_MARGIN = 10

# Scan chains stitched again after the tree, leaf by leaf in order of falling clock arrival at the
# hold corner, so that hops between leaves need no hold buffers
export SCAN_LEAF_STITCH ?= 1
export SCAN_LEAF_SCENE = fast
export SCAN_LEAF_GROUP ?= 0

# Global route, with repair on its parasitics
export POST_GLOBAL_ROUTE_TCL = $(WCB_FLOW)/wcb_bank/global_route.tcl

# Finish
export POST_FINAL_REPORT_TCL = $(WCB_FLOW)/wcb_bank/final_report.tcl
export GDS_ALLOW_EMPTY = fake.*
