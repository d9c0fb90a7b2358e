Release 1.0
===========

``signoff run CONFIG --release`` (the release bars, with nothing allowed
open) on the databases of clean build 4 (record "Clean build, fourth run"),
run in the project's checkout with its ``build/`` pointed at the clone's, so
that the lock is judged as well, each with its own ``--out``:

=====================  ==========================================  ========
configuration          verdict                                     failed
=====================  ==========================================  ========
``amq_slice``          **SIGNOFF PASS**, 29 checks pass            none
``amq_slice_eco``      **SIGNOFF PASS**, 30 checks pass            none
``amq``                **SIGNOFF PASS**, 30 checks pass            none
``amq_eco``            **SIGNOFF PASS**, 31 checks pass            none
=====================  ==========================================  ========

Two earlier attempts at the top's release runs failed for reasons outside
the design, and stay recorded here:

- ``amq``, 17:18 to 17:53: SIGNOFF FAIL on drc alone ("deck.drc stopped
  early: no output"); the machine's disk had filled up during the run. The
  ``amq_eco`` run that followed at 17:55 stopped at once on the full disk.
- ``amq`` and ``amq_eco``, 18:07 to 18:45, beside ``make signoff``'s third
  invocation: SIGNOFF FAIL on power, ir, levels and record ("there is no
  file build/signoff/amq_slice/report.json"). The top's checks read the
  slice's own sign-off report, and the slice's sign-off run of that
  invocation, which empties its folder first, was running when they looked.

The runs in the table started at 18:50, after ``make signoff`` had ended,
with nothing else writing ``build/``; they ended at 19:15.

Clean build 4 built every database once from a clean clone, but its
``make signoff`` ran in three invocations in that clone (the ECO top's
stream fault, then the full disk; see its record), so release 1.0 is not
yet marked: one uninterrupted ``make signoff`` of the release commit is
still to be run.

Earlier release runs: clean build 3's slice configurations passed (28 and 29
checks, in the clone, without the lock); clean build 1's top configurations
failed on levels (and macros at ``amq_eco``); clean build 2's slice
configurations failed on clocks alone, clean build 1's on slack, clocks and
electrical.
