Top crossing bounds
===================

The first placed top missed by 404.2 ps, on every synchronizer of the fabric
domain:

::

   -404.2  depth  6  hresetn -> g_event[3].u_event_cdc.u_request_sync.stage1_reg/D
   -401.9  depth  7  hresetn -> u_timeout_cdc.u_alive_sync.stage1_reg/D
   -122.3  depth  4  u_timeout_cdc.u_hold_gate.u_icg/CLK -> cfg_timeout[27]_reg/D
   [WARNING STA-0363] pin 'u_timeout_cdc.cfg_timeout*_reg/D' not found.

The crossing bounds were written from clocks (``-from [get_clocks hclk]``).
That also caught ``hresetn``, an hclk input at 45% (1,125 ps), on its way into
the synchronous reset of the fabric side's own first stages, and held it to
the 925.9 ps crossing bound. The bound on the TIMEOUT word named the core copy
by a module-local name, which flattening had replaced by the top's net name
(``cfg_timeout[*]_reg``), so it matched nothing and the word was timed as an
ordinary hclk to clk path.

The bounds now start at registers and end on first stages split by the clock
that captures them (``all_registers -clock hclk -data_pins``), so that
``hresetn`` and the core reset keep their own checks inside each domain. The
TIMEOUT word is found by its fabric hold register ``u_timeout_cdc.hold*_reg``
and bounded to the core clock. The CI check now reads every mode's SDC for
unmatched names at the top as well.

=======================  ===========  ==========
figure (func, slow)      before       after
=======================  ===========  ==========
setup WNS                -404.2 ps    +41.1 ps
setup TNS                -9,531 ps    0
hold WNS                 +10.0 ps     +9.9 ps
unmatched SDC objects    1            0
=======================  ===========  ==========

The slowest crossing now has 613.3 ps left of its 925.9 ps bound
(``g_event[2].u_event_cdc.request_reg`` to its synchronizer). The slice
views used here come from the placed slice, with ideal clocks, so the top's
paths into and out of the slices are estimates until the slice has a tree.
