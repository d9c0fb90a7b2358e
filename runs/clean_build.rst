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

Second part: the run resumed and ended
--------------------------------------

The same clone, fast-forwarded to commit ``e336a63`` (the flow, constraints
and ECO scripts as at ``2044d75``; ``make signoff`` now runs its steps side
by side, and the targets' judge takes the ECO configurations' reports), ran
``make signoff THREADS=8 ROUTE_THREADS=8 JOBS=8`` again from 17:54:26 with an
empty HOME and the machine otherwise given to it and to the global-route
trials of record "Slice stamp clocks" (at lower priority). Every stage
decides by the content of its inputs, so the slice's stages, its ECO round
and the top's stages up to its detailed route stood as the first part left
them, and make started at the top's repair after routing. It ended at
20:03:39 (2 h 9 min), exit status 1: every build step passed, and the steps
below failed.

Steps (build/status, start and end UTC; two at a time):

=====================  ========  ========  ======  =============================================
step                   started   ended     status  figures
=====================  ========  ========  ======  =============================================
slice                  17:54:26  17:54:26  0       nothing to do: built in the first part
x-check                17:54:26  17:54:29  0       XCHECK PASS
top                    17:54:29  18:47:19  0       repair after routing and full detailed route
                                                   (18:45), fill, GDS, views
latency                17:54:26  17:59:20  0       LATENCY PASS (isolated E+6; loaded figures as
                                                   pending latency_under_load)
eco-slice              17:59:20  17:59:20  0       nothing to do: built in the first part
signoff-slice          17:59:20  18:12:06  0       SIGNOFF OPEN amq_slice, 25 pass
signoff-slice-eco      18:12:06  18:25:09  0       SIGNOFF OPEN amq_slice_eco, 26 pass
eco-top                18:47:19  19:30:46  0       round 1 (2 cells, 8 nets routed again, 41
                                                   min), fill, GDS, views
signoff-top            18:47:19  19:12:37  2       SIGNOFF FAIL amq: clocks (a pending row with
                                                   nothing failing under it), record
scan-check             19:12:37  19:15:23  2       every chain shifts exactly; the top's scan-out
                                                   proof fails
clock-check            19:15:23  19:19:09  2       the slice's stamp flops over 60 ps at TT (11
                                                   pins); the top within its targets
flat                   19:19:09  19:28:19  2       setup -4.1 ps at SS in func mode
targets                19:28:19  19:28:24  0       TARGETS PASS
headroom               19:28:24  19:29:44  0       report
signoff-top-eco        19:30:46  19:55:33  2       SIGNOFF FAIL amq_eco: macros, clocks (a
                                                   pending row with nothing failing under it)
eco-count              19:55:33  19:55:34  0       ECO COUNT PASS at both levels
targets-eco            19:55:34  19:55:37  0       TARGETS PASS
flat-eco               19:55:33  20:03:39  2       setup -5.1 ps at SS in func mode
=====================  ========  ========  ======  =============================================

The top's repair after routing read setup +56.9 ps and hold -25.1 ps on the
extracted parasitics, resized 50 cells for 229 slew violations, mended hold,
buffered 518 nets still over 315 ps at their driver (583 cells added,
resized or moved, 1,165 nets changed) and routed every net again: 8,681
violations in the first pass, 0 at the end, 51 minutes for the stage. The
ECO top's round read +10.3 ps setup and +0.9 ps hold at 888.9 ps and swapped
the threshold voltage of 2 cells (0.008% of 25,675 instances).

Sign-off of the top (``signoff run signoff/amq.toml``): setup +29.3 ps and
hold +2.2 ps, clock pin slew within 60 ps at TT (the pending row amq:clocks
had nothing left under it: removed), electrical, routing, drc, lvs, ir pass;
levels open (the slice is not signed off); record failed because setup had
moved from the stage build's +4.4 ps by more than 2% of the period (run
again with ``--record``, below). Of the ECO top (``signoff/amq_eco.toml``):
setup +27.5 ps and hold +0.05 ps at 888.9 ps, clock pin slew within 60 ps
(row amq_eco:clocks removed); macros failed: the ECO top's database carries
the base slice's abstract, and the ECO slice's abstract differs from it on
11 layers (M1 to M5 and the six threshold-voltage implant layers, whose
occupied-layer obstruction now starts at x 0.391 um where the base's starts
at 0.319 um). A scratch copy of the ECO top with the ECO slice's LEF read as
a library of its own and the slice instances swapped to it kept every wire,
but sign-off still read the base's master of the same name (``signoff run
signoff/amq_eco.toml --only macros`` on that copy failed the same way), and
the database refuses to change a read master's obstructions; pending row
amq_eco:macros.

The scan check's shift simulation passed every chain of both levels; its
pin proof failed at the top: ``scan_out[17]``'s path shares ``net6560``, the
output of ``load_slew6564``, a buffer that the global-route stage's repair
put on the last flop's output, with a functional load (A1 of ``_25474_``).
The stage build's top, with other repairs there, passed. Pending row
scan_check.

The clock check failed on the slice (the stamp flops over 60 ps at TT, as
pending amq_slice:clocks) and, with the ``-k`` that ``make signoff`` passes
down, went on to the top, which is within its targets at every corner:
insertion at most 563.3 ps, skew 51.3 ps at the slow corner, clock pin slew
at most 56.5, 48.0 and 50.2 ps at the slow, fast and typical corners (the
same figures when run again by hand, ``make -C flow check-clock-amq``). Run
alone, ``make clock-check`` now passes ``-k`` itself.

Flat timing: base setup -4.1 ps at SS in func mode on four endpoints, the
write data of ``u_append.u_ram1`` in each slice (``m_sel[22]`` through the
detoured ``net3476``); hold +11.1, +6.1 and +11.8 ps at SS, FF and TT; skew
74.1 ps and insertion 563.3 ps at SS. At 888.9 ps: setup -5.1 ps, hold
+11.0, +4.7 and +9.5 ps, skew 74.0 ps, insertion 564.3 ps. Targets: SLVT
9.90% slice, 2.81% top, 8.40% in all (ECO 10.73% and 2.82%); slice
utilization 53.21%; channels 10.01 um; IR split VDD 1.64% and VSS 1.69%
(ECO 1.68% and 1.75%). Headroom at 888.9 ps on the base databases: slice
-41.1 ps on 21 endpoints (173 instances on their paths, against 955 for a
round), top +13.9 ps.
