run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-6lanes,2026-12-23,48f0bf6,synthesis,,,,,,
pdn-connect-to-pads,2026-12-23,ec8f9bc,power grid (failed: north and south supply pads not joined),,,,,,
place-6lanes-sdc-before-chains,2026-12-23,ec8f9bc,detailed placement,-7.459,-14.519,-0.290,,,790928
place-6lanes,2026-12-23,c35a68f,detailed placement,-0.020,-0.070,-0.286,,,792055
place-4lanes,2026-12-24,c35a68f,detailed placement,-0.188,-0.339,-0.286,,,753622
groute-trial,2026-12-24,c35a68f,global route (trial; failed: overflow),,,,20335,,
cts-first,2026-12-24,7a7921a,clock tree,-0.206,-0.274,0.022,,,897268
grt-metal2-5,2026-12-24,4c4ec89,global route (failed: overflow; detailed routing not started),-47.076,-29223.230,-18.267,20416,,897268
grt-topmetal1-trial,2026-12-24,4c4ec89,global route trial with TopMetal1 open to signals (not in the flow; detailed route stopped at 12002 violations after 4 iterations),-0.740,,-0.470,870,12002,
fp2-corridor-trial,2026-12-24,b4040c8,global route (trial on the previous netlist; failed: overflow),-11.598,-4501.163,-0.862,5,,885012
grt-corridor,2026-12-24,b4040c8,global route (failed: overflow),-7.426,,-4.123,4,,884593
grt-adjust,2026-12-24,5888dbb,global route (failed: detailed placement after hold repair),0.064,,-1.135,0,,
grt-designed-tree,2026-12-24,dad1046,global route,0.090,0.000,-0.040,0,,856152
route-first,2026-12-24,12da9c8,detailed route (global-route estimates),0.078,0.000,-0.029,0,0,856526
eco-first,2026-12-24,b2c19e8,ECO on the routed database (nominal extraction),-0.062,-0.152,0.028,0,0,857077
signoff-first,2026-12-24,b2c19e8,full sign-off (stopped by the kernel at 45 GB; drc lvs ir gatesim mutants without verdict),-0.584,,-0.371,0,,857077
signoff-full,2026-12-24,538231d,full sign-off (func and shift at slow typical fast; open: short on TopMetal1 rtl electrical clocks),0.063,0.000,0.011,0,,873002
signoff-straps,2026-12-24,e7af774,full sign-off (func and shift at slow typical fast; open: rtl electrical clocks gatesim and Metal2 density in two windows),0.077,0.000,0.012,0,,874084
signoff-packed,2026-12-24,ec7edb2,full sign-off (func and shift at slow typical fast; open: electrical shift hold at fast and Metal2 density and fill spacing),0.045,0.000,-0.004,0,,875368
signoff-closure,2026-12-25,f0fa472,full sign-off (func and shift at slow typical fast; failed: electrical rtl; open: routing tool row),0.012,0.000,0.030,0,0,885255
clip-first,2026-12-25,a621e48,clip ECO insertion on signoff-closure (475 cells added; first timing pass not ended; no sign-off),-3.559,,-0.002,0,0,
release-1.0,2026-12-25,3e965c2,full sign-off (func and shift at slow typical fast; failed: electrical on its stale pending row only; open: routing tool row),0.021,0.000,0.038,0,0,886656
clip-release,2026-12-25,77662cc,clip ECO insertion on release-1.0 (488 cells added; detailed route stopped at 1209 violations after 10 iterations; no sign-off),,,,,,
release-1.0-again,2026-12-25,bf488a5,full sign-off of release-1.0's layout with the shorter pending list (-j 6; func and shift at slow typical fast; open: routing tool row),0.021,0.000,0.038,0,0,886656
routing-retry,2026-12-25,57c7e72,signoff --only routing on the rebuilt release-1.0 layout (the tool row is still open; wire length 3.8271e6 um),,,,0,0,
clip-probes,2026-12-25,3444c0d,clip insertion probes cut after 2 to 4 detailed-route iterations (scratch copies of eco/clip.tcl; runs/eco_clip.rst),,,,,125,
clip-spread,2026-12-25,2f59efe,clip ECO: insertion spread by global placement then slew and shift passes (func pass after them stopped with RSZ-0074),-0.313,,0.061,0,0,
clip-centre,2026-12-25,fbefe13,clip ECO: level registers held at the lanes' centre; func slew and shift passes to the final GDS,-0.850,,0.060,0,0,
clip-mapped,2026-12-25,0382778,clip ECO: the clip mapped on its own (296 cells); func slew and shift passes to the final GDS,-0.099,,0.060,0,0,
release-1.0-eco,2026-12-25,85e5404,full sign-off of the clip level built by 0382778 (stopped by the kernel at 49.0 GB after 21 checks; slack open; clocks and frozen failed),-0.099,,0.033,0,0,
clip-fixed,2026-12-25,8033e0d,clip ECO with all 40 scan links kept and new registers held in place (insertion routed to 0; func pass stopped with RSZ-0074),-0.666,,0.040,0,0,
release-1.0-eco-rest,2026-12-25,1ca8773,sign-off of the clip level's remaining checks (-j 4; drc lvs gatesim mutants power ir macros frozen pass; rtl failed; goals error in a partial run; routing tool row),,,,0,0,
clip-passes,2026-12-25,facc5d8,clip ECO on the 8033e0d insertion with the passes of eco/pass.tcl (two nets kept as routed after RSZ-0074); func slew and shift passes to the final GDS,-0.248,,0.060,0,0,
base-beside,2026-12-25,17a039e,base sign-off with -j 4 beside a clip build (stopped by the kernel at 44.5 GB after 20 checks passed; no verdict),,,,,,
clip-leaves,2026-12-26,6a13b70,clip ECO with leaf clock buffers for the new registers; func slew and shift passes to the final GDS (345 instances changed),-0.069,,0.061,0,0,
clip-signoff-whole,2026-12-26,3e6ea62,full sign-off of the clip-leaves layout alone with -j 4 (stopped by the kernel at over 41 GB after 20 checks: 18 passed; slack open; rebuilt N/A; no report),,,,,,
clip-signoff-a,2026-12-26,3e6ea62,first part of the clip level's sign-off on the clip-leaves layout (-j 4 --only; 20 checks pass; slack open; SIGNOFF PARTIAL),-0.069,,0.033,,,
clip-signoff-b,2026-12-26,3e6ea62,second part of the clip level's sign-off on the clip-leaves layout (-j 4 --only; drc lvs ir power macros gatesim mutants pass; rtl and routing open; record an error; SIGNOFF FAIL),,,,0,0,
views-clip,2026-12-26,0ab12fb,make views-clip on the clip-leaves layout (GDS LEF netlist Liberty and SPEF at three corners SDC for two modes),,,,,,
clip-two-cycle,2026-12-26,408091f,first part of the clip level's sign-off with constraints/clip.sdc on the clip-leaves layout (-j 4 --only; 20 passed; slack passed every item and failed on its stale pending row),0.026,,0.033,,,
clip-release-timing,2026-12-26,79dc247,first part of the clip level's release sign-off (-j 4 --record --only; 21 passed; 13 figures recorded; SIGNOFF PARTIAL),0.026,,0.033,,,
views-clip-two-cycle,2026-12-26,79dc247,make views-clip with constraints/clip.sdc (the func SDC carries the two multicycle paths),,,,,,
clip-release-rest,2026-12-26,79dc247,second part of the clip level's release sign-off (-j 4 --record --only; drc lvs ir power macros gatesim mutants pass; routing open on its tool row; SIGNOFF PARTIAL),,,,0,0,
clip-release-rtl-row,2026-12-26,79dc247,rtl of the clip level alone (-j 4 --record --only rtl; 7 of 8 items; failed on its stale pending row; record an error since rtl gives no figure),,,,,,
clip-release-rtl,2026-12-26,b414e42,rtl of the clip level alone (-j 4 --only rtl; 7 of 7 items in 176 s; SIGNOFF PARTIAL),,,,,,
own-checks-clip-release,2026-12-26,b414e42,make clip-signoff-links own-checks-clip clip-count on the release parts' folders (8 of 8 own checks pass; 345 changed instances 0.63%),,,,,,
release-1.0-base,2026-12-26,b414e42,full sign-off of the base level on release-1.0's layout alone with -j 6 --record (27 passed; routing open on its tool row; rtl failed with 1387 registers after its first proof ran 70 minutes; SIGNOFF FAIL),0.021,,0.038,0,0,
release-1.0-base-rtl,2026-12-26,b414e42,rtl of the base level alone on the same files (-j 4 --only rtl; 7 of 7 items in 145 s; SIGNOFF PARTIAL),,,,,,
own-checks-base-release,2026-12-26,b414e42,make own-checks on release-1.0-base's outputs (8 of 8 pass),,,,,,
release-1.0-clean,2026-12-26,eec8f32,make signoff in a fresh clone with an empty build folder on a new machine alone (5 h 41 min; exit 0): base whole run SIGNOFF OPEN with 28 passed and routing open on its tool row; base rtl alone 7 of 7; clip timing part 21 passed; clip rest part 7 passed with routing open on its tool row; clip rtl alone 7 of 7; own checks 8 of 8 on both levels; 345 changed instances (0.63%),0.021,,0.038,0,0,
clock-slew-reading,2026-12-26,eec8f32,reading of the base and clip 6a13b70 final databases and the typical extractions of release-1.0-base and clip-release-timing: clknet_3_6_0_clock_slot_registers_net rerouted by the clip insertion (65 vias against 26; 1.80 kOhm against 1.02),,,,,,
cell-count-reading,2026-12-26,eec8f32,reading of the synthesized netlist and the floorplan scan placed tree routed and final databases of the build that release-1.0-base signed off and of the clip 6a13b70 final database: standard cells by class (logic; tie; antenna; filler),,,,,,
release-1.1-passes,2026-12-27,2aad7b8,base flow from synthesis on a new machine through the three ECO passes (functional -2.641 ns; slow edges -0.227 ns; scan shift -0.226 ns at slow in func; 33 misses behind one post-tree hold delay cell),-0.226,-3.717,0.059,0,0,882330
release-1.1-close-0.05,2026-12-27,e292e6c,closing ECO pass trial with a setup margin of 0.05 ns (hold cell removed; repair judged +0.081 ns; routed -0.035 ns on 5 endpoints),-0.035,-0.093,0.060,,0,882394
release-1.1,2026-12-27,f80655b,closing ECO pass with a setup margin of 0.15 ns then finish (9 cells changed); func setup +0.155 ns and hold +0.060 ns on the pass's own extraction,0.155,0.000,0.060,0,0,882413
release-1.1-clip,2026-12-27,f80655b,clip ECO on release-1.1's final database: insertion (297 cells; route 2518 violations to 0) and three passes; 324 changed instances (0.60%) by eco/count_changes.py,0.061,0.000,0.060,,0,886474
ci-parts,2026-12-27,a0f4d5f,make ci with CI_JOBS=4 beside an 8-thread layout run (25 min 42 s; exit 0; both levels),,,,,,
ci-fresh-1.1,2026-12-27,f80655b,.ci/run in a fresh clone with an empty HOME beside the clip layout run (21 min 54 s; exit 0),,,,,,
clip-frozen-1.1,2026-12-27,c306c54,frozen alone on the clip level with u_demod.position[2] as a named exception (5 of 5 items; SIGNOFF PARTIAL),,,,,,
release-1.1-signoff,2026-12-27,f80655b,make signoff alone: base whole run SIGNOFF OPEN (27 passed; routing and rtl open on their tool rows); base rtl alone 7 of 7; clip timing part 20 passed and frozen failed on one resized register; clip rest part 7 passed with routing open on its tool row; clip rtl alone 7 of 7; own checks 8 of 8 on both levels; change count 324 (0.60%) by hand after the make was stopped,0.155,,0.026,0,0,905182
ci-fresh-1.1-alone,2026-12-27,6348185,.ci/run in a fresh clone with an empty HOME with nothing else running (26 min 8 s; exit 0; mutants 408 s and 448 s),,,,,,
routing-retry,2026-12-27,37b505a,signoff --only routing alone on release 1.1's final layouts of both levels (top_layer failed on the same 40 signal ports on TopMetal2; the other 5 items passed),,,,0,,
ci-fresh-chains,2026-12-27,5b693b6,.ci/run in a fresh clone with an empty HOME with the base and clip chains side by side (12 min 46 s; exit 0; mutants 344 s and 361 s),,,,,,
views-1.1,2026-12-27,5b693b6,make views-base and views-clip on release 1.1's final layouts with make -o on the final GDS (GDS LEF netlist Liberty and SPEF at three corners SDC for two modes; 2 min 6 s each),,,,,,
retry-whole-1.1,2026-12-27,37b505a,signoff whole run of the base level alone on release 1.1's final layout (116 min; SIGNOFF OPEN with 28 passed; rtl failed again with 1386 registers different and routing on its tool row),0.155,,0.026,0,0,905180
ci-fresh-chains-2,2026-12-27,9a2db99,.ci/run in a fresh clone with an empty HOME with nothing else running (14 min 38 s; exit 0; mutants 402 s and 452 s),,,,,,
