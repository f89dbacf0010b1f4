Hand-off views
==============

``make views`` writes the views of the final layout into ``build/views`` (integration notes, section Views), and ``make check-views`` and ``make check-view-timing`` check them against the layout. This record is of the layout of run fixed-outline (commit d55d370 for the layout, 6962d2d for the checks); the release record gives the same checks on the release build.

``make check-views`` passed::

    PASS  outline      LEF 2393.280 x 1198.260 um, DEF 2393.280 x 1198.260 um
    PASS  pins         160 signal pins in the LEF, 160 in the DEF
    PASS  supplies     VDD POWER 13 shapes, VSS GROUND 13 shapes
    PASS  obstructions layers Metal1 Metal2 Metal3 Metal4 Metal5
    PASS  topmetal2    0 shapes on TopVia2 or TopMetal2
    PASS  pin_order    160 pins listed, 160 in the DEF
    PASS  stacking     10 pairs north over south

It also checks that each Liberty model has setup and hold of every input against its clock (``test_mode`` is static and exempt), clock-to-output of ``rec_*``, ``ring_out`` and ``scan_out*``, maximum transition and capacitance, the clocks' insertion delay, the supply pins and the area, and that each chip SDC reads at both corners without a warning. ``make test-check-views`` moves one pin in a copy of the LEF and removes a hold arc from a copy of a model, and requires both to fail.

``make check-view-timing`` times the Liberty models under a top-level wrapper (``tests/views/slice_top.v``) and the routed netlist with its SPEF, each with the chip SDC of the mode and one corner a session, and compares the worst port slack of each group. The tolerance is 10 ps: both sides time the same arcs with no driver or load, so only the models' table interpolation remains, and 10 ps is below 2% of the smallest budget and below the known errors of a wrong view (25 ps for a driving cell left in the view's SDC, about 1 ns for a fast view written with the slow corner loaded). The models agreed within 2.8 ps:

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 12 12 10 12 12 8

   * - mode
     - corner
     - group
     - setup, layout
     - setup, model
     - ps
     - hold, layout
     - hold, model
     - ps
   * - func
     - slow
     - ``ev_*``
     - 3.081
     - 3.081
     - -0.1
     - 0.849
     - 0.849
     - +0.2
   * - func
     - slow
     - ``rec_*``
     - 2.829
     - 2.828
     - -1.4
     - 0.358
     - 0.358
     - +0.2
   * - func
     - slow
     - scan
     - 2.995
     - 2.993
     - -1.6
     - 0.710
     - 0.710
     - +0.7
   * - func
     - fast
     - ``ev_*``
     - 3.772
     - 3.772
     - +0.0
     - 0.340
     - 0.340
     - -0.2
   * - func
     - fast
     - ``rec_*``
     - 3.265
     - 3.264
     - -1.1
     - 0.108
     - 0.108
     - +0.2
   * - func
     - fast
     - scan
     - 3.751
     - 3.750
     - -1.1
     - 0.234
     - 0.234
     - +0.1
   * - ring
     - slow
     - ``ring_in``
     - 25.524
     - 25.524
     - -0.1
     - 0.627
     - 0.627
     - -0.1
   * - ring
     - slow
     - ``ring_out``
     - 25.869
     - 25.866
     - -2.8
     - 1.192
     - 1.192
     - +0.2
   * - ring
     - fast
     - ``ring_in``
     - 26.579
     - 26.579
     - +0.0
     - 0.210
     - 0.210
     - -0.1
   * - ring
     - fast
     - ``ring_out``
     - 26.740
     - 26.739
     - -0.8
     - 0.415
     - 0.414
     - -0.3

In ring mode the ``ev_*``, ``rec_*`` and scan groups equal those of func mode. ``make test-check-view-timing`` makes ``rec_valid`` 50 ps later in a copy of the slow model and requires the comparison to fail. Shift mode was not compared, because the models are written with ``test_mode`` low; its SDC is only read.

The first views of the fixed outline failed this comparison on twelve unannotated pins, the port nets' names (run record fixed-outline, section Port nets).
