Release 1.3.1
=============

Release 1.3.1 of ``l2t_slice`` is commit 0e5f662: the layout and GDS of release 1.3 (commit e931ff6), signed off at the 133 MHz grade (``signoff/l2t_slice.toml``) and at the 150 MHz grade (``signoff/l2t_slice_150.toml``) with the sign-off reading the kit's own Liberty of the standard cells. The RTL, the locked testbench, the model, the limits, the constraints and every flow script are release 1.3's. Against e931ff6 the commit changes two things that the build reads:

- ``make signoff`` runs the two grades' whole sign-off runs one after the other, with the project's own checks beside the first (commit 416a53f). At release 1.3 the two whole runs side by side ran out of the machine's 47 GB in both tries.
- The sign-off configuration names the kit's standard-cell Liberty (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision 0.1.4) for each of its three corners (commit 0e5f662; specification, section Cell library). Until then the sign-off read the OpenROAD flow's platform copy of the library, revision 0.1.3, while synthesis, the flow, the project's own timing and the hand-off views read revision 0.1.4.

The other commits between the two (cad616b, beac6e0, 884cbdb) hold release 1.3's record rows, run record and documents.

.. image:: img/routed_release_1.3.png
   :width: 600

The routed and filled layout, release 1.3's picture (``img/routed_release_1.3.png``): the flow's picture of the final DEF that ``make signoff`` wrote on this clone (``build/flow/10_finish.png``) has the same MD5 as run release-1.3's (199b9294dada264256de70063d592f1f), so the committed, scaled copy stands for both.

Everything below was built and judged from a fresh clone of 0e5f662 with ``build/`` linked to a new, empty folder under ``/var/cache``, on four threads for every layout step; CI ran on a second fresh clone of the same commit.

Why the Liberty changed
-----------------------

