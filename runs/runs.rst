Runs
====

Each row is one run of ``flow/Makefile``, up to the stage named. Setup slack
is at the slow corner (SS) and hold slack at the worse of the two repair
corners, in the functional mode, with 5% OCV, 25 ps of setup uncertainty, scan
flops and clock gates in place. No clock tree is built yet, so the clocks are
ideal. Overflow is the final overflow of global placement, and there is no DRC
count before routing. Cell area counts standard cells and taps, and
utilization counts cells, taps and macros over the core.

============================  =====  ==============  ========  ========  ======  ========  ======  =========  ===========
run                           level  stage           WNS (ps)  TNS (ps)  hold    overflow  DRC     cell area  utilization
                                                                         (ps)                      (um2)
============================  =====  ==============  ========  ========  ======  ========  ======  =========  ===========
`slice first synthesis`_      slice  synthesis       n/a       n/a       n/a     n/a       n/a     3,499.6    n/a
`slice test pins`_ (before)   slice  placement       -149.2    -17,924   +10.2   not kept  n/a     3,839.7    45.3%
`slice test pins`_ (after)    slice  placement       +37.8     0         +10.4   not kept  n/a     3,761.6    44.8%
`slice open supply`_          slice  scan chains     n/a       n/a       n/a     not kept  n/a     n/a        42.9%
slice, current RTL            slice  placement       +40.0     0         +9.3    0.099     n/a     3,632.7    43.9%
`top crossing bounds`_        top    placement       -404.2    -9,531    +10.0   not kept  n/a     3,421.9    66.4%
top, current RTL              top    placement       +41.1     0         +9.9    0.098     n/a     3,391.2    66.4%
`slice clock tree`_ (before)  slice  clock tree      +40.0     0         -13.7   n/a       n/a     n/a        n/a
`slice clock tree`_ (after)   slice  clock tree      -14.0     -25.7     -8.3    n/a       n/a     4,267.7    48.2%
`slice route congestion`_     slice  global route    -193.5    -2,583    -32.4   60        n/a     n/a        n/a
`slice hold and pins`_ (1)    slice  global route    -14.9     -191.2    -6.7    0         n/a     not read   not read
`slice hold and pins`_ (2)    slice  global route    +36.7     0         +10.0   0         n/a     not read   46.0%
`slice hold and pins`_ (3)    slice  detailed route  n/a       n/a       n/a     0         7,175   n/a        n/a
`slice detailed route`_ A     slice  detailed route  n/a       n/a       n/a     0         7,405   n/a        n/a
`slice detailed route`_ C     slice  global route    +6.96     0         +10.02  0         n/a     not read   not read
`slice detailed route`_ C     slice  detailed route  n/a       n/a       n/a     0         145     n/a        n/a
`slice detailed route`_ G     slice  detailed route  n/a       n/a       n/a     0         2,762   n/a        n/a
`slice detailed route`_ H     slice  detailed route  n/a       n/a       n/a     0         2       n/a        n/a
`slice detailed route`_ H     slice  routed, trial   +26.9     0         +7.4    0         2       n/a        n/a
`slice detailed route`_ own   slice  global route    +15.1     0         +6.5    0         n/a     not read   not read
`slice detailed route`_ own   slice  routed, filled  -17.0     -17.2     +7.1    0         0       3,883.9    n/a
`top first route`_            top    global route    -1.6      -2.3      -40.1   0         n/a     not read   not read
`top first route`_            top    routed, filled  -42.0     -42.0     -49.3   0         0       3,528.2    66.9%
`top route`_                  top    global route    -5.2      n/a       +7.3    0         n/a     not read   not read
`top route`_                  top    routed, filled  +18.2     0         -45.3   0         0       not read   not read
`slice outline`_ 1            slice  global route    -2.67     -2.67     -8.90   0         0       not read   53.33%
`slice outline`_ 2            slice  global route    +37.76    0         -5.82   0         0       not read   53.16%
`slice outline`_ kept         slice  global route    -84.2     -423.3    -14.4   see rec.  n/a     not read   not read
`slice outline`_ kept         slice  routed, filled  -29.9     -98.7     -2.0    0         0       3,903.3    53.20%
`post-route repair`_          slice  post-route      -0.65     -1.28     -0.00   0         13,588  not read   not read
`top clock tree`_ 1           top    routed, filled  +37.2     0         -17.8   0         0       not read   not read
`top clock tree`_ 2           top    routed, filled  +28.2     0         -20.1   0         0       3,672.6    not read
`post-route repair`_ A        slice  post-route      -14.9     n/a       n/a     0         0       not read   not read
`post-route repair`_ B        slice  post-route      -22.2     n/a       n/a     0         0       not read   not read
`post-route repair`_ C        slice  routed, filled  -1.1      -1.1      +6.6    0         0       3,904.6    53.21%
`ECO round 1`_ Vt             slice  ECO, routed     -21.3     n/a       n/a     0         0       n/a        n/a
`top clock tree`_ 3           top    routed, filled  +43.7     0         -24.3   0         0       not read   not read
`ECO round 1`_ top            top    ECO             -4.5      n/a       n/a     0         n/a     n/a        n/a
`top post-route`_ stage       top    routed, filled  +4.4      0         +1.1    0         0       3,736.3    not read
`clean build`_                slice  routed, filled  -4.2      -15.5     +6.2    0         0       3,904.6    53.21%
`ECO round 1`_ clean          slice  ECO, filled     -5.1      -5.1      +6.4    0         0       3,904.6    53.21%
`ECO round 1`_ top, stage     top    ECO, filled     +17.1     0         +0.8    0         0       not read   not read
`clean build`_ top            top    routed, filled  +29.3     0         +2.2    0         0       3,711.5    not read
`clean build`_ top ECO        top    ECO, filled     +27.5     0         +0.1    0         0       3,711.5    not read
`slice stamp clocks`_ 1       slice  global route    -62.0     n/a       -38.5   stopped   n/a     not read   not read
`slice stamp clocks`_ 2       slice  global route    +39.9     0         +10.1   0         n/a     not read   not read
`slice stamp clocks`_ 3       slice  global route    +26.1     0         +10.4   0         n/a     not read   not read
`slice stamp clocks`_ 3       slice  routed, filled  +35.7     0         +7.0    0         0       3,864.7    not read
`clean build 2`_              slice  routed, filled  +35.7     0         +7.0    0         0       3,864.7    52.90%
`clean build 2`_ ECO          slice  ECO, filled     +22.0     0         +7.3    0         0       3,864.7    52.90%
`slice stamp clocks`_ 4       slice  global route    +32.7     0         +7.8    0         n/a     not read   not read
`slice stamp clocks`_ 4       slice  routed, filled  +31.8     0         +6.1    0         0       3,919.5    53.33%
`clean build 3`_              slice  routed, filled  +31.8     0         +6.1    0         0       3,919.5    53.33%
`clean build 3`_ ECO          slice  ECO, filled     +14.0     0         +6.0    0         0       3,919.5    53.33%
`top port skew`_ trial top    top    routed, filled  +8.3      0         +4.1    0         0       3,784.3    not read
`top port skew`_ fix          top    routed, filled  +16.6     0         +5.0    0         0       3,781.5    not read
`top port skew`_ ECO          top    ECO, filled     +14.8     0         +5.1    0         0       3,781.5    not read
`clean build 4`_              slice  routed, filled  +31.8     0         +6.1    0         0       3,919.5    53.33%
`clean build 4`_ ECO          slice  ECO, filled     +14.0     0         +6.0    0         0       3,919.5    53.33%
`clean build 4`_ top          top    routed, filled  +16.6     0         +5.0    0         0       3,781.5    not read
`clean build 4`_ top ECO      top    ECO, filled     +14.8     0         +5.1    0         0       3,781.5    not read
`clean build 5`_              slice  routed, filled  +31.8     0         +6.1    0         0       3,919.5    53.33%
`clean build 5`_ ECO          slice  ECO, filled     +14.0     0         +6.0    0         0       3,919.5    53.33%
`clean build 5`_ top          top    routed, filled  +16.6     0         +5.0    0         0       3,781.5    not read
`clean build 5`_ top ECO      top    ECO, filled     +14.8     0         +5.1    0         0       3,781.5    not read
`clean build 7`_              slice  routed, filled  +31.8     0         +6.1    0         0       3,919.5    53.33%
`clean build 7`_ ECO          slice  ECO, filled     +14.0     0         +6.0    0         0       3,919.5    53.33%
`clean build 7`_ top          top    routed, filled  +8.1      0         +3.6    0         0       3,773.9    not read
`clean build 7`_ top ECO      top    ECO, filled     +16.0     0         +4.0    0         0       3,773.9    not read
============================  =====  ==============  ========  ========  ======  ========  ======  =========  ===========

