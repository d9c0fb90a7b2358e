Slice clock tree
================

The slice has 5,039 scan flops, 97 clock gates and four SRAMs on ``clk``. About
3,200 of the flops sit behind the gates (32 intake entries of 64 flops, the
flush data word and 64 age stamps of 17). The first tree, with the builder's
default balancing, reached the register clock pins between 254 and 355 ps at
the slow corner, and hold repair stopped at its buffer limit::

   Clock clk
    334.73 source latency u_age.check_seg[5]_reg/CLK ^
   -152.01 target latency u_age.g_stamp[39].u_gate.u_icg/CLK ^
   [INFO RSZ-0046] Found 3372 endpoints with hold violations.
       final |  0 | 5001 |  0 | +5.5% | -13.739 | -1349.305 | u_age.elapsed[1]_reg/SI
   [ERROR RSZ-0060] Max buffer count reached.

The builder puts the clock gates on a tree of their own and balances it
against the ungated register tree with delay buffers (13 of them here, three
at the root of the register tree). The gated flops then arrived 60 to 90 ps
before the ungated ones. Some leaves were also slow: one leaf buffer took
89 ps at the fast corner, because its level-3 parent drives leaves up to
87 um apart.

We kept the builder's tree and added two steps of our own:

* Every leaf net whose register clock pins arrive early on average (slow
  corner) gets ``BUFx2`` cells ahead of its driver, in two rounds, until its
  mean is near the 300 ps aim. This took 543 buffers over 485 leaves and
  moved the leaf means from 254 to 309 ps to 282 to 315 ps.
* The SRAM clock pins come off the net for the build. Each SRAM then gets a
  buffer of its own beside its clock pin, fed from the net that feeds the
  nearest leaf buffer, so that it is clocked with that leaf's flops. Hung
  straight on a leaf, the 25 fF pin and its wire made the SRAM the latest
  sink at 364 ps and slowed the leaf's flops too.

Hold repair then still had 3,675 endpoints to mend, 3,069 of them SI pins,
where QN drives the next flop's SI with no logic between them, so any skew
between neighbours in a chain is a hold miss. The rest were mostly the
ingress inputs, whose minimum input delay of 0 counts from the mean register
arrival while the capture flop can be later. In ``BUFx2`` this took 6,061
buffers, 3,175 of them in the 15 um band along the south edge beside the
ingress pins, which filled the band to 80% and made global routing overflow
there (2,337 congested gcells after three passes, none above 20 um). Hold
repair may now use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which
the dont-use list otherwise bars with the other weak sizes. The same repair
then met its 10 ps margin with 3,743 delay cells, 2,383 cells fewer in all,
and global routing with 20% of the capacity held back had 66 congested gcells
after three passes (see Slice congestion at the ingress pins).

=====================================  =============  ==============
figure (slow corner, after the tree)   builder alone  with own steps
=====================================  =============  ==============
insertion, latest sink                 354.7 ps       349.6 ps
insertion, median                      286.1 ps       310.9 ps (mean)
skew over all sinks                    100.5 ps       61.1 ps
skew at fast / typical                 not measured   58.3 / 58.7 ps
slew at clock pins (typical)           not measured   36.8 ps
hold endpoints to repair               3,372          3,675
hold cells inserted                    5,001 (limit)  3,743 delay cells
=====================================  =============  ==============

Insertion and skew are from ``flow/check_clock_tree.tcl``, which reads the
late arrival of the rising edge at every register and macro clock pin, one
corner a session. The latest sink is still the SRAM of the north-east column
at 349.6 ps, within 0.4 ps of the 350 ps target. Not done: restitching the
chains by clock leaf after the tree, which would remove most of the SI hold
repair, and a topology setting for the builder that keeps a parent's leaves
close together.
