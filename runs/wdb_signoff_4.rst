============================================================
wdb sign-off 4: the top of wdb_route_13
============================================================

A whole sign-off run of the top (``make signoff-wdb``, that is ``signoff
run signoff/wdb.toml -j 8 --record``) on the ECO database of
``wdb_route_13`` (layout at commit ``526f45c``, closing ECO at
``8ba5fb9``). Verdict: ``SIGNOFF FAIL`` (24 passed; failed lvs, clocks,
levels; open routing, electrical).

.. list-table:: Checks that miss, against wdb_signoff_3
   :header-rows: 1

   * - Check
     - wdb_signoff_3
     - wdb_signoff_4
   * - routing
     - 9 M7 markers at the strip edge
     - 1 M6 short, ``net5498`` against ``u_dec1`` at (244.394, 287.952) um
   * - lvs (shorts)
     - 2, VDD and VSS at the strip edge
     - none; the check failed only on its pending row, which had nothing
       left under it
   * - electrical (slew)
     - 41 pins at SS, 2 at TT and FF, worst 0.614 ns
     - 1 pin, ``wire5632/A`` 0.340 ns at SS, 0.332 at TT, 0.329 at FF
   * - clocks (port register skew)
     - 54.3 ps at SS, 50.5 at TT
     - 41.9 ps at SS, 43.2 at TT, 44.7 at FF (40.1 to 43.5 in mode off);
       the check failed only on its pending row
   * - sdc
     - column port budgets untimed in mode ``off``
     - met
   * - levels
     - met
     - the partition's GDS has no sign-off run of its own: its ECO and GDS
       were built again with ``wdb_route_13`` (same swaps and netlist; only
       the GDS date records differ), so ``wdb_dec_signoff_8`` no longer
       judges the file

Figures: setup +24.1 ps (func SS), hold +5.0 ps (func FF); IR drop VDD
0.76%, VDD_DEC 1.27%, VSS 0.89% (limit 1.4%); power 135.3 mW in the
workload at SS; DRC passes its 258 rules; 48,996 placed cells, 8,158 um2;
the mutants and coverage checks pass (the two known survivors of the
specification's test section drawn again).

The run began before the pending list was edited, so the rows of clocks
and LVS, which now have nothing under them, counted as failures; both
rows are removed. The partition's run on the GDS now built is
``wdb_dec_signoff_9`` (``SIGNOFF PASS``, the figures of
``wdb_dec_signoff_8``). ``signoff run signoff/wdb.toml --only
levels,clocks,lvs`` on the same top database after both then passed all
three checks (``SIGNOFF PARTIAL``, 3 passed), which leaves routing and
electrical as the top's open items.
