Design review
=============

The plan of the slice was reviewed on the requirements and the first plan, before design work began, by reviewers who had no part in the plan. They worked concrete cases through it, recomputed its budgets and reported only faults that they could show with a failing case. The plan was then fixed, and the specification and the interface document state the fixed design. No requirement was eased.

Findings R13 to R17 come from a second review of the plan, made by reading the plan and the requirements after the frozen RTL had been signed off. Each case was made a directed test or a check and run on the design. R14 and R16 failed and were fixed in the RTL. R13, R15 and R17 passed on the design as it stood, which was left unchanged, and the specification now states the rule that each relies on.

Findings R18 to R24 come from a third review, of the plan as changed for the fixed outline, the power grid and the reset rules, made by reading only the requirements and the three documents. R18 was fixed in the RTL. The others were fixed in the documents, and R20 also by a goal of the sign-off configuration.

Findings S1 to S3 come from a reading of the plan's section on the faster speed grade, which looked for what breaks when the clock is raised while everything else stays. The ports, the crossings, the fall of ``rec_valid``, hold, the drop and the latency in cycles were found to hold at 6.666 ns. All three were fixed in the flow and the sign-off configurations.

Findings T1 to T3 come from a reading of the testbench against the interface document after release 1.1, which looked for what the testbench assumed about the core clock's period and its phase against the ring clock. They were faults of the testbench, not of the slice, and were fixed in the testbench; no crossing fault of the slice showed (run record testbench-grades).

