# The spare-cell base: the speed grade with clusters of spare cells, the base of later fixes in metal
# alone. It takes the speed grade's settings and adds those below.
SPARE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SPARE_ROOT)/../1ghz/config.mk

# PLACEMENT
# Spare cells join after global placement, once the speed grade's own hook has run.
export SPARE_PLACE_HOOK := $(POST_GLOBAL_PLACE_TCL)
export POST_GLOBAL_PLACE_TCL = $(SPARE_ROOT)/spare_cells.tcl

# One cluster: kind, master and count. The kit has no MUX2, so an AOI22 with an inverter stands in.
export SPARE_MIX = inv INVx2_ASAP7_75t_L 3 buf BUFx2_ASAP7_75t_L 1 nand NAND2x1_ASAP7_75t_L 3 \
  nor NOR2x1_ASAP7_75t_L 3 aoi21_ AOI21x1_ASAP7_75t_L 1 oai21_ OAI21x1_ASAP7_75t_L 1 \
  aoi22_ AOI22x1_ASAP7_75t_L 2 dff DFFHQNx1_ASAP7_75t_L 1
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L L
export SPARE_CLOCK_PORT = clk

# Clusters at the registers of the control units (unit, instance pattern, clusters), found within a
# reach (um), and more spread over the rest of the free core, on candidate points a step (um) apart.
export SPARE_CONTROL = regs u_regs.* 2 tracker u_tracker.* 4 snoop u_snoop.* 2 arbiter u_ingress.* 2
export SPARE_CONTROL_EXCLUDE = u_ingress.g_port*
export SPARE_CONTROL_REACH = 40
export SPARE_SPREAD_CLUSTERS = 30
export SPARE_SPREAD_STEP = 2
# Distance (um) that a cluster keeps from macros and placement regions, the macro gap (um) below
# which it stays out, and how far (um) beyond the macros' ends that gap's mouth reaches.
export SPARE_MACRO_KEEPOUT = 3
export SPARE_CHANNEL_LIMIT = 20
export SPARE_CHANNEL_MOUTH = 10

# CLOCK TREE
# The spare flops join the tree like any register, and are then held as built: repair after the tree
# would otherwise swap them for the slower flop of another threshold voltage.
export SPARE_CTS_HOOK := $(POST_CTS_TCL)
export POST_CTS_TCL = $(SPARE_ROOT)/spare_flops.tcl

# ROUTING
# The spare base's clock report allows 20 ps of spread.
export CLOCK_BALANCE_GOAL = 16
