====================================================
wdb cts 5: trunk, gates at their groups, east taps
====================================================

A trial of the top's clock tree on estimated partition views, not a layout
for sign-off. The top was synthesized, floorplanned and placed on views
written from the partition's first clock-tree database of this rebuild
(``WDB_VIEWS=early``); the tree was then built on the same placement four
times, the last with views from the partition's tree of ``wdb_dec_cts_5``
(insertion from the slow model 202.7 to 266.2 ps). Global placement at the
top is not timing driven, so its placement does not read the partition's
timing views.

Placement
=========

Repair at placement inserted 7,945 buffers in 3,263 nets and resized 2,593
cells (slew margin 25%, capacitance margin 20%), for 86,936 um2 of cell area
(50% utilization). Its repair took about 40 minutes of the 45 of the stage.
The grid's via stacks on SRAM pin tracks were cleared as in the partition
(572 stacks).

Tree set-up
===========

``flow/wdb/pre_cts.tcl``:

* every clock gate drives at most 16 flops within 15 um directly, moved to
  its group's centroid (297 gates, 896 clones), as in the partition;
* a trunk of four BUFx12 from the ``clk`` port on the west edge to the
  band's center (249.5, 83.7) um, as the plan's clock section describes,
  with every load moved to its last net;
* the builder's tree on the trunk's last net and on ``cfg_clk`` only, with
  a buffer distance of 100 um.

Latency at SS with placement parasitics (the flow's clock wire estimate at
M5), by region (``clk`` sinks; the partitions and SRAMs are attached after
the tree):

.. list-table:: Top clock latency by region (ps)
   :header-rows: 1

   * - Region
     - Sinks
     - Mean
     - Least
     - 99th percentile
     - Most
   * - band
     - 7,901
     - 510.6
     - 455.4
     - 580.1
     - 610.4
   * - north strip
     - 520
     - 484.2
     - 427.2
     - 496.1
     - 496.4
   * - channel under the partitions
     - 186
     - 505.0
     - 476.4
     - 583.7
     - 583.8

Against ``wdb_cts_4`` (mean 629.7, 581.2 to 840.2 ps, 6,256 hold buffers)
the mean fell by 119 ps and the spread from 259 to 183 ps, and hold repair
after the tree inserted 2,586 buffers. Setup after the tree's repair was
+17.4 ps at ``col_valid[15]`` against the 20 ps margin (RSZ-0062 on the
margin only).

Still missed against the own limits: the latest flop is at 610.4 ps
(insertion limit 550), the spread over all top flops is 183 ps (skew limit
100); the north strip is 26 ps early on average and 183 ps early against the
latest band flop.

Partition clock pins
====================

Each partition's clock pin is hung after the tree on a chain from the tap
that brings it nearest the top's mean latency less the partition's insertion
(target 289.7 ps):

.. list-table:: Partition clock pins after the tree (ps)
   :header-rows: 1

   * - Pin
     - Tap
     - Chain
     - Arrival
     - Target
   * - ``u_dec0``
     - trunk net 0
     - 4 buffers, 3 pads
     - 291.1
     - 289.7
   * - ``u_dec1``
     - trunk net 0
     - 6 buffers
     - 293.6
     - 289.7
   * - ``u_dec2``
     - tree net near the centre
     - 2 buffers
     - 323.0
     - 289.7
   * - ``u_dec3``
     - tree net near the centre
     - 4 buffers
     - 410.5
     - 289.7

The east pins miss their target by 33 and 121 ps. Trying the trunk's own
nets as taps, with a buffer every 100 um, did not help: with the platform's
clock wire estimate the trunk's last buffer drives at 258.6 ps, so no tap
reaches ``u_dec3``'s pin (441.9, 177.4) um, 524 um of Manhattan distance
from the port, by 290 ps. At 70 to 80 ps per 80 um stage of the trunk, a
west clock port puts the east partition's pin near 400 ps at SS, and its
flops near 400 + 234 = 634 ps, past the top's own 550 ps insertion limit
whatever the top's tree does. Balancing the east partitions with the top
(pin within 10 ps of target) and an insertion of at most 550 ps at the top
cannot both hold with the clock port on the west edge at this die width;
the choice between them is left open here.

A first version of the trunk taps matched every tree net whose name held
``_trunk_`` (the builder names its nets after the root), which made hundreds
of candidates and stalled the stage; it now matches the trunk's own nets.

Global route
============

The trial went on to global routing on the same views, which stopped on
congestion (GRT-0116) after its 30 extra iterations (39 minutes): total
overflow 16,722, at most 12 on a layer, though the layers are used only 3
to 28%. Binned from the congestion report, 9,170 overflowed tiles, 95% of
the overflow in y = 325 to 350 um and x = 150 to 350 um: the north strip
above the partitions and the top 20 um of the partitions below it, where
the partitions own every horizontal layer (the topmost M6 band ends at y =
325.3 um).

Cells in the north strip (y above 344.79 um) on the failed database: 520
flops of the slice and 1,830 buffers, of them 774 hold buffers, 781 repair
buffers (``wire*``, BUFx12f, some driving the slice's skid flops) and 258
port input buffers. With the slice's 512 data nets and these buffers, the
strip's 8 um of horizontal tracks overflow, and no buffer may stand over a
partition below it.

Hold in the strip
=================

The ingress inputs have a zero minimum delay from the mean clock arrival at
the registers (``constraints/wdb/interfaces.sdc``), so the slice's flops
hold without help only if they are clocked before that mean by their hold
time, the uncertainty and the repair margin. Two more tree set-ups on the
same placement:

.. list-table:: North strip and hold buffers
   :header-rows: 1

   * - Set-up
     - Strip mean (ps)
     - Rest mean (ps)
     - Hold buffers (in the strip)
   * - one tree (above)
     - 484.2
     - 509 (all flops)
     - 2,586 (774)
   * - strip on a branch of its own from the trunk's third net (4 BUFx12 at
       80 um), balanced to the mean
     - 532.3 (546.1 by region)
     - 529.5
     - 3,347 (1,388)
   * - the same branch from the trunk's second net (5 BUFx12 at 100 um),
       aiming 50 ps before the mean
     - 535.9, no pad
     - 517.1
     - not run to the end
   * - one tree, hold repair with the kit's delay cells HB1xp67 to HB4xp67
       allowed after the tree
     - as the first
     - as the first
     - 228 (0)

The strip lies about 510 um of Manhattan distance from the ``clk`` port on
the west edge, as far as the east partition's pin, so no branch brings it
before the mean: its own tree was later than the one tree, not earlier, and
the branch was dropped. The kit's delay cells (barred by the platform's
``*xp*`` pattern) give each hold repair tens of picoseconds in one cell:
with them allowed for hold repair after the tree (``flow/wdb/cts.tcl``), no
hold buffer is left in the strip and 228 in all. Setup after the tree stays
+17.4 ps at ``col_valid[15]`` against the 20 ps margin.

Global routing of this last set-up was started and stopped in its overflow
iterations to free the cores for the landing checks, so whether the strip
still overflows (it keeps the 781 repair and 258 port input buffers) is not
known.

Open for the top: global routing with the delay cells, the band's
spread (455 to 610 ps) and the east partitions' pins, then the layout on the
partition's final views. The top was not routed to the end in this session,
so its sign-off figures stay those of ``wdb_signoff_1``.