Most covering tests are runs of the top-level testbench, named by their plusargs in ``design.json``. A test that does not exist yet is marked planned and counts as failing until it has run. "Passes" means that the test passed in the sign-off bench check of the commit that added the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 25 9 33 20 8

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - EM towers of 40 at every odd theta of one phi row give four maxima a step. A four-entry queue writing one entry a step lost ranks 6 and 7 of an eight-cluster event to the overflow count, and the unwritten entries kept the previous event's clusters.
     - serious
     - The merge rule (R8) keeps centres at least three apart, so a half row gives at most three clusters and three rows at most six. A six-entry queue per pipe then never overflows (specification, section Candidate queues). Every entry has a valid bit, cleared by the start marker.
     - ``+test=events`` and ``+test=events +seed=2``: the densest legal pattern in both pipes with all 32 kept and the overflow count exact, then an event with fewer clusters
     - passes
   * - R2
     - A core reset with a ring write pending. The ring kept its request high and the core executed the write two cycles after its reset ended. A read with its acknowledge in flight returned the cleared holding register as good data.
     - serious
     - Every core reset raises a notice in the bridge that the ring must answer before the core takes a command again. The ring refuses core commands meanwhile, ends a pending one as failed and lowers its request. The bridge's acknowledge outlives the reset, so a write that took effect is reported done (R16), and the data of the crossing is not reset.
     - ``+test=core_reset``: 28 core resets swept across the ring handshake (write pending, read acknowledge in flight), each followed by an event beat at the first edge that the sender's rule allows (edge 2, or edge 3 after a release inside the 2.0 ns window, T2) and a ring frame in the first cycle accepted after the reset
     - passes
   * - R3
     - A last EM seed claims hadronic entry 3 and the next seed, hadronic, waits on that claim. Find-first and read, window compare, a 32-way maximum and the update add up to 17.3 ns with clock to output, setup, uncertainty and OCV, against 15.0 ns for two cycles.
     - serious
     - Seed selection, the seed read and the window comparisons run ahead of the loop. The loop holds only the candidate mask, the selection and the used-flag update, with a register inside the selection tree. A pre-selected seed that a step in flight has claimed at a layer change is dropped and its slot stays empty.
     - run record placement-lanes4 (the loop's worst path at +0.98 ns, placed, slow corner), and ``+test=matching`` for a layer change whose pre-selected seed was just claimed, in both seed orders
     - passes: +0.98 ns placed; the whole routed design meets setup with +0.41 ns at the slow corner (run record signoff-frozen)
   * - R4
     - At N = 8, events of one beat every four cycles sent every 576 cycles start 32 cycles after the previous end. The first plan's start rule of 96 cycles rejected every one of them, although it allowed idle cycles.
     - moderate
     - The hazard is real, because the next event would overwrite the register file during matching. The spacing rules are stated as the sender's obligations, with G = 128 derived from the schedule (specification, section Start spacing) and spans up to P - G at the full rate. A violating event is dropped without a record and counted.
     - ``+test=framing``: gappy events from exactly G to P, a start marker at G - 1, end markers at P - 1 and P
     - passes
   * - R5
     - A core reset in mid-traffic cleared the thresholds, windows, seed order and shift while the weights stayed in the SRAMs. The next event was processed with zeros and its decision looked valid.
     - moderate
     - ``CONTROL`` and the config registers survive a core reset alone and clear only when both resets are asserted together.
     - ``+test=core_reset``: an event in the first cycle allowed after the reset, whose record must equal the model's under the unchanged setup and SRAM contents
     - passes
   * - R6
     - In shift mode the SRAM clocks run at 25 MHz with the flip-flops on ``A_MEN`` and ``A_WEN`` in the chains, so a pattern with both at 1 writes the SRAM.
     - moderate
     - The SRAM wrappers hold ``A_MEN`` low while ``test_mode`` is high.
     - ``make scan-sim``: every chain of the placed netlist shifted in test mode, every word of the seven SRAMs compared before and after shifting and a capture
     - passes
   * - R7
     - EM clusters A (total 25, rank 0) and B (total 200, rank 1) both have hadronic cluster H (150) in their windows. Seeds taken in rank order let A claim H and left B without it.
     - moderate
     - The seed is the unused cluster of the seed layer with the highest total, the lower rank on a tie, as in the reference's matching.
     - ``+test=matching``, with this case
     - passes
   * - R8
     - EM towers of 100, 30 and 90 at theta 4, 5 and 6 give two maxima whose 3 x 3 sums both contain the 30, totals of 130 and 120 for 220 deposited.
     - moderate
     - A maximum within two positions of a higher one is merged into it, so kept centres are at least three apart and no tower counts in two clusters.
     - ``+test=matching``, with this case at the phi wrap and at both theta edges
     - passes
   * - R9
     - With the leading object at phi 1 and another at phi 30, a relative phi of -3 and an EM energy of 200 cannot share one 8-bit multiplicand format.
     - moderate
     - The multiplicand is 9-bit signed, sign-extended for angle components and zero-extended for the others. The 24-bit accumulator holds the worst case (specification, section Accumulator width).
     - ``+test=matching``: negative relative angles with all weights +127 and all -128, against the model
     - passes
   * - R10
     - The north strip's macros take 1985.6 um of a 2080 um core and no macro edge falls near the middle, so a clock pin there sits above an SRAM that no signal can cross. Swapping the bias SRAM with a weight SRAM changes no width.
     - moderate
     - The clock and reset pins sit in the gap between the parameter SRAMs, and the ring and scan pins at the west end of both edges. If the core is narrower than about 2,050 um, the bias SRAM moves into the band (specification, section Floorplan).
     - ``make check-floorplan`` on the placed design (pin sides and gaps) and the placed picture in run record placement-lanes4
     - passes
   * - R11
     - At the minimum interval the next event's header arrives at cycle 440, before this event's record leaves, so a header register reloaded at every start marker sent the next event's header.
     - minor
     - The header and the overflow count are copied to the record side when the network input buffer is loaded at cycle 120.
     - ``+test=workload``: twelve back-to-back events at the interval P with distinct headers
     - passes
   * - R12
     - Multiplying the N activations into the output node at once needs N more multipliers, about 3,400 cells at eight lanes, which the size estimate lacked.
     - minor
     - One output multiply-accumulate takes the N held activations during the first N cycles of the next group.
     - the first synthesis's cell count by unit, run record synthesis-lanes
     - done
   * - R13
     - EM towers of 100 at theta 0, 3, 6, 9, 12 and 15 of row 2 and hadronic towers at the same theta of row 3. If hadronic row 3 followed EM row 2 directly, four steps would bring three clusters each, and a queue writing one a step would hold eight and lose two of twelve kept clusters. The density bound covers one layer only.
     - serious
     - No change was needed. The calorimeter pipe leaves four empty steps (two rows) between the layers, so any three consecutive rows of its sequence hold at most six clusters, and the six-entry queue peaks at five across the change too (specification, section Candidate queues). The testbench now drives full rows on both sides of the change.
     - ``+test=matching``: this pattern, EM rows 31 and 0 against hadronic row 3, and full rows 31 and 2 (EM) with 3 and 6 (hadronic); every kept cluster's parameter word checked, overflow 0, queue assertion armed
     - passes
   * - R14
     - The network reads the weight SRAMs every cycle and the core reset falls just before a ``core_clk`` edge. Address and enable flip-flops with an asynchronous reset clear at once, so the SRAM inputs change inside the macro's setup window, which can disturb stored weights or, during a ring write, write a wrong word. Nothing reloads the weights after a core reset.
     - serious
     - Flip-flops that drive SRAM inputs or configuration writes reset synchronously from a copy of the core reset that is synchronized on assertion too, and the ring bridge loads its SRAM address whatever the access decision (specification, section SRAM inputs and configuration writes).
     - ``make check-reset-paths`` on the synthesized netlist, in CI: it failed on the earlier RTL with 184 flip-flops reaching 330 of 536 target pins, and ``make test-check-reset-paths`` requires the failure on a bad netlist
     - passes: 536 target pins, 267 startpoints, none with an asynchronous reset
   * - R15
     - Seed order EM, hadronic, chamber, no hadronic clusters, and chamber cluster C1 the chamber winner of EM cluster E1. If a pre-selected seed were dropped for having been claimed as a winner, C1 would seed an object only when weaker EM clusters far from it put enough steps between E1 and the chamber layer.
     - moderate
     - No change was needed. A pre-selected seed is dropped only when its used flag is set, and a chamber winner is never marked used, so C1 seeds in every case. The specification now says so in section Matching.
     - ``+test=matching``: E1 with C1 alone (two objects), and with two weaker EM clusters far from C1 (four objects), counts derived by hand
     - passes
   * - R16
     - A write that clears ``stop`` is pending when a core reset of 100 ns arrives with a 50 ns ring clock. The core left reset while the ring's request was still high, executed the write, and the ring reported it failed, so processing ran while the master believed the slice stopped.
     - serious
     - Every core reset leaves a mark in the bridge that raises a notice to the ring; the bridge takes no command until the ring has failed its pending command, dropped the request and answered. The bridge's acknowledge outlives the reset and rises in the cycle in which a write takes effect, so failed always means no effect. The three-ring-period rule for the core reset was dropped (interface document, section Resets).
     - ``+test=core_reset``: 40 short core resets of 8 to 100 ns at ring clocks of 10.27 ns (10 ns before T3) and 50 ns, at four offsets around the request, writing ``THRESHOLD`` and ``CONTROL``, each outcome checked against the register; 16 failed on the earlier RTL
     - passes
   * - R17
     - An event with one object at theta 10 and phi 20. If empty places took the relative-angle step like valid objects, each would load theta -10 and phi 12, and fourteen network inputs would depend on where the leading object lies.
     - moderate
     - No change was needed. The relative angles apply only to objects in the list, and every component of an empty place is 0 (specification, section Ordering, now stated for angles too).
     - ``+test=matching``: this event, with object 0 at theta 10 and phi 20, every component of places 1 to 7 zero, and the score equal to the model's
     - passes
   * - R18
     - A core reset falls 0.5 ns after the edge that launches a record's last beat. Every ``rec_*`` flip-flop cleared asynchronously at its own time through the reset tree, some inside the merger's capture window, so the merger could take ``rec_valid`` and ``rec_end`` high with part of ``rec_data`` already cleared and accept a complete record with a corrupted object.
     - serious
     - Only ``rec_valid`` clears asynchronously, from a reset synchronizer of its own that drives nothing else, and the other record lines reset synchronously from the memory reset, so they change only at ``core_clk`` edges. A beat that the merger takes with ``rec_valid`` high is whole, and ``rec_valid`` falls within 7.5 ns (interface document, section Resets).
     - ``+test=core_reset`` (core reset during a record) on the RTL and, by ``make reset-sdf-sim``, on the routed netlist with SDF delays at both corners; ``make check-reset-output`` (``core_rst_n`` to ``rec_valid`` at most 7.5 ns at the slow corner)
     - passes: 3.8 ns at the slow corner (release 1.1; 4.7 ns in release 1.0)
   * - R19
     - The reset input rises 1 ns before a clock edge E. Edge 0 was defined as the first edge at least 2.0 ns after the release, that is E + 1 period, while the slice may take E, so its first transfer can come at the defined edge 1, against the rule that nothing is accepted at edge 0 or 1. A release just after E was not covered at all.
     - moderate
     - Edge 0 is the first edge after the release. A release at least 2.0 ns ahead gives the first transfer at edge 2; a closer one gives edge 2 or 3, and a sender that cannot keep the 2.0 ns starts at edge 3 (interface document, section Resets).
     - the SDF runs report the release margin that each synchronizer needs; the bench's core reset during a record releases the reset at a falling edge
     - passes at 7.5 ns: 0.96 ns needed for ``core_rst_n`` at the slow corner (release 1.1; 0.83 ns in release 1.0). At 6.666 ns the locked testbench releases the reset inside the window and fails (run record release-1.1)
   * - R20
     - The chip's grid drops 12 mV down to the crossings while the slice may drop 36 mV, 4% at a cell, although the requirements share the 3% between the levels.
     - moderate
     - The slice takes 1% (12 mV) from the crossings and the chip 2% down to them, TopVia2 included (specification, section Power). The sign-off configuration holds the slice's share as a goal of the routed layout.
     - sign-off goal ``ir_drop_pct`` at most 1
     - passes: 0.15%
   * - R21
     - The TopMetal2 rule allowed the first VDD strap 400 um above the south edge of the southernmost slice, a run of 396 um fed from one end, twice the analysis' 200 um, for about 12.7 mV at the current bound.
     - low
     - The first and last strap of each net must lie within 200 um of the slice's edges (integration notes, section Power).
     - the drop analysis uses that worst case
     - passes
   * - R22
     - The drop table used interior shares only. The east-end VDD strap feeds 241.5 um of core, so the worst total is 5.2 mV, not 4.8 mV, and its busiest crossing carries 5.0 mA, not the mean of 3.3 mA. The workload factor, the earlier grid's track cost and the stacks' track cost were also rounded wrongly.
     - low
     - The figures were corrected; no budget fails (specification, section Strap width and pitch).
     - arithmetic
     - corrected
   * - R23
     - The SRAM areas in the core-size table did not match their own dimensions (101,001 and 247,420 um2), and a netlist 5% larger would still fall inside the utilization window, because the frozen design fills 50.04%.
     - low
     - The areas are 100,978 and 247,442 um2 (the sum is unchanged), and the window is passed up to 5.2% of growth (specification, section Core size).
     - arithmetic
     - corrected
   * - R24
     - The documents disagreed on the number of short straps over the gap between the parameter SRAMs and did not say what feeds them.
     - low
     - One pair, which runs down to the first full-width rows below the SRAMs' halos and is fed through their via stacks; the chip need not connect it (specification, section Power; integration notes, section Power).
     - sign-off grid check (every supply net in one piece) and the drop analysis, which feeds the pair only through the rows
     - passes
   * - S1
     - The plan put the new period and the transition and fanout limits into the mode SDCs, but synthesis, every repair step and the ECO stage read only the flow's SDC, at 7.5 ns and without those limits. Repair would close to the old period and to the Liberty's slew limit, which is how a drive-1 buffer was left at a 1.07 ns slew on release 1.0's worst path, and the sign-off would then fail on nets between the two limits.
     - serious
     - The flow's SDC carries 6.666 ns and the same transition (0.59 ns, 0.25 ns on clocks) and fanout (8) limits as every mode's SDC of both grades (specification, section Transition and fanout). Design repair also sees the nets that never switch.
     - the flow's repair at 6.666 ns and the sign-off's electrical check of both grades (run closure-150)
     - passes: 28 of 28 items at each grade
   * - S2
     - The plan kept the 133 MHz configuration unchanged on the new layout, but its record check holds every figure within 2% of release 1.0's, and a layout closed at 6.666 ns moves slack, cells and area by more.
     - serious
     - Both configurations are signed off and recorded with ``--record`` on the new layout by ``make signoff``, each with its own rows in ``runs/signoff.csv``. Release 1.0 stays buildable from commit 8f3eaaf (README, section Release 1.0 and the speed grades).
     - ``make signoff`` from a clean checkout of the release commit (run record release-1.1)
     - passes: both grades recorded with ``--record`` on the new layout, 133 MHz SIGNOFF PASS (its release run too, with every recorded figure compared), 150 MHz SIGNOFF OPEN on the pending framing run (run record release-1.1)
   * - S3
     - The fixed outline leaves about 52,000 um2 of cells below the utilization window's 52%, and global routing already ended 2 tracks over under the parameter SRAMs, where the plan moves registers and the match unit.
     - serious
     - Trials to global route came first, with a cell-area budget on setup repair (51.3% to the tree, 51.9% at global route). The output registers that the plan moves stay in two rows at their SRAMs' pins, and the match unit was not fenced.
     - thirteen trials to global route (run closure-150)
     - passes: 51.87%, 1 track over on 1 gcell edge
   * - T1
     - The framing run's handshake sweep put the second command 60 to 99 ring cycles of 1.0 ns after the first, a window that holds the handshake's end only for a core clock near 7.5 ns. From 7.35 ns down no command was refused, so the run failed its own premise at 6.666 ns, and at 7.5 ns it tested the busy reply only because the window happened to fit.
     - serious
     - The sweep's ring clock is the core period divided by 10.27, and the gaps run up to the specification's bound on a pending command (4 ring cycles and 12 core cycles), so the window holds the handshake's end at any period; the writes near the halt are placed by time, not by a cycle count that assumed 7.5 ns.
     - ``+test=framing`` at 6.0, 6.666, 7.5 and 8.0 ns (run record testbench-grades), and at both grades in the whole and release runs of release 1.2 (run record release-1.2)
     - passes: 11 refused and 54 taken at each period
   * - T2
     - The core reset tests released ``core_rst_n`` on a schedule of the ring clock and always sent the first event at edge 2, also after releases less than 2.0 ns before edge 0, where the interface document (section Resets) lets the slice take edge 2 or 3 and has the sender start at edge 3. The reset test with SDF delays therefore failed at 6.666 ns.
     - serious
     - The first event after a core reset is sent by the sender's rule (edge 2 after a lead of 2.0 ns or more, else edge 3), and the core reset run fails unless some release falls inside the window.
     - ``+test=core_reset`` at both grades, and ``make reset-sdf-sim`` at both grades and both corners (run records testbench-grades and release-1.2)
     - passes: 7 first events at edge 3 at 7.5 ns and 8 at 6.666 ns; the reset tests with SDF delays pass at both grades and both corners
   * - T3
     - At 7.5 ns the core clock and the bench's 10 ns ring clock repeat every 30 ns, so the asynchronous cases ran at a few fixed phases, and the 133 MHz reset tests passed because no release happened to fall inside the 2.0 ns window.
     - serious
     - The bench's ring clock is 10.27 ns, which shares no short common multiple with either grade's period, and the core reset, short reset, ring reset, handshake and near-halt cases sweep the lead of their releases and request edges over the whole core period; each run prints the leads covered and fails on a step over 0.5 ns. ``make test-phase-coverage`` requires that failure when every case has one phase.
     - ``+test=core_reset``, ``+test=ring_reset`` and ``+test=framing`` at both grades; ``make test-phase-coverage`` (run records testbench-grades and release-1.2)
     - passes: largest steps 0.10 to 0.40 ns at both grades
