=================================================
wdb_dec eco 1: closing ECO on the routed partition
=================================================

The first whole sign-off run of the partition, on the final database of
``wdb_dec_route_2`` with its GDS streamed by the new GDS step, failed four
items beyond rows that the pending list no longer needed::

    fail slew/func/SS: 208 pins over; worst g_lane[1].u_lane/_06888_/A1 0.39 ns (at most 0.32)
    fail setup/func/SS: -0.002565 ns (at least 0), g_lane[1].u_lane/byte_pointer[0]$_SDFFE_PP1P_/QN
         to g_lane[1].u_lane/decoded_offset_q[6]$_DFF_P_/D; 1 of 18679 endpoints miss
    fail drop/VDD: 0.86619 % (at most 0.3), 5.46 mV at clkbuf_3_3_0_clk_regs (64.26, 27.27)
    fail drop/VSS: 1.0183 % (at most 0.3), 6.42 mV at clkbuf_3_1_0_clk_regs (48.06, 28.08)
    fail rules/Metal_Spacing/M4: 2 ... g_lane[1].u_lane/table_data[0] and inst:g_lane[0].u_lane/u_table/u_macro

The figures of that run: setup -2.6 ps, hold +5.6 ps, 37,546 timed
endpoints, 25.8 mW, 1.0006 symbols per lane per cycle in the workload.

The ECO stage (``flow/wdb_dec/eco.tcl``, ``make dec-eco``) reads the final
database with the flow's SPEF at both corners. Its own timing matched the
sign-off run before any change (-2.6 ps setup, +5.6 ps hold, the same slew
pins at 0.41 ns). It then repairs slew with a 10% margin, setup with 5 ps and
hold with 10 ps, legalizes, removes the wires of every net on a new, resized
or moved cell and of the nets in the router's last report, and routes them
again::

    [INFO RSZ-0038] Inserted 37 buffers in 34 nets.
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 79 hold buffers.
    eco.tcl: 1679 nets to route again

Global routing of the changed nets
==================================

The first form of the stage drew the changed nets' guides with
``global_route -start_incremental`` and ``-end_incremental``. The incremental
router was still in ``FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::updateDirtyRoutes`` after 75 minutes on one thread, and a
second try at a layer adjustment of 0.10 in place of 0.25 was no faster
after 20. Both were stopped. A plain ``global_route`` on the same database
routes only the nets without wires::

    [INFO GRT-0018] Total wirelength: 32207 um
    [INFO GRT-0014] Routed nets: 1679

Detailed routing then stopped in its first pass on a pin of a net that the
ECO had not touched::

    [ERROR DRT-1231] Pin u_pack/g_lane\[3\].assembly\[45\]$_DFF_P_/SE does not have access point

The stage now catches DRT-1231, removes the wires of the named pins' nets,
draws their guides and routes again, up to six rounds.

The third round passed the first pass without DRT-1231, but that pass took
30 minutes on four threads and left the whole partition with violations::

    [INFO DRT-0199]   Number of violations = 11262.
    Short                0   1001     75   1242     12    532     37    422      3     71
    eolKeepOut           0   1287      0    816      0    801      0    225      0     36

The router worked over the whole die, as in a full route (291,751 um of wire
and 472,997 vias reported), not over the changed nets alone; at that pace the
20 passes would have taken about as long as the partition's own detailed
routing (3.3 hours). The run was stopped in its second pass. The stage stays
in the flow (``make dec-eco``) but out of the hand-off and sign-off path,
which take the partition's final database without it. The stage ran from a
copy of ``eco.tcl`` that differed from the committed one in a comment only.

Open: a closing ECO that routes only the changed nets, or the fixes folded
into a new partition run (slew margin in the flow's repair, a grid that
meets the IR limit), with the two M4 markers beside the table SRAMs.
