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
