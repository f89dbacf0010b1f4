Release 1.4.1
=============

Release 1.4.1 of ``l2t_slice`` is commit 249cb25: a new layout of release 1.4's netlist in which every clock net keeps the SDCs' 0.25 ns transition limit on clock paths, signed off at the 133 MHz grade (``signoff/l2t_slice.toml``) and at the 150 MHz grade (``signoff/l2t_slice_150.toml``) from one filled GDS. The RTL, the locked testbench, the model, the limits, the constraints and the floorplan are release 1.4's. Against release 1.4 (commit af52a90) one commit changes what the build reads:

- The clock-tree stage raises the drive of a clock buffer whose slowest load transition exceeds 0.20 ns on estimated wires, and the ECO stage does so for a clock net over 0.22 ns on extracted wires; the ECO stage's design repair aims 10% under the slew limit (commit 249cb25).

Commits after it add tests and a check and do not change the layout: the ECO stage judges clock nets of a filled layout against the limit and counts them in its summary, with ``make test-eco-clock`` (commit 4bf84cc), and ``make check-limits`` holds every pin of the propagated clock network to the clock-path limit (commit b060571).

.. image:: img/routed_release_1.4.1.png
   :width: 600

The routed and filled layout: the flow's picture of the final DEF (``build/flow/10_finish.png``, written by ``scripts/layout_image.tcl``), scaled to 1200 pixels wide with ImageMagick. The floorplan is release 1.4's; placement and routing are new from the clock tree on. The picture does not draw the metal fill.

Everything below was built and judged from a fresh clone of 249cb25 with ``build/`` linked to a new, empty folder under ``/var/cache``, on four threads for every layout step, unless a section names another checkout. The views, density, fill timing, limits check, ECO tests and stricter antenna deck ran in the working checkout at commits 249cb25 to b060571, whose ``make gds`` gave the same final DEF (MD5 8d2acd55676f1b2f8bdab7a721ff368d); CI ran on a second fresh clone.

The fault
---------

