#!/usr/bin/env python3
"""Cycle-level transaction model of the Jinjali-AMQ at the level of messages."""

import argparse
import random
import sys
import time
from collections import deque

PRODUCERS = 8
SLICES = 4
LOCAL_DESTS = 16
CLASSES = 4
SEGMENTS = LOCAL_DESTS * CLASSES
SEGMENT_WORDS = 16
INGRESS_DEPTH = 3
STAGE_SLOTS = 8
STREAMS = 2
FULL_BOUND = 4
AGE_CHECK_PERIOD = 64
TIMEOUT_RESET = 1024
CREDIT_MAX = 255
CREDIT_RETURN_MAX = 31
DRAIN_LIMIT = 20000


class Message:
    __slots__ = ("producer", "sequence", "slice", "seg", "accept")

    def __init__(self, producer, sequence, slice_index, seg, accept):
        self.producer = producer
        self.sequence = sequence
        self.slice = slice_index
        self.seg = seg
        self.accept = accept


class Scoreboard:
    """Every accepted message leaves once, in order per producer, destination and class."""

    def __init__(self):
        self.outstanding = set()
        self.last = {}

    def accept(self, msg):
        self.outstanding.add((msg.producer, msg.sequence))

    def egress(self, msg, lane, dest):
        key = (msg.producer, msg.sequence)
        assert key in self.outstanding, f"message {key} left twice or was never accepted"
        self.outstanding.remove(key)
        assert msg.slice == lane and (msg.seg & 15) == dest, f"message {key} on the wrong destination"
        stream = (msg.producer, msg.slice, msg.seg)
        assert self.last.get(stream, -1) < msg.sequence, f"message {key} passed an older one of its stream"
        self.last[stream] = msg.sequence


def seg_class(seg):
    return seg >> 4


class Stream:
    __slots__ = ("seg", "words", "next", "opened")

    def __init__(self, seg, words, opened):
        self.seg = seg
        self.words = words
        self.next = 0
        self.opened = opened


