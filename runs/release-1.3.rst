Release 1.3
===========

Release 1.3 of ``l2t_slice`` is commit e931ff6: the layout of releases 1.1 and 1.2, filled on every layer that the slice owns, signed off at the 133 MHz grade (``signoff/l2t_slice.toml``) and at the 150 MHz grade (``signoff/l2t_slice_150.toml``) from one GDS. The RTL, the locked testbench, the model and the limits are those of release 1.2. Against release 1.2 (commit 80729a9), the commit adds the fill stage after the ECO stage, changes the ECO stage (stray cells, clock-net limits, fill taken out and put back) and its damaging tests, the reset ports' bound in the func and ring constraints, the abstract's TopMetal1 obstruction, the GDS merge (fill in the top cell) and the density report, and adds the fill-aware timing (``make fill-timing``), the current bound (``make current-bound``) and the DEF comparison (``scripts/compare_def.py``).

Everything below was built and judged from a fresh clone of e931ff6 with ``build/`` linked to a new, empty folder under ``/var/cache``, on four threads for every layout step, unless a section names another clone. The ECO tests, the stricter antenna deck and some negative tests ran on a second fresh clone of the same commit with a build folder of its own, in which ``make gds`` rebuilt the same final DEF (MD5 41e52601f78a5ca9c14fe67a7f1919b8); CI ran on a third.

.. image:: img/routed_release_1.3.png
   :width: 600

The routed and filled layout: the flow's picture of the final DEF (``build/flow/10_finish.png``, written by ``scripts/layout_image.tcl``), scaled to 1200 pixels wide with ImageMagick. The picture does not draw the metal fill; the decap cells make it differ from release 1.2's in 203,668 pixels.

.. image:: img/fill_metal2_release_1.3.png
   :width: 600

Metal2 alone in a window of 80 by 40 um at (1100, 560) um, in the middle of the register file's region: signal wires and pins in blue, fill in orange (``scripts/fill_image.py`` on the release GDS). The 5 um squares stand in the open areas, and the narrower shapes in the gaps between wires, each 0.6 um from the wires.

.. image:: img/fill_metal3_sram_release_1.3.png
   :width: 600

Metal3 in a window of 100 by 50 um at (1030, 90) um: the north edges of ``u_weight_sram0`` (left) and ``u_weight_sram1`` (right), whose own Metal3 is drawn in blue, and the 20 um channel between them. No fill lies inside an SRAM; the halos and the channel are filled.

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
   * - ``signoff run ... --record`` (whole run, in ``make signoff``: 133 MHz in its first run, 150 MHz in its second)
     - SIGNOFF PASS, 29 checks passed, DRC 0 markers (862 rules)
     - SIGNOFF PASS, 29 checks passed, DRC 0 markers (862 rules)
   * - ``signoff run ... --release``
     - SIGNOFF PASS, 30 checks passed (record compared, 21 of 21 items)
     - SIGNOFF PASS, 30 checks passed (record compared, 21 of 21 items)
   * - rows in ``runs/signoff.csv``
     - 19 figures; ``--record`` rewrote three (below)
     - 19 figures; ``--record`` rewrote three (below)
   * - ``make own-checks`` (in each ``make signoff``)
     - all passed
     - all passed
   * - ``make density``
     - every rule of the slice's layers passes; TopMetal2's minimum (TM2.c) fails, the chip's layer
     - same GDS
   * - views, built and checked port by port
     - all checks passed, models within 5.6 ps of the routed netlist
     - the same
   * - CI, fresh clone, empty HOME
     - 15 of 15 steps passed
     -

The whole runs name four checks not applicable (frozen, rebuilt, levels, faults: the configurations freeze nothing, list no rebuilt view, hold no hardened block and list no fault), and record, which a ``--record`` run writes and does not compare. The release runs compare the record.

The whole runs rewrote three figures of each grade in the clone's ``runs/signoff.csv``, which the release runs then compared against; the rows are committed after e931ff6, with this record:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - release 1.2
     - release 1.3, 133 MHz
     - release 1.3, 150 MHz
   * - ``power_mw``
     - 8.23496 and 9.21623
     - 8.30055
     - 9.28176
   * - ``timed_endpoints``
     - 64161
     - 64151
     - 64151
   * - ``excepted_endpoints``
     - 2120
     - 2100
     - 2100

The power rises by 0.066 mW at 133 MHz with the decap cells, whose leakage the sign-off counts (0.080 mW of leakage in all at the typical corner). The endpoints change with the reset ports' bound, the one constraint changed since release 1.2 (``set_max_delay -from`` the reset ports ``-to [all_clocks]`` in place of a bound with ``-ignore_clock_latency``): 10 timed and 20 excepted endpoints fewer. Which endpoints dropped out was not listed. A fresh clone of e931ff6 rewrites the same rows in ``make signoff``, before its release runs; a release run started without it compares against release 1.2's rows and would fail the record on these three.

