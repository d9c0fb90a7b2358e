Slice stamp clocks and the channel patch
========================================

The slice's last misses (clock pin slew at TT on the segment stamps' flops,
slew on the loads of ``net3476`` and setup at ``u_append.u_ram1`` in flat
timing) were read again on the clean build's databases (commit ``2044d75``'s
flow, the same slice as the clean build of commit ``e336a63``, record "Clean
build"). Figures below come from those databases and from two trial builds
of the slice from its placement (``3_place.odb`` of the clean build), with
the flow of commit ``e336a63`` and the change named, 8 threads. Judged at
global route, as the flow's rule asks; neither trial was taken further.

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
tree on the same estimate (79.7 ps once routed). A third trial, trial 2 with
``ICGx8DC`` in LVT, was started from the clock tree; its figures are below
if it reached its global route in this session.

What the trials leave open: the patch stays at up to 87% after the tree in
trial 2 (the balancing buffers in front of the gates stand there too), and
whether routed wires keep the gates' clock pin slew under 60 ps is not
known until a trial is routed.