class Slice:
    def __init__(self, intake_depth, timeout, streams):
        self.intake_depth = intake_depth
        self.timeout = timeout

        # intake entries, oldest first: (edge, producer, message)
        self.intake = []
        self.input_register = []
        self.m = None

        self.count = [0] * SEGMENTS
        self.words = [[None] * SEGMENT_WORDS for _ in range(SEGMENTS)]
        self.age_start = [None] * SEGMENTS
        self.aged = [False] * SEGMENTS
        self.full = set()
        self.aged_set = set()

        self.picked = None
        self.picked_by_age = False
        self.last_pick = SEGMENTS - 1
        self.full_run = 0
        self.streams = [None] * streams
        self.slot_credit = STAGE_SLOTS

        # flush words on their way to the lane, two cycles
        self.flush_pipe = deque([None, None])
        self.pop = [0] * PRODUCERS
        self.fl_credit = 0

        self.opens = 0
        self.aged_opens = 0
        self.overflow_cycles = 0

    def step(self, edge, writes):
        m = self.m
        m_seg = m.seg if m is not None else None

        # merge candidates on the registered state
        seen = set()
        first_flags = []
        for entry_edge, producer, msg in self.intake:
            key = (producer, msg.seg)
            first_flags.append(key not in seen)
            seen.add(key)

        def write_address(seg):
            return self.count[seg] + (1 if seg == m_seg else 0)

        def word_read(seg, stream):
            if stream is None:
                return True
            address = write_address(seg)
            return address < stream.next or address >= len(stream.words)

        urgent = set()
        open_by_seg = {s.seg: s for s in self.streams if s is not None}
        for (entry_edge, producer, msg), first in zip(self.intake, first_flags):
            seg = msg.seg
            stream = open_by_seg.get(seg)
            if stream is None or not first or seg == self.picked:
                continue
            if write_address(seg) >= SEGMENT_WORDS:
                continue
            if not word_read(seg, stream):
                urgent.add(seg)
        urgent_classes = {seg_class(seg) for seg in urgent}

        take = None
        waits_on_full = False
        for position, ((entry_edge, producer, msg), first) in enumerate(zip(self.intake, first_flags)):
            seg = msg.seg
            if not first:
                continue
            if write_address(seg) >= SEGMENT_WORDS:
                waits_on_full = True
                continue
            if seg == self.picked:
                continue
            if not word_read(seg, open_by_seg.get(seg)):
                continue
            if seg_class(seg) in urgent_classes:
                continue
            if take is None:
                take = position
        if waits_on_full:
            self.overflow_cycles += 1

        open_now = self.picked is not None and self.picked != m_seg

        read_stream = None
        for stream in self.streams:
            if stream is None:
                continue
            if m is not None and seg_class(stream.seg) == seg_class(m_seg):
                continue
            if read_stream is None:
                read_stream = stream
            elif (stream.seg in urgent) and (read_stream.seg not in urgent):
                read_stream = stream
            elif ((stream.seg in urgent) == (read_stream.seg in urgent)) and stream.opened < read_stream.opened:
                read_stream = stream

        pick = None
        pick_by_age = False
        if self.picked is None and self.slot_credit > 0 and None in self.streams:
            open_classes = {seg_class(s.seg) for s in self.streams if s is not None}
            full = [seg for seg in self.full if seg_class(seg) not in open_classes and seg not in open_by_seg]
            aged = [seg for seg in self.aged_set
                    if seg not in self.full and seg_class(seg) not in open_classes and seg not in open_by_seg]
            if aged and (not full or self.full_run >= FULL_BOUND):
                pool = aged
                pick_by_age = True
            else:
                pool = full
            if pool:
                start = self.last_pick + 1
                pick = min(pool, key=lambda seg: (seg - start) % SEGMENTS)
                if pick_by_age:
                    self.full_run = 0
                elif aged:
                    self.full_run = min(self.full_run + 1, FULL_BOUND)
                else:
                    self.full_run = 0

        # append from M
        if m is not None:
            seg = m_seg
            address = self.count[seg]
            assert address < SEGMENT_WORDS, "append to a full segment"
            stream = open_by_seg.get(seg)
            if stream is not None:
                assert address < stream.next or address >= len(stream.words), "unread word overwritten"
            self.words[seg][address] = m
            self.count[seg] = address + 1
            if address + 1 == SEGMENT_WORDS:
                self.full.add(seg)
            if self.age_start[seg] is None:
                self.age_start[seg] = edge
            writes.append((m.accept, edge - m.accept))

        # flush read, seen at the lane two cycles later
        word = None
        if read_stream is not None:
            msg = read_stream.words[read_stream.next]
            first = read_stream.next == 0
            read_stream.next += 1
            last = read_stream.next == len(read_stream.words)
            word = (self.streams.index(read_stream), msg, first, last, read_stream.seg)
            if last:
                self.streams[self.streams.index(read_stream)] = None
        self.flush_pipe.append(word)
        lane_word = self.flush_pipe.popleft()

        # open the picked segment
        if open_now:
            seg = self.picked
            length = self.count[seg]
            assert length > 0
            index = self.streams.index(None)
            self.streams[index] = Stream(seg, self.words[seg][:length], edge)
            self.words[seg] = [None] * SEGMENT_WORDS
            self.count[seg] = 0
            self.full.discard(seg)
            self.age_start[seg] = None
            self.aged[seg] = False
            self.aged_set.discard(seg)
            self.slot_credit -= 1
            self.opens += 1
            if self.picked_by_age:
                self.aged_opens += 1
            self.picked = None

        if pick is not None:
            self.picked = pick
            self.picked_by_age = pick_by_age
            self.last_pick = pick

        # age check, one segment per cycle so that each is seen every 64 cycles
        seg = edge % AGE_CHECK_PERIOD
        start = self.age_start[seg]
        limit = self.timeout[seg_class(seg)]
        if start is not None and limit != 0 and edge - start >= limit and not self.aged[seg]:
            self.aged[seg] = True
            self.aged_set.add(seg)

        # slot credit back from the lane
        self.slot_credit += self.fl_credit
        assert self.slot_credit <= STAGE_SLOTS, "fl_credit beyond the slot count"

        # merge into M, then take the new intake entries
        self.pop = [0] * PRODUCERS
        if take is not None:
            entry_edge, producer, msg = self.intake.pop(take)
            self.m = msg
            self.pop[producer] = 1
        else:
            self.m = None
        for producer, msg in self.input_register:
            self.intake.append((edge, producer, msg))
            held = sum(1 for entry in self.intake if entry[1] == producer)
            assert held <= self.intake_depth, "intake entry without a credit"
        return lane_word


