=====================================================================
wdb route 7: strip chain and band delay; timing breaks at global route
=====================================================================

``make wdb-route`` from the tree (flow of the commit that gives the north
strip its own chain and puts four delay buffers before the band's tree), on
the placement of ``wdb_route_6`` and the ECO partition views.

Tree (estimate)
===============

* 129 strip sinks on their own chain (3 BUFx12 from the trunk's end) and
  tree; the band's tree behind 4 delay buffers; gate clusters within 30 um.
* Partition clock pins against a target of 402.2 ps: ``u_dec0`` 402.0,
  ``u_dec1`` 386.4, ``u_dec2`` 391.5, ``u_dec3`` 401.7 ps (the east pin was
  about 100 ps late in every earlier run; two pins stay 11 to 16 ps early,
  against the own limit of 10 ps).
* Repair after the tree: 290 buffers in 230 nets. Setup after the tree's
  repair +17.2 ps (one endpoint under the 20 ps margin); hold repaired to
  +10.0 ps with 1,625 hold buffers.

Global route
============

No overflow on any layer (M2 22.5%, wirelength 1,123,633 um). The router
dropped the doubled-spacing rule on the strip tree's root nets
(``clknet_0_strip_clock_2`` and its register net, GRT-0273, "to reduce
congestion").

With global-route parasitics, repair found 795 setup endpoints and ended at
-604.3 ps (729 endpoints) at ``u_ingress/head_data[79]``, the band's
ingress buffer fed from the strip, and hold ended at -151.7 ps
(``u_inslice.u_skid_cg.u_icg_clone_369/ENA``, inside the strip; 439
endpoints, 3 hold buffers taken), against +17.2 ps and +10.0 ps at the
tree step. The run was stopped in its incremental global routing after
repair (about 25 minutes in) to land the session's work; detailed routing
was not reached.

Global routing was then run again on the tree database alone (no repair
after it) and read with its parasitics:

* the strip's clock comes earlier than the tree step's estimate had it, not
  later: 558.7 ps against 701.0 ps at ``u_inslice.main_beat[79]``, and
  657.1 against 757.4 ps at ``u_ingress/head_data[79]`` in the band;
* worst setup -302.1 ps (-15.7 ps with placement parasitics), from the
  slice's ``skid_valid`` in the strip to the band's ingress buffer
  (``u_ingress/_6507_``): two wire buffers on the way take 321.1 and
  353.9 ps, the long wires between the strip and the band, whose routed
  layers and detours the placement estimate does not see;
* worst hold -16.4 ps.

So the setup miss at global route sits on the long wires from the strip to
the band, not on the clock. Open for the next run: repair the strip-to-band wires against global-route
parasitics with margin (or give them upper layers), register the slice's
control where it fans out to the band, and judge the result at global route
before detailed routing.