Release 1.4's clock tree left ``clkbuf_5_3__f_core_clk``, an ``sg13g2_buf_4``, driving 1,040 um of wire to five leaf buffers (``clkbuf_leaf_41`` to ``clkbuf_leaf_45_core_clk``). At the slow corner their inputs, and the buffer's output, lie over the 0.25 ns transition limit on clock paths that every mode SDC sets (specification, section Transition and fanout limits): 0.2859 ns at ``clkbuf_leaf_45_core_clk/A`` on the extraction of a sign-off run of commit f9a6806 made outside this project's runs, and 0.2954 to 0.3032 ns on the flow's own extraction (``make check-limits`` on a rebuild of release 1.4's layout, final DEF MD5 d44207b295489b3f10f2e1936ff1904e). The tree builder had warned of one such net (CTS-0917), the flow's reports listed the six pins from the clock-tree stage to the final layout, and the ECO stage left clock nets to the tree, because design repair does not touch them.

The sign-off's electrical check did not report them. ``signoff run signoff/l2t_slice.toml --only electrical`` on that rebuild passed, ``0 pins over`` at every mode and corner: the timer applies an SDC limit on clock paths to ideal clocks only, and the sign-off times propagated clocks. ``make check-limits`` (below) now holds every pin of the propagated clock network to the limit that it reads from the SDCs; on release 1.4's layout it fails::

    check-limits: func slow slew 0 capacitance 0 fanout 0 clock_slew 6, worst clock pin clkbuf_leaf_42_core_clk/A 0.3032 ns (at most 0.2500)
    check-limits: FAIL, 6 pins over a limit

The mend
--------

- Clock-tree stage: after the tree, and again after the SRAM and clock gate buffers, each clock buffer whose slowest load transition at either corner exceeds 0.20 ns on estimated wires is raised one drive size a round, from ``sg13g2_buf_1`` up to ``sg13g2_buf_16``, until none is over. The 0.05 ns kept from the limit covers what routing added to an estimated clock transition in the trials (up to 0.047 ns, ``clkbuf_4_3_0_core_clk``). The stage raised 11 sizes, ``clkbuf_5_3__f_core_clk`` from drive 4 to 8 among them. The root buffer ``clkbuf_0_core_clk`` (already ``sg13g2_buf_16``) stays at 0.237 ns on estimated wires and reads under 0.19 ns once routed on the upper layers.
- ECO stage: on the routed layout a clock net over 0.22 ns on extracted wires starts the same sizing before design repair, and on a filled layout a clock net over 0.25 ns. Design repair aims 10% under the slew limit: in the second of the trials below the fill raised a repaired data net, ``u_cluster_engine._15754_`` (an ``sg13g2_xor2_1`` with 229 um of wire), from 0.59 to 0.63 ns. In the released layout the stage found 2 clock nets over 0.22 ns (none over 0.25 ns) and raised ``clkbuf_0__2548_`` and ``clkbuf_0__2550_`` from drive 2 to 4 (the working checkout's log at commit b060571, whose lines name the step and both thresholds; the clone's log at 249cb25 gives the same counts)::

    eco: before limits slew 23, capacitance 0, fanout 0 violations, 0, 0 and 0 of them on clock nets
    eco: before 2 clock nets over 0.22 ns, 0 over 0.25 ns
    eco: clock nets, 2 clock buffer sizes raised, 0 clock nets over 0.22 ns
    eco: 41 buffers inserted, 0 hold cells added, 0 removed, 24 cells resized, 0 moved, 103 nets rerouted
    eco: after setup worst   0.319 ns, slow   0.319 ns, fast   2.275 ns, total 0.000 ns
    eco: after hold  worst   0.036 ns, slow   0.118 ns, fast   0.036 ns, total 0.000 ns
    eco: after limits slew 0, capacitance 0, fanout 0 violations, 0, 0 and 0 of them on clock nets
    eco: after 0 clock nets over 0.22 ns, 0 over 0.25 ns
    eco: router violations 0

After a rebuild of release 1.4's layout (same final DEF), the flow was run four times in the working checkout, each from the first stage whose script had changed (about 2 min each): with the clock-tree sizing at a 0.22 ns target (the final layout still had four clock pins at 0.26 ns, at and behind ``clkbuf_4_3_0_core_clk``), with the target at 0.20 ns and the ECO stage's clock sizing at 0.23 ns (clock nets within the limit, three data pins at 0.63 ns after the fill), with the 10% repair margin (no violation, worst clock pin 0.234 ns), and with the ECO stage's clock target at 0.22 ns (worst clock pin 0.222 ns), which is the release. ``signoff run --only slack,electrical`` passed at both grades on the last.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4
     - release 1.4.1
   * - worst clock-path transition, slow corner, flow's extraction (``make check-limits``)
     - 0.3032 ns, 6 pins over 0.25 ns
     - 0.2220 ns (``clkbuf_2_0__f_u_cluster_regfile__00002_/A``), 0 over
   * - clock buffers by drive 1, 2, 4, 8, 16
     - 38, 862, 436, 222, 22
     - 38, 855, 440, 222, 25
   * - design area and utilization in the flow's final report
     - 1,471,445 um2, 51.84%
     - 1,473,701 um2, 51.92%
   * - global routing, tracks over the adjusted capacity
     - 3 on 3 gcell edges, all with free tracks
     - 2 on 2 gcell edges, each 25 of 24 tracks
   * - detailed routing and ECO stage, router violations
     - 0
     - 0
   * - ECO stage, own timing at 6.666 ns: setup, hold
     - +0.245 ns, +0.051 ns
     - +0.319 ns, +0.036 ns
   * - mean clock arrival at the registers, views' arrival table: ``core_clk`` slow, fast; ``ring_clk`` slow, fast
     - 1.937, 0.832, 1.375, 0.599 ns
     - 1.855, 0.818, 1.343, 0.605 ns

The stronger clock buffers bring the registers' mean arrival of ``core_clk`` 0.08 ns earlier at the slow corner. The port budgets count from that arrival, and the chip SDCs and Liberty models of ``make views`` carry it (integration notes, section Timing at the ports).

Lock
----

On the fresh clone, before any run::

    $ signoff lock
    pass files: 0 of 4 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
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
   * - CI, fresh clone, empty HOME
     - 15 of 15 steps passed (commit 6b4d96b)
     -
   * - ``make check-limits`` (working checkout, commit b060571)
     - passed: 0 pins over a limit at every mode and corner; worst clock pin 0.2220 ns at the slow corner
     - the same
   * - views, built and checked port by port
     - passed, models within 4.9 ps of the routed netlist
     - passed, models within 4.9 ps of the routed netlist
   * - ``make density``
     - every rule of the slice's layers passes; TopMetal2's minimum (TM2.c) fails, the chip's layer
     - same GDS
   * - ``make fill-timing``
     - setup and hold met with the fill
     - setup and hold met with the fill
   * - ``make current-bound``
     - vectorless 175 mA typical, 195 mA fast; workload 8.36 mW with the fill
     - vectorless 197 mA typical, 220 mA fast (10% over 200 mA); workload 9.35 mW with the fill
   * - ``make antenna-strict``
     - 0 markers over 31 rules
     - same GDS
   * - ECO tests, routed and filled layout
     - 4 of 5 passed on each; ``make test-eco-buffer`` failed on both
     - same layout

Steps and run times
-------------------

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - step
     - time
     - result
   * - ``make signoff``: synthesis to GDS, with the ECO and fill stages
     - about 2 min
     - final DEF MD5 8d2acd55676f1b2f8bdab7a721ff368d, the same as in the working checkout
   * - ``make signoff``: ``signoff run signoff/l2t_slice.toml --record``, with the project's own checks beside it
     - about 57 min (its last check, DRC, ended at 3,347 s)
     - SIGNOFF PASS, 29 checks passed, DRC 0 markers (862 rules); own checks all passed
   * - ``make signoff``: ``signoff run signoff/l2t_slice_150.toml --record``, after the 133 MHz run
     - about 59 min (DRC ended at 3,523 s)
     - SIGNOFF PASS, 29 checks passed, DRC 0 markers (862 rules)
   * - ``make signoff`` in all
     - 117 min
     - exit 0, both grades SIGNOFF PASS, every own check passed
   * - CI (``.ci/run``, second fresh clone of 6b4d96b, empty HOME), beside the 133 MHz release run
     - 12.1 min
     - 15 of 15 steps passed
   * - ``signoff run signoff/l2t_slice.toml --release``, after ``make signoff``
     - 20.9 min
     - SIGNOFF PASS, 30 checks passed (record compared, 21 of 21 items)
   * - ``make current-bound test-current-bound``, beside the 133 MHz release run
     - 19.0 min
     - passed; the negative tests failed as required
   * - ``signoff run signoff/l2t_slice_150.toml --release``, after the 133 MHz release run
     - 16.4 min
     - SIGNOFF PASS, 30 checks passed (record compared, 21 of 21 items)

The commands, from the fresh clone, with ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set as ``.ci/run`` sets them::

    signoff lock
    make signoff
    signoff run signoff/l2t_slice.toml --release --out build/release/l2t_slice
    signoff run signoff/l2t_slice_150.toml --release --out build/release/l2t_slice_150
    make current-bound test-current-bound

and in the working checkout, after ``make gds``, at commit 249cb25 for the views, fill timing, density and stricter antenna deck, and at b060571 for the ECO tests and the limits check (the same final DEF)::

    make views check-views check-view-timing test-check-views test-check-view-timing
    make fill-timing test-fill-timing
    make density test-density
    make antenna-strict
    make check-limits test-check-limits
    make test-eco test-eco-buffer test-eco-hold test-eco-clock test-eco-no-change
    make test-eco test-eco-buffer test-eco-hold test-eco-clock test-eco-no-change ECO_BASE=build/flow/10_fill.odb ECO_CLEAN=build/flow/10_fill.odb ECO_TEST_DIR=build/eco_test_filled

The clone at 249cb25 has no ``make check-limits``; its ``make signoff`` ran the own checks of that commit (floorplan, feed points, scan shift on the placed and the routed netlist, reset simulation, mutant proof, routed paths, ``rec_valid`` after a core reset, the reset tests with SDF delays at both corners and both grades), which all passed::

    floorplan check passed
    scan shift: simulator exit 0, 9 of 9 chains and 7 of 7 SRAMs passed
    scan shift: simulator exit 0, 9 of 9 chains and 7 of 7 SRAMs passed
    reset simulation: simulator exit 0, 3 of 3 resets passed
    mutant proof: PASS, event_timer equal to its mutated copy from reset, induction length 80
    reset_to_rec_valid 4.393 ns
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

    real    117m22.129s

The 133 MHz whole run (``build/signoff/l2t_slice.log``), the longer checks::

    PASS  bench        13 of 13 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  coverage     3 of 3 items passed, 211 s
    PASS  electrical   28 of 28 items passed, 260 s
    PASS  slack        60 of 60 items passed, 277 s
    PASS  gatesim      18 of 18 items passed, 485 s
    PASS  mutants      2 of 2 items passed, 582 s
    PASS  rtl          7 of 7 items passed, 616 s
    PASS  power        4 of 4 items passed, 624 s
    PASS  lvs          11 of 11 items passed, 953 s
    PASS  ir           2 of 2 items passed, 1118 s
    PASS  routing      6 of 6 items passed, 1130 s
    PASS  drc          3 of 3 items passed, 3347 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=8.1546 period_ns=7.5 setup_slack_ns=1.2166 hold_slack_ns=0.037819 timed_endpoints=64165 ...
    SIGNOFF PASS l2t_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 150 MHz whole run (``build/signoff/l2t_slice_150.log``)::

    PASS  bench        13 of 13 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  coverage     3 of 3 items passed, 205 s
    PASS  electrical   28 of 28 items passed, 206 s
    PASS  slack        60 of 60 items passed, 212 s
    PASS  gatesim      18 of 18 items passed, 511 s
    PASS  mutants      2 of 2 items passed, 579 s
    PASS  rtl          7 of 7 items passed, 633 s
    PASS  power        4 of 4 items passed, 638 s
    PASS  lvs          11 of 11 items passed, 992 s
    PASS  ir           2 of 2 items passed, 1162 s
    PASS  routing      6 of 6 items passed, 1212 s
    PASS  drc          3 of 3 items passed, 3523 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=9.1172 period_ns=6.666 setup_slack_ns=0.38263 hold_slack_ns=0.037819 timed_endpoints=64165 ...
    SIGNOFF PASS l2t_slice_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The electrical check of each run passed with ``0 pins over`` at every mode and corner, worst ``u_cluster_regfile.seed_phi[0]$_DFF_P_/RESET_B`` at 0.5252 ns against 0.59 ns at the slow corner; as section The fault explains, it does not hold clock pins to the clock-path limit, which ``make check-limits`` does.

The release runs' DRC ran 590 of the kit's rules: the sign-off leaves the kit's extra rules out of a release run above 10,000 cells. The whole runs ran all 862.

``signoff run signoff/l2t_slice.toml --release``::

    PASS  bench        13 of 13 items passed, 112 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  slack        60 of 60 items passed, 290 s
    PASS  gatesim      18 of 18 items passed, 576 s
    PASS  mutants      2 of 2 items passed, 696 s
    PASS  lvs          11 of 11 items passed, 1036 s
    PASS  drc          3 of 3 items passed, 1125 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=8.1546 period_ns=7.5 setup_slack_ns=1.2166 hold_slack_ns=0.037819 ...
    SIGNOFF PASS l2t_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/l2t_slice_150.toml --release``::

    PASS  bench        13 of 13 items passed, 72 s
    PASS  slack        60 of 60 items passed, 177 s
    PASS  coverage     3 of 3 items passed, 184 s
    PASS  gatesim      18 of 18 items passed, 349 s
    PASS  mutants      2 of 2 items passed, 477 s
    PASS  lvs          11 of 11 items passed, 788 s
    PASS  drc          3 of 3 items passed, 869 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=9.1172 period_ns=6.666 setup_slack_ns=0.38263 hold_slack_ns=0.037819 ...
    SIGNOFF PASS l2t_slice_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures against release 1.4
---------------------------

The whole runs rewrote these rows of the clone's ``runs/signoff.csv``, which the release runs then compared against; commit 6b4d96b holds them. The other figures of each grade are unchanged. The slacks are the worst over the three modes and corners, on the sign-off's extraction, which passes over the fill.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - 133 MHz, release 1.4 to 1.4.1
     - 150 MHz, release 1.4 to 1.4.1
   * - ``setup_slack_ns``
     - +1.13088 to +1.21663 ns
     - +0.296883 to +0.382626 ns
   * - ``hold_slack_ns`` (fast corner)
     - +0.051613 to +0.037819 ns
     - +0.051613 to +0.037819 ns
   * - ``power_mw`` (sustained workload, typical corner)
     - 8.11692 to 8.15458 mW
     - 9.07517 to 9.1172 mW
   * - ``cell_area_um2``
     - 1.12302e+06 to 1.12528e+06
     - the same
   * - ``wire_length_um``
     - 4.70177e+06 to 4.65149e+06
     - the same

Figures of the whole runs that are not recorded:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - 133 MHz, release 1.4 to 1.4.1
     - 150 MHz, release 1.4 to 1.4.1
   * - worst static drop, VDD
     - 2.86 mV (0.238%) at ``clkbuf_leaf_19_core_clk`` to 1.69 mV (0.141%) at ``load_slew32390`` (2349.7, 196.8 um)
     - 3.21 mV (0.268%) to 1.90 mV (0.158%), at the same cells
   * - worst static drop, VSS
     - 1.25 mV (0.104%) at ``sram_clkbuf27784`` to 1.21 mV (0.101%) at ``clkbuf_leaf_90_core_clk``
     - 1.41 mV (0.118%) to 1.36 mV (0.113%)
   * - wire capacitance, typical corner
     - 737.57 pF to 729.07 pF
     - the same
   * - coverage, lines and branches
     - 99.73% (1,088 of 1,091) and 98.63% (431 of 437), unchanged
     - the same
   * - mutants, all and control
     - 29 of 30 and 20 of 20, unchanged (survivor 24, ``u_event_timer.cycle``, proved equal by ``make prove-mutant``)
     - the same
   * - bench time, nine runs (``rtl_simulation_s``), of 40 s
     - 18.6 s
     - 25.2 s
   * - routed path from ``core_rst_n`` to the clear of ``rec_valid`` (``make paths``), slow and fast corner
     - 4.071 and 1.643 ns to 4.393 and 1.775 ns
     - the same

Setup rose by 0.086 ns at both grades and hold fell by 0.014 ns, with the new placement from the clock tree on. The VDD drop fell to 0.14% and its worst point moved from a leaf buffer of the clock tree to a repair buffer at the east edge; the cause was not analysed, as it was not for release 1.4's rise, and every figure lies within the slice's 1%.

The limits check
----------------

``make check-limits`` (about 8 min, twelve sessions one after the other) on the flow's extraction of the final layout, the 133 MHz grade (the 150 MHz grade's lines are the same)::

    check-limits: func slow slew 0 capacitance 0 fanout 0 clock_slew 0, worst clock pin clkbuf_2_0__f_u_cluster_regfile__00002_/A 0.2220 ns (at most 0.2500)
    check-limits: func fast slew 0 capacitance 0 fanout 0 clock_slew 0, worst clock pin clkbuf_1_0_0_core_clk/A 0.1183 ns (at most 0.2500)
    check-limits: ring slow slew 0 capacitance 0 fanout 0 clock_slew 0, worst clock pin clkbuf_2_0__f_u_cluster_regfile__00002_/A 0.2220 ns (at most 0.2500)
    check-limits: ring fast slew 0 capacitance 0 fanout 0 clock_slew 0, worst clock pin clkbuf_1_0_0_core_clk/A 0.1183 ns (at most 0.2500)
    check-limits: shift slow slew 0 capacitance 0 fanout 0 clock_slew 0, worst clock pin clkbuf_2_0__f_u_cluster_regfile__00002_/A 0.2220 ns (at most 0.2500)
    check-limits: shift fast slew 0 capacitance 0 fanout 0 clock_slew 0, worst clock pin clkbuf_1_0_0_core_clk/A 0.1183 ns (at most 0.2500)

