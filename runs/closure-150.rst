Closure at 6.666 ns
===================

The flow's SDC moved from 7.5 ns to 6.666 ns (commit 7500178) with a maximum transition of 0.59 ns on data and 0.25 ns on clocks and a fanout of 8 (specification, section Transition and fanout limits), so that synthesis, every repair step and the ECO stage close the layout at the 150 MHz grade. Synthesis estimates 54,512 cells with 0.08 ns to spare, against 53,899 cells for release 1.0. Thirteen trials then ran to global route at four threads, each from synthesis with the same netlist, before any detailed routing. A trial takes about three minutes.

Trials to global route
----------------------

Utilization is the standard cells and SRAMs over the core (2,838,248 um2) after global-route repair. Overflow is what global routing leaves after its repair, in tracks over gcell edges. Skew is the tree builder's own figure for ``core_clk`` at the slow corner. Slacks are the worst setup slack at the slow corner of each group in the flow's timing on the global routes (capacitance 12% over the rules), after repair, read by a timing session of its own on the saved database. Repair works every group up to its margin (0.05 ns), so a slack near zero shows where repair had to spend cells and a larger one where it did not.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 7 6 7 7 7 7 7 8

   * - trial
     - change against release 1.0's floorplan
     - utilization
     - overflow
     - skew (ps)
     - weight SRAM read
     - parameter SRAM read
     - register file to match unit
     - calorimeter pipe
     - network
     - worst
   * - 1
     - none
     - 51.90%
     - 1 / 1
     - 534
     - +0.793
     - +0.613
     - +0.386
     - +0.389
     - +0.434
     - +0.386
   * - 2
     - output registers at the SRAM pins, match unit fenced east of the register file at 55% density, lanes fenced over the middle of the weight SRAMs
     - 52.74%
     - 15 / 14
     - 902
     - +1.061
     - +1.157
     - +0.025
     - +0.130
     - +0.056
     - +0.025
   * - 3
     - as 2, match unit at 35% density
     - 53.78%
     - 13 / 13
     - 630
     - +0.877
     - +1.170
     - +0.179
     - +0.185
     - +0.111
     - +0.111
   * - 4
     - output registers at the pins, one region for register file and match unit, lanes fenced over the east weight SRAMs
     - 52.99%
     - 4 / 4
     - 619
     - +1.087
     - +1.136
     - +0.167
     - +0.166
     - +0.076
     - +0.076
   * - 5
     - as 4 without the lane region
     - 52.67%
     - 3 / 3
     - 1215
     - +1.080
     - +1.137
     - +0.082
     - +0.076
     - +0.106
     - +0.076
   * - 6
     - output registers at the pins alone
     - 51.88%
     - 2 / 2
     - 647
     - +0.964
     - +1.135
     - +0.096
     - +0.159
     - +0.156
     - +0.096
   * - 7
     - regions of 4 without the output registers at the pins
     - 52.08%
     - 2 / 2
     - 527
     - +0.777
     - +0.619
     - +0.139
     - +0.162
     - +0.084
     - +0.084
   * - 8
     - output registers at the pins, whole network fenced over the east weight SRAMs
     - 52.03%
     - 4 / 4
     - 369
     - +1.028
     - +1.162
     - +0.067
     - +0.134
     - +0.145
     - +0.067
   * - 9
     - output registers at the pins, lanes alone fenced over the east weight SRAMs
     - 52.12%
     - 1 / 1
     - 755
     - +1.062
     - +0.925
     - +0.116
     - +0.182
     - +0.135
     - +0.116
   * - 10
     - as 8, with a cell-area budget on setup repair (51.0% to the tree, 51.9% at global route)
     - 51.79%
     - 5 / 5
     - 369
     - +1.068
     - +1.165
     - +0.205
     - +0.242
     - +0.239
     - +0.205
   * - 11
     - as 10, with the clock gates of the output registers beside them, four free rows between them and the network, a buffer beside each clock gate whose branch starts over 60 um away, budget 51.3% to the tree
     - 51.89%
     - 2 / 2
     - 573
     - +1.095
     - +1.310
     - +0.303
     - +0.269
     - +0.226
     - +0.226
   * - 12
     - as 11, with design repair run on the nets that never switch as well (see below)
     - 51.91%
     - 2 / 2
     - 392
     - +1.122
     - +1.260
     - +0.110
     - +0.194
     - +0.193
     - +0.110
   * - 13
     - as 12, with ``test_mode`` kept under case analysis and its buffers and inverters at drive 8 (see below)
     - 51.84%
     - 1 / 1
     - 473
     - 
     - 
     - 
     - 
     - 
     - +0.12

