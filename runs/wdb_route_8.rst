=====================================================================
wdb route 8: slice output register and resistance-aware global route
=====================================================================

The top laid out again from synthesis on the RTL whose ingress register
slice ends in its output register (the wire south to the band starts at
flops), with the slice's input buffers guided into the north strip and
resistance-aware global routing for the critical tenth of the nets.

Global-route trials on the tree database of wdb_route_7
========================================================

The tree database of ``wdb_route_7`` was routed globally again in scratch
sessions and read with global-route parasitics (8 threads, placement of
``wdb_route_6``, old slice).

.. list-table:: Global route with the stock and the resistance-aware layer assignment
   :header-rows: 1

   * - Global route
     - Worst setup (ps)
     - Overflow
     - Wirelength (um)
     - Runtime
   * - stock (``-congestion_iterations 30``)
     - -302.1 (slice skid flag to ``u_ingress/head_data[233]``)
     - 0
     - 1,123,633
     - 2 min 21 s
   * - ``-resistance_aware -critical_nets_percentage 10``
     - -13.3 (``u_cdc.rb_addr[9]`` to a ``u_cbstore`` clock gate enable)
     - 0
     - 1,097,460
     - 5 min 52 s

The net report of the stock route shows the cause: the skid flag's buffer
tree ran from the strip (y 349 um) down to the band (y 152 to 175 um) and
back up, and one of its nets (``wire9067`` to ``wire5335``) had 210 um on
M3, 59 um on M4 and 29 um on M6 for a 174 um span, which the placement
estimate reads as 174 um of average wire. The wire delay of that net alone
was 321 ps. After the resistance-aware route the slice's paths no longer
show among the worst.
