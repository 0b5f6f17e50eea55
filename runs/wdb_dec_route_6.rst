=====================================================
wdb_dec route 6 and sign-off 5: rails kept by jumpers
=====================================================

The partition ran again from the floorplan with the flow of ``769dcdf``:
each supply via stack whose M4 pad lay on an SRAM pin track within 14.4 um
of the macro kept its M2-M3 via and lost its M3-M4 and M4-M5 vias, and an
M3 jumper along the strap joined it to the nearest whole stack of the same
net in its column::

    pin_tracks: 705 via stacks within 14.40 um of macro pins lost 1410 upper vias and got M3 jumpers (678.8 um in all), 0 kept whole

The tree had the settings of ``wdb_dec_cts_5`` (2,570 hold buffers). Global
routing: 0 overflow. Detailed routing ended with **no marker** after 17
passes in 43 minutes at 8 threads. The final report found both supplies
connected, with no pad left to remove.

.. image:: wdb_dec_route_6.png

Sign-off (``signoff run signoff/wdb_dec.toml -j 10 --record``, recorded as
``wdb_dec_signoff_5`` in ``runs/signoff.csv``): ``SIGNOFF FAIL``, 26 checks
pass, one miss.

.. list-table:: Sign-off of the partition, runs 4 and 5
   :header-rows: 1

   * - Item
     - ``wdb_dec_signoff_4`` (route 5)
     - ``wdb_dec_signoff_5`` (route 6)
   * - IR drop, worst rail (limit 1.0%)
     - 1.24% VDD, 1.43% VSS
     - 0.65% (4.11 mV): pass
   * - Routing, LVS, DRC, clocks
     - pass
     - pass
   * - Hold at FF
     - -5.5 ps at one SRAM address pin
     - +4.1 ps: pass
   * - Setup at SS
     - +30.1 ps
     - -0.5 ps at one endpoint, ``u_pack/g_lane[0].fill_count[6]`` to the
       enable of ``u_pack/u_write_cg.u_icg_clone_451`` (miss)
   * - Power (workload)
     - 26.8 mW
     - 26.8 mW

The one setup miss, half a picosecond at the enable of a clock gate clone,
is what a closing ECO on the routed database should fix (one cell resized
on the path); that stage is still not a working one, so it stays open.

Own checks on the final database (``make own-checks-dec``): utilization
50.5%, SLVT 8.1%, insertion 319.2 ps (mean 279.4) and skew 75.5 ps pass;
local skew 56.4 ps (limit 50) fails, between two lane 1 registers on
different clock gates. Route 5, with the same tree settings on a slightly
different placement, read 45.7 ps, so the group size of 16 flops within
15 um leaves local skew within a few picoseconds of its limit, not under it
with margin.
