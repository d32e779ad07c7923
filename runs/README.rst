Runs
====

``runs.csv`` lists every run that decided something, in the order they were
made; the record named in its last column tells the cause, the fix and what
was not checked. Cells count every instance the stage reports (taps, repair
buffers and SRAMs in, fillers out); area is the stage's own figure, SRAMs in.
WNS, TNS and hold are in ps. Through global placement they are taken with
ideal clocks, and overflow is the global placer's density overflow. From the
clock tree on, clocks are propagated, setup is taken at SS and hold at FF,
overflow is the global router's and DRC is the count of violations that the
detailed router leaves.

==============================  ===============================================
record                          runs
==============================  ===============================================
``synth-lanes.rst``             synthesis at two and three lanes, and the top
``part-place.rst``              the partition through global placement
``part-equiv.rst``              the placed partition against its RTL
``check-floorplan.rst``         the floorplan check seen to fail on a bad input
``tile-place.rst``              the top through global placement
``part-cts.rst``                the partition's clock tree and the SRAM clocks
``part-route.rst``              the partition's routing, finish and views
``signoff-part-1.rst``          the first whole sign-off run of the partition
``signoff-tile-1.rst``          the sign-off runs of the first full pass, both levels
``tile-drc-m4.rst``             the top's M4.S.2 markers, traced into the partition
``tile-route.rst``              the top's clock tree, routing and ECO stages
``gatesim-power-faults.rst``    the gate-level runs of ``power_faults``
``closure-reset.rst``           the reset gates and the partition's closure
``closure-timing.rst``          the top's timing and slews up to the timing ECO
``closure-ir.rst``              the top's grid and the drop by layer
``tile-cells.rst``              the top's cells by class
``signoff-closure.rst``         the sign-off runs of the first closure pass
``closure-second-pass.rst``     far-input slews, port skew, the ECO's rounds, the
                                scan shift in gate-level runs, and their sign-off
                                runs
``release-1.0.rst``             the hand-off harness fixes, the port ECO, and the
                                clean rebuild of release 1.0 with its sign-off
                                runs, own checks and hand-off package
``check-scope.rst``             the partition's checks scoped to functional
                                operation, and the gate-level runs that judged it
``release-1.1.rst``             the clean rebuild of release 1.1 with its sign-off
                                runs, own checks and hand-off package
``mutant-tests.rst``            tests for the survivors of the scoped mutant draw
``parent-view.rst``             the port budgets as a parent times them, and the
                                top's parent ECO
``peak-load.rst``               the workload window with the fill bus busy, and the
                                power and drop runs on it
``release-1.2.rst``             the clean rebuild of release 1.2 with its sign-off
                                runs, own checks and hand-off package
``bench-faults.rst``            checks for two faults at the top's crossings that
                                passed every run, and their sign-off runs
==============================  ===============================================