Trial 13 was not read group by group at global route. Trial 1 closes with the floorplan of release 1.0, and the transition limit alone removes the weak edge of release 1.0's worst path: the drive-1 repair buffer on the weight SRAM read is gone, and the read rises from -0.02 ns (the plan's estimate for release 1.0 at 6.666 ns) to +0.793 ns. It leaves the SRAM output registers where the placer puts them, up to 600 um from the parameter SRAMs' pins, against the plan's rule.

The output registers at their pins (trial 6) give every SRAM read about 1 ns or more. Each register is found by query as the flip-flop whose D pin is on an ``A_DOUT`` net, and placed fixed in one of two rows outside the halo on the pin edge, as near its pin as the rows allow. This adds no cells.

Fencing the match unit beside the register file (trials 2 to 5) did not shorten the match loop and cost up to 1.9 points of utilization. The loop's worst paths start at register-file flip-flops whose clock comes through the entry's clock gate and a branch of its own, about 0.7 ns after the match unit's flip-flops (trial 1: launch 2.08 ns, capture 1.40 ns after the clock pin), and 25 to 30 levels of logic follow. A fence that spreads the register file over a larger box lengthens those branches: in trial 5 the register file's latest flip-flop is clocked at 3.20 ns against 2.25 ns in trial 1. The register file keeps release 1.0's region, whose east edge the match unit abuts (trial 11: register file to x = 1504 um, match unit from x = 1506 um).

A fence on the lanes alone (trials 2 to 5, 9) pulls them away from the network's control registers, whose ``first`` and ``last`` lines then limit the lanes. Fencing the whole network over the east weight SRAMs (trial 8) keeps the two together, puts the lanes at x = 1569 to 2076 um just above ``u_weight_sram2`` and ``u_weight_sram3``, and gave the smallest skew of all trials.

Repair without a budget sized up cells on paths that met (RSZ-9969 names them) and took every trial but 1 and 6 over the window's ceiling of 52%. ``repair_timing -max_utilization`` on setup repair keeps placement and the tree at 51.3% and global routing at 51.9%. Hold repair runs without the limit, since it stops with an error (RSZ-0050) when the limit is reached: trial 10 with 51.0% on hold repair did so at the tree.

Trial 10's routed layout had two clock edges of 0.42 ns, each from an SRAM output registers' clock gate (``sg13g2_slgcp_1``, drive 1 only) to the first buffer of its branch, which the tree builder had put 200 um away because the rows next to the gate were full. Trial 11 places each such gate in the row beyond its registers at the middle of their span, keeps four rows free between them and the network, and adds a ``sg13g2_buf_8`` beside any clock gate whose branch starts more than 60 um away (18 gates).

Congestion
----------

Trial 11 leaves 2 tracks over on 2 gcell edges after global routing, and the congestion report marks three gcells, each one track over capacity, at (835.2, 1108.8) to (849.6, 1130.4) um. That is the east end of ``u_param_sram0``'s pin edge, where its output register rows end beside the clock gap that brings ``core_clk`` in from the north edge. Release 1.0's spot under ``u_param_sram1`` at (1036.8, 1080.0) um is clear. Detailed routing ends with 0 violations.

Nets that never switch
----------------------

