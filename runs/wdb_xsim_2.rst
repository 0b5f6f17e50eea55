=====================================================================
wdb four-state runs 2: partition resets at the fall of pwr_en
=====================================================================

The Icarus power run (``make xsim-power``) gained a check of the power-down
order: at each fall of ``pwr_en`` with ``pwr_good`` high, every reset branch
register of every partition (``g_lane_reset[0..3].branch_q``,
``pack_rst_n`` and ``port_rst_n``, six in each of the four partitions) must
be low at the ``clk`` edge before the one that lowered ``pwr_en`` and at
that edge, so that the lanes, packer and output registers have taken their
synchronous reset before the regulator may switch VDD_DEC off. The
testbench cannot see these registers, since it reads the block's ports
only; the power run reads them in the partition netlist by name.

Runs
====

All on synthesized netlists (``1_2_yosys.v`` of each level, the
partition's in place of each ``wdb_dec``), case ``tests/cases/xsim_power``,
flops started at random levels. The partition netlist is the same in both
runs, since the partition RTL did not change.

.. list-table::
   :header-rows: 1

   * - Top netlist
     - Result
   * - RTL of ``7f25659`` (before the sequencer change), synthesized in a
       scratch checkout
     - ``XSIM POWER FAIL``: ``pwr_en`` fell at cycle 2127 with the 24
       registers low at 0 edges before the edge that lowered it
   * - RTL with the sequencer change
     - ``XSIM POWER PASS``: ``pwr_en`` fell at cycle 2131 with the 24
       registers low at 1 edge before it; 50 words on 8 columns and 557
       cycles with the rail off checked

Excerpt of the failing run::

    pwr_en fell at cycle 2127 with pwr_good high: 24 partition reset registers low at 0 to 0 clk edges before the edge that lowered it
    ERROR 24 of 24 partition reset registers not low at the edge before the fall of pwr_en (cycle 2127, 2126510)
      u_dec0 g_lane_reset[0].branch_q low at 0 clk edges before, not low at the edge that lowered pwr_en
      ...
    XSIM POWER FAIL

The four cycles between the two falls are the sequencer's wait for the
reset to pass the ``part_rst_n`` register, the partition's pin register and
its branch registers.

Selftest
========

``make xsim-selftest`` on the same synthesized netlists of the new RTL
passed. Its two new faults failed the power run as expected: a partition
netlist whose ``port_rst_n`` flop is fed from its own output (``4 of 24
partition reset registers not low``), and one in which ``port_rst_n`` is
renamed (``reset registers not found in the partition netlist``).

Limits
======

The check counts ``clk`` edges from the 10 ps clock-to-output delay of the
cell models, and it looks at the branch registers, not at each unit flop
behind them. The power-down through a fault (``pwr_good`` falling first)
lowers ``pwr_en`` at once by design and is not checked.
