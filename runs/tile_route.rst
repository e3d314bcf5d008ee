Tile clock tree and routing
===========================

The placed tile of run tile-place-5 was taken through the clock tree and global routing with the settings in ``flow/vpe_tile/route.mk`` and the hooks ``tile_cts.tcl`` and ``tile_route_setup.tcl``.
The runs started from commit a2de422, with those files still uncommitted in the working copy.
Setup is read at the slow corner and hold at the fast corner, with 5% derates, propagated clocks and wires estimated from placement (after the tree) or from global routing.
Detailed routing was started and stopped unfinished, so no routed database exists yet.

Clock tree (tile-cts-1)
-----------------------

The tree is built from BUFx12 at RVT, with clock wires estimated on M5.
The tree builder put the 55 clock gates on a tree of their own and the 2,308 ungated registers on a second one, and balanced the two with delay buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 55 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2308 sinks.

The tree holds 1,578 BUFx12 and 575 dummy loads (403 um2, 3.7% of the core), with about 25 buffers below each gate for its 128 or 132 queue flops.
Once the constraints were read again against the built tree, its registers' arrivals read::

    slow:  269.57  376.03 latency   106.47 skew
    fast:  151.61  205.22 latency    53.61 skew

The earliest and latest registers are both behind queue entry gates, so the spread comes from the gated branches and not from the tile's size.

Setup read WNS -40.9 ps and TNS -568.7 ps over 22 endpoints after the tree, and -12.55 ps and -134.8 ps after repair.
The endpoints left are the known input paths from ``rd_req_ready`` and ``rst_n`` (see *Tile placement*, section No setup repair after placement), which lose about 40 ps because their capture registers are clocked before the mean arrival that the port budgets count from.

Hold margin (tile-cts-2)
------------------------

With a hold margin of 10 ps, repair found 5,334 endpoints and inserted 6,128 hold buffers, most of them on scan shift paths whose slack lay between 0 and the margin.
The margin was cut to 5 ps, which covers the 4 to 6 ps by which a block's hold reads worse in flat timing at the top::

    tile-cts-1  [INFO RSZ-0046] Found 5334 endpoints with hold violations.
                [INFO RSZ-0032] Inserted 6128 hold buffers.
    tile-cts-2  [INFO RSZ-0046] Found 2441 endpoints with hold violations.
                [INFO RSZ-0032] Inserted 2980 hold buffers.

Both runs end with the same worst hold slack and nearly the same misses (386 and 389 at the fast corner), so the 3,148 extra buffers of the first went to paths that already met hold.
Run tile-cts-2 was taken on to routing.

Hold misses at the input ports
------------------------------

After the tree, repair leaves 389 hold misses at the fast corner and 261 at the slow one. After global route there are 410 and 280, and every one of them starts at an input port.
The worst of them in run tile-cts-1 read::

    Startpoint: cfg_sel (input port clocked by clk)
    Endpoint: cfg_valid$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                            0.0  166.0 v input external delay
                   10.5    0.3  193.4 ^ cfg_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            8.0  201.4   clock uncertainty
                            0.0  201.4   clock reconvergence pessimism
                                 -12.4   slack (VIOLATED)

The input delays count from a reference register near the mean clock arrival, and the timer gives no reconvergence credit between that register's clock path and the capturing register's.
The 5% derates on the shared part of the tree therefore count in full, about 17 ps at the fast corner and 34 ps at the slow one, on top of the capturing register's own lateness.
The repair cannot add that much delay, because the port's capture budget of 150 ps leaves too little setup slack at the slow corner.
After global route, ``cfg_valid`` has 5.2 ps of setup slack at the slow corner, and ``forward_data[99]`` has 28.4 ps against a hold miss of 15.3 ps at the fast corner, which takes about twice that delay at the slow one.
At the slow corner the setup and hold slacks of ``cfg_valid`` add up to -17 ps, so neither delay nor a shift of its clock can close both.
This is a property of the port budgets and the tree, not of routing, and it stays open for the constraints and the logic at the ports.

Faster tree (tile-cts-3 to tile-cts-5)
--------------------------------------

