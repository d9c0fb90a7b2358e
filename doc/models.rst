Jinjali-AMQ models
==================

Requests meet in three places in the AMQ: in the credit loops between the
top, the slices, the lanes and the NIC, in the slice's append and flush
pipeline, which reads the count table and the class SRAMs and writes them a
cycle later, and in the rate of the whole queue. We check each with its own
model before the RTL is written. Two Murphi models are checked exhaustively
with rumur (Debian package, v2025.02.02) at the smallest sizes at which
requests collide, and a cycle-level transaction model in Python measures the
rate and the latency at full size. The rules follow the Jinjali-AMQ
interface. Where that text left a choice, the model had to make one, and the
choices are listed under Decisions as rules for the specification.

``make model`` runs the three models (5 minutes on 4 threads).
``make model-negative`` runs copies with one rule broken each, which must
fail (2 min 18 s). Generated verifiers and logs go to ``build/model/``.

======================================  =====================================  ============  ======  ==========
run                                     size                                   states        time    result
======================================  =====================================  ============  ======  ==========
message model                           2 producers, 1 slice, 1 destination,   4,593,870     81 s    no error
                                        2 classes, segments of 2
slice pipeline                          2 producers, 2 destinations,           1,701,400     103 s   no error
                                        2 classes, segments of 2
slice pipeline, segments of 3           as above, segments of 3, full bound 1  801,328       47 s    no error
transaction model                       full size, INTAKE_DEPTH 2, 3 and 4     110,000       59 s    PASS
                                                                               cycles a run
======================================  =====================================  ============  ======  ==========

The times include rumur's liveness pass, which takes most of the time. Every
cover in each model is reached (rumur fails a run in which a cover is never
true), so the collisions that each model is meant to reach do occur.

Message model
-------------

``model/amq_messages.m`` treats each hop as a message that moves in one
atomic step, in any order with the others. Producers send into the ingress
buffer. A message moves to the slice's intake when its (producer, slice)
pair holds an intake credit, and the ``ing_pop`` credit return travels back
as a message of its own. Any eligible intake entry can be appended (no older
entry of its producer for the segment, segment not full, the unread-word
rule). Any nonempty segment can open on a free stream if a slot credit is
held and no open segment has its class, and the flush moves its words one at
a time to the lane, where the stream takes a slot at its first word and the
slot joins the lane queue at its last. The lane sends the head slot while its
destination holds a credit, and the ``fl_credit`` return is again a message.
The NIC holds a buffer of two words per destination, drains it in its own
time and returns one credit at a time. A core reset can strike at any point
(once in a run) and clears every part of the AMQ at once, and its release
raises ``crd_ready``, at which the NIC grants the free space of each buffer.

A message that its receiver does not expect stops the run: a message into a
full intake, an ``ing_pop`` with no credit out, an ``fl_credit`` beyond the
slot count, a first flush word with no free slot, an egress word for a
destination whose NIC granted no credit, or into a full NIC buffer. A credit
return while ``crd_ready`` is low is ignored by the AMQ, as the interface
requires. The run also checks:

* data: the messages held in the AMQ are exactly those accepted and not yet
  sent (messages held at a core reset are written off), and an egress word
  must be one of them, with its own segment and destination,
* order: no egress word passes an older message of its producer, destination
  and class,
* credit accounting: intake credits, slot credits and the NIC's grant against
  the AMQ's counters,
* deadlock: in every state with messages held, some rule other than a
  producer, a reset or a new round can move (an invariant), no state stutters
  (rumur's deadlock check), and from every state a drained AMQ can be reached
  (a rumur liveness property).

Left out: the urgent rule, the SRAM port rule and register M (an append is
atomic), the picker's order (any ready segment may open, which covers every
order the picker can choose), and TIMEOUT (any nonempty segment may age at any
time). There is one slice, so the oldest-movable rule only sees one slice,
and one destination, so a lane's queue never holds two destinations. Each
producer has at most two messages in flight and starts again once both have
left the egress, so the three-entry ingress buffer never fills. The credit
counters never approach 255. Three messages per producer passed 36 million
states in five minutes with 1.8 million still queued, and two destinations
passed 80 million in 15 minutes, so both were cut back.

Slice pipeline model
--------------------

