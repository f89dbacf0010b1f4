Release 1.0
===========

Release 1.0 of ``l2t_slice`` is commit 8f3eaaf. It was built and judged from a clean checkout of that commit with an empty build folder, on four threads for every layout step.

Steps and run times
-------------------

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - step
     - time
     - result
   * - ``make signoff``: synthesis to GDS
     - 3 min 10 s
     - final DEF identical to that of run fixed-outline (same SHA-256)
   * - ``make signoff``: ``signoff run signoff/l2t_slice.toml``
     - 100 min
     - SIGNOFF PASS, 30 checks passed; not applicable: frozen, rebuilt, levels, faults
   * - ``make signoff``: the project's own checks
     - 16 min
     - all passed (below)
   * - ``signoff run signoff/l2t_slice.toml --release``
     - 36 min
     - SIGNOFF PASS, 30 checks passed; not applicable: frozen, rebuilt, levels, faults
   * - ``make views check-views check-view-timing``
     - 4 min 32 s
     - all views built, every check passed

The release run was started as soon as ``make signoff`` had written the GDS, and ran beside the whole sign-off run on the same build; both read the layout and neither writes to it. ``make signoff`` took 119 min in all.

The whole run ended::

    PASS  drc          3 of 3 items passed, 5992 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS l2t_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the release run::

    PASS  drc          3 of 3 items passed, 2149 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS l2t_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run left out the kit's extra DRC rules, as the sign-off command does for a release of this size; the whole run of ``make signoff`` ran them on the same GDS and found nothing. No item was open: the project has no pending list.

The project's own checks after the sign-off run::

    floorplan check passed
    scan shift: simulator exit 0, 9 of 9 chains and 7 of 7 SRAMs passed      (placed netlist)
    scan shift: simulator exit 0, 9 of 9 chains and 7 of 7 SRAMs passed      (routed netlist)
    reset simulation: simulator exit 0, 3 of 3 resets passed
    mutant proof: PASS, event_timer equal to its mutated copy from reset, induction length 80
    reset output: within 7.5 ns
    reset sdf: core_reset slow: PASS
    reset sdf: ring_reset slow: PASS
    reset sdf: core_reset fast: PASS
    reset sdf: ring_reset fast: PASS

and ``make check-power-sources`` found the committed feed points equal to the layout's.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - target
     - limit
     - release 1.0
   * - event interval
     - 1,088 cycles
     - 1,088 cycles
   * - fixed latency D
     - at most 1,184 cycles, the same in every run
     - 1,160 cycles in every run
   * - synthesized cells
     - at most 96,000
     - 53,899 (64,549 placed)
   * - setup, slow corner
     - 0 ns
     - +0.809 ns
   * - hold, fast corner
     - 0 ns
     - +0.087 ns
   * - die area
     - at most 2,870,000 um2
     - 2,867,772 um2
   * - utilization
     - 50% (48 to 52%)
     - 50.1%
   * - static drop
     - 3% per rail, 1% the slice's share
     - 0.15%
   * - power on the workload
     -
     - 8.62 mW
   * - DRC, LVS
     - clean
     - 0 markers, passed
   * - coverage
     - 90% lines and branches
     - 99.4% and 98.2%
   * - mutants
     - 85% of 30, 70% of 20 in control
     - 29 of 30 (the survivor proved equal), 20 of 20

Every figure equals that of run fixed-outline, whose record ``runs/signoff.csv`` the release run compared.

Views
-----

``make views`` wrote the abstract LEF, Liberty at both corners, the netlist, SPEF at both corners, the GDS, the pin order file, the chip SDC of each mode and the manifest, each naming commit 8f3eaaf and the layout's SHA-256. ``make check-views`` passed all seven checks, and ``make check-view-timing`` found the models' port slacks within 2.8 ps of the routed netlist's, the same table as in run record handoff-views. The views are not committed; ``make views`` builds them.

Not run
-------

The kit's density rules were not run, and the GDS has no metal fill beyond the cell fillers (integration notes, section Metal fill and density). The negative tests of the project's checks and ``make antenna-strict`` were not part of the release steps; they ran on the same layout in run fixed-outline. CI was not run on the release commit itself. It passed 12 of 12 steps in 9 min 51 s from a fresh clone with an empty HOME on commit df28052, which adds only this record and the README's line to the release commit, and on commit d55d370 before it.
