Clean build
===========

``make signoff THREADS=8 ROUTE_THREADS=8 JOBS=8`` from a clean clone of commit
``2044d75``, with an empty ``build/`` and HOME, on the machine that also ran
the top's stage-by-stage work (its sign-off runs and the ECO top's detailed
route shared the cores for part of the time). Two earlier clones of this
session's commits were stopped: on ``19873f3`` the slice's repair after
routing, which then routed only the changed nets, diverged in its first pass
(546,658 violations) and crashed on a broken net (checkConnectivity,
``cfg_timeout[59]``); the stage now routes every net again (record "Top
repair after routing").

Stage times (end of each stage's log; start 13:24:43):

=======================================  ========  ==================================
stage                                    ended     took
=======================================  ========  ==================================
slice synthesis                          13:25:05  22 s
slice floorplan to placement             13:30:13  5 min
slice clock tree                         13:47:41  17.5 min
slice global route and its repair        14:02:15  14.5 min
slice detailed route                     14:22:10  20 min
slice repair after routing, full route   14:46:28  24 min
slice fill, final, views, GDS, picture   14:48:54  2.5 min
top synthesis                            14:49:17  23 s
top floorplan to placement               15:01:30  12 min
top clock tree                           15:04:26  3 min
top global route and its repair          15:10:03  5.5 min
ECO slice round, fill, views             15:13:03  by hand, beside the top: 21 min
=======================================  ========  ==================================

=======================================  ========  ==================================
stage                                    ended     took
=======================================  ========  ==================================
top detailed route                       16:00     49 min (8,308 violations in its first
                                                   pass, then 728 and down to 0)
top repair after routing                 killed    16:23, in the second pass of its
                                                   full detailed route
=======================================  ========  ==================================

The top's repair on extracted parasitics read setup +56.9 ps and hold
-25.1 ps before repair, resized 50 cells for 229 slew violations, mended hold
to +4.0 ps, buffered 518 nets still over 315 ps at their driver and routed
every net again (8,681 violations in the first pass). The kernel's
out-of-memory killer then ended the router (20.8 GB resident), when CI and
three sign-off runs of this session had started beside it on the 48 GB
machine; ``make signoff`` stopped with an error after 2 h 59 min. The
clean build therefore has no routed top, no ECO top and no sign-off of
either; the session's top figures come from the stage build.

The slice came out as the stage-by-stage build had it before its repair
after routing: setup -29.85 ps and hold -2.02 ps at the start of the repair,
the same as the stage build's "kept" run. After its repair and full route:

``signoff run signoff/amq_slice.toml`` in the clone: SIGNOFF OPEN
amq_slice, 25 checks pass (lock does not apply in a clone outside the
project's folder); open: setup -4.2 ps at SS on 4 endpoints (``rst_n`` to
``u_age.now[4]_reg/D``), slew on 3 pins (480.1 ps at ``place3474/A``), clock
pin slew 79.7 ps at TT on 16 pins. Hold +6.2 ps (FF), port register skew 41.5
ps, IR 0.18% VDD and 0.24% VSS, mutants 90%.

``signoff run signoff/amq_slice_eco.toml`` in the clone, on the ECO slice
that ``make -C eco slice`` built there: SIGNOFF OPEN amq_slice_eco, 26
checks pass; open: setup -5.1 ps at SS on one endpoint, slew on one pin
(370.5 ps), clock pin slew 80.1 ps at TT. ``tests/eco_count/run``: 199 of
23,876 instances changed (0.83%), ECO COUNT PASS.
