Release 1.4
===========

Release 1.4 of ``l2t_slice`` is commit af52a90: a new layout of the RTL with the ring bridge mended, signed off at the 133 MHz grade (``signoff/l2t_slice.toml``) and at the 150 MHz grade (``signoff/l2t_slice_150.toml``) from one filled GDS. The locked testbench, the model, the limits, the constraints and the floorplan are release 1.3.1's. Against release 1.3.1 (commit 0e5f662) the commits change what the build reads in four places:

- The ring bridge samples ``busy_all`` in one flip-flop (commit 924312d), so that a core reset near the decision edge can no longer make the reported outcome of a ring command differ from what was done (below).
- ``make check-reset-samples`` and its negative test join the CI step ``reset-paths`` (commit 057f3d1).
- The clock-tree stage strengthens the ``test_mode`` tree through a kept port buffer (commit 87930ab).
- The ECO stage buffers a load that broke the slew limit far from its driver (commit af52a90).

The other commits hold documents (71c003c, 69ef953).

.. image:: img/routed_release_1.4.png
   :width: 600

The routed and filled layout: the flow's picture of the final DEF (``build/flow/10_finish.png``, written by ``scripts/layout_image.tcl``), scaled to 1200 pixels wide with ImageMagick. The floorplan is release 1.3's; placement and routing are new, and the scaled picture differs from release 1.3's in 554,442 pixels. The picture does not draw the metal fill.

Everything below was built and judged from a fresh clone of af52a90 with ``build/`` linked to a new, empty folder under ``/var/cache``, on four threads for every layout step, unless a section names another clone. The views, density, fill timing, current bound, ECO tests, negative tests and stricter antenna deck ran in the working checkout at the same commit, whose ``make gds`` gave the same final DEF (MD5 d44207b295489b3f10f2e1936ff1904e); CI ran on a second fresh clone.

The fault
---------

A ring write of a config register or of any SRAM word, and an SRAM read, are executed only while processing is halted (``stop`` set and no event in flight). The bridge decided this from ``reject``, which depends on ``halted = cfg_stop & ~busy_all``, and ``busy_all`` is the OR of flip-flops that the core reset clears asynchronously (``receiver_busy``, ``cluster_busy``, ``timer_busy``, ``match_busy``, ``network_busy``, ``rec_valid``). The edge that ends DECIDE sampled ``reject`` into the sequence (``state``, ``reg_write``, ``reject_pulse``, ``ring_sram_we``, ``ring_sram_re``), into ``result_rejected`` and, through ``capture_register``, into the result clock gate. A core reset that falls in the setup window of that edge, while a command sent during an event's drain waits in DECIDE, can let these flip-flops take different values of ``reject``. The write is then skipped and reported as done, or an SRAM read is reported as done with the previous read's data, or the write takes effect and is reported as rejected. ``STATUS`` had the same form, with ``busy`` and ``halted`` sampled from ``busy_all`` into two bits of ``result_data``.

The mend
--------

``busy_held``, a flip-flop without reset, samples ``busy_all`` at every edge, and ``stop_held`` samples ``cfg_stop`` beside it. ``halted`` is ``stop_held & ~busy_held``, the earlier function one cycle later, and ``reject``, the sequence, ``result_rejected`` and ``STATUS`` all follow that one sample. A core reset can still move ``busy_held`` at the first edge after it asserts, but every flip-flop that acts on the decision now sees the same value. ``STATUS`` and the access rules see an event in flight one cycle later than the units do (interface document, section Registers). The bench passed 13 of 13 items on the mended RTL (``signoff run ... --only lock,design,bench``).

The check
---------