The misses at the input ports come from the clock's latency more than from the logic at the ports.
At the slow corner the sum of a port's setup and hold slack does not depend on where its register sits in the tree, and the 5% derates take about a tenth of the reference register's latency and a tenth of the capturing register's out of that sum.
With the RVT tree the slow corner read, for ``cfg_valid``::

    setup  rst_n   -> cfg_valid   -8.6 ps   reference clock 405.9 late, capture 362.6 early, setup 36.2
    hold   cfg_sel -> cfg_valid  -36.0 ps   reference clock 355.0 early, capture 417.7 late, hold 6.7

The register tree had two delay buffers at its root, added to match the gated branches, and five levels of BUFx12 at about 40 ps each.
Three trees were built from the placement of tile-place-5, at commit a7a7a1f with the changes in the working copy.
Run tile-cts-3 repeats the RVT tree of tile-cts-2, tile-cts-4 builds it from BUFx12 at SLVT, and tile-cts-5 also turns the 55 ICGx1 at RVT into ICGx2 at SLVT before the tree.

=============================== ============== ============== ==============
Figure                          tile-cts-3     tile-cts-4     tile-cts-5
=============================== ============== ============== ==============
Clock buffers                   BUFx12 RVT     BUFx12 SLVT    BUFx12 SLVT
Clock gates                     ICGx1 RVT      ICGx1 RVT      ICGx2 SLVT
Insertion delay, slow (ps)      270 to 376     202 to 263     180 to 242
Skew, slow (ps)                 106.5          61.4           62.1
Insertion delay, fast (ps)      152 to 205     127 to 177     122 to 165
Skew, fast (ps)                 53.6           50.6           43.0
Setup WNS before repair (ps)    -40.9          -24.95         -15.71
Setup WNS after repair (ps)     -12.55         +0.54          -1.00
Setup TNS after repair (ps)     -134.8         0              -1.55
Hold WNS after repair (ps)      -22.47         -17.32         -5.66
Hold TNS after repair (ps)      -2,123.9       -1,273.7       -287.2
Hold endpoints found            2,441          831            684
Design area with taps (um2)     6,615          6,473          6,467
=============================== ============== ============== ==============

Hold is the worst over both corners, as the flow's report gives it.
The faster tree left fewer hold misses to repair and fewer hold buffers, so the area fell as well.
What remains after tile-cts-5 sits at data inputs that go straight to a register, such as ``stream_data[95]`` and ``forward_data[34]``, so no change at the ports' logic would help them.
The settings of tile-cts-5 went into ``flow/vpe_tile/route.mk`` and ``flow/scripts/tile_clock_gates.tcl``.

Global route (tile-route-1)
---------------------------

Global routing moved M2 and M3 capacity to the detailed router (adjustments 0.5 and 0.3, and 0.15 on M4 to M6) and ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              164883         85550           51.89%             0 /  0 /  0
    M3              352993        169206           47.93%             0 /  0 /  0
    M4              328313         86342           26.30%             0 /  0 /  0
    M5              315415         40361           12.80%             0 /  0 /  0
    M6              204456          2698            1.32%             0 /  0 /  0
    Total          1366060        384157           28.12%             0 /  0 /  0

The repair on global-route wires added 544 hold buffers and left setup at WNS -16.1 ps and TNS -203.3 ps over 16 endpoints, the same input paths as after the tree.
M5 and M6 carry little, so the tile has room for the wires above M4 that the lower layers now hold.

Detailed route, stopped
-----------------------

Detailed routing ran its own pin access for 15 minutes and then reached 40% of its first pass in another 14 minutes::

    Completing 40% with 2697 violations.
    elapsed time = 00:14:12, memory = 9885.81 (MB).

At that rate the first pass alone takes about 35 minutes on four threads, with later passes to follow, so the run was stopped 28 minutes in.
No DRC count, routed timing or layout picture of the routed tile exists yet, and ``make tile-route`` runs the full detailed route when you have the time.

Utilization
-----------

The outline assumed that cells grow by 12% from the synthesized netlist with scan (6,017 um2) and sit at 62% of the core after routing.
At global route the cells take 6,611 um2 without taps, 9.9% over that figure and 60.6% of the 10,905 um2 core (61.0% with taps).
Detailed routing adds no cells, so the routed tile will read the same unless its repair adds more.
The growth is mostly the tree (403 um2, 6.7%) and the hold buffers (257 um2, 4.3%), where the outline had assumed about 2% for the tree and 5% for hold.

