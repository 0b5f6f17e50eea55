=====================================================================
wdb route 13: strip-edge grid halo, second repair, port-skew ECO
=====================================================================

The top laid out from the floorplan (commit ``526f45c``, RTL unchanged)
after ``wdb_signoff_3``, with the changes left untried after
``wdb_route_12`` and two new ones, each aimed at a cause read from that
run:

* the partition grid reaches 1 um beyond the partitions' north edge
  (``flow/wdb/pdn.tcl``), so that the top grid's M7 straps over the strip
  start 1 um above the row (the 9 M7 markers and the 2 LVS shorts);
* the closed channel regions of global routing reach 1 um into the
  partitions (``flow/wdb/global_route.tcl``; the two strip-to-band wires on
  M3 at a channel's edge tile, 0.61 and 0.50 ns of slew);
* a second repair of slew and capacitance on the parasitics of the final
  global route (``flow/wdb/post_global_route.tcl``; the 39 south-edge pins
  of u_mcast, whose BUFx2 nets came out of the global route's own reroute
  with twice their placement wire);
* a port phase in the closing ECO (``flow/common/eco.tcl``): port
  registers of clk within 40 ps of their mean by threshold-voltage swaps of
  their clock drivers, one corner and mode a session (port register skew
  54.3 ps at SS against 50).

Placement and the tree came out as in ``wdb_route_12`` (the grid change
does not reach the rows): the same tree figures, 1,756 hold buffers.

Stages
======

.. list-table:: wdb_route_13 by stage
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other
   * - tree and its repair
     - -8.1 at ``col_valid[0]``
     - +10.0, 1,756 hold buffers
     - strip mean 611.3 ps behind 2 root buffers, band mean 629.3 ps;
       partition pins 401.9, 406.6, 401.7, 401.5 ps against 406.0 ps
   * - global route and its repair
     - -26.2
     - +9.9, 486 hold buffers
     - no overflow after 13 extra iterations, 1,110,366 um; first repair
       843 buffers in 467 nets for slew; second repair: 42 pins over the
       slew limit by estimate before, 25 nets and 33 buffers, 5 pins left
       (one net, a south-edge BUFx2 of u_mcast at 0.45 ns by estimate)
   * - detailed route
     -
     -
     - 2 markers after 64 passes (59 min 53 s on 8 threads, 29.0 GB
       peak): no marker at the partition row's north edge
   * - final report
     - +23.7, no miss
     - -1.9 by the flow's extraction
     - 3 slew misses (41 in ``wdb_route_12``), worst ``wire5632/A`` 0.354 ns
   * - ECO
     - +23.7 (report on the ECO database)
     - -0.9 by the flow's extraction; +5.0 in sign-off
     - 19 cells in another flavor (15 clock buffers, 3 slew drivers and
       1 setup cell faster, 4 cells slower for hold); 2 nets routed again,
       1 marker left

The cell count of the final database is 48,996 (8,158 um2), taps,
fill and macros aside.

Detailed routing
================

The 9 M7 markers of ``wdb_route_12`` at the strip edge are gone with the
grid's north halo. Two markers stayed from the 9th pass to the 64th, both
M6 shorts between a strip-to-band wire and a partition's M6 obstruction at
the partition's edge on the middle channel:

::

   violation type: Short
       srcs: inst:u_dec2 net:net8709
       bbox = (254.4480, 284.0960) - (254.5070, 284.1280) on Layer M6
   violation type: Short
       srcs: inst:u_dec1 net:net5498
       bbox = (244.2770, 287.9360) - (244.5120, 287.9680) on Layer M6

``u_dec1`` ends at x 244.512 um and ``u_dec2`` begins at 254.448 um;
``net8709`` runs from a repeater in the strip (``wire8710``, y 348.0 um)
to one in the band (``wire5695``, y 171.2 um). Both wires use M6 in the
channel, where M2 to M5 are closed to global routing, and each M6 end
touches the partition's obstruction at the edge.

Memory: the router's peak was 29.0 GB on 8 threads, against 45.5 GB in
``wdb_route_12``, whose guide-tile pass rose by 17 GB in a few seconds.

Closing ECO
===========

The stage ran in seven sessions (``make wdb-eco``), each on the database of
the one before, with the flow's parasitics of the routed database.

Port phase, one corner and mode a session, port registers of clk
(``eco.tcl``'s measure, 1,604 registers in the functional mode and 1,597 in
mode off; sign-off counts 1,595 and 1,588):

.. list-table:: Port register skew by the ECO's measure
   :header-rows: 1

   * - Session
     - Before
     - After
     - Swaps
   * - func, SS
     - 51.8 ps (71 over 40 ps, all late; mean 549.4 ps)
     - 35.2 ps after three rounds
     - 15 clock buffers L to SL: 13 leaf buffers and 2 one and two levels
       up, all behind the south edge's column registers
   * - func, TT
     - 34.0 ps
     -
     - none
   * - func, FF
     - 34.1 ps
     -
     - none
   * - off, SS
     - 35.2 ps
     -
     - none

Sign-off (``wdb_signoff_4``) read 41.9 ps at SS, 43.2 at TT and 44.7 at FF
in the functional mode, 40.1 to 43.5 ps in mode off, against 50: the
sign-off measure sits 7 to 11 ps above the ECO's, within the 10 ps left
between the ECO's target and the limit at SS and TT, and just over it at FF.

Timing phase (SS and FF loaded): the slew step made ``wire5633`` (the
strip end of the wire into ``wire5632/A``, R to SL in two rounds),
``wire8601`` (R to SL) and ``u_mcast/_10355_`` (R to L) faster; ``wire5632/A``
stayed over with no faster flavor left. No setup endpoint was under 5 ps.
Two endpoints missed hold; the data cells on their paths with setup to
spare, two input buffers (``input69``, ``input80``) and two register-slice
flops (``u_inslice.out_beat[122]`` and ``[132]``), went one flavor slower,
and then no endpoint missed. The session's own report after those swaps read -1,279.2
ps of setup; the same database read again with the same parasitics reads
+23.7 ps (its report, and sign-off's +23.7 ps), so the figure is the
session's incremental timing after the swaps and not the database's. The
stage's "left" message for setup is therefore wrong on this run; its cause
was not looked into further.

Route phase: the two nets of the route stage's marker report lost their
wires and were routed again on their guides. No pin lost its access point
(no DRT-1231 this time). The router's first pass over the whole die read
54 markers (17 M1 and 26 M2 spacing, 11 shorts), 10 after the third pass
and 1 from the 9th pass to the 64th (47 min 41 s on 8 threads, 32.0 GB
peak): ``net8709`` is clean, and ``net5498`` keeps its short at ``u_dec1``'s
east edge at the same place.

The partition's ECO ran again in this build (its script is the same file):
the same 36 swaps (31 clock gates, 5 timing cells) and a netlist equal to
the one signed off; its GDS differs only in the date records of its
library and cells, which the top's final stage hashes, so that stage ran
again too.

Layout
======

``runs/wdb_route_13.png``: as ``wdb_route_12``; the strip's M7 straps
stop 1 um above the partition row. Stage times: placement 28 min (resize
about 20 min), tree 14 min, global route with both repairs 27 min, detailed
route 60 min on 8 threads, final report about 10 min.
