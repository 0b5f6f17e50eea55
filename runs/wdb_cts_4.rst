=======================================================
wdb cts 4: trial of the revised top through the tree
=======================================================

The top was synthesized, placed and given its clock tree with the revised
RTL (ingress register slice, one reset synchronizer chain and leaf per
handshake port group), flops in RTL polarity, the new pin and SRAM placement
and the repair margins, against estimated partition views written from the
partition's clock-tree database of ``wdb_dec_cts_3`` (``WDB_VIEWS=early``).
It was a trial to judge the top's changes at placement and after the tree,
not a layout for sign-off, since the top must be built on the partition's
final abstract.

Synthesis and placement
=======================

Synthesis gave 35,026 cells (size check 60,000 at the revised setting).
The first placement left the slice's control logic where global placement
put it, between the north strip and the band, and ``in_tvalid`` crossed the
die twice::

    Startpoint: in_tvalid (input port clocked by clk)
    Endpoint: u_inslice.ready_q$_SDFF_PN1_
    wns max -462.21

Synthesis flattens the slice into the top, so its gates have no instance
path. The guide now also takes the fan-in of the slice's control flops and
clock gate enables back to flops and ports (551 cells in the north strip
box, 222.7 to 280.2 um by 345.5 to 352.6 um). With that, the worst ideal-clock
path left was a flow-only one: with ``test_mode`` free in the flow, the
reset bypass joins ``cfg_rst_n`` to ``reg_ack`` combinationally against a
2 ns bound less the port's 4 ns budget (-2,368 ps). That path exists only
through the bypass mux's ``test_mode`` input, which sign-off holds low in the
functional modes; the flow constraints now declare it false, with that
reason.

Clock tree
==========

Two set-ups were built on the same placement. Late arrivals at SS with
placement parasitics over the 8,607 clk flops (the partitions and SRAMs are
off the tree at that point).

.. list-table:: Top clock tree set-ups
   :header-rows: 1

   * - Set-up
     - Root delay buffers
     - Mean (ps)
     - Least to most (ps)
     - Hold buffers
   * - Tree under every clock gate (as in ``wdb_route_3``)
     - 53
     - 667.4
     - not taken
     - repair stopped for the second set-up
   * - Gates drive at most 24 flops directly, tree on the roots only
       (the partition's ``wdb_dec_cts_3`` method)
     - 2
     - 629.7
     - 581.2 to 840.2 (with the default buffer distance)
     - 6,256

The second set-up removed the root delay but not the depth: the register
tree was 9 to 10 buffers deep, with an average sink wire of 358 um from the
clock pin on the west edge. The flops of the slice, behind its clock gates on
the gate tree, came about 850 ps after the clock edge, so every ``in_tdata``
input missed hold by up to 826 ps against its zero minimum input delay, and
``col_valid[0]`` missed setup by 679 ps. Repair after the tree had also
buffered the clock port's net (``wire9501`` to ``wire9498``), so repair of
slew and capacitance after the tree was taken out of the top's hook again;
the partition's tree had no such buffer.

Trials of the builder's buffer distance and of a trunk, each on the same
placement in a session of its own (mean, 1st and 99th percentile):

.. list-table:: Buffer distance and trunk
   :header-rows: 1

   * - Trial
     - Depth of the register tree
     - Mean (ps)
     - 1% / 99% (ps)
   * - default distance
     - 9 to 10
     - 633.6
     - not taken
   * - ``-distance_between_buffers 100``
     - 5 to 6
     - 567.0
     - not taken
   * - ``-distance_between_buffers 150``
     - 4 to 5
     - 562.2
     - not taken
   * - distance 100 and a trunk of four BUFx12 from the clock pin to the
       flops' centroid (223.8, 116.8) um
     - 4 to 5
     - 577.0
     - 458.3 / 654.9

With the trunk the latest flops were the west partition's receive queue
(666 ps at x = 12 to 26 um) and the earliest the slice's control flops in the
north strip (388 ps), so the builder still does not balance the north strip
against the band. None of these set-ups is committed: the top keeps the tree
of ``wdb_route_3`` until a set-up is found that balances the north strip and
meets the own insertion limit of 550 ps.

Open
====

* Top tree: place a trunk to the flops' centroid, a buffer distance near
  100 um, the clock gates driving their flops directly, and a balanced
  branch for the north strip; judge the port registers' skew at the tree.
* Hold buffers: 6,256 with the gates direct, against 3,336 in
  ``wdb_route_3``.
* The top is then built on the partition's final abstract, not on the
  estimated views of this trial.
