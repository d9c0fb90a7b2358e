Clean build, fourth run
=======================

``make signoff THREADS=8 ROUTE_THREADS=8 JOBS=8`` from a clean clone of commit
``e98427d``, with an empty ``build/`` and an empty HOME, started at 13:39:29
on an idle machine. It built both levels and the ECO slice, and signed off
the slice, the ECO slice and the top, but the ECO top stopped in its stream
on a fault of ``eco/Makefile`` (below). The fix is commit ``a0bba83``, and
``make signoff`` of that commit ran twice more in the same clone: every
stage's inputs were unchanged by their content sums, so only the ECO top's
stream and views were built again. The second invocation's sign-off runs
stopped when the machine's disk filled up (at 17:53, with the release runs
beside them); the third (``SIGNOFF_JOBS=4``) ran every sign-off and own
check to its end. This build is therefore the databases of one clean
checkout, built once, but not one uninterrupted ``make signoff``.

First invocation (commit ``e98427d``), step times from ``build/status``:

==================  ========  ========  ===========================================
step                started   ended     result
==================  ========  ========  ===========================================
x-check             13:39:29  13:39:33  passed
latency             13:39:33  13:47:58  passed (isolated bound; the loaded figures
                                        are the report)
slice               13:39:29  15:19:26  passed: 1 h 40 min; clock tree stage 49 min
                                        (13:45 to 14:34), detailed route 20 min,
                                        post-route 19 min
ECO slice           15:19:26  15:34:48  passed
slice sign-off      15:34:48  15:46:25  **SIGNOFF PASS amq_slice**, 28 checks pass
ECO slice sign-off  15:46:25  15:58:20  **SIGNOFF PASS amq_slice_eco**, 29 checks
                                        pass
top                 15:19:26  16:59:14  passed: 1 h 40 min; placed 15:29, tree
                                        15:31, global route 15:38, detailed route
                                        42 min, post-route 37 min
top sign-off        16:59:14  17:17:54  **SIGNOFF PASS amq**, 29 checks pass
scan check          17:17:54  17:19:17  passed (proof and shift at both levels)
clock tree check    17:19:17  17:21:59  passed (within targets at every corner)
flat timing         17:21:59  17:28:17  passed (both modes, every corner)
targets             17:28:17  17:28:20  passed
headroom            17:28:20  17:29:11  passed (report)
ECO top             16:59:14  17:30:40  failed in its stream: ``Duplicate MACRO
                                        name: amq_slice``
==================  ========  ========  ===========================================

The ECO top's fault
-------------------

KLayout reads every LEF in the DEF's folder as well as those that the
``.lyt`` lists. ``eco/slice_abstract.tcl`` copies the ECO slice's abstract
into the ECO top's folder (``amq_slice_eco.lef``), and ``eco/Makefile`` also
listed the ECO slice's LEF, so the stream found the macro twice. The ECO top
of record "Top port register skew" had been streamed by hand with a ``.lyt``
whose slice path did not exist, so the trial did not show it. At ``a0bba83``
the ECO top's ``.lyt`` lists no slice LEF, and the ``.lyt`` is written on
every run and replaced only when its text changes, so that a change of the
list streams again. The ECO top's GDS of the second invocation equals the
trial's record for record, apart from the two library time stamps.

Second and third invocations (commit ``a0bba83``)
-------------------------------------------------

The second, from 17:34:45: every build step found its inputs unchanged
except the ECO top, whose stream and three views ran again (17:46:46 to
17:48:17, passed). The slice and ECO slice sign-off runs passed again; the
top's and the ECO top's stopped with ``No space left on device`` at 17:53.
The disk was freed by removing old build folders outside the clone.

