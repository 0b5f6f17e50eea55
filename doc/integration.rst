=========================
WDB integration notes
=========================

The WDB is a hard block of 498.96 x 352.89 um that receives compressed weights
on a 256-bit AXI4-Stream at its north edge, decodes them in 16 lanes and
delivers 64-bit words to the tile's 16 PE columns at its south edge. Its four
decode partitions (``u_dec0`` to ``u_dec3``, module ``wdb_dec``) are on the
switched rail VDD_DEC, and the rest of the block, the power sequencer
included, is on the always-on rail VDD. The package regulator switches
VDD_DEC under a handshake on ``pwr_en`` and ``pwr_good``. The block is built
for ASAP7 at 1.0 GHz.

The ports, the stream format, the registers and the power sequence are
specified in *WDB interface and programming*, and the design behind them in
*WDB implementation specification*. These notes give what the tile
integrator needs beyond them. Figures marked with a run are read from that
run's database or report. The final databases are those of the runs
``wdb_route_3`` (top) and ``wdb_dec_route_2`` (partition), and the hand-off
views of section 9 were written from them by the hand-off run
``wdb_handoff_1``. The design has since gained a register slice beside the
ingress pins and a reset synchronizer for each port group (sections 3.1 and
5 of *WDB implementation specification*). The final databases, the views
and every figure with a run predate both changes. What these notes say of
the changed design is taken from the specifications and has not been
measured.

1 Outline
=========

The die is a rectangle with its origin at its south-west corner. The four
partitions stand in a row in the north half, and the top's logic and its
four SRAMs in a band in the south half. The next table gives the outline and
the placed macros (``wdb_route_3``).

.. list-table:: Outline and macros (um)
   :header-rows: 1

   * - Item
     - x
     - y
     - Note
   * - Die
     - 0 to 498.960
     - 0 to 352.890
     - Outline of the abstract
   * - Core rows
     - 0.432 to 498.528
     - 0.270 to 352.620
     -
   * - ``u_dec0``
     - 9.936 to 122.256
     - 177.390 to 344.790
     - ``wdb_dec``, 112.32 x 167.40, unrotated
   * - ``u_dec1``
     - 132.192 to 244.512
     - 177.390 to 344.790
     -
   * - ``u_dec2``
     - 254.448 to 366.768
     - 177.390 to 344.790
     -
   * - ``u_dec3``
     - 376.704 to 489.024
     - 177.390 to 344.790
     -
   * - Ingress SRAMs
     - 232.416 to 265.856
     - 50.064 to 134.064
     - Two fakeram_256x128, back to back
   * - Master codebook SRAMs
     - 232.416 to 265.856
     - 8.064 to 50.064
     - Two fakeram_256x64

The top routes signals on M2 to M7. M8 and M9 carry the power grid alone, and
the sign-off run measured no signal wire on them (``wdb_signoff_1``). The
abstract therefore obstructs M1 to M7 over the whole die and leaves M8 and M9
open apart from the supply straps, which are the block's supply pins. The tile
can route on M8 and M9 over the block where it keeps clear of those straps.

2 Pins
======

Every signal pin is a 0.024 x 0.192 um shape that touches the die edge, on M5
at the north and south edges and on M4 at the west and east edges. The
positions below are pin centres (``wdb_route_17``). The file ``wdb_pins.txt``
among the views lists every pin with its edge, layer and centre, so each
hand-off gives the positions of the database that it was made from.

2.1 North edge: ingress
-----------------------

The ingress pins are centred over the channel between ``u_dec1`` and
``u_dec2``, one every 0.192 um, at y = 352.794 um. A pin that would fall on
one of the grid's M5 straps moves east to the next track clear of it, so the
spans below are a little wider than the pitch gives.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - Pins
     - Dir
     - x (um)
   * - ``in_tdata[0]`` to ``in_tdata[127]``
     - in
     - 224.700 to 251.004
   * - ``in_tvalid``
     - in
     - 251.196
   * - ``in_tready``
     - out
     - 251.388
   * - ``in_tlast``
     - in
     - 251.580
   * - ``in_tdata[128]`` to ``in_tdata[255]``
     - in
     - 251.772 to 278.220