``make check-reset-samples`` (``scripts/check_reset_samples.tcl``, OpenSTA in OpenROAD) reads the synthesized netlist with ``ring_rst_n`` high and ``test_mode`` and ``scan_en`` low. A register counts as cleared by the core reset when its asynchronous set or reset traces back to ``core_rst_n``, through the reset synchronizers, along the arcs that these constants leave enabled; the configuration registers, whose reset needs both resets, do not. For each such register the check lists the sampling elements (flip-flops, clock gates) of ``u_ring_bridge`` and ``u_config_regs`` outside the core reset whose data or enable input it reaches through logic, and it fails when one register reaches more than one. On the netlist of the RTL before the mend (commit 057f3d1)::

    u_cluster_engine.active$_DFFE_PN0P_ reaches 9 elements: u_ring_bridge.reg_write$_SDFF_PP0_, u_ring_bridge.reject_pulse$_SDFF_PP0_, u_ring_bridge.result_data[0]$_DFF_P_, u_ring_bridge.result_data[1]$_DFF_P_, u_ring_bridge.result_rejected$_DFFE_PP_, u_ring_bridge.ring_sram_re$_SDFF_PP0_, u_ring_bridge.ring_sram_we$_SDFF_PP0_, u_ring_bridge.state[0]$_SDFFE_PP0P_, u_ring_bridge.u_cg_result.u_cell
    ...
    FAIL reset_samples 14 of 66 registers that the core reset clears are sampled by more than one of 165 elements

and after it (commit 924312d)::

    PASS reset_samples: 66 registers that the core reset clears, each sampled by one of 167 elements

``make test-check-reset-samples`` requires the failure on a small netlist in which one busy flag reaches two of the bridge's flip-flops, beside a flag sampled once and a configuration flag that needs both resets. Both run in CI.

The check covers the ring bridge and the configuration registers, because their state and the ring's replies outlive a core reset. A trial run with every sampling element of the slice in scope, on the mended netlist, flagged 248 registers. Grouped by unit, their samplers lie in the event units (cluster engine, register file, match unit, object builder, sorter, network) and in the record transmitter, whose state and outputs the core reset discards, and in the bridge only ``busy_held``; the 248 lines were not read one by one. The record lines are the case that the interface document's section Ports describes. On the final netlist the check reads the scan flip-flops' scan inputs as data inputs and fails on the stitched chains (7 registers, each reaching its chain neighbour); with the scan inputs left out, a copy of the script that is not committed passed: 66 registers, each sampled by one of 167 elements.

Layout
------

The new netlist has 53,454 cells by synthesis's count against 54,512 before: besides the two new flip-flops, synthesis mapped the logic differently. The flow was run from the floorplan four times (about 2.5 min each): it stopped once in the clock-tree stage, reached the GDS with one slew miss, was tried with a slew margin in the ECO stage, and closed with the far-load step:

- The clock-tree stage stopped with ODB-0368. After detailed placement the ``test_mode`` port's net met logic directly, so the stage put a kept (``dont_touch``) port buffer on it, and ``strengthen_static_tree`` then tried to swap that buffer to drive 8. It now lifts the keep for the swap and restores it (commit 87930ab). Release 1.3.1's layout has no such buffer (one would have stopped its build too), so the change leaves that build as it was.
- ``signoff run --only slack,electrical`` on the first GDS passed slack at both grades (setup +1.131 and +0.297 ns, hold +0.052 ns) and failed the electrical check on one pin at the slow corner of every mode: ``remap23022/A2``, 0.601 ns against 0.59 ns, at the end of 647 um of wire from ``load_slew17691``, a repair buffer beside ``u_collector.par_bm[53]``. The ECO stage's design repair had sized that buffer from drive 1 to 2 and judged the net mended. A slew margin of 5% for that repair was tried and left the net as it was, since sizing a driver does not make a long wire fast. The stage now puts an ``sg13g2_buf_4`` halfway between driver and load on every pin that broke the slew limit in its first extraction and lies 400 um or more from its driver (commit af52a90)::

    eco: far load remap22859/A2, 556.1 um from load_slew17706, buffered at 1234.8 1102.1
    eco: far load remap23022/A2, 647.3 um from load_slew17691, buffered at 1133.5 1106.4
    eco: 2 far loads buffered
    eco: after setup worst   0.245 ns, slow   0.245 ns, fast   2.239 ns, total 0.000 ns
    eco: after hold  worst   0.051 ns, slow   0.183 ns, fast   0.051 ns, total 0.000 ns
    eco: after limits slew 6, capacitance 0, fanout 0 violations, 6, 0 and 0 of them on clock nets

  The six pins left are the clock tree's, over the 0.25 ns clock limit, as in release 1.3.1. ``signoff run --only slack,electrical`` then passed at both grades. That limit is every mode SDC's, not the flow's alone, and the sign-off's electrical check does not apply it to propagated clocks, so these six pins break the slice's limits in this release; release 1.4.1 mends them (run record release-1.4.1, section The fault).

