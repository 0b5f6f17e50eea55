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

5 Revisions after the first full pass
=====================================

Four revisions made after the first full implementation pass were reviewed by
one reviewer who had no part in them and was given only the requirements and
the revised specification with its interface document. They are the ingress
register slice in the north strip, the reset gating of ``in_tready``,
``col_valid`` and ``reg_ack``, the IR-drop shares with the partition's new M5
strap pitch, and the top's flops in RTL polarity. Cases were worked through
the revised text cycle by cycle and the stated budgets were recomputed. Only
faults shown by a failing case are listed in the next table.

.. list-table:: Findings on the revisions
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The FIFO holds beats and the splitter reads it at every cycle, so the
       buffer cannot write (reads come first), while the source offers a beat
       at every edge. Beat a lands in the buffer's input register at edge
       k-1 and stays there. Under the usual skid rule the buffer's ready is
       high while its skid register is empty. Beat b lands in the skid
       register at edge k. The slice still acts on a ready from before edge
       k, either through its own register at the end of the ready's wire
       cycle or because the buffer's ready flop could not see b arrive on a
       full-cycle wire. It releases beat c, which lands at edge k+1 with both
       registers full and is lost. One input skid register covers the extra
       wire cycle only with a stricter rule, which the specification does
       not give.
     - high
     - State how many beats one ready decision must leave room for (two when
       the slice uses the ready at the end of its wire, three when it
       registers it again). Ready is then high only while the input register,
       the skid register and a sure exit (bypass, or a write while the FIFO
       is empty) can take them all, or the buffer gets skid registers to
       match. Done as a rule in the specification's ingress section: the
       buffer's ready is a flop set from the next state of its input and skid
       registers, and the slice uses it at the end of its wire without a
       second register, so the late decision of this case does not arise.
     - ``workload`` and ``starve`` drop ``in_tready`` under back-to-back
       beats, where a lost beat shows as a wrong word. Neither is stated to
       hold the input register while the FIFO is read at every cycle, so
       this case is not covered yet.
   * - V2
     - A ``CB_DATA_HI`` write with ``CB_ADDR`` at 37 is performed at clk edge
       k and the clk side raises its acknowledge. ``rst_n`` falls 2 ns later,
       and the crossing's leaf clears the acknowledge and the held read data
       3 cycles after that, before any cfg_clk edge has sampled it. The cfg
       side still holds the request, so after ``rst_n`` the clk side performs
       the write again with ``CB_ADDR`` and the holding register reset to 0,
       and master word 0 becomes ``{reg_wdata, 32'h0}``, although master
       contents are stated to survive ``rst_n``. When a cfg_clk edge does
       catch the acknowledge, ``reg_ack`` rises a cycle later with the read
       data already cleared, so a ``CB_DATA_LO`` read returns 0. The
       interface gives the outcome only for an access still waiting.
     - medium
     - Reset the crossing's clk-side acknowledge and held read data from
       ``cfg_rst_n`` through a clk-side reset synchronizer of their own, not
       from ``rst_n``, so that an access performed before ``rst_n`` is
       acknowledged with its data and never performed again. Otherwise the
       interface states both outcomes and forbids register access while
       ``rst_n`` is asserted. Done in the second form: the interface's reset
       table states that such an access is acknowledged with its outcome from
       before the reset, possibly while ``rst_n`` is low, and is performed
       again only when ``rst_n`` clears its acknowledge before the cfg_clk
       side has seen it. It also states that no register access may be in
       progress while ``rst_n`` asserts. The RTL is unchanged.
     - Not covered yet. ``rst`` offers beats and ``cfgrst`` resets the other
       domain.
   * - V3
     - The top is planned at 30,000 cells with its flops in RTL polarity.
       B4 sets the top's ``cells`` figure to 20,000, and the size check then
       allows 1.5 times that, 30,000. The plan alone reaches the allowance,
       and the clock tree, hold buffers and repair (12% in the partition's
       floorplan) take the top to about 33,600 cells. The partition, about
       40,300 after repair, stays under its 48,000.
     - medium
     - The ``cells`` figure of each level follows its plan (36,000 and
       30,000), which keeps the allowance that B4 intended. Done: the top's
       setting is 40,000 (size check 60,000), stated in the specification's
       section on levels.
     - Size check at each level
   * - V4
     - The die is 352.89 um tall and a partition 167.40 um, so the partitions
       stay north of the midline (176.45 um) only with at most 9.05 um above
       them. With the 8 um north strip their south edges stand at 177.49 um.
       A south band about 146 um tall, as the specification states, leaves a
       31.5 um channel below them, and the channel limit of 12 um fails.
     - low
     - Give the band's height as derived from the die. Its top edge must lie
       between 165.49 um and the midline, so the band is 165.5 to 176.4 um
       tall. Done: the floorplan gives a band of 167.40 um and a 9.99 um
       channel, and the specification's section on the top now states them.
     - Channel and north-half checks (floorplan check in CI)
   * - V5
     - The first pass measured 1.02% on the partition's VSS, above the
       revised partition share of 1.0%. The new M5 strap pitch (2.88 um) is
       meant to bring it to the 0.9% aim, but no run on that grid is quoted.
     - low
     - A partition IR run on the revised straps. Shares of 1.1% and 1.3%
       would be met by every first-pass figure (top VDD_DEC 1.22%) without a
       grid change.
     - Covered by the partition's sign-off IR runs on the revised grid:
       0.60% (``wdb_dec_signoff_3``), 1.43% with the via stacks beside the
       lane tables removed whole (``wdb_dec_signoff_4``), 0.65% with those
       rails kept on the straps by M3 jumpers (``wdb_dec_signoff_5``), and
       0.65% again on the closing ECO's database (``wdb_dec_signoff_7``)
   * - V6
     - The shares are given at the run's own power, but the specification
       does not say whether the sign-off IR runs load the grid at 1 or 1.25
       times that power, nor at which load the first-pass figures were
       taken. A partition run at 1.25 times reading 1.15% meets the share
       (0.92% at the run's power) yet fails a limit of 1.0% read literally.
     - low
     - State the load of the sign-off IR runs and give each share at that
       load (at 1.25 times, 1.25% for the partition and 1.75% for the top).
       Done: the specification's IR budget states that the sign-off runs and
       the shares are at the workload's own power (1x).
     - Not covered yet
   * - V7
     - After ``rst_n`` every slot is unloaded and ``CB_LEN`` is 0. An opening
       beat offered in the first cycle after ``rst_n`` is taken at edge 5 and
       sent to its lane once the sequencer reaches ON, some 20 cycles later.
       A ``RELOAD`` is accepted only in ON and needs 12 ``CB_LEN`` writes,
       ``RELOAD_LANES`` and ``RELOAD`` through the crossing first, so the
       substream always opens on an unloaded slot. The interface gives no
       outcome for that, so the words of the first beat cannot be checked.
     - low
     - The splitter holds an opening beat whose slot is not loaded, which
       keeps the first-cycle beat testable, or the interface states that no
       substream may open on a slot before ``SLOT_MAP`` shows it loaded and
       gives the outcome otherwise.
     - ``rst`` offers the beat. Its decode before the reload is not covered
       yet.
   * - V8
     - The interface sets the column credits to 4 with ``rst_n`` but does not
       require the column to empty its input buffer with the same reset. A
       column that keeps one word through ``rst_n`` frees it at edge 6 and
       pulses ``col_credit``, which the interface allows (after a delivery,
       neither during ``rst_n`` nor in the cycle after it). The counter
       reaches 5, and a fifth word can be delivered into four entries.
     - low
     - Section 4 of the interface document states that ``rst_n`` also
       empties every column's input buffer, which the fix of L2 assumes.
       Done: the columns section requires it, with no credit returned for
       the dropped entries.
     - Not covered yet

The areas in the next table were worked through without finding a fault.

.. list-table:: Areas worked without a fault
   :header-rows: 1
   :widths: 20 80

   * - Area
     - Case worked
   * - Slice rate and skid
     - A beat offered at every edge with the buffer's ready low for one
       cycle. The slice keeps the waiting beat in its skid register, takes
       the beat of that edge into its main register, lowers ``in_tready`` for
       one edge and resumes. It never holds more than two beats, loses or
       repeats none, and otherwise passes one beat per cycle.
   * - Gates at assertion
     - ``rst_n`` falling early in a cycle, late in it and within the output
       path of the next edge E, with a beat offered at E. ``in_tready`` falls
       with ``rst_n``, so the beat is refused, or in the last case counts as
       taken before the reset and is lost with the others. Every top unit
       enters reset at edge E+2. A beat already on the beat bus can still
       reach a partition, which enters reset later and stays in reset under
       the sequencer past the top's release.
   * - Release order
     - The ingress and root synchronizers resolving early or late in all
       four combinations. ``in_tready`` opens after edge 4 or 5 and never
       before the leaves of the slice and the buffer, which sit at the same
       depth. The column gates open on the edge at which ``rst_col_n`` and
       ``rst_mcast_n`` release, so no ``col_valid`` precedes the credit
       counters. The ports are further apart than the stated 300 um
       (``in_tready`` is the die's height from every ``col_valid`` pin), which
       only strengthens the case for one synchronizer per group.
   * - First beat after release
     - A beat offered from edge 1 on is taken at edge 5, enters the buffer at
       edge 6, is offered to the splitter from edge 7 and waits for ON.
   * - Stated latencies
     - Only the ingress latency changes, and both documents give ``n+1`` and
       ``n+2``. The staging-to-column 5 cycles, the register access time, the
       76-cycle lane reload and the reset table are unaffected.
   * - Test mode
     - Root at edge 1, leaves and gates at edge 2, first beat at edge 3, as
       the interface states. The bypass follows the second stage, so every
       first stage still feeds one flop.
   * - ``cfg_rst_n`` alone
     - Assertion while ``reg_ack`` is high, and a request raised at the first
       cfg_clk edge after release. ``reg_ack`` falls at assertion,
       ``wdb_regs`` leaves reset on the edge after the second, and the held
       request completes once the clk side has ended the abandoned access.
       Streaming is unaffected.
   * - Scan
     - The clk synchronizers and ``u_cfg_rstsync`` are non-scan flops whose
       first stages feed only their second stages. The new leaves and the
       slice's flops are top clk flops on VDD in the top's clk chains, so no
       chain crosses a clock or power domain. The chain inversion rule (QN to
       SI) does not depend on the top's flop polarity.
   * - IR arithmetic
     - 3% / 1.25 = 2.4% = 1.0% + 1.4%. 2 * 1.345 + 0.129 = 2.82 mW, 0.18 mW
       added, 16 * 0.82 = 13.1 mW (3.3 mW a partition). Taken at the run's
       power, the first-pass sums are 2.09% on VDD_DEC and 1.89% on VSS, so
       2.61% and 2.36% at 1.25 times. An M5 strap pair takes 0.312 um of
       every 2.88 um.
   * - Sizes
     - 9,076 * 0.0729 = 662 um2, a sum of 9,379 um2 in an 18,203 um2 core
       (51.5%), outline 18,802 um2, M6 bands a third of the core height, die
       176,078 um2, bumps 31, 32 and 70 from the stated origin, and
       4 * 36,000 + 30,000 = 174,000 cells for the block.

Slice output register review
============================

The change that ends the ingress register slice in its output register was
reviewed by one reviewer who had no part in it and was given only the
requirements, the specification's ingress and reset sections and the
interface document. The reviewer worked cases by hand and in a cycle model of
the slice written from the text, including every buffer ready pattern of 12
cycles with the source always valid and randomly valid. No RTL or testbench
was read, and no fault was found in order, loss, throughput, ``in_tlast``,
latency or the reset entry and release cases. The findings are in the next
table.

.. list-table:: Findings on the slice output register
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The text did not say how the output register keeps its beat while the
       buffer's ready is low. Held through a mux, the ready would cross
       180 um and then select on all 257 bits, the same parts as the path
       that missed setup by 302 ps, and a late select sends a beat with some
       bits old and some new.
     - medium
     - Done: the specification states that both beat registers hold through
       clock gates, so the ready drives only the output register's gate
       enable, the skid flag and the ``in_tready`` flop (as in the RTL).
     - Setup at SS in the top's sign-off; the top's flow through global
       route with the ready path from ``u_ingress`` into the slice
   * - S2
     - The bypass rule said "while the FIFO is empty". With one beat written
       and its read issued, the count is zero while the read is in flight,
       and a newer beat taking the bypass would overtake it.
     - medium
     - Done in the text: a beat bypasses only while the FIFO holds no beat
       and no read is in flight, and beats leave in order. The RTL's bypass
       condition already requires no read in flight.
     - The column scoreboard checks word order in every testbench run;
       ``starve`` and ``workload`` stall the columns under back-to-back
       beats. No coverage point shows that the single-cycle stall of this
       case was hit.
   * - S3
     - "A beat that arrives" while the output register cannot leave read as
       if a beat held by the source during a stall replaced the skid's beat,
       and the rise of ``in_tready`` was not given.
     - low
     - Done: "accepted", and ``in_tready`` rises at the edge at which the
       skid's beat moves to the output register.
     - ``starve`` (at least 5,000 stalled cycles and 200 stalls right after
       an accepted beat, words checked at the columns)
   * - S4
     - The interface said that ``in_tready`` never depends on ``in_tvalid``,
       yet it falls one edge after a beat is accepted during a stall.
     - low
     - Done: "does not depend on ``in_tvalid`` in the same cycle".
     - The testbench's check that ``in_tready`` moves only at clk edges

Clock entry on the south edge
=============================

The revision that moves ``clk`` from the west edge to the middle of the south
edge, between the pins of columns 7 and 8, and keeps every branch of the top's
tree to one side of the column of SRAMs at the band's center was reviewed by
one reviewer who had no part in it and was given only the requirements and
the revised plan. The findings are in the next table.

.. list-table:: Findings on the south clock entry
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The strip's riser runs 176 um of unbuffered wire up the middle
       channel, which has no rows. At FF the wire's delay does not shrink
       while the buffers that balance it at SS get faster, so the strip's
       registers come later against the mean, and the top's worst hold at
       FF (+3.7 ps in ``wdb_signoff_7``) is already at the ingress inputs
       into the strip. The move keeps the riser as it is.
     - low
     - None required by the move. The riser keeps one buffer at each end of
       the channel, and the strip's mean is set 30 ps before the band's at
       the tree stage.
     - Hold at FF at the ingress inputs in the top's sign-off and in flat
       timing. Not yet run on a layout with the south entry.
   * - W2
     - Raised as a loss of the shared trunk: if the two halves of the tree
       met only at the pin, paths across the die would lose about 150 ps of
       common clock and pay 8 to 12 ps more OCV against 14.4 ps of setup
       margin.
     - serious as raised, not upheld
     - One root, below the column at the band's center, with the strip's
       chain, both sides' trees and the partitions' chains below it. Only
       the trunk from the port to the root, which every launch and capture
       shared, gets shorter.
     - Flat timing of the paths across the die (band center to partitions
       0 and 3, receive queues to column registers) with their common-path
       pessimism figures. Not yet run on a layout with the south entry.
   * - W3
     - With every partition in the same orientation, partition 0's clock
       pin is near x = 34 um, about 393 um of wire from the new port.
     - minor
     - The plan gives about 400 um, and the tree stage delays both sides of
       the band until their mean reaches the flops of the partition whose
       pin is latest from the root.
     - The own clock check of the top (insertion at most 550 ps).
   * - W4
     - Sections 5 and 7 of the plan still put ``clk`` on the west edge.
     - minor
     - Both amended. The integration notes give the pin's place.
     - The hand-off check's pin list. The CI floorplan check holds the
       partition's pins only.
   * - W5
     - The multicast's column registers span both sides of the column
       (columns 0 to 7 west, 8 to 15 east), so they cannot hang under one
       branch that keeps to one side.
     - minor
     - Split by side under the two sides' roots, which share the root net;
       the tree stage brings both sides' means to one target, and the
       closing ECO's balance, local-skew and port phases act on both.
     - The own local-skew check of the top, whose pairs include those
       across the column.
   * - W6
     - The tile integrator must rebuild its clock. Port budgets count from
       the mean register arrival, and a tile tree balanced for release 1.0's
       mean of 524 ps is off by the change.
     - minor
     - The pin's new place and the insertion at each corner go into the
       timing models and the integration notes, and the release notes say
       that the clock pin moved.
     - The hand-off check and the models' insertion figures.
