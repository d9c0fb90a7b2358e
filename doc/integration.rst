Jinjali-AMQ integration notes
=============================

``amq`` is the active-message aggregation queue of the graph-processing NIC.
It takes 64-bit active messages from eight compute tiles on its south edge,
packs them into segments by destination node and handler class, and sends
each segment to the NIC transmit pipe as a burst on a 256-bit egress bus on its
north edge. Its registers sit on an AHB-Lite port in the fabric clock
``hclk``. What is seen at the pins is specified in Jinjali-AMQ interface, and
the design, floorplan and clocking in Jinjali-AMQ implementation plan. These
notes give what the chip integrator needs to place, clock, power and time the
block.

The block is built in two levels. The top ``amq`` holds four hardened
partitions ``amq_slice`` in a row (``u_slice0`` to ``u_slice3``, slice s owning
destinations 16s to 16s+15, each with four ``fakeram_256x64`` segment SRAMs),
and four ``fakeregfile_128x64`` staging register files, one for each egress
lane, in the north band above their slices. The ingress and broadcast
registers and the clock trunk are in the south band. The chip instantiates
the top alone. The slice is listed as well, because the clock and supply budgets are shared
between the two levels.

=============  ======================  ===================  ==============  =============================
level          die (um)                routing layers       supply pins     macros
=============  ======================  ===================  ==============  =============================
``amq``        339.228 x 267.030       M1 to M7 (M8 and     M9 straps       four ``amq_slice``, four
                                       M9 carry power)                      ``fakeregfile_128x64``
``amq_slice``  72.360 x 183.330        M1 to M5             M5 straps       four ``fakeram_256x64``
=============  ======================  ===================  ==============  =============================

The base build runs the core clock ``clk`` at 925.9 ps (1.08 GHz), and a
timing ECO on the routed databases raises it to 888.9 ps (1.125 GHz). Both
levels are signed off at both clocks in clean build 7, the build of release
1.0.1 (see Open items). The measured figures of both builds, with the run and commit
that made each, are in the table "Targets and results" of the README,
and the open items in ``signoff/pending``; these notes give the limits and
what an integrator must do with them, and quote a measured figure only where
it sets a number the chip must balance.

Pins
----

Every pin of the top is on the south, north or west edge, and the east edge
has none. Pins on the south and north edges are on M5 and those on the west
edge on M4, at least two tracks apart. The table gives the region that the
pin placer is given for each group (``flow/io_amq.tcl``), in um from the
south-west corner of the die. The exact pin shapes are in the LEF view.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 8 34

   * - group
     - pins, in placement order
     - edge
     - count
     - region (um)
   * - producer i
     - ``prod_valid[i]``, ``prod_msg[64i+63:64i]``, ``prod_ready[i]``,
       ``prod_busy[i]``
     - south
     - 536
     - producer i in the i-th of eight slots of 42.15 um from the west
       corner, 1.0 to 337.2 in all
   * - egress lane s
     - ``egr_hdr[8s+7:8s]``, ``egr_data[64s+63:64s]``
     - north
     - 288
     - above slice s, 2 um in from its sides: 14.0 to 82.4, 96.4 to 164.7,
       178.7 to 247.1 and 261.1 to 329.5
   * - credit return
     - ``egr_valid``, ``crd_valid``, ``crd_dest[5:0]``, ``crd_count[4:0]``,
       ``crd_ready``
     - north
     - 14
     - over the middle channel (between slices 1 and 2), 167.7 to 175.7
   * - AHB-Lite and interrupt
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - west
     - 87
     - beside the north band, where the register block sits, y = 222.3 to
       263.0
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - west
     - 42
     - y = 41.0 to 125.5
   * - clocks and resets
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - west
     - 4
     - y = 26.0 to 36.0, level with the clock trunk

Budgets
~~~~~~~

