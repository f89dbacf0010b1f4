Cases from the second review of the plan
========================================

A second review of the plan, made by reading it and the requirements, gave five cases (design review R13 to R17). Each became a directed bench case or a netlist check and was run on the signed-off RTL (commit 84e22c4) before anything was changed.

.. list-table::
   :header-rows: 1
   :widths: 8 42 25 25

   * - finding
     - test or check
     - RTL 84e22c4
     - RTL 5cbb410
   * - R13
     - ``+test=matching``: full rows on both sides of the EM-to-hadronic change, three patterns, every kept cluster's parameter word compared with the model, overflow 0, queue assertion armed
     - passes (12, 12 and 24 clusters kept)
     - passes
   * - R14
     - ``make check-reset-paths``: no flip-flop with an asynchronous reset in the fan-in of an SRAM input or a configuration write
     - fails: 184 flip-flops reach 330 of 536 target pins
     - passes: 536 target pins, 267 startpoints
   * - R15
     - ``+test=matching``: a chamber winner that seeds later, with one and with three EM seeds
     - passes (2 and 4 objects, as derived by hand)
     - passes
   * - R16
     - ``+test=core_reset``: 40 short core resets (8 to 100 ns, ``ring_clk`` at 10 and 50 ns, four offsets around the request), outcome against register
     - fails: 16 of 40 reported failed with the register written
     - passes: failed always kept, done always written
   * - R17
     - ``+test=matching``: one object at theta 10 and phi 20, every component of places 1 to 7 zero, score against the model
     - passes
     - passes

The failing lines on the earlier RTL::

    BENCH FAIL: short core reset 8.0 ns at -55.0 ns: write of CONTROL failed but CONTROL reads 00000000 (was 00000001, written 00000000)
    async  u_network.w_re[0]$_DFFE_PN0P_ (RESET_B) reaches u_weight_sram0.u_macro/A_REN
    FAIL reset_paths 184 flip-flops with an asynchronous reset, 0 ports and 0 other startpoints reach 330 of 536 target pins (267 startpoints)

Cause and fix
-------------

R16: the ring saw the core reset through a two-flop synchronizer and dropped its request one edge after that. After a core reset shorter than about three ``ring_clk`` periods the core was out of reset while the request was still high. Its request synchronizer had restarted from 0, so it saw a new request and executed the write, while the ring reported the command failed. The bridge now keeps a pending mark for every core reset and raises ``reset_notice``. It takes no command until the ring has failed its pending command, dropped the request and answered with ``reset_seen``. The bridge's acknowledge and request synchronizer are reset only with the configuration, so they outlive a core reset, and the acknowledge rises in the cycle in which a write takes effect. A pending command is therefore recorded done exactly when it took effect. The rule that a core reset lasts three ``ring_clk`` periods was dropped.

R14: every flip-flop that drives an SRAM input or the configuration write had an asynchronous reset. These now reset synchronously from ``u_memory_reset_sync``, a copy of the core reset that is synchronized on assertion too. The collector's parameter address and data lost their reset, because ``par_we`` qualifies them. The ring bridge loads its SRAM address whatever the access decision, so that only single-bit enables depend on signals that a reset moves at any time.

R13, R15 and R17 held on the design: the calorimeter pipe already leaves two empty rows between its layers, a pre-selected seed was already dropped only when its used flag had been set, and empty places were already zero. The specification now states each rule.

Layout and sign-off of the changed RTL
--------------------------------------

``make gds`` from the new RTL took 3 min 53 s from synthesis to GDS, and ``make slack`` then gave setup +0.828 ns and hold +0.094 ns. The whole ``signoff run signoff/l2t_slice.toml --record`` on that layout (commit 3b46d48 for the testbench, 5cbb410 for the RTL, 102 min, most of it in the DRC deck) ended::

    PASS  lvs          11 of 11 items passed, 1748 s
    PASS  drc          3 of 3 items passed, 5989 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS l2t_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed after it: ``make check-final`` (outline 1.998, utilization 48.3%, register file's bounding box 13.5% of the core), ``make test-check-final``, the scan shift on the placed and on the routed netlist (9 of 9 chains, 7 of 7 SRAMs unchanged), and the reset simulation (3 of 3 resets). ``make antenna-strict`` on the same GDS found 0 markers over 31 rules (30 min).

.. image:: img/routed_review.png
   :width: 100%

.. list-table:: Frozen RTL against the changed RTL, whole sign-off runs
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signoff-frozen (84e22c4)
     - this run (5cbb410)
   * - synthesized cells
     - 53,011
     - 53,046
   * - placed standard cells, area
     - 65,195, 1,071,937 um2
     - 63,506, 1,064,374 um2
   * - utilization
     - 48.6%
     - 48.3%
   * - setup, slow corner (func and ring)
     - +0.411 ns
     - +0.828 ns
   * - hold, fast corner
     - +0.096 ns
     - +0.094 ns
   * - power on the workload
     - 8.83 mW
     - 8.89 mW
   * - static IR drop
     - 0.03%
     - 0.04%
   * - coverage, lines and branches
     - 99.3%, 97.9%
     - 99.4%, 98.2%
   * - mutants, all and control logic
     - 27 of 30 (29 of 30 after a later bench case), 100%
     - 29 of 30, 100%
   * - DRC markers, LVS
     - 0, passed
     - 0, passed

The setup gain comes from placement and repair, not from the change, since the new reset logic lies on no critical path. The surviving mutant is the one of the frozen RTL (event timer bit 4).

Not run or not checked: the density rules, a simulation of the short core resets with cell delays (the sign-off gate-level simulation runs the whole bench, these cases included, on the netlist without delays), and any proof that the metastable sampling at the first edge after a core reset settles within the cycle, which rests on the usual synchronizer argument.
