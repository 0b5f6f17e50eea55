==================================================
wdb_dec route 4 and sign-off 3: gate groups at 20 um
==================================================

The partition ran again from the clock tree of ``wdb_dec_route_3`` with
every clock gate's group of flops split until its half perimeter is at most
20 um (234 clones, against 149), to bring the clock transitions at TT under
60 ps. The tree again had no root delay buffer and 2,727 hold buffers.
Detailed routing stopped at its 20-pass cap with 23 markers, in the same
spot beside lane 1's table as in route 3 (x = 16.6 to 19.7 um,
y = 130.4 to 142.0 um).

.. list-table:: Sign-off of the partition, runs 2 and 3
   :header-rows: 1

   * - Item
     - ``wdb_dec_signoff_2`` (route 3)
     - ``wdb_dec_signoff_3`` (route 4)
   * - Verdict
     - FAIL, 22 checks pass
     - FAIL, 23 checks pass
   * - Setup at SS / hold at FF
     - +23.8 ps / -3.8 ps at one endpoint
     - +12.7 ps / +0.5 ps (slack passes)
   * - Slew, capacitance
     - pass
     - pass
   * - IR drop, worst rail (limit 1.0%)
     - 0.58%
     - 0.60% (3.79 mV)
   * - Clock transition at TT (limit 60 ps)
     - 154.2 ps, 297 pins over
     - 160.3 ps at ``beat_data[20]/CLK``, 151 pins over
   * - Port register skew (limit 50 ps)
     - 41.3 ps
     - 26.4 ps
   * - Routing markers
     - 33, one short
     - 23, ten shorts (LVS: 7 shorts)
   * - DRC deck
     - pass
     - 4 markers of M4.AUX.3 (M4 may not bend) at (19.39, 131.21) um and
       beside it, in the routing hot spot
   * - Power (workload, SS)
     - 25.9 mW
     - 26.1 mW

Own checks on the final database (``make own-checks-dec``): utilization
50.2%, SLVT 8.1%, insertion 323.4 ps (limit 400, mean 273.9), skew 76.9 ps
pass; local skew 64.0 ps (limit 50) fails, between pack registers on two
gates.

Splitting the groups halved the pins over the transition limit but not the
worst one: ``beat_data[20]`` still sees 160 ps, so the group size is not the
only cause there (the gate's own input transition and its 24 loads are the
next suspects, not yet measured). The routing hot spot came back in the
same place with a different placement of the clones, so it is a feature of
that corner of lane 1 (its table's pins, the lane's logic and the supply via
stacks there), not of the tree; its cause is not found yet.
