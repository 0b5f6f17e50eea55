=====================================================================
wdb route 8: slice output register and resistance-aware global route
=====================================================================

The top laid out again from synthesis on the RTL whose ingress register
slice ends in its output register (the wire south to the band starts at
flops), with the slice's input buffers guided into the north strip and
resistance-aware global routing for the critical tenth of the nets.

Global-route trials on the tree database of wdb_route_7
========================================================

The tree database of ``wdb_route_7`` was routed globally again in scratch
sessions and read with global-route parasitics (8 threads, placement of
``wdb_route_6``, old slice).

.. list-table:: Global route with the stock and the resistance-aware layer assignment
   :header-rows: 1

   * - Global route
     - Worst setup (ps)
     - Overflow
     - Wirelength (um)
     - Runtime
   * - stock (``-congestion_iterations 30``)
     - -302.1 (slice skid flag to ``u_ingress/head_data[233]``)
     - 0
     - 1,123,633
     - 2 min 21 s
   * - ``-resistance_aware -critical_nets_percentage 10``
     - -13.3 (``u_cdc.rb_addr[9]`` to a ``u_cbstore`` clock gate enable)
     - 0
     - 1,097,460
     - 5 min 52 s

The net report of the stock route shows the cause: the skid flag's buffer
tree ran from the strip (y 349 um) down to the band (y 152 to 175 um) and
back up, and one of its nets (``wire9067`` to ``wire5335``) had 210 um on
M3, 59 um on M4 and 29 um on M6 for a 174 um span, which the placement
estimate reads as 174 um of average wire. The wire delay of that net alone
was 321 ps. After the resistance-aware route the slice's paths no longer
show among the worst.

Placement
=========

``make wdb-place`` from synthesis on the slice change (``a583573``). The first
placement guided the slice's flops, inverters and muxes into the north strip
but not the ingress input buffers, and 257 of the 258 stood by the band
after global placement, 180 um south of their pins (in_tdata[12] at
y 150 um): the path from the pin ran down to its buffer and back up, through
wires of 127 and 160 ps, and read -3.6 ps at placement. The buffers now join
the slice's guide (1,574 cells, box 174.7 to 328.2 um by 345.5 to 352.6 um).
The second placement inserted 7,158 buffers in repair (3,009 slew
violations) and ended with setup met at the placement estimate.

Clock tree
==========

.. list-table:: Partition clock pins against the target of 400.6 ps (tree estimate)
   :header-rows: 1

   * - Pin
     - Arrival (ps)
     - Off target (ps)
   * - ``u_dec0``
     - 401.9
     - +1.3
   * - ``u_dec1``
     - 386.3
     - -14.3
   * - ``u_dec2``
     - 391.6
     - -9.0
   * - ``u_dec3``
     - 401.7
     - +1.1

The strip has 122 sinks on its own chain and tree, and the band's tree runs
behind four delay buffers. Repair after the tree: 322 buffers in 265 nets for
slew, setup +12.8 ps (under the 20 ps margin at ``col_valid[0]``), and hold
+10.0 ps with 447 hold buffers (1,625 in ``wdb_route_7``, whose slice drove
the wire through its skid mux). ``u_dec1`` stays 14.3 ps early against the
own window of 10 ps.

Global route
============

A first route with resistance-aware layer assignment had no overflow
(1,101,249 um, 8 min 17 s), but the repair after it stopped in its
incremental reroute::

    [ERROR GRT-0183] Net net10552: heap underflow during 3D maze routing.

``net10552`` is a net that repair had just buffered; the router's known
fault in 3D maze routing is said to hit resistance-aware routing hardest.
The run went on with the stock layer assignment, whose route of the tree
database alone read, before repair:

* no overflow, 1,125,788 um, 2 min 17 s;
* ``u_inslice.out_beat[195]`` +128.1 ps from the skid flag (the slice's
  select path now ends at its own output register);
* worst setup -178.9 ps at ``col_valid[15]``, the reset bound from
  ``rst_n`` (2 ns less the 550 ps output budget) across the south edge.

Repair with global-route parasitics inserted 1,005 buffers in 667 nets for
slew and ended setup at -47.8 ps on 4 endpoints (``col_valid[0]``, TNS
-138.3 ps), against -604.3 ps in ``wdb_route_7``. Hold repair started from
-79.1 ps at the scan input of ``u_mcast/col_word[0][436]``.
Hold repair with global-route parasitics inserted 264 hold buffers (hold
+10.0 ps); after it and the incremental reroute, the stage's closing report
read setup -234.6 ps, which is what detailed routing started from.

