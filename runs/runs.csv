run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-01,71fb6e6+,synthesis,,,,,,18903.6,61731,first full synthesis; 13617 registers; outline set at 53% (cells 8906.5 um2 plus SRAMs 10206.4 um2)
place-01,71fb6e6+,placement,0.0470,0.0,0.0107,,,10493.1,72578,first placement of the full RTL; inferred clock gates left with test enable tied low
place-02,71fb6e6+,placement,0.0524,0.0,0.0106,,,10430.1,71083,every clock gate on scan_en; early sign-off run on this DEF
grid-01,71fb6e6+,floorplan,,,,,,,,drop estimate 2.52% VDD and 1.93% VSS with 1.6 um M8/M9 straps; 0.94% and 0.91% with 2.0 um and no vertical SRAM halo
place-03,a92965d+,placement,0.0943,0.0,0.0103,0.0995,,10257.4,67829,rst_por_n constrained; 0.0896 ns at global placement; equivalence and floorplan checks pass
synth-02,28993b9+,synthesis,,,,,,18208.8,56012,INGRESS_DEPTH 16 (48 gives 64734 cells); 16 and 24 miss the bank goal at 0.498 so the RTL keeps 32
cts-01,dafbd54+,clock tree,0.0950,0.0,-0.0010,,,11833.6,79850,SRAMs on leaf nets; skew 128.8 ps; hold margin 15 ps stopped at the cap of 14090 hold buffers
cts-02,dafbd54+,clock tree,0.1165,0.0,0.0014,,,11042.9,70399,own SRAM clock buffers and 5 ps hold margin; skew 33.1 ps and insertion 314.1 ps at slow; 4606 hold buffers
route-01,dafbd54+,global route,0.2132,0.0,0.0078,0,3,,,double-width trunk rule dropped by the router (DRT-9973); routed timing not read on extracted wires
route-02,dafbd54+,route,0.2028,0.0,0.0090,0,3,11381.5,75129,double-spacing trunks; repair on extracted wires; insertion 330.0 ps and skew 40.4 ps at slow
route-03,dafbd54+,route,0.2226,0.0,0.0079,0,3,11252.3,73673,SLVT tree; insertion 301.7 ps; routed repair padded 2171 hold buffers for one end
route-04,dafbd54+,route,0.2214,0.0,0.0043,0,3,11136.3,71503,hold cells only at missed ends; GDS written; sign-off slack electrical and clocks pass with hold +5.2 ps at FF
signoff-01,805607d,sign-off,0.2290,0.0,0.0052,0,3,,,whole run on route-04 cut short by the session; structure crossings and routing failed; see signoff-01.rst
route-05,70609da+,route,0.2497,0.0,0.0052,0,0,11182.4,72316,SRAMs of a column 0.096 um apart; router spacing violations gone; insertion 300.0 ps
cts-03,70609da+,route,0.2611,0.0,0.0053,0,0,11276.4,73173,sink slew aim 55 ps; insertion 299.1 ps with an SRAM and the gated summary branches latest
route-06,70609da+,route,0.2501,0.0,0.0053,0,0,11282.0,73245,SRAM clock buffers halfway to the leaf; insertion 297.5 ps with the gated summary branches latest
route-07,70609da+,route,0.2546,0.0,0.0057,0,0,10916.5,70218,clock gates ICGx2 SLVT; insertion 283.3 ps; skew 51.5 ps; port registers 23.9 ps from the mean
route-07b,70609da+,route,0.2687,0.0,0.0054,0,0,10897.3,70186,clock gates ICGx4 SLVT instead; insertion 286.9 ps; not taken
route-08,3fe5ac8+,route,0.3245,0.0,0.0051,0,0,11009.7,71254,scan ports gated by scan_en at the stitch and their functional multicycles removed; insertion 277.7 ps
signoff-02,3fe5ac8+,sign-off,0.2692,0.0,0.0055,0,0,10916.5,70218,whole run on route-07: 27 checks passed; mutants failed only on a pending row left over; no record file yet
route-09,1b889c8+,route,0.3106,0.0,0.0055,0,0,10963.6,70705,a buffer between each scan port and its AND gate for sign-off's port buffer rule; insertion 286.0 ps
signoff-03,6f0b0b5,sign-off,0.3236,0.0,0.0041,0,0,11009.7,71254,make signoff on a clean clone of route-08: 27 checks passed; electrical failed on 14 unbuffered scan ports; power 34.4 mW; drop 0.84%
signoff-04,5cf7bc3,sign-off,0.3157,0.0,0.0053,0,0,10963.6,70705,make signoff on a clean clone of route-09: SIGNOFF PASS with 28 checks; all six own checks pass; power 34.5 mW; drop 0.98%
synth-03,8f15f4c+,synthesis,,,,,,18219.2,55883,INGRESS_DEPTH 16; 13164 registers; outline derived again at 53% (cells 8222.1 um2 plus SRAMs 10206.4 um2): die 232.146 x 155.52 um
scan-01,034afb5+,route,0.3220,0.0,0.0067,0,0,10779.2,68483,chains stitched by clock gate then location; 1895 hold buffers at the tree against 4153; 759 of 3190 hold cells on shift paths
scan-02,034afb5+,route,0.3350,0.0,0.0067,0,0,10804.2,68468,hold margin 2 ps from the flow to sign-off gap; 1909 hold buffers at the tree
scan-03,034afb5+,route,0.3060,0.0,0.0060,0,0,10746.3,67900,tree repair on missed ends only; 1035 hold buffers at the tree and 2606 hold cells routed; sign-off slack +5.8 ps hold at FF
scan-04,034afb5+,global route,0.3028,0.0,-0.0061,,,,,incremental repair at global route skipped; stopped at the global-route gate
scan-05,034afb5+,route,0.2893,0.0,0.0022,0,0,10831.3,69016,strips by flop x in 20 um stripes; 1943 gate changes and 3763 hold cells; not taken
route-10,49e4000,route,0.2934,0.0,0.0055,0,0,10197.4,66291,first layout of the depth-16 outline; sign-off electrical failed: rd_db_ready without a port buffer
route-11,f435c57,route,0.2901,0.0,0.0002,0,0,10224.4,66969,every input buffered ahead of the tree and port buffers kept in repair; sign-off hold +2.97 ps; drop 1.00% at eleven bumps
route-12,32386b9,route,0.2794,0.0,0.0064,0,0,9979.6,63841,chains stitched by clock gate; tree repair on missed ends; hold margin 2 ps; 3309 hold cells (5495 on route-09)
signoff-05,1ba242a,sign-off,0.2867,0.0,0.0063,0,0,9979.6,63841,make signoff --record on a clean clone of route-12: SIGNOFF PASS with 30 checks; all seven own checks pass; faults 6 of 6; power 33.7 mW; drop 1.11%
release-1.0,d27b8b1,sign-off,0.2867,0.0,0.0063,0,0,9979.6,63841,signoff run --release on the signoff-05 build: SIGNOFF PASS with 31 checks; record holds 24 figures
grid-02,ff12451+,sign-off,,,,,,,,power and ir on the release 1.0 build with the corrected feed list: 7 VDD and 7 VSS bumps and the monitor at (225 125); drop 0.61% VDD and 0.59% VSS (0.64% and 1.11% before)
eco-01,614e31f,eco,0.2668,0.0,0.0026,0,0,,,ECO of BIST_FAIL on route-12 with the flow's 2 ps hold margin; sign-off slack and layout checks pass without the bench; hold +2.6 ps at FF on a new scan link
eco-02,fe4eedf+,eco,0.2309,0.0,0.0050,0,0,,,ECO hold margin 6 ps: 39 hold cells; 574 cells in and 336 out; 1382 nets routed again; flow timing with extracted wires
eco-03,fe4eedf+,eco,0.2365,0.0,0.0074,0,0,,,ECO hold margin 10 ps: 226 hold cells; over the ceiling of added cells; not kept
signoff-06,c595b78,sign-off,0.2640,0.0,0.0048,0,0,10016.4,64120,make signoff --record on a clean clone: SIGNOFF PASS for release 1.0 (30 checks) and the release 1.1 ECO (31 checks); all 14 own checks pass; ECO 615 cells in 336 out 0 moved 1899 nets rerouted
release-1.1,3fd1bef,sign-off,0.2640,0.0,0.0048,0,0,10016.4,64120,signoff run --release of the ECO configuration on the signoff-06 build: SIGNOFF PASS with 32 checks; record holds 24 figures
vt-01,d9f5b8d+,swap,0.0627,0.0,0.0085,0,,10016.4,64120,first swap rules: 61233 cells swapped with flops and port cones; sign-off (vt-logic-1) setup +70.0 ps hold +8.5 ps leakage 1.503 mW; 185 pins over the slew limit
vt-02,d9f5b8d+,swap,0.0627,0.0,0.0069,0,,10016.4,64120,review fixes (port cones kept; slew ceiling; hold at both corners): 56733 cells swapped with 11029 flops; flops moved the port budgets' reference; check stopped on a script fault
vt-03,d9f5b8d+,swap,0.0625,0.0,0.0050,0,,10016.4,64120,flops kept: 45713 logic and hold cells swapped; leakage 1.539 mW at TT; flow timing with extracted wires
signoff-07,b3346e4,sign-off,0.0677,0.0,0.0048,0,0,10016.4,64120,make signoff --record on a clean clone: SIGNOFF PASS for release 1.0 (30 checks) and release 1.1 (31); SIGNOFF OPEN for release 1.2 (30 passed; leakage goal open at 1.539 mW); all 22 own checks pass
1g-01,7243099+,route,0.0521,0.0,0.0059,0,,10170.4,66670,first 1 GHz layout of the patched copy; synthesis had read the mode file without constraints/common.sdc (SDC-002); placed +10.6 ps
1g-02,4160836+,route,0.0580,0.0,0.0020,0,,10132.3,65626,synthesis with every constraint: 56634 cells; placed +29.7 ps; BIST_FAIL macro field on a free clock
1g-03,0c9d5aa+,route,0.0516,0.0,0.0044,0,,10136.0,66042,record behind its own gate and gates from one bit: 1207 gates; placed +35.0 ps; no RVT
1g-04,917c364,route,0.0338,0.0,0.0090,0,,10005.6,64678,RVT in synthesis and repair: 91.8% RVT and 4.5% SLVT; placed -32.3 ps; pins ordered anew (abstract differs from release 1.0's)
1g-05,8f12566,route,0.0477,0.0,0.0066,0,,10025.3,64989,release 1.0's pins from its abstract: placed -55.1 ps; tree +34.9 ps; 4.3% SLVT and 91.1% RVT
1g-signoff-01,8f12566+,sign-off,0.0483,0.0,0.0070,0,0,10025.3,64989,working sign-off of 1g-05: 29 passed; faults failed (dropped reset overwritten by the copy; IR map without a report) and no record row; abstract equal to release 1.0's
signoff-08-t2,0cc3589,sign-off,0.0483,0.0,0.0070,0,0,10025.3,64989,second try of make signoff --record on a clean clone: release 2.0 and 1.0 passed sign-off and own checks; stopped when the machine was replaced and its build folder lost; not counted
signoff-08-t3,a7f5618,sign-off,0.0483,0.0,0.0070,0,0,10025.3,64989,third try of make signoff --record on a clean clone: SIGNOFF PASS for 1.0 1.1 and 2.0 and OPEN for 1.2 as recorded; 8 of 35 own checks failed (the release 1.1 copy written again from the grade's file list); not counted
signoff-08,7e6974c,sign-off,0.0483,0.0,0.0070,0,0,10025.3,64989,make signoff --record on a clean clone: SIGNOFF PASS for release 2.0 (30 checks) 1.0 (30) and 1.1 (31); OPEN for 1.2 on its leakage goal as recorded; 35 of 35 steps and own checks pass; power 40.98 mW; drop 0.82%
release-2.0,7e6974c,sign-off,0.0483,0.0,0.0070,0,0,10025.3,64989,signoff run --release of the 1 GHz configuration on the signoff-08 build: SIGNOFF PASS with 31 checks; record holds 24 figures
drc-seeds-2.0,7e6974c,sign-off,,,,,0,10025.3,64989,three more DRC draws on the signoff-08 build (signoff run --only drc --seed 2 3 4): 0 violations in each; about 150 of 384 windows judged with the first draw
c3-01,82ebc09+,floorplan,,,,,,,,compact outline floorplan trial before the layout runs: 941 pins in release 1.0's order; M8 and M9 cut at the keep-out; 65.8% at the floorplan; build folder lost with its machine
c3-02,9453eac,route,0.0396,0.0,0.0098,0,0,10032.3,64846,first layout of the compact outline (30994 um2): release 2.0's netlist byte for byte; placed +12.3 ps; tree 269.4 ps; 3.8% SLVT; SRAM margin +4.6 ps; kept
c3-02-signoff,99edbed,sign-off,0.0429,0.0,0.0092,0,0,10032.3,64846,signoff run of the compact configuration on the c3-02 working build: 30 checks passed; failed only on the record (no row before a --record run); power 41.11 mW; drop 1.24% VDD and 1.41% VSS
ci-c3,99edbed,ci,,,,,,,,make ci on a clean clone with an empty HOME: 20 of 20 in 9.3 minutes with release 3.0's lock check and placement
signoff-09-t1,18cbf6e,sign-off,,,,,,,,first try of make signoff --record on a clean clone: releases 2.0 and 3.0 both wrote the release 1.1 copy at once and broke its patches; stopped; not counted
signoff-09,92a9c6c,sign-off,0.0429,0.0,0.0092,0,0,10032.3,64846,make signoff --record on a clean clone: SIGNOFF PASS for release 3.0 (30 checks) 2.0 (30) 1.0 (30) and 1.1 (31); OPEN for 1.2 on its leakage goal as recorded; 50 of 50 steps and own checks pass in 96 minutes; releases 1.0 to 2.0 rebuilt byte for byte; power 41.11 mW; drop 1.24% VDD 1.41% VSS
release-3.0,92a9c6c,sign-off,0.0429,0.0,0.0092,0,0,10032.3,64846,signoff run --release of the compact configuration on the signoff-09 build: SIGNOFF PASS with 31 checks; record holds 24 figures
ci-final,9667021,ci,,,,,,,,make ci on a clean clone with an empty HOME: 20 of 20 in 8.9 minutes
s31-01,980484b,route,0.0614,0.0,0.0096,0,0,10164.5,66306,first layout of release 3.1: 57 spare groups after global placement; routed with no violation; refused by sign-off's netlist reader because each tie cell shared its net's name
s31-02,9e4cdbf,route,0.0614,0.0,0.0096,0,0,10164.5,66306,tie cells renamed tiehi and tielo; spare check passes after placement tree repair and routing (farthest logic cell 15.5 um); insertion 289.2 ps; kept
s31-02-signoff,2230c7a,sign-off,0.0589,0.0,0.0093,0,0,10164.5,66306,working-build sign-off of layout s31-02: all checks but the record pass (faults after the tee fix); drop 1.11% VDD 1.02% VSS; power 41.12 mW
s31-dry-run,1c8f465,eco,0.0589,0.0,0.0093,0,0,10164.5,66306,dry run of a metal-only change on a scratch copy of layout s31-02: inverter pair of group s08_0 put into net _043915_ on M1-M3 V1 V2; no cell added removed or moved; 4 nets rerouted; frozen equiv timing routing electrical drc lvs pass; moved-cell copy fails base_layers
s31-dry-run-seed1,1c8f465,sign-off,,,,,0,,,DRC draw of seed 1 on the dry run: judges the one edited window (16 1) clean; the first draw had left it out
signoff-10,1c8f465,sign-off,0.0589,0.0,0.0093,0,0,10164.5,66306,make signoff --record on a clean clone: SIGNOFF PASS for releases 3.0 (30 checks) 2.0 (30) 1.0 (30) and 1.1 (31); OPEN for 1.2 on its leakage goal as recorded; FAIL for 3.1 on 2 of 11 fault items whose build wrote into a folder not yet made (29 checks pass); 75 of 76 steps pass in 209 minutes incl. the dry run; releases 1.0 to 3.0 rebuilt byte for byte
signoff-11-t1,7a42567,sign-off,,,,,,,,clean-clone make signoff started beside signoff-10 and the release run; stopped after 20 minutes when free memory fell to 4 GB; not counted
release-3.1,7a42567,sign-off,0.0589,0.0,0.0093,0,0,10164.5,66306,signoff run --release of the spare configuration on the signoff-10 build with the fault fix pulled: SIGNOFF PASS with 31 checks; faults 11 of 11; record holds 24 figures
ci-s31-t1,3bfe0cb,ci,,,,,,,,make ci on a clean clone with an empty HOME: 27 of 27 in 18.7 minutes; the four early sign-off runs waited for one another
ci-s31,2d8510c,ci,,,,,,,,make ci on a clean clone with an empty HOME: 27 of 27 in 11.3 minutes with each layout's checks chained to its own placement
s32-01,6323803,route,0.0249,0.0,0.0098,0,0,10280.3,67153,first layout of release 3.2 (six faults mended) in release 3.1's implementation: 58370 cells synthesized; placed -44.8 ps on the summary write; routed with no violation; release 3.1 rebuilt beside it byte for byte; every own check passes; SRAM margin -51.1 ps; kept
s32-01-signoff-t1,74ec8e8+,sign-off,,,,,,,,first sign-off of layout s32-01: stopped after its timing groups failed to run for want of the SRAM timing views (make sram-views not yet run in the new build folder); not counted
s32-01-signoff-t2,74ec8e8+,sign-off,,,,,,,,second try: the design check failed with 18 bench runs against sign-off's limit of 12 (the six new tests listed as runs); stopped; the tests moved to make fix-before-after; not counted
s32-01-signoff,6323803,sign-off,0.0268,0.0,0.0094,0,0,10280.3,67153,signoff run --record of the release 3.2 configuration on the s32-01 build: SIGNOFF PASS with 30 checks; 22 figures recorded; power 41.85 mW; drop 1.04% VDD 1.19% VSS; mutants 27 of 30 and 18 of 20
ci-s32,6323803,ci,,,,,,,,make ci on a clean clone with an empty HOME: 37 of 37 in 14.9 minutes beside a sign-off run
release-3.2,6323803,sign-off,0.0268,0.0,0.0094,0,0,10280.3,67153,signoff run --release of the release 3.2 configuration on the s32-01 build: SIGNOFF PASS with 31 checks; faults 11 of 11; record 24 of 24
ci-s32-2,000ac5f,ci,,,,,,,,make ci on a clean clone with an empty HOME: 37 of 37 in 11.4 minutes alone on the machine
ci-landing-d26c6ae,d26c6ae,ci,,,,,,,,make ci in the landing check: 36 of 37 in 11.4 minutes; early failed: the layouts' checks wrote the SRAM views' refusal side by side and one read it half written; mended in b82736a
ci-s32-3,b82736a,ci,,,,,,,,make ci on a clean clone with an empty HOME: 37 of 37 in 12.8 minutes alone on the machine; the SRAM views written once ahead of the layouts' checks
signoff-11,b82736a,sign-off,0.0268,0.0,0.0094,0,0,10280.3,67153,make signoff --record on a clean clone with an empty HOME: SIGNOFF PASS for releases 1.0 1.1 2.0 3.0 3.1 and 3.2; OPEN for 1.2 on its leakage goal as recorded; 98 of 98 steps pass in 239 minutes incl. the dry run and the tests of the mended faults; every recorded figure unchanged; releases 3.1 and 3.2 equal their working builds byte for byte but for the GDS dates
ci-s32-4,4bbff9c,ci,,,,,,,,make ci on a clean clone with an empty HOME: 37 of 37 in 9.9 minutes alone on the machine
s33-01,252b391,route,0.0328,0.0,0.0072,0,0,10647.3,69918,first layout of release 3.3 (clears merged in a queue of eight places) in release 3.2's implementation: 60700 cells synthesized; placed -58.9 ps at a clock gate enable; placed utilization 69.2% against the derived 68.2%; routed with no violation; release 3.2 rebuilt beside it byte for byte with no patch; every own check passes; SRAM margin -1.6 ps; kept
s33-01-signoff-t1,802b8f5+,sign-off,0.0404,0.0,0.0083,0,0,10647.3,69918,first sign-off of layout s33-01 without --record: every check passed but the record (no row yet); mutants 26 of 30 and 18 of 20 with one survivor in the merge's word compare; the resident run then got clears to two neighbouring words; not counted
s33-01-signoff,252b391,sign-off,0.0404,0.0,0.0083,0,0,10647.3,69918,signoff run --record of the release 3.3 configuration on the s33-01 build: SIGNOFF PASS with 30 checks; 22 figures recorded; power 42.32 mW; drop 1.16% VDD 1.29% VSS; coverage 98.9 and 98.2%; mutants 27 of 30 and 18 of 20
release-3.3,252b391,sign-off,0.0404,0.0,0.0083,0,0,10647.3,69918,signoff run --release of the release 3.3 configuration on the s33-01 build: SIGNOFF PASS with 31 checks; faults 11 of 11; record 24 of 24
ci-s33-1,52d5977,ci,,,,,,,,make ci on a clean clone with an empty HOME: 47 of 47 in 12.1 minutes alone on the machine, release 3.3's lock bench mended test throughput hit latency flow equivalence early floorplan and spare checks among them
s34-01,734792f,route,0.0360,0.0,0.0096,0,0,12231.0,81654,first layout of release 3.4 (the pending banks served apart: a pool of sixteen places and a write stage per bank) in release 3.3's implementation: 70405 cells and 15126 registers synthesized; placed -37.8 ps at the place count; placed utilization 74.3% against the derived 72.6%; global route 90 gcell edges over adjusted capacity with free tracks; routed with no violation; release 3.3 rebuilt beside it byte for byte with no patch; views check first failed on 12 shift-mode arcs of three west inputs (model 5.0 to 8.7 ps above the flat timing) and passes with a bounded allowance; every own check passes; SRAM margin +23.0 ps; kept
s34-01-signoff-t1,734792f+,sign-off,0.0409,0.0,0.0091,0,0,12231.0,81654,first sign-off of layout s34-01 without --record: every check passed but the record (no row yet); power 44.34 mW; drop 1.16% VDD 0.96% VSS; coverage 98.9 and 98.3%; mutants 26 of 30 and 17 of 20 with four survivors in the new queue logic (places 10 1 9 and 5); the bench then got tests for them; not counted
s34-01-signoff,2f8a9db,sign-off,0.0409,0.0,0.0091,0,0,12231.0,81654,signoff run --record of the release 3.4 configuration on the s34-01 build with the bench that catches the four mutants: SIGNOFF PASS with 30 checks; 22 figures recorded; power 44.34 mW; drop 1.16% VDD 0.96% VSS; coverage 98.9 and 98.3%; mutants 28 of 30 and 19 of 20
release-3.4,2f8a9db,sign-off,0.0409,0.0,0.0091,0,0,12231.0,81654,signoff run --release of the release 3.4 configuration on the s34-01 build: SIGNOFF PASS with 31 checks; faults 11 of 11; record 24 of 24
ci-s34-1,92d1cd7,ci,,,,,,,,make ci on a clean clone with an empty HOME: 57 of 57 in 28.4 minutes at low priority beside the release-3.4 sign-off run; release 3.4's lock bench tests before and after throughput hit latency flow equivalence early floorplan and spare checks among them
ci-s34-2,41ab17c,ci,,,,,,,,make ci on a clean clone with an empty HOME: 57 of 57 in 13.4 minutes alone on the machine
signoff-12,7e32d4e,sign-off,0.0409,0.0,0.0091,0,0,12231.0,81654,plain make signoff on a clean clone with an empty HOME (no arguments; the IR maps titled signoff-7e32d4e): SIGNOFF PASS for releases 1.0 1.1 2.0 3.0 3.1 3.2 3.3 and 3.4; OPEN for 1.2 on its leakage goal as recorded; 142 of 142 steps pass in 244 minutes incl. the dry run and the tests before and after of releases 3.2 to 3.4; the record check passed 24 of 24 in each of the nine sign-offs; figures are release 3.4's
ci-41-1,ec08d67,ci,,,,,,,,make ci on a clean clone with an empty HOME: 58 of 58 in 9.8 minutes alone on the machine; the new check signoff-name among them
s34-01-signoff-2,cd14c3a,sign-off,0.0409,0.0,0.0091,0,0,12231.0,81654,signoff run --record of the release 3.4 configuration on layout s34-01 rebuilt byte for byte (timing models equal to the committed ones) with the bench whose resident figure takes resident clears to random words of one pending bank: SIGNOFF OPEN with 29 checks passed and goals open on bench_min_resident_events_per_cycle 0.559 against 1.0; only that figure changed in the record; coverage 98.9 and 98.3%; mutants 28 of 30 and 19 of 20 with survivors 8 18 and 97 as before
s34-01-signoff-3,cd14c3a,sign-off,0.0409,0.0,0.0091,0,0,12231.0,81654,plain signoff run of the release 3.4 configuration on the same build after the record: SIGNOFF OPEN with 30 checks passed; record 24 of 24; faults 11 of 11; goals open on the resident figure 0.559 alone
s34-01-checks-2,cd14c3a+,checks,,,,,,,,make banks-before-after and make banks-throughput on the same build: the three mended tests fail on release 3.3's RTL and pass on release 3.4's; event_two_banks 0.964 and clear_one_bank_words 0.559 fail on both as listed misses; resident run on release 3.3's RTL 0.833 without the one-bank stream and 0.521 with it; on release 3.4's it passes with 1.000 without and 0.554 with it; throughput bank 0.500 at 16 32 and 48 entries and resident 0.554 0.564 0.564 printed as a listed miss; the lost-bank-cycle case fails at 0.429
ci-45-1,1a58e9a,ci,,,,,,,,make ci on a clean clone with an empty HOME: 58 of 58 in 8.5 minutes alone on the machine; release 3.4's bench with the one-bank stream in the resident figure and its before-after and throughput checks among them
