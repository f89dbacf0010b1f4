Run records
===========

One row for each run that decided something. Slacks are in ns at the slow corner (1.08 V, 125 C) with 5% derates and 225 ps setup uncertainty. Placed figures use ideal clocks and placement parasitics. "Area" is the standard-cell and macro area over the core. Records of single runs are in the files named in the first column.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 9 10 9 8 18

   * - run (record)
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - synthesis at 8 lanes (synthesis-lanes)
     - synthesis
     - +0.14 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 55,785 cells, 1.228 mm2
   * - synthesis at 4 lanes (synthesis-lanes)
     - synthesis
     - met (estimate)
     - 0
     - not run
     - not run
     - not run
     - 53,315 cells, 1.190 mm2
   * - placement at 4 lanes (placement-lanes4)
     - detailed placement
     - -0.27 before repair, +0.93 after
     - 0 after repair
     - -0.30 (ideal clocks)
     - not run
     - not run
     - 1.361 mm2, 46.5% of 2.927 mm2
   * - bench and mutants (bench-bringup)
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - bench 9 of 9 runs pass; mutants 20 of 30
   * - first full pass (first-full-pass)
     - sign-off, FAIL (4 checks)
     - +0.694
     - 0
     - +0.077 (fast)
     - 1 track
     - 0
     - 1.061 mm2 cells, 48.2%
   * - frozen RTL (signoff-frozen)
     - sign-off, PASS
     - +0.411
     - 0
     - +0.096 (fast)
     - 8 tracks over reduced capacity
     - 0
     - 1.072 mm2 cells, 48.6%
   * - review cases, changed RTL (review-cases)
     - sign-off, PASS
     - +0.828
     - 0
     - +0.094 (fast)
     - 2 edges over reduced capacity
     - 0
     - 1.064 mm2 cells, 48.3%
   * - first layout at the fixed outline, new power grid (fixed-outline)
     - sign-off checks slack, clocks, grid, routing, antenna, power, ir
     - +0.866
     - 0
     - +0.089 (fast)
     - 1 track
     - not run
     - 1.064 mm2 cells, 49.75%
   * - old TopMetal1 straps on the fixed outline, for comparison (fixed-outline)
     - global route
     - +0.35 (flow's estimate)
     - 0
     - +0.07 (flow's estimate)
     - 1 edge on Metal2
     - not run
     - 2,277,531 routing resources against 2,482,495
   * - reset tests with SDF delays, old outline (reset-delays)
     - netlist simulation, FAIL at the slow corner
     -
     -
     -
     -
     -
     - ``core_reset`` failed: ``rec_valid`` 7.83 ns after ``core_rst_n``, a late release taken one edge later
   * - fixed outline, record port changed (fixed-outline)
     - sign-off, PASS
     - +0.809
     - 0
     - +0.087 (fast)
     - 2 edges (Metal3, Metal5)
     - 0
     - 1.075 mm2 cells, 50.15%
   * - release 1.0, commit 8f3eaaf, clean checkout (release-1.0)
     - sign-off and release run, PASS
     - +0.809
     - 0
     - +0.087 (fast)
     - 2 edges (Metal3, Metal5)
     - 0
     - 1.075 mm2 cells, 50.1%
   * - trials at 6.666 ns, floorplan of release 1.0 to the committed flow (closure-150)
     - global route, twelve trials
     - +0.025 to +0.386 at 6.666 ns (flow's estimate after repair)
     - 0
     - +0.10 (flow's estimate)
     - 1 to 15 tracks
     - not run
     - 51.79% to 53.78%
   * - layout closed at 6.666 ns, commit 5046af3 (closure-150)
     - sign-off checks of the timing group, both grades; reset test with SDF delays FAIL
     - +0.351 at 6.666 ns, +1.186 at 7.5 ns
     - 0
     - +0.086 (fast)
     - 2 tracks
     - 0
     - 1.125 mm2 cells, 51.91%; the core synchronizer needs 3.27 ns of release margin
   * - layout closed at 6.666 ns, commit 594cfe5 (closure-150)
     - sign-off checks of the timing group, both grades
     - +0.349 at 6.666 ns, +1.18 at 7.5 ns
     - 0
     - +0.057 (fast)
     - 1 track
     - 0
     - 1.124 mm2 cells, 51.87%
   * - ECO stage on damaged copies of the layout closed at 6.666 ns (eco-repair)
     - ECO and detailed route
     - -2.389 to +0.046 (far load), -0.415 to +0.079 (weak drivers)
     - 0 after
     - -0.272 to +0.064 (late clock)
     -
     - 0
     - 9 buffers, 15 hold cells
   * - release 1.1, commit d94cc0b, clean checkout (release-1.1)
     - sign-off and release run of both grades: 133 MHz PASS, 150 MHz OPEN (release run FAIL on the pending rows)
     - +1.183 at 7.5 ns, +0.349 at 6.666 ns
     - 0
     - +0.057 (fast)
     - 1 track
     - 0
     - 1.124 mm2 cells, 51.87%
   * - revised testbench, commit 0d16cdc, release 1.1 layout (testbench-grades)
     - whole sign-off of both grades: 133 MHz PASS, 150 MHz PASS; own checks all passed; release runs (commit c986cc9) PASS at both grades
     - +1.183 at 7.5 ns, +0.349 at 6.666 ns
     - 0
     - +0.057 (fast)
     - 1 track
     - 0
     - 1.124 mm2 cells, 51.87%
   * - release 1.2, commit 80729a9, clean checkout (release-1.2)
     - sign-off and release run of both grades: 133 MHz PASS, 150 MHz PASS; own checks all passed
     - +1.183 at 7.5 ns, +0.349 at 6.666 ns
     - 0
     - +0.057 (fast)
     - 1 track
     - 0
     - 1.124 mm2 cells, 51.87%
   * - release 1.3, commit e931ff6, clean checkout, filled layout (release-1.3)
     - sign-off and release run of both grades: 133 MHz PASS, 150 MHz PASS; own checks all passed; density passes on the slice's layers
     - +1.183 at 7.5 ns, +0.349 at 6.666 ns (fill not extracted; -0.065 with it in the project's timing)
     - 0
     - +0.057 (fast)
     - 1 track
     - 0
     - 1.124 mm2 cells, 51.87%
   * - release 1.3.1, commit 0e5f662, clean checkout, release 1.3's layout, sign-off on the kit's Liberty (release-1.3.1)
     - ``make signoff`` exit 0 (both grades PASS, own checks all passed); release run of both grades PASS
     - +1.020 at 7.5 ns, +0.186 at 6.666 ns (fill not extracted; -0.065 with it in the project's timing)
     - 0
     - +0.031 (fast)
     - 1 track
     - 0
     - 1.124 mm2 cells, 51.87%
   * - mended ring bridge, first layout of the new netlist, working checkout (release-1.4)
     - ``signoff run --only slack,electrical`` of both grades: slack PASS, electrical FAIL (one pin, 0.601 against 0.59 ns, at the end of 647 um of wire)
     - +1.131 at 7.5 ns, +0.297 at 6.666 ns
     - 0
     - +0.052 (fast)
     - 3 tracks
     - 0
     - 1.123 mm2 cells, 51.84%
   * - release 1.4, commit af52a90, clean checkout, new layout of the mended ring bridge (release-1.4)
     - ``make signoff`` exit 0 (both grades PASS, own checks all passed); release run of both grades PASS
     - +1.131 at 7.5 ns, +0.297 at 6.666 ns (fill not extracted; -0.057 with it in the project's timing)
     - 0
     - +0.052 (fast)
     - 3 tracks
     - 0
     - 1.123 mm2 cells, 51.84%
   * - clock nets within the 0.25 ns clock-path limit, layouts of the working checkout (release-1.4.1)
     - ``signoff run --only slack,electrical`` of both grades PASS; worst clock pin 0.222 ns at the slow corner (0.303 ns in release 1.4's layout, on the flow's extraction)
     - +1.217 at 7.5 ns, +0.383 at 6.666 ns
     - 0
     - +0.038 (fast)
     - 2 tracks
     - 0
     - 1.125 mm2 cells, 51.92%
   * - release 1.4.1, commit 249cb25, clean checkout, release 1.4's netlist laid out anew from the clock tree on (release-1.4.1)
     - ``make signoff`` exit 0 (both grades PASS, own checks all passed); release run of both grades PASS
     - +1.217 at 7.5 ns, +0.383 at 6.666 ns (fill not extracted; -0.092 with it in the project's timing)
     - 0
     - +0.038 (fast)
     - 2 tracks
     - 0
     - 1.125 mm2 cells, 51.92%
