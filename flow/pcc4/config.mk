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

# Height of the strip in front of the lowest banks' pins that the band
# under them leaves open to their capture registers and to buffers, in um
# (eight rows); 0 closes the whole band, as in the first pass
export PCC4_CAPTURE_STRIP = 30.24

# Longest distance from a memory's read-data pin to a load on its net, and
# from a write-data pin to its driver, at placement, in um. The first
# layout's placement had 543 and 814.
export PCC4_READ_REACH = 120
export PCC4_WRITE_REACH = 600


# Clock tree
# Bound the tree builder's skew tighter than at full size. With 0.2 ns the
# routed tree clocked the early table's capture registers up to 0.435 ns
# after the table, over the 0.3 ns that the floorplan allows.
export PCC4_CTS_MAX_SKEW = 0.15

# Global route
# Area recovery keeps 0.1 ns of setup slack, where the full size keeps
# 0.05 ns. The flow read setup up to 0.12 ns better than sign-off on the
# routed full size, and this outline has room for the cells.
export PCC_RECOVER_MARGIN = 0.1
