Release 1.0
===========

Release 1.0 is not signed off: the top and the ECO top have not been signed
off in a clean build. ``signoff run CONFIG --release`` (the release bars,
with nothing allowed open) was run in each build's clone, each with its own
``--out``:

=====================  ==================  ==========================================  ===================================
configuration          build               verdict                                     failed
=====================  ==================  ==========================================  ===================================
``amq_slice``          clean build 3       **SIGNOFF PASS**, 28 checks pass            none
``amq_slice_eco``      clean build 3       **SIGNOFF PASS**, 29 checks pass            none
``amq``                clean build 1       SIGNOFF FAIL, 28 checks pass                levels
``amq_eco``            clean build 1       SIGNOFF FAIL, 28 checks pass                macros, levels
=====================  ==================  ==========================================  ===================================

Clean build 3 is ``make signoff`` from a clean clone of commit ``70e667c``
(record "Clean build, third run"); its top was stopped, since that commit's
top fails sign-off's port register skew (record "Top port register skew").
The flow at the commit after it signs the top and the ECO top off in a
trial on clean build 3's slices (SIGNOFF PASS amq, 28 checks, and SIGNOFF
PASS amq_eco, 29 checks, each with ``--record``; record "Top port register
skew"); no release run was made on the trial, which is not a clean build. The top rows above are clean build 1's (commit ``e336a63``'s
flow), whose slice was not signed off. The release runs of the clones do not
judge the lock (a clone lies outside the project's folder); the runs in the
project's checkout do.

Clean build 2's release runs of the two slice configurations failed on
clocks alone (27 and 28 checks pass).

Clean build 1's release runs of the two slice configurations failed on slack,
clocks and electrical (25 and 26 checks pass).

Earlier release runs, on the stage-by-stage build of commit ``2044d75``'s
scripts for the top and on the first part of the clean build for the slice,
ended SIGNOFF FAIL on slack, clocks and electrical at both slice
configurations and on clocks and levels at both top configurations; the top's
clock pin slew has passed since the clean build's top.
