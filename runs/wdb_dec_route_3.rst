==================================================
wdb_dec route 3 and sign-off 2: the revised flow
==================================================

The partition ran from synthesis with the changes of ``wdb_dec_cts_3``: the
clock gates driving their flops directly (no root delay), repair with slew,
capacitance and setup margins, M5 straps every 2.88 um, and stacked lane
tables six M4 tracks apart. Detailed routing took 1 h 11 min on eight
threads (3 h 21 min in ``wdb_dec_route_2``) and stopped at its 20-pass cap
with 33 markers, all in one spot beside lane 1's table::

    [INFO DRT-0199]   Number of violations = 33.
    Viol/Layer          M2     M3     V3     M4
    Metal Spacing        0      5      0      1
    Recheck              9      6      0      1
    Short                1      0      0      0
    eolKeepOut           6      0      0      1

Every marker lies within x = 16.5 to 19.7 um, y = 130.9 to 141.2 um, east of
the upper west lane table, on 12 nets of lane 1 and on the supply via stacks
that join the M2 rails to the M5 straps there.

The whole sign-off (``make signoff-dec``, recorded in ``runs/signoff.csv``)
then gave ``SIGNOFF FAIL``, with 22 checks passing.

.. list-table:: Sign-off of the partition, first and second run
   :header-rows: 1

   * - Item
     - ``wdb_dec_signoff_1`` (route 2)
     - ``wdb_dec_signoff_2`` (route 3)
   * - Setup at SS
     - -2.6 ps
     - +23.8 ps
   * - Hold at FF
     - +5.6 ps
     - -3.8 ps at one endpoint (``u_pack`` ``hold_q[0]`` to
       ``write_data_q[0]``)
   * - Slew over 0.32 ns
     - 208 pins, worst 0.41 ns
     - none, worst 0.285 ns
   * - Static IR drop (limit 1.0%)
     - 0.87% VDD, 1.02% VSS
     - 0.55% VDD, 0.58% VSS (3.64 mV at ``clkbuf_5_14_0_clk_regs``)
   * - Clock transition at TT (limit 60 ps)
     - pass
     - 154.2 ps at ``beat_data[20]/CLK``, 297 of 9,076 pins over
   * - Port register skew
     - pass
     - 41.3 ps at SS (limit 50)
   * - Routing markers
     - 2 (M4, beside the lane tables)
     - 33 in one spot beside lane 1, one of them a short, which LVS also
       reports
   * - Power (workload, SS)
     - 25.8 mW
     - 25.9 mW
   * - Throughput
     - 1.0006
     - 1.0006

The own checks on the final database (``make own-checks-dec``): utilization
and SLVT (8.1%) pass, clock insertion 321.1 ps (limit 400, mean 270.6),
skew 79.5 ps (limit 100) pass, local skew 62.3 ps (limit 50) fails, between
a codebook-limit register on one gate and a pack register on another.

Causes and fixes
================

* Clock transition: a gate at ICGx4 drove up to 24 flops spread over up to
  60 um (13 gates spanned more than 30 um, the 297 pins). The grouping now
  halves any group wider than 20 um (half perimeter) across its longer side.
* Hold at FF: the flow's hold margin of 10 ps left 3.8 ps short at sign-off
  on one endpoint. A tree repair aiming at 20 ps, tried with the new
  grouping, stopped at the resizer's buffer limit after 7,893 hold buffers
  (``RSZ-0060``, 10.3 ps still short on a pack scan input), so the margin
  stays at 10 ps and the one endpoint is left to the closing ECO.
* Routing markers: the denser M5 grid puts an M2-to-M5 via stack every
  2.88 um along each rail, and the markers sit against those stacks where
  lane 1's logic is densest. The closing ECO that reroutes only the marked
  nets is being tried on this database (below).
* IR drop: met with margin (0.58% against 1.0%), so the grid stays.

Closing ECO on this database
============================

Rerouting only the 12 marked nets, with the flow's own guides read back
(``read_guides``) and their wires destroyed, stopped after two minutes of
the first pass on a pin of an untouched net::

    [ERROR DRT-1231] Pin g_lane\[1\].u_lane/g_buffer\[1\].data_q\[98\]$_DFF_P_/SE does not have access point

A second form destroyed that net's wires too and routed again, up to six
rounds. Each round spent about 6 minutes in pin access on four threads and
stopped in its first pass on a scan-enable pin of another untouched net::

    round 1: DRT-1231 at g_lane[1].u_lane/g_buffer[1].data_q[98]/SE (net4326, 26 pins)
    round 2: DRT-1231 at bs_data_q[88]/SE (net4224, 36 pins)

It was stopped in its third round, to give the machine to the next
partition run. In a fresh session the router finds no access point on some
scan-enable pins whose wires the flow's own session had routed, so an ECO
round on this partition needs those nets' wires rebuilt as a rule (every
scan-enable buffer net near the changed cells), not one per failure. The
closing ECO stays open; the scripted stage (``make dec-eco``) is unchanged.

The partition then ran again from the clock tree with the grouping fix
(``wdb_dec_route_4``).
