Slice test pins in the flow
===========================

The first placed slice left ``scan_en`` and ``test_mode`` free in the flow's
own runs, timed as inputs at 40% of the clock, so that repair would also see
the shift paths. ``scan_en`` reaches the SE pin of all 5,077 scan flops and the
97 clock gates, and at 925.9 ps its net could not be built into a tree within
555 ps. Repair spent its passes there and stopped with 3,400 violating
endpoints, most of them SE pins::

   final | 0 | 292 | 84 | 60 | 0 | +0.3% | -213.984 | -1399.0 | -312418.9 | 3400 | timeout\[43\]_reg/SE
   [WARNING RSZ-0062] Unable to repair all setup violations.

Read in the functional mode, the same database missed by 149.2 ps on ordinary
paths (``u_age.now[15]`` to itself, five cells deep), because little repair
had reached them.

We now hold both pins by case analysis in the flow as in sign-off's func mode.
SI keeps its setup and hold checks with ``scan_en`` at 0 (checked on
``fl_data[7]_reg/SI``: hold slack 30.9 ps, setup 781.9 ps), so hold repair still
covers the chains. The scan enable tree is left to the clock tree stage, where
shift timing at 10 ns applies.

==========================  ===========  ==========
figure (func, slow corner)  free pins    held pins
==========================  ===========  ==========
setup WNS                   -149.2 ps    +37.8 ps
setup TNS                   -17,924 ps   0
hold WNS                    +10.2 ps     +10.4 ps
hold buffers                538          542
==========================  ===========  ==========

Both runs had 5,077 flops, but the RTL was being edited between them, so the
small difference in hold buffers is not the flow's alone. Not checked: shift-mode timing of the
scan enable tree, which OpenSTA cannot judge in the flow while SE holds the
clock gates open.