Steps and run times
-------------------

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - step
     - time
     - result
   * - first ``make signoff``: synthesis to GDS, with the fill stage
     - 3 min
     - final DEF MD5 41e52601f78a5ca9c14fe67a7f1919b8
   * - first ``make signoff``: ``signoff run signoff/l2t_slice.toml --record``
     - 94 min
     - SIGNOFF PASS, 29 checks
   * - first ``make signoff``: ``signoff run signoff/l2t_slice_150.toml --record``, beside it
     - stopped after 27 min
     - no verdict: the kernel's out-of-memory killer ended its sign-off process (below)
   * - first ``make signoff``: the project's own checks, beside both
     - about 12 min
     - all passed
   * - first ``make signoff`` in all
     - 97 min
     - exit 2, for the 150 MHz run's missing verdict
   * - second ``make signoff``, same clone, with ``build/signoff`` moved aside and nothing else running beside it
     - 82.5 min
     - exit 2: the 150 MHz run ended in SIGNOFF PASS, 29 checks; the 133 MHz run was stopped by the kernel 23 min in, its log ending after the rtl check with no verdict (below); own checks all passed
   * - ``make views check-views check-view-timing``, beside ``make signoff`` once the GDS was written
     - 8.6 min
     - all views of both grades built, every check passed
   * - ``make density``, beside the whole runs
     - 10.4 min
     - every rule of the slice's layers passes; TM2.c fails (TopMetal2, the chip's)
   * - ``make -j3 fill-timing``, beside the whole runs
     - 9 min
     - both grades meet setup and hold with the fill (section Timing with the fill)
   * - ``make -j4 current-bound``, after each grade's power check, and the same on the parasitics without the fill
     - 5 and 4.5 min
     - section Current bound
   * - ``signoff run signoff/l2t_slice.toml --release``, after the first ``make signoff``, beside the second one's 150 MHz DRC
     - 22 min
     - SIGNOFF PASS, 30 checks passed (record compared, 21 of 21 items)
   * - ``signoff run signoff/l2t_slice_150.toml --release``, after the 150 MHz whole run
     - 22 min
     - SIGNOFF PASS, 30 checks passed (record compared, 21 of 21 items)
   * - CI (``.ci/run``, fresh clone of e931ff6, empty HOME), beside ``make signoff``
     - 11.3 min
     - 15 of 15 steps passed
   * - second clone of e931ff6: ``make gds``, the ECO tests on the routed and the filled layout, negative tests
     - 3 min, 10 min, 8 min
     - same final DEF; every test passed (sections ECO tests and Negative tests)
   * - second clone: ``make antenna-strict``, beside the whole runs
     - 32 min
     - 0 markers over 31 rules

In the first ``make signoff``, the views, the density run, the fill timing, the second clone's ECO tests and its stricter antenna deck ran beside the two whole runs, and the machine's 47 GB ran out 27 min in. The kernel log reads ``Out of memory: Killed process 8370 (python3) total-vm:13368484kB, anon-rss:7825144kB``, the 150 MHz run's sign-off process; its checks already started ran on to 12:21, and its log ends after the rtl check with no verdict line. The 133 MHz run passed all 29 checks. ``make signoff`` was then run again in the same clone, with the first run's sign-off folder moved to ``build/signoff.first`` and the flow's results kept (up to date, so make did not redo the flow; the own checks ran again and passed), and with nothing else on the machine. Two release runs started after the first ``make signoff`` were stopped at the same time, before any verdict. This time the kernel stopped the 133 MHz run's sign-off process, 23 min in (``Out of memory: Killed process 24699 (python3) total-vm:13293532kB, anon-rss:7897396kB``), while the 150 MHz run went on to SIGNOFF PASS; the two whole runs side by side on the filled layout alone took more than the machine's 47 GB. So each grade's whole run passed in one of the two ``make signoff`` runs, on the same clone and the same GDS, and ``make signoff`` itself ended with exit 2 both times. The 133 MHz release run was started after the first ``make signoff``'s whole run of that grade had passed and written its rows, and the 150 MHz release run after the second's. Commit 416a53f, after the release, makes ``make signoff`` run the grades one after the other (``SIGNOFF_SIDE_BY_SIDE=1`` keeps the old way); it had not run in full when this record was written.

The commands, from the fresh clone, with ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set as ``.ci/run`` sets them::

    signoff lock
    make signoff
    make views check-views check-view-timing
    make density
    make -j3 fill-timing
    make -j4 current-bound
    signoff run signoff/l2t_slice.toml --release --out build/release/l2t_slice
    signoff run signoff/l2t_slice_150.toml --release --out build/release/l2t_slice_150

The release runs' DRC ran 590 of the kit's rules: the sign-off leaves the kit's extra rules out of a release run above 10,000 cells. The whole runs ran all 862 rules, with 0 markers at both grades.

``signoff run signoff/l2t_slice.toml --release`` (22 min)::

    PASS  bench        13 of 13 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  slack        60 of 60 items passed, 272 s
    PASS  gatesim      18 of 18 items passed, 449 s
    PASS  mutants      2 of 2 items passed, 616 s
    PASS  lvs          11 of 11 items passed, 1085 s
    PASS  drc          3 of 3 items passed, 1177 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=8.3006 period_ns=7.5 setup_slack_ns=1.1831 hold_slack_ns=0.057037 ...
    SIGNOFF PASS l2t_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/l2t_slice_150.toml --release`` (22 min)::

    PASS  bench        13 of 13 items passed, 71 s
    PASS  coverage     3 of 3 items passed, 190 s
    PASS  slack        60 of 60 items passed, 255 s
    PASS  gatesim      18 of 18 items passed, 492 s
    PASS  mutants      2 of 2 items passed, 545 s
    PASS  lvs          11 of 11 items passed, 974 s
    PASS  drc          3 of 3 items passed, 1093 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=9.2818 period_ns=6.666 setup_slack_ns=0.34914 hold_slack_ns=0.057037 ...
    SIGNOFF PASS l2t_slice_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release runs took 22 min each, against 43 min at release 1.2; this machine ran every step faster. ``git status`` on the clone after all the runs showed ``runs/signoff.csv`` alone changed, with the six rows above.

