# First-pass floorplan at four fingers

# The derivative's settings with no strip at the lowest banks' pins, as in
# the first layout, whose read registers stood far from their banks
include $(dir $(lastword $(MAKEFILE_LIST)))../../../../flow/pcc4/config.mk
export PCC4_CAPTURE_STRIP = 0
