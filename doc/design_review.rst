Design review
=============

The plan of the AMQ was reviewed before design work by reading concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the boundaries and corners, the clock and power plans, and the design's own
hazards. A second reading of the plan and the requirements added cases D1 to
D6. Each row gives the failing case, its severity, the fix, and the test or
run that covers it. Test names are runs of the top-level testbench
(``+test=NAME``), the latency harness (``tests/latency``), the Murphi models
(``make model``) and the flow's checks.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Sixteen messages for one segment from several producers. A merge that
       skipped any entry for the segment being appended ran one append every
       second cycle.
     - No exclusion. Fullness counts the message in M, so appends to one
       segment run on consecutive cycles.
     - ``burst``, latency harness, slice pipeline model
   * - R2
     - high
     - A segment ages out while M holds a message for it. Opening it in that
       cycle gave the single-port SRAM two accesses and the count two values,
       so a message was lost or sent twice.
     - The picker registers its choice, the merge stops taking entries for
       the picked segment, and the segment opens only in a cycle in which M
       holds nothing for it. The flush reads only an SRAM that the append does
       not write. An append to a segment still being read waits for its word
       to be read.
     - ``collide``, slice pipeline model, scoreboard in every run
   * - R3
     - high
     - A message met a 16-word flush of its class and was written at E+20.
       Eight messages for one slice accepted at one edge were written at E+5 to
       E+12.
     - Two open segments of different classes and the append first on each
       SRAM, so appends never wait for the flush. The 8-cycle bound is
       specified for a message that meets no older message of its slice and
       no full segment, and the loaded distribution is reported.
     - latency harness (isolated maximum against 8, workload mean and
       maximum), ``collide``
   * - R4
     - high
     - At 3.5 messages per cycle the flush was 93% busy, six full segments
       waited and their messages held six of eight queue heads, which stopped
       every producer.
     - No idle cycle between segments. Every intake entry is a candidate, so
       a message that waits on a full segment holds only its own entry. Full
       segments are picked first, with a bound for aged ones.
     - transaction model, ``workload`` (``FIGURE msgs_per_cycle``)
   * - R5
     - high
     - The NIC returned its first credits while the core was still in reset.
       They were dropped and the lanes stopped.
     - ``crd_ready`` from a flop, low in core reset. A return is taken only
       while it is high.
     - ``reset``
   * - R6
     - high
     - An AHB write right after the release of ``hresetn`` was dropped by a
       fabric reset synchronizer.
     - ``hresetn`` is used directly as a synchronous reset, as AHB requires.
     - ``regs``: a write and a read sampled at the first ``hclk`` edge that
       samples ``hresetn`` high, and at the edge after it
   * - R7
     - high
     - The kit's only flop with clear or preset has no scan twin, so flops with
       asynchronous reset would stay off the chains.
     - Every scan flop takes a synchronous reset. Only the two core reset
       synchronizer flops are asynchronous.
     - floorplan and scan check, scan shift simulation
   * - R8
     - medium
     - After an acknowledge, the same event fired while its pending bit was
       still set. An interrupt raised only on a new pending bit stayed low and
       the event was lost.
     - The interrupt rises on any enabled event while it is low. An event in
       the cycle of a clear leaves the bit set.
     - ``regs``
   * - R9
     - medium
     - The bands and the slices did not fit the first die height.
     - The die is derived from its stack and checked against 1.3:1.
     - floorplan and scan check
   * - R10
     - medium
     - A rule for two lanes with one destination could never fire, and all 64
       credit counters sat at the centre.
     - Each lane keeps its own 16 counters, and ``crd_dest[5:4]`` picks the
       lane.
     - ``starve``, coverage and mutants
   * - R11
     - medium
     - Sizing the slice from placed area left it over 53% once taps, hold
       buffers, the tree and the ECO rounds were added.
     - The core is sized from the expected routed area with an ECO reserve.
     - ``make targets``: the routed slice reads 53.33% against the 53%
       target (clean build 5)
   * - R12
     - medium
     - Two SRAM columns face each other across every channel, and scaling the
       kit's point-source drop gave about 3.7% at the top.
     - Sources under each bump pad, wider straps over the SRAM column pairs,
       and the limit shared as 0.6% in the slice and 2.4% at the top.
     - sign-off's ir check at both levels and ``make targets`` for the sum
       (run record "Top IR drop"; clean build 5)
   * - R13
     - note
     - The kit's 256x64 model ORs each write into the old word, and the
       128x64 register file model has single-port pins.
     - The project's own models of both macros.
     - every bench run
   * - R14
     - note
     - The Open8 interrupt controller cited for the register semantics could
       not be found by one reading.
     - None needed. It is cited by title and section.
     - none
   * - D1
     - high
     - A message merged in the cycle its segment opens is written at word 0
       after the count is cleared, over an unread word. The old word is lost
       and the new message goes out twice.
     - Same fix as R2: the picked segment is barred from the merge from the
       cycle after the pick and opens only once M holds nothing for it.
     - ``collide``, slice pipeline model
   * - D2
     - high
     - After a core reset alone the NIC granted its full allocation again
       while it still held words, so the AMQ sent into a full buffer and kept
       extra credits for good.
     - After each rise of ``crd_ready`` the NIC grants only its free space and
       returns credits for held words as they drain.
     - ``reset`` (the NIC model keeps its buffers across a core reset)
   * - D3
     - high
     - A tile could not tell when an accepted message had been written, so an
       ordering fence that counted 8 cycles could end before a message held in
       the ingress buffer was written.
     - New output ``prod_busy``, high while any accepted message of the
       producer is unwritten. The fence waits on it.
     - ``fence``
   * - D4
     - high
     - The reset synchronizer's output fell at any point of the cycle and
       gated ``prod_ready`` and the core flops directly, so a producer or the
       NIC could see a metastable or torn handshake.
     - Two more ``clk`` stages make the assertion synchronous. The ready
       flops, ``egr_valid`` and the whole egress header clear one cycle before
       the logic behind them, and ``prod_ready`` has no combinational gate.
     - ``reset``, with a reset of minimum length while every lane sends a
       segment; the NIC model judges idle lane bytes in every cycle
   * - D5
     - medium
     - A message for an idle slice waited in the ingress buffer behind one
       blocked on a full segment of another slice, far beyond 8 cycles.
     - The oldest held message whose slice has an intake credit moves on, and
       no message passes an older one for the same slice.
     - ``starve``
   * - D6
     - medium
     - An append to a segment just opened for a flush waited behind a 16-word
       read of another open segment and behind younger appends to its class.
     - A segment with a waiting append is read first, and the merge takes no
       entry of its class until the word is read.
     - ``collide``, slice pipeline model, latency harness
