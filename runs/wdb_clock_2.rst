======================================================================
wdb clock 2: where the top's local skew comes from, and a tree balance
======================================================================

The own clock check of ``wdb_route_14`` reported its worst local skew
pair at the master codebook SRAM, which the earlier records took to be the
whole miss. The same measure (``scripts/clock_tree.tcl``, functional mode,
SS, the final database and its extracted parasitics) was run again in a
scratch session that lists every pair over a limit. This record gives what
it found, and a trial of a balance step on the routed database.

The miss is broad
=================

Of the 176,382 launch and capture pairs of clk, 2,529 were over 50 ps, in
93 groups of registers (names with their indices taken out), not only at
the SRAM. The worst groups are given in the next table.

.. list-table:: Worst groups of pairs over 50 ps on ``wdb_route_14``
   :header-rows: 1

   * - Launch
     - Capture
     - Pairs
     - Worst (ps)
   * - ``u_cbstore/u_master0`` (SRAM)
     - ``u_cbstore/rb_rdata``
     - 32
     - 77.9
   * - ``u_cdc.rb_wdata``
     - ``u_cbstore/u_master0`` (SRAM)
     - 32
     - 77.0
   * - ``u_cdc.rb_addr``
     - ``u_cbstore/holding``
     - 340
     - 74.0
   * - ``u_pwrseq.clamp_part``
     - ``u_mcast`` entry words and masks
     - 564
     - 67.9
   * - ``u_mcast`` entry words
     - ``u_mcast/grant_word``
     - 149
     - 63.9
   * - ``u_mcast/grant_word``
     - ``u_mcast/col_word``
     - 194
     - 63.2

Each unit's sinks span 60 to 80 ps on their own, while the units' means lie
within 532 to 546 ps. The spread is in the branches of the builder's
register tree: below its level-5 buffers, the branch means ran from 526 ps
(``clkbuf_5_4__f``, ``_5__f``, ``_12__f``) to 587 ps (``clkbuf_5_24__f``).
``_18__f`` read 579 ps, and ``_10__f``, ``_19__f``, ``_23__f`` and
``_27__f`` about 570 ps. The gated branches (5,677 sinks behind clock gates) lay
within 510 to 564 ps.

A balance of the branches
=========================

Flavor swaps keep footprints and wires, so their effect is read exactly
on the routed database's parasitics. ``flow/wdb/clock_balance.tcl`` gives
the next faster flavor to the highest tree cell on each late sink's path
whose sinks would all stay later than a floor after the swap (about 6 ps a
swap), round by round, until no sink is later than a target. Cells above a
partition's clock pin are held. Where an early branch beside a late one
keeps their common cell from qualifying, the early branch takes the next
slower flavor first.

It ran on the routed database of ``wdb_route_13``'s layout (the ECO's input,
before the local-skew phase), with target 545 ps and floor 500 ps, in a
scratch folder. A first version without the slower step stopped at 562.5
ps with a local skew of 61.4 ps and 495 pairs over 50 ps; a version with a
floor at the earliest sink of each round and a target of 540 ps stopped at
566.4 ps.

.. list-table:: Rounds of the balance (target 545 ps, floor 500 ps)
   :header-rows: 1

   * - Round
     - Latency (ps)
     - Sinks over 545 ps
     - Cells faster
     - Cells slower
   * - 1
     - 509.8 to 613.9
     - 3,015
     - 2
     - 0
   * - 2
     - 505.9 to 610.1
     - 1,814
     - 4
     - 0
   * - 3
     - 505.9 to 607.0
     - 985
     - 3
     - 0
   * - 4
     - 505.9 to 601.0
     - 713
     - 3
     - 0
   * - 5
     - 498.8 to 590.7
     - 514
     - 13
     - 0
   * - 6
     - 498.9 to 583.3
     - 357
     - 8
     - 1
   * - 7
     - 500.0 to 576.1
     - 230
     - 21
     - 0
   * - 8
     - 499.1 to 562.5
     - 171
     - 0
     - 1
   * - 9
     - 499.1 to 562.5
     - 170
     - stopped, no cell left
     -

After it the local skew read 58.6 ps, with 137 pairs over 50 ps (2,529
before the ECO's phases on ``wdb_route_14``, which had the local-skew phase
only). The rest of the closing ECO's phases were run on the result in the
same folder, short of the route phase: the local-skew phase swapped 3
cells and stopped at 58.6 ps; port register skew 27.9, 29.1 and 30.7 ps
in the functional mode at SS, TT and FF and 24.7 ps in mode off (limit 40
in the ECO, 50 in sign-off); setup +14.85 ps at SS before the timing phase
(+23.66 ps on ``wdb_route_14``), and hold -1.92 ps at FF, which the timing
phase's hold rounds took to +0.07 ps with 18 cells one flavor slower.

What flavors cannot reach
=========================

The 170 sinks left late sit behind two nets. Late arrivals at SS along the
two paths (trial database, base parasitics) are given in the next table.

.. list-table:: Late arrivals along the two late paths
   :header-rows: 1

   * - Pin
     - Arrival (ps)
     - Slew (ps)
   * - ``clkbuf_5_24__f_band_delay_3_regs/Y``
     - 480.2
     - 26.3
   * - ``clkbuf_leaf_217_band_delay_3_regs/A``
     - 536.3
     - 170.4
   * - ``clkbuf_leaf_217_band_delay_3_regs/Y``
     - 588.5
     - 49.4
   * - ``u_cbstore/u_master0/u_macro/clk``
     - 598.1
     - 41.8
   * - ``wire8490/Y``
     - 513.3
     - 16.5
   * - ``clkbuf_leaf_41_band_delay_3_regs/A``
     - 549.9
     - 111.2
   * - ``clkbuf_leaf_41_band_delay_3_regs/Y``
     - 588.5
     - 24.2

``clkbuf_5_24__f`` stands at (269, 50) um, just east of the column of four
SRAMs at the band's center (x 232.4 to 265.9 um, y 8.1 to 134.4 um), and
its six leaves stand west of it at x 220 to 228 um. The SRAMs block M1 to
M4, and the global route took the net north over the ingress SRAMs on M5
and M6 to y 94 um and back: 28.7 fF of wire, 56 ps from the driver to the
leaf and 170 ps of slew. ``wire8490``, a repeater that the tree's repair
placed at (102, 161) um, drives 117 um of wire to the leaves of the west
end's registers (``u_cdc``, ``u_pwrseq``, part of ``u_cbstore``) at x 24
to 36 um. Every cell on both paths is at SL after the balance.

The cure is the tree's placement around the SRAMs: a new tree whose
branches keep to one side of the SRAM column, and a repeater that is
placed for the west end. The ECO does not move cells or route clock nets.
The balance is taken into the top's closing ECO ahead of the local-skew
phase (``flow/wdb/rules.mk``, run ``wdb_route_15``).

Not checked here: flat timing and sign-off of the trial database (those
are run on ``wdb_route_15``).
