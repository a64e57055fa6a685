run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
top-p1,rxdk_top,place,-267.0,-2113.7,5.8,,,49689,7bdb5ba,first placement; capture readback unregistered; func only
top-p2,rxdk_top,place,-60.3,-84.3,5.8,,,49775,599d04a,registered readback; timing-driven placer kept 5841 buffers; 4 modes
top-p3,rxdk_top,place,-147.2,-1191.9,5.9,,,49282,599d04a,placer buffers dropped (keep_resize_below_overflow 0); repair_design only; 3062 buffers
top-p4,rxdk_top,place,-60.4,-60.4,5.8,,,49432,599d04a,and repair_timing at placement; readback select two cycles; 3167 buffers; only the scan hop fails
top-c1,rxdk_top,cts,,,-1690.0,,,,599d04a,abstract from the partition's stale tree: rx_clk pin 1749 fF and 1125 ps of insertion; PHY hold hopeless; stopped
top-p5,rxdk_top,place,32.3,0.0,10.7,,,,697a935,partitions spliced from the far end; abstract from the partition's placement; 3777 buffers
top-r1,rxdk_top,global_route,,,,35 gcells,,,697a935,capture channel 12 um; overflow at the read-data pins of pair 1 (1751 nets across 1784 tracks); stopped
top-r2,rxdk_top,detailed_route,47.3,0.0,5.2,0,559,,697a935,channel 20 um; GR clean; slice multiplexers and synchronizers pushed into the south strip; DRT stuck at 559 markers; stopped
top-p6,rxdk_top,place,19.9,0.0,10.4,,,,a49b12d,slice regions take the load multiplexers; south strip fenced for PHY buffers; band 20 rows; 3082 buffers
top-c2,rxdk_top,cts,3.6,0.0,8.0,,,,a49b12d,capture macro clocks two levels above the nearest leaf: register spread 196 ps; 5459 hold buffers; rejected
top-c3,rxdk_top,cts,111.7,0.0,10.0,,,,a49b12d,capture macros on the tree builder's macro tree: register spread 16 ps; macros within 10 ps; 1444 hold buffers
rx-m0,rx_module,place,-304.5,-46634.2,,,,4585,97b10f3,earlier placement in mbist: bist_run's 500 ps budget reaches all 576 write-side mux selects; held at 1 by case analysis: +21.4
rx-p1,rx_module,place,-11.4,-5903.6,-13.6,,,4809,97b10f3,falling-edge PHY capture (544 SDFL); four modes; only the capture paths miss under ideal clocks
rx-c1,rx_module,cts,0.0,0.0,10.0,,,4955,97b10f3,register-file clocks on a branch with one buffer per file; wclk at or after the registers; 1260 hold cells
rx-r1,rx_module,detailed_route,0.0,0.0,8.7,0,120,4979,97b10f3,pins placed before the grid sat on M5 straps at both edges; grid now first
rx-r2,rx_module,detailed_route,,,,0,2,,a49b12d,PHY M3 pins shorted to wires into bottom-row cells; extraction refused; edge rows removed
rx-c2,rx_module,cts,0.0,0.0,10.0,,,4893,98519e8,mux copy and buffer per file and one buffer before each root: pre-repair hold endpoints 559 to 40
rx-r3,rx_module,detailed_route,0.0,0.0,8.8,0,2,4922,98519e8,rdata_out[42:43] vias of u_ram_7 kept 2 markers through re-route and seed; nets within 2 um routed again: 0
rx-s1,rx_module,signoff_timing,0.0,,8.2,,,,98519e8,slack passed; electrical failed on 3 hold-buffer slews (0.34 ns) and 1117 unbuffered ports
rx-f1,rx_module,finish,0.0,0.0,8.5,0,0,5012,98519e8,port buffers and slew repair after hold; extracted timing met in 8 scenes; slack and electrical pass in sign-off
rx-s2,rx_module,signoff,0.0,,8.2,,0,,98519e8,first whole sign-off: fails gatesim (bench before reset; stuck-bit path); crossings (write-clock mux); power and ir (macro_mw of 0 refused); record
rx-i1,rx_module,finish,0.0,0.0,8.5,0,0,5012,98519e8,macro_mw left out: power 58.4 mW; VSS drop 0.795% at channel tops (4 um of M1/M2 rail to a strap)
rx-i2,rx_module,finish,0.0,0.0,9.2,0,0,5011,98519e8,M5 straps at 2.7 um: VSS 0.629% at a channel edge
rx-f2,rx_module,finish,0.0,0.0,8.6,0,0,5008,98519e8,clock cells moved into the channels: VDD 0.336% VSS 0.280%; slack and electrical pass
rx-s3,rx_module,signoff,0.0,,8.2,,0,,96a451f,whole sign-off: 25 pass; fails gatesim (top assertions before reset; stuck-bit path in netlists); crossings (OA222 write-clock mux passes both clocks); record
top-p7,rxdk_top,place,18.2,0.0,10.4,,,,6029c7c,partition's own views (115.992 x 77.22); 3088 buffers
top-c4,rxdk_top,cts,102.5,0.0,10.1,,,,6029c7c,partition's views; core_clk 273-295 ps at SS; 1346 hold buffers
top-r3,rxdk_top,global_route,68.6,0.0,8.8,8 gcells,,,6029c7c,repair_design on global routes added 14080 buffers over the blocks; overflow; design repair left out there
top-r4,rxdk_top,detailed_route,69.3,0.0,7.3,0,349,,6029c7c,markers at the partitions' north pin edge (M4 end-of-line; V4; M6 against the block); extraction refused the shorts (RCX-0577)
top-r4x,rxdk_top,detailed_route,,,,,125,,6029c7c,trial on r4: M4 kept free 0.5 um above the partitions and 4155 nets routed again
top-c5,rxdk_top,cts,85.1,0.0,6.0,,,,6029c7c,trial: output-register leaves one buffer later (75 leaves); 504 hold buffers against 1499; port registers within 31 ps
top-r5,rxdk_top,detailed_route,97.0,0.0,9.4,0,4,,6029c7c,M2/M4/M6 kept free 0.5 um above the partitions; output-register leaves delayed; 4 markers left at cfg pins beside M5 straps; route hold repair padded 1400 ends
top-r6,rxdk_top,detailed_route,89.5,0.0,1.9,0,0,,6029c7c,north pins kept 0.1 um clear of the M5 strap pairs; route hold margin -0.5; 1001 hold buffers in all
top-r7,rxdk_top,detailed_route,72.2,0.0,4.2,0,0,,uncommitted,"scan_en tree reaches the partitions' pins (repair with -case_ports); 784 hold buffers before the ECO; run on scripts not yet committed, whose later form landed in ca8db6e"
top-f1,rxdk_top,finish,150.8,0.0,4.8,0,0,51455,uncommitted,"after the ECO on extracted parasitics (hold -22.9 ps before it); 23113 cells; design area with macros and partitions; run on scripts not yet committed, whose later form landed in ca8db6e"
top-s1,rxdk_top,signoff,166.0,0.0,-0.7,0,0,69106,uncommitted,"whole sign-off: FAIL on hold at cfg_in (2 endpoints); clock slew 64.9 ps; IR 3.71/4.70%; scan_in macro pins in equiv/rtl; crossings; gatesim (RTL); levels; run on scripts not yet committed, whose later form landed in ca8db6e"
top-f2,rxdk_top,finish,89.1,0.0,3.9,0,0,51628,uncommitted,"M8/M9 straps 1.96 um at 6 um; BUFx8 output-register delay; ECO delayed 963 endings under 6 ps extracted hold; 24540 cells; run on scripts not yet committed, whose later form landed in ca8db6e"
top-s2,rxdk_top,signoff,,0.0,,0,0,69106,uncommitted,"whole sign-off: slack clocks equiv rtl pass; IR 2.05/2.75%; test_mode slew 1.04 ns at the partitions; crossings entry for rx_rst_n matched nothing; gatesim (RTL); levels; run on scripts not yet committed, whose later form landed in ca8db6e"
flat-1,rxdk_top,flat_timing,-123.2,-7115.9,1.8,,,,ab27bf8,flat timing on top-f2 with rx-s3: mbist SS misses by 123.2 ps from u_mbist_control/bist_run to a partition read address (review R28); the mbist FF session did not finish
rx-f3,rx_module,finish,0.0,0.0,9.0,0,0,,0c9fafa,BIST write side on the static mode and read side on a registered bist_run (R28); write-clock OA222 rebuilt as AO22 (R29)
rx-s4,rx_module,signoff,0.0,,8.1,,,,0c9fafa,whole sign-off stopped after crossings (raw rx_rst_n reaches the write enables in mbist through the consensus form of the reset bypass) and LVS (GDS not streamed again)
rx-f4,rx_module,finish,0.0,0.0,8.5,0,0,4921,773250e,every consensus-form OA222 rebuilt as AO22; 18934 placed cells; area of cells and macros
rx-s5,rx_module,signoff,0.0,,8.1,,0,4921,773250e,whole sign-off: 25 pass; crossings and record fail only on pending rows with nothing under them; gatesim fails from the all-ones start and on the partition stuck bit
rx-g1,rx_module,gatesim,,,,,,,872a43a,gate-level runs alone after the bench's reset edge and the macro models' path match: 24 of 24 pass
rx-s6,rx_module,signoff,0.0,,8.1,,0,4921,fc86a41,SIGNOFF PASS rx_module: 27 checks on the layout of 773250e
top-f3,rxdk_top,finish,71.0,0.0,6.4,0,0,,773250e,on the rx-f4 views; consensus mux rebuilt; M7 straps every 5.4 um; test_mode repeater chain; the ECO delayed 1242 endings under 6 ps of extracted hold
top-s3,rxdk_top,signoff,79.2,0.0,6.0,0,0,69106,d092c55,whole sign-off: 28 pass; electrical fails on test_mode slew of 0.378 ns at SS (repeaters downsized to BUFx2; the top's loads on the second repeater's net); IR 1.67% VDD 1.65% VSS; 284 mW
flat-2,rxdk_top,flat_timing,0.0,0.0,6.0,,,,16467d2,flat timing on top-s3 with rx-s6 netlists and parasitics: every mode met at SS and FF; across the partition pins setup 92.0 ps and hold 32.0 ps at FF
top-f4,rxdk_top,finish,138.6,0.0,5.1,0,0,,f2650e4,test_mode repeaters held at BUFx8 and the top's own test_mode loads on a repeater of their own; 24376 placed cells
top-s4,rxdk_top,signoff,157.1,0.0,4.9,0,0,69106,f2650e4,SIGNOFF PASS rxdk_top: 29 checks; IR 1.798% VDD 1.571% VSS; 284.8 mW; clock slew 34.5 ps; port registers within 24.5 ps of the mean
flat-3,rxdk_top,flat_timing,0.0,0.0,4.9,,,,f2650e4,flat timing on top-s4 with rx-s6: every mode met at SS and FF; across the partition pins setup 89.2 ps and hold 29.0 ps at FF
rx-w0,rx_module,power,,,,,,,66f5a9a,--only power ir on the layout of rx-s6 averaged over the whole workload run: 58.30 mW; IR 0.302% VDD 0.336% VSS
rx-w1,rx_module,power,,,,,,,66f5a9a,--only power ir on the layout of rx-s6 over the steady window of 1920 cycles: 58.44 mW; IR 0.310% VDD 0.342% VSS
top-w0,rxdk_top,power,,,,,,,66f5a9a,--only power ir on the layout of top-s4 averaged over the whole workload run: 284.77 mW; IR 1.798% VDD 1.571% VSS
top-w1,rxdk_top,power,,,,,,,66f5a9a,--only power ir on the layout of top-s4 over the steady window: 286.34 mW; IR 1.817% VDD (fails 1.8) 1.581% VSS
top-f5,rxdk_top,finish,138.6,0.0,5.1,0,0,,439294a,M5 straps every 2.7 um and M7 every 0.9 um over the partitions; scan-pin bounds wait for the stitched chains
top-c1,rxdk_top,signoff,82.8,0.0,6.5,0,,,439294a,--only power ir routing slack clocks electrical grid on top-f5: all pass; drop read at 52 mW because the re-streamed partition GDS no longer matched rx-s6 so the partitions counted at their timing views' power
top-c2,rxdk_top,power,,,,,,,439294a,--only power ir on top-f5 with each partition at 58.44 mW as macro_mw in a scratch configuration: 285.80 mW; IR 1.385% VDD 1.106% VSS at the pins of u_module_2
rx-s7,rx_module,signoff,0.0,0.0,8.1,0,0,8957,a69fd61,rel-1 from a fresh clone with --record: SIGNOFF PASS rx_module 29 checks; 58.44 mW on the steady window; IR 0.310% VDD 0.342% VSS; report folder lost with the machine and figures kept in signoff.csv
top-s5,rxdk_top,signoff,82.8,0.0,6.5,0,0,69106,a69fd61,rel-1 from a fresh clone with --record: SIGNOFF PASS rxdk_top 30 checks; 285.80 mW; IR 1.385% VDD 1.106% VSS; report folder lost with the machine and figures kept in signoff.csv
rx-r1,rx_module,signoff,0.0,0.0,8.1,0,0,8957,c887bc9,rel-2 make signoff from a fresh clone with --release: SIGNOFF PASS rx_module 30 checks; worst flip-flop path +81.1 ps (setup 0 is the end lockup latch of chain 7); 58.44 mW; IR 0.310% VDD 0.342% VSS
top-r1,rxdk_top,signoff,82.8,0.0,6.5,0,0,69106,c887bc9,rel-2 make signoff from a fresh clone with --release: SIGNOFF PASS rxdk_top 31 checks; 285.80 mW; IR 1.385% VDD 1.106% VSS at u_module_2; clock slew 36.6 ps; port skew 29.1 ps
flat-4,rxdk_top,flat_timing,0.0,0.0,6.5,,,,c887bc9,rel-2 flat timing on top-r1 with rx-r1: every mode met at SS and FF; setup 0 at the partitions' end lockup latches; across the partition pins setup 90.0 ps and hold 26.4 ps
rel-2,rxdk_top,release,,,,,,,c887bc9,make signoff SIGNOFF_FLAGS=--release from a fresh clone with an empty build folder: every step passed in 49 min 53 s; see release_runs.rst
model-2,model,model,,,,,,,3fc5d8d,make model with the reset's length and the request synchronizer's hold as settings: 28 of 28 checks as expected in 21 min; legal resets of 10 edges pass with the synchronizer sampling or held; a four-edge reset without the hold finds R27 (planted); see r27_reachability.rst
sweep-1,rxdk_top,bench,,,,,,,c15363a,test=resets with the reset sweep on the released RTL: 144 points (modules 3 and 1; four receive phases; resets of 8 and 13 cycles; every core cycle from 4 before to 4 after the capture) all accepted at the first attempt; also with resets of 4/2/1 cycles; planted fault restart_ignores_module_down caught; see r27_reachability.rst
fn-1,both,function,,,,,,,c15363a,signoff --only lock design bench coverage mutants faults on both levels with the reset sweep: all pass; RTL simulation 5.9 s each; partition bench 16/16 coverage 100/99.1 mutants 96.7/95 faults 2/2; top bench 20/20 coverage 99.7/99.4 mutants 90/90 faults 5/5 (restart_ignores_module_down caught by test=resets)
rx-r2,rx_module,signoff,0.0,0.0,8.1,0,0,8957,892b921,rel-3 make signoff from a fresh clone with --release and the reset sweep in the bench: SIGNOFF PASS rx_module 30 checks; every figure equal to rx-r1 except RTL simulation time 6.5 s
top-r2,rxdk_top,signoff,82.8,0.0,6.5,0,0,69106,892b921,rel-3 make signoff from a fresh clone with --release and the reset sweep in the bench: SIGNOFF PASS rxdk_top 31 checks; every figure equal to top-r1 except RTL simulation time 5.5 s; faults 5 of 5
flat-5,rxdk_top,flat_timing,0.0,0.0,6.5,,,,892b921,rel-3 flat timing on top-r2 with rx-r2: the same table as flat-4
rel-3,rxdk_top,release,,,,,,,892b921,make signoff SIGNOFF_FLAGS=--release from a fresh clone with an empty build folder after R27 was closed: every step passed in 49 min 0 s; hand-off equal to rel-2 apart from time stamps; see release_runs.rst
spare-1,both,eco,,,,,0,,69ea314,spare stage from the 1.0 databases: partition 17 clusters (323 cells; 1.52% of standard-cell area; largest distance 23.73 um) and top 58 clusters (1102 cells; 4.10%; 24.03 um); 0 router violations; timing summaries within 0.4 ps of 1.0
rx11-s1,rx_module_spares,signoff,0.0,0.0,8.1,0,0,8957,69ea314,signoff --record on spare-1: SIGNOFF PASS rx_module_spares 30 checks; frozen against the 1.0 DEF: 323 cells added and 0 removed or resized or moved; 46 nets rerouted; 58.44 mW; drop 0.310% VDD and 0.342% VSS
top11-s1,rxdk_top_spares,signoff,82.6,0.0,6.5,0,0,69106,69ea314,signoff --record on spare-1 with rx11-s1 as the partition's run: SIGNOFF PASS rxdk_top_spares 31 checks; frozen: 1102 cells added and 0 removed or resized or moved; 239 nets rerouted; 285.80 mW; drop 1.385% VDD and 1.106% VSS
flat-6,rxdk_top,flat_timing,0.0,0.0,6.5,,,,69ea314,flat timing on rx11-s1 and top11-s1: every mode met at SS and FF; across the partition pins setup +89.6 ps and hold +26.6 ps
steps11-1,both,project_steps,,,,,,,69ea314,project steps on the 1.1 layouts: scan shift through every chain at both levels; four-state both levels; BIST on the whole netlist (done 1341 core cycles after the start) and its planted-fault twin; targets including the spare check; hand-off with the S6 check
rx11-r1,rx_module_spares,signoff,0.0,0.0,8.1,0,0,8957,2207d15,rel11-1 make signoff from a fresh clone with --release: SIGNOFF PASS rx_module_spares 31 checks (record compared); every figure equal to rx11-s1 except RTL simulation time 9.9 s
top11-r1,rxdk_top_spares,signoff,82.6,0.0,6.5,0,0,69106,2207d15,rel11-1 make signoff from a fresh clone with --release: SIGNOFF PASS rxdk_top_spares 32 checks; every figure equal to top11-s1 except RTL simulation time 10.2 s; faults 5 of 5
rel11-1,both,release,,,,,,,2207d15,make signoff SIGNOFF_FLAGS=--release for Release 1.1 from a fresh clone with an empty build folder: 1.0 databases; spares; both 1.1 sign-offs; flat timing (as flat-6); scan shift; four-state; BIST and its fault twin; targets with the spare check; hand-off: every step passed in 93 min 50 s
ci-11,both,ci,,,,,,,a21b9f0,bash .ci/run from a fresh clone with an empty home folder: passed in 13 min 38 s (70 own checks) while rel11-1 ran beside it
rxg-s1,rx_module_guard,signoff,0.0,0.0,8.1,0,0,8957,a21b9f0,make rehearsal SIGNOFF_FLAGS=--record in the clone of rel11-1: SIGNOFF PASS rx_module_guard 30 checks; equiv against the patched synthesis; gatesim and bench on the patched copy and the ECO netlist; frozen against the 1.1 DEF 27 of 27: 0 cells added or moved; 4 nets rerouted; layers M1 to M4 and V1 to V3 changed by the ECO nets only; the plain run before it (eco-2) failed only record for want of a row
topg-s1,rxdk_top_guard,signoff,82.6,0.0,6.5,0,0,69106,a21b9f0,make rehearsal SIGNOFF_FLAGS=--record after rxg-s1: SIGNOFF FAIL rxdk_top_guard on frozen alone ('frozen.start is the final layout itself': the rehearsal top is the 1.1 top DEF unchanged); 30 checks passed with the figures of top11-r1; frozen now a tool: pending row with make frozen-rxdk_top_guard standing in
steps-g1,both,project_steps,0.0,0.0,6.5,,,,075a416,rehearsal project steps on rxg-s1 and topg-s1: flat timing every mode at SS and FF (across the pins setup +90.5 ps and hold +26.6 ps); scan shift every chain at both levels; four-state; BIST on the whole netlist; targets-rehearsal
rx-r3,rx_module,signoff,0.0,0.0,8.1,0,0,8957,2207d15,rel-4 make signoff-1.0 from a fresh clone with --release: SIGNOFF PASS rx_module 30 checks; every figure equal to rx-r1
top-r3,rxdk_top,signoff,82.8,0.0,6.5,0,0,69106,2207d15,rel-4 make signoff-1.0 from a fresh clone with --release: SIGNOFF PASS rxdk_top 31 checks; every figure equal to top-r1
rel-4,rxdk_top,release,,,,,,,2207d15,make signoff-1.0 SIGNOFF_FLAGS=--release from a fresh clone of the 1.1 release commit with an empty build folder: both 1.0 sign-offs; flat timing as flat-4; scan shift; four-state; BIST and its fault twin; targets-1.0; handoff-1.0 with 9 comparisons: every step passed in 114 min 3 s beside the rehearsal runs
topg-1,rxdk_top_guard,signoff,82.6,0.0,6.5,0,0,69106,075a416,signoff run signoff/rxdk_top_guard.toml with the tool: pending row: SIGNOFF OPEN 31 passed (record compared); open: frozen; make frozen-rxdk_top_guard passes (DEF equal to the 1.1 top's)
ci-12,both,ci,,,,,,,e563600,bash .ci/run from a fresh clone with an empty home folder on the commit with every 1.1 and rehearsal record: passed in 12 min 2 s (73 own checks)
probe-1,rxdk_top,bench,,,,,,,8a7e41d,new reset bench on the RTL (scratch Verilator build; all twelve runs pass in 11.7 s beside other jobs; resets 2.9 s): +probe_scan seeds 1 to 6 (1632 probes): all modules skip frame starts arriving up to 4.875 cycles after the realign write's response and take those from 5.089; planted acknowledgements_taken_late and write_answered_late and rejected_after_receive_reset each pass all 12 runs of the bench of 0d39b14 and fail test=resets of the new bench (late probe / early probe / first receive reset ALIGN_COUNT); see r27_reachability.rst
fn-2,both,function,,,,,,,8a7e41d,signoff --only lock design bench coverage mutants gatesim faults with the new reset bench: rxdk_top_spares 7 of 7 (bench 20/20; coverage 99.7/99.4; mutants 90/90; gatesim 24/24; faults 7 of 7 with acknowledgements_taken_late and rejected_after_receive_reset caught by test=resets; RTL simulation 9.8 s against 10.2 s in top11-r1); rx_module_spares 7 of 7 (coverage 100/99.1; mutants 96.7/95; faults 2/2; 7.6 s against 9.9 s in rx11-r1); rx_module_guard 7 of 7 (coverage 100/99.1; mutants 96.7/95; gatesim on the patched copy and the ECO netlist; faults 2/2; 9.7 s); all three beside other jobs
topg-s2,rxdk_top_guard,signoff,82.6,0.0,6.5,0,0,69106,8a7e41d,signoff run signoff/rxdk_top_guard.toml --record in a clone of 8a7e41d on the rehearsal build of rel11-1 (partition run rxg-s1): SIGNOFF PASS rxdk_top_guard 31 checks; frozen against the 1.0 top DEF 8 of 8: 1102 cells added and 0 removed or resized or moved; 239 nets rerouted; faults 7 of 7; rows equal to those in signoff.csv; 68 min beside rel12-1
rx11-r2,rx_module_spares,signoff,0.0,0.0,8.1,0,0,8957,8a7e41d,rel12-1 make signoff from a fresh clone with --release and the new reset bench: SIGNOFF PASS rx_module_spares 31 checks (record compared); every figure equal to rx11-r1 except RTL simulation time 9.4 s (9.9 s)
top11-r2,rxdk_top_spares,signoff,82.6,0.0,6.5,0,0,69106,8a7e41d,rel12-1 make signoff from a fresh clone with --release and the new reset bench: SIGNOFF PASS rxdk_top_spares 32 checks; every figure equal to top11-r1 except RTL simulation time 10.4 s (10.2 s); faults 7 of 7
ci-13,both,ci,,,,,,,7c7c7f3,bash .ci/run from a fresh clone with an empty home folder with the new reset bench: passed in 14 min 16 s (73 own checks) beside rel12-1
rxg-2,rx_module_guard,signoff,0.0,0.0,8.1,0,0,8957,8a7e41d,make rehearsal in the clone of rel12-1 after the release run: SIGNOFF PASS rx_module_guard 31 checks with the record of rxg-s1 compared; every figure equal to rxg-s1 except RTL simulation time 10.4 s
topg-2,rxdk_top_guard,signoff,82.6,0.0,6.5,0,0,69106,8a7e41d,make rehearsal in the clone of rel12-1 after rxg-2: SIGNOFF PASS rxdk_top_guard 32 checks with the record compared; frozen against the 1.0 top 8 of 8 (1102 cells added; 0 removed or resized or moved); faults 7 of 7; every figure equal to topg-s2 except RTL simulation time 9.7 s; make frozen-rxdk_top_guard passes
steps-g2,both,project_steps,0.0,0.0,6.5,,,,8a7e41d,rehearsal project steps in rel12-1 on rxg-2 and topg-2: flat timing every mode at SS and FF as steps-g1 (across the pins setup +90.5 ps and hold +26.6 ps); scan shift every chain at both levels; four-state; BIST on the whole netlist; targets-rehearsal
rel12-1,both,release,,,,,,,8a7e41d,make signoff SIGNOFF_FLAGS=--release for Release 1.1 from a fresh clone with an empty build folder and the new reset bench (rx11-r2 and top11-r2 SIGNOFF PASS; flat timing as flat-6; scan shift; four-state; BIST and its fault twin; targets; hand-off: 103 min 7 s) then make rehearsal in the same clone (rxg-2 and topg-2 SIGNOFF PASS; frozen-rxdk_top_guard; steps-g2: 57 min 46 s); every step passed
ci-14,both,ci,,,,,,,d56cb48,bash .ci/run from a fresh clone with an empty home folder on the commit with every record of rel12-1: passed in 9 min 57 s (73 own checks)
holds-1,both,check,,,,,,,ecac252,make reset-holds: on the RTL of 410fe94 FAIL on wr_ptr_gray[0..7] and u_write_control.write_count[0..7] (rx_reset_n) and all eight register files (core_reset_n and rx_reset_n); on ecac252 PASS with 175 registers and macros in the partition and 169 at the top and none allowed
bsim-1,both,bench,,,,,,,4422faa,make bench-sim: all twelve bench runs pass in the flow's simulator (2.4 s with four at a time); test=mbist_sweep on the RTL of 410fe94 fails at 739 ns with slice 1 of a flit 128 entries old and at seeds 2 and 3 with the raw-mode handover planted; passes on the repaired RTL (32 attempts; last flit 6 core edges after the update edge; bound 7)
xing-1,rx_module,crossings,,,,,,,410fe94,signoff --only crossings on the synthesized and floorplanned partition of 410fe94 with the thresholds' entry as synchroniser: FAIL 10 of 11 (logic ahead of u_valid_detector.end_phase joins ctrl_lock_threshold and can glitch)
rx12-s0,rx_module,signoff,0.0,0.0,8.8,0,,8957,ecac252,first sign-off of the new partition layout; stopped after its logic checks: crossings FAIL 11 of 13 with 16 unlisted crossings from u_mbist_engine.mem_write to u_ram_*.u_macro.wen_in in func and capture through a consensus term (AO21 fed by an OA21); every other check run passed
rx12-s1,rx_module,signoff,0.0,0.0,8.2,0,0,8957,4422faa,--record: SIGNOFF PASS 29 checks on the partition with the split consensus mux rebuilt; faults 4 of 4; power 58.53 mW; IR VDD 0.373% VSS 0.319%; 19183 placed cells; coverage 100/99.2; mutants 96.7/100
top12-f1,rxdk_top,route,,,,,,,4422faa,first top layout of the repaired RTL stopped at global route on STA-3793: the top's case analysis of u_tap/mbist_mode_q tied the partitions' bist_mode checks
top12-s1,rxdk_top,signoff,150.3,0.0,3.0,0,0,69106,8f2d75d,--record: SIGNOFF PASS 30 checks with rx12-s1 as the partition's run; faults 5 of 5; power 286.38 mW; IR VDD 1.387% VSS 1.107%; 24665 placed cells; coverage 99.7/99.4; mutants 90/90; 33 min
flat-7a,rxdk_top,flat_timing,0.0,0.0,-35.0,,,,8f2d75d,flat timing on rx12-s1 and top12-s1 before the script took the partitions' handover exceptions and select case analysis: hold -1.5 ps at FF in func shift and capture (u_hold_sync/stage_2 to u_hold_acknowledge_sync/stage_1) and -35.0 ps in mbist (receive data into the register files against core_clk)
flat-7,rxdk_top,flat_timing,0.0,0.0,3.0,,,,302abd6,flat timing on rx12-s1 and top12-s1 with the flat script's handover constraints: every mode met at SS and FF; hold +3.0 ps at FF; across the partition pins setup +153.9 ps and hold +26.3 ps
steps12-1,both,project_steps,,,,,,,8f2d75d,project steps on rx12-s1 and top12-s1: four-state both levels; scan shift every chain both levels; bist-netlist (done 1341 cycles after start; 3031 whole) and its fault twin; targets (SLVT 0.47% and 2.06%; channels 5.112 um; chains 458 and 411 or 412; IR sum 1.761%; utilization 56.01%)
ci-15,both,ci,,,,,,,4da859b,bash .ci/run from a fresh clone with an empty home folder: passed in 14 min 10 s (56 own checks)
rx12-r1,rx_module,signoff,,,,,,,4da859b,inside rel-5: SIGNOFF PASS 30 checks with the release bars; its report was lost with the machine before its figures were compared
top12-r1,rxdk_top,signoff,,,,,,,4da859b,inside rel-5: SIGNOFF PASS 31 checks with the release bars; its report was lost with the machine before its figures were compared
rel-5,both,release,,,,,,,4da859b,make signoff SIGNOFF_FLAGS=--release from a fresh clone with an empty build folder: every step passed in 75 min 26 s (rx12-r1 and top12-r1 SIGNOFF PASS); figures not compared before the machine was replaced
ci-16,both,ci,,,,,,,b935ab4,bash .ci/run from a fresh clone with an empty home folder: FAIL at make bench-sim: test=mbist_sweep stopped with '-top names no module' because the four runs side by side shared one file list; 4 min 51 s
bsim-2,both,bench,,,,,,,aa68e27,make bench-sim with the file list written under each run's name: 9 of 9 runs passed; the previous script failed 1 of 6 (test=mbist_traffic with '-top names no module')
ci-17,both,ci,,,,,,,aa68e27,bash .ci/run from a fresh clone with an empty home folder: passed in 8 min 42 s (56 own checks)
rx12-r2,rx_module,signoff,0.0,0.0,8.2,0,0,8957,aa68e27,inside rel-6: SIGNOFF PASS 30 checks with the release bars; record compared 20 of 20; faults 4 of 4; every figure equal to rx12-s1 except rtl_simulation_s 6.5 s
top12-r2,rxdk_top,signoff,150.3,0.0,3.0,0,0,69106,aa68e27,inside rel-6: SIGNOFF PASS 31 checks with the release bars; record compared 21 of 21; faults 5 of 5; every figure equal to top12-s1 except rtl_simulation_s 5.3 s
rel-6,both,release,,,,,,,aa68e27,make signoff SIGNOFF_FLAGS=--release from a fresh clone with an empty build folder: rx12-r2 and top12-r2 SIGNOFF PASS; bench-sim 12 of 12; flat timing as flat-7; scan shift; four-state; BIST on the whole netlist and its fault twin; targets; hand-off; every step passed in 36 min 13 s
