ECO repair by buffering and hold padding
========================================

The ECO stage (``flow/eco.tcl``) runs between detailed routing and finishing. It extracts the routed wires for
both corners, repairs only what fails, legalizes only new and resized cells with every other cell locked,
destroys the wires of the nets whose pins or cells changed, and routes them again by incremental global
routing and detailed routing. Release 1.0 exercised only its resizing. This record is of the stage's buffer
insertion and hold repair on damaged copies of release 1.0's routed layout (``09_detail_route.odb`` of commit
8f3eaaf, routed at 7.5 ns), with the stage and tests of commit 0286fb0.

The layout was timed with the flow SDC of release 1.0 (``git show 8f3eaaf:constraints/l2t_slice.flow.sdc``,
given to make as ``ECO_SDC``). The present flow SDC has a 6.666 ns period and a 0.59 ns transition limit,
which the release layout was not closed against. Every layout run used 4 threads.

Repairs
-------

The stage repairs limits with ``repair_design``, setup with ``repair_timing -setup -sequence sizeup,buffer
-skip_size_down`` at the flow's 0.05 ns setup margin, and hold with ``repair_timing -hold -hold_margin 0``.
Cells that stay keep their size and their place. When setup repair could also make cells smaller, it added 278
buffers for the far load below, resized 333 cells (309 of them smaller), moved 4 and rerouted 1,098 nets.
Hold repair also pads ends that meet its margin narrowly. At 0.03 ns it added 80 cells for the late clock
below, and without a margin it added 4. The flow's own hold margin of 0.1 ns is meant for estimated wires.

``ECO_REPAIRS`` (default ``limits setup hold``) and ``ECO_SETUP_MOVES`` (default ``sizeup,buffer``) narrow the
repairs, so that each test can be seen to fail without the repair it needs.

The stage ends its log with one line of names and values, counts first and slacks in ns:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - field
     - meaning
   * - ``resized``
     - cells kept with another master
   * - ``buffers``
     - cells added by limit and setup repair
   * - ``hold_cells``
     - cells added by hold repair
   * - ``removed``, ``moved``
     - cells taken out, and cells kept with a new place
   * - ``rerouted``
     - nets whose wires were destroyed and routed again
   * - ``router_violations``, ``antenna_violations``
     - after the stage's detailed routing
   * - ``setup_worst_before`` to ``hold_total_after``
     - worst and total negative slack of each check, before and after, over both corners
   * - ``seconds``
     - run time of the stage

On a layout that needs nothing the stage says ``eco: no change``, copies the database unchanged and gives the
same line with zero counts and equal slacks before and after.

Damage
------

``tests/cases/eco_far_load.tcl`` lengthens a setup path. On the extracted layout it takes the worst
``core_clk`` setup path at the slow corner, finds the net of that path with the most loads off the path, and
moves the first of them 800 um towards the farther side of the core, with every other cell locked. The cell
was legalized 114.7 um from the aimed place, because no nearer place was free::

    damage: u_match_unit._17387_ sg13g2_nand2b_2 on u_match_unit._08300_ moved from 1805.8 971.5 to 1010.9 1081.1
    damage: 3 nets routed again
    u_match_unit.seed_half_index[6]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.66    9.06   -0.40 (VIOLATED)

``tests/cases/eco_short_path.tcl`` shortens the hold window of one register, as a negative latency on its clock
would. Of the 200 closest hold paths at the fast corner it takes the first register whose output has 1.5 ns of
setup slack, and puts an ``sg13g2_dlygate4sd3_1`` ahead of its clock pin with ``insert_buffer -load_pins``.
The cell is dont_touch, as a skew cell placed on purpose would be, so that repair has to pad the data paths.
The register's scan input, which the previous register of its chain drives, then missed hold::

    damage: u_cluster_regfile.g_entry[20].data[5]$_DFF_P_, hold slack 0.076 ns at u_cluster_regfile.g_entry[20].data[5]$_DFF_P_/SCD
    damage: late_clock24257 sg13g2_dlygate4sd3_1 ahead of u_cluster_regfile.g_entry[20].data[5]$_DFF_P_/CLK, clknet_leaf_0_u_cluster_regfile__00021_ routed again
    u_cluster_regfile.g_entry[20].data[5]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)    2.43    2.11   -0.32 (VIOLATED)

Taking hold cells out of a short path was tried first and did not damage enough. On extracted wires the hold
cells of the closest paths carry little more than their slack, and removing the ``sg13g2_dlygate4sd2_1`` of
the path to ``u_param_sram1.u_macro/A_DIN[48]`` (0.120 ns of delay at 0.109 ns of slack) left it at +0.01 ns
once routed.

