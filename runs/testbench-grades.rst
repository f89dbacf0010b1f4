Testbench for both speed grades
===============================

Release 1.1 (commit d94cc0b) signed off the 133 MHz grade and left the 150 MHz grade open on the testbench, with timing at 6.666 ns met. Reading the testbench against the interface document showed three faults of the testbench, not of the slice, which also weakened the 133 MHz grade's verification:

- T1. The framing run's handshake sweep put the second command 60 to 99 ring cycles of 1.0 ns after the first. That window holds the handshake's end only for a core clock near 7.5 ns; from 7.35 ns down no command was refused, and the run failed its own premise.
- T2. The core reset tests released ``core_rst_n`` on a schedule of the ring clock and sent the first event at edge 2, also where the release fell less than 2.0 ns before edge 0. The interface document (section Resets) allows the slice edge 2 or edge 3 there, and a sender that cannot keep the 2.0 ns starts at edge 3. This is why the reset test with SDF delays failed at 6.666 ns in release 1.1.
- T3. At 7.5 ns the core clock and the 10 ns ring clock repeat every 30 ns, so only a few phase relations between the two asynchronous clocks were ever simulated. The 133 MHz reset tests passed because no release happened to fall inside the 2.0 ns window.

The testbench (``tb/l2t_tb.sv``) was changed for these. ``tb/l2t_stimulus_pkg.sv`` and the model (``model/l2t_model_pkg.sv``) are unchanged. The layout is that of release 1.1: the flow rebuilt it from this commit's files with a final DEF of the same MD5 (ed71c368...), so the picture of run release-1.1 shows it. No crossing fault of the slice showed, and the RTL is unchanged.

Changes against release 1.1
---------------------------

Every changed part of ``tb/l2t_tb.sv`` against commit d94cc0b (``git diff d94cc0b -- tb/``). "Stimulus" changes what is sent, "timing" changes when it is sent, and "check" adds or changes a failure condition. All 81 ``fail`` calls of release 1.1's testbench are still there; two now name the edge that the sender's rule chose (edge 2 or 3) where they said "edge 2". No check was removed or loosened.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - part
     - kind
     - change and reason
   * - run settings
     - timing
     - The default ring clock is 10.27 ns, not 10.0 ns: it shares no short common multiple with either grade's core period (7.7 us at 7.5 ns, 34 ms at 6.666 ns), so the ring edges move over the whole core period in every run (T3). ``+fixed_phase`` gives every case of each phase sweep one phase, for the negative test of the phase check.
   * - ring clock generator
     - timing
     - One low phase of ``ring_clk`` can be stretched by less than a period, so that a case puts a ring edge at a chosen phase of ``core_clk`` (T3). The ring is idle whenever this is done.
   * - ``cycle_edge``, ``lead_of``, ``time_with_lead``, ``phase_target``
     - timing
     - The time of a given core clock edge, an event's lead before the next rising edge of ``core_clk`` (the lead of the interface document), and evenly spaced lead targets for the cases of a sweep (T3).
   * - phase coverage (``expect_phases``, ``note_phase``, ``report_phases``)
     - check, new
     - Each asynchronous case notes the leads of its releases and request edges. At the end of the run each sweep prints its leads, its largest step and how many lie inside the 2.0 ns window, and the run fails where a step between covered leads is over 0.5 ns or a sweep ran no case (T3).
   * - ``ring_negedge_at``, ``ring_phase_start``
     - timing
     - Put a falling edge of ``ring_clk`` at a given time, and start a frame so that an event a given time after its start has a given lead (T3).
   * - ``release_core_reset``
     - timing
     - Every release of ``core_rst_n`` goes through it and records its time, which the sender's rule reads (T2). Power-on releases through it too, unchanged in time.
   * - ``reject_near_halt`` (framing run)
     - timing
     - The write's request is placed by time: in the core clock cycle before ``last_beat + offset``, with its lead swept over the period in 25 cases. Before, the frame was queued 86 core cycles ahead, a count that held only for a 10 ns ring clock and a 7.5 ns core clock (T1, T3). The check that both a rejected and a done write occur is kept.
   * - ``command_behind_handshake`` (framing run)
     - stimulus, timing
     - The ring clock of the sweep is the core period / 10.27, rounded to 2 ps (0.730 ns at 7.5 ns, 0.650 ns at 6.666 ns), not 1.0 ns; the second command comes 60 to 188 ring cycles after the first in steps of 2, up to the specification's bound on a pending command (4 ring cycles and 12 core cycles), not 60 to 99 in steps of 1; the lead of the second command's found edge is swept. The run prints the refused and taken counts. The checks of both replies and the data of every read, and the premise that both a refused and a taken command occur, are kept (T1).
   * - ``first_event_after_reset``
     - stimulus
     - The first beat after a core reset is sampled at edge 2 after a release with a lead of 2.0 ns or more, and at edge 3 after a closer release, the sender's rule of the interface document (T2). The checks that the beat was driven at that edge and that the event was accepted are kept.
   * - ``core_reset_case``
     - timing
     - The frame starts so that the command's request edge has a swept lead, and the release comes up to one core period earlier than before (still before the third frame is found), with a swept lead; 28 cases each (T3).
   * - ``short_reset_case``, ``short_core_resets``
     - timing
     - Even cases sweep the release's lead and odd cases the request edge's, 20 each; the case count is computed from the widths that the period admits (40 at both grades), and the log gives the ring clock to 0.01 ns (T3).
   * - ``run_core_reset``
     - check, new
     - Prints how many first events were sent at edge 2 and at edge 3, and fails where no release fell inside the 2.0 ns window (T2).
   * - ``run_ring_reset``, ``ring_reset_case``, ``event_feeder``
     - stimulus, timing
     - One ring reset became ceil(period / 0.4 ns) ring resets (19 at 7.5 ns, 17 at 6.666 ns), each with the same frames and the same five checks as before, with the read's request edge and the release swept over the period. A feeder process sends events for the whole run, so that every case checks ``STATUS`` while an event is in flight, as the single case did (T3).
   * - ``run_events``
     - stimulus
     - A directed case clips hidden activations at 255 and the score at both ends: activation shift 0, the output weights +24 and then -24, two events each, checked against the model. The clip at 255 had been reached only by chance; the new ring clock moved the random idle beats and lost it (see Coverage). The two clips of the score had never been reached.
   * - ``finish_run``
     - check
     - Reports and checks the phase coverage before the verdict.

