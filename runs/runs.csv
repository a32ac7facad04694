run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
tile-place-1,2026-12-20,tile,place,-333.2,-150079.0,,0,,1813.9,12521,scan_enable timed at 1 GHz in the flow SDC
tile-place-2,2026-12-20,tile,place,187.8,0.0,,0,,1814.1,12521,scan_enable given the 10 ns shift period
tile-place-noabc,2026-12-20,tile,place,211.1,0.0,,0,,1782.5,12252,SYNTH_ARGS -noabc (kept)
tile-place-abc,2026-12-20,tile,place,187.6,0.0,,0,,1752.1,11920,SYNTH_ARGS empty
tile-synth-taps3,2026-12-20,tile,synth,,,,,,1296.5,9865,TAPS 3 before scan swap
tile-synth-taps4,2026-12-20,tile,synth,,,,,,1649.8,12521,TAPS 4 before scan swap
tile-synth-taps5,2026-12-20,tile,synth,,,,,,1979.8,14831,TAPS 5 before scan swap
tile-place-3,2026-12-20,tile,place,182.3,0.0,,0,,1809.4,12584,views written from this placement
tile-place-taps5,2026-12-20,tile,place,199.8,0.0,,0,,2115.1,14368,TAPS 5; SLVT 22.0%; placed utilization 50.7%; views for the top written from it
tile-cts-1,2026-12-20,tile,cts,179.6,0.0,9.4,,,2209.0,15076,LVT tree on M5 estimates; root gates two buffers from clk; skew 24.6 ps at SS
tile-route-1,2026-12-20,tile,route,132.6,0.0,10.1,0,0,2212.4,15123,global-route parasitics; router clean after 5 iterations; decap and fill before detailed route
tile-final-1,2026-12-20,tile,final,136.0,0.0,6.6,0,0,2212.4,15123,extracted; 53.0% utilization; sign-off FAIL on structure (test_mode unread) and record
tile-signoff-1,2026-12-20,tile,signoff,136.0,0.0,6.6,0,0,2212.4,14772,SIGNOFF PASS on the routed tile; power 7.16 mW; IR drop 0.30%
top-synth-taps5,2026-12-20,top,synth,,,,,,,48857,TAPS 5; ABC's adders; 44457 cells without buffers and ties; 16 dcg_tile macros
top-place-taps5,2026-12-20,top,place,-25.9,-68.9,11.8,0,,7270,50758,TAPS 5 tile views; hub routing usage 72% mean; ideal clocks
top-place-taps5b,2026-12-20,top,place,-50.8,-996.2,11.8,0,,7373,51626,same flow after a resynthesis; the worse of the two placed figures
top-synth-fa,2026-12-20,top,place,-928.5,,,,,,33922,TAPS 4 with stand-in tile views and the stock adder map; after repair_design since detailed placement stopped; cells after synthesis
top-place-1,2026-12-20,top,place,-12.8,-43.2,12.1,0,,6104,42806,TAPS 4 with an empty adder map and -noabc; repair buffers adopted into their regions
top-place-2,2026-12-20,top,place,-60.6,-4383.3,11.8,0,,7282,50914,TAPS 5; scan_enable timed at 1 ns in the flow constraints
top-place-taps5c,2026-12-20,top,place,-50.8,-996.2,11.8,0,,7373,51626,clean rebuild of the flow as it stands; same as top-place-taps5b; reset-qualified increment enable of the reduction
top-place-hubreset,2026-12-20,top,place,-52.5,-1059.2,11.9,0,,7349,51488,reset synchronizers in the hub and routed tile views; worst paths now start at cfg_step through the STEP decode to the 1040 increment registers with x1 and x2 drivers (no timing repair at placement)
top-cts-1,2026-12-20,top,cts,1.3,0.0,8.4,,,,,tree balanced to the tiles' views (top registers 402-495 ps and tile pins 217-239 ps plus 197 ps inside at SS); before repair -111.2 ps setup and -93.0 ps hold
top-route-1,2026-12-21,top,global route,-14.0,-203.5,-43.1,0,,,,"after repair at global route (96 slew and 1088 hold buffers); detailed routing left 28577 violations after its first pass, 7409 after its second and 47 from the sixth (signal to supply on M3 in the hub), then ran out of memory at 44 GB with nothing written"
clean-tile-1,2026-12-21,tile,final,136.0,0.0,6.6,0,,2212.4,15123,tile rebuilt from a clean checkout by make tile-final at 8 threads; same figures and identical views as tile-route-1
clean-top-place-1,2026-12-21,top,place,-52.5,-1059.2,11.9,0,,7349,51488,top placed from the same clean checkout on its own tile views; same figures as top-place-hubreset
idle-power-tile-1,2026-12-21,tile,power,,,,,,,,metrics-idle-power at tile level on tile-route-1: full window 9.7769 mW and idle 0.1883 mW at TT; ratio 1.93%
top-route-2,2026-12-21,top,global route,-3.7,-5.1,-1.4,0,,,,hub's M2 and M3 global-route adjustment 0.4 and 0.45; -90.8 ps and -51.7 ps before repair; 614 hold buffers; saved with its guides; detailed routing capped at ten passes not finished in this pass
tile-signoff-2,2026-12-21,tile,signoff,136.0,0.0,6.6,0,0,2212.4,14772,SIGNOFF PASS with signoff 1.6d on the same routed tile; same figures
tile-route-58,2026-12-21,tile,final,152.4,0.0,6.5,0,0,2213.2,15177,core sized from the measured 4.3% growth (scratch checkout); 58.4% routed; die 89.424 x 45.900 um; router 0 markers by the fifth pass
top-route-3,2026-12-21,top,route,,,,0,0,,,detailed route of top-route-2's saved global route: 21932 4394 3589 329 53 26 25 25 0 markers by pass; 3 h 19 min on 8 threads; peak 42.95 GB
top-final-1,2026-12-21,top,final,-44.5,-409.8,-4.8,0,0,7865.4,56195,extracted routed top with the tiles' views; every setup miss from cfg_step[1] through the STEP decode (56 ps of skew between the port-register branch and the hub's gated branch); GDS with the tile merged
idle-power-top-1,2026-12-21,top,power,,,,,,,,metrics-idle-power at top level on top-final-1: full window 202.27 mW and idle 5.995 mW at TT; ratio 2.96%
top-signoff-1,2026-12-21,top,signoff,-44.5,-409.8,-4.8,0,0,7865.4,48857,"SIGNOFF FAIL: 25 passed; failed ir (VSS 4.33%), slack, clocks (port skew 58.8 ps, pclk leaf slew 197.6 ps), electrical (112 slews at SS, scan_out[8] unbuffered); drc passed on 251 of 1254 windows; power 148.1 mW"
tile-signoff-3,2026-12-21,tile,signoff,152.4,0.0,6.5,0,0,2213.2,14772,SIGNOFF PASS with 26 groups on the 58.4% core; IR 0.24% VDD and 0.26% VSS; power 7.10 mW; record updated
tile-final-2,2026-12-21,tile,final,152.4,0.0,6.5,0,0,2213.2,15177,make tile-final at 8 threads in this checkout on a new machine (commit 195b1de) in 31 min; same figures as tile-route-58; 58.4% utilization; views for top pass 2
tile-signoff-4,2026-12-21,tile,signoff,152.4,0.0,6.5,0,0,2213.2,14772,SIGNOFF FAIL on tile-final-2: 26 passed; gatesim 0 of 18 (the regressor-valid assertion of 7b8e40f fails at the first edge from random starts before reset has acted); fixed in 3f4f8c5
tile-signoff-5,2026-12-21,tile,signoff,152.4,0.0,6.5,0,0,2213.2,14772,SIGNOFF PASS on tile-final-2 with the assertion's start condition (3f4f8c5): 26 groups; gatesim 18 of 18; IR 0.24% VDD and 0.26% VSS; 7.10 mW; --record left runs/signoff.csv unchanged
top-place-3,2026-12-21,top,place,81.8,0.0,11.9,0,,7497,52756,second pass on tile-final-2's views; STEP decode registered on the hub's branch (10417f2); hub usage 73% mean
top-cts-2,2026-12-21,top,cts,7.6,0.0,8.8,,,,,leaf clusters at most 20 um; before repair -138.7 ps setup and -128.2 ps hold; top sinks 347.6-494.4 ps and tile pins 210.6-236.4 ps at SS
top-grt-2,2026-12-21,top,global route,12.5,0.0,-21.4,0,,,,before repair; repair_design 464 buffers; hold repair on global-route parasitics found 6091 endpoints and inserted about one delay cell a second (router's overflow count over the whole die after each); stopped after 80 minutes with nothing written
top-grt-3,2026-12-21,top,global route,22.2,0.0,3.5,0,,,,hold repair on the global route's SPEF read back over placement estimates: 8032 delay cells for 6130 endpoints in minutes; 464 slew and cap buffers; 34 min at 8 threads
top-route-4,2026-12-21,top,route,,,,0,34,,,detailed route of top-grt-3 at 14 threads in 98 min: 23368 4883 4297 394 76 41 38 36 34 markers by pass; all 34 on M3 against a supply; grid-via stage removed 61 vias; peak 29.6 GB; not yet extracted or signed off
top-final-2,2026-12-21,top,final,13.4,0.0,9.8,,,8520.7,64729,make -o top-route top-final on top-route-4 in this checkout: timing met on the extraction; stopped on the supply check: the grid-via stage had taken the only via stack off two VSS rails in the strip at the right edge (76 instances without VSS)
top-final-3,2026-12-21,top,final,13.4,0.0,9.8,,2,8520.7,64729,grid-via stage keeps the last whole stack of a rail segment (276e52b): 2 stacks kept with their 2 M3 spacing markers; every check of the final stage passes; 11.4% SLVT
top-signoff-2,2026-12-21,top,signoff,13.4,0.0,9.8,,,8520.7,64729,signoff run without drc on top-final-3 (-j 6): SIGNOFF FAIL; 25 passed (slack ir gatesim lvs power 146.9 mW mutants among them); fails routing (5 M3 spacing markers against grid stacks); clocks (clock-pin slew 150.45 ps at TT against 60; 24 pins on two leaves of the code bank's gated clock); electrical (44 data pins over 320 ps at SS; worst 379.6 ps)
top-final-4,2026-12-21,top,final,13.4,0.0,9.8,,2,8520.7,64729,grid-via stage takes out both M3 vias of a stack that it breaks (4f3653a): 62 vias removed; 2 stacks kept; same timing and cells
top-signoff-3,2026-12-21,top,signoff,,,,,2,,,signoff run --only routing and lvs on top-final-4: lvs passes; routing fails on 2 M3 spacing markers; both at the 2 grid stacks that the grid-via stage kept
top-final-5,2026-12-21,top,final,13.4,0.0,9.8,,0,8520.7,64729,grid-via stage narrows the kept stacks' M3 vias to the cuts 50 nm clear of their markers (f813577): 5 and 3 cuts; no router marker left; supply check passes
top-cts-3,2026-12-21,top,cts,7.6,0.0,9.2,,,,,scratch run of cts.tcl with leaf_cluster.tcl (803b515) on top-place-3 at 4 threads: widest code-bank leaf 211.2 to 42.0 um; 1 stranded register moved to a leaf and 1 left (61 um); code-bank clock pins over 60 ps at SS 16 to 0; not the flow's thread count
tile-signoff-6,2026-12-21,tile,signoff,152.4,0.0,6.5,0,0,2213.2,14772,SIGNOFF PASS on tile-final-2: 27 passed; signoff run -j 4 in 16 minutes; started by make -n signoff in this checkout (make runs recipe lines that call make)
make-signoff-1,2026-12-21,both,signoff,,,,,,,,clean clone of 4f7cfae: tile-final and the top to global route with the figures of tile-final-2 and top-grt-3; the top's detailed route killed for memory 45 minutes in (other runs beside it); exit 2 after 2 h 24 min; not resumed
top-signoff-4,2026-12-21,top,signoff,,,,,0,,,signoff run --only routing and lvs on top-final-5: both pass (routing 6 of 6; lvs 7 of 7)
top-signoff-5,2026-12-21,top,signoff,,,,,0,,,signoff run --only drc -j 8 on top-final-5: passes (3 of 3 items) in 51 minutes; the deck ran on 231 of the die's 1152 windows; 217787 markers in 18 rules that stock blocks break too are not judged
top-grt-4,2026-12-21,top,global route,0.0,0.0,1.2,0,,,,scratch route.tcl at 6 threads on top-cts-3 (leaf regrouping): before repair +13.2 ps and -32.6 ps; 464 buffers and 8567 hold cells; not the flow's thread count
top-cts-4,2026-12-21,top,cts,7.6,0.0,9.2,,,,,scratch cts.tcl at 8 threads (the flow's count) with leaf_cluster.tcl on top-place-3: the figures of top-cts-3
top-grt-5,2026-12-21,top,global route,10.8,0.0,10.0,0,,,,scratch route.tcl at 8 threads on top-cts-4: before repair +13.2 ps and -32.6 ps (pass 2: +12.5 and -21.4); 464 buffers and 8567 hold cells for 6464 endpoints (pass 2: 8032 for 6130); what the flow at 803b515 gives
top-eco-1,2026-12-22,top,eco,,,,,,,,"scratch eco.tcl with repair_design (slew and cap margin 10%) on top-final-5 and its extraction at 4 threads: 99 buffers in 84 nets and 1 resize; pins over 320 ps 44 to 9 (three entry registers' QN nets, read on their old extraction); no setup or hold repair needed; its detailed route went over the whole die (10% of the first pass in 6 min, 26 GB) and was stopped for the clean run's route"
top-grt-7,2026-12-22,top,global route,-24.3,-456.0,-26.8,,,,,scratch fresh global route of top-grt-3's database at 4 threads to read the slews that the route stage leaves: 38 pins over 320 ps; top-signoff-2's 44 pins at 207 to 333 ps; repair_design (20% margin) put 111 buffers in 80 nets; stopped before its incremental route for the clean run's route
tile-final-3,2026-12-22,tile,final,152.4,0.0,6.5,0,0,2213.2,15177,make signoff in a clean clone of 6ea0548 (make-signoff-2): vectors and tile-final in 26 min; the tile of tile-final-2
tile-signoff-7,2026-12-22,tile,signoff,152.4,0.0,6.5,0,0,2213.2,14772,"make-signoff-2 first invocation, -j 4 beside the top's first stages: SIGNOFF PASS, 26 groups; lock not applicable in the clone"
top-place-4,2026-12-22,top,place,81.8,0.0,11.9,0,,7497,52756,make-signoff-2: synthesis and placement in 31 min; 3_place.odb byte for byte the one of top-place-3
top-cts-5,2026-12-22,top,cts,7.6,0.0,9.2,,,,,make-signoff-2: tree with leaf regrouping in 9 min; 2807 hold cells; differs from top-cts-4 only in the orientation of 5 hold buffers at the die's edges
top-grt-6,2026-12-22,top,global route,0.0,0.0,1.2,0,,,,make-signoff-2 at 8 threads in 34 min: before repair +13.2 and -32.6 ps; 464 buffers and 8567 hold cells; 10.8 ps below top-grt-5 of the same flow and thread count
top-route-5,2026-12-22,top,route,,,,0,33,,,make-signoff-2 detailed route at 14 threads: 23511 4927 4334 391 122 56 39 35 33 markers by pass (31 on M3 against a supply and 2 Recheck flags); 1 h 50 min; peak 30.1 GB; kept with markers
top-final-6,2026-12-22,top,final,8.5,0.0,5.1,,0,8541.0,65018,make-signoff-2: grid-via stage (after 824b92a; first form stopped on a Tcl error) removed 52 vias and narrowed 6 with no marker left; 11.4% SLVT; picture runs/images/dcg_top_routed_pass3.png
tile-signoff-8,2026-12-22,tile,signoff,152.4,0.0,6.5,0,0,2213.2,14772,"make-signoff-2 second invocation, -j 4 beside top-final-6: SIGNOFF PASS, 26 groups"
top-cts-6,2026-12-22,top,cts,30.2,0.0,9.2,,,,,scratch cts.tcl at 4 threads with stray sinks on any trunk buffered (02a253c) on top-place-4: 85 pclk and 1 clk sinks on 10 new leaf buffers; clock pins over 60 ps at SS on placement parasitics 41 to 1; 2711 hold cells; not the flow's thread count
top-signoff-6,2026-12-22,top,signoff,8.5,0.0,5.1,,0,8541.0,65018,"make-signoff-2: signoff run -j 8 on top-final-6 in the clean clone, 63 min: SIGNOFF FAIL; 26 passed (slack ir 2.03%/2.03% gatesim lvs routing drc on 231 of 1152 windows power 147.1 mW mutants); fails electrical (87 data pins over 320 ps at SS; worst 392.4 ps); clocks (6 pclk pins over 60 ps at TT; 80.1 ps); record (runs/signoff.csv held the first pass's figures)"
make-signoff-2,2026-12-22,both,signoff,8.5,0.0,5.1,0,0,8541.0,65018,"clean clone of 6ea0548: both levels to GDS, both sign-off runs and every project check; the grid-via stage stopped on a Tcl error after the route (3 h 41 min in); after 824b92a make signoff again in the same clone (1 h 21 min); about 5 h 5 min in all; exit 2 on top-signoff-6's misses and flat hold -4.0 ps at FF"
top-signoff-7,2026-12-22,top,signoff,8.5,0.0,5.1,,,8541.0,,signoff run --only bench size design placement parasitics power slack exceptions record --record on top-final-6 in the clone: those groups pass; 17 figures written to runs/signoff.csv
top-signoff-8,2026-12-22,top,signoff,,,,,,,,"signoff run --only routing,record --record -j 4 on top-final-6 in the clone: routing passes; wire_length_um 1.1063e+06 written to runs/signoff.csv"
tile-views-1,2026-12-22,tile,abstract,,,,,,,,tile views of tile-final-3 with the OCV correction (cc43c0e): fast view's clock-to-output arcs 432 earlier by 7.5-10.6 ps; hold checks of 286 inputs grown 11.7-13.6 ps; slow view's setup checks grown 19.7-66.1 ps
top-views-1,2026-12-22,top,sta,,,-3.0,,,,,top-final-6 timed with the views of tile-views-1: worst tile-to-hub hold at FF -3.0 ps (old views +5.1; flat -4.0); runs/closure_views.rst
top-holdshift-1,2026-12-22,top,sta,,,,,,,,"hold slack per endpoint at FF, end of the global-route stage against extraction (top-final-6): scan inputs fall by 13.1 ps at most (p99.9 10.6) and data behind tile outputs by 25.7 ps; hold cells on the worst path of each of 25,157 endpoints; runs/closure_clock_plan.rst"
top-cts-7,2026-12-22,top,cts,30.2,,8.9,,,,,"tree stage on the third pass's placement with the corrected views: before repair -142.2/-90.9 ps; 2,719 hold buffers; top sinks 347.6-457.9 ps at SS and 217.2-301.5 ps at FF"
top-cts-8,2026-12-22,top,cts,,,,,,,,tree stage with the builder's buffer distance at 40 um: top sinks 370.6-471.9 ps at SS; hold before repair -85.9 ps; not taken
top-rd-1,2026-12-22,top,cts,,,,,,,,"repair_design trials on top-cts-7's tree: -max_wire_length 60 gave 8,639 buffers, 100 gave 2,918, -slew_margin 40 -cap_margin 40 gave 1,922 on 993 nets (taken, 9329654)"
top-grt-8,2026-12-22,top,grt,-18.4,,-41.1,0,,,,"global-route stage with repair_design -max_wire_length 60 on top-cts-7: before repair -18.4/-41.1 ps, overflow 0; no progress in 10 minutes of repair (each buffer reroutes), stopped"
tile-final-4,2026-12-22,tile,final,166.0,0.0,5.5,0,0,2220.7,15144,"tile outputs driven by BUFx4 with load budgets of 40 fF (25 fF regr_valid), 9a67d16: 58.6% utilization, about 28 min"
make-signoff-3,2026-12-22,both,signoff,,,,,,,,clean clone of 6d56fea: stopped at top placement ([CRITICAL RSZ-2008] on set_max_fanout 24; removed in 0ef1199); restarted after 9329654 and stopped with the session at top synthesis
tile-final-5,2026-12-22,tile,final,166.0,0.0,5.5,0,0,2220.7,15144,make-signoff-4: clean clone of 9329654 on a new machine; the figures of tile-final-4; 28 min
tile-signoff-9,2026-12-22,tile,signoff,166.0,0.0,5.5,,,2220.7,,"make-signoff-4: signoff run -j 4 on tile-final-5: SIGNOFF FAIL, 26 groups pass, record fails on power_mw 7.5367 against 7.1035 (BUFx4 outputs, 40 fF budgets)"
tile-signoff-10,2026-12-22,tile,signoff,,,,,,,,"signoff run --only power,record --record -j 4 on tile-final-5: power_mw 7.53672 written to runs/signoff.csv"
top-place-5,2026-12-22,top,place,81.6,0.0,11.8,,,7441,52168,"make-signoff-4: synthesis and placement, 29 min"
top-cts-9,2026-12-22,top,cts,37.9,0.0,7.5,,,,,"make-signoff-4: before repair -13.3/-102.2; slew repair 1,818 buffers in 956 nets; 2,795 hold cells; top sinks 365.4-466.4 ps SS, 228.8-310.2 ps FF; 85 far sinks on 10 leaf buffers"
top-grt-9,2026-12-22,top,grt,-66.3,-3001.2,-3.4,0,,,,"make-signoff-4: before repair -8.0/-35.4; 4,613 hold cells on 3,327 endpoints; setup lost to five hold cells on the clk reset synchronizer's output (its scan hop into an entry register)"
top-route-6,2026-12-22,top,route,,,,,41,,,"make-signoff-4: 14 threads, 1 h 41 min, peak 29.5 GB; 23,347 ... 41 markers, 40 on M3 against a supply, one M2 short in u_accumulators"
top-final-7,2026-12-22,top,final,-98.9,-6821.4,0.6,,,8398.2,61859,"make-signoff-4: 76 grid vias removed, 2 narrowed; 12.8% SLVT; 7,308 hold cells; picture runs/images/dcg_top_routed_pass4.png"
top-signoff-9,2026-12-22,top,signoff,-98.9,-6821.4,0.6,,1,8398.2,61859,"make-signoff-4: signoff run -j 8, 65 min: SIGNOFF FAIL; 23 pass (clocks, ir, gatesim, drc on 231 of 1152 windows, power 153.45 mW, mutants); fails slack (setup -98.9 ps), electrical (1 pin, code[823] 352.5 ps), lvs and routing (one M2 short), levels (tile record), record"
make-signoff-4,2026-12-22,both,signoff,-98.9,-6821.4,0.6,0,1,8398.2,61859,"clean clone of 9329654, every stage from the committed files, 5 h 30 min with CI and scratch runs beside it; flat timing func setup -99.4 ps SS, hold -6.7 ps FF; scan shift, reset, SLVT (12.8% top), utilization 58.6%, idle ratio 2.81% pass"
top-place-6,2026-12-22,top,place,,,,,,,,scratch on 9329654 with scan chains stitched one clock gate at a time (70cdecb)
top-cts-10,2026-12-22,top,cts,37.2,0.0,8.0,,,,,"scratch: before repair -14.6/-101.9; 2,609 hold cells"
top-grt-10,2026-12-22,top,grt,-4.3,-31.6,3.8,0,,,,"scratch: before repair +6.3/-22.8 (TNS -208.6); 1,763 + 255 hold cells; clk setup +31.0 ps (reset synchronizer path); the stage's worst -4.3 ps is the flow-only scan_enable max_delay to the pclk register file; not routed"
handoff-1,2026-12-22,tile,handoff,,,,,,,,"make handoff-tile and handoff-check-model-tile on tile-final-5: every port group at or under flat timing but hold at code[0], +6.9 ps SS and +3.7 ps FF (fails)"
tile-final-6,2026-12-22,tile,final,166.0,0.0,5.5,0,0,2220.7,15144,"make-signoff-5: clean clone of 96ad32b on a new machine; the figures of tile-final-5; views with each output's delay tables read at the top's own load; 14 min"
tile-signoff-11,2026-12-22,tile,signoff,166.0,0.0,5.5,,,2220.7,,"make-signoff-5: signoff run -j 4 on tile-final-6: SIGNOFF FAIL, 26 groups pass, drc stopped (klayout SIGTERM in one window) with a scratch ECO and the top's run on the machine"
handoff-2,2026-12-22,tile,handoff,,,,,,,,"make handoff-tile and handoff-check-model-tile on tile-final-6 with the delay tables' loads moved: hold at code[0] still +6.9 ps SS, +3.7 ps FF (fails)"
handoff-3,2026-12-22,tile,handoff,,,,,,,,"the same after 7ec8933 (arrivals brought up to date before the clock driver's offset): PASS, outputs' hold within +1.0 ps at SS and +0.5 ps at FF; handoff-faults-tile catches 6 of 6 bad inputs"
top-place-7,2026-12-22,top,place,56.2,0.0,11.9,0,,7445.0,52145,make-signoff-5; hub routing usage 73% mean
top-cts-11,2026-12-22,top,cts,19.1,0.0,7.8,,,,,"make-signoff-5: before repair -85.5 (flow-only scan_enable bound)/-87.3; 1,844 slew buffers in 1,013 nets; 2,912 hold cells"
top-grt-11,2026-12-22,top,grt,5.0,0.0,-9.5,0,,,,"make-signoff-5: before repair -1.7/-25.2 (TNS -4,701.1); 5,318 + 301 hold cells; hold TNS -97.2 after the incremental route"
top-route-7,2026-12-22,top,route,,,,,24,,,"make-signoff-5: 14 threads, 48 min, peak 29.5 GB; 24 markers, all on M3 against a supply"
top-final-8,2026-12-22,top,final,8.6,0.0,-20.1,,0,8484.7,62984,"make-signoff-5: 44 grid vias removed, 0 markers; 12.6% SLVT; 8,180 hold cells"
top-signoff-10,2026-12-22,top,signoff,8.6,0.0,-20.1,,,8484.7,,"make-signoff-5: SIGNOFF FAIL, 25 groups pass (lvs and routing now pass); fails slack (hold -20.1 ps FF on 9 endpoints), electrical (1 pin 324 ps), levels (tile run's drc stopped), record; power 154.12 mW"
make-signoff-5,2026-12-22,both,signoff,8.6,0.0,-20.1,0,0,8484.7,62984,"clean clone of 96ad32b, every stage from the committed files, 2 h 30 min (started on 78ff68c, stopped after the tile and restarted on 96ad32b, which kept the tile; the detailed route took 48 min against 1 h 41 min in make-signoff-4); flat timing setup +8.6 ps SS, hold -20.1 ps FF; scan shift, reset, SLVT (12.6% top), utilization 58.6%, idle ratio 2.80% pass"
tile-signoff-12,2026-12-23,tile,signoff,166.0,0.0,5.5,,,2220.7,,"signoff run -j 4 on tile-final-6 in the ECO's scratch build (copy of make-signoff-5's): SIGNOFF PASS, 27 groups"
top-eco-2,2026-12-23,top,eco,9.4,0.0,11.5,,2,,,"scratch on make-signoff-5's route (7ec8933's flow): 7 slew buffers, 989 hold cells, 1,886 nets rerouted; two route sessions over the whole die (49 + 37 min, 8 threads, peak 32.6 GB); one M3 short against VDD left in the router's report, not under a grid via; first attempt killed for memory beside top-signoff-10"
top-final-9,2026-12-23,top,final,9.4,0.0,11.5,,,8557.4,63980,"scratch, from top-eco-2 through the grid-via stage (nothing to remove); 12.5% SLVT; flat timing all met: func setup +9.4 ps SS, hold +5.5 ps FF, shift hold +5.5 ps FF"
top-signoff-11,2026-12-23,top,signoff,9.4,0.0,11.5,,,8557.4,,"signoff run -j 8 on top-final-9: SIGNOFF FAIL on record only (power 154.36 mW against 147.09); 28 groups pass, slack, electrical, lvs, routing, drc (231 windows), clocks and levels among them"
top-signoff-12,2026-12-23,top,signoff,,,,,,,,"signoff run --only power,record --record -j 8 on top-final-9: power_mw written to runs/signoff.csv"
top-signoff-13,2026-12-23,top,signoff,9.4,0.0,11.5,,,8557.4,,"signoff run -j 8 on top-final-9 after the power record: SIGNOFF PASS dcg, 29 groups pass (record included); 47 min"
handoff-4,2026-12-23,both,handoff,,,,,,,,"first make handoff-top on top-final-9 (scratch, fifth pass after its ECO) and tile-final-6: top model session stopped on STA-0231 (scan_out[8]'s net named otherwise); after that fix the top model check failed on 3,513 port checks: outputs' hold +1.7 to +2.2 ps optimistic (clock driver's delay read at the design's loads), scan_out hold up to +22.3 ps (no correction: func cuts its setup)"
handoff-5,2026-12-23,both,handoff,,,,,,,,"the same databases after the driver's delay is taken at the model's pin and scan_out's setup exception lifted in the model session: check-pins PASS at both levels, model checks PASS at both levels (every output group +0.0 ps on hold), handoff-faults 11 of 11 caught; top models 1,445 s at 2 threads"
tile-final-7,2026-12-23,tile,final,166.0,0.0,5.5,0,0,2220.7,15144,"make-signoff-6: clean clone of e3faeb6; vectors and the tile to GDS in 18 min; the figures of tile-final-6"
tile-signoff-13,2026-12-23,tile,signoff,166.0,0.0,5.5,,0,2220.7,15144,"make-signoff-6: signoff run -j 4 on tile-final-7 beside the top's first stages: SIGNOFF PASS dcg_tile, 27 groups; drc on 36 of 45 windows; IR 0.40% VDD, 0.34% VSS; power 7.537 mW"
top-place-8,2026-12-23,top,place,56.2,0.0,11.9,0,,7445.0,52145,"make-signoff-6: synthesis and placement in 16 min; the figures of top-place-7"
top-cts-12,2026-12-23,top,cts,19.1,0.0,7.8,,,,,"make-signoff-6: the figures of top-cts-11; 1,844 slew buffers in 1,013 nets; 2,912 hold cells"
top-grt-12,2026-12-23,top,grt,5.0,0.0,-9.5,0,,,,"make-signoff-6: the figures of top-grt-11; 5,318 + 301 hold cells; 13 min"
top-route-8,2026-12-23,top,route,,,,,26,,,"make-signoff-6: 14 threads, 49 min, peak 29.3 GB; 26 markers, all on M3 against a supply; grid-via stage removed 46 vias, narrowed 4, 0 left; then setup +8.2 ps SS, hold -20.1 ps FF"
top-eco-3,2026-12-23,top,eco,9.1,0.0,11.5,,0,,,"make-signoff-6 (TOP_ECO=1 by default): 21 slew misses and 783 hold endpoints; 7 slew buffers and 972 hold cells, 979 cells, 1,854 nets rerouted; one route session of 51 min over the whole die (peak 30.9 GB), markers 2798, 186, 140, 1, 0; 62 min"
top-final-10,2026-12-23,top,final,9.1,0.0,11.5,,0,8556.1,63963,"make-signoff-6: grid vias after the ECO (nothing to remove), extraction, GDS; 12.5% SLVT; 9,503 cells named by hold repair (9,042 at the top of the hierarchy); at GDS 2 h 52 min after the start; picture runs/images/dcg_top_routed_pass6.png"
top-signoff-14,2026-12-23,top,signoff,9.1,0.0,11.5,,0,8556.1,63963,"make-signoff-6: signoff run -j 8 on top-final-10: SIGNOFF PASS dcg, 29 groups (record included); drc 0 on 231 of 1,152 windows (2,093 s); IR VDD 2.14%, VSS 2.35%; power 154.35 mW; clock skew 122.7 ps, slew 38.0 ps at most; port skew 77.2 ps"
make-signoff-6,2026-12-23,both,signoff,9.1,0.0,11.5,0,0,8556.1,63963,"clean clone of e3faeb6, every stage from the committed files with the ECO on, 3 h 30 min: SIGNOFF PASS at both levels and every project check passes (flat timing func +9.1 ps SS and +5.5 ps FF hold, shift +419.8/+5.5; scan shift 9 chains 41,885 flops; four-state reset; SLVT 21.2/12.5/19.4%; tile utilization 58.6%; idle 2.80%, 201.53/5.64 mW)"
handoff-6,2026-12-23,both,handoff,,,,,,,,"make handoff at 4 threads on make-signoff-6's tile-final-7 and top-final-10 (checkout e70efa4), 1,171 s: check-pins PASS at both levels (363 and 1,221 pins), model checks PASS at both levels (308 top port groups, none optimistic, outputs' hold +0.0 ps); handoff-faults 11 of 11 caught"
tile-signoff-14,2026-12-23,tile,signoff,166.0,0.0,5.5,,0,2220.7,15144,"signoff run --release -j 4 on tile-final-7 (make-signoff-6's build, signoff/pending empty), beside the DRC seeds: SIGNOFF PASS dcg_tile, 27 groups"
top-drc-seed1,2026-12-23,top,signoff,,,,,0,,,"signoff run --only drc --seed 1 -j 4 on top-final-10: drc PASS on 231 of 1,152 windows, 215,098 markers in the 18 set-aside rules not judged; 56 min beside the hand-off and the other seed"
top-drc-seed2,2026-12-23,top,signoff,,,,,0,,,"signoff run --only drc --seed 2 -j 4 on top-final-10: drc PASS on 231 of 1,152 windows, 212,886 markers in the 18 set-aside rules not judged; 57 min; with top-signoff-14 and seed 1, 419 distinct windows (runs/drc_windows.csv)"
top-signoff-15,2026-12-23,top,signoff,9.1,0.0,11.5,,0,8556.1,63963,"signoff run --release -j 4 on top-final-10 (make-signoff-6's build, signoff/pending empty): SIGNOFF PASS dcg, 29 groups; 70 min"
top-hub-0,2026-12-23,top,cts,19.1,0.0,7.8,,,,,"scratch rerun of the release tree stage (cts.tcl of e3faeb6) on make-signoff-6's placement at 4 threads: 2,912 hold cells, as the release at 8"
top-hub-1,2026-12-23,top,grt,-29.0,-496.4,-22.8,0,,,,"hub gate fed from clkbuf_1_1_0_clk (delay buffer moved) and the flow's flat-mean port reference, on make-signoff-6's placement: hub 62 ps earlier at SS; hold cells 2,569 after the tree, 6,833 after global route; setup miss from the reset synchronizer into the increments"
top-hub-2,2026-12-23,top,grt,16.4,0.0,-14.1,0,,,,"as top-hub-1 with the tiles' resets on their own inverter: hold cells 2,568 and 5,252; the stage chose its port reference before any parasitics"
top-hub-3,2026-12-23,top,grt,32.5,0.0,-21.9,0,,,,"as top-hub-2 with a copy of the delay buffer beside the gate (old one a dummy load) and the SDC read on global-route parasitics: hold cells 1,734 and 4,391 (release 2,912 and 8,531); tile pins 203.9 to 236.3 ps at SS"
top-drc-seed3,2026-12-23,top,signoff,,,,,0,,,"signoff run --only drc --seed 3 -j 4 on top-final-10: drc PASS on 231 of 1,152 windows, 213,753 markers in the 18 set-aside rules not judged; 47 min"
top-drc-seed4,2026-12-23,top,signoff,,,,,0,,,"signoff run --only drc --seed 4 -j 4 on top-final-10: drc PASS on 231 of 1,152 windows, 209,886 markers in the 18 set-aside rules not judged; 48 min"
top-drc-seed5,2026-12-23,top,signoff,,,,,0,,,"signoff run --only drc --seed 5 -j 4 on top-final-10: drc PASS on 231 of 1,152 windows, 216,247 markers in the 18 set-aside rules not judged; 47 min"
top-drc-seed6,2026-12-23,top,signoff,,,,,0,,,"signoff run --only drc --seed 6 -j 4 on top-final-10: drc PASS on 231 of 1,152 windows, 216,918 markers in the 18 set-aside rules not judged; 46 min; with top-signoff-14 and seeds 1 to 5, 623 distinct windows (runs/drc_windows.csv)"
top-drc-seed7,2026-12-23,top,signoff,,,,,0,,,"signoff run --only drc --seed 7 -j 4 on top-final-10: drc PASS on 231 of 1,152 windows, 212,952 markers in the 18 set-aside rules not judged; 42 min; with top-signoff-14 and seeds 1 to 6, 653 distinct windows (runs/drc_windows.csv)"
top-hub-3-route,2026-12-23,top,route,17.2,0.0,-8.2,0,,,,"top-hub-3 carried on by hand: detailed route 43 min at 14 threads (28 markers on M3, all removed by the grid-via stage), extraction before the ECO setup +17.2 ps SS and hold -8.2 ps FF; ECO added 1,069 hold cells, its route stopped on DRT-1231 and, retried in the same session, ended with 2,055 markers; no final database"
top-eco-5,2026-12-23,top,eco,17.2,0.0,-8.2,,3,,,"ECO in sessions of its own on top-hub-3-route's database (8 threads): repair 3.5 min, 1,069 hold cells and 5 slew buffers, 1,074 cells, 2,040 nets; route session 1 stopped on DRT-1231 after 19 min, session 2 with that register's 5 nets unrouted routed in 55 min (peak 27.7 GB), markers 2812, 236, 200, 7, 3, the router removing the 3 grid vias under the last; a second route in that session counted the same 3 shorts twice where no supply shape was left (45 min), so that pass was taken out; figures before the repair"
top-final-hub5,2026-12-23,top,final,17.1,0.0,8.2,,,8265.3,59930,"final stage and GDS of top-eco-5 (scratch, release placement and tile-final-7): 5,460 cells named by hold repair (release 9,503), 353 on the entry registers' D (4,623); 13.3% SLVT; flat timing (project script) func setup +17.1 ps SS, hold +5.5 ps FF in both modes; top clk registers 335.6 to 480.4 ps at SS; no sign-off run but clocks, slack, electrical and corners (top-signoff-hub5)"
top-signoff-hub5,2026-12-23,top,signoff,17.1,,-5.6,,,,,"signoff run --only clocks,slack,electrical,corners -j 1 on top-final-hub5: FAIL; corners pass; electrical scan_out[4] 356.5 ps at SS against 320; slack hold -5.6 ps at FF on sample_data[78] (67 endpoints, -183.6 ps in all), setup +17.1 ps; clocks port registers up to 96.3 ps from the mean of the top's own clk registers at SS (701 of 1,128 over 50 ps), 82.8 at TT, 75.9 at FF; the mean is 384.1 ps at SS over the top's 7,278 registers, not the flat 419.8 that the flow's reference assumed"
tile-final-8,2026-12-23,tile,final,166.0,0.0,5.5,0,0,2220.7,15144,"make-signoff-7: clean clone of 8fd28bf (dcg_hub_feed 1); the tile to GDS with the figures of tile-final-7"
tile-signoff-15,2026-12-23,tile,signoff,166.0,0.0,5.5,,0,2220.7,15144,"make-signoff-7: signoff run -j 4 on tile-final-8: SIGNOFF PASS dcg_tile, 27 groups"
make-signoff-7,2026-12-23,both,signoff,,,,,,,,"clean clone of 8fd28bf: vectors, tile-final and top-grt there, make signoff after a fast-forward to 93f3019 and to f619e3a during its detailed route (ECO and grid-via scripts only): tile as tile-final-8; top global route as top-hub-3 to the figure (+32.5 ps, -21.9 ps, TNS -1,781.0 ps); detailed route killed for memory at 44.5 GB in its eighth pass with top-signoff-hub5 beside it; markers by pass 23,717, 4,798, 4,113, 374, 93, 56, 54 against top-hub-3's 23,717, 4,785, 4,137, 410, 103, 42, 30; not restarted, since top-signoff-hub5 fails on the design it builds"
top-hub-4,2026-12-23,top,grt,-16.4,-310.1,-13.4,0,,,,"hub feed with the ports against at_mean_arrival as in sign-off, 5 threads: port registers 398.5 to 444.1 ps at SS on placement parasitics, mean 353.1, 1,095 over 50 ps (554 at FF); hold cells 2,939 after the tree, 6,441 after global route; setup misses on scan_enable into the register file"
top-hub-5,2026-12-23,top,grt,-48.8,-2294.6,-11.9,0,,,,"top-hub-4 with 2 of the register tree's 7 trunk delay buffers taken out: port registers 362.4 to 440.8 ps at SS, mean 349.3, 904 over (395 at FF); hold cells 2,239 / 4,847; setup misses on scan_enable into the register file"
top-hub-6,2026-12-23,top,grt,1.3,0.0,-5.5,0,,,,"top-hub-4 with 3 of 7 trunk delay buffers out: port registers 344.7 to 440.8 ps at SS, mean 347.5, 832 over (372 at FF), all of them the code bank's; hold cells 1,906 / 6,049"
top-hub-7,2026-12-23,top,cts,,,,,,,,"2 of 7 trunk delay buffers out, code bank gate fed from its leaf: port registers 358.5 to 404.0 ps at SS on placement parasitics, mean 341.1, 208 over 50 ps (61 at FF); 2,364 hold cells after the tree; its global route not read (machine replaced)"
top-hub-8,2026-12-23,top,cts,24.1,,,,,,,"3 out, code bank gate from its leaf: port registers 341.1 to 398.1 ps at SS, mean 339.3, 147 over (5 at FF); 2,103 hold cells after the tree; global route not read"
top-hub-9,2026-12-23,top,cts,,,,,,,,"4 out, code bank gate from its leaf: port registers 323.9 to 398.1 ps at SS, mean 337.6, 190 over (8 at FF); 1,914 hold cells after the tree; global route not read"
top-hub-10,2026-12-23,top,cts,7.9,,,,,,,"top-hub-8 with one more delay-buffer copy on the hub's feed: port registers 341.1 to 398.1 ps at SS, mean 354.2, none over at SS or FF (about 6 ps in hand); 2,525 hold cells after the tree; global route not read"
top-hub-11,2026-12-23,top,cts,4.4,,,,,,,"top-hub-8 with two more copies: mean 368.7 ps at SS (ports -27.6 to +29.4 ps of it) and 226.8 ps at FF (-6.2 to +33.1), none over; 2,299 hold cells after the tree; global route not read; the switch's settings"
tile-final-9,2026-12-24,tile,final,166.0,0.0,5.5,0,0,2220.7,15144,"make-signoff-8 (first start, clean clone of a8ed98d): the tile to GDS; the figures of tile-final-7"
tile-signoff-16,2026-12-24,tile,signoff,166.0,0.0,5.5,,0,2220.7,15144,"make-signoff-8: signoff run -j 4 on tile-final-9, run again at each start; the last start's log: SIGNOFF PASS dcg_tile, 27 groups"
top-cts-13,2026-12-24,top,cts,4.4,0.0,7.8,,,,,"make-signoff-8 first start: the tree of top-hub-11 to the figure (2,299 hold cells)"
top-grt-13,2026-12-24,top,grt,-47.6,-1776.4,-37.5,0,,,,"make-signoff-8 first start: +21.7/+14.0 ps at the end of the repairs on read-back parasitics, then the incremental route took the hub feed's branch net 90 um round (56.7 ps of wire at FF); stopped in detailed route"
top-cts-14,2026-12-24,top,cts,13.8,0.0,6.0,,,,,"make-signoff-8 second start (2343723): feed copies from the branch's buffer to the gate; 2,231 hold cells"
top-grt-14,2026-12-24,top,grt,14.6,0.0,-4.8,0,,,,"make-signoff-8: before repair -33.6/-23.1 ps; 4,480 hold cells on the database (release top-grt-12: 8,531); 13 min"
top-route-9,2026-12-24,top,route,,,,,46,,,"make-signoff-8: 14 threads, 39 min, peak 28.9 GB; 46 markers, 45 on M3 against a supply and one other (stage kept with markers, TOP_ROUTE_ACCEPT_MARKERS=1); then setup +18.3 ps SS, hold -3.6 ps FF"
top-eco-6,2026-12-24,top,eco,,,,,2,,,"make-signoff-8 third start (90a830d): repair_design left scan_out[4] at 367.3 ps SS; copies of the driving buffer halfway on scan_out[4], code[18], code[1], code[823]; 734 hold cells; 746 cells, 1,446 nets; one route session of 37 min (peak 27.2 GB), markers 2218, 134, 113, 4, 2, 2: an M2 short acc[751]/acc[911] and an M3 short cfg_rst_n/VDD on no grid via"
top-final-11,2026-12-24,top,final,-13.9,-216.2,8.7,,2,8246.6,59687,"make-signoff-8: flow's worst setup on scan_enable into the register file (a path that sign-off's modes hold constant); 13.4% SLVT; 5,214 hold cells by scripts/hold_cells.tcl (release 9,503), 656 on the entry registers' D (4,623); picture runs/images/dcg_top_routed_pass8.png"
top-signoff-16,2026-12-24,top,signoff,18.4,0.0,8.7,,2,8246.6,59687,"make-signoff-8: signoff run -j 8 on top-final-11: SIGNOFF FAIL dcg, 25 passed; failed routing and lvs (the two shorts), clocks (port_skew func SS 58.3 ps, 20 of 1,128 port registers over, 19 of them the read-back registers u_clk_end/ack_data at 321.4 to 329.1 ps against a mean of 379.6), record (cell area 8246.6 against 8541 recorded); electrical and slack pass; drc 0 on 231 windows; IR 2.12%; power 152.58 mW"
make-signoff-8,2026-12-24,both,signoff,18.4,0.0,5.5,0,2,8246.6,59687,"clean clone of a8ed98d with the hub feed on, restarted in the same clone at 2343723 (tree onwards) and 90a830d (ECO onwards), earlier stages kept by content hash: tile passes; top fails routing, lvs, clocks, record; project checks pass (flat func +18.4 ps SS setup, +5.5 ps FF hold; shift +412.3/+5.5; scan shift 9 chains 41,885 flops; four-state reset; SLVT 21.2/13.4/19.7%; idle 2.80%)"
top-cts-15,2026-12-24,top,cts,13.7,0.0,6.0,,,,,"make-signoff-9 (clone of b8cb6a0, tile and top placement copied from make-signoff-8's clone, same inputs by content hash): 20 read-back clock pins behind two delay buffers on 5 leaf nets; 2,240 hold cells"
top-grt-15,2026-12-24,top,grt,-14.9,-259.0,0.7,0,,,,"make-signoff-9: before repair -3.7/-23.9 ps; 1,416 more hold cells; worst setup on scan_enable into the register file (timed only by the flow, scan controls free); next group +58.8 ps"
top-route-10,2026-12-24,top,route,,,,,,,,"make-signoff-9: 14 threads, passes 23495, 4667, 4104, 348, 91, 56, 50, 50; the ninth (stubborn tiles) killed by the kernel at 44.9 GB with nothing beside it; the pass ended there"
make-signoff-9,2026-12-24,both,signoff,,,,,,,,"clone of b8cb6a0 (read-back branch, ECO marker sessions): the tile passed again (SIGNOFF PASS dcg_tile); the top stopped in detailed route for memory, so no sign-off of the top; droute.tcl now stops after iteration 7"
top-eco-7,2026-12-24,top,eco,,,,,0,,,"scratch: eco_route.tcl of 3bd7688 as the second session on make-signoff-8's repaired database (5_eco_placed.odb of top-eco-6) with the nets of its two markers unrouted (acc[751], acc[911], cfg_rst_n), 14 threads: markers 2244, 136, 112, 2, 0; 32 min, peak 29.3 GB; not taken on to extraction or sign-off"
tile-final-10,2026-12-24,tile,final,166.0,0.0,5.5,0,0,2220.7,15144,"make-signoff-10 (clean clone of 20d2a24): the tile to GDS; the figures of tile-final-9"
tile-signoff-17,2026-12-24,tile,signoff,166.0,0.0,5.5,,0,2220.7,15144,"make-signoff-10: signoff run on tile-final-10, run again at each start: SIGNOFF PASS dcg_tile, 27 groups"
top-cts-16,2026-12-24,top,cts,13.7,0.0,6.0,,,,,"make-signoff-10: 22 clock pins of u_clk_end/ack* behind 2 delay buffers on each of 6 leaf nets; 2,241 hold cells"
top-grt-16,2026-12-24,top,grt,-14.4,-254.6,-3.1,0,,,,"make-signoff-10: before repair -3.8/-26.1 ps; 1,087 more hold cells; worst setup on scan_enable into the register file (flow only); hold -3.1 ps on an entry register's scan input"
top-route-11,2026-12-24,top,route,,,,,39,,,"make-signoff-10: 14 threads, 40 min, peak 29.3 GB, 39 markers after iteration 7; grid-via stage removed 68 vias, kept 10 in 5 stacks, 0 markers left"
top-eco-8,2026-12-24,top,eco,,,,,1,,,"make-signoff-10: 9 port buffers, 799 hold cells, 815 cells, 1,579 nets; one route session of 47 min, markers 2313,147,113,4,1,1; the last (M3, VSS and u_code_bank/net19310) with no via under it in the grid-via stage"
top-final-12,2026-12-24,top,final,-1.0,-1.0,0.2,,1,8255.1,59772,"make-signoff-10 first start: setup miss u_reduction g_entry[54] entry_neg[3] to sum[5] (launch leaf 73 ps later than capture leaf); 13.3% SLVT"
top-signoff-17,2026-12-24,top,signoff,-1.0,-1.0,0.2,,1,8255.1,59772,"make-signoff-10 first start: SIGNOFF FAIL dcg, 26 passed (clocks, lvs, electrical now pass); failed slack (-1.04 ps SS func, 1 endpoint), routing (M3 spacing VSS/u_code_bank/net19310) and record (cell area 8,255.1 vs 8,541); flat func SS -1.0 ps, FF hold +5.5 ps; IR and power pass"
top-eco-9,2026-12-24,top,eco,,,,,0,,,"make-signoff-10 second start (1b22ac0): ECO and route repeated top-eco-8 to the marker; the grid-via stage removed the M2-M3 via within M3's spacing of it (0 left); eco_vt.tcl swapped u_reduction/_29518_ AO31x2 L to SL, setup -1.0 to +6.5 ps, hold +0.2 ps; but wrote its database after extraction (router patches dropped)"
top-signoff-18,2026-12-24,top,signoff,6.5,0.0,0.2,,,8255.1,59772,"make-signoff-10 second start: GDS step stopped on KLayout warnings; SIGNOFF FAIL dcg on routing (7,328 corner-spacing markers), drc, lvs (10 database shapes missing from the GDS) and record; slack passed; fixed in 5c991b6 (swaps made without extraction)"
top-final-13,2026-12-24,top,final,6.5,0.0,0.2,,0,8255.1,59772,"make-signoff-10 third start (5c991b6): eco_vt_apply.tcl made the swap of top-eco-9 without extraction; GDS log clean"
make-signoff-10,2026-12-24,both,signoff,,,,,,,,"clean clone of 20d2a24, restarted at 1b22ac0 and 5c991b6 in the same clone: the tile passed at each start; the top's third sign-off run was cut by the machine's replacement, so no verdict on the top"
tile-final-11,2026-12-24,tile,final,166.0,0.0,5.5,0,0,2220.7,15144,"make-signoff-11 (clean clone of 8b04885): the tile to GDS; the figures of tile-final-10"
tile-signoff-18,2026-12-24,tile,signoff,166.0,0.0,5.5,,0,2220.7,15144,"make-signoff-11: signoff run on tile-final-11: SIGNOFF PASS dcg_tile, 27 groups"
top-cts-17,2026-12-24,top,cts,13.7,0.0,6.0,,,,,"make-signoff-11: the tree of top-cts-16 again; 2,241 hold cells"
top-grt-17,2026-12-24,top,grt,-14.4,-254.6,-3.1,0,,,,"make-signoff-11: the figures of top-grt-16 again; 807 and 280 more hold cells; worst setup on scan_enable into the register file (flow only)"
top-route-12,2026-12-24,top,route,,,,,39,,,"make-signoff-11: violations 22659, 4859, 4169, 316, 86, 42, 39, 39, all 39 on M3 against a supply; grid-via stage removed 68 vias, kept 10 in 5 stacks, 0 markers left"
top-eco-10,2026-12-24,top,eco,-1.0,-1.0,-0.4,,0,,,"make-signoff-11: 9 port buffers, 795 hold cells, 811 cells, 1,570 nets (top-eco-8: 815 and 1,579); route markers 2281, 143, 112, 5, 0; eco_vt swapped u_reduction/_29518_ to SLVT, setup -1.0 to +6.6 ps; hold -0.4 ps at FF left (u_code_bank/code[278] from a tile's code[16])"
top-final-14,2026-12-24,top,final,6.6,0.0,-0.4,,0,8254.8,59768,"make-signoff-11 first start: hold -0.4 ps at FF by the views; flat timing met it (+5.5 ps at FF); 13.3% SLVT; GDS log clean"
top-signoff-19,2026-12-24,top,signoff,6.6,0.0,-0.4,,0,8254.8,59768,"make-signoff-11 first start: SIGNOFF FAIL dcg, 27 groups passed (routing, lvs, drc, clocks, electrical, ir, power among them); failed slack (hold -0.43 ps at FF in both modes, 1 of 16,988 endpoints) and record (cell area 8,254.8 vs 8,541); every project check passed"
top-eco-11,2026-12-24,top,eco,6.6,0.0,3.8,,0,,,"make-signoff-11 second start (2cebe50): eco_vt.tcl with hold swaps: clkbuf_leaf_2_clk (above the code bank's gate) BUFx16f L to SL, hold -0.4 to +3.8 ps at FF, setup +6.6 ps kept; 2 swaps"
top-final-15,2026-12-24,top,final,6.6,0.0,3.8,,0,8254.8,59768,"make-signoff-11 second start: 5,279 hold cells (scripts/hold_cells.tcl; release 9,503), 673 of them on the entry registers' D pins; 13.3% SLVT; GDS log clean"
top-record-1,2026-12-24,top,signoff,6.6,0.0,3.8,,,8254.8,59768,"make-signoff-11: signoff run --only bench,size,placement,routing,power,slack,sdc,constrained,exceptions --record on top-final-15: SIGNOFF PARTIAL, 9 groups passed; wrote runs/signoff.csv (a5287f1)"
tile-signoff-19,2026-12-24,tile,signoff,166.0,0.0,5.5,,0,2220.7,15144,"make-signoff-11 second start (a5287f1): SIGNOFF PASS dcg_tile, 27 groups"
top-signoff-20,2026-12-24,top,signoff,6.6,0.0,3.8,,0,8254.8,59768,"make-signoff-11 second start: SIGNOFF PASS dcg, 29 groups, record included; IR VDD 2.12% VSS 2.13%; power 152.7 mW"
handoff-7,2026-12-24,both,handoff,,,,,,,,"make handoff at 4 threads on tile-final-11 and top-final-15 (a5287f1), 1,434 s: check-pins PASS (363 and 1,221 pins), model checks PASS at both levels; handoff-faults not run"
make-signoff-11,2026-12-24,both,signoff,6.6,0.0,3.8,,0,8254.8,59768,"clean clone of 8b04885, restarted at a5287f1 in the same clone after the hold swap (2cebe50) and the --record run: SIGNOFF PASS dcg_tile and dcg; every project check passed (flat timing, scan shift, reset, SLVT 13.3%, utilization, idle 2.86%); 5,279 hold cells"
tile-signoff-20,2026-12-24,tile,signoff,166.0,0.0,5.5,,0,2220.7,15144,"signoff run --release on tile-final-11 (make-signoff-11's clone, 2 cores): SIGNOFF PASS dcg_tile, 27 groups"
top-signoff-21,2026-12-24,top,signoff,6.6,0.0,3.8,,0,8254.8,59768,"signoff run --release on top-final-15 (make-signoff-11's clone, 6 cores): SIGNOFF PASS dcg, 29 groups, record included"
reset-order-1,2026-12-25,top,rtl,,,,,,,,"tb/dcg_reset_order_tb.sv on the RTL of e822e98 (before req_clear), Icarus, 21 cases (request toggle delayed 0 to 900 ps in 150 ps steps, synchronized presetn 0 to 600 ps in 300 ps steps), pclk 10 ns: 20 broken rules; with the reset undelayed and the toggle 300 to 900 ps late the clk end acted twice after the pulse and ACC[5] read 0x00100 in place of what adaptation had learned"
reset-order-2,2026-12-25,top,rtl,,,,,,,,"the same bench on 04cff61 (req_clear): 21 of 21 cases pass, 220 s"
reset-order-3,2026-12-25,top,rtl,,,,,,,,"make check-reset-order on a729fd7: 8 cases at pclk 10 ns and 8 at 5 ns pass (79 and 76 s side by side); make check-reset-order-faults: the clk end without req_clear caught in 3 of 8 cases ('with no new request')"
top-bench-fix,2026-12-25,top,signoff,,,,,,,,"signoff run --only design,bench,coverage on the RTL of 04cff61: design, bench (13 items) and coverage pass"
top-mutants-fix,2026-12-25,top,signoff,,,,,,,,"signoff run --only mutants,crossings,rtl,structure on 04cff61 (RTL only, no layout): mutants PASS, 497 s, the four survivors of the earlier top runs (clock gate test enable, req_write enable, read_sel setup condition, history_valid clear in tile 14); rtl, structure and crossings could not run without the layout"
tile-final-12,2026-12-25,tile,final,166.0,0.0,5.5,0,0,2220.7,15144,"make-signoff-12 (clean clone of e822e98 with the RTL of 04cff61, then a729fd7): the tile to GDS; the figures of tile-final-11; router 4961, 416, 249, 6, 1, 1, 0"
top-cts-18,2026-12-25,top,cts,10.6,0.0,4.2,,,,,"make-signoff-12 (04cff61 RTL): 2,175 hold cells (the database counts 2,175, as the log says)"
top-grt-18,2026-12-25,top,grt,-8.1,-133.2,-2.3,0,,,,"make-signoff-12: the log reports 390 and 290 hold cells but 2,121 appear in the database (hold16628 to hold18750); worst setup on scan_enable into the register file (flow only)"
top-route-13,2026-12-25,top,route,,,,,37,,,"make-signoff-12: violations 22657, 4359, 3638, 361, 58, 38, 37, 37 in 36 min, all 37 on M3 against a supply; grid-via stage removed 70 vias, 0 markers left"
top-eco-12,2026-12-25,top,eco,13.1,0.0,11.2,,0,,,"make-signoff-12: before repair setup -4.0 ps, hold -10.5 ps; 800 hold cells (658 endpoints), 814 cells, 1,544 nets; route markers 103, 87, 4, 4, 0; eco_vt: 0 swaps"
top-final-16,2026-12-25,top,final,13.1,0.0,11.2,,0,8045.9,57950,"make-signoff-12 first start: 5,096 hold cells (2,175 + 2,121 + 800); 13.9% SLVT; picture runs/images/dcg_top_routed_pass12.png"
tile-signoff-21,2026-12-25,tile,signoff,166.0,0.0,5.5,,0,2220.7,15144,"make-signoff-12 first start: SIGNOFF PASS dcg_tile, 27 groups"
top-signoff-22,2026-12-25,top,signoff,13.1,0.0,11.2,,0,8045.9,57950,"make-signoff-12 first start: SIGNOFF FAIL, 28 groups passed, record failed on cell area (8,045.9 against 8,254.9) and synth_cells (49,171 against 50,770) recorded from make-signoff-11's RTL; project checks all passed (flat func SS +13.1, hold FF +5.5; idle 2.94%)"
top-synth-old,2026-12-25,top,synth,,,,,,,50786,"scratch: make top-synth of e822e98 (before req_clear) on this machine: 50,786 instances in 1_synth.v against 49,187 for 04cff61; ABC maps the whole top differently (AND2 -222, NAND2 -213, XNOR2 -183, XOR2 -141 among others)"
top-record-2,2026-12-25,top,signoff,13.1,0.0,11.2,,,8045.9,57950,"make-signoff-12: signoff run --only bench,size,placement,routing,power,slack,sdc,constrained,exceptions --record on top-final-16: SIGNOFF PARTIAL, 9 groups passed; wrote runs/signoff.csv"