Release 1.3.1's layout was rebuilt from a fresh clone of commit 1679e7b for the comparison; its final DEF had release 1.3's MD5 (41e52601f78a5ca9c14fe67a7f1919b8).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3.1
     - release 1.4
   * - cells and registers by synthesis; clock-tree sinks of ``core_clk``
     - 54,512 and 8,788; 8,629
     - 53,454 and 8,790; 8,631
   * - design area and utilization in the flow's final report
     - 1,472,086 um2, 52%
     - 1,471,445 um2, 52%
   * - global routing, tracks over the adjusted capacity
     - 1 on 1 gcell edge
     - 3 on 3 gcell edges, all with free tracks
   * - detailed routing and ECO stage, router violations
     - 0
     - 0
   * - ECO stage, own timing at 6.666 ns: setup, hold
     - +0.124 ns, +0.032 ns
     - +0.245 ns, +0.051 ns
   * - clock tree of ``core_clk``: latency, skew (tree builder)
     - 1.764 to 2.237 ns, 473 ps
     - 1.963 to 2.308 ns, 345 ps
   * - mean clock arrival at the registers, views' arrival table: ``core_clk`` slow, fast; ``ring_clk`` slow, fast
     - 1.67, 0.74, 1.33, 0.58 ns (release 1.2)
     - 1.94, 0.83, 1.37, 0.60 ns

The tree builder balanced ``core_clk`` more tightly this time (345 against 473 ps of skew), by delaying the early branches, so the registers' mean arrival is 0.27 ns later at the slow corner. The port budgets count from that arrival, and the chip SDCs and Liberty models of ``make views`` carry it (integration notes, section Timing at the ports).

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
   * - CI, fresh clone of af52a90, empty HOME
     - 15 of 15 steps passed
     -
   * - views, built and checked port by port
     - passed, models within 7.2 ps of the routed netlist
     - passed, models within 7.2 ps of the routed netlist
   * - ``make density``
     - every rule of the slice's layers passes; TopMetal2's minimum (TM2.c) fails, the chip's layer
     - same GDS
   * - ``make fill-timing``
     - setup and hold met with the fill
     - setup and hold met with the fill
   * - ``make current-bound``
     - vectorless 174 mA typical, 195 mA fast; workload 8.32 mW with the fill
     - vectorless 196 mA typical, 219 mA fast (10% over 200 mA); workload 9.31 mW with the fill
   * - ``make antenna-strict``
     - 0 markers over 31 rules
     - same GDS
   * - ECO tests, routed and filled layout
     - 3 of 4 passed on each; ``make test-eco-buffer`` failed on both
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
     - about 3 min
     - final DEF MD5 d44207b295489b3f10f2e1936ff1904e, the same as in the working checkout
   * - ``make signoff``: ``signoff run signoff/l2t_slice.toml --record``
     - 70 min
     - SIGNOFF PASS, 29 checks passed, DRC 0 markers (862 rules)
   * - ``make signoff``: the project's own checks, beside the 133 MHz run
     - about 25 min
     - all passed
   * - ``make signoff``: ``signoff run signoff/l2t_slice_150.toml --record``, after the 133 MHz run
     - 62 min
     - SIGNOFF PASS, 29 checks passed, DRC 0 markers (862 rules)
   * - ``make signoff`` in all
     - 135 min
     - exit 0, both grades SIGNOFF PASS, every own check passed
   * - CI (``.ci/run``, second fresh clone of af52a90, ``env -i PATH=$PATH HOME=/nonexistent-empty``), beside the 133 MHz whole run
     - 11.2 min
     - 15 of 15 steps passed
   * - ``signoff run signoff/l2t_slice.toml --release``, after ``make signoff``
     - 21.3 min
     - SIGNOFF PASS, 30 checks passed (record compared, 21 of 21 items)
   * - ``signoff run signoff/l2t_slice_150.toml --release``, after the 133 MHz release run
     - 20.1 min
     - SIGNOFF PASS, 30 checks passed (record compared, 21 of 21 items)