``tb/pending`` lost its four rows of the 150 MHz grade, which this change clears.

T1: the handshake sweep at four periods
---------------------------------------

The framing run, ``+test=framing +period_ns=P``, built with the sign-off's Verilator command for the bench (without its probe module), on the testbench of commit f49dac3; at 7.5 and 6.666 ns the whole runs below gave the same counts:

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 16 32

   * - core period
     - ring clock of the sweep
     - refused
     - taken
     - run
   * - 6.0 ns
     - 0.584 ns
     - 11
     - 54
     - BENCH PASS
   * - 6.666 ns
     - 0.650 ns
     - 11
     - 54
     - BENCH PASS
   * - 7.5 ns
     - 0.730 ns
     - 11
     - 54
     - BENCH PASS
   * - 8.0 ns
     - 0.778 ns
     - 11
     - 54
     - BENCH PASS

Since the sweep's ring clock follows the core period, the refused and taken counts are the same at every period, 11 and 54 of the 65 cases. All nine bench runs also passed at 6.0 and at 8.0 ns with that build.

T2 and T3: phases covered
-------------------------

Leads are the time from the event to the next rising edge of ``core_clk``; "step" is the largest gap between covered leads, around the period. From the sign-off's bench runs of this commit (``signoff run ... --only lock,design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - sweep (run)
     - cases
     - step at 7.5 ns
     - inside 2.0 ns at 7.5 ns
     - step at 6.666 ns
     - inside 2.0 ns at 6.666 ns
   * - core reset releases (core_reset)
     - 28
     - 0.268 ns
     - 7
     - 0.238 ns
     - 8
   * - core reset request edges (core_reset)
     - 28
     - 0.268 ns
     - 7
     - 0.239 ns
     - 8
   * - short reset releases (core_reset)
     - 40
     - 0.375 ns
     - 10
     - 0.334 ns
     - 12
   * - short reset request edges (core_reset)
     - 40
     - 0.375 ns
     - 8
     - 0.334 ns
     - 9
   * - ring reset releases (ring_reset)
     - 19 / 17
     - 0.395 ns
     - 5
     - 0.393 ns
     - 5
   * - ring reset request edges (ring_reset)
     - 19 / 17
     - 0.395 ns
     - 5
     - 0.393 ns
     - 5
   * - second command found (framing, handshake sweep)
     - 65
     - 0.116 ns
     - 17
     - 0.103 ns
     - 20
   * - write requests near the halt (framing)
     - 25
     - 0.300 ns
     - 7
     - 0.267 ns
     - 8

