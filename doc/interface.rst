Sonorant-VPE interface
======================

Sonorant-VPE is a cluster of eight vector PEs with one 256 x 128 operand SRAM each.
You feed it activations and SRAM fill words, set up its contexts over APB, and take the results from the drain port.
This document gives what is seen at the ports and registers of the cluster top (``vpe_cluster``) and of the PE tile (``vpe_tile``).
It is the reference for the testbench and the reference model.
Every time is in cycles of ``clk`` unless a ``pclk`` cycle is named.

Cluster ports
-------------

All ports except the APB group and ``presetn`` are timed on ``clk`` (850 MHz).
Every output is driven from a flop, and every input of a valid/ready pair goes straight to a flop.

============================ ====== ======================================================
Port                         Dir    Function
============================ ====== ======================================================
``clk``                      in     core clock
``pclk``                     in     APB clock, asynchronous to ``clk``
``rst_n``                    in     core reset, active low, asynchronous at the pin
``presetn``                  in     APB reset, active low, asynchronous at the pin
``act_valid``                in     activation token offered
``act_ready``                out    activation token taken in this cycle if valid
``act_data[127:0]``          in     16 signed INT8 lanes, lane ``k`` in bits ``8k+7:8k``
``fill_valid``               in     fill word offered
``fill_ready``               out    fill word taken in this cycle if valid
``fill_addr[10:0]``          in     ``{bank[2:0], row[7:0]}``
``fill_data[127:0]``         in     word written to the row
``drain_valid``              out    result offered
``drain_ready``              in     result taken in this cycle if valid
``drain_tag[6:0]``           out    ``{pe[2:0], context[3:0]}`` of the context that made it
``drain_data[127:0]``        out    the result (see `Operations`_)
``apb_psel``                 in     APB3 select
``apb_penable``              in     APB3 enable
``apb_pwrite``               in     APB3 write
``apb_paddr[15:0]``          in     byte address
``apb_pwdata[31:0]``         in     write data
``apb_prdata[31:0]``         out    read data, valid while ``apb_pready`` is high
``apb_pready``               out    access completes in this cycle
``apb_pslverr``              out    access failed, valid while ``apb_pready`` is high
``scan_en``                  in     scan shift enable, 0 in functional mode
``scan_in[8:0]``             in     scan chain inputs
``scan_out[8:0]``            out    scan chain outputs
============================ ====== ======================================================

A transfer on a valid/ready port takes place at a rising edge of ``clk`` where both are high.
The sender must hold valid and its data until the transfer, and ready may fall without a transfer.

Resets
------

Each reset pin is synchronized in its own domain by two flops and reaches the logic as a synchronous reset.
Hold ``rst_n`` low for at least 4 ``clk`` cycles and ``presetn`` low for at least 4 ``pclk`` cycles, with both clocks running.
A shorter pulse may be missed, but a pulse that the synchronizer sees is always acted on in full.

========================== ============================================================================
Event                      Effect
========================== ============================================================================
``rst_n`` low              Every core register returns to its reset state, the SRAM contents excepted.
                           ``act_ready``, ``fill_ready`` and ``drain_valid`` are low while the core is
                           in reset, which starts within three ``clk`` cycles after ``rst_n`` falls
                           and ends within four cycles after it rises, or within five after a
                           pulse that the synchronizer sees at one edge alone.
                           Accepted tokens, fill words and results still inside are lost.
                           The APB domain keeps running, see `Configuration handshake and resets`_.
``presetn`` low            The APB slave returns to idle and holds ``apb_pready`` low.
                           The core keeps running: activations, fills, issue and drain go on.
========================== ============================================================================

After a core reset every context is disabled and idle, every counter is zero, ``FILL_PENDING`` is zero, and each PE's pooled drain credit count is refilled by the drain merge within 16 cycles.

Activation stream
-----------------

Every accepted token is offered to all eight PEs.
A PE takes a token when every enabled context of that PE whose ``SRC`` is the stream has room for it in its A queue, and every such context receives a copy.
A PE with no enabled stream-fed context takes every token and drops it.
``act_ready`` therefore follows the slowest PE, delayed by the chain, and falls for the whole cluster while any enabled stream-fed context is full.
A disabled context, a context that is disabling and a context that has failed with a configuration error never hold up the stream.

A context that is enabled while tokens flow receives the tokens that its PE takes from the edge given under ``cfg_*`` in `Tile port timing`_.
It never receives part of a token.

Fill port
---------

