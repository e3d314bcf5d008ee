Project checks on bad inputs
============================

Each check that the project writes was run once on an input that it must reject.

.. csv-table::
   :header: Check, Bad input, What it printed

   ``placement_checks.tcl``, "the tile's SDC with ``no_such_port`` added to a ``get_ports`` list", "``FAIL  constraints in bad.sdc read with 1 warnings``"
   ``placement_checks.tcl``, "the tile's SDC without the output delays of the result port", "``FAIL  check_setup reports 138 lines``, listing ``res_data[*]``"
   ``placement_checks.tcl``, "the globally placed tile before ``global_connect`` followed placement", "``FAIL  every supply pin on a supply net (4292 open)``"
   ``placement_checks.tcl``, "a copy of the placed top with SRAM 0 moved onto PE 0", "``FAIL  16 macros fixed, inside the core, on grid and apart (1 faults)``"
   ``check_tile_floorplan.tcl``, "a copy of the placed tile with ``act_in_valid`` moved to the east edge", "a failed pin-side item (west expected, east found), exit 1"
   ``cluster_check_floorplan.tcl``, "a copy of the placed top with PE 5 turned to R0", "failed orientation and pin-access items, exit 1"
   ``cluster_check_floorplan.tcl``, "a copy of the placed top with PE 0 pushed against the west die edge", "failed position, channel, pinned-edge and overlap items, exit 1"

On the placed top the same check also reports 13,454 unconstrained endpoints, the scan inputs of the top's flops, because the top's chains are not stitched yet.
CI runs the check on the tile alone, which is stitched.

Four-state check
----------------

``make xcheck`` simulates the cluster RTL in Icarus Verilog with the clock gate and SRAM models, starting from unknown flops.
Both clocks run from time zero (``clk`` at 1.176 ns, ``pclk`` at 5 ns with its edges off the ``clk`` grid), and ``rst_n`` and ``presetn`` are held low for 4 ``pclk`` cycles, which is 15 ``clk`` cycles.
From four cycles of each clock after the release, every control output of the top and the control outputs of all eight tiles (``act_in_ready``, ``rd_req_valid``, ``res_valid``, ``res_drain``, ``fwd_crd_out_valid``) are sampled at each falling clock edge until the run ends, at least 400 ``clk`` cycles.
The drain is stalled for the first 100 of them, after which eight activation tokens, two fill words and three APB accesses are sent.
Then context 0 of every PE is written as a forwarding context (``MODE`` 0x18: ``DST`` 1, ``DST_CTX`` 1) and enabled while no other context of its PE runs.
Its ``STATUS`` must read 0x01 (``RUNNING``) in PEs 0 to 6 and 0x12 (``IDLE``, ``ERR_DEST_LAST``) in PE 7; PEs 0 to 6 are then disabled and polled, up to eight reads, until ``STATUS`` reads 0x02 (``IDLE``).
Every configuration read must return known data and end without ``PSLVERR`` or a time-out, and every configuration write without ``PSLVERR``.
On the RTL of commit db84850 with the bench of the commit that adds the forwarding enables it printed::

    xcheck: 50 of 59 clk control outputs unknown in the first cycle
    xcheck: 8 tokens and 2 fill words taken, ID reads 0x56504501, unmapped write PSLVERR 1
    xcheck: forwarding context 0 enabled in 8 PEs, to run in 7 and to be refused in PE 7, 15 status reads, 0 configuration failures
    xcheck: 1645 clk and 387 pclk samples, 0 unknown
    XCHECK PASS

The forwarding enables are there for faults that the bench cannot see.
The bench runs in Verilator, which simulates two states, so a bit left without a driver reads 0 there.
With the line that ties the shared-destination check's own term to 0 removed from ``vpe_context_table.v`` (``assign same_target[k] = 1'b0;`` in the ``self`` branch), the bit has no driver and reads 0, which is the removed line's value.
On a copy of the checkout with that change, ``make bench`` passed all twelve runs, with the same cycle counts as on the RTL.
In four states the bit is high-impedance, the OR of the check's terms is unknown, and so is the check's result at a forwarding enable.
On that copy (passed with ``RTL_OVERRIDE``) the check failed at the first enable, and the make target exited with 2::

    xcheck: rtl/vpe_context_table.v replaced by /tmp/mut28/vpe_context_table.v
    xcheck: FAIL read of 0x0004 returned 0x000000X2 with unknown bits
    xcheck: FAIL PE 0 context 0 STATUS after a forwarding enable reads 0x000000X2, expected 0x00000001
    ...
    xcheck: FAIL PE 7 context 0 STATUS after a forwarding enable reads 0x000000X2, expected 0x00000012
    xcheck: forwarding context 0 enabled in 8 PEs, to run in 7 and to be refused in PE 7, 64 status reads, 79 configuration failures
    xcheck: 3520 clk and 828 pclk samples, 0 unknown
    XCHECK FAIL

``ERR_DEST_SHARED`` reads unknown in every PE, and no context starts, since Icarus takes an unknown condition as false; the control outputs stay known.
``make rtl-drivers`` (below) fails on the same copy.
CI runs both checks.

