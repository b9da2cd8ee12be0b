# Floorplan check case at four fingers

# The derivative's settings with the tables in one column, which the layout
# built in a row does not meet
include ../../../../flow/pcc4/config.mk
export PCC4_TABLES = column