Each accepted fill word is written to row ``fill_addr[7:0]`` of bank ``fill_addr[10:8]``.
Words for one bank are written in the order they were accepted.
The order between banks is free.
The port takes up to one word per cycle, and an idle bank takes one word every 4 cycles (banks 0 and 7), 5 (1 and 6), 6 (2 and 5) or 7 (3 and 4).

A bank feeder gives a fill write the SRAM only in a cycle with no PE read, except that a fill word that has waited 16 cycles at the feeder takes the next cycle.
``FILL_PENDING[b]`` is 1 from the cycle after a word for bank ``b`` is accepted at the fill port until the cycle after the last such word is written into the SRAM.

================================================ ==============================================================
Requests that meet                               Outcome
================================================ ==============================================================
A PE read and a fill write to the same row       The read returns either the old or the new word, and which one
while ``FILL_PENDING`` of the bank is 1          is free. Every read issued after ``FILL_PENDING`` reads 0 returns
                                                 the new word.
A PE read and a fill write in one cycle          The read wins, unless the fill word has waited 16 cycles.
Two fill words to one row                        The later accepted word is the one kept.
================================================ ==============================================================

To refill the rows of a context, disable it (or leave it disabled), send the words, then read ``FILL_PENDING`` over APB until the bank's bit is 0, and only then enable the context.

Drain port
----------

Each result that a context sends to the drain leaves on ``drain_*`` exactly once, tagged with its PE and context.
Results of one PE leave in the order in which they were issued.
Results of different PEs are merged round-robin, and their order is free.
``drain_valid`` and ``drain_data`` hold until the transfer.

The drain merge keeps six result entries for each PE and a three-entry output queue shared by all PEs, and returns a PE's credit when its result enters that queue.
A PE issues an operation that writes a drain result only while it holds a drain credit, so the merge never overflows and never pushes back on the PE.
When ``drain_ready`` stays low, each PE stops after six to nine results, 51 for the cluster, its stream-fed contexts fill, and ``act_ready`` falls.

APB
---

The APB port is APB3 on ``pclk``.
An access starts in the first cycle with ``apb_psel`` and ``apb_penable`` high and ends in the cycle where ``apb_pready`` is high.
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from flops.
An access that reaches a context or tile register crosses into the core domain and back, and takes at most 8 ``pclk`` cycles, the setup cycle included, at 200 MHz against 850 MHz.

Address map
~~~~~~~~~~~

``apb_paddr[1:0]`` are ignored.

=================== =================== ======================================================
``apb_paddr``       Unit                Register
=================== =================== ======================================================
``0x0000-0x1FFC``   PE ``p`` (0 to 7)   ``p * 0x400 + register_address * 4``
``0x2000``          cluster             ``ID`` (read only, ``0x56504501``)
``0x2004``          cluster             ``FILL_PENDING`` (read only, bits 7:0 by bank)
``0x2008-0x23FC``   cluster             read as 0, writes ignored
``0x2400-0xFFFC``   none                PSLVERR
=================== =================== ======================================================

A PE's ``register_address`` is 8 bits, ``{index[3:0], field[3:0]}``.
Index ``c`` below ``CONTEXTS`` selects context ``c``, index 15 selects the tile registers, and any other index reads 0 and ignores writes.
A field that the tables below do not list reads 0 and ignores writes.
So the MODE register of context 3 in PE 5 is at ``0x1400 + 0x30 * 4 + 2 * 4 = 0x14C8``.

Context registers
~~~~~~~~~~~~~~~~~

===== ========= ====== ==== =============================================================================
Field Name      Access Bits Function
===== ========= ====== ==== =============================================================================
0     CTRL      RW     0    ``ENABLE``. Write 1 to enable, 0 to disable. Reads the last value accepted.
1     STATUS    RO     0    ``RUNNING``: enabled and taking part in issue
                       1    ``IDLE``: disabled and the disable has completed
                       2    ``ERR_REGION``: the address generator left the context's region
                       3    ``ERR_DEST_RANGE``: forward destination at or above ``CONTEXTS``
                       4    ``ERR_DEST_LAST``: forward destination asked for in PE 7
                       5    ``ERR_DEST_SHARED``: another context of this PE holds the same destination
                       6    ``ERR_STRAY``: a forwarded token reached this context while it took the stream
                       7    ``IGNORED``: a write to a field of this context was ignored
2     MODE      RW     1:0  ``OP``: 0 ``DOT``, 1 ``ADD``, 2 ``MAX``, 3 ``RELU``
                       2    ``SRC``: 0 activation stream, 1 results forwarded by the previous PE
                       3    ``DST``: 0 drain, 1 forward to the next PE
                       7:4  ``DST_CTX``: destination context in the next PE
