Clean build, seventh run
========================

``make signoff THREADS=8 ROUTE_THREADS=8 JOBS=8`` (``SIGNOFF_JOBS`` at its
default of 2) from a clean clone of commit ``32618fd``, with an empty
``build/`` and an empty HOME, from 08:39:59 to 12:40:55 (4 h 0 min 56 s) in one
invocation. Beside it ran only a CI run, the release runs and one
clock-points session, each named below. Every build step passed, and so did
every check.

The flow is that of ``193b864`` (``32618fd`` only removes the pending rows
of the top's clock pin slew). Against clean build 6 (record "Clean build,
sixth run") it changes the top's clock tree and its repair after routing;
the RTL of both levels and the slice's flow are those of clean build 6.

Causes of clean build 6's misses
--------------------------------

Clean build 6 left three misses at the top: clock pin slew at TT (69.1 ps
against 60 on three register clock pins behind the ingress broadcast clock
gates, and 105.6 ps at the clock pin of the broadcast gate of ingress 3 in
the top's clock tree check), and flat hold at SS (-3.9 ps at 925.9 ps,
-4.1 ps at 888.9 ps) from ``scan_in[16]`` into ingress 0.

A trial top, built by the flow of ``b63164b`` against views of the placed
slice (``make -C flow top/5_2_route.odb VIEW_CHECKPOINT=3_place.odb``, four
threads; its databases are not kept), was read at each register and clock
gate clock pin at TT on estimated wires:

- ``clknet_leaf_22_clknet_band_south_regs`` (``BUFx8``): the builder had
  placed the driver 48 to 84 um from its five flops, with 67 to 83 ps of
  slew at their pins. The five loads span 47.5 um, under the 60 um at which
  the tree stage splits a leaf net, so the split left it as it was.
- ``clkbuf_trunk_13`` (``BUFx8``), a buffer of that split, drove the
  broadcast clock gates of ingress 0 and 3 from 70 um on each side: the
  balancing's delay chains had left the gates on it.

The trial's repair after routing listed exactly those nets as slow clock
nets (a sink over 55 ps at SS). The stage routes such nets again, but
routing does not shorten a wire that the placement made long.

The hold miss in flat timing lies on a core input: flat timing counts the
input budgets from the register nearest the mean arrival over both levels'
registers, which lies earlier than the top's own, so a path that the top's
sign-off meets by a few picoseconds misses there.

Changes
-------

- Tree stage (``flow/cts_amq.tcl``, ``far_sinks``): a register or clock
  gate clock pin more than 35 um from its net's driver gets a ``BUFx8``
  leaf buffer at the middle of each group of such pins within the cluster
  diameter, fed from the same net; trunk nets are left alone. It runs
  before the balancing and again before the balancing's third round. On the
  trial top the worst estimated clock pin slew at TT went from 83.4 to
  33.0 ps.
- Repair after routing (``flow/post_route.tcl`` with the top's steps in
  ``flow/post_route_amq.tcl``; nothing changes for the slice): the driver
  of each slow clock net goes one size up (``BUFx2`` to ``BUFx16f``,
  ``ICGx1`` to ``ICGx4``), except the buffers at the slice clock pins, which
  set the slices' arrival; the clock nets stay on the clock layers in the
  stage's global route; and hold at the core inputs is repaired with 15 ps
  more than the budget asks (the constraints read ``input_hold_extra``,
  which is 0 at sign-off).

Step times from ``build/status``:

==================  ========  ========  ===========================================
step                started   ended     result
==================  ========  ========  ===========================================
x-check             08:39:59  08:40:02  passed
latency             08:40:02  08:46:13  passed (isolated bound; the loaded figures
                                        are the report)
slice               08:39:59  10:05:22  passed: 1 h 25 min; clock tree stage 37 min
                                        (08:44 to 09:21), global route 3 min,
                                        detailed route 17 min, post-route 22 min
ECO slice           10:05:22  10:19:58  passed
slice sign-off      10:19:58  10:29:55  **SIGNOFF PASS amq_slice**, 28 checks pass
ECO slice sign-off  10:29:55  10:38:50  **SIGNOFF PASS amq_slice_eco**, 29 checks
                                        pass
top                 10:05:22  11:37:55  passed: 1 h 33 min; placed 10:13, tree
                                        10:15, global route 10:19, detailed route
                                        37 min, post-route 40 min
top sign-off        11:37:55  11:59:28  **SIGNOFF PASS amq**, 29 checks pass
scan check          11:59:28  12:01:19  passed (proof and shift at both levels)
clock tree check    12:01:19  12:04:39  passed (within targets at every corner,
                                        both levels)
flat timing         12:04:39  12:12:44  passed (both modes, every corner)
targets             12:12:44  12:12:47  passed
headroom            12:12:47  12:13:44  passed (report)
ECO top             11:37:55  12:16:22  passed: 38 min (round, fill, stream and
                                        views)
ECO top sign-off    12:16:22  12:33:43  **SIGNOFF PASS amq_eco**, 30 checks pass
ECO count           12:33:43  12:33:43  passed: slice 240 cells resized (1.009%,
                                        limit 951), top 43 (0.162%, limit 1,059)
targets, ECO        12:33:43  12:33:46  passed
flat timing, ECO    12:33:43  12:40:55  passed (888.9 ps, both modes, every corner)
==================  ========  ========  ===========================================

CI (``.ci/run`` in a clean clone of ``32618fd`` with an empty HOME, at
``nice 10``) ran beside the slice's placement and tree from 08:52 and passed
in 901 s.

The top's tree and repair after routing
---------------------------------------

The tree stage's own log (``build/amq/logs/4_1_cts.log``): the leaf split
took 16 and 9 nets in its two passes; before the balancing 22 clock pins
lay more than 35 um from their driver and got 18 leaf buffers, and before
its third round 2 pins got 1 more. After round 3 the 484 leaves came out
between 55.5 ps late and 9.0 ps early against their aims, so one leaf ended
55 ps late (which leaf, and whether the second pass of leaf buffers caused
it, is not yet read). The south band's leaves reached mean arrivals of 519.7
to 584.1 ps against its aim of 528.6 ps (north 550.5 to 573.4 ps, aim
558.6 ps). The stage ended at setup +16.9 ps and hold +7.8 ps, and the
global route at setup +24.1 ps and hold +7.1 ps with 0 overflowed gcells.

In the repair after routing no clock net had a sink over 55 ps, so no net
was routed again for its slew and no driver was resized. The rebalance read
the 4,207 ``clk`` registers at 502.1 to 605.7 ps, median 529.4 ps, and
changed 38 delay chains (22 stages removed, 20 added), the latest group
(``clkbuf_trunk_366``, 11 registers, +48.8 ps) by two stages. Hold repair at
the core inputs, with its 15 ps more, found 85 endpoints. The stage added,
resized or moved 689 cells, removed 22 and routed 1,370 nets again; the
detailed route ended with 0 violations.

The sign-off figures
--------------------

From this run's sign-off runs (``build/signoff/CONFIG/report.json``):

==========================  ==============  ==============  ==============  ==============
figure                      ``amq_slice``   ``amq_slice_    ``amq``         ``amq_eco``
                                            eco``
==========================  ==============  ==============  ==============  ==============
period                      925.9 ps        888.9 ps        925.9 ps        888.9 ps
verdict                     PASS, 28        PASS, 29        PASS, 29        PASS, 30
setup at SS                 +31.8 ps        +14.0 ps        +8.1 ps         +16.0 ps
hold at FF                  +6.1 ps         +6.0 ps         +3.6 ps         +4.0 ps
hold at SS, TT              +11.0, +12.4    +12.0, +13.3    +16.2, +11.1    +16.1, +11.1
cell area                   3,919.5 um2     3,919.5 um2     3,773.9 um2     3,773.9 um2
die area                    13,266 um2      frozen          90,584 um2      frozen
power (TT)                  29.2 mW         30.1 mW         164.7 mW        169.9 mW
static IR drop              0.28%           0.29%           1.50%           1.55%
clock pin slew (TT)         54.3 ps         54.5 ps         30.3 ps         30.0 ps
port register skew (SS)     21.0 ps         20.4 ps         29.6 ps         28.7 ps
wire                        264,821 um      264,959 um      345,370 um      345,388 um
mutants killed (all,        100%, 90%       100%, 90%       96.7%, 100%     96.7%, 100%
control)
==========================  ==============  ==============  ==============  ==============

The slice's figures equal the ``amq_slice`` and ``amq_slice_eco`` rows of
``runs/signoff.csv`` (release 1.0) to the digits recorded there. The top's
differ from release 1.0's rows (setup +16.6 ps, hold +5.0 ps, 3,781.5 um2,
164.2 mW) by less than the record check's margin, which passes; so
``runs/signoff.csv`` keeps release 1.0's figures, and this table gives the
top's of this build.

