Egress header and the first AHB phase after a fabric reset in the testbench
===========================================================================

The interface specification (Egress) requires the first, last and length
bits of a lane to be zero whenever its valid bit is low. Before the lane
was changed in 0947bce, the first, last and length flops were cleared by the
core reset one edge after the valid bit. At the third ``clk`` edge of a core
reset they therefore loaded the read stage's word, so any lane that was
sending showed a byte such as 0x10 for one cycle with valid low. The bench
did not catch this, because the NIC model judged idle lane bytes only while
``rst_n`` was high, and the reset monitor looked only at the valid bits.

The NIC model now judges every lane byte with valid low in every cycle of
every run, core resets included, and the reset monitor requires all of
``egr_hdr`` to be zero from the fourth edge. The ``reset`` run has a new
directed case ("egress header"). It gives each lane four full 16-word
segments to destinations whose 16 credits are already granted, and waits
until all four lanes are sending the second to thirteenth word of a segment.
Then ``rst_n`` is held low for 16 ``clk`` cycles, which is the minimum. The
case requires every lane to be valid after the first and second edges, and
``egr_hdr`` and ``egr_valid`` to be zero after the third (Core reset table).
The run adds about 500 cycles, so the reset run takes 21,197 cycles against
its watchdog of 40,000. The bench still has 12 plusargs runs, and they
simulate for 11.2 s together.

The interface specification (Fabric reset) also settles the address phase
sampled at the first ``hclk`` edge that samples ``hresetn`` high: it is
taken. Case R6 of ``regs`` used to print only whether such a write was taken.
It now fails if the write does not land, and a read at that edge must return
TIMEOUT2's reset value. The AHB master no longer exempts that phase, so
``hrdata`` must be zero in its data phase unless the phase is a read.

Runs
----

Each failing run used a private copy of the repository that had the new
testbench and the changed RTL, and ran
``signoff run signoff/amq.toml --only design,bench -j 4 --out DIR``. The
passing runs used the working tree.

===========================================  ==========================  ====================
RTL                                          run                         bench
===========================================  ==========================  ====================
lane before 0947bce                          ``test=reset,seed=1``       FAIL (29 errors)
regs ignoring a phase at the first edge      ``test=regs,seed=1``        FAIL (2 errors)
regs taking a write there as a read          ``test=regs,seed=1``        FAIL (2 errors)
working tree                                 all 12 runs                 PASS
===========================================  ==========================  ====================

The lane from before 0947bce, in the directed case (the monitor also fired in
later core resets of the same run, with bytes such as 0x46, 0x2a and 0x61)::

  core reset with every lane inside a 16-word segment: rst_n falls after edge 504, lane words 6 6 2 2 of 16, egr_hdr 90909090
  BENCH FAIL core reset with every lane inside a 16-word segment: egr_hdr 10101010 egr_valid 0 after the third edge of the reset
  BENCH FAIL cycle 508: lane 0 header 10 with its valid bit low (rst_n 0)
  BENCH FAIL cycle 508: lane 1 header 10 with its valid bit low (rst_n 0)
  BENCH FAIL cycle 508: lane 2 header 10 with its valid bit low (rst_n 0)
  BENCH FAIL cycle 508: lane 3 header 10 with its valid bit low (rst_n 0)
  CHECK egress header core reset of 16 cycles with all four lanes inside a 16-word segment, idle lane bytes zero at every edge: FAILED

A register block that ignores the phase at the first edge through a flop
holding the previous ``hresetn``::

  BENCH FAIL write sampled at hclk edge 4291, the first that samples hresetn high, not taken: TIMEOUT2 reads 00000400
  BENCH FAIL read sampled at hclk edge 4299, the first that samples hresetn high, returned 00000000, expected 00000400

A register block that takes a write at that edge as a read, which the AHB
master used to let pass::

  BENCH FAIL hclk edge 4292: hrdata 00000400 outside the data phase of a read

The working tree, with
``signoff run signoff/amq.toml --only lock,design,bench,coverage,mutants -j 4``
and the same for ``signoff/amq_slice.toml``, since the slice is tested in the
top's bench:

==========  ================================  ================================
check       amq                               amq_slice
==========  ================================  ================================
lock        PASS                              PASS
design      PASS                              PASS
bench       PASS, 16 of 16 (150 s)            PASS, 15 of 15 (275 s)
coverage    PASS, lines 100%, branches 98.4%  PASS, lines 100%, branches 100%
mutants     PASS, 29 of 30, control 20 of 20  PASS, 30 of 30, control 18 of 20
wall time   488 s                             429 s
==========  ================================  ================================

::

  CHECK egress header core reset of 16 cycles with all four lanes inside a 16-word segment, idle lane bytes zero at every edge: ok
  CHECK R6 write and read sampled at the first hclk edge that samples hresetn high and at the edge after it: ok

Gate-level simulation was not run with the new bench. The NIC model now
judges the header during the reset at time zero, from the sixth edge on. The
ECO configurations were not run either.
