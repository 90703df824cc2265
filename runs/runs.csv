run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances,note
2026-12-22 place depth 6,hlb_chan,placement,9705058 with depth 6,6.2,0,not run,not run,not run,13620,71578,SS ideal clocks; depth 6 trial
2026-12-22 place depth 5,hlb_chan,placement,9705058,24.9,0,not run,not run,not run,12644,66333,SS ideal clocks
2026-12-22 place band 19 a,hlb_top,placement,bb92867,-44.5,-1359,not run,not run,not run,81787,64884,steering hold path into the skid queues
2026-12-22 place band 19 b,hlb_top,placement,bb92867,-49.1,-2628,not run,not run,not run,81770,64238,same inputs rebuilt by make
2026-12-22 place band 19 pins squeezed,hlb_top,placement,bb92867 with requester pins over 160 um,-120.4,-7737,not run,not run,not run,81770,64238,window table and steering loop; pin groups kept for the 30 um band
2026-12-22 global route band 19,hlb_top,global route,bb92867,-396.9,-70645,not run,103486,not run,81770,64884,8% of the die over capacity
2026-12-22 place depth 5 rebuilt,hlb_chan,placement,e2a4b91,28.0,0,not run,not run,not run,12646,66359,98.5 x 179.3 um partition
2026-12-22 place band 30,hlb_top,placement,e2a4b91,0.9,0,not run,not run,not run,81375,60889,457.9 x 229.0 um top
2026-12-22 global route band 30,hlb_top,global route,e2a4b91,-64.6,-1560,not run,3472,not run,81375,60889,0.1% of the die over capacity
2026-12-23 chan placement,hlb_chan,placement,707009e,32.2,0,not run,not run,not run,12692,66080,SS ideal clocks; pins out of the M5 supply columns
2026-12-23 chan clock tree,hlb_chan,clock tree,707009e,-0.7,-0.7,5.8,not run,not run,13760,not read,divider tap; SS and FF
2026-12-23 chan route,hlb_chan,detailed route,707009e,14.7,0,10.2,not read,0,not read,not read,global-route estimates
2026-12-23 chan final,hlb_chan,final,707009e,21.7,0,15.0,not read,0,14329,82950,own extraction at SS and FF
2026-12-23 chan sign-off,hlb_chan,sign-off,707009e,27.6,0,2.7,not read,0,14262,82950,full run; SIGNOFF FAIL on gatesim power ir electrical (listed)
2026-12-23 top placement,hlb_top,placement,707009e,-211.5,-76542,not run,not run,not run,81291,59123,wire-length placement at density 0.6
2026-12-23 top clock tree,hlb_top,clock tree,707009e,42.4,0,10.1,not run,not run,81536,not read,register files on the nearest leaf
2026-12-23 top route,hlb_top,detailed route,707009e,-26.6,-270,10.0,not read,426,not read,not read,global-route estimates
2026-12-23 top final,hlb_top,final,707009e,24.0,0,15.0,not read,86,82630,73567,own extraction with both corners loaded
2026-12-23 top ECO at FF,hlb_top,ECO,c6958b6,not read,not read,15.0,not read,50,not read,73567,repair's own extraction at FF; sign-off slack group 45 of 45
2026-12-23 second pass chan place,hlb_chan,placement,88eb854 with RTL 11b150a,44.5,0,not run,not run,not run,12841,not read,SS ideal clocks
2026-12-23 second pass chan clock tree,hlb_chan,clock tree,88eb854,6.4,0,9.6,not run,not run,13912,not read,test controls repaired with case analysis lifted
2026-12-23 second pass chan final,hlb_chan,final,88eb854,2.8,0,15.0,not read,0,14504,203129,extraction read back as SPEF; both corners loaded
2026-12-23 second pass top place,hlb_top,placement,88eb854,-406.2,-150719,not run,not run,not run,81257,not read,partition clock pins at 30 ps slew before the tree
2026-12-23 second pass top clock tree,hlb_top,clock tree,88eb854,-47.8,not read,10.1,not run,not run,81427,not read,views with extracted wires (402-454 ps insertion at SS)
2026-12-23 second pass top route,hlb_top,detailed route,88eb854,0.4,not read,10.1,not read,119,not read,not read,global-route estimates after repair
2026-12-23 second pass top final,hlb_top,final,88eb854,18.9,0,15.5,not read,86,82595,not read,repair's own extraction with both corners loaded
2026-12-23 second pass top ECO,hlb_top,ECO,41cf721,not read,not read,15.5,not read,64,not read,398397,FF in func then shift; shift hold -4.0 to +15.5 ps
2026-12-23 clean rebuild,hlb_chan,routed (sign-off routing and slack),060412a,12.8,0,2.1,not read,0,not read,not read,.ci/run on a clean checkout in 32 min; same slack as the second pass
2026-12-23 clean rebuild,hlb_top,routed (sign-off routing and slack),060412a,8.0,0,14.9,not read,36 markers,not read,not read,.ci/run on a clean checkout in 32 min; same slack and markers as the second pass
2026-12-23 closure pass partition,hlb_chan,sign-off (full),9c5fd2a,16.3,0,2.7,not read,0,14437,83943,SIGNOFF PASS; test-control trees repaired on routed wires
2026-12-23 closure pass top,hlb_top,sign-off (routing and slack),9c5fd2a,15.1,0,14.7,not read,0,not read,408480,after the SS setup session of the ECO; routing clean at the partitions' pins
2026-12-23 floorplan 62 attempt 1,hlb_top,placement,bc92759 with the attempt's floorplan,-756.1,not read,not run,not run,not run,98611,not read,62% outline with a 21.6 um M6 corridor; logic spread into the strip
2026-12-23 floorplan 62 attempt 2,hlb_top,placement,bc92759 with the attempt's floorplan,-398.7,-177524,not run,not run,not run,98611,not read,strip rows fenced for the port buffers
2026-12-23 floorplan 62 attempt 3,hlb_top,global route,bc92759 with the attempt's floorplan,-218.7,-52052,not run,24237,not run,98611,60350,timing-driven placement (+24.4 ps placed); 5.3% of the die over 100%
2026-12-23 floorplan 62 attempt 3a,hlb_top,global route,bc92759 with the attempt's floorplan,-305.9,-108295,not run,12502,not run,98611,60350,diagnostic: band supply via stacks deleted
2026-12-23 floorplan 62 attempt 4,hlb_top,placement,bc92759 with the attempt's floorplan,not read,not read,not run,not run,not run,98611,not read,55% screen over the band centre; not legalized (DPL-0038)
2026-12-23 floorplan corridor attempt 5,hlb_top,global route,bc92759 with the attempt's floorplan,-293.7,-24574,not run,43760,not run,98611,not read,no channel and a 28.85 um band (43.4%); corridor overflows
2026-12-23 baseline partition,hlb_chan,sign-off (full),bc92759,16.3,0,2.7,not read,0,14437,83943,SIGNOFF PASS on the closure-pass layout rebuilt from an empty build
2026-12-23 baseline top,hlb_top,sign-off (full),bc92759,15.1,0,14.7,not read,0,not read,68052,SIGNOFF FAIL: stale record figure (cell area); outline goal open
2026-12-23 integration partition,hlb_chan,sign-off (full),201cea0,8.4,0,3.8,not read,0,13698,73721,SIGNOFF PASS; chains along the tree; divided trees balanced
2026-12-23 integration top trunk tap,hlb_top,sign-off (28 groups),201cea0,not read,0,not read,not read,0,not read,not read,VSS drop 1.543% failed; stopped before the clock audits
2026-12-23 integration top,hlb_top,sign-off (routing slack ir electrical),139c158,not read,0,not read,not read,0,not read,69083,45 of 45 slack items; IR 1.120% and 1.430%; routing clean
2026-12-24 record top,hlb_top,sign-off (full),9fd0ce4,12.9,0,15.5,not read,0,9297,69083,SIGNOFF OPEN (outline goal); figures recorded; partition's run of the same GDS taken for levels
2026-12-24 release partition,hlb_chan,sign-off (release),1af78f9,8.4,0,3.8,not read,0,13698,73721,SIGNOFF PASS under the release bars; 28 passed
2026-12-24 release top,hlb_top,sign-off (release),1af78f9,12.9,0,15.5,not read,0,9297,69083,SIGNOFF FAIL under the release bars on the outline goal alone (listed); 29 passed
2026-12-24 floorplan 62 band grid,hlb_top,global route of the placement,d646104 with flow/attempts/band_grid.patch,-200.5,-26918,not read,15725,not run,not read,not read,SS ideal clocks; placement +17.0 ps; 63.6% of the rows; cut counts 1298 1286 1433 1083
2026-12-24 floorplan 62 column 3a,hlb_top,global route of the placement,variant of flow/attempts/centre_column.patch (not kept),-178.5,-127941,not read,20893,not run,not read,not read,SS ideal clocks; placement +31.4 ps; 63.2% of the rows; 43.2 um column
2026-12-24 floorplan 62 column 3b,hlb_top,global route of the placement,variant of flow/attempts/centre_column.patch (not kept),-204.8,-54431,not read,79405,not run,not read,not read,SS ideal clocks; placement +45.4 ps; 62.4% of the rows; 8717 placer buffers
2026-12-24 floorplan 62 column 3c,hlb_top,global route of the placement,d646104 with flow/attempts/centre_column.patch,-302.5,-12408,not read,2800,not run,not read,not read,SS ideal clocks; placement +24.9 ps; 62.4% of the rows; cut counts 765 1174 1270 923
2026-12-24 floorplan 62 column 3c routed,hlb_top,detailed route (stopped),d646104 with flow/attempts/centre_column.patch,-203.7,-69059,-50.8,3224,285762,not read,not read,after the tree and global-route repair; router diverging after its second pass; stopped
2026-12-24 floorplan 62 column 3d,hlb_top,global route of the placement,variant of flow/attempts/centre_column.patch (not kept),-179.8,not read,not read,66944,not run,not read,not read,all lanes and captures in the column
2026-12-24 floorplan 62 column 3e,hlb_top,global route of the placement,variant of flow/attempts/centre_column.patch (not kept),-190.1,-18193,not read,28900,not run,not read,not read,outer lanes in the column
2026-12-24 floorplan 62 column 3f,hlb_top,detailed route (stopped),variant of flow/attempts/centre_column.patch (not kept),-279.1,not read,-76.7,28834,1385713,not read,not read,requester pins at every second track; first router pass; stopped
2026-12-24 floorplan 62 partition 91.6 x 192.8,hlb_chan,final,d646104 with flow/attempts/centre_column.patch,-0.97,-0.97,14.03,not read,0,not read,not read,32.4 um M6 corridor; router 0 violations
2026-12-24 floorplan 62 band corridor,hlb_top,global route of the placement,with flow/attempts/band_corridor.patch,-306.9,-72631,not read,7954,not run,not read,not read,SS ideal clocks; placement +17.9 ps; 63.6% of the rows; 92.9 um corridor; cut counts 1311 1252 1438 1071
2026-12-24 floorplan 62 band corridor 4b,hlb_top,global route of the placement,variant of flow/attempts/band_corridor.patch (not kept),-358.5,-252584,not read,37606,not run,not read,not read,placer buffering left out; placement -72.4 ps
2026-12-24 floorplan 62 partition 95.0 x 185.8 corridor 92.9,hlb_chan,final,with flow/attempts/band_corridor.patch,4.13,0,10.77,not read,0,not read,not read,router 0 violations
2026-12-24 floorplan 62 column corridor,hlb_top,global route of the placement,variant of flow/attempts/centre_column.patch with a 96.1 um corridor (not kept),-197.0,-35745,not read,15967,not run,not read,not read,SS ideal clocks; placement -0.9 ps; partition final +5.08 ps setup +6.91 ps hold
2026-12-24 latency ECO,hlb_chan,ECO on release 1.0's routed partition,6f6b5d1,-0.28,-0.28,15.85,not run,0,14006,75236,layout's own extraction (release 1.0 read -6.73 ps there); 1881 cells added 366 removed; router 0 violations
2026-12-24 release 1.1 first sign-off,hlb_chan,sign-off (hlb_chan-eco),6f6b5d1,8.9,0,5.1,not run,0,13938,75236,28 checks passed; record row missing so SIGNOFF FAIL; IR 0.324% VDD 0.247% VSS; 13.27 mW
2026-12-24 release 1.1 recorded sign-off,hlb_chan,sign-off (hlb_chan-eco --record),6ce5887,8.9,0,5.1,not run,0,13938,75236,SIGNOFF PASS 28 checks
2026-12-24 release 1.1 recorded sign-off,hlb_top,sign-off (hlb_top-eco --record),6ce5887,12.9,0,15.5,not run,0,9297,69083,SIGNOFF FAIL: frozen (tool stops on start equal to final) and outline goal open; 162.4 mW block
2026-12-25 release 1.1 release run,hlb_chan,sign-off (hlb_chan-eco --release) from a clean checkout,f58de1f,8.9,0,5.1,not run,0,13938,75236,SIGNOFF PASS 28 checks; ECO layout byte-identical to the recorded run's
2026-12-25 release 1.1 release run,hlb_top,sign-off (hlb_top-eco --release) from a clean checkout,f58de1f,12.9,0,15.5,not run,0,9297,69083,SIGNOFF FAIL: frozen (tool stops on start equal to final) and outline goal; both listed; 162.4 mW block
2026-12-25 release 1.1 top without release bars,hlb_top,sign-off (hlb_top-eco) from a clean checkout,f58de1f,12.9,0,15.5,not run,0,9297,69083,SIGNOFF OPEN 29 passed; open frozen (tool) and outline goal; both listed
2026-12-25 release 1.2 first layout,hlb_top,ECO session at SS (layout extraction),9405a27,-29.7,-68.9,15.0,0,0,not run,not run,reorder buffer 2 read enable: round trip band-column-band-column; gate copy beside its source took it to +17.7
2026-12-25 release 1.2 recorded sign-off,hlb_chan,sign-off (hlb_chan --record),d02d1a3,17.0,0,8.8,not run,0,13800,73282,SIGNOFF PASS 27 checks; IR 0.328/0.329%; 13.18 mW
2026-12-25 release 1.2 recorded sign-off,hlb_top,sign-off (hlb_top --record),d02d1a3,19.5,0,16.1,not run,0,9353,68887,SIGNOFF OPEN 28 passed; outline goal open (listed); IR 1.455/1.402%; 162.1 mW block
2026-12-25 release 1.2 flat timing,flat,flat timing on the sign-off parasitics,d02d1a3,20.3,0,2.1,not run,not run,not run,not run,every clock pair in func shift capture at SS and FF; clk_cfg chains' scan ports with hold
2026-12-26 clean make signoff,hlb_chan,sign-off (hlb_chan; make signoff from a clean clone),8a87590,17.0,0,8.8,not run,0,13800,73282,SIGNOFF PASS 28 checks; same figures as the release 1.2 record
2026-12-26 clean make signoff,hlb_top,sign-off (hlb_top; make signoff from a clean clone),8a87590,19.5,0,16.1,not run,0,9353,68887,SIGNOFF OPEN 29 passed; outline goal open (listed); 162.09 mW block
2026-12-26 clean make signoff,flat,flat timing on the sign-off parasitics,8a87590,20.3,0,2.1,not run,not run,not run,not run,every clock pair in func shift capture at SS and FF; make signoff exit 0 in 125 min
