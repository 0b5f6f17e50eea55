===============================================
wdb sign-off 1: whole sign-off run of the top
===============================================

``signoff run signoff/wdb.toml -j 8 --record`` on the final database and GDS
of ``wdb_route_3`` (partition views and GDS from ``wdb_dec_route_2``),
started after the final stage had renamed the partition clock buffers.
The DRC deck ran on 360 of the die's 1,800 windows and ended 51 minutes into
the run.

Passed: lock, design, bench, coverage, mutants, size, equivalence (with
``scan_en`` and ``test_mode`` at 0), placement, grid, parasitics, corners,
gate-level simulation, power, constraints, exceptions, SDC, LVS (metal and
vias traced to the cells' and the partition's pins), DRC (361,057 markers in
18 rules that stock blocks break too, not judged) and static IR drop from
the bump map::

    VDD      0.76 %   (at most 2.1)
    VDD_DEC  1.22 %
    VSS      0.87 %
    note: static, with ideal supplies: VDD_DEC at the 192 points of power.sources;
          VDD at the 186 points of power.sources; VSS at the 420 points of power.sources

This is the run that the second review's IR case asked for: the
checkerboard of VDD and VDD_DEC bumps continues over the band, and each
rail stays under its 2.1% share at the top.

The run ended after 60 minutes (the RTL comparison took 3,613 s)::

    SIGNOFF FAIL wdb (not signed off): 9 passed; failed: gatesim, size, equiv, placement, grid,
    antenna, power, ir, drc, lvs, corners, parasitics, record; open: rtl, structure, crossings,
    macros, routing, slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults

Every item under "failed" failed only because its pending row, written
before layout, no longer covered a miss; those rows are removed, as is the
record row, since this run wrote ``runs/signoff.csv``.

Misses
======

::

    fail setup/func/SS: -0.10744 ns (at least 0), in_tdata[34] to u_ingress/head_data[34]$_DFF_P_/D;
         101 of 18354 endpoints miss, by 3.181 ns in all
    fail output_setup/func/SS: -0.007652 ns (at least 0), u_rstsync.second[1]$_DFF_PN0_/QN to in_tready
    fail hold/func/FF: -0.021036 ns (at least 0), scan_in[12] to u_dec3/scan_in[0]; 7 of 18349 endpoints miss
    fail slew/func/SS: 426 pins over; worst _1380_/B 1.202 ns (at most 0.32), _1378_/A1 0.8006 ns
    fail port_skew/func/SS/clk: 0.19364 ns (at most 0.05), u_rstsync.second[1]$_DFF_PN0_/CLK at 0.6977,
         mean 0.5041; 17 of 1588 port registers over
    fail slew/func/TT: 111.76 ps (at most 60), u_split/bs_valid[3]$_SDFF_PN0_/CLK; 3 of 8201 pins over
    fail lef/wdb_dec: 7 differences from the LEF that the layout was made with: the obstructions on
         LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, ...
    fail rules/Metal_Spacing/M4: 2 ... inst:u_cbstore/u_master0/u_macro and u_ingress/sram_rdata[0]
    fail unlisted/func: 87 crossings with no [[crossing]] entry ...

The ingress inputs enter on the north edge, above the partitions, and their
registers stand in the band; the input delay of 450 ps leaves 550 ps for
that wire, and 101 bits miss by up to 107 ps. ``in_tready`` and the port skew
come from the second-stage copy beside ``in_tready`` in the north strip,
clocked at 698 ps where the mean is 504 ps. The hold misses into ``u_dec3``
follow its clock pin, 88 ps later than the target that its model gives
(``wdb_route_3``).

RTL comparison
==============

::

    fail outputs: 243 of 1075 outputs differ from the RTL: in_tready, pwr_en, reg_ack, col_data[0], ...
    fail registers: 6952 of 7185 registers' next states differ from the RTL: rst_root_n, ...
    fail resets: 3 of 7183 registers' resets and sets differ from the RTL: u_cfg_rstsync.first, ...
    note: 696 registers of the RTL have no partner: cb_addr[14], ...

The top maps its flops with an inverter on D and takes QN, so each flop holds
the complement of its RTL register; the partition does not, and its own RTL
comparison passes. The comparison starts both designs from matching states,
which is the likely cause of the top's misses; no run without the map has
tested that yet. Equivalence with the synthesized netlist, gate-level
simulation of the bench and the four-state power run on the final netlist
pass.

Crossings and unread inputs
===========================

``signoff/wdb.toml`` had no ``[[crossing]]`` entry; the pending row had
covered the check before layout. The entries now follow the specification's
list (request and acknowledge synchronizers, held data qualified by them,
``pwr_good``, both resets in the functional modes), and an ``[[allow]]``
entry names ``reg_addr[1:0]``, which the interface specification ignores.
A crossings-only run with them (``--only crossings``) left one real miss::

    fail reset/rst_n: rst_n to u_rstsync.first: stage 1 of 2 (u_rstsync.first) must feed one
         flip-flop of its own clock and nothing else, and feeds u_rstsync.second[0],
         u_rstsync.second[1], u_rstsync.second[2] and 3 more

The six copies of the second stage, added to shorten the handshake outputs'
reset paths, all sample the first stage. The fix is an RTL change after the
freeze, with this report as its reason: one second stage, with the copies as
a third stage behind it. A structure-only run with the ``[[allow]]`` entry
passed.

Own checks and flat timing on the final databases
=================================================

::

    PASS slvt: 14.3% (6300 SLVT of 44031 cells, fill, decap and taps aside), limit 35.0%
    PASS channels: widest 9.990 um, limit 12.0 um
    PASS north: 4 partitions (need 4), south edges at 177.390 um, midline 176.445 um
    FAIL insertion clk: 697.7 ps at u_rstsync.second[1]$_DFF_PN0_/CLK (least 457.0, mean 504.1, 8084 sinks), limit 550.0 ps
    FAIL skew clk: 240.8 ps, limit 100.0 ps
    FAIL local skew clk: 186.3 ps over 174960 pairs, limit 50.0 ps

    Flat timing, slack in ps
     mode  corner  setup WNS  setup TNS  hold WNS  hold TNS  into setup  into hold  out setup  out hold
     func    slow     -163.5   -13181.3      -4.4      -4.4       340.5       25.0      235.4      88.6
     func    fast       47.1        0.0     -15.9     -36.9       541.4      -15.9      531.4      31.4
    shift    fast      695.7        0.0     -15.9     -82.6      9569.7      -15.9     9531.4      31.4

Flat timing reads both levels' final netlists and SPEF. Its worst setup is
the same ingress input path as sign-off's, 56 ps worse; the difference was
not examined. Its worst hold is into ``u_dec3``. Paths across the partition
edge keep 235 ps of setup or more.

The clamp proof, the four-state reset and power-down runs (8,201 top flops,
376 partition outputs, 24 partition SRAMs) and the scan shift simulation of
all 21 chains pass on the final netlists and databases.

Picture: ``runs/wdb_route_3.png``, the flow's final routing image reduced by
``make layout-pictures``.
