=====================================================================
wdb route 16: the top of the revised RTL, laid out from synthesis
=====================================================================

The top laid out anew for the two RTL changes of ``4964d1e``: the ingress
slice registers the port's acceptance of a last beat for ``LOAD_COUNT``,
and the power sequencer holds DRAIN until the partition reset has reached
the partitions' units. Flow, floorplan and constraints are those of
``wdb_route_15`` (layout of ``wdb_route_13``, closing ECO of ``af70d29``).
The build folder was empty (new machine), so both levels were built from
synthesis at 8 threads (``make dec-abstract``, ``make wdb-gds``).

The partition's RTL, constraints and flow did not change. Its rebuild gave
the figures of ``wdb_dec_eco_4`` in every stage: detailed routing to no
violation, closing ECO setup +39.48 ps and hold +4.14 ps, own checks 50.5%,
8.1% SLVT, insertion 307.4 ps, skew 63.6 ps and local skew 43.9 ps. Its
sign-off run ``wdb_dec_signoff_13`` is ``SIGNOFF PASS`` (28 checks), with
the figures of ``wdb_dec_signoff_12``.

Stages
======

.. list-table:: wdb_route_16 by stage
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other
   * - placement
     - -174.7 (TNS -1,368), ideal clocks
     -
     - 52,175 instances
   * - tree and its repair
     - -1.3 at ``col_valid[0]`` (repair's figure)
     - +10.0, 1,660 hold buffers
     - north strip mean 608.0 ps behind 2 delay buffers, band mean
       629.6 ps; partition pins 402.0, 406.7, 401.4, 401.7 ps against
       406.0 ps
   * - global route and its repair
     - -34.95 (TNS -1,528.7), worst a flow-only reset bound from
       ``rst_n``; register worst a multicast clock gate enable
     - +10.0, 443 hold buffers
     - no overflow after 15 extra iterations, 1,134,398 um; first repair
       869 buffers in 478 nets for slew; second repair: 31 pins over the
       slew limit by estimate before, 38 buffers in 28 nets, 0 left
   * - detailed route
     -
     -
     - 3 markers after 62 passes (1 h 35 min on 8 threads, 29.9 GB peak),
       all M6 shorts at ``u_dec1``'s east edge (x = 244.5 um), the class
       that the closing ECO's route phase reroutes
   * - final report
     - -9.0 (3 endpoints, TNS -15.7)
     - -16.2 (6 endpoints) by the flow's extraction
     - 4 slew misses, worst ``wire6250/A`` 0.389 ns; 57,654 cells with
       taps and fill, 8,390 um2

Clock tree
==========

The balance at the start of the closing ECO (SS, functional mode) read
the routed tree at 499.1 to 732.0 ps, with 6,737 sinks over 545 ps
(``wdb_route_15``: 509.8 to 613.9 ps and 3,015). In seven rounds it made
tree cells faster by flavor until no cell was left to swap: 499.3 to
669.7 ps, 212 sinks over 545 ps. The latest sink is
``u_cbstore/sram_ce1`` behind the tree's far-sink buffer
``far_sink_clock_buffer_18379``, under the same codebook store branch
(``clkbuf_5_24__f_band_delay_3_regs``) as the master codebook SRAM's
clock pin (629.1 ps). The clock phase then read a local skew of 162.8 ps
on clk (3,308 pairs over 44 ps) and found no clock cell to swap. The tree
of this placement is therefore further from the own clock limits than
that of ``wdb_route_15``. The late sinks hang under the codebook store
branch that ``wdb_clock_2`` analysed on ``wdb_route_14``; this run's tree
was not analysed further, and no change to the tree was made.
