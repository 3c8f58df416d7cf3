# The compact derivative: the frozen RTL on the updated kit in a smaller outline. It shares the flow's
# scripts and constraints and keeps its own outline, libraries and margins here.
COMPACT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(COMPACT_ROOT)/..)
PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)

# DESIGN
export DESIGN_NAME = nectarine_cwb
export DESIGN_NICKNAME = nectarine_cwb
export PLATFORM = asap7

export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
# The flow times scan_en free in the functional constraints, so that repair sees the shift paths.
export LAYOUT_SCAN_FREE = 1
export BLOCK_SDC_FILE = $(SDC_FILE)

# KIT UPDATE
# The ban list and the scaled RC values and rules are built from the installed kit (make kit-update).
KIT_UPDATE_DIR ?= $(PROJECT_ROOT)/build/kit_update
KIT_UPDATE := $(abspath $(KIT_UPDATE_DIR))
ifeq ($(wildcard $(KIT_UPDATE)/banned_cells.txt),)
$(error the kit update in $(KIT_UPDATE) is missing: run make kit-update)
endif
KIT_BANNED_CELLS := $(shell cat $(KIT_UPDATE)/banned_cells.txt)
export LAYER_PARASITICS_FILE = $(KIT_UPDATE)/setRC.tcl
override export RCX_RULES = $(KIT_UPDATE)/rcx_patterns.rules

# LIBRARIES
# LVT comes first, so flops are LVT, and the clock tree takes LVT buffers (CTS_ARGS). RVT is open to
# repair, for hold and leakage, except the cells whose fast-corner arcs differ from their slow-corner
# ones (XOR2, XNOR2, HAxp5 in the kit as installed). The timer passes those arcs by at the fast
# corner (STA-1122), so hold repair would not see them. scripts/rvt_arc_mismatch.py lists them.
RVT_ARC_MISMATCH ?= $(PROJECT_ROOT)/build/kit_rvt/arc_mismatch.txt
ifeq ($(wildcard $(RVT_ARC_MISMATCH)),)
$(error the list of RVT cells with differing arcs, $(RVT_ARC_MISMATCH), is missing)
endif
RVT_BARRED_CELLS := $(shell cat $(RVT_ARC_MISMATCH))
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast

MACRO_NAMES = fakeram_256x128 fakeregfile_128x64
MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The SRAM views have no layout, so the merge must accept them empty.
export GDS_ALLOW_EMPTY = fake.*

# The platform sets this list unconditionally, so only an override holds.
# - SDF* and ICG*: scan flops and clock gates are placed only by the scan and clock gate scripts.
# - DFFHQx4 and DFFLQx4: no scan twin has a true output, so plain flops stay DFFHQN until the swap.
# - the RVT cells with differing fast-corner arcs (above).
# - the kit update's ban: every xp33 drive and the AOI333 and OAI333 families, in every VT.
override export DONT_USE_CELLS = SDF* ICG* DFFHQx4* DFFLQx4* $(RVT_BARRED_CELLS) $(KIT_BANNED_CELLS)

# FLOORPLAN
export REMOVE_ABC_BUFFERS = 1
export CORE_UTILIZATION_TARGET = 65
# The updated kit's netlist, counted with its scan flops and buffers, has 8,253.7 um2 of cells beside
# 12,359.4 um2 of macros. A 2:1 die of n rows has 10n sites, and 475 rows is the largest within
# 33,000 um2: 256.50 x 128.25 um. The core keeps four rows and 40 sites off each side, so it is
# 2:1 too (467 rows by 4,670 sites, 252.18 x 126.09 um), at 64.83% at the floorplan.
export CORE_AREA = 2.160 1.080 254.340 127.170
export DIE_AREA = 0 0 256.500 128.250
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(COMPACT_ROOT)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_ROOT)/scripts/pins.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_ROOT)/scripts/pdn.tcl

# Slices keep their 16 um channel, which leaves a hub of 54.42 um.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2
export SLICE_CHANNEL_WIDTH = 16
export HUB_MIN_WIDTH = 50
# The tag columns move this far (um) from where the shared script puts them (macro_place.tcl here).
export TAG_COLUMN_SHIFT = -0.036
export COMPACT_SCRIPTS = $(FLOW_ROOT)/scripts

# PLACEMENT
export PLACE_DENSITY = 0.62
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/scripts/scan_stitch.tcl
export SCAN_CHAINS = 8
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/scripts/write_placed_def.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_ROOT)/scripts/cts_prepare.tcl
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export CLOCK_GATE_GROUP = 32
export GATE_ENABLE_GROUP = 4
# The tree is built from LVT buffers only. With RVT open to repair, the builder kept to the RVT
# BUFx10 family, joined the slower tree in twos and fours, and put 9 to 12 cells before each register.
CLOCK_TREE_BUFFERS = $(foreach size,2 3 4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20 -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {$(CLOCK_TREE_BUFFERS)}

export MACRO_CLOCK_LEAD = 30
export MACRO_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
# Each macro's clock buffer is driven from a tap buffer beside the driver of the tree net it hangs on.
# Hung directly, three macro buffers on one upper net made 300 registers of the south hub 50 ps late.
export MACRO_CLOCK_TAP = BUFx8_ASAP7_75t_L

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/scripts/cts_repair.tcl

export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# After detailed routing the tree's cells change Vt flavour on extracted arrivals until the registers
# spread over at most this many ps at SS and at FF, under the 20 ps of the specification.
export POST_DETAIL_ROUTE_TCL = $(COMPACT_ROOT)/clock_balance.tcl
export CLOCK_BALANCE_GOAL = 16

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/scripts/supply_rc.tcl