``model/amq_slice_pipeline.m`` is the slice alone, one rule step for each
clock cycle of the whole pipeline, with every decision taken on the registered
state and every table written at the end of the step. The inputs of a cycle
are the messages of both producers entering the intake (chosen by a ruleset),
a segment ageing (the age check at an edge, standing in for TIMEOUT) and an
``fl_credit`` pulse, which can come any time after a segment's last word has
been read. It holds the intake as one list in entry order (edge, then
producer), register M, the count table, the age flags, the picker's register,
round-robin pointer and full-pick count, two flush streams with length and
read pointer, and the class SRAMs word by word with the identity of each
message.

A cycle does, in this order of thought but all from the registered state:
urgency, the merge choice (oldest eligible entry), the opening of the picked
segment when M holds nothing for it, the flush read (not from the class that
M writes, urgent first, then the stream that opened first), and the pick (full
first, aged after four full picks, round robin, only with a free stream, a
slot credit and a class that no open segment has). Then M is appended, the
read word is checked against the scoreboard, the segment opens (length from
the count, count and age cleared, a slot credit spent), the pick is
registered, and the new entries join the intake. A segment opened in a cycle
is read from the next cycle on.

The run checks:

* ownership: at most one access to each class SRAM and one write to each
  count in a cycle,
* data: the messages held equal the messages sent and not yet read, a flush
  read finds a written word of its own segment, an append never lands in a
  full segment or on an unread word,
* order: no flush word passes an older message of its producer and segment,
* latency: a message that found no older message in the intake or M and no
  full segment when it entered the intake (edge E+3) is written by E+8, and
  by E+5 if its segment was neither picked nor open and no segment of its
  class was open,
* deadlock and liveness as in the message model (rumur's stuttering check and
  "the slice drains").

Left out: the top and its credit loop (an intake entry can be refilled the
cycle after it frees, sooner than the real loop allows, which only adds
behaviour), the two-cycle flush output and the lanes, the events, and TIMEOUT
values. The latency bounds are shown for two producers only. At segments of
3 the full-pick bound is 1, because two messages per producer cannot make
four full picks while an aged segment waits, and the bound's path would
otherwise go unchecked. Three messages per producer passed 31 million
states in five minutes with 1.7 million still queued, and was cut back.

Transaction model
-----------------

``model/amq_txn.py`` (Python standard library only) runs the whole AMQ cycle
by cycle at full size: 8 producers with ingress buffers of three and the
oldest-movable rule, intake credits per (producer, slice) with the ``ing_pop``
flop in the loop, the broadcast and slice input registers, 4 slices with
INTAKE_DEPTH entries per producer, the merge rule, one append per cycle,
segments of 16, the age check (segment ``edge mod 64`` is checked in each
cycle, so each is checked every 64 cycles) with TIMEOUT 1024, the picker with
full first and bound 4, two streams with the SRAM conflict and urgent rules,
the two-cycle flush output, 8 slots per lane, egress of one word per cycle per
lane with a credit per word, and a NIC with 32 credits per destination that
returns each credit 16 cycles after its word on one return port (one
destination per cycle, up to 31 credits, round robin). A scoreboard checks at
the egress that every message leaves once and in order per producer,
destination and class, and each run ends by draining the AMQ until every
message has left.

Destinations and classes are uniform random. Each run warms up for 10,000
cycles and measures 100,000 (seed 1). At load 3.50 exactly 3.5 messages per
cycle reach the tiles on average (random producers), and at ``sat`` every
producer always offers one. Latency is counted from the accepting edge E to
the SRAM write, for every message accepted in the measured cycles.

=====  =====  =======  ========  ======  =====  ===  ===  ===  =====  ====  =======  =====  =====
depth  load   offered  accepted  egress  mean   p50  p90  p99  p99.9  max   backlog  aged   ovf
=====  =====  =======  ========  ======  =====  ===  ===  ===  =====  ====  =======  =====  =====
2      3.50   3.500    3.500     3.500   8.5    7    13   27   87     278   0        45.0%  16.4%
2      sat             3.722     3.721   14.9   11   26   71   210    487            31.4%  39.2%
3      3.50   3.500    3.500     3.500   8.1    7    12   24   97     400   35       44.7%  16.7%
3      sat             3.785     3.785   19.5   15   34   117  332    825            25.8%  57.7%
4      3.50   3.500    3.500     3.500   8.0    7    12   22   87     366   0        44.9%  16.5%
4      sat             3.815     3.816   24.3   18   41   165  458    1200           22.6%  68.2%
=====  =====  =======  ========  ======  =====  ===  ===  ===  =====  ====  =======  =====  =====

