FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)

# DESIGN
export DESIGN_NAME = nectarine_cwb
export DESIGN_NICKNAME = nectarine_cwb
export PLATFORM = asap7

export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
# The flow times scan_en free in the functional constraints, so that repair sees the shift paths.
export LAYOUT_SCAN_FREE = 1
export BLOCK_SDC_FILE = $(SDC_FILE)

# LIBRARIES
# LVT comes first, so flops and clock buffers are LVT. RVT is read only for the clock gate cell and the
# port driver, and is barred from use below.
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

# The platform sets this list unconditionally, so only an override holds. Its *x1p* and *xp*
# patterns are dropped: they would bar the HB delay cells, which hold repair needs, and the weak
# inverting gates that take the flops' inverted outputs, and the kit gives no reason against them.
# - SDF* and ICG*: scan flops and clock gates are placed only by the scan and clock gate scripts.
# - DFFHQx4 and DFFLQx4: the only flops with a true output, and no scan twin has one, so plain
#   flops stay DFFHQN until they are swapped for SDFH.
# - *_ASAP7_75t_R: RVT is read only for the clock gate and the port driver.
override export DONT_USE_CELLS = SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R

# FLOORPLAN
# Synthesis buffers are taken out at the floorplan and rebuilt from placement. Timing repair
# before placement only trades threshold voltages on guessed wires.
export REMOVE_ABC_BUFFERS = 1
export CORE_UTILIZATION_TARGET = 53
# The outline is fixed at RTL freeze. The frozen netlist, counted with its scan flops and buffers, has
# 8,265.3 um2 of cells beside 12,359.4 um2 of macros, which at 53% need 38,914 um2. As a 2:1 core that
# is 517 rows (139.59 um) by 5,170 sites (279.18 um). The die adds four rows north and south and 40
# sites east and west, so that it is 2:1 too: 525 rows by 5,250 sites, 283.50 x 141.75 um.
export CORE_AREA = 2.160 1.080 281.340 140.670
export DIE_AREA = 0 0 283.500 141.750
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/scripts/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_ROOT)/scripts/pins.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_ROOT)/scripts/pdn.tcl

# The rows of a 16 um channel stay 14 um wide with a 1 um halo. Narrower row pieces get no tap and are dropped.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2
export SLICE_CHANNEL_WIDTH = 16
export HUB_MIN_WIDTH = 50

# PLACEMENT
export PLACE_DENSITY = 0.62
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/scripts/scan_stitch.tcl
export SCAN_CHAINS = 8
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/scripts/write_placed_def.tcl

# CLOCK TREE
# Skew is bounded so that the registers on port paths stay near the mean arrival.
export PRE_CTS_TCL = $(FLOW_ROOT)/scripts/cts_prepare.tcl
# Each clock gate becomes the x4 LVT cell and is copied for every group of 32 flops
# (clock_gate_copies.tcl). Groups of 16 and 64 left more hold buffers (5,363 and 5,575 against 4,994).
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export CLOCK_GATE_GROUP = 32
# Clock gates that share one test-enable buffer (gate_enable_buffers.tcl).
export GATE_ENABLE_GROUP = 4
# The root buffer stands at the port and drives the trunk towards the middle of the core. The
# builder's own choice there was a BUFx4.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20 -root_buf BUFx24_ASAP7_75t_L

# The macros' clock pins hang on the register tree this far (ps) ahead of their driving registers.
export MACRO_CLOCK_LEAD = 30
export MACRO_CLOCK_BUFFER = BUFx4_ASAP7_75t_L

# Port budgets follow the built tree, so timing repair waits until the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/scripts/cts_repair.tcl

# Hold is repaired at both corners, shift paths included, since the flow leaves scan_en free. The
# flow's timing on global-route wires reads hold better than extracted timing at the fast corner: a
# margin of 5 ps left two input-port paths 1.4 ps short at sign-off on 1f7b15a, and 10 ps left one
# (eng_addr[363]) 1.0 ps short after the push-release change of c87556d.
export HOLD_SLACK_MARGIN = 15

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/scripts/supply_rc.tcl