The own checks
--------------

``make flat`` (flat timing of both levels, 24,383 ``clk`` sinks) passes in
both modes at every corner: setup +25.9 ps at SS, hold +14.4, +3.6 and
+11.1 ps at SS, FF and TT in the functional mode; ``clk`` insertion 565.9,
360.2 and 434.9 ps and skew 77.6, 37.7 and 51.3 ps at SS, FF and TT
(limits 595 ps and 100 ps). At SS hold is +14.4 ps where clean build 6
missed by 3.9 ps.

``make clock-check`` passes at every corner at both levels. At the top
(``build/amq/reports/clock_tree_6_final_CORNER.txt``):

=======  ===========================  ===========================  ===============
corner   ``clk`` insertion min, mean,  ``hclk`` insertion min,      clock pin slew
         max; skew (ps)               mean, max; skew (ps)         (ps)
=======  ===========================  ===========================  ===============
SS       520.4, 537.2, 565.9; 45.5    202.9, 221.6, 236.8; 33.9    40.0
FF       322.6, 341.7, 360.2; 37.7    129.3, 139.2, 147.6; 18.3    26.6
TT       394.5, 412.5, 434.9; 40.4    155.4, 168.1, 178.8; 23.4    30.3
=======  ===========================  ===========================  ===============

The slice's check gives 329.9 ps of insertion and 60.7 ps of skew at SS, as
in clean build 5.