In the changed design the port is registered beside these pins, in the north
strip. ``in_tready`` comes from a register, never depends on ``in_tvalid`` and
changes only at a rising ``clk`` edge, apart from its fall when ``rst_n``
asserts. The block can take a beat at every edge. A beat accepted at edge
``n`` enters the ingress buffer at edge ``n+1`` and, while the buffer is
empty, reaches the splitter from edge ``n+2``, which is one cycle more than in
the final databases (section 2.1 of *WDB interface and programming*).

2.2 South edge: columns and clk
-------------------------------

Column c owns one sixteenth of the edge, column 0 at the west end. Its data
pins flank its valid and credit pins, one pin every 0.288 um (moved off the
M5 straps as on the north edge), at y = 0.096 um:
``col_data[64c]`` to ``col_data[64c+31]`` from west to east, then
``col_valid[c]`` and ``col_credit[c]``, then ``col_data[64c+32]`` to
``col_data[64c+63]``. The table gives each column's span. ``clk`` stands
between columns 7 and 8, at x = 249.468 um.

.. list-table:: South edge, column groups
   :header-rows: 1

   * - Column
     - Group x (um)
     - ``col_valid`` x
     - ``col_credit`` x
   * - 0
     - 6.492 to 25.836
     - 15.900
     - 16.188
   * - 1
     - 37.404 to 57.084
     - 47.148
     - 47.436
   * - 2
     - 68.556 to 88.332
     - 78.396
     - 78.684
   * - 3
     - 99.756 to 119.388
     - 109.644
     - 109.932
   * - 4
     - 130.956 to 150.348
     - 140.412
     - 140.700
   * - 5
     - 162.156 to 181.884
     - 171.948
     - 172.236
   * - 6
     - 193.308 to 213.132
     - 203.196
     - 203.484
   * - 7
     - 224.508 to 244.092
     - 234.156
     - 234.444
   * - 8
     - 255.708 to 275.100
     - 265.164
     - 265.692
   * - 9
     - 287.292 to 306.636
     - 296.700
     - 296.988
   * - 10
     - 318.060 to 337.884
     - 327.948
     - 328.236
   * - 11
     - 349.260 to 368.844
     - 358.908
     - 359.196
   * - 12
     - 380.412 to 399.900
     - 390.156
     - 390.444
   * - 13
     - 411.612 to 431.148
     - 421.212
     - 421.500
   * - 14
     - 442.812 to 462.396
     - 452.460
     - 452.748
   * - 15
     - 473.964 to 493.644
     - 483.708
     - 483.996

2.3 West edge: test, cfg_clk, resets, power handshake, register port
---------------------------------------------------------------------

The west pins are centred on the band, one every 0.576 um, at x = 0.096 um.
They hold the scan chains of the two west partitions and of the top, so that
no chain port is more than half the die from its logic.

.. list-table:: West edge, south to north
   :header-rows: 1

   * - Pins
     - Dir
     - y (um)
   * - ``scan_out[20]``, ``[19]``, ``[18]``, ``[17]``, ``[16]``, ``[7]`` to ``[0]``
     - out
     - 51.708 to 58.620
   * - ``scan_in[20]``, ``[19]``, ``[18]``, ``[17]``, ``[16]``, ``[7]`` to ``[0]``
     - in
     - 59.196 to 66.108
   * - ``scan_en``
     - in
     - 66.684
   * - ``test_mode``
     - in
     - 67.260
   * - ``rst_n``
     - in
     - 67.836
   * - ``cfg_clk``
     - in
     - 68.412
   * - ``cfg_rst_n``
     - in
     - 68.988
   * - ``pwr_good``
     - in
     - 69.564
   * - ``pwr_en``
     - out
     - 70.140
   * - ``reg_req``
     - in
     - 70.716
   * - ``reg_we``
     - in
     - 71.292
   * - ``reg_addr[0]`` to ``reg_addr[11]``
     - in
     - 71.868 to 78.204
   * - ``reg_wdata[0]`` to ``reg_wdata[31]``
     - in
     - 78.780 to 96.636
   * - ``reg_ack``
     - out
     - 97.212
   * - ``reg_rdata[0]`` to ``reg_rdata[31]``
     - out
     - 97.788 to 115.644

