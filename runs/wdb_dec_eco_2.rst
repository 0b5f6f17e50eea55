=========================================================
wdb_dec eco 2: closing ECO on route 6, stopped at guides
=========================================================

``make dec-eco`` was run on the final database of ``wdb_dec_route_6``,
whose one sign-off miss is setup -0.5 ps at SS at the enable of
``u_pack/u_write_cg.u_icg_clone_451`` (the flow's final report reads the
same -0.52 ps). The stage (``flow/wdb_dec/eco.tcl``) repairs slew, setup
with a 5 ps margin and hold with a 10 ps margin against the final SPEF, then
routes the changed nets again.

* repair: 1 buffer for slew; setup, 4 endpoints repaired; hold, 139
  endpoints under the 10 ps margin, 138 hold buffers inserted, although
  hold passes at sign-off (+4.1 ps at FF);
* 1,691 nets lost their wires;
* global routing of those nets stopped on GRT-0116 with a total overflow
  of 2 (one on M2, one on M4), so detailed routing was not reached.

The hold margin made a change of one cell's worth of setup into 1,691
rerouted nets. For the next round the stage should repair only what
sign-off misses (setup here, with hold kept at zero margin), and let global
routing hand a near-clean result to detailed routing (``-allow_congestion``)
instead of stopping on two overflowed tiles. The stage stays out of the
hand-off and sign-off path.
