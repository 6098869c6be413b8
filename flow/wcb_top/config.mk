# wcb_top flow settings

export WCB_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export WCB_FLOW := $(WCB_ROOT)/flow
export DESIGN_HOME := $(WCB_ROOT)

export DESIGN_NAME = wcb_top
export DESIGN_NICKNAME = wcb_top
export PLATFORM = asap7
export PLATFORM_DIR = $(WCB_ROOT)/build/kit/asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(WCB_ROOT)/build/wcb_top/synth/wcb_top.v
export SDC_FILE = $(WCB_ROOT)/constraints/wcb_top.sdc
export WCB_SDC = $(WCB_ROOT)/constraints/wcb_top.sdc

# Libraries at the slow corner, LVT first, SLVT for repair, RVT for the clock
# gates and the ports' driving cell
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT

# Partitions and log SRAMs. The log SRAMs have a typical view only, which
# stands in at every corner.
BANK_VIEWS ?= $(WCB_ROOT)/build/wcb_top/bank_interim/results/asap7/wcb_bank/base
BANK_GDS ?=
LOG_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(BANK_VIEWS)/wcb_bank.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/wcb_bank_slow.lib $(LOG_LIB)
export ADDITIONAL_GDS = $(BANK_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Setup at SS, hold at SS and FF
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/wcb_bank_slow.lib $(LOG_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/wcb_bank_fast.lib $(LOG_LIB)

# Floorplan, two columns of partitions with the spine between their rows
export WCB_COLUMN_GAP = 10
export WCB_SPINE_HEIGHT = 46
BANK_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(BANK_VIEWS)/wcb_bank.lef 2>/dev/null)
# Round the die up to whole sites (0.054 um) and rows (0.27 um)
DIE_WIDTH := $(shell echo $(BANK_SIZE) | awk '{w = 2 * $$1 + $(WCB_COLUMN_GAP); n = int(w / 0.054); if (n * 0.054 < w - 1e-6) n++; printf "%.3f", n * 0.054}')
DIE_HEIGHT := $(shell echo $(BANK_SIZE) | awk '{h = 2 * $$2 + $(WCB_SPINE_HEIGHT); n = int(h / 0.27); if (n * 0.27 < h - 1e-6) n++; printf "%.3f", n * 0.27}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export MACRO_PLACEMENT_TCL = $(WCB_FLOW)/wcb_top/macro_place.tcl

# Rows stop 5 um from each partition, so that none is left in the 10 um gap
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 2

# No placement halo beyond the rows' own. The platform's 10 um halo had the
# macro placer put soft blockages 5.9 um into the spine from the partitions
# and the log SRAMs, which left global placement 81% of the rows and packed
# the spine's middle to 94%.
export MACRO_PLACE_HALO = 0 0

# Keep global placement out of a channel down the spine's middle, as wide as
# the column gap, which the nets between the die's halves cross
export TOP_CENTRE_CHANNEL = 10

# Scan flops swapped after the floorplan, chains 16 to 19 on clk_core and 20
# on clk_cfg stitched after the first global placement
export SCAN_EXCLUDE_FILE = $(WCB_ROOT)/build/wcb_top/synth/scan_exclude.txt
export POST_FLOORPLAN_TCL = $(WCB_FLOW)/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(WCB_FLOW)/wcb_top/scan_stitch.tcl
export SCAN_CORE_CHAINS = 16 17 18 19
export SCAN_CFG_CHAIN = 20

# Pins, top and bottom on M7 over the partitions, spine ends on M4 and M6
export PRE_IO_PLACEMENT_TCL = $(WCB_FLOW)/wcb_top/pin_place.tcl
# Global-routing cell of this top, as the router's congestion reports give it
export TOP_PIN_GCELL = 0.57
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7

# Power grid. The M5 straps' via stacks to the rails take M4 tracks from each
# column of routing cells that a strap crosses, and every net across the spine
# passes those columns, so M5 stands at 4.32 um and M6, whose straps take
# horizontal tracks themselves, at 8.64 um, both twice the pitch of release 1.0.
export PDN_TCL = $(WCB_FLOW)/wcb_top/pdn.tcl
export TOP_M5_PITCH = 4.32
export TOP_M6_PITCH = 8.64

# Placement, with the cells swollen for routes until the demand is 80% of the capacity
export PLACE_DENSITY = 0.62
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8
export POST_GLOBAL_PLACE_TCL = $(WCB_FLOW)/wcb_top/global_place.tcl

# Clock tree of BUFx12 cells priced on M5. The log SRAMs' clock pins wait off
# the net until the tree stands, and are then hung on the register tree. The
# skew bound was set so that the tree builder would balance the store ports'
# gated subtrees against the free leaves. In release 1.1 it did not, and 382
# hold buffers remain between those ports' registers (run record Release 1.1
# against release 1.0, section Hold buffers that remain).
# The tree's nets keep the default spacing: with the double spacing of the
# builder's own rule its 115 root nets took two tracks each where they cross
# the spine's middle, and no limit asks for the rule.
export CLOCK_PORT = clk_core
export PRE_CTS_TCL = $(WCB_FLOW)/wcb_top/cts.tcl
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -max_skew 40 -apply_ndr none

# Repair behind the tree, with the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(WCB_FLOW)/wcb_top/cts_repair.tcl
export HOLD_SLACK_MARGIN = 5

# Top chains stitched again after the tree, leaf by leaf in order of falling
# clock arrival at the hold corner, so that hops between leaves need no hold
# buffers
export SCAN_LEAF_STITCH ?= 1
export SCAN_LEAF_SCENE = fast
export SCAN_LEAF_GROUP ?= 0

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(WCB_FLOW)/wcb_top/fastroute.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(WCB_FLOW)/wcb_top/grt_repair.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(WCB_FLOW)/wcb_top/final.tcl
export POST_FINAL_REPORT_TCL = $(WCB_FLOW)/wcb_top/final_figures.tcl