Earlier bad inputs: a copy of ``vpe_drain_merge.v`` whose drain output flag (``output_first``, which drives ``drain_valid``) had its reset removed failed at the first sample, and the make target exited with 2::

    xcheck: rtl/vpe_drain_merge.v replaced by .../bad_rtl/vpe_drain_merge.v
    xcheck: FAIL drain_tag[0] is x at clk cycle 33 (38.808 ns)
    xcheck: FAIL drain_valid is x at clk cycle 33 (38.808 ns)
    xcheck: 400 clk and 94 pclk samples, 800 unknown
    XCHECK FAIL

That output is from the bench before the forwarding enables, on the RTL of commit a7a7a1f.
A copy of ``vpe_picker.v`` whose ``act_in_ready`` never leaves the unknown state failed on all eight tiles' ``act_in_ready``, and later on a time-out because no token was taken.
An override folder holding a file with no counterpart in ``rtl/`` fails before compiling.

Only one reset sequence is run, with both resets together. A reset of one domain alone and a pulse of exactly four ``clk`` cycles on ``rst_n`` are not simulated here.
Only context 0 of each PE is enabled, with no other context running, so the shared-destination check's terms for other contexts are read as known only while their contexts are idle.

RTL drivers
-----------

``make rtl-drivers`` elaborates the files of ``rtl/`` under ``vpe_cluster`` in Yosys, as ``make xcheck`` compiles them, with the clock gate and SRAM models as black boxes, and runs ``check -assert``: a used net without a driver, a net with two drivers or a logic loop fails it, as does a Yosys error or a log without the check's count.
On the RTL of commit db84850 it printed::

    rtl-drivers: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    rtl-drivers: 21 RTL files under vpe_cluster
    rtl-drivers: 0 problems, log in build/checks/rtl_drivers/yosys.log
    rtl-drivers: PASS

On the copy of ``vpe_context_table.v`` without the shared-destination check's own term (``RTL_OVERRIDE``) it failed, and the make target exited with 2::

    rtl-drivers: Warning: Wire $paramod\vpe_context_table\CONTEXTS=s32'00000000000000000000000000000110.\slot[0].same_target [0] is used but has no driver.
    ...
    rtl-drivers: Warning: Wire $paramod\vpe_context_table\CONTEXTS=s32'00000000000000000000000000000110.\slot[5].same_target [5] is used but has no driver.
    rtl-drivers: ERROR: Found 6 problems in 'check -assert'.
    rtl-drivers: yosys exit 1, 6 problems, log in build/checks/rtl_drivers/yosys.log
    rtl-drivers: FAIL

It also failed on a copy of ``vpe_sync.v`` with a loop through two wires (``found logic loop in module vpe_sync``), on one with a second assignment to ``data_out`` (``multiple conflicting drivers``), on one with a port renamed (a Yosys error, no count), on an override file with no counterpart in ``rtl/``, and with Yosys off the path.
Verilator's lint (``--lint-only -Wall``) printed no warning for the same undriven bit, which is why the check uses Yosys.

Vt share
--------

``make vt-share VT_DB=...`` counts the standard cells of a database by the flavour suffix of their ASAP7 master (``_R``, ``_L``, ``_SL``).
Taps, fill and decaps (LEF classes CORE WELLTAP and CORE SPACER) and macros are left out, and tie cells are counted.
A cell of any other flavour fails the check.

================================ ========== ========= ========= ======== ========
Database                         Cells      RVT       LVT       SLVT     Result
================================ ========== ========= ========= ======== ========
tile, run tile-route-1           39,045     84.42%    6.55%     9.03%    PASS
top, run cluster-place-4         34,306     83.45%    16.55%    0.00%    PASS
tile-route-1 with RVT to SLVT    39,045     0.03%     6.55%     93.42%   FAIL
================================ ========== ========= ========= ======== ========

The bad input was a copy of the tile's globally routed database in which every RVT cell with an SLVT twin was swapped to it (32,950 cells)::

    vt_share: RVT 0.03%, at least 30%, missed
    vt_share: SLVT 93.42%, at most 35%, missed
    vt_share: FAIL

These databases are before Vt recovery, so the shares are not the hand-off figures.

Utilization
-----------

``make utilization UTIL_DB=...`` prints the standard-cell area without taps and fill, the tap and fill areas, the macro area and the core area, and the utilization with and without taps.
For the tile it judges the utilization with taps against 62% with a tolerance of 0.2 points.
The outline's height is rounded to the nearest row pair, which can take one row (0.27 um) off a core of about 115 um and raise the utilization by up to 0.15 points, so 0.2 points cover it.
It also checks that the die height is 1.2 times its width within one row, that the core sits in the die with equal margins within one site and is a whole number of sites wide, and that the rows fill the core.
For the top it reports the figures alone, since the specification gives the top no utilization target.

On the tile of run tile-route-1 it printed::

    utilization: standard cells 39045, 6610.7 um2 without taps and fill
    utilization: taps 43.4 um2, fill and decaps 0.0 um2, macros 0.0 um2
    utilization: 60.62% of cells without taps, 61.02% with taps, 61.02% with taps and fill
    utilization: die height 115.560 um is 1.2 x width -0.043 um, within one row (0.270 um), met
    utilization: PASS