The budgets are the input and output delays of ``constraints/amq.sdc``. They
count from the mean clock arrival at the block's registers, not from the
clock pin, so the registers of the tiles, the NIC and the fabric at the other
end of each path must see their clock at about that mean (see Clocks). For an
input the figure is the latest arrival at the pin. For an output it is the
share of the period left outside the block, so the block drives the pin by the
rest of the period. The earliest arrival of every input and the hold share of
every output are 0. The block is timed with a ``BUFx4_ASAP7_75t_R`` driving
every input and 5 fF on every output. The ECO keeps the shares, so the
``clk`` figures scale with the period, while the ``hclk`` figures stay.

=============================================  =====  ====  =====  =============  ============
ports                                          clock  dir   share  925.9 ps base  888.9 ps ECO
=============================================  =====  ====  =====  =============  ============
``prod_valid``, ``prod_msg``                   clk    in    50%    462.95 ps      444.45 ps
``prod_ready``, ``prod_busy``                  clk    out   50%    462.95 ps      444.45 ps
``egr_valid``, ``egr_hdr``, ``egr_data``       clk    out   40%    370.36 ps      355.56 ps
``crd_valid``, ``crd_dest``, ``crd_count``     clk    in    45%    416.66 ps      400.01 ps
``crd_ready``                                  clk    out   40%    370.36 ps      355.56 ps
AHB-Lite inputs and ``hresetn``                hclk   in    45%    1,125 ps       1,125 ps
``hrdata``, ``hreadyout``, ``hresp``, ``irq``  hclk   out   45%    1,125 ps       1,125 ps
``scan_in[18:0]``, ``scan_out[18:0]``          clk    both  40%    370.36 ps      355.56 ps
``scan_in[19]``, ``scan_out[19]``              hclk   both  40%    1,000 ps       1,000 ps
=============================================  =====  ====  =====  =============  ============

In the shift mode both clocks run at 10 ns and every port keeps its share, so
the scan pins have 4 ns. In the functional mode ``scan_en`` holds every scan
flop on D, so the setup checks of the scan pins are left out there and their
hold checks stay. ``scan_en`` and ``test_mode`` are held constant in each mode
and are not timed as signals. ``rst_n`` has no input delay, because its assertion is
asynchronous. The block bounds the path from the pin by one ``clk`` period
with no hold check instead (see Resets).

Between the top and the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's ports count from the mean clock arrival at the slice's own
registers, and the top meets them with its own registers and hold repair. The
functional inputs keep an earliest arrival of 10% of the functional period in
both modes, which keeps hold delay out of the slice's ingress band.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - slice ports
     - 925.9 ps
     - 888.9 ps
   * - ``ing_valid``, ``ing_msg``, ``fl_credit``, ``cfg_timeout`` (in)
     - arrive 92.59 to 555.54 ps
     - arrive 88.89 to 533.34 ps
   * - ``rst_n`` (in)
     - by 555.54 ps
     - by 533.34 ps
   * - ``scan_in`` (in)
     - by 370.36 ps
     - by 355.56 ps
   * - ``ing_pop``, ``evt_timeout``, ``evt_overflow`` (out)
     - leave by 277.77 ps
     - leave by 266.67 ps
   * - ``fl_valid``, ``fl_stream``, ``fl_first``, ``fl_last``, ``fl_data``
       (out)
     - leave by 370.36 ps
     - leave by 355.56 ps
   * - ``scan_out`` (out)
     - leave by 555.54 ps
     - leave by 533.34 ps

Hookup rules
~~~~~~~~~~~~

A few rules of Jinjali-AMQ interface bind the logic around the block:

* The egress bus has no ready signal. The NIC must accept every word for
  which it has granted a credit (Egress).
* A credit return is taken only while ``crd_ready`` is high. After each rise
  of ``crd_ready`` the NIC grants only the buffer space that is free at that
  time (Credit return).
* A tile's ordering fence waits until ``prod_busy[i]`` is low (Producers).
* Every access on the AHB-Lite port is a 32-bit word access with no wait
  state and an OKAY response, and byte lanes are not supported (AHB-Lite).

Clocks
------

=========  ===========  ===========  ==================================================
clock      func         shift        reaches
=========  ===========  ===========  ==================================================
``clk``    925.9 ps     10 ns        the top's flops and register files, and every
           (888.9 ECO)               flop, clock gate and SRAM of the four slices
