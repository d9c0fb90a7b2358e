Clean build, third run
======================

``make signoff THREADS=8 ROUTE_THREADS=8 JOBS=8`` from a clean clone of commit
``70e667c`` (the slice's stamp gate clones of record "Slice stamp clocks",
trial 4), with an empty ``build/`` and an empty HOME, started at 05:50:39 on
an idle machine.

Step times (``build/status``):

==================  ========  ========  ===========================================
step                started   ended     result
==================  ========  ========  ===========================================
x-check             05:50:39  05:50:45  passed
latency             05:50:45  05:59:57  passed (isolated bound; the loaded figures
                                        are the report)
slice               05:50:39  09:44:24  passed: 3 h 54 min, of which the clock
                                        tree stage took 2 h 27 min (05:57 to 08:24)
ECO slice           09:44:24  10:07:31  passed
slice sign-off      10:07:31  10:23:07  **SIGNOFF PASS amq_slice**, 28 checks pass
ECO slice sign-off  10:23:07  10:37:11  **SIGNOFF PASS amq_slice_eco**, 29 checks
                                        pass
top                 09:44:24  10:26:42  stopped in its detailed route (see below)
==================  ========  ========  ===========================================

The slice is the same database as trial 4 of record "Slice stamp clocks":
``6_final.odb`` and the three Liberty views of the two builds compare equal
byte for byte, and both sign-off runs report the figures of that trial's
rows in ``runs/signoff.csv`` (setup +31.8 ps, hold +6.1 ps, power 29.2 mW at
925.9 ps; setup +14.0 ps, hold +6.0 ps, power 30.1 mW at 888.9 ps), so the
record check passed in ``make signoff`` itself.

The top
-------

The top of this commit had already been built, from the same slice, in a
trial clone that morning (record "Top port register skew", trial top). Its
sign-off failed clocks: the port register skew was 57.1 ps at the slow
corner against 46.3 ps. That top and this build's are the same flow on the
same inputs, so the build's top would fail the same check. At 10:15 the
build's top was held at the start of its detailed route, so that the trial of
the fix (the same record) could route in the memory, and at 10:26 it was
stopped. ``make signoff`` then ran the steps that do not read the top and
reported the others as not run: the top, the ECO top, their sign-off runs,
the ECO count, the scan check, the top's clock tree check, flat timing in
both revisions, the target checks and the headroom report.

This build is therefore not the one ``make signoff`` through every step. What
it shows is the slice and the ECO slice signed off from a clean checkout.

Runs in the clone afterwards
----------------------------

- ``signoff run signoff/amq_slice.toml --release`` and the same for
  ``amq_slice_eco``, each with its own ``--out``: **SIGNOFF PASS
  amq_slice**, 28 checks pass, and **SIGNOFF PASS amq_slice_eco**, 29 checks
  pass (runs/release.rst).
- ``make -C flow check-clock-amq_slice``: the slice's own clock tree check,
  within targets at every corner:

  =======  ================  ==========  =================
  corner   insertion max     skew        clock pin slew
  =======  ================  ==========  =================
  SS       329.9 ps (350)    60.7 ps     64.5 ps (judged
                                         at TT only)
  FF       188.1 ps          32.5 ps     50.3 ps
  TT       238.7 ps          42.5 ps     54.3 ps (60)
  =======  ================  ==========  =================
- ``tests/eco_count/run`` on the ECO slice's sign-off report: 240 cells
  changed, 1.009% (limit 4%, 951 cells), 709 nets routed again: ECO COUNT
  PASS.

The slice's figures, from ``make signoff``'s own sign-off runs:

==============================  ================================  ================================
figure                          ``amq_slice`` (925.9 ps)          ``amq_slice_eco`` (888.9 ps)
==============================  ================================  ================================
verdict                         SIGNOFF PASS, 28 pass             SIGNOFF PASS, 29 pass
setup at SS                     +31.8 ps                          +14.0 ps
hold at FF                      +6.1 ps                           +6.0 ps
cell area                       3,919.5 um2                       3,919.5 um2
die area                        13,266 um2                        frozen
power (TT)                      29.2 mW                           30.1 mW
==============================  ================================  ================================

The clock tree stage's time
---------------------------

Most of the slice's 3 h 54 min went to the clock tree stage (2 h 27 min,
beside the morning's trial top), and most of that to the search for each
SRAM's clock feed, which timed every candidate net of the register tree with
a full parasitic estimate. The stage was run again by hand on this build's
``3_place.odb`` in a scratch clone, with each candidate estimating only the
two nets whose loads change (``est::estimate_parasitic_net``):

- with that alone, 6 minutes, but two of the four SRAMs took other feeds
  (297.0 and 299.8 ps against 305.7 and 305.3 ps): the timer had kept the
  old delays; ``sta::arrivals_invalid`` after the estimates changed nothing;
- with ``sta::delays_invalid`` after the estimates, 81 minutes beside other
  runs, and ``4_1_cts.odb`` compares equal byte for byte with this build's.

The flow's stage now does the second.
