Timing ECO, round 1
===================

The core clock rises to 888.9 ps after netlist freeze. The ECO runs on the
routed base databases in a run folder of its own (``build/eco``), whose
``flow`` and ``constraints`` are the checkout's, so the base scripts run
there unchanged: ``eco/round1.tcl`` sources the base's repair on extracted
parasitics (``flow/post_route.tcl``) on a copy of the routed and filled base
(``6_0_base.odb``), with the SDC at 888.9 ps, and the base's fill, final,
stream and view stages follow. ``make -C eco slice`` and ``make -C eco top``
build it; the top's round times the slices by the ECO slice's views.

A round repairs setup only (slew and hold do not depend on the period), with
threshold-voltage swaps and sizing and no new buffer, pin swap or clone, and
clears for the detailed router only the nets whose cells changed footprint or
place. Clock nets are left alone by the repair.

Slice
-----

On the slice base (this commit's post-route build), timed on its extraction
at 888.9 ps, setup was -38.1 ps at SS on 90 endpoints (worst
``u_append.u_ram1.u_ram/wd_in[59]``). Trials:

=============================  ============================  ============  ========================
moves                          cells changed                 nets cleared  detailed route
=============================  ============================  ============  ========================
all (buffers, pin swaps)       291 (94 buffers, 30 swaps)    811           diverged, 828,848
sizing and Vt                  200 (41 up, 159 Vt)           147           diverged, 1,192,144
Vt only                        219 Vt                        8             diverged, 515,202
Vt only, clocks as signals     219 Vt                        8             converged, 2,495 to 0
sizing and Vt, clocks as sig.  282 (74 up, 208 Vt)           211           stopped, checkConnectivity
=============================  ============================  ============  ========================

The divergence followed the clock nets: with fill and decaps removed and the
guides of the detailed route kept it still diverged, and it converged once
every clock net was routed as a signal net. The eight nets of the Vt-only
round were those of hold delay cells that the speed swap had turned into
``BUFx4`` SLVT buffers. The sizing round then stopped on a net left open
beside a moved cell and crashed; it was not taken further. Round 1 of the
slice is the Vt-only round with clocks as signals: 219 cells (0.92% of the
slice's 23,880 instances, ``make eco-count``), setup -21.3 ps by the round's
estimate. The slice's round was run with the stage as it stood before the
top's round (it differs in comments and in a check that reverts footprint
changes, which was added for the top).

Sign-off of the ECO slice (``signoff run signoff/amq_slice_eco.toml``):
SIGNOFF OPEN, 26 checks pass (frozen, equiv, routing, lvs, drc, ir, power at
888.9 ps among them); open: setup -14.0 ps at SS on 4 endpoints (``rst_n`` to
``u_age.now[4]_reg/D``), the base's clock pin slew (79.6 ps at TT) and the
base's three slew pins. The frozen check counts 219 cells resized, none added,
removed or moved, and 620 nets rerouted (the detailed route's first pass
touched them).

In the clean build of commit ``2044d75`` (``make signoff`` from a clean
clone, record "Clean build") the slice's round read the base's extraction
from its views and kept its 297 hold delay cells out of the swap: setup at
888.9 ps was -41.1 ps at SS before the round by its estimate; it swapped 199
cells (0.83% of 23,876, ``make eco-count``) for -17.6 ps estimated, and
routed again the 591 nets that the swaps had cleared (2,448 violations in
the first pass, then 103, 55, 2 and 0). Sign-off (``signoff run
signoff/amq_slice_eco.toml`` in the clean clone): SIGNOFF OPEN, 26 checks
pass (frozen, equiv, routing, lvs, drc among them); open: setup -5.1 ps at
SS on one SRAM write-data input (``m_sel[19]_reg`` to
``u_append.u_ram3.u_ram/wd_in[9]``), slew 370.5 ps on one pin of a net that
the route took again, and the base's clock pin slew (80.1 ps at TT).

Top
---

The first round on the top (on its base filled from the detailed route) left
a database that failed sign-off's routing, lvs and parasitics checks. Two
causes were found by comparing the round's database with the base net by net
(record "Top repair after routing", section "Extraction in the same
session"): the extraction in the round's session had reordered every wire and
dropped the detailed route's min-area patches (16,836 M2 min-area markers),
and the speed swap had cleared the wires of the nets of the cells it touched,
which the round did not route again (17 nets open after two hold delay cells
were swapped to ``BUFx4`` and back). Fixed: the round reads the base's
extraction from its hand-off views (``SPEF``), keeps hold delay cells out of
the swap, and routes again every net whose wires the repair cleared.

Round 1 on the top repaired after routing (stage-by-stage build of commit
``2044d75``'s scripts; the ECO slice of the stage-by-stage build gives the
slices' views):

=================================  ==========================================
figure                             value
=================================  ==========================================
setup at 888.9 ps, SS, before      -17.3 ps (the round's estimate, 9 endpoints)
cells swapped                      12 threshold-voltage swaps, none reverted
nets routed again                  38 (cleared by the swaps)
detailed route                     395, then 1, 1, 0 violations; 44 min 13 s
changed instances                  12 of about 25,950 (0.046%, ``make eco-count``)
=================================  ==========================================

Sign-off of the ECO top (``signoff run signoff/amq_eco.toml``): 28 checks
pass, among them slack (setup and hold at every corner and mode at 888.9
ps, setup +17.1 ps at SS), frozen, equiv, routing, lvs, drc, parasitics, ir
and electrical; failed then: clocks (the base's clock pin slew at TT, 74.5
ps on 13 pins, frozen for the ECO; now a pending row) and record (the
configuration had no recorded figures; recorded since); open: levels (the ECO
slice is not signed off). Flat timing at 888.9 ps (``make flat-eco``) passes
in both modes at every corner: setup +23.6 ps at SS, hold +11.8, +0.8 and
+3.2 ps (SS, FF, TT), skew 97.4 ps and insertion 582.9 ps at SS.
``make targets-eco`` passes (SLVT 10.81% slice, 2.79% top, 9.10% in all; IR
VDD 1.69%, VSS 1.75% with both levels added) once its judge took the ECO
configurations' reports as their level's.
