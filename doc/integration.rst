Sonorant-VPE integration notes
==============================

Sonorant-VPE is a cluster of eight vector PEs with one 256 x 128 operand SRAM each, delivered as the hard macro ``vpe_cluster``.
It takes activations on a valid/ready stream from the neighbouring cluster, SRAM fill words on a second stream, and context setup over APB, and it returns results on a drain stream.
This note gives what you need to place it in the chip.
The behaviour at every port and register is specified in *Sonorant-VPE interface*, and the design, floorplan and budgets in *Sonorant-VPE specification*.

What you receive
----------------

The cluster has two levels, the top ``vpe_cluster`` and the tile ``vpe_tile``, which the top instantiates eight times as ``u_pe0`` to ``u_pe7``.
The repository's Makefile builds every view below from a clean checkout.
Each file is named after the cell of its level, followed by the corner (slow or fast) or the mode (func or shift) where the view depends on one.

================ ================== ==============================================================================
View             Per level          Content
================ ================== ==============================================================================
GDS              one                layout, the top's with the eight tiles merged in
LEF              one                outline, pins, obstructions and supply pins
Liberty          slow, typical,     timing model in ``func``, SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
                 fast
netlist          one                Verilog gate netlist with scan, the top's instantiating ``vpe_tile`` and
                                    ``fakeram_256x128``
SPEF             slow, typical,     parasitics as sign-off extracted them, the top's with each tile as a block
                 fast
SDC              func, shift        the constraints of each mode, in ps and fF
Vt-share report  one                share of RVT, LVT and SLVT cells after the Vt recovery ECO
================ ================== ==============================================================================

For the chip you need the top's GDS, LEF, Liberty, netlist and SDC.
The tile's views are there so that you can time the cluster flat, with each tile's SPEF read for its instance path.
The SRAM macro is the kit's ``fakeram_256x128``, and its views come from the installed platform.
Whether the delivered databases are signed off is stated in the README, with the targets against the measured results.

Clocks and resets
-----------------

=========== ============ ========== =============================================================
Pin         Frequency    Shift      Notes
=========== ============ ========== =============================================================
``clk``     850 MHz      100 MHz    core clock
``pclk``    200 MHz      100 MHz    APB clock, asynchronous to ``clk``
``rst_n``                           core reset, active low, at least 4 ``clk`` cycles low
``presetn``                         APB reset, active low, at least 4 ``pclk`` cycles low
=========== ============ ========== =============================================================

``pclk`` can run at any frequency up to 200 MHz, in any phase to ``clk``.
Both resets are synchronized inside the cluster, so both clocks must run while either reset is low.
A shorter pulse may be missed, but a pulse that the synchronizer sees always takes full effect.
The core is in reset from within three ``clk`` cycles after ``rst_n`` falls until within four cycles after it rises, or five after a pulse that the synchronizer sees at one edge alone.
A core reset clears the contexts and loses whatever tokens, fill words and results are inside, but it keeps the SRAM contents.
Each reset can be applied alone, and the other domain keeps running.

Each tile's clock tree is built inside the tile and delivered with it; its figures are those of the signed-off tile (run tile-signoff-3): insertion is the mean arrival at its registers, skew is over every register, and port skew over the registers at its ports. Skew at TT and FF is not reported by the run.

=========== ============ ============ ============
Corner      Insertion    Skew         Port skew
=========== ============ ============ ============
SS          213.5 ps     31.3 ps      15.5 ps
TT          158.6 ps                  11.3 ps
FF          129.6 ps                  9.8 ps
=========== ============ ============ ============

The Liberty views carry each tile's insertion as its clock tree path, so the top balances its own registers against the tiles' registers through them.
The top's tree is not final, since the top is not signed off. On its latest sign-off run (cluster-signoff-4) the mean clock arrival at the cluster's ``clk`` port registers is 583.9 ps at SS, 427.2 ps at TT and 337.7 ps at FF, the skew over the port registers 38.4 ps at SS, and the skew over every register of the top 273.0 ps at SS as sign-off reads it; ``pclk`` arrives at 80.8 ps at SS with 1.0 ps of skew. The port budgets below count from the mean arrival at the port registers.

