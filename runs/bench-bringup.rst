Bench bring-up and the first mutant run
=======================================

The top-level testbench was first run on the integrated RTL with ``signoff run signoff/l2t_slice.toml --only design,bench``. All nine runs failed, for three causes.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - failure
     - cause
     - fix
   * - ``CONTROL after power-on reads 00000000, expected 00000001`` in every run, and every configuration and SRAM write rejected (state 3)
     - The bench raised both resets for 1 ns before asserting them. The reset synchronizers' outputs start low in a two-state simulation, so the asynchronous resets behind them saw no edge, and the configuration registers, whose clock is gated off during reset, were never reset.
     - The bench now holds both resets high for three edges of each clock before asserting them, so the synchronizers' outputs fall. The RTL is unchanged; in silicon the reset is level-sensitive.
   * - record differences in ``events``, ``events +seed=2`` and ``matching +seed=2``: EM clusters of phi row 2 ranked after later rows
     - The specification deferred only rows 0 and 1 of each calorimeter layer, but the merge of row 2 depends on the maxima of row 0, which depend on row 31. The RTL deferred rows 0 to 2.
     - The specification (section Ranks) and the model now defer rows 0, 1 and 2.
   * - ``SEED_ORDER`` reset value 0x3D expected
     - 0x3D decodes as "hadronic, then none"; "EM, then hadronic" is 0x34.
     - The interface document, the model and the bench use 0x34.

After the fixes all nine runs pass (sign-off bench check, 13 of 13 items, 47 s including the build): ``FIGURE mac_lanes 4``, ``FIGURE latency_cycles 1160`` in every run, ``FIGURE event_interval_cycles 1088`` in the workload run.

``signoff run --only coverage,mutants`` on the same commit: coverage passed (lines and branches over 90%). The mutant check failed: 20 of 30 mutants caught over all modules (85% needed) and two survivors among the 20 drawn in control logic. The survivors are in the match unit's selection tree, the tie rules of the local maximum and of the merge, a theta window of 1, the collector's room for chamber clusters near rank 32, the event timer's count, the drop of a seed claimed in flight, the clip of a negative activation, and two points of the ring handshake. Each gets a directed test in the bench; the RTL is not changed for them.