``make -C flow clock-points`` (``flow/clock_points.tcl``, on this build's
slow view of the top, run in the clone at 12:03) reaches the slice clock pins at 252.0, 253.7, 253.7
and 251.8 ps (``u_slice0`` to ``u_slice3``): 6.8 to 8.7 ps over the plan's
245 ps share for that segment, within the 595 ps of the whole insertion.
Release 1.0's top reached them at 243.1 to 246.9 ps.

The scan check shifts every chain of both levels its full length (the
top's chains 16 to 18 hold 1,401, 1,402 and 1,402 ``clk`` flops and chain
19 the 187 ``hclk`` flops, as the tree stage stitched them) and the scan pin
proof holds (the top's scan ports pass through 28, 64 and 249
buffers and inverters). The target checks pass: SLVT 10.15% slice, 2.92%
top, 8.58% in all; slice utilization 53.33%; channels 10.01 um; IR with
both levels added VDD 1.76%, VSS 1.72%; at 888.9 ps SLVT 11.16% slice, 3.08% top, 9.40% in all, IR VDD 1.82%, VSS 1.78%.

At 888.9 ps ``make flat-eco`` passes in both modes at every corner: setup
+14.0 ps at SS, hold +15.4, +4.0 and +11.1 ps at SS, FF and TT; insertion
566.1 ps and skew 76.2 ps at SS. Clean build 6 missed hold there by 4.1 ps.
The ECO round on the top resized 43 cells and routed 106 nets again.

Release runs
------------

``signoff run CONFIG --release`` on each configuration in the project's
checkout with its ``build/`` pointed at the clone's, so that the lock is
judged too, each with its own ``--out``: runs/release.rst has the table.
