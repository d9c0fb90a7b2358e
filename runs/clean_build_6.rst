Clean build, sixth run
======================

``make signoff THREADS=8 ROUTE_THREADS=8 JOBS=8`` (``SIGNOFF_JOBS`` at its
default of 2) from a clean clone of commit ``0947bce``, with an empty
``build/`` and an empty HOME, from 20:25:20 to 00:53:39 the next day in one
invocation (4 h 28 min). The commit changes the top's RTL (the egress header
is cleared with its valid bit at a core reset) and the global-route stage's
overflow count (record "Global-route overflow count without its report").
The testbench and documents of later commits were not in the clone. Every
build step passed; the top's sign-off at both periods, the top's clock tree
check and flat timing at both periods failed, so this build is not a
release. Release 1.0 stays at ``5e964e0`` (clean build 5).

==================  ========  ========  ===========================================
step                started   ended     result
==================  ========  ========  ===========================================
x-check             20:25:20  20:25:23  passed
latency             20:25:23  20:31:47  passed
slice               20:25:20  22:04:39  passed: 1 h 39 min, clock tree stage 48 min
ECO slice           22:04:39  22:20:02  passed
slice sign-off      22:20:02  22:30:29  **SIGNOFF PASS amq_slice**, 28 checks
ECO slice sign-off  22:30:29  22:41:18  **SIGNOFF PASS amq_slice_eco**, 29 checks
top                 22:04:39  23:48:07  passed: 1 h 44 min, global route 0
                                        overflowed gcells
top sign-off        23:48:07  00:11:04  **SIGNOFF FAIL amq**: 28 pass, clocks fails
scan check          00:11:05  00:13:37  passed
clock tree check    00:13:37  00:16:49  failed (top, typical corner: four clock
                                        pin slews over 60 ps)
flat timing         00:16:49  00:24:55  failed (hold -3.9 ps at SS, both modes)
targets             00:24:55  00:24:59  passed
headroom            00:24:59  00:26:05  passed (report)
ECO top             23:48:07  00:28:20  passed (4 cells resized, 0.015%)
ECO top sign-off    00:28:20  00:46:28  **SIGNOFF FAIL amq_eco**: 29 pass, clocks
                                        fails
ECO count           00:46:28  00:46:29  passed: slice 240 (1.009%), top 4 (0.015%)
targets, ECO        00:46:29  00:46:32  passed
flat timing, ECO    00:46:28  00:53:39  failed (hold -4.1 ps at SS, both modes)
==================  ========  ========  ===========================================

The slice
---------

The slice's RTL and flow up to the global route are release 1.0's, and every
one of its sign-off figures equals the ``amq_slice`` rows of
``runs/signoff.csv`` to the six digits recorded there (setup +31.8 ps, hold
+6.1 ps, 3,919.54 um2 of cells, 264,821 um of wire, 29.1998 mW). The ECO
slice gives setup +14.0 ps and hold +6.0 ps at 888.9 ps, as in clean build 5.

The top
-------

The top was laid out again from its changed RTL. Its sign-off figures:

==========================  ==================  ==================
figure                      ``amq``             ``amq_eco``
==========================  ==================  ==================
setup at SS                 +31.2 ps            +25.6 ps
hold at FF                  +4.7 ps             +4.1 ps
cell area                   3,768.6 um2         3,768.6 um2
power (TT)                  164.6 mW            169.8 mW
static IR drop              1.50%               1.55%
clock pin slew at TT        69.1 ps (limit 60)  69.1 ps
==========================  ==================  ==================

Sign-off's clocks check fails on the clock pin slew at TT: 3 of 4,394 pins
are over 60 ps, the worst ``g_ingress[5].u_ingress.has_credit[0]_reg/CLK``
at 69.1 ps. The top's clock tree check names the same branch, behind the
ingress broadcast clock gates: 105.6 ps at
``g_ingress[3].u_ingress.u_broadcast_gate.u_icg/CLK``, 68.0 and 67.3 ps at
``broadcast_valid`` flops of ingress 3 and 5. Flat timing fails hold by
3.9 ps at SS (4.1 ps at 888.9 ps) from ``scan_in[16]`` to
``g_ingress[0].u_ingress.capture_msg[8]_reg``; FF and TT pass, and setup
passes at every corner (+33.1 ps at SS). The cause inside the tree and hold
stages is not yet found; the RTL change moved 28 flops (seven in each lane) from
the core reset to the port reset net, and the placement of the whole top
changed with it.

Clock points on this top's slow view (``make -C flow clock-points``,
``flow/clock_points.tcl``): the slice clock pins at 246.3, 247.0, 243.6 and
241.6 ps (``u_slice0`` to ``u_slice3``); the top's own 4,207 ``clk``
registers at 506.0 to 545.4 ps, mean 524.6 ps; its 187 ``hclk`` registers
at 201.2 to 235.8 ps.
