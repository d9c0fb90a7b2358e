Top port register skew
======================

Trial top
---------

The top of commit ``70e667c`` was built on the slice of trial 4 of record
"Slice stamp clocks" (the slice of clean build 3, byte for byte) in a trial
clone, from synthesis to views, with 8 threads, beside clean build 3's slice
(06:16 to 08:30). ``signoff run signoff/amq.toml`` on it:

- SIGNOFF FAIL, 26 checks pass, among them slack (setup +8.3 ps at SS, on
  ``prod_valid[7]`` into ``g_ingress[7].u_ingress.outstanding[0]_reg``, hold
  +4.1 ps), electrical, lvs, drc, ir, macros and goals.
- clocks: ``port_skew/func/SS/clk`` 57.1 ps, at most 46.3 ps (5% of the
  period): ``g_ingress[2].u_ingress.outstanding[3]_reg`` at 548.3 ps against
  the port registers' mean of 491.2 ps, 7 of 894 port registers over.
- levels: the slice is now signed off, so the check passes and the pending
  row ``amq:levels`` had nothing under it ("remove the row").
- record: power 164.3 mW and setup +8.3 ps against clean build 1's 159.9 mW
  and +29.3 ps.

Cause
-----

The tree stage aims each leaf of the top's own registers with a chain of
BUFx2 delay stages, timed on placement estimates, and moves each band's aim
by the routed-minus-estimated figures of an earlier top
(``clock_route_correction``). It left this top's 480 leaves within -14.0 to
+9.0 ps of their aims on estimates. Routed and extracted (slow corner, the
views session's parasitics), the 472 leaves of the clk registers spread from
503.9 to 585.8 ps, and the latest were those behind the longest chains: the
leaf of ingress lane 2's registers, behind nine BUFx2 stages, came out 62 ps
after the median register, and ingress lanes 3 and 4 shared a leaf 52 ps
after it. Each stage took 19.4 to 22.9 ps routed against the 18 ps that the
tree stage counts. The routed slice pins also came 32 ps earlier than the
tree stage predicted (249.1 ps against 281.0 ps), which moves every top leaf
against the slices but not against each other.

Clean build 1's top had 29.0 ps of port register skew (sign-off clocks);
its leaves carried the same kind of error, which this time fell on port
registers.

Fix: the tree balanced again on extracted parasitics
----------------------------------------------------

The post-route stage already repairs on the level's own extraction. At the
top it now first reads every register group that sits behind a delay chain,
and where the group's mean arrival (slow corner) lies more than 20 ps from
the median of all the top's clk registers, takes whole stages out of the
chain or adds BUFx2 stages to it, each stage counted at the chain's own
routed stage delay (``flow/clock_rebalance.tcl``,
``clock_rebalance_window`` in ``flow/amq.tcl``). The root, the trunk, the
slice pins, the tree builder's buffers and every leaf buffer stay. The nets
that the change touches keep their placement estimate until the stage routes
them again (the rest of the extraction is read back), since the estimator
stops the next repair (EST-0104) while hand-made changes wait for it. The
ECO round does not run it: the ECO may only resize clock buffers.

Trial of the fix
----------------

From the trial top's detailed route (``5_2_route.odb``), the post-route
stage of this commit with 6 threads, then fill, final, views and GDS by the
stage scripts, in a second trial clone:

- the step found 4,207 registers from 500.2 to 585.7 ps, median 523.3 ps;
  it changed 37 of 472 chains, 41 stages out and 9 in (28 chains shortened by
  one to three stages, 9 lengthened by one);
- the repair then resized 79 cells and inserted 8 hold buffers (70 and 9
  without the step), and the detailed route ended with 0 violations;
- routed and extracted, the leaves' mean arrivals spread from 502.4 to
  542.9 ps (40.5 ps, against 81.9 ps before).

``signoff run signoff/amq.toml --record -j 5`` on it (excerpt
``runs/excerpts/amq_port_skew_trial_record.txt``): **SIGNOFF PASS amq**, 28
checks pass, clocks 16 of 16 and levels among them; setup +16.6 ps at SS,
hold +5.0 ps, power 164.2 mW, cell area 3,781.5 um2. ``runs/signoff.csv``
holds its figures for ``amq``.

The project's own checks on the same databases, in the trial clone:

- ``make -C flow check-clock-amq`` (by its script, at each corner): within
  targets at every corner; the top's own clk registers from 502.0 to
  544.1 ps at SS (42.0 ps of skew), hclk 17.4 ps.
- ``tests/flat/run`` (flat timing across the hierarchy, from the sign-off
  outputs of this top and of the slice of trial 4): see the table below.
- ``tests/scan/run``: it first stopped, since it had no model for the stamp
  clock gates' cell ``ICGx8DC_ASAP7_75t_L`` that trial 4 brought into the
  slice ("SCAN FAIL no model gives the pins of ICGx8DC_ASAP7_75t_L"). The
  check now models every ICG cell of the kit Liberty after its one model of
  ``ICGx1_ASAP7_75t_R``, once it has found each to be of the same
  ``latch_posedge_precontrol`` type. Run again: SCAN PASS, every chain of
  both levels shifts its full length, and the scan pin proof holds at both
  levels (the top's scan-out paths each loaded by the path alone).

Flat timing across the hierarchy (``tests/flat/run``; setup and hold worst
slack, clk insertion and skew over both levels' sinks, 24,383 of them):

=====  =======  =========  ========  ===============  =========  ======
mode   corner   setup      hold      insertion (ps)   skew (ps)  result
=====  =======  =========  ========  ===============  =========  ======
func   slow     +25.6 ps   +14.4 ps  544.8            65.3       PASS
func   fast     +212.1 ps  +5.0 ps   351.9            38.1       PASS
func   typical  +148.1 ps  +9.7 ps   422.1            47.1       PASS
shift  slow     +4562.6    +14.4 ps  544.8            65.3       PASS
shift  fast     +4749.1    +5.0 ps   351.9            38.1       PASS
shift  typical  +4685.2    +9.7 ps   422.1            47.1       PASS
=====  =======  =========  ========  ===============  =========  ======

``tests/targets/run`` on the trial top and clean build 3's slice: TARGETS
PASS; SLVT 10.15% of the slice, 2.95% of the top, 8.58% in all; slice
utilization 53.33%; channels 10.01 um; IR drop with both levels added 1.76%
on VDD and 1.73% on VSS.

The ECO top
-----------

The ECO top on this trial top, by the steps of ``eco/Makefile`` run by hand
in the trial clone (start on the ECO slice's abstract, round 1, fill, final,
GDS, views), against clean build 3's ECO slice:

- ``signoff run signoff/amq_eco.toml --record -j 5`` (excerpt
  ``runs/excerpts/amq_eco_port_skew_trial_record.txt``): **SIGNOFF PASS
  amq_eco**, 29 checks pass, frozen, equiv, macros, clocks and levels among
  them; setup +14.8 ps at 888.9 ps (SS), hold +5.1 ps, power 169.5 mW.
  ``runs/signoff.csv`` holds its figures for ``amq_eco``.
- ``make eco-count``: the round resized 158 of 26,542 cells (0.595%, limit
  1,061) and routed 389 nets again: ECO COUNT PASS.
- ``make flat-eco`` at 888.9 ps: FLAT PASS in both modes at every corner
  (func: setup +14.0 ps at SS, hold +15.4, +5.1 and +10.3 ps at SS, FF and
  TT; insertion 545.1 ps, skew 63.7 ps at SS).
- ``make targets-eco``: TARGETS PASS; SLVT 11.16% of the slice, 3.54% of
  the top, 9.50% in all; IR drop with both levels added 1.82% on VDD and
  1.79% on VSS.

This is a trial, not a clean build: the top was routed once by commit
``70e667c``'s flow and then taken through this commit's post-route stage by
hand, in a clone whose slice is clean build 3's.
