=====================================================================
wdb route 17: clk on the south edge, one clock tree each side of the
SRAM column
=====================================================================

The top of the RTL at ``4964d1e`` laid out anew from its floorplan with the
clock structure of the plan's revision after release 1.0: ``clk`` enters on
the south edge between the pins of columns 7 and 8, one root buffer stands
under the column of four SRAMs at the band's center, and the band's sinks
hang on two trees, one each side of the column. The build folder was empty
(new machine), so both levels were built from synthesis at 8 threads.

Cause
=====

``wdb_route_16`` missed the own clock-tree limits by far more than the
released ``wdb_route_15`` (insertion 670.3 ps, skew 169.6 ps, local skew
163.4 ps after its closing ECO, against 550, 100 and 50). Its run record
names the cause: the tree builder's branch points stood east of the SRAM
column while the leaves they fed stood west of it, so level-5 nets crossed
the column (``clkbuf_5_18__f`` at (289, 8) um drove 12 leaves between
x = 210 and 261 um over 208.7 um of wire). With ``clk`` on the west edge the
north strip and the east partition's pin were also about 510 um of wire
from the port, and the tree step put the band's mean at 629.6 ps.

Change
======

- ``flow/wdb/pins.tcl``: ``clk`` at x = 249.468 um on the south edge.
- ``flow/wdb/pre_cts.tcl``: one root buffer (BUFx12f at SL) at (249.1,
  4.0) um, under the column, with a buffer beside it for each branch. The
  band's sinks are split at the column's center line and hang on a root
  buffer at each side's centroid; the builder grows one tree on each
  (``-clk_nets``). The strip's chain runs west under the column, up its west
  flank and over its top to the middle channel.
- ``flow/wdb/partition_clock.tcl``: chains of BUFx12f at SL every 100 um,
  along x first and then north, from the root or from a tap on the pin's own
  side of the column.
- ``flow/wdb/cts.tcl``: after the builder, each side's root takes delay
  buffers until its mean reaches the latest partition's flops (a trial
  chain from the root to each pin plus the partition's insertion delay),
  the other side, and the strip plus 30 ps.
- ``flow/wdb/clock_balance.tcl``: the ECO's balance window is taken around
  the sinks' mean (20 ps after, 25 ps before) in place of 545 and 500 ps,
  which were set about ``wdb_route_15``'s mean of 523.8 ps.

Trials
======

Two trials ran the tree stage on the partition's estimated views
(``WDB_VIEWS=early``, insertion 229.9 ps) in a scratch build folder. The
first (``wdb_cts_6``) used the old chains, BUFx12 at L every 60 um: the
partition pins could not come earlier than 257 to 363 ps, and the band had
to wait until 598 ps for them. A placement-estimate sweep from the root to
``u_dec0``'s pin, 347 um away, gave the chain's speed at SS:

.. list-table:: Chain from the root to u_dec0's pin (root at 73.0 ps)
   :header-rows: 1

   * - Buffer
     - Every 60 um
     - Every 100 um
     - Every 150 um
   * - BUFx12 at L
     - 364.7 ps
     - 343.1 ps
     - 345.2 ps
   * - BUFx12 at SL
     - 327.2 ps
     - 311.2 ps
     - 316.2 ps
   * - BUFx12f at SL
     - 284.9 ps
     - 279.8 ps
     - 290.9 ps
   * - BUFx16f at SL
     - 298.5 ps
     - 289.0 ps
     - 297.6 ps
   * - BUFx24 at SL
     - 327.1 ps
     - 308.9 ps
     - 313.0 ps

The second trial (``wdb_cts_7``), with the committed structure, brought the
band's means to 472.1 and 470.7 ps against a target of 468.9 ps, the strip
to 450.8 ps and the partition pins to 238.4 to 243.5 ps against 240.5 ps,
with 301 hold buffers. In the first trial's database one clock net had pins
on both sides of the column, a partition chain from a west tap to the east
pin of ``u_dec2``; no branch of the builder's did. Chains now start from
the root or a tap on the pin's side.

