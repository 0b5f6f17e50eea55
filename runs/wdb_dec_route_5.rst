=====================================================
wdb_dec route 5 and sign-off 4: pin tracks cleared
=====================================================

The partition routed from the tree of ``wdb_dec_cts_5`` (gates at their
groups' centroids, 16 flops within 15 um, SRAM clocks on the nearest leaf
pin) on a floorplan whose supply via stacks were taken off the SRAM pin
tracks (661 stacks removed whole, 44 kept as the last stack of their rail).

Global routing: 0 overflow, setup +40 ps after repair. Detailed routing
ended with **no marker** after 15 passes in 45 minutes at 8 threads (the
first run of this rebuild, with all 705 stacks removed, had also ended
clean, in 61 minutes). The final report first stopped on PSM-0069: the
stacks' M3 patches were left with no via. The final stage's hook
(``flow/wdb_dec/final.tcl``, ``flow/common/supply_patches.tcl``) now removes
such patches before the final database is written: 661 removed, and the
connectivity check then passed on VDD and VSS.

.. image:: wdb_dec_route_5.png

Sign-off (``signoff run signoff/wdb_dec.toml -j 10 --record``, recorded as
``wdb_dec_signoff_4`` in ``runs/signoff.csv``): ``SIGNOFF FAIL``, 22 checks
pass.

.. list-table:: Sign-off of the partition, runs 3 and 4
   :header-rows: 1

   * - Item
     - ``wdb_dec_signoff_3`` (route 4)
     - ``wdb_dec_signoff_4`` (route 5)
   * - Routing markers
     - 23, ten shorts
     - pass (0)
   * - LVS
     - 7 shorts
     - pass
   * - DRC deck
     - 4 markers of M4.AUX.3
     - pass
   * - Clock transition at TT (limit 60 ps)
     - 160.3 ps, 151 pins over
     - pass
   * - Setup at SS
     - +12.7 ps
     - +30.1 ps
   * - Hold at FF
     - +0.5 ps
     - -5.5 ps at one endpoint, ``g_lane[0].u_lane/index[4]`` to lane 0's
       table ``addr_in[2]`` (func and shift)
   * - IR drop, worst rail (limit 1.0%)
     - 0.60%
     - 1.24% VDD (7.83 mV at ``g_lane[3].u_lane/_06511_``, 100.3,
       153.6 um), 1.43% VSS (9.04 mV at 99.9, 144.7 um)
   * - Power (workload)
     - 26.1 mW
     - 26.8 mW

Routing, LVS, DRC and clocks now fail only because their pending rows have
nothing left to fail on; those rows are removed.

Own checks on the final database (``make own-checks-dec``): all five pass,
utilization 50.5%, SLVT 8.1%, insertion 309.0 ps (limit 400, mean 281.3),
skew 57.5 ps (limit 100), local skew 45.7 ps (limit 50; 64.0 in route 4).

IR drop
=======

The worst drop moved to the rows beside lane 3's table, in the upper M6
band, where the stacks were removed. Every stack of a rail whose pad lay on
a pin track within 14.4 um of the table went, so those rails reached a strap
only 12 um or more from the table, through 18 nm M1 and M2 rails. The next
run keeps those rails on the straps: each blocking stack loses only its
M3-M4 and M4-M5 vias, and an M3 jumper along the strap joins its M2-M3 via
to the nearest whole stack of the same net in that column (705 stacks,
678.8 um of jumper in all). The M3 tracks under a strap are taken by the
stacks' pads already, so the jumpers cost no routing track.

Hold
====

The one hold miss is an SRAM address pin of lane 0's table at FF, by 5.5
ps. The flow's last hold repair, at global routing, ended just under its 10
ps margin on a few endpoints (RSZ-0064), and extraction took the rest.
