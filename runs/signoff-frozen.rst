Sign-off of the frozen RTL
==========================

The frozen RTL (commit 84e22c4) was taken from a clean build through ``make gds`` (3 min 1 s for synthesis to GDS) and then through the whole ``signoff run signoff/l2t_slice.toml --record`` (100 min 18 s, most of it in the DRC deck's extra rules). The layout, constraints and sign-off configuration are those committed with the freeze; the testbench was that of commit d3d9057. The verdict::

    PASS  lvs          11 of 11 items passed, 1600 s
    PASS  drc          3 of 3 items passed, 6000 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS l2t_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, bench, coverage (99.3% of lines, 97.9% of branches), mutants (90%: 27 of 30 over all modules, 20 of 20 in control logic), gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals. ``record`` wrote its figures to ``runs/signoff.csv``, which the sign-off command generates and this commit keeps. The notes of the run say what was left out: the SRAMs are the kit's black boxes in DRC and LVS, density was not checked, the crossings search does not follow the scan paths, and the equivalence checks compare functional mode only (``scan_en`` and ``test_mode`` at 0).

.. image:: img/routed_frozen.png
   :width: 100%

.. list-table:: Timing on the extracted layout (ns; TNS 0 at every corner)
   :header-rows: 1
   :widths: 16 28 28 28

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func, ring
     - +0.411 / +0.256
     - +2.955 / +0.182
     - +3.168 / +0.096
   * - shift
     - +16.386 / +0.256
     - +19.280 / +0.182
     - +20.932 / +0.099

.. list-table:: Figures of the run
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - synthesized cells
     - 53,011
   * - placed standard cells (fill excluded)
     - 65,195 cells, 1,071,937 um2
   * - macros
     - 348,421 um2
   * - core and die
     - 2417.28 x 1209.60 um (2:1) and 2426.88 x 1217.16 um
   * - utilization (cells and macros over the core)
     - 48.6%
   * - register file's bounding box
     - 13.5% of the core (``make check-final``)
   * - clock latency, skew at the registers, slew
     - 1.75 ns, 0.55 ns (the SRAMs are clocked about 0.4 ns early on purpose), 64 ps
   * - wire
     - 4.53 m on Metal2 to Metal5, none on TopMetal1 or TopMetal2, 0 router violations, 0 DRC markers
   * - power on the workload (typical corner, ring_clk at 50 ns)
     - 8.83 mW, of which 3.82 mW in the clock network
   * - static IR drop
     - 0.03% (0.38 mV) on each rail, fed over the 33 TopMetal1 pin shapes of each
   * - bench
     - mac_lanes 4, latency 1160 cycles in every run, event interval 1088 cycles

The project's own checks on the same build, ``make check-final test-check-final scan-sim reset-sim``: all eleven floorplan items pass on the final DEF (outline 1.998, utilization 48.6%, macros and halos, pins on their edges, signals on Metal2 to Metal5, register file 13.5%, chains of 1,077 and 1,078 flip-flops and one of 157, port registers within 50 um), and the broken DEF fails on outline, utilization, register file and pins; the nine chains shift and all seven SRAMs are unchanged after shifting and a capture; no control output is unknown after either reset.

After this run the bench gained a case in test mode (commit b027f49). On the same layout it was run again with ``--only design,bench,gatesim``: all three passed. The mutant check on that bench catches 29 of 30.

The static drop is small because the supply is fed over every TopMetal1 pin shape; the chip's own feed points are not known to the slice. Not run: the kit's stricter antenna deck on the GDS, and the density rules.