class Lane:
    def __init__(self, index, nic, scoreboard):
        self.index = index
        self.nic = nic
        self.scoreboard = scoreboard
        self.slots = [None] * STAGE_SLOTS
        self.stream_slot = [None] * STREAMS
        self.queue = deque()
        self.credit = [0] * LOCAL_DESTS
        self.fl_credit = 0
        self.words_sent = 0

    def step(self, edge, word):
        # egress from the head of the queue
        self.fl_credit = 0
        if self.queue:
            slot_index = self.queue[0]
            slot = self.slots[slot_index]
            dest = slot["dest"]
            if self.credit[dest] > 0:
                self.credit[dest] -= 1
                self.scoreboard.egress(slot["words"][slot["sent"]], self.index, dest)
                slot["sent"] += 1
                self.words_sent += 1
                self.nic.receive(edge, self.index * LOCAL_DESTS + dest)
                if slot["sent"] == len(slot["words"]):
                    self.slots[slot_index] = None
                    self.queue.popleft()
                    self.fl_credit = 1

        # flush word into its stream's slot
        if word is not None:
            stream, msg, first, last, seg = word
            if first:
                free = [i for i, slot in enumerate(self.slots) if slot is None]
                assert free, "first flush word with no free staging slot"
                self.slots[free[0]] = {"dest": seg & 15, "words": [], "sent": 0}
                self.stream_slot[stream] = free[0]
            slot_index = self.stream_slot[stream]
            self.slots[slot_index]["words"].append(msg)
            if last:
                self.queue.append(slot_index)
                self.stream_slot[stream] = None


