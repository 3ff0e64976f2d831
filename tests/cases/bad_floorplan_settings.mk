# Tile settings that miss the floorplan and scan targets on purpose: the
# floorplan check must fail on each of them.
export TILE_UTILIZATION = 70
export SCAN_CHAINS = 3
export SCAN_CHAIN_LIMIT = 1000
export MAX_ROUTING_LAYER = M7
export SPARE_REACH = 2.0
