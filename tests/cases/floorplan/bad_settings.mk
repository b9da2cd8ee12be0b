# Floorplan check, settings that the layout does not meet

# The floorplan check must fail on these settings against a layout built
# from flow/config.mk: the die is narrower, signals may reach TopMetal1 and
# twelve scan chains are asked for.
export DIE_AREA = 0 0 2400 1840
export CORE_AREA = 30 30 3030 2010
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PCC_SCAN_CHAINS = 12