class Nic:
    """Transmit buffers that drain after a fixed delay and return credits on one port."""

    def __init__(self, credits, delay):
        self.credits = credits
        self.delay = delay
        self.draining = deque()
        self.owed = [credits] * (SLICES * LOCAL_DESTS)
        self.next_dest = 0

    def receive(self, edge, dest):
        self.draining.append((edge + self.delay, dest))

    def step(self, edge, lanes):
        while self.draining and self.draining[0][0] <= edge:
            self.owed[self.draining.popleft()[1]] += 1

        # one return per cycle, round robin over destinations
        total = len(self.owed)
        for offset in range(total):
            dest = (self.next_dest + offset) % total
            if self.owed[dest]:
                count = min(self.owed[dest], CREDIT_RETURN_MAX)
                self.owed[dest] -= count
                lane = lanes[dest // LOCAL_DESTS]
                value = lane.credit[dest % LOCAL_DESTS] + count
                assert value <= CREDIT_MAX, "credit counter overflow"
                lane.credit[dest % LOCAL_DESTS] = value
                self.next_dest = (dest + 1) % total
                break


def run(intake_depth, load, cycles, warmup, seed, nic_credits, nic_delay, streams):
    rng = random.Random(seed)
    timeout = [TIMEOUT_RESET] * CLASSES
    slices = [Slice(intake_depth, timeout, streams) for _ in range(SLICES)]
    nic = Nic(nic_credits, nic_delay)
    scoreboard = Scoreboard()
    lanes = [Lane(s, nic, scoreboard) for s in range(SLICES)]

    ingress = [deque() for _ in range(PRODUCERS)]
    credit = [[intake_depth] * SLICES for _ in range(PRODUCERS)]
    register_b = [None] * PRODUCERS
    source = [0] * PRODUCERS
    sequence = [0] * PRODUCERS

    # measure after the warm-up, then stop the producers and drain
    accepted = 0
    offered = 0
    writes = []
    words_at_warmup = 0
    words = opens = aged_opens = overflow_cycles = backlog = 0
    measured_accepted = measured_offered = 0
    end = warmup + cycles
    edge = 0
    while edge < end or scoreboard.outstanding:
        edge += 1
        assert edge < end + DRAIN_LIMIT, f"{len(scoreboard.outstanding)} messages never left"
        if edge == warmup + 1:
            accepted = 0
            offered = 0
            words_at_warmup = sum(lane.words_sent for lane in lanes)
            for s in slices:
                s.opens = s.aged_opens = s.overflow_cycles = 0
        if edge == end + 1:
            words = sum(lane.words_sent for lane in lanes) - words_at_warmup
            opens = sum(s.opens for s in slices)
            aged_opens = sum(s.aged_opens for s in slices)
            overflow_cycles = sum(s.overflow_cycles for s in slices)
            measured_accepted = accepted
            measured_offered = offered
            backlog = sum(source)
            source = [0] * PRODUCERS

        pop_flops = [[slices[s].pop[p] for s in range(SLICES)] for p in range(PRODUCERS)]

        # NIC credit returns and egress
        nic.step(edge, lanes)
        lane_words = [slices[s].step(edge, writes) for s in range(SLICES)]
        for s in range(SLICES):
            lanes[s].step(edge, lane_words[s])
            slices[s].fl_credit = lanes[s].fl_credit

        # register B to the slice input registers
        for s in range(SLICES):
            slices[s].input_register = [(p, register_b[p]) for p in range(PRODUCERS)
                                        if register_b[p] is not None and register_b[p].slice == s]

        # new messages at the tiles, exactly load per cycle on average
        arrivals = int(edge * load) - int((edge - 1) * load)
        offering = set(rng.sample(range(PRODUCERS), min(arrivals, PRODUCERS)))

        # ingress to register B, oldest movable message first
        for p in range(PRODUCERS):
            register_b[p] = None
            buffer = ingress[p]
            ready = len(buffer) < INGRESS_DEPTH
            for position, msg in enumerate(buffer):
                if credit[p][msg.slice] > 0:
                    credit[p][msg.slice] -= 1
                    register_b[p] = msg
                    del buffer[position]
                    break
            for s in range(SLICES):
                credit[p][s] += pop_flops[p][s]
                assert credit[p][s] <= intake_depth

            # producer pins, register A
            if edge <= end and (load >= PRODUCERS or p in offering):
                source[p] += 1
                offered += 1
            if source[p] and ready:
                dest = rng.randrange(SLICES * LOCAL_DESTS)
                handler_class = rng.randrange(CLASSES)
                seg = handler_class * LOCAL_DESTS + (dest & 15)
                msg = Message(p, sequence[p], dest >> 4, seg, edge)
                sequence[p] += 1
                scoreboard.accept(msg)
                buffer.append(msg)
                source[p] -= 1
                accepted += 1

    latencies = sorted(latency for accept, latency in writes if warmup < accept <= end)
    count = len(latencies)
    assert count == measured_accepted

    def percentile(fraction):
        return latencies[min(count - 1, int(fraction * count))]

    return {
        "offered": measured_offered / cycles,
        "accepted": measured_accepted / cycles,
        "egress": words / cycles,
        "mean": sum(latencies) / count,
        "p50": percentile(0.50),
        "p90": percentile(0.90),
        "p99": percentile(0.99),
        "p999": percentile(0.999),
        "max": latencies[-1],
        "backlog": backlog,
        "drain": edge - end,
        "aged": 100.0 * aged_opens / max(opens, 1),
        "overflow": 100.0 * overflow_cycles / (SLICES * cycles),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--warmup", type=int, default=10000)
    parser.add_argument("--depths", default="2,3,4")
    parser.add_argument("--loads", default="3.5,8")
    parser.add_argument("--nic-credits", type=int, default=32)
    parser.add_argument("--nic-delay", type=int, default=16)
    parser.add_argument("--target", type=float, default=3.5)
    parser.add_argument("--streams", type=int, default=STREAMS,
                        help="open flush segments per slice; 1 leaves idle cycles between segments")
    args = parser.parse_args()

    depths = [int(x) for x in args.depths.split(",")]
    loads = [float(x) for x in args.loads.split(",")]
    print(f"seed {args.seed}, {args.cycles} cycles after {args.warmup} of warm-up, "
          f"TIMEOUT {TIMEOUT_RESET}, NIC {args.nic_credits} credits per destination "
          f"returned {args.nic_delay} cycles after each word")
    print("rates in messages per cycle, latency in cycles from the accepting edge E to the SRAM write,")
    print("aged is the share of segments flushed by age, ovf the share of slice cycles with evt_overflow")
    header = (f"{'depth':>5} {'load':>5} {'offered':>7} {'accepted':>8} {'egress':>7} {'mean':>6} {'p50':>4} "
              f"{'p90':>4} {'p99':>4} {'p99.9':>5} {'max':>5} {'backlog':>7} {'aged':>6} {'ovf':>6} {'time':>5}")
    print(header)
    print("-" * len(header))
    short = []
    for depth in depths:
        for load in loads:
            started = time.time()
            r = run(depth, load, args.cycles, args.warmup, args.seed, args.nic_credits, args.nic_delay,
                    args.streams)
            name = "sat" if load >= PRODUCERS else f"{load:.2f}"
            offered = "-" if load >= PRODUCERS else f"{r['offered']:.3f}"
            backlog = "-" if load >= PRODUCERS else r["backlog"]
            print(f"{depth:>5} {name:>5} {offered:>7} {r['accepted']:>8.3f} {r['egress']:>7.3f} {r['mean']:>6.1f} "
                  f"{r['p50']:>4} {r['p90']:>4} {r['p99']:>4} {r['p999']:>5} {r['max']:>5} {backlog:>7} "
                  f"{r['aged']:>5.1f}% {r['overflow']:>5.1f}% {time.time() - started:>4.0f}s", flush=True)
            if load >= PRODUCERS and r["accepted"] < args.target:
                short.append(f"INTAKE_DEPTH {depth} saturated")
            if load < PRODUCERS and r["accepted"] < 0.99 * r["offered"]:
                short.append(f"INTAKE_DEPTH {depth} at {load}")
    if short:
        print(f"FAIL rate below {args.target} or below the offered load: {', '.join(short)}")
        return 1
    print(f"PASS at least {args.target} sustained and every offered load accepted, for every INTAKE_DEPTH")
    return 0


if __name__ == "__main__":
    sys.exit(main())