``hclk``   2.5 ns       10 ns        the register block (187 flops, which form scan
                                     chain 19)
=========  ===========  ===========  ==================================================

The two clocks are asynchronous to each other. Every crossing between them is
inside the block, through two-flop synchronizers, and the block's SDC bounds
each by one ``clk`` period without a hold check, so the chip's constraints can
treat the two clocks as asynchronous at ``amq``.

``clk`` enters on the west edge about 31 um above the south edge of the die.
From there a trunk of ``BUFx16f`` repeaters, at most 90 um apart, runs east
6 um below the slices to a root under the middle channel, with a buffer
between each pair of slices and one under each slice clock pin (run record
"Top clock tree"). The slices stand in the same orientation, so their clock
pins sit at the same point of each south edge. Inside a slice one tree
reaches every flop and clock gate, and the SRAM clock pins hang on that tree.
The top's band trees branch off beside the root, and the top's own flops are
aimed at the trunk's arrival plus the middle of the slices' own spread.
``hclk`` also enters on the west edge and has its own tree.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Jinjali-AMQ implementation plan (Clock tree) sets the limits below. Insertion
is the late arrival of the rising edge at a sink, and skew the spread of those
arrivals. The figures of the whole hierarchy are flat timing of both levels
(``make flat``, 24,383 ``clk`` sinks) in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 30 14 36 20

   * - figure
     - limit
     - measured
     - clean build, run record
   * - ``clk`` insertion, top pin to any sink
     - 595 ps
     - 565.9 ps at SS, 360.2 ps at FF, 434.9 ps at TT (base)
     - 7, "Clean build, seventh run"
   * - ``clk`` skew across the hierarchy
     - 100 ps
     - 77.6 ps at SS, 37.7 ps at FF, 51.3 ps at TT (base)
     - 7, "Clean build, seventh run"
   * - top pin to a slice clock pin
     - 245 ps (aim 200)
     - 251.8 to 253.7 ps at SS over the four pins (routed, extracted): all
       four over the plan's share by 6.8 to 8.7 ps, inside the 595 ps total
     - 7, "Clean build, seventh run" (``make -C flow clock-points``)
   * - insertion from the slice clock pin, skew inside a slice
     - 350 ps (aim 300), 80 ps
     - 329.9 ps latest at SS, skew 60.7 ps (slice clock tree check)
     - 7, "Clean build, seventh run"
   * - clock pin slew at TT
     - 60 ps
     - slice 54.3 ps; top 30.3 ps
     - 7, "Clean build, seventh run"
   * - skew over the port registers at SS (sign-off)
     - 46.3 ps
     - slice 21.0 ps, top 29.6 ps (sign-off clocks)
     - 7, "Clean build, seventh run"
   * - ``hclk`` insertion and skew
     - 595 ps, 100 ps (flow targets)
     - 236.8 and 33.9 ps at SS, 147.6 and 18.3 ps at FF, 178.8 and 23.4 ps at
       TT
     - 7, "Clean build, seventh run" (``make clock-check``)

At 888.9 ps the ECO top of clean build 7 gives 566.1 ps of insertion and
76.2 ps of skew at SS (``make flat-eco``). The top's flops
are aimed band by band from the routed arrivals of an earlier tree (run
record "Top clock tree"), and after routing the groups behind delay chains
that came out more than 20 ps from the median register are moved by whole
stages (run record "Top port register skew").

Because the port budgets count from the mean arrival at the block's
registers, that mean is the number to balance the tiles, the NIC and the
fabric against. On the top of clean build 7 the clock tree check reaches the
top's own ``clk`` registers at 520.4 to 565.9 ps at SS, mean 537.2 ps (run
record "Clean build, seventh run"). Each Liberty view also carries its
level's clock tree latency from
the ``clk`` pin at its corner (``min_clock_tree_path`` and
``max_clock_tree_path``), and the top's own tree is balanced against the
slice's figures in the same way.

Resets
------

