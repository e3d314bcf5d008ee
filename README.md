# Sonorant-VPE

Sonorant-VPE is the stream-triggered vector PE cluster of a CGRA inference accelerator, built on ASAP7 for 850 MHz.
Eight hardened PE tiles (`vpe_tile`) sit in a top level (`vpe_cluster`) with one 256 x 128 operand SRAM per PE, a bank feeder per SRAM, an activation and result chain, a drain merge, a fill distribution bus and a 32-bit APB configuration port.
Each PE runs six hardware contexts that issue 16-lane INT8 dot products (reduced to saturating INT32) and elementwise add, max and ReLU.

![Routed cluster top at the outline goal (cluster-route-2)](runs/vpe_cluster_routed.png)

**Status: the tile is signed off; the top is not.**
The PE tile gives **SIGNOFF PASS** at the specification's outline goal (tile-signoff-3 at commit cd9da07, runs/signoff.rst): 94.176 x 112.860 um (10,629 um2 against 10,650), setup +5.83 ps and hold +0.57 ps over SS, TT and FF in both modes, 27 checks passed, DRC, LVS, IR drop, gatesim, equivalence and mutants among them.
It is the tile of the committed flow (tile-route-4) after the scripted timing ECO on the routed database (`make tile-eco`, tile-eco-1), which read sign-off's own parasitics and swapped 57 cells to another threshold in place, with nothing added, moved or rerouted (runs/tile_route.rst).
The Vt recovery ECO on the signed-off tile (`make tile-vtr`, tile-vtr-3 at commit 941dd6f) swapped cells to higher thresholds in place, and its own sign-off configuration gives **SIGNOFF PASS** too (tile-vtr-signoff-1 at commit d236784, `signoff/vpe_tile_vtr.toml`, frozen against the closed tile): leakage on the workload at TT fell from 0.136 to 0.087 mW with setup and hold unchanged, and the tile's hand-off views are built from it (`make handoff-tile`).
The top at its new die now passes global route with no overflow (cluster-grt-5 at commit 6f0ea01, runs/cluster_route.rst), after its activation pins moved to the foot of the west channel, the SRAMs' M6 straps were thinned and its leaves were balanced after the tree (621 to 664 ps over the top's registers at the slow corner, against 504 to 713 ps). Its detailed route (cluster-route-2) ended with no router marker in 3 hours 31 minutes on 14 threads; its sign-off run has not been made yet.
The last full sign-off run of the top is the first pass's, at the earlier outline (cluster-signoff-2), and it says FAIL; every miss of the top is listed in `signoff/pending` with its figure.
The RTL is frozen (see below).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained issue rate, four contexts per PE | 900 per 1000 cycles or more | 999 (slowest PE) | tile-signoff-1, commit 64f27f9 (bench `test=workload`) |
| Sustained forwarding issue rate, PEs 1 to 7 | 900 or more | 999 | tile-signoff-1, commit 64f27f9 (bench `test=forward`) |
| Tile setup, all corners | 0 or better | +5.83 ps at SS (`rst_n` into `last_pe`), +42.36 ps TT, +63.21 ps FF | tile-signoff-3, tile flow of 788eb1a with the ECO of 3df6963 |
| Tile hold, all corners | 0 or better | +0.57 ps FF (a scan input), +3.35 ps TT, +5.92 ps SS | tile-signoff-3 (cd9da07) |
| Top setup and hold | 0 or better | setup -194.6 ps (a scan path in func), hold -33.6 ps SS and -34.8 ps FF (**miss**) | cluster-signoff-2, after commit 210d387 |
| Flat timing, both levels | 0 or better | setup -329.1 ps, hold -47.9 ps (**miss**, the same paths) | flat-1, commit 1b2c85e |
| Tile static IR drop | 1.0% | 0.20% (1.42 mV) | tile-signoff-3 (cd9da07) |
| Top static IR drop | 2.0% | 0.99% (6.93 mV) at the bumps | cluster-signoff-2, after commit 210d387 |
| Tile cells, `CONTEXTS` = 6 | about 34,000 planned (setting 48,000, size check at 1.5 times) | 33,938 synthesized, 36,575 placed | tile-signoff-1, commit 64f27f9 |
| Top's own cells at synthesis | about 32,000 planned (setting 28,000, size check at 1.5 times) | 32,029 | cluster-synth-1, commit eba0302 |
| Tile outline | 10,650 um2 at most, height 1.2 x width | 94.176 x 112.860 um, 10,629 um2, 61.6% utilized (goal check passes) | tile-signoff-3 (cd9da07) |
| Top die, channels | 148,800 um2 at most, channels of 10 um at most | 425.744 x 348.952 um, 148,563.6 um2, channels 9.808 um as drawn | cluster-place-6, after commit fad1303 |
| Tile clock skew, slow corner | 58.8 ps at port registers (aim 30 ps over every register) | 31.3 ps over every register, 15.5 ps at port registers, clock-pin slew 25.6 ps at TT | tile-signoff-3 (cd9da07) |
| Top clock skew, slow corner | 58.8 ps at port registers (aim 50 ps) | 43 ps over the top's registers after the tree (621 to 664 ps, placement wires); not yet read by sign-off | cluster-cts-8, commit 6f0ea01 |
| Vt mix per level | RVT 30% or more, SLVT 35% or less | tile RVT 90.07%, SLVT 6.30% after recovery (`make vt-share`); top RVT 82.5%, SLVT 0% (global route, before recovery) | tile-vtr-3 (941dd6f); cluster-route-1 (64f27f9) |
| Tile leakage, workload at TT | recovered by the Vt ECO | 0.1357 mW closed, 0.0871 mW recovered (-35.8%); total power 9.95 to 9.80 mW | tile-signoff-3 (cd9da07), tile-vtr-signoff-1 (d236784) |
| DRC and LVS | clean | tile clean (DRC on 36 of 120 windows); top of the first pass DRC clean on 317 sampled windows, LVS 5 shorts (**miss**) | tile-signoff-3 (cd9da07); cluster-signoff-2 (after 210d387) |
| Coverage of lines and branches | 90% | 100% and 100% at both levels | tile-signoff-1 (64f27f9), CI of 488d109 |
| Mutants caught | 85%, 70% in control | tile 30 of 30, 19 of 20; top 29 of 30, 19 of 20 | bench of 488d109, top again in cluster-signoff-2 |

