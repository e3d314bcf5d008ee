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

# Repair slew after global route with a wider margin
# The stage's repair takes slew to 60% of its limit, where placement and the tree take it to 80%
# (SLEW_MARGIN). In cluster-signoff-3, 33 pins were over the 0.32 ns limit at SS, worst 0.4477 ns. The
# three worst nets read there lie in the drain merge and the SRAM row, and the router took two of them
# far beyond their pins' span (u_drain_merge/_11733_: 287 um routed for 90 um; column_data[284]: 122 um
# for 26 um). The global route is the first stage that sees such detours. The timing ECO sources this
# file too and reads no slew margin. With this margin, cluster-signoff-4 still read 101 pins over, the
# worst 1.712 ns on a net that was routed 526 um for 93 um, so the margin alone did not keep such nets
# under the limit.
set ::env(SLEW_MARGIN) 40

# The stage's own repair is skipped, and the post hook repairs slew, setup and hold on the guides
# Only there may the hold repair use the platform's hold buffers while the slew repair may not, and only
# there is slew repaired again after the last incremental route (see cluster_route_repair.tcl). The
# stage reads this variable after this hook.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
