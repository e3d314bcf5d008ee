# Cluster global route layer capacity

# Leave more room on the lower layers
# As in the tile, M2 and M3 carry the cells' pin access and short hops. M7 holds the power pairs and the
# wires that cross the tiles.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
