Sonorant-VPE specification
==========================

Sonorant-VPE is the vector PE cluster of the CGRA inference accelerator.
It holds eight PEs, each a hardened copy of the tile ``vpe_tile``, in a top level ``vpe_cluster`` that also holds one 256 x 128 operand SRAM per PE.
Each PE runs six hardware contexts (the default of ``CONTEXTS``), and a context issues a 16-lane INT8 operation when both of its input queues hold a token and its output holds a credit.
The cluster is built on ASAP7 for 850 MHz at the slow corner.
What is seen at the ports and registers is given in *Sonorant-VPE interface*, which you read beside this specification for register-level detail.

Levels, clocks and modes
------------------------

=============== ==================== ==================================================================
Item            Name                 Description
=============== ==================== ==================================================================
Top level       ``vpe_cluster``      tiles, SRAMs and feeders, chain, drain merge, fill, APB
Hardened tile   ``vpe_tile``         one PE, instantiated as ``u_pe0`` to ``u_pe7``
Core clock      ``clk``              850 MHz (1.176 ns), in both levels
APB clock       ``pclk``             200 MHz (5.0 ns), asynchronous to ``clk``, top level only
Core reset      ``rst_n``            active low, asynchronous at the pin, synchronized on ``clk``
APB reset       ``presetn``          active low, asynchronous at the pin, synchronized on ``pclk``
Scan enable     ``scan_en``          0 in ``func``, 1 in ``shift``
SRAM            ``fakeram_256x128``  kit macro of 16.72 x 84.0 um, all pins on one long edge on M4,
                                     typical timing view only
=============== ==================== ==================================================================

====== =========== ============ ============= =====================================================
Mode   ``scan_en`` ``clk``      ``pclk``      What is timed
====== =========== ============ ============= =====================================================
func   0           1.176 ns     5.0 ns        every functional path, port budgets, crossings
shift  1           10 ns        10 ns         scan shift paths through every chain
====== =========== ============ ============= =====================================================

Each reset pin enters its own domain through a reset synchronizer (``vpe_reset_sync``) of two flops and reaches the logic as a synchronous reset.
The kit's scan flops have no asynchronous reset, so no flop past the synchronizer is reset asynchronously.
The top holds the synchronized core reset low for at least two cycles, since a pulse that the synchronizer sees at one edge alone would leave the top's ready and valid outputs, which take the reset one cycle early, out of step with the state behind them.
The top registers that reset once more for its own state and each tile, and drives it to the tile's ``rst_n``, so the tile has no asynchronous input.
Hold ``rst_n`` low for at least 4 ``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles, with both clocks running.
While the logic behind a port is in reset, its ready or valid output is low and the port accepts nothing.
The effect of each reset at the ports is listed in *Sonorant-VPE interface*, section Resets.
A reset of one domain leaves the other running, as described under `APB slave and configuration bus`_.

PE tile
-------

A tile holds the contexts, a picker that issues one context per cycle, the datapath pipeline P0 to P5 and a register at every port.
It is timed on ``clk`` alone.
Every output is driven from a flop and every input goes straight to a flop, so a path across the tile edge is flop to flop through the top's own logic.

Contexts
~~~~~~~~

You set the number of contexts with the parameter ``CONTEXTS`` (default 6, legal 6 to 12).
The default comes from the first synthesis of the tile, as given under `Size`_.
All eight tiles are one layout, so the value is the same in every PE.
Context indices are 4 bits wide on every port, whatever ``CONTEXTS`` is.
Each context owns:

* an entry of the context table, with the fields of *Sonorant-VPE interface*, section Context registers,
* a three-level loop address generator,
* an A queue and a B queue of four 128-bit entries,
* a forward credit count, used when it forwards its results,
* an INT32 accumulator and a 14-bit reduction count.

Context ``c`` addresses only its own region of the bank, which is ``floor(256 / CONTEXTS)`` rows starting at ``c * floor(256 / CONTEXTS)``.
That is 42 rows at the default of 6 and 21 at 12.

Picker and issue
~~~~~~~~~~~~~~~~

A context is ready when it is running and its A count, its B count and its output credit count are all non-zero.
The output credit is the PE's pooled drain credit count for a context with ``DST`` 0, and the context's own forward credit count for ``DST`` 1.
The picker keeps a registered non-zero flag beside each count, so readiness is an AND of flops.
In one cycle (P0) it forms readiness for every context, picks the first ready context after the one that issued last (round-robin), and updates every count from the grant and from the arrivals of that cycle.
The grant is registered one-hot, and P1 uses it to select the queue heads and the context's table fields.
Neither the 128-bit queue multiplexers nor the address generators sit in the pick cycle.

An issue pops one A token and one B operand.
It takes a credit only when it writes a result, which is the last ``DOT`` step of a reduction and every elementwise operation, because the other ``DOT`` steps leave the output untouched.
A context still needs a non-zero credit count for every issue.
The PE issues nothing in the cycle after its read request was refused (see `Bank feeder`_).

