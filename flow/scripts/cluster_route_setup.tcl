# Cluster global route layer capacity

# Leave more room on the lower layers
# As in the tile, M2 and M3 carry the cells' pin access and short hops. M7 holds the power pairs and the
# wires that cross the tiles.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.15

# Keep most of M6 and M7
# No cell or macro has a signal pin on them, so they carry through-wires only. Every bus along the SRAM
# row crosses an SRAM on M6, and every wire over a tile runs on M7, and cluster-grt-3 overflowed at both.
set_global_routing_layer_adjustment M6-M7 0.05
