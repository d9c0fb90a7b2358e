Release 1.0
===========

Release 1.0 goes out from the best routed databases of this commit's builds,
and it is not signed off. ``signoff run CONFIG --release`` (the release bars,
with nothing allowed open) was run on each configuration, on the build named
(record "Clean build" for the clean clone of commit ``2044d75``; "stage" is
the stage-by-stage build of the same commit's scripts, see the README's
Status):

=====================  =======  ==========================================  ===================================
configuration          build    verdict                                     failed
=====================  =======  ==========================================  ===================================
``amq_slice``          clean    SIGNOFF FAIL, 25 checks pass                slack, clocks, electrical
``amq_slice_eco``      clean    SIGNOFF FAIL, 26 checks pass                slack, clocks, electrical
``amq``                stage    SIGNOFF FAIL, 28 checks pass                clocks, levels
``amq_eco``            stage    SIGNOFF FAIL, 29 checks pass                clocks, levels
=====================  =======  ==========================================  ===================================

Every failed check is a row of ``signoff/pending`` in the runs without
``--release``, where the configurations end SIGNOFF OPEN. The figures are in
the README's table "Targets and results". The release runs of the clean
clone do not judge the lock (the clone lies outside the project's folder);
the runs in the project's checkout do.
