Resets with cell delays
=======================

The short core resets (design review R16) and the access in the first cycle after each reset had run on the RTL only. ``make reset-sdf-sim CORNER=slow`` and ``CORNER=fast`` now run the bench's ``core_reset`` and ``ring_reset`` tests on the routed netlist with the kit's cell models and SDF written from the routed layout (``make sdf``: one timing session a corner with that corner's Liberty and SPEF, late values at the slow corner and early values at the fast one). A wrapper (``tests/sdf/port_timing.sv``) delays each input to the latest time that its port budget allows: ``ev_*`` 3.0 ns after the registers' clock, and ``ring_in`` within its 45%. The cells' timing checks are reported, and ``scripts/reset_sdf_check.py`` allows violations only before the power-on release, at synchronizer inputs and on the first clock edge behind a reset of that domain. ``make test-reset-sdf-sim`` delays the bridge's acknowledge to the ring by 100 ns in the SDF and requires the check to fail; it did, with six short resets at a 50 ns ring clock reported failed while the register had been written.

First run: failed at the slow corner
------------------------------------

On the layout of commit 3e2f486 (the old outline) the fast corner passed both tests, and the slow corner failed ``core_reset`` in its case of a core reset during a record::

    rec_valid set during core reset
    first beat after the core reset not driven at edge 2

``rec_valid`` fell 7.83 ns after ``core_rst_n`` (3.0 ns through 22 buffers to the synchronizer, then 4.2 ns through the reset tree), after the falling edge at which the bench looked. The case also released the reset 0.42 ns before a ``core_clk`` edge, which the slow netlist takes one edge later than the RTL, so the event's first beat was lost. All 40 short resets and the 28 resets with a pending command passed at both corners.

Cause and fix
-------------

Nothing bounded either delay. The interface now defines edge 0 as the first edge after the release, with the release at least 2.0 ns ahead of it, and says what a closer release gives (design review R19). The bench's case releases the reset at a falling edge of ``core_clk``. The bound on ``rec_valid`` led to the third review's finding R18: the record lines cleared at different times inside the merger's capture window. ``rec_valid`` now has a synchronizer of its own and the other record lines reset synchronously, and ``make check-reset-output`` holds the fall of ``rec_valid`` to 7.5 ns in routed timing.

Runs on the fixed outline
-------------------------

On the layout of commit d55d370 (run fixed-outline) every case passed at both corners, 63,712 of 63,719 cells fully annotated:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - slow
     - fast
   * - ``core_reset`` (40 short resets, 28 with a command pending, a reset during a record, the first event after each)
     - pass, 150 s
     - pass, 150 s
   * - ``ring_reset`` (the first frame after the ring reset)
     - pass, 64 s
     - pass
   * - release margin that ``core_rst_n`` needs before an edge
     - 0.830 ns
     - 0.300 ns
   * - ``rec_*`` settled after the clock edge
     - 2.614 ns
     - 1.046 ns

Seven releases of the short-reset cases fall closer to an edge than the margin; those cases do not count edges, and their outcome was right. The wrapper can delay inputs only to the late side of their budgets, so hold at the ports was not simulated with delays, and the outputs are sampled at the falling edge, earlier than the 3.75 ns that the budget allows.