``make test-eco`` keeps release 1.0's case, ``tests/cases/eco_slow_path.tcl``, which sets the cells of the worst
paths to their weakest drive until setup fails (9 cells here).

The new scripts time with ``tests/eco/extract.tcl``, which extracts as the stage does. Estimates on the global
routes placed a register's clock about 0.2 ns later than extraction did, which would have chosen other paths.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * -
     - far load (``make test-eco-buffer``)
     - late clock (``make test-eco-hold``)
     - weak drivers (``make test-eco``)
     - undamaged (``make test-eco-no-change``)
   * - setup before, worst / total
     - -0.400 / -0.400
     - +0.643 / 0
     - -0.504 / -1.366
     - +0.643 / 0
   * - hold before, worst / total
     - +0.058 / 0
     - -0.318 / -0.318
     - +0.058 / 0
     - +0.058 / 0
   * - cells resized
     - 36, all larger
     - 0
     - 5
     - 0
   * - buffers inserted
     - 181
     - 0
     - 0
     - 0
   * - hold cells added
     - 0
     - 4
     - 0
     - 0
   * - nets rerouted
     - 394
     - 7
     - 9
     - 0
   * - setup after, worst / total
     - +0.223 / 0
     - +0.643 / 0
     - +0.194 / 0
     - +0.643 / 0
   * - hold after, worst / total
     - +0.058 / 0
     - +0.058 / 0
     - +0.058 / 0
     - +0.058 / 0
   * - router and antenna violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - not routed, database identical (``cmp``)
   * - stage, whole target
     - 23 s, 49 s
     - 20 s, 44 s
     - 22 s, 29 s
     - 8 s, 11 s

Slacks are in ns over both corners. The late clock's hold miss was worst at the slow corner (-0.318 ns, and
-0.188 ns at the fast one). Hold repair put two ``sg13g2_dlygate4sd3_1`` ahead of the scan input, which then
had +0.290 ns at the fast corner. It also put an ``sg13g2_buf_1`` on the ``scan_en`` port's net ahead of one
branch of its tree, which raised the register's scan enable from +0.02 to +0.082 ns, and one ahead of
``u_param_sram1.u_macro/A_DIN[63]``, which had met hold by 0.07 ns::

    eco: before hold  worst  -0.318 ns, slow  -0.318 ns, fast  -0.188 ns, total -0.318 ns
    eco: after hold  worst   0.058 ns, slow   0.215 ns, fast   0.058 ns, total 0.000 ns
    eco: 0 buffers inserted, 4 hold cells added, 0 removed, 0 cells resized, 0 moved, 7 nets rerouted
    eco: summary resized 0 buffers 0 hold_cells 4 removed 0 moved 0 rerouted 7 router_violations 0 antenna_violations 0 setup_worst_before 0.643 setup_total_before 0.000 setup_worst_after 0.643 setup_total_after 0.000 hold_worst_before -0.318 hold_total_before -0.318 hold_worst_after 0.058 hold_total_after 0.000 seconds 20

For the far load, setup repair sized 7 cells up and then buffered the failing end's whole fan-in in one step
(Log excerpts, section ECO repair)::

    eco: before setup worst  -0.400 ns, slow  -0.400 ns, fast   3.145 ns, total -0.400 ns
    eco: after setup worst   0.223 ns, slow   0.223 ns, fast   3.145 ns, total 0.000 ns
    eco: 181 buffers inserted, 0 hold cells added, 0 removed, 36 cells resized, 0 moved, 394 nets rerouted
    eco: summary resized 36 buffers 181 hold_cells 0 removed 0 moved 0 rerouted 394 router_violations 0 antenna_violations 0 setup_worst_before -0.400 setup_total_before -0.400 setup_worst_after 0.223 setup_total_after 0.000 hold_worst_before 0.058 hold_total_before 0.000 hold_worst_after 0.058 hold_total_after 0.000 seconds 23

The 181 cells (96 ``sg13g2_buf_1``, 31 ``sg13g2_buf_2``, the rest larger buffers and inverter pairs) lie on nets
of the register file and the match unit, and they left 0.17 ns more than the margin. ``-max_passes 1`` and
``-skip_last_gasp`` gave the same 181. A buffer put by hand on the far branch alone, with ``insert_buffer
-load_pins``, was not tried.

Detailed routing of the 394 nets started from 104 violations and was clean after the third pass. Finishing
(``flow/finish.tcl``) on each repaired copy took 16 to 23 s and found 0 violations in the router's check and 0
antenna violations, with the stage's slacks (+0.22 ns setup for the far load, +0.06 ns hold for the late
clock).