On the top of run cluster-place-4 it printed 6,771.4 um2 of cells, 495.5 um2 of taps and 100,296.5 um2 of macros in a core of 152,174.6 um2, which is 14.01% with taps of the 51,878.1 um2 outside the macros.

It was run on three bad copies of the tile of run tile-route-1:

==================================================== =================================================================
Bad input                                            What it printed
==================================================== =================================================================
2,000 unconnected BUFx2 cells added                  ``62.36% with taps, target 62.0%, at most 62.2%, missed``
the ten highest rows removed                         ``rows cover 10647.7 of the core's 10904.9 um2, missed``
the die widened by 1.08 um on the east side          ``die height 115.560 um is 1.2 x width -1.339 um, beyond one row``,
                                                     and the core off centre
==================================================== =================================================================

Each ended with ``utilization: FAIL`` and exit status 2 from make.

Clock arrival and skew
----------------------

``make clock-report CLOCK_DB=... CLOCK_LEVEL=vpe_tile`` (or ``vpe_cluster``) runs one OpenROAD session per corner, slow and then fast, each with that corner's Liberty files alone.
It reads the level's SDC in ``func`` mode against the built tree, propagates the clocks, and takes the wires from ``CLOCK_SPEF`` if given, else from global routing if the database holds it, else from placement.
For each clock it reports the earliest, mean and latest arrival of the rising edge at the registers' clock pins, midway between the early and late arrivals of the 5% derates, and the derated range.
The skew is the spread of those arrivals, judged against ``CLOCK_SKEW_LIMIT`` percent of the clock's period (5% unless you give another).
Macro clock pins in the top are listed apart and not judged.
The report follows each clock through buffers and clock gates only, and fails when a cell that drives a load, such as an inverter, sits on the clock network.
For the top, ``CLOCK_TILE_VIEWS`` names the folder of the tile's Liberty views.

On the tile of run tile-route-1, with wires from global routing, it printed::

    clock_report: clk has 568 dummy loads
    clock_report: clk slow arrival min 358.26 mean 385.85 max 420.43 ps
    clock_report: clk slow derated arrival 330.63 to 451.60 ps
    clock_report: clk slow skew 62.17 ps, at most 58.80 ps (5.0% of the period), missed
    clock_report: clk fast arrival min 188.30 mean 201.60 max 218.32 ps
    clock_report: clk fast skew 30.03 ps, at most 58.80 ps (5.0% of the period), met
    clock-report: FAIL

So the tile's tree misses the 5% skew limit at the slow corner by 3.4 ps.
The earliest and latest registers are queue entries behind clock gates (``queue[4].a_queue.entry[0]`` and ``queue[5].a_queue.entry[3]``), as in the record *Tile clock tree and routing*.
The arrivals include the BUFx2 that the ``func`` constraints put on the ``clk`` port.
This miss stands open.

The bad input was the placed top of run cluster-place-4, which has no clock tree::

    clock_report: clk slow arrival min 2799.51 mean 69418.25 max 86083.18 ps
    clock_report: clk slow skew 83283.67 ps, at most 58.80 ps (5.0% of the period), missed
    clock_report: pclk slow skew 153.16 ps, at most 250.00 ps (5.0% of the period), met
    clock_report: FAIL

The fast corner failed the same way, and make exited with 2.
A missing SPEF and constraints of the wrong level also failed, before any arrival was read.
The case of a clock that reaches no register, and the SPEF path on a routed database, have not been run.

Scan shift simulation
---------------------

``make scan-sim`` traces every chain of a stitched netlist from ``scan_out`` back to ``scan_in`` and checks that each scan flop is on exactly one chain.
It then holds ``scan_en`` high, shifts a pseudo-random pattern into every ``scan_in`` at once for twice the longest chain plus 64 shifts at 10 ns, and compares each ``scan_out`` with the pattern, delayed by the chain's flop count and inverted where the chain has an odd number of inversions.
The lockup latches are traced and counted, but they add no shift, because each is open while the clock is low.

The tile netlist was written from the database of run tile-route-1 after global routing.
Verilator built it in 39 s and ran the shift in under a second, 47 s in all.

======= ===== ======= ======== ================= =======
Chains  Flops Latches Polarity Bits compared     Result
======= ===== ======= ======== ================= =======
0 to 7  1,129 1       inverted 1,193 each        pass
======= ===== ======= ======== ================= =======

The same netlist under Icarus (``SCAN_SIMULATOR=icarus``), which keeps unknown values, gave the same result with no unknown bit on any ``scan_out`` after the flush, in 2 minutes 8 seconds.
Verilator has two states, so under it an unknown shows only as a wrong bit, and every flop starts from a random value.
The top's chains are not stitched yet, so the top has not been simulated.