Rates are messages per cycle. Backlog is the number of messages still waiting
at the tiles at the end of the measured cycles, aged is the share of flushed
segments opened by age, and ovf is the share of slice cycles in which
``evt_overflow`` would be high. The AMQ sustains the 3.5 messages per cycle
of the requirements at every INTAKE_DEPTH, with 6 to 9% to spare at
saturation. The saturated rate rises with INTAKE_DEPTH up to 4 and hardly
beyond (a shorter run with eight entries gave 3.82), and a NIC with 200
credits returned after one cycle gives the same figures. So at depth 2 the
intake credit loop costs about 0.1 message per cycle, and the NIC model limits
none of these runs. At 3.5 the mean latency is 8.0 to 8.5 cycles,
and the tail comes from messages that wait on a full segment, whose flush in
turn waits for a stream and a slot. A deeper intake lets more such messages
wait, which raises the saturated mean.

These are figures of the model, not of the RTL, and they rest on the NIC
model above.

Negative runs and bench tests
-----------------------------

Each run below breaks one rule through a constant of the model (all off in
normal use) and must stop on the error named, which ``run_murphi.sh`` checks.
The search runs on four threads, so a rerun can find another trace of the
same fault. The traces are described with segments X and Y, where Y is
another destination of X's class, and each is a directed bench test, scaled
to segments of 16.

=================  ===========================================  =============================================
run                broken rule, error                           counterexample and bench test
=================  ===========================================  =============================================
neg_regrant_full   the NIC grants its full allocation at each   The NIC grants 2, the AMQ sends 2 words that
                   rise: "egress word into a full NIC buffer"   stay in the NIC buffer, a core reset strikes,
                                                                and at the rise the NIC grants 2 again. Bench:
                                                                reset in mid-traffic with undrained words
                                                                held by the bench NIC, which must flag a word
                                                                beyond its free space.
neg_regrant_none   the NIC grants nothing at the rise: held     The NIC grants 2, a core reset clears them
                   messages can no longer move                  before any word is sent, and the next segment
                                                                waits in the lane for ever. Bench: grant, core
                                                                reset before traffic, then traffic, and every
                                                                message must leave.
neg_open           the picked segment opens while M holds a     X ages and is picked in the cycle M takes a
                   message for it: "two writes to one count     second message for X. X opens at once, the
                   in one cycle"                                opening clears the count as the append writes
                                                                count + 1, and the message would be lost.
                                                                Bench: time a message so that it merges in
                                                                the cycle its aged segment is picked, and
                                                                check that the flushed segment holds it.
neg_full           fullness ignores M: "append to a full        Two producers send three messages to a segment
                   segment"                                     of 2 back to back, and the third merges while
                                                                M holds the second. Bench: 17 messages to one
                                                                segment from two producers back to back, 16
                                                                appends on consecutive cycles, and the 17th
                                                                waits for the flush.
neg_unread         no unread-word rule: "append overwrote an    X opens, and a message for X merges before
                   unread word"                                 word 0 is read, so its append lands on word 0.
                                                                Bench: a message for a segment that has just
                                                                opened, and both messages must leave.
neg_port           the flush ignores the class that M writes:   X opens while M writes a message for Y, and
                   "two accesses to one class SRAM in one       the flush reads X in that cycle. Bench: open a
                   cycle"                                       segment by age while Y receives back-to-back
                                                                messages, with an assertion on each SRAM port.
neg_urgent         no urgent rule: "unhindered message written  A message for X arrives as X is picked, and
                   after edge E+8"                              the other producer sends two younger messages
                                                                to Y. They take the class SRAM for two cycles,
                                                                the first read of X waits, and the message is
                                                                written at E+9. Bench: the latency test with
                                                                this pattern, against E+8.
neg_age_deadlock   class 1 segments never age: "deadlock",      A single message for class 1 stays in its
neg_age_liveness   and with rumur's deadlock check off,         segment for ever. Bench: one message to each
                   "the slice drains" violated                  class and no more traffic, and each must leave
                                                                within TIMEOUT + 64 cycles plus the flush.