The first events after a core reset were sent at edge 2 after 22 releases and at edge 3 after 7 at 7.5 ns, and 21 and 8 at 6.666 ns. The short resets ran 40 cases at each grade with no outcome that disagrees with the register, and the core resets with a pending command gave 3 failed writes, 3 failed reads and 11 reads done first at both grades. Each line of the run log also lists every lead.

The phase check was seen to fail: ``make test-phase-coverage`` runs the core reset test on the RTL in the simulator with ``+fixed_phase``, and requires the failures "core reset: releases: a step of 7.500 ns", "short resets: request edges: a step of" (1.378 ns) and "no core reset was released inside the 2.0 ns window". It passed (the bench failed as required) in 16 s. CI runs it.

Mutants
-------

``signoff run ... --only lock,design,bench,coverage,mutants`` of both grades on this commit, against release 1.1's whole run of the 133 MHz grade (its 150 MHz mutants stopped on the framing run):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - release 1.1, 133 MHz
     - revised, 133 MHz
     - revised, 150 MHz
   * - all mutants
     - 29 of 30 caught, 96.7%
     - 29 of 30 caught, 96.7%
     - 29 of 30 caught, 96.7%
   * - control mutants
     - 20 of 20 caught, 100%
     - 20 of 20 caught, 100%
     - 20 of 20 caught, 100%
   * - drawn, with verdicts
     - 54: 47 caught, 2 hung, 4 equivalent, 1 survived
     - the same 54, every verdict the same
     - the same 54, every verdict the same

Every mutant that release 1.1's testbench killed is killed by the revised one, at both grades, and the one survivor is the same (``event_timer.sv:26``, bit 4, argued equivalent and proved so by ``make prove-mutant``, run mutant-proof). No verdict moved, in these runs or in the whole runs below. The run named as the one that caught a mutant moved for 30 mutants at 133 MHz in these runs (28 from ring_reset to workload, 2 from events to workload) and for 31 at 150 MHz. In the whole runs of the same testbench it moved for 31 at each grade, numbers 0 2 3 5 8 9 10 12 13 17 18 19 20 23 27 28 33 90 92 93 94 95 97 98 100 101 102 104 106 107 109 at 133 MHz (28 of them from ring_reset to events) and 2 3 5 7 9 10 12 17 18 19 20 23 27 28 33 90 91 92 93 94 95 97 98 100 101 102 103 104 106 107 109 at 150 MHz (28 from ring_reset to workload). Since two runs of the same commit named different runs for the same mutants, the named run follows which of the runs, side by side, failed first; it says nothing about which runs catch a mutant, and that was not recorded.

Coverage
--------

On the first revision (commit d30d1aa) coverage fell from 99.4% to 99.17% of lines at both grades: ``mac_lane.sv:64``, the clip of a hidden activation at 255, was no longer reached. No test had aimed at it; random events had reached it, and the random idle beats that the driver sends follow the run's timing, which the new ring clock changed. The directed saturation case of the events run (commit f49dac3) now reaches it and also the score's clips at both ends (``network.sv:336`` and ``338``), which release 1.1 never reached. Uncovered after that: 6 branches, against 8 at release 1.1, the same at both grades (``coverage/uncovered.txt``).

Reset tests with SDF delays
---------------------------

``make reset-sdf-sim`` on the routed netlist of release 1.1's layout, before the whole run:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - grade and corner
     - core_reset
     - ring_reset
     - releases closer than the synchronizer's margin
   * - 133 MHz, slow
     - PASS
     - PASS
     - see the whole run below
   * - 133 MHz, fast
     - PASS
     - PASS
     -
   * - 150 MHz, slow
     - PASS
     - PASS
     - 11 (margin 0.960 ns)
   * - 150 MHz, fast
     - FAIL, then PASS on the corrected check
     - PASS
     - 4 (margin 0.362 ns)

