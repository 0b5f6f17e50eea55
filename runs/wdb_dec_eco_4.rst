===============================================================
wdb_dec eco 4: threshold-voltage swaps on route 6, no rerouting
===============================================================

``make dec-eco`` (stage as committed in 112404a) on the final database of
``wdb_dec_route_6``, whose sign-off (``wdb_dec_signoff_5``) missed setup by
0.5 ps at one clock gate enable and whose own clock check missed local skew
(56.4 ps against 50).

Why swaps only
==============

The two earlier rounds on route 6 repaired with new and resized cells, and
rerouting the changed nets did not end clean (``wdb_dec_eco_2``: 1,691 nets
unrouted, global route overflow 2; ``wdb_dec_eco_3``: 15 nets, detailed
routing stalled at 93 markers). Every cell of the kit has the same footprint
and pin shapes in its three flavors (R, L, SL), so a swap between flavors
moves no cell and changes no wire: the router's clean result and the
extracted parasitics stand, and only the implant layers of the GDS and of
the abstract change. ``flow/wdb_dec/eco.tcl`` now does nothing else.

Cause of the local skew
=======================

Read on the final database with its SPEF (the own check's measure, SS):
1,240 sink pairs over 44 ps and 620 over 50 ps, all in lane 1. The later
sink of each is a flop behind a clock gate of lane 1 (``u_active_cg``
clones and the slot gates ``g_slot[*].g_length[*].u_cg``). The tree
builder puts the 673 clock gates on a tree of their own (the log's "clock
net clk for macros", clusters of up to 4 gates within 84 um) apart from the
register tree (``clk_regs``). In lane 1 that tree's leaves reach the gates'
clock pins at 287 to 290 ps, against 253 ps elsewhere in the lane, and the
gate (ICGx4, R flavor) adds 35 to 49 ps. Against the estimate at the tree
step (clock wires at M5's resistance), routing made lane 1's gates 15 ps
later and the other lanes' 35 to 42 ps later; the estimate did not show
the difference (local skew 37.7 ps by estimate on the same placement, 45.8
with M4's resistance), so the tree step cannot see it.

Run
===

Clock phase, slow corner alone, target 44 ps:

.. list-table::
   :header-rows: 1

   * - Round
     - Local skew (ps)
     - Pairs over 44 ps
     - Clock cells one flavor faster
   * - 1
     - 56.4
     - 1,240
     - 30
   * - 2
     - 46.4
     - 188
     - 6
   * - 3
     - 43.9
     - 0
     - done

31 clock gates of lane 1 changed flavor (R to L, five of them on to SL).

Timing phase, both corners, margin 5 ps: one endpoint under the margin
(-0.52 ps, ``u_pack/u_write_cg.u_icg_clone_451/ENA``); its launch flop, a
placement buffer and the three wire buffers of the enable net went from L
to SL. Worst setup slack then +39.48 ps (the next path); hold at FF +4.14
ps before and after, no swap undone.

The flow's final report of the variant: WNS 0 (worst slack +39.48 ps), TNS
0. The stage took about 6 minutes at 6 threads, final report and views
included.

Own checks on the ECO database (``make own-checks-dec``): utilization
50.5%, SLVT 8.1% (3,239 of 39,814 cells), insertion 307.4 ps, skew 63.6 ps,
local skew 43.9 ps; all pass.
