# Sonorant-VPE

Sonorant-VPE is the stream-triggered vector PE cluster of a CGRA inference accelerator, built on ASAP7 for 850 MHz.
Eight hardened PE tiles (`vpe_tile`) sit in a top level (`vpe_cluster`) with one 256 x 128 operand SRAM per PE, a bank feeder per SRAM, an activation and result chain, a drain merge, a fill distribution bus and a 32-bit APB configuration port.
Each PE runs six hardware contexts that issue 16-lane INT8 dot products (reduced to saturating INT32) and elementwise add, max and ReLU.

![Closed cluster top after the repair ECO (cluster-eco-repair-11 on cluster-route-7, RTL of commit db84850; `make cluster-closed-picture`; macros grey)](runs/vpe_cluster_closed.png)

**Status: the tile is signed off; the top is not.**
The PE tile gives **SIGNOFF PASS** at the specification's outline goal: 94.176 x 112.860 um (10,629 um2 against 10,650), setup +5.83 ps and hold +0.57 ps over SS, TT and FF in both modes, 27 checks passed, DRC, LVS, IR drop, gatesim, equivalence and mutants among them (tile-signoff-7 at commit db84850, runs/tile_route.rst; first in tile-signoff-3 at cd9da07, runs/signoff.rst).
It is the routed tile after the scripted timing ECO on the routed database (`make tile-eco`, 57 cells swapped to another threshold in place), and its Vt recovery (`make tile-vtr`) gives **SIGNOFF PASS** on its own configuration too (tile-vtr-signoff-5, `signoff/vpe_tile_vtr.toml`): leakage on the workload at TT falls from 0.136 to 0.087 mW with setup and hold unchanged, and the tile's hand-off views are built from it (`make handoff-tile`).
The tile has been rebuilt from an empty build folder on three machines with the same figures.