The third, from 18:03:49 with ``SIGNOFF_JOBS=4``: every build step found its
inputs unchanged (the ECO top's ``.lyt`` kept its text), so the steps ran
the sign-off runs and own checks alone, four at a time. Every step passed:

==================  ========  ========  ===========================================
step                started   ended     result
==================  ========  ========  ===========================================
slice, top, ECO     18:03:49  18:06:37  passed, nothing to build
slice and ECO top
x-check, latency    18:03:49  18:03:52  passed
scan check          18:03:52  18:05:35  passed (proof and shift at both levels)
clock tree check    18:03:52  18:07:12  passed (within targets at every corner,
                                        both levels)
headroom            18:05:35  18:06:36  passed (report)
slice sign-off      18:03:49  18:16:39  **SIGNOFF PASS amq_slice**, 28 checks pass
ECO slice sign-off  18:03:50  18:16:38  **SIGNOFF PASS amq_slice_eco**, 29 checks
                                        pass
top sign-off        18:16:39  18:44:47  **SIGNOFF PASS amq**, 29 checks pass
ECO top sign-off    18:16:38  18:44:48  **SIGNOFF PASS amq_eco**, 30 checks pass
ECO count           18:44:48  18:44:48  passed: slice 240 cells (1.009%, limit
                                        951), top 158 (0.595%, limit 1,061)
targets, targets    18:44:47  18:44:50  passed
ECO
flat timing         18:44:47  18:51:13  passed (both modes, every corner)
flat timing, ECO    18:51:13  18:57:38  passed (888.9 ps, both modes, every corner:
                                        setup +14.0 ps at SS, hold +5.1 ps at FF)
==================  ========  ========  ===========================================

The top's sign-off runs took 28 minutes here, beside the two release runs
of the top; alone they took 19 minutes in the first invocation.

Same databases as before
------------------------

The slice is the same database as clean build 3's (trial 4 of record "Slice
stamp clocks"): ``3_place.odb``, ``4_1_cts.odb``, ``6_final.odb`` and the
three Liberty views compare equal byte for byte, although clean build 3's
clock tree stage still had the slower SRAM feed search. The top's
``5_2_route.odb``, ``6_final.odb`` and Liberty views compare equal with
those of the trial top of record "Top port register skew" after this
commit's post-route stage, and the ECO top's ``6_final.odb`` with that
trial's ECO top. The figures are therefore those of the rows in
``runs/signoff.csv``, and the record check passes at all four
configurations.

The sign-off figures
--------------------

From the third invocation's sign-off runs:

==========================  ==============  ==============  ==============  ==============
figure                      ``amq_slice``   ``amq_slice_    ``amq``         ``amq_eco``
                                            eco``
==========================  ==============  ==============  ==============  ==============
period                      925.9 ps        888.9 ps        925.9 ps        888.9 ps
verdict                     PASS, 28        PASS, 29        PASS, 29        PASS, 30
setup at SS                 +31.8 ps        +14.0 ps        +16.6 ps        +14.8 ps
hold at FF                  +6.1 ps         +6.0 ps         +5.0 ps         +5.1 ps
cell area                   3,919.5 um2     3,919.5 um2     3,781.5 um2     3,781.5 um2
die area                    13,266 um2      frozen          90,584 um2      frozen
power (TT)                  29.2 mW         30.1 mW         164.2 mW        169.5 mW
static IR drop              0.28%           0.29%           1.50%           1.55%
mutants killed (all,        100%, 90%       100%, 90%       96.7%, 100%     96.7%, 100%
control)
==========================  ==============  ==============  ==============  ==============

The own checks on the same databases: flat timing at 925.9 ps passes in
both modes at every corner (setup +25.6 ps at SS, hold +14.4, +5.0 and +9.7
ps at SS, FF and TT; insertion 544.8 ps and skew 65.3 ps at SS); the target
checks pass (SLVT 10.15% slice, 2.95% top, 8.58% in all; slice utilization
53.33%; channels 10.01 um; IR with both levels added 1.76% VDD and 1.73%
VSS; at 888.9 ps 1.82% and 1.79%); the clock tree check is within targets
at every corner at both levels (slice 329.9 ps and 60.7 ps at SS, clock pin
slew 54.3 ps at TT; top clock pin slew 38.4 ps at TT); the latency harness
gives isolated messages at most E+6, and under the 3.5 per cycle workload a
mean of E+9.81 and a maximum of E+598 (the loaded figures of record "Latency
under load").

Release runs
------------

``signoff run CONFIG --release`` on each configuration, in the project's
checkout with its ``build/`` pointed at the clone's (so that the lock is
judged too), each with its own ``--out``; runs/release.rst has the table.
