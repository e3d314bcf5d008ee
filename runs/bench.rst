Testbench and mutants
=====================

The testbench drives only the ports of ``vpe_cluster`` and checks every result against the reference model.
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

Two survivors of seed 1 remain.
An inverted clock on one drain buffer entry's clock gate changes nothing in zero-delay simulation, because the merge never reads an entry in the cycle it is written.
A fixed-priority read arbiter in PE 6 changes only the order of SRAM reads between contexts, which the interface leaves free, and the issue rate stayed at 1000 per 1000 cycles.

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
