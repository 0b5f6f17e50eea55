==========================================================
wdb_dec cts 5: pin tracks, gates at their groups, group size
==========================================================

The partition was rebuilt from synthesis on a new machine (the earlier
databases were gone), with two changes ahead of the tree and three trials
of the tree on the same placement.

Pin tracks (floorplan)
======================

The routing hot spot of ``wdb_dec_route_3`` and ``wdb_dec_route_4`` (x = 16.6
to 19.7 um, y = 130.4 to 142.0 um, beside lane 1's table) lies on the M5
straps at x = 16.56 and 19.44 um. Counted on the floorplan database, a supply
via stack's M4 pad lay on the M4 track of 23 to 25 of each table's 74 pins
within 14 um of the table. The pins stand 0.528 um apart and the stacks'
pads 0.54 um (every other rail), so the two beat: lane 1's blocked pins are
``rd_out[12]`` to ``rd_out[18]`` at y = 130.7 to 133.9 um and ``wd_in[0]`` to
``wd_in[5]`` at 142.0 to 144.7 um, the ends of the hot spot. The hot spot
first came in route 3, when the strap pitch went from 4.32 to 2.88 um;
route 2 had only the two stacked-table markers.

``flow/common/pin_tracks.tcl`` now removes, after the grid is built, each
stack (its M2-M3, M3-M4 and M4-M5 vias) whose M4 pad lies within one
spacing of an SRAM pin's track within 14.4 um of the macro, and fails if one
is left::

    pin_tracks: 705 via stacks (2115 vias) removed within 14.40 um of macro pins, 0 blocking pads left

The top does the same for its SRAMs (572 stacks).

The first run with this rule routed with no marker at all (15 passes, 61
minutes), but its final report stopped on ``PSM-0069`` (VDD not connected):
in the 21.6 um channel between the two staging banks, whose pins face each
other, every stack of 44 rail segments lay within 14.4 um of a pin edge and
all were removed, which left those rows without supply. The rule now keeps
the middle stack of a rail segment that would lose all of them (661 stacks
removed, 44 kept), and the floorplan fails if any rail segment is left
without a stack. ``make check-plan`` checks
the placed partition (``scripts/check_pin_tracks.tcl``): every rail segment
has a stack, and no supply via lies on a pin track but a rail's only stack.
Its selftest puts one VDD via on a lane table pin track and sees the check
fail; the database of the first run, with its 44 bare rail segments, failed
it too. Whether the hot spot is gone is read from detailed routing, in
the route record that follows; the IR drop of the thinner local grid is read
at sign-off.

Clock gates (tree)
==================

Clock transition at TT (limit 60 ps) with placement parasitics on
``4_cts.odb`` (scratch script, typical libraries, every ``CLK`` pin):

* gates cloned at 24 flops within 20 um, as in route 4: 165 pins over,
  worst 146.3 ps at ``beat_data[11]``, driven by ``u_beat_cg.u_icg`` itself
  over 82.7 um of half perimeter with 22 loads. The cloning placed every
  clone at its group's centroid but left the original gate where global
  placement had put it, far from the group it kept. That was the cause of
  route 4's 160 ps at ``beat_data[20]``.
* each gate moved to the centroid of the group it keeps: 0 pins over, worst
  46.1 ps.

Group size, each with the gates at their centroids (own clock checks from
placement parasitics, ``make own-checks-dec`` with an empty SPEF; latency
by driver from ``scripts/clock_groups.tcl``, SS):

.. list-table:: Gate group size
   :header-rows: 1

   * - Groups
     - Clones
     - Gated flops (ps)
     - Free flops (ps)
     - Local skew (limit 50)
     - Skew (limit 100)
     - Hold buffers
   * - 24 flops within 20 um
     - 235
     - 233.5 to 329.0
     - 235.8 to 287.6
     - 102.9 ps
     - 106.0 ps
     - 2,921
   * - 16 flops within 15 um
     - 463
     - 245.0 to 290.3
     - 235.6 to 287.9
     - 54.4 ps
     - 66.6 ps
     - 2,561
   * - 12 flops within 12 um
     - 707
     - 242.8 to 274.5
     - 236.2 to 287.1
     - 54.9 ps
     - 67.1 ps
     - 2,676

The flow keeps 16 flops within 15 um. At that size the worst local-skew pair
is no longer between flops but ends at lane 1's table clock pin, which hung
on a leaf 33.6 um from its buffer; SRAM clock pins now join the leaf net
with the nearest pin instead (lane 1's table then lies 30.6 um from it, so
the pin is still the far end of its leaf).

After global routing of the chosen tree: 0 overflow, setup +40.3 ps after
repair (29 endpoints at -7.0 ps before it), hold met at the flow's 10 ps
margin but for a few endpoints near 8 ps (RSZ-0064), 2,571 hold buffers
after the tree.
