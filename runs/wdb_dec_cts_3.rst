==================================================
wdb_dec cts 3: clock gates without trees below them
==================================================

The first routed partition (``wdb_dec_route_2``) had four delay buffers
(``delaybuf_31_clk`` to ``delaybuf_34_clk``, about 100 ps) between the clock
pin and the register tree. The tree builder had put a tree under each of the
211 clock gates, two or three buffer levels deep, and then delayed the whole
register tree to match the gated branches. The own checks on the final
database read insertion 400.3 ps (limit 400), skew 88.2 ps and local skew
73.8 ps (limit 50), the worst pair between a codebook-limit register behind a
gate and a lane register on the free tree.

Three tree set-ups were tried on the same placement. Latencies are the mean
of early and late arrival at SS with placement parasitics on ``4_cts.odb``,
grouped by what drives the sink (``scripts/clock_groups.tcl``, run with the
flow's ``make run RUN_SCRIPT=...``).

.. list-table:: Sink latency by group after the tree (ps, mean / min / max)
   :header-rows: 1

   * - Set-up
     - Free tree
     - Gate drives the flop
     - Tree under a gate
     - Root delay buffers
     - Hold buffers
   * - ``wdb_dec_route_2`` (tree under every gate)
     - see own checks: mean 355.8, 312.2 to 400.3 over all sinks
     -
     -
     - 4
     - 2,513
   * - A: the 192 gates with at most 24 flops at ICGx4 and no tree below
     - 280.2 / 255.7 / 318.6
     - 248.2 / 213.2 / 279.8
     - 340.5 / 280.2 / 420.1
     - 1
     - 7,050
   * - B: every gate with more than 24 flops cloned by location, all gates
       at ICGx4, a tree on the clock root only
     - 257.2 / 230.6 / 294.3
     - 255.1 / 229.1 / 301.0
     - none
     - 0
     - 2,916

In set-up A the large gated trees (``active_clk``, ``beat_clk``, the pack's
gates, 173 to 257 flops each) still had their two buffer levels, while the
builder balanced the register tree against the gates' clock pins only, so
those flops came 60 ps late and hold repair added 7,050 buffers. In set-up B
every gate drives its flops directly (149 clones added, 360 gates in all,
each at most 24 flops, placed at the centroid of its flops and legalized), so
gated and free flops are leaves of one tree level. The builder then inserted
no delay buffer::

    pre_cts: 211 clock gates at ICGx4, 149 clones added, each driving at most 24 flops
    [INFO CTS-0036]  inserted 0 delay buffers
    [INFO RSZ-0032] Inserted 2916 hold buffers.

Set-up B is the committed one (``flow/wdb_dec/pre_cts.tcl``). Each clone has
the clock, enable and scan enable of its original, so the function and the
scan behaviour are those of the RTL's gate. The enable nets now drive up to
11 gates, which repair buffers like any other net.

After global routing with the new repair margins (slew 25%, capacitance 20%,
setup 20 ps), the flow reported::

    [INFO RSZ-0038] Inserted 99 buffers in 75 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 230 hold buffers.
    worst slack max 38.77
    hold violation count 0
    Total          1940041        478400           24.66%             0 /  0 /  0

Setup worst slack at global route is +38.8 ps, against +2.6 ps in
``wdb_dec_route_2``, with zero overflow. The own clock checks on the routed
and extracted database are in the route record that follows this one.

The check that stacked macros keep a row apart (``check-plan``) was run on
the placed database of ``wdb_dec_route_2``, whose lane tables abut, and
failed as it should::

    FAIL macro spacing: 6 macros, 2 pairs closer than one row (0.270 um);
    g_lane\[0\].u_lane/u_table/u_macro and g_lane\[1\].u_lane/u_table/u_macro 0.000 um apart; ...

On the new placement it passes (six M4 tracks, 0.288 um, between stacked
tables). ``make check-plan-selftest`` repeats the bad case in CI on a copy of
the placed database with one table moved against the other.