2.4 East edge: scan chains of the east partitions
-------------------------------------------------

The chains of ``u_dec2`` and ``u_dec3`` enter and leave on the east edge, at
x = 498.864 um.

.. list-table:: East edge, south to north
   :header-rows: 1

   * - Pins
     - Dir
     - y (um)
   * - ``scan_out[15]`` to ``scan_out[8]``
     - out
     - 79.356 to 83.388
   * - ``scan_in[15]`` to ``scan_in[8]``
     - in
     - 83.964 to 87.996

3 Supplies and bumps
====================

3.1 Supplies
------------

The block has three supplies and holds no power switch. Both power rails run
at the supply voltage of the corner: 0.63 V at SS, 0.70 V at TT and 0.77 V at
FF.

.. list-table:: Supplies
   :header-rows: 1

   * - Net
     - Feeds
     - Switched
   * - VDD
     - The top's cells and SRAMs, the sequencer and every clamp
     - Never
   * - VDD_DEC
     - The four partitions, through their M6 pins
     - By the package regulator, under the handshake of section 4
   * - VSS
     - Both domains
     - Never

Every partition output has one clamp cell on VDD in the top, so nothing past
the clamps is unknown while VDD_DEC is off. The power intent is in
``wdb.upf``, and the clamp proof (``make clamp-proof``) checks it against the
final netlists.

3.2 Bump map
------------

Supply bumps stand on a 50 um grid with its origin at (49.48, 11.09) um, and
alternate VDD and VDD_DEC in a checkerboard over the whole die. VSS bumps stand
on the same grid shifted by 25 um in both axes. Each bump is a 16 um square pad
on the M9 straps. The map is generated from the floorplan by
``flow/wdb/bumps.tcl``, and ``signoff/wdb_bumps.toml`` holds it with the
sign-off current sources, three on each strap under each pad. The next table
gives the sites.

.. list-table:: Bump sites (um)
   :header-rows: 1

   * - Rows (y)
     - Columns (x)
     - Nets
   * - 11.09, 111.09, 211.09, 311.09
     - 49.48 + 50k, k = 0 to 8
     - VDD_DEC at even k, VDD at odd k
   * - 61.09, 161.09, 261.09
     - 49.48 + 50k, k = 0 to 8
     - VDD at even k, VDD_DEC at odd k
   * - 36.09 + 50j, j = 0 to 6
     - 24.48 + 50k, k = 0 to 9
     - VSS

This gives 31 VDD, 32 VDD_DEC and 70 VSS pads.

3.3 Grid and supply pins
------------------------

The grid of ``flow/wdb/pdn.tcl`` carries the three nets on M8 (horizontal)
and M9 (vertical). On M9 twelve 2.1 um straps repeat every 50 um, in the order
VDD_DEC, VDD, VDD_DEC, VDD, VSS, VDD_DEC, VSS, VDD_DEC, VSS, VDD_DEC, VSS, VSS,
so that every supply pad covers two straps of its own net. On M8, 2 um straps
stand in pairs every 6 um: VDD and VSS over the band and its channel, VDD_DEC
and VSS across the partition row, and one VDD and VSS pair in the north strip.
VDD_DEC drops through M7 to each partition's M6 pins. In the abstract each
supply pin holds all of its net's M8 and M9 straps, as the next table counts
(``wdb_handoff_1``).

.. list-table:: Supply pins of the abstract
   :header-rows: 1

   * - Pin
     - M9 straps
     - M8 straps
   * - VDD
     - 20
     - 30
   * - VDD_DEC
     - 50
     - 27
   * - VSS
     - 50
     - 57

3.4 Measured power and IR drop
------------------------------

The requirement allows a static drop of 3% of the supply at 1.25 times the
power of the sustained decode run, which is 2.4% at the run's own power. The
drops of the two levels add on VDD_DEC and VSS. The sign-off runs measured the
figures below at SS from the bump map.