Each session holds 11,906 clock pins to the limit. ``make test-check-limits`` failed as required with a 0.15 ns clock-path limit read after the func SDC (1,025 clock pins over). The check reads the flow's extraction at the slow and fast corners, not the sign-off's and not the typical corner; on release 1.4's layout the flow's extraction read 0.3032 ns where the sign-off run named in section The fault read 0.2859 ns, so it was the more pessimistic there. The typical corner is not read; in the sign-off's electrical check of these runs the worst typical-corner transition (0.3597 ns) lies well below the slow corner's (0.5252 ns).

Views and the reset ports
-------------------------

``make views check-views check-view-timing test-check-views test-check-view-timing`` (5 min) wrote the views from the final DEF and passed; the negative tests failed on their bad inputs as required. The models and the routed netlist agree within 4.9 ps at every port, mode, corner and grade (``scan_out[5]`` setup at the slow corner), and the two reset inputs within 0.6 ps. The 133 MHz comparison::

    func   slow   ports: 144 of 158 timed, largest difference -4.9 ps (scan_out[5] setup)
    func   fast   ports: 144 of 158 timed, largest difference -2.3 ps (scan_out[5] setup)
    ring   slow   ports: 147 of 158 timed, largest difference -4.9 ps (scan_out[5] setup)
    ring   fast   ports: 147 of 158 timed, largest difference -2.3 ps (scan_out[5] setup)
    PASS port slacks: models within 10 ps of the routed netlist