The sign-off's timing of trial 11 failed its electrical check on 357 pins at the slow corner, up to 1.79 ns against 0.59 ns, on two kinds of net that the flow's timer gives no transition at all. The tie cell that synthesis gives the reset pins of the flip-flops without a reset drives 8,390 pins through a tree of buffers that global placement builds for fanout, some of drive 1 on 500 um of wire (``rebuffer1298``, 1.34 ns at ``u_cluster_regfile.g_entry[9].data[0]``). The ``test_mode`` port, under case analysis in the flow, drives a drive-1 inverter with 1.3 mm of wire (``_3999_``, 1.79 ns). The flow's timer propagates the tie cells' constants and the case analysis, so repair never saw these nets, while the sign-off reads every net. A weak driver on a long net into reset pins also lets switching neighbours couple a glitch onto it (the repair's own warning RSZ-9971 named one such net, at 0.63 of the supply), so the nets are repaired rather than left out of the limit.

Design repair now runs with the tie cells' outputs lifted, and puts them back afterwards (``lift_ties``, ``restore_ties`` and ``repair_design_all_nets`` in ``flow/setup.tcl``). At placement this inserted 760 buffers in 567 nets and resized 267 cells, about 0.3 points of utilization, which the cell-area budget absorbs.

Trial 12 also freed ``test_mode`` while design repair ran. That opened the reset bypass, in which ``test_mode`` hands ``core_rst_n`` straight to every flip-flop, and repair chained about 30 buffers along the ``core_rst_n`` net ahead of the reset synchronizers. The sign-off passed, but the project's reset test with SDF delays failed at the slow corner at 7.5 ns: the core synchronizer needed 3.27 ns of release margin against the interface's 2.0 ns, two releases 2.0 ns ahead of an edge were taken one edge late, and events were lost (``ERROR_FLAGS`` 1). ``rec_valid`` also fell 6.51 ns after ``core_rst_n`` instead of 4.74 ns. Trial 13 keeps ``test_mode`` under case analysis and sets the buffers and inverters behind the ``test_mode`` port to drive 8 instead (three cells), which was all that the sign-off had found over the limit there.

On trial 13's routed layout the sign-off still found 7 reset pins behind one tie tree at 0.62 ns, which detailed routing had lengthened past the global-route estimate, and which the ECO stage's count of limit violations did not see. The ECO stage now counts and repairs with the tie cells lifted too. On the same routed layout it then found 21 slew violations, resized 34 cells, inserted 45 buffers and rerouted 129 nets, router clean, with setup +0.127 to +0.124 ns and hold +0.032 ns unchanged in its extraction. The 6 violations it left are clock nets of ``core_clk`` at 0.30 to 0.34 ns in the flow's extraction, which the stage does not repair and which the sign-off reads within 0.25 ns.

Layout
------

Trial 13, with the ECO stage that counts the tie trees, is the committed flow (commit 594cfe5). ``make gds`` from synthesis takes about 4 min at four threads.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - global route
     - routed, flow's timing
     - sign-off
     - release 1.0 (7.5 ns), sign-off
   * - setup WNS at 6.666 ns, slow corner
     - +0.12
     - +0.124
     - +0.349
     -
   * - setup WNS at 7.5 ns, slow corner
     -
     -
     - +1.18
     - +0.809
   * - hold WNS, fast corner
     - +0.10
     - +0.032
     - +0.057
     - +0.087
   * - utilization
     - 51.84%
     - 51.87%
     -
     - 50.15%
   * - router violations
     -
     - 0
     -
     - 0
   * - release margin that the core synchronizer needs, slow corner, reset test with SDF delays
     -
     -
     - 0.95 ns (trial 12: 3.27 ns)
     - 0.83 ns
   * - ``core_rst_n`` to ``rec_valid``, slow corner
     -
     - 3.78 ns (trial 12: 6.51 ns)
     -
     - 4.74 ns

The sign-off figures come from ``signoff run --only timing`` of both configurations on this layout, in which all eight timing checks passed for each. The worst setup path at both grades runs from ``u_match_unit.obj_seed_layer[0]`` to ``u_object_builder.first_em_energy[4]`` (+0.349 ns at 6.666 ns), and the worst hold path from ``u_cluster_regfile.window_hit[11]`` to ``u_cluster_regfile.g_entry[11].data[22]`` (+0.057 ns). Global routing leaves one track over on one gcell edge, at (1044.0, 1080.0) um under ``u_param_sram1``, the spot of release 1.0.

Not done
--------

- The register file's region was not moved next to the match unit beyond release 1.0's region, whose east edge the match unit already abuts. Trials 2 to 5 show that fencing the two together costs utilization and slack on this tree, and no fix for the register file's late gated clock branches was tried.
- No new useful skew was applied. The tree keeps release 1.0's lead of 0.4 ns on each SRAM clock, and trial 12 showed slack on both sides of the SRAMs at that lead on the global routes: reads +1.071 to +1.260 ns (bias, weight and parameter SRAMs) and inputs +1.024 ns (the ring bridge's read enable into ``u_param_sram1``). No other clock was skewed on purpose.
- No RTL changed: no path in these runs called for it, and the worst path at 6.666 ns keeps +0.349 ns in the sign-off's timing.