3     BASE      RW     7:0  first row, as an offset within the context's region
4     COUNT0    RW     13:0 innermost loop iterations minus one; also the ``DOT`` reduction length minus one
5     COUNT1    RW     7:0  middle loop iterations minus one
6     COUNT2    RW     7:0  outer loop iterations minus one
7     STRIDE0   RW     7:0  signed row step inside the innermost loop
8     STRIDE1   RW     7:0  signed row step from the last row of an innermost loop to the next one's first
9     STRIDE2   RW     7:0  signed row step from the last row of a middle loop to the next one's first
===== ========= ====== ==== =============================================================================

Fields 2 to 9 can be written only while the context is idle (``IDLE`` is 1).
A write to them at any other time is ignored and sets ``IGNORED``.
A write that meets the completion of a disable is either ignored, with ``IGNORED`` set, or taken in full, and which one is free.
Writes to ``STATUS`` and to unlisted fields are ignored without a flag.
Unused bits read 0.
Every register resets to 0, except ``STATUS``, which reads ``IDLE`` (0x02) after reset.

Tile registers (index 15)
~~~~~~~~~~~~~~~~~~~~~~~~~

===== ============= ====== ===== =========================================================
Field Name          Access Bits  Function
===== ============= ====== ===== =========================================================
0     TILE_INFO     RO     3:0   ``CONTEXTS`` (values 6 to 12)
                           4     ``LAST``: 1 in PE 7, which has no next PE
                           15:8  region rows, ``floor(256 / CONTEXTS)``
1     ISSUE_COUNT   RO     31:0  issues since reset, wrapping
2     DRAIN_CREDITS RO     3:0   pooled drain credits held by the PE
===== ============= ====== ===== =========================================================

Contexts
--------

Regions and addresses
~~~~~~~~~~~~~~~~~~~~~

Context ``c`` owns the rows ``c * R`` to ``c * R + R - 1`` of its PE's bank, with ``R = floor(256 / CONTEXTS)`` (42 at the default of 6 contexts).
Its address generator walks a three-level loop nest of ``(COUNT2 + 1) * (COUNT1 + 1) * (COUNT0 + 1)`` steps over row offsets.
The first offset is ``BASE``.
Each later offset is the previous one plus ``STRIDE0``, or plus ``STRIDE1`` where the innermost loop wraps, or plus ``STRIDE2`` where the middle loop wraps too, in 8-bit arithmetic.
When the outer loop wraps, the nest starts again at ``BASE``, and it repeats until the context is disabled.
An offset of ``R`` or more sets ``ERR_REGION`` and disables the context before any row outside the region is read.
The error is set when the generator reaches that offset, up to four reads ahead of issue, so how many of the operands read before it are issued is free.

As an example, ``BASE`` 2, ``COUNT0`` 1, ``COUNT1`` 1, ``COUNT2`` 0, ``STRIDE0`` 1 and ``STRIDE1`` 3 give the offsets 2, 3, 6, 7, 2, 3, 6, 7 and so on.

Issue
~~~~~

A context is ready when it is running, its A queue holds a token, its B queue holds an operand, and its output holds a credit.
For ``DST`` = 0 the credit is the PE's pooled drain credit count, for ``DST`` = 1 the context's own forward credit count.
Every cycle the PE issues at most one ready context, chosen round-robin starting after the context issued last.
An issue pops one A token and one B operand, and takes a credit only when it writes a result.
The PE issues nothing in a cycle that follows a cycle in which its read request port was refused.

Each context has an A queue and a B queue of four entries.
The B queue is filled by the context's own SRAM reads: the context keeps four operands read or in flight, so it reads ahead of issue by four rows.
Reads of one PE return in request order.
When several contexts of a PE wait to read in one cycle, the order in which their reads reach the port is free, because each context reads only its own rows in its own order and every operand returns to the context that asked for it.

Operations
~~~~~~~~~~

A and B are 16 signed INT8 lanes each.
``sat8`` clamps to -128 to 127, and ``sat32`` clamps to -2^31 to 2^31 - 1.

======= ========================================================= ==============================
OP      Result                                                    Written
======= ========================================================= ==============================
DOT     ``acc = sat32(acc + sum_k A[k] * B[k])``                   every ``COUNT0 + 1`` issues
ADD     lane ``k``: ``sat8(A[k] + B[k])``                          every issue
MAX     lane ``k``: ``max(A[k], B[k])``                            every issue
RELU    lane ``k``: ``max(sat8(A[k] + B[k]), 0)``                  every issue
======= ========================================================= ==============================

