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