Bring the cluster up in this order:

#. Start ``clk`` and ``pclk``.
#. Hold ``rst_n`` and ``presetn`` low for at least 4 cycles of their clocks, then release them in either order.
#. Read ``ID`` (``0x2000``) until it returns ``0x56504501`` without PSLVERR. After ``rst_n`` or ``presetn`` rises, APB accesses fail with PSLVERR for at most 20 ``pclk`` cycles.

Each PE's drain credits are refilled within 16 ``clk`` cycles after the core reset ends, well before the first APB access can start a context.

Programming sequence
--------------------

Read ``TILE_INFO`` of any PE first.
It gives ``CONTEXTS`` and the region size ``R = floor(256 / CONTEXTS)`` (42 rows at the default of 6 contexts).
Context ``c`` of PE ``p`` owns rows ``c * R`` to ``c * R + R - 1`` of bank ``p``.
The register addresses are given in *Sonorant-VPE interface*, section Address map.

#. Send each context's operand rows on ``fill_*``, with ``fill_addr`` set to ``{bank, row}``.
#. Read ``FILL_PENDING`` (``0x2004``) until the bits of every bank you filled are 0.
#. Write ``MODE``, ``BASE``, ``COUNT0`` to ``COUNT2`` and ``STRIDE0`` to ``STRIDE2`` of each context while it is idle.
#. Enable every context that receives forwarded results (``SRC`` 1) before the context that sends to it, then enable the rest. Read ``STATUS`` to see that each context is running with no error bit set.
#. Stream activations on ``act_*``. Every accepted token goes to all eight PEs.
#. Take the results on ``drain_*``. ``drain_tag`` gives the PE and context of each result.
#. To stop, disable each sender before its receiver, and wait for ``IDLE`` in ``STATUS``.

To refill the rows of a running context, disable it, wait for ``IDLE``, send the words, wait for ``FILL_PENDING`` to clear, and enable it again.
A context reads ahead of its issue, so a context enabled before its bank's ``FILL_PENDING`` bit clears can read old rows.

The cluster is designed for 0.9 issues per PE per cycle with four ``DOT`` contexts per PE, reductions of 8 steps or more, activations offered whenever ``act_ready`` is high, and ``drain_ready`` held high.
A PE drains at most 0.5 results per cycle, and the drain port carries one result per cycle for the cluster, so short reductions and drained elementwise work run at the drain's rate.

Activation stream and abutment
------------------------------

The activation stream enters at the west end of the south edge, from the neighbouring cluster that abuts it.
``act_valid`` and ``act_data`` go straight to a flop, and ``act_ready`` comes from a flop.
A token transfers at a rising edge of ``clk`` where ``act_valid`` and ``act_ready`` are both high.
You hold ``act_valid`` and ``act_data`` until the transfer, and ``act_ready`` may fall without one.

============================================= ========== ==========================================
Path                                          Your side  Cluster's side (after uncertainty)       
============================================= ========== ==========================================
``act_valid``, ``act_data`` into the cluster  470 ps     671 ps
``act_ready`` out of the cluster              470 ps     671 ps
``fill_*``, ``drain_*``                       530 ps     611 ps
``apb_*`` on ``pclk``                         2.5 ns     2.35 ns
============================================= ========== ==========================================

Your side of an activation path is the clock-to-output, wire and any logic before the cluster's pin, or after its pin up to the setup of your flop.
The budgets count from the mean clock arrival at the cluster's port registers, so the clock skew between the two clusters comes out of your 470 ps.
Deliver ``clk`` to abutting clusters from one balanced tree.

Pins and layers
---------------

=========== ============== ==============================================================================
Edge        Layers         Pins
=========== ============== ==============================================================================
south       M5             ``act_*`` at the west end, ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``,
                           ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
west        M4             ``fill_*``
east        M4             ``drain_*``
north       none
=========== ============== ==============================================================================

The outline is 425.744 x 348.952 um (148,564 um2), from the tile's outline of 94.176 x 112.860 um (run cluster-place-6).
The final outline and the pin coordinates are those of the hand-off LEF.
The cluster routes its signals on M1 to M7, and M8 and M9 carry its power grid.
The LEF's obstructions show what is left for routing over the cluster.

