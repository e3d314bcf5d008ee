Sign-off runs
=============

Each level was run through the full ``signoff run`` on its routed database, with ``--record``, which wrote ``runs/signoff.csv``.
The verdicts and every miss are below, and each miss stands in ``signoff/pending`` with its figure.

Tile (tile-signoff-1)
---------------------

``signoff run signoff/vpe_tile.toml -j 8 --record`` on the routed tile of run tile-route-2 (commit 64f27f9 with the tile's settings of 13e2e3c) ended::

    SIGNOFF FAIL vpe_tile (not signed off): 25 passed; failed: structure, slack; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every layout, deck and function check passed, DRC and LVS among them, with the bench on the final netlist of all eight tile copies (gatesim), coverage and mutants.

============================== =================== =====================================
Figure                         Specification       tile-signoff-1
============================== =================== =====================================
Setup WNS, slow corner         0 or better         -9.07 ps (32 endpoints, TNS -77.4 ps)
Hold WNS, fast corner          0 or better         -15.96 ps (304 endpoints, TNS -1,373 ps)
Hold WNS, slow corner          0 or better         -11.33 ps (3 endpoints)
Static IR drop                 1.0% at most        0.24% (1.67 mV)
Power, workload                                    9.38 mW, 0.157 mW of leakage
Clock skew, slow corner                            46.8 ps, insertion 236.6 ps (mean)
Cells placed                   48,000 at most      36,575 (33,938 synthesized)
Utilization with taps          62%                59.3%
DRC markers judged             0                   0 (14,481 in classes stock blocks break)
Mutants caught                 85%, control 70%    93.3%, control 90.0%
Lines and branches covered     90%                100%, 100%
============================== =================== =====================================

The structure check found the eight scan lockup latches, bit 3 of ``res_src`` and ``fwd_crd_out_src`` (tied at ``CONTEXTS`` = 6) and the 18 upper bits of ``cfg_wdata`` that no tile register reads.
Each is now listed under ``[[allow]]`` in ``signoff/vpe_tile.toml`` with its reason, and ``signoff run signoff/vpe_tile.toml --only structure`` then passed all 7 items.

The slack misses are all at input ports.
The worst setup path runs from ``rd_req_ready`` to the read port's skid flag, and the worst hold path from ``cfg_sel`` to ``cfg_valid``::

    fail setup/func/SS: -0.00907 ns, rd_req_ready to read_port.skid_valid$_SDFF_PP0_/D; 32 of 18127 endpoints miss
    fail hold/func/FF: -0.015964 ns, cfg_sel to cfg_valid$_DFF_P_/D; 304 of 18127 endpoints miss

Sign-off's per-endpoint slacks show why repair left them.
For each of the 304 hold misses at the fast corner, the setup slack of the same endpoint at the slow corner was read, and a hold buffer adds about twice as much delay at the slow corner as at the fast one.
Only 19 endpoints have 20 ps or more of slow-corner setup slack beside their hold miss, and 7 have less than 5 ps, with ``cfg_valid`` at -11.3 ps for the sum of the two.
The input budget counts from the mean clock arrival with no reconvergence credit, so the 5% derates on about 236 ps of insertion on both the reference and the capturing register take most of the 150 ps of capture budget, and delay alone cannot close these ports.
What would close them is a shorter insertion delay at the port registers or a port budget that is counted with the derates in mind, and neither is in this pass.
The ``shift`` mode gives the same figures, because its port budgets hold the same minimum of 0.

Not run: the ``faults`` check has no project fault listed, and ``levels`` does not apply to the tile.