The top's RTL changed after its last sign-off: the synchronized core reset is now held low for at least two cycles, so that a `rst_n` pulse that the synchronizer sees at one `clk` edge resets the top in full (commit db84850; *Sonorant-VPE specification*, section RTL freeze; runs/bench.rst). The testbench's `test=core_reset` fails on the RTL before the change and passes after it; the tile is unchanged.
The top on this RTL was rebuilt with the flow of commit 3d7d71f: its global route (cluster-grt-13) ended with no overflow in 2 hours 14 minutes, and its detailed route (cluster-route-7) with no marker after 9 passes in 1 hour 43 minutes on fourteen threads (runs/cluster_route.rst, eighth pass).
Its full sign-off run on the closed top after the timing ECO (cluster-signoff-8, commit f2feee1, runs/signoff.rst) ends **SIGNOFF OPEN** with 27 checks passed, DRC, LVS, routing, IR drop (1.34%), equivalence, gatesim (24 of 24, the one-edge core reset case among them), mutants and the die-area goal among them, and two open: slack (setup -51.73 ps at SS on the output `scan_out[2]`, hold -11.07 ps at FF on 13 endpoints into the drain merge's PE 5 clock gates) and clocks (port skew 100.13 ps at SS on one drain merge register, clock-pin slew 97.80 ps at TT on 24 pins). Its Vt recovery (cluster-vtr-6) and that variant's run (cluster-vtr-signoff-5) end the same way with 28 checks passed, the frozen check among them.
The causes were read on the routed top (runs/cluster_route.rst, ninth pass): `scan_out[2]`'s last 130 um to its port lay on M3, and one buffer of the tree (`wire13037`, a BUFx4f) drove a long wire into the branch of the PE 5 buffer's clock gates, which then arrived 83 ps late.
The repair ECO with new cells (`make cluster-eco-repair`, cluster-eco-repair-11) swapped that buffer for a BUFx16f, cut the two long output wires with a buffer each, repaired slew and hold with 62 more cells, and routed 413 nets again with no marker; its `repair` variant is now the closed top that sign-off and the top's Vt recovery take.
Its sign-off run (cluster-signoff-9) ends **SIGNOFF OPEN** with 27 checks passed, hold (+0.33 ps at FF), port skew (51.5 ps), DRC, LVS, IR drop, gatesim and mutants among them, and leaves setup -30.39 ps at SS on `scan_out[2]` and clock-pin slew 97.81 ps at TT on 24 pins open (runs/signoff.rst); both misses are listed in `signoff/pending` with their figures.
Its Vt recovery (cluster-vtr-7) and that variant's run (cluster-vtr-signoff-6) end the same way with 28 checks passed, and flat timing of the recovered top with its tiles passes (flat-8).
The top has never been signed off with **SIGNOFF PASS**: the last run on the RTL before the change (cluster-signoff-6) also left slack and clocks open.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained issue rate, four contexts per PE | 900 per 1000 cycles or more | 999 (slowest PE) | tile-signoff-1, commit 64f27f9 (bench `test=workload`) |
| Sustained forwarding issue rate, PEs 1 to 7 | 900 or more | 999 | tile-signoff-1, commit 64f27f9 (bench `test=forward`) |
| Tile setup, all corners | 0 or better | +5.83 ps at SS (`rst_n` into `last_pe`), +42.36 ps TT, +63.21 ps FF | tile-signoff-3, tile flow of 788eb1a with the ECO of 3df6963 |
| Tile hold, all corners | 0 or better | +0.57 ps FF (a scan input), +3.35 ps TT, +5.92 ps SS | tile-signoff-3 (cd9da07) |
| Top setup and hold | 0 or better | setup -30.39 ps at SS in func on the output `scan_out[2]` (**miss**, 1 of 181 outputs), +72.6 ps TT, +130.2 ps FF; hold +8.78 ps SS, +9.49 ps TT, +0.33 ps FF (passes) | cluster-signoff-9 (repair variant of cluster-eco-repair-11, RTL of db84850) |
| Flat timing, both levels | 0 or better | func setup +11.4 ps at SS, hold +0.3 ps at FF; shift setup +436.4 ps SS, hold +0.4 ps FF (passes in every session) | flat-8 (cluster-vtr-signoff-6 with tile-vtr-signoff-5) |
| Tile static IR drop | 1.0% | 0.20% (1.42 mV) | tile-signoff-3 (cd9da07) |
| Top static IR drop | 2.0% | 1.34% (9.41 mV) on VDD at the bump points of the current die | cluster-signoff-9 |
| Tile cells, `CONTEXTS` = 6 | about 34,000 planned (setting 48,000, size check at 1.5 times) | 33,938 synthesized, 36,575 placed | tile-signoff-1, commit 64f27f9 |
| Top's own cells at synthesis | about 32,000 planned (setting 28,000, size check at 1.5 times) | 32,029 | cluster-synth-1, commit eba0302 |
| Tile outline | 10,650 um2 at most, height 1.2 x width | 94.176 x 112.860 um, 10,629 um2, 61.6% utilized (goal check passes) | tile-signoff-3 (cd9da07) |
| Top die, channels | 148,800 um2 at most, channels of 10 um at most | 425.744 x 348.952 um, 148,564 um2 (goal check passes), channels 9.808 um as drawn | cluster-signoff-9 |
| Tile clock skew, slow corner | 58.8 ps at port registers (aim 30 ps over every register) | 31.3 ps over every register, 15.5 ps at port registers, clock-pin slew 25.6 ps at TT | tile-signoff-3 (cd9da07) |
| Top clock skew, slow corner | 58.8 ps at port registers (aim 50 ps) | port-register skew 51.5 ps (passes), 212.1 ps over every register, mean arrival 574.9 ps; clock-pin slew 97.81 ps at TT on 24 of 13,410 pins (**miss**) | cluster-signoff-9 |
| Vt mix per level | RVT 30% or more, SLVT 35% or less | tile RVT 90.07%, SLVT 6.30% after recovery (`make vt-share`); top RVT 91.31%, SLVT 0% after recovery (the script's count) | tile-vtr-3 (941dd6f); cluster-vtr-7 (0d9c4d5) |
| Tile leakage, workload at TT | recovered by the Vt ECO | 0.1357 mW closed, 0.0871 mW recovered (-35.8%); total power 9.95 to 9.80 mW | tile-signoff-3 (cd9da07), tile-vtr-signoff-1 (d236784) |
| DRC and LVS | clean | tile clean (DRC on 36 of 120 windows); top DRC (301 of 1,505 windows) and LVS clean | tile-signoff-3 (cd9da07); cluster-signoff-9 |
| Coverage of lines and branches | 90% | 100% and 100% at both levels | tile-signoff-1 (64f27f9), CI of 488d109 |
| Mutants caught | 85%, 70% in control | tile 30 of 30, 19 of 20; top 100%, 95.0% in control, one survivor in PE 6's read arbiter | bench of 488d109; cluster-signoff-9 |

## RTL freeze

The RTL under `rtl/` was frozen at commit 50ae1e4, and the first full pass ran on it.
A later change to the RTL needs a reason from a report, a review or a failing test, and is recorded in *Sonorant-VPE specification*, section RTL freeze. One change followed, in the top alone (commit db84850, the core reset held two cycles).

## Using the repository

You need these tools on the path, as installed on the project's machines: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD, OpenSTA (`sta`), Yosys, Verilator, Icarus Verilog, Tcl and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: lock, design, bench and coverage at both levels and mutants at the top, the RTL driver check and the four-state bench, the tile through global placement with its placement and floorplan checks, the top's floorplan check and the early constraint check of both levels |
| `make bench` | All twelve testbench runs on the RTL (`make bench RUN=test=ops` for one) |
| `make tile-route` | The PE tile through routing to GDS, under `build/flow/vpe_tile_route` |
| `make tile-eco` | The timing ECO on the routed tile, with sign-off's parasitics: threshold swaps in place, as the `eco` variant with its GDS |
| `make tile-vtr` | The Vt recovery ECO on the closed tile (`eco` variant), as the `vtr` variant with its GDS |
| `make tile-closed-abstract` | LEF and one Liberty view a corner of the recovered tile, which the top is built on |
| `make cluster-route` | The top through routing to GDS, with the recovered tile's views |
| `make cluster-eco` | The timing ECO on the routed top, with sign-off's parasitics: threshold swaps in place (the tile's script), as the `eco` variant with its GDS |
| `make cluster-eco-repair` | Repair with new and larger cells on the `eco` variant (a slow tree buffer, long output wires, slew, hold) and a route of the touched nets, as the `repair` variant, which is the closed top that sign-off and the top's Vt recovery take |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, then the project's own checks |
| `make xcheck` | Four-state simulation of the RTL from unknown flops through reset, traffic on every port and a forwarding enable in every PE, with no unknown control output or read data |
| `make rtl-drivers` | Yosys's `check -assert` on the elaborated RTL: no used net without a driver, no net with two drivers, no logic loop |
| `make scan-sim` | Scan shift simulation through every chain of a stitched netlist |
| `make flat-timing` | Flat timing of the top with all eight tiles, from both sign-off runs |
| `make vt-share`, `make utilization`, `make clock-report` | Vt share, utilization and clock arrival of a database |
| `make cluster-vtr` | Vt recovery ECO on the closed top (`repair` variant; `CLUSTER_VTR_SOURCE=eco` takes the `eco` variant), as the `vtr` variant with its GDS |
| `make handoff` | Collects each level's hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode, Vt-share report) into `build/handoff` with a manifest, after `make signoff` |
| `make unit-pictures`, `make congestion-map` | Placement pictures coloured by unit, and the global router's overflow over a database |
| `make cluster-closed-picture` | The closed top's layout picture (`runs/vpe_cluster_closed.png`), from the variant that `CLUSTER_VTR_SOURCE` names; `runs/vpe_cluster_routed.png` is the routed top before its ECOs (cluster-route-7) |

`make ci` passed from a clean clone of commit 12e8418 with an empty `HOME` in 8 minutes 57 seconds, with nothing else running. Earlier runs: 0d9c4d5 in 17 minutes 59 seconds at low priority beside the top's two sign-off runs, 26ea2fb in 17 minutes 13 seconds beside the top's repair route, 590e1af in 16 minutes 44 seconds, db84850 in 17 minutes 59 seconds beside the tile's detailed route, 0c1a0d4 in 10 minutes 7 seconds beside the top's detailed route, 3d7d71f in 7 minutes 24 seconds and 1bcb472 in 12 minutes 45 seconds beside the top's global route and the tile's detailed route, 96b85f6 in 12 minutes 27 seconds beside the top's repair route, c9036a2 in 13 minutes 34 seconds, 86b87a8 in 13 minutes 45 seconds beside the top's sign-off DRC, c82ed4a in 13 minutes 42 seconds beside two global routes, a45a90f in 8 minutes 46 seconds beside a single-threaded global-route trial, 335ffd3 in 16 minutes 41 seconds at low priority beside the tile's detailed route, 1875f05 in 9 minutes 25 seconds beside the top's sign-off run.
On a 15-core machine with nothing else running, the tile's closed views were ready 1 hour 48 minutes after an empty build began (detailed route 65 minutes on twelve threads, tile-route-5; 1 hour 53 minutes in tile-route-6 on a new machine, with trials beside it), the top was routed 2 hours after them in cluster-route-3 (detailed route 69 minutes on 14 threads) and about 3 hours 50 minutes after its placement in cluster-route-4 (tree 3 minutes, global route with repair 1 hour 39 minutes, detailed route 1 hour 58 minutes), a full sign-off run takes 25 minutes for the tile on four jobs and 36 minutes for the top on ten (runs/tile_route.rst, runs/cluster_route.rst). `make signoff` has not yet been timed as one run.
Each flow stage is redone when the content of its inputs changes, so a fresh checkout rebuilds every result from committed files.
Keep `build/` as a link to a folder outside the checkout if you want results to survive a new checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `model/`, `tb/` | Reference model, the self-checking testbench, and the four-state and scan shift benches |
| `constraints/` | One SDC per level, for the `func` and `shift` modes |
| `flow/` | ORFS settings per level and the project's Tcl hooks and checks |
| `signoff/` | Sign-off configuration per level, the specification's limits, the bump points and `signoff/pending` |
| `doc/` | Specification (`plan.rst`), interface, design review and integration notes |
| `runs/` | The table of runs, a record of each run that decided something, sign-off figures and layout pictures |

## Open items

These are the misses and the work still to come, each with the record that gives its figure.

- The tile is signed off with thin margins on its input ports: setup +5.83 ps on the reset input, whose 150 ps capture budget the flow alone did not meet (-17.08 ps before the ECO), and hold +0.57 ps at FF on a scan input. Giving the reset input the 300 ps of the chain inputs is the fix at the cause; it changes the SDC, which every stage of the tile reads, so it waits for the next build of the tile. Flat timing with the rebuilt top (flat-4, flat-5) reads no miss at a tile's input; flat-2, on the earlier top, read the tiles' inputs' hold at FF about 7 ps worse than that top's sign-off did through the tile views.
- Detailed routing took 65 to 69 minutes for the tile (twelve threads, tile-route-5 and tile-route-7) and 2 hours 7 minutes for the latest routed top (14 threads, 21.4 CPU hours, 21 passes, cluster-route-5). `make signoff` has still not run end to end as one command: started on an empty build folder, it had the tile's views after 1 hour 50 minutes, and it was stopped there so that the top's detailed route could take fourteen threads after the tile's sign-off (36 minutes on five jobs); the top's synthesis to global route then took about 1 hour 5 minutes on eight threads (global route 56 minutes, cluster-grt-12, after two runs that stopped on a tool error). With a detailed route of about 2 hours, the ECO and the two top sign-off runs side by side (about 1 hour 30 minutes), the whole build is about 6 hours 40 minutes, over the 6 hours asked. On the RTL of commit db84850 the tile's views took 2 hours 23 minutes beside testbench and CI runs, and the top's synthesis to global route 2 hours 25 minutes (global route 2 hours 14 minutes in cluster-grt-13, most of it in the incremental routes after its slew repair), so the same build would now take about 8 hours.
- The top's hold passes at every corner after the repair ECO (cluster-signoff-9); before it, the closed top missed at FF by 11.07 ps on 13 endpoints into the drain merge's PE 5 clock gates, whose branch of the tree came 83 ps late behind one BUFx4f driving a long wire (cluster-signoff-8). The tiles' inputs keep the 45 ps hold margin at the tiles' clock pins in the flow. The tiles' clock trunk is still routed around the full channels, and the hold margin covers it; wires laid for the trunk before the global route, or a layer that no signal uses, is the fix at the cause and is not done. The tree's balance at the fast corner is not done.
- Clock-pin slew at the top: 24 register clock pins are at up to 97.81 ps against 60 ps at TT, on leaves of the drain merge's PE 4 buffer whose drivers are BUFx24 already (cluster-signoff-9); routing those leaves again in the repair ECO did not change them, and a split of such a leaf (`flow/scripts/clock_leaf_split.tcl`, tried on the tile's tree) is not in the flow. No pin is over the data slew limit.
- The balance padding leaves each SRAM on its free leaf, about 230 ps before its bank registers at SS; the hold repair now covers the read data with a margin (SS hold passes), and the SRAMs' inputs keep 120 ps or more of hold at SS and 28 ps at FF (cluster-signoff-4; plan, Clocking).
- The tree scripts name each new buffer's output net apart from the buffer, and `make cluster-net-names` renamed nothing on cluster-route-4.
- The bump feed points are written from the current floorplan (`make cluster-bumps`, pads kept on the die); the full run cluster-signoff-4 passed the ir check with them (1.34% on VDD).
- Flat timing (`make flat-timing`, ports referenced among the top's own registers) of the repaired and recovered top with the recovered tile (flat-8, runs/checks.rst) passes in func and shift at both corners, with setup +11.4 ps at SS where sign-off reads -30.39 ps on `scan_out[2]`: the two take the output budget's reference from different registers. On the top before the repair, the top's clock report (`make clock-report`) missed its every-register skew of 58.8 ps at 275.5 ps, which the plan sets for the top only as an aim, and the scan shift simulation of both levels passed (scan-sim-top-6); these two were not run on the repaired top.
- Vt recovery is signed off at the tile only. The top's recovery (`make cluster-vtr`) cut the top's own standard-cell leakage at TT from 0.02114 to 0.01700 mW (-19.6%, the script's sum) with 5,634 swaps and nothing moved on the repaired top (cluster-vtr-7), and its sign-off run (cluster-vtr-signoff-6) passes frozen and 27 other checks and reads the closed top's misses in slack and clocks (runs/signoff.rst). The recovery chooses its swaps in func mode and keeps 17 ps of setup there, because the shift mode's port reference arrives 6.3 ps earlier on the tile; this offset was measured on the tile and is not derived for the top. The Vt-mix goals cannot be given to the sign-off command, which has no figure per threshold, so `make vt-share` judges them.
- `make handoff` builds the tile's views (`make handoff-tile`) and fails on the top's, which do not exist yet. Release 1.0 is not named, since the top is not signed off.
- Two mutants survive: one changes the order of reads between contexts, which the interface leaves free, and one changes PE 6's read arbiter in the same way. The clock-gate mutant that zero-delay simulation could not see is now caught by test-enable pulses between the clock's edges (runs/bench.rst). A line removed so that a bit has no driver reads 0 in the bench's two-state simulation; where 0 was the removed line's value, as for the shared-destination check's own term in the context table, only the RTL driver check and the four-state bench see it (runs/checks.rst).
