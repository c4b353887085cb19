# Tile settings with the top routing layer raised to M7

export TILE_UTILIZATION  = 0.50
export TILE_ASPECT       = 2.5
export TILE_KEEPOUT      = 12.0
export SCAN_CHAINS       = 8
export SCAN_ENABLE       = scan_en
export SCAN_EXCLUDE      =
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