From the clock tree on, clocks are propagated and the figures of a row are
read in a session of their own at each corner (``make -C flow
check-clock-amq_slice CHECKPOINT=...``), with the SDC read after the tree
so that port budgets count from the real mean arrival. Setup and hold in the
table are then the slow corner's. Overflow from global routing on is the
number of gcells that the router's congestion report lists. The "before" row
of the clock tree is the repair session's own report, which stopped at its
buffer limit.

Clock tree figures
------------------

Insertion is the late arrival of the rising edge at the sink, from the
level's clock pin, and skew is the spread of those arrivals over every
register and SRAM clock pin.

================  =======  =========  =========  =========  ======  ========  ========  =========
checkpoint        corner   insertion  insertion  insertion  skew    setup     hold      clock pin
                           max (ps)   mean (ps)  min (ps)   (ps)    WNS (ps)  WNS (ps)  slew (ps)
================  =======  =========  =========  =========  ======  ========  ========  =========
slice, tree       slow     349.6      310.9      288.5      61.1    -14.0     -8.3      49.5
slice, tree       fast     222.1      178.8      163.8      58.3    +129.3    +1.0      31.0
slice, tree       typical  268.0      225.7      209.3      58.7    +81.9     -1.9      36.8
================  =======  =========  =========  =========  ======  ========  ========  =========