The picker is the tile's critical path.
At ``CONTEXTS`` 12 it forms 12 readiness terms, a 12-way pick and three count updates for each context in one period of 1.176 ns, and its grant fans out to the table multiplexers and the address generators in the next cycle.

Queues
~~~~~~

The A queue holds tokens from the chain.
A context with ``SRC`` 0 receives a copy of every activation token that its PE accepts while it runs.
A context with ``SRC`` 1 receives the results that the previous PE forwards to it, each stored with the 4-bit index of the sending context, which goes back with the credit.

The B queue holds operand rows read from the PE's bank at the addresses that the context's address generator produces.
A context owes four reads when it is enabled and one more for every issue, so it keeps four operands read or in flight.
Each cycle a round-robin read arbiter in the tile takes one context that owes a read and loads its row into the read request register.
A refused request stays on ``rd_req_*``, and a read chosen meanwhile waits in a one-entry skid behind it.
Reads of one PE return in request order, so the tile keeps the context index of each outstanding read in an 8-entry FIFO and writes each returning row to the B queue that it names.

Each queue entry is written through its own clock gate (``vpe_clock_gate``).
The kit has no flop with an enable, and a hold multiplexer would cost one cell for every flop of the queues.

Address generator
~~~~~~~~~~~~~~~~~

The generator walks the loop nest of *Sonorant-VPE interface*, section Regions and addresses.
It counts the three loop levels incrementally and adds ``STRIDE0``, ``STRIDE1`` or ``STRIDE2`` to the 8-bit offset according to which loops wrap, with one adder and no multiplier.
The physical row is the start of the context's region plus the offset.
An offset of the region size or more sets ``ERR_REGION`` and starts a disable before that row is requested.
When the outer loop wraps, the nest starts again at ``BASE``, and it repeats until the context is disabled.

The generator advances once for each read.
While its context sends no read, the generator is held behind its own clock gate.
``COUNT0`` and the reduction count are 14 bits, so a ``DOT`` reduction can reach both INT32 limits.
It takes 8,192 steps of 16 x (-128 x -128) to reach 2^31 - 1, and 8,257 steps of 16 x (-128 x 127) to reach -2^31.

Datapath pipeline
~~~~~~~~~~~~~~~~~

===== ==================================================================================
Stage Work
===== ==================================================================================
P0    readiness, round-robin pick, count updates
P1    A head, B head and table fields selected by the registered grant
P2    16 signed INT8 x INT8 products, or the elementwise result
P3    16 products summed to a 20-bit value
P4    accumulator read, saturating INT32 add, write back
P5    result into the output register on ``res_*``
===== ==================================================================================

The operations and their saturation are defined in *Sonorant-VPE interface*, section Operations.
When the reduction count reaches ``COUNT0``, the issue is marked as writing a result, and in P4 the saturated sum goes to the result while the accumulator restarts from zero.
Elementwise results pass P3 and P4 unchanged, so every result leaves in issue order with the same latency.
The accumulator is read and written in P4 alone, so back-to-back issues of one context need no bypass.

Results, forwarding and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A result leaves the P5 register on ``res_*`` with its destination (``res_drain``, ``res_ctx``) and the index of the sending context (``res_src``).
The chain stage in the top passes it to the drain merge, or after one register to ``fwd_in_*`` of the next PE.

A forwarding context holds four credits for the A queue of context ``DST_CTX`` in the next PE, loaded at enable.
The receiving PE returns the credit, with the stored sender index, when the token leaves the A queue by issue, flush or drop, so the credit goes back to the sending context alone.
A forwarded token that reaches a context that is not running is dropped, and its credit is returned.
A forwarded token that reaches a running context with ``SRC`` 0 is dropped with its credit returned, and that context fails with ``ERR_STRAY``.
You therefore enable a receiving context before its sender, and disable the sender before the receiver.

The drain merge keeps six entries for each PE.
The PE's pooled drain credit count is zero after reset, and the merge then returns six credits, and one more for every entry that leaves.
The drain depth is therefore set in the top alone.

Credits are end to end, so the forward and drain paths never push back between stages, and ``res_valid`` and ``fwd_in_valid`` have no ready.

Configuration
~~~~~~~~~~~~~

The top turns every APB access to a PE into a one-cycle access on ``cfg_*``, with ``cfg_sel`` to that tile alone.
A write takes effect at the second edge after the ``cfg_sel`` cycle, and read data is on ``cfg_rdata`` from the second cycle after it.
Context fields 2 to 9 can be written only while the context is idle, and any other write to them is ignored and sets ``IGNORED``.

A write of 1 to ``ENABLE`` of an idle context checks its destination.
If the check passes, the context starts from loop position zero with empty queues, a cleared accumulator, a cleared reduction count and four forward credits.
It joins the activation accept rule at once and receives the tokens that its PE takes from the edge after the write takes effect.

A write of 0 to ``ENABLE``, or a configuration error while running, starts a disable.
The context stops issuing and reading, and leaves the accept rule, in that cycle.
The disable completes when none of its operations is left in the pipeline, none of its reads is outstanding and, for a forwarding context, all four forward credits have come back.
The tile then flushes the A and B queues, returns one credit upstream for each forwarded token flushed, clears the address generator and the accumulator, and sets ``IDLE``.
Until ``IDLE`` is set, the context's forward destination stays reserved, so no other context of the PE can be enabled onto it.