================================= ============== ============== ============== ==============
Figure                            tile-place-5   tile-cts-1     tile-cts-2     tile-route-1
================================= ============== ============== ============== ==============
Stage                             placement      clock tree     clock tree     global route
Hold margin (ps)                                 10             5              5
Cell area (um2, without taps)     5,950          6,801          6,571          6,611
Utilization                       54.6%          62.4%          60.3%          60.6%
Clock tree cells                                 2,153          2,153          2,153
Hold buffers                                     6,128          2,980          3,524
Skew, slow and fast (ps)                         106.5, 53.6    106.5, 53.6    not read
Insertion delay, slow (ps)                       270 to 376     270 to 376     not read
Setup WNS, slow (ps)              +0.22          -12.55         -12.55         -16.11
Setup TNS, slow (ps)              0              -134.8         -134.8         -203.3
Hold WNS, fast (ps)                              -12.42         -12.42         -15.25
Hold TNS, fast (ps)                              -2,121.5       -2,123.9       -2,660.0
Hold WNS, slow (ps)                              -22.47         -22.47         -22.33
Overflow                                                                       0
DRC count                                                                      not routed
================================= ============== ============== ============== ==============

The placed tile's slack is with ideal clocks, and the others are with the built tree.
Utilization is cells without taps over the core.

Not checked
-----------

Detailed routing did not finish, so the DRC count, extracted timing, antennas and the routed layout picture are missing, and utilization is measured at global route.
Skew and insertion delay were not read again after global route.
The flow's stock reports were skipped (``SKIP_REPORT_METRICS``), and the figures here come from the hooks' own reports and from separate timing sessions on the saved databases.
``signoff`` was not run on any of these databases.

Routed tile (tile-route-2)
--------------------------

The tile was rebuilt from its netlist at commit a7a7a1f with the settings of tile-cts-5 in the working copy (committed in 13e2e3c), and routed on eight threads.
Its clock tree reproduced tile-cts-5 exactly.
Global routing ended without overflow, and its repair left setup at +0.11 ps and hold at -10.6 ps at the ports, as the flow estimates them.
Detailed routing took 1 hour 50 minutes and seven passes::

    [INFO DRT-0199]   Number of violations = 12321.     first pass
    [INFO DRT-0199]   Number of violations = 1482.
    [INFO DRT-0199]   Number of violations = 921.
    [INFO DRT-0199]   Number of violations = 30.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 13:53:41, elapsed time = 01:50:13, memory = 13499.55 (MB), peak = 16161.50 (MB)

The first three passes took 22, 33 and 23 minutes, and the last three stubborn markers (two on one net beside a clock gate, one between ``VDD`` and a gated clock on M3) took a pass of 15 minutes.
The clock-tree and global-route stages were run once more afterwards, with the same inputs, because a make fragment that they hash had changed, and the routed database was kept.

The project's own checks read the routed database (``make utilization``, ``make vt-share`` and ``make clock-report`` with sign-off's parasitics)::

    utilization: standard cells 36575, 6426.1 um2 without taps and fill
    utilization: 58.93% of cells without taps, 59.33% with taps
    vt_share: RVT 78.94%, at least 30%, met
    vt_share: SLVT 14.05%, at most 35%, met
    clock_report: clk slow arrival min 221.07 mean 236.58 max 252.95 ps, skew 31.88 ps
    clock_report: clk fast arrival min 139.16 mean 148.83 max 159.98 ps, skew 20.82 ps

The routed tile sits at 59.3% of its core with taps, under the specification's 62% (DR-12), because the faster tree needed fewer hold buffers than the outline allowed for.
The arrivals are each register's midpoint between its early and late arrival, with the BUFx2 driver on ``clk`` that sign-off uses.
The tile's sign-off run is recorded in *Sign-off runs*.

Outline at the goal and cloned clock gates (tile-place-6, tile-cts-6, tile-route-3)
-----------------------------------------------------------------------------------

The specification's outline goal for the tile is 10,650 um2.
The outline now follows the routed cell area with taps of tile-route-2 (6,467 um2) at 62%, which gives a die of 94.176 x 112.860 um (10,628.7 um2), against 96.336 x 115.560 um before.
The runs were made from the working copy that was committed as fad1303, with the new port budgets (*Sonorant-VPE specification*, section Timing budgets) and the pins grouped by interface.