The commands, from the fresh clone, with ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set as ``.ci/run`` sets them::

    signoff lock
    make signoff
    signoff run signoff/l2t_slice.toml --release --out build/release/l2t_slice
    signoff run signoff/l2t_slice_150.toml --release --out build/release/l2t_slice_150
    make current-bound test-current-bound

and in the working checkout at af52a90, after ``make gds``::

    make views check-views check-view-timing test-check-views test-check-view-timing
    make density test-density
    make fill-timing test-fill-timing
    make -k test-eco test-eco-buffer test-eco-hold test-eco-no-change
    make -k test-eco test-eco-buffer test-eco-hold test-eco-no-change ECO_BASE=build/flow/10_fill.odb ECO_CLEAN=build/flow/10_fill.odb
    make -k test-check-final test-check-power-sources test-check-reset-output test-reset-sdf-sim test-equivalence
    make antenna-strict

``make signoff``, the verdict lines of its own checks and of the two grades, picked from its log in order (the floorplan, scan shift on the placed and the routed netlist, reset simulation, mutant proof, ``rec_valid`` after a core reset, the reset tests with SDF delays at 133 and then 150 MHz, and the grades)::

    floorplan check passed
    scan shift: simulator exit 0, 9 of 9 chains and 7 of 7 SRAMs passed
    scan shift: simulator exit 0, 9 of 9 chains and 7 of 7 SRAMs passed
    reset simulation: simulator exit 0, 3 of 3 resets passed
    mutant proof: PASS, event_timer equal to its mutated copy from reset, induction length 80
    reset_to_rec_valid 4.071 ns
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

    real    135m2.091s

The 133 MHz whole run (``build/signoff/l2t_slice.log``), the longer checks::

    PASS  bench        13 of 13 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 229 s
    PASS  coverage     3 of 3 items passed, 245 s
    PASS  electrical   28 of 28 items passed, 290 s
    PASS  slack        60 of 60 items passed, 301 s
    PASS  gatesim      18 of 18 items passed, 617 s
    PASS  mutants      2 of 2 items passed, 710 s
    PASS  power        4 of 4 items passed, 735 s
    PASS  rtl          7 of 7 items passed, 761 s
    PASS  lvs          11 of 11 items passed, 1172 s
    PASS  ir           2 of 2 items passed, 1407 s
    PASS  routing      6 of 6 items passed, 1547 s
    PASS  drc          3 of 3 items passed, 4182 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=8.1169 period_ns=7.5 setup_slack_ns=1.1309 hold_slack_ns=0.051613 timed_endpoints=64165 ...
    SIGNOFF PASS l2t_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 150 MHz whole run (``build/signoff/l2t_slice_150.log``)::

    PASS  bench        13 of 13 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  electrical   28 of 28 items passed, 255 s
    PASS  slack        60 of 60 items passed, 268 s
    PASS  coverage     3 of 3 items passed, 276 s
    PASS  gatesim      18 of 18 items passed, 489 s
    PASS  mutants      2 of 2 items passed, 593 s
    PASS  power        4 of 4 items passed, 602 s
    PASS  rtl          7 of 7 items passed, 654 s
    PASS  lvs          11 of 11 items passed, 1008 s
    PASS  ir           2 of 2 items passed, 1162 s
    PASS  routing      6 of 6 items passed, 1363 s
    PASS  drc          3 of 3 items passed, 3724 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=9.0752 period_ns=6.666 setup_slack_ns=0.29688 hold_slack_ns=0.051613 timed_endpoints=64165 ...
    SIGNOFF PASS l2t_slice_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release runs' DRC ran 590 of the kit's rules: the sign-off leaves the kit's extra rules out of a release run above 10,000 cells. The whole runs ran all 862.