.. list-table:: Power and static IR drop at SS
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Block power in the sustained decode run
     - 128.6 mW, of which 115.2 mW in macros (SRAMs and partitions)
     - ``wdb_signoff_1``
   * - Partition power in the same run
     - 25.8 mW each
     - ``wdb_dec_signoff_1``
   * - Top drop, bump to cell or partition pin
     - VDD 0.76%, VDD_DEC 1.22%, VSS 0.87%
     - ``wdb_signoff_1``
   * - Partition drop, M6 pin to cell
     - VDD_DEC 0.87%, VSS 1.02%
     - ``wdb_dec_signoff_1``

4 Power sequence and regulator handshake
========================================

4.1 Sequence
------------

The sequencer runs on ``clk`` and is commanded through ``POWER_CTRL``, with
its state in ``POWER_STATUS`` (section 6 of *WDB interface and programming*). It
drives ``pwr_en`` from a flop, and reads ``pwr_good`` through a two-flop
synchronizer on ``clk``.

.. list-table:: Power-down and power-up
   :header-rows: 1

   * - Step
     - Power-down (from ON)
     - Power-up (from OFF only)
   * - 1
     - The stream runs on to a quiet point, where no substream has beats
       still to come
     - ``pwr_en`` rises
   * - 2
     - The sequencer waits until every partition is idle and the multicast
       holds no word
     - The sequencer waits for the synchronized ``pwr_good``
   * - 3
     - Clamps set
     - Partition resets held 16 cycles more, then released
   * - 4
     - Partition resets asserted
     - Every loaded lane table slot is written again from the slot map
   * - 5
     - ``pwr_en`` falls, and the sequencer waits in DOWN
     - ON, and the clamps open one cycle later
   * - 6
     - OFF once the synchronized ``pwr_good`` is low
     -

Each power-down step comes at least one cycle after the one before. A
power-up request outside OFF and a power-down request outside ON are
ignored.

4.2 Regulator
-------------

The regulator sees ``pwr_en`` as a request to keep VDD_DEC up and answers on
``pwr_good``. The block imposes no ramp time and no time-out, so the rail may
take as long as it needs in either direction. The regulator must meet the
rules in the next table, which follow from the sequence above and the
sequencer's synchronizer.

.. list-table:: Regulator rules
   :header-rows: 1

   * - Rule
     - Reason
   * - VDD_DEC stays in range while ``pwr_en`` is high.
     - The partitions may be running, with their outputs passing the clamps.
   * - VDD_DEC is switched off only after ``pwr_en`` falls.
     - ``pwr_en`` falls five cycles after the clamps are set and one cycle
       after every partition flop has taken the partition reset.
   * - ``pwr_good`` is high only while VDD_DEC is in range.
     - The sequencer releases the partition resets 16 cycles after it sees
       ``pwr_good`` high.
   * - After ``pwr_en`` falls, the rail is switched off and ``pwr_good``
       falls.
     - The sequencer stays in DOWN, and ignores a power-up request, until it
       sees ``pwr_good`` low.
   * - Once risen, ``pwr_good`` does not fall while ``pwr_en`` is high.
     - A fall seen in ON, DRAIN, RELOAD, or in WAKE after ``pwr_good`` was
       seen high, lowers ``pwr_en``, sets the clamps and the partition resets
       and flags ``POWER_STATUS.fault``. Only ``rst_n`` then brings the
       stream back to a known state.
   * - Each level of ``pwr_good`` is held for at least two ``clk`` periods
       (2 ns).
     - The synchronizer samples on ``clk`` and acts 2 to 3 cycles after a
       change. A shorter pulse may be missed or may be seen, so a short low
       pulse while the rail is reported good can raise a fault.

``pwr_en`` leaves a flop and is bounded to 1 ns from that flop's clock by
the constraints, and ``pwr_good`` to 1 ns from its pin to the synchronizer.
``pwr_en`` changes only on ``clk`` and has no glitch while ``test_mode`` is
steady. After ``rst_n`` the sequencer is in WAKE with ``pwr_en`` high and the
clamps set, so VDD_DEC is requested from the first reset on. Before ``clk``
has run with ``rst_n`` low for the 4 cycles that a reset must last,
``pwr_en`` is not defined, and the regulator must not act on it. In test mode
``pwr_en`` is forced high.

5 Clocks and resets
===================