The tree of tile-cts-5 gave each of the 55 queue-entry and address-generator gates a subtree of its own across the tile, because an entry's 128 or 132 flops spread over the sixteen lanes.
The register tree was padded with delay to match those subtrees, and the 5% derates on the resulting 180 to 242 ps of insertion cost the input ports their setup and hold margin.
Each gate is now cloned before the tree, one clone per group of about 32 registers split across the wider side of their box, and every clone is placed at its group's centroid (``flow/scripts/clock_gates.tcl``).
The 55 gates became 206, and each clone's branch spans about 20 x 30 um::

    clock_gates: 55 gates now ICGx2_ASAP7_75t_SL, 151 clones added
    [INFO CTS-0011]  Clock net "clk" for macros has 206 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2308 sinks.

The tree is built from BUFx4, BUFx8 and BUFx12 at SLVT, and the tree builder chose BUFx8 for all but 24 of its buffers.
Two other builds on the same placement gave no better tree, one with ``-balance_levels`` (tile-cts-7, 51.0 ps of skew by the tree builder's report) and one with sink clusters of up to 30 within 40 um (tile-cts-8, 49.2 ps).
The project's clock report reads the tree after repair (``make clock-report`` on 4_cts.odb, wires estimated from placement, arrivals with sign-off's BUFx2 on ``clk``)::

    clock_report: clk slow arrival min 217.12 mean 229.79 max 242.94 ps
    clock_report: clk slow skew 25.82 ps, at most 58.80 ps (5.0% of the period), met
    clock_report: clk fast arrival min 129.96 mean 136.15 max 143.31 ps
    clock_report: clk fast skew 13.35 ps, at most 58.80 ps (5.0% of the period), met

================================= ================== ==================
Figure                            tile-cts-5         tile-cts-6
================================= ================== ==================
Clock gates                       55                 206 (151 clones)
Clock buffers                     1,578 BUFx12       1,411 BUFx8, 24 BUFx12
Dummy loads                       575                353
Tree area (um2)                   403                379, clones included
Insertion, slow (ps, flow)        180 to 242         159 to 210
Skew, slow (ps, flow)             62.1               51.2
Skew, fast (ps, flow)             43.0               29.1
Skew, slow (ps, clock report)     not read           25.8
Hold buffers after the tree       2,980              106
Setup WNS after repair (ps)       -1.00              -5.18
Hold WNS after repair (ps)        -5.66              +4.82
Cell area (um2, without taps)     6,467 with taps    6,395
================================= ================== ==================

The flow's skew is the tree builder's report, which takes the late arrival of the latest register and the early arrival of the earliest, so it holds the derates too; the clock report takes each register's midpoint.
The insertion is lower by about 25 ps and the skew at the slow corner by about a fifth, while the hold buffers fell from 2,980 to 106, because the shift paths between neighbouring flops now share most of their clock path.
The insertion is still five buffer levels deep, so it is not yet well under that of tile-cts-5.

Setup after the tree misses by 5.18 ps on 11 endpoints, all registers behind input ports (``stream_valid``, ``drain_credit``, ``credit_valid``, ``response_valid``, ``act_in_ready``).
The global route of tile-route-3 needed 9 of its 30 extra iterations and ended without overflow, with 7 boxes of overflow on the cloned gates' clock nets at iteration 5, and its repair left setup at -5.74 ps on three endpoints (``drain_credit``, from ``drn_crd_in`` with the 150 ps capture budget) and inserted 73 hold buffers::

    [INFO GRT-0096] Final congestion report:
    Total          1303259        415029           31.85%             0 /  0 /  0
    [INFO FLW-0009] Clock clk slack -5.740

Detailed routing took 4 hours 56 minutes on eight threads and seven passes, more than twice tile-route-2's 1 hour 50 minutes, at 62% of a smaller core and beside other runs::

    [INFO DRT-0199]   Number of violations = 14572.     first pass, 60 minutes
    [INFO DRT-0199]   Number of violations = 2157.      about 100 minutes
    [INFO DRT-0199]   Number of violations = 1306.
    [INFO DRT-0199]   Number of violations = 55.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 30:45:28, elapsed time = 04:56:22, memory = 13459.05 (MB), peak = 15772.62 (MB)