Release 1.3's README listed a gap between the project's own timing and the sign-off's on the same layout without fill: +0.186 against +0.349 ns of setup at 150 MHz, +1.020 against +1.183 ns at 133 MHz, with its cause not traced. The sign-off's timing script of run release-1.3 (``timing/func/slow_1p08V_125C/sta.tcl`` in its output folder) showed that it reads ``/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib``, whose header gives revision 0.1.3, and the project's scripts read the kit's file of the same name, revision 0.1.4. At the slow corner the two differ in 1,834 lines of table values (526 of delay, 623 of output transition, 14 of setup and hold constraint and 671 of internal power, counted by a short Python comparison of the two files that is not committed) and in the pins' capacitance ranges. The project's routed-path script (``scripts/routed_paths.tcl``) was run by hand on release 1.3's routed netlist, func mode, slow corner, 150 MHz, with each library and with each set of parasitics:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - parasitics
     - Liberty 0.1.3 (the flow platform's)
     - Liberty 0.1.4 (the kit's)
   * - the sign-off's SPEF of run release-1.3
     - +0.349 ns
     - +0.186 ns
   * - the project's extraction without fill (``make fill-timing``)
     - +0.349 ns
     - +0.186 ns
   * - the project's extraction with each fill shape as grounded metal
     - +0.287 ns
     - +0.121 ns

The two extractions give the same slack, so the whole gap was the Liberty revision. ``signoff run --only slack,electrical`` of the 150 MHz grade on release 1.3's layout, with the kit's Liberty named for the three corners in a configuration made for the trial and not committed, then read setup +0.186 ns and hold +0.031 ns (against +0.349 and +0.057 ns) and passed 60 of 60 slack and 28 of 28 electrical items. The sign-off now judges the library that the flow closed on and that the hand-off models are written from. The SRAMs' Liberty is the same in both places, apart from the form of one capacitance limit.

Lock
----

On the fresh clone, before any run::

    $ signoff lock
    LOCK PASS

``tb/pending`` is empty.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - 133 MHz
     - 150 MHz
   * - ``make signoff``: ``signoff run ... --record`` (whole run)
     - SIGNOFF PASS, 29 checks passed, DRC 0 markers (862 rules)
     - SIGNOFF PASS, 29 checks passed, DRC 0 markers (862 rules)
   * - ``make signoff``: own checks
     - all passed
     - (one run for both grades)
   * - ``make signoff``, in all
     - exit 0, both grades SIGNOFF PASS, every own check passed
     -
   * - ``signoff run ... --release``
     - SIGNOFF PASS, 30 checks passed (record compared, 21 of 21 items)
     - SIGNOFF PASS, 30 checks passed (record compared, 21 of 21 items)
   * - CI, fresh clone of 0e5f662, empty HOME
     - 15 of 15 steps passed
     -

Steps and run times
-------------------

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - step
     - time
     - result
   * - ``make signoff``: synthesis to GDS, with the fill stage
     - 2.4 min
     - final DEF MD5 41e52601f78a5ca9c14fe67a7f1919b8, release 1.3's; the GDS differs from release 1.3's only in the writer's dates (``strmcmp`` finds no difference)
   * - ``make signoff``: ``signoff run signoff/l2t_slice.toml --record``
     - 67 min
     - SIGNOFF PASS, 29 checks
   * - ``make signoff``: the project's own checks, beside the 133 MHz run
     - about 23 min
     - all passed
   * - ``make signoff``: ``signoff run signoff/l2t_slice_150.toml --record``, after the 133 MHz run
     - 68 min
     - SIGNOFF PASS, 29 checks passed, DRC 0 markers (862 rules)
   * - ``make signoff`` in all
     - 137 min
     - exit 0, both grades SIGNOFF PASS, every own check passed
   * - CI (``.ci/run``, second fresh clone of 0e5f662, ``env -i PATH=$PATH HOME=/nonexistent-empty``), beside the 150 MHz whole run
     - 10.1 min
     - 15 of 15 steps passed
   * - ``signoff run signoff/l2t_slice.toml --release``, after ``make signoff``
     - 26.6 min
     - SIGNOFF PASS, 30 checks passed (record compared, 21 of 21 items)
   * - ``signoff run signoff/l2t_slice_150.toml --release``, after the 133 MHz release run
     - 26.3 min
     - SIGNOFF PASS, 30 checks passed (record compared, 21 of 21 items)

The machine's memory in use (``free``, without the page cache) was sampled every 20 s during ``make signoff``. It peaked at 27.1 GB 13 min into the 133 MHz whole run, with the own checks beside it, and at 26.9 GB 12 min into the 150 MHz whole run, with nothing beside it. One whole run on the filled layout thus takes about 27 GB at its peak, and two side by side need more than the machine's 47 GB, as release 1.3 found. The release runs ran one after the other, after ``make signoff``.

The commands, from the fresh clone, with ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set as ``.ci/run`` sets them::

    signoff lock
    make signoff
    signoff run signoff/l2t_slice.toml --release --out build/release/l2t_slice
    signoff run signoff/l2t_slice_150.toml --release --out build/release/l2t_slice_150

``make signoff``, the verdict lines of its own checks and of the two grades, picked from its log in order (the floorplan, scan shift on the placed and the routed netlist, reset simulation, mutant proof, ``rec_valid`` after a core reset, the reset tests with SDF delays at 133 and then 150 MHz, and the grades)::

    floorplan check passed
    scan shift: simulator exit 0, 9 of 9 chains and 7 of 7 SRAMs passed
    scan shift: simulator exit 0, 9 of 9 chains and 7 of 7 SRAMs passed
    reset simulation: simulator exit 0, 3 of 3 resets passed
    mutant proof: PASS, event_timer equal to its mutated copy from reset, induction length 80
    reset_to_rec_valid 3.949 ns
    reset output: within 7.5 ns
    reset sdf: core_reset slow: PASS
    reset sdf: ring_reset slow: PASS
    reset sdf: core_reset fast: PASS
    reset sdf: ring_reset fast: PASS
    reset sdf: core_reset slow: PASS
    reset sdf: ring_reset slow: PASS
    reset sdf: core_reset fast: PASS
    reset sdf: ring_reset fast: PASS
    l2t_slice: SIGNOFF PASS l2t_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    l2t_slice_150: SIGNOFF PASS l2t_slice_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    real    137m20.808s

The 133 MHz whole run (``build/signoff/l2t_slice.log``)::

    PASS  bench        13 of 13 items passed, 81 s
    PASS  coverage     3 of 3 items passed, 203 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  electrical   28 of 28 items passed, 286 s
    PASS  slack        60 of 60 items passed, 304 s
    PASS  gatesim      18 of 18 items passed, 513 s
    PASS  mutants      2 of 2 items passed, 591 s
    PASS  power        4 of 4 items passed, 632 s
    PASS  lvs          11 of 11 items passed, 1133 s
    PASS  ir           2 of 2 items passed, 1206 s
    PASS  routing      6 of 6 items passed, 1413 s
    PASS  drc          3 of 3 items passed, 4024 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=8.3584 period_ns=7.5 setup_slack_ns=1.0203 hold_slack_ns=0.031261 timed_endpoints=64151 ...
    SIGNOFF PASS l2t_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 150 MHz whole run (``build/signoff/l2t_slice_150.log``)::

    PASS  bench        13 of 13 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  electrical   28 of 28 items passed, 254 s
    PASS  slack        60 of 60 items passed, 271 s
    PASS  gatesim      18 of 18 items passed, 480 s
    PASS  mutants      2 of 2 items passed, 587 s
    PASS  power        4 of 4 items passed, 604 s
    PASS  lvs          11 of 11 items passed, 1054 s
    PASS  ir           2 of 2 items passed, 1220 s
    PASS  routing      6 of 6 items passed, 1380 s
    PASS  drc          3 of 3 items passed, 4044 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=9.3462 period_ns=6.666 setup_slack_ns=0.18632 hold_slack_ns=0.031261 timed_endpoints=64151 ...
    SIGNOFF PASS l2t_slice_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release runs' DRC ran 590 of the kit's rules: the sign-off leaves the kit's extra rules out of a release run above 10,000 cells. The whole runs ran all 862.

``signoff run signoff/l2t_slice.toml --release``::

    PASS  bench        13 of 13 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 234 s
    PASS  slack        60 of 60 items passed, 319 s
    PASS  gatesim      18 of 18 items passed, 540 s
    PASS  mutants      2 of 2 items passed, 676 s
    PASS  lvs          11 of 11 items passed, 1254 s
    PASS  drc          3 of 3 items passed, 1374 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=8.3584 period_ns=7.5 setup_slack_ns=1.0203 hold_slack_ns=0.031261 ...
    SIGNOFF PASS l2t_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/l2t_slice_150.toml --release``::

    PASS  bench        13 of 13 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 236 s
    PASS  slack        60 of 60 items passed, 339 s
    PASS  gatesim      18 of 18 items passed, 606 s
    PASS  mutants      2 of 2 items passed, 704 s
    PASS  lvs          11 of 11 items passed, 1286 s
    PASS  drc          3 of 3 items passed, 1368 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=9.3462 period_ns=6.666 setup_slack_ns=0.18632 hold_slack_ns=0.031261 ...
    SIGNOFF PASS l2t_slice_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures against release 1.3
---------------------------

The whole runs rewrote these rows of the clone's ``runs/signoff.csv``, which the release runs then compared against; the other 16 figures of each grade are unchanged. ``git status`` on the clone after all the runs showed ``runs/signoff.csv`` alone changed, with these six rows, which commit 5b95da7 holds. The slacks are the worst over the three modes and corners, on the sign-off's extraction, which passes over the fill.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - 133 MHz, release 1.3 to 1.3.1
     - 150 MHz, release 1.3 to 1.3.1
   * - ``setup_slack_ns``
     - +1.18314 to +1.02032 ns
     - +0.349137 to +0.186323 ns
   * - ``hold_slack_ns`` (fast corner)
     - +0.057037 to +0.031261 ns
     - +0.057037 to +0.031261 ns
   * - ``power_mw`` (sustained workload, typical corner)
     - 8.30055 to 8.35841 mW
     - 9.28176 to 9.34619 mW

The drop of each grade (the sign-off's ``ir`` check, not a recorded figure) rose by 0.02 to 0.03 mV, as the power rose by 0.7%, at the same place (the clock root's buffer ``clkbuf_1_0__f_core_clk``), and the wire capacitance did not change:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - 133 MHz, release 1.3 to 1.3.1
     - 150 MHz, release 1.3 to 1.3.1
   * - worst static drop, VDD
     - 2.16 to 2.19 mV (0.183%)
     - 2.43 to 2.46 mV (0.205%)
   * - worst static drop, VSS
     - 1.58 to 1.60 mV (0.133%)
     - 1.78 to 1.80 mV (0.150%)
   * - wire capacitance, typical corner
     - 725.42 pF, unchanged
     - 725.42 pF, unchanged

Setup, hold and power moved as the library moved; the layout is the same. The setup slacks now equal the project's own routed-path figures on the layout without fill (``make paths``, ``make fill-timing``), which read revision 0.1.4 already, so release 1.3's figures of the fill's effect (setup -0.065 ns at both grades, hold +0.024 ns, run release-1.3, section Timing with the fill) read directly against the sign-off's slacks now: with the fill, setup is +0.955 ns at 133 MHz and +0.121 ns at 150 MHz.

CI
--

``.ci/run`` on a second fresh clone of 0e5f662 with an empty HOME (10.1 min, beside the 150 MHz whole run)::

    PASS reset-paths (14 s): make -k test-check-reset-paths check-reset-paths
    PASS mutant-proof (18 s): make -k test-prove-mutant prove-mutant
    PASS place (25 s): make place
    PASS function (262 s): signoff run signoff/l2t_slice.toml -D layout=06_detail_place --only lock,design,bench,coverage,mutants,placement,goals ...
    PASS design-grade (0 s): make -k test-check-design-grade check-design-grade
    PASS function-150 (64 s): signoff run signoff/l2t_slice_150.toml -D layout=06_detail_place --only lock,design,bench,coverage,placement,goals ...
    PASS phase-coverage (5 s): make test-phase-coverage
    PASS check-place (1 s): make check-place
    PASS test-check-place (0 s): make test-check-place
    PASS check-floorplan (12 s): make check-floorplan
    PASS test-check-floorplan (23 s): make test-check-floorplan test-check-utilization
    PASS equivalence (36 s): make equivalence
    PASS scan-sim (16 s): make -k test-scan-sim scan-sim
    PASS reset-sim (0 s): make -k test-reset-sim reset-sim
    PASS early (128 s): make early
    ci: 15 passed, 0 failed

After the release runs, ``.ci/run`` on a fresh clone of commit 41fe256 (this record and the rewritten rows), with an empty HOME, passed 15 of 15 steps in 10.0 min.

Not run, and what stays open
----------------------------

The layout and the GDS are release 1.3's, and every project script that times or models the slice read revision 0.1.4 already at release 1.3, so these were not run again at release 1.3.1, and their results stand from run release-1.3: the views and their checks port by port, ``make density``, ``make fill-timing``, ``make current-bound``, ``make antenna-strict``, the ECO tests and the negative tests outside CI. The power that the current bound uses for the sustained workload comes from the project's own script on revision 0.1.4, not from the sign-off's figure. The open items of release 1.3 stand, apart from the untraced gap between the own and the sign-off's timing, which this record traces and closes, and ``make signoff`` running out of memory, which this record shows solved by running the grades one after the other. They are listed in the README with their reasons.
