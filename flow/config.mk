# Sarez-LTO placement and routing settings for OpenROAD-flow-scripts

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# Design
export DESIGN_NAME     = sarez_lto
export DESIGN_NICKNAME = sarez_lto
export PLATFORM        = asap7

# The netlist comes from synthesis, which runs outside this flow.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synthesis/sarez_lto.v
export VERILOG_FILES       ?= $(SYNTH_NETLIST_FILES)
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/func.sdc

# The flow's own variable is gone by the tree stage, where the SDC is read
# again, so it is passed on under this name too.
export FLOW_SDC_FILE = $(SDC_FILE)
export SCAN_CHAINS_FILE = $(PROJECT_DIR)/constraints/scan_chains.tcl

# Libraries and corners
# Synthesis maps with the slow view. The macros have a typical view only,
# which is loaded at both corners.
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER        = WC
export CORNERS       = slow fast

MACRO_MASTERS = fakeram7_2048x39 fakeram7_128x64
MACRO_LEFS    = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS    = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Threads
export NUM_CORES ?= 4

# Floorplan
# The outline is derived from the netlist's area at this utilization (macros
# and scan flops included) and aspect ratio, with lane channels no narrower
# than the width given. CORE_WIDTH and CORE_HEIGHT freeze it: at RTL freeze
# the netlist's 15,970 um2 of cells (scan flops counted) and 59,023 um2 of
# SRAMs gave a core 498.64 um wide, set by the lane row, and 244.08 um tall
# at 61.6% (a 502.96 x 248.40 um die, aspect 2.02).
export OUTLINE_UTILIZATION = 62
export OUTLINE_ASPECT      = 2.0
export LANE_CHANNEL_WIDTH  = 12.0
export BUS_COLUMN_WIDTH    = 45.0
export CORE_WIDTH         ?= 498.636
export CORE_HEIGHT        ?= 244.08
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(FLOW_DIR)/taps.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Placement
# Every port gets a buffer, as the octal and the PCS expect a known load and
# drive at the boundary. The bus ports' buffers join their stage's fence
# before detailed placement.
export DONT_BUFFER_PORTS       = 0
export PLACE_DENSITY           = 0.62
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL    = $(FLOW_DIR)/group_members.tcl
export POST_DETAIL_PLACE_TCL   = $(FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT         = 100

# Repair keeps a fifth of every slew and capacitance limit in hand, because
# its estimate of a long net came in below the extracted one.
export SLEW_MARGIN             = 20
export CAP_MARGIN              = 20

# Clock tree
# The core trunk and its taps are built by our own hook, and the tree
# builder makes the leaf trees below the taps and the lane and register
# clocks' trees. Repair after the tree waits until the SDC is read again
# with the tree built, so that the port delays follow the tree. Skew and
# the hold margin are in ps, the unit of the kit's Liberty.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_trunk.tcl
export CTS_MAX_SKEW           = 50
export CTS_MAX_SLEW           = 45
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_NDR                = half
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN      = 10

# Routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ECO on the routed design
# Its hold margin sits just under zero, since at zero and above repair also
# pads the ends that meet hold narrowly (430 cells at 1 ps, most of them at
# the bus pins, where the router then failed to converge). The delay cell of
# the clock balance, BUFx4_ASAP7_75t_L, gave 26 ps at SS on the routed taps.
export ECO_HOLD_MARGIN    = -0.1
export ECO_DELAY_CELL_PS  = 26

# Reports
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
