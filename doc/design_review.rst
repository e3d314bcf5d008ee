Sonorant-VPE design review
==========================

Each row is a fault that was shown by working a concrete case through the design, with the fix that *Sonorant-VPE specification* now carries and the test or run that covers it.
Test names are runs of the cluster testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A core reset alone cleared the acknowledge toggle but left the request toggle set, so the core saw a new request at release and repeated the last APB write. An APB reset alone did the same with stale hold registers.
     - serious
     - Each reset reaches both domains and clears both toggles and their synchronizers. The slave answers PSLVERR while a reset flag is set, and ends a waiting access with PSLVERR.
     - ``test=core_reset``, ``test=apb_reset``
   * - DR-2
     - Disabled contexts fed from the stream filled their A queues, the tile refused every token and ``act_ready`` fell for the whole cluster. A context enabled again in mid-reduction mixed its old partial sum and rows with the new ones.
     - serious
     - Only running stream-fed contexts take part in the accept rule. A configuration error disables the context. A disable waits for the pipeline and the reads, then clears queues, address generator and accumulator.
     - ``test=reconfig``, ``test=errors``
   * - DR-3
     - Two contexts forwarding to one destination each counted the credits that its pops returned, because a credit named only the receiver. A destination at or above ``CONTEXTS`` lost tokens and never returned their credits.
     - serious
     - Every forwarded token carries its sender's index, which comes back with the credit. Out-of-range, PE 7 and shared destinations and stray tokens are configuration errors. Credits are loaded at enable.
     - ``test=errors``, ``test=reconfig``
   * - DR-4
     - Fixed drain shares of four entries left the fifth and later contexts of a PE without a credit, so their A queues filled and the broadcast stopped. Taking a credit on every issue held the workload near 0.83 at reduction boundaries.
     - serious
     - One pooled drain credit count per PE, filled by the drain merge after reset, with six entries per PE. Only an issue that writes a result takes a credit.
     - ``test=drain_all``, ``test=workload``
   * - DR-5
     - A forced fill took the bank while a read stood on the port, and the tile replaced the request before it saw the refusal, so later operands went to the wrong context.
     - serious
     - The feeder holds a read that lost the bank and drives ``rd_req_ready`` from a flop. The tile holds a refused request and issues nothing in the cycle after a refusal.
     - ``test=fill``, ``test=stalls``
   * - DR-6
     - A context enabled right after a refill read its rows before the last fill words reached the SRAM and got the old data.
     - serious
     - A fill-pending flag per bank, readable over APB. The host waits for it to clear before the enable, and a read of a pending row returns the old or the new word.
     - ``test=fill``
   * - DR-7
     - With A queues of two entries, a forwarding context could issue only twice per forward credit loop, and a PE of four forwarding contexts reached 0.73 issues per cycle.
     - serious
     - A queues of four entries and four forward credits, which carry a forwarding context above the 0.225 issues per cycle that it needs.
     - ``test=forward``
   * - DR-8
     - With no channel west of the first column, the chain-in edge of PE 0 and the chain-out edge of PE 7 faced the die edge, where their M4 and M6 pins cannot be reached from M7.
     - serious
     - A west channel of up to 10 um for the full die height holds chain stage 0, the tie-offs of PE 0 and the scan exits. The die is 4 ``W`` plus five such channels wide.
     - floorplan check (passes on run cluster-place-3); top global route of run cluster-route-1 with every pin of PE 0 and PE 7 on a routed net (``make cluster-tile-pins``)
   * - DR-9
     - With an 8-bit reduction bound a ``DOT`` reduction never reached an INT32 limit, so the clamp could not be exercised.
     - minor
     - ``COUNT0`` and the reduction count are 14 bits, so 8,192 and 8,257 steps reach the two limits.
     - ``test=sat32``
   * - DR-10
     - Four ``DOT`` contexts per PE with reductions of four steps need 1.8 drain beats per cycle, and the drain port carries one.
     - minor
     - None in the hardware, because the cluster has one 128-bit drain port. The sustained ``DOT`` figure is stated for reductions of 8 steps or more, and a PE drains at most 0.5 results per cycle.
     - ``test=workload``
   * - DR-11
     - The drain buffers, feeder data registers and activation skids alone held more flops than the whole top was estimated at.
     - minor
     - The top's flops are counted unit by unit, and the hold buffers at the SRAM inputs are counted with the clock tree. The planned size of the top's own logic is corrected to about 32,000 cells, and that of the tile to about 34,000 at ``CONTEXTS`` = 6.
     - run cluster-synth-1 (32,029 cells), tile-synth-2 (33,938 cells); the sign-off size check passes at both levels (tile-signoff-1, cluster-signoff-2)
   * - DR-12
     - An outline sized for 2% growth from synthesis to routing would route above 62%, because cells grow 8 to 24% on this kit.
     - minor
     - The outline allowed 12% growth from the synthesized cells (96.336 x 115.560 um, run tile-place-4). It now follows the routed cell area with taps of tile-route-2 (6,467 um2) at 62%, 94.176 x 112.860 um.
     - routed tile of run tile-route-2: 59.3% with taps, 6,426 um2 of cells; tile-route-3 at the new outline
   * - DR-13
     - A forwarding context that was disabled and enabled again got four fresh credits while its old tokens still filled the destination queue, so the queue could overflow.
     - serious
     - The disable of a forwarding context completes only when all four credits are back, and its destination stays reserved until then.
     - ``test=reconfig``
   * - DR-14
     - A forwarded token that reached a disabled context had no defined outcome, and a lost credit could stop the sending context and then the cluster.
     - serious
     - The token is dropped and its credit returned. Receivers are enabled before senders and disabled after them.
     - ``test=reconfig``
   * - DR-15
     - The fill-pending flag was set only by words that had reached the feeder, so it read clear while accepted words were still on the fill bus.
     - serious
     - Each bank keeps a count from acceptance at the fill port until the SRAM write, and the flag is set while the count is not zero.
     - ``test=fill``
   * - DR-16
     - Nothing said what the address generator does after the last step of its three-level loop.
     - minor
     - The nest starts again at ``BASE`` and repeats until the context is disabled.
     - ``test=ops``
   * - DR-17
     - A core reset short enough to pass before the APB side saw it could leave the toggles out of step and replay the last APB write.
     - serious
     - Each reset sets a flag that holds until the other domain echoes it, both ends of the handshake stay clear meanwhile, and each reset is held for at least 4 cycles of its clock.
     - ``test=core_reset``

   * - DR-18
     - At the input ports the 5% derates on the tile's clock insertion delay, counted at both the reference register and the capturing one, took most of the 150 ps capture budget, so setup (-9.07 ps from ``rd_req_ready``) and hold (-15.96 ps at FF from ``cfg_sel``) could not both be met (tile-signoff-1).
     - serious
     - Chain, operand and credit inputs, which come from registers of the chain stages, feeders and drain merge, get 300 ps of capture. Every input arrives at least 20 ps after the tile's mean clock arrival and every output holds at least 20 ps after it, so each level is hold-safe on its own. The tile's tree is shallower (DR-20).
     - tile-route-3 and its sign-off run
   * - DR-19
     - The top was routed against the tile's global-route LEF, whose obstructions began 0.517 um above the tile's lower edge, where the routed tile has metal from 0.373 um, and LVS found five shorts (cluster-signoff-2).
     - serious
     - The tile's LEF obstructs M1 to M6 over the whole outline, so it is the same at every stage once the pins are placed, and make checks that the globally routed and routed views' LEFs are equal.
     - ``make tile-views-check``; the top's next sign-off run (LVS, macros)
   * - DR-20
     - One clock gate per queue entry clocked flops across all sixteen lanes, so each gate needed a subtree across the tile, the free registers were padded to match, and the tree took 1,578 buffers and 2,980 hold buffers.
     - minor
     - Each gate is cloned per group of about 32 registers at the group's centroid before the tree, at both levels.
     - tile-cts-6: 106 hold buffers, skew 25.8 ps at SS by the clock report
   * - DR-21
     - The flow's estimate after global route read -5.74 ps of setup on tile-route-3, and sign-off's extraction of the routed tile read -15.45 ps on the reset input's paths and -2.66 ps of hold on credit inputs (tile-signoff-2). A repair with new cells then needs a detailed reroute, whose pin access alone takes 40 CPU minutes on the tile and which stopped on a pin without access point beside a new hold buffer (DRT-1231) in its first trial.
     - serious
     - A scripted ECO stage on the routed tile (``make tile-eco``) reads sign-off's own parasitics and the SDC as sign-off reads it, and swaps thresholds in place: capturing registers of setup paths to SLVT, cells of setup paths faster and of hold paths slower, each swap kept only where the other check keeps its margin. It adds, moves and reroutes nothing. Repair with new cells and a local reroute stays available behind ``ECO_REROUTE=1``.
     - the ECO's trial on tile-route-3 (sign-off's slack check: setup +0.29 ps, hold +1.56 ps); tile-eco-1 on tile-route-4 (57 cells swapped) and tile-signoff-3: SIGNOFF PASS, setup +5.83 ps, hold +0.57 ps
   * - DR-22
     - The top's tree builder left the 372 gate clones' inputs 424 to 632 ps apart at the slow corner, on the 55 leaves of its gate tree, while the registers below each gate arrived within 10 ps of each other; the top's registers spread over 504 to 713 ps, and the tree stage's repair added 6,556 hold buffers (cluster-cts-6).
     - serious
     - After the SRAMs are hung and the tiles' trunk is built, every early group of registers is padded with small buffers, ahead of its gate inputs or clock pins, to the 99th percentile of the arrivals (``flow/scripts/clock_balance.tcl``).
     - cluster-cts-8: 621 to 664 ps at SS and 350 to 383 ps at FF over the top's registers, 2,744 hold buffers; the top's next sign-off run (clocks)
   * - DR-23
     - The top's global route levelled off near a thousand overflowed edges (cluster-grt-3): the activation bus went up over PE 0 on M7 from its pins under the tile, and the SRAM row's buses, about 1,360 nets across SRAM 5, cross an SRAM on M6 alone.
     - serious
     - The activation pins sit at the foot of the west channel, the M6 straps over each SRAM take twice the channels' pitch, and the global router keeps 95% of M6 and M7, on which no cell or macro has a signal pin.
     - cluster-grt-5: no overflow after 25 extra iterations
   * - DR-24
     - The tiles' trunk split along the middle of the SRAM row, where M6 is the only free horizontal layer over the SRAMs; one leg found no track over SRAM 2 and was routed 224 um for 104 um, so PEs 2 and 5 were clocked about 50 ps and PEs 3 and 4 about 20 ps later at FF than the flow's estimate had them when it aligned the tiles and repaired hold. Sign-off read 602 hold misses at the tiles' inputs, -23.3 ps at worst, and 115 at SS on the SRAM read data registers, which the estimate also read up to 37 ps later than sign-off (cluster-signoff-3).
     - serious
     - The trunk splits between the two rows of tiles first, and its row legs run in the channels between the tiles' clock pins and the SRAM row, crossing no SRAM. The hold repair after the tree and after global route takes margins measured on the closed top at the clock pins of the tiles (20 ps), the SRAMs (25 ps) and the SRAM read data registers (40 ps), over the SDC's 8 ps.
     - cluster-hold-gap-1 (the measurement); cluster-grt-7, whose guides still took the row legs 25 to 114 um around the full channels; cluster-signoff-4: SS hold passes, FF hold -15.6 ps on 215 endpoints (open, in ``signoff/pending``)
   * - DR-25
     - The top's repair stopped short of what sign-off reads: the 20 ps hold margin at the tiles' clock pins left -15.6 ps at FF on 215 endpoints, the global route's stage repaired slew once, before the incremental routes of its timing repair, and left 101 pins over the slew limit, and PE 7's ``scan_out[2]`` drove its long wire from the tile's own pin and missed its output budget by 1.9 ps (cluster-signoff-4). A repair with new cells on the routed top did not complete its reroute (cluster-eco-repair-1 to -3).
     - serious
     - The repair moves into the flow's stages: 45 ps of hold margin at the tiles' clock pins (the 20 ps, the 15.6 ps missed and flat timing's 7.1 ps), with the platform's hold buffers free for the tree stage's repair; a buffer beside each tile output that keeps under 30 ps of setup after the tree's repair; and the global route's repair in its post hook, where hold repair may take the hold buffers and slew repair may not, with a second slew repair on the final guides and hold buffers at the pin where the hold repair gives up.
     - cluster-cts-12: 5,096 hold buffers, every endpoint within its margin, 8 isolation buffers; cluster-grt-8 failed on three edges of congestion (GRT-0232) after the global route's own hold repair, and cluster-grt-9 with the repair in the hook had no overflow; cluster-signoff-5 (OPEN): setup passes, FF hold misses 12 endpoints at -16.9 ps (none a tile's input; 215 in cluster-signoff-4), 2 slew pins (101 before), 32 clock pins at 79.2 ps at TT (7 at 173.4 ps before), so the row stays open
   * - DR-26
     - No stage after the top's tree repaired a clock leaf's slew, since slew repair leaves clock nets alone: sign-off read 32 clock pins at up to 79.2 ps at TT against 60 ps (cluster-signoff-5). Hold at FF from fill distribution stage 1 into feeder 1's fill registers read 21.9 ps or more worse at sign-off than the global route's estimate, which its repair had taken to the 5 ps margin (-16.92 ps on 12 endpoints). Flat timing chose the ports' reference among the tiles' registers as well, 24.2 ps off the one that the top is signed off on.
     - serious
     - The tree stage gives the driver of every clock leaf with a register clock pin over 45 ps at the slow corner the next size, in rounds (on the global route's guides the same sizing stopped the next repair on a tool error, EST-0104). Feeder 1's fill registers get 30 ps of hold margin. The timing ECO gives the driver of a net over its slew limit a faster threshold. Flat timing picks the ports' reference among the top's own registers.
     - cluster-cts-13: 33 register clock pins over 45 ps before the sizing, 2 after (BUFx24, 62.4 ps); cluster-signoff-6: FF hold -5.37 ps on 4 endpoints, none into feeder 1 (-16.9 ps on 12 before), no slew pin over (2 before), clock-pin slew 102.44 ps at TT on 10 pins (32 at 79.2 ps before), so the row stays open for the clock leaves whose drivers are BUFx24 already

While a row's test or run fails, it is listed as a miss in ``tb/pending`` or ``signoff/pending``.