.. csv-table::
   :header: Check, Bad input, What it printed

   ``scan_sim.tcl``, "the tile netlist with the ``SI`` pin of one flop in chain 3 left open", "``FAIL vpe_tile scan_out[3]: the chain breaks at \forward_data[2]$_DFF_P_, whose pin SI is open``"
   ``scan_sim.tcl``, "the tile netlist with the ``SI`` nets of flop 500 of chains 2 and 6 swapped", "``FAIL chain 2 starts at scan_in[6], not at scan_in[2]``"
   ``scan_sim.tcl``, "the tile netlist with the ``SI`` nets of flops 300 and 301 of chain 4 swapped, which leaves flop 300 in a loop of its own", "``FAIL the chains hold 9031 of 9032 scan flops, missing vpe_tile \forward_data[18]$_DFF_P_``"
   ``vpe_scan_tb.sv``, "the tile netlist with the ``SE`` pin of flop 700 of chain 5 on a tie-low net", "``scan chain 5 length 1129 inverted, 566 of 1193 bits wrong, 0 of them unknown, first at shift 1129 (output bit 0) 1 where 0 was expected FAIL``, then ``SCAN FAIL`` and exit 1"
   ``vpe_scan_tb.sv``, "the tile netlist with the ``SE`` pin of flop 700 of chain 1 on a net that nothing drives, under Icarus", "``scan chain 1 length 1129 inverted, 725 of 1193 bits wrong, 725 of them unknown, first at shift 1129 (output bit 0) x where 0 was expected FAIL``"
   ``scan_sim.tcl``, "``SCAN_TIMEOUT=5`` on the good tile netlist", "``FAIL the build ran out of its 5 s``"

Edge tiles' pins after global route
-----------------------------------

``make cluster-tile-pins`` reads the top's globally routed database and fails on any signal pin of ``u_pe0`` or ``u_pe7`` that is on no net with another pin, or whose net has no route guides.
PE 0's forward credit outputs and PE 7's ``res_ctx`` outputs are read by nothing, because PE 0 has no PE upstream and PE 7 never forwards, so they may stay open, and only as outputs.
On the top of run cluster-route-1 it printed::

    cluster_tile_pins: u_pe0 has 648 signal pins, 5 unread outputs left open, 0 other pins unconnected, 0 without route guides
    cluster_tile_pins: u_pe7 has 648 signal pins, 4 unread outputs left open, 0 other pins unconnected, 0 without route guides
    cluster_tile_pins: PASS

The bad input was a copy of that database with ``u_pe7/act_in_data[5]`` taken off its net::

    cluster_tile_pins: u_pe7 has 648 signal pins, 4 unread outputs left open, 1 other pins unconnected, 0 without route guides
    cluster_tile_pins:   unconnected u_pe7/act_in_data[5]
    cluster_tile_pins: FAIL

Scan shift simulation of the signed-off tile
--------------------------------------------

``make scan-sim SCAN_LEVEL=tile`` (run scan-sim-tile-2) ran on the final netlist of tile-signoff-3 (the eco variant of tile-eco-1), with Verilator: all 9,032 scan flops on the 8 chains, each of 1,129 flops and one lockup latch, inverted, and every ``scan_out`` matched its pattern::

    scan_sim: all 9032 scan flops are on the 8 chains
    scan_sim: built in 73 s
    scan_sim: PASS, 8 chains of vpe_tile

Scan shift simulation of the top
--------------------------------

``make scan-sim SCAN_LEVEL=cluster`` ran on the top's globally routed netlist of run cluster-route-1 with the routed tile's netlist (tile-signoff-1).
Verilator refused the first netlist, because the stitch script had named the net after each lockup latch like the latch itself::

    %Error: top_grt.v:84888:20: Unsupported in C: Instance has the same name as variable: 'scan_lockup_0'

The stitch script now names that net ``scan_lockup_N_q``.
With the nets of that netlist renamed the same way, the run traced and shifted all nine chains::

    scan_sim: chain 0 has 1664 flops in vpe_cluster itself and passes u_pe0 1129, u_pe1 1129, u_pe2 1129, u_pe3 1129, u_pe4 1129, u_pe5 1129, u_pe6 1129, u_pe7 1129
    scan_sim: all 85648 scan flops are on the 9 chains
    scan chain 0 length 10696 not inverted, 10761 bits compared PASS
    scan chain 1 length 10695 inverted, 10761 bits compared PASS
    scan chain 8 length 87 inverted, 21369 bits compared PASS
    SCAN PASS
    scan_sim: simulated in 21 s

The Verilator build took about 7 minutes of the 8-minute run.

On the routed top's final netlist (``layout/final.v`` of cluster-signoff-2, cluster-route-1) with the routed tile's (tile-signoff-1), ``make scan-sim SCAN_LEVEL=cluster`` traced and shifted all nine chains again, with no net renamed by hand::

    scan_sim: chain 0 traced, 10696 flops, 9 latches, not inverted
    scan chain 8 length 87 inverted, 21369 bits compared PASS
    SCAN PASS
    scan_sim: PASS, 9 chains of vpe_cluster

Flat timing across the hierarchy
--------------------------------

``make flat-timing`` reads the top's and the tile's final netlists from their sign-off runs, links them as one design, reads the top's SPEF and the tile's SPEF once for each of the eight instance paths (``read_spef -path u_peN``), sources the top's SDC with the tree built, and times each mode at each corner in an ``sta`` session of its own.
It fails on negative setup or hold slack, and on a missing library, so a run with a missing or extra view is not a pass.
The first run found 24 cell libraries at the slow corner instead of 15, because the platform's folder also holds FAKE flop views, and 16 at the fast corner, because it holds a second, newer SIMPLE view; the script now takes the list that the clock report already used (``clock_cell_libs`` in ``mk/checks.mk``, the platform's files for the flow) through ``FLAT_LIBS``, and fails on a list of the wrong length or a missing file (seen with ``FLAT_LIBS="a b"``).

