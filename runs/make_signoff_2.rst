===============================================
make signoff 2: a fresh clone of commit af70d29
===============================================

A fresh clone of commit ``af70d29``, with ``build/`` linked to the build
cache, ran ``make signoff NUM_CORES=8``. Every flow stage was found up to
date by the content of its inputs, so the run judged the partition's
database of ``wdb_dec_eco_4`` and the top's of ``wdb_route_15``. The
commits after ``af70d29`` change documents, run records and the pending
list only.

.. list-table:: Steps of the run
   :header-rows: 1

   * - Step
     - Run
     - Result
   * - ``signoff-dec``
     - ``wdb_dec_signoff_12``
     - ``SIGNOFF PASS``, 27 passed; figures equal to ``wdb_dec_signoff_10``
   * - ``signoff-wdb``
     - ``wdb_signoff_8``
     - ``SIGNOFF PASS``, 28 passed; figures equal to ``wdb_signoff_7``
   * - ``own-checks-dec``
     -
     - pass (utilization 50.5%, SLVT 8.1%, insertion 307.4 ps, skew
       63.6 ps, local skew 43.9 ps)
   * - ``own-checks-wdb``
     -
     - fail: insertion 562.2 ps (550) and local skew 62.0 ps (50) of clk;
       SLVT 12.3%, channels, north half and skew 65.9 ps pass
   * - ``flat-timing``
     -
     - 6 runs, 0 misses (setup +14.4 ps at SS, hold +4.1 ps at FF)
   * - ``scan-sim-dec``, ``scan-sim-wdb``
     -
     - 4 of 4 chains of the partition and 21 of 21 of the block pass
   * - ``xsim-reset``, ``xsim-power``, ``clamp-proof``
     -
     - pass

``make signoff`` therefore ended with "signoff: failed: own-checks-wdb",
the one step with a pending row.

The lock check was not applicable in the clone (no locked copy stands
beside it to compare with). The same configuration and limits files
passed it in ``wdb_signoff_7``, run in the working checkout on the same
databases.
