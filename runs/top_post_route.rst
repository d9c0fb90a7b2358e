Top repair after routing
========================

The top's repair on extracted parasitics (``flow/post_route.tcl``) had
stopped in its detailed route on DRT-1231, a scan enable pin left without an
access point beside the kept wires, so the top had been filled from its
detailed route, with hold misses at its own inputs and 221 pins over the slew
limit (record "Top clock tree", attempt 3). Three causes were found and fixed
in this stage, each read from the logs and databases named below.

Port budgets chosen before the wires
------------------------------------

The SDC's port budgets count from the register whose clock arrives nearest
the mean (``at_mean_arrival``). The stage read the SDC with the database,
before the extraction, so the reference register was chosen on timing without
wires. Read at FF on the top's routed database, one corner in the session:

==========================================  ===============================  =====================================
figure                                      SDC read before the parasitics   sign-off (SDC after the parasitics)
==========================================  ===============================  =====================================
mean clock arrival, FF                      312.55 ps                        312.55 ps
reference register                          ``g_ingress[7]``                 ``g_ingress[4].u_ingress``
                                            ``.broadcast_valid[1]_reg``      ``.skid1_msg[28]_reg``
its early arrival (input time, min)         312.8 ps                         290.0 ps
``prod_valid[7]`` to ``outstanding[2]``     +4.7 ps                          -18.1 ps
==========================================  ===============================  =====================================

The arrivals of every register agree to the picosecond between the two
sessions; only the choice of the reference differs. The repair therefore saw
the top's input hold met where sign-off read -18.1 ps. The stage now reads
the constraints after the extracted parasitics, and its report then showed
hold -22.67 ps before repair (sign-off had -24.3 ps at SS).

Every net routed again
----------------------

With the constraints read after the parasitics, the repair (log
``build/amq/logs/5_3_post_route.log``): 221 slew violations found, 48 cells
resized; no setup violation; 37 hold endpoints from -22.67 ps to +4.44 ps with
one hold buffer; 531 nets still over 315 ps buffered at their driver; 610
cells added, resized or moved and 1,208 nets to route again. Every net then
lost its wires and kept the guides that its detailed route had followed (new
guides only for the changed nets). The detailed route converged as the
first one had::

   pass 0   8,448 violations     (first detailed route: 7,795)
   pass 1     771
   pass 2     384
   pass 3       1
   pass 4       0                 36 min 5 s on 8 threads, peak 22.3 GB

A clean build of the slice with the stage's former incremental route (only
the 40 changed nets cleared, after a global route run ahead of the repair)
diverged in its first pass (546,658 violations) and crashed on a broken net
(checkConnectivity, ``cfg_timeout[59]``), so the stage now routes every net
again at both levels; a timing ECO round still routes only the nets it
changed.

Sign-off of the top
-------------------

``signoff run signoff/amq.toml`` on the top filled from this stage (stage-by-stage
build: its repair stage ran with the scripts of commit ``19873f3`` and the
top's setting of commit ``a063cb4`` to route every net again, which commit
``2044d75`` makes the stage's default with the same effect on the base; on
the slice of the stage-by-stage build):

=================================  ============================  ============================
figure                             filled from detailed route    filled from this stage
=================================  ============================  ============================
setup, SS                          +43.7 ps                      +4.4 ps
hold, SS / TT / FF                 -24.3 / -14.6 / -18.1 ps      +18.0 / +14.4 / +1.1 ps
slew over 320 ps                   221 pins (398.0 ps)           none (electrical passes)
port register skew, SS             47.7 ps (limit 46.3)          passes
clock pin slew, TT                 68.9 ps on 13 pins            74.5 ps on 13 pins
=================================  ============================  ============================

The sign-off rows ``amq:slack`` and ``amq:electrical`` were removed, since
sign-off reported nothing failing under them. The clock pin slew at TT in the
ingress band stays open (``amq:clocks``): the clock nets were routed again
with the rest, and the worst pin is now ``g_ingress[7].broadcast_valid[1]_reg
/CLK``.

Extraction in the same session
------------------------------

The first ECO round of the top had left 21,519 routing violations (16,836
min-area on M2) with no net routed again. Comparing the wires of the base
and of the round's database net by net (``openroad -python`` with
``odb.dbWireDecoder``): 26,247 of 26,278 nets differed, and each had lost the
min-area patches (RECT) of its detailed route; a global route or the removal
of fill changed none. The extraction in the round's session had reordered
every wire. ECO rounds now read the base's extraction from its hand-off views
(``SPEF``) and the base stage routes every net again after extracting. The
round's second fault, 17 nets left without wires where the speed swap had
turned hold delay cells into buffers of another footprint and the script had
put them back, is fixed in the ECO script: hold delay cells are kept out of
its swaps.

Flat timing
-----------

``make flat`` on the two sign-off runs' netlists and parasitics (the slice of
the stage-by-stage build, the top above), clock ``clk``, 24,383 sinks:

=====================  =====================  ======================
figure                 top from its route     top from this stage
=====================  =====================  ======================
skew, SS / FF / TT     103.7 / 63.4 / 70.1    96.6 / 60.9 / 65.3 ps
insertion, SS          582.5 ps               582.0 ps
hold, SS / FF / TT     -42.7 / -19.0 / -20.1  +13.5 / +1.1 / +6.5 ps
setup, SS              -1.1 ps (slice)        -1.1 ps (slice)
=====================  =====================  ======================

Skew across the hierarchy now passes (limit 100 ps) with the clock tree
unchanged: the clock nets were routed again with the rest. The row
``top_clock_skew`` was removed; flat setup still fails inside the slice.