The tile has no parameter that tells PE 7 from the others.
While ``rst_n`` is low, the tile loads its ``LAST`` flag from ``cfg_sel``, and the top holds ``cfg_sel`` high at PE 7 alone during reset.
A forwarding context enabled in PE 7 fails with ``ERR_DEST_LAST``.

Cluster top
-----------

=========================== ======================= ===============================================================
Unit                        Module                  Work
=========================== ======================= ===============================================================
bank feeder, one per PE     ``vpe_bank_feeder``     read hold, bank address register, read against fill
                                                    arbitration, fill write register, bank data register,
                                                    SRAM wrapper ``vpe_sram``
chain stage, one per PE     ``vpe_chain_stage``     activation hop with a 2-entry skid, result routing,
                                                    forward credit return
drain merge                 ``vpe_drain_merge``     six entries per PE, round-robin onto ``drain_*``, drain credits
fill distribution           ``vpe_fill_dist``       input register, bank decode, pipelined bus along the SRAM row,
                                                    fill-pending counts
APB slave                   ``vpe_apb_slave``       ``pclk`` registers, request toggle, reset flags
configuration bus           ``vpe_cfg_bus``         ``clk`` side of the handshake, cluster registers, tile selects
synchronizers               ``vpe_sync``,           two-flop synchronizer, reset synchronizer
                            ``vpe_reset_sync``
=========================== ======================= ===============================================================

Bank feeder
~~~~~~~~~~~

Each bank's feeder sits between the tile's operand port and the SRAM.
In each cycle the bank address register takes the read on ``rd_req_*``, or a fill write when no read is waiting.
A fill word that has waited 16 cycles takes the next cycle even against a read.
The SRAM latches the address in the following cycle, and the bank data register beside the ``rd_out`` pins captures the row, which goes to the tile's ``rd_rsp_*``.

A read that loses the bank to a forced fill waits in the feeder.
The feeder drives ``rd_req_ready`` from a flop and holds it low while a read waits, so the tile keeps its next request on the port.
A forced fill lowers ``rd_req_ready`` for one cycle at a time, because the next fill word at the feeder starts its wait from zero.
The tile issues nothing in the cycle after a refusal, and the skid behind its request register holds the one read chosen meanwhile, so no request is lost or sent twice.

The fill distribution keeps one count per bank.
It adds one when the fill port accepts a word for the bank, and the feeder takes one away when it writes a word into the SRAM.
``FILL_PENDING[b]`` is 1 while the count of bank ``b`` is not zero, so it also covers words that are still on the fill bus.
A read of a row with a fill pending returns the old or the new word, so you wait for the bank's bit to clear before you enable a context on refilled rows.

Chain stage
~~~~~~~~~~~

Stage ``i`` sits at the chain-in edge of PE ``i``.
It takes each activation token from stage ``i-1`` (stage 0 from ``act_*``) into a 2-entry skid with a registered ready.
It offers the token to tile ``i`` and to stage ``i+1``, and retires it once both have taken it.
Stage 7 offers it to tile 7 alone.

Stage ``i`` also carries the results of PE ``i-1``.
A forwarded result goes to ``fwd_in_*`` of PE ``i`` after one register, and a drained result goes to the drain merge.
The stage returns the forward credits of PE ``i`` to PE ``i-1`` through one register.
Stage 0 ties off the forward inputs of PE 0, and the results of PE 7 all go to the drain merge.

The tile drives ``act_in_ready`` from a flop.
It sets it for the next cycle only when every running context with ``SRC`` 0 will still have a free A entry after the token in its input register and the token that may be accepted now are counted.
A PE with no running stream-fed context takes every token and drops it.
A context that is disabled, disabling or failed never holds up the stream.
``act_ready`` therefore follows the slowest PE, delayed by the chain.
Because every stage has a registered ready and a 2-entry skid, the chain carries one token per cycle while no PE holds it.

Drain merge
~~~~~~~~~~~

The merge keeps a 6-entry buffer for each PE, each entry holding a 128-bit result and its 4-bit context index.
Each entry is written through its own clock gate.
The merge moves results round-robin over the PEs into a three-entry output queue, whose head drives ``drain_*`` with ``drain_tag`` set to ``{pe, context}``.
Results of one PE leave in issue order.
From the fourth cycle after the top's reset ends, the merge returns six drain credits to each PE, and afterwards one for each result that moves into the output queue.
When ``drain_ready`` stays low, each PE stops after six to nine results.

Fill distribution
~~~~~~~~~~~~~~~~~

The fill port has an input register with ``fill_ready`` from a flop.
The bank is decoded from ``fill_addr[10:8]``, and the word travels west to east along the SRAM row on a pipelined bus to the eight feeders.
The input register releases a word only when its bank has no earlier word on the bus or at its feeder, so the words for one bank are written in order, and a word for such a bank holds up the words behind it.