## RTL freeze

The RTL under `rtl/` is frozen at commit 50ae1e4, the last commit that changed it, and the first full pass ran on it.
A later change to the RTL needs a reason from a report, a review or a failing test, and is recorded in *Sonorant-VPE specification*, section RTL freeze.

## Using the repository

You need these tools on the path, as installed on the project's machines: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD, OpenSTA (`sta`), Yosys, Verilator, Icarus Verilog, Tcl and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: lock, design, bench and coverage at both levels and mutants at the top, the tile through global placement with its placement and floorplan checks, the top's floorplan check and the early constraint check of both levels |
| `make bench` | All twelve testbench runs on the RTL (`make bench RUN=test=ops` for one) |
| `make tile-route` | The PE tile through routing to GDS, under `build/flow/vpe_tile_route` |
| `make tile-eco` | The timing ECO on the routed tile, with sign-off's parasitics: threshold swaps in place, as the `eco` variant with its GDS |
| `make tile-vtr` | The Vt recovery ECO on the closed tile (`eco` variant), as the `vtr` variant with its GDS |
| `make tile-closed-abstract` | LEF and one Liberty view a corner of the recovered tile, which the top is built on |
| `make cluster-route` | The top through routing to GDS, with the recovered tile's views |
| `make cluster-eco` | The timing ECO on the routed top, with sign-off's parasitics: threshold swaps in place (the tile's script), as the `eco` variant with its GDS |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, then the project's own checks |
| `make xcheck` | Four-state simulation of the RTL from unknown flops through reset |
| `make scan-sim` | Scan shift simulation through every chain of a stitched netlist |
| `make flat-timing` | Flat timing of the top with all eight tiles, from both sign-off runs |
| `make vt-share`, `make utilization`, `make clock-report` | Vt share, utilization and clock arrival of a database |
| `make cluster-vtr` | Vt recovery ECO on the closed top (`eco` variant), as the `vtr` variant with its GDS |
| `make handoff` | Collects each level's hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode, Vt-share report) into `build/handoff` with a manifest, after `make signoff` |
| `make unit-pictures`, `make congestion-map` | Placement pictures coloured by unit, and the global router's overflow over a database |