Run flat-1 timed the top of cluster-route-1 (sign-off netlist and SPEF of cluster-signoff-1) with the tile of tile-signoff-1, four sessions on two to four threads::

    flat_timing: func at the slow corner
    flat_timing: setup WNS -329.1 ps TNS -664.9 ps, hold WNS -47.9 ps TNS -9559.3 ps
    flat_timing: FAIL (func, slow)
    flat_timing: func at the fast corner
    flat_timing: setup WNS -67.3 ps TNS -67.3 ps, hold WNS -35.3 ps TNS -9997.6 ps
    flat_timing: FAIL (func, fast)
    flat_timing: shift at the slow corner
    flat_timing: setup WNS 679.6 ps TNS 0.0 ps, hold WNS -2.7 ps TNS -2.7 ps
    flat_timing: FAIL (shift, slow)
    flat_timing: shift at the fast corner
    flat_timing: setup WNS 848.6 ps TNS 0.0 ps, hold WNS -22.3 ps TNS -136.1 ps
    flat_timing: FAIL (shift, fast)

This top is the check's bad input: it holds the misses that sign-off found through the tile views, and the check failed on all four.
The setup misses are the half-period paths from the top's scan lockup latches into PE 0's first scan flops, -329.1 ps at the slow corner against -194.6 ps through the tile's view, since flat timing follows each path to the tile's register through the tile's own tree.
The worst hold miss in ``func`` at the slow corner runs from a tile's result register to the drain merge's entry (``u_pe0/datapath.res_data[88]`` to ``u_drain_merge/pe_buffer[0].slot[2].data[88]``), -47.9 ps flat against sign-off's -33.6 ps through the tile view on the same endpoint, 14.3 ps worse; at the fast corner it is a step of the chain (``u_chain2/head_data[108]`` to ``u_chain3/head_data[108]``, -35.3 ps flat, -34.8 ps through the views).
In ``shift`` the worst hold miss is a scan step between drain-merge entries behind different clock gates (-22.3 ps at the fast corner).

Run flat-2 timed the closed top of cluster-route-4 (sign-off netlist and SPEF of cluster-signoff-4, flow of commit 15fe9e8) with the Vt-recovered tile of tile-vtr-signoff-2, ``make flat-timing SIGNOFF_CLUSTER_OUT=build/signoff/vpe_cluster``, four sessions on four threads beside the recovered top's sign-off run::

    flat_timing: func at the slow corner
    flat_timing: setup WNS 8.8 ps TNS 0.0 ps, hold WNS 0.3 ps TNS 0.0 ps
    flat_timing: PASS (func, slow)
    flat_timing: func at the fast corner
    flat_timing: setup WNS 200.6 ps TNS 0.0 ps, hold WNS -22.7 ps TNS -2521.3 ps
    flat_timing: FAIL (func, fast)
    flat_timing: shift at the slow corner
    flat_timing: setup WNS 10.1 ps TNS 0.0 ps, hold WNS 24.6 ps TNS 0.0 ps
    flat_timing: PASS (shift, slow)
    flat_timing: shift at the fast corner
    flat_timing: setup WNS 238.7 ps TNS 0.0 ps, hold WNS -22.6 ps TNS -399.0 ps
    flat_timing: FAIL (shift, fast)

The slow corner passes in both modes, and the scan lockup paths into PE 0 that missed setup by 329.1 ps in flat-1 now pass.
The fast corner's hold misses are the tiles' inputs that sign-off reads through the tile views (-15.6 ps at worst there): flat, the worst is feeder 5's read data register into PE 5's own register (``u_feeder5/response_data[124]`` to ``u_pe5/response_data[124]``), -22.7 ps, about 7 ps worse than through the views, as a block's hold reads 4 to 6 ps worse flat than alone.
Only the run's own folder was read; flat timing of the recovered top (the ``vtr`` variant) is not run.

The scan shift simulation ran on the same closed top's netlist with the recovered tile's (run scan-sim-top-3, ``make scan-sim SCAN_LEVEL=cluster SCAN_NETLIST=build/signoff/vpe_cluster/layout/final.v SCAN_TILE_NETLIST=build/signoff/vpe_tile_vtr/layout/final.v``)::

    scan_sim: all 85648 scan flops are on the 9 chains
    scan_sim: simulated in 25 s
    scan_sim: PASS, 9 chains of vpe_cluster

Run flat-3 (commit 9cc3ca5) timed the recovered top, the ``vtr`` variant of cluster-vtr-signoff-2, with the tile of tile-vtr-signoff-2.
In func at the slow corner it read setup WNS -2.7 ps (TNS -19.6 ps) and hold WNS +0.3 ps, so the check fails there.
The other mode and corners of that run were not read.
The scan shift simulation of the same recovered top's netlist with the recovered tile's (run scan-sim-top-4, commit 9cc3ca5) was stopped by a machine shutdown after 8,000 of its 21,456 shifts, and it has no result.