``signoff run signoff/l2t_slice.toml --release``::

    PASS  bench        13 of 13 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 184 s
    PASS  slack        60 of 60 items passed, 240 s
    PASS  gatesim      18 of 18 items passed, 450 s
    PASS  mutants      2 of 2 items passed, 566 s
    PASS  lvs          11 of 11 items passed, 977 s
    PASS  drc          3 of 3 items passed, 1099 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=8.1169 period_ns=7.5 setup_slack_ns=1.1309 hold_slack_ns=0.051613 ...
    SIGNOFF PASS l2t_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/l2t_slice_150.toml --release``::

    PASS  bench        13 of 13 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  slack        60 of 60 items passed, 204 s
    PASS  gatesim      18 of 18 items passed, 410 s
    PASS  mutants      2 of 2 items passed, 520 s
    PASS  lvs          11 of 11 items passed, 849 s
    PASS  drc          3 of 3 items passed, 996 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=9.0752 period_ns=6.666 setup_slack_ns=0.29688 hold_slack_ns=0.051613 ...
    SIGNOFF PASS l2t_slice_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures against release 1.3.1
-----------------------------

The whole runs rewrote these rows of the clone's ``runs/signoff.csv``, which the release runs then compared against; commit a8242bd holds them. The other figures of each grade (lanes, latency, interval, areas of the die and core, exceptions, excepted endpoints, the delay bound) are unchanged. The slacks are the worst over the three modes and corners, on the sign-off's extraction, which passes over the fill.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - 133 MHz, release 1.3.1 to 1.4
     - 150 MHz, release 1.3.1 to 1.4
   * - ``setup_slack_ns``
     - +1.02032 to +1.13088 ns
     - +0.186323 to +0.296883 ns
   * - ``hold_slack_ns`` (fast corner)
     - +0.031261 to +0.051613 ns
     - +0.031261 to +0.051613 ns
   * - ``power_mw`` (sustained workload, typical corner)
     - 8.35841 to 8.11692 mW
     - 9.34619 to 9.07517 mW
   * - ``synth_cells``
     - 54,505 to 53,447
     - the same
   * - ``cell_area_um2``
     - 1.12367e+06 to 1.12302e+06
     - the same
   * - ``timed_endpoints``
     - 64,151 to 64,165
     - the same
   * - ``wire_length_um``
     - 4.71439e+06 to 4.70177e+06
     - the same

Figures of the whole runs that are not recorded:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - 133 MHz, release 1.3.1 to 1.4
     - 150 MHz, release 1.3.1 to 1.4
   * - worst static drop, VDD
     - 2.19 mV (0.183%) at ``clkbuf_1_0__f_core_clk`` to 2.86 mV (0.238%) at ``clkbuf_leaf_19_core_clk``
     - 2.46 mV (0.205%) to 3.21 mV (0.268%), at the same buffers
   * - worst static drop, VSS
     - 1.60 mV (0.133%) to 1.25 mV (0.104%), at ``sram_clkbuf27784``
     - 1.80 mV (0.150%) to 1.41 mV (0.118%)
   * - wire capacitance, typical corner
     - 725.42 pF to 737.57 pF
     - the same
   * - coverage, lines and branches
     - 99.72% and 98.63% to 99.73% (1,088 of 1,091) and 98.63%
     - the same
   * - mutants, all and control
     - 29 of 30 and 20 of 20, unchanged (survivor 24, ``u_event_timer.cycle``, proved equal by ``make prove-mutant``)
     - the same
   * - bench time, nine runs (``rtl_simulation_s``), of 40 s
     - 22.3 s
     - 24.3 s
   * - handshake sweep, refused and taken; first events after a core reset at edge 2 and 3
     - 11 and 54; 22 and 7
     - 11 and 54; 21 and 8

Power fell by 3% and the setup slack rose by 0.11 ns on the new placement. The VDD drop rose by 30% for less power, and its worst point moved from the clock root's buffer to a leaf buffer of the new tree at (1385.0, 537.3) um; the cause was not analysed, and every figure lies within the slice's 1%. Lines 206 and 207 of ``rtl/ring_bridge.sv`` (the reject of an unmapped register address) and line 85 of ``rtl/config_regs.sv`` are the three lines that the bench does not reach, as before the mend.

Views and the reset ports
-------------------------