.. image:: wdb_route_17.png

The picture is the flow's final routing image of ``wdb_route_17``, before
its closing ECO, reduced with the command of ``make layout-pictures``.

Stages
======

The layout was built with ``make wdb-final`` at 8 threads on the final
views of the partition (insertion delay 222.3 ps in its slow model).

.. list-table:: wdb_route_17 by stage
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other
   * - placement
     - -178.6 (TNS -1,168), ideal clocks
     -
     - (wdb_route_16: -174.7)
   * - tree and its repair
     - +22.6 by repair's figure (with its 20 ps margin)
     - +10.0, 1,795 hold buffers (1,660 in wdb_route_16)
     - band means 450.6 (west, 1 delay buffer) and 452.6 ps (east, 2)
       against 448.9 ps; strip 425.3 ps; partition pins 223.3 to 231.8 ps
       against 227.5 ps (wdb_route_16: band 629.6 ps, strip 608.0 ps,
       pins 401.4 to 406.7 ps)
   * - global route and its repair
     - -21.92 (TNS -75.4; wdb_route_16: -34.95, TNS -1,528.7)
     - +10.0, 539 hold buffers
     - no overflow after 13 extra iterations, 1,129,099 um; second repair:
       37 pins over the slew limit by estimate before, 0 after
   * - detailed route
     -
     -
     - 1 marker after 50 passes (1 h 20 min on 8 threads, 29.6 GB peak),
       an M6 short of ``net6548`` at ``u_dec1``'s east edge (x = 244.5 um),
       the class that the closing ECO's route phase reroutes
   * - final report
     - +5.72
     - -29.24 at FF (see below)
     - 7 slew misses, worst ``wire6533/A`` 0.468 ns; 57,766 standard
       cells with taps and fill, 8,388 um2

Clock tree
==========

The own clock check (``make own-checks-wdb`` on the flow's final database
and its SPEF, before the closing ECO) gives the figures of the next table.

.. list-table:: Own clock figures of clk at SS, functional mode
   :header-rows: 1

   * - Figure
     - Limit
     - wdb_route_15 after its ECO
     - wdb_route_16 after its ECO (wdb_eco_2)
     - wdb_route_17 before its ECO
   * - Insertion
     - 550 ps
     - 562.2 ps
     - 670.3 ps
     - 469.5 ps (mean 392.2 ps)
   * - Skew
     - 100 ps
     - 65.9 ps
     - 169.6 ps
     - 121.6 ps
   * - Local skew
     - 50 ps
     - 62.0 ps
     - 163.4 ps
     - 85.8 ps

The latest sink is ``u_split/bs_valid[3]`` at the band's east end and the
earliest ``u_mcast/g_part[1].g_entry[3].word[40]``. The worst local pair is
``u_cdc.rb_wdata[31]`` at the west end into the clock pin of the master
codebook SRAM ``u_cbstore/u_master1``, east of the column. The mean of the
band's sinks by group, read on the same database one corner a session:

.. list-table:: Mean latency of clk by group (ps)
   :header-rows: 1

   * - Group
     - Sinks
     - SS
     - FF
   * - west of the column
     - 4,958
     - 383.1
     - 242.0
   * - under and over the column
     - 865
     - 408.8
     - 266.9
   * - east of the column
     - 2,271
     - 402.1
     - 264.2
   * - north strip
     - 519
     - 408.4
     - 275.6
   * - all
     - 8,613
     - 392.2
     - 252.4

The tree step's estimate had both sides at 451 ps and the strip 26 ps
before them; routed, the west side comes 19 ps before the east at SS and the
strip 16 ps after the mean at SS and 23 ps after it at FF. The partition pins
come at 218.0 to 228.1 ps at SS. No clock net of the final database has
pins on both sides of the column (a scratch query of every clock net's pins
in the band).

The final report's hold miss is the ingress input ``in_tdata[255]`` into the
slice's skid register at FF. The flow's final report loads both corners, and
its reference register for the input budget (``u_mcast/col_word[0][355]``)
comes at 220.1 ps at FF, 32 ps before the FF mean of the sinks. Sign-off
times one corner a session, with the reference at that corner's mean, where
the same path would have about +3 ps; that has not been run yet.

