Releases
========

Release 1.0.1
-------------

Release 1.0.1 is commit ``32618fd``. Its databases and figures come from
clean build 7 (record "Clean build, seventh run"): one uninterrupted ``make
signoff`` of that commit from a clean clone with an empty ``build/`` and an
empty HOME, 08:39 to 12:40, every step passed. Against release 1.0 it clears
the whole egress header with its valid bit at a core reset, stops the
global-route stage on a missing, stale or unparsed congestion report, and
lays the top's clock tree out with leaf buffers beside far clock pins.

``signoff run CONFIG --release`` on those databases, in the project's
checkout with its ``build/`` pointed at the clone's, so that the lock is
judged as well, each with its own ``--out`` (``-j 4``): the slice's two from
11:04, after ``make signoff``'s slice sign-off runs had ended; the top's from
11:48 (``amq``, beside ``make signoff``'s own sign-off of the top and its ECO
round) and 12:18 (``amq_eco``), which read the slice's reports from ``make
signoff``'s own sign-off runs:

=====================  ==========================================  ========  ==============
configuration          verdict                                     failed    run
=====================  ==========================================  ========  ==============
``amq_slice``          **SIGNOFF PASS**, 29 checks pass            none      11:04 to 11:22
``amq_slice_eco``      **SIGNOFF PASS**, 30 checks pass            none      11:04 to 11:22
``amq``                **SIGNOFF PASS**, 30 checks pass            none      11:48 to 12:24
``amq_eco``            **SIGNOFF PASS**, 31 checks pass            none      12:18 to 12:50
=====================  ==========================================  ========  ==============

What release 1.0.1 does not meet: latency under load (``signoff/pending``,
record "Latency under load"), as release 1.0.

Release 1.0
-----------

Superseded by release 1.0.1: its top shows the one-cycle egress header
fault at a core reset (record "Egress header and the first AHB phase after a fabric reset in the testbench").

Release 1.0 is commit ``5e964e0``. Its databases and figures come from clean
build 5 (record "Clean build, fifth run"): one uninterrupted ``make
signoff`` of that commit from a clean clone with an empty ``build/`` and an
empty HOME, 19:29 to 00:18, every step passed.

``signoff run CONFIG --release`` (the release bars, with nothing allowed
open) on those databases, run after ``make signoff`` had ended, in the
project's checkout with its ``build/`` pointed at the clone's, so that the
lock is judged as well, each with its own ``--out``: the slice's two from
00:18 (``-j 5``), the top's two from 00:33 (``-j 4``), which read the
slice's report from ``make signoff``'s own sign-off run:

=====================  ==========================================  ========  ==============
configuration          verdict                                     failed    run
=====================  ==========================================  ========  ==============
``amq_slice``          **SIGNOFF PASS**, 29 checks pass            none      00:18 to 00:35
``amq_slice_eco``      **SIGNOFF PASS**, 30 checks pass            none      00:18 to 00:35
``amq``                **SIGNOFF PASS**, 30 checks pass            none      00:33 to 01:17
``amq_eco``            **SIGNOFF PASS**, 31 checks pass            none      00:33 to 01:16
=====================  ==========================================  ========  ==============

What release 1.0 does not meet: latency under load (``signoff/pending``,
record "Latency under load"). Under the workload at 3.5 messages per cycle
the mean from acceptance to SRAM write is E+9.8 and the maximum E+598,
against the requirement's 8 cycles; the 8-cycle bound holds only under the
condition in the interface specification (Pipeline and latency).

Earlier release runs
~~~~~~~~~~~~~~~~~~~~

On clean build 4's databases (the same databases, byte for byte):
``amq_slice`` 29 checks, ``amq_slice_eco`` 30, ``amq`` 30 and ``amq_eco``
31, all SIGNOFF PASS, 18:50 to 19:15 for the top's. Two earlier attempts at
the top's release runs of that build failed for reasons outside the design:

- ``amq``, 17:18 to 17:53: SIGNOFF FAIL on drc alone ("deck.drc stopped
  early: no output"); the machine's disk had filled up during the run. The
  ``amq_eco`` run that followed at 17:55 stopped at once on the full disk.
- ``amq`` and ``amq_eco``, 18:07 to 18:45, beside ``make signoff``'s third
  invocation: SIGNOFF FAIL on power, ir, levels and record ("there is no
  file build/signoff/amq_slice/report.json"). The top's checks read the
  slice's own sign-off report, and the slice's sign-off run of that
  invocation, which empties its folder first, was running when they looked.
  The release runs of clean build 5 therefore started only after ``make
  signoff`` had ended.

Clean build 3's slice configurations passed (28 and 29 checks, in the clone,
without the lock); clean build 1's top configurations failed on levels (and
macros at ``amq_eco``); clean build 2's slice configurations failed on
clocks alone, clean build 1's on slack, clocks and electrical.
