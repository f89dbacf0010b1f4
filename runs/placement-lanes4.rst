Placement at four lanes
=======================

The four-lane netlist was taken through ``make place``: floorplan from the synthesized area, power grid, scan swap, global placement, scan stitching and detailed placement with repair, all at the slow corner with ideal clocks, scan flip-flops, clock gates, 5% derates and 225 ps of setup uncertainty. The target for this stage is a worst slack no worse than -0.375 ns (5% of the 7.5 ns period).

.. image:: img/placed_lanes4.png
   :width: 100%

The core is 2419.68 x 1209.60 um (die 2429.28 x 1217.16 um), sized for 50% utilization after the expected growth from scan, the clock tree and repair. It is wider than 2,050 um, so the bias SRAM stays in the north strip with the two parameter SRAMs, and the four weight SRAMs stand at the east end of the south strip. The register file's region covers 13.6% of the core.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - after buffering and legalization
     - after timing repair
   * - worst setup slack
     - -0.27 ns
     - +0.93 ns
   * - total negative slack
     - -1.8 ns (11 endpoints)
     - 0
   * - standard-cell and macro area
     - 
     - 1.361 mm2, 46.5% of the core

The worst paths before repair ended at the register file's window comparators, where the window configuration bits fan out to all 32 comparators (``u_config_regs.cfg_window`` to ``u_cluster_regfile.window_hit``). Repair sized that buffer tree and met it.

The match loop (finding R3) is the path from the register file's valid and used flags through the candidate mask and the first half of the per-layer selection tree to its middle register. Its worst path after repair (``flow/report_paths.tcl``)::

    Startpoint: u_cluster_regfile.valid_flag[15]
    Endpoint:   u_match_unit.g_layer[2].half_key[4]
               5.94   data arrival time
               6.92   data required time
               0.98   slack (MET)

The second cycle of the loop, from the middle register to the used-flag update, has more slack (1.29 ns from ``u_match_unit.step_layer[0]`` to ``half_key[12]`` on the seed side).

Hold was not repaired at this stage. With ideal clocks the worst hold slack is -0.30 ns, at the parameter SRAMs' data inputs (``u_param_sram1.u_macro/A_DIN``), which the clock tree stage must fix with the SRAM clock arrival and hold buffers. Nine scan chains were stitched (eight of 1,074 to 1,081 flip-flops on ``core_clk`` and one of 157 on ``ring_clk``), and the floorplan check passed all its items.

Not run at this stage: clock tree, routing, the fast corner, power-grid and IR-drop analysis.
