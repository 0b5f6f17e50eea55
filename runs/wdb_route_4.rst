=====================================================================
wdb route 4: first top layout on the ECO partition views, stopped at
global routing's pin access
=====================================================================

``make wdb-route`` (flow of 112404a, with the north-strip guide of 2df342c) from the floorplan, on the views of
the partition's closing ECO (``wdb_dec_eco_4``), with the revised RTL
(ingress slice, reset chains, flops in RTL polarity).

Placement and tree
==================

* Placement: repair at placement about 40 minutes, as in ``wdb_cts_5``.
* Tree, as in ``wdb_cts_5`` (gates at their groups, trunk to the band's
  centre): 8,607 top flops, mean 521.2 ps by the flow's estimate, partition
  clock pin target 298.9 ps; ``u_dec0`` 289.4, ``u_dec1`` 294.4,
  ``u_dec2`` 317.3 and ``u_dec3`` 399.5 ps (the east pin, as before,
  about 100 ps late).
* Hold repair after the tree: 1,659 endpoints, 423 hold buffers with the
  kit's delay cells allowed.
* Setup after the tree's repair: -53.8 ps (80 endpoints), all at clock gate
  enables in ``u_mcast`` (``g_part[0].g_entry[0]`` and ``g_entry[2]``
  clones). The worst path starts at ``u_pwrseq.clamp_part[0]`` on the west
  edge (clocked 40 ps after the mean, on a 100 ps leaf), runs through the
  partition 0 clamp of output bit 88 into ``u_mcast``, and ends on an
  AND3x4 that drives some twenty gate clones spread over the band (269 ps on
  that net at SS; the gates' setup time reads 152 ps at the slow transition
  it leaves).

Own clock measure on the tree database (estimate, M5 clock wires), clk:
8,611 sinks, 298.4 to 463.7 ps, mean 407.7 ps; gated and ungated flops
have the same mean (406.8 and 409.6 ps). The earliest are the slice's
control flops in the north strip (298 to 307 ps, on a clone of the trunk's
last buffer), the latest the codebook store's busy flags and the register
port's read data near the west edge (459 to 464 ps).

Global routing
==============

Stopped at once in pin access: DRT-0073, no access point for
``u_dec0/bs_credit[0]``. The partition abstract had written the
partition's own M5 wire on that pin, from 0.144 um up, as an obstruction
over the pin (the pin runs from 0 to 0.192 um on the partition's south
edge), and 513 M5 obstructions lay in the pin strip below the core. Such
metal touches a pin and is that pin's net, since the partition is DRC
clean; the abstract now gives it as pin shape (469 rects,
``flow/wdb_dec/views.tcl``, committed in 2df342c).

The north-strip placement fix (the slice's output inverters and skid muxes
guided into the strip, committed in 2df342c) was already in this run's
placement (1,579 cells guided into the strip), so its effect on global
routing is not known from this run.