Each damaged copy and each repaired database was made at least twice, two of the far load's stages side by
side, and the databases were byte for byte equal, as were the change reports and summary lines.

Negative tests
--------------

Each target judges single fields of the summary line, slacks first. Each was run once with the repair that it
needs switched off and failed:

.. list-table::
   :header-rows: 1
   :widths: 24 26 30 20

   * - target
     - switch
     - stage result
     - failing field
   * - ``test-eco-buffer``
     - ``ECO_SETUP_MOVES=sizeup``
     - 7 cells resized, no buffer, setup -0.378 ns
     - ``setup_worst_after``, and ``buffers`` with the count checked first
   * - ``test-eco-hold``
     - ``ECO_REPAIRS="limits setup"``
     - no change, hold -0.318 ns
     - ``hold_worst_after``, and ``hold_cells`` with the count checked first
   * - ``test-eco``
     - ``ECO_REPAIRS="limits hold"``
     - no change, setup -0.504 ns
     - ``setup_worst_after``, and ``resized`` with the count checked first
   * - ``test-eco-no-change``
     - the present flow SDC, 6.666 ns
     - 2,221 buffers, 895 resized, 9 hold cells, 4 moved, 5,960 nets rerouted, setup -0.191 to -0.063 ns,
       router clean, 32 s
     - ``eco: no change`` missing

Sizing alone recovered 0.022 ns of the far load's 0.400 ns, so the case needs buffering. The count checks were
seen to fail in a first arrangement of the targets, with the counts checked ahead of the slacks. The field
check on ``router_violations`` was seen to fail only on a copy of a summary line edited to
``router_violations 2``, because no run left a router violation.

The last row also shows that the stage alone does not bring release 1.0's layout to the 150 MHz grade.

Not exercised
-------------

* Routing that stops with DRT-1231 on untouched nets was never met, and the stage has no retry for it.
* Hold repair cleared every miss in one call, so no fallback by ``insert_buffer -load_pins`` with a delay cell
  was written for ends that it leaves (RSZ-0064).
* Limit repair ran only in the negative run at 6.666 ns, whose limits were not judged.
* No repaired copy went through sign-off, and the equivalence of the repaired netlists was not checked.

On the layout closed at 6.666 ns
--------------------------------

The same four targets ran again on the routed layout of run closure-150 (trial 12, commit 5046af3), timed with the flow SDC at 6.666 ns, at four threads. Each passed. The far load moved ``u_match_unit._16709_`` from (1840.3, 873.2) to (1035.8, 1077.3) um, and the late clock put a delay cell ahead of ``u_cluster_regfile.g_entry[17].data[1]``.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * -
     - far load (``make test-eco-buffer``)
     - late clock (``make test-eco-hold``)
     - weak drivers (``make test-eco``)
     - undamaged (``make test-eco-no-change``)
   * - setup before, worst / total
     - -2.389 / -41.045
     - +0.120 / 0
     - -0.415 / -3.541
     - +0.120 / 0
   * - hold before, worst / total
     - +0.061 / 0
     - -0.272 / -0.387
     - +0.061 / 0
     - +0.061 / 0
   * - cells resized
     - 14
     - 0
     - 6
     - 0
   * - buffers inserted
     - 9
     - 0
     - 0
     - 0
   * - hold cells added
     - 0
     - 15
     - 0
     - 0
   * - nets rerouted
     - 47
     - 25
     - 17
     - 0
   * - setup after, worst / total
     - +0.046 / 0
     - +0.120 / 0
     - +0.079 / 0
     - +0.120 / 0
   * - hold after, worst / total
     - +0.061 / 0
     - +0.064 / 0
     - +0.061 / 0
     - +0.061 / 0
   * - router and antenna violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - not routed, database identical (``cmp``)
   * - stage
     - 42 s
     - 46 s
     - 22 s
     - 

That layout itself needed no ECO: the stage found setup +0.120 ns and hold +0.061 ns in its own extraction and no limit violation, and passed the database through unchanged. The negative tests above were not repeated on it.

The layout of commit 594cfe5 (run closure-150, trial 13) was the first that the stage changed in the flow itself. Counting the tie cells' buffer trees, which the timer had left without transitions, it found 21 slew violations after detailed routing, resized 34 cells, inserted 45 buffers and rerouted 129 nets, with 0 router and 0 antenna violations, in 33 s. Setup stayed at +0.124 ns (+0.127 ns before) and hold at +0.032 ns in its extraction, and 6 clock nets stayed over the 0.25 ns clock limit in that extraction, because the stage leaves clock nets to the tree. The sign-off's electrical check then passed at both grades. The four targets were not run on this layout.