The views' arrival tables give the clocks' mean arrival at the registers: ``core_clk`` 1.855 ns at the slow corner and 0.818 ns at the fast corner over 8,631 registers, ``ring_clk`` 1.343 and 0.605 ns over 159.

Density, fill timing and the stricter antenna deck
--------------------------------------------------

``make density test-density`` (10 min)::

    Activ      Density % = 38.79%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 24.69%  [Min = 15.00%]
    Metal1     Density % = 40.61%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 36.39%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 36.45%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 43.61%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 45.95%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 41.56%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    TM2.c: 1 markers, on the chip's layer
    density markers: 0 on the slice's layers and 1 on TopMetal2, over 9 rules, runner exit 1

``make test-density`` then failed the report's reading on an added Metal2 marker (M2.j), as required.

``make fill-timing test-fill-timing`` (17 min, one job) timed the routed paths on the project's extraction without and with the fill as grounded metal::

    grade  mode   corner    no fill       fill     change
    133    func   slow       1.217      1.125     -0.092
    133    func   fast       0.038      0.059      0.021
    133    ring   slow       1.217      1.125     -0.092
    133    ring   fast       0.038      0.059      0.021
    133    shift  slow      17.452     16.994     -0.458
    133    shift  fast       0.055      0.064      0.009
    150    func   slow       0.383      0.291     -0.092
    150    func   fast       0.038      0.059      0.021
    150    ring   slow       0.383      0.291     -0.092
    150    ring   fast       0.038      0.059      0.021
    150    shift  slow      17.452     16.994     -0.458
    150    shift  fast       0.055      0.064      0.009