The one fault of the 150 MHz fast run was a recovery miss of 13 ps at both stages of ``u_valid_reset_sync`` at a release 0.256 ns before an edge. That synchronizer, which ``rec_valid`` has had since release 1.0, asserts asynchronously like ``u_core_reset_sync``, ``u_config_reset_sync`` and ``u_ring_reset_sync``, but the check's list of synchronizer inputs named only those three; no release of the old testbench had come close enough to show it. The check now names all four (commit 7b3ea4c), and the same log then passed. ``make test-reset-sdf-sim`` still fails the check on the late acknowledge at both grades (slow corner: "short core reset 8.0 ns at 15.0 ns: write of THRESHOLD failed but THRESHOLD reads 00021415"), on a run judged at the other grade's period, and on a log without the phase coverage and first-event summaries.

Whole sign-off on the release 1.1 layout
----------------------------------------

``make signoff`` on commit 0d16cdc (testbench of commit f49dac3), on four threads for every layout step. The flow rebuilt the layout from this commit's files, and its final DEF has the MD5 of release 1.1's (ed71c368...), so the whole runs judged the release 1.1 layout; its picture is that of run release-1.1 (``runs/img/routed_release_1.1.png``).

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - step
     - time
     - result
   * - synthesis to GDS (``make gds``, before the run, beside two mutant runs)
     - about 10 min
     - final DEF identical to release 1.1's
   * - ``signoff run signoff/l2t_slice.toml --record``
     - 106 min
     - SIGNOFF PASS, 29 checks passed, DRC 0 markers (862 rules)
   * - ``signoff run signoff/l2t_slice_150.toml --record``, beside it
     - 107 min
     - SIGNOFF PASS, 29 checks passed, DRC 0 markers (862 rules)
   * - the project's own checks, beside both
     - about 60 min
     - all passed, the reset tests with SDF delays at both grades and both corners among them
   * - ``make signoff`` in all
     - 108 min
     - exit 0
   * - CI (``.ci/run``, fresh clone of 0d16cdc, empty HOME), after the whole runs' other checks, beside their DRC
     - 11.5 min
     - 15 of 15 steps passed

The 19 recorded figures of each grade did not move: ``--record`` wrote ``runs/signoff.csv`` unchanged (setup +1.183 ns at 7.5 ns and +0.349 ns at 6.666 ns, hold +0.057 ns, power 8.235 and 9.216 mW, 54,505 cells). After it, ``signoff run ... --release`` of both grades on commit c986cc9 (the same testbench, RTL and layout; only documents changed since 0d16cdc) ended in SIGNOFF PASS at both grades, 30 checks each, with the record check comparing 21 of 21 items (33 min each, side by side; their DRC ran the 590 rules of a release run at this size, 0 markers). These runs tested the release bars ahead of release 1.2; they do not make a release, since the revised testbench is not locked yet.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - figure
     - release 1.1, 133 MHz
     - 133 MHz, this run
     - 150 MHz, this run
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS (SIGNOFF OPEN in release 1.1)
   * - bench
     - 13 of 13 items
     - 13 of 13 items
     - 13 of 13 items
   * - coverage, lines and branches
     - 99.4%, 98.2%
     - 99.72%, 98.63%
     - 99.72%, 98.63%
   * - mutants, all and control
     - 96.7%, 100%
     - 96.7%, 100%
     - 96.7%, 100%
   * - gatesim, synthesized and final netlists
     - 18 of 18 items
     - 18 of 18 items
     - 18 of 18 items
   * - bench time, nine runs (``rtl_simulation_s``)
     - 
     - 34.5 s
     - 36.2 s