Jinjali-AMQ interface (Clocks and resets) specifies both resets.

=============  ============================  ==============================  ==================================
reset          kind                          minimum length                  release
=============  ============================  ==============================  ==================================
``rst_n``      core, active low, asserted    16 ``clk`` cycles and           core logic out of reset at the
               asynchronously, released      4 ``hclk`` cycles, whichever    fifth ``clk`` edge after the rise,
               through a two-flop            is longer, with both clocks     ``prod_ready`` and ``crd_ready``
               synchronizer                  running                         high at the sixth
``hresetn``    fabric, active low,           2 ``hclk`` cycles               an address phase at the first
               synchronous to ``hclk``                                       ``hclk`` edge that samples it high
                                                                             is taken
=============  ============================  ==============================  ==================================

The two resets may be asserted and released in any order. On assertion of
``rst_n`` the ready flops, ``egr_valid`` and the whole header of every lane
clear at the third ``clk`` edge and the rest of the core at the fourth, and
messages held in the block are lost.
``hresetn`` is timed as an AHB-Lite input (45% of ``hclk``), so it must come
from an ``hclk`` register. The block bounds ``rst_n`` from its pin by one
``clk`` period, since with ``test_mode`` high it reaches the core registers
through the test multiplexer, and checks no hold on it, because the
synchronizer releases it in step with ``clk``.

Test mode and scan
------------------

With ``test_mode`` high the core takes its reset straight from ``rst_n``, and
``scan_en`` high opens every clock gate and selects the scan inputs. Both are
low in functional use. Every flop but the two reset synchronizer flops
(``DFFASRHQNx1``) is a scan flop with a synchronous reset. There are 20
chains, and shift runs at 10 ns on both clocks.

===========  ==============  ======  ==========================  ========================================
chains       through         clock   length (flops)              source
===========  ==============  ======  ==========================  ========================================
4s to 4s+3   slice s         clk     1,259 (chain 0), 1,260      clean build 5, scan check: 5,039 scan
                                     (chains 1 to 3)             flops in equal shares (run record
                                                                 "Clean build, fifth run")
16 to 18     top core        clk     1,401 to 1,402              clean build 7, scan check (run
                                                                 record "Clean build, seventh run")
19           top fabric      hclk    187                         the same
===========  ==============  ======  ==========================  ========================================

The slice has no reset bypass of its own (its ``test_mode`` pin is unread).
In test mode the top drives the slice reset from its pin.

Power
-----

The top's supply pins are its M9 straps. The M8 and M9 mesh has straps 1.6 um
wide every 6.25 um, an eighth of the bump pitch, with the two rails 1 um
apart. Below it are M7 straps every 10.8 um, M5 and M6 straps every 5.4 um,
an M6 grid over each slice that joins the slice's M5 supply straps, and M5
stripes 2.16 um apart over each register file (``flow/pdn_amq.tcl``). The
slice has M1 and M2 rails and M5 straps 3.24 um apart, which are its supply
pins.

Bumps are 16 um pads, 50 um apart on each rail, in a lattice centred on the
die with the rails offset by 25 um in x and y. Each bump sits on the nearest
M9 strap of its rail. ``flow/bumps.tcl`` writes the feed points from the grid
stage's database, five points 4 um apart along the strap under each pad, and
they are the ``[power]`` sources of ``signoff/amq.toml``: 42 VDD and 30 VSS
bumps (run record "Top IR drop"). The drop figures hold for feeds at exactly
these points, so a package bump map that differs from them needs the analysis
run again.

Over each slice the top lays M6 straps 2.7 um apart, one of each rail beside
the middle of the slice's M5 supply pins, and M7 straps every 5.4 um joined
to the M8 and M9 mesh. The slice's own grid ends on M5.

The static drop limit is 3% on each rail, shared as 0.6% inside the slice and
2.4% at the top (Jinjali-AMQ implementation plan, Power), because the drops of
the two levels add. Each SRAM and each register file counts 2.0 mW in the
analysis.