Fill trials
-----------

The fill was designed on release 1.2's routed layout (final DEF MD5 ed71c368...), with OpenROAD's ``density_fill`` over the whole outline, judged by the share of the outline that each layer's fill covers before any keep-out. Release 1.2's GDS had 11.0% Metal2 and 15.7% Metal3 of its own, so each layer needed about 24 and 19 points of fill for the kit's 35%:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - rules (shapes, spacing to fill and to other metal)
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
   * - 2 x 5 um along the routing direction, 1.2 and 1.0 um
     - 14.7%
     - 9.0%
     - 8.9%
     - 13.5%
     - 14.5%
     - 43.9%
   * - 2 x 5 down to 1 x 1 um, 0.6 and 1.0 um
     - 16.8%
     - 17.4%
     - 14.6%
     - 21.9%
     - 23.7%
     - 43.9%
   * - the same, 0.6 and 0.8 um
     - 16.8%
     - 19.9%
     - 16.7%
     - 24.1%
     - 25.7%
     - 43.9%
   * - the same, 0.6 and 0.6 um
     - 16.8%
     - 22.8%
     - 19.2%
     - 26.5%
     - 28.5%
     - 43.9%
   * - 5 x 5 first, then as above, 0.6 and 0.6 um
     - 16.8%
     - 24.1%
     - 19.6%
     - 28.5%
     - 29.9%
     - 43.9%
   * - the same, 0.6 and 0.5 um
     - 16.8%
     - 26.1%
     - 21.3%
     - 30.3%
     - 33.2%
     - 43.9%

At 1.0 um from other metal, Metal2 and Metal3 would reach about 28% and 30%, short of 35%. The spacing was set to 0.6 um, and the shapes of the fifth row were taken first. On the layout with the decap cells and the keep-outs, ``make density`` then gave Metal2 34.82% and Metal3 35.05% (M2.j failed), so widths of 3 and 4 um were added to the shapes (the table in the specification, section Metal fill), which gave 36.03% and 35.98% with the spacing unchanged. The decap cells cover Metal1 between the rails, where Metal1 fill had gone before, and Metal1 ends at 40.5% with 1.4% of fill.

Activ cannot be filled over a cell. On release 1.2's GDS, the outline less the cells and less the kit's spacings of Activ fill (0.42 um to Activ, 1.1 um to GatPoly and Cont, 1.0 um to NWell and TRANS) and 0.5 um at the outline's edge left 69,200 um2, and squares of 3.4 um on a 5.0 um grid inside it held 1,247 squares, 14,400 um2, 0.50% of the outline, against the 0.75% that Activ lacked (KLayout on the GDS, run by hand for this record). The decap cells in place of the two widest filler cells give 38.64%.

The sign-off's extraction was run by hand in OpenROAD, with the sign-off's rules, on release 1.2's DEF and on the same DEF with fill: both wrote the same SPEF (``cmp`` of the two, headers aside), so the extractor passes over fill. With the fill shapes added as wires of VSS, the total net capacitance rose from 738.2 to 792.5 pF (+7.4%). The flow's own extraction counts the fill: 789.4 pF on the filled layout against 744.3 pF with the fill removed (tools/README.rst, section Layout).

Layout against release 1.2
--------------------------

``python3 scripts/compare_def.py`` of release 1.2's final DEF (rebuilt from 80729a9 in ``/var/cache/l2t-rel12``, MD5 ed71c368...) and this release's (MD5 41e52601f78a5ca9c14fe67a7f1919b8)::

    HEADER: same, 378 and 378 lines
    VIAS: same, 11 and 11 lines
    NONDEFAULTRULES: same, 11 and 11 lines
    REGIONS: same, 4 and 4 lines
    COMPONENTS but fillers: same, 70697 and 70697 lines
      fillers before: {'sg13g2_fill_1': 19456, 'sg13g2_fill_2': 18002, 'sg13g2_fill_4': 15619, 'sg13g2_fill_8': 75090}
      fillers after:  {'sg13g2_decap_4': 15619, 'sg13g2_decap_8': 75090, 'sg13g2_fill_1': 94546, 'sg13g2_fill_2': 18002}
    PINS: same, 674 and 674 lines
    BLOCKAGES: same, 9 and 9 lines
    SPECIALNETS: same, 26558 and 26558 lines
    NETS: same, 1333921 and 1333921 lines
    GROUPS: same, 4075 and 4075 lines
    FILLS: differ, 0 and 307689 lines

