=====================
WDB design review
=====================

The plan was reviewed before design work by reviewers who had no part in it and
who were given only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. A second reading of
the plan later added the cases R1 to R5. The table below gives each failing
case, its severity, the fix that the design carries, and the testbench run or
flow run that covers it. Testbench runs are named by their ``+test`` argument.

1 Ordinary operation
====================

.. list-table:: Findings on ordinary operation
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - An in-order splitter with two-beat lane buffers and one header beat per
       chunk stalls about 38 cycles per chunk of three or more beats, and short
       chunks lose a quarter to a third of the SRAM rate to headers. A cycle
       model gave 0.10 to 0.19 symbol per lane per cycle.
     - severe
     - Ingress bypass past the SRAMs while the FIFO is empty, reads ahead of
       writes, and a chunk header that names the lane of each of up to 16
       payload beats in need order.
     - ``workload`` and ``all12``, each printing the rate
   * - O2
     - A flat 8-bit codebook has a length-8 limit of 4096, which is 0 in 12
       bits, so no length matches and the stream falls out of step.
     - severe
     - 13-bit limits.
     - ``flat8`` (flat 8-bit codebook and one using all 12 lengths), model self-test
   * - O3
     - Lane 0 with mask 0xFFFF and lane 4 with mask 0x0001 reach column 0 in an
       order that depends on credit timing.
     - severe
     - Columns receive whole substreams in the order their opening beats stand
       in the stream. The splitter holds an opening beat whose mask overlaps an
       undelivered substream of another lane.
     - ``overlap`` with random credit delays, word for word against the model
   * - O4
     - A staged word needs 80 bits with its mask, and a flop per mask bit per
       word costs 8,192 flops per partition.
     - high
     - Lane regions in each staging bank and a per-lane queue of (mask, word
       count).
     - ``starve`` (every lane changes mask on every substream while banks swap)
   * - O5
     - Columns 0 and 1 each hold one credit that returns three cycles after
       use, one cycle apart. A head with mask 0x0003 is never eligible and the
       whole stream stops.
     - high
     - When the highest-priority head is blocked, its mask is reserved for the
       next cycle.
     - ``starve``, with a watchdog on each head's waiting time

2 Limits, errors and mode changes
=================================

.. list-table:: Findings on limits, errors and mode changes
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Stopping the splitter at a chunk boundary leaves lanes mid-code. The
       lanes never go idle, or reset loses their state and the stream is
       misaligned after the wake.
     - severe
     - The splitter stops at a quiet point, where no substream has beats still
       to come, and ``lane_busy`` means that a lane holds a beat or substream
       state.
     - ``pwrdown``
   * - L2
     - A credit counter cleared to 0 by ``rst_n`` while the column's buffer is
       empty never gets a pulse again.
     - severe
     - Counters reset to 4, the column buffers reset with ``rst_n``, and
       pulses come only for entries freed after a delivery.
     - ``rst``
   * - L3
     - Software writes ON soon after OFF, the sequencer sees a stale
       ``pwr_good`` high, wakes, and the rail then drops behind open clamps.
     - severe
     - OFF only once the synchronized ``pwr_good`` is low, power-up only from
       OFF, and a fall of ``pwr_good`` outside OFF clamps and resets at once
       and sets a fault flag.
     - ``pwrfast`` (slow regulator, fast OFF then ON, ``pwr_good`` glitch)
   * - L4
     - As a scan flop, ``pwr_en`` follows shift data and can drop the rail in
       test.
     - high
     - ``pwr_en`` is forced high in test mode.
     - Scan shift simulation (chain flush with ``pwr_en`` and clamps checked)
   * - L5
     - With synchronous reset assertion, ``in_tready`` stays high about five
       cycles after ``rst_n`` falls and ``reg_ack`` can rise after
       ``cfg_rst_n`` falls.
     - medium
     - Reset synchronizers assert asynchronously and gate ``in_tready``,
       ``col_valid`` and ``reg_ack`` directly.
     - ``rst`` and ``cfgrst``, with handshake assertions and an access in the
       first cycle after each reset
   * - L6
     - Case analysis on ``test_mode`` at ``wdb_dec`` matches nothing, and a
       registered ``scan_en`` turns the first shift edge into a capture.
     - low
     - The partition's modes use ``scan_en`` only, and ``clk``, ``scan_en`` and
       ``scan_in`` are not registered at its pins.
     - ``signoff run --early`` on the partition in every mode, scan shift
       simulation

