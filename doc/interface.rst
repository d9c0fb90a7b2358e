Jinjali-AMQ interface
=====================

The active-message queue ``amq`` takes 64-bit messages from eight producer
ports, packs them into segments by destination node and handler class, and
sends each segment to the NIC as a burst on a 256-bit egress bus. This
document gives what is seen at the ports and registers of ``amq`` and at the
ports of its partition ``amq_slice``, with enough detail to verify the design
from it. Cycles are ``clk`` cycles unless stated. Edge E is the ``clk`` edge at
which ``prod_valid[i]`` and ``prod_ready[i]`` are both sampled high.

Message format
--------------

=========  ==========================================================
bits       field
=========  ==========================================================
63:58      destination node. 63:62 select the slice, 61:58 are the
           local destination within the slice
57:50      handler ID. 57:56 are the handler class
49:48      reserved, carried unchanged
47:0       payload
=========  ==========================================================

A segment is the pair {local destination, class}. Each slice has 64 segments
of up to 16 messages. The segment number used in this document is
``{class, local destination}`` (class in the upper two bits).

Ordering
--------

Messages from one producer to one destination in one class leave the egress
bus in the order the producer sent them. No other order is promised. Messages
of different classes, of different producers or to different destinations may
pass one another. Every accepted message leaves the egress bus exactly once,
provided the NIC returns credits and its segment either fills or has a nonzero
TIMEOUT for its class, unless a core reset intervenes.

Ports of ``amq``
----------------

Producers (south edge, tile order)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  ====  ===========================================================
port                  dir   description
====================  ====  ===========================================================
``prod_valid[7:0]``   in    producer i offers the message on ``prod_msg[64i+63:64i]``
``prod_msg[511:0]``   in    eight messages, producer i on bits 64i+63:64i
``prod_ready[7:0]``   out   from a flop. A transfer happens at an edge where valid and
                            ready are both high
``prod_busy[7:0]``    out   from a flop. High while any message accepted from producer i
                            has not yet been written to its segment SRAM
====================  ====  ===========================================================

``prod_valid`` may rise without waiting for ready. A producer that has offered a
message may withdraw or change it before it is taken; the AMQ only looks at the
message at the edge of a transfer.

``prod_busy[i]`` rises in the cycle after a transfer from producer i and falls in
the cycle after the edge at which its last outstanding message is written to a
segment SRAM. A tile's ordering fence waits until ``prod_busy[i]`` is low. It is
low after reset.

Egress (north edge, lane s above slice s)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ====  ======================================================
port                   dir   description
=====================  ====  ======================================================
``egr_valid``          out   high when any lane carries a word
``egr_data[255:0]``    out   lane s carries one message on bits 64s+63:64s
``egr_hdr[31:0]``      out   lane s header on bits 8s+7:8s:
                             {valid, first, last, length[4:0]}
=====================  ====  ======================================================

Every egress output comes from a flop. The egress has no ready signal: the NIC
must accept every word for which it has granted a credit. A lane carries a word
only when the word's destination holds a credit, and one credit is spent for
each word. Lane s carries only destinations 16s to 16s+15. Each lane sends the
segments it holds in the order their last word reached the lane, one segment
after another. Within a segment, the words are the segment's messages in the
order they were written. ``first`` marks the first word of a segment and
``last`` its last word (both on a segment of one word). ``length`` is the
segment's word count, 1 to 16, on every word of the segment. The words of one
segment may be separated by idle cycles of that lane when credits run out.
While a lane's valid bit is low, its first, last and length bits are zero and
its data bits are undefined.

Credit return (north edge, centre)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ====  ======================================================
port                   dir   description
=====================  ====  ======================================================
``crd_valid``          in    credit return, taken at an edge where ``crd_ready`` is high
``crd_dest[5:0]``      in    destination node of the return
``crd_count[4:0]``     in    credits returned, 0 to 31
``crd_ready``          out   from a flop. Low while the core is in reset
=====================  ====  ======================================================