Beyond the fill, every ``sg13g2_fill_8`` became an ``sg13g2_decap_8`` with an ``sg13g2_fill_1`` beside it and every ``sg13g2_fill_4`` an ``sg13g2_decap_4``. Every other cell, every wire and via, the pins and the power grid are release 1.2's. The router's checker found no marker on any decap cell, so none went back to filler cells. The FILLS section holds 307,687 shapes: 8,010 on Metal1, 85,801 on Metal2, 54,663 on Metal3, 68,653 on Metal4, 67,988 on Metal5 and 22,572 on TopMetal1, after 5,474 were taken out of the SRAMs and round the pins.

Density
-------

``make density`` on the release GDS (four threads, 10.4 min, beside the whole runs)::

    Activ      Density % = 38.64%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 24.60%  [Min = 15.00%]
    Metal1     Density % = 40.48%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 36.03%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 35.98%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 42.39%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 44.57%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 41.56%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    LBE        Density % =  0.00%  [Max = 20.00%]
    TM2.c: 1 markers, on the chip's layer
    density markers: 0 on the slice's layers and 1 on TopMetal2, over 9 rules, runner exit 1

Every global and windowed rule of Activ, GatPoly, Metal1 to Metal5 and TopMetal1 passes. The count of rules in the last line is the count of categories in the runner's report, which names a category for each rule that wrote markers and for the seven slit rules (Slt.i, which wrote none here); release 1.2's report named 67. TopMetal2's minimum fails, since the slice leaves that layer to the chip, and is not a pass. ``make test-density`` saw the report's reading fail on a copy of this report with one M2.j marker added (``density markers: 1 on the slice's layers``).

Views and the reset ports
-------------------------

``make views check-views check-view-timing`` built every view of both grades from the filled layout, beside ``make signoff`` (8.6 min); each names commit e931ff6 and the final DEF::

    PASS  outline      LEF 2393.280 x 1198.260 um, DEF 2393.280 x 1198.260 um
    PASS  pins         160 signal pins in the LEF, 160 in the DEF
    PASS  supplies     VDD POWER 13 shapes, VSS GROUND 13 shapes
    PASS  obstructions layers Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    PASS  topmetal2    0 shapes on TopVia2 or TopMetal2
    PASS  pin_order    160 pins listed, 160 in the DEF
    PASS  stacking     10 pairs north over south
    views check passed
    liberty check passed
    read l2t_slice_150.func.sdc at slow: clocks core_clk            (and every other SDC of both grades, at both corners)
    func   slow   ports: 144 of 158 timed, largest difference -5.6 ps (scan_out[7] setup)
    func   fast   ports: 144 of 158 timed, largest difference -2.1 ps (scan_out[0] setup)
    ring   slow   ports: 147 of 158 timed, largest difference -5.6 ps (scan_out[7] setup)
    ring   fast   ports: 147 of 158 timed, largest difference -2.1 ps (scan_out[0] setup)
    PASS port slacks: models within 10 ps of the routed netlist    (133 MHz grade, and the same lines at 150 MHz)

The abstract now obstructs TopMetal1 as well, apart from the supply pins, because the slice's fill lies on it. The SPEF views and the Liberty models come from the flow's own extraction, which counts the fill.

The reset inputs are bounded in the func and ring constraints with ``set_max_delay -from`` the two ports ``-to [all_clocks]`` of one ``core_clk`` period, counted from the clock edge at the pin, in place of release 1.2's ``-ignore_clock_latency`` bound (specification, section Reset synchronizers). The models and the routed netlist now agree at both ports, at both grades and both corners (setup slack on the bound, from the comparison's port lines)::

    133 MHz  func.slow  core_rst_n  layout 6.5629  model 6.5631      ring_rst_n  layout 4.4253  model 4.4252
    133 MHz  func.fast  core_rst_n  layout 7.0174  model 7.0174      ring_rst_n  layout 6.1467  model 6.1466
    150 MHz  func.slow  core_rst_n  layout 5.7289  model 5.7291      ring_rst_n  layout 3.5913  model 3.5912
    150 MHz  func.fast  core_rst_n  layout 6.1834  model 6.1834      ring_rst_n  layout 5.3127  model 5.3126

In release 1.2 the models read these ports 0.64 to 1.48 ns too optimistic. The bound is looser than release 1.2's by the latency of the tree less the uncertainty, which the sign-off's sdc check accepted at both grades; the reset timing that the interface asks for, the 2.0 ns release window, stays held by the reset tests with SDF delays (below).

Timing with the fill
--------------------

The sign-off's extraction passes over fill, so its slacks (section Timing) are those of the layout without fill: its ``parasitics`` check reports 725.42 pF of wire capacitance at the typical corner (``wire_capacitance_typ_1p20V_25C_pf`` in each whole run's ``report.json``), the figure of the project's extraction with the fill left out (725.4 pF) and not of the one with the fill (788.1 pF). ``make fill-timing`` (9 min, three jobs) extracted the final DEF twice with ``scripts/fill_parasitics.tcl`` in OpenROAD, with the sign-off's rules and via resistances: once with the fill left out, as the sign-off does (725.4 pF of net capacitance in all at the typical corner), and once with every fill shape taken as a wire of VSS (788.1 pF, +8.7%). Grounded fill couples more than the real, floating fill, so the second is the pessimistic side. The routed paths of each grade, mode and corner were then timed on both in OpenSTA (``scripts/routed_paths.tcl``, setup at the slow corner and hold at the fast one, the capacitance scaled by 1.12 and 0.88)::

    grade  mode   corner    no fill       fill     change
    133    func   slow       1.020      0.955     -0.065
    133    func   fast       0.031      0.055      0.024
    133    ring   slow       1.020      0.955     -0.065
    133    ring   fast       0.031      0.055      0.024
    133    shift  slow      17.653     17.046     -0.607
    133    shift  fast       0.043      0.055      0.012
    150    func   slow       0.186      0.121     -0.065
    150    func   fast       0.031      0.055      0.024
    150    ring   slow       0.186      0.121     -0.065
    150    ring   fast       0.031      0.055      0.024
    150    shift  slow      17.653     17.046     -0.607
    150    shift  fast       0.043      0.055      0.012

