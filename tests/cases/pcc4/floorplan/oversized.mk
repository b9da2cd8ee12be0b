# Oversized die at four fingers

# The derivative's settings on the 2,700 x 1,800 um die of the design
# review, on which the routed cells and macros fill about half the core
include $(dir $(lastword $(MAKEFILE_LIST)))../../../../flow/pcc4/config.mk
export DIE_AREA = 0 0 2700.0 1800.0
export CORE_AREA = 30 30 2670.0 1770.0
