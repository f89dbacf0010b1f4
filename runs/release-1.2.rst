Release 1.2
===========

Release 1.2 of ``l2t_slice`` is commit 80729a9: the layout of release 1.1, closed at 6.666 ns, signed off at the 133 MHz grade (``signoff/l2t_slice.toml``) and at the 150 MHz grade (``signoff/l2t_slice_150.toml``) from the same GDS, with the revised testbench (run record testbench-grades) in the lock. It is the 150 MHz grade's first release. The RTL, the constraints and the flow are those of release 1.1; against release 1.1 (commit d94cc0b), commit 80729a9 changes the testbench and empties its pending list, and changes the project's reset check with SDF delays, the make targets and scripts of the phase coverage test and the density run, one CI step, the simulator's make include, the 150 MHz grade's rows in ``runs/signoff.csv`` (written by release 1.1's whole run) and the documents.

Everything below was built and judged from a fresh clone of 80729a9 with ``build/`` linked to a new, empty folder under ``/var/cache``, on four threads for every layout step.

.. image:: img/routed_release_1.2.png
   :width: 600

The routed layout of the release: the flow's picture of the final DEF (``build/flow/10_finish.png``, written by ``scripts/layout_image.tcl``), scaled to 1200 pixels wide with ImageMagick. It is the picture of release 1.1 pixel for pixel (``compare -metric AE`` gives 0 differing pixels).

Lock
----

On the fresh clone, before any run::

    $ signoff lock
    pass files: 0 of 4 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

``tb/pending`` is empty: no run of either grade needs a pending row.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - 133 MHz
     - 150 MHz
   * - ``signoff run ... --record`` (whole run, in ``make signoff``)
     - SIGNOFF PASS, 29 checks passed, DRC 0 markers (862 rules)
     - SIGNOFF PASS, 29 checks passed, DRC 0 markers (862 rules)
   * - ``signoff run ... --release``
     - SIGNOFF PASS, 30 checks passed (record compared, 21 of 21 items)
     - SIGNOFF PASS, 30 checks passed (record compared, 21 of 21 items)
   * - rows in ``runs/signoff.csv``
     - 19 figures, written unchanged by ``--record``
     - 19 figures, written unchanged by ``--record``
   * - ``make own-checks`` (in ``make signoff``)
     - all passed
     - all passed

The whole runs name four checks not applicable (frozen, rebuilt, levels, faults: the configurations freeze nothing, list no rebuilt view, hold no hardened block and list no fault), and record, which a ``--record`` run writes and does not compare. The release runs compare the record.

Steps and run times
-------------------

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - step
     - time
     - result
   * - ``make signoff``: synthesis to GDS
     - 4 min
     - final DEF identical to release 1.1's (MD5 below)
   * - ``make signoff``: ``signoff run signoff/l2t_slice.toml --record``
     - 104 min
     - SIGNOFF PASS
   * - ``make signoff``: ``signoff run signoff/l2t_slice_150.toml --record``, beside it
     - 103 min
     - SIGNOFF PASS
   * - ``make signoff``: the project's own checks, beside both
     - about 50 min
     - all passed
   * - ``make signoff`` in all
     - 108 min (6,495 s)
     - exit 0
   * - ``make views check-views check-view-timing``, beside ``make signoff`` once the GDS was written
     - 19 min
     - all views of both grades built, every check passed
   * - ``make antenna-strict``, beside the whole runs' DRC
     - 29 min
     - 0 markers over 31 rules
   * - ``signoff run signoff/l2t_slice.toml --release``, after ``make signoff``
     - 43 min
     - SIGNOFF PASS, 30 checks passed (record compared, 21 of 21 items)
   * - ``signoff run signoff/l2t_slice_150.toml --release``, beside it
     - 43 min
     - SIGNOFF PASS, 30 checks passed (record compared, 21 of 21 items)
   * - CI (``.ci/run``, fresh clone of 80729a9, empty HOME), after the release runs
     - 16 min
     - 15 of 15 steps passed
   * - ``make density``, beside CI
     - 17 min
     - fails, as expected without metal fill: 48 markers over 67 rules (below)

The commands, from the fresh clone, with ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set as ``.ci/run`` sets them::

    signoff lock
    make signoff
    make views check-views check-view-timing
    make antenna-strict
    signoff run signoff/l2t_slice.toml --release --out build/release/l2t_slice
    signoff run signoff/l2t_slice_150.toml --release --out build/release/l2t_slice_150
    make density

The release runs' DRC ran 590 of the kit's rules: the sign-off leaves the kit's extra rules out of a release run above 10,000 cells. The whole runs ran all 862 rules, with 0 markers at both grades.

``signoff run signoff/l2t_slice.toml --release``::

    PASS  bench        13 of 13 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 393 s
    PASS  slack        60 of 60 items passed, 698 s
    PASS  gatesim      18 of 18 items passed, 1290 s
    PASS  mutants      2 of 2 items passed, 1938 s
    PASS  lvs          11 of 11 items passed, 2476 s
    PASS  drc          3 of 3 items passed, 2564 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=8.235 period_ns=7.5 setup_slack_ns=1.1831 hold_slack_ns=0.057037 ...
    SIGNOFF PASS l2t_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/l2t_slice_150.toml --release``::

    PASS  coverage     3 of 3 items passed, 365 s
    PASS  bench        13 of 13 items passed, 582 s
    PASS  slack        60 of 60 items passed, 611 s
    PASS  gatesim      18 of 18 items passed, 1488 s
    PASS  mutants      2 of 2 items passed, 1966 s
    PASS  lvs          11 of 11 items passed, 2523 s
    PASS  drc          3 of 3 items passed, 2579 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=9.2162 period_ns=6.666 setup_slack_ns=0.34914 hold_slack_ns=0.057037 ...
    SIGNOFF PASS l2t_slice_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release runs took 43 min each, against 33 min for the release runs of run testbench-grades; they ran side by side as then, and no other run was beside them, so the cause was not found. ``git status`` on the clone was clean after all the runs: ``runs/signoff.csv`` was left as committed.

Layout against release 1.1
--------------------------

The layout of release 1.1 was rebuilt with ``make gds`` from a fresh clone of its commit d94cc0b, in a build folder of its own, and compared with this release's:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - file
     - release 1.1 (d94cc0b, rebuilt)
     - release 1.2 (80729a9)
   * - final DEF, MD5
     - ed71c368dbd98722330a70c161576775
     - ed71c368dbd98722330a70c161576775
   * - final GDS, MD5
     - 5f5f3cae9d991261d79a3d0dd2091b23
     - d0f573d75a712300408818b88326a45c
   * - final GDS with the dates of its 273 BGNLIB and BGNSTR records set to zero, MD5
     - cada94e3ab7015f3c24a677128b00404
     - cada94e3ab7015f3c24a677128b00404
   * - ``strmcmp`` (KLayout) of the two GDS files
     - exit 0, no difference
     -

The final DEF is the same file. The GDS files differ only in the creation dates that the writer puts into the library and structure headers (1,092 bytes differ, all inside those records), so the MD5 of the whole file differs between any two builds, also of one commit; with the dates masked the MD5 is equal, and KLayout's ``strmcmp`` finds no difference in any cell or layer. The comparison was checked on a bad input once: a copy of this GDS with one Metal1 path moved by 0.48 um made ``strmcmp`` exit 1 ("Paths differ for layer 8/0 in cell l2t_slice") and gave another masked MD5. The masking was a short Python script run for this record and not committed; it walks the GDS records and zeroes the 24 date bytes of each BGNLIB and BGNSTR record.

Timing
------

Worst slack of each mode and corner in the whole runs (the ``slack`` check, extracted parasitics, 5% on-chip variation, 225 ps setup and 50 ps hold uncertainty). Setup at the slow corner and hold at both corners are the sign-off's bars; the typical corner is shown as the sign-off reports it.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - mode, corner
     - setup, 133 MHz
     - setup, 150 MHz
     - hold, both grades
   * - func, slow (1.08 V, 125 C)
     - +1.1831 ns
     - +0.34914 ns
     - +0.13153 ns
   * - func, typical (1.2 V, 25 C)
     - +3.4361 ns
     - +2.6021 ns
     - +0.090931 ns
   * - func, fast (1.32 V, -40 C)
     - +3.7297 ns
     - +2.8957 ns
     - +0.057037 ns
   * - ring, each corner
     - as func
     - as func
     - as func
   * - shift, slow, typical, fast
     - +17.987, +20.21, +21.489 ns
     - the same
     - +0.13153, +0.09089, +0.057037 ns

The slack items of func mode, setup at the slow corner and hold at the fast corner, from each whole run's ``report.json`` (``build/signoff/l2t_slice`` and ``build/signoff/l2t_slice_150``), with the check lines of the two logs::

    133 MHz  setup/func/slow_1p08V_125C  1.1831 ns (at least 0), u_match_unit.obj_seed_layer[0]$_DFFE_PP_/Q
             to u_object_builder.first_em_energy[4]$_DFFE_PP_/D
    133 MHz  hold/func/fast_1p32V_m40C   0.057037 ns (at least 0), u_cluster_regfile.window_hit[11]$_DFF_P_/Q
             to u_cluster_regfile.g_entry[11].data[22]$_DFF_P_/SCD
    150 MHz  setup/func/slow_1p08V_125C  0.34914 ns (at least 0), u_match_unit.obj_seed_layer[0]$_DFFE_PP_/Q
             to u_object_builder.first_em_energy[4]$_DFFE_PP_/D
    150 MHz  hold/func/fast_1p32V_m40C   0.057037 ns (at least 0), u_cluster_regfile.window_hit[11]$_DFF_P_/Q
             to u_cluster_regfile.g_entry[11].data[22]$_DFF_P_/SCD
    PASS  slack        60 of 60 items passed, 638 s       (133 MHz)
    PASS  slack        60 of 60 items passed, 644 s       (150 MHz)
    PASS  electrical   28 of 28 items passed              (both; worst slew 0.5573 ns of 0.59 at the slow corner)

DRC, LVS and routing
--------------------

Both whole runs, with the items of each check from ``report.json`` (the 150 MHz run's items read the same)::

    PASS  drc          3 of 3 items passed, 6220 s       (150 MHz: 6158 s)
          gds/wires    0 shapes of the database are missing from the GDS
          gds/cells    0 cells differ between the GDS and the database
          deck         ran 862 KLayout rules; markers in /var/cache/l2t-rel12/signoff/l2t_slice/drc
          figure       drc_violations = 0
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
          note: density was not checked
    PASS  lvs          11 of 11 items passed, 2186 s     (150 MHz: 2249 s)
          opens        0 opens
          shorts       0 shorts
          ports        0 port faults
          macro/RM_IHPSG13_1P_64x64_c2_bm_bist    0 faults at the macro's edge
          macro/RM_IHPSG13_1P_256x32_c2_bm_bist   0 faults at the macro's edge
          top/l2t_slice                           compared 198864 instances, 71063 nets and 162 ports
    PASS  routing      6 of 6 items passed, 1771 s       (150 MHz: 1742 s)
          opens        0 of 71061 signal nets open
          rules        0 violations
          shorts       0 shorts
          top_layer    0 nets above Metal5
    PASS  antenna      1 of 1 items passed, 235 s
          nets         0 nets break an antenna rule

Bench, coverage, mutants and gate-level runs
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - 133 MHz
     - 150 MHz
   * - bench, nine runs
     - 13 of 13 items, BENCH PASS in each run
     - 13 of 13 items, BENCH PASS in each run
   * - bench time, nine runs (``rtl_simulation_s``), of 40 s
     - 33.9 s
     - 37.0 s
   * - latency and event interval in every run
     - 1,160 and 1,088 cycles
     - 1,160 and 1,088 cycles
   * - handshake sweep, refused and taken commands
     - 11 and 54
     - 11 and 54
   * - first events after a core reset at edge 2 and edge 3
     - 22 and 7
     - 21 and 8
   * - largest phase step of the core reset releases
     - 0.268 ns
     - 0.238 ns
   * - coverage, lines and branches
     - 99.724% (1,085 of 1,088), 98.627% (431 of 437)
     - the same
   * - mutants, all and control
     - 96.667% (29 of 30), 100% (20 of 20)
     - the same
   * - gatesim, synthesized and final netlists
     - 18 of 18 items
     - 18 of 18 items

``build/signoff/l2t_slice_150.log`` and its bench logs::

    PASS  bench        13 of 13 items passed, 223 s
    PASS  coverage     3 of 3 items passed, 361 s
          lines: 99.724 % (at least 90), 1085 of 1088 covered; not rtl/config_regs.sv:84, rtl/ring_bridge.sv:192,
          rtl/ring_bridge.sv:193
          branches: 98.627 % (at least 90), 431 of 437 covered
    PASS  gatesim      18 of 18 items passed, 1217 s
    PASS  mutants      2 of 2 items passed, 1793 s
          note: survivor 24 (all): rtl/event_timer.sv:26: bit 4 of the value after 'end else if (busy) begin'
          inverted in 'if (evt_end) begin', in the logic of u_event_timer.cycle (Yosys's $mux, pin A, bit 4 of 7)
    commands behind a handshake: 11 refused, 54 taken, core_clk 6.666 ns, ring_clk 0.650 ns, second command 60 to
    188 ring cycles after the first
    first events after a core reset: 21 sent at edge 2, 8 at edge 3 (release less than 2.0 ns before edge 0)

Power and drop
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 133 MHz
     - 150 MHz
   * - power on the sustained workload, typical corner
     - 8.235 mW
     - 9.216 mW
   * - static drop from the TopMetal2 crossings, VDD
     - 1.36 mV (0.1135%)
     - 1.53 mV (0.12775%)
   * - static drop, VSS
     - 1.31 mV (0.10917%)
     - 1.47 mV (0.12275%)

Both drops are worst at ``clkbuf_1_0__f_core_clk`` (1340.4, 536.3 um), with VDD fed at the 60 and VSS at the 72 crossings of ``signoff/l2t_slice.power.toml``.

The project's own checks
------------------------

From ``make signoff``::

    floorplan check passed                    (51.87% of the core, register file's box 13.5%, 9 chains)
    diff signoff/l2t_slice.power.toml build/power_sources/l2t_slice.power.toml     (no difference)
    scan shift: simulator exit 0, 9 of 9 chains and 7 of 7 SRAMs passed      (placed netlist)
    scan shift: simulator exit 0, 9 of 9 chains and 7 of 7 SRAMs passed      (routed netlist)
    reset simulation: simulator exit 0, 3 of 3 resets passed
    mutant proof: PASS, event_timer equal to its mutated copy from reset, induction length 80
    reset output: within 7.5 ns               (reset_to_rec_valid 3.788 ns, slow corner)
    reset sdf: core_reset slow: PASS          (7.5 ns; 10 releases closer than the 0.960 ns the synchronizer needs)
    reset sdf: ring_reset slow: PASS          (7.5 ns)
    reset sdf: core_reset fast: PASS          (7.5 ns; 2 releases closer than 0.362 ns)
    reset sdf: ring_reset fast: PASS          (7.5 ns)
    reset sdf: core_reset slow: PASS          (6.666 ns; 11 releases closer than 0.960 ns)
    reset sdf: ring_reset slow: PASS          (6.666 ns)
    reset sdf: core_reset fast: PASS          (6.666 ns; 4 releases closer than 0.362 ns)
    reset sdf: ring_reset fast: PASS          (6.666 ns)

The reset tests with SDF delays, which failed at 6.666 ns in release 1.1, pass at both grades and both corners: the releases inside the synchronizer's window are those after which the revised testbench sends by the sender's rule (edge 3).

Views
-----

``make views check-views check-view-timing`` built every view of both grades from this layout; each names commit 80729a9 and the layout ``build/flow/10_finish.def``. The abstract, pin order file and Liberty models are those of both grades; the chip SDCs are per grade::

    PASS  outline      LEF 2393.280 x 1198.260 um, DEF 2393.280 x 1198.260 um
    PASS  pins         160 signal pins in the LEF, 160 in the DEF
    PASS  supplies     VDD POWER 13 shapes, VSS GROUND 13 shapes
    PASS  topmetal2    0 shapes on TopVia2 or TopMetal2
    PASS  pin_order    160 pins listed, 160 in the DEF
    PASS  stacking     10 pairs north over south
    views check passed
    liberty check passed
    read l2t_slice_150.func.sdc at slow: clocks core_clk            (and every other SDC of both grades, at both corners)
    133 MHz grade  PASS port slacks: models within 10 ps of the routed netlist
    150 MHz grade  PASS port slacks: models within 10 ps of the routed netlist

The largest difference between a model's port slack and the routed netlist's was 3.2 ps at both grades. Worst port slacks of the 150 MHz grade in func mode at the slow corner (routed netlist): ``ev_in`` setup +2.305 ns, ``rec_out`` setup +1.726 ns; hold at the fast corner +0.219 and +0.150 ns. The mean clock arrival at the registers is 1.6685 ns (slow) and 0.7421 ns (fast) after the ``core_clk`` pin, and 1.3303 and 0.5847 ns after the ``ring_clk`` pin, as in release 1.1.

Density and the stricter antenna deck
-------------------------------------

``make antenna-strict`` ran the kit's antenna deck, made stricter so that a diode counts only on the nets that reach it below the checked layer, on the release GDS::

    antenna markers: 0 over 31 rules

No run of it on this layout is on record before; its last recorded run was on a layout of run fixed-outline (0 markers), before the layout was closed at 6.666 ns.

``make density`` ran the kit's density deck on the release GDS (four threads). It fails, as it did on release 1.1's GDS with the same figures, because the slice has no metal fill beyond the cell fillers::

    Activ      Density % = 34.25%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 24.21%  [Min = 15.00%]
    Metal1     Density % = 26.45%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 11.01%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 15.74%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 13.11%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 13.60%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  2.21%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    M2Fil.h: 10 markers
    ...
    density markers: 48 over 67 rules, runner exit 1

The chip adds fill and checks density (integration notes, section Metal fill and density). It stays a listed miss of the slice.

CI
--

``.ci/run`` on a fresh clone of 80729a9, run with ``env -i PATH=$PATH HOME=/nonexistent-empty`` (16 min, after the release runs, beside ``make density``)::

    PASS reset-paths (28 s): make -k test-check-reset-paths check-reset-paths
    PASS mutant-proof (37 s): make -k test-prove-mutant prove-mutant
    PASS place (54 s): make place
    PASS function (369 s): signoff run signoff/l2t_slice.toml -D layout=06_detail_place --only lock,design,bench,coverage,mutants,placement,goals ...
    PASS design-grade (0 s): make -k test-check-design-grade check-design-grade
    PASS function-150 (110 s): signoff run signoff/l2t_slice_150.toml -D layout=06_detail_place --only lock,design,bench,coverage,placement,goals ...
    PASS phase-coverage (9 s): make test-phase-coverage
    PASS check-place (1 s): make check-place
    PASS test-check-place (2 s): make test-check-place
    PASS check-floorplan (25 s): make check-floorplan
    PASS test-check-floorplan (47 s): make test-check-floorplan test-check-utilization
    PASS equivalence (45 s): make equivalence
    PASS scan-sim (7 s): make scan-sim
    PASS reset-sim (0 s): make reset-sim
    PASS early (211 s): make early
    ci: 15 passed, 0 failed

Negative tests on the released commit
-------------------------------------

After the release runs, the negative tests of the project's checks that CI does not hold ran on the same clone and build (``make`` of each target in turn, 14 min in all). Nine passed and five failed; none of them is part of the sign-off or of the release steps above, but each failure means that a check was not seen to fail on its bad input on this layout:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - target
     - result
     - what happened
   * - ``test-equivalence``, ``test-check-power-sources``, ``test-check-reset-output``, ``test-check-final``, ``test-check-views``, ``test-scan-sim``, ``test-eco-hold``
     - pass
     - each check failed on its bad input as required
   * - ``test-reset-sdf-sim GRADE=133``, ``GRADE=150``
     - pass
     - 3 min each
   * - ``test-reset-sim``
     - fail
     - The script that writes the bad copy (a record transmitter without a ``rec_valid`` reset) stopped at its first step: it expects one clear of ``rec_valid``, and there are two since the record port change of commit 9429574, before release 1.0. The reset simulation itself passed. Fixed after the release in commit 28aa67c, which removes both clears; the negative test then passed on main ("both resets: rec_valid is unknown").
   * - ``test-check-view-timing``
     - fail
     - A Liberty model with ``rec_valid`` 50 ps late still passed the comparison, because the check compared only the worst slack of each group of ports, and on this layout ``rec_valid`` is not the worst of the record ports. The views check of the release therefore could not see a model that is wrong at a port other than its group's worst. Commit 479c8b8, after the release, compares every port as well; on the release's views that comparison finds the section below.
   * - ``test-eco``
     - fail
     - The damaged copy (13 cells of the worst paths at their weakest drive) read -0.52 ns in the damage script's global-route estimate but +0.006 ns in the ECO stage's extraction, so nothing was left to repair and the target's requirement of a negative slack before the stage failed.
   * - ``test-eco-buffer``
     - fail
     - The far load gave -2.936 ns; the ECO stage (803 resized cells, 328 buffers, 0 router violations) left -0.197 ns, so the stage did not repair it on this layout.
   * - ``test-eco-no-change``
     - fail
     - On the undamaged routed layout the ECO stage repairs the 21 slew violations of the tie cells' trees (34 resized cells, 45 buffers), as it does in the flow since commit 594cfe5, so it does not print "no change". The target still expects a layout that needs nothing.

After the release, on main (commit bd0de3f, which holds 28aa67c and 479c8b8; the flow rebuilt the same final DEF, MD5 ed71c368...), ``make views check-views`` passed, ``make test-check-views``, ``make test-check-view-timing`` and ``make test-reset-sim`` passed, and ``make check-view-timing`` failed at the two reset inputs alone, with the figures of the section below at both grades. ``test-check-view-timing`` first failed on main too (commit 479c8b8), since it asked for exactly -50.0 ps at ``rec_valid`` and the comparison gave -51.2 ps (the model's own 1.2 ps added); commit bd0de3f asks only for the failure at that port.

A second pass of the ECO stage over its own result (``09_eco.odb``), run by hand as a candidate for ``test-eco-no-change``, was not a no-change either: it found 6 slew violations (as many as the clock nets that the first pass leaves over the limit for the tree, run record eco-repair; the log does not name them) and still resized 4 cells and added 7 buffers (setup +0.124 to +0.123 ns). The target was left as it is, failing.

For ``test-eco``, a stricter damage goal (-0.75 ns in the damage script's estimate instead of -0.2 ns) was tried by hand on main: the script found no further cell of the worst paths to weaken, wrote the same 13 cells, and the stage again read +0.006 ns, so the change was not kept. Downsizing alone cannot damage this layout enough; the fixture needs another kind of damage.

The ECO targets were last run on the layout of commit 5046af3 (run record eco-repair), where all four passed; release 1.1's layout was the first that the stage itself changes, and they were not run on it until now. They stay failing, as listed misses of the ECO stage and its tests; the release's layout did not go through an ECO beyond the flow's own stage.

Per-port comparison of the release's views
------------------------------------------

With commit 479c8b8's scripts, the Liberty models of this release (``build/views`` of the clone of 80729a9) and the routed netlist with its SPEF were timed port by port, with the chip SDCs of both grades (``scripts/port_slack.tcl`` and ``scripts/compare_port_slack.py``, run by hand on those views, 2.5 min). Every port of the ``ev_*``, ``rec_*``, ring and scan groups agreed within 10 ps (144 of 158 ports timed in func mode, 147 in ring mode). The two reset inputs did not::

    FAIL func.slow core_rst_n setup: layout 5.2751, model 6.7139, +1438.8 ps
    FAIL func.slow ring_rst_n setup: layout 3.1127, model 4.5973, +1484.6 ps
    FAIL func.fast core_rst_n setup: layout 6.5740, model 7.2115, +637.5 ps
    FAIL func.fast ring_rst_n setup: layout 5.6924, model 6.3466, +654.2 ps
    (the same in ring mode, and at the 150 MHz grade 0.834 ns lower on both sides)

The chip SDC bounds each reset input with ``set_max_delay -ignore_clock_latency`` of one period to the synchronizers. In the routed netlist the bound's worst path from ``core_rst_n`` ends at ``u_valid_reset_sync.stage2`` (1.939 ns of wires and buffers, 0.286 ns of recovery). The model's recovery arc is given against the clock pin, so the clock tree's latency (1.439 ns at the synchronizer's clock pin, slow corner) is already taken off it, and ``-ignore_clock_latency`` cannot remove it again: the model reads the reset bound about one tree latency too optimistic. No other arc is affected, and both sides keep more than 2.2 ns of slack on the bound at both grades. The integration notes say so. The release's own views check (commit 80729a9's, by groups) passed; the per-port check fails on these two ports, a listed miss.

CI on later commits: ``.ci/run`` on fresh clones with an empty HOME passed 15 of 15 steps on commit 7facea2 (13 min) and on commit 914d8fd (13 min), which adds the negative tests of the scan shift and reset simulations to CI's steps (``PASS reset-sim (1 s): make -k test-reset-sim reset-sim``).

Not run, and what stays open
----------------------------

- The release runs left out the kit's extra DRC rules (590 of 862 rules), as the sign-off does for a release run above 10,000 cells; the whole runs ran all 862.
- Five negative tests failed on the released commit (section Negative tests on the released commit); two were fixed after the release, three stay failing.
- The per-port comparison of the views fails at the two reset inputs (section above).
- Density fails, as the slice has no metal fill (section above; integration notes, section Metal fill and density).
- The other open items and weaknesses are listed in the README (section Open items and weaknesses): the assumed TopMetal2 grid, the RTL changes after the freeze, the cluster engine's size against its plan, the surviving mutant, the global-routing overflow edge and the testbench's listed limits.