The block has two clocks and generates none. ``clk`` enters on the south
edge between the pins of columns 7 and 8 (section 2.2), and ``cfg_clk`` on the
west edge. In release 1.0 ``clk`` entered on the west edge, and a tile tree
built for that pin and its insertion delay must be built again.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns, 10 ns in scan shift
     - Everything but the register port
   * - ``cfg_clk``
     - 10 ns, asynchronous to ``clk``
     - The register port, ``ID`` and ``SCRATCH``

The constraints carry 30 ps of setup and 8 ps of hold uncertainty on each
clock, and 5% early and late derates (10% on the SRAMs). The timing models
give each clock's insertion delay from its port to the registers, which the
tile's clock tree balances against. The table gives the least and the
largest, at the rising and falling edge (``wdb_route_3``, models of
``wdb_handoff_1``).

.. list-table:: Clock insertion delay in the models (ps)
   :header-rows: 1

   * - Clock
     - SS least
     - SS largest
     - FF least
     - FF largest
   * - ``clk``
     - 420 / 456
     - 677 / 758
     - 266 / 277
     - 493 / 550
   * - ``cfg_clk``
     - 92 / 102
     - 101 / 111
     - 56 / 58
     - 63 / 65

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Both are active low and asynchronous, and each must be held low for at least
4 cycles of its clock. Each takes effect at the ports at once. ``in_tready``
and ``col_valid`` are low from the moment ``rst_n`` asserts until the logic
behind them has left reset, and ``reg_ack`` from the moment ``cfg_rst_n``
asserts until its release. In the changed design the first beat after
``rst_n`` can be taken at the fifth rising ``clk`` edge at which ``rst_n`` is
high, and section 7 of *WDB interface and programming* gives the release of
each reset edge by edge, with what each reset does alone. A column must not
pulse ``col_credit`` during ``rst_n`` or in the cycle after it, and every
column has 4 credits again after the reset.

6 Modes and test mode
=====================

The top is timed in three modes and the partition in ``func`` and ``shift``,
each mode with its own SDC among the views.

.. list-table:: Timing modes
   :header-rows: 1

   * - Mode
     - ``clk``
     - Case analysis
     - Use
   * - ``func``
     - 1.0 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
     - Normal operation
   * - ``off``
     - 1.0 ns
     - As ``func``, with the clamps set
     - Partitions off
   * - ``shift``
     - 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1, both resets held high
     - Scan shift

``test_mode`` must be held low in operation. When it is high, the reset
synchronizers pass their resets straight through, the clamps are open,
``pwr_en`` is high and the partition resets follow ``rst_n``, so that scan
shifts through powered partitions. ``scan_en`` selects shift. In test mode a
short ``rst_n`` pulse can reset the top and the partitions unequally, since
the partitions' reset passes more register stages.

7 Scan chains
=============

The block has 21 scan chains, none of which crosses a power or clock domain.
Chain ``4p+i`` is chain ``i`` of partition ``p``, which its ports reach
through buffers and, on the way out, the partition's clamp. The lengths are
from the flow's chain reports (``wdb_route_3``, ``wdb_dec_route_2``), which
are among the views.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Domain
     - Ports
     - Flops each
     - Output
   * - 0 to 7 (``u_dec0``, ``u_dec1``)
     - ``clk``, VDD_DEC
     - West
     - 2,269
     - Inverted
   * - 8 to 15 (``u_dec2``, ``u_dec3``)
     - ``clk``, VDD_DEC
     - East
     - 2,269
     - Inverted
   * - 16, 17, 18
     - ``clk``, VDD
     - West
     - 2,017
     - Inverted
   * - 19
     - ``clk``, VDD
     - West
     - 2,018
     - Not inverted
   * - 20
     - ``cfg_clk``, VDD
     - West
     - 117
     - Inverted

Shift runs at 10 ns with ``scan_en`` and ``test_mode`` high and both resets
held high. In the shift mode the tester takes half the period at the scan
ports, and in the functional modes a tenth. The scan shift simulation
(``make scan-sim-wdb``) flushed all 21 chains in ``wdb_signoff_1``.

8 Port timing
=============

