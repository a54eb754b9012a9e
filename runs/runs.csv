run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,util_pct,notes
001,2026-12-24,aff_top,pdn,,,,,,9030021,,die 4080.48 x 2212.98 um on the current partition stand-in; channels 39.84 um; estimated drop 0.27 % VDD and 0.31 % VSS
002,2026-12-24,aff_top,place,0.572,0.000,-0.273,,,270687,32.8,current partition stand-in timed as a black box; hold before the clock tree
003,2026-12-24,aff_top,place,0.572,0.000,-0.273,,,271832,33.0,inputs that feed partitions alone buffered at their pins; 136 cells on the south row
004,2026-12-25,aff_band,pdn,,,,,,1833858,,die 995.52 x 1882.44 um; channels 68.04 um; core sized for 56% final from 403300 um2 placed plus 8%; estimated drop 0.14 %
005,2026-12-25,aff_band,place,1.107,0.000,-0.696,,,403252,51.8,flat synthesis; timing-driven placement; pin registers fixed at the banks; hold before the clock tree
006,2026-12-25,aff_top,cts,-0.419,-1.177,0.045,,,311202,37.1,partition stand-in with 2.9 ns latency; trunks on double width and spacing to the four pins; regional trees; WNS is the core reset bound; core_clk +0.64
007,2026-12-25,aff_top,groute,-0.296,-1.339,0.052,0,,317117,37.8,layer adjustments 0.4 0.3 0.15 in place of 0.65 0.5 0.15; 933 diodes at the partitions' pins; WNS is the core reset bound; core_clk +0.09
008,2026-12-25,aff_top,route,-0.231,-0.985,0.009,0,0,317166,37.8,extracted parasitics read back as SPEF; trunk check passes; ECO round with 0.15 ns hold margin gives -0.198 and +0.011; WNS is the core reset bound
020,2026-12-25,aff_top,rtl,,,,,,,,bench 10 of 10; 200.0 Mevents/s; latency 10; coverage 99.8/99.4 %; mutants 27/30 and 17/20; region size 20 from 17538 / 15758 / 14671 cells at 20 / 30 / 40
021,2026-12-25,aff_band,cts,0.061,0.000,0.047,,,454886,56.6,banks clocked 1.2 ns ahead of their pin registers; 516 hold cells in place of 2054; latency 2.878 ns slow and 1.458 ns fast on estimated wires
022,2026-12-25,aff_band,groute,-0.495,-4.147,-0.302,0,,455906,56.7,table array and pipeline anchors; channels 98.28 um; die 1009.44 um wide; overflow 70257 before
023,2026-12-25,aff_band,route,-0.036,-0.036,-0.385,0,1,452972,48.5,spine 300 um and die 1105.44 x 1837.08 um; detailed routing 0 markers in 16 min (2748 after 3.5 h on the 203 um spine); timing at global route; one Metal5 short after the antenna rounds
024,2026-12-25,aff_band,signoff,0.016,0.000,0.022,0,0,459687,49.2,second ECO (61 bank pin buffers; 7 clock splits; 284 hold buffers); signoff 26 passed; clocks and electrical port_buffers pending; IR 0.044 %; EM 0.59 of bar
025,2026-12-25,aff_top,route,0.599,0.000,0.026,0,0,313507,29.1,on the routed partition's views; die 4581.60 x 2167.62 um; channels 39.84 um; trunk and TopMetal2 checks pass; ECO database left 13 trunk nets open so the routed database is signed off
026,2026-12-25,aff_top,signoff,0.081,0.000,0.024,0,0,313507,29.1,second whole run SIGNOFF OPEN with 29 passed and levels open (first run 27 passed; constrained and exceptions then fixed by the shift bounds); IR 0.278 %; flat timing -0.237 setup and -0.002 hold; EM 1.47 of bar on one Metal1 segment
027,2026-12-25,aff_band,signoff,0.205,0.000,0.041,0,0,459147,49.2,rebuilt from global placement: every port buffered; gated branches rebuilt and balanced; crossings end on a local buffer; 0.3 ns setup margin; ECO buffers bank pins per net; SIGNOFF PASS with 28 passed; clock slew 67 ps; port skew 0.336 ns; IR 0.041 %; EM 0.71 of bar
028,2026-12-25,aff_top,signoff,0.309,0.000,0.015,0,0,312344,29.0,on run 027 partition views; strip straps in the channels cut back to the strip; hold margin 0.1 ns at global route; SIGNOFF PASS with 30 passed and levels passed; IR 0.275 %; EM top 1.36 of bar (one Metal1 segment); flat timing -0.020 setup and -0.003 hold
029,2026-12-25,aff_top,signoff,0.309,0.000,0.015,0,0,312344,29.0,strip straps linked on TopMetal2 to the north buses; same placement and routing as 028; SIGNOFF PASS with 30 passed; IR 0.273 %; EM top 1.34 of bar (unmoved); flat timing -0.020 setup and -0.003 hold
030,2026-12-25,aff_band,groute,,,,15079,,441672,53.8,2 x 2 turned floorplan on 503 rows with a 54-row north band; the north band filled to 84% overflowed horizontally and the router took table nets over the north-west bank
031,2026-12-25,aff_band,route,0.761,0.000,0.045,0,0,446449,54.4,2 x 2 on 503 rows; south pair on the core edge; centre band 7 rows; north band 74 rows; at most 590 column crossings against 1144 tracks; 0 router markers; ECO and views clean (54.6% after ECO)
032,2026-12-25,aff_band,groute,0.516,0.000,,0,,439019,55.0,2 x 2 on 497 rows with a 68-row north band; at most 595 column crossings against 1144 tracks; routed to 0 markers and 55.6% after the ECO; a sign-off run of this layout passed every check but the goals and record rows that the clean run updates
033,2026-12-25,aff_top,signoff,-0.418,,0.117,0,0,318041,,clean make signoff of commit 605faa5; partition identical to run 032 and SIGNOFF PASS with 28 passed; top SIGNOFF FAIL on ir (taps of the old outline) and slack (register bridge to register file counters; flow read +0.161 ns)
034,2026-12-26,aff_band,signoff,0.288,0.000,0.013,0,0,443969,55.6,clean make signoff of commit 2ecf69d; 2 x 2 floorplan; SIGNOFF PASS with 28 passed; die 1894386 um2; IR 0.042 %; EM 0.415 of bar; power 21.5 mW
034,2026-12-26,aff_top,signoff,0.425,0.000,0.111,0,0,318286,32.2,clean make signoff of commit 2ecf69d; 0.6 ns setup margin in the top's repairs; taps of the new outline; signed off on the ECO database; SIGNOFF PASS with 29 passed; die 9255662 um2; IR 0.250 %; EM 0.967 of bar; flat timing +0.315 / +0.018 ns; power 100.5 mW
035,2026-12-26,aff_top,release,0.425,0.000,0.111,0,0,318286,,signoff run --release on run 034's build: aff_band SIGNOFF PASS with 29 passed; aff_top SIGNOFF PASS with 30 passed; hand-off 77 files, SHA256SUMS 6688416f
036,2026-12-26,aff_band,signoff,0.409,0.000,-0.061,0,0,415590,56.7,1.1 outline (column 275.56 um; 499 rows); shared tie cells; buf_8 tree roots; first sign-off missed hold on 53 input paths (-0.214 ns func; -0.314 shift) as the ECO chose its port reference on estimates; after the ECO read parasitics first only shift missed (-0.061 ns); power 21.31 mW
037,2026-12-26,aff_top,groute,1.010,0.000,,0,,,36.3,280 um strip on the 1.0 partition: global route without overflow where 260 um had not converged
038,2026-12-26,aff_top,signoff,1.175,0.000,0.095,0,0,307706,,top on run 036's partition; 4007.52 x 2211.72 um; trunks balanced by sizing; every check passed but levels (partition) and the power goal (97.28 mW against 95); extra DRC rules passed in 21 min; correlation -0.1 ps
039,2026-12-26,aff_band,signoff,0.961,0.000,0.048,0,0,415768,56.7,tree balanced from its own buffers (no balancing chains; mean arrival 1.80 ns against 2.44); every check passed but record; power 21.33 mW; port skew 0.426 ns
040,2026-12-26,aff_band,signoff,0.406,0.000,0.050,0,0,415688,56.4,clean make signoff of commit bd17594 (release 1.1); 961.92 x 1905.12 um; SIGNOFF PASS with 29 passed; power 21.33 mW; correlation +0.0 ps; seven sg13g2_buf_1 in series on the worst paths (open)
040,2026-12-26,aff_top,signoff,1.701,0.000,0.120,0,0,312683,,clean make signoff of commit bd17594 (release 1.1); 4007.52 x 2215.50 um; SIGNOFF OPEN with 29 passed (power 97.60 mW against the 95 mW goal); extra DRC rules clean; IR 0.238 %; EM 0.822 of bar; flat timing +0.406 / +0.050 ns
041,2026-12-26,aff_top,release,1.701,0.000,0.120,0,0,312683,,signoff run --release on run 040's build beside the lock: aff_band SIGNOFF PASS with 30 passed; aff_top SIGNOFF FAIL with 30 passed and the open power goal (97.60 mW against 95); hand-off 77 files; SHA256SUMS 217ae829
042,2026-12-26,aff_band,place,1.709,0.000,-0.716,,,386981,52.5,run 040's partition placed again with sg13g2_buf_1 kept out of timing-driven global placement: none left (3247 sg13g2_buf_2) for 4932 um2 more than run 040 at this stage
043,2026-12-26,aff_band,signoff,1.097,0.000,0.049,0,0,419836,56.7,clean make signoff of commit 85ad7ae (release 1.1 build; pending list emptied at 7ea9623 before the top's sign-off); read data registers clock-gated; no sg13g2_buf_1; 961.92 x 1908.90 um; SIGNOFF PASS with 29 passed; power 20.81 mW; correlation -0.8 ps
043,2026-12-26,aff_top,signoff,1.890,0.000,0.134,0,0,309464,,clean make signoff of commit 85ad7ae (release 1.1 build); counters clock-gated; 4007.52 x 2219.28 um; SIGNOFF PASS with 30 passed; power 92.63 mW; extra DRC rules clean; IR 0.218 %; EM 0.893 of bar; flat timing +1.097 / +0.049 ns; strict antenna deck 8 gates at 200.6 to 212.0
044,2026-12-26,aff_top,release,1.890,0.000,0.134,0,0,309464,,signoff run --release on run 043's build beside the lock: aff_band SIGNOFF PASS with 30 passed; aff_top SIGNOFF PASS with 31 passed; hand-off 77 files at 316faaa; SHA256SUMS 2a96b0dc
045,2026-12-26,aff_top,eco,1.823,0.000,0.134,0,0,,,lock ECO stage trials a to i on run 043's top: flag logic held beside write_lock (-6.104 ns before); unchanged nets held in repair (2 start cells resized before); trunks rerouted (6 open when kept); fill placed anew with start names; stored_lock behind the SRAM pin's buffer; sign-off tries 1 and 2 (equiv pass)
046,2026-12-26,aff_top,signoff,1.823,0.000,0.134,0,0,311583,,clean make signoff of 59dc790 (release 1.2 first build): aff_band SIGNOFF PASS 29; aff_top_eco SIGNOFF FAIL 30 passed, clocks failed on stored_lock/CLK slew 509 ps (limit 150); checks not run; 124 min
047,2026-12-26,aff_top,signoff,1.876,0.000,0.134,0,0,311569,,release 1.2 build: run 046's checkout at cc72855 (ECO stage only); aff_band SIGNOFF PASS 29; aff_top_eco SIGNOFF PASS 31; added 156 removed 7 resized 0 moved 0 rerouted 382; power 92.70 mW; IR 0.217 %; EM 0.896; own checks pass (eco-start-check after zeroing GDS dates)
048,2026-12-26,aff_top,release,1.876,0.000,0.134,0,0,311569,,signoff run --release on run 047's build beside the lock: aff_band SIGNOFF PASS with 30 passed; aff_top_eco SIGNOFF PASS with 32 passed; hand-off 77 files at 4b698ad; SHA256SUMS 77c5cd42
049,2026-12-27,aff_band,eco,1.226,0.000,0.050,0,,422233,57.0,release 1.3 partition trial: make band-gds band-views on a fresh clone of 312b30d (first mended RTL); 3665 flops; 17592 cells at synthesis
049,2026-12-27,aff_top,eco,0.011,0.000,0.132,0,,,,release 1.3 top trials 2 to 6 at global route (-0.010 -0.075 +0.003 +0.006 -0.020); trial 6 routed -0.073 and after its ECO +0.011 with 4 electrical violations; not signed off
050,2026-12-27,aff_band,signoff,1.358,0.000,0.054,0,0,426275,57.6,release 1.3 build: fresh clone of 98dd812 brought forward by git pull; partition ECO buffers bank 0's clock pins (0.692 ns slew before) and repairs their hold with 0.4 ns more; SIGNOFF OPEN with 28 passed (utilization goal 57.57 against 57); power 21.07 mW
050,2026-12-27,aff_top,signoff,0.135,0.000,0.148,0,0,327151,,release 1.3 build: two top ECO rounds (-0.035 after the first); SIGNOFF OPEN with 28 passed (clock slew 401 ps on 13 estimator pins; levels open with the partition); power 94.32 mW; leaf split tried and reverted (-0.292); EM 1.080 on one Metal1 segment; flat timing +0.135/+0.054
051,2026-12-27,aff_band,signoff,0.396,0.000,0.054,0,0,413952,55.1,release 1.4 build: fresh clone of 04fb67c brought forward by git pull; RTL 4880b38; 504 rows; SIGNOFF PASS with 29 checks (first run FAIL only on its stale utilization pending row); power 20.86 mW; EM 0.518
051,2026-12-27,aff_top,signoff,-0.246,-2.832,0.134,0,0,,,release 1.4 build: 268.8 um strip; groute reserve Metal3 0.25 Metal5 0.1 after GRT-0232; route -0.619; ECO rounds -0.487 -0.206 -0.241 (fourth RSZ-0074); first sign-off FAIL (clocks 222 ps on 3 pins); clock-leaf passes; final SIGNOFF OPEN with 29 passed (slack open); clock slew 61 ps; power 93.70 mW; EM 0.781; flat timing -0.246/+0.054
052,2026-12-27,aff_top,place,-0.198,,,,,,,trial A (8 threads): SRAM A mirrored (MY); tree +0.061; groute -0.152 (overflow 0); route -0.336; ECO stopped in round 1
052,2026-12-27,aff_top,place,-0.253,,,,,,,trial B (6 threads): A with the ten confidence and lock registers in a region east of SRAM B during global placement; tree +0.170; groute +0.035
052,2026-12-27,aff_top,place,-2.620,,,,,,,trial C (6 threads): A with the update's whole cone (3830 cells) in a region; DPL-0036 with the region kept; scattered placement with it taken off; dropped
052,2026-12-27,aff_top,place,0.220,,,,,,,trial D (1 thread to placement then 7): A with timing-driven global placement; tree +0.173; groute GRT-0232 under SRAM B; dropped
052,2026-12-27,aff_top,place,0.887,,,,,,,trial E (8 threads): B and D; tree +0.899; groute +0.244; placer's buffering used sg13g2_buf_1
052,2026-12-27,aff_top,groute,0.700,0.000,0.068,0,,,,build (F = E without sg13g2_buf_1, 8 threads): place +0.838; tree +0.901; groute +0.700 (0.464 before repair); route +0.486 hold +0.023
052,2026-12-27,aff_band,signoff,0.396,0.000,0.054,0,0,413952,55.1,partition of run 051 (stages unchanged) signed off again at 23786a3; SIGNOFF PASS with 29 checks; power 20.86 mW
052,2026-12-27,aff_top,signoff,0.143,0.000,0.151,0,0,,,top laid out again: ECO rounds -0.067 +0.115 +0.141; first sign-off FAIL on electrical only (SRAM B B_DIN[26] 0.6208 ns against 0.5952); slew-margin ECO trial dropped (+0.063, same pin); post-ECO SRAM pin pass (1 buffer); SIGNOFF PASS with 30 checks at ecec5ff; clock slew 50 ps; port skew 0.390 ns; power 93.24 mW
053,2026-12-28,aff_band,place,1.653,0.000,,,,387503,,scrubber of 116f674 (9-bit elapsed times and a shared hold count); the first form (15-bit debts, 1259c5a) placed at 394193 um2 and was replaced
053,2026-12-28,aff_band,groute,0.077,0.000,-0.093,0,,418393,55.7,partition from synthesis (16858 cells, 15543 without buffers, 3678 flops); route +0.391; ECO after +2.362 (flow)
053,2026-12-28,aff_band,signoff,0.139,0.000,0.051,0,0,421082,56.1,SIGNOFF PASS with 29 checks at efe5a7f (and at f108230 without the two new tests); power 21.09 mW; clock slew 109 ps; abstract byte-equal to run 051's
053,2026-12-28,aff_top,groute,0.749,0.000,0.024,0,,,,top from global placement on run 053's partition: place +1.204; tree +1.089; route +0.356; ECO rounds +0.603 +0.598 +0.598
053,2026-12-28,aff_top,signoff,0.598,0.000,0.150,0,0,,,SIGNOFF PASS with 30 checks at efe5a7f; clock slew 93 ps; port skew 0.408 ns; power 94.13 mW; release runs SIGNOFF PASS (30 and 31)
