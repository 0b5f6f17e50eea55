========================================================
wdb_dec sign-off 1: whole sign-off run of the partition
========================================================

``signoff run signoff/wdb_dec.toml -j 6 --record`` on the final database and
GDS of ``wdb_dec_route_2`` (GDS streamed by the flow's GDS step, added in this
revision). The run took about 12 minutes. The verdict, once the pending row of
the run record was removed, stands as the four misses below, all on the
pending list::

    SIGNOFF FAIL wdb_dec (not signed off): 23 passed; failed: record; open: routing, ir, slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

The failed ``record`` item was the pending row for the run record, which
this run wrote (``runs/signoff.csv``); the row is removed.

Misses
======

::

    OPEN  electrical   7 of 13 items passed
      fail slew/func/SS: 208 pins over; worst g_lane[1].u_lane/_06888_/A1 0.39 ns (at most 0.32)
      fail slew/func/FF: 192 pins over; worst g_lane[1].u_lane/_06888_/A1 0.4148 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
      fail setup/func/SS: -0.002565 ns (at least 0), g_lane[1].u_lane/byte_pointer[0]$_SDFFE_PP1P_/QN
           to g_lane[1].u_lane/decoded_offset_q[6]$_DFF_P_/D; 1 of 18679 endpoints miss
    OPEN  routing      5 of 6 items passed
      fail rules/Metal_Spacing/M4: 2 ... g_lane[1].u_lane/table_data[0] and inst:g_lane[0].u_lane/u_table/u_macro
           at 9.428 124.344 um, g_lane[3].u_lane/table_data[0] and inst:g_lane[2].u_lane/u_table/u_macro
           at 102.892 124.344 um
    OPEN  ir           0 of 2 items passed
      fail drop/VDD: 0.86619 % (at most 0.3), 5.46 mV at clkbuf_3_3_0_clk_regs (64.26, 27.27)
      fail drop/VSS: 1.0183 % (at most 0.3), 6.42 mV at clkbuf_3_1_0_clk_regs (48.06, 28.08)
      note: static, with ideal supplies: VDD over its 24 pin shapes on M6; VSS over its 24 pin shapes on M6

The worst setup path runs from the lane's byte pointer through the length
compare to a decoded offset register, and carries two hold buffers
(``hold6356``, ``hold4638``) ahead of its endpoint. The clock path from the
port passes four delay buffers (``delaybuf_31_clk`` to ``delaybuf_34_clk``,
about 100 ps) that the tree builder put at the root.

Passed
======

Lock, placement, size, structure, design, grid, equivalence (with
``scan_en`` = 0; scan outputs not compared), LVS (metal and vias traced to the
cells' pins; ASAP7 has no LVS deck, SRAMs as LEF black boxes), parasitics,
every hold and every other setup item, corners, crossings, bench (through the
top), exceptions, constraints, clocks, SDC, macros, power (25.8 mW), coverage,
RTL, gate-level simulation, DRC on 41 of the die's 204 windows (17,733 markers
in 14 rules that stock blocks break too, not judged), mutants.

Figures written to ``runs/signoff.csv``: setup -2.6 ps, hold +5.6 ps,
37,546 timed endpoints, 6,440.7 um2 of cells, 288,999 um of wire, 25.8 mW,
1.0006 symbols per lane per cycle in the workload.

Picture
=======

``runs/wdb_dec_route_2.png``: the flow's final routing image of the partition,
reduced by ``make layout-pictures``.