APB slave and configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB slave registers each access on ``pclk`` and sends it to the core domain by a request toggle.
The configuration bus sees the toggle through a two-flop synchronizer, makes the access on ``cfg_*`` or on its own registers (``ID`` and ``FILL_PENDING``), and answers with an acknowledge toggle, which reaches the slave through a two-flop synchronizer.
The slave holds address and write data stable from the request until the acknowledge returns, and the configuration bus holds read data stable until the next request, so these buses cross without synchronizers.
The configuration bus starts no new access to a tile within three cycles of the last.
An access to an unmapped address ends with PSLVERR at once, without a handshake.

Each reset also reaches the other domain.
A reset sets a flag in its own domain, which is synchronized into the other domain and echoed back, and the flag clears only when the echo has returned.
While any flag or echo is set, both toggles and their synchronizers are held clear.
The slave answers PSLVERR without a handshake while either reset is in effect or a flag has not cleared, and it ends an access that waits for the core with PSLVERR when a core reset arrives.
Both ends of the handshake are clear before either is released, so a reset pulse of any width that its synchronizer sees cannot replay an access.
The outcome of every access that meets a reset is listed in *Sonorant-VPE interface*, section Configuration handshake and resets.

Synchronizers
~~~~~~~~~~~~~

========================================== ============= ============= ======================
Signal                                     From          To            Synchronizer
========================================== ============= ============= ======================
``rst_n`` pin                              pin           ``clk``       ``vpe_reset_sync``
``presetn`` pin                            pin           ``pclk``      ``vpe_reset_sync``
request toggle                             ``pclk``      ``clk``       ``vpe_sync``
acknowledge toggle                         ``clk``       ``pclk``      ``vpe_sync``
core reset flag, echo of the APB flag      ``clk``       ``pclk``      ``vpe_sync``
APB reset flag, echo of the core flag      ``pclk``      ``clk``       ``vpe_sync``
address, write data                        ``pclk``      ``clk``       none, held stable
read data, response                        ``clk``       ``pclk``      none, held stable
========================================== ============= ============= ======================

Operand round trip
------------------

A read takes the six register stages of *Sonorant-VPE interface*, section Operand round trip.
From the read request register to the B queue write the trip is five cycles without contention, within the six that the input queue and the credits are sized for.

Counted from a grant in cycle ``t``, the registered grant in cycle ``t + 1`` adds the owed read, the read arbiter loads the request register at the end of cycle ``t + 2``, and the request is on the port in cycle ``t + 3``.
The row is written into the B queue five cycles later, and the picker sees it in cycle ``t + 8``.
With four contexts running, each issues about every fourth cycle.
A grant at ``t`` leaves three operands that last until ``t + 12``, so its replacement is needed by ``t + 16`` and arrives eight cycles early.
A single context is limited by this loop to four issues every eight cycles, 0.5 issues per cycle, which is twice its share with four contexts.
The PE makes one read for each issue, and a read wins the bank against a fill that has waited less than 16 cycles, so the read port never limits the issue rate while fills are idle.

Throughput
----------

The sustained workload runs four ``DOT`` contexts per PE, all fed from the stream, with their buffers loaded beforehand, and needs 0.9 issues per PE per cycle.
Each context then needs 0.225 issues per cycle, and 0.25 if the PE issues every cycle.
The picker can issue in every cycle in which a context is ready, so the rate is set by the supply of A tokens, B operands and credits.

Every accepted token feeds one issue of each of the four contexts, so a PE at 0.9 issues per cycle takes 0.225 tokens per cycle from the stream, and the chain carries up to one.
The B operands arrive eight cycles ahead of need, as derived above.
The drain credits are covered by the drain loop below.
The issue rate therefore holds across ``CONTEXTS`` 6 to 12, because the workload uses four contexts and the smallest region (21 rows at 12) holds a reduction of 16 rows.
The testbench measured 999 issues per 1000 cycles in the slowest PE at ``CONTEXTS`` 6 (bench run on commit 50ae1e4), as it had at 8 (bench run on commit eba0302).

Forward credit loop
~~~~~~~~~~~~~~~~~~~

A forwarding context spends a credit in P0 and gets it back when the receiving PE pops the token.

====== ========================================================================
Cycle  Event
====== ========================================================================
0      sender granted in P0, credit taken
6      result in the sender's P5 register, on ``res_*``
7      result in the chain stage register, on ``fwd_in_*``
8      token in the receiver's input register, counted
9      receiver granted, token popped (at the earliest)
10     receiver's registered grant selects the sender index
11     sender index in the receiver's pop register
12     credit counted in the receiver's credit return
13     credit on ``fwd_crd_out_*``
14     credit in the chain stage register
15     credit in the sender's input register, counted
16     credit spent again (at the earliest)
====== ========================================================================

The loop takes about 16 cycles when the receiver pops at once.
Four credits then carry a forwarding context at 4 / 16 = 0.25 issues per cycle, against the 0.225 that it needs in a PE of four contexts at 0.9.
The loop may grow to 17 cycles, including the wait of the token in the receiver's A queue, before the rate falls below 0.225.
Each register added to this loop costs about 6% of a forwarding context's rate.

