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

eco 3: setup only, guides with congestion allowed
=================================================

The stage was changed to repair hold only where it misses (margin 0) and to
let global routing hand its guides to detailed routing with a few
overflowed tiles (``-allow_congestion``), and run again on route 6:

* repair: 1 buffer for slew, 4 setup endpoints repaired, no hold violation;
  15 nets lost their wires;
* detailed routing stopped twice on DRT-1231, at a scan-enable pin
  (``beat_data[82]``) and at a data pin of a lane 3 flop, both on nets
  the round had not touched; the stage routed each such net again, and the
  third round ran;
* the third round stalled at 93 markers from its fourth pass to its last
  (296, 142, 132, then 93): shorts and spacing on M2 to M4, most on three
  lane 1 nets (``g_lane[1].u_lane/net2992``, ``_02501_``, ``net7430``) and
  a few between clock nets and the M1 and M2 rails;
* the final report of the ECO database: setup worst slack +14.9 ps, TNS 0.

The setup miss is gone, but the database is not clean, so sign-off keeps
route 6 and its -0.5 ps. Why the three lane 1 nets cannot be routed beside
their unchanged neighbours, where the flow's full detailed routing had found
room, is not found yet.