`make ci` took 15 minutes 40 seconds from a clean clone of commit 3ef2efa with an empty `HOME` (exit 0), on an otherwise quiet machine. For commit bb8fbc7 it passed in 54 minutes 26 seconds, run at low priority beside the top's detailed route on 14 threads.
`make signoff` takes many hours, most of it in detailed routing (3 hours 18 minutes for the tile on twelve threads, tile-route-4, tile flow of 788eb1a), and a full sign-off run of the tile takes about 40 minutes on six jobs (tile-signoff-3, cd9da07).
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

- The tile is signed off with thin margins on its input ports: setup +5.83 ps on the reset input, whose 150 ps capture budget the flow alone did not meet (-17.08 ps before the ECO), and hold +0.57 ps at FF on a scan input. Giving the reset input the 300 ps of the chain inputs is the fix at the cause; it changes the SDC, which every stage of the tile reads, so it waits for the next build of the tile. Flat timing with the top, where a block's hold reads 4 to 6 ps worse, is not run.
- Detailed routing of the tile takes 3 hours 18 minutes on twelve threads (33.8 CPU hours, pin access alone 40 CPU minutes, 13 to 19 GB), so `make signoff` from a clean checkout cannot end within 6 hours on this machine once the top's route is added; it has not been run end to end.
- The top's tree is balanced by padding early groups of registers (cluster-cts-8, DR-22), 43 ps over the top's registers at the slow corner on placement wires; sign-off's clock check has not read it yet, and the padding adds 956 buffers and about 120 ps of insertion.
- The top's global route has no overflow (cluster-grt-5, DR-23), with setup -10.92 ps into the drain merge's output queue and hold -8.48 ps in the project's reading on route-guide wires, and one scan shift path that the flow's repair left at -22.8 ps. Its detailed route ended with no router marker (cluster-route-2); sign-off, the timing ECO, flat timing, the scan simulation and the Vt recovery of the routed top are not run.
- The first pass's top misses (cluster-signoff-2) stand until the top is routed again: LVS shorts from the stale tile LEF (now obstructed over the whole outline and checked equal between stages by `make tile-views-check`), one router marker at SRAM 2 (routing keep-outs added), slew, scan lockup setup and hold.
- Flat timing and the scan shift simulation have not been run on this pass's layouts.
- Vt recovery is done and signed off at the tile only; the top's (`make cluster-vtr`, `signoff/vpe_cluster_vtr.toml`) waits for a routed top. The recovery chooses its swaps in func mode and keeps 17 ps of setup there, because the shift mode's port reference arrives 6.3 ps earlier on the tile; this offset was measured on the tile and is not derived for the top. The Vt-mix goals cannot be given to the sign-off command, which has no figure per threshold, so `make vt-share` judges them.
- `make handoff` builds the tile's views (`make handoff-tile`) and fails on the top's, which do not exist yet. Release 1.0 is not named, since the top is not signed off.
- Two mutants survive: one changes the order of reads between contexts, which the interface leaves free, and one changes PE 6's read arbiter in the same way. The clock-gate mutant that zero-delay simulation could not see is now caught by test-enable pulses between the clock's edges (runs/bench.rst).
