Runs
====

Every run that reached a stage is listed here with its figures, newest last.
Slack is the worst setup slack at the slow corner with 5% derates and 35 ps of uncertainty, read by the flow after the stage, with ideal clocks and wires estimated from placement.
Hold is the worst hold slack at the fast corner, read the same way.
Area is the standard-cell area without taps and macros.
The record named in the last column gives the cause and the fix wherever a run decided something.

.. csv-table::
   :header: Run, Commit, Level, Stage, WNS (ps), TNS (ps), Hold (ps), Overflow, DRC, Area (um2), Record

   tile-synth-1, eba0302, vpe_tile, synthesis, , , , , , "6,546.5", tile_contexts.rst
   tile-synth-2, 50ae1e4, vpe_tile, synthesis, , , , , , "5,309.2", tile_contexts.rst
   tile-place-1, eba0302, vpe_tile, placement, -290, , , , , not read, tile_placement.rst
   tile-place-2, 50ae1e4, vpe_tile, placement, -34.9, -493, , , , "5,950.8", tile_placement.rst
   tile-place-3, 50ae1e4, vpe_tile, placement, +0.01, 0, , , , "5,950.8", tile_placement.rst
   tile-place-4, ea09be9, vpe_tile, placement, +0.22, 0, , , , "5,994", tile_placement.rst
   cluster-synth-1, eba0302, vpe_cluster, synthesis, , , , , , "6,040", cluster_placement.rst
   cluster-place-1, 50ae1e4, vpe_cluster, placement, -90.7, -161.1, , , , not read, cluster_placement.rst
   cluster-place-2, 50ae1e4, vpe_cluster, placement, +57.2, 0, -11.0, , , not read, cluster_placement.rst
   cluster-place-3, ea09be9, vpe_cluster, placement, +90.1, 0, -11.0, , , "7,270", cluster_placement.rst
   tile-place-5, a2de422, vpe_tile, placement, +0.22, 0, , , , "6,013", tile_placement.rst
   cluster-place-4, a2de422, vpe_cluster, placement, +90.1, 0, -11.0, , , "7,270", cluster_placement.rst
   tile-cts-1, a2de422, vpe_tile, clock tree, -12.55, -134.8, -12.42, , , "6,801", tile_route.rst
   tile-cts-2, a2de422, vpe_tile, clock tree, -12.55, -134.8, -12.42, , , "6,571", tile_route.rst
   tile-route-1, a2de422, vpe_tile, global route, -16.11, -203.3, -15.25, 0, not routed, "6,611", tile_route.rst
   tile-cts-3, a7a7a1f, vpe_tile, clock tree, -12.55, -134.8, -22.47, , , "6,615 with taps", tile_route.rst
   tile-cts-4, a7a7a1f, vpe_tile, clock tree, +0.54, 0, -17.32, , , "6,473 with taps", tile_route.rst
   tile-cts-5, a7a7a1f, vpe_tile, clock tree, -1.00, -1.55, -5.66, , , "6,467 with taps", tile_route.rst
   tile-route-2, 13e2e3c, vpe_tile, routed, -9.07, -77.4, -15.96, 0, 0, "6,426.1", tile_route.rst
   cluster-place-5, 13e2e3c, vpe_cluster, placement, -357.3, -2070.5, -6.6, , , not read, cluster_route.rst
   cluster-cts-1, 13e2e3c, vpe_cluster, clock tree, -59.53, -72.89, +1.48, , , not read, cluster_route.rst
   tile-signoff-1, 64f27f9, vpe_tile, sign-off, -9.07, -77.4, -15.96, 0, 0, "6,426.1", signoff.rst
   cluster-route-1, 64f27f9, vpe_cluster, routed, -66.18, -131.1, -60.47, 0, 1 (router), not read, cluster_route.rst
   cluster-signoff-1, fa88b21, vpe_cluster, sign-off (unfinished), -194.6, -324, -34.8, 0, not read, not read, signoff.rst
   cluster-signoff-2, 210d387+, vpe_cluster, sign-off, -194.6, -324, -34.8, 0, 0 (5 shorts in LVS), "8,315", signoff.rst
   flat-1, 1b2c85e, both, flat timing, -329.1, -664.9, -47.9, , , , checks.rst
   cluster-eco-1, 1b2c85e+, vpe_cluster, ECO (stopped in global route), , , , , , , cluster_route.rst
   cluster-eco-2, 1b2c85e+, vpe_cluster, ECO (stopped in detailed route), 0.00, 0, +10.0, , , , cluster_route.rst
   cluster-eco-3, 1b2c85e+, vpe_cluster, ECO (stopped in setup repair), , , , , , , cluster_route.rst
   cluster-eco-4, dc96477, vpe_cluster, ECO (stopped in detailed route), 0.00, 0, +10.0, , "879,853 at 30%", , cluster_route.rst
   cluster-eco-5, 2a1f782, vpe_cluster, ECO detailed route (stopped), , , , , "1,044,892 at 40%", , cluster_route.rst
   cluster-eco-6, aad4d1d, vpe_cluster, ECO and fresh global route (failed), , , , GRT-0228, , , cluster_route.rst
   cluster-eco-7, 8569f21, vpe_cluster, "ECO, no clock moves, global route (failed)", , , , GRT-0228, , , cluster_route.rst
   cluster-eco-8, 8c2e6ac, vpe_cluster, "ECO kept in the database, global route (failed)", , , , 143, , , cluster_route.rst
   cluster-eco-1-dry, 1b2c85e+, vpe_cluster, ECO listing only (25 ps margin), , , , , , , cluster_route.rst
   grt-probe-1, 8569f21, vpe_cluster, "cluster-route-1's 4_cts.odb through DEF, global route (failed)", , , , GRT-0228, , , cluster_route.rst
   cluster-only-1, 1b2c85e+, vpe_cluster, "sign-off --only crossings, sdc", , , , , , , signoff.rst
   cluster-only-2, 1b2c85e+, vpe_cluster, sign-off --only equiv, , , , , , , signoff.rst
   cluster-only-3, aad4d1d+, vpe_cluster, sign-off --only sdc, , , , , , , signoff.rst
   cluster-only-4, aad4d1d+, vpe_cluster, sign-off --only rtl, , , , , , , signoff.rst
   scan-sim-top-2, 8c2e6ac, vpe_cluster, scan shift (routed netlist), , , , , , , checks.rst
   tile-place-6, fad1303, vpe_tile, placement (outline 94.176 x 112.860 um), +0.48, 0, , , , "6,010", tile_route.rst
   tile-route-3, fad1303, vpe_tile, "routed (7 passes, 4 h 56 min on 8 threads)", -5.74, -13.0, +4.82, 0, 0, "6,395", tile_route.rst
   cluster-synth-2, fad1303, vpe_cluster, synthesis, , , , , , , cluster_route.rst
   cluster-place-6, fad1303+, vpe_cluster, placement (die 425.744 x 348.952 um), +62.4, 0, -7.0, , , , cluster_route.rst
   cluster-cts-2, fad1303+, vpe_cluster, clock tree (tree only), , , , , , , cluster_route.rst
   cluster-cts-3, fad1303+, vpe_cluster, clock tree (tree only), , , , , , , cluster_route.rst
   cluster-cts-4, fad1303+, vpe_cluster, clock tree (tree only), , , , , , , cluster_route.rst
   cluster-cts-5, fad1303+, vpe_cluster, clock tree (tree only), , , , , , , cluster_route.rst
   cluster-grt-1, fad1303+, vpe_cluster, global route (stopped at extra iteration 6), , , , "10,207 edges", , , cluster_route.rst
   cluster-grt-2, fad1303+, vpe_cluster, "global route, tile M6 obstruction removed (stopped)", , , , "10,207 edges", , , cluster_route.rst
   grt-probe-2, fad1303+, vpe_cluster, "first global route, tile M6 obstruction and pins removed", , , , "20,000 edges (capped)", , , cluster_route.rst
   cluster-place-7, b9d900c+, vpe_cluster, "placement with chain stage fences (GPL-0305)", , , , , , , cluster_route.rst
   tile-route-4, 788eb1a, vpe_tile, "clock tree, global route (detailed route stopped, resumed below)", +1.97, 0, +5.00, 0, , "6,403", tile_route.rst
   tile-signoff-2, ab4d328 (tile flow of fad1303), vpe_tile, sign-off (OPEN: slack), -15.45, -90.3, -2.66, 0, 0, "6,359.6", signoff.rst
   cluster-grt-3, ab4d328, vpe_cluster, "global route with packed tile pins (stopped at iteration 18)", , , , "1,040 edges at iteration 15", , , cluster_route.rst
   tile-cts-7, fad1303+, vpe_tile, "clock tree, -balance_levels (tree only)", , , , , , , tile_route.rst
   tile-cts-8, fad1303+, vpe_tile, "clock tree, sink clusters of 30 within 40 um (tree only)", , , , , , , tile_route.rst
   pin-probe-1, 745ac78, vpe_tile, pin placement with packed chain pins, , , , , , , cluster_route.rst
   vtr-trial-1, 1643535, vpe_tile, Vt recovery on the placed tile (estimated wires), , , , , , , checks.rst
   vtr-trial-2, 1643535, vpe_tile, Vt recovery on the clock-tree tile (estimated wires), , , , , , , checks.rst
   vtr-trial-3, 1643535, vpe_cluster, Vt recovery on the placed top (estimated wires), , , , , , , checks.rst
   tile-eco-t1, 3df6963 (script before it), vpe_tile, "ECO with new cells on tile-route-3 (stopped, DRT-1231)", -16.24, , , , , , tile_route.rst
   tile-eco-t2, 3df6963 (script before it), vpe_tile, "ECO, threshold swaps on tile-route-3; sign-off slack check", +0.29, 0, +1.56, , , , tile_route.rst
   tile-eco-t3, 3df6963, vpe_tile, "ECO, threshold swaps on tile-route-3, TT loaded too", +0.22, 0, +1.44, , , , tile_route.rst
   tile-route-4, 788eb1a, vpe_tile, "routed (detailed route resumed, 12 threads)", -17.08, , -1.60, 0, 0, "6,403", tile_route.rst
   tile-eco-1, 3df6963, vpe_tile, "ECO, threshold swaps (57 cells)", +5.27, 0, +0.45, 0, 0, "6,403", tile_route.rst
   tile-signoff-3, cd9da07 (tile flow of 788eb1a, ECO of 3df6963), vpe_tile, sign-off (PASS), +5.83, 0, +0.57, 0, 0, "6,365.7", signoff.rst
   vtr-trial-4, daafb6b+, vpe_tile, "Vt recovery on tile-eco-t2 (shift judge failed)", +0.36, 0, , , , , checks.rst
   tile-vtr-1, daafb6b+, vpe_tile, "Vt recovery on tile-eco-1 (shift judge failed)", , , , , , , checks.rst
   tile-vtr-2, daafb6b+, vpe_tile, "Vt recovery on tile-eco-1 (shift judge failed)", , , , , , , checks.rst
   tile-vtr-3, 941dd6f, vpe_tile, "Vt recovery on tile-eco-1 (7,809 swaps, leakage -27.9%)", +5.14, 0, +0.42, 0, , , checks.rst
   tile-vtr-signoff-1, d236784 (tile-vtr-3), vpe_tile, sign-off of the vtr variant (PASS), +5.83, 0, +0.57, 0, 0, "6,365.7", signoff.rst
   scan-sim-tile-2, cd9da07, vpe_tile, "scan shift (netlist of tile-signoff-3), pass", , , , , , , checks.rst
   tile-vtr-4, 3ef2efa, vpe_tile, "Vt recovery rerun after a comment edit (views identical to tile-vtr-3's)", , , , , , , 
   cluster-place-8, 6f0ea01, vpe_cluster, "placement, activation pins at the west channel", +9.5, 0, -6.9, , , not read, cluster_route.rst
   cluster-cts-6, 6f0ea01 (tree before balancing), vpe_cluster, "clock tree, tree builder alone", -11.6, -11.6, +2.7, , , not read, cluster_route.rst
   cluster-cts-7, 6f0ea01 (balancing before the trunk), vpe_cluster, "clock tree, leaves balanced before the SRAMs and trunk", -23.2, -23.2, +0.7, , , not read, cluster_route.rst
   cluster-cts-8, 6f0ea01, vpe_cluster, "clock tree, leaves balanced after the trunk", -21.3, -21.3, +4.9, , , not read, cluster_route.rst
   cluster-grt-4, 6f0ea01 (tree of cluster-cts-7), vpe_cluster, "global route (stopped at iteration 15 for the next tree)", , , , "19 edges at iteration 15", , , cluster_route.rst
   cluster-grt-5, 6f0ea01, vpe_cluster, "global route with repair", -10.9, -134.5, -8.5, 0, , not read, cluster_route.rst
   cluster-route-2, 6f0ea01, vpe_cluster, "routed (14 threads, 3 h 31 min)", not read, , not read, 0, 0 (router), not read, cluster_route.rst
   tile-route-5, 6046fd4, vpe_tile, "rebuilt from RTL on an empty build folder, routed (12 threads, 1 h 5 min)", , , , 0, 0 (router), , tile_route.rst
   tile-eco-2, 6046fd4, vpe_tile, "ECO on tile-route-5, threshold swaps (57 cells, as tile-eco-1)", +5.27, 0, +0.45, 0, 0, , tile_route.rst
   tile-vtr-5, 6046fd4, vpe_tile, "Vt recovery on tile-eco-2 (as tile-vtr-3)", +5.14, 0, +0.42, 0, , , tile_route.rst
   tile-signoff-4, 6046fd4 (tile-eco-2), vpe_tile, sign-off (PASS), +5.83, 0, +0.57, 0, 0, "6,365.7", tile_route.rst
   tile-vtr-signoff-2, 6046fd4 (tile-vtr-5), vpe_tile, sign-off of the vtr variant (PASS), +5.83, 0, +0.57, 0, 0, "6,365.7", tile_route.rst
   cluster-place-9, 6046fd4, vpe_cluster, "placement, rebuilt on an empty build folder (as cluster-place-8)", +9.5, 0, -6.9, , , not read, cluster_route.rst
   cluster-cts-9, 6046fd4, vpe_cluster, "clock tree (as cluster-cts-8)", , , , , , not read, cluster_route.rst
   cluster-grt-6, 6046fd4, vpe_cluster, "global route with repair (as cluster-grt-5, 36 min)", -10.9, -134.5, -8.5, 0, , not read, cluster_route.rst
   cluster-route-3, 6046fd4, vpe_cluster, "routed (14 threads, 1 h 9 min, as cluster-route-2)", , , , 0, 0 (router), , cluster_route.rst
   cluster-eco-9, 5b225ce, vpe_cluster, "timing ECO, threshold swaps on cluster-route-3 (33 cells)", +5.75, 0, -23.34, 0, 0, , cluster_route.rst
   cluster-signoff-3, 5b225ce (cluster-eco-9), vpe_cluster, "sign-off (FAIL: hold, clock-pin slew, slew; stale pending rows; IR on old bumps)", +5.75, 0, -23.34, 0, 0, "7,809.4", signoff.rst
   cluster-signoff-3-ir, after 5b225ce (bumps of the current die), vpe_cluster, "ir check alone (pass, 1.34%)", , , , , , , signoff.rst
   cluster-vtr-1, 5b225ce, vpe_cluster, "Vt recovery on cluster-eco-9 (top's own leakage -18.9%, RVT 90.22%)", , , , , , , signoff.rst
   cluster-vtr-signoff-1, 5b225ce (cluster-vtr-1), vpe_cluster, "sign-off of the vtr variant (FAIL: the closed top's misses, ir on old bumps; frozen passes)", +5.75, 0, -23.34, 0, 0, , signoff.rst
   cluster-vtr-signoff-1-ir, 78fc1b8+ (bumps of c439c69), vpe_cluster, "ir check alone of the vtr variant (both drop items pass)", , , , , , , signoff.rst
   tile-grt-t1, 6046fd4, vpe_tile, "trial: global route with M2 0.65, M3 0.5, M4 to M6 0.1, detailed route stopped at 50% of its first pass (3 threads)", , , , 0, "3,062 at 50%", , tile_route.rst
   cluster-eco-parasitics-1, 6046fd4, vpe_cluster, "sign-off's parasitics of cluster-route-3 (FAIL: 939 nets unannotated, nets named as their buffers)", , , , , , , cluster_route.rst
   cluster-clock-cal-1, 78fc1b8, vpe_cluster, "clock arrivals of cluster-grt-6 with layer capacitance scaled 0.9 and 0.8, against sign-off's SPEF (no flow change)", , , , , , , cluster_route.rst
   cluster-cts-t1, 78fc1b8+, vpe_cluster, "tree stage rerun on cluster-place-9 with output nets named NAME_net: 973 nets suffixed, none named as an instance, tree figures as cluster-cts-9", , , , , , , cluster_route.rst
   cluster-hold-gap-1, e4bce18, vpe_cluster, "the flow's placement estimate of hold slack on the closed top of cluster-eco-9 against cluster-signoff-3, endpoint by endpoint, and clock arrivals against sign-off's SPEF (no flow change)", , , , , , , cluster_route.rst
   cluster-cts-10, 15fe9e8, vpe_cluster, "clock tree, trunk split by rows first, hold margins by pin class (8,145 hold buffers)", -20.81, -20.81, +4.49, , , not read, cluster_route.rst
   cluster-cts-11, 15fe9e8+, vpe_cluster, "tree stage again after a comment and the SDC file's close in cluster_cts.tcl: same figures as cluster-cts-10 (8,145 hold buffers)", -20.81, -20.81, +4.49, , , not read, cluster_route.rst
   cluster-grt-7, 15fe9e8, vpe_cluster, "global route with repair (1 h 39 min; trunk legs detoured 25 to 114 um in the channels)", , , -1.93 with the margins, 0, , not read, cluster_route.rst
   cluster-route-4, 15fe9e8, vpe_cluster, "routed (14 threads, 1 h 58 min, 18 passes)", , , , 0, 0 (router), , cluster_route.rst
   cluster-eco-parasitics-2, 15fe9e8, vpe_cluster, "sign-off's parasitics of cluster-route-4 for the ECO (pass; cluster-net-names renamed nothing)", , , , , , , cluster_route.rst
   cluster-eco-10, 15fe9e8, vpe_cluster, "timing ECO, threshold swaps on cluster-route-4 (26 cells)", -3.52, , -15.58, 0, 0, , cluster_route.rst
   cluster-signoff-4, 15fe9e8 (cluster-eco-10), vpe_cluster, "sign-off (OPEN: hold at FF, scan_out[2] output setup, clock-pin slew, slew; 26 passed)", -1.89, , -15.58, 0, 0, "8,679.2", signoff.rst
   cluster-vtr-2, 15fe9e8, vpe_cluster, "Vt recovery on cluster-eco-10 (top's own leakage -18.6%, RVT 92.25%)", , , , , , , signoff.rst
   cluster-vtr-signoff-2, 15fe9e8 (cluster-vtr-2), vpe_cluster, "sign-off of the vtr variant (OPEN: the closed top's misses; frozen passes; 27 passed)", -1.89, , -15.58, 0, 0, "8,679.2", signoff.rst
   flat-2, 15fe9e8, both, "flat timing of cluster-signoff-4's top with tile-vtr-signoff-2's tile (slow corner passes in both modes; FF hold fails)", +8.8, 0, -22.7, , , , checks.rst
   scan-sim-top-3, 15fe9e8, vpe_cluster, "scan shift (netlist of cluster-signoff-4 with the recovered tile's), pass", , , , , , , checks.rst
   cluster-eco-repair-1, ded2e6b, vpe_cluster, "repair ECO on cluster-eco-10 (625 new cells); detailed route stopped on DRT-1231 in its third pass (8 threads)", , , , , "3,424 after pass 2", , cluster_route.rst
   cluster-eco-repair-2, 11934f8, vpe_cluster, "repair ECO again with padding and one retry; both routes stopped on DRT-1231 in their third pass (14 threads)", , , , , "6,787 after pass 2 of the retry", , cluster_route.rst
   cluster-eco-repair-3, 9cc3ca5, vpe_cluster, "route session alone on cluster-eco-repair-2's placement with 692 scan-enable nets destroyed; stopped by a machine shutdown, no result", , , , , , , cluster_route.rst
   flat-3, 9cc3ca5, both, "flat timing of cluster-vtr-signoff-2's top with tile-vtr-signoff-2's tile, func slow: setup fails; other modes and corners not read", -2.7, -19.6, +0.3, , , , checks.rst
   scan-sim-top-4, 9cc3ca5, vpe_cluster, "scan shift on the netlist of cluster-vtr-signoff-2 with the recovered tile's: stopped by a machine shutdown at 8,000 of 21,456 shifts, no result", , , , , , , checks.rst
   tile-route-6, 9cc3ca5, vpe_tile, "rebuilt from RTL on a new machine, routed (12 threads, 1 h 11 min; passes as tile-route-5)", , , , 0, 0 (router), , tile_route.rst
   tile-eco-3, 9cc3ca5, vpe_tile, "ECO on tile-route-6, threshold swaps (57 cells, as tile-eco-2)", +5.27, 0, +0.45, 0, 0, , tile_route.rst
   tile-vtr-6, 9cc3ca5, vpe_tile, "Vt recovery on tile-eco-3, closed views one corner a session", , , , , , , tile_route.rst
   tile-signoff-5, 335ffd3 (tile-eco-3), vpe_tile, sign-off (PASS), +5.83, 0, +0.57, 0, 0, "6,365.7", tile_route.rst
   tile-vtr-signoff-3, 335ffd3 (tile-vtr-6), vpe_tile, sign-off of the vtr variant (PASS), +5.83, 0, +0.57, 0, 0, "6,365.7", tile_route.rst
   cluster-cts-t2, 335ffd3+, vpe_cluster, "trial tree stage on the tile's global-route views, 45 ps at the tile clock pins, buffers only (FAIL: RSZ-0060 after 10,948 hold buffers)", , , , , , , cluster_route.rst
   cluster-cts-t3, 335ffd3, vpe_cluster, "trial tree stage as t2 with the HB hold buffers free (5,091 HB4xp67)", +4.90, , +4.22 with the margins, , , , cluster_route.rst
   cluster-iso-t1, 03cfdc9, vpe_cluster, "output isolation at 30 ps on cluster-cts-t3's tree (scan_out[2] +4.90 to +10.77 ps); its first try crashed on stale paths", +10.77, , , , , , cluster_route.rst
   cluster-grt-t1, 335ffd3, vpe_tile, "the top's post-global-route hook tried on tile-route-6's global route (146 buffers in 86 nets, 9 hold buffers)", , , , , , , cluster_route.rst
   cluster-place-10, 03cfdc9, vpe_cluster, "placement on tile-vtr-6's views (10 threads)", +9.5, 0, -6.9, , , , cluster_route.rst
   cluster-cts-12, 03cfdc9, vpe_cluster, "clock tree, 45 ps at the tile clock pins with HB hold buffers, 8 isolation buffers at PE 7's scan outputs (5,096 hold buffers)", +1.29, , +4.10 with the margins, , , not read, cluster_route.rst
   cluster-grt-8, 03cfdc9, vpe_cluster, "global route with repair (FAIL: GRT-0232 in the incremental route after the hold repair, 3 edges over by one in the channels beside the SRAM row; 2 h 34 min)", , , -27.6 with the margins, 3 edges, , not read, cluster_route.rst
   cluster-grt-t2, 03cfdc9+, vpe_cluster, "trial global route with the HB hold buffers free for the whole stage (1,304 hold endpoints, 1,251 cells added by the timing repair; stopped in its incremental route at the end of the session, no result)", , , , , , , cluster_route.rst
   cluster-grt-9, c82ed4a, vpe_cluster, "global route, the stage's repair in the post hook: slew without the HB cells, hold with them, slew again after the last incremental route (1 h 37 min at 4 threads)", 0.00, 0.00, -31.3 with the margins, 0, , not read, cluster_route.rst
   cluster-grt-t4, c82ed4a+, vpe_cluster, "trial of cluster-grt-9 with the slew margin at 20% (540 slew buffers, 1,253 hold endpoints; stopped after 1 h 45 min in the incremental route after the timing repair)", , , -25.96 with the margins, , , , cluster_route.rst
   cluster-grt-9-hold, 0eb89b7, vpe_cluster, "the hook's hold buffers by hand on cluster-grt-9's database (2 HB4xp67 at chain stage 6's scan inputs)", 0.00, 0.00, -5.35 with the margins, 0, , not read, cluster_route.rst
   cluster-route-5, 0eb89b7, vpe_cluster, "routed (14 threads, 2 h 7 min, 21 passes)", , , , 0, 0 (router), , cluster_route.rst
   cluster-eco-parasitics-3, 0eb89b7, vpe_cluster, "sign-off's parasitics of cluster-route-5 for the ECO (pass)", , , , , , , cluster_route.rst
   cluster-eco-11, 0eb89b7, vpe_cluster, "timing ECO, threshold swaps on cluster-route-5 (27 cells)", 0.00, , -16.92, 0, 0, , cluster_route.rst
   cluster-signoff-5, 0eb89b7 (cluster-eco-11), vpe_cluster, "sign-off (OPEN: hold at FF on 12 endpoints and at TT on 1, clock-pin slew on 32 pins, slew on 2 pins; 26 passed)", 0.00, , -16.93, 0, 0, "8,492.5", signoff.rst
   cluster-vtr-3, 0eb89b7, vpe_cluster, "Vt recovery on cluster-eco-11 (top's own leakage -19.6%, RVT 91.23%)", , , , , , , signoff.rst
   cluster-vtr-signoff-3, 0eb89b7 (cluster-vtr-3), vpe_cluster, "sign-off of the vtr variant (OPEN: the closed top's misses; frozen passes; 27 passed)", 0.00, , -16.93, 0, , , signoff.rst
   flat-4, 0eb89b7, both, "flat timing of cluster-signoff-5's top with tile-vtr-signoff-3's tile (shift passes; func fails setup at SS on drain_ready and hold at FF into feeder 1)", -24.2, -1660.4, -16.9, , , , checks.rst
   scan-sim-top-5, 0eb89b7, vpe_cluster, "scan shift (netlist of cluster-signoff-5 with the recovered tile's), pass", , , , , , , checks.rst
   flat-5, 0eb89b7, both, "flat timing of cluster-vtr-signoff-3's recovered top with tile-vtr-signoff-3's tile (as flat-4: shift passes, func fails)", -24.2, -1682.9, -16.9, , , , checks.rst
   cluster-eco-repair-4, 0eb89b7, vpe_cluster, "repair ECO on cluster-eco-11 (34 new, 8 resized cells; 1,005 nets to route); first detailed-route pass ended with 5,895 markers after about 85 min on 6 threads, second pass at 50% with 5,952; no result", , , , , , , cluster_route.rst
   tile-route-7, 704fd0e, vpe_tile, "second rebuild from RTL on a new machine, routed (12 threads, 1 h 9 min; passes as tile-route-6)", , , , 0, 0 (router), , tile_route.rst
   tile-eco-4, 5e11402, vpe_tile, "ECO on tile-route-7 (57 cells, as tile-eco-3; no pin over the slew limit)", +5.27, 0, +0.45, 0, 0, , tile_route.rst
   tile-vtr-7, 5e11402, vpe_tile, "Vt recovery of tile-eco-4 (leakage 0.11857 to 0.08544 mW, RVT 90.07%)", , , , , , , tile_route.rst
   tile-signoff-6, 5e11402 (tile-eco-4), vpe_tile, sign-off (PASS), +5.83, 0, +0.57, 0, 0, "6,365.7", tile_route.rst
   tile-vtr-signoff-4, 5e11402 (tile-vtr-7), vpe_tile, sign-off of the vtr variant (PASS), +5.83, 0, +0.57, 0, 0, "6,365.7", tile_route.rst
   cluster-synth-3, 1bcb472, vpe_cluster, "synthesis on tile-vtr-7's views (second rebuild on a new machine)", , , , , , , cluster_route.rst
   cluster-place-11, 1bcb472, vpe_cluster, "placement, 8 threads", , , , , , , cluster_route.rst
   cluster-cts-13, e48e563, vpe_cluster, "tree with the clock leaves sized after the balance (21 drivers; 2 BUFx24 leaves left at 62.4 ps), 30 ps hold margin at feeder 1's fill registers, 5,194 hold buffers", +1.29, 0, +4.10, , , , cluster_route.rst
   cluster-grt-10, 1bcb472, vpe_cluster, "global route with the leaves sized again on the guides; stopped on EST-0104 at the slew repair after it", , , , 0, , , cluster_route.rst
   cluster-grt-11, e48e563, vpe_cluster, "as cluster-grt-10 without the legalization inside the incremental route; stopped on EST-0104 the same way", , , , 0, , , cluster_route.rst
   cluster-grt-12, 3d7d71f, vpe_cluster, "global route, hook without the leaf step (56 min at 8 threads; 40 register clock pins over 50 ps on the guides, worst 101.7 ps)", 0.00, 0.00, +0.92 with the margins, 0, , , cluster_route.rst
   cluster-route-6, 3d7d71f, vpe_cluster, "detailed route of cluster-grt-12 (14 threads, 8 passes, 1 h 45 min)", , , , 0, 0 (router), , cluster_route.rst
   cluster-eco-12, 5e11402, vpe_cluster, "ECO on cluster-route-6 with sign-off's parasitics: 1 setup swap, 62 slew swaps on tiles' configuration inputs that no limit judges (a fault of the step)", -5.26, , -5.37, 0, 0, , cluster_route.rst
   cluster-signoff-6, 3d7d71f (cluster-eco-12), vpe_cluster, "sign-off (FAIL on the stale electrical row only; open: slack, clocks)", -7.72, , -5.37, 0, 0, "8,442.5", signoff.rst
   flat-6, 3d7d71f, both, "flat timing of cluster-signoff-6's top with tile-vtr-signoff-4's tile, ports referenced among the top's registers (func SS passes; func FF hold fails as sign-off reads it; shift passes)", +17.5, 0, -5.4, , , , checks.rst
   cluster-vtr-4, 3d7d71f, vpe_cluster, "Vt recovery of cluster-eco-12 (top's own leakage at TT 0.02092 to 0.01676 mW, RVT 79.20% to 91.41%, SLVT 0); its sign-off run cluster-vtr-signoff-4 had read electrical, slack and clocks as the closed top and was still in its DRC at 07:07, so it has no verdict", , , , , , , cluster_route.rst
   flat-ref-1, 1b4a713, vpe_tile, "flat timing's port reference on the tile of tile-vtr-signoff-4: the same register as the sign-off helper", , , , , , , checks.rst
   scan-sim-tile-3, 1b4a713, vpe_tile, "scan shift simulation of tile-vtr-signoff-4's netlist (8 chains, PASS)", , , , , , , tile_route.rst
   handoff-tile-2, 1b4a713, vpe_tile, "the tile's 12 hand-off views and manifest from the second rebuild (PASS)", , , , , , , tile_route.rst
   tile-route-8, db84850, vpe_tile, "third rebuild from RTL on a new machine, routed (12 threads, 1 h 33 min; passes as tile-route-7)", , , , 0, 0 (router), , tile_route.rst
   tile-eco-5, db84850, vpe_tile, "ECO on tile-route-8 (57 cells, as tile-eco-4)", +5.27, 0, +0.45, 0, 0, , tile_route.rst
   tile-vtr-8, db84850, vpe_tile, "Vt recovery of tile-eco-5 (leakage 0.11854 to 0.08543 mW)", , , , , , , tile_route.rst
   tile-signoff-7, db84850 (tile-eco-5), vpe_tile, sign-off (PASS), +5.83, 0, +0.57, 0, 0, "6,365.7", tile_route.rst
   tile-vtr-signoff-5, db84850 (tile-vtr-8), vpe_tile, sign-off of the vtr variant (PASS), +5.83, 0, +0.57, 0, 0, "6,365.7", tile_route.rst
   cluster-synth-4, db84850, vpe_cluster, "synthesis of the RTL with the core reset held two cycles, on tile-vtr-8's views (13,536 scan flops)", , , , , , , cluster_route.rst
   cluster-place-12, db84850, vpe_cluster, "placement, 8 threads (519 SRAM inputs under 0 hold)", +24.9, 0, -6.9, , , , cluster_route.rst
   cluster-cts-14, db84850, vpe_cluster, "tree, leaves sized (2 BUFx24 leaves left at 48.6 ps), 4,927 hold buffers", +2.43, 0, +1.95 with the margins, , , , cluster_route.rst
   cluster-grt-13, db84850, vpe_cluster, "global route with repair in the hook (2 h 14 min at 8 threads; setup misses all on drain_ready into the output queue; 37 register clock pins over 50 ps, worst 88.3 ps)", -36.67, , -18.13 with the margins, 0, , , cluster_route.rst
   cluster-route-7, db84850, vpe_cluster, "detailed route of cluster-grt-13 (14 threads, 9 passes, 1 h 43 min)", , , , 0, 0 (router), , cluster_route.rst
   cluster-eco-13, db84850, vpe_cluster, "ECO on cluster-route-7 with sign-off's parasitics (93 swaps; setup misses on scan_out[2] and scan_out[0], hold into PE 5's drain buffer gates)", -49.11, , -11.07, 0, , , cluster_route.rst
   cluster-vtr-5, db84850, vpe_cluster, "Vt recovery of cluster-eco-13, stopped by hand after 2 minutes (no database)", , , , , , , cluster_route.rst
   cluster-signoff-7, db84850 (cluster-eco-13), vpe_cluster, "sign-off, partial at the stop (23 checks passed, gatesim 24 of 24; open: slack, clocks incl. port skew 100.13 ps; DRC, mutants, goals not ended)", -51.73, , -11.07, 0, , , cluster_route.rst
   cluster-signoff-8, f2feee1 (cluster-eco-13), vpe_cluster, "sign-off, every check (OPEN: slack, clocks incl. port skew 100.13 ps and clock-pin slew 97.80 ps; 27 passed, DRC and mutants among them)", -51.73, , -11.07, 0, 0, "8,486.6", signoff.rst
   cluster-vtr-6, f2feee1, vpe_cluster, "Vt recovery of cluster-eco-13 (leakage 0.02111 to 0.01703 mW, RVT 79.33% to 91.15%)", -46.02, , -11.07, , , , cluster_route.rst
   cluster-vtr-signoff-5, f2feee1 (cluster-vtr-6), vpe_cluster, "sign-off of the vtr variant (OPEN: slack, clocks as cluster-signoff-8; 28 passed, frozen among them)", -51.73, , -11.07, 0, 0, "8,486.6", signoff.rst
   cluster-eco-repair-5, f2feee1+, vpe_cluster, "repair ECO on cluster-eco-13 with output wires cut at 40 um; stopped by hand in the first detailed-route pass", , , , , "2,139 at 60% of pass 1", , cluster_route.rst
   cluster-eco-repair-6, f2feee1+, vpe_cluster, "repair ECO with 17 tree buffers upsized by replace_cell; failed on EST-0104", , , , , , , cluster_route.rst
   cluster-eco-repair-7, f2feee1+, vpe_cluster, "stopped by hand at its start", , , , , , , cluster_route.rst
   cluster-eco-repair-8, f2feee1+, vpe_cluster, "stopped by hand at its start", , , , , , , cluster_route.rst
   cluster-eco-repair-9, f2feee1+, vpe_cluster, "repair ECO with wire13037 upsized by replace_cell; failed on EST-0104", , , , , , , cluster_route.rst
   cluster-eco-repair-10, f2feee1+, vpe_cluster, "repair ECO (64 new cells, 408 nets routed); detailed route stopped on DRT-1231 in its third pass (12 threads), and the retry found no cell by the log's name", , , , , "2,167 after pass 2", , cluster_route.rst
   flat-7, 1293381, both, "flat timing of cluster-vtr-signoff-5's top with tile-vtr-signoff-5's tile (shift passes at SS; func setup and hold and shift hold at FF fail)", -10.8, -10.8, -11.1, , , , checks.rst
   scan-sim-top-6, 1293381, vpe_cluster, "scan shift of cluster-vtr-signoff-5's netlist with the recovered tile's, pass", , , , , , , checks.rst
   cluster-eco-repair-11, 1293381, vpe_cluster, "route session of cluster-eco-repair-10's placement with the DRT-1231 cell's nets routed again from the start (14 threads, six passes, 1 h 15 min), final report and GDS", , , , , 0 (router), , cluster_route.rst
   cluster-eco-14, 0d9c4d5, vpe_cluster, "timing ECO run again by make after the sign-off configuration changed (93 swaps, as cluster-eco-13); stopped before the repair stage", -49.11, , -11.07, , , , cluster_route.rst
   cluster-signoff-9, 0d9c4d5 (cluster-eco-repair-11), vpe_cluster, "sign-off of the repair variant (OPEN: slack on scan_out[2], clock-pin slew 97.81 ps; 27 passed, hold and port skew among them)", -30.39, , +0.33, 0, 0, "8,493.2", signoff.rst
   cluster-vtr-7, 0d9c4d5, vpe_cluster, "Vt recovery of the repair variant (5,634 swaps; leakage 0.02114 to 0.01700 mW, RVT 79.35% to 91.31%)", -27.97, , +0.33, , , , cluster_route.rst
   cluster-vtr-signoff-6, 0d9c4d5 (cluster-vtr-7), vpe_cluster, "sign-off of the vtr variant of the repaired top (OPEN: slack, clocks as cluster-signoff-9; 28 passed, frozen among them)", -30.39, , +0.33, 0, 0, "8,493.2", signoff.rst
   flat-8, 26e735d, both, "flat timing of cluster-vtr-signoff-6's top with tile-vtr-signoff-5's tile (passes in func and shift at both corners)", +11.4, 0, +0.3, , , , checks.rst
   cluster-eco-repair-12, 85f02b9+, vpe_cluster, "repair session run again by make after the scripts were tidied; stopped by hand at the start of its route session (no routed database)", , , , , , , cluster_route.rst
   bench-undriven-1, 40017fd+, vpe_cluster, "make bench on a copy without the shared-destination check's own term in the context table: 12 of 12 pass, cycle counts as on the RTL", , , , , , , checks.rst
   xcheck-fwd-1, 40017fd+, vpe_cluster, "four-state bench with forwarding enables in every PE on the RTL of db84850: pass (15 status reads, 1,645 clk samples, 0 unknown)", , , , , , , checks.rst
   xcheck-fwd-2, 40017fd+, vpe_cluster, "the same on the copy without that term: fails as it should (STATUS 0x000000X2 in all 8 PEs, 79 configuration failures)", , , , , , , checks.rst
   rtl-drivers-1, 40017fd+, vpe_cluster, "Yosys check -assert on the RTL of db84850: pass (0 problems)", , , , , , , checks.rst
   rtl-drivers-2, 40017fd+, vpe_cluster, "the same on the copy without that term: fails as it should (6 undriven bits); also fails on a loop, a double driver, a renamed port", , , , , , , checks.rst