The misses after the tree come from legalization after hold repair, which
moved the new delay cells (the repair session itself ended at +1.6 ps setup
and +10.0 ps hold). Global routing repairs again. The global-route row is the
stage's own report over both repair corners, before its repair, on the
route that still had overflow; the stage then stopped (see the record).

In the slice hold and pins rows, (1) has the chains stitched after the tree
and the pins short of the corners, (2) adds the input floor and the SRAM
clock steps, and (3) is the detailed route of (2), stopped after its third
pass with the violations it still had. The top's routed row is the post-route
stage's extraction over both corners; its cell area and utilization are the
sign-off run's (slices as macros).

In the slice detailed route rows, the letters are the runs of that record (A
the kept global route, C placement density 0.40, G C's tree with more of M2
and M3 held back in global routing), and the DRC column is the router's
marker count after the last pass that was read: A after pass 2, C after
pass 5, G after pass 1, H after its last pass (it ended with two markers
between abutted SRAMs). H's routed row is the views sessions' extracted
timing at the slow corner (hold at the fast corner), on a trial run of that
database through fill and views. The rows marked own are the slice's run of
commit ``576b670``; the top route rows are the top's run of the same scripts
on the routed slice's views, its routed row the sign-off run's (setup at SS,
hold at FF); its routed row is the views sessions' extraction, its
cell area the sign-off run's.

The RTL changed between the slice runs, so their cell areas differ by more
than the flow's own changes. The top's utilization includes the four slices as
macros.

Cell counts
-----------

Counts are standard cells without taps. The scan swap changes no count, only
the area (SDFHx1 is 0.0729 um2 larger than DFFHQNx1).

=====  ====================  ====================  =====================  =====================
level  first synthesis       current synthesis     with scan              after repair
=====  ====================  ====================  =====================  =====================
slice  25,628, 3,499.6 um2   20,259, 3,049.8 um2   20,259, 3,417.2 um2    21,832, 3,568.9 um2
top    18,541, 2,587.2 um2   18,701, 2,607.2 um2   18,701, 2,927.3 um2    20,060, 3,074.9 um2
=====  ====================  ====================  =====================  =====================

The slice has 5,039 flops and 97 clock gates, the top 4,392 flops, 46 clock
gates and the two ``DFFASRHQNx1`` of the reset synchronizer. SLVT cells are
7.1% of the slice and 3.7% of the top after repair.

Other records
-------------

Records that are not flow runs: `scan-out paths and the ECO top's abstract`_
(two fixes tried on the clean build's databases), `surviving mutants`_
(the bench's new runs and the mutants bars before and after), `egress header
at a core reset`_ (the bench's new checks on the lane header and the first
AHB phase after a fabric reset, each failing on a bad RTL copy) and
`global-route overflow count`_ (what the router writes, and the stage's new
count with its cases). `Clean build 6`_ laid the top out from the changed RTL
and missed the top's clock pin slew and flat hold; its causes and the flow's
answer are in `clean build 7`_, which signs off release 1.0.1.

Run times
---------

With four threads, the slice takes about 1.5 minutes to synthesize and
4 minutes from floorplan to placed views, and ``make -C flow ci`` took 3 minutes
24 seconds from the RTL. The top takes 25 seconds to synthesize and about
6 minutes from floorplan to its report.

.. _slice first synthesis: slice_first_synthesis.rst
.. _slice test pins: slice_test_pins.rst
.. _slice open supply: slice_open_supply.rst
.. _top crossing bounds: top_crossing_bounds.rst
.. _slice clock tree: slice_clock_tree.rst
.. _slice route congestion: slice_route_congestion.rst
.. _slice hold and pins: slice_hold_and_pins.rst
.. _slice detailed route: slice_detailed_route.rst
.. _top route: top_route.rst
.. _top first route: top_first_route.rst
.. _slice outline: slice_outline.rst
.. _post-route repair: slice_post_route.rst
.. _top clock tree: top_clock_tree.rst
.. _ECO round 1: eco_round1.rst
.. _top post-route: top_post_route.rst
.. _clean build: clean_build.rst
.. _clean build 2: clean_build_2.rst
.. _clean build 3: clean_build_3.rst
.. _clean build 4: clean_build_4.rst
.. _clean build 5: clean_build_5.rst
.. _clean build 7: clean_build_7.rst
.. _clean build 6: clean_build_6.rst
.. _top port skew: top_port_skew.rst
.. _slice stamp clocks: slice_stamp_clocks.rst
.. _scan-out paths and the ECO top's abstract: scan_out_and_eco_abstract.rst
.. _surviving mutants: surviving_mutants.rst
.. _egress header at a core reset: egress_header_reset.rst
.. _global-route overflow count: global_route_overflow.rst