``signoff run signoff/l2t_slice_150.toml --release``::

    PASS  bench        13 of 13 items passed, 195 s
    PASS  coverage     3 of 3 items passed, 332 s
    PASS  gatesim      18 of 18 items passed, 1026 s
    PASS  mutants      2 of 2 items passed, 1551 s
    PASS  drc          3 of 3 items passed, 1985 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS l2t_slice_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Excerpts, ``build/signoff/l2t_slice_150.log``::

    PASS  bench        13 of 13 items passed, 269 s
    PASS  coverage     3 of 3 items passed, 584 s
    PASS  slack        60 of 60 items passed, 686 s
    PASS  gatesim      18 of 18 items passed, 1199 s
    PASS  mutants      2 of 2 items passed, 1805 s
            note: survivor 24 (all): rtl/event_timer.sv:26: bit 4 of the value after 'end else if (busy) begin' inverted in 'if (evt_end) begin', in the logic of u_event_timer.cycle (Yosys's $mux, pin A, bit 4 of 7)
    PASS  ir           2 of 2 items passed, 2167 s
    PASS  lvs          11 of 11 items passed, 2266 s
    PASS  drc          3 of 3 items passed, 6446 s
    SIGNOFF PASS l2t_slice_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``build/signoff/l2t_slice.log``::

    PASS  bench        13 of 13 items passed, 189 s
    PASS  coverage     3 of 3 items passed, 334 s
    PASS  gatesim      18 of 18 items passed, 1312 s
    PASS  mutants      2 of 2 items passed, 1764 s
    PASS  drc          3 of 3 items passed, 6354 s
    SIGNOFF PASS l2t_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks (``make own-checks``, in ``make signoff``)::

    floorplan check passed
    scan shift: simulator exit 0, 9 of 9 chains and 7 of 7 SRAMs passed      (placed netlist)
    scan shift: simulator exit 0, 9 of 9 chains and 7 of 7 SRAMs passed      (routed netlist)
    reset simulation: simulator exit 0, 3 of 3 resets passed
    mutant proof: PASS, event_timer equal to its mutated copy from reset, induction length 80
    reset output: within 7.5 ns
    reset sdf: core_reset slow: PASS   (7.5 ns, 137 s; 10 releases closer than the synchronizer's 0.960 ns)
    reset sdf: ring_reset slow: PASS   (7.5 ns, 87 s)
    reset sdf: core_reset fast: PASS   (7.5 ns, 110 s; 2 releases closer than 0.362 ns)
    reset sdf: ring_reset fast: PASS   (7.5 ns, 58 s)
    reset sdf: core_reset slow: PASS   (6.666 ns, 131 s; 11 releases closer than 0.960 ns)
    reset sdf: ring_reset slow: PASS   (6.666 ns, 86 s)
    reset sdf: core_reset fast: PASS   (6.666 ns, 138 s; 4 releases closer than 0.362 ns)
    reset sdf: ring_reset fast: PASS   (6.666 ns, 70 s)

At 7.5 ns the reset tests with delays now release the core reset inside the synchronizer's margin too (10 times at the slow corner, 2 at the fast one), which release 1.1's testbench never did at that period. Where a first event followed such a release, the bench sent it at edge 3, since its lead was under 2.0 ns, and the run passed.

Not done, and weaknesses
------------------------

- The revised testbench is not locked, and release 1.2 has not been made: release 1.1 stays the release. The ``--release`` runs above ran on the unlocked testbench, and like every release run they left the kit's extra DRC rules out (the whole runs ran them).
- The phase of the ring clock is set by stretching one low phase of ``ring_clk`` between cases. The handshake sweep runs the ring clock at about a tenth of the core period, far faster than the slice's 50 ns ring, as release 1.1's sweep did at 1.0 ns, because at 50 ns no second command can come while a handshake is open.
- The phase check covers the leads of the releases and request edges (the found edge in the handshake sweep). The other ring edges of a case follow at fixed ring periods and drift over the core period through the 10.27 ns ring clock; that is not checked.
- A ring reset's release follows its request edge by a fixed 3.5 ring periods and 0.1 ns, so those two sweeps are not independent.
- The reset check with SDF delays had left out ``u_valid_reset_sync`` from the synchronizers whose recovery may be missed; that was found by this run at 6.666 ns and fixed in the check.
- Six branches stay unreached by the bench (``coverage/uncovered.txt``), as at release 1.1 apart from the two score clips.
- The bench's nine runs took 34.5 and 36.2 s in the whole runs, of the 40 s that ``design.json`` states.
