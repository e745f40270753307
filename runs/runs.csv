run,date,level,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,cell area um2,commit or note
001,2026-12-22,cache_bank,placement,0.057,0.000,,,,2509,c3d88f2 depth 64; ideal clocks
002,2026-12-22,gather_cache,placement,0.058,0.000,0.019,,,,29ac2a3 bank views from run 001
003,2026-12-22,gather_cache,global route (trial),0.044,0.000,,1218,,,29ac2a3 spine 50 um; density 0.35
004,2026-12-22,gather_cache,global route (trial),0.052,0.000,,1177,,,29ac2a3 spine 60 um
005,2026-12-22,gather_cache,global route (trial),0.043,0.000,,1151,,,29ac2a3 spine 70 um
006,2026-12-22,gather_cache,global route (trial),,,,2001,,,29ac2a3 spine 50 um; density 0.35; last trial on the committed settings
007,2026-12-22,cache_bank,global route (detailed route stopped),0.038,0.000,0.015,12,,3408,uncommitted flow on 14a5af6; flow estimates; 534 data SRAM pins off their tracks
008,2026-12-22,cache_bank,detailed route,0.014,0.000,0.015,48,3,3431,uncommitted flow on 14a5af6; flow estimates; tag SRAMs abutted
009,2026-12-22,cache_bank,GDS and sign-off timing,0.045,0.000,0.010,8,0,3401,uncommitted flow on 14a5af6; clock slew 151 ps and port skew 80 ps
010,2026-12-23,cache_bank,whole sign-off,0.039,0.000,0.012,5,0,3364,uncommitted flow on 53070c5; fails mutants and record
011,2026-12-23,cache_bank,whole sign-off,0.039,0.000,0.012,5,0,3364,uncommitted flow on 53070c5; same layout with --record; the hazards test at seed 7 fails
012,2026-12-23,gather_cache,global route (trial),-0.199,-1.208,,3508,,4989,uncommitted flow on 0b21a9c; settings of run 006 on the routed bank's views; scan_en paths
013,2026-12-23,gather_cache,global route (trial),0.040,0.000,,1738,,5096,uncommitted flow on 0b21a9c; scan_en multicycle in the flow; even scan chains
014,2026-12-23,gather_cache,global route (trial),0.073,0.000,,994,,5120,uncommitted flow on 0b21a9c; density 0.25 (872 to 1565 over three seeds); corridors and routability worse
015,2026-12-23,gather_cache,global route (trial),0.038,0.000,,30,,5262,uncommitted flow on 0b21a9c; spine 70 um; density 0.18 (18 with another seed)
016,2026-12-23,gather_cache,detailed route,-0.364,-64.812,0.010,38,387,,uncommitted flow on 0b21a9c; flow estimates; rst_n paths; faults at the north banks' pin row
017,2026-12-23,gather_cache,detailed route,-0.628,-225.675,0.015,329,761,,uncommitted flow on 0b21a9c; flow estimates; spine in 2.16 um steps; V7 faults at the sensor ground
018,2026-12-23,gather_cache,detailed route,-0.600,-200.383,0.015,140,529,,uncommitted flow on 0b21a9c; flow estimates; sensor ground off the M5 straps
019,2026-12-23,gather_cache,GDS and sign-off timing,-0.324,-28.700,-0.321,155,0,7038,uncommitted flow on 0b21a9c; sign-off slack; M5 straps off the north pin row; shift hold at the sensor handshake
020,2026-12-23,gather_cache,GDS (whole sign-off stopped),-0.265,-0.995,-0.008,155,0,7007,uncommitted flow on 0b21a9c; flow extraction; sensor clock balanced; south banks misplaced in the GDS; chains end on sensor flops
021,2026-12-23,gather_cache,GDS,-0.359,-49.242,-0.042,169,0,7024,uncommitted flow on 0b21a9c; flow extraction; partitions placed from the DEF in the GDS; chains end on the main clock
022,2026-12-23,gather_cache,GDS,-0.428,-97.858,-0.043,287,0,,uncommitted flow on 0b21a9c; flow extraction; hold margin 40 ps; worse and not kept
023,2026-12-23,gather_cache,whole sign-off,-0.371,-53.860,-0.025,169,0,7024,uncommitted flow on 0b21a9c; layout of run 021; fails slack and ir among others; rst_n paths; VDD drop 3.23% in the spine's lowest row
024,2026-12-23,cache_bank,GDS,,,,,0,,change after run 010: VDD and VSS pin stubs on M1 and M2 removed; route clean; not signed off again
025,2026-12-23,cache_bank,whole sign-off,0.039,0.000,0.012,,0,3364,layout of run 024 on ee795a9; gatesim could not build: the top's reset synchronizer changed during the run
026,2026-12-23,cache_bank,whole sign-off,0.039,0.000,0.012,,0,3364,layout of run 024; SIGNOFF PASS on d0c12da
027,2026-12-23,gather_cache,GDS,0.033,0.000,0.018,,0,,d7aa305; flow extraction after the ECO stage; reset test path as an AND; no crosstalk repair; grid band at the north banks only
028,2026-12-23,gather_cache,sign-off (slack clocks structure crossings electrical),0.040,0.000,0.017,,,,layout of run 027; all passed but two crossing entries; top register skew 121 ps
029,2026-12-23,gather_cache,whole sign-off (stopped),,,,,,,layout of run 027; equiv and rtl could not start on the banks' scan pins under [[inserted]]; stopped for the scan change
030,2026-12-23,cache_bank,whole sign-off,0.039,0.000,0.012,,0,3364,layout of run 024; SIGNOFF PASS on d636838 (bank chains tied to scan ports in the top RTL that the bank's testbench holds)
031,2026-12-23,gather_cache,GDS,0.048,0.000,0.018,173,0,,c60ae63; flow extraction after the ECO stage; bank chains tied to scan ports and leading their chains
032,2026-12-23,gather_cache,whole sign-off,0.033,0.000,0.018,173,694,5846,layout of run 031 on 3697a5b; 27 checks passed; fails ir (VDD 2.02% VSS 4.55% VDD_SENSOR 1.97%) and drc (694 M6.W.2 markers at the M5 to M8 via stacks)
033,2026-12-23,cache_bank,whole sign-off,0.039,0.000,0.012,,0,3364,layout of run 024; SIGNOFF PASS with the testbench case of 6edb70f
034,2026-12-23,gather_cache,detailed route,,,,,382,,uncommitted grid: six 1.8 um mesh pairs a bump pitch; 7-row M5 to M8 stacks; sensor rails landed at their pins' middle; 382 router violations; not kept
035,2026-12-23,gather_cache,detailed route,,,,,32,,fill straps on M8 and M9 with M8 gaps of 0.999 um and 0.032 um gaps between the sensor's M7 straps; not kept
036,2026-12-23,gather_cache,GDS,,,,,0,,fill gaps of 1.02 um; pdngen kept one strap of the second M9 stripe set; not kept
037,2026-12-23,gather_cache,GDS,0.055,0.000,0.018,105,0,,26cc4fe; M8 and M9 fill straps by script; 7-row M5 to M8 stacks; sensor rails landed at their pins' middle
038,2026-12-23,cache_bank,whole sign-off,0.039,0.000,0.012,,0,3364,layout of run 024; SIGNOFF PASS on 9f6ae6c
039,2026-12-23,gather_cache,whole sign-off,0.039,0.000,0.018,105,0,5858,layout of run 037 on 9f6ae6c; every item passed but the pending rows of ir and drc (drop VDD 0.727% VSS 0.785% VDD_SENSOR 0.407%; no DRC marker beyond a stock block's)
040,2026-12-23,gather_cache,whole sign-off,0.039,0.000,0.018,105,0,5858,layout of run 037 with those pending rows removed; SIGNOFF PASS
041,2026-12-23,gather_cache,GDS; clocks and slack checks,0.031,0.000,0.018,100,0,,5448be3; balancing chains of inverter pairs; clock skew 44.0 ps at SS (was 128.0 ps); setup +31.2 ps SS and hold +17.8 ps FF in sign-off's slack check
042,2026-12-23,cache_bank,function (design bench coverage mutants),,,,,,,9a6fb93 testbench; mutants 28 of 30 and 18 of 20; coverage 100% and 100%; RTL of d636838
043,2026-12-23,gather_cache,function (design bench coverage mutants),,,,,,,9a6fb93 testbench; mutants 28 of 30 and 19 of 20; coverage 100% and 100%; survivors 15 29 104 left
044,2026-12-23,gather_cache,flat timing and port slacks,0.058,0.000,0.012,105,,5858,b06b242; parasitics check of both levels and flat timing 64 of 64; slack by interface from own timer sessions; 219340 cells as placed (22369 a bank and 40388 at the top)
045,2026-12-23,both,CI on a clean clone,,,,,,,45e78d2; .ci/run passed 10 of 10 in 1134 s with an empty HOME; the two lanes; top mutants 1037 s at eight threads
046,2026-12-23,both,hand-off views and routed floorplan check,0.055,0.000,0.018,,0,,f6548ea+; make views 31 of 31 read-back items; floorplan check 24 of 24 on the routed layouts; layout before run 041
047,2026-12-24,both,clean make signoff,0.031,0.000,0.018,100,0,5737,80b108c fresh clone; bank SIGNOFF PASS; top SIGNOFF FAIL (net names of the clock delay chains equal to their cells: gatesim equiv rtl structure crossings power ir parasitics; record: cell area 2.1% low); own checks pass but targets 11 of 17 (top drop missing)
048,2026-12-24,both,clean make signoff,0.031,0.000,0.018,100,0,5737,380e9ea fresh clone; SIGNOFF PASS at both levels; views 31 floorplan 24 scan 18 reset 162 flat 184 targets 17 all pass; 5433 s; release 1.0
049,2026-12-24,both,CI on a clean clone,,,,,,,52303de; .ci/run passed 10 of 10 in 987 s with an empty HOME and nothing else running
050,2026-12-24,both,buffer classes (hold and repair),,,,,,,19191aa on the layouts of run 048; hold buffers top 10570 (scan 6558 ports 2829 functional 890) bank 2132 (SRAM 1101 scan 548 ports 476); 76% of top scan links cross leaves; flow extraction minus sign-off p99 +20.1 ps at the top
051,2026-12-24,both,bank and top to GDS; scan and floorplan checks,0.010,0.000,0.018,,0,,ead696f; scan chains reordered along the clock leaves after the tree; links across leaves bank 2030 to 231 and top 4924 to 1179; hold buffers bank 2132 to 1702 and top 10570 to 7462; scan 18 and floorplan 24 pass; no sign-off
052,2026-12-24,both,bank and top to GDS; views and floorplan check,0.021,0.000,0.012,,0,,d0a3a66; bank rows end a row short of the north edge; no shape past either outline; views 31 and floorplan 26 pass; bank +29.5 ps setup and +12.0 ps hold; top +21.4 ps setup; no sign-off
053,2026-12-24,gather_cache,top to GDS,0.058,0.000,0.018,,0,,79b0ef2; column clock structure (trunk and a branch per bank column); skew 78.1 ps SS against 48.3 with the stock tree; hold buffers 12266 against 10570; left off
054,2026-12-24,both,bank and top to GDS (11 builds),0.042,0.000,0.010,,0,,d16b0e1 build 11 from an empty build folder; stage hold margins from run 050 and the last repair in the ECO stage; delay cells for hold; hold before setup on global routes; bank SRAMs clocked a level ahead; hold buffers bank 534 and top 2532; cells as placed 20880 and 34702; no sign-off
055,2026-12-24,both,bank and top to GDS (6 builds),0.045,0.000,0.008,,0,,f63d0f9 build F kept: placement keeps none of its own repair buffers; bank 20634 and top 32764 cells as placed; whole block 197836; attempts not kept: wire estimates at M6 values; placement without timing; spine nets on M4 to M7; lower area price; no sign-off
056,2026-12-24,both,clean make signoff,0.053,0.000,0.006,,0,5087,3e6fcd3 fresh clone; bank SIGNOFF PASS; top SIGNOFF OPEN (goal on cells as placed only); views 31 floorplan 26 scan 18 reset 162 flat 184 pass; targets 19 of 22 (top cells 32764 and top skew 190.7 ps SS missed); bump-sources-check failed; 5337 s; release 1.1
057,2026-12-24,gather_cache,drop check alone on run 056's layout,,,,,,,feed points written again by make bump-sources; VDD 0.727% VSS 0.908% VDD_SENSOR 0.407%; 804 s
058,2026-12-24,gather_cache,partial sign-off (placement size routing slack constrained exceptions clocks),0.068,0.000,0.008,,0,5088,lockup latches behind a bank chain keep their own clock leaf; top skew 61.3 ps SS and 37.8 ps FF (190.7 and 110.9 in run 056); flat 184 pass; targets 21 of 22; cells as placed 32576; no whole sign-off
059,2026-12-24,both,clean make signoff,0.068,0.000,0.006,,0,5088,18c0ee5 fresh clone; bank SIGNOFF PASS; top SIGNOFF OPEN (goal on cells as placed only; 32576 against 30000); feed points views 31 floorplan 26 scan 18 reset 162 flat 184 pass; targets 21 of 22; top skew 61.3 ps SS; 5287 s; release 1.1
060,2026-12-24,gather_cache,top to GDS (5 builds),0.065,0.000,0.009,,0,,attempts at the top's cells as placed not kept: estimates from the extraction rules (33139); with slack given to area (33077); with power recovery (33161); M4 wire values (32149 but 3406 hold buffers); every buffer size (32511); no sign-off
061,2026-12-24,gather_cache,top to GDS (13 builds) and partial sign-off (slack clocks) of build K3,0.052,0.000,0.011,,0,4914,causes: bank outputs sized down to HB1xp67; top clock leaves of about seven registers; lockup latches opening after the registers; kept K3 (38adad3): bank output buffers kept; 40 um clock clusters; lockup latches on the tree net that meets the registers; 30676 cells as placed; top skew 40.2 ps SS; other builds 29016 to 33357 not kept
062,2026-12-24,both,clean make signoff,0.052,0.000,0.001,,0,4914,a8fc39f fresh clone; bank SIGNOFF PASS; top SIGNOFF OPEN (goal on cells as placed only; 30676 against 30000); feed points views 31 floorplan 26 scan 18 reset 162 flat 184 pass; targets 21 of 22; top skew 40.2 ps SS; bank hold +1.4 ps FF; 6075 s; release 1.1
063,2026-12-24,gather_cache,top to GDS (8 builds) and partial sign-off (slack; placement routing slack of the kept build),0.051,0.000,0.007,,0,4869,ECO hold cells only at ends below the margin (4bfd083 f2f0170); hold margins from the spread against sign-off: 9 ps and the element and fill inputs 10 ps earlier (58b3e15); 29610 cells as placed (30676); hold cells 1546 (2612); builds with margins of 3 to 14 ps missed hold at sign-off or were not kept
064,2026-12-25,both,clean make signoff,0.051,0.000,0.001,,0,4869,43438d5 fresh clone; bank SIGNOFF PASS; top SIGNOFF PASS; feed points views 31 floorplan 26 scan 18 reset 162 flat 184 pass; targets 22 of 22; top 29610 cells as placed and 1546 hold cells; top hold +7.3 ps FF; bank hold +1.4 ps FF; 5943 s; release 1.1 signed off
065,2026-12-25,gather_cache_eco,functional ECO on release 1.1 top to GDS and sign-off of the changed top (whole run; power ir levels again after the bank run),0.054,0.000,0.007,,0,4888,thermal throttle; 162 cells added (goal 176) none moved removed or resized; 273 nets rerouted; 29772 cells as placed; throttled 16.000 cycles an element; all checks pass but levels in the whole run (no bank run yet) which passed after the bank sign-off; floorplan 26 scan 18 reset 162 views pass on the changed layout
066,2026-12-25,both,clean make signoff,0.054,0.000,0.001,,0,4888,f1b4413 fresh clone; bank SIGNOFF PASS; changed top SIGNOFF PASS (31 checks with frozen; goals 8 of 8); feed points views 31 floorplan 26 scan 18 reset 162 flat 184 pass; targets 22 of 22; top 29772 cells as placed; 162 cells added none moved; throttled 16.000; 5945 s; release 1.2 signed off
067,2026-12-25,gather_cache_eco,functional ECO again with the mended scan guard; floorplan and scan check with the synchronizer rule,0.054,0.000,0.007,,0,4888,295d69d 89f9772; old guard 0 and mended guard 1 on the six first stages with a chain link on their output net; no new flop follows a synchronizer stage (17 listed); 9_eco DEF identical (9d68a6db) so the layout stays; rule passes on both tops and fails on a netlist with a flop put between the request synchronizer's stages
068,2026-12-25,both,clean make signoff,0.054,0.000,0.001,,0,4888,89f9772 fresh clone; bank SIGNOFF PASS; changed top SIGNOFF PASS (31 checks with frozen; goals 8 of 8); feed points views 31 floorplan 27 scan 18 reset 162 flat 184 pass; targets 22 of 22; final DEFs identical to run 066; 6144 s; release 1.2 signed off
