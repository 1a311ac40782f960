run,date,commit,stage,lanes,cells,std_area_um2,core_um,wns_ps,tns_ps,hold_ps,overflow,drc,slice_moved,note
r01,2026-12-23,2eeb3f4,synthesis,6,51126,,,-212,,,,,,trial synthesis at 6 7 8 lanes; LANES set to 6
r02,2026-12-23,8c15f30,detail_place,6,56189,7999,188.838x118.260,10.5,0,,,,0,landing flow from empty; ideal clocks
r03,2026-12-23,201df06,detail_place,6,49861,,,,,,,,,logic checks before routing: crossings fixed by a library-cell reset bypass
r04a,2026-12-23,24abc4f+wt,cts,6,,,188.838x118.260,,,-227,,,,G0 registers behind delay buffers; hold fails by 227 ps with 2606 hold buffers; run with an SDC read-again fault; dropped
r04,2026-12-23,24abc4f+wt,cts,6,,,188.838x118.260,2.9,0,10.0,,,,SRAM clock branches from early taps; lead 51 to 68 ps at SS and 31 to 40 at FF; 633 hold buffers and none at SRAM inputs; clk_core group
r05a,2026-12-23,24abc4f+wt,route,6,58276,8541,188.838x118.260,5.3,0,10.1,0,0,0,first route (flow2); 18 signal shapes on M7 in the bands below the core edge; clk_core group
r05,2026-12-23,24abc4f+wt,route,6,58441,8574,188.838x118.260,36.6,0,10.3,0,0,0,flow2/r2 with the bands over the die's full height and port buffers; no signal shape in the bands; clk_core group
r06a,2026-12-23,24abc4f+wt,signoff,6,54710,8435,188.838x118.260,12.8,0,9.7,0,0,0,whole sign-off of flow2; fails electrical (12 ports without a buffer) and record
r06,2026-12-23,40bbef3+wt,signoff,6,54875,8473,188.838x118.260,49.5,0,10.1,0,0,0,whole sign-off of flow2/r2 by make signoff with --record; SIGNOFF PASS with 28 checks
r07,2026-12-23,12cba5c,signoff,6,54875,8473,188.838x118.260,49.5,0,10.1,0,0,0,make signoff from a clean clone; SIGNOFF PASS; same figures as r06
r08,2026-12-23,b751ab6,signoff,6,54875,8473,188.838x118.260,49.5,0,10.1,0,0,0,make signoff and make views on the frozen design from a clean clone; SIGNOFF PASS with lock compared
r09,2026-12-23,7afc3fe+wt,signoff,6,55178,8512,190.080x117.180,56.9,0,9.3,0,0,0,trial sign-off on the 1.6:1 die (194.400x121.500); SIGNOFF PASS with 29 checks; lane clock-gate mutants survive
r10,2026-12-23,c6bda3f,signoff,6,55178,8512,190.080x117.180,56.9,0,9.3,0,0,0,make signoff with --record from a clean clone of the 1.6:1 outline; SIGNOFF PASS with 28 checks and the lock compared; lane clock-gate mutants caught
r11,2026-12-23,b7a8b4e,signoff,6,55178,8512,190.080x117.180,56.9,0,9.3,0,0,0,make release from a clean clone; SIGNOFF PASS under the release bars with the record compared; views read back
r12,2026-12-23,6ab62c8,signoff,6,55178,8512,190.080x117.180,56.9,0,9.3,0,0,0,release 1.0: make release from a clean clone; SIGNOFF PASS under the release bars with the lock and record compared; views read back; three more DRC draws clean
r13,2026-12-23,4595a01,signoff,6,55178,8512,190.080x117.180,56.9,0,9.3,0,0,0,release 1.0 rebuilt from a clean clone for the power baseline; SIGNOFF PASS with 29 checks; 36.33 mW with 23.98 mW in the eight SRAMs
r14,2026-12-23,3cdda6b-wt,signoff,6,54941,8508,190.080x117.180,25.3,0,9.9,0,0,0,trial sign-off of the gated SRAM clocks from the working tree; SIGNOFF FAIL on record alone (power 18.74 against 36.33 mW); lead and legalizing fixed in the clock tree stage before it
r15,2026-12-23,3cdda6b,signoff,6,54941,8508,190.080x117.180,25.3,0,9.9,0,0,0,make signoff with --record from a clean clone with the SRAM clocks gated; SIGNOFF PASS with 29 checks; 18.74 mW; IR 1.02% with every SRAM charged 1.2 mW more
r16,2026-12-23,63a346e,signoff,6,54941,8508,190.080x117.180,25.3,0,9.9,0,0,0,make release from a clean clone; SIGNOFF PASS under the release bars; not taken because the bank gap and 236 of 257 pins moved from release 1.0
r17,2026-12-23,1bc6417-wt,signoff,6,54963,8477,190.080x117.180,20.1,0,9.5,0,0,0,trial with release 1.0's bank gap and pins kept; every pin and band as in 1.0; SIGNOFF FAIL on record alone (wire length 2.4% over r15)
r18,2026-12-23,1bc6417,signoff,6,54963,8477,190.080x117.180,20.1,0,9.5,0,0,0,make signoff with --record from a clean clone with the SRAM clocks gated and release 1.0's floorplan and pins; SIGNOFF PASS with 29 checks; 18.77 mW; IR 1.00% with every SRAM charged 1.2 mW more
r19,2026-12-23,fe97e22,signoff,6,54963,8477,190.080x117.180,20.1,0,9.5,0,0,0,release 1.1: make release from a clean clone; SIGNOFF PASS under the release bars with the lock and record compared; IR at the condition 1.00%; views read back with every pin of release 1.0
r20,2026-12-23,31f8609,finish,6,54963,8477,190.080x117.180,12.4,0,9.8,0,0,0,release 1.1's layout rebuilt (DEFs equal r19's) and timed as the ECO times it; own minus sign-off near the targets -19.0 to -4.5 ps setup and up to +3.5 ps hold; ECO aims 42 and 19 ps
r21,2026-12-23,31f8609,signoff,6,55692,8520,190.080x117.180,46.9,0,17.2,0,0,0,make signoff with --record from a clean clone: timing-margin ECO on release 1.1's routed layout (250 Vt swaps; 729 delay cells; 1461 nets rerouted; 0 cells moved); SIGNOFF PASS with 30 checks; 18.80 mW; IR at the condition 1.00%; views read back +42.4/+17.0 ps
r22,2026-12-23,48d073f,signoff,6,55692,8520,190.080x117.180,46.9,0,17.2,0,0,0,release 1.2: make release from a clean clone; SIGNOFF PASS under the release bars with 31 checks and the lock and record compared; IR at the condition 1.00%; views read back +42.4/+17.0 ps; ECO layout equal to r21's
r23,2026-12-23,3b4720c,signoff,6,55692,8520,190.080x117.180,46.9,0,17.2,0,0,0,release 1.2 rebuilt from an empty build folder and signed off (make signoff); SIGNOFF PASS with 31 checks and r21's record compared; every figure equal to r21's; its timing gave eco/spare_hold.tsv (3760 of 10148 registers under 25 ps at FF)
r24,2026-12-23,15f747d,eco_spare_finish,6,56470,8624,190.080x117.180,,,,0,,0,trial of sign-off's frozen and structure checks on the first layout with spares: both pass with only the frozen exception spare*; 778 cells added (768 spares and 10 delay cells); 254 nets rerouted
r25,2026-12-23,15f747d,signoff,6,56470,8624,190.080x117.180,46.9,0,17.2,0,0,0,first whole sign-off of release 1.3's spares in a working build; SIGNOFF PASS with 31 checks and r21's record compared; 48 groups; 96 spare flops on 43 leaves; 18.89 mW; the first spare stage with a 25 ps floor alone was read and dropped
r26,2026-12-24,3799be1,signoff,6,56470,8624,190.080x117.180,46.9,0,17.2,0,0,0,make signoff with --record from a clean clone: spare cells on release 1.2's layout (48 groups; 768 cells; 0 start cells moved; 254 nets rerouted); SIGNOFF PASS with 30 checks; 18.89 mW; IR at the condition 1.00%; views read back +41.8/+17.0 ps with the spare list
r27,2026-12-24,e417ffd,eco_rehearsal,6,56470,8624,190.080x117.180,46.9,0,17.2,0,0,0,rehearsal of a metal-only change on release 1.3's finished layout: an AND2 re-implemented as spare NAND2 and INV; sign-off's frozen (base layers; 0 cells changed; 5 nets rerouted); equivalence and timing pass
r28,2026-12-24,00f5524,signoff,6,56470,8624,190.080x117.180,46.9,0,17.2,0,0,0,release 1.3: make release from a clean clone; SIGNOFF PASS under the release bars with 31 checks and the lock and r26's record compared; IR at the condition 1.00%; views with the spare list read back +41.8/+17.0 ps; layout equal to r26's; release 1.2's stages rebuilt equal to r23's
r29,2026-12-24,d57c960,eco_n_floor,6,56470,8624,190.080x117.180,,,,0,,0,trials for release 1.4: the copy's resynthesis proved against release 1.3's netlist but for det_push_data[7] with no undecided point; the cone read and three spares of group 24 chosen; a trial layout proved equal; the power window set at the end of the locked workload run
r30,2026-12-24,ba506bf,signoff,6,56470,8624,190.080x117.180,46.9,0,17.2,0,0,0,first whole sign-off of release 1.4 in the working build: SIGNOFF PASS with 31 checks and release 1.3's record compared; frozen 0 cells changed with M6 to M9 and V5 to V9 held; 10 nets rerouted; both faults caught; 18.89 mW; release 1.3's stages rebuilt equal to r28's
r31,2026-12-24,88d1758,signoff,6,56470,8624,190.080x117.180,46.9,0,17.2,0,0,0,make signoff with --record from a clean clone: release 1.4's layout equal to r30's; SIGNOFF PASS with 30 checks; masks changed M1 to M5 and V1 to V4; IR at the condition 1.00%; CI emulation of 88d1758 passed 12 of 12 in 6.5 min
r32,2026-12-24,cfaa66c,signoff,6,56470,8624,190.080x117.180,46.9,0,17.2,0,0,0,release 1.4: make release from a clean clone; SIGNOFF PASS under the release bars with 31 checks and the lock and r31's record compared; both faults caught; IR at the condition 1.00%; views read back +41.8/+17.0 ps with 3 used spares listed; layout equal to r31's
r33,2026-12-24,5c88a18,eco_spare_finish,6,57128,8702,190.080x117.180,26.9,0,17.3,0,0,0,trials for the part at 1.2 GHz in the working build: 374 endpoints under +108 ps in release 1.4's sign-off; the flow's free scan_mode led the repair and stopped routing at -53 ps until held at 0; ingest inputs given delay cells at 80 ps of setup; a whole sign-off trial passed but the record; spare group 33 off adjacent rows fixed in the planner
r34,2026-12-24,5c88a18,signoff,6,57128,8702,190.080x117.180,26.9,0,17.3,0,0,0,part at 1.2 GHz: make GRADE=1200 part-signoff with --record from a clean clone; SIGNOFF PASS pucch_rx_1200 with 30 checks; 833 ps; 20.73 mW against 21.288; IR at the condition 1.05%; views read back +20.1/+18.0 ps; 49 spare groups
r35,2026-12-24,5c88a18,finish,6,56470,8624,190.080x117.180,,,,0,,0,releases 1.1 to 1.4 rebuilt in r34's clone with the period variable and the shared scripts of release 1.5: all 17 stage DEFs from floorplan to eco_n_floor_finish equal to those of release 1.4's release run r32
r36,2026-12-24,34d4bf1,signoff,6,57128,8702,190.080x117.180,26.9,0,17.3,0,0,0,release 1.5: make release from a clean clone; SIGNOFF PASS under the release bars for pucch_rx (31 checks; +46.9 ps; 18.89 mW) and pucch_rx_1200 (31 checks; 833 ps; +26.9 ps; +17.3 ps hold; 20.73 mW); IR at the condition 1.00% and 1.05%; both parts' views read back; layouts equal to r32's and r34's; 42 min; CI emulation 15 of 15
r37,2026-12-24,ebd3136,route,6,56470,8624,180.144x110.970,,,,,,,track budget of the compact outline from release 1.4's finished layout: worst gap mouth M5 37.8% (40.7% at 20 um gaps); middle column M6 42.6% (52.5%); least gap 19.15 um
r38,2026-12-24,05e4e2e,eco_spare_finish,6,56260,8594,180.144x110.970,6.0,0,19.0,0,0,0,first trial of the compact part in the working build: global route without overflow at 23.4%; routed clk_core +6.0 ps in the flow's timing; ECO 418 swaps and 631 delay cells; spares needed a 14 um search
r39,2026-12-24,0b3fef8,signoff,6,56260,8594,180.144x110.970,47.4,0,17.75,0,0,0,compact part: make GRADE=compact part-signoff with --record on the working build; SIGNOFF PASS pucch_rx_compact with 30 checks; die 21266.9 um2; 18.334 mW; IR 1.86% in the workload; SLVT 8.8%
r41,2026-12-24,0b3fef8,finish,6,56470,8624,190.080x117.180,,,,,,,GDS streams of release 1.4's layout (r32; r36; working build) differ only in the 245 date fields of BGNLIB and BGNSTR; streams from 0b3fef8 clear them; r40's stream equals r36's with dates cleared byte for byte
r40,2026-12-24,bf9ec03,signoff,6,56260,8594,180.144x110.970,47.4,0,17.75,0,0,0,release 1.6: make release from a clean clone in 72.6 min; SIGNOFF PASS under the release bars for pucch_rx (31 checks) pucch_rx_1200 (31) and pucch_rx_compact (31; +47.4 ps; 18.334 mW; IR at the condition 2.04%); stage DEFs of 1.5's parts equal r36's
r42,2026-12-24,956cb19,route,6,56470,8624,190.080x117.180,,,,,,,track budget of the 128-word part from release 1.4's finished layout: lane band M6 42.6% to 46.4%; gap 0-1 beside the outer half M3 29.1% to 40.4%; worst mouth 38.2% with the read multiplexer at the mouth; outer half mirrored 0.072 um apart
r43,2026-12-24,01b92fc,eco_spare_finish,6,56135,8615,180.144x110.970,,,,1,0,0,compact part's static drop traced to the M5 mesh against the row ends east of B1's halo; mesh offset 0.3 to 1.692 um; rebuilt IR 0.99% workload and 1.23% at the condition (was 1.86% and 2.04%)
r44,2026-12-24,956cb19,route,6,,,190.080x117.180,24.2,,,2,2,0,first trial of the 128-word part: halves alike and abutted; routed clk_core +24.2 ps in the flow's timing; 2 overflow edges on M2 and 2 router violations; least SRAM lead at FF 28.0 ps
r45,2026-12-24,956cb19,eco_spare_finish,6,57460,8766,190.080x117.180,42.4,0,19.0,1,0,0,second attempt of the 128-word part: outer half mirrored 0.072 um apart; lane band 30.600 um; 1 overflow edge on M6 at the router's final report; 56 swaps and 797 delay cells; 48 spare groups
r46,2026-12-24,d5a7a78,signoff,6,57460,8766,190.080x117.180,42.6,0,17.5,1,0,0,128-word part: first sign-off with --record; 29 items passed and frozen could not read release 1.4's macro; frozen passed 3 of 3 from the footprint (e796b00); 20.201 mW; IR 0.87% workload and 1.30% at the condition
r47,2026-12-24,01b92fc,signoff,6,56135,8615,180.144x110.970,58.0,0,17.1,1,0,0,compact part signed off again with its moved mesh from a clean clone: SIGNOFF PASS with 30 checks; 18.440 mW; IR 0.99% workload and 1.23% VDD / 1.32% VSS at the condition; 47 spare groups
r48,2026-12-24,57e465d,signoff,6,57460,8766,190.080x117.180,42.6,0,17.5,1,0,0,release 1.7: make release from a clean clone in 119.4 min; SIGNOFF PASS under the release bars for pucch_rx pucch_rx_1200 pucch_rx_compact and pucch_rx_ram128 (31 checks each); four IR runs at the condition pass; stage DEFs of 1.0625 and 1.2 GHz parts equal r40's and the compact part's equal r47's
r49,2026-12-25,b5484a0,route,6,,,190.080x117.180,,,,1,,,128-word part: route stage's global route replayed from release 1.7's tree stage (make route-trace); the marked M6 edge over B3's outer half holds 6 wires on 5 adjusted tracks (9 whole) with a VSS strap in its top edge; the bundle is the sounding ingest's write bus and own nets from gap 1-2
r50,2026-12-25,b5484a0,route,6,,,180.144x110.970,,,,1,,,compact part: the same replay on release 1.7's tree stage; the marked M6 edge over B4 holds 7 wires on 6 adjusted tracks (9 whole and free) and stays after the incremental route; the sounding ingest straddles B4 in a strip 12 um tall; gcell usage at r37's cuts
r51,2026-12-25,b5484a0,route,6,,,190.080x117.180,6.2,,,5,0,,third attempt of the 128-word part: global placement capped at 40% in gap 1-2's far half; the sounding ingest moved west and the bundle over B3 grew; 5 marked edges in the first global route and 2 after the incremental; not finished
r52,2026-12-25,daa7021,route,6,,,180.144x110.970,21.2,,,0,0,,first attempt of the compact part: global placement capped at 40% in the sounding ingest's strips beside B4; no gcell edge over capacity in the router's final report; routed clk_core +21.2 ps in the flow's timing
r53,2026-12-25,daa7021,signoff,6,56363,8650,180.144x110.970,65.6,0,17.8,0,0,0,compact part signed off with its caps (--record): SIGNOFF PASS with 30 checks; 18.571 mW; IR 1.06% VDD / 1.10% VSS workload and 1.29% / 1.36% at the condition; 47 spare groups; SRAM clock taps moved into the lane band
r54,2026-12-25,5b925dc,signoff,6,56363,8650,180.144x110.970,65.6,0,17.8,0,0,0,release 1.7.1: make release from a clean clone in 112.0 min; SIGNOFF PASS under the release bars for pucch_rx pucch_rx_1200 pucch_rx_compact and pucch_rx_ram128 (31 checks each); four IR runs at the condition pass; stage DEFs of the 1.0625 GHz 1.2 GHz and 128-word parts equal r48's and the compact part's equal r53's; CI 21 of 21 in 14.8 min
r55,2026-12-25,f419b89,signoff,6,56470,8624,190.080x117.180,46.9,0,17.2,0,0,0,release 1.8 in the working build: every part's layout before the change rebuilt (48 49 47 48 spare groups); the capture change in metal on each (3 spares of one group; 7 nets on M2 to M5; masks M1 to M5); a first try that tied the reset gates stopped on 4 router violations in the 128-word part; part-signoff of each: all checks but record (excepted endpoints 4367 to 4363) on two parts and the wrapper bench under Verilator on the 128-word part; records renewed; wrapper bench mended and its coverage and mutants passed; rehearsal passed
r56,2026-12-26,f419b89,signoff,6,56470,8624,190.080x117.180,46.9,0,17.2,0,0,0,release 1.8: make release from a clean clone in 123 min; SIGNOFF PASS under the release bars for pucch_rx pucch_rx_1200 pucch_rx_compact and pucch_rx_ram128 (31 checks each); four IR runs at the condition pass; the three metal configurations pass frozen; stage DEFs equal r55's; every sign-off figure equals r54's; CI 22 of 22 in 11.8 min beside it
