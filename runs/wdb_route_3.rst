==========================================================
wdb route 3: partition pins joined after the top's tree
==========================================================

The top ran from its floorplan against the views of the routed partition
(``WDB_VIEWS=final``, views from the partition's final database before its
closing ECO), with the RTL of commit ``33fef78``.

Clock tree
==========

In ``wdb_route_1`` and ``wdb_route_2`` the tree builder put the four
partition clock pins on its macro tree with the top's 295 clock gates. It
delayed the gates by chains of up to 22 buffers to match the partitions'
insertion, and balanced the register tree to them, which put the top's own
registers 840 to 1,130 ps from the port. A trace of the tree of
``wdb_route_2`` read at its clock-tree database::

    partition clk pins       545 to 568 ps
    clock gate CLK pins      748 to 960 ps (median 916)
    top flops                p10 936, median 989, p90 1019, max 1140 ps

The partitions' clock pins now leave the clock net before the tree is built,
as the SRAMs' already did (``flow/wdb/partition_clock.tcl``). After the tree,
each pin gets a chain of buffers, one every 60 um, from the ungated tree net
whose arrival, plus the partition's insertion from its slow timing model
(mean of its minimum and maximum clock tree path, 298.3 ps), comes nearest
the mean latency of the top's flops. Eight candidate taps are built and
timed for each pin and the best is kept::

    partition_clock: 8080 flops at 608.2 ps mean, partition insertion 298.3 ps, pin target 309.9 ps
    partition_clock: u_dec0 clk from net6239 through 3 buffers, 294.1 ps (target 309.9)
    partition_clock: u_dec1 clk from clknet_1_1_0_clk through 2 buffers, 309.5 ps (target 309.9)
    partition_clock: u_dec2 clk from clk_regs through 2 buffers, 311.6 ps (target 309.9)
    partition_clock: u_dec3 clk from clk_regs through 4 buffers, 398.2 ps (target 309.9)

``u_dec3``, at the east end of the row, is 88 ps late: no tree net near its
pin arrives early enough. A trial of the same script from the previous
placement, with an estimate of 25 ps a stage instead of 45, gave 342 to
397 ps for the four pins.

.. list-table:: Top clock tree, own check at the clock-tree database (placement parasitics)
   :header-rows: 1

   * - Figure
     - ``wdb_route_1``
     - This run
     - Limit
   * - Insertion, worst
     - 1,131.5 ps
     - 918.4 ps (``u_mcast/col_word[0][39]``)
     - 550 ps
   * - Insertion, mean
     - 932.0 ps
     - 646.9 ps
     -
   * - Skew
     - 291.5 ps
     - 331.4 ps
     - 100 ps
   * - Local skew
     - 217.5 ps
     - 275.1 ps
     - 50 ps
   * - Hold buffers after the tree
     - 6,208
     - 3,336
     -

The own check still fails. The worst sinks are the column registers of
column 0 at the west end of the south edge: the builder hung their cluster
on a leaf of the H-tree at (265, 137) um, 255 um away, and its clock-net
repair put three SLVT buffers on that wire. A trace from the trial::

    u_mcast/col_word[0][7] 784 ps: BUFx12 (10,12) <- BUFx16f_SL (102,56) <- BUFx12f_SL (179,93)
        <- BUFx16f_SL (266,136) <- H-tree leaf (265,137) 568 ps <- ... <- port

The trunk from the west port to the band's centre is the clock-net repair's
own (BUFx12f and BUFx6f, 183 ps). The clock gates stand within 38 um of the
centroid of their registers, so their placement is not the cause.

Timing
======

.. list-table:: Top timing at SS in the flow's mode
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Note
   * - Placement
     - -2.7 ps (``u_mcast/head_mask``)
     - not repaired
     - ideal clocks, placement parasitics
   * - Clock tree (after repair)
     - +0.5 ps
     - +10.0 ps with 3,336 hold buffers
     - propagated clocks, placement parasitics
   * - Global route (after repair)
     - -30.7 ps at ``col_valid[15]``, 3 endpoints
     - +10.0 ps with 181 more hold buffers
     - global-route parasitics

Global routing found no overflow (M2 19.4%, M7 0.6% of the derated
resources, 1,014,001 um of wire).

Detailed routing
================

Detailed routing ran 55 passes in 2 h 55 min on 8 threads (peak 26.6 GB)::

    passes 0-4:   23763  4919  3857  454  218
    passes 5-16:  198 ... 189, stuck on M5 beside the die-edge port pins
    passes 17-30: 223  201  193  48  47  47  24  24  16  16  4  4  4  4
    passes 31-54: 2

From pass 5 to 16, 196 of the 198 markers were M5 spacing, short and
end-of-line markers between the edge port pins (``col_data`` on the south
edge, ``in_tdata`` on the north) and the VDD and VSS M5 straps, which run to
the core edge at a 5.4 um pitch; the pins sit every fourth or sixth M5 track
whatever the straps. The router's later passes cleared them. Two M4 spacing
markers remain, each between the first read-data pin's wire of an ingress
SRAM and the neighbouring master codebook SRAM::

    violation type: Metal Spacing
        srcs: inst:u_cbstore/u_master0/u_macro net:u_ingress/sram_rdata\[0\]
        bbox = (232.4160, 50.0640) - (232.4400, 50.1120) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_cbstore/u_master1/u_macro net:u_ingress/sram_rdata\[128\]
        bbox = (265.8320, 50.0640) - (265.8560, 50.1120) on Layer M4

The partition's router left the same kind of marker beside its lane tables
(``wdb_dec_route_2``): a wire to an SRAM's edge pin passing a neighbouring
SRAM's obstruction.

Final stage
===========

The first sign-off run on the final netlist stopped in Yosys::

    ERROR: Cannot add cell `\u_dec0_clock_0' because a signal with the same name was already created

The partition clock chains named each buffer and the net it drives alike.
The final stage (``flow/wdb/final.tcl``) now renames the 11 buffers with a
``_buffer`` suffix before the netlist is written, and the final stage and
GDS ran again; the layout is unchanged.
