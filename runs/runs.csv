run,rtl,stage reached,mclk WNS (ps),mclk TNS (ps),fclk WNS (ps),fclk TNS (ps),hold WNS (ps),overflow,DRC count,cells,cell area (um2),L utilization (%)
placed-1,7606ef4,detailed placement,-36.2,-284.5,-20.1,-53.6,-2.4 (ideal clocks),not routed,not routed,68304,10682,53.6
placed-2,2e7da4a,detailed placement,17.8,0.0,-44.8,-197.4,-4.8 (ideal clocks),not routed,not routed,60151,9565,53.5
placed-3,2e7da4a,detailed placement,5.4,0.0,25.8,0.0,-2.7 (ideal clocks),not routed,not routed,59460,9552,53.4
placed-4,2e7da4a,detailed placement,0.1,0.0,21.6,0.0,-4.1 (ideal clocks),not routed,not routed,59452,9552,53.4
routed-1,c3c2574,detailed route,not measured,not measured,not measured,not measured,not measured,179 edges over adjusted capacity (203 tracks) with free tracks,1223 then 0,not measured,not measured,not measured
signoff-1,3fd3a6a,sign-off (GDS),+103.5 (flow timing; sign-off worst setup +114.6),0,+109.0 (flow timing),0,+9.4 func FF; -87.7 shift SS,135 edges over adjusted capacity (135 tracks) with free tracks,0,56556,9249,55.1
layout-2,3fd3a6a,detailed route and GDS (partial sign-off),+67.9 (flow timing),0,+100.2 (flow timing),0,+8.1 func FF; -89.8 shift SS,131 edges over adjusted capacity (131 tracks) with free tracks,0,57044,9289,55.3
signoff-2,6725955,sign-off (GDS; clean build),+87.1 (sign-off worst setup; func SS),0,not split by clock,0,+8.1 func FF; -89.4 shift SS,not read,0,59094,not read,not read
layout-3,99b03ac,detailed route and GDS (sign-off slack; electrical; clocks),+51.9 (sign-off worst setup; func SS),0,not split by clock,0,+6.4 func FF; +6.4 shift FF,not read,not read,not read,not read,not read
layout-4,99b03ac,detailed route and GDS (sign-off slack),+40.0 (sign-off worst setup; func SS),0,not split by clock,0,+6.6 func FF; +6.6 shift FF,not read,not read,not read,not read,not read
ir-1a,99b03ac,detailed route and GDS (partial sign-off: grid ir drc routing; links under the notch only),not measured,not measured,not measured,not measured,not measured,not kept,0 (router); 0 beyond stock (deck),not read,not read,not read
ir-1b,99b03ac,detailed route and GDS (partial sign-off: grid ir drc routing),+40.5 (flow timing; worst of all clocks),0,not split by clock,0,not measured,169 edges over adjusted capacity (195 tracks) with free tracks,0 (router); 0 beyond stock (deck),not read,not read,not read
ir-1c,99b03ac,detailed route and GDS (partial sign-off: grid ir; placement density 0.58),+66.4 (flow timing; worst of all clocks),0,not split by clock,0,not measured,151 edges over adjusted capacity (151 tracks) with free tracks,0 (router),not read,not read,not read
signoff-3,93eeba4,sign-off (GDS; clean build; SIGNOFF PASS),+44.2 (sign-off worst setup; func SS),0,+79.9 (func SS),0,+6.7 func FF; +3.7 shift FF,not read,0,58582,9312,55.1
signoff-4,f650655 (release 1.1 patch),sign-off (GDS; clean build; SIGNOFF PASS; functional ECO on release 1.0 with frozen checks),+44.2 (sign-off worst setup; func SS),0,+79.9 (func SS),0,+6.8 func FF; +3.3 shift FF,not read,0,59431,9397,55.4
placed-8800,82aa853 (release 1.1 RTL; DDR5-8800 grade at 909 ps),global route (ideal clocks with the intended offsets; no tree),+42.0 (global route; +36.1 placed),0,+68.3 (global route; +47.1 placed),0,+6.2 func FF (ideal clocks; unrepaired),172 edges over adjusted capacity (200 tracks) with free tracks; clocks routed as single nets,not routed,55051,9019,53.8
signoff-5,c0269fc (release 1.1 patch; testbench patches for clock periods and compile time),sign-off (GDS; clean build; SIGNOFF PASS; release 1.0 and 1.1 DEFs equal to signoff-4's),+44.2 (sign-off worst setup; func SS),0,+79.9 (func SS),0,+6.8 func FF; +3.3 shift FF,not read,0,59431,9397,55.4
layout-8800,4d2cc8a (release 1.1 RTL; DDR5-8800 grade at 909 ps; run 8800-f),sign-off (GDS; whole run without --record: 29 passed; own clock offset check failed at the south arm),+35.4 (sign-off worst setup; func SS),0,not split by clock,0,+6.7 (sign-off worst hold),not read,0,not read,9540,not read
signoff-6,be04952 (release 1.1 patch),sign-off (GDS; clean build; SIGNOFF PASS; release 1.0 and 1.1 DEFs equal to signoff-4's),+44.2 (sign-off worst setup; func SS),0,+79.9 (func SS),0,+6.8 func FF; +3.3 shift FF,not read,0,59431,9397,55.4
signoff-6,be04952 (release 1.1 RTL; DDR5-8800 grade at 909 ps),sign-off (GDS; clean build; SIGNOFF PASS; own checks: slow timing model and shift-mode path comparison failed),+27.1 (sign-off worst mclk path; func SS),0,+26.2 (func SS; fabric port path),0,+4.6 func FF; +4.6 shift FF,965 edges over adjusted capacity (1100 tracks) with free tracks at global route,0,59850,9526,56.0
layout-8800-1.3,fc68245 (release 1.3 RTL; DDR5-8800 grade at 909 ps; run g13-c),sign-off groups timing; frozen; equiv; rtl; structure; placement; routing; drc (15 passed; SIGNOFF PARTIAL),+52.5 (sign-off worst mclk path; func SS),0,+51.6 (func SS; fabric port path),0,+8.4 func FF; +8.4 shift FF,2403 tracks on 1663 edges over adjusted capacity with free tracks at global route,0 (sign-off DRC on 65 of 324 windows),59308,9466,55.7
signoff-7,4154f00 (release 1.3 patch; metal-only change of release 1.1),sign-off (GDS; clean build; SIGNOFF PASS; frozen base layers against release 1.1; every own check passed),+42.4 (sign-off worst setup; func SS),0,not split by clock,0,+6.8 func FF; +3.3 shift FF,not read,0,59431,9397,55.4
signoff-7,4154f00 (release 1.3 RTL; DDR5-8800 grade at 909 ps),sign-off (GDS; clean build; SIGNOFF PASS; every own check passed),+52.5 (sign-off worst mclk path; func SS),0,+51.6 (func SS; fabric port path),0,+8.4 func FF; +8.4 shift FF,not read,0,59308,9466,55.7
layout-8800-1.4,327c171 (release 1.4 first RTL with 18 memory clock gates; DDR5-8800 grade at 909 ps; run g14-d),sign-off (GDS; whole run; 29 passed; record failed on power 65.16 against 102.96 mW and wire length),+52.2 (sign-off worst mclk path; func SS),0,+78.3 (func SS),0,+8.5 func FF; +8.5 shift FF,2494 tracks over adjusted capacity with free tracks at global route,0,59473,9526,56.0
g14-e,71a7c97 (release 1.4 RTL with memory and register clock gates; DDR5-8800 grade at 909 ps; offsets -32/-38/-60/+20),sign-off (GDS; whole run grade14-final; 29 passed; record failed on power 57.685 against 102.96 mW),+39.6 (sign-off worst setup; func SS),0,not split by clock,0,+8.9 func FF; +8.9 shift FF,2451 tracks over adjusted capacity with free tracks at global route,0,60468,9596,56.3
g14-f,71a7c97 (as g14-e with the arms at -17 and -18 ps),final (offset table only; arms read 49.4/52.9 and 36.1/42.5 ps into and out of their memories),+30.6 (flow's final report; all clocks),0,not read,not read,not read,not read,not read,not read,not read,not read
signoff-8,6ca47b9 (release 1.3 patch; metal-only change of release 1.1),sign-off (GDS; clean build; SIGNOFF PASS; DEF equal to signoff-7's; every own check passed),+42.4 (sign-off worst setup; func SS),0,not split by clock,0,+6.8 func FF; +3.3 shift FF,not read,0,59431,9397,55.4
signoff-8,6ca47b9 (release 1.4 RTL; DDR5-8800 grade at 909 ps; run g14-e's DEF),sign-off (GDS; clean build; SIGNOFF PASS; power 57.685 mW; every own check passed),+39.6 (sign-off worst setup; func SS; memory port path),0,not split by clock,0,+8.9 func FF; +8.9 shift FF,2451 tracks over adjusted capacity with free tracks at global route,0,60468,9596,56.3
tp-a,b137570 (release 1.5 RTL first form with the second port alone; derivative gather_engine_8800_tp at 909 ps; offsets -32/-38/-60/+20),final (flow's ECO report and offset table; arms +42.5/+70.6 and +53.6/+60.1 ps into and out of their memories),+41.6 (flow's ECO report; all clocks; SS),0,not split by clock,0,+8.5 FF,2755 tracks over adjusted capacity with free tracks at global route; none within 9 um of a waiter pin edge,0,not read,not read,not read
tp-b,b137570 (as tp-a with the west arm at -18 ps),final (flow's ECO report and offset table; arms +63.5/+66.8 and +64.7/+56.3 ps into and out of their memories; whole sign-off run tp-dev failed only on frozen and record; power 66.372 mW; sustained 862),+39.8 (flow's ECO report; all clocks; SS),0,not split by clock,0,+8.3 FF,2844 tracks over adjusted capacity with free tracks at global route; none within 9 um of a waiter pin edge,0,50480 (synthesis),9630,not read
tp-c,000d029 (release 1.5 final RTL with the repeated walk read and the line register turn-around; derivative at 909 ps; offsets -18/-38/-60/+20),final (flow's ECO report and offset table; arms +43.0/+70.8 and +45.2/+36.8 ps into and out of their memories),+20.2 (flow's ECO report; all clocks; SS),0,not split by clock,0,+7.6 FF,2424 tracks over adjusted capacity with free tracks at global route; none within 9 um of a waiter pin edge,0,not read,not read,not read
tp-d,000d029 (release 1.5 final RTL; derivative gather_engine_8800_tp at 909 ps; offsets -4/-38/-60/+20; layout from f3d2276),sign-off (GDS; whole run tp-dev; 29 passed; record failed for want of a row; power 68.229 mW; sustained 945; layout checks all but the timing models within 1.0 ps),+27.0 (sign-off worst setup; func SS; bank 2 pipeline),0,not split by clock,0,+5.4 func FF,2599 tracks over adjusted capacity with free tracks at global route; none within 9 um of a waiter pin edge,0,60533,9662,56.0
signoff-9,0f49339 (release 1.5 derivative gather_engine_8800_tp at 909 ps; run tp-d's DEF; part and grade at their signoff-8 DEFs),sign-off (GDS; clean build; SIGNOFF PASS for all three levels; derivative power 68.245 mW and sustained 945; every own check passed but the derivative's timing models within 1.0 ps),+27.0 (sign-off worst setup; func SS),0,not split by clock,0,+5.4 func FF; +5.4 shift FF,2599 tracks over adjusted capacity with free tracks at global route,0,60533,9662,56.0
metal-1.6,cf53bec (release 1.6 patch; metal-only change of release 1.3),sign-off (GDS; whole run part16; SIGNOFF PASS; frozen V5 and up against release 1.3; own layout checks passed),+42.4 (sign-off worst setup; func SS),0,not split by clock,0,+6.8 func FF; +3.5 shift FF,not read,0,59431,9397,55.4
g16-a,8be9ba9 content before the register port's held-field mend (release 1.6 sources with the release 1.4 patch; DDR5-8800 grade at 909 ps; offsets -32/-38/-60/+20; bypass select buffer),final (flow's ECO report only; laid out again on the mended sources),+1.1 (flow's ECO report; all clocks; SS; -2.6 before the ECO),0,not split by clock,0,+8.3 FF,not read,0,not read,not read,not read
g16-b,8be9ba9 (release 1.6 sources with the release 1.4 patch; DDR5-8800 grade at 909 ps; offsets -32/-38/-60/+20; bypass select buffer),sign-off (GDS; whole run with --record; SIGNOFF PASS; power 57.553 mW; sustained 706; layout checks all passed; timing models 0 arcs outside 1.0 ps),+27.5 (sign-off worst setup; func SS),0,not split by clock,0,+9.4 func FF; +6.9 shift FF,2238 tracks over adjusted capacity at global route,0,60134,9557,56.1
tp16-a,8be9ba9 content before the register port's held-field mend (release 1.6 sources with the release 1.4 and 1.5 patches; derivative at 909 ps),final (laid out again at once on the mended sources; nothing read),not read,not read,not read,not read,not read,not read,not read,not read,not read,not read
tp16-b,8be9ba9 (release 1.6 sources with the release 1.4 and 1.5 patches; derivative gather_engine_8800_tp at 909 ps; offsets -4/-38/-60/+20; bypass select buffer),sign-off (GDS; whole run with --record; SIGNOFF PASS; power 68.145 mW; sustained 945; layout checks all passed; timing models 0 arcs outside 1.0 ps),+30.8 (sign-off worst setup; func SS),0,not split by clock,0,+9.3 func FF; +9.3 shift FF,2019 tracks over adjusted capacity at global route,0,61055,9635,55.9
signoff-10,751c309 (release 1.6: part as a metal-only change of release 1.3; grade and derivative laid out again; DEFs 7ceb6290 / 0aac0cf6 / cb310cbc),sign-off (GDS; clean build; SIGNOFF PASS for all three levels; every own check of the part passed and those of the grade and the derivative but the sustained rate over seeds 1 to 8 and one broken copy of the derivative),+27.5 (sign-off worst setup of the three; grade func SS; part +42.4; derivative +30.8),0,not split by clock,0,+3.5 shift FF (part); +6.9 shift FF (grade); +9.3 FF (derivative),2238 (grade) and 2019 (derivative) tracks over adjusted capacity at global route,0,59431 / 60134 / 61055,9397 / 9557 / 9635,55.4 / 56.1 / 55.9