Power grid
----------

The cluster has one supply, ``VDD`` with ``VSS``.
Its grid ends in M9 straps over the whole outline, which are its supply pins.
Connect the chip's bumps to these straps at a pitch of 50 um or less for each rail, which is the pitch at which the cluster's drop is checked.

Static IR drop inside the cluster is at most 3.0% of the supply on each rail, 2.0% in the top and 1.0% in each tile.
The signed-off tile drops 0.20% (1.42 mV on VSS, 0.19% on VDD) over its M6 supply pins (tile-signoff-3); the top drops 1.34% (9.41 mV) on VDD at SRAM 3 and 1.19% (8.36 mV) on VSS at SRAM 7 from 56 VDD and 48 VSS bumps (cluster-signoff-4).
The drop between the bumps and the M9 straps is the chip's and is not part of this figure.
The SRAM models carry no power, so each of the eight SRAMs is taken at 5 mW in the drop analysis.

Scan
----

The cluster has full scan with nine chains.

=========== ========== ===================================================================
Chains      Clock      Content
=========== ========== ===================================================================
0 to 7      ``clk``    the top's ``clk`` flops, then one chain of each tile, PE 0 to PE 7
8           ``pclk``   the top's ``pclk`` flops
=========== ========== ===================================================================

Set ``scan_en`` to 1 and run both clocks at up to 100 MHz to shift.
``scan_en`` also opens every clock gate, so every scan flop shifts.
Hold ``scan_en`` at 0 in functional operation.
Chains never cross clock domains, and lockup latches sit wherever a chain passes between the top and a tile.
The chain lengths are those of the hand-off netlist, and the specification estimates about 10,700 flops for each of chains 0 to 7.
The scan flops' Q is inverted, so the hand-off netlist, not the RTL, gives the bit order and polarity of each chain.

Reading the views
-----------------

``make handoff`` collects the views of both levels into ``build/handoff``, after ``make signoff`` has built and signed them off.
Each level has a manifest, ``vpe_tile.manifest.tsv`` and ``vpe_cluster.manifest.tsv``, which gives every file's size, SHA-256, the build file it was copied from, the make target or sign-off run that made it, and the commit of the checkout.
The views come from the database after the timing ECO and the Vt recovery, the one that is signed off.

* GDS: the layout with every standard cell and the tiles merged in. The SRAMs are empty cells (see below).
* LEF: the abstract. Pins are on their edges and layers, and the routing layers the level uses are obstructed over the whole outline, so that nothing of yours is routed over the cluster below M8. The tile's LEF obstructs M1 to M6, and the top reads exactly that LEF.
* Liberty, one file a corner (``_slow``, ``_typical``, ``_fast``): the timing model in ``func``, each written in a session with only its corner loaded, so that the fast view does not carry slow delays. The views carry no port driver: add your own driver when you time the cluster in the chip.
* Netlist: the final gate netlist with scan, without fill and tap cells. The top's netlist instantiates ``vpe_tile`` and ``fakeram_256x128``.
* SPEF, one file a corner: the parasitics that sign-off extracted. For flat timing, read the tile's SPEF once for each of ``u_pe0`` to ``u_pe7`` with ``read_spef -path``.
* SDC, one file a mode (``_func``, ``_shift``): the constraints as sign-off read them, with every port budget resolved against the clock arrival that it counts from.
* Vt-share report: the count and area of RVT, LVT and SLVT cells of the level's own cells, taps and fill left out.

Estimates in the deliverable
----------------------------

These parts of the hand-off rest on models or estimates, not on measured data:

* The SRAM has a typical timing view only. It is derated by 10% at both corners, and every slack through an SRAM pin is an estimate on that basis.
* Each SRAM is taken at 5 mW, because the models carry no power.
* The SRAM has no layout in the kit, so each SRAM is an empty cell in the GDS, and DRC and LVS around it are those of the kit's stock blocks.
* The outline rests on the tile's routed cell area at the RTL freeze (6,467 um2 with taps) at 62% utilization. The delivered LEF and netlist carry the final figures.