Not run
=======

The closing ECO, GDS, sign-off, flat timing, the scan shift simulation and
the four-state runs of this layout had not finished when this record was
written. The closing ECO's route phase began on the flow's final database:
its hook found the port registers of clk at a mean of 392.9 ps at SS with no
leaf over 40 ps from it and moved no leaf, five drivers of slew misses went
one flavor faster, and the spacing rule took four nets over 320 ps.

A scratch trial of the ECO's balance and local-skew phases (``wdb_clock_3``)
ran on a copy of the flow's final database with its SPEF, in a flow variant
of its own, with the settings of ``make wdb-eco``. Flavor swaps change no
wire, so that SPEF still holds. The balance took the latency from 347.9 to
469.5 ps to 347.9 to 430.1 ps in nine rounds (50 tree cells faster, 5
slower), and the local-skew phase made 9 clock cells faster. The own clock
check on the result reads insertion 430.1 ps and skew 82.2 ps (both pass)
and local skew 59.3 ps (limit 50, 62.0 on ``wdb_route_15``), between
``u_split/bs_valid[3]``, which hangs alone on a far-sink buffer at the
band's east end, and its neighbours ``u_split/bs_lane[6]`` and
``u_cbstore/cb_lanes[14]``. The real closing ECO runs the same phases after
its route phase; its figures replace these.

The route phase met DRT-1231 on an untouched pin
(``u_cbstore/g_book[13].g_len[11].count_q[2]/SE``), took the wires off its
net (``net8318``) and routed again. Its first round ended after 65 passes
with 172 markers on 49 nets, where the flow's detailed route had left one:
79 M7 and 28 M6 spacing markers and 8 M6 shorts, most of them in the middle
channel and over the middle partitions (x = 225 to 300 um, y = 150 to
350 um), on the strip-to-band wires and the strip's clock riser among
others. The phase held M7 clear over ``u_dec1``'s M6 obstruction at the
channel's west edge (x = 243.4 to 244.5 um, y = 270.3 to 307.0 um) for the
one M6 short it routed again, which takes M7 tracks from the channel's
wires; that this caused the markers is a reading of where they lie, not a
tested cause. The second round routed those 49 nets again and ended with
the same 172 markers.

Closing ECO (wdb_eco_5)
=======================

The phases after the route phase ran on its database (``make wdb-gds``, 8
threads), and the GDS was written. It is not a sign-off database, since the
route phase left 172 markers.

.. list-table:: wdb_route_17's ECO by phase
   :header-rows: 1

   * - Phase
     - Result
   * - balance (SS, functional mode)
     - mean 392.3 ps, window 367.3 to 412.3 ps; 348.2 to 469.7 ps to
       348.2 to 430.2 ps in nine rounds, one sink left over the window
       (``u_split/bs_valid[3]``)
   * - clock (SS, functional mode)
     - local skew 59.3 ps, 169 pairs over 44 ps; 10 clock cells faster, 35
       pairs left
   * - port, func SS, TT, FF and off SS
     - port registers of clk within 26.0, 26.9 and 29.5 ps of their mean at
       SS, TT and FF and 26.0 ps in mode off (limit 50); no swap
   * - timing (SS and FF)
     - setup +5.08 ps, no swap; hold: 147 endpoints missing, 276 cells one
       flavor slower, 93 left with no cell to swap; one slew pin left
       (``wire6539/A``)
   * - final report
     - setup +5.08 ps, hold -19.33 ps at FF (``in_tdata[255]`` into the
       slice, against the two-corner reference register), one slew miss
       (``wire6539/A``, 0.368 ns)

The own checks on the ECO's final database and SPEF read insertion
430.2 ps and skew 82.0 ps (pass) and local skew 59.3 ps (limit 50), as the
scratch trial did, with SLVT 13.1%. Next: the route phase's markers in the
middle channel, then sign-off of the result.
