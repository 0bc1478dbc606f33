run,commit,stage,taps,wns_ns,tns_ns,hold_ns,overflow,drc,std_cell_area_um2,utilisation_pct,note
01_trial_synthesis,aaf34f7,synth,5,1.252,0,,,,490833,,early view after repair_design -pre_placement; ideal clocks; no wires
01_trial_synthesis,aaf34f7,synth,6,1.252,0,,,,527433,,same view; SRAM read path sets the WNS
02_placement,fd326fb,place,6,0.252,0,,0,,590036,53.44,func; capture +0.218; -0.406 ns after the global-route estimate
02_placement,fd326fb,place,5,0.302,0,,0,,578766,53.27,func and capture; -0.017 ns (TNS -0.030) after the global-route estimate
02_placement,ce10053,place,5,0.226,0,,0,,583010,53.44,func and capture; -0.329 ns (TNS -11.18) after the global-route estimate; STATUS read mask added
03_first_signoff,ce10053+,final,5,0.422,0,-0.117,0,68,623900,55.48,whole sign-off: drc NW.b1 68 markers; shift hold -0.117 ns; 4 SRAM pin slews; 81 ports without buffer
05_release_signoff,8fea379,final,5,0.119,0,0.060,0,2203,640549,56.31,clean checkout; routing 1690 clock spacing markers; drc M4/M5 spacing 2203; clock trunks 702 segment misses
07_trunk_closure,bd785b5,final,5,0.139,0,0.093,0,2179,,56.39,frozen netlist; routing 1654 clock spacing markers; trunk check 715 misses on 199 of 296 nets
07_trunk_closure,3750881,final,5,0.189,0,0.097,0,0,,56.40,frozen netlist; routing and drc clean; trunk check pass (worst pin 1.44 um of 3.0); clk_core insertion 1.601 ns skew 0.269 ns
08_release_1_0,ee9a9b7,final,5,0.258,0,0.080,0,0,643491,56.46,clean checkout; SIGNOFF PASS 29 checks; trunk check pass 299 nets; one extra trunk antenna round; no ECO
09_release_1_1,6d62442+,eco,5,,,,,48,,,ECO route with held nets lacking patches and new cells under Metal2: 43 shorts and 5 spacing markers at iteration 8; stopped
09_release_1_1,6d62442+,eco,5,,,,,0,,,sites under Metal1 refused and Metal2 crossers routed again: 0 violations then DRT-0300 at access-point write-back
09_release_1_1,3f29187+,final,5,0.258,0,0.080,0,0,643802,56.47,development build; SIGNOFF FAIL only on frozen.except matching nothing and the missing record row
09_release_1_1,cf425b7,final,5,0.258,0,0.080,0,0,643802,56.47,clean checkout; 1.0 rebuilt and SIGNOFF PASS 29 checks; ECO 31 cells 0 moved 90 nets rerouted; SIGNOFF PASS 30 checks; trunk check pass with 0 spacing misses (1.0: 12)
10_release_1_2,c6264f8,place,5,-0.022,-0.044,,0,,588103,53.69,trial of the 1.1 RTL at 6.667 ns; -0.629 ns (TNS -72.76) after the global-route estimate
10_release_1_2,9d9c2e9,place,5,0.360,0,,0,,610867,54.83,frozen RTL of the grade; capture +0.312; +0.221 ns after the global-route estimate
10_release_1_2,454da67,final,5,0.133,0,0.041,0,0,656871,57.12,first build with the new tree; SIGNOFF FAIL on clock-pin slew at typical (175 ps at 8 APB control pins) and on record
10_release_1_2,3c6130c,final,5,0.281,0,0.055,0,0,656971,57.13,clean checkout; SIGNOFF PASS 29 checks (--release PASS 30); trunk check pass 210 nets nearest 0.430 um; LEF equal to 1.1; 29.9 mW; no ECO
11_release_1_3,6db4b1a,place,5,0.360,0,,0,,612215,54.90,gated RTL on the tree stage of 1.2 (trial); +0.197 ns after the global-route estimate with the kit's RC
11_release_1_3,6db4b1a,final,5,0.255,0,0.048,0,0,658300,,trial to the end on the tree stage of 1.2; SIGNOFF FAIL on typical clock-pin slew (154.78 ps at 11 pins) and on record; 7.65 mW whole run and 94.68 mW in the sustained window
11_release_1_3,cd0988e,final,5,0.140,0,0.077,0,0,654190,56.99,first build with the gating tree and the calibrated estimate; SIGNOFF FAIL only on the closed power row still pending and on record; 7.73 mW whole run and 92.65 mW in the window; trunk check pass 140 nets nearest 0.420 um; LEF equal to 1.1
11_release_1_3,c63adf3,route,5,,,,0,,,,balanced tree with the SRAM clock buffers in front beside the SRAM buffer; route stage stopped on four unrouted trunk nets beside the coefficient macro of source 0 (fixed in 7be54e3)
11_release_1_3,70aea3b,final,5,0.099,0,0.089,0,0,655510,57.06,clean checkout; SIGNOFF PASS 28 checks (lock not applicable outside the project folder); 7.76 mW whole run and 92.73 mW in the sustained window; trunk check pass 147 nets nearest 0.430 um; SRAM leads 0.418 to 0.480 ns; LEF equal to 1.1; no ECO
12_spare_cells,55aa6b4,place,5,0.362,0,,0,,625224,55.55,41 spare clusters with each gate's enable tied low; capture -0.164 on presetn to RESET_B; +0.360 ns after the global-route estimate; early constrained FAIL on 43 chain endpoints behind the spare flops
12_spare_cells,9b52919,place,5,0.327,0,,0,,625101,55.54,spare gates held by their first spare flop; capture +0.327 (presetn to RESET_B +0.517); +0.364 ns after the global-route estimate; early run and flow-ci pass
12_ready_path,5b02b40,cts,5,0.255,0,0.092,,,,,trial not committed: ready logic held at its pins with the delay macros flush with the core edge; 16 of 22 crossing nets in the die margin and the accept of source 0 round the east end; src1_ready +0.310 ns in make placed-paths
12_ready_path,5b02b40,route,5,0.257,0,0.167,0,,,,trial not committed: full flags held at the pins too; hold repair put a 0.66 ns delay cell on src0_valid and src1_valid; holding registers +0.22 ns at global route; stopped after global route
12_ready_path,dd36e01,place,5,0.360,0,,0,,612042,54.89,ready logic at its pins and a 20.16 um channel west of the delay macros; from the 1.3 netlist; worst ready path +0.702 ns (placement estimate) and +0.815 ns (global-route estimate); ideal clocks
12_ready_path,dd36e01,final,5,0.428,0,0.087,0,,655835,57.07,sign-off timing and layout checks only (all pass); worst path still src0_slot to src1_ready[0] (1.3: +0.099); flow extraction +0.328 ns; global route +0.470 ns; no router violation; no spare cells
12_release_1_4,1ccd44f,final,5,0.139,0,0.080,0,0,670577,57.81,first full build with spares (spare gates on a branch of their own; no ready-logic move); sign-off passed but record; 8.35 mW whole run
12_release_1_4,34fa8d8,final,5,0.268,0,0.107,0,0,670606,57.81,clean checkout; SIGNOFF PASS wme 28 checks and --release 30; 8.13 mW whole run and 93.12 mW window (bars 8.06 and 93.03 open); spare flops 0.41 ns early
12_release_1_4,34fa8d8,metal,5,0.268,0,0.107,0,0,670606,57.81,metal-only change trial on a copy of the release database: 17 nets routed again; SIGNOFF PASS wme_metal_trial 29 checks with frozen base layers
12_release_1_4,323d9ac,final,5,0.123,0,0.103,0,0,670492,57.80,trial not committed: third tree (one slew target at every level) with the route stage of d6e93d2 and the ECO's slew buffer; sign-off passed but record; 8.031 mW whole run and 93.073 mW window; worst path src0_valid to src1_ready[1] through a 0.70 ns hold delay on src0_valid
12_release_1_4,59b5a9b,final,5,0.256,0,0.106,0,0,670497,57.80,clean checkout; SIGNOFF PASS wme 28 checks; hold delays kept off the input ports' nets; 8.037 mW whole run and 93.056 mW window (bar 93.03); clock report failed on the SRAM lead of u_src0.u_coef_b (0.520 ns)
12_release_1_4,0507309,final,5,0.337,0,0.084,0,0,667451,57.65,clean checkout; SIGNOFF PASS wme 28 checks; hold margin 0.06 ns at global route (630 hold cells against 816); 8.027 mW whole run and 92.98 mW window; clock report failed on the SRAM leads of u_src0.u_coef_a (0.506 ns) and u_src0.u_coef_b (0.519 ns)
12_release_1_4,3f7d9a5,final,5,0.429,0,0.083,0,0,667801,57.67,clean checkout; release; SIGNOFF PASS wme 28 checks; second buffer in front of source 0's SRAM clocks (leads 0.370 to 0.425 ns); 8.0598 mW whole run and 93.002 mW window; every project script passes
13_release_1_5,e3a62ba,cts,5,-0.208,-1.333,0.036,0,,663212,57.44,working tree of e3a62ba (same logic); stale counts under the phase gates; tree stage: their clock pins 0.197 ns slew at the typical corner (limit 0.150); stopped
13_release_1_5,5b68521,grt,5,0.117,0,0.042,0,,661055,57.33,one gate over the eight stale counts; counts 0.270 ns ahead of the clk_core mean at the tree stage; final global route read; stopped in detailed routing to free the cores
13_release_1_5,33fe9e0,final,5,0.051,0,0.065,0,0,669436,57.75,clean worktree; make signoff: SIGNOFF FAIL on one antenna miss (net14998 ratio 207) after the ECO; worst path from the turn flop through the slot tag's buffer tree; 8.133 mW whole run and 93.059 mW window
13_release_1_5,280b695,final,5,0.133,0,0.081,0,0,671516,57.86,clean worktree; release; SIGNOFF PASS wme 28 checks; second turn flop and the ECO's antenna pass (no miss met); 8.132 mW whole run and 93.16 mW window (1.4 bars 8.06 and 93.03 missed); worst path src0_valid to a stale count
14_release_1_6,974db2f,cts,5,-0.207,,,0,,,,registered count-off and kept accepts; tree stage (make port-paths reading): a 0.666 ns hold delay on the src0_start port net; stopped in detailed routing
14_release_1_6,d8ea50d,final,5,0.141,0,0.039,0,,670069,57.78,input ports kept out of the tree stage's hold repair; tree stage +0.37; a 0.711 ns hold delay on source 0's accept after routing (ECO extraction -0.219); sign-off timing +0.212 func and +0.141 capture (presetn reset tree); electrical failed on one slew of 1.044 ns; stopped
14_release_1_6,0599fe6,final,5,0.373,0,0.039,0,,,,ECO from the routed database of d8ea50d: five unneeded hold cells taken out and setup repaired to 0.25 ns; sign-off timing +0.445 func and +0.373 capture; electrical failed on the same slew; stopped
14_release_1_6,6269f06,final,5,0.375,0,0.039,0,0,670020,57.78,release; stages to route from d8ea50d (same inputs); SIGNOFF PASS wme 28 checks; ECO took out five hold cells and buffered one gate output over its slew limit; +0.445 func and +0.375 capture; 8.078 mW whole run and 93.236 mW window
15_release_1_7,6d7eb58,final,5,0.358,0,0.038,0,0,675024,,release; 915 antenna diodes at SRAM pins and the gates that SRAM outputs drive; SIGNOFF PASS wme 29 checks; +0.358 func and capture; 8.092 mW whole run and 93.274 mW window; clock report failed on an SRAM lead of 0.291 ns; antenna on the GDS no ratio over 200
16_release_1_8,02dd463,eco,5,,,,0,0,,,tree stage puts the diodes at SRAM clock pins (8) and register clock pins of trunk nets (154) before sizing; leads 0.367 to 0.409 ns after its repair; ECO stopped: _26073_ routed again on Metal2 at a ratio of 323 after three held routes
16_release_1_8,3f3d894,final,5,0.327,0,0.044,0,0,674977,58.03,release; stages to route from 5b5557d and 02dd463 (same inputs); SIGNOFF PASS wme 29 checks; ECO held routes with jumpers (one); SRAM leads 0.368 to 0.427 ns; +0.417 func and +0.327 capture and shift; 8.133 mW whole run and 93.308 mW window; antenna on the GDS no ratio over 200