Runs cluster-eco-repair-1 and cluster-eco-repair-2 give the detailed router's markers after the second pass of the route that stopped, and flat-3 gives setup and hold in func at the slow corner, since its other sessions were not read.
Runs cluster-place-8 to cluster-cts-8 give the flow's own figures after each stage (after repair for the trees), and cluster-grt-5 the project's reading of the globally routed database with wires estimated from the route guides, over both corners; cluster-cts-6 and cluster-cts-7 went on to global route only until the next tree was ready. Run tile-vtr-4 repeated tile-vtr-3 on unchanged inputs but a comment, and wrote views identical byte for byte.
The routed tile-route-4 row and the tile-eco rows give the ECO session's reading with sign-off's parasitics at SS (setup) and the worst corner (hold), and tile-eco-t1 the slack that repair reached before the session stopped.
Runs tile-place-6 and tile-route-3 give the flow's own figures (tile-route-3 after its global route), and the top's runs of this pass stopped at the tree or the global route, whose figures are in their record; a + after a commit marks a working copy after it.
Run cluster-signoff-2 ran on a working copy after commit 210d387 (see its record), and its area is the top's own cells.
Runs cluster-eco-2 and cluster-eco-4 give the slack that the ECO script printed after its repair, with wires extracted from cluster-route-1 and estimated from placement on changed nets (setup 0.00 ps is a latch's borrowed time), and the detailed router's count of markers where it was stopped; a + after a commit marks a working copy after it. Runs cluster-only-1 to cluster-only-4 re-ran single checks of the top on cluster-route-1 with their own output folders (crossings 9 of 9 and the sdc check that then needed a budget above 0; equiv 7 of 7; sdc 23 of 23; rtl 6 of 6). Run cluster-eco-1-dry ran the ECO script of cluster-eco-1 up to its list of new and moved cells (13,409 new BUFx2). Run flat-1 timed cluster-route-1 with the tile of tile-signoff-1 flat; its figures are the worst of both modes and corners.
Run tile-route-2 is routed, and its figures are sign-off's own, from extracted parasitics: setup at the slow corner and hold at the fast one, with the DRC count of the kit's deck outside the classes that stock blocks break too. Run tile-route-1 was stopped in detailed routing, and its figures are from global routing with wires estimated from the route guides.
Runs tile-place-1 to tile-place-3, cluster-place-1 and cluster-place-2 ran on working copies between the listed commit and the next one.
Run cluster-route-1 gives setup and hold after its clock tree, as the flow estimated them from placement, the hold left on scan shift paths after the repair on global-route wires, and the router's own count of markers.
Runs cluster-place-5 and cluster-cts-1 stopped at global routing on the pin access of the turned tiles, and cluster-place-5's setup is the scan outputs' old budget.
Runs tile-cts-3 to tile-cts-5 give the worst hold over both corners, as the flow printed it, and their area with taps.
Runs tile-place-5 and cluster-place-4 re-ran every stage of both levels after only the tile's typical timing view was added, and gave the same figures as tile-place-4 and cluster-place-3.
The testbench and mutant runs are recorded in bench.rst, and the project's checks on bad inputs in checks.rst.
