Clean build, second run
=======================

``make signoff THREADS=8 ROUTE_THREADS=8 JOBS=8`` from a clean clone of commit
``1459ee1`` (the slice's stamp clock gates of record "Slice stamp clocks",
trial 3, the scan-out twins and the ECO top's start of record "Scan-out
paths and the ECO top's abstract"), with an empty ``build/`` and an empty
HOME, started at 23:18:35.

Step times (``build/status``):

================  ========  ========  =============================================
step              started   ended     result
================  ========  ========  =============================================
x-check           23:18:35  23:18:41  passed
latency           23:18:41  23:25:24  passed (isolated bound; loaded figures are
                                      the report)
slice             23:18:35  02:12:06  passed: 2 h 54 min, of which the clock tree
                                      stage took 1 h 28 min (see below)
ECO slice         02:12:06  02:34:02  passed
slice sign-off    02:34:02  02:49:23  SIGNOFF FAIL: record (figures moved from
                                      the last clean build); open: clocks
ECO slice         02:49:23  03:06:31  SIGNOFF FAIL: slack and electrical passed
sign-off                              under pending rows that then had nothing
                                      under them, record; open: clocks
top               02:12:06  03:10:39  killed in its detailed route (see below);
                                      resumed 03:22, stopped 04:12
================  ========  ========  =============================================

The kernel's out-of-memory killer ended the top's detailed route at 03:10
(19.7 GB resident), 13 minutes into its first pass, while a trial slice
route (record "Slice stamp clocks", trial 4) and two sign-off runs with
``--record`` had been started beside it on the 48 GB machine. ``make
signoff`` then stopped every step that reads the top. The top was resumed by
its step's own command (``make -C flow route views``) in the same clone at
03:22; every stage decides by content, so it went on from the detailed route
(5,564 violations after its first pass, 496 after its second). It was stopped
at 04:12, in the third pass, since it could not reach sign-off within the
working session. The top, the ECO top, their sign-off and the own checks
that read them (scan, clock tree of the top, flat timing, targets, ECO
count, headroom) did not run in this build; the top's figures in the README
remain those of the last clean build (record "Clean build").

Slice
-----

The slice came out exactly as the trial of record "Slice stamp clocks"
(trial 3): +34.6 / +8.5 ps after the tree, +1.6 / +0.1 ps at the first global
route and +26.1 / +10.4 ps after its repair, no overflow, one hold buffer in
the repair after routing, 0 router violations. The clock tree stage took
1 h 28 min against 17.5 min in the last clean build: the search for each
SRAM's clock feed times every candidate net of the register tree with a full
parasitic estimate, and the balancing in front of the 64 stamp gates (483
buffers, against 407) gives it more candidates within reach.

``signoff run ... --record`` in the clone (excerpts
``runs/excerpts/amq_slice_signoff.txt`` and
``runs/excerpts/amq_slice_eco_signoff.txt``):

==============================  ================================  ================================
figure                          ``amq_slice`` (925.9 ps)          ``amq_slice_eco`` (888.9 ps)
==============================  ================================  ================================
verdict                         SIGNOFF OPEN, 26 pass             SIGNOFF OPEN, 27 pass
open                            clocks                            clocks
setup at SS                     +35.7 ps                          +22.0 ps
hold at FF                      +7.0 ps                           +7.3 ps
clock pin slew at TT            78.3 ps on 45 of 5,039 pins       the same (tree frozen)
skew, clock latency (sign-off)   70.1 ps, 271.5 ps                 69.9 ps, 271.0 ps
slew over 320 ps                none                              none
cell area, utilization          3,864.7 um2, 52.90%               the same
IR drop                         0.24%                             0.25%
ECO changes                     n/a                               238 cells resized (1.0%), 720
                                                                  nets routed again
==============================  ================================  ================================

The ECO slice's pending rows for slack and electrical had nothing under them
in ``make signoff``'s run, so that run ended SIGNOFF FAIL; the rows were taken
out of the clone's ``signoff/pending`` before its record run (and out of the
project's). The release runs of the two slice configurations, stopped once to
give the top's route the memory, ran again after the top was stopped: SIGNOFF
FAIL on clocks alone (27 and 28 checks pass, runs/release.rst).

The slice's own clock tree check (``make -C flow check-clock-amq_slice``,
run by hand in the clone, since ``make clock-check`` waits for the top):

=======  ================  ==========  ==========================
corner   insertion max     skew        result
=======  ================  ==========  ==========================
SS       345.6 ps (350)    77.2 ps     within targets
FF       201.2 ps          46.2 ps     within targets
TT       251.3 ps          55.2 ps     clock pin slew over 60 ps
                                       on 45 stamp flops (78.3 ps)
=======  ================  ==========  ==========================

Also run in this build: ``make x-check`` (PASS, every output known after
reset) and the latency harness (isolated bound PASS).