Both grades meet setup and hold with the fill in every mode and at both corners, so no ECO was needed on the filled database. The worst setup path at 150 MHz with the fill runs from ``u_cluster_regfile.g_entry[29].data[15]`` to ``u_match_unit.seed_half_key[14]`` (+0.121 ns), the match loop that limits both grades. The shift mode's setup drops by 0.6 ns on its long scan wires and keeps 17 ns. These slacks are the project's own timing and read lower than the sign-off's (+0.186 against +0.349 ns at 150 MHz without fill); the cause of that gap was not traced, and the change that the fill makes is the figure to read. ``make test-fill-timing`` saw the table fail on a copy of the reports with -0.010 ns at 150 MHz and one report removed.

Timing in the sign-off
----------------------

Worst slack of each mode and corner in the whole runs (the ``slack`` check, the sign-off's extraction, which passes over the fill, 5% on-chip variation, 225 ps setup and 50 ps hold uncertainty). Every figure equals release 1.2's: the decap cells in place of filler cells touch no signal net.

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
     - +2.8481 ns
     - +2.0141 ns
     - +0.090931 ns
   * - func, fast (1.32 V, -40 C)
     - +3.0804 ns
     - +2.2464 ns
     - +0.057037 ns
   * - ring, each corner
     - as func
     - as func
     - as func
   * - shift, slow, typical, fast
     - +17.987, +20.21, +21.489 ns
     - the same
     - +0.13153, +0.09089, +0.057037 ns

The typical and fast setup figures are the worst of all setup-like checks, which at these corners is the output check of ``rec_end`` (+2.8481 ns at the typical corner), where release 1.2's table gave the register-to-register setup alone (+3.4361 ns). The slack items of func mode::

    133 MHz  setup/func/slow_1p08V_125C  1.1831 ns (at least 0), u_match_unit.obj_seed_layer[0]$_DFFE_PP_/Q
             to u_object_builder.first_em_energy[4]$_DFFE_PP_/D
    133 MHz  hold/func/fast_1p32V_m40C   0.057037 ns (at least 0), u_cluster_regfile.window_hit[11]$_DFF_P_/Q
             to u_cluster_regfile.g_entry[11].data[22]$_DFF_P_/SCD
    133 MHz  recovery/func/slow_1p08V_125C  1.4972 ns (at least 0), u_core_reset_sync.stage2$_DFF_PN0_/Q
             to u_ev_receiver.in_end$_DFF_PN0_/RESET_B
    150 MHz  setup/func/slow_1p08V_125C  0.34914 ns (at least 0), u_match_unit.obj_seed_layer[0]$_DFFE_PP_/Q
             to u_object_builder.first_em_energy[4]$_DFFE_PP_/D
    150 MHz  hold/func/fast_1p32V_m40C   0.057037 ns (at least 0), u_cluster_regfile.window_hit[11]$_DFF_P_/Q
             to u_cluster_regfile.g_entry[11].data[22]$_DFF_P_/SCD
    150 MHz  recovery/func/slow_1p08V_125C  0.66324 ns (at least 0), u_core_reset_sync.stage2$_DFF_PN0_/Q
             to u_ev_receiver.in_end$_DFF_PN0_/RESET_B
    PASS  electrical   28 of 28 items passed              (both; worst slew 0.5573 ns of 0.59 at the slow corner)

DRC, LVS and routing
--------------------

Both whole runs, on the filled GDS, with the items of each check from ``report.json``::

    PASS  drc          3 of 3 items passed, 5630 s       (150 MHz: 4949 s)
          gds/wires    0 shapes of the database are missing from the GDS
          gds/cells    0 cells differ between the GDS and the database
          deck         ran 862 KLayout rules; markers in /var/cache/l2t-rel13/signoff/l2t_slice/drc
          figure       drc_violations = 0
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
          note: density was not checked
    PASS  lvs          11 of 11 items passed, 2023 s     (150 MHz: 1809 s)
          opens        0 opens
          shorts       0 shorts
          ports        0 port faults
          devices      0 devices or device layers are drawn outside the netlist's cells
          top/l2t_slice                           compared 273954 instances, 71063 nets and 162 ports
    PASS  routing      6 of 6 items passed, 2430 s       (150 MHz: 2211 s)
          opens        0 of 71061 signal nets open
          rules        0 violations
          shorts       0 shorts
          top_layer    0 nets above Metal5
    PASS  antenna      1 of 1 items passed, 363 s
          nets         0 nets break an antenna rule

The 862 rules include the kit's fill rules of each filled layer (spacing of fill to fill and to drawn metal, fill sizes), and none wrote a marker. LVS compared 273,954 instances against release 1.2's 198,864: the 75,090 ``sg13g2_fill_1`` cells added beside the ``sg13g2_decap_8`` cells. The kit's LVS rule deck joins each layer's fill datatype into the layer's conductor (its layer definitions), so a fill shape that touched two nets would be a short; whether the sign-off's LVS, which extracts with its own scripts, does the same was not read, and the record can only say that its LVS and its routing check found 0 shorts and 0 opens on the filled GDS, and that the 862 DRC rules, which include the fill's spacing to drawn metal, found no marker. Fill shapes float by design; no check traced one as a net fault.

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
     - 23.3 s
     - 30.0 s
   * - latency and event interval in every run
     - 1,160 and 1,088 cycles
     - 1,160 and 1,088 cycles
   * - handshake sweep, refused and taken commands
     - 11 and 54
     - 11 and 54
   * - first events after a core reset at edge 2 and edge 3
     - 22 and 7
     - 21 and 8
   * - coverage, lines and branches
     - 99.724% (1,085 of 1,088), 98.627% (431 of 437)
     - the same
   * - mutants, all and control
     - 96.667% (29 of 30), 100% (20 of 20)
     - 96.667% (29 of 30), 100% (20 of 20)
   * - gatesim, synthesized and final netlists
     - 18 of 18 items
     - 18 of 18 items

The bench times are lower than release 1.2's (33.9 and 37.0 s) on the same testbench; this session's machine ran every step faster (synthesis to GDS in 3 min against 4), so the figure says little about the margin to 40 s on another machine.

Power and drop
--------------

The sign-off's power and drop checks, on the sustained workload at the typical corner:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 133 MHz
     - 150 MHz
   * - power, release 1.2 (no decap cells, no fill)
     - 8.235 mW
     - 9.216 mW
   * - power, release 1.3 (decap cells; the extraction passes over the fill)
     - 8.301 mW (leakage 0.080 mW)
     - 9.282 mW (leakage 0.080 mW)
   * - static drop, VDD, release 1.2
     - 1.36 mV (0.1135%)
     - 1.53 mV (0.12775%)
   * - static drop, VDD, release 1.3
     - 2.16 mV (0.18025%)
     - 2.43 mV (0.20275%)
   * - static drop, VSS, release 1.2
     - 1.31 mV (0.10917%)
     - 1.47 mV (0.12275%)
   * - static drop, VSS, release 1.3
     - 1.58 mV (0.13158%)
     - 1.78 mV (0.14808%)

Both drops are worst at ``clkbuf_1_0__f_core_clk`` (1340.4, 536.3 um), as in release 1.2, and stay within the slice's 1%; the 150 MHz drops are the 133 MHz ones scaled by the power. The drop rose by 59% on VDD although the power rose by less than 1%. The drop analysis script that the 133 MHz whole run wrote (``ir/VDD.tcl``) was rerun by hand in OpenROAD on a copy of its database, to find the cause:

- as written, with the metal fill removed from the database: 2.16 mV, the sign-off's figure, so the fill plays no part;
- with the fill removed and every decap cell swapped back to the filler cell that it replaced: 1.36 mV, release 1.2's figure.

The decap cells' supply pins give the solver 823,148 resistors on VDD, against 368,387 with the filler cells, and it then resolves the rails round the clock root buffer more finely; the current is the same. Which of the two figures is nearer the silicon was not judged; both lie far within the slice's 12 mV.

The killed first 150 MHz run had already written its drop scripts, and its orphaned analysis ended with 3.17 mV on VDD. Its script fed the same 60 VDD points as source boxes 2.2 um high at every point, where the complete runs of both grades (and the 133 MHz release run) fed boxes 2.2 to 4.5 um high at the same points; that figure is not used.

The project's own scripts give the effect of the fill on power with one method on both sides (``make current-bound`` with the parasitics of ``scripts/fill_parasitics.tcl`` with and without the fill, and the sign-off's workload activity of each grade; section Current bound):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sustained workload, typical corner
     - 133 MHz
     - 150 MHz
   * - without the fill
     - 8.36 mW, 6.96 mA
     - 9.34 mW, 7.79 mA
   * - with the fill as grounded metal
     - 8.57 mW, 7.14 mA (+2.5%)
     - 9.58 mW, 7.98 mA (+2.6%)

