run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
wdb_dec_synth_1,wdb_dec,synth,,,,,,5549,38507,823642f,first synthesis of the partition RTL before its first commit; 9878 flops; SLVT 16.3%
wdb_dec_floorplan_1,wdb_dec,floorplan,,,,,,,,823642f,upper lane tables 24 nm past the core edge after place_macro snapping; origins rounded down
wdb_dec_place_1,wdb_dec,place,-28.3,-84.3,-14.4,0,,6230,37716,823642f,core 112.32 x 168.48; lane bit pointer 19 levels; hold with ideal clocks; 3646 open supply pins fixed
wdb_dec_place_2,wdb_dec,place,,,,,,,,34dd2e8,shift mode left 9569 gated endpoints unclocked in OpenSTA; early check needs a port entry
wdb_dec_synth_2,wdb_dec,synth,,,,,,5204,36194,34dd2e8,RTL 7eb4ff5; LANES 3/4/5 give 27623/36194/44656 cells
wdb_dec_place_3,wdb_dec,place,62.1,0.0,-1.8,0,,5816,35415,e9440de,RTL 7eb4ff5; core 110.16 x 165.24; lane regions in global placement; hold with ideal clocks
wdb_dec_plan_1,wdb_dec,place,,,,,,,,e9440de,check_plan.py fails on a pin moved north and on a top layer of M7
wdb_dec_place_4,wdb_dec,place,122.1,0.0,-2.2,0,,5861,35763,1bbaf32,RTL 7eb4ff5; flow SDC with scan_en free; scan flops sizable; hold with ideal clocks
wdb_dec_cts_1,wdb_dec,cts,-40.1,-255.4,5.8,not converged,,7497,51573,1bbaf32,RTL 7eb4ff5; stock tree of 1660 cells; 5913 hold buffers mostly on SI; utilization 56.6%; global route stopped after 40 min; stage not tuned
wdb_dec_place_5,wdb_dec,place,115.6,0.0,-2.3,0,,5842,35615,4eb7753,RTL 7eb4ff5; flow SDC gives scan_en the whole cycle; early check PARTIAL with a port entry; hold with ideal clocks
wdb_size_1,wdb,synth,,,,,,,34236,7299ed7,size check 34236 of 30000 logic cells; ABC gives 37259 synth cells against 37426 with -noabc
wdb_place_1,wdb,place,-472.6,-23877.2,,,,,,47ba082,first top placement on the 498.96 x 352.89 um die; worst path clamp control flop to scan_out[15] in func mode; top flow was being reworked
wdb_synth_1,wdb,synth,,,,,,,44834,47ba082,partition a black box; netlist reader fixes (parameters on black box; dont_touch string); 8600 flops; 3x the planned 15000 cells
wdb_floorplan_1,wdb,floorplan,,,,,,,,47ba082,die 498.96 x 352.89 from partition outline 112.32 x 167.40; M8 sets join VDD_DEC; 2.1 um M9 straps; 31/32/70 VDD/VDD_DEC/VSS pads; all supplies connected
wdb_place_2,wdb,place,-194.8,-3153,-2.3,0,,7370,51884,247eb2d,no partition timing model; column registers guided without their port chains; worst in_tready
wdb_place_3,wdb,place,-85.8,-788,-2.3,0,,7307,51680,247eb2d,column port chains guided and reset synchronizer left free; worst in_tready; register worst -23
wdb_place_4,wdb,place,-200.6,-2696,-2.4,0,,,,247eb2d,trial: synchronizer guided to band centre and in_tready gate to its pin; withdrawn
wdb_place_5,wdb,place,-85.0,-962,-2.4,0,,7308,51681,247eb2d,committed scripts; worst in_tready and col_valid (reset gating across both edges); register worst -34.7 head_mask
wdb_dec_cts_2,wdb_dec,cts,3.0,0.0,7.4,0,,6396,40078,e28d752,RTL 7eb4ff5; chains by clock branch; BUFx12 tree on M5 estimate; SRAM clocks on register tree; 2400 hold buffers; figures at global route
wdb_place_6,wdb,place,-213.6,-1501.5,-8.9,,,,,69fc4f4,reset synchronizer copies; in_tready -39.0; all register paths met; worst clamp flop to scan_out[15] through a far port buffer
wdb_place_7,wdb,place,-953.8,-12077.5,,,,,,e28d752,guides for port enables and west port buffers; scan_en timed across clocks (SDC fault); clamp control across the die -504; led to per-partition clamp registers
wdb_size_2,wdb,synth,,,,,,8804,28007,9476981,size check 28007 of 30000 logic cells (34341 at 69fc4f4); flops mapped with the inverter on D; one-hot CB_LEN and receive queue selects; one beat data register; 8201 flops
wdb_dec_route_1,wdb_dec,route,3.0,0.0,7.4,0,959,6396,40302,e28d752,detailed routing stalled at 959 violations after 9 passes (2.5 h); hot spots beside the upper lane tables; stopped
wdb_route_1,wdb,groute,-2.4,-2.4,10.0,0,,87222,46740,33fef78,early partition views; east scan ports; 6208 hold buffers; clk insertion 840-1131 ps and skew 291 ps (own check fails); detailed routing stopped (DRT-0255) at SRAM pins off the M4 track pitch
wdb_dec_route_2,wdb_dec,route,2.6,0.0,8.7,0,28,9332,,2d50dcd,"upper and lower lane regions split evenly; 2 detailed-routing violations after 20 passes; final database, SPEF and views at three corners written; no GDS streamed; WNS and hold at global route"
wdb_route_2,wdb,groute,0.03,0.0,10.0,0,,,,c3f2d07,SRAMs on the M4 track pitch; clamp buffers open to repair; -50.7 ps after the tree with 4696 hold buffers; detailed routing running with no DRT-0255
wdb_dec_signoff_1,wdb_dec,signoff,-2.6,-2.6,5.6,0,2,,,77aea9e,first whole sign-off run of the routed partition (route 2); 208 slew pins over 0.32 ns; IR 0.87% VDD and 1.02% VSS at most 0.3%; 2 M4 spacing markers; the other checks passed or failed only on pending rows no longer needed; DRC on 41 of 204 windows
wdb_dec_eco_1,wdb_dec,eco,,,,,11262,,,77aea9e,"closing ECO: 37 slew buffers, 1 resize, 79 hold buffers; incremental global route stopped after 75 min; plain global route then DRT-1231 twice; first detailed pass left 11262 violations over the whole die; stopped"
wdb_route_3,wdb,route,-30.7,-57.2,10.0,0,2,,44031,77aea9e,final partition views; partition clock pins on buffer chains after the tree; top flops 647 ps mean (was 932); 3336 hold buffers after the tree; WNS and hold at global route (col_valid[15]); 55 DRT passes in 2h55 leave 2 M4 markers beside the band SRAMs; GDS streamed
wdb_signoff_1,wdb,signoff,-107.4,-3181,-21.0,0,2,,44031,3660385,"whole top sign-off: IR 0.76/1.22/0.87% pass from the bump map; LVS and DRC (360 of 1800 windows) pass; misses: ingress inputs setup, in_tready, hold into u_dec3 at FF, 426 slew pins, port skew 194 ps, LEF VT obstructions, reset synchronizer copies"
wdb_dec_cts_3,wdb_dec,groute,38.8,0.0,10.0,0,,,,6957d82,clock gates at ICGx4 drive at most 24 flops each (149 clones) and only the root has a tree: no root delay buffers; latency 257/255 ps mean free/gated and 301 ps most at CTS (placement parasitics); 2916 hold buffers; repair margins slew 25% cap 20% setup 20 ps; M5 straps every 2.88 um; WNS and hold at global route
wdb_place_8,wdb,place,-2368.7,-3690.4,,,,,35026,28b2112,trial on estimated partition views; revised RTL (ingress slice and per-group reset chains); slice control cone guided to the north strip; worst path the flow-only reset bypass cfg_rst_n to reg_ack (declared false in the flow with reason)
wdb_cts_4,wdb,cts,-2284.4,-442505.4,,,,,,28b2112,trial: gates driving flops directly at the top gave 2 root delay buffers but a 9-10 deep tree (mean 630 ps) and 6256 hold buffers; slice flops clocked at about 850 ps; buffer distance 100 and a trunk tried (mean 567-577 ps); not committed
wdb_dec_route_3,wdb_dec,route,38.8,0.0,10.0,0,33,6303,39765,59a9532,detailed routing 1h11 on 8 threads; 33 markers in one spot beside lane 1 (one short); WNS and hold at global route
wdb_dec_signoff_2,wdb_dec,signoff,23.8,0.0,-3.8,0,33,6303,39765,59a9532,"SIGNOFF FAIL 22 pass: slew and IR now pass (0 pins over; 0.55/0.58% against 1.0%); misses: clock transition 154 ps at TT on 297 pins (gates over 60 um), hold -3.8 ps at FF on one endpoint, 33 routing markers and the LVS short they hold; own checks: insertion 321.1 ps and skew 79.5 pass, local skew 62.3 fails"
wdb_dec_cts_4,wdb_dec,cts,,,,,,,,59a9532,trial: gate groups split at 20 um (234 clones) and tree hold margin 20 ps; resizer stopped at its buffer limit after 7893 hold buffers (RSZ-0060); margin back to 10 ps
wdb_dec_route_4,wdb_dec,route,,,,0,23,6332,39818,eeb0ad4,gate groups split at 20 um (234 clones); 2727 hold buffers; detailed routing 20 passes leave 23 markers in the same spot beside lane 1
wdb_dec_signoff_3,wdb_dec,signoff,12.7,0.0,0.5,0,23,6332,39818,eeb0ad4,"SIGNOFF FAIL 23 pass: slack now passes at every mode and corner; IR 0.60%; misses: clock transition 160.3 ps at TT on 151 pins, 23 routing markers with 10 shorts (LVS 7), 4 DRC markers M4.AUX.3 in the same spot; own checks: local skew 64.0 ps fails"
wdb_dec_cts_5,wdb_dec,cts,,,,,,,,27d2d6d,rebuild: gates moved to their groups' centroids (clock transition at TT from 146.3 to 46.1 ps by placement estimate); groups of 16 flops within 15 um (local skew from placement 54.4 against 102.9 ps); 2571 hold buffers
wdb_dec_route_5,wdb_dec,route,40.3,0.0,,0,0,6387,39766,6591a0c,supply via stacks taken off the SRAM pin tracks (final-report hook as committed in 769dcdf): detailed routing ends with no marker in 15 passes (45 min at 8 threads); 661 pads left without a via removed at the final report
wdb_dec_signoff_4,wdb_dec,signoff,30.1,0.0,-5.5,0,0,6387,39766,6591a0c,SIGNOFF FAIL 22 pass: routing LVS DRC and clock transition now pass; misses IR 1.24% VDD 1.43% VSS beside lane 3 (stacks removed whole) and hold -5.5 ps at one SRAM address pin at FF; own checks all pass (local skew 45.7 ps)
wdb_cts_5,wdb,cts,17.4,,,16722,,86936,,769dcdf,trial on estimated partition views: trunk and gates at their groups give mean 508.8 ps (629.7 before); global route overflow 16722 in the north strip from 774 hold buffers there; with the kit's delay cells for hold 228 hold buffers and none in the strip
wdb_dec_route_6,wdb_dec,route,,,,0,0,6389,39814,769dcdf,blocking supply stacks keep their M2-M3 via with an M3 jumper to the nearest whole stack (705 stacks; 678.8 um); detailed routing ends with no marker in 17 passes (43 min at 8 threads); own checks: local skew 56.4 ps fails
wdb_dec_signoff_5,wdb_dec,signoff,-0.5,-0.5,4.1,0,0,6389,39814,769dcdf,SIGNOFF FAIL 26 pass: IR 0.65% (4.11 mV) passes again; routing LVS DRC clocks hold pass; one miss: setup -0.5 ps at SS at one clock-gate enable in u_pack
wdb_dec_eco_2,wdb_dec,eco,,,,2,,,,1ea3345,closing ECO on route 6 for setup -0.5 ps: hold repair at its 10 ps margin added 138 buffers and 1691 nets lost their wires; global routing stopped on an overflow of 2 (GRT-0116); not routed
wdb_dec_eco_3,wdb_dec,eco,14.9,0.0,,,93,,,8e556ff,closing ECO on route 6 with hold at zero margin and guides allowed some congestion: 15 nets rerouted after two DRT-1231 rounds; setup +14.9 ps but detailed routing stalls at 93 markers on three lane 1 nets; not used
wdb_dec_eco_4,wdb_dec,eco,39.5,0.0,4.1,,0,6389,39814,112404a,"closing ECO on route 6 by threshold-voltage swaps only (no cell moved, no wire changed): clock phase 31 lane 1 clock gates one flavor faster (local skew 56.4 to 43.9 ps); timing phase 5 cells on the one setup miss to SL (-0.52 to +39.48 ps by the flow's final report); hold +4.14 ps unchanged"
wdb_dec_signoff_6,wdb_dec,signoff,39.5,0.0,4.1,0,0,6389,39814,112404a,SIGNOFF FAIL 27 pass on the ECO database: the only failure is the obsolete pending row for slack (nothing fails under it); IR power routing LVS DRC clocks pass
wdb_dec_signoff_7,wdb_dec,signoff,39.5,0.0,4.1,0,0,6389,39814,ca6b9e8,SIGNOFF PASS 28 pass on the closing ECO database (wdb_dec_eco_4 on route 6): setup +39.5 ps hold +4.1 ps; routing LVS DRC clocks IR power pass; own checks all pass (local skew 43.9 ps)
wdb_route_4,wdb,cts,-53.8,-1735.3,,,,,,112404a,first top layout on the ECO partition views with the north-strip guide (1579 cells): after the tree setup -53.8 ps at u_mcast clock gate enables (clamp control from the west edge through a 269 ps enable net); 423 hold buffers; u_dec3 clock pin 399.5 ps against a target of 298.9; global routing stopped at pin access (DRT-0073 at u_dec0/bs_credit[0]: partition M5 wire over the pin written as obstruction)
wdb_route_5,wdb,groute,-7.5,,10.0,15789,,,,2df342c,repair after the tree: setup -7.5 ps after the tree's repair (from -53.8); 1657 hold buffers; pin access passes with the pin-wire abstract; global routing stopped at its 20th extra iteration with the slice's own nets crowding the north strip (15789 overflowed tiles after 15)
wdb_route_6,wdb,groute,20.4,,-87.8,0,,,,c08f5c3,slice box 50 um past the pins: global routing with no overflow (2 min 21 s); setup +20.4 ps after the tree; hold -87.8 ps at the slice inputs after 2643 hold buffers: the builder left the strip's 129 sinks on the trunk net and repair cloned the trunk buffer into the strip; stopped in incremental global routing after repair for the tree fix
wdb_route_7,wdb,groute,-604.3,-94583.8,-151.7,0,,,,724ab2e,"strip chain and band tree behind 4 delay buffers: every partition clock pin within 16 ps of its target (u_dec3 401.7 against 402.2); setup +17.2 and hold +10.0 after the tree; global routing clean but with its parasitics repair ends at setup -604.3 ps (strip to band ingress buffer) and hold -151.7 ps inside the strip; global route rerun on the tree database: strip clock earlier than estimated, worst setup -302.1 ps on the strip-to-band wires (two wire buffers 321 and 354 ps); stopped before detailed routing"
wdb_route_8,wdb,final,-507.3,-22641.3,-50.9,0,0,,,a583573,slice output register and input buffers in the strip: 447 hold buffers after the tree; global routing clean (resistance-aware route stopped repair with GRT-0183 so stock); detailed routing 0 markers in 7 passes (37 min on 12 threads); final setup -507.3 ps (skid flag select buffers left by the band) and 525 hold misses at FF (strip chain late); ECO by swaps -351.7 ps; RTL one change older than the head
wdb_route_9,wdb,eco,0.0,0.0,-27.4,0,0,8167,48677,d5a6678,head RTL; final setup -14.8 ps (7 gate clone enables) closed by 71 swaps; 368 hold misses at FF into the slice (strip 90 ps after the mean); 232 slew misses on strip-to-band wires up the channels on M3; diagnostic sign-off (logic layout timing): setup +11.6 ps; hold -27.4 ps FF; 48 partition pin shorts from the abstract; IR 0.75%
wdb_route_10,wdb,groute,-22.8,,10.0,1748,,,,b6e25be,riser with one buffer at each channel end; channels closed to M2-M5 for routing: 1668 M7 overflow tiles and detoured crossings; keep-outs withdrawn
wdb_route_11,wdb,eco,0.0,0.0,1.8,0,8,8128,48478,ce7a967,from the floorplan on the corrected abstract; riser with one buffer at each channel end; far clock sinks buffered (3); GRT setup -48.8 ps (reset bound) no overflow; DRT 8 EOL markers at partition pins after 64 passes; final setup -11.9 ps (16) and no hold miss; ECO 18 swaps; flat timing met (+23.3 / +1.8 ps)
wdb_signoff_2,wdb,signoff,23.3,,1.8,,0,8128,48478,ce7a967,"SIGNOFF FAIL: lvs 40 partition pin shorts; open electrical (236 slew, strip-to-band wires), clocks (port skew 103.6 ps at SS), routing (8 EOL), levels (partition GDS re-streamed); drc passes; slack met at every corner"
wdb_dec_signoff_8,wdb_dec,signoff,39.5,0.0,4.1,0,0,6389,39814,a2142a9,SIGNOFF PASS 28 checks on the same database as wdb_dec_signoff_7; run again because the GDS was streamed again (new file hash) and the top's RTL changed (register crossing reset)
wdb_route_12,wdb,eco,14.5,0.0,4.2,0,9,8142,48857,7b44fcf,from the floorplan on the unbloated abstract; GRT with M8 on top at zero capacity and inner channels closed on M2-M5 (no overflow; crossings on M7); strip clock 2 root and 4 leaf buffers; DRT killed out of memory on 12 threads and rerun on 8 (2 h 4 min): 9 M7 markers at the strip edge against the top grid M7 straps; final setup +14.5 ps and hold +4.2 ps; ECO no swap
wdb_signoff_3,wdb,signoff,14.5,,5.0,,0,8142,48857,5fece67,"SIGNOFF FAIL: failed sdc (column budgets untimed in mode off); open routing and lvs (9 M7 markers and 2 shorts at the strip edge), clocks (port skew 54.3 ps at SS), electrical (41 slew at SS); drc, ir (0.76/1.27/0.89%), levels, slack and 20 more pass"
wdb_handoff_2,wdb,handoff,,,,,,,,3d23b33,"make handoff on wdb_route_12 and wdb_dec_eco_4: 37 views, check passes (partition pins compared as regions: 410 pins, 408 grown by their own M5 stub)"
wdb_route_13,wdb,eco,23.7,0.0,-0.9,0,1,8158,48996,8ba5fb9,"layout at 526f45c and closing ECO at 8ba5fb9; hold -0.9 ps by the flow's extraction (+5.0 ps in sign-off); from the floorplan with the strip-edge grid halo and channel regions 1 um into the partitions; second repair after GRT (42 to 5 slew misses by estimate); DRT 60 min on 8 threads (29.0 GB peak): 2 M6 shorts at the middle channel's partition edges; closing ECO: port phase 15 clock buffers (51.8 to 35.2 ps by its measure), slew phase 3 drivers, hold 4 cells, route phase cleared 1 of 2 shorts"
wdb_signoff_4,wdb,signoff,24.1,,5.0,,1,8158,48996,8ba5fb9,"SIGNOFF FAIL: open routing (1 M6 short at u_dec1's edge) and electrical (wire5632/A 0.340 ns at SS); clocks and lvs failed only on pending rows with nothing under them (port skew 41.9/43.2/44.7 ps; LVS clean); levels: the partition GDS rewritten with new dates has no run of its own yet; drc, ir (0.76/1.27/0.89%), slack, sdc and 19 more pass"
wdb_dec_signoff_9,wdb_dec,signoff,39.5,,4.1,,0,6389,39814,528462c,SIGNOFF PASS (28 checks) on the partition GDS written again in the build of wdb_route_13 (same ECO swaps and netlist as wdb_dec_eco_4; only date records differ); IR 0.65%; figures equal to wdb_dec_signoff_8
wdb_handoff_3,wdb,handoff,,,,,,,,a13501d,"make handoff on wdb_route_13 and wdb_dec_eco_4: 37 views, check passes (1447 top pins against the database, 410 partition pins, models at SS/TT/FF)"
wdb_dec_signoff_10,wdb_dec,signoff,39.5,,4.1,,0,6389,39814,d6d092f,SIGNOFF PASS (28 checks) on the partition GDS written again in the build of wdb_route_14 (the shared ECO script changed; same swaps and netlist as wdb_dec_eco_4; only date records differ); IR 0.65%
wdb_route_14,wdb,eco,24.1,0.0,,0,0,8158,48996,d6d092f,layout of wdb_route_13 (526f45c) under the closing ECO of d6d092f: clock phase 88.4 to 76.6 ps local skew (44 clock cells); port phase 1 clock buffer (46.4 to 34.7 ps); slew 3 drivers; spacing rule on 2 nets (wire5632/A 340.3 to 158.2 ps at SS); hold 4 cells; route phase 4 nets with M7 held clear over 2 partition-edge M6 obstructions: 0 violations (41 min 53 s on 8 threads; 33.2 GB peak)
wdb_signoff_5,wdb,signoff,24.1,,5.0,,0,8158,48996,d6d092f,"SIGNOFF FAIL only on the pending rows of routing and electrical with nothing left under them (removed): routing clean, slew worst 0.3152 ns at SS (0 pins over); every other check passes: port skew 41.3/43.4/44.9 ps, LVS clean, DRC pass, IR 0.76/1.27/0.89%; own checks: skew 89.6 ps passes, insertion 599.8 ps and local skew 77.9 ps miss"
wdb_handoff_4,wdb,handoff,,,,,,,,d6d092f,"make handoff on wdb_route_14 and wdb_dec_eco_4: 37 views, check passes (models at SS/TT/FF; wdb.gds holds 4 instances of wdb_dec as in wdb_dec.gds)"
wdb_dec_signoff_11,wdb_dec,signoff,39.5,,4.1,,0,6389,39814,e801815,release run: make signoff in a fresh clone of e801815 (stages reused by content); SIGNOFF PASS (27 passed; lock not applicable: no locked copy beside the clone to compare); figures equal to wdb_dec_signoff_10
wdb_signoff_6,wdb,signoff,24.1,,5.0,,0,8158,48996,e801815,"release run: make signoff in a fresh clone of e801815; SIGNOFF PASS (28 passed; lock not applicable as above); figures equal to wdb_signoff_5; make signoff failed on own-checks-wdb (insertion 599.8 ps, local skew 77.9 ps) and scan-sim-wdb (a Verilator hierarchical-make race, fixed in e7874d7; 21 of 21 chains pass on the rerun)"
wdb_dec_release_1,wdb_dec,release,39.5,,4.1,,0,6389,39814,e801815,signoff run signoff/wdb_dec.toml --release in the same clone: SIGNOFF PASS (28 passed)
wdb_release_1,wdb,release,24.1,,5.0,,0,8158,48996,e801815,"signoff run signoff/wdb.toml --release in the same clone: SIGNOFF PASS (29 passed, the release record check among them)"
wdb_clock_2,wdb,eco,14.85,,0.07,,,,,af70d29,"trial of the tree balance (flow/wdb/clock_balance.tcl, target 545 ps, floor 500 ps) on wdb_route_13's routed database in a scratch folder: latency 509.8-613.9 to 499.1-562.5 ps, local skew 58.6 ps (137 pairs over 50); pairs over 50 ps on wdb_route_14: 2,529 in 93 groups; the other ECO phases short of routing: setup +14.85 ps, hold -1.92 to +0.07 ps after the hold rounds (flow's figures)"
wdb_route_15,wdb,eco,14.4,0.0,,0,0,8158,48996,af70d29,"layout of wdb_route_13 (526f45c) under the closing ECO of af70d29: balance 54 tree cells faster and 2 slower (insertion 613.9 to 562.5 ps); clock phase 3 cells (58.6 ps); port phase no swap (27.9/29.1/30.7/24.7 ps); slew 5 drivers; spacing rule on 2 nets; hold 18 cells; route phase 4 nets: 0 violations (39 min 12 s on 8 threads; 33.1 GB peak); own checks insertion 562.2 ps, skew 65.9 ps, local skew 62.0 ps"
wdb_signoff_7,wdb,signoff,14.4,,3.7,,0,8158,48996,af70d29,"SIGNOFF PASS (29 passed): setup +14.4 ps, hold +3.7 ps (in_tdata[143] at FF), port skew 26.8/34.4/39.6 ps, clock slew 52.5 ps at TT, worst slew 0.3152 ns at SS, IR 0.81/1.27/0.89%, LVS clean, DRC pass; flat timing 6 runs 0 misses; scan 21/21, four-state runs and clamp proof pass; own checks: insertion 562.2 ps and local skew 62.0 ps miss"
wdb_handoff_5,wdb,handoff,,,,,,,,af70d29,"make handoff on wdb_route_15 and wdb_dec_eco_4: 37 views, check passes"
wdb_dec_signoff_12,wdb_dec,signoff,39.5,,4.1,,0,6389,39814,af70d29,make signoff in a fresh clone of af70d29 (stages reused by content); SIGNOFF PASS (27 passed; lock not applicable: no locked copy beside the clone to compare); figures equal to wdb_dec_signoff_10
wdb_signoff_8,wdb,signoff,14.4,,3.7,,0,8158,48996,af70d29,"make signoff in the same clone: SIGNOFF PASS (28 passed; lock not applicable as above); figures equal to wdb_signoff_7; make signoff failed only on own-checks-wdb (insertion 562.2 ps, local skew 62.0 ps, pending); flat timing, scan (4 and 21 chains), four-state runs and clamp proof pass"
wdb_dec_signoff_13,wdb_dec,signoff,39.5,,4.1,,0,6389,39814,af78755,"partition rebuilt from an empty build folder on a new machine at 8 threads (synthesis to views; partition RTL, constraints and flow unchanged since wdb_dec_eco_4): detailed routing 0 violations, closing ECO setup +39.48 ps and hold +4.14 ps, own checks 50.5%, SLVT 8.1%, insertion 307.4 ps, skew 63.6 ps, local skew 43.9 ps, 4 of 4 scan chains of the final database pass (218 to 420 buffers each), all as wdb_dec_eco_4; SIGNOFF PASS (28 passed), figures equal to wdb_dec_signoff_12 (a testbench comment changed during the run, 60e093f)"
wdb_route_16,wdb,route,-9.0,-15.7,-16.2,0,3,,,60e093f,"top of the RTL at 4964d1e laid out from synthesis on an empty build folder, flow of wdb_route_15 at 8 threads: tree repair setup -1.3 ps, 1660 hold buffers; GRT no overflow (15 extra iterations), setup -34.95 ps, 443 hold buffers, 0 slew pins after the second repair; DRT 3 M6 shorts at u_dec1's east edge after 62 passes (1 h 35 min, 29.9 GB); final report setup -9.0 ps, hold -16.2 ps, 4 slew misses (0.389 ns); ECO balance latency 499.1-732.0 ps to 499.3-669.7 ps (212 sinks over 545 ps), clock phase local skew 162.8 ps with no swap; ECO port phase: port registers of clk 59.3 ps from their mean at SS, no swap left; timing phase setup +6.98 ps, hold met, 3 slew pins left, spacing rule on 8 nets; route phase stopped on DRT-1231 (handler missed the escaped pin name; fixed after): no final database"
wdb_dec_signoff_14,wdb_dec,signoff,39.5,,4.1,,0,6389,39814,34935de,"partition's closing ECO, GDS and views rebuilt because the shared ECO script changed (the route phase, which the partition does not run); same 36 flavor swaps, setup +39.48 ps, hold +4.14 ps; SIGNOFF PASS (28 passed), figures equal to wdb_dec_signoff_13; own checks pass (50.5%, SLVT 8.1%, insertion 307.4 ps, skew 63.6 ps, local skew 43.9 ps); scan shift simulation of the final database 4 of 4 chains"
wdb_eco_1,wdb,eco,,,,,472,,,34935de,"closing ECO of wdb_route_16 with the route phase first (make wdb-gds at 8 threads): hook moved 10 leaf buffers from late branches (port registers of clk at mean 555.8 ps at SS, latest 639.7 ps) to on-time branches within 30 um (leaves at 535.1 to 552.9 ps); slew rounds left 3 pins over 0.32 ns, spacing rule on net8568 (377.1 ps), net6300 (358.3) and net6416 (320.3); detailed routing 1176 violations after pass 1, 551 after pass 2, 472 on 71 nets from pass 23 to the last (65th), 345 of them on net6416; the phase extracted and wrote its database, and the run was stopped in the balance phase: no final database. Diagnosis: drt::check_drc of the flow's final database 651 violations (3 M6 shorts, 648 short M2/M3 ends the router's count left out); the same phase stopped after 2 passes in a scratch variant: 551 markers as in the full run, 345 on net6416, which shares one M7 gcell column of the channel between u_dec1 and u_dec2 with net6300 (both under the rule)"
wdb_dec_signoff_15,wdb_dec,signoff,39.5,,4.1,,0,6389,39814,9815abd,"partition's closing ECO, GDS and views rebuilt because the shared ECO script changed in 5a9bc29 (same 36 swaps, setup +39.48 ps, hold +4.14 ps; views unchanged, so the top's floorplan stamp held); SIGNOFF PASS (28 passed), figures equal to wdb_dec_signoff_14; own checks pass (50.5%, SLVT 8.1%, insertion 307.4 ps, skew 63.6 ps, local skew 43.9 ps); scan shift simulation of the final database 4 of 4 chains"
wdb_eco_2,wdb,eco,7.0,0.0,-16.0,,126,8390,57654,9815abd,"closing ECO of wdb_route_16 with the one-net-a-gcell spacing rule (make wdb-gds at 8 threads): same 10 leaves moved; spacing rule on net8568 and net6300, net6416 left out; detailed routing 455 violations after pass 1, 205 after pass 2, 126 on 67 nets from pass 23 to the last (65th), 1 h 10 min after one DRT-1231 restart, 31.5 GB; balance 500.4-732.5 ps to 500.7-670.3 ps; port phase worst 45.0/46.0/47.8 ps at SS/TT/FF (clamp registers), 22.4 ps in mode off; final report setup +6.99 ps, hold -15.98 ps at FF on the scan path u_cbstore/read_sel to holding[5]/SI (launch leaf moved early), no slew miss; own checks fail insertion 670.3 ps, skew 169.6 ps, local skew 163.4 ps; clamp proof, both four-state runs and scan (21 and 4 chains) pass; flat timing hold -15.6 ps at FF in every mode. Not a sign-off database: the route phase wrote its database after extract_parasitics, which dropped all 90,251 router patches; no sign-off run"
wdb_eco_3,wdb,eco,,,,,,,,3a1d3aa,"closing ECO with the route phase writing before extraction, the hook's delay cell (one HB2xp67 ahead of u_cbstore/holding[5]/SI, -22.7 ps at SS before) and a second routing round, on the hook's hand-made guides; stopped at 60% of the first pass (126 violations) to start the build with guides from incremental global routing: no result"
wdb_dec_signoff_16,wdb_dec,signoff,39.5,,4.1,,0,6389,39814,153ca07,"partition's closing ECO, GDS and views rebuilt because the shared ECO script changed in 3a1d3aa (same 36 swaps; views unchanged, so the top's floorplan stamp held); SIGNOFF PASS (28 passed) on the new GDS, figures equal to wdb_dec_signoff_15"
wdb_cts_6,wdb,cts,,,,,,,,412082c,"trial of a draft of 412082c on the partition's estimated views (WDB_VIEWS=early) of clk on the south edge with one tree each side of the SRAM column, chains of BUFx12 at L every 60 um: partition pins 257 to 363 ps at the earliest from the root, band means 442.5 (west) and 404.2 ps (east) before delays, 598.0 ps after 6 and 8; north strip 570.7 ps; one clock net crossing the column (a partition chain); stopped for faster chains"
wdb_cts_7,wdb,cts,-15.0,-8329.1,10.0,,,,,412082c,"trial as wdb_cts_6 with one root buffer under the column, a buffer for each branch beside it, chains of BUFx12f at SL every 100 um, partition chains along x first from taps on their own side: pins 169 to 234 ps at the earliest; band means 418.2 and 403.3 ps to 472.1 and 470.7 ps behind 2 and 3 delay buffers (target 468.9); strip 450.8 ps; partition pins 238.4 to 243.5 ps against 240.5; 301 hold buffers (1,660 in wdb_route_16); repair's figures with 20 ps setup margin. Latest clk sink 526.0 ps by the tree step's estimate (M5 clock wires); own clock check with the platform's clock wire estimate: insertion 609.6, skew 145.1, local skew 122.6 ps"
wdb_dec_signoff_17,wdb_dec,signoff,39.5,,4.1,,0,6389,39814,412082c,"partition rebuilt from an empty build folder on a new machine at 8 threads (RTL, constraints and flow unchanged): detailed routing 0 violations, closing ECO the same 36 flavor swaps (setup +39.48 ps, hold +4.14 ps); SIGNOFF PASS (28 passed), figures equal to wdb_dec_signoff_16; own checks pass (local skew 43.9 ps); scan shift simulation of the final database 4 of 4 chains"
wdb_route_17,wdb,route,5.7,0.0,-29.2,0,1,8388,57766,db5f8c2,"top of the RTL at 4964d1e laid out from synthesis with clk on the south edge and one tree each side of the SRAM column (make wdb-final, 8 threads): tree step band 450.6/452.6 ps, strip 425.3 ps, partition pins 223.3 to 231.8 ps, 1,795 hold buffers; GRT no overflow, setup -21.92 ps (TNS -75.4), 539 hold buffers, 0 slew pins after the second repair; DRT 1 M6 short at u_dec1's east edge after 50 passes (1 h 20 min, 29.6 GB); final report setup +5.72 ps, hold -29.24 ps at FF (in_tdata into the slice, two-corner reference), 7 slew misses (0.468 ns); own clock check before the ECO: insertion 469.5 ps (mean 392.2), skew 121.6 ps, local skew 85.8 ps"
wdb_clock_3,wdb,eco,,,,,,,,5838ec1,"scratch trial of the closing ECO's balance and local-skew phases on a copy of wdb_route_17's final database and SPEF (flow variant baltrial, settings of make wdb-eco): balance 347.9-469.5 to 347.9-430.1 ps in 9 rounds, clock phase 9 cells faster, 35 pairs left over 44 ps; own clock check: insertion 430.1 ps, skew 82.2 ps, local skew 59.3 ps (u_split/bs_valid[3] on a far-sink buffer at the east end)"
wdb_eco_5,wdb,eco,5.1,,-19.3,,172,8388,57766,828f4a8,"closing ECO of wdb_route_17 (make wdb-gds, 8 threads): hook moved no leaf (port registers within 40 ps); spacing rule on 4 nets; route phase DRT-1231 on net8318 (handled), round 1 and round 2 each ended with 172 markers on 49 nets (79 M7 and 28 M6 spacing, 8 M6 shorts, middle channel), where the flow's route left 1; balance 348.2-469.7 to 348.2-430.2 ps; local skew 59.3 ps; port registers 26.0/26.9/29.5 ps at SS/TT/FF, 26.0 in mode off; timing 276 cells slower for hold, 93 endpoints left; final report setup +5.08 ps, hold -19.33 ps at FF (in_tdata into the slice, two-corner reference), 1 slew miss (0.368 ns); own clock check insertion 430.2 ps, skew 82.0 ps, local skew 59.3 ps; GDS written; not a sign-off database"
