# The speed grade: the compact derivative's block, outline and kit at a 1.0 ns core period. It takes
# the derivative's settings and changes those below.
GHZ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GHZ_ROOT)/../compact/config.mk
include $(GHZ_ROOT)/clock.mk

# FLOORPLAN
# Macros stand on the track grid that the speed grade's macro script derives (no column shift).
export MACRO_PLACEMENT_TCL = $(GHZ_ROOT)/macro_place.tcl
# The macro row stands this far (um) north of the core's centre, for a taller south band.
export MACRO_ROW_SHIFT = 4.32
# Skid registers stay under their port's pins, within this reach (um) and band height (um).
export POST_MACRO_PLACE_TCL = $(GHZ_ROOT)/skid_regions.tcl
export SKID_REGION_REACH = 0
export SKID_BAND_HEIGHT = 14

# PLACEMENT
# The engine ports' buffers join their skid regions once placement has added them.
export POST_GLOBAL_PLACE_TCL = $(GHZ_ROOT)/skid_buffers.tcl

# ROUTING
# The balance of the routed tree stops at this spread (ps); the clock report allows 25.
export CLOCK_BALANCE_GOAL = 21

# REPAIR
# Sign-off read the flow's last setup slack within a picosecond, so repair after the tree keeps a margin.
export SETUP_SLACK_MARGIN = 10
