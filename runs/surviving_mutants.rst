Surviving mutants
=================

The clean build's sign-off left three mutants of the "all" draw and five
control mutants alive in the slice, and one in the top. Each was traced to
the stimulus that would show it, and the bench gained one run,
``+test=segments``, and a stronger check in ``picker_order`` (``+test=starve``).

Cause
-----

Much of the slice's segment logic is one copy per segment (count compares,
age and restamp compares), and a mutant hits one copy. The directed tests used
random or fixed segments, so a fault in segment 49, 27 or 63 went unseen. The
age checks also allowed 32 cycles past the bound, and ``picker_order`` checked
only where the aged pick landed.

=========================  =====================================  ===========================
mutant                     what shows it                          caught by
=========================  =====================================  ===========================
1 (seg_last_next, 14)      segment 49 streamed past 14, 15, 16    ``stream_every_segment``
2 (take_full)              order of full picks after an aged one  ``picker_order``
20 (fetched[1])            spread of age delays over 64 phases    ``age_phase_sweep``
105, 110 (restamp term)    early flush of one segment             ``age_every_segment``
109 (in_m_seg)             pick order of two segments filled a    ``fill_race``
                           cycle apart
111 (restamp[10])          age wrap after 2^17 cycles             ``+test=wrap`` (``make
                                                                  long-bench``), not a
                                                                  sign-off run
101 (intake gate enable)   none: needs a fifth message of one     equivalent at ``amq``
                           producer, which the intake credits
                           rule out
top 20 (stream_slot reset  none: the slot is written by each      equivalent
value)                     stream's first word before any read
=========================  =====================================  ===========================

``+test=segments`` runs 17,161 cycles (2.1 s in the sign-off bench).
``+test=wrap`` runs 131,521 cycles, over the bench's budget of 10 s a run,
so ``make long-bench`` runs it on its own; it passed on the RTL and failed on
a copy of the RTL with mutant 111 applied (destinations 10, 26, 42 and 58
held 400 cycles after TIMEOUT0 was raised).

Result
------

``signoff run ... --only bench,coverage,mutants`` at both levels with this
bench (excerpt ``runs/excerpts/bench_mutants.txt``):

=================  ==============  ==============
bar                before          after
=================  ==============  ==============
slice, all         27 of 30 (90%)  30 of 30
slice, control     15 of 20        18 of 20 (101, 111 survive)
top, all           29 of 30        29 of 30 (20 survives)
top, control       20 of 20        20 of 20
=================  ==============  ==============

Every bench run passes at both levels and slice coverage stays at 100% of
lines and branches.

Weaknesses left: mutant 109 delays one merge by two cycles and is visible at
the ports only through the pick order of a race that ``fill_race`` sets up;
the bench's NIC model reports an overrun when ``set_capacity`` lowers a
destination's capacity while the design still holds credits for it, so
``block_lane`` is used only with the lane idle. Verilator 5.046 with line
coverage did not compile the bench with a ``fork ... join`` in the reset
sequence once the new test was in, so the two resets are released by two
statements in sequence, with the same timing.
