Slice stamp clocks and the channel patch
========================================

The slice's last misses (clock pin slew at TT on the segment stamps' flops,
slew on the loads of ``net3476`` and setup at ``u_append.u_ram1`` in flat
timing) were read again on the clean build's databases (commit ``2044d75``'s
flow, the same slice as the clean build of commit ``e336a63``, record "Clean
build"). Figures below come from those databases and from three trial builds
of the slice from its placement (``3_place.odb`` of the clean build), with
the flow of commit ``e336a63`` and the change named, 8 threads. Each was judged at
global route first; trials 1 and 2 went no further, trial 3 was routed and
signed off.

Cause
-----

* ``u_age.g_stamp[9].value[3]_reg/CLK`` (79.7 ps at TT) sits on
  ``clknet_1_0__leaf_u_age.g_stamp[9].stamp_clk``: a ``BUFx12f`` at
  (41, 125) with 12.8 ps at its output, 8 flops within 22 um, and 16.8 fF of
  routed wire. The wire, and the global route's guide before it, reach the
  west flops through a loop south to y = 96 um and back up at x = 49 um,
  about 60 um of wire where the pins lie 7 um from the driver; 22.9 ps of
  wire delay at that flop. The earlier record ("Slice repair after
  routing") took the pins' spread for the net's extent and found no detour;
  the wire shows one.
* ``net3476`` (``place3476`` at (36, 124) to ``place3474`` at (38, 133) and
  ``place3475`` at (37, 176)) has 307 um of guides for 52.9 um of half
  perimeter, and ``_17004_`` (the detour buffer of the repair after routing)
  242 um for 16.8 um. In the global route of the clean build 794 signal
  nets and 291 clock nets carry more than 30 um of detour
  (``flow/route_detours.py``: distinct gcells of M2 to M5 guides times the
  gcell, against the pins' half perimeter).
* The detours come from one patch of the channel between the SRAM columns
  (x 27 to 46 um, y 109 to 150 um). After placement its 4.56 um bins hold
  45 to 52% cell area, like the rest of the channel; after the clock tree
  they hold up to 91%. The tree builder hung three ``BUFx12f`` under each of
  the 64 stamp clock gates (192 buffers, 50.4 um2, and 64 dummy loads), all
  in the patch, because the flops of one stamp lie with the same bits of
  the other stamps (the ``now`` bus and the read multiplexer place them by
  bit), 55 to 63 um apart. The global route's M4 demand there reaches 90%
  and the congestion report of the repair after routing lists the stamp
  clock nets in every overflowed gcell; the channel's north part
  (y 155 to 182 um) stays under 30%.

Trials
------

=====  ===========================================  ==============  ==============  ==========  ========================================
trial  change                                       first global    after its       overflow    outcome
                                                    route setup /   repair setup /
                                                    hold (ps)       hold (ps)
=====  ===========================================  ==============  ==============  ==========  ========================================
clean  (the clean build)                            -34.3 / -27.2   -84.2 / -14.4   0, but the  detoured nets above; sign-off misses
                                                                                    repair's    of record "Clean build"
                                                                                    last route
                                                                                    congested
                                                                                    (GRT-0115)
1      placement padding of 6 sites on each side    -62.0 / -38.5   none: the       n/a         patch peak 91% to 79% after the tree;
       of the 1,152 stamp cells (global             (after the      repair's                    not kept
       placement, tree, repairs)                    tree +36.6 /    incremental
                                                    +8.7)           route stopped
                                                                    on GRT-0183
                                                                    (heap
                                                                    underflow,
                                                                    clknet_0 of
                                                                    stamp 34)
2      the stamps' subtrees taken out after the     -5.3 / -7.0     +39.9 / +10.1   0           demand 451,224 against 473,491; 669
       tree (256 cells), each gate an ICGx5                                                     signal and 242 clock nets with more
       driving its 17 flops, the balancing                                                      than 30 um of detour; but 571 clock
       delaying the gate's input                                                                pins over 60 ps at TT on estimated
                                                                                                wires (worst 67.9 ps), so not kept
=====  ===========================================  ==============  ==============  ==========  ========================================

In trial 2 each stamp gate drives 29.7 to 31.6 fF (23.3 fF of estimated
wire). On the same database, with each gate swapped in turn, the stamp
flops' worst clock pin slew at TT on estimated wires was 59.3 ps with
``ICGx5`` in LVT, 46.9 ps with ``ICGx8DC`` in RVT and 46.2 ps with
``ICGx8DC`` in LVT (median 33.9 ps), against 21.3 ps for the clean build's
tree on the same estimate (79.7 ps once routed).

Trial 3, kept
-------------

Trial 2 with each stamp gate an ``ICGx8DC`` in LVT, from the clock tree on,
then, with no overflow and setup met at global route, routed and signed
off (the flow of this commit; the slice only, the top not built on it):

==================================  =======================  =======================
figure                              clean build              trial 3
==================================  =======================  =======================
after the tree, setup / hold        +39.4 / +8.5 ps          +34.6 / +8.5 ps
first global route, setup / hold    -34.3 / -27.2 ps         +1.6 / +0.1 ps
after its repair                    -84.2 / -14.4 ps,        +26.1 / +10.4 ps,
                                    ended congested          no overflow
guides over 30 um of detour         794 signal, 291 clock    680 signal, 239 clock
stamp clock pins, TT, estimated     21.3 ps worst            44.8 ps worst, none
                                                             over 60
detailed route, by pass             9,987 ... 0 (7 passes)   10,481 ... 0 (8 passes)
extracted, before the repair        -29.85 / -2.02 ps        +34.24 / -17.57 ps
after routing
repair after routing                17 cells changed, 4      1 hold buffer, no net
                                    nets buffered for slew   over 300 ps; 54 nets
                                                             (52 stamp clocks) routed
                                                             again
sign-off setup (SS) / hold          -4.2 / +6.2 ps           +35.7 / +7.0 ps (pass)
sign-off slew over 320 ps           3 pins, 480.1 ps         none (pass)
sign-off clock pin slew at TT       79.7 ps on 16 pins       78.3 ps on 45 pins
                                                             (missed)
clock check: insertion, skew (SS)   339.0, 69.1 ps           345.6, 77.2 ps (limits
                                                             350 and 80)
wire length                         270,222 um               262,910 um
cell area                           3,904.6 um2              3,864.7 um2
==================================  =======================  =======================

Sign-off of trial 3 (``signoff run signoff/amq_slice.toml`` in the trial's
clone, excerpt ``runs/excerpts/amq_slice_stamp_trial_signoff.txt``, picture
``runs/slice_stamp_trial_routed.png``): slack and electrical pass, so their
pending rows had nothing under them; clocks stays open; routing, drc, lvs,
equiv, ir, bench, coverage, mutants and the other checks pass; record failed
against the clean build's figures. The change is kept in the flow: it takes
the slice's setup, hold and slew misses away at their cause. The slice's
pending rows keep the clean build's figures until a clean build of this flow
(and a top built on its slice) replaces them.

What stays open: each stamp gate now drives its 17 flops over 55 to 63 um of
the channel, and once routed the far flops see up to 78.3 ps at TT (45 pins
over 60 ps); the stamp leaves still detour less than before but are long.
The clock margins also shrank: insertion 345.6 ps against 350 and skew 77.2
ps against 80 at SS. Not run on the trial: the scan check, flat timing and
the ECO round, which need the top.

Trial 4, kept
-------------

Clean build 2 (record "Clean build, second run") reproduced trial 3 exactly,
78.3 ps on 45 pins. Read on its routed slice, the stamp leaves are the whole
miss: each gate sits near the middle of its 17 flops, which spread over the
stamp patch (about 25 by 40 um), so every leaf carries 55 to 63 um of wire.

Trial 4 clones each stamp gate: the flops are split in two by a two-means on
their places, the clone takes the second group on a net of its own with the
same clock, enable and test enable, and each gate is placed at its group's
centre before legalization. Sign-off proves clock gates as enables, so the
clones are equivalent to the RTL's one gate. From clean build 2's placement,
8 threads, in a trial clone (the stages after the tree ran at low priority
beside the clean build):

==================================  =======================  =======================
figure                              trial 3 (clean build 2)  trial 4
==================================  =======================  =======================
balance buffers in the tree stage   483                      650
after the tree, setup / hold        +34.6 / +8.5 ps          +37.6 / +8.5 ps
first global route, setup / hold    +1.6 / +0.1 ps           +0.5 / +6.1 ps
after its repair                    +26.1 / +10.4 ps         +32.7 / +7.8 ps,
                                                             no overflow
detailed route, by pass             7,595 ... 0 (8 passes)   8,129 ... 0 (6 passes)
clock pin slew at TT, routed and    78.3 ps, 45 pins over    35.5 ps worst on the
extracted (before the repair                                 stamp flops, 54.3 ps
after routing)                                               overall, none over
repair after routing                1 hold buffer            nothing changed
sign-off setup (SS) / hold          +35.7 / +7.0 ps          +31.8 / +6.1 ps
sign-off clock pin slew at TT       78.3 ps (missed)         54.3 ps (pass)
sign-off skew, port register skew   70.1, 22.3 ps            54.2, 21.0 ps
clock check at SS: insertion, skew  345.6, 77.2 ps           329.9, 60.7 ps
clock check at TT: slew             78.3 ps (missed)         54.3 ps (within)
cell area, utilization              3,864.7 um2, 52.90%      3,919.5 um2, 53.33%
power (sign-off)                    28.6 mW                  29.2 mW
==================================  =======================  =======================

Sign-off of trial 4 (``signoff run signoff/amq_slice.toml`` in the trial
clone, with the clock row taken out of its pending; excerpt
``runs/excerpts/amq_slice_clone_trial_signoff.txt``): 27 checks pass, among
them clocks, slack, electrical, equiv, lvs, drc, routing, ir and mutants;
the one failure is record, whose power figure (29.2 mW) lies 2.1% above
clean build 2's. The own clock tree check is within its targets at every
corner. Its run with ``--record`` in the trial clone then gave SIGNOFF PASS
amq_slice, 27 checks pass (excerpt
``runs/excerpts/amq_slice_clone_trial_record.txt``), and its figures are the
slice's row of ``runs/signoff.csv``. The ECO round on this base (``make -C
eco slice`` in the trial clone) resized 240 cells (1.0%) and routed 709 nets
again; its run with ``--record`` gave SIGNOFF PASS amq_slice_eco, 28 checks
pass, setup +14.0 ps at 888.9 ps, hold +6.0 ps, clock pin slew 54.5 ps
(excerpt ``runs/excerpts/amq_slice_eco_clone_trial_record.txt``). The change
is kept in the flow. Not run on the trial: the top, flat timing and the scan
check, which need a top built on this slice.