Drain credit loop
~~~~~~~~~~~~~~~~~

====== ========================================================================
Cycle  Event
====== ========================================================================
0      context granted in P0, drain credit taken
6      result on ``res_*``
7      result in the merge's buffer entry
8      merge grant selects the entry, entry freed
9      result in the output queue, on ``drain_*``, credit counted in the merge
10     credit on ``drn_crd_in``
11     credit in the tile's input register, counted
12     credit spent again (at the earliest)
====== ========================================================================

The loop takes about 12 cycles, so six entries let one PE drain at most 0.5 results per cycle.
Elementwise results drained on every issue are limited to that rate in one PE, and the drain port carries one result per cycle for the cluster.
When four contexts end a reduction together, they take four credits, and the two left keep the other issues going while the merge drains.

Eight PEs at 0.9 issues per cycle with reductions of ``L`` steps make 7.2 / ``L`` results per cycle, which the drain port carries when ``L`` is 8 or more.
The sustained ``DOT`` figure of 0.9 issues per PE per cycle is therefore stated for reductions of 8 steps or more.
The sustained workload uses reductions of 16 steps, which make 0.45 results per cycle for the cluster and 0.056 for each PE.

Size
----

Each level was first sized from a count of flops by unit, and its first synthesis gives the figures below.

Tile
~~~~

The tile was planned at 24,000 cells, about 9,500 flops beside 14,500 other cells, mainly the two 128-bit queue head multiplexers, the 16 multipliers with the adder tree, the hold multiplexers of the table fields and the register read multiplexer.
Its flops, counted by unit at ``CONTEXTS`` 6:

============================================================= ============ ==============
Unit                                                          Per context  ``CONTEXTS`` 6
============================================================= ============ ==============
A queue (four 132-bit entries, pointers, count)               540          3,240
B queue (four 128-bit entries, pointers, count)               524          3,144
accumulator                                                   32           192
context table and status                                      79           474
address generator and reduction count                         54           324
credit counts, owed reads, flags                              12           72
pipeline registers P0 to P5                                                960
port registers                                                             480
read order FIFO, request skid, credit return, ``ISSUE_COUNT``              190
Total                                                                      9,076
============================================================= ============ ==============

The flops come to about 1,630 + 1,240 x ``CONTEXTS``.
Synthesis gave 11,538 flops at 8 contexts (run tile-synth-1) and 9,032 flops with 55 clock gates at 6 (run tile-synth-2), close to this count.

The other cells were underestimated.
At 8 contexts the tile came to 41,099 cells (run tile-synth-1), 71% over the planned size, mainly because the A and B queues hold 8,192 storage flops at 8 contexts and their head selection takes about 7,000 cells.
Reaching 24,000 cells would take about three contexts, below the legal range, so ``CONTEXTS`` is set to 6, the legal value nearest the planned size.
At 6 contexts the tile has 33,938 cells (run tile-synth-2).
The planned size of the tile is therefore corrected to about 34,000 cells at ``CONTEXTS`` = 6.
The queues' storage and head selection, which the first estimate took as about 2,000 cells per context, make the difference.
The sign-off command's size check allows 1.5 times the specification's setting of 48,000 cells, and the tile passes it.

Top
~~~

The top's own logic has 32,029 cells, 13,542 flops and 82 clock gates (run cluster-synth-1), against an estimate of 20,000 cells.
The planned size of the top's own logic is therefore corrected to about 32,000 cells.
The specification's setting of 28,000 cells is the planned size, not a ceiling, and the sign-off command's size check allows 1.5 times it (42,000), which the top passes (run cluster-signoff-2).
In that run the drain merge alone takes 14,772 cells and 6,941 flops, because its buffers of six entries for each of eight PEs hold over half of the top's flops.
The kit's scan flop has an inverted output (QN) only, so about 5,550 of the cells are inverters, one for almost every flop.
The count of every unit is given in the run record *Top placement*, section Synthesis.
The hold buffers at the SRAM inputs are added with the clock tree and are not in these counts (see `Clocking`_).

The cluster comes to 8 x 33,938 + 32,029 = 303,533 cells at synthesis.

Floorplan
---------

Tile
~~~~

The tile is a rectangle of width ``W`` and height 1.2 ``W``, sized so that the routed tile sits at 62% utilization.
The outline is derived from the routed cell area with taps at the RTL freeze, 6,467 um2 (run tile-route-2), which needs a core of about 10,430 um2 at 62%.
With a core margin of 0.54 um, the width snapped to whole sites and M5 tracks and the height to row pairs, the outline is 94.176 x 112.860 um.
The signed-off tile sits at 61.6% utilization (run tile-signoff-3).

=========================== ============== ==============================================================
Edge (orientation R0)       Layers         Ports
=========================== ============== ==============================================================
north, facing the SRAM row  M5             operand, result, configuration, with ``clk``, ``rst_n`` and
                                           ``scan_en`` at the middle
west                        M4             activation in, forwarded results in, forward credits out,
                                           scan in
east                        M4             scan out
south                       none
=========================== ============== ==============================================================