neg_loose_latency  M may hold an older message at E+3           A message for X arrives as X is picked, while
                   (segments of 3): "unhindered message         M holds an older message for X. The opening
                   written after edge E+8"                      waits a cycle, a younger message for Y takes
                                                                the class SRAM in the opening cycle, and the
                                                                message is written at E+9. Bench: the latency
                                                                test must leave such messages out of the E+8
                                                                check.
neg_prompt         E+5 claimed whenever the message's own       A message for idle Y arrives as X opens, and
                   segment has no flush: "prompt message not    the other producer's message of the same edge
                   written at edge E+5"                         waits on X's unread word 0. X is urgent, its
                                                                class is barred, and the message is written at
                                                                E+6. Bench: the E+5 check must leave out
                                                                messages whose class has an open segment.
transaction model  one flush stream per slice: FAIL at 2.73     Idle cycles between segments and waits on the
one stream         messages per cycle                           append's SRAM cut the flush below 0.875 words
                                                                a cycle. No bench test.
=================  ===========================================  =============================================

Decisions
---------

The models had to settle the following. Each is written as a rule for the
specification.

#. A message meets an older message of its slice when an older message is in
   the intake or in M at edge E+3. Only a message that meets none, no message
   of the same edge from a lower-numbered producer and no full segment is held
   to E+8 (neg_loose_latency shows E+9 otherwise).
#. Such a message is written at E+5 when, at E+3, its segment is neither
   picked nor open and no segment of its class is open. An open segment of
   its class can be urgent and bar the class (neg_prompt shows E+6), still
   within E+8.
#. A segment that opens in a cycle is first read in the next cycle.
#. Urgency is a function of the cycle's registered state and bars the class in
   the same cycle. An entry makes its segment urgent when it passes the order,
   fullness and pick rules and fails only the unread-word rule.
#. The word that an entry would overwrite is at its segment's count, plus one
   when M holds a message for that segment. It counts as read when it is below
   the read pointer at the start of the cycle or at or beyond the open
   segment's length. A read in the same cycle does not count.
#. The full-pick count counts full picks made while an aged segment that the
   picker could take (its class is not open) is ready. An aged pick, or a full
   pick with no such aged segment, clears it. When the count has reached four
   and no aged segment can be taken, a full one is picked.
#. Both kinds share one round-robin pointer, the last segment picked.
#. A segment opens on the lowest free stream, and the lane gives a new stream
   its lowest free slot.
#. The NIC counts a credit return offered while ``crd_ready`` is low as not
   taken. At each rise it grants each destination its buffer's free space,
   which includes every credit it had not yet returned.
#. "Every accepted message leaves the egress bus" needs a nonzero TIMEOUT for
   the message's class unless its segment fills. With TIMEOUT 0 a partial
   segment waits until more messages fill it. The message model lets any
   nonempty segment age, so it proves delivery for nonzero TIMEOUT only.

Differences from the specification
----------------------------------

The specification (Jinjali-AMQ interface, Intake and merge and Flush) was
settled after the models, from the RTL, and it differs from the pipeline
model in three rules:

* The specification registers urgency: it is found in one cycle and bars the
  class in the next. The model bars the class in the same cycle, which is why
  it needs rule 2 above. With the registered rule, a same-edge message of a
  higher-numbered producer cannot delay a message's E+5 write, and the bench
  shows every isolated message written by E+6.
* The specification counts a word as read when its read is issued in the
  same cycle as the merge decision. The model does not (rule 5), so it can
  only be later than the RTL.
* The specification keeps one round-robin pointer for each kind of pick. The
  model shares one (rule 7). Both meet the bound of four full picks.

So the model's proofs are of a design close to the RTL but not equal to it.
The bench and the latency harness hold the RTL itself to E+8 and to the
ordering rules.

What was not run
----------------

The Murphi models were not run with more than two producers, with two slices
in the message model, or with more than two messages in flight per producer,
because those sizes ran past the five-minute limit. The E+8 and E+5 bounds are
proven at these sizes only, and the bench's latency test must hold them at
full size. The transaction model was run with one seed and one NIC setting,
and it shares its reading of the rules with the pipeline model, so an error
common to both would not show. No model covers the fabric side (AHB,
events, the TIMEOUT transfer) or a fabric reset.
