Clean build, fifth run
======================

``make signoff THREADS=8 ROUTE_THREADS=8 JOBS=8`` (``SIGNOFF_JOBS`` at its
default of 2) from a clean clone of commit ``5e964e0``, with an empty
``build/`` and an empty HOME, started at 19:29:39 on an idle machine and
ended at 00:18:25 the next day, in one invocation: 4 h 48 min 46 s of wall time. Make's summary lists every
one of the 18 steps as passed, the condition under which ``make signoff``
exits with status 0 (the wrapper script did not record the exit status
itself). This is the uninterrupted run that release
1.0 waited for (clean build 4 had needed three invocations).

Step times from ``build/status``:

==================  ========  ========  ===========================================
step                started   ended     result
==================  ========  ========  ===========================================
x-check             19:29:39  19:29:42  passed
latency             19:29:42  19:34:44  passed (isolated bound; the loaded figures
                                        are the report)
slice               19:29:39  21:07:05  passed: 1 h 37 min; clock tree stage 39 min
                                        (19:32 to 20:12), global route 5 min,
                                        detailed route 25 min, post-route 24 min
ECO slice           21:07:05  21:22:31  passed
slice sign-off      21:22:31  21:32:59  **SIGNOFF PASS amq_slice**, 28 checks pass
ECO slice sign-off  21:32:59  21:44:05  **SIGNOFF PASS amq_slice_eco**, 29 checks
                                        pass
top                 21:07:05  23:03:01  passed: 1 h 56 min; placed 21:16, tree
                                        21:19, global route 21:25, detailed route
                                        41 min, post-route 54 min
top sign-off        23:03:01  23:27:37  **SIGNOFF PASS amq**, 29 checks pass
scan check          23:27:37  23:30:30  passed (proof and shift at both levels)
clock tree check    23:30:30  23:34:25  passed (within targets at every corner,
                                        both levels)
flat timing         23:34:25  23:44:17  passed (both modes, every corner)
targets             23:44:17  23:44:21  passed
headroom            23:44:21  23:45:40  passed (report)
ECO top             23:03:01  23:47:55  passed: 45 min (round, fill, stream and
                                        views)
ECO top sign-off    23:47:55  00:09:13  **SIGNOFF PASS amq_eco**, 30 checks pass
ECO count           00:09:13  00:09:14  passed: slice 240 cells resized (1.009%,
                                        limit 951), top 158 (0.595%, limit 1,061)
targets, ECO        00:09:14  00:09:19  passed
flat timing, ECO    00:09:13  00:18:25  passed (888.9 ps, both modes, every corner:
                                        setup +14.0 ps at SS, hold +5.1 ps at FF)
==================  ========  ========  ===========================================

The top's post-route stage took 54 minutes here against 37 in clean build
4, and the ECO top 45 against about 31: the ECO slice's build and both
slice sign-off runs ran beside the top, and the top's sign-off run beside
the ECO top, as ``SIGNOFF_JOBS=2`` lets them.

Same databases as before
------------------------

``6_final.odb`` of the slice, the ECO slice, the top and the ECO top, the
slice's ``6_final.def`` and the top's fast Liberty view compare equal byte
for byte with clean build 4's (``md5sum``), so the build repeats exactly at
eight threads. The figures are those of clean build 4 (record "Clean build,
fourth run") and of the rows in ``runs/signoff.csv``; the record check
passes at all four configurations.

The sign-off figures
--------------------

From this run's sign-off runs (``build/signoff/CONFIG/report.json``):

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

The own checks give the figures of clean build 4: flat timing at 925.9 ps
passes in both modes at every corner (setup +25.6 ps at SS, hold +14.4,
+5.0 and +9.7 ps at SS, FF and TT; insertion 544.8 ps and skew 65.3 ps at
SS), and at 888.9 ps (setup +14.0 ps, hold +15.4, +5.1 and +10.3 ps;
insertion 545.1 ps, skew 63.7 ps); ``build/flat/report.txt`` differs from
clean build 4's only in its run times. The target checks pass with the same
report (SLVT 10.15% slice, 2.95% top, 8.58% in all, 9.50% in all at the
ECO; slice utilization 53.33%; channels 10.01 um; IR with both levels added
1.76% VDD and 1.73% VSS, at the ECO 1.82% and 1.79%). The scan check shifts
every chain of both levels its full length and the scan pin proof holds.
The build folder holds 12 GB when ``make signoff`` ends.

Release runs
------------

``signoff run CONFIG --release`` on each configuration, after ``make
signoff`` had ended, in the project's checkout with its ``build/`` pointed
at the clone's (so that the lock is judged too), each with its own
``--out``: runs/release.rst has the table.