Without the fill the project's figures equal the sign-off's slacks. The fill costs 92 ps of setup at the slow corner (57 ps in release 1.4) and both grades keep setup and hold. ``make test-fill-timing`` failed on its planted miss and on its removed report, as required.

``make antenna-strict`` (25 min): ``antenna markers: 0 over 31 rules``.

Current bound
-------------

``make current-bound test-current-bound`` ran in the fresh clone after ``make signoff`` (19.0 min, one job, beside the 133 MHz release run), on the project's extraction with each fill shape as grounded metal, with the vectorless activity (every net at half its clock's rate, every clock gate open, every SRAM written in each cycle) and with the sustained workload's activity from each grade's whole run::

    grade  corner       kind          power_mw  supply_v  current_ma bound_pct
    133    typ          vectorless      209.68      1.20      174.73       87%
    133    slow         vectorless      190.91      1.08      176.76       88%
    133    fast         vectorless      257.85      1.32      195.34       98%
    133    typ          workload          8.36      1.20        6.97        3%
    133    slow         workload          6.77      1.08        6.26        3%
    133    fast         workload         10.34      1.32        7.84        4%
    150    typ          vectorless      235.85      1.20      196.54       98%
    150    slow         vectorless      214.74      1.08      198.83       99%
    150    fast         vectorless      290.00      1.32      219.70      110%
    150    typ          workload          9.35      1.20        7.79        4%
    150    slow         workload          7.56      1.08        7.00        4%
    150    fast         workload         11.54      1.32        8.74        4%