The stage took 45 min 47 s, 29 min of it in the timing repair.

Detailed route
==============

Detailed routing on 12 threads converged in seven passes, 37 min 10 s
(peak 28.0 GB), with no marker left: the gap of six M4 tracks between the
stacked band SRAMs removed the two markers that ``wdb_route_3`` kept after
55 passes (2 h 55 min).

.. list-table:: Markers after each pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Markers
     - 20,355
     - 2,941
     - 2,013
     - 78
     - 1
     - 1
     - 0

Final report and closing ECO
============================

The final report (``make`` stage ``do-finish`` run by hand on the routed
database, since the head RTL had by then changed the synthesis stamp) and
the closing ECO read:

.. list-table:: Timing of the routed top with extracted parasitics
   :header-rows: 1

   * - Database
     - Setup at SS (ps)
     - Setup endpoints
     - Hold at FF (ps)
     - Hold endpoints
   * - final
     - -507.3
     - 108
     - -50.9
     - 525
   * - after the ECO (threshold swaps)
     - -351.7
     - 80
     - not met
     - 468

Two causes are read from the paths and the layout picture
(``runs/wdb_route_8_worst_path.png``):

* **Setup**: the worst path runs from the slice's skid flag to
  ``u_inslice.out_beat[36]``, down the channel west of ``u_dec1``, across the
  band and back up the middle channel. Synthesis's buffers on the skid
  flag's select net (``_2584_``, ``_3052_``) were not in the slice's guide,
  which held only the control flops' fan-in, so they stood by the band
  (y 151 um), and repair buffered the net where they stood: one net of
  88 fF took 505 ps and slewed at 1.52 ns. The guide now takes the fan-in
  of every slice flop and clock gate (scan pins aside).
* **Hold**: 525 endpoints, the slice's input registers among them, worst
  -50.9 ps from ``in_tdata[178]`` to ``u_inslice.skid_beat[178]`` at FF.
  The strip's chain has one stretch from ``strip_clock_buffer_1`` to a
  repair buffer of 82 ps of wire (248 ps slew at FF), so the strip's
  registers are clocked later than the mean the input budget counts from,
  by more than the tree step's estimate; the repair at global route saw
  +10.0 ps. The chain needs its buffers spaced along that stretch.

The ECO's swaps took setup from -507.3 to -351.7 ps and could not repair
hold (six rounds, 468 endpoints left); a threshold swap cannot mend either
cause. The run stops here, without a sign-off run: its RTL is one change
older than the head, and both causes need a new placement.

Layout: ``runs/wdb_route_8.png`` (routing), ``runs/wdb_route_8_worst_path.png``.

Next placement and tree (wdb_route_9, started)
==============================================

On the head RTL (register crossing reset) with both guide fixes, the slice's
guide holds 1,628 cells (1,574 before), and placement ended at -14.4 ps at
``col_valid[0]`` by the placement estimate. The strip's clock chain now
turns at the foot of the middle channel and climbs it with a buffer every
50 um (5 buffers from the trunk's end, 3 before). Tree step, by estimate:

* partition clock pins against 406.3 ps: ``u_dec0`` 402.0, ``u_dec1`` 390.9,
  ``u_dec2`` 406.2, ``u_dec3`` 401.8 ps;
* setup after the tree's repair -20.2 ps at ``col_valid[0]`` (5 endpoints,
  the reset bound);
* hold +10.0 ps with 1,690 hold buffers (447 in ``wdb_route_8``), not yet
  read by endpoint.

Of the hold buffers after the tree, most stand in the band before SRAM
inputs (ingress 255, codebook store 247, multicast 230, splitter 88), and
150 in the strip before the slice's registers.

Global route, stock layer assignment: no overflow, 1,111,685 um. Repair with
its parasitics: 976 buffers for slew; setup -42.4 ps at a multicast clock
gate clone's enable, with 151 endpoints missing (TNS -2.58 ns, against 4
endpoints and -0.14 ns in ``wdb_route_8``); hold +10.0 ps with 177 hold
buffers. The stage took 30 min 18 s and closed at setup -43.1 ps and hold
+10.0 ps after its incremental reroute (-234.6 ps and +9.3 ps in
``wdb_route_8``). Detailed routing on 12 threads ended with no marker after
seven passes (19,652, 2,911, 1,978, 85, 23, 23, 0). Its final report and
closing ECO were not run in this session.