The side pins are on M4 alone, because with pins on both M4 and M6 the R180 copies of the tile in the top could not have every pin on a track.
Signal routing in the tile stops at M6.
The tile's power pins are its M6 straps.

Top
~~~

The tiles sit in two rows of four, with the SRAM and feeder row between them.

.. code-block:: text

                                               north
    +----+-------------------+----+-------------------+----+-------------------+----+-------------------+----+
    |    |     PE7 (R180)    | S7 |     PE6 (R180)    | S6 |     PE5 (R180)    | S5 |     PE4 (R180)    | S4 |
    |    |                   |    |                   |    |                   |    |                   |    |
    +----+-------------------+----+-------------------+----+-------------------+----+-------------------+----+
    |    |                   |    |                   |    |                   |    |                   |    |
    | W  | SRAM7 F7 F0 SRAM0 |    | SRAM6 F6 F1 SRAM1 |    | SRAM5 F5 F2 SRAM2 |    | SRAM4 F4 F3 SRAM3 | E  |
    |    |                   |    |                   |    |                   |    |                   |    |
    +----+-------------------+----+-------------------+----+-------------------+----+-------------------+----+
    |    |                   |    |                   |    |                   |    |                   |    |
    | S0 |      PE0 (R0)     | S1 |      PE1 (R0)     | S2 |      PE2 (R0)     | S3 |      PE3 (R0)     |    |
    +----+-------------------+----+-------------------+----+-------------------+----+-------------------+----+
                               south: act_*, APB, clocks, resets, scan

    W and E are the west and east channels, with fill_* on the west edge and drain_* on the east edge.
    S0 to S7 are the chain stages and F0 to F7 the bank feeders.

The bottom row holds PE 0 to PE 3 from west to east in R0, with their SRAM-side edges facing north.
The top row holds PE 4 to PE 7 from east to west in R180, with their SRAM-side edges facing south.
The chain therefore snakes through the cluster.
The activation stream enters at the south-west corner, reaches chain stage 0 in the west channel and PE 0's west edge, runs east along the bottom row, turns up the east channel at stage 4 and runs west through the top row to PE 7.
Stage ``i`` sits at the mouth of the channel on the chain-in side of PE ``i``, next to the SRAM row.
The west channel also carries PE 7's scan outputs down to the south pins and the tie-offs of PE 0's forward inputs.

Column ``c`` of the SRAM row, between PE ``c`` and PE ``7-c``, holds SRAM ``7-c`` at its west side (R180, pins facing east) and SRAM ``c`` at its east side (R0, pins facing west), with the two bank feeders between the pin edges.
The read data pins (``rd_out``, the lower 37 um of the macro in R0) of each SRAM then face its own tile.
The fill bus and the drain merge run west to east along the SRAM row, between the fill pins and the drain pins.

The tile owns M1 to M6, and the top can cross a tile only on M7.
Every tile edge with pins therefore faces a channel.
Channels between tiles, beside the SRAM row, at the west and east edges and along the south edge are plain and no wider than 10 um.
Top signals route up to M7, and M8 and M9 carry power only.

=========== ============== ===============================================================
Edge        Layers         Ports
=========== ============== ===============================================================
south       M5             ``act_*`` at the west end, APB, ``clk``, ``pclk``, ``rst_n``,
                           ``presetn``, ``scan_en``, ``scan_in``, ``scan_out``
west        M4             ``fill_*``
east        M4             ``drain_*``
north       none
=========== ============== ===============================================================

Each channel is drawn 9.808 um wide, 0.192 um under the limit, so that it stays within 10 um after the tiles and macros snap to their tracks.
The die is 4 ``W`` + 5 x 9.808 um wide, for four tiles and five channels (west, three between tiles, east).
It is 2 x 1.2 ``W`` + 84 + 4 x 9.808 um high, for two tile rows, the 84 um SRAM row, and four channels (south, two beside the SRAM row, north margin), where 1.2 ``W`` is the tile's height after snapping.
With the tile of 94.176 x 112.860 um the die is 425.744 x 348.952 um (run cluster-place-6).
Each SRAM column is as wide as a tile, which leaves 60.736 um between the two macros for the feeders and their hold buffers.
The top's own cells take 8,442 um2 in the routed top (run cluster-signoff-6), about a third of the 24,527 um2 that the SRAM row leaves beside the macros, so the die size is set by the tiles and the SRAM height.

Clocking
--------

``clk`` runs at 850 MHz in both levels, and ``pclk`` at 200 MHz in the top, asynchronous to ``clk``.
In ``shift`` both clocks run at 100 MHz.
No port of the cluster is on a divided or generated clock.
The tile's clock pin is at the middle of its SRAM-side edge.
The SRAMs' clock pins hang on the register tree beside their bank registers, not on a separate macro tree, so that the address and data registers and the macro see one clock.