``make views check-views check-view-timing`` (9.0 min) wrote the views from the final DEF and passed. The models and the routed netlist agree within 7.2 ps at every port, mode, corner and grade (``ring_out`` setup at the fast corner), and the two reset inputs within 0.4 ps at 133 MHz and 0.5 ps at 150 MHz. ``make test-check-views test-check-view-timing`` failed on their bad inputs as required. The 133 MHz comparison::

    func   slow   ports: 144 of 158 timed, largest difference -4.8 ps (scan_out[6] setup)
    func   fast   ports: 144 of 158 timed, largest difference -2.2 ps (scan_out[5] setup)
    ring   slow   ports: 147 of 158 timed, largest difference -4.8 ps (scan_out[6] setup)
    ring   fast   ports: 147 of 158 timed, largest difference -7.2 ps (ring_out setup)
    PASS port slacks: models within 10 ps of the routed netlist

The views' arrival tables give the clocks' mean arrival at the registers: ``core_clk`` 1.937 ns at the slow corner and 0.832 ns at the fast corner over 8,631 registers, ``ring_clk`` 1.375 and 0.599 ns over 159. The routed path from ``core_rst_n`` to the clear of ``rec_valid`` takes 4.071 ns at the slow corner and 1.643 ns at the fast corner (``make paths``), within the 7.5 ns of the interface document.

Density, fill timing and the stricter antenna deck
--------------------------------------------------

``make density`` (11.5 min with its test)::

    Activ      Density % = 38.72%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 24.66%  [Min = 15.00%]
    Metal1     Density % = 40.55%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 36.30%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 36.35%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 43.21%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 45.78%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 41.56%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    TM2.c: 1 markers, on the chip's layer
    density markers: 0 on the slice's layers and 1 on TopMetal2, over 9 rules, runner exit 1

``make test-density`` then failed the report's reading on an added Metal2 marker, as required.

``make fill-timing`` (21.6 min with its test, one job) timed the routed paths on the project's extraction without and with the fill as grounded metal::

    grade  mode   corner    no fill       fill     change
    133    func   slow       1.131      1.074     -0.057
    133    func   fast       0.052      0.068      0.016
    133    ring   slow       1.131      1.074     -0.057
    133    ring   fast       0.052      0.068      0.016
    133    shift  slow      17.581     17.079     -0.502
    133    shift  fast       0.052      0.068      0.016
    150    func   slow       0.297      0.240     -0.057
    150    func   fast       0.052      0.068      0.016
    150    ring   slow       0.297      0.240     -0.057
    150    ring   fast       0.052      0.068      0.016
    150    shift  slow      17.581     17.079     -0.502
    150    shift  fast       0.052      0.068      0.016

Without the fill the project's figures equal the sign-off's slacks. ``make test-fill-timing`` failed on its planted miss and on its removed report, as required.

``make antenna-strict`` (30.6 min): ``antenna markers: 0 over 31 rules``.

Current bound
-------------

``make current-bound test-current-bound`` ran in the fresh clone after ``make signoff`` (17.9 min, one job), on the project's extraction with each fill shape as grounded metal, with the vectorless activity (every net at half its clock's rate, every clock gate open, every SRAM written in each cycle) and with the sustained workload's activity from each grade's whole run::

    grade  corner       kind          power_mw  supply_v  current_ma bound_pct
    133    typ          vectorless      209.14      1.20      174.28       87%
    133    slow         vectorless      190.50      1.08      176.39       88%
    133    fast         vectorless      257.04      1.32      194.73       97%
    133    typ          workload          8.32      1.20        6.93        3%
    133    slow         workload          6.74      1.08        6.24        3%
    133    fast         workload         10.29      1.32        7.80        4%
    150    typ          vectorless      235.24      1.20      196.03       98%
    150    slow         vectorless      214.28      1.08      198.41       99%
    150    fast         vectorless      289.10      1.32      219.01      110%
    150    typ          workload          9.31      1.20        7.75        4%
    150    slow         workload          7.53      1.08        6.97        3%
    150    fast         workload         11.49      1.32        8.70        4%

