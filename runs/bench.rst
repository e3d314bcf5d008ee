Testbench and mutants
=====================

The testbench drives only the ports of ``vpe_cluster`` and checks every result against the reference model.
The project's own build (``make bench``) adds one probe inside the top, compiled under ``VPE_RTL_PROBES``, which watches the tiles' forward inputs through each core reset; sign-off's builds leave it out, since gate netlists do not keep those names.
Sign-off builds it with Verilator and runs its twelve runs on the RTL.
The tile is tested where it stands, as ``u_pe0`` to ``u_pe7`` of the same bench.

Stalls run against the model (bench on commit eba0302)
------------------------------------------------------

Under sign-off's build the ``test=stalls`` run failed while the project's own build passed::

    ERROR [37717] drain pe 7 context 1: got 067a00000077002f007c7f3e05000000, expected pe 7 context 1 (epoch 16) result 351: 027f0000017f0028007d7f3a00050000

The RTL was right.
The context had been disabled and enabled again, and the model let the closed epoch claim token 350, which was accepted after the disable.
Its first result of the new epoch happened to equal what the old epoch would have made from that token, so the model matched it to the wrong epoch and every later result failed.
The model now ends a closed epoch at the last token accepted before the disable, and the run passes in both builds, with random initial values and with three seeds.
The passing run in the project's own build had been on an older RTL snapshot, which is why the two builds disagreed.

Core reset at one clock edge
----------------------------

``test=core_reset`` ends with a case that pulls ``rst_n`` low from 0.1 to 0.5 ns before one rising ``clk`` edge to 0.1 to 0.5 ns after it, so that the synchronizer sees the pulse at that edge alone.
It runs a 6-cycle pulse for comparison, then one one-edge pulse under forwarding chains in every PE and three under forwarding chains with drained ``ADD`` contexts in every PE, and then stalls the drain.
It checks the ports through each reset, ``DRAIN_CREDITS`` and the other reset values of every PE afterwards, the number of results that the stall holds, that every result leaves exactly once after the stall, and with the probe that no forwarded result reaches a tile after the top's reset acts.

