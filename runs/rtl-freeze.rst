RTL freeze
==========

The RTL is frozen at commit 84e22c4. From then on it changes only for a reason from a report, a review or a failing test, and each such change gets a record here.

The RTL changed twice after its first commit (0f0a65e), each time for a run's finding:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - commit
     - change
     - reason
   * - 41e9042
     - ``MAC_LANES`` from 8 to 4
     - the first synthesis's count by unit (run record synthesis-lanes): 55,785 cells at eight lanes and 53,315 at four, four being nearer the estimate of 32,000
   * - 84e22c4
     - the clock gates of the SRAM wrappers' output registers take ``scan_en`` as their test enable, in place of ``test_mode``
     - the plan puts the test enable of every clock gate on ``scan_en``; the difference was found while the scan shift simulation was reviewed

The runs before the freeze asked for no other change: the bench, coverage and the mutant check pass on the RTL as it is (the mutants that first survived got better tests, not RTL changes), the placed and routed timing meets the period at every corner, and the equivalence, crossing and structure checks pass.

Known weaknesses of the frozen RTL, kept as they are:

- The cluster engine is 2.2 times its planned size (22,404 cells and 4,896 flip-flops against 10,000 and 2,250), because its row buffers keep the wrap rows of both calorimeter layers and a delay line for the hadronic layer. The slice is 53,315 cells against the estimate of 32,000.
- The match unit's seed look-ahead and selection trees take 9,471 cells against the planned share of about 9,000 for match, objects and sorter together.
- A core reset shorter than three ring clock periods may not be seen by the ring, which could then execute a command pending across the reset. The interface document makes the three periods a rule for the chip; no check enforces it.
