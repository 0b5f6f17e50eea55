=====================================================================
wdb route 15: wdb_route_13's layout under the clock-balancing ECO
=====================================================================

The routed top of ``wdb_route_13`` (layout at commit ``526f45c``) taken
through the closing ECO of commit ``af70d29`` (``make wdb-gds``), which
adds a balance of the clock tree's late branches ahead of the local-skew
phase (``flow/wdb/clock_balance.tcl``, target 545 ps, floor 500 ps; the
trial and the analysis behind it are in ``wdb_clock_2``). The partition's
ECO script is unchanged, so its database, GDS and views stand, with its
sign-off runs ``wdb_dec_signoff_10`` and ``_11``.

Closing ECO
===========

The stage ran in nine sessions, each on the database of the one before,
with the flow's parasitics of the routed database.

.. list-table:: wdb_route_15's ECO by phase
   :header-rows: 1

   * - Phase
     - Result
   * - balance (SS, functional mode)
     - latency 509.8 to 613.9 ps (3,015 sinks over 545 ps) to 499.1 to
       562.5 ps (170 over) in eight rounds; 54 tree cells one flavor
       faster, 2 early branches one flavor slower; stopped with every cell
       on the two late paths at SL
   * - clock (SS, functional mode)
     - local skew 58.6 ps (680 pairs over 44 ps); 3 clock cells faster,
       58.6 ps at the end (646 pairs)
   * - port, func SS, TT, FF and off SS
     - worst 27.9, 29.1, 30.7 and 24.7 ps from the mean (limit 40); no swap
   * - timing (SS and FF)
     - slew rounds as in ``wdb_route_14`` (3, 2 and 1 pins over, 5
       drivers faster, ``wire5632/A`` left); spacing rule on ``net5632``
       and ``net8600``; no setup endpoint under 5 ps (worst +14.85 ps);
       9 hold endpoints, 18 cells one flavor slower, then none
   * - route
     - 2 marker nets and the 2 spaced nets routed again as in
       ``wdb_route_14``; violations 112 in the first pass, 0 at the end;
       39 min 12 s on 8 threads, 33.1 GB peak

The flow's final report reads setup +14.4 ps at SS (+24.1 in
``wdb_route_14``): the late branches that the balance made faster capture
earlier.

Clock tree
==========

The own clock check (``make own-checks-wdb``) on the final database and
its extracted parasitics:

.. list-table:: Own clock figures of clk, before and after the balance
   :header-rows: 1

   * - Figure
     - Limit
     - ``wdb_route_14``
     - ``wdb_route_15``
   * - Insertion delay (ps)
     - 550
     - 599.8
     - 562.2
   * - Mean latency (ps)
     -
     - 541.5
     - 523.8
   * - Skew (ps)
     - 100
     - 89.6
     - 65.9
   * - Local skew (ps)
     - 50
     - 77.9
     - 62.0
   * - Pairs over 50 ps
     -
     - 2,529 in 93 groups
     - 191 in 26 groups

The latest sink is still the master codebook SRAM's clock pin, and the
worst pairs are still the SRAM against its read-back and write-data
registers (62.0 and 61.1 ps). Of the 191 pairs over 50 ps, 161 are in the
codebook store or between it and the register crossing, behind the two
nets that no flavor cures (``wdb_clock_2``): the level-5 net of the
codebook store, which runs around the SRAM column, and the west end's
repeater net. The rest are 16 in the multicast's grant-to-column
registers and 14 on paths of the splitter, the ingress buffer and the
register crossing.

A variant of the balance with local rounds after the late ones (the leaf
of the earlier sink of each pair over 48 ps one flavor slower, where no
later sink hangs below it and its latest sink stays under 545 ps) was run
on this database in a scratch folder, from an uncommitted copy of the
script. It slowed 51 leaves in one round, took the pairs over 48 ps from
350 to 56 and the local skew from 62.0 to 54.1 ps, and then found no leaf
left to slow. It is not in the flow, since it leaves the limit missed,
and a later capture clock takes hold margin from the paths into the slowed
branches (not measured).

Sign-off
========

``wdb_signoff_7`` is the whole sign-off run of this database (``make
signoff-wdb``, ``signoff run signoff/wdb.toml -j 8 --record``, commit
``af70d29``): ``SIGNOFF PASS``, 29 checks passed. The changes from
``wdb_signoff_5`` are given in the next table.

.. list-table:: Sign-off figures of wdb_route_14 and wdb_route_15
   :header-rows: 1

   * - Figure
     - ``wdb_signoff_5``
     - ``wdb_signoff_7``
   * - Setup, func SS (ps)
     - +24.1
     - +14.4
   * - Hold, func FF (ps)
     - +5.0
     - +3.7
   * - Port register skew of clk, SS / TT / FF (ps, limit 50)
     - 41.3 / 43.4 / 44.9
     - 26.8 / 34.4 / 39.6
   * - Clock transition at TT (ps, limit 60)
     - 52.4
     - 52.5
   * - Worst slew at SS (ns, limit 0.32)
     - 0.3152
     - 0.3152
   * - IR drop VDD / VDD_DEC / VSS (%, limit 1.4)
     - 0.76 / 1.27 / 0.89
     - 0.81 / 1.27 / 0.89
   * - Power in the workload at SS (mW)
     - 135.4
     - 135.4

Routing, DRC (258 rules) and LVS pass as before; the cell count (48,996)
and area are unchanged, since the ECO only swaps flavors. The mutants
check passes with the two survivors that the specification's test section
explains, drawn again.

Other results on this database: flat timing of both final netlists, 6
runs, 0 misses (setup +14.4 ps at SS; hold +4.1 ps at FF, at a lane
table's address inside the partitions, where the top's own worst, +3.7 ps,
is ``in_tdata[143]`` into the register slice); the scan shift simulation (21 of 21 chains), both
four-state runs and the clamp proof pass; the hand-off rebuilt on it is
``wdb_handoff_5`` (37 views, check passes). The own checks of the top pass
SLVT (12.3%), channels, north half and skew (65.9 ps), and miss insertion
(562.2 ps) and local skew (62.0 ps), as in the table above.
