Release 1.0
===========

Release 1.0 is not signed off. Its databases come from two clean builds
(``make signoff`` from a clean clone, README "Status"): the slice and the ECO
slice from clean build 2 (commit ``1459ee1``, record "Clean build, second
run"), the top and the ECO top from clean build 1 (commit ``e336a63``'s
flow, record "Clean build"). ``signoff run CONFIG --release`` (the release
bars, with nothing allowed open) was run in each build's clone on each
configuration, after the runs with ``--record``:

=====================  =====  ==========================================  ===================================
configuration          build  verdict                                     failed
=====================  =====  ==========================================  ===================================
``amq_slice``          2      SIGNOFF FAIL, 27 checks pass                clocks
``amq_slice_eco``      2      SIGNOFF FAIL, 28 checks pass                clocks
``amq``                1      SIGNOFF FAIL, 28 checks pass                levels
``amq_eco``            1      SIGNOFF FAIL, 28 checks pass                macros, levels
=====================  =====  ==========================================  ===================================

Every failed check is a row of ``signoff/pending`` in the runs without
``--release``, where the configurations end SIGNOFF OPEN. At the slice it is
the clock pin slew at TT on 45 segment stamp flops (78.3 ps against 60); the
top's failures are the levels check, which needs a signed-off slice, and at
the ECO top of clean build 1 the base slice's abstract in its database. The
figures are in the README's table "Targets and results". The release runs of
the clones do not judge the lock (a clone lies outside the project's
folder); the runs in the project's checkout do.

Clean build 1's release runs of the two slice configurations failed on slack,
clocks and electrical (25 and 26 checks pass).

Earlier release runs, on the stage-by-stage build of commit ``2044d75``'s
scripts for the top and on the first part of the clean build for the slice,
ended SIGNOFF FAIL on slack, clocks and electrical at both slice
configurations and on clocks and levels at both top configurations; the top's
clock pin slew has passed since the clean build's top.