Each destination has an 8-bit credit counter, zero after a core reset. A
return adds ``crd_count`` to the counter of ``crd_dest``. A return offered while
``crd_ready`` is low is ignored. ``crd_ready`` rises at the first edge after the
core logic leaves reset (see Core reset), and each rise means that every
counter is zero.

After each rise of ``crd_ready`` the NIC grants, for each destination, only the
buffer space that is free at that time. For words that it still holds from
before, it returns credits as they drain, as usual. A NIC that granted its full
allocation again would receive words into a full buffer, because the egress has
no ready signal.

When a return and a debit meet on one counter in one cycle, both apply. The
new value is old + count - debit. If that exceeds 255, the counter becomes 255
and the CREDIT_OVERFLOW event fires. So a return of 1 to a counter at 255 in a
cycle with a debit leaves 255 and fires no event, and a return of 1 at 255
without a debit fires the event. A return with ``crd_count`` of zero changes
nothing.

AHB-Lite (west edge, ``hclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ====  ======================================================
port                   dir   description
=====================  ====  ======================================================
``hsel``               in    slave select
``haddr[11:0]``        in    byte address
``htrans[1:0]``        in    a transfer is taken when ``htrans[1]`` is high (NONSEQ
                             or SEQ), ``hsel`` and ``hready`` are high
``hwrite``             in    write when high
``hsize[2:0]``         in    ignored; every access is a 32-bit word access
``hwdata[31:0]``       in    write data, in the data phase
``hready``             in    previous transfer complete
``hrdata[31:0]``       out   read data, in the data phase
``hreadyout``          out   always high: no wait states
``hresp``              out   always low (OKAY)
``irq``                out   interrupt, from an ``hclk`` flop
=====================  ====  ======================================================

Only ``haddr[4:2]`` decode registers, and ``hrdata`` is zero outside the data
phase of a read. Byte lanes are not supported: a write of
any size writes the whole register from ``hwdata``. An address with no
register reads zero and ignores writes, with an OKAY response.

Clocks, resets and test (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  ====  ====================================================
port                     dir   description
=======================  ====  ====================================================
``clk``                  in    core clock, 925.9 ps (888.9 ps after the ECO)
``hclk``                 in    fabric clock, 2.5 ns, asynchronous to ``clk``
``rst_n``                in    core reset, active low, asynchronous assertion
``hresetn``              in    fabric reset, active low, synchronous to ``hclk``
``scan_en``              in    scan shift enable; low in functional use
``test_mode``            in    low in functional use; high takes the resets from the
                               pins during test
``scan_in[19:0]``        in    scan chain inputs
``scan_out[19:0]``       out   scan chain outputs
=======================  ====  ====================================================

Chains 4s to 4s+3 run through slice s. Chains 16 to 18 are the top's core
chains and chain 19 its fabric chain.

Registers
---------

=======  ===============  ======  ===========  ===============================================
offset   name             access  reset        description
=======  ===============  ======  ===========  ===============================================
0x00     TIMEOUT0         RW      0x0000_0400  bits 15:0, age limit of class 0 in core cycles
0x04     TIMEOUT1         RW      0x0000_0400  class 1
0x08     TIMEOUT2         RW      0x0000_0400  class 2
0x0C     TIMEOUT3         RW      0x0000_0400  class 3
0x10     EVT_PENDING      RW1C    0x0000_0000  bits 8:0, one per event; write one to clear
0x14     EVT_MASK         RW      0x0000_0000  bits 8:0, one enables the event
0x18     IRQ              RW1A    0x0000_0000  bit 0 is the interrupt's state; write one to
                                               acknowledge
=======  ===============  ======  ===========  ===============================================

Bits above those listed read zero and ignore writes. A TIMEOUT of zero turns
age flushing off for that class.

======  ==================================================
bit     event
======  ==================================================
0 - 3   TIMEOUT of slice 0 to 3: a segment was flushed by age
4 - 7   OVERFLOW of slice 0 to 3: an intake entry waited on a full segment
8       CREDIT_OVERFLOW: a credit return exceeded 255
======  ==================================================

The pending, mask and acknowledge registers follow the register map of the
Open8 task-switcher I/O controller (o8_ts_ioctl, Register Map), except for when
the interrupt rises.

Events and the interrupt
~~~~~~~~~~~~~~~~~~~~~~~~

An event reaches the fabric domain as a sticky flag with a request and
acknowledge handshake. It is recorded at one ``hclk`` edge, at most four
``hclk`` cycles after the core cycle in which it happened. Events of one kind
that happen while that kind's handshake is in progress are merged into one
further recording when it ends, so one recording can stand for many core
events. A merged event is recorded at most nine ``hclk`` and five ``clk``
cycles after the core cycle in which it happened, or twelve and seven where
signals of the handshake change close to clock edges.

At the edge where an event is recorded:

* If its mask bit is one, its pending bit is set, and ``irq`` is set whether or
  not that pending bit was already set.
* If its mask bit is zero, nothing changes. A masked event is lost, and setting
  the mask later does not recover it.

A write of one to a pending bit clears it, unless an enabled event of that kind
is recorded at the same edge: the bit then stays set. A write of one to IRQ
bit 0 clears ``irq``, unless any enabled event is recorded at the same edge:
``irq`` then stays high. Clearing a pending bit does not change ``irq``, and
acknowledging does not change the pending bits. Changing the mask does not
change the pending bits or ``irq``. An event recorded at the edge that ends a
write to EVT_MASK is judged by the old mask. A read returns the value before the edge
that ends its data phase.

So the interrupt service order is: write IRQ, read EVT_PENDING, clear the bits
it shows, then handle them. An event recorded after the write to IRQ raises
``irq`` again, and one of a kind being cleared is handled with it.

Timeouts
~~~~~~~~

The core uses a copy of the four TIMEOUT values, sent from the fabric domain as
one 64-bit word with a request and acknowledge handshake. A write to any
TIMEOUT register starts a transfer of all four. A write made while a transfer
is in progress is sent by a further transfer after it ends. A read returns the
fabric value at once. The core's copy changes in one cycle and keeps its old
values until then. A new value applies from the next age check of each
segment (see Flush).

For a write at ``hclk`` edge W (the edge that ends its data phase) and for the
resets, the values reach the core's copy as follows:

======================================  ===================================================
case                                    the core's copy holds the values
======================================  ===================================================
write at W, no transfer in progress     the transfer starts at the ``hclk`` edge after W,
                                        and the copy changes at the third ``clk`` edge
                                        after the start
write at W during a transfer            at most 6 ``hclk`` and 9 ``clk`` cycles after W
core reset                              at most 6 ``hclk`` and 9 ``clk`` cycles after the
                                        ``clk`` edge at which the core logic leaves reset
fabric reset                            the transfer of the reset values starts at the
                                        second ``hclk`` edge after the first one that
                                        samples ``hresetn`` high, and the copy changes at
                                        the third ``clk`` edge after the start
======================================  ===================================================

Where a signal of the handshake changes close to an edge of the clock that
samples it, that crossing can take one cycle more. The first and last rows
then give the fourth ``clk`` edge after the start, the second row 8 ``hclk``
and 12 ``clk`` cycles, and the third 8 ``hclk`` and 11 ``clk`` cycles.

Clocks and resets
-----------------

Core reset
~~~~~~~~~~

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. Its assertion then passes two more ``clk`` flops, so that no
flop's input changes between clock edges. The port ready flops
(``prod_ready``, ``crd_ready``) and the egress valid and header flops are
cleared one cycle before the logic behind them. In ``clk`` edges after
``rst_n`` falls:

=========  ===================================================================
edge       effect
=========  ===================================================================
0          the synchronizer output falls as ``rst_n`` falls
1 to 2     assertion passes the two assertion stages
3          ``prod_ready``, ``crd_ready``, ``egr_valid`` and the whole header of
           every lane are cleared
4          every other core flop is reset, slices included (each slice's reset
           comes from its own top flop, a copy of the last assertion stage)
=========  ===================================================================

Edges are counted from the fall of ``rst_n``. Where ``rst_n`` changes close to
an edge, each count can be one more.

A core reset alone empties every ingress register, intake entry, segment,
staging slot and credit counter. Messages held at that time are lost, and
``prod_busy`` falls. The fabric registers keep their values, and the TIMEOUT
values are sent to the core again after the release. Core events whose
handshake has not started are lost.

On release, the synchronizer output rises at the second ``clk`` edge after
``rst_n`` rises, and the core logic leaves reset at the fifth. ``prod_ready`` and
``crd_ready`` rise at the sixth edge. A message offered in the first cycle that
``prod_ready`` is high is taken, and so is a credit return in the first cycle
that ``crd_ready`` is high.

The minimum length of ``rst_n`` is 16 ``clk`` cycles and 4 ``hclk`` cycles,
whichever is longer, with both clocks running. That clears the synchronizer,
the assertion stages, the slice register stage and every handshake between
the clocks, and lets the fabric side see the core reset so that it sends the
TIMEOUT values again.

Fabric reset
~~~~~~~~~~~~

``hresetn`` is sampled at ``hclk`` edges and resets the fabric flops
synchronously. It must be low for at least 2 ``hclk`` cycles. While it is low,
no AHB transfer is taken, ``hreadyout`` is high and ``hresp`` is OKAY. An
address phase sampled at the first ``hclk`` edge at which ``hresetn`` is sampled
high is taken, and so is every later one. A master that leaves the same reset
drives its first address phase to be sampled at the edge after that one.

A fabric reset alone returns the registers to their reset values, clears
``irq``, and sends the TIMEOUT reset values to the core. The first transfer after
the release starts two ``hclk`` cycles late, so that an acknowledge still on its
way for a request that the reset dropped has arrived first. A core event whose
handshake is in progress when ``hresetn`` is asserted is recorded after the
release if its flag is still up, subject to the reset mask (which disables
every event). The core side keeps running.

Both resets
~~~~~~~~~~~

Both resets may be asserted and released in any order and at any time
relative to each other. The core leaves reset with the TIMEOUT reset values and
receives the fabric's values once both are out of reset.

Test
~~~~

With ``test_mode`` high, the core logic takes its reset straight from ``rst_n``
(no synchronizer), and ``scan_en`` forces every clock gate open. In
functional use both are low. Every flop but the two core reset synchronizer
flops is a scan flop with a synchronous reset.

Pipeline and latency
--------------------

======  ==================  ===============================================
edge    place               register
======  ==================  ===============================================
E       top, south band     ingress register A of producer i
E+1     top, south band     broadcast register B
E+2     slice, south edge   slice input register
E+3     slice               intake entry
E+4     slice               merge register M
E+5     slice               segment SRAM write, count table update
======  ==================  ===============================================

A message is written to its segment SRAM by edge E+8 when all of these hold:

* it moves to register B at E+1, that is, its producer holds an intake credit
  for its slice and no older message of that producer moves instead,
* it meets no older message anywhere in its slice (in an intake entry or in
  M) and no message of its slice accepted at the same edge from a
  lower-numbered producer,
* its segment is not full when the message enters the intake, counting a
  message in M.

Without a flush in progress on its segment it is written at E+5. If its
segment is picked for a flush or is being read when it arrives, it can wait up
to three more cycles (see Flush).

Any other message is later by the cycles it waits, each cycle for one of the
following reasons:

=============================  ==============================================  ============================
wait                           until                                           longest
=============================  ==============================================  ============================
intake credit                  a message of its producer leaves the slice's    no bound while those
                               intake                                          messages wait on full
                                                                               segments
older message of its producer  the older messages of its ingress buffer have   2 cycles
                               moved to B
merge                          the older eligible entries of its slice have    31 cycles, one for each
                               been taken into M, one a cycle                  older entry of the slice
urgent segment of its class    that segment's unread word has been read        a few cycles each time it
                                                                               turns urgent, not bounded
                                                                               in all
full segment                   its segment is picked, opens and word 0 is      no bound: the segments
                               read                                            picked before it, a free
                                                                               stream, a staging slot and
                                                                               in turn NIC credits
=============================  ==============================================  ============================

Under load most messages wait at the merge, because a slice appends one
message a cycle and at 3.5 messages per cycle with uniform destinations each
slice receives 0.875 a cycle. About a third of the messages are then written
after E+8, and the longest waits are on full segments (run record Latency
under load).

Ingress and credits
-------------------

Each producer has an ingress buffer of three messages: register A, which takes
every transfer at the pins, and a two-entry skid behind it. ``prod_ready[i]`` is
high when the buffer can take one more message at the next edge, whatever
leaves at that edge. At most one message per producer moves to register B each
cycle.

The top holds an intake credit counter for each (producer, slice) pair,
``INTAKE_DEPTH`` after reset. A message can move to B only when its pair holds
a credit, and the move spends it. The slice returns a credit on ``ing_pop``
when the message leaves its intake entry. Among the held messages of a
producer that can move, the oldest moves, so a message for an idle slice is
never held behind one blocked for another slice. Order per destination holds,
because a message never passes an older one for the same slice.

Slice interface (``amq_slice``)
-------------------------------

=========================  ====  ===========================================================
port                       dir   description
=========================  ====  ===========================================================
``clk``                    in    core clock
``rst_n``                  in    synchronous reset, active low, from a top flop
``ing_valid[7:0]``         in    producer i's message on ``ing_msg[64i+63:64i]`` is for this slice
``ing_msg[511:0]``         in    register B of every producer, shared by the four slices
``ing_pop[7:0]``           out   from a flop. One pulse for each message of producer i that
                                 leaves the intake; the message is written to its segment
                                 SRAM at the end of that cycle
``fl_valid``               out   a flush word is on ``fl_data``
``fl_stream``              out   which open segment (0 or 1) the word belongs to
``fl_first``               out   first word of its segment
``fl_last``                out   last word of its segment
``fl_data[63:0]``          out   the message
``fl_credit``              in    one pulse returns one staging slot
``cfg_timeout[63:0]``      in    TIMEOUT3 to TIMEOUT0, 16 bits each, class 0 in 15:0
``evt_timeout``            out   one-cycle pulse when a segment opens for a flush by age
``evt_overflow``           out   high in each cycle (one cycle late) in which an intake
                                 entry waits on a full segment
``scan_en``                in    scan shift enable
``test_mode``              in    test mode
``scan_in[3:0]``           in    scan chain inputs
``scan_out[3:0]``          out   scan chain outputs
=========================  ====  ===========================================================

All slice outputs come from flops. ``ing_valid`` bits are only set for messages
of this slice's destinations, and at most ``INTAKE_DEPTH`` messages of one
producer are in the slice's intake at a time.

Intake and merge
~~~~~~~~~~~~~~~~

Each producer has ``INTAKE_DEPTH`` intake entries. Every entry is a candidate
for the merge, not only the oldest of a producer. An entry is eligible when:

* no older entry of the same producer targets the same segment,
* its segment is not full, counting a message in M for that segment,
* its segment is not picked for a flush and waiting to open,
* if its segment is open for a flush, the word that it would overwrite has
  already been read, and
* no open segment of its class is urgent (see Flush).

The merge takes the oldest eligible entry by the edge at which it entered the
intake, and among entries of one edge the lowest producer number. M holds the
index of the taken entry and its segment, and the message stays in its entry
until it is written at the end of the next cycle, which frees the entry. A
word counts as read for the unread-word rule when its read is issued in the
same cycle as the merge decision. A message that waits on a
full segment holds only its own entry, and younger entries go on.

Append
~~~~~~

The count table holds a 5-bit count for each segment. In the cycle M holds a
message, the count is read, the message is written to the class SRAM at
``{local destination, count[3:0]}``, and count + 1 is written back. Appends to
one segment on consecutive cycles run at one per cycle. A count of 16 marks the
segment full. The first append after a segment's last flush starts its age.

Flush
~~~~~

A segment is ready when it is full or when it has aged. Once in every 64
cycles, each segment's age is checked against the TIMEOUT of its class, so
that an aged segment becomes ready between T and T+64 cycles after the edge of
its first append. The age is kept as a 17-bit time stamp, and a segment still
waiting 65,536 cycles after its first append is stamped again 65,536 cycles
back, so the age never wraps. A TIMEOUT of zero never ages a segment.

A picker chooses one ready segment at a time and registers its choice. It
takes full segments ahead of aged ones, but after four full segments have been
picked while an aged segment was ready, it picks an aged one next. A segment
that is both full and aged counts as full. The run of four counts only full
picks made while an aged segment of a class not already open was ready, and
it starts again when an aged segment is picked or no aged segment, of any
class, is ready. Within each kind the picker goes round the segment numbers
from the one after its last pick of that kind, starting at segment 0 after
reset. It picks only when a flush stream is free, a staging slot credit is
held, and the segment's class differs from that of any segment already open.

From the cycle after the pick, the merge takes no entry for the picked segment.
The segment opens in the first cycle in which M holds no message for it: its
count is taken as the segment length, the count and age are cleared, and a
slot credit is spent. This closes the case where a message merged in the cycle
of the opening would have been written at word 0 of an unread segment.

Two segments, of different classes, can be open at once, one on each value of
``fl_stream``. The append has each SRAM first. Each cycle the flush reads one
word, in order from word 0, from an open segment whose SRAM the append does not
write in that cycle. It reads an urgent segment first, then the one that opened
first. A segment is urgent when an intake entry that is eligible but for the
unread-word rule waits on it. Urgency is registered: it is found in one cycle
and acts in the next. A segment that opens with an entry already waiting on it
is urgent from its opening. While a segment is urgent, the merge takes no
entry of another segment of its class, so that the flush can read its SRAM in
the next cycles. A segment opens on stream 0 if that stream is free, else on
stream 1, and the flush does not read a segment in the cycle it opens.
Each read word appears on ``fl_data`` two cycles later. A segment closes when
its last word has been read, and a new segment may then open in its stream.
The slice holds 8 slot credits after reset and gets one back on each
``fl_credit`` pulse.

``evt_timeout`` pulses when a segment that was picked because it aged opens.

Staging and egress
~~~~~~~~~~~~~~~~~~

Lane s keeps slice s's flush words in eight slots of 16 words. Each stream
takes the lowest-numbered free slot at its first word. Once the last word is
in, the slot joins the lane's queue of complete slots. The lane sends the slot
at the head of its queue, one word per cycle while the destination holds
credits, and returns the slot to the slice on ``fl_credit`` in the cycle after
its last word is read from the register file, one cycle before that word
appears on the egress bus.

Where requests meet
-------------------

=====================================================  ==============================================
case                                                   outcome
=====================================================  ==============================================
append and flush on one class SRAM in one cycle        the append writes, the flush reads the other
                                                       open segment or waits
append to a segment still being read                   waits until the word it would overwrite is
                                                       read; the segment is then read first
message merged in the cycle its segment is picked      written before the segment opens; the
                                                       segment opens in a later cycle
two open flush streams                                 the segment that opened first is read, word by
                                                       word; the other is read in a cycle in which the
                                                       append writes the first one's SRAM or the other
                                                       is urgent. ``fl_stream`` tells the words apart
credit return and debit on one counter in one cycle    both apply (see Credit return)
credit return at 255                                   counter stays 255 and CREDIT_OVERFLOW fires
                                                       unless a debit in that cycle leaves room
event and write-one-to-clear on one pending bit        the bit stays set
event in the acknowledge cycle                         ``irq`` stays high
TIMEOUT write during a transfer                        register updated at once; a second transfer
                                                       follows the first
producer message for a slice whose intake is full      waits in the ingress buffer; a younger
                                                       message for another slice may pass it
two producers' messages for one segment at one edge    the lower producer number is written first
=====================================================  ==============================================