The measured figures are those of clean build 7 (run record "Clean build,
seventh run"): sign-off's ir check, which gives the worse rail, for each level,
and ``make targets`` and ``make targets-eco`` for the sum.

==================  ======  ==============  ============================================
budget              limit   at 0.7 V (TT)   measured, base (ECO)
==================  ======  ==============  ============================================
slice               0.6%    4.2 mV          0.28% (0.29%), passes
top                 2.4%    16.8 mV         1.50% (1.55%), passes
both levels added   3%      21 mV           VDD 1.76%, VSS 1.72% (1.82%, 1.78%), passes
==================  ======  ==============  ============================================

Sign-off gives 164.7 mW for the top and 29.2 mW for one slice at 925.9 ps in
clean build 7 (run record "Clean build, seventh run").

Views
-----

``make views`` writes the views of both levels of both builds. The base views
come from ``make -C flow views`` and the ECO's from ``make -C eco views``,
which runs the same flow scripts in its own run folder on the ECO's
databases. The top is built against the slice's views of the same build, so
the ECO top reads the ECO slice's views.

==============  ==========================  ==================================================
build           clock                       folder
==============  ==========================  ==================================================
base            925.9 ps                    ``build/amq_slice/views/``, ``build/amq/views/``
ECO             888.9 ps                    ``build/eco/build/amq_slice/views/``,
                                            ``build/eco/build/amq/views/``
==============  ==========================  ==================================================

Each folder holds the views of one level, named after it (``LEVEL`` below is
``amq`` or ``amq_slice``). The final database and GDS, ``6_final.odb`` and
``6_final.gds``, are one folder up.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout, streamed by KLayout from the final DEF with the kit's cells
       merged in. The top's GDS contains the slice's layout. The
       ``fakeram_256x64`` and ``fakeregfile_128x64`` cells are empty, because
       the kit has no layout for them.
   * - ``LEVEL.lef``
     - abstract, written with the occupied layers bloated
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - timing model at SS, FF and TT. Each is written in an OpenROAD session
       that loads only its own corner and reads the parasitics extracted in
       that session, with no port drivers.
   * - ``LEVEL.v``
     - netlist, from the slow session
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typical.spef``
     - parasitics extracted in each corner's session. The platform's
       extraction rules have a single model, so the three files are extracted
       with the same rules.
   * - ``LEVEL.sdc``
     - a copy of ``constraints/LEVEL.sdc``, for both modes

The SDC picks its mode and period when it is read:

=======================  ====================================================================
setting                  effect
=======================  ====================================================================
``SIGNOFF_MODE``         ``func`` (also when unset) or ``shift``, from the environment
``clk_period``           core period in ps, as a Tcl variable set before reading; otherwise
                         ``CLK_PERIOD`` from the environment, otherwise 925.9
``clock_tree_built``     set to 1 for propagated clocks; otherwise the clocks are ideal
``skip_port_drivers``    set to 1 to leave out the ``BUFx4_ASAP7_75t_R`` on every input
=======================  ====================================================================

The ECO's SDC is the base SDC read with ``CLK_PERIOD=888.9``. The copy in the
ECO's views folder is the same text, so the period must be set whenever it
is read. The SDC also sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
which sets the port budgets from the mean clock arrival, so that file must be
present where the SDC is read.

Open items
----------

Release 1.0.1 is commit ``32618fd``. Both levels in both revisions are built
by one uninterrupted ``make signoff`` from a clean checkout and signed off
(seventh clean build: ``signoff`` passes every check at the four
configurations, also with ``--release``, and so do flat timing in both modes
at every corner in both revisions, the scan check, the clock tree check, the
target checks and the ECO count). The open items, each with its figure, its attempts and what limits it,
are the rows of ``signoff/pending``, and the README's table "Targets and
results" gives the measured figures with the build and run of each. For the
integrator: the loaded latency (mean E+9.8 under the workload) exceeds the
8-cycle bound, which holds only under the condition in the interface
specification (run record "Latency under load"); and in clean build 7 the top
pin to slice clock pin delay is 6.8 to 8.7 ps over the plan's 245 ps share on
all four slices, within the 595 ps total.