The accumulator saturates at every step, so a sum that has reached a limit moves back from it only by steps of the other sign.
A ``DOT`` result is the accumulator in bits 31:0 of the 128-bit result, with bits 127:32 zero, and the accumulator then restarts from 0.
The reduction count restarts at every enable and after every result, independent of where the address generator stands.
A context's results leave in issue order with the same latency for every operation.

Forwarding
~~~~~~~~~~

A context with ``DST`` = 1 sends its results to the A queue of context ``DST_CTX`` of the next PE.
It holds four forward credits, loaded at enable, and takes one for each result.
The receiving PE returns the credit when the token leaves its A queue, by issue, flush or drop, and the credit goes back to the sending context alone.

A forwarded token that reaches a context of the receiving PE that is not running is dropped and its credit returned, at the time given in `Tile port timing`_.
A forwarded token that reaches a running context with ``SRC`` = 0 is dropped, its credit returned, and that context fails with ``ERR_STRAY``.
Enable the receiving context before the sending one, and disable the sender before the receiver.

Enable and disable
~~~~~~~~~~~~~~~~~~

A write of 1 to ``ENABLE`` of an idle context first clears its error bits and ``IGNORED``, then checks the configuration:

* ``DST`` = 1 with ``DST_CTX`` at or above ``CONTEXTS`` sets ``ERR_DEST_RANGE``,
* ``DST`` = 1 in PE 7 sets ``ERR_DEST_LAST``,
* ``DST`` = 1 with the ``DST_CTX`` of another context of this PE that has ``DST`` = 1 and is not idle sets ``ERR_DEST_SHARED``.

On an error the context stays idle with ``ENABLE`` reading 0.
Otherwise it starts running from loop position zero, with empty queues, a cleared accumulator, a cleared reduction count and four forward credits.
A write of 1 to a context that is not idle is ignored and sets ``IGNORED``.

A write of 0 to ``ENABLE`` of a running context starts a disable, and so does a configuration error while running, which also clears ``ENABLE``.
A write of 0 to a context that is idle or already disabling does nothing.
The context stops issuing, stops reading, and leaves the activation accept rule in that cycle.
The disable completes when none of its operations is left in the pipeline, none of its reads is outstanding, and, for ``DST`` = 1, all four forward credits have come back.
It then flushes the A and B queues, returns one forward credit upstream for each forwarded token flushed, clears the address generator and the accumulator, and sets ``IDLE``.
A partly accumulated ``DOT`` is discarded.
Until ``IDLE`` is set, the context's forward destination stays reserved for the shared-destination check.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

A write takes effect in the core before the acknowledge starts back to the APB domain, so its effect is in place when the APB access completes.

Configuration handshake and resets
----------------------------------

The APB slave sends each access to the core through a request toggle and an acknowledge toggle, each through a two-flop synchronizer followed by an edge-detect register, and holds address and data until the acknowledge returns.
Each reset is also synchronized into the other domain.
A reset of either domain sets a reset flag in its domain, which stays set until the other domain has echoed it back, and both ends of the handshake are held clear while any flag or echo is set.
So a reset pulse of any width that its synchronizer sees clears both toggles before either end is released.

================================================ ================================================================
Case                                             Outcome
================================================ ================================================================
An access while ``presetn`` is in effect         Waits with ``apb_pready`` low, then PSLVERR once the slave
                                                 leaves reset.
An access while ``rst_n`` is in effect, or       PSLVERR, without reaching the core.
while the flags have not cleared
An access waiting for the core when ``rst_n``    PSLVERR. A write may or may not have taken effect, and the core
asserts                                          reset clears it in any case.
An access waiting for the core when ``presetn``  The access is abandoned. A write may or may not take effect in the
asserts                                          core. No access is replayed after either reset.
An access to an unmapped address                 PSLVERR at once.
An access in the first ``pclk`` cycle after      PSLVERR while the flags clear, then accepted normally.
either reset ends
================================================ ================================================================

After ``rst_n`` or ``presetn`` rises, APB accesses fail with PSLVERR for at most 20 ``pclk`` cycles.
Leave at least 20 ``pclk`` cycles between the end of one reset and the start of the next.
A second reset inside that window can clear its flag on the echo of the first, so an access started in the window may complete normally instead of with PSLVERR. No access is replayed in that case either.

PE tile ports
-------------

The tile is timed on ``clk`` alone.
Every output is driven from a flop and every input goes straight to a flop, so a path across the tile edge is flop to flop through the top's own logic.

