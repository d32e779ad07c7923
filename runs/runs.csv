run,level,lanes,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
synth-lanes-3,rt_part,3,synthesis,48128,,,,,,14299,synth-lanes.rst
synth-lanes-2,rt_part,2,synthesis,40399,,,,,,13441,synth-lanes.rst
synth-top-1,rt_tile,3,synthesis,16189,,,,,,2529,synth-lanes.rst
part-place-1,rt_part,3,global placement,53890,-46.0,-2887.3,-8.7,0.098,,15409,part-place.rst
part-place-2,rt_part,3,global placement,53900,-35.4,-650.9,-8.7,0.098,,15465,part-place.rst
part-place-3,rt_part,3,global placement,54095,-8.6,-143.7,-8.8,0.099,,15478,part-place.rst
part-equiv-1,rt_part,3,equivalence,,,,,,,,part-equiv.rst
part-equiv-2,rt_part,3,equivalence,,,,,,,,part-equiv.rst
check-bad-input,rt_part,3,floorplan check,,,,,,,,check-floorplan.rst
part-place-4,rt_part,3,global placement,46160,37.8,0.0,-8.7,0.099,,14482,part-place.rst
part-equiv-3,rt_part,3,equivalence,46160,,,,,,,part-equiv.rst
synth-top-2,rt_tile,,synthesis,16251,,,,,,2521,synth-lanes.rst
part-place-5,rt_part,3,global placement,46075,40.5,0.0,-8.7,0.0998,,14473,part-place.rst
synth-top-3,rt_tile,,synthesis,18502,,,,,,2738,tile-place.rst
tile-place-2,rt_tile,3,global placement,38622,-1004.4,-75448.5,-7.8,0.0993,,224518,tile-place.rst
tile-place-3,rt_tile,3,global placement,42792,-657.7,-110882.0,-8.5,0.0944,,225001,tile-place.rst
tile-place-4,rt_tile,3,global placement,43025,-766.3,-364747.1,-8.7,0.0935,,224687,tile-place.rst
tile-place-5,rt_tile,3,global placement,41587,-450.3,-55030.0,-8.5,0.0991,,224829,tile-place.rst
tile-place-6,rt_tile,3,global placement,42605,-367.1,-52621.6,-8.5,0.0988,,224945,tile-place.rst
part-cts-1,rt_part,3,clock tree,52805,14.2,0.0,14.9,,,15097,part-cts.rst
part-cts-2,rt_part,3,clock tree,51398,28.5,0.0,8.1,,,14965,part-cts.rst
part-cts-3,rt_part,3,clock tree,50310,19.4,0.0,5.5,,,14862,part-cts.rst
part-route-1,rt_part,3,detailed route,51844,24.7,0.0,6.3,0,0,14951,part-route.rst
part-finish-1,rt_part,3,final (fillers out),51844,24.7,0.0,6.3,0,0,14951,part-route.rst
synth-top-4,rt_tile,,synthesis,18677,,,,,,2771,tile-place.rst
tile-place-7,rt_tile,3,global placement,44600,-411.7,-6423.0,-8.4,0.0959,,225193,tile-place.rst
tile-place-8,rt_tile,3,global placement,41333,-231.9,-921.4,-8.5,,,224975,tile-place.rst
tile-place-9,rt_tile,3,global placement,41118,-273.0,-8343.7,-8.5,0.0961,,224934,tile-place.rst
tile-place-10,rt_tile,3,global placement,41053,-418.1,-3720.9,-8.5,0.0961,,224927,tile-place.rst
synth-top-5,rt_tile,,synthesis,15162,,,,,,2715,tile-place.rst
tile-place-11,rt_tile,3,global placement,40615,-58.5,-153.1,-8.8,0.0937,,225124,tile-place.rst
tile-place-12,rt_tile,3,global placement,40720,-367.2,-2406.6,-8.9,0.0937,,225052,tile-place.rst
synth-top-6,rt_tile,,synthesis,15163,,,,,,2722,tile-place.rst
top-equiv-1,rt_tile,,equivalence,15163,,,,,,,tile-place.rst
tile-place-13,rt_tile,3,global placement,40425,-18.5,-32.7,-8.5,0.0957,,225039,tile-place.rst
tile-place-14,rt_tile,3,global placement,40282,-25.8,-40.0,-8.5,0.0957,,224992,tile-place.rst
synth-top-7,rt_tile,,synthesis,19525,,,,,,2914,tile-place.rst
tile-place-15,rt_tile,3,global placement,42108,-8.7,-8.7,-8.5,0.0966,,225100,tile-place.rst
tile-cts-1,rt_tile,3,clock tree (stopped),,,,,,,,tile-route.rst
tile-cts-4,rt_tile,3,clock tree,45805,-737.9,-737366.2,-12.8,,,225655,tile-route.rst
tile-cts-6,rt_tile,3,clock tree,45695,-943.0,-1491325.5,-193.0,,,225405,tile-route.rst
tile-cts-7,rt_tile,3,clock tree,46557,-1059.3,-1503162.2,-246.0,,,225565,tile-route.rst
tile-route-1,rt_tile,3,global route (stopped),63215,-898.6,,-190.5,0,,,tile-route.rst
signoff-part-1,rt_part,3,sign-off (part-finish-1),51844,31.9,0.0,6.9,0,0,14951,signoff-part-1.rst
part-route-2,rt_part,3,detailed route,51851,17.6,0.0,7.0,0,0,14952,part-route.rst
part-finish-2,rt_part,3,final (fillers out),51851,17.6,0.0,7.0,0,0,14952,part-route.rst
signoff-part-2,rt_part,3,sign-off slack and electrical (part-finish-2),51851,15.1,0.0,7.5,0,0,14952,signoff-part-1.rst
tile-cts-8,rt_tile,3,clock tree (stock tree),45930,-601.1,,-116.0,,,225506,tile-route.rst
tile-cts-10,rt_tile,3,clock tree (own trunk),47074,-636.0,-267796.6,-134.2,,,225576,tile-route.rst
tile-route-2,rt_tile,3,detailed route (first pass),54146,-399.2,,-130.9,0,268129,226352,tile-route.rst
tile-route-3,rt_tile,3,detailed route (40 um band),52690,-162.7,,2.9,0,203,226420,tile-route.rst
tile-route-4,rt_tile,3,routing ECO (enable copies),58228,-89.1,-3047.2,9.9,0,0,226749,tile-route.rst
part-route-3,rt_part,3,detailed route (BUFx12f outputs),51980,11.6,0.0,5.9,0,0,14987,part-route.rst
part-finish-3,rt_part,3,final (fillers out),51980,11.6,0.0,5.9,0,0,14987,part-route.rst
signoff-part-3,rt_part,3,sign-off (part-finish-3),51980,16.5,0.0,6.6,0,0,14987,part-route.rst
part-finish-4,rt_part,3,final (reset gate; 12 ps hold margin),,19.8,0.0,-0.1,0,0,,closure-reset.rst
part-finish-5,rt_part,3,final (reset gate; 20 ps hold margin),54490,8.6,0.0,14.2,0,0,15158,closure-reset.rst
signoff-part-4,rt_part,3,sign-off (part-finish-5),54490,15.8,0.0,14.8,0,0,15158,closure-reset.rst
tile-route-5,rt_tile,3,timing ECO (clamps under their pins),57866,-39.6,-62.2,8.8,0,0,226746,closure-timing.rst
tile-route-6,rt_tile,3,timing ECO (fill gate on ready_q),57057,2.5,0.0,7.8,0,0,226805,closure-timing.rst
tile-route-7,rt_tile,3,timing ECO (far nets bounded),57290,1.8,0.0,7.7,0,0,227291,closure-timing.rst
tile-cts-14,rt_tile,3,clock tree (M7 pairs over the clock pins; stopped at the floor),,,,,,,,closure-ir.rst
tile-cts-15,rt_tile,3,clock tree (balanced at SS; trial),,,,,,,,closure-timing.rst
tile-cts-16,rt_tile,3,clock tree (SS and FF mean),,,,,,,,closure-timing.rst
tile-route-8,rt_tile,3,two-round timing ECO (final grid),60489,1.2,0.0,5.8,0,0,227530,closure-timing.rst
signoff-tile-3,rt_tile,3,sign-off (tile-route-8),60489,-12.6,,-0.7,0,0,227530,signoff-closure.rst
part-finish-6,rt_part,3,final (input pin buffers),55405,22.3,0.0,13.1,0,0,15234,closure-second-pass.rst
signoff-part-5,rt_part,3,sign-off (part-finish-6; stopped after the drop check failed at 0.502%),55405,,,,,,15234,closure-second-pass.rst
part-finish-7,rt_part,3,final (tree buffers off rail ends),55752,24.6,0.0,14.2,0,0,15273,closure-second-pass.rst
signoff-part-6,rt_part,3,sign-off (part-finish-7),55752,33.1,,15.3,0,0,15273,closure-second-pass.rst
tile-route-9,rt_tile,3,timing ECO (ports' own tap),55815,-22.8,,11.2,0,0,226971,closure-second-pass.rst
tile-route-10,rt_tile,3,timing ECO (top groups evened at SS),56183,-39.4,-8989.9,10.6,0,0,226934,closure-second-pass.rst
tile-route-11,rt_tile,3,timing ECO (ports' tap and gate delays; views changed mid-run),56639,-30.9,-104.0,-5.8,0,0,,closure-second-pass.rst
tile-route-12a,rt_tile,3,timing ECO (two taps; port registers evened by the ECO),54398,-12.9,-1234.5,10.1,0,0,226788,closure-second-pass.rst
tile-route-12b,rt_tile,3,timing ECO (hold repair keeps the setup margin),54288,-13.0,-845.7,10.1,0,0,226779,closure-second-pass.rst
tile-route-12c,rt_tile,3,timing ECO (hold cells swapped for faster ones),54482,-6.4,-63.5,10.0,0,0,226781,closure-second-pass.rst
tile-route-12d,rt_tile,3,timing ECO (three rounds),54313,-9.0,-95.7,10.1,0,0,226770,closure-second-pass.rst
tile-route-12e,rt_tile,3,timing ECO (constraints read again each round),54608,13.7,0.0,10.1,0,0,226786,closure-second-pass.rst
tile-route-12f,rt_tile,3,timing ECO (slew with test_mode free and after hold; hold uncertainty behind delayed gates),55302,6.1,0.0,9.7,0,0,226847,closure-second-pass.rst
signoff-tile-4,rt_tile,3,sign-off (tile-route-12e),54608,9.7,,-7.3,0,0,226786,closure-second-pass.rst
signoff-tile-5,rt_tile,3,sign-off slack electrical clocks only (tile-route-12f),55302,7.5,,2.1,0,0,226847,closure-second-pass.rst
tile-route-12g,rt_tile,3,port ECO (a buffer at the pin of 29 register-block inputs),55331,6.1,0.0,9.7,0,0,226850,release-1.0.rst
release-1.0,both,3,clean rebuild to GDS (part-finish-7 and tile-route-12g again; bit for bit),55331,6.1,0.0,9.7,0,0,226850,release-1.0.rst
signoff-part-7,rt_part,3,sign-off (part-finish-7; release 1.0 rebuild),55752,33.1,,15.3,0,0,15273,release-1.0.rst
signoff-tile-6,rt_tile,3,sign-off (tile-route-12g; release 1.0 rebuild; OPEN on gatesim),55331,7.5,,2.1,0,0,226850,release-1.0.rst
signoff-part-8,rt_part,3,sign-off --release (part-finish-7),55752,33.1,,15.3,0,0,15273,release-1.0.rst
signoff-part-scope,rt_part,3,"sign-off --only bench,gatesim,mutants,coverage (checks scoped to functional operation; gatesim 24 of 24)",,,,,,,,check-scope.rst
signoff-tile-scope,rt_tile,3,"sign-off --only bench,gatesim,mutants,coverage (checks scoped to functional operation; gatesim 24 of 24)",,,,,,,,check-scope.rst
release-1.1,both,3,clean rebuild to GDS at 01b6d7a (netlists bit for bit those of release 1.0),55331,6.1,0.0,9.7,0,0,226850,release-1.1.rst
signoff-part-9,rt_part,3,sign-off (release 1.1 rebuild; PASS with the lock judged),55752,33.1,,15.3,0,0,15273,release-1.1.rst
signoff-tile-7,rt_tile,3,sign-off (release 1.1 rebuild; PASS),55331,7.5,,2.1,0,0,226850,release-1.1.rst
signoff-part-10,rt_part,3,sign-off --release (release 1.1 rebuild; PASS),55752,33.1,,15.3,0,0,15273,release-1.1.rst
signoff-tile-8,rt_tile,3,sign-off --release (release 1.1 rebuild; PASS),55331,7.5,,2.1,0,0,226850,release-1.1.rst
signoff-tile-mut,rt_tile,3,"sign-off --only bench,gatesim,mutants,coverage (tests for the scoped draw's survivors; mutants 30 of 30 and 20 of 20)",,,,,,,,mutant-tests.rst
signoff-part-mut,rt_part,3,"sign-off --only bench,gatesim,mutants,coverage (tests for the scoped draw's survivors; mutants 27 of 30 and 18 of 20)",,,,,,,,mutant-tests.rst
tile-route-13,rt_tile,3,parent ECO (SLVT twins for the last cells before fill_ready and nreq_valid),55331,6.1,0.0,9.7,0,0,226850,parent-view.rst
signoff-tile-parent,rt_tile,3,"sign-off --only slack,clocks,electrical (tile-route-13)",55331,7.5,,2.1,,,226850,parent-view.rst
signoff-part-bench,rt_part,3,"sign-off --only bench,gatesim,mutants,coverage (workload case with steady misses; mutants 27 of 30 and 18 of 20)",,,,,,,,peak-load.rst
signoff-tile-bench,rt_tile,3,"sign-off --only bench,gatesim,mutants,coverage,goals (workload case with steady misses; mutants 29 of 30 and 20 of 20; goals read no die area in a partial run)",,,,,,,,peak-load.rst
signoff-part-11,rt_part,3,sign-off --record (part-finish-7; workload case with steady misses; PASS),55752,33.1,,15.3,0,0,15273,peak-load.rst
signoff-tile-power,rt_tile,3,"sign-off --only power,ir (tile-route-13 after signoff-part-11; 280.4 mW at 0.280 fills a cycle)",55331,,,,,,226850,peak-load.rst
signoff-tile-mut9,rt_tile,3,"sign-off --only bench,gatesim,mutants,coverage (misses test for change 9; mutants 30 of 30 and 20 of 20)",,,,,,,,peak-load.rst
signoff-part-mut9,rt_part,3,"sign-off --only bench,gatesim,mutants,coverage (misses test for change 9; mutants 27 of 30 and 18 of 20)",,,,,,,,peak-load.rst
release-1.2,both,3,clean rebuild to GDS at 7459846 (part-finish-7 and tile-route-13 again; bit for bit),55331,6.1,0.0,9.7,0,0,226850,release-1.2.rst
signoff-part-12,rt_part,3,sign-off --record (release 1.2 rebuild; PASS),55752,33.1,,15.3,0,0,15273,release-1.2.rst
signoff-tile-9,rt_tile,3,sign-off --record (release 1.2 rebuild; PASS; 280.4 mW at 0.280 fills a cycle),55331,7.5,,2.1,0,0,226850,release-1.2.rst
signoff-part-13,rt_part,3,sign-off --release (release 1.2 rebuild; PASS),55752,33.1,,15.3,0,0,15273,release-1.2.rst
signoff-tile-10,rt_tile,3,sign-off --release (release 1.2 rebuild; PASS),55331,7.5,,2.1,0,0,226850,release-1.2.rst
signoff-tile-faults,rt_tile,3,"sign-off --only bench,gatesim,mutants,coverage (reset reads and start length; mutants 30 of 30 and 20 of 20)",,,,,,,,bench-faults.rst
signoff-part-faults,rt_part,3,"sign-off --only bench,gatesim,mutants,coverage (reset reads and start length; mutants 27 of 30 and 18 of 20)",,,,,,,,bench-faults.rst