Its sign-off run is tile-signoff-2 (*Sign-off runs*), and its picture is ``runs/vpe_tile_routed.png``.

Chain pins packed and credit budgets (tile-route-4, through global route)
-------------------------------------------------------------------------

The tile was built again from commit 788eb1a, with its chain pins packed into the upper 30 um of each side edge (for the top's congestion, see *Top clock tree and routing*) and with the credit inputs given the 300 ps capture budget of the chain and operand inputs (*Sonorant-VPE specification*, section Timing budgets).
It was taken through global route in a work folder of its own (``TILE_WORK=build/flow/vpe_tile_next``), on four threads.

================================= ================== ==================
Figure                            tile-route-3       tile-route-4
================================= ================== ==================
Commit                            fad1303            788eb1a
Setup WNS after the tree (ps)     -5.18              +1.45
Hold WNS after the tree (ps)      +4.82              +5.00
Hold buffers, tree and route      106 and 73         143 and 35
Skew, slow (ps, clock report)     25.8               31.6
Mean arrival, slow (ps)           229.8              230.1
Extra global route iterations     9                  9
Overflow                          0                  0
Setup after global route (ps)     -5.74              +1.97
Cell area (um2, without taps)     6,395              6,403
================================= ================== ==================

The packed pins cost the tile no overflow and no slack that the flow could see, and the credit budget takes away the only setup miss of tile-route-3.
Its detailed route was started on six threads beside tile-route-3's and stopped at 60% of its first pass (5,762 markers), because it could not end within the session; it starts again from the saved global route.
It was started again from the saved global route on twelve threads, in the tile's own work folders (the stamps hash content, so the folders were renamed to ``build/flow/vpe_tile`` and ``build/flow/vpe_tile_route``), and routed to no marker in seven passes and 3 hours 18 minutes::

    [INFO DRT-0199]   Number of violations = 14155.     first pass, 37 minutes
    [INFO DRT-0199]   Number of violations = 1933.      53 minutes
    [INFO DRT-0199]   Number of violations = 1379.      41 minutes
    [INFO DRT-0199]   Number of violations = 32.        28 minutes
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.         32 minutes
    [INFO DRT-0267] cpu time = 33:48:28, elapsed time = 03:18:32, memory = 16165.88 (MB), peak = 19125.25 (MB)

Pin access alone takes 40 CPU minutes, and every pass holds 13 to 19 GB, at 37,480 cells.
Its picture is ``runs/vpe_tile_routed.png``.

Timing ECO of tile-route-4 (tile-eco-1)
---------------------------------------

``make tile-eco`` took sign-off's parasitics of the routed tile (``signoff run signoff/vpe_tile.toml -D flow_variant=base --only parasitics``) and ran the ECO of commit 3df6963 on twelve threads, in 8 minutes.
The ECO session's reading of the routed tile and its result, with all three corners loaded:

================================= ================== ==================
Figure                            tile-route-4       tile-eco-1
================================= ================== ==================
Setup, SS (ps)                    -17.08 (5 below 0) +5.27
Setup, TT / FF (ps)               +34.87 / +58.27    +42.33 / +63.07
Hold, SS (ps)                     -1.36 (6 below 0)  +5.44
Hold, TT (ps)                     -0.62 (3 below 0)  +3.17
Hold, FF (ps)                     -1.60 (2 below 0)  +0.45
Endpoints under the 5 ps margins  161                62 (hold, FF and TT)
Cells swapped                     not applicable     57
Cells added, moved or rerouted    not applicable     0
================================= ================== ==================

The setup misses were the reset and configuration inputs' paths (``cfg_valid`` from ``cfg_sel``, ``drain_credit`` and ``stream_valid`` from ``rst_n``), which the 150 ps capture budget leaves short: twelve capturing registers went from RVT to SLVT, one AND3 from RVT to LVT and one buffer from LVT to SLVT.
The hold misses were chain, credit, configuration and scan inputs behind their LVT input buffers, and 43 of those buffers went to RVT.
Fast-corner hold keeps only 0.45 ps: those paths' input buffers are RVT already, so a further slow-down would take a new cell.
Its sign-off run is tile-signoff-3 (*Sign-off runs*).


Timing ECO on the routed tile (trials on tile-route-3)
------------------------------------------------------

The flow's estimate after global route and sign-off's extraction of the routed tile disagree by about 10 ps of setup and 8 ps of hold (tile-route-3: -5.74 ps setup after global route, -15.45 ps and -2.66 ps in tile-signoff-2), so the last misses are mended on the routed database, reading sign-off's own parasitics (``make tile-eco``, ``flow/scripts/tile_eco.tcl``).
The trials ran on tile-route-3's routed database with tile-signoff-2's SPEF, on three threads beside tile-route-4's detailed route, with the constraints of commit 3df6963 and the script as it stood before that commit (t1, t2) and at it (t3).
The ECO session's own reading matched sign-off's to 0.1 ps: setup -15.53 ps at SS, hold -2.63 ps at SS and -2.09 ps at TT with three corners loaded (tile-signoff-2: -15.45, -2.66 and -1.98 ps).

tile-eco-t1 repaired with new cells and rerouted what they touched.
``repair_timing`` could not mend setup (-16.24 ps after, 11 cells resized and one buffer added: the capturing registers are scan flops, which the flow keeps out of repair), and inserted 72 hold buffers.
The detailed router's pin access took 14 minutes on three threads, and its first pass stopped::

    [ERROR DRT-1231] Pin queue\[2\].b_queue.entry\[0\].data\[77\]$_DFF_P_/SE does not have access point

tile-eco-t2 swapped thresholds in place instead, which needs no routing: the ten capturing registers of the reset input's paths from RVT to SLVT (setup time about 38 ps against 22 ps at SS), and 41 input buffers of hold paths from LVT to RVT, each swap kept only where the other check kept its 5 ps margin or its figure before.
It loaded the slow and fast corners, took 8 minutes, and the flow's final report and GDS stages ran on its result.
Sign-off's slack check on that result (``--only slack``) passed every item.
tile-eco-t3, the committed script, loads the typical corner too, since sign-off's hold miss was also at TT; it made the same register swaps and 46 hold swaps.

================================= ================== ==================
Figure                            tile-route-3       tile-eco-t2 / -t3
================================= ================== ==================
Setup, SS (ps, sign-off)          -15.45             +0.29 (t2)
Hold, worst corner (ps, sign-off) -2.66 (SS)         +1.56 (t2)
Setup, SS (ps, ECO session)       -15.53             +0.22 (t3)
Hold, SS / FF / TT (ps, ECO       -2.63 / +0.69 /    +3.84 / +2.25 /
session)                          -2.09              +1.44 (t3)
Cells added, moved or rerouted    not applicable     0
Cells swapped                     not applicable     51 (t2), 56 (t3)
================================= ================== ==================

Setup keeps only 0.29 ps: the reset input's paths had no faster cell left to take, and the 150 ps capture budget of the reset input stays short for the reset's spread across the tile.
Giving the reset input the 300 ps of the chain inputs is the fix at the cause; it changes the SDC, which every stage of the tile reads, so it waits for the next build of the tile.
The repair with new cells stays in the script behind ``ECO_REROUTE=1``, with the neighbours of each new cell rerouted too, and is not run by default.

Rebuild from an empty build folder (tile-route-5 to tile-vtr-signoff-2)
-----------------------------------------------------------------------

The tile was built again from its RTL on an empty build folder, with the committed flow of commit 6046fd4 (the tile's files as at 788eb1a, the ECO of 3df6963 and the Vt recovery of 941dd6f), on a 15-core machine with no other run beside it until the top's stages started.
Every figure came out the same as in the runs before it, so the flow rebuilds the signed-off tile from committed files:

- global route: 314,385 um of wire and no overflow;
- detailed route (tile-route-5, twelve threads): the same marker count after every pass as tile-route-4 (14,155, 1,933, 1,379, 32, 6, 6, 0);
- timing ECO (tile-eco-2): the same 57 swaps as tile-eco-1 (12 capturing registers, 2 cells for setup, 43 for hold), setup +5.27 ps at SS and hold +0.45 ps at FF in the ECO session;
- Vt recovery (tile-vtr-5): standard-cell leakage 0.11854 to 0.08543 mW at TT, RVT 90.07% and SLVT 6.30%, as tile-vtr-3;
- sign-off (tile-signoff-4 on ``signoff/vpe_tile.toml`` and tile-vtr-signoff-2 on ``signoff/vpe_tile_vtr.toml``, both with ``--record`` and four jobs): SIGNOFF PASS with 27 and 28 checks, setup +5.83 ps, hold +0.57 ps, skew 31.3 ps, IR drop 0.20%, leakage 0.0871 mW on the workload; ``runs/signoff.csv`` was left unchanged by the record, since every figure equals the one on record.

The detailed route took 1 hour 5 minutes and 11.2 CPU hours, where the same route took 3 hours 18 minutes and 33.8 CPU hours in tile-route-4: the router did the same work in a third of the CPU time on this machine.
Stage times of the rebuild, from the stamps and the flow's logs:

=================================== ============ ===========================================
Stage                               Wall time    Threads
=================================== ============ ===========================================
Netlist to placement                5 min        4
Clock tree                          1 min        8
Global route and its repair         3 min        8
Detailed route                      65 min       12
Fill, final report, GDS             2 min        12
Sign-off parasitics for the ECO     2 min        4 jobs
Timing ECO, final report, GDS       3 min        12
Sign-off parasitics for recovery    2 min        4 jobs
Vt recovery (four sessions), GDS    20 min       4
Views, one corner a session         1 min        12
Sign-off, closed tile               25 min       4 jobs, beside the top's placement and tree
Sign-off, recovered tile            26 min       4 jobs, beside the top's global route
=================================== ============ ===========================================

The tile's closed views were ready 1 hour 48 minutes after the build started, with a wait of 3 minutes before the detailed route.

A trial beside this route took the same tree into global route with M2 and M3 kept back further (layer adjustments 0.65 and 0.5, and 0.1 on M4 to M6): M2's demand fell from 88,270 to 63,106 and M3's from 180,507 to 147,965, with M4 and M5 taking the rest and M6 still at 2.5%.
It was stopped halfway through its first pass (3,062 markers at 50% against 3,161 for the committed settings), on three threads, once the committed route had shown that it would end in about an hour; so the effect of those adjustments on the router's time is not known.

Rebuild on a new machine (tile-route-6 to tile-vtr-signoff-3)
-------------------------------------------------------------

The build folder was lost with its machine, and the tile was built again from its RTL on an empty build folder with the committed flow (commit 9cc3ca5; the tile's files are unchanged since 6046fd4) and ``make tile-closed-abstract TILE_ROUTE_THREADS=12``, beside the first trials of the top's next tree stage (three threads) and a CI run at the lowest priority.
It repeated tile-route-5 in every figure read:

- detailed route (tile-route-6, twelve threads): markers 14,155, 1,933, 1,379, 32, 6, 6, 0 after the passes, in 1 hour 10 minutes 43 seconds and 12.6 CPU hours;
- timing ECO (tile-eco-3): 12 capturing registers, 2 cells for setup and 43 for hold, setup +5.27 ps at SS and hold +0.45 ps at FF in the ECO session, as tile-eco-2;
- Vt recovery (tile-vtr-6) and the closed views, one corner a session; ``make tile-closed-views-check`` found the closed LEF equal to the globally routed one;
- sign-off (``make signoff-tile``: tile-signoff-5 on ``signoff/vpe_tile.toml`` and tile-vtr-signoff-3 on ``signoff/vpe_tile_vtr.toml``, both with ``--record`` and four jobs, beside the top's tree and global route): SIGNOFF PASS with 27 and 28 checks, setup +5.83 ps, hold +0.57 ps, skew 31.3 ps, IR drop 0.20%, leakage on the workload 0.1357 mW closed and 0.0871 mW recovered, the figures of tile-signoff-4 and tile-vtr-signoff-2.

The closed views were ready 1 hour 53 minutes after the build started (08:05 to 09:58 UTC): placement 7 minutes, tree 1, global route 3, detailed route with fill and GDS 75, the ECO's parasitics and the ECO 5, the recovery's parasitics and the recovery 22, views 1.

Second rebuild on a new machine (tile-route-7 to tile-vtr-signoff-4)
--------------------------------------------------------------------

The build folder was lost with its machine again, and ``make signoff TILE_ROUTE_THREADS=12 CLUSTER_THREADS=10`` was started on an empty build folder at commit 704fd0e (23:45 UTC; the tile's files are unchanged since 6046fd4).
Its first step, ``make tile-closed-abstract``, rebuilt the tile from its RTL and repeated tile-route-6 in every figure read:

- detailed route (tile-route-7, twelve threads): markers 14,155, 1,933, 1,379, 32, 6, 6, 0 after the passes, in 1 hour 9 minutes 20 seconds (11.5 CPU hours);
- timing ECO (tile-eco-4, ECO script of commit 5e11402, whose new slew step found no pin over the 320 ps limit): 12 capturing registers, 2 cells for setup and 43 for hold, setup +5.27 ps at SS and hold +0.45 ps at FF in the ECO session;
- Vt recovery (tile-vtr-7): standard-cell leakage at TT 0.11857 to 0.08544 mW in the script's sum, RVT 90.07% of the cells;
- sign-off (``make signoff-tile SIGNOFF_TILE_JOBS=5``, beside the top's synthesis, placement and tree, 01:36 to 02:12 UTC): tile-signoff-6 on ``signoff/vpe_tile.toml`` and tile-vtr-signoff-4 on ``signoff/vpe_tile_vtr.toml``, SIGNOFF PASS with 27 and 28 checks, setup +5.83 ps, hold +0.57 ps, power on the workload 9.9465 mW closed and 9.8023 mW recovered, the figures of tile-signoff-5 and tile-vtr-signoff-3.

The closed views were ready 1 hour 50 minutes after the build started (23:45:34 to 01:35:47 UTC), and the tile was signed off 2 hours 27 minutes after it.
The make run was then stopped, so that the top's detailed route could take fourteen threads once the tile's sign-off had ended, and the top's stages were started one by one (runs/cluster_route.rst).

The project's own checks then ran on the recovered tile of this build (``make scan-sim SCAN_LEVEL=tile``, ``make xcheck``, ``make vt-share``, ``make utilization`` and ``make clock-report`` on the vtr variant and tile-vtr-signoff-4's netlist and SS parasitics), beside the top's global route, and all passed: scan shift on the 8 chains (scan-sim-tile-3), the four-state reset, RVT 90.07% and SLVT 6.30% against at least 30% and at most 35%, the rows over the whole core, and clock skew 31.28 ps at SS and 20.74 ps at FF against 58.8 ps.
``make handoff-tile`` collected the tile's 12 views with their manifest from the same build (handoff-tile-2).

Third rebuild on a new machine (tile-route-8 to tile-vtr-signoff-5)
-------------------------------------------------------------------

The build folder was lost with its machine once more, and the tile was rebuilt with ``make tile-closed-abstract TILE_ROUTE_THREADS=12`` from an empty build folder (17:07 UTC), on files unchanged since 6046fd4; the RTL change of this pass is in the top alone.
It repeated tile-route-7 in every figure read:

- detailed route (tile-route-8, twelve threads, beside testbench runs and a CI run): markers 14,155, 1,933, 1,379, 32, 6, 6, 0 after the passes, in 1 hour 32 minutes 38 seconds (16.3 CPU hours);
- timing ECO (tile-eco-5): 12 capturing registers, 2 cells for setup, 43 for hold and 0 for slew, setup +5.27 ps at SS and hold +0.45 ps at FF in the ECO session;
- Vt recovery (tile-vtr-8): standard-cell leakage at TT 0.11854 to 0.08543 mW in the script's sum;
- sign-off (``make signoff-tile SIGNOFF_TILE_JOBS=5``, beside the top's synthesis to global route, commit db84850): tile-signoff-7 on ``signoff/vpe_tile.toml`` and tile-vtr-signoff-5 on ``signoff/vpe_tile_vtr.toml``, SIGNOFF PASS with 27 and 28 checks, setup +5.83 ps, hold +0.57 ps, power on the workload 9.9465 mW closed and 9.8023 mW recovered, gatesim 24 of 24 with the testbench's new one-edge core reset case, the figures of tile-signoff-6 and tile-vtr-signoff-4.

The closed views were ready 2 hours 23 minutes after the build started (17:07 to 19:30 UTC), 33 minutes more than in the second rebuild, most of it in the detailed route, which shared the machine.