The port budgets of the specification count from the mean clock arrival at
the registers (504.1 ps for ``clk`` at SS, ``wdb_signoff_1``), with a
minimum delay of zero, a BUFx2_ASAP7_75t_R driver and 10 fF on every port.
The timing models count from the clock's edge at its port instead, and were
written without the driver, so the tile adds its own. A setup figure is the
time before the ``clk`` edge at the port by which the data must be stable,
and a negative one allows it after that edge. The next table gives the worst
figure of each port group in the top's models (``wdb_route_3``, models of
``wdb_handoff_1``). Clock-to-output is taken at 10 fF.

.. list-table:: Top port timing in the models (ps)
   :header-rows: 1

   * - Ports
     - Budget
     - Setup SS
     - Hold SS / FF
     - Clock to output SS / FF
   * - ``in_tdata``, ``in_tvalid``, ``in_tlast``
     - 450 in
     - 55
     - 350 / 220
     -
   * - ``in_tready``
     - 550 out
     -
     -
     - 909 / 610
   * - ``col_credit``
     - 500 in
     - -166
     - 383 / 252
     -
   * - ``col_data``
     - 550 out
     -
     -
     - 813 / 478
   * - ``col_valid``
     - 550 out
     -
     -
     - 875 / 569
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - 4,000 in (``cfg_clk``)
     - 456
     - -86 / -50
     -
   * - ``reg_ack``, ``reg_rdata``
     - 4,000 out (``cfg_clk``)
     -
     -
     - 577 / 322
   * - ``pwr_good``
     - 1,000 bound
     - -456
     -
     -
   * - ``pwr_en``
     - 1,000 bound
     -
     -
     - 941 / 616
   * - ``rst_n`` (release)
     - 2,000 bound
     - -202
     -
     -
   * - ``cfg_rst_n`` (release)
     - 2,000 bound
     - -21
     -
     -
   * - ``scan_in[19:0]``
     - 100 in
     - -168
     - 421 / 284
     -
   * - ``scan_out[19:0]``
     - 100 out
     -
     -
     - 1,235 / 807
   * - ``scan_in[20]``
     - 1,000 in (``cfg_clk``)
     - -13
     - 52 / 36
     -
   * - ``scan_out[20]``
     - 1,000 out (``cfg_clk``)
     -
     -
     - 344 / 182

The models are of the functional mode. ``scan_en`` and ``test_mode`` are held
by case analysis there and have no arcs, and ``reg_addr[1:0]`` are not read.
The asynchronous assertion of ``rst_n`` and ``cfg_rst_n`` through to the
handshake outputs is not an arc of the models, which hold only their release
as a setup constraint. The scan ports' figures are those of the functional
mode, and no model of the shift mode is written. In the final databases the
ingress inputs are registered in the band, and the register slice of the
changed design will change their figures and those of ``in_tready``.

The partition's own models are among the views too. Every partition input
but ``clk``, ``scan_en`` and ``scan_in`` is registered next to its pin and
every output comes from a flop next to its pin, so each crossing of its edge
has 600 ps outside the partition. Its clock insertion delay is 247 to 381 ps
at SS and 152 to 237 ps at FF, and its worst port figures are in the next
table (``wdb_dec_route_2``).

.. list-table:: Partition port timing in its models (ps)
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS / FF
     - Clock to output SS / FF
   * - Beat bus (``bs_*`` in)
     - -89
     - 212 / 141
     -
   * - Reload bus (``cb_*``)
     - -116
     - 191 / 138
     -
   * - ``sw_credit``
     - -143
     - 180 / 133
     -
   * - ``rst_n``
     - -83
     - 189 / 135
     -
   * - ``scan_in``
     - -123
     - 229 / 137
     -
   * - ``bs_credit``
     -
     -
     - 504 / 291
   * - Staged words (``sw_valid``, ``sw_mask``, ``sw_data``)
     -
     -
     - 471 / 269
   * - Status (``dec_idle``, ``lane_busy``)
     -
     -
     - 446 / 258
   * - ``scan_out``
     -
     -
     - 517 / 299

9 Views
=======

