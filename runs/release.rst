Release 1.0
===========

Release 1.0 goes out from the routed databases of the clean build (record
"Clean build": ``make signoff`` from a clean clone, in two parts, the second
at commit ``e336a63``), and it is not signed off. ``signoff run CONFIG
--release`` (the release bars, with nothing allowed open) was run in that
clone on each configuration, after the runs with ``--record``, with the
pending rows of commit ``fcf32bf``:

=====================  ==========================================  ===================================
configuration          verdict                                     failed
=====================  ==========================================  ===================================
``amq_slice``          SIGNOFF FAIL, 25 checks pass                slack, clocks, electrical
``amq_slice_eco``      SIGNOFF FAIL, 26 checks pass                slack, clocks, electrical
``amq``                SIGNOFF FAIL, 28 checks pass                levels
``amq_eco``            SIGNOFF FAIL, 28 checks pass                macros, levels
=====================  ==========================================  ===================================

Every failed check is a row of ``signoff/pending`` in the runs without
``--release``, where the configurations end SIGNOFF OPEN. The top's failures
are the levels check, which needs a signed-off slice, and at the ECO top the
base slice's abstract in its database; the top's own slack, clocks and
electrical checks pass in both revisions. The figures are in the README's
table "Targets and results". The release runs of the clone do not judge the
lock (the clone lies outside the project's folder); the runs in the
project's checkout do.

Earlier release runs, on the stage-by-stage build of commit ``2044d75``'s
scripts for the top and on the first part of the clean build for the slice,
ended SIGNOFF FAIL on slack, clocks and electrical at both slice
configurations and on clocks and levels at both top configurations; the top's
clock pin slew has passed since the clean build's top.