With the bench of this change on the RTL of commit 0c9aace (``make bench`` with that commit's ``vpe_cluster.v``), the run fails (6.57 s)::

   ERROR [59746] forward probe: result from before the core reset at fwd_in, pe_fwd_valid 01101010 loaded 1 edges after the reset first acted
   ERROR [71202] one-edge core reset 1: drain_valid 1 after the core reset took effect
   ERROR [71202] drain pe 6 context 0: got bef87f36..., no result expected from pe 6 context 0
   ERROR [72407] one-edge core reset 1: pe 1 DRAIN_CREDITS: register 07c8 reads 00000007, expected 00000006 under mask ffffffff
   [104546] drain stall: PEs stopped after 7 8 7 6 6 6 6 6 results, 52 in all
   ERROR [104546] drain stall: 52 results issued, expected 51
   ERROR [104555] drain pe 1 context 3: got 551c800b..., expected pe 1 context 3 (epoch 189) result 0: 3872c880...

The drain merge's output queue was refilled by state that the one-cycle early reset had already passed, a tile result made at the edge where the top's reset acted entered the merge and the chain stage after their reset had ended, and the merge then returned a seventh credit, so a later stall lost a result.
The top now holds the synchronized core reset low for at least two cycles, so its early and registered resets share an edge (*Sonorant-VPE specification*, section RTL freeze).
On the mended RTL the run passes, the stall holds 7 7 7 6 6 6 6 6 results, 51 in all, and seeds 2 to 12 pass with no stale forwarded result.
The readies are back 2.50 cycles after ``rst_n`` rises after the 6-cycle pulse and 3.57 to 3.91 cycles after the one-edge pulses, within the interface's four; inside the tiles the reset of a one-edge pulse now ends 4.57 to 4.91 cycles after ``rst_n`` rises, which the interface states.
The run takes 111,909 cycles (45,124 before the case), and in ``make bench`` on the mended RTL the twelve runs pass in 31.9 s of simulation, 8.20 s of it in ``test=core_reset``.
The probe catches the stale forwarded result in every seed when forwarding runs alone, and in about 4 of 10 passes when the drained contexts slow the stream, so that pass is kept.

Mutants
-------

The first mutant run (sign-off's draw with seed 1, bench of commit 50ae1e4) caught too few::

    fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

Most survivors sat in PEs and contexts that no run used: reset values and error flags of one context, a queue entry of context 5 in PE 6, the shared-destination check of one context.
The bench now reads every register of every context after each reset, writes and reads back every field of every context, enables and fails every context of every PE, runs all contexts of all PEs with forward queues filled under drain back-pressure, checks the round-robin issue order, and forces fills against reads in every bank.
One run scales ``clk`` by 1.7, so that the APB handshake is seen to hold an access across a slower core.

.. csv-table::
   :header: Draw, "All, 26 of 30 needed", "Control, 14 of 20 needed"

   "seed 1, bench of 50ae1e4", 21, 13
   "seed 1, bench of 20bfe8d", 29, 19
   "seed 2, bench of 20bfe8d", 30, 20
   "seed 1, bench of a7a7a1f", 29, 19

Two survivors of seed 1 remained on that bench.
An inverted clock on one drain buffer entry's clock gate changed nothing in zero-delay simulation, because the merge never reads an entry in the cycle it is written.
It is now caught, see `Clock gate on the falling edge`_.
A fixed-priority read arbiter in PE 6 changes only the order of SRAM reads between contexts, which the interface leaves free, and the issue rate stayed at 1000 per 1000 cycles.

Tile survivors
--------------

A full sign-off of the tile (sign-off's draw with seed 1, bench of commit a7a7a1f) passed the mutant check with 28 of 30 and 18 of 20 caught, and left four survivors.
Each was traced from its RTL line to what it changes at the tile's ports and registers, and answered from *Sonorant-VPE interface*.

.. csv-table::
   :header: Survivor, Change, What you see, Test

   "13, ``vpe_context_table``", "bit 2 of the field index stuck at 0 in the table-write decode of context 3", "A write to field 12 or 13 of context 3 lands in ``STRIDE2`` while the context is idle, and sets ``IGNORED`` while it runs.", "``test=ops`` writes an unlisted field behind the table fields of every context in the first sweep pass and ``STATUS`` in the second, then reads fields 2 to 9 back. The field turns with the PE, so every context index gets fields 10 to 15. ``test=errors`` writes an unlisted field and ``STATUS`` to every running forwarding context of PEs 0 to 6 and expects ``STATUS`` to read ``RUNNING`` alone."
   "26, ``vpe_addr_gen``", "bit 2 of the offset stuck at 0 in the region check of context 4", "With 42 rows a region, offsets 44 and 45 of context 4 read rows of context 5 and set no ``ERR_REGION``.", "``test=errors`` starts every context at a first offset past its region, taken in turn from the region size, one, two, three and six rows above it, twice the region size, 128 and 255. Across the eight PEs every context index meets each of them."
   "94, ``vpe_picker``", "bit 5 of the reduction count of context 5 stuck at 0", "A ``DOT`` of context 5 with ``COUNT0`` above 32 never writes its result.", "``test=sat32`` runs one 8,264-step reduction in each context index, in the PEs that the INT32 limits leave free (the minimum moves to context 1 of PE 1). Small operands keep every partial sum exact, so a count that ends early gives a wrong sum and one that never ends gives no result."
   "95, ``vpe_round_robin``", "the read arbiter's last-reader register cleared in a cycle without a read request", "Only the order of reads between contexts after such a cycle, on the tile's ``rd_req_addr``.", "None, because the specification leaves that order free (below)."

Survivor 95 changes which context reads first after a cycle in which no context could send a read, for example while a refused request holds the skid.
The arbiter then starts from context 0 instead of from the context after the last reader.
Each context still reads its own rows in loop order, and owes at most four reads, so it never waits for more than the reads that the other contexts owe.
The specification calls the read arbiter round-robin, but it gives neither where the arbiter starts after a cycle without requests nor the cycle in which an issue adds a read, so the order of reads between contexts is free at every port that it defines.
The read order can move the issue order between contexts only when a context's B queue runs empty, which happens under fill contention, and the interface leaves that timing free as well.
Every result, the order of results within a context and each PE's issue count stay the same.
The bench reads no signal inside the cluster, so ``rd_req_addr`` is out of its sight in any case.
With this change written into a copy of the RTL by hand, all twelve runs pass, with ``issue_permille`` and ``forward_permille`` at 999 as without it.
The survivor of the top's draw in which PE 6's read arbiter keeps a fixed priority is the same case.

The three new tests were each seen to fail on a copy of the RTL with its survivor written in by hand.
Fields 12 and 13 of context 3 wrote ``STRIDE2`` in ``test=ops`` (``sweep pass 0: pe 0 context 3 field 9: register 00e4 reads 00000022, expected 0000006b``) and set ``IGNORED`` in ``test=errors``, context 4 of PEs 6 and 7 kept running from offsets 44 and 45, and context 5 of PE 4 never wrote its result, so ``test=sat32`` stopped at its watchdog.

.. csv-table::
   :header: Level, Bench, "All, 26 of 30 needed", "Control, 14 of 20 needed", Command

   ``vpe_tile``, a7a7a1f, 28, 18, "full sign-off of the tile"
   ``vpe_tile``, bench of 488d109, 30, 19, "``signoff run signoff/vpe_tile.toml --only lock,design,bench,mutants -j 4``"
   ``vpe_cluster``, a7a7a1f, 29, 19, "``make ci-function``"
   ``vpe_cluster``, bench of 488d109, 29, 19, "``signoff run signoff/vpe_cluster.toml --only lock,design,bench,coverage,mutants -j 4``"

Both draws are sign-off's seed 1.
At the tile, survivors 13, 26 and 94 are caught by ``test=errors``, ``test=errors`` and ``test=sat32``, and survivor 95 remains.
At the top the two survivors recorded above remain, and coverage stays at 703 of 703 lines and 307 of 307 branches.
The twelve runs grew from 410,514 to 419,552 cycles, most of it in ``test=ops`` (81,518 to 85,229) and ``test=errors`` (47,908 to 52,772), and took 26.3 s of simulation in ``make bench`` on a machine shared with flow runs.
Gate-level simulation and the other sign-off checks were not run for this change.

Clock gate on the falling edge
------------------------------

Sign-off's draw with seed 1 on the bench of commit e4a2d60 caught 29 of 30 and 18 of 20, and left three survivors::

    note: survivor 14 (all): rtl/vpe_clock_gate.v:9: u_pe0.queue[0].a_queue.entry[0].gate.clk inverted at pin CLK of u_drain_merge.pe_buffer[4].slot[1].u_gate.gate
    note: survivor 90 (control): rtl/vpe_context_table.v:105: u_pe3.table_unit.slot[5].target stuck at 1 in 'target & last_pe', in the logic of u_pe3.table_unit.slot[5].last_error
    note: survivor 101 (control): rtl/vpe_round_robin.v:45: '|request' inverted as the condition of 'after_last <= after_grant;', in the logic of u_pe6.read_port.arbiter.after_last

Survivor 14 inverts the clock pin of the gate in front of entry 1 of PE 4's drain buffer.
The entry then loads at the falling edge of ``clk`` instead of the next rising edge.
It loads the same values, because the tile's result registers change only at rising edges, and the merge never reads an entry in the cycle in which it is written.
Nothing changes at the ports in zero-delay simulation.

The first answer was an assertion bound into every ``ICGx1_ASAP7_75t_R`` instance, which failed the run when a gated clock rose anywhere but at a rising edge of ``clk``.
It failed 9 of the 12 runs on the mutant, but sign-off's design check refuses a bench that reaches inside the design::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/vpe_tb.sv:99 bind ICGx1_ASAP7_75t_R

The bench's own cell models could not hold it either, because sign-off simulates kit cells from its own models, so the check would run in ``make bench`` alone.

The bench now tests the clock gates from the ports.
In every run but ``test=workload`` it raises ``scan_en`` in a quarter of the cycles, a quarter period after a rising edge of ``clk``, and lowers it a quarter period after the falling edge.
A correct gate takes its test enable at the rising edge, so the pulse changes nothing, and every run keeps its cycle count.
A gate clocked from the falling edge latches the pulse and opens, and its registers load whatever they are fed at that moment.
On the mutant, entry 1 of PE 4 takes the tile's newer result while it still holds an older one, and the drain check reports the wrong result.
A pulse is sent only when ``pclk`` is high at the rising edge of ``clk``, so no rising ``pclk`` edge falls inside it and no ``pclk`` flop of a scan-inserted netlist shifts.
Note that *Sonorant-VPE interface* gives ``scan_en`` as 0 in functional mode, so these pulses test the clock gates and not the interface.
The workload run keeps ``scan_en`` low, because its activity gives the power figure.

With the mutation written into a copy of the RTL by hand (the gate of ``pe_buffer[4].slot[1]`` in ``vpe_drain_merge`` fed from ``~clk``), the bench of e4a2d60 passes all twelve runs.
The new bench fails eight of them.
``test=workload`` sends no pulses, PE 4 forwards its results in ``test=forward``, and ``test=ops`` and ``test=sat32`` pass as well::

    ERROR [17893] drain pe 4 context 0: got ff0102fa03067fff76ff02067f02fd7f, expected pe 4 context 0 (epoch 8) result 1: ff0102370006ff4ffafcfdfa5b7f3500 (token 6 with region row 20 explains it)
    bench test=stalls              1.23 s  BENCH FAIL

On the real RTL all twelve runs pass in ``make bench`` with the same cycle counts as before, 419,552 in all.
Sign-off's mutant runs on seed 1 then caught survivor 14 in ``test=reconfig``.

.. csv-table::
   :header: Bench, "All, 26 of 30 needed", "Control, 14 of 20 needed", Survivors, Bench CPU time

   e4a2d60, 29, 18, "14, 90, 101", 26.6 s
   e4a2d60 with the ``scan_en`` pulses, 30, 18, "90, 101", 32.6 s

Both rows come from ``signoff run signoff/vpe_cluster.toml --only bench,mutants -j 4``, which needs no ``-D`` entry for these checks.
The CPU time is the sum over the twelve runs of sign-off's bench check, and the second run shared the machine with a heavier load of flow runs.
Run one after the other on the same machine from the ``make bench`` build, the two benches took 27.7 s and 28.1 s of CPU time, the mean of two passes.
A first version that pulsed in every cycle with ``pclk`` high also caught survivor 14, with 30 of 30 and 19 of 20, and its rate was cut to a quarter to keep the runs short.

Survivor 101 stays.
It loads the last-reader register of PE 6's read arbiter only in cycles without a request, where it clears, so the arbiter serves waiting contexts in fixed priority.
*Sonorant-VPE interface*, section Issue, states that when several contexts of a PE wait to read in one cycle, the order in which their reads reach the port is free.
It is the same case as the tile's survivor 95 above.

Survivor 90 is not answered by a test.
In PE 3 ``last_pe`` is loaded from ``cfg_sel`` while ``rst_n`` is low, and the top raises ``cfg_sel`` during reset at PE 7 alone (*Sonorant-VPE interface*, section Tile port timing), so ``last_error`` of PE 3 is 0 with or without the mutation.
Sign-off's proof of this did not finish in either run of the table, while in the run that pulsed every cycle it finished in 41 s and the mutant was replaced as proved equivalent.
Its verdict therefore depends on how fast the proof runs.
This reading of the RTL was not checked by a simulation of its own.

Gate-level simulation, coverage, the tile's sign-off and ``make ci-function`` were not run for this change, so the pulses have not been run on a netlist.

Coverage
--------

Sign-off's coverage check counts the lines and branches of the RTL that the twelve runs reach together, with all instances of a module counted as one.
Its bar is 90% of each.
Both levels were at 100% the first time the check ran, on the RTL and bench of commit a7a7a1f, so nothing was added to the bench for it.

.. csv-table::
   :header: Level, Lines, Branches, Command

   ``vpe_cluster``, "703 of 703, 100%", "307 of 307, 100%", ``signoff run signoff/vpe_cluster.toml --only coverage``
   ``vpe_tile``, "406 of 406, 100%", "165 of 165, 100%", ``signoff run signoff/vpe_tile.toml --only coverage``

The tile's figures come from the same bench, which reaches the tile as ``u_pe0`` to ``u_pe7`` of the cluster.
No line or branch is left uncovered, and neither configuration excludes any code from the count.

``make ci`` runs the coverage check at both levels in its function half, so a bench or RTL change that drops either figure below 90% fails CI.
In ``make ci-function`` on commit a7a7a1f with ``CI_JOBS=4``, the check took 108 s at the top and 129 s at the tile, and the whole function half took 14 min 41 s, most of it in the mutant runs.
The same run gave 26.0 s of simulation for the twelve bench runs and the mutant figures of seed 1 in the table above.

Figures
-------

.. csv-table::
   :header: Figure, Value, Run

   ``issue_permille``, "999, slowest PE", "``test=workload``, commit 20bfe8d"
   ``forward_permille``, "999, slowest of PEs 1 to 7", "``test=forward``, commit 20bfe8d"
   "Simulation time, 12 runs", 24.9 s, "sign-off bench, commit 20bfe8d"
