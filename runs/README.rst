Runs
====

``runs.csv`` lists every run that decided something, in the order they were
made; the record named in its last column tells the cause, the fix and what
was not checked. Cells count every instance the stage reports (taps, repair
buffers and SRAMs in); area is the stage's own figure, SRAMs in. WNS, TNS and
hold are in ps, taken at placement with ideal clocks. Overflow is the global
placer's density overflow; routing has not been run, so there is no DRC
count yet.

==========================  ===============================================
record                      runs
==========================  ===============================================
``synth-lanes.rst``         synthesis at two and three lanes, and the top
``part-place.rst``          the partition through global placement
``part-equiv.rst``          the placed partition against its RTL
``check-floorplan.rst``     the floorplan check seen to fail on a bad input
``tile-place.rst``          the top through global placement
==========================  ===============================================
