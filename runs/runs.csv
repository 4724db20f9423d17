run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
signoff_chan_full,2026-12-25 19:50,9c204d7,pdc_chan,signoff,0.290,0.000,0.046,,0,360017,FAIL: scan and test_mode missing from the configuration; final.gds older than final.def; 63 unbuffered ports; no record row
signoff_chan_logic,2026-12-25 20:07,73dca55,pdc_chan,signoff,,,,,,,PARTIAL: structure equiv rtl pass with [[inserted]] and [[allow]]
signoff_chan_full2,2026-12-25 20:09,f4eba0e,pdc_chan,signoff,0.470,0.000,0.097,,,358959,FAIL: drc found no GDS while the flow replaced it; lvs on the older GDS; 97 unbuffered ports; figures recorded
signoff_chan_full3,2026-12-25 20:15,870a467,pdc_chan,signoff,0.470,0.000,0.097,,0,358959,OPEN: electrical port_buffers (97 ports); area here is cell area without memories
005,2026-12-25,61e7838,pdc_chan,final,0.47,0.00,0.10,1 edge / 1 track,0,837223,sign-off slack +0.470/+0.097; electrical failed on port buffers
005,2026-12-25,61e7838,pdc_top,final,0.32,0.00,0.07,24 edges / 24 tracks,0,5738254,sign-off slack +0.322/+0.069; electrical failed on scan_en slew and port buffers
005,2026-12-25,6c98b77,pdc_chan,final,0.56,0.00,0.09,0,0,837774,sign-off slack +0.557/+0.091 and electrical PASS
005,2026-12-25,6c98b77,pdc_top,final,0.51,0.00,0.07,47 edges / 47 tracks,0,5737813,sign-off slack +0.508/+0.073 and electrical PASS
005,2026-12-25,7ac3329,pdc_top,final,0.63,0.00,0.08,4 edges / 4 tracks,0,5731996,Metal5 derated 0.1; sign-off electrical failed again on scan_en slew (3.18 ns) after routing
005,2026-12-25,176e4fb,pdc_chan,final,0.21,0.00,0.10,0,0,834760,scan_en tree repaired with 30% slew margin; sign-off slack +0.214/+0.096 and electrical PASS
005,2026-12-25,176e4fb,pdc_top,final,0.08,0.00,0.06,8 edges / 8 tracks,0,5737198,sign-off slack +0.085/+0.063 and electrical PASS; worst path phasor_first through a hold delay cell
signoff_top_full,2026-12-25 20:32,6c98b77,pdc_top,signoff,0.508,0.000,0.073,,,,stopped after 29 min in the extra DRC rules; 17 checks pass; lvs error inside/pdc_chan (partition GDS not signed off)
signoff_top_rest,2026-12-25 21:01,e6312be,pdc_top,signoff,,,,,,,drc without extra rules and the unfinished checks; placement coverage power ir pass; macros fails on in_addr; stopped at 21:39 in drc
006,2026-12-25,738015d,pdc_top,final,0.28,0.00,0.08,9 edges / 9 tracks,0,5740315,rebudget and partition input branches; sign-off electrical failed on scan_en slew (3.33 ns at a clock gate's SCE)
006,2026-12-25,a014545,pdc_top,final,0.43,0.00,0.08,33 edges / 33 tracks,0,5746605,kept scan trees at a drive of 4; sign-off electrical PASS; setup -0.028 ns into the integrator
006,2026-12-25,322fbef,pdc_chan,final,0.72,0.00,0.10,3 edges / 3 tracks,0,841419,in_* registered at the pins and rebudgeted; sign-off slack +0.570/+0.032 and electrical PASS; flat ports close in all four placements
006,2026-12-25,322fbef,pdc_top,final,0.53,0.00,0.08,14 edges / 14 tracks,0,5744341,routed repair to a 0.5 ns setup margin; sign-off slack +0.149/+0.077 and electrical PASS; flat +0.147/+0.032
signoff_final_chan,2026-12-25 22:15,c908f4d,pdc_chan,signoff,0.570,0.000,0.032,3 edges / 3 tracks,0,363156,SIGNOFF PASS: 28 checks passed; recorded
signoff_final_top,2026-12-25 22:27,c908f4d,pdc_top,signoff,0.149,0.000,0.077,14 edges / 14 tracks,0,523336,SIGNOFF PASS: 30 checks passed with the kit's extra DRC rules left out at the top; recorded
make_signoff_clean,2026-12-25 22:33,b305ca3,both,signoff,0.570/0.149,0.000,0.032/0.077,,0,,make signoff from a clean clone: SIGNOFF PASS pdc_chan (29 checks) and pdc_top (31 checks) with the record compared; own checks passed
008,2026-12-26 00:14,29d2afa,pdc_chan,final,0.52,0.00,0.10,11 edges / 12 tracks,0,841026,new outline from the starting utilizations; placed 64.2 %; flow still on one nominal extraction
008,2026-12-26 00:14,29d2afa,pdc_top,final,0.50,0.00,0.08,4 edges / 4 tracks,0,5431956,new outline; placed 61.7 %; centre gap 264.28 um
signoff_outline_chan,2026-12-26 00:26,29d2afa,pdc_chan,signoff,0.330,0.000,0.098,,0,362760,SIGNOFF PASS (28 checks); set aside: the amplitude memories abutted (review FR-1)
009,2026-12-26 00:21,29d2afa,pdc_top,signoff slack,0.224,0.000,0.077,,,,sign-off slack alone against the flow's +0.501: extraction corner and via resistance (run 009)
008,2026-12-26 00:31,f3d5030,pdc_chan,final,0.31,0.00,0.10,11 edges / 12 tracks,0,841419,2.4 um memory gap; extraction per corner as sign-off; repair to 0.05 ns
008,2026-12-26 00:31,f3d5030,pdc_top,final,0.19,0.00,0.08,9 edges / 9 tracks,0,5429770,2.4 um memory gaps; extraction per corner as sign-off; repair to 0.05 ns
signoff_v2_chan,2026-12-26 00:43,f3d5030,pdc_chan,signoff,0.381,0.000,0.099,11 edges / 12 tracks,0,363160,SIGNOFF PASS (28 checks; lock not read in the scratch worktree)
signoff_v2_top,2026-12-26 01:18,f3d5030,pdc_top,signoff,0.269,0.000,0.084,9 edges / 9 tracks,0,519871,SIGNOFF PASS (29 checks; lock not read); extra DRC rules included
010,2026-12-26 00:50,f3d5030,pdc_top,antenna,,,,,0,,stricter antenna deck on the top GDS: 0 markers in 18 minutes
signoff_final_chan,2026-12-26 01:35,c5f1c44,pdc_chan,signoff,0.381,0.000,0.099,11 edges / 12 tracks,0,363160,SIGNOFF PASS: 29 checks; layouts of f3d5030 with the new bench runs; recorded
signoff_final_top,2026-12-26 02:01,c5f1c44,pdc_top,signoff,0.269,0.000,0.084,9 edges / 9 tracks,0,519871,SIGNOFF PASS: 30 checks with the kit's extra DRC rules; recorded; flat +0.269/+0.084
012,2026-12-26 02:56,ec66954,both,signoff,0.381/0.269,0.000,0.099/0.084,11 edges / 12 tracks; 9 edges / 9 tracks,0,,release 1.0 from a clean clone: make signoff SIGNOFF PASS pdc_chan (30 checks) and pdc_top (31) with lock and record; own checks and make handoff pass; final DEFs identical to run 008
eco1_cones,2026-12-26 04:55,work tree before ecd2073,pdc_top_eco1,eco route,-5.580,-250.870,0.080,,0,,whole cones copied (1259 added/1145 removed); no repair at placement; flow extraction
eco1_remap,2026-12-26 04:58,work tree before ecd2073,pdc_top_eco1,eco route,-1.990,-72.340,0.080,,0,,whole cones with repair at placement: +0.30 placed; 2951 cells added
eco1_reuse,2026-12-26 05:00,work tree before ecd2073,pdc_top_eco1,eco route,-0.430,-2.290,0.080,,0,,select after the subtraction; routed nets reused; buffers at register leaves
eco1_gates,2026-12-26 05:03,work tree before ecd2073,pdc_top_eco1,eco route,-0.640,-4.430,0.080,,0,,endpoint gates for 37 of 66 endpoints
eco1_limit,2026-12-26 05:10,work tree before ecd2073,pdc_top_eco1,eco route,0.120,0.000,0.080,,0,,limit module kept; 65 endpoint gates; reuse from 16 cells; equivalence check NOT-EQUIVALENT on drift_next[24] before the second sample set
eco1_trial_signoff,2026-12-26 05:25,ecd2073,pdc_top_eco1,signoff,,,,,,,stopped: grid (fill supply pins) and port_buffers (s_axi_araddr[3] [5]) failed
013,2026-12-26 05:38,1a59151+42a5417,pdc_top_eco1,signoff,0.207,0.000,0.084,20 tracks (incremental),0,523449,SIGNOFF PASS pdc_top-eco1 31 checks with extra DRC rules; recorded; flat +0.207/+0.084; 396 added 12 removed 0 moved
014,2026-12-26 07:48,d9302b2,all,signoff,0.381/0.269/0.207,0.000,0.099/0.084/0.084,,0,,release 1.1 from a clean clone: SIGNOFF PASS pdc_chan (30) pdc_top (31) pdc_top-eco1 (32) with lock and record; own checks pass; make handoff and read-back; DEFs identical to runs 008 and 013
release_2f5a9e2,2026-12-26 06:17,2f5a9e2,all,signoff,0.381/0.269/,0.000,0.099/0.084/,,,,FAIL: pdc_chan and pdc_top PASS; the ECO sub-make rebuilt the flow and the partition GDS changed, so the ECO's LVS found no passing report for it
015_placed,2026-12-26 09:44,35bd94a,pdc_chan,placed,-0.363,-28.710,,,,,trial of the 1.1 RTL at 7.143 ns; fails only on memory reads (96) and u_product (26) before the tree
015_placed,2026-12-26 09:45,35bd94a,pdc_top,placed,-0.360,-42.010,,,,,trial at 7.143 ns; fails only on memory reads (128) before the tree
015_route,2026-12-26 09:46,35bd94a,pdc_chan,route,0.051,0.000,0.100,,0,,trial; grt +0.22; phasor-memory lead 0.658 ns under the 0.7 ns bound
015_route,2026-12-26 09:47,35bd94a,pdc_top,route,0.093,0.000,0.083,,0,,trial; grt +0.23; phasor inputs +0.538 (flow)
015_signoff,2026-12-26 09:52,35bd94a,pdc_chan,signoff slack,0.145,0.000,0.097,,,,PARTIAL slack electrical pass; sign-off 0.09 better than the flow
015_signoff,2026-12-26 09:52,35bd94a,pdc_top,signoff slack,0.168,0.000,0.082,,,,PARTIAL slack electrical pass; phasor +0.578 AXI handshakes +0.699
g140_first,2026-12-26 10:20,7573907,pdc_chan,signoff,0.141,0.000,0.101,,0,363760,SIGNOFF PASS pdc_chan_g140 29 checks; recorded; superseded after the GDS lost its dates
g140_first,2026-12-26 10:42,7573907,pdc_top,signoff,0.266,0.000,0.087,,0,526365,SIGNOFF PASS pdc_top_g140 30 checks; recorded; 455 top pins had moved from 1.0's places
016,2026-12-26 11:04,68845c9,pdc_chan,signoff,0.141,0.000,0.101,5 (incremental),0,363760,SIGNOFF PASS pdc_chan_g140 29 checks with extra DRC rules; recorded; same DEF as g140_first
016,2026-12-26 11:25,68845c9,pdc_top,signoff,0.248,0.000,0.081,20 (incremental),0,523412,SIGNOFF PASS pdc_top_g140 30 checks with extra DRC rules; recorded; flat +0.141/+0.081; top pins at 1.0's places
017,2026-12-26 11:36,c8ff5b0,all,signoff,0.141/0.248,0.000,0.101/0.081,,0,,release 2.0 from a clean clone: SIGNOFF PASS pdc_chan_g140 (30) pdc_top_g140 (31) with lock and record; second make call did nothing; own checks pass; make handoff and read-back; DEFs and GDS identical to run 016
release_1.1,2026-12-26 10:36,c8ff5b0 (d9302b2),all,signoff,0.381/0.269/0.207,0.000,0.099/0.084/0.084,,0,,make release-1.1: SIGNOFF PASS pdc_chan (29) pdc_top (30) pdc_top-eco1 (31) with the lock not applicable; DEFs equal to 1.1's
ci_c8ff5b0,2026-12-26 11:55,c8ff5b0,all,ci,,,,,,,landing check on a clean clone with an empty HOME: 15 passed 0 failed in 12 min 49 s
release_1.0,2026-12-26 12:23,5f1bee8 (ec66954),all,signoff,0.381/0.269,0.000,0.099/0.084,,0,,make release-1.0: SIGNOFF PASS pdc_chan (29) pdc_top (30) with the lock not applicable; own checks pass; DEFs equal to 1.0's
018,2026-12-26 14:41,56a6c87 (before),pdc_chan,signoff,0.149,0.000,0.101,,0,369340,SIGNOFF PASS pdc_chan_g140 30 checks; first 2.1 layout: 15 spare groups and 13358 decap; check's spread 156.4 um over 150
018,2026-12-26 15:07,56a6c87 (before),pdc_top,signoff,0.123,0.000,0.077,,0,532970,SIGNOFF PASS pdc_top_g140 31 checks; 20 spare groups and 19744 decap; setup 0.125 under 2.0 on an 805 um net estimated at 0.099 pF and extracted at 0.231 pF; spread 161.8 um
019,2026-12-26 15:25,56a6c87,pdc_chan,signoff,0.160,0.000,0.100,3 (grt),0,370773,SIGNOFF PASS pdc_chan_g140 29 checks with extra DRC rules; recorded; 16 spare groups 13253 decap; spread 148.1 um
019,2026-12-26 15:52,56a6c87,pdc_top,signoff,0.246,0.000,0.089,7 (grt),0,539720,SIGNOFF PASS pdc_top_g140 30 checks with extra DRC rules; recorded; 22 spare groups 19150 decap; top routed repair aim 0.15 ns; flat +0.160/+0.089
020,2026-12-26 17:00,6ace1b0,all,signoff,0.160/0.246,0.000,0.100/0.089,,0,,release run from a clean clone: SIGNOFF PASS pdc_chan_g140 (30) pdc_top_g140 (31) with lock and record compared; DEFs and GDS equal to run 019; own checks pass; handoff and read-back in 4.5 min
release_2.0,2026-12-26 16:25,6ace1b0 (c8ff5b0),all,signoff,0.141/0.248,0.000,0.101/0.081,,0,,make release-2.0: SIGNOFF PASS pdc_chan_g140 (29) pdc_top_g140 (30) with the lock not applicable; own checks pass; DEFs and GDS equal to 2.0's
ci_1889d9b,2026-12-26 18:00,1889d9b,all,ci,,,,,,,landing check on a clean clone with an empty HOME: 15 passed 0 failed in 22.5 min (26.1 min at 70a11c8 with the pairs run in turn; 30.9 min at 6ace1b0 on a loaded machine)
021,2026-12-26 20:39,72b5bf3,pdc_top_g140-eco2,signoff,0.246,0.000,0.089,,0,,ECO 2 in metal on the top of 2.1: SIGNOFF PASS pdc_top_g140-eco2 (31) with --record; frozen holds base layers and clock tree and Via3 up; 16 spare gates; GDS comparison finds Metal1 Via1 Metal2 Via2 Metal3 changed only; own checks and strict antenna pass
release_2.1,2026-12-26 20:50,6440fe2 (6ace1b0),all,signoff,0.160/0.246,0.000,0.100/0.089,,0,,make release-2.1: SIGNOFF PASS pdc_chan_g140 (29) pdc_top_g140 (30) with the lock not applicable; own checks pass; DEFs and GDS equal to 2.1's; 51 min beside run 021
ci_6440fe2,2026-12-26 21:25,6440fe2,all,ci,,,,,,,landing check on a clean clone with an empty HOME: 21 passed 0 failed in 34.1 min beside the release run
022,2026-12-26 22:37,6440fe2,all,signoff,0.160/0.246,0.000,0.100/0.089,,0,,release run from a clean clone: SIGNOFF PASS pdc_chan_g140 (30) pdc_top_g140 (31) pdc_top_g140-eco2 (32) with lock and record compared; DEFs and GDS equal to runs 019 and 021; own checks pass; make signoff 101 min; handoff and read-back in 5 min
ci_59faacb,2026-12-26 23:07,59faacb,all,ci,,,,,,,landing check on a clean clone with an empty HOME: 21 passed 0 failed in 32.3 min (the three function runs side by side 13.5 min)
ci_d58744e,2026-12-26 23:38,d58744e,all,ci,,,,,,,landing check on a clean clone with an empty HOME: 21 passed 0 failed in 26.8 min with the machine otherwise idle
023,2026-12-27 03:10,50a6179 (6440fe2 layouts),both,power,0.160/0.246,0.000,0.100/0.089,,,,release 2.2's layouts rebuilt by make release-2.2: logic power on the workload 41.390 mW (partition) and 66.427 mW (top's own); shots 37.733 mW; breakdown by class and module
024_g0,2026-12-27 03:00,50a6179,pdc_top,route,0.358,0.000,0.079,,,,measures: the flow of 2.2 on the folded RTL; top logic 65.891 mW; hold under 0.08 ns
024_g1,2026-12-27 03:15,93f818a,pdc_top,route,0.272,0.000,0.085,,,,measures: counter gates; top logic 65.273 mW
024_h1,2026-12-27 03:20,6d2897f,both,route,0.130/0.277,0.000,0.133/0.123,,,,measures: hold aim 0.10 ns; logic 41.391 / 65.532 mW; top electrical fails port_buffers (phasor_first)
024_rc,2026-12-27 03:35,6761d1d,both,route,0.105/0.323,0.000,0.130/0.109,,,,measures: wire values fitted in every stage; logic 41.702 / 64.054 mW; partition electrical fails fanout 9 on a clock buffer
024_aim,2026-12-27 03:45,3d244cb,pdc_top,route,0.323,0.000,0.109,,,,measures: routed repair aim 0.05 ns; the same final.def as 024_rc (4cd0315e407d1c10)
024_mg,2026-12-27 04:00,28f9e07,both,route,0.194/0.236,0.000,0.133/0.124,,,,measures: repair margins 10 %; logic 41.443 / 64.391 mW
024_ds,2026-12-27 04:15,0a95b01,both,route,0.100/0.266,0.000,0.133/0.114,,,,measures: downsizing; logic 41.256 / 64.212 mW
024_sl,2026-12-27 04:35,b89c938,both,route,0.099/0.263,0.000,0.131/0.124,,,,measures: clock slew aim 0.20 ns; logic 41.130 / 63.464 mW; partition setup under the 0.10 ns margin
024_dn,2026-12-27 04:45,52dc885,pdc_chan,route,0.156,0.000,0.135,,,,measures: partition density 0.95; logic 40.367 mW
024_q,2026-12-27 02:45,85803ed,both,route,0.151/0.274,0.000,0.138/0.121,,,,measures: flops without Q_N (trial of the flow at 58ab4ad); logic 34.384 / 55.219 mW; top floorplan check fails utilization 65.1 %
025,2026-12-27 05:33,28b24c1,all,signoff,0.123/0.246,0.000,0.138/0.131,,0,364723/525760,SIGNOFF PASS pdc_chan_g140 (29) pdc_top_g140 (30) with --record; logic power 34.441 / 54.974 mW against goals of 39.321 / 63.106; flat +0.123 / +0.131 ns; own checks pass
026,2026-12-27 07:44,431d7ac,all,signoff,0.123/0.246,0.000,0.138/0.131,,0,364723/525760,release run from a clean clone: SIGNOFF PASS pdc_chan_g140 (30) pdc_top_g140 (31) with lock and record compared; DEFs and GDS equal to run 025; hand-off built and read back with sign-off's slack; own checks partly run at landing
release_2.2b,2026-12-27 05:24,6440fe2,all,signoff,0.160/0.246,0.000,0.100/0.089,,0,,make release-2.2: SIGNOFF PASS pdc_chan_g140 (29) pdc_top_g140 (30) pdc_top_g140-eco2 (31) with the lock not applicable; own checks pass; DEFs and GDS equal to 2.2's; 201 min on the shared machine
ci_547133b,2026-12-27 06:58,c39397a+547133b,all,ci,,,,,,,landing check on a clean clone with an empty HOME beside the release run: 12 passed 1 failed (chan_early: stale folder of a stopped check; passes on its own) in 37.1 min
ci_e680789,2026-12-27 07:18,e680789,all,ci,,,,,,,the checks on the flow's layouts side by side on the same clone: 8 passed 0 failed in 13.7 min beside the release run
027,2026-12-27 09:40,c890075,all,density,,,,,,,release 2.3 without fill in trial configurations with decks.density: top FAIL on M1.j to M5.j TM1.c TM2.c and 105 windows on Metal2 to Metal5; partition FAIL on M2.j to M5.j TM1.c TM2.c; Activ 35.02 % and GatPoly 17.89 % at the top meet their minimums
028,2026-12-27 13:05,53ba178/fb07e59,all,signoff,0.123/0.246,0.000,0.138/0.131,,0,364723/525760,SIGNOFF PASS pdc_chan_g140 (29) pdc_top_g140 (30) with --record and the top's density rules; Metal2 35.42 % the closest; with fill setup +0.120/+0.228 hold +0.140/+0.131 flat +0.120/+0.131; own checks pass; hand-off read back exactly
release_2.3,2026-12-27 12:40,431d7ac,all,signoff,0.123/0.246,0.000,0.138/0.131,,0,,make release-2.3: SIGNOFF PASS pdc_chan_g140 (29) pdc_top_g140 (30) with the lock not applicable; DEFs and GDS equal to 2.3's
ci_0b70c1c,2026-12-27 13:13,0b70c1c,all,ci,,,,,,,landing check started again after a stopped one in the same fresh clone with an empty HOME: 14 passed 0 failed in 24.7 min beside the release run
029,2026-12-27 14:44,fb07e59,all,signoff,0.123/0.246,0.000,0.138/0.131,,0,364723/525760,release run from a clean clone with an empty build folder: make signoff ran whole with every own check (SIGNOFF PASS pdc_chan_g140 (28) pdc_top_g140 (29) with the density rules; lock not applicable outside the project's place); layouts equal to run 028; hand-off read back exactly; 172 min
030,2026-12-27 16:50,7422749,all,analysis,-1.060/-1.994,,0.112/0.089,,,,release 2.5 checks on 2.4's layouts: em PASS (worst 0.154/0.439 of the limit); crosstalk bound FAIL (flat setup -2.064 ns); glitch FAIL (27.93 % and 25.48 % on two top nets after simulation)
031_E,2026-12-27 17:25,7422749,all,trial,0.320/0.145,,0.094/0.091,,,883677/5544199,trial E under the crosstalk bound (repairs see wire capacitance doubled; slews under 0.5 ns; routed setup repair under the bound): bound met at both levels and flat; glitch FAIL at 46.88 %
031_G,2026-12-27 18:20,65935fd,all,trial,0.035/-,,0.075/-,,,909679/5583622,trial G (E with the quiet nets' drivers sized to 16 on the global routes): partition meets bound and glitch; top grounded setup 0.060 ns (memory read) and glitch 54.86 % on a scan_en leaf
release_2.4,2026-12-27 18:19,ef49acc,all,signoff,0.123/0.246,0.000,0.138/0.131,,0,,make release-2.4: SIGNOFF PASS pdc_chan_g140 (29) pdc_top_g140 (30) with the lock not applicable; every own check of 2.4; DEFs and GDS equal to 2.4's; 150 min
031_H,2026-12-27 18:50,65935fd,pdc_top,trial,0.281,,0.098,,,,trial H (G with the top's memory clock lead at 1.0 ns): top grounded setup +0.281 ns and hold +0.098 ns without fill; glitch 47.63 % on a scan_en leaf
ci_f3bb7bd,2026-12-27 18:55,f3bb7bd,all,ci,,,,,,,landing check in a fresh clone with an empty HOME beside the trial layouts and a stopped release run: 14 passed 0 failed in 23.4 min
033_K,2026-12-28 00:40,7d7042d,pdc_top,trial,-0.523,,0.067,,,,trial K (H with the quiet nets bounded to 250 um and spaced twice): glitch 24.89 % (pass); bound missed on the reference selection
033_v2,2026-12-28 01:05,b0d558a,pdc_top,trial,-0.364,,0.096,,,,trial v2 (K on the mended RTL; routed repair priced at 100 with high effort): bound missed; grounded with fill +0.208 / +0.104
033_w1,2026-12-28 01:15,b0d558a,pdc_top,trial,0.181,,0.115,,,,trial w1 (v2 with the top's quiet drivers at 8): bound met; glitch 25.27 % on a reset net (fail)
033_w2,2026-12-28 01:15,b0d558a,pdc_top,trial,0.191,,0.118,,,,trial w2 (v2 without sizing the top's quiet drivers; enables spaced too): bound met; grounded with fill +0.212 / +0.121; glitch 24.58 % (pass); became release 2.5's flow
033_w3,2026-12-28 01:15,b0d558a,pdc_top,trial,0.046,,0.097,,,,trial w3 (v2 with wire capacitance 2.5 times at the top): bound met; glitch 32.36 % on a scan_en leaf (fail)
034,2026-12-28 03:42,2675435,all,signoff,0.312/0.202,0.000,0.100/0.122,,0,431189/627133,release 2.5: SIGNOFF PASS pdc_chan_g140 (29; at 09b5fef) and pdc_top_g140 (30); bound +0.035/+0.193/+0.035 ns; glitch 24.77/24.59 %; em FAIL on its activity gate (2.2 % against 2 %); utilization 69.2/71.6 % listed
ci_36eb81a,2026-12-28 04:46,36eb81a,all,ci,,,,,,,landing check in a fresh clone of 36eb81a's tree with an empty HOME, beside no other run: 14 passed 0 failed in 17.2 min
035,2026-12-28 09:48,63c9818,pdc_top,bench,,,,,,,make bench-lanes1 PASS (6812 edges; high-pass shots and fade levels); tests/faults/lanes1_faults.sh 14 of 14 fault cases fail the bench (288 to 2690 mismatches); on 55a2337's case 10 of 14 pass it (script exit 1)
ci_8d7f2ba,2026-12-28 10:09,8d7f2ba,all,ci,,,,,,,landing check in a fresh clone of 8d7f2ba with an empty HOME, beside no other run: 14 passed 0 failed in 21.6 min (bench_lanes1 76 s)
