# The speed grade: the compact derivative's block, outline and kit at a 1.0 ns core period. It takes
# the derivative's settings and changes those below.
GHZ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GHZ_ROOT)/../compact/config.mk
include $(GHZ_ROOT)/clock.mk

