Release 1.1
===========

Release 1.1 of ``l2t_slice`` is commit d94cc0b: one layout closed at 6.666 ns, signed off at the 133 MHz grade (``signoff/l2t_slice.toml``), with the 150 MHz grade (``signoff/l2t_slice_150.toml``) judged on the same GDS and left open. The design files of d94cc0b are those of the release candidate 594cfe5; the commits between them changed only the documents, ``runs/signoff.csv`` and one pending row. The RTL is that of release 1.0.

Everything below was built and judged from a clean checkout of d94cc0b with an empty build folder, on four threads for every layout step.

.. image:: img/routed_release_1.1.png
   :width: 600

The routed layout of the release: the flow's picture of the final DEF (``build/flow/10_finish.png``, written by ``scripts/layout_image.tcl``), scaled to 1200 pixels wide with ImageMagick. The final DEF has the same MD5 as that of run closure-150, trial 13.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - 133 MHz
     - 150 MHz
   * - ``signoff run ... --record`` (whole run, in ``make signoff``)
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF OPEN, 25 passed; open: bench, coverage, mutants, gatesim
   * - ``signoff run ... --release``
     - SIGNOFF PASS, 30 checks passed (record compared, 21 of 21 items)
     - SIGNOFF FAIL, 26 passed; failed: bench, coverage, mutants, gatesim
   * - rows in ``runs/signoff.csv``
     - 19 figures (equal to the candidate's)
     - 19 figures, written by the whole run

The 150 MHz grade is therefore not released. All four of its failing checks stop on one run of the locked testbench, the framing run, which ``tb/pending`` lists with its cause. In that run the handshake sweep is tuned to a 7.5 ns core clock. A sweep of the run's core period with the sign-off's bench build of this commit passed at 7.5, 7.45 and 7.4 ns and failed at 7.35, 7.3, 7.2, 7.1, 7.0, 6.9 and 6.666 ns (0 refused, 40 taken). So the best period at which the grade's bench passes is 7.4 ns. Timing alone would allow about 6.32 ns: setup is +0.349 ns at 6.666 ns, limited by the match unit's paths into the object builder and from the register file. Under ``--release`` a pending row counts as a failure, which is why the 150 MHz release run ends in SIGNOFF FAIL where the whole run ends in SIGNOFF OPEN.

Steps and run times
-------------------

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - step
     - time
     - result
   * - ``make signoff``: synthesis to GDS
     - about 4 min
     - final DEF identical to that of run closure-150, trial 13 (MD5 ed71c368...)
   * - ``make signoff``: ``signoff run signoff/l2t_slice.toml --record``
     - 96 min
     - SIGNOFF PASS, DRC 0 markers (862 rules), figures recorded
   * - ``make signoff``: ``signoff run signoff/l2t_slice_150.toml --record``, beside it
     - 96 min
     - SIGNOFF OPEN (four pending rows), DRC 0 markers, figures recorded
   * - ``make signoff``: the project's own checks, beside both
     - about 60 min
     - all passed except the reset test with SDF delays at 6.666 ns (both corners)
   * - ``make signoff`` in all
     - 100 min
     - exit 2, since the 150 MHz grade is open and one own check failed
   * - ``make views check-views check-view-timing``, beside ``make signoff``
     - 14 min
     - all views of both grades built, every check passed
   * - ``signoff run signoff/l2t_slice.toml --release``, after ``make signoff``
     - 29 min
     - SIGNOFF PASS
   * - ``signoff run signoff/l2t_slice_150.toml --release``, beside it
     - 29 min
     - SIGNOFF FAIL on the pending rows
   * - CI (``.ci/run``, fresh clone of d94cc0b, empty HOME), after the release runs
     - 13 min
     - 14 of 14 steps passed

The release runs' DRC ran 590 of the kit's rules: the sign-off leaves the kit's extra rules out of a release run above 10,000 cells. The whole runs ran all 862 rules, with 0 markers at both grades.

Excerpts
--------

``signoff run signoff/l2t_slice.toml --release``::

    PASS  gatesim      18 of 18 items passed, 913 s
    PASS  mutants      2 of 2 items passed, 1309 s
    PASS  ir           2 of 2 items passed, 1571 s
    PASS  lvs          11 of 11 items passed, 1646 s
    PASS  drc          3 of 3 items passed, 1716 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS l2t_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/l2t_slice_150.toml --record``::

    OPEN  bench        12 of 13 items passed, 158 s
    OPEN  coverage     1 of 2 items passed, 220 s
    OPEN  mutants      0 of 1 items passed, 391 s
    OPEN  gatesim      16 of 18 items passed, 806 s
    PASS  slack        60 of 60 items passed, 506 s
    PASS  drc          3 of 3 items passed, 5742 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN l2t_slice_150 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/l2t_slice_150.toml --release``::

    FAIL  gatesim      16 of 18 items passed, 870 s
          fail final/test=framing: fails from seed1, seed2, seed3, ones: BENCH FAIL: commands behind a
          handshake: 0 refused, 40 taken; the sweep missed the handshake (1169203.7 ns, cycle 175398)
    SIGNOFF FAIL l2t_slice_150 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

The project's own checks
------------------------

::

    floorplan check passed                    (51.87% of the core, register file's box 13.5%)
    check-power-sources: the committed feed points equal the layout's
    scan shift: simulator exit 0, 9 of 9 chains and 7 of 7 SRAMs passed      (placed netlist)
    scan shift: simulator exit 0, 9 of 9 chains and 7 of 7 SRAMs passed      (routed netlist)
    reset simulation: simulator exit 0, 3 of 3 resets passed
    mutant proof: PASS, event_timer equal to its mutated copy from reset, induction length 80
    reset output: within 7.5 ns               (reset_to_rec_valid 3.788 ns, slow corner)
    reset sdf: core_reset slow: PASS          (7.5 ns; the synchronizer needs 0.960 ns)
    reset sdf: ring_reset slow: PASS          (7.5 ns)
    reset sdf: core_reset fast: PASS          (7.5 ns; the synchronizer needs 0.362 ns)
    reset sdf: ring_reset fast: PASS          (7.5 ns)
    reset sdf: core_reset slow: FAIL, 14 faults   (6.666 ns)
    reset sdf: ring_reset slow: PASS          (6.666 ns)
    reset sdf: core_reset fast: FAIL, 8 faults    (6.666 ns)
    reset sdf: ring_reset fast: PASS          (6.666 ns)

The reset test with SDF delays fails at 6.666 ns at both corners, on the locked testbench's core reset test. That test releases ``core_rst_n`` on a schedule of the ring clock. At 6.666 ns some releases fall inside the 2.0 ns before a ``core_clk`` edge (16 releases closer than the synchronizer's 0.960 ns at the slow corner, 6 closer than 0.362 ns at the fast corner). There the interface allows the slice to take the next edge, but the testbench expects the earlier one, and reports the event framing flag and missing records. The same test passes at 7.5 ns at both corners. The check stays in ``make signoff`` and fails it, as a listed miss of the 150 MHz grade.

Figures against the targets
---------------------------

All figures are from the whole runs of this release (``make signoff``), on one layout.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - target
     - limit
     - 133 MHz
     - 150 MHz
   * - setup, slow corner
     - 0 ns
     - +1.183 ns at 7.5 ns
     - +0.349 ns at 6.666 ns
   * - hold, fast corner
     - 0 ns
     - +0.057 ns
     - +0.057 ns
   * - latency D, event interval
     - 1,184 and 1,088 cycles
     - 1,160 and 1,088 cycles
     - 1,160 and 1,088 cycles
   * - die area
     - 2,870,000 um2
     - 2,867,772 um2
     - same layout
   * - utilization
     - 48 to 52%
     - 51.87%
     - same layout
   * - synthesized cells
     - 96,000
     - 54,505
     - same netlist
   * - static drop from the TopMetal2 crossings
     - 1% share of 3%
     - 1.36 mV (0.11%) VDD, 1.31 mV (0.11%) VSS
     - 1.53 mV (0.13%) VDD, 1.47 mV (0.12%) VSS
   * - power on the sustained workload, typical corner
     -
     - 8.24 mW
     - 9.22 mW
   * - coverage, lines and branches
     - 90%
     - 99.4%, 98.2%
     - stops on the framing run (pending)
   * - mutants, all and control
     - 85%, 70%
     - 96.7%, 100%
     - stops on the framing run (pending)
   * - DRC, LVS, antenna
     - clean
     - 0 markers, passed, passed
     - 0 markers, passed, passed

Density
-------

The sign-off does not check density ("density was not checked" in its DRC notes). The kit's density deck was run on the release GDS through the kit's own runner, first by hand and then by ``scripts/density.sh``, which ``make density`` calls (four threads, 15 min each, equal results). It fails, as expected of a block without metal fill::

    Activ      Density % = 34.25%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 26.45%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 11.01%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 15.74%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 13.11%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 13.60%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  2.21%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    AFil.g: 1 markers
    M1.j: 1 markers
    M2.j: 1 markers
    M2Fil.h: 10 markers
    ...
    TM1.c: 1 markers
    TM2.c: 1 markers
    density markers: 48 over 67 rules, runner exit 1

The chip adds fill and checks density (integration notes, section Metal fill and density). It stays a listed miss of the slice.

Not run
-------

- The kit's extra DRC rules were not run by the release runs (see above); the whole runs ran them.