``make handoff`` writes the views into ``build/handoff/views`` from the final
databases that the flow leaves (``make dec-abstract wdb-gds``), and builds no
flow stage itself. The folder is rebuilt whole on every run, and its
``MANIFEST`` lists every file with its size, what it is, and the run and
commit that made it. Copies of flow results name the run of their database
and that run's commit, and views written by the hand-off name the hand-off
run (make variable ``RUN_NAME``, by default the next free
``wdb_handoff_N`` of the run table) and the checkout's commit, marked dirty
where the working tree differs from it. The views are listed in the next
table.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``wdb.gds``
     - Top with the partition's layout in its four instances. The SRAM cells
       are empty, since the kit gives them no layout.
     - Copy of the top's ``6_final.gds``. The flow's GDS step already merges
       the partition's stream, and the check compares the merged cell with
       ``wdb_dec.gds``.
   * - ``wdb_dec.gds``
     - Partition
     - Copy of its ``6_final.gds``
   * - ``wdb.lef``
     - Top abstract: signal pins, M1 to M7 obstructed over the die, supply
       pins on M8 and M9
     - ``handoff/wdb_abstract.tcl``: ``write_abstract_lef`` after each supply
       pin is given its net's M8 straps, with the writer's obstructions (all
       layers, M8, M9 and the implant layers included) replaced by M1 to M7
   * - ``wdb_dec.lef``
     - Partition abstract, the one the top was laid out with
     - Copy of the partition's abstract (``flow/wdb_dec/views.tcl``)
   * - ``wdb_{slow,typical,fast}.lib``
     - Top timing models at SS, TT and FF
     - ``handoff/wdb_model.tcl``, one corner a session: the top's final
       database and SPEF, the partition's model of that corner, the SRAMs'
       typical views, ``constraints/wdb/func.sdc`` without
       ``set_driving_cell``
   * - ``wdb_dec_{slow,typical,fast}.lib``
     - Partition timing models
     - Copies of the models that the top's flow and sign-off read, written
       the same way by ``flow/wdb_dec/views.tcl``
   * - ``wdb.v``, ``wdb_dec.v``
     - Final netlists
     - Copies of each level's ``6_final.v``
   * - ``wdb.spef``, ``wdb_dec.spef``
     - Parasitics
     - Copies of each level's ``6_final.spef``. Each level has one
       extraction, with the kit's only rule set, which serves all corners.
   * - ``wdb_{func,off,shift}.sdc``, ``wdb_dec_{func,shift}.sdc``
     - Each mode's constraints, standing alone
     - ``handoff/write_sdc.tcl``: the mode file read on the final database
       and SPEF, written back with the registers that the budgets count from
       named
   * - ``constraints/wdb``, ``constraints/wdb_dec``
     - The constraint sources
     - Copies from the checkout
   * - ``wdb.upf``
     - Power intent of both domains
     - Copy of ``upf/wdb.upf``
   * - ``wdb_pins.txt``
     - Signal pins with edge, layer and centre
     - ``handoff/wdb_abstract.tcl``
   * - ``*scan_chains*.txt``
     - Scan chain orders
     - Copies of the flow's chain reports

The last step, ``make handoff-check``, fails when a view is missing or empty,
and when a view disagrees with the final databases. It reads both abstracts
with the LEF reader of OpenROAD and compares every pin's name, direction, use
and shapes with the top's database (for ``wdb.lef``, each supply pin also with
its net's M8 straps) and with the partition abstract held in the top's
database and the partition's own ports (for ``wdb_dec.lef``). A partition
pin is compared as a region with the port and the M5 metal of its own net
below the core that touches it, which the abstract takes into the pin so
that the top can reach it. It checks the
obstructions of ``wdb.lef``, that every model is of its corner's voltage, that
its pins match its level's ports and that every port has an arc apart from
those of section 8, that the largest clock-to-output grows from FF to TT to SS
in each level's models, that every model loads in OpenSTA, and that
``wdb.gds`` holds four instances of a partition cell with as many cell
instances and shapes on each layer as ``wdb_dec.gds``. ``make
handoff-selftest`` runs the check on the views as built, where it must pass,
and on nine bad copies, where it must fail with the expected message: a pin
removed, moved by one track, put on M3 or turned round in ``wdb.lef``, a
partition pin widened over its neighbour's metal in ``wdb_dec.lef``, VDD_DEC
without its M8 straps, an empty model, a missing SPEF, and a fast model with
the slow corner's arcs. It passed on all nine in 65 s on the views of
``wdb_handoff_1``, and on all ten on views built from ``wdb_route_12`` and
``wdb_dec_eco_4``, the databases of ``wdb_handoff_2``. The check passes on
the views of ``wdb_handoff_3`` (``wdb_route_13``, 37 views) and of
``wdb_handoff_4`` (``wdb_route_14``, 37 views) and of ``wdb_handoff_5``
(``wdb_route_15``, 37 views). The steps and their times in
``wdb_handoff_1`` are given in the next table.