Run flat-4 (flow of commit 0eb89b7) timed the closed top of cluster-signoff-5 (the ``eco`` variant of cluster-route-5, its netlist and SPEF from that run's folder) with the tile of tile-vtr-signoff-3 (``make flat-timing SIGNOFF_CLUSTER_OUT=build/signoff/vpe_cluster``), since the recovered top's sign-off run had not yet written its parasitics::

    flat_timing: func at the slow corner
    flat_timing: setup WNS -24.2 ps TNS -1660.4 ps, hold WNS 10.2 ps TNS 0.0 ps
    flat_timing: FAIL (func, slow)
    flat_timing: func at the fast corner
    flat_timing: setup WNS 192.2 ps TNS 0.0 ps, hold WNS -16.9 ps TNS -70.1 ps
    flat_timing: FAIL (func, fast)
    flat_timing: setup WNS 461.7 ps TNS 0.0 ps, hold WNS 21.4 ps TNS 0.0 ps
    flat_timing: PASS (shift, slow)
    flat_timing: setup WNS 723.1 ps TNS 0.0 ps, hold WNS 0.2 ps TNS 0.0 ps
    flat_timing: PASS (shift, fast)

The fast corner's hold miss in func equals sign-off's through the tile views (-16.9 ps, TNS -70.1 against -70.05 ps, feeder 1's held fill registers), so the tiles' inputs no longer read worse flat.
The slow corner's setup miss is the input port ``drain_ready`` into the drain merge's output queue (``u_drain_merge/output_entry0[125]``): its external delay counts from a register clock pin inside PE 5 (655.7 ps at SS flat), while sign-off through the views, which passes every setup path, counts it from the tile's view; the worst paths are all of this port, and why the two readings of its reference differ by about 24 ps is not traced yet.

The scan shift simulation of the same closed top's netlist with the recovered tile's (run scan-sim-top-5, ``make scan-sim SCAN_LEVEL=cluster SCAN_NETLIST=build/signoff/vpe_cluster/layout/final.v SCAN_TILE_NETLIST=build/signoff/vpe_tile_vtr/layout/final.v``) passed::

    scan_sim: all 85648 scan flops are on the 9 chains
    scan_sim: simulated in 44 s
    scan_sim: PASS, 9 chains of vpe_cluster

Run flat-5 (flow of commit 0eb89b7, ``make flat-timing``) then timed the recovered top of cluster-vtr-signoff-3 with the same tile::

    flat_timing: setup WNS -24.2 ps TNS -1682.9 ps, hold WNS 12.9 ps TNS 0.0 ps
    flat_timing: FAIL (func, slow)
    flat_timing: setup WNS 192.2 ps TNS 0.0 ps, hold WNS -16.9 ps TNS -70.0 ps
    flat_timing: FAIL (func, fast)
    flat_timing: setup WNS 432.4 ps TNS 0.0 ps, hold WNS 21.4 ps TNS 0.0 ps
    flat_timing: PASS (shift, slow)
    flat_timing: setup WNS 714.9 ps TNS 0.0 ps, hold WNS 0.2 ps TNS 0.0 ps
    flat_timing: PASS (shift, fast)

The recovery leaves the worst slack of every mode and corner where flat-4 read it; the setup TNS in func at SS grew by 22.5 ps.

Vt recovery configurations
--------------------------

The sign-off command refuses a key set again over an included file, so ``signoff/vpe_tile_vtr.toml`` and ``signoff/vpe_cluster_vtr.toml`` are copies of the levels' configurations with their own files, frozen table and goals.
``make vtr-config-check`` (``flow/scripts/vtr_config_check.py``, run ahead of ``tile-vtr`` and ``cluster-vtr``) fails on any other key that differs.
It failed on the tile's copy as first written, which still held the credit inputs' 150 ps budget after the tile's configuration had given them 300 ps::

    vtr_config_check: /tmp/old_vtr.toml differs from signoff/vpe_tile.toml in timing
    vtr_config_check: FAIL

Both copies now pass.

Vt recovery trials (vtr-trial-1 to vtr-trial-3)
-----------------------------------------------

``flow/scripts/vt_recovery.tcl`` was tried before any routed database of this pass existed, with estimated parasitics in place of sign-off's and at most four threads.

============== ============================== ======== ============ ====================== ==========================
Run            Database                       Swaps    Rolled back  Leakage at TT (mW)     Slack
============== ============================== ======== ============ ====================== ==========================
vtr-trial-1    placed tile                    5,646    1,420        0.0388 to 0.0062       setup -14.23 ps unchanged
vtr-trial-2    tile after the tree, make run  5,632    305          0.1168 to 0.0837       unchanged at both corners
vtr-trial-3    placed top, LVT to RVT only    5,687    0            0.0096 to 0.0055       setup +62.4 to +24.3 ps
============== ============================== ======== ============ ====================== ==========================

In vtr-trial-2 the fresh func and shift sessions read the ECO's own figures and passed, a broken early result (setup -173.6 ps) failed the judge session, and the sign-off command's frozen check on a scratch copy of the tile configuration passed 18 of 18 items with 5,632 cells resized and nothing added, removed, moved or rerouted.
Not run: the make targets on a routed database, sign-off's own parasitics, and sign-off on a recovered layout.

Vt recovery of the signed-off tile (tile-vtr-1 to tile-vtr-3)
-------------------------------------------------------------

``make tile-vtr`` ran on the closed tile (the eco variant of tile-eco-1, signed off in tile-signoff-3) with sign-off's parasitics of that tile (``signoff run signoff/vpe_tile.toml --only parasitics``).
A trial on tile-route-3's ECO result first (vtr-trial-4, tile-signoff-2's parasitics) saved 28.3% of the standard cells' leakage at TT (0.117 to 0.084 mW) with func timing unchanged, and its shift judge failed, as did the first two runs on the signed-off tile; each failure named a cause that the next run removes:

============ ============================================================ ===================================================
Run          What the shift judge read                                     Fix in the next run
============ ============================================================ ===================================================
vtr-trial-4  shift setup 6.408 ps against the closed tile's 6.778 ps      cells of shift paths under a margin kept (88 cells)
tile-vtr-1   shift setup 6.778 ps against 10 ps (closed tile 11.50 ps)    registers kept, and every cell on those paths' nets
tile-vtr-2   the same, with 343 cells kept (paths within twice a margin)  func session keeps 17 ps of setup (see below)
============ ============================================================ ===================================================

Both runs on the signed-off tile saved 28.0% of the standard cells' leakage at TT (0.1185 to 0.0853 mW, the script's own sum) with func timing within its margins, and both lost the shift judge on output ports.
The swaps are chosen in func, and every port budget counts from the mean clock arrival, whose nearest register differs between the modes: on this tile the shift reference arrives 6.3 ps earlier, so every output path reads 6.3 ps less slack in shift than in func (``res_data[36]``: 44.36 ps in func and 38.06 ps in shift on the closed tile, 13.01 and 6.71 ps after tile-vtr-2).
tile-vtr-3 keeps 17 ps of setup in the func session that chooses the swaps, and the judges keep 10 ps in each mode.
It passed both judges and wrote the vtr variant with its GDS, from which the closed views were written (``make tile-closed-abstract``; their LEF equals the globally routed tile's, ``make tile-closed-views-check``):

================================== ====================== ======================
Figure (ECO sessions, SPEF of      closed tile            tile-vtr-3
tile-signoff-3's layout)           (tile-eco-1)
================================== ====================== ======================
Leakage of the standard cells, TT  0.1185 mW              0.0854 mW (-27.9%)
RVT cells                          27,905 (77.4%)         32,458 (90.1%)
LVT cells                          2,606 (7.2%)           1,309 (3.6%)
SLVT cells                         5,526 (15.3%)          2,270 (6.3%)
RVT / LVT / SLVT area (um2)        5,357 / 235 / 774      5,822 / 152 / 391
func setup, SS / FF (ps)           +5.13 / +63.21         +5.14 / +63.21
func hold, SS / FF (ps)            +5.52 / +0.42          +5.52 / +0.42
shift setup, SS (ps)               +11.50                 +11.50
shift hold, SS / FF (ps)           +1.82 / +2.99          judged within margins
Cells added, moved or rerouted                            0
================================== ====================== ======================

It made 7,809 swaps in three rounds (5,416, 2,328 and 65; a cell may step twice, SLVT to LVT to RVT), in 26 minutes for the swap session on twelve threads.
Clock cells (2,427), registers and latches (9,040) and 183 cells on shift paths kept their flavour.
The leakage here is the script's sum over the standard cells at TT with two corners loaded; the sign-off power check's own figure on the workload is in *Sign-off runs*.
The script counts cells by threshold itself, as ``flow/scripts/vt_share.tcl`` also does for ``make vt-share``, which judges the specification's mix.


Flat timing's port reference (flat-ref-1)
-----------------------------------------

``flow/scripts/flat_timing.tcl`` now defines ``vpe_port_reference``, which ``constraints/vpe_cluster.sdc`` calls in place of the sign-off helper's ``at_mean_arrival`` where it is defined: it takes the helper's own clock latencies, keeps the registers outside ``u_pe0`` to ``u_pe7``, and ranks them by their distance from the mean as the helper does.
On a level with no tile (the signed-off tile of tile-vtr-signoff-4, its final netlist and SS parasitics, ``constraints/vpe_tile.sdc`` in func, a scratch ``sta`` session), it chose the register that the helper chose::

    helper chose: clk,picker.slot[2].forward_count[1]$_SDFF_PP0_/CLK
    flat_timing: clk ports referenced to picker.slot[2].forward_count[1]$_SDFF_PP0_/CLK (9040 registers outside the tiles, mean 213.5, off 0.00 ps)

The script also stops when the SDC chose its reference with the helper's own mean (a reference among the tiles' registers); that stop has not been seen on a flat run yet, since no top of this flow is signed off, and the SDC of the run above, which calls the helper, is the input it must reject.
Flat timing of a top with this reference has not run yet.

Run flat-6 (flow of commit 3d7d71f, ``make flat-timing SIGNOFF_CLUSTER_OUT=build/signoff/vpe_cluster``, 06:27 to 06:40) timed the closed top of cluster-signoff-6 with the recovered tile of tile-vtr-signoff-4, with the ports referenced among the top's own registers::

    flat_timing: clk ports referenced to u_drain_merge/pe_buffer[3].slot[1].data[29]$_DFF_P_/CLK (13325 registers outside the tiles, mean 572.4, off 0.00 ps)
    flat_timing: setup WNS 17.5 ps TNS 0.0 ps, hold WNS 7.1 ps TNS 0.0 ps
    flat_timing: PASS (func, slow)
    flat_timing: setup WNS 148.6 ps TNS 0.0 ps, hold WNS -5.4 ps TNS -7.5 ps
    flat_timing: FAIL (func, fast)
    flat_timing: setup WNS 413.3 ps TNS 0.0 ps, hold WNS 25.8 ps TNS 0.0 ps
    flat_timing: PASS (shift, slow)
    flat_timing: setup WNS 678.9 ps TNS 0.0 ps, hold WNS 1.7 ps TNS 0.0 ps
    flat_timing: PASS (shift, fast)

The mean at SS, 572.4 ps, is sign-off's own mean clock arrival of the same top through the tile views (cluster-signoff-6), and the ``drain_ready`` setup miss of flat-4 is gone: func at SS passes with 17.5 ps.
Sign-off through the views reads -7.72 ps on ``scan_out[1]`` at SS, which flat timing passes; why the two readings of that output differ was not traced.
The fast corner's hold miss in func (-5.4 ps, TNS -7.5 ps) is sign-off's (-5.37 ps on 4 endpoints, 7.55 ps in all), the scan path in fill distribution stage 2.

Own checks on the top of the core reset change (flat-7, scan-sim-top-6)
-----------------------------------------------------------------------

``make signoff-checks`` (commit 1293381, 03:47 to 04:15 UTC) ran on the recovered top of cluster-vtr-signoff-5 (the RTL of commit db84850, routed top cluster-route-7) with the recovered tile of tile-vtr-signoff-5, and failed on flat timing and the top's clock report::

    flat_timing: clk ports referenced to u_drain_merge/pe_buffer[3].slot[5].data[131]$_DFF_P_/CLK (13327 registers outside the tiles, mean 578.8, off 0.01 ps)
    flat_timing: func at the slow corner   setup WNS -10.8 ps TNS -10.8 ps, hold WNS -5.2 ps TNS -14.8 ps    FAIL
    flat_timing: func at the fast corner   setup WNS 117.7 ps, hold WNS -11.1 ps TNS -54.6 ps                FAIL
    flat_timing: shift at the slow corner  setup WNS 436.7 ps, hold WNS 22.8 ps                              PASS
    flat_timing: shift at the fast corner  setup WNS 701.2 ps, hold WNS -11.1 ps TNS -31.1 ps                FAIL
    scan_sim: PASS, 8 chains of vpe_tile
    scan_sim: PASS, 9 chains of vpe_cluster
    xcheck: PASS
    vt_share: RVT 90.07%, SLVT 6.30% (tile); RVT 91.15%, SLVT 0.00% (top)    PASS
    clock_report: clk slow skew 31.28 ps, fast 20.74 ps, at most 58.80 ps (tile)    PASS
    clock_report: clk slow skew 275.54 ps, fast 166.11 ps, at most 58.80 ps (top, every register, wires estimated from global routing)    FAIL
    signoff-checks: FAIL: flat-timing clock-cluster

Flat timing (flat-7) reads the FF hold misses that sign-off reads (-11.1 ps, the drain merge's PE 5 clock gates) and a slow-corner setup miss of -10.8 ps, where sign-off reads -51.73 ps on ``scan_out[2]``: the two take their port reference from different registers (sign-off's helper from the mean over the registers it sees, flat timing from the top's own registers), and the 5.2 ps hold miss at SS is flat timing's alone.
The top's clock report judges the spread over every register against the port registers' limit, which the plan gives the top only as an aim (50 ps); the top missed it in earlier passes too (245.2 ps over every register in cluster-signoff-6), since the balance evens each gated group at its mean and not each register.
Both failures stand as listed misses.

Run flat-8 (``make flat-timing``, 05:58 to 06:15 UTC) timed the recovered top of cluster-vtr-signoff-6 (the repair variant after cluster-vtr-7) with the recovered tile of tile-vtr-signoff-5 flat, and passed in every session::

    flat_timing: func slow   clk ports referenced to u_chain3/tail_data[110]$_DFF_P_/CLK (mean 574.8)   setup WNS 11.4 ps, hold WNS 5.1 ps     PASS
    flat_timing: func fast   clk ports referenced to u_chain1/previous_credit_valid$_SDFF_PN0_/CLK       setup WNS 146.7 ps, hold WNS 0.3 ps    PASS
    flat_timing: shift slow  setup WNS 436.4 ps, hold WNS 26.5 ps    PASS
    flat_timing: shift fast  setup WNS 701.0 ps, hold WNS 0.4 ps     PASS

Flat timing passes ``scan_out[2]``'s setup at SS where sign-off reads -30.39 ps: the output budget counts from the register nearest the mean clock arrival, which is ``u_chain3/tail_data[110]`` here and ``u_chain6/head_data[53]`` in sign-off; how much of the difference the reference accounts for was not read. The other own checks (scan shift, clock report) were not run on the repaired top.
