Release candidate 1.1
=====================

The release candidate 1.1 of ``l2t_slice`` is commit 594cfe5: one layout closed at 6.666 ns and judged at two speed grades, 133 MHz (``signoff/l2t_slice.toml``) and 150 MHz (``signoff/l2t_slice_150.toml``). It was built and judged from a clean checkout of that commit with an empty build folder, on four threads for every layout step. The RTL is that of release 1.0.

The release procedure was not completed before the hand-off. The whole run of the 133 MHz grade ended in SIGNOFF PASS (29 checks passed; not applicable: frozen, rebuilt, levels, faults, record), and wrote its figures to ``runs/signoff.csv``. The 150 MHz run was still in DRC: it had passed all but four checks, with bench, coverage and mutants open on the rows of ``tb/pending``, and gatesim failing on the same framing run of the locked testbench on both netlists, for which a pending row was added after the candidate.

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
     - final DEF identical to that of run closure-150, trial 13 (same MD5)
   * - ``make signoff``: ``signoff run signoff/l2t_slice.toml --record``
     - 108 min
     - SIGNOFF PASS, 29 checks passed, DRC 0 markers (6455 s into the run), figures recorded
   * - ``make signoff``: ``signoff run signoff/l2t_slice_150.toml --record``, beside it
     - over 103 min, not ended
     - bench, coverage and mutants open (pending), gatesim failed on the framing run, drc still running, the rest passed
   * - ``make signoff``: the project's own checks, beside both
     - about 50 min
     - all passed except the reset test with SDF delays at 6.666 ns (both corners)
   * - ``make views check-views check-view-timing``, beside them
     - 21 min
     - all views of both grades built, every check passed
   * - ``signoff run --release`` of either configuration
     - not run
     - see below

``make signoff`` had not ended when this record was written.

The whole run of the 133 MHz grade ended::

    PASS  drc          3 of 3 items passed, 6455 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l2t_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not run
-------

``signoff run --release`` was not run for either grade. Two earlier release candidates (commits d4976fd and be5d248) ran it beside the two whole runs, and twice the machine ran out of memory and killed it (exit 137). The release commit's whole runs therefore ran without a release run beside them, and a release run after them would not have ended in time. The whole run of the 133 MHz grade runs the checks of ``--release`` and the kit's extra DRC rules besides, and none of its items is on the pending list, so its release run is expected to pass, but that is not shown. The 150 MHz grade's release run would fail on its three pending rows.

The first candidate, d4976fd, also failed CI on the negative test of the utilization window, which removed too little area once the placed layout lay at 50.1%. The second, be5d248, failed the project's reset test with SDF delays at 7.5 ns, because design repair had chained buffers along ``core_rst_n`` (run record closure-150); the commit of this release fixes both.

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

The reset test with SDF delays fails at 6.666 ns at both corners, on the locked testbench's core reset test. That test releases ``core_rst_n`` on a schedule of the ring clock, which at 6.666 ns falls inside the 2.0 ns before a ``core_clk`` edge at some releases, where the interface allows the slice to take the next edge, and the testbench expects the earlier edge. The same test passes at 7.5 ns at both corners, with the core synchronizer needing 0.960 ns of release margin at the slow corner against the interface's 2.0 ns. The check stays in ``make signoff`` and fails it, as a listed miss.

CI passed 14 of 14 steps on commit 594cfe5 from a fresh clone with an empty HOME (24 min).

Figures against the targets
---------------------------

Timing from ``signoff run --only timing`` of both configurations on the same layout (run record closure-150), the rest from the whole runs of the release candidate before their DRC check.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - target
     - limit
     - 133 MHz
     - 150 MHz
   * - setup, slow corner
     - 0 ns
     - +1.18 ns
     - +0.349 ns
   * - hold, fast corner
     - 0 ns
     - +0.057 ns
     - +0.057 ns
   * - utilization
     - 48 to 52%
     - 51.87%
     - same layout
   * - static drop from the TopMetal2 crossings
     - 1% share of 3%
     - 1.36 mV (0.11%) VDD, 1.31 mV (0.11%) VSS
     - 1.53 mV (0.13%) VDD, 1.47 mV (0.12%) VSS
   * - power on the sustained workload, sum of the instance table
     -
     - 8.24 mW
     - 9.22 mW
   * - LVS
     - pass
     - passed
     - passed
   * - DRC
     - clean
     - 0 markers
     - not ended (same GDS)
