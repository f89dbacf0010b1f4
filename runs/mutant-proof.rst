Surviving mutant proved equivalent
==================================

The sign-off's mutants check (``signoff run signoff/l2t_slice.toml --only mutants``, 360 s) caught 29 of 30 mutants, as in every run since the bench was completed. The survivor, number 24, inverts bit 4 of the next value of ``u_event_timer.cycle`` in every cycle without an end marker (``rtl/event_timer.sv``, line 26, the A input of the multiplexer)::

    survivor 24 (all): rtl/event_timer.sv:26: bit 4 of the value after 'end else if (busy) begin' inverted in
    'if (evt_end) begin', in the logic of u_event_timer.cycle (Yosys's $mux, pin A, bit 4 of 7)

While ``busy`` is high the mutated count equals the original whenever the original is odd, and both compare values (39 and 119) are odd, so ``match_start``, ``load`` and ``busy`` never differ. An end marker and a reset put both in the same state, and nothing else reads the count. No sequence at the slice's ports can show the mutant, so no bench case can catch it.

``make prove-mutant`` (``scripts/prove_mutant.sh``) applies ``tests/mutants/event_timer_bit4.patch`` to a renamed copy of the module, checks that every register of the module resets to zero, builds a miter of the original and the copy at every output, and proves it by temporal induction from the reset state::

    Base case for induction length 80 proven.
    Induction step proven: SUCCESS!
    mutant proof: PASS, event_timer equal to its mutated copy from reset, induction length 80

``make test-prove-mutant`` requires the proof to fail on the same inversion of bit 0, which is observable (``model found for base case: FAIL!``), and on the bit 4 mutant with the induction cut to 20 steps (``mutant proof: FAIL, undecided after 20 steps or 900 s``). Both run in CI and in ``make signoff`` (35 s). A first form of the proof, which held the reset low in the first step instead of starting from the reset state, also passed the observable bit 0 mutant, and was dropped. The negative test is what showed it.

The mutant's only other effect is that bit 4 toggles while the timer is idle, which costs a little switching power. A start state that reset cannot reach, as scan could load, was not considered, because the mutants check runs on the RTL.
