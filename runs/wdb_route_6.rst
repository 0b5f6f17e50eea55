=====================================================================
wdb route 6: global routing clean; the north strip clocked late
=====================================================================

``make wdb-route`` from placement (flow of c08f5c3: the slice's box 50 um
past the ingress pins on each side), on the ECO partition views.

Placement and tree
==================

* The north guide spread the slice's 1,579 cells over 174.7 to 328.2 um.
* Partition clock pins: ``u_dec0`` 312.1, ``u_dec1`` 303.6, ``u_dec2``
  316.7, ``u_dec3`` 399.6 ps against a target of 309.2 ps.
* Repair after the tree: 290 buffers in 230 nets; setup after the tree's
  repair +20.4 ps (met).
* Hold: 2,098 endpoints, from -229.8 ps at the slice's ``main_beat`` inputs;
  2,643 hold buffers left -87.8 ps (RSZ-0064).

Global routing
==============

No overflow on any layer, in 2 min 21 s (wirelength 1,123,525 um, 49,546
nets; M2 22.6%, M3 13.7%, M4 14.1% used). The wider slice box removed the
strip's crowding of ``wdb_route_5``. Repair after global routing then put
1,031 buffers into 660 nets, and the run was stopped in the incremental
global routing that followed, for the tree fix below.

Why the strip came late
=======================

The slice's 123 clock gates, its four control flops and the ingress port's
two reset synchronizer flops (129 sinks) were not in the builder's tree: the
log counts 1,131 gates and 2,919 flops on the trunk's net, 130 fewer than it
held. Repair after the tree then cloned the trunk's last buffer
(``clone_1_clk_trunk_buffer_3``) into the strip, fed over 175 um of wire
from the band's centre, and that one buffer drove all 129 sinks across the
153 um slice. At FF, the clone's output came at 381.9 ps and the slice's
gate outputs at 661.3 ps (the gates see the clone's slow transition), so
hold at ``u_inslice.main_beat[17]`` read -113.4 ps by estimate with three
hold buffers in place. The builder also clustered the top's gates in fours
within 334.8 um.

Tree trials on this placement
=============================

``clock_tree_synthesis`` and the partition pins' chains, then the own
clock measure (estimate, M5 clock wires) and the worst slacks before any
repair:

.. list-table::
   :header-rows: 1

   * - Set-up
     - Strip / band mean (ps)
     - Spread (ps)
     - Hold before repair (ps)
     - Partition pins against target (ps)
   * - strip sinks on a chain of their own from the trunk's end, gates
       within 30 um
     - up to 666 in the strip; band about 413
     - 341 to 666
     - -373.6 (-247.4 at the slice)
     - u_dec3 +97
   * - the same, and the band's tree behind 8 delay buffers
     - 439 / 565
     - 381 to 624
     - -84.9
     - -15 to +19 (u_dec3 from the strip's chain)

The strip's chain gives the builder the 129 sinks (123 gates on its macro
tree, 6 flops on its register tree). A delay buffer adds 19 ps to the band.
The committed set-up uses four delay buffers, for a band mean near 490 ps
and the strip about 50 ps before it (``flow/wdb/pre_cts.tcl``); the next
run starts from the tree.