3 Budgets
=========

.. list-table:: Findings on budgets
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - About 40 mW per partition over three VDD_DEC bumps gives 1.3 to 2.5%
       from bump to partition pin even with ideal metal, above a top share of
       1.6%, while the partition's own drop is about 0.2%.
     - high
     - Partition 0.3% and top 2.1%, no VDD straps on M8 and M9 over the
       partitions, VDD_DEC sites 20 um inside the partitions where the pitch
       allows, sources spread over each 16 um pad.
     - IR runs at both levels: top 0.76% VDD, 1.22% VDD_DEC, 0.87% VSS
       (``wdb_signoff_1``); partition 0.87% VDD and 1.02% VSS against its
       0.3% share, a miss (``wdb_dec_signoff_1``)
   * - B2
     - Six lanes per partition would need more than the 256-bit ingress
       carries at 12-bit codes.
     - high
     - LANES is at most 5, chosen by cell count among the values that the feed
       budget allows.
     - First synthesis cell count for each candidate, in the run records
   * - B3
     - The lanes make two words a cycle but only one leaves with wide masks,
       and the staging banks hide that for about 1,000 symbols per lane.
     - medium
     - The throughput load holds at least 8,000 symbols per lane with disjoint
       masks on the substreams open together.
     - ``workload``, and the broadcast-heavy part of ``overlap``
   * - B4
     - A ``cells`` setting of twice the plan let the size check allow three
       times the plan.
     - medium
     - ``cells`` is 32,000 for the partition and 20,000 for the top.
     - Size check at each level
   * - B5
     - With a 96 um band, 16% of each partition lay south of the die's
       midline.
     - low
     - A band about 146 um tall and a die about 440 x 310 um.
     - Floorplan check in CI
   * - B6
     - SRAM power was counted twice, the required figure on top of the
       Liberty power of about 2.8 mW per macro.
     - low
     - Each SRAM counts the required figure in total. The sign-off
       configuration adds only the difference.
     - Power and IR runs at both levels (``wdb_dec_signoff_1``,
       ``wdb_signoff_1``)

4 Second reading
================

.. list-table:: Cases from the second reading of the plan
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Substream A (lane 0, column 0) needs ten beats and B (lane 1, column 0)
       opens in the same chunk. The stream carries A0, B0, A1 and so on. The
       splitter holds B0 until A is delivered, A1 stands behind B0, and the
       stream stops for good.
     - severe
     - Stream rule 1: an opening beat stands after the last payload beat of
       every earlier overlapping substream of another lane. The encoder obeys
       it, and the splitter sets ``STATUS.order_error`` when it holds a beat
       behind which the blocking lane still has beats.
     - ``order`` (rule broken, error flagged), ``overlap`` (rule kept)
   * - R2
     - Lane 0 has 20 beats of A still to come, and the next beat opens C on
       lane 1. A power-down that stops opening substreams holds C's beat, A's
       beats stand behind it, and the drain never ends.
     - severe
     - The splitter keeps sending, opening beats included, until a quiet point
       where no substream has beats to come, and stops there. Stream rule 2
       puts a quiet point at every end of load.
     - ``pwrdown`` with substreams that end at different times
   * - R3
     - Lane 0 follows A with B, both for column 0. Holding B until A's last
       word has left the multicast starves every other lane, since any new
       mask overlaps an unfinished one when all 16 columns are in use.
     - severe
     - No hold when every overlapping undelivered substream is on the same
       lane, since a lane's words leave in order.
     - ``workload`` (several consecutive substreams per lane) and ``overlap``
   * - R4
     - A reload of lanes 0 and 1 in one transfer needs both idle together.
       Holding lane 0 keeps lane 1's remaining beats behind the held beat, and
       lane 1 never goes idle.
     - severe
     - Lanes are reloaded one at a time, each held only at its next opening
       beat and written once idle.
     - ``reload`` (two lanes, staggered substreams, during a load)
   * - R5
     - The required bump map alternates VDD and VDD_DEC everywhere, but the
       plan made every supply site over the band VDD, so the package's VDD_DEC
       bumps over the band would land on VDD pads.
     - high
     - The checkerboard continues over the band, whose VDD_DEC sites land on
       VDD_DEC straps. VDD drop is analysed from the true VDD sites alone.
     - Top power grid and IR runs with the generated bump map
       (``wdb_signoff_1``: 192 VDD_DEC, 186 VDD and 420 VSS source points)