The tile's tree is built from BUFx12 at SLVT, and its 55 clock gates are ICGx2 at SLVT.
The 5% derates act on the whole insertion delay, and at the slow corner they take about a tenth of the latency of both the reference register and the capturing register out of the sum of an input port's setup and hold slack.
With RVT buffers and ICGx1 gates the tree had 270 to 376 ps of insertion at the slow corner and the input ports could not meet both checks, while the SLVT tree has 180 to 242 ps (runs tile-cts-3 and tile-cts-5).
The top's tree is built from BUFx4, BUFx8 and BUFx12 at LVT, with each RTL clock gate cloned per group of about 32 registers as in the tile.
The SRAMs' clock pins leave the clock net before the tree is built and go onto the nearest leaf of the ungated register tree afterwards, because the feeders' data registers sit behind clock gates and the SRAM latches its inputs on every edge.
The tiles' clock pins get a trunk of their own from the south pin, with the same path length to every tile.
It splits between the two rows of tiles first, and each row's buffers stand in the channel between the tiles' clock pins and the SRAM row, so that no leg of the trunk crosses an SRAM, over which M6 is the only free horizontal layer (DR-24).
Each early group of the top's registers, the registers behind one leaf of the tree builder's gate tree or on one free leaf, is then padded with small buffers to the late ones, and the tiles' trunk is aligned by delay so that the tiles' registers, counted with the insertion delay of the tile's timing view (about 205 ps at the slow corner), arrive with the mean of the top's.
The padding moves a free leaf's registers and leaves the SRAM on the leaf, so each SRAM is clocked about 230 ps before its bank registers at the slow corner (cluster-signoff-3: 0.381 ns at SRAM 1's pin, 0.613 ns at its read data registers).
Its inputs gain that much hold and lose that much setup (570 ps or more of setup slack remains), and its read data must be held by buffers for the same time less the SRAM's clock to ``rd_out``.
The hold repair after the tree and after global route takes measured margins at the tiles', the SRAMs' and the read data registers' clock pins, since the flow's wire estimate reads their hold later than sign-off does (DR-24); the tiles' margin also covers the trunk legs that the router detours and flat timing's further gap at the tiles' inputs, and the tree stage's repair may use the platform's hold buffers (DR-25).
A buffer beside a tile's output pin drives the rest of the net where a setup path from the pin keeps under 30 ps after the tree's repair, and slew is repaired again on the global route's final guides (DR-25).

Setup is judged at SS, 0.63 V, 100 C with maximum RC, and hold at FF, 0.77 V, 0 C with minimum RC, with 5% OCV on cells and nets.
Setup holds at FF as well.
Setup uncertainty is 35 ps on ``clk`` and 150 ps on ``pclk``, and hold uncertainty is 8 ps on both.
The SRAM has a typical timing view only, which is derated by 10% at both corners, so its 218 ps clock to ``rd_out`` counts as 240 ps.
The bank data register therefore sits beside the ``rd_out`` pins.

Timing closes first with LVT and SLVT cells free, and a Vt recovery ECO on the closed databases then brings each level to at least 30% RVT and at most 35% SLVT cells, with setup and hold still met at both corners.

At placement, with ideal clocks and the flow's constraints, the tile meets setup with a WNS of +0.22 ps and a TNS of 0 (run tile-place-4), and the top with a WNS of +90.1 ps and a TNS of 0 (run cluster-place-3).
Before the clock tree, 917 of the top's 1,104 SRAM inputs miss hold by up to 11.0 ps (run cluster-place-3), so about one hold buffer is expected on each of them.

Timing budgets
~~~~~~~~~~~~~~

A path that crosses the tile boundary is split as follows.

============================================= ========================== ==================
Part                                          Chain, operand and credit  Configuration, reset
============================================= ========================== ==================
tile launch (clock to Q and wire to the pin)  250 ps                     250 ps
top logic and wire, pin to pin                550 ps                     550 ps
tile capture (pin to D)                       300 ps                     150 ps
setup uncertainty                             35 ps                      35 ps
capture setup and clock skew between levels   41 ps                      191 ps
period                                        1,176 ps                   1,176 ps
============================================= ========================== ==================

The chain inputs (``act_in_*``, ``fwd_in_*``) come from the chain stage at the mouth of the channel beside the tile, the operand inputs (``rd_req_ready``, ``rd_rsp_*``) from the bank feeder across the channel to the SRAM row, and the credit inputs (``fwd_crd_in_*``, ``drn_crd_in``) from registers of the next chain stage and of the drain merge.
Each is a register and at most a few hundred micrometres of buffered wire in the top, far below 550 ps, so the tile's capture side gets 300 ps there, where the read port's skid control and the drain credit count need more than 150 ps.
The configuration and reset inputs keep 150 ps, because the configuration bus reaches all eight tiles from one place.

Every tile input arrives at least 20 ps after the mean clock arrival, and every tile output holds at least 20 ps after it.
The two minimums are paired, so each level is hold-safe on its own: the tile repairs hold against an input that moves 20 ps after its clock, and the launching side, whether a tile output or a register of the top, must not change earlier.
The tile's constraints hold its launch and capture to their parts, and the budgets count from the mean clock arrival at the tile's registers.
``scan_en`` changes only while the chains shift, and sign-off holds it constant by case analysis.
The tile therefore gives it a maximum input delay of 0, so its buffer tree may take the whole period, and the top's flow leaves its setup untimed.

