Top clock tree and routing
==========================

The top was taken from synthesis through routing in this first full pass, against the tile's timing views of run tile-route-2.
Its placement read the views written from the tile's clock-tree database, and its clock tree and global route read those written from the tile's globally routed database, because the tile was still in detailed routing.
Both give the tile the same clock insertion delay (230.5 ps at the slow corner and 156.7 ps at the fast one) and the same LEF.
The views of the routed tile replace them for sign-off.

Scan outputs at placement (cluster-place-5)
-------------------------------------------

With the top's chains stitched, the placement report read a setup WNS of -357.3 ps at the slow corner::

    Startpoint: u_pe7 (falling edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[1] (output port clocked by clk)
                 0.0  588.0  588.0   clock clk (fall edge)
     1   19.0   91.5  223.2  811.2 v u_pe7/scan_out[1] (vpe_tile)
                93.3   29.8 1028.3 v scan_out[1] (out)
                     -470.0  671.0   output external delay
                            -357.3   slack (VIOLATED)

PE 7's chain outputs leave from lockup latches at the falling edge in the north-west corner, and the scan output pins are on the south edge.
The constraints gave the scan ports the activation ports' budget of 470 ps in ``func``, where nothing samples them.
They now get the whole core period in ``func`` (a delay of 0) and keep a quarter of the 10 ns period in ``shift``.

Clock tree (cluster-cts-1)
--------------------------

The tree builder put the eight tiles and the 82 clock gates on the macro tree and balanced the register tree to them with a chain of delay buffers at its root::

    [INFO CTS-0011]  Clock net "clk" for macros has 101 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1029 sinks.

    slow:  489.97  819.03 latency   329.06 skew
    fast:  287.59  428.11 latency   140.52 skew

The spread comes from the register tree over the whole die, whose longest branches end in wire buffers and leaves of 65 to 85 ps, and from the gated branches of the drain merge and the feeders.
Repair then found 272 setup and 2,644 hold endpoints and inserted 8,284 hold buffers, which left setup at WNS -59.53 ps, TNS -72.89 ps and hold at +1.48 ps.

An earlier trial from the tile's placed views, whose clock insertion delay read 752.6 ps, built delay chains of over 100 buffers and reached 5,007 ps of latency, so the tree builder takes the views' insertion delay at face value.

Pin access of the turned tiles (cluster-route-1)
------------------------------------------------

Global routing stopped in its pin access::

    [ERROR DRT-0073] No access point for u_pe4/act_in_data[0] (vpe_tile).

The side pins of the R180 tiles were 4 nm off the M4 tracks.
The tile's pins lie on its own tracks (M4 at 12 + 48 n nm in y), and a tile turned R180 keeps them there only if its origin is 2 x 12 nm less its height, modulo 48 nm, which ``place_macro`` did not do.
``flow/scripts/cluster_macros.tcl`` now reads the track grids of M4 and M5 and snaps each tile and SRAM to the origin its orientation needs.
A check of every macro pin against its layer's tracks read::

    before:  pins 7320 off-track 1152
    after:   pins 7320 off-track 0

The top was then placed again from its floorplan.

Clock tree and global route (cluster-route-1)
---------------------------------------------

From the new floorplan the top was placed again and its tree built with the same settings::

    slow:  520.74  794.56 latency   273.83 skew
    fast:  297.85  429.85 latency   132.00 skew

Before repair, setup read WNS -148.7 ps and hold -160.6 ps.
Repair found 157 setup and 2,360 hold endpoints and inserted 9,489 hold buffers, which left setup at -66.18 ps (TNS -131.1 ps) and hold at +2.76 ps, as the flow estimates them from placement.
Each SRAM's clock pin went onto the free leaf nearest to it, 2 to 39 um from that leaf's nearest register.

Global routing needed 22 of its 30 extra passes and 28 minutes to remove the overflow, and ended clean::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              946690        211222           22.31%             0 /  0 /  0
    M3             1607445        445521           27.72%             0 /  0 /  0
    M4             1542943        360096           23.34%             0 /  0 /  0
    M5             1509645        301911           20.00%             0 /  0 /  0
    M6             1174293        324606           27.64%             0 /  0 /  0
    M7             1210660         67762            5.60%             0 /  0 /  0
    Total          7991676       1711118           21.41%             0 /  0 /  0

The overflow sat where the top's cells are densest, at 70 to 90% of 10 um bins in the feeder gap of column 2 beside SRAM 2's pins and in the channels between the tile rows and the SRAM row, where the tiles' north pins come out.
The repair on global-route wires left hold at -60.5 ps on scan shift paths between drain-merge entries behind different clock gates, where the tree's 274 ps of skew at the slow corner falls, and the whole stage took 72 minutes.
Every pin of PE 0 and PE 7 is on a routed net (``make cluster-tile-pins``, see *Project checks*), apart from outputs that nothing reads.
The top's tree is the weakest part of this pass: its skew is many times the tile's, and a tree balanced by hand against the tiles' insertion delay is the next step for it.

Clock arrival by unit
---------------------

The late clock arrival of every register at the slow corner, read from the globally routed top with wires estimated from the route guides, spreads as follows (``u_pe*/clk`` is the tiles' pin, whose registers follow about 225 ps later)::

    unit u_apb_slave                89 regs  min    99.4 mean   101.9 max   105.2   (pclk)
    unit u_cfg_bus                  98 regs  min   707.1 mean   716.9 max   741.1
    unit u_chain                  3105 regs  min   441.8 mean   733.8 max   898.8
    unit u_drain_merge            6989 regs  min   550.5 mean   758.9 max   905.7
    unit u_feeder                 2352 regs  min   557.0 mean   749.2 max   839.8
    unit u_fill_dist               855 regs  min   559.5 mean   741.6 max   873.0
    tile pin u_pe0/clk 438.9   u_pe1/clk 514.7   u_pe2/clk 468.4   u_pe3/clk 420.4
    tile pin u_pe4/clk 450.2   u_pe5/clk 442.0   u_pe6/clk 446.6   u_pe7/clk 421.7

The tiles' registers therefore sit 20 to 100 ps before the mean of the top's, which is close enough for the tree builder's balancing by the views' insertion delay.
The spread inside each unit is the problem: every unit spans 280 to 460 ps, from the gated branches of the chain stages, the drain-merge entries and the feeders, which the tree builder balances only coarsely against the free branches.
The next pass needs a tree that balances the gated branches, or fewer and larger gated groups in the drain merge.

Detailed route (cluster-route-1)
--------------------------------

Detailed routing of the top started on seven threads and was restarted on fourteen after its first pass had reached 10% in 9 minutes.
It ran all 64 passes in 3 hours 32 minutes and ended with one marker::

    [INFO DRT-0199]   Number of violations = 27803.     first pass, 49 min
    [INFO DRT-0199]   Number of violations = 4437.      58 min
    [INFO DRT-0199]   Number of violations = 3274.      32 min
    [INFO DRT-0199]   Number of violations = 155.       18 min
    [INFO DRT-0199]   Number of violations = 1.         passes 30 to 64
    [INFO DRT-0267] cpu time = 39:00:08, elapsed time = 03:31:58, memory = 18531.93 (MB), peak = 23916.09 (MB)

    violation type: Metal Spacing
        srcs: net:chain_data\[815\] inst:u_feeder2/u_sram/u_macro
        bbox = (314.3160, 219.1680) - (314.3340, 219.1810) on Layer M3

The last marker is an M3 wire of the chain bus that passes 13 nm too close to the top edge of SRAM 2's obstruction, where the channel between the SRAM row and the upper tile row begins.
Each pass covers the whole die of 434 x 354 um, fourteen times the tile's area, so a pass took two to three times as long as the tile's on twice the threads.
The routed top has 982,933 um of signal wire, and the flow's own drop analysis, fed from every top strap, read 0.61% on ``VDD`` (3.85 mV).
That figure is not the specification's measure, which sign-off takes from the bump points.

.. image:: vpe_cluster_routed.png

The first GDS merge left the tiles empty (``[ERROR] LEF Cell 'vpe_tile' has no matching GDS/OAS cell``), because the top's settings did not name the tile's layout. ``flow/vpe_cluster/config.mk`` now gives the routed tile's GDS as ``ADDITIONAL_GDS``, and the merge then wrote the top's GDS of 165 MB.
The lockup nets of this top were renamed in its routed database by ``make cluster-lockup-nets`` before sign-off (see *Project checks*, scan shift simulation of the top).

The picture shows the eight tiles and SRAMs in grey, and the top's cells in the SRAM row and the channels.

ECO on the routed top (cluster-eco-1 to cluster-eco-3)
------------------------------------------------------

``make cluster-eco`` (``flow/scripts/cluster_eco.tcl``) works on the routed database of cluster-route-1 and writes the ``eco`` variant, whose final report and GDS the flow then makes as usual.
It mends what the first sign-off run of the top found (see *Sign-off runs*), each edit with its reason in the script:

- The eight scan lockup latches stood beside the top's last scan flop of each chain, clocked from that flop's gated clock, so their half-period path into PE 0 crossed the die (setup -194.6 ps at SS, -329.1 ps in flat timing). Each latch now stands in the rows beside PE 0's scan input and hangs on PE 0's own clock net, and the buffers between them are gone. ``cluster_scan_stitch.tcl`` now places and clocks the latches the same way, for the next full run.
- 99 clock buffers stood 30 to 174 um from the centre of their sinks (the leaf of ``u_chain6``'s tail gate 119 um away), which made the 374 ps clock-pin slew at TT. Each moves to that centre.
- Slew repair to 80% of the limits, then setup and hold repair at both corners, on wires extracted from the routed top. Cells that are not new keep their places.
- The tiles take the routed tile's LEF before anything is routed again, and the database is written as DEF and read back under that LEF at the end.
- The nets whose pins changed or moved lose their wires, and are routed again globally and in detail, with the net of the one spacing marker of cluster-route-1.

Run cluster-eco-1 used a hold margin of 25 ps.
13,795 endpoints were under it, and repair added 13,409 hold buffers by the script's own count of new cells (``eco_moved.rpt`` of run cluster-eco-1-dry, the same script and margin stopped before routing), though it printed ``Inserted 1016 hold buffers``: the tool resets its count at each rolled-back insertion, as the OpenROAD pull request *rsz: fix hold-buffer count reset on repair_timing -hold rollback* describes, and the installed release predates that fix or lacks it.
Global routing of the 26,817 touched nets had not ended after 45 minutes in its maze stage, and the run was stopped.
Run cluster-eco-2 used 10 ps: repair found 1,523 endpoints under it and left the worst hold slack at +10.0 ps in its own estimate, with 1,894 cells new or moved and 3,655 nets to route again, whose global route took 25 minutes.
It was stopped in detailed routing when the first full sign-off run showed that the top's wires in a strip along each tile's lower edge are shorts in the GDS (see *Sign-off runs*, cluster-signoff-2): the global-route LEF under which the top was routed leaves the tile's lowest 0.517 um free, and the routed tile has metal from 0.373 um up.
Run cluster-eco-3 therefore put the routed tile's LEF under the tiles first, so that the router would see those wires as violations; its setup repair then stopped on a net whose pins had moved (``GRT-0703``), and the script now goes on past such a stop.
Run cluster-eco-4, with that change, routed globally in 35 minutes and saved the database, but with the new master under the tiles the detailed router assigned tracks to every net again and had 879,853 markers at 30% of its first pass, where cluster-eco-2 had none at 10%; it was stopped.
Run cluster-eco-5 took that globally routed database, put the tiles back on the first master, and blocked the strip on M1 to M6 for the router.
Its first pass had no marker at 10% (3 minutes 41 seconds on 14 threads), as cluster-eco-2 had, but 879,820 at 30% and 1,044,892 at 40%, so the master was not the cause: the router had assigned tracks to every net again (250,243 vertical and 206,314 horizontal wires), while the old wires stood, in every run that rerouted only the changed nets after an incremental global route.
The original route's first pass had ended with 27,803 markers over the whole die. The run was stopped at 40%.

The ECO therefore now ends with the placed netlist: ``cluster_eco.tcl`` removes every signal wire and writes the top as DEF, ``cluster_eco_lef.tcl`` reads it under the routed tile's LEF as the ``eco`` variant's ``4_cts.odb``, and the flow's own global and detailed route stages route it afresh (``make cluster-eco-grt``, ``make cluster-eco-route``).
This costs a full route, 72 minutes of global route and 3 hours 32 minutes of detailed route on 14 threads for cluster-route-1.
Run cluster-eco-6 (commit aad4d1d) wrote the placed ``eco`` variant (51,236 signal wires removed) and stopped in the flow's global route after 5 minutes, at the first extra iteration::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (389, 218) usage=5100 limit=4500

Its congestion report lists 12,676 congested edges before that iteration, and 11,896 of them name a clock net, most of them the drain merge's gated trees, with usage up to three times the capacity of a 0.57 um edge (``clknet_0_u_drain_merge/pe_buffer[7].slot[0].gated_clk``: 104 against 33).
cluster-route-1 reached no overflow after 22 extra iterations with the same settings.
Run cluster-eco-7 repeated cluster-eco-6 with no clock buffer moved (``CLUSTER_ECO_CLOCK_DISTANCE=1e9``, variant ``eco_noclk``) and stopped the same way (``usage=5100 limit=4500`` at edge (389, 219); 11,942 congested edges, 11,117 naming a clock net), so the moved clock buffers are not the cause.
The edge lies at about (221.7, 124.8) um with the report's 0.57 um edges, by PE 2's upper west corner.
A probe then took cluster-route-1's own clock-tree database (``base/4_cts.odb``), with no ECO, wrote it as DEF, read it back under the tile's global-route LEF as ``cluster_eco_lef.tcl`` does, and ran the flow's global route on it (variant ``rt_probe``): it stopped the same way at the second extra iteration (``usage=5101 limit=4500`` at edge (371, 219)).
So the DEF round trip itself is what the global router trips on, not the ECO's cells; what the DEF loses or changes is not found yet.
The ECO now keeps its result in the database: ``cluster_eco.tcl`` swaps the routed tile's master in place, as in cluster-eco-4, removes every signal wire and writes the ``eco`` variant's ``4_cts.odb`` itself, and ``cluster_eco_lef.tcl`` is gone.
Run cluster-eco-8 (commit 8c2e6ac) did so, and the flow's global route on it passed the iteration where the round-tripped databases had stopped, but ended its 30 extra iterations with overflow left, in 55 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              943982        206934           21.92%             1 /  0 / 12
    M4             1535507        378326           24.64%             1 /  0 / 51
    M5             1506323        320962           21.31%             1 /  0 /  1
    M6             1169563        329691           28.19%             1 /  0 / 79
    Total          7964438       1762108           22.12%             4 /  0 / 143
    [INFO GRT-0018] Total wirelength: 1121093 um
    [ERROR GRT-0116] Global routing finished with congestion.

143 edges are over by one track each, where cluster-route-1 reached none after 22 extra iterations; the 1,894 new or moved cells, 99 clock buffers among them moved into the register arrays, are what differs.
The database is saved as ``eco/5_1_grt-failed.odb``.
The next pass has to take that overflow out, with more iterations, by letting the detailed router take the 143 edges, or by keeping the clock buffers out of the densest arrays, and then route the ECO in detail (about 3.5 hours on 14 threads for cluster-route-1) and sign it off.
The sign-off configuration and ``make signoff`` stay on the route of cluster-route-1 until then.

The figures of the ECO's repair, as the script printed them in cluster-eco-2 and cluster-eco-4 (identical up to the global route), with wires extracted from cluster-route-1 and estimated from placement on the changed nets::

    before:               setup -194.63 ps, hold -36.62 ps (TNS -3,166.8 ps), 305 slew misses
    after repair_design:  37 slew misses, read on the moved cells' old extracted wires (0 in cluster-eco-3, which estimated those nets from placement)
    after hold repair:    hold +10.00 ps at both corners, 1,523 endpoints repaired, 1,508 new BUFx2
    cells new or moved:   1,894 (99 clock buffers, 8 lockup latches, repair buffers)

Setup after the moves read 0.00 ps, which is a latch's borrowed time at the lockup latches' inputs; the routed figures will come from the flow's final report and sign-off.

Second pass at the outline goal (cluster-place-6 to cluster-grt-2)
-------------------------------------------------------------------

The top was synthesized again (cluster-synth-2, 1.6 minutes) and placed against the views of the placed tile at its new outline of 94.176 x 112.860 um, which sets the die to 425.744 x 348.952 um (148,564 um2, under the specification's goal of 148,800 um2).
The runs were made from the working copy between commits fad1303 and 4ebf26c, and the tree and route runs read the views of the tile's global route (tile-route-3).
Placement met setup with a WNS of +62.4 ps at the slow corner, with 491 of the 1,104 SRAM inputs under hold by up to 7.0 ps before the tree (cluster-place-6)::

    cluster_place_report: setup WNS 62.4 ps and TNS 0.0 ps at the slow corner, hold WNS -7.0 ps at the fast corner
    cluster_place_report: 491 of 1104 SRAM inputs miss hold, worst -7.0 ps, about 491 hold buffers

The placement picture coloured by unit (``runs/vpe_cluster_units.png``, ``make unit-pictures``) shows the drain merge spread along the whole SRAM row, the feeders between the SRAMs of each column and the chain stages in the channels.

Clock tree
~~~~~~~~~~

Four trees were built on this placement, each judged before repair (``CLUSTER_CTS_TREE_ONLY=1``).
Every one clones the 93 clock gates of the top's RTL into 372 gates of about 32 registers each (``flow/scripts/clock_gates.tcl``).
The arrivals are the project's clock report on the tree stage's database, at the slow corner, with wires estimated from placement.

============== ====================================================== ============ ============ ============
Run            Tree                                                   Arrival (ps) Skew (ps)    Tiles
============== ====================================================== ============ ============ ============
cluster-cts-2  stock tree, tiles on the macro tree                    497 to 733   236.0 (flow) by insertion
cluster-cts-3  tiles on a trunk of their own, aligned by delay        482 to 725   243.1        590.8 / 583.1
cluster-cts-4  as cluster-cts-3, clones of ICGx4 with no subtree      521 to 827   306.4        590.8 / 580.9
cluster-cts-5  as cluster-cts-3, clones clustered 16 within 40 um     484 to 674   190.4        590.8 / 583.1
============== ====================================================== ============ ============ ============

The last column gives the tiles' registers (pin arrival plus the view's 200.2 ps) against the mean of the top's, both late arrivals.
A trace of cluster-cts-3 shows the cause of the insertion: the tree builder put the 372 gate clones on its macro tree, clustered four at a time, with a subtree of two levels below each, and balanced the register tree to that with eight delay buffers of 25 ps at its root::

    delaybuf_67_clk/Y (BUFx8_ASAP7_75t_L) ... delaybuf_74_clk/Y     8 x 25 ps
    clkbuf_0_clk_regs/Y ... clkbuf_leaf_6_clk_regs/Y                7 levels, 225 ps

The tiles' trunk (``cluster_cts.tcl``) brings the clock from the south pin up the middle channel and out to the eight tile pins in 419 ps, with every tile on the same path length, so the tiles' registers land within 10 ps of the top's mean.
Clustering the clones 16 at a time shortens the gated branches and cut the skew by a fifth (cluster-cts-5), which is the setting now in ``flow/vpe_cluster/config.mk``.
The skew is still more than three times the 58.8 ps that sign-off allows at port registers, and the aim of 50 ps over the top's and the tiles' registers together is not met.
The late arrivals of cluster-cts-5's tree, by unit and by whether a clone gates the register (slow corner, wires estimated from placement), show the spread inside every group rather than between the groups::

    free    u_drain_merge    605 registers  min 510.7  mean 545.6  max 591.1
    free    u_chain           82            min 536.4  mean 578.4  max 684.9
    free    u_feeder         224            min 541.7  mean 565.5  max 607.1
    gated   u_chain         3000            min 487.5  mean 564.9  max 661.3
    gated   u_drain_merge   6336            min 512.4  mean 587.0  max 654.4
    gated   u_feeder        2112            min 520.3  mean 610.7  max 691.3
    gated   u_fill_dist      834            min 500.1  mean 585.6  max 690.5

The tree that remains to be built is one in which the gated branches are balanced against the free ones, either by placing the clones' CLK pins at the depth of the free leaves or by a hand-built tree below the tiles' trunk, and it is the next step for the top.

Global route and congestion
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global route of the tree of cluster-cts-5 (cluster-grt-1) ran its pin access in 11 minutes and was stopped at its sixth extra iteration.
Its report after five iterations (``runs/vpe_cluster_congestion.png``, ``make congestion-map``) holds 10,207 overflowed edges, 10,000 of them horizontal, and 9,532 of those are edges of no capacity inside PE 0::

    9532 	comment: capacity:0 usage:1 overflow:1
     571 net:pe_res_data\
     519 net:chain_data\

The nets behind them join chain stage 0 in the west channel to chain stage 1 in the channel between PE 0 and PE 1, at the height of PE 0's chain pins, for example::

    net12034 SIGNAL: place12043(BUFx3_ASAP7_75t_R):A@105,66 place12044(BUFx3_ASAP7_75t_R):Y@7,66

The stream's hop from stage to stage spans a tile's width, and no layer gives it a horizontal track over a tile: the tile obstructs M1 to M6 and M7 is vertical.
The channels above and below the tile row are 9.8 um tall and already carry the tiles' operand, result and configuration ports, so the router ran the hop straight through the tile.
The other hops (stages 1 to 2 and 2 to 3, and the top row) show the same pattern more weakly, and the SRAM row's feeder gaps of columns 1 and 2 carry vertical overflow.

A route with M6 free over the tiles would give each hop about 1,500 tracks between the tile's supply straps, which take 12% of that layer, while the tile itself used 2% of M6 (tile-route-3's global route).
That was tried inside the top's database before global route, by removing the tile master's M6 obstruction (cluster-grt-2), and again in a global route of no extra iterations with the tile's M6 power pins removed as well (grt-probe-2).
Each report was identical to the one without the change (11,412 edges of no capacity at the first route, and cluster-grt-1's report after five iterations), so the global router blocks a macro's area by other means than the master's obstructions in the database, and the edit shows nothing.
A tile routed to M5 alone, with a LEF that leaves M6 open, therefore stays untried, and the tile keeps M6 until a top floorplanned with such a LEF shows the gain at global route.
The other fixes named for this congestion, a region for each chain stage at its channel mouth so that the hop runs in the channel beside the SRAM row, and pin orders that follow the chain, are not built yet either.

A fence for each chain stage at its channel's mouth was tried next (cluster-place-7, a working copy after commit b9d900c): eight exclusive regions 9.8 um wide, reaching from the middle of each tile row's channel to the middle of the SRAM row, with the stage's cells in each (823 to 1,112 cells, about 190 um2 in 900 um2 of rows).
Global placement diverged after 910 iterations with every fence's overflow stuck near 1.39, because a fence one placement bin wide gives the placer no room to spread::

         910 |   1.3861 |  8.794441e+05 |   +0.00% |  2.97e+08 |  (chain_stage_3)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The fences were taken out again.
The hop is now to be kept at the channel's mouth from the tile's side: its chain pins, which the placer spreads over the upper 55% of the side edges (from 53 um up in tile-route-3), are to be packed into the top part of each side edge, so that the stages gather at the mouth without a fence.
That changes the tile's pins and so waits for the tile's next build; ``flow/scripts/tile_pins.tcl`` now packs them into the upper 30 um of each side edge.
Pin placement alone was run on tile-route-3's placement with the packed regions (pin-probe-1): every pin found a slot, and the tile's I/O nets grew from 35,543 um to 44,273 um of half-perimeter wire length, which the tile's next global route has to absorb.

Packed chain pins at the top (cluster-grt-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was built again from commit ab4d328 through global route, against the views of tile-route-4's global route, whose chain pins are packed into the upper 30 um of each side edge, with the tree of cluster-cts-5's settings judged before repair (``CLUSTER_CTS_TREE_ONLY=1``).
After five extra iterations its report holds 3,242 overflowed edges against cluster-grt-1's 10,207, and the edges of no capacity inside PE 0 fell from 9,532 to 1,926 (``runs/vpe_cluster_congestion_packed.png``)::

    1424 violation type: Horizontal congestion
    1818 violation type: Vertical congestion
    1209 net:pe_res_data\
     792 net:chain_data\
     395 net:pe_fwd_data\

The horizontal band across PE 0 is gone.
What is left sits in the SRAM row between columns 1 and 2, below the clock, reset and APB pins, where the result, chain and forward buses of the middle stages meet the configuration bus, and in four vertical lines across PE 0 from the activation pins on the south edge.
The later reports of the same route read 1,068 edges (total overflow 1,575) after ten iterations and 1,040 (1,515) after fifteen, so the route levels off near a thousand edges, and it was stopped at iteration 18 at the end of the session.
The remaining overflow needs its own fix before this top can be routed in detail: room in the SRAM row's middle gap, where the column-2 feeder and the configuration bus sit, and a way for the activation bus to reach chain stage 0 along the west channel instead of over PE 0.

Third pass: pins, SRAM straps, layer capacity and a balanced tree (cluster-place-8 to cluster-route-2)
------------------------------------------------------------------------------------------------------

The top was built again from synthesis (commit 6f0ea01) against the closed tile's views (tile-vtr-3, whose LEF equals tile-route-4's global-route LEF), with three changes for the overflow of cluster-grt-3 and one for the tree.

The activation pins moved from under PE 0 to the foot of the west channel (x 2.56 to 8.80 um, one M5 track apart, after the scan pins at x 0.6 to 2.4 um).
Under PE 0 the global router had taken the bus straight up over the tile on M7, the four vertical lines of ``runs/vpe_cluster_congestion_packed.png``, while chain stage 0 sits in the west channel.

The SRAM row's buses cross each SRAM on M6 alone, since the SRAM obstructs M1 to M4.
A count of the nets whose pins lie on both sides of a line through each SRAM, on the tree of cluster-cts-6, gave 1,363 nets across SRAM 5 (528 of them the drain merge's heads of PEs 0, 1, 6 and 7 on their way to the drain pins, 268 repeater nets, 129 of the configuration bus, 115 of the chain) and 1,167 across SRAM 1, against about 1,720 horizontal tracks through that column with the M6 straps at 4.32 um and 15% of M4 to M7 held back.
The M6 straps over each SRAM now take twice that pitch, and M6 and M7 keep 95% of their tracks for the global router, since no cell or macro has a signal pin on either (``cluster_route_setup.tcl``); this gives the column about 1,970 tracks.

Placement (cluster-place-8) met setup with +9.5 ps at the slow corner, with the same 491 SRAM inputs under hold by up to 6.9 ps before the tree as cluster-place-6, and its routability estimate fell from 1.218 (first pass) to 1.146.

Balanced leaves
~~~~~~~~~~~~~~~

The tree of cluster-cts-5's settings on this placement (cluster-cts-6) reads, at the slow corner on placement wires, 504 to 713 ps over the top's 13,309 registers.
Reading every register's arrival together with its clock gate's showed where the spread sits::

    free registers     1,035   517 to 635 ps
    gated registers   12,282   504 to 713 ps
    gate clone inputs    372   424 to 632 ps, on 55 leaves of the tree builder's macro tree
    below a gate               76 to 107 ps, at most 10 ps apart under one gate

The gated branches themselves are even, and the tree builder leaves its macro tree's leaves about 200 ps apart, some behind its own delay buffers.
``flow/scripts/clock_balance.tcl`` now pads every early group (the registers behind one macro-tree leaf, or on one free leaf) with a chain of small buffers ahead of the group's gate inputs or clock pins, towards the 99th percentile of the arrivals, in rounds that measure the delay a buffer gives.
A first trial ran it straight after the tree (cluster-cts-7): hanging the SRAMs on their leaves and repairing the long clock nets of the tiles' trunk afterwards moved some groups by 30 to 90 ps, and the tree ended at 545 to 683 ps, with more hold buffers than before.
It now runs after both (cluster-cts-8), and added 956 buffers in four rounds::

    clock_balance: round 0, 181 groups of 13309 registers, group means 439.2 to 645.9 ps, target 644.7 ps
    clock_balance: round 0 padded 179 groups with 665 buffers, 27.5 ps a buffer
    clock_balance: round 1 padded 162 groups with 263 buffers, 25.3 ps a buffer
    clock_balance: 956 buffers, group means 625.8 to 658.3 ps

============================ ================= ================= =================
Tree stage                   cluster-cts-6     cluster-cts-7     cluster-cts-8
============================ ================= ================= =================
Top registers, SS            504 to 713 ps     545 to 684 ps     621 to 664 ps
Top registers, FF            not read          319 to 400 ps     350 to 383 ps
Balance buffers              0                 475               956
Hold before repair, FF       -149.0 ps         -100.1 ps         -61.4 ps
Hold TNS before repair       -52,536 ps        -63,302 ps        -15,965 ps
Hold buffers                 6,556             7,503             2,744
Setup after repair, SS       -11.6 ps          -23.2 ps          -21.3 ps
============================ ================= ================= =================

The arrivals are the project's reading of each tree stage's database before repair (a run of the same stage stopped before repair, ``CLUSTER_CTS_TREE_ONLY=1``), with wires estimated from placement, and the hold and setup figures are the flow's own in the stage that went on to repair.
The setup miss left in each is ``scan_out[2]`` in func, whose path leaves PE 7's chain-out edge in the upper row and runs down the west channel to the pin (150 ps of the period outside).
The tiles' registers are aligned with the mean of the top's by the trunk's own delay buffers, as before (642.8 against 639.1 ps in cluster-cts-8).
In the project's reading of cluster-cts-8's tree (1,108 endpoints under 0 at FF), the hold misses left are at the fill and activation inputs (255 and 174 endpoints, whose minimum input delay is 0), on scan shift paths in the drain merge (206) and at the SRAMs' data inputs behind the feeders' gates (165), where cluster-cts-7 had 939.

Global route
~~~~~~~~~~~~

Global route of cluster-cts-8's tree (cluster-grt-5) removed its overflow in 25 extra iterations and 32.5 minutes, where cluster-grt-3 levelled off near a thousand edges::

    iteration     5      10      15      20      25
    cluster-grt-3  3,242   1,068   1,040   (stopped at 18)
    cluster-grt-5    344      69      12       3       0

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              903095        159978           17.71%             0 /  0 /  0
    M3             1548000        300807           19.43%             0 /  0 /  0
    M4             1490932        304093           20.40%             0 /  0 /  0
    M5             1466170        241671           16.48%             0 /  0 /  0
    M6             1313527        369393           28.12%             0 /  0 /  0
    M7             1338421         54402            4.06%             0 /  0 /  0
    Total          8060145       1430344           17.75%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 920368 um

The vertical lines over PE 0 are gone, and the last edges to clear sat at the mouth of the middle channel between the SRAM row and the upper tile row (x 218 to 221 um), where chain stage 6, the configuration bus and the result buses meet.
cluster-grt-4, on cluster-cts-7's tree with its 7,503 hold buffers, read 344, 86 and 19 edges at the same iterations before it was stopped for the next tree.
The flow's repair on global-route wires then added 475 buffers for slew and capacitance and found 1,034 hold endpoints under its 5 ps margin, of which it left one scan shift path in the feeders at -22.8 ps (``RSZ-0064``); the stage took 70 minutes.
Read by the project on the saved database, with wires from the route guides, setup is -10.92 ps (TNS -134.5 ps) into the drain merge's output queue from the merged heads, and hold -8.48 ps (TNS -9.2 ps).

Detailed route (cluster-route-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing of cluster-grt-5's database ran on fourteen threads (commit 6f0ea01, tile views of tile-vtr-4) and ended with no marker after five passes, in 3 hours 30 minutes and 41.4 CPU hours, against 3 hours 32 minutes and one marker left for cluster-route-1::

    [INFO DRT-0199]   Number of violations = 25540.     first pass, 52 min
    [INFO DRT-0199]   Number of violations = 4277.      70 min
    [INFO DRT-0199]   Number of violations = 3367.      44 min
    [INFO DRT-0199]   Number of violations = 134.       34 min
    [INFO DRT-0199]   Number of violations = 7.         10 min
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 41:21:52, elapsed time = 03:30:35, memory = 17367.73 (MB), peak = 22340.45 (MB)

The first pass ran beside a CI run at low priority.
Fill, the final report and the GDS merge with the closed tile's layout followed (``make cluster-route``, 226 minutes in all).

.. image:: vpe_cluster_routed.png

Not run on this route yet: sign-off's parasitics and its full run, the timing ECO on the routed top, flat timing, the scan shift simulation and the Vt recovery. No timing figure of the routed top is read yet.

Rebuild, timing ECO and first sign-off at the outline (cluster-place-9 to cluster-eco-9)
-----------------------------------------------------------------------------------------

The top was built again on an empty build folder at commit 6046fd4, on the views of the rebuilt tile (tile-vtr-5, equal in every figure to tile-vtr-3), with synthesis and floorplan started on the tile's global-route views while the tile routed (the LEFs are equal, and the stamps hash content).
Placement, tree and global route repeated the third pass: WNS +9.5 ps after placement, the same four rounds of clock balancing (956 buffers), top registers at 639.1 ps and tile registers at 642.8 ps, 920,368 um of global wire with no overflow, and the same hold endpoint left by the repair (``RSZ-0064``).
The detailed route (cluster-route-3, 14 threads) took the same passes as cluster-route-2 (25,540, 4,277, 3,367, 134, 7, 0 markers) in 1 hour 9 minutes and 13.4 CPU hours, against 3 hours 31 minutes and 41.4 CPU hours before.

=================================== ============ =========================================
Stage of the top                    Wall time    Threads
=================================== ============ =========================================
Synthesis and floorplan             5 min        8, during the tile's route
Placement                           3 min        10
Clock tree with balancing           3 min        10
Global route and its repair         36 min       10
Detailed route                      69 min       14
Fill, final report, GDS             6 min        14
Net names, sign-off parasitics      4 min        4 jobs
Timing ECO, final report, GDS       6 min        12
Sign-off, full run                  33 min       10 jobs, beside the Vt recovery
=================================== ============ =========================================

Sign-off's parasitics check failed first on 939 nets of the routed top: the tree scripts (``clock_balance.tcl``, ``cluster_cts.tcl``) create each buffer and its output net under one name, and OpenSTA's SPEF reader took a node such as ``clk_balance_1_671:78`` for a pin of the instance of that name (``STA-1652``), which left the loads of those clock nets without parasitics.
``make cluster-net-names`` (``flow/scripts/net_names.tcl``) now renames the 973 nets that share an instance's name on the routed database before any extraction; wires and connections stay as they are, and the parasitics check then passed at all three corners.
Naming the nets apart in the tree scripts themselves is the fix at the cause; it changes the tree stage's inputs and waits for the next build of the top.

The timing ECO (cluster-eco-9, ``make cluster-eco``, the tile's script on the top) read sign-off's parasitics with three corners loaded::

    before slow setup: worst -3.57 ps, 4 endpoints below 0
    before slow hold: worst -11.51 ps, 115 endpoints below 0
    before fast hold: worst -23.34 ps, 628 endpoints below 0
    threshold swaps: 3 capturing registers, 3 cells for setup, 27 for hold
    after the threshold swaps slow setup: worst 5.75 ps, 0 endpoints below 0
    after the threshold swaps fast hold: worst -23.34 ps, 622 endpoints below 0

The swaps closed setup, and hold stays open: the project's reading of the globally routed top had hold at -8.48 ps, and with extracted wires the top's register tree arrives earlier against the tiles' trunk (sign-off run cluster-signoff-3 in *Sign-off runs*).
The Vt recovery of the closed top (``make cluster-vtr``) ran its four sessions on it in 21 minutes with its own parasitics run, and its sign-off run was started after cluster-signoff-3.

The gap between the flow's wire estimate and sign-off's extraction was measured on the whole tree with ``make clock-report`` (``CLOCK_DB`` the globally routed database with wires from the route guides, then the closed top with sign-off's SPEF):

=================================== ===================== =====================
Clock arrival (ps)                  global-route estimate sign-off's SPEF
=================================== ===================== =====================
Top registers, SS, mean             617.4                 572.0
Top registers, FF, mean             352.9                 329.9
Macro clock pins (tiles, SRAMs), SS 427.7 to 551.0        406.3 to 510.6
Macro clock pins, FF                244.8 to 327.9        234.3 to 307.8
=================================== ===================== =====================

The top's registers come 45 ps earlier at SS and 23 ps earlier at FF with extracted wires, and the tiles' and SRAMs' clock pins 10 to 40 ps earlier, so the balance that the tree set on estimated wires does not hold on the routed top.
(The register ranges include the lockup latches, which the clock report counts with the registers.)

A scale on the platform's layer capacitance (M2 to M7) in the estimate was tried against the same SPEF readings, with ``make clock-report`` on the globally routed database and ``CLOCK_RC`` pointing at a scaled copy of the platform's settings in a scratch folder:

=================================== ============== ============== ==============
Clock arrival (ps)                  scale 0.9      scale 0.8      sign-off's SPEF
=================================== ============== ============== ==============
Top registers, SS, mean             599.5          581.7          572.0
Top registers, FF, mean             343.6          334.2          329.9
Macro clock pins, SS                409.3 to 531.7 390.7 to 512.3 406.3 to 510.6
Macro clock pins, FF                236.1 to 317.3 227.2 to 306.4 234.3 to 307.8
=================================== ============== ============== ==============

No single scale fits both: the registers' tree wants about 0.75 and the macro pins' trunk about 0.9, so the gap is not only the capacitance per micron but also the length that the route guides give short, many-branched nets against long trunk wires.
This run changed no flow file; the fix for the top's hold is not chosen yet.

The tree scripts now name each new buffer's output net ``NAME_net`` (``clock_balance.tcl``, ``cluster_cts.tcl``).
Run cluster-cts-t1 took the tree stage again on cluster-place-9's database in a scratch folder with that change: 973 output nets took the suffix, no net shares an instance's name, and the tree came out as cluster-cts-9 (956 balance buffers, group means 625.8 to 658.3 ps, top registers at 639.1 ps and tile registers at 642.8 ps).
The change is an input of the tree stage, so the next ``make`` builds the top again from its tree; ``make cluster-net-names`` then finds nothing to rename.
