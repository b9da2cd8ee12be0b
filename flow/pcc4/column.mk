# Vizela-PCC pcc4 settings with the tables in one column

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
export PCC4_TABLES = column
