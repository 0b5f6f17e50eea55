====================================================================
wdb route 5: repair after the tree; global routing crowded in the
north strip
====================================================================

``make wdb-route`` from placement (flow of 2df342c and the tree-stage repair
of the commit after it), on the ECO partition views with the abstract whose
pin wires are pin shapes.

Placement
=========

The north strip's guide took 1,579 cells of the ingress slice (its flops,
the inverters after their QN outputs, the skid muxes and the port buffers)
into a box over the ingress pins, 57.5 x 7.1 um.

Tree
====

* Partition clock pins: ``u_dec0`` 289.3, ``u_dec1`` 294.0, ``u_dec2``
  316.9, ``u_dec3`` 399.6 ps against a target of 299.7 ps.
* Repair after the tree (new): 125 buffers in 72 nets, among them the gate
  clones' enable nets.
* Setup after the tree's repair: -7.5 ps at ``col_valid[15]``, 2 endpoints
  (``wdb_route_4``: -53.8 ps at the ``u_mcast`` gate enables).
* Hold: 1,656 endpoints, 1,657 hold buffers (423 in ``wdb_route_4``).

Global routing
==============

Pin access passed (the abstract fix). Global routing ran its extra
iterations with overflow; it was stopped at the 20th, since the overflow
did not fall (overflowed tiles by the congestion reports: 14,507 after 5
iterations, 9,964 after 10, 15,789 after 15).

.. list-table:: Overflowed tiles after 15 extra iterations, by 50 x 25 um bin
   :header-rows: 1

   * - x (um)
     - y (um)
     - Tiles
   * - 250-300
     - 325-350
     - 5,258
   * - 200-250
     - 325-350
     - 4,626
   * - 250-300
     - 300-325
     - 1,658
   * - 300-350
     - 325-350
     - 1,206
   * - 150-200
     - 325-350
     - 828

The middle channel (y 175 to 300 um) no longer holds most of the overflow,
as it did in the ``wdb_cts_5`` trial: the slice's inverters and muxes stand
in the strip, so one net a bit runs south. The overflow now sits on the
slice's own nets in the strip. Of the cells on the first 600 overflowed
nets, 332 are main beat flops, 286 skid beat flops, 707 unnamed logic
(inverters and muxes), 180 wire buffers, 124 port input buffers, 79 hold
buffers and 105 gate clones of the slice: the guide box, as wide as the
pins, held them at about 90% of its area, legalization spilled the
inverters east of it (x 287 to 291 um), and their nets crossed the crowded
strip.

The slice's box now reaches 50 um past the pins on each side (about 157 um,
``flow/wdb/place.tcl``), and the next run starts again from placement.