Release 1.3 gave 173, 175 and 193 mA at 133 MHz and 194, 197 and 217 mA at 150 MHz. The bound at 150 MHz and the fast corner is now 10% over the 200 mA for which the straps are sized; at 219 mA the busiest crossing carries 5.5 mA, within the 10 mA of one TopVia2 cut (specification, section Power). The fill adds 2.5% to the workload's power at the typical corner (8.32 against the sign-off's 8.12 mW). ``make test-current-bound`` stopped the estimate on a short activity file and the table on a missing row, as required.

ECO tests
---------

The four ECO tests ran on the routed database (``09_detail_route.odb``) and on the filled one (``10_fill.odb``). ``make test-eco``, ``make test-eco-hold`` and ``make test-eco-no-change`` passed on both. ``make test-eco-buffer`` failed on both; it stays in, as a listed miss:

On both databases the damage takes the path to ``u_object_builder.first_phi[3]`` (+0.397 ns before the damage, driver ``u_object_builder._0747_``, an ``sg13g2_or2_2``) and moves its side load ``u_object_builder._0751_`` from (1574.4, 827.8) to (371.0, 831.6) um:

- Routed database: the damage left -0.064 ns. The stage resized 8 cells and ended at +0.041 ns with no buffer, so the test failed on its buffer count (``eco: summary field buffers does not match [1-9][0-9]*``). The test's premise, a path that sizing alone cannot mend, did not hold on this layout. Rerun alone in a folder of its own (``ECO_TEST_DIR=build/eco_test_routed``), it gave the same figures.
- Filled database: the damage left -0.235 ns. The stage's stray step moved ``remap25586`` among its nets (-0.041 ns after that step), setup repair resized 8 cells and inserted no buffer, and the routed result read -0.086 ns, so the test failed on ``setup_worst_after``.

On release 1.3's layout both passed. The release's own ECO stage needed no setup repair (its worst setup before repair was +0.245 ns), so the released layout does not rest on the repair that this test exercises. The stage's buffering of a far setup load is not shown to work on this layout, and the cause was not analysed.

Negative tests
--------------

``make -k test-check-final test-check-power-sources test-check-reset-output test-reset-sdf-sim test-equivalence`` passed in the working checkout (each check failed on its bad input, as required), and CI ran the others. ``make test-check-reset-samples`` failed the check on its bad netlist as required, in CI.

CI
--

``.ci/run`` on a second fresh clone of af52a90 with an empty HOME (11.2 min, beside the 133 MHz whole run)::

    PASS reset-paths (18 s): make -k test-check-reset-paths check-reset-paths test-check-reset-samples check-reset-samples
    PASS mutant-proof (21 s): make -k test-prove-mutant prove-mutant
    PASS place (26 s): make place
    PASS function (260 s): signoff run signoff/l2t_slice.toml -D layout=06_detail_place --only lock,design,bench,coverage,mutants,placement,goals ...
    PASS design-grade (0 s): make -k test-check-design-grade check-design-grade
    PASS function-150 (84 s): signoff run signoff/l2t_slice_150.toml -D layout=06_detail_place --only lock,design,bench,coverage,placement,goals ...
    PASS phase-coverage (5 s): make test-phase-coverage
    PASS check-place (1 s): make check-place
    PASS test-check-place (1 s): make test-check-place
    PASS check-floorplan (12 s): make check-floorplan
    PASS test-check-floorplan (27 s): make test-check-floorplan test-check-utilization
    PASS equivalence (44 s): make equivalence
    PASS scan-sim (12 s): make -k test-scan-sim scan-sim
    PASS reset-sim (1 s): make -k test-reset-sim reset-sim
    PASS early (160 s): make early
    ci: 15 passed, 0 failed

After the release runs, ``.ci/run`` on a fresh clone of commit db4e539 (this record, the rewritten rows and the documents), with an empty HOME, passed 15 of 15 steps in 7.2 min.

Not run, and what stays open
----------------------------

No bench case drives a core reset into the decision edge of a ring access with delays: the mend rests on the structure that ``make check-reset-samples`` checks, not on a simulation of the hazard. The check reads the synthesized netlist; on the final netlist it was run once by hand with the scan inputs left out (section The check). The far-load step of the ECO stage has no damaging test of its own. ``make test-eco-buffer`` fails on this layout (section ECO tests). The open items of release 1.3.1 stand, with the figures of this layout; they are listed in the README with their reasons.