============================= ===== ==========================================================================
Port                          Dir   Function
============================= ===== ==========================================================================
``clk``                       in    core clock
``rst_n``                     in    synchronous core reset, active low, registered in the top
``scan_en``                   in    scan shift enable, and the test enable of every clock gate
``scan_in[7:0]``              in    scan chain inputs
``scan_out[7:0]``             out   scan chain outputs
``act_in_valid``              in    activation token offered
``act_in_ready``              out   token taken in this cycle if valid
``act_in_data[127:0]``        in    activation token
``fwd_in_valid``              in    forwarded result arrives (no ready: covered by credits)
``fwd_in_ctx[3:0]``           in    destination context in this PE
``fwd_in_src[3:0]``           in    sending context in the previous PE
``fwd_in_data[127:0]``        in    the result
``fwd_crd_out_valid``         out   one forward credit returned to the previous PE
``fwd_crd_out_src[3:0]``      out   the sending context that gets it back
``rd_req_valid``              out   SRAM read request
``rd_req_ready``              in    request taken in this cycle if valid
``rd_req_addr[7:0]``          out   physical row in the bank
``rd_rsp_valid``              in    read data returns, in request order
``rd_rsp_data[127:0]``        in    the row
``res_valid``                 out   result leaves (no ready: covered by credits)
``res_drain``                 out   1 to the drain, 0 to the next PE
``res_ctx[3:0]``              out   ``DST_CTX`` of the sending context
``res_src[3:0]``              out   sending context
``res_data[127:0]``           out   the result
``fwd_crd_in_valid``          in    one forward credit comes back from the next PE
``fwd_crd_in_src[3:0]``       in    the context in this PE that gets it
``drn_crd_in``                in    one drain credit comes back from the drain merge
``cfg_sel``                   in    configuration access to this tile
``cfg_write``                 in    1 for a write
``cfg_addr[7:0]``             in    register address ``{index[3:0], field[3:0]}``
``cfg_wdata[31:0]``           in    write data
``cfg_rdata[31:0]``           out   read data
============================= ===== ==========================================================================

Tile port timing
~~~~~~~~~~~~~~~~

``rst_n``
  The tile registers ``rst_n`` once, so its state is reset from the second edge at which ``rst_n`` is sampled low through the first edge after it rises.
  Inputs other than ``cfg_sel`` are ignored at every edge at which ``rst_n`` is low and at the first edge after it rises.
  ``act_in_ready``, ``rd_req_valid`` and ``fwd_crd_out_valid`` are low from the first edge at which ``rst_n`` is low, and ``res_valid`` from the second.
  While ``rst_n`` is low the tile loads its ``LAST`` flag from ``cfg_sel``, and the top holds ``cfg_sel`` high only at PE 7 during reset.

``cfg_*``
  ``cfg_sel`` is high for exactly one cycle per access, with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` valid in that cycle.
  The tile samples them at the edge that ends that cycle, and a write takes effect at the next edge.
  A context enabled by a write that the tile samples at edge ``t`` receives the stream tokens that the tile takes from edge ``t + 2`` on.
  Read data is on ``cfg_rdata`` from the second cycle after the ``cfg_sel`` cycle until the next read of the tile.
  The top starts no new access to a tile within three cycles of the last.

``rd_req_*``
  ``rd_req_ready`` comes from a flop in the bank feeder.
  A request is transferred where ``rd_req_valid`` and ``rd_req_ready`` are both high.
  The tile holds a refused request until it is transferred, and issues nothing in the cycle after a refusal.

``rd_rsp_*``
  Each transferred request returns exactly one ``rd_rsp_valid`` pulse, in request order.
  Without contention the response is on ``rd_rsp_*`` in the third cycle after the cycle in which the request was transferred.
  With contention it comes later, and the tile takes a response in any later cycle, with at most eight reads outstanding.

``res_*``, ``fwd_in_*``
  ``res_valid`` is a one-cycle pulse per result.
  The chain stage passes a forwarded result to ``fwd_in_*`` of the next PE after one register.
  A forwarded token sampled at the edge that samples its receiver's enable write is dropped with its credit returned, and one sampled at a later edge is received.

``fwd_crd_*``, ``drn_crd_in``
  One credit per pulse.
  A dropped token's credit is on ``fwd_crd_out_*`` from the second edge after the token is sampled, later only while other credits wait.
  The drain merge returns its six credits to each PE starting in the fourth cycle after the top's reset ends, which is after the tile's reset ends.

Operand round trip
~~~~~~~~~~~~~~~~~~

========= ======================================================= =======
Cycle     Register                                                Level
========= ======================================================= =======
0         read request register (``rd_req_*``)                    tile
1         bank address register, after read against fill          top
2         SRAM input latch (``addr_in``, ``ce_in``)               macro
3         bank data register (``rd_out`` captured)                top
4         operand input register (``rd_rsp_*``)                   tile
5         B queue entry written                                   tile
========= ======================================================= =======