(the table's ``worst`` rows, which repeat the fast corner, are left out). Release 1.4 gave 174, 176 and 195 mA at 133 MHz and 196, 198 and 219 mA at 150 MHz. The bound at 150 MHz and the fast corner stays 10% over the 200 mA for which the straps are sized; at 220 mA the busiest crossing carries 5.5 mA, within the 10 mA of one TopVia2 cut (specification, section Power). ``make test-current-bound`` stopped the estimate on a short activity file and the table on a missing row, as required.

ECO tests
---------

The five ECO tests ran on the routed database (``09_detail_route.odb``) and on the filled one (``10_fill.odb``). ``make test-eco``, ``make test-eco-hold``, ``make test-eco-clock`` and ``make test-eco-no-change`` passed on both. ``make test-eco-buffer`` failed on both; it stays in, as a listed miss. The summary lines (counts of removed, moved and rerouted, and the totals, left out)::

    routed  test-eco            resized 34 buffers 41 hold_cells 0 setup_worst_before -0.619 setup_worst_after 0.039 hold_worst_after 0.036 clock_nets_before 2 clock_nets_after 0
    routed  test-eco-buffer     resized 0 buffers 0 hold_cells 0 setup_worst_before 0.017 setup_worst_after 0.017
    routed  test-eco-hold       resized 25 buffers 41 hold_cells 11 hold_worst_before -0.482 hold_worst_after 0.065
    routed  test-eco-clock      resized 26 buffers 41 hold_cells 0 hold_worst_before -0.440 hold_worst_after 0.023 clock_nets_before 3 clock_nets_after 0
    routed  test-eco-no-change  resized 0 buffers 0 hold_cells 0 (eco: no change, database unchanged)
    filled  test-eco            resized 11 buffers 0 hold_cells 0 setup_worst_before -1.295 setup_worst_after 0.075
    filled  test-eco-buffer     resized 4 buffers 0 hold_cells 0 setup_worst_before -0.080 setup_worst_after 0.051
    filled  test-eco-hold       resized 0 buffers 0 hold_cells 7 hold_worst_before -0.466 hold_worst_after 0.069
    filled  test-eco-clock      resized 2 buffers 0 hold_cells 0 hold_worst_before -0.525 hold_worst_after 0.055 clock_nets_before 2 clock_nets_after 0
    filled  test-eco-no-change  resized 0 buffers 0 hold_cells 0 (eco: no change, database unchanged)

- ``make test-eco-buffer`` moves the side load ``u_object_builder._0751_`` of the path to ``u_object_builder.first_em_energy[1]`` (+0.436 ns) from (1573.9, 827.8) to (371.0, 831.6) um. On the routed database the damaged path kept +0.017 ns, so the stage had nothing to repair and the test failed on ``setup_worst_before``. On the filled database it left -0.080 ns, which sizing alone mended (+0.051 ns, 4 cells resized), so the test failed on its buffer count. The test's premise, a path that sizing alone cannot mend, did not hold on this layout either.
- ``make test-eco-clock`` sets ``clkbuf_leaf_0_core_clk``, an ``sg13g2_buf_16`` with 829 um of wire to four registers, to ``sg13g2_buf_1``. Run with ``ECO_REPAIRS="setup hold"``, which leaves the clock sizing out, it failed on ``clock_nets_after``, as required.
- The routed database has two clock nets over the 0.22 ns target until the ECO stage sizes them, so the routed tests that repair limits count 2 or 3 clock nets before and 0 after. On the filled database one clock net stays at 0.222 ns, over the target and within the limit; the stage does not start the sizing for it there, and ``make test-eco-no-change`` passes. Before commit 4bf84cc the stage did, and that test failed on the filled database.

CI
--

``.ci/run`` on a second fresh clone of commit 6b4d96b (the released layout's code, the ECO stage's and the limits check's commits, and the rewritten rows), with ``env -i PATH=$PATH HOME=/nonexistent-empty``, beside the release runs (12.1 min)::

    PASS reset-paths (23 s): make -k test-check-reset-paths check-reset-paths test-check-reset-samples check-reset-samples
    PASS mutant-proof (22 s): make -k test-prove-mutant prove-mutant
    PASS place (50 s): make place
    PASS function (339 s): signoff run signoff/l2t_slice.toml -D layout=06_detail_place --only lock,design,bench,coverage,mutants,placement,goals ...
    PASS design-grade (0 s): make -k test-check-design-grade check-design-grade
    PASS function-150 (66 s): signoff run signoff/l2t_slice_150.toml -D layout=06_detail_place --only lock,design,bench,coverage,placement,goals ...
    PASS phase-coverage (4 s): make test-phase-coverage
    PASS check-place (1 s): make check-place
    PASS test-check-place (1 s): make test-check-place
    PASS check-floorplan (9 s): make check-floorplan
    PASS test-check-floorplan (22 s): make test-check-floorplan test-check-utilization
    PASS equivalence (48 s): make equivalence
    PASS scan-sim (12 s): make -k test-scan-sim scan-sim
    PASS reset-sim (1 s): make -k test-reset-sim reset-sim
    PASS early (130 s): make early
    ci: 15 passed, 0 failed

CI does not reach the routed layout, so it runs neither the limits check nor the ECO tests.

After the release runs, ``.ci/run`` on a fresh clone of commit 0b1019f (this record, the documents and the rewritten rows), with an empty HOME, passed 15 of 15 steps in 7.1 min.

Not run, and what stays open
----------------------------

The limits check reads the flow's extraction at two corners, not the sign-off's extraction at three, and it joins the own checks of ``make signoff`` only from commit b060571 on, so the release clone at 249cb25 did not run it; it ran in the working checkout on the same final DEF. The sign-off's electrical check does not hold propagated clock pins to the SDC's clock-path limit (section The fault). ``make test-eco-buffer`` fails on this layout (section ECO tests), and the ECO stage's far-load step has no damaging test of its own. The open items of release 1.4 stand, with the figures of this layout; they are listed in the README with their reasons.
