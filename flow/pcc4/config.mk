# Vizela-PCC pcc4 layout settings

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# Floorplan
export DIE_AREA = 0 0 2440.8 1627.2
export CORE_AREA = 30 30 2410.8 1597.2
export IO_CONSTRAINTS = $(PCC_FLOW)/pcc4/pins.tcl
export MACRO_PLACEMENT_TCL = $(PCC_FLOW)/pcc4/macros.tcl

# Table arrangement: row (two tables in a row, the third below the west
# one) or column (all three in the west column)
export PCC4_TABLES = row


# Clock tree
# Bound the tree builder's skew tighter than at full size. With 0.2 ns the
# routed tree clocked the early table's capture registers up to 0.435 ns
# after the table, over the 0.3 ns that the floorplan allows.
export PCC4_CTS_MAX_SKEW = 0.15