The static drop scales with the current for a fixed grid, and the fill is not part of the grid, so the fill adds about 2.5% to the drops above (2.22 mV instead of 2.16 mV on VDD at 133 MHz); this is a scaling, not a run of the sign-off's drop check with the fill.

Current bound
-------------

``make -j4 current-bound`` on the filled layout (parasitics with the fill as grounded metal, each corner's libraries, vectorless: every net at half its clock's rate, every clock gate open, every SRAM written in each cycle; workload: the activity of each grade's whole run)::

    grade  corner       kind          power_mw  supply_v  current_ma bound_pct
    133    typ          vectorless      207.18      1.20      172.65       86%
    133    slow         vectorless      188.81      1.08      174.83       87%
    133    fast         vectorless      254.84      1.32      193.06       97%
    133    typ          workload          8.57      1.20        7.14        4%
    133    slow         workload          6.94      1.08        6.43        3%
    133    fast         workload         10.60      1.32        8.03        4%
    150    typ          vectorless      233.04      1.20      194.20       97%
    150    slow         vectorless      212.38      1.08      196.65       98%
    150    fast         vectorless      286.62      1.32      217.14      109%
    150    typ          workload          9.58      1.20        7.98        4%
    150    slow         workload          7.76      1.08        7.18        4%
    150    fast         workload         11.84      1.32        8.97        4%

(the table's ``worst:`` rows, which repeat the fast corner, left out). The same without the fill: 169.86, 171.99 and 190.30 mA at 133 MHz and 191.06, 193.46 and 214.04 mA at 150 MHz (typical, slow, fast), so the fill adds 1.4 to 1.8%. The worst corner is the fast one, and at 150 MHz it exceeds the 200 mA for which the straps are sized by 9% (specification, section Power, Strap width and pitch, where the drop and via current at 217 mA are worked out). This replaces the estimate of run fixed-outline (192 mW, 160 mA at 133 MHz and the typical corner, and about 216 mW scaled for 150 MHz). ``make test-current-bound`` saw the estimate stop on an activity file cut to 1,000 lines ("the activity covers fewer than 95% of the pins") and the table stop on a missing row.

The project's own checks
------------------------

From the second ``make signoff`` (the first gave the same lines)::

    PASS  utilization  51.87% of the core, final window 48.0% to 52.0% (cells 1123665 um2, macros 348421 um2)
    PASS  regfile      7834 cells, bounding box 13.5% of the core
    floorplan check passed
    diff signoff/l2t_slice.power.toml build/power_sources/l2t_slice.power.toml     (no difference)
    scan shift: simulator exit 0, 9 of 9 chains and 7 of 7 SRAMs passed      (placed netlist)
    scan shift: simulator exit 0, 9 of 9 chains and 7 of 7 SRAMs passed      (routed netlist)
    reset simulation: simulator exit 0, 3 of 3 resets passed
    mutant proof: PASS, event_timer equal to its mutated copy from reset, induction length 80
    reset output: within 7.5 ns
    reset sdf: core_reset slow: PASS          (7.5 ns; 7 releases closer than the 0.894 ns the synchronizer needs)
    reset sdf: ring_reset slow: PASS
    reset sdf: core_reset fast: PASS          (7.5 ns; 2 releases closer than 0.334 ns)
    reset sdf: ring_reset fast: PASS
    reset sdf: core_reset slow: PASS          (6.666 ns; 11 releases closer than 0.894 ns)
    reset sdf: ring_reset slow: PASS
    reset sdf: core_reset fast: PASS          (6.666 ns; 3 releases closer than 0.334 ns)
    reset sdf: ring_reset fast: PASS

The check passes with releases inside a synchronizer's window, as in release 1.2 (run record release-1.2, section The project's own checks); the figures in parentheses are shortened from the check's lines.

ECO tests
---------

The ECO stage's four tests, on the second clone's routed layout (``09_detail_route.odb``, and the stage's own output for ``test-eco-no-change``) and on its filled layout (``make test-eco ECO_BASE=build/flow/10_fill.odb ECO_CLEAN=build/flow/10_fill.odb``, and the same for the others, each with an ``ECO_TEST_DIR`` of its own). Each passed; the summary lines of the stage::

    test-eco, routed (46 s)
      resized 45 buffers 45 rerouted 154 router_violations 0 setup_worst_before -0.831 setup_worst_after 0.107 hold_worst_after 0.032
    test-eco, filled (73 s)
      eco: fill 307109 shapes kept, 578 removed, 560 added
      resized 24 buffers 16 rerouted 77 router_violations 0 setup_worst_before -1.472 setup_worst_after 0.058 hold_worst_after 0.049
    test-eco-buffer, routed (43 s)
      resized 215 buffers 128 rerouted 681 router_violations 0 setup_worst_before -0.270 setup_worst_after 0.085 hold_worst_after 0.032
    test-eco-buffer, filled (70 s)
      eco: fill 303989 shapes kept, 3585 removed, 3578 added
      resized 258 buffers 134 rerouted 786 router_violations 0 setup_worst_before -0.271 setup_worst_after 0.070 hold_worst_after 0.049
    test-eco-hold, routed (49 s)
      resized 34 buffers 45 hold_cells 10 rerouted 147 router_violations 0 hold_worst_before -0.418 hold_worst_after 0.042
    test-eco-hold, filled (67 s)
      eco: fill 307592 shapes kept, 93 removed, 92 added
      hold_cells 7 rerouted 13 router_violations 0 hold_worst_before -0.392 hold_worst_after 0.051 setup_worst_after 0.070
    test-eco-no-change, on 09_eco.odb (11 s) and on 10_fill.odb (15 s)
      eco: no change
      resized 0 buffers 0 hold_cells 0 removed 0 moved 0 rerouted 0 router_violations 0   (and cmp of input and output passed)

On the routed layout the stage also repairs the limit violations that the routed database still has (the tie cells' trees: 45 buffers in each test), as the flow's own ECO stage does; on the filled layout, which has been through that stage, it does not. With the stage's setup repair limited to sizing (``ECO_SETUP_MOVES=sizeup``), ``test-eco-buffer`` fails as it must (setup -0.270 to -0.076 ns, 0 buffers). The damaged filled copy of ``test-eco`` is the one metal-only ECO shown on the filled layout: the stage took out 578 fill shapes where it changed wires and cells, and added 560 back, and the router's check found no violation. The ECO tests are not in CI, which they would take past its time (the routed layout alone takes 3 min here and each test about a minute); they ran at this release, and run at each.

Negative tests
--------------

The negative tests of the project's checks that CI does not hold, each by ``make`` on the release clone or the second clone after their inputs were built. Each check failed on its bad input as required:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - target
     - clone, time
     - what the bad input showed
   * - ``test-check-views``
     - release, 9 s
     - an abstract with one pin moved by a pin pitch, a model without a hold arc and an SDC that names a port the slice does not have, each refused
   * - ``test-check-view-timing``
     - release, 1 s
     - ``FAIL func.slow rec_valid setup: layout 2.6504, model 2.5988, -51.6 ps`` on a model with ``rec_valid`` 50 ps late
   * - ``test-density``
     - release, 1 s
     - ``density markers: 1 on the slice's layers`` on a copy of the report with one M2.j marker
   * - ``test-fill-timing``
     - release, 0 s
     - ``FAIL fill timing: 150 MHz func slow misses by 0.010 ns with the fill`` and ``no worst path for 133 ring fast``
   * - ``test-current-bound``
     - release, 35 s
     - the short activity and the missing row (section Current bound)
   * - ``test-equivalence``, ``test-check-final``, ``test-check-power-sources``, ``test-check-reset-output``
     - second, 85, 53, 7 and 82 s
     - a placed netlist with one gate changed; a final layout with half its rows, a stray register file cell and a moved pin; feed points that miss one strap; a reset-to-output bound of 1.0 ns: each failed
   * - ``test-reset-sim``, ``test-scan-sim``
     - second, 1 and 10 s
     - a record transmitter whose ``rec_valid`` flop has no reset; an SRAM enabled in test mode and a flop that does not shift: each failed
   * - ``test-reset-sdf-sim GRADE=133``, ``GRADE=150``
     - second, 105 and 111 s
     - the bridge's acknowledge 100 ns late, a run judged at the other grade's period and a log without the bench's phase coverage and first-event summaries: each failed

CI
--

``.ci/run`` on a fresh clone of e931ff6, run with ``env -i PATH=$PATH HOME=/nonexistent-empty`` (11.3 min, beside ``make signoff``)::

    PASS reset-paths (13 s): make -k test-check-reset-paths check-reset-paths
    PASS mutant-proof (18 s): make -k test-prove-mutant prove-mutant
    PASS place (23 s): make place
    PASS function (296 s): signoff run signoff/l2t_slice.toml -D layout=06_detail_place --only lock,design,bench,coverage,mutants,placement,goals ...
    PASS design-grade (0 s): make -k test-check-design-grade check-design-grade
    PASS function-150 (75 s): signoff run signoff/l2t_slice_150.toml -D layout=06_detail_place --only lock,design,bench,coverage,placement,goals ...
    PASS phase-coverage (6 s): make test-phase-coverage
    PASS check-place (1 s): make check-place
    PASS test-check-place (1 s): make test-check-place
    PASS check-floorplan (14 s): make check-floorplan
    PASS test-check-floorplan (25 s): make test-check-floorplan test-check-utilization
    PASS equivalence (40 s): make equivalence
    PASS scan-sim (13 s): make -k test-scan-sim scan-sim
    PASS reset-sim (1 s): make -k test-reset-sim reset-sim
    PASS early (151 s): make early
    ci: 15 passed, 0 failed

After the release, ``.ci/run`` on a fresh clone of commit beac6e0 (this record, the rewritten rows and the sequential ``make signoff`` of commit 416a53f), with an empty HOME, passed 15 of 15 steps in 9.1 min.

The stricter antenna deck
-------------------------

``make antenna-strict`` on the second clone's GDS, the same final DEF (32 min, beside the whole runs)::

    antenna markers: 0 over 31 rules

The fill adds no antenna: it is on no net.

Not run, and what stays open
----------------------------

- The release runs left out the kit's extra DRC rules (590 of 862 rules), as the sign-off does for a release run above 10,000 cells; the whole runs ran all 862 on the filled GDS.
- TopMetal2's density rule fails on the slice alone, as the chip's layer (section Density).
- The sign-off's extraction, power and drop pass over the fill; the fill's effect is given by the project's own extraction (sections Timing with the fill and Power and drop), with the fill grounded, which is pessimistic, and the drop with the fill by scaling.
- The sign-off's drop rose from release 1.2 with the decap cells, for the same current (section Power and drop); which figure is nearer the silicon was not judged.
- The vectorless current bound at 150 MHz and the fast corner is 217 mA, over the 200 mA of the straps (section Current bound).
- The project's own timing reads setup lower than the sign-off's (+0.186 against +0.349 ns at 150 MHz without fill); the cause was not traced.
- The other open items and weaknesses are listed in the README (section Open items and weaknesses).