.. list-table:: Hand-off steps in wdb_handoff_1 (two threads)
   :header-rows: 1

   * - Step
     - Time (s)
   * - Copies
     - 0
   * - ``wdb.lef`` and pin map
     - 8
   * - ``wdb_slow.lib``, ``wdb_typical.lib``, ``wdb_fast.lib``
     - 34, 34, 35
   * - ``wdb_func.sdc``, ``wdb_off.sdc``, ``wdb_shift.sdc``
     - 26, 26, 24
   * - ``wdb_dec_func.sdc``, ``wdb_dec_shift.sdc``
     - 22, 21
   * - Manifest and check
     - 0, 8
   * - Whole target
     - 243

10 Open items
=============

The block at the head RTL is not signed off. The RTL changed at
``4964d1e`` (``LOAD_COUNT`` at the port's acceptance, and ``pwr_en`` after
the partition reset, section 4.2), and the top's layout of the revised RTL,
``wdb_route_16``, has not passed sign-off (README, status); its hand-off
views were not built. The views of ``wdb_handoff_5``, described here, are of
the RTL before that change: the ``LOAD_COUNT`` and ``pwr_en`` behaviour of
their netlist is the one that the change corrected. They come from the top's database of ``wdb_route_15`` (the
layout of ``wdb_route_13`` after a closing ECO that also balances the
clock tree) and the partition's database of ``wdb_dec_eco_4``. The
partition passes sign-off on them (``wdb_dec_signoff_10``, ``SIGNOFF
PASS``: setup +39.5 ps at SS, hold +4.1 ps at FF, IR drop 0.65%). The
top's whole sign-off run on them is ``wdb_signoff_7``, ``SIGNOFF PASS``:
routing is clean, no pin is over its slew limit (worst 0.3152 ns at SS),
setup is +14.4 ps at SS and hold +3.7 ps at FF in every mode, port
register skew is 26.8, 34.4 and 39.6 ps at SS, TT and FF against 50, LVS
is clean, and DRC and IR drop (0.81% VDD, 1.27% VDD_DEC, 0.89% VSS) pass.
Flat timing of both levels meets setup (+14.4 ps) and hold (+4.1 ps) in
every mode. What misses is on the sign-off configuration's pending list,
with its figure, and in the next table.

.. list-table:: Open items of the final databases
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - The top's own clock-tree limits
     - Insertion 562.2 ps (550) and local skew 62.0 ps (50), both at the
       master codebook SRAM's clock pin; skew 65.9 ps passes (100). The
       SRAM's level-5 clock net runs around the SRAM column and a west-end
       repeater drives 117 um of wire, which no threshold-voltage swap
       cures
     - own checks on ``wdb_route_15``; ``wdb_clock_2``

Earlier misses of the first full pass (ingress setup, reset synchronizer
structure, the top's comparison with the RTL, the partition's slew, IR drop
and routing, the abstract's implant layers), and the top's routing marker
and slew miss of ``wdb_signoff_4``, were closed by the revised
design and layouts; the run records under ``runs/`` give each.

The hand-off views have these limits of their own. The SRAMs have typical
timing views only, which every corner reads with a 10% derate, so the models'
paths through them are estimates. Each level has one SPEF for all corners.
The SRAM cells in both GDS files are empty. The models describe the
functional mode only, and each model's supply pins appear as plain input pins
without arcs, as the timer writes them. The models are written from
databases with the internal misses above, which the models' boundary arcs do
not show.