============== ============ ================== ===============================
Ports          Clock        External delay     Left inside the top (setup)
============== ============ ================== ===============================
``act_*``      ``clk``      470 ps in and out  671 ps
``fill_*``     ``clk``      530 ps in and out  611 ps
``drain_*``    ``clk``      530 ps in and out  611 ps
``apb_*``      ``pclk``     2.5 ns in and out  2.35 ns
============== ============ ================== ===============================

The activation ports give less delay to the outside than fill and drain, because the neighbouring cluster abuts the south edge, so the top keeps more of the period for them.
Port budgets count from the mean clock arrival at the cluster's port registers.

Crossings between ``clk`` and ``pclk``, and the paths from the reset pins to their synchronizers, are bounded to one core period (1.176 ns) with ``set_max_delay -ignore_clock_latency``, and their hold checks are dropped with ``set_false_path -hold``.
Every such path ends at a synchronizer or at a register that is read only after a synchronized toggle, so its value is never taken while it changes.

Power
-----

Static IR drop is shared between the levels because their drops add.
The tile takes 1.0% and the top 2.0%, 3.0% per rail in total (6.3 mV and 12.6 mV at 0.63 V).

The tile's grid has M1 rails with M2 followpins on every row, M5 straps and M6 straps, and the M6 straps are the tile's power pins.
The top's grid adds M7, M8 and M9 straps over the whole die.
The M7 straps land on each tile's M6 straps, and each SRAM's M4 pins are reached through M5 and M6 straps over the macro.
The top is fed at the bumps of the chip, one for each rail every 50 um in both directions, with the ``VSS`` grid offset by 25 um in x and y from the ``VDD`` grid.
Each bump is taken as a pad 16 um square over the M9 straps.
It feeds every strap of its rail that lies under it, at points 4 um apart along the strap, because a single point would force the bump's whole current through one spot of the thin M9.
``flow/scripts/cluster_bumps.tcl`` writes these points for sign-off from the top's floorplan (``make cluster-bumps``).
The committed points are 56 bumps with 420 points on ``VDD`` and 48 bumps with 330 points on ``VSS``, written from the floorplan of run cluster-route-3.

The SRAM models carry no power, so each SRAM is taken at 5 mW, 40 mW for the eight.
This figure is an estimate and is marked as one wherever it enters a result.

Test
----

The design has full scan.
Every flop is a scan flop (``SDFH*``, whose Q is inverted) except the first stages of the synchronizers, which are listed.
The project inserts scan with its own database script, because the flow's scan replacement does not work on this kit.
Every clock gate is an ``ICGx*`` cell behind ``vpe_clock_gate``, with its test enable tied to ``scan_en``, so every gated flop shifts.

=========== ========== =============================================================================
Chains      Clock      Path
=========== ========== =============================================================================
0 to 7      ``clk``    ``scan_in[k]``, the top's own ``clk`` flops, then chain ``k`` of PE 0 to PE 7
                       in chain order, then ``scan_out[k]``
8           ``pclk``   ``scan_in[8]``, the top's ``pclk`` flops, ``scan_out[8]``
=========== ========== =============================================================================

Chains never cross clock domains, and no chain ends on a synchronizer's first stage.
A lockup latch is placed wherever a chain passes between levels, which is at every tile's scan outputs and between the top's segment and PE 0.
Each tile has eight chains of 1,129 flops (run tile-place-4).
The top's chains are stitched by ``flow/scripts/cluster_scan_stitch.tcl`` after its first global placement.
It splits the top's ``clk`` flops into eight horizontal bands of equal length and runs each band in columns from east to west, so that the segment ends near PE 0's chain inputs on the west side.
In the top placed for this pass, chains 0 to 7 hold 1,663 or 1,664 of the top's 13,305 ``clk`` flops each, and chain 8 holds its 87 ``pclk`` flops.
A full load then takes about 10,700 shift cycles (8 x 1,129 + 1,664), which is 107 us at 100 MHz.

RTL freeze
----------

The RTL was frozen at commit 50ae1e4, which set ``CONTEXTS`` to 6.
The first full pass of both levels, through routing and sign-off, ran on that RTL.
A later change to the RTL needs a reason from a report, a review or a failing test, and is listed here with that reason.

=============== ================================================ ===============================================================
Unit            Change                                           Reason
=============== ================================================ ===============================================================
``vpe_cluster`` The synchronized core reset is held low for at   A ``rst_n`` pulse that the synchronizer saw at one ``clk`` edge
                least two cycles (the top only, the tile is      let a result from before the reset leave ``drain_*`` and left a
                unchanged).                                      PE with seven drain credits, so a later drain stall lost a
                                                                 result (``test=core_reset``, one-edge case).
=============== ================================================ ===============================================================

Die sizes at the freeze:

========== ===================== ==========================================
Level      Die (um)              Source
========== ===================== ==========================================
Tile       96.336 x 115.560      run tile-route-2
Top        434.384 x 354.352     run cluster-route-1
========== ===================== ==========================================
