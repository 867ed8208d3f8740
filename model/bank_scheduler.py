#!/usr/bin/env python3
# ============================================================================
# bank_scheduler.py    Cycle model of the payload bank scheduler
# ============================================================================

import random
import sys
from collections import deque

# ============================================================================
# Sizes
# ============================================================================

BANKS          = 16
SLOTS          = 128
SLOT_BEATS     = 32
LINE_BUFFER    = 16
WINDOW         = 16
CHANNELS       = 4
VERDICT_DELAY  = 4      # first beat at the port in c0, verdict seen in c4 + 1
READ_TO_FREE   = 3      # read request registered to bank data, then free
LAND_TO_READY  = 2      # landing registered with the write, seen by egress


def bank_of(slot, beat):
    return (slot + beat) % BANKS


# ============================================================================
# Traffic
# ============================================================================

class Message:
    def __init__(self, channel, seq, length):
        self.channel = channel
        self.seq = seq
        self.length = length
        beats = (length + 15) // 16
        self.fragments = []
        while beats > 0:
            self.fragments.append(min(beats, SLOT_BEATS))
            beats -= SLOT_BEATS
        self.slots = [None] * len(self.fragments)
        self.landed = 0
        self.ready_cycle = None


class Fragment:
    def __init__(self, message, index):
        self.message = message
        self.index = index
        self.beats = message.fragments[index]
        self.arrived = 0
        self.written = 0
        self.verdict_cycle = None
        self.accepted = None


class Beat:
    def __init__(self, fragment, number):
        self.fragment = fragment
        self.number = number
        self.buffered = None


# ============================================================================
# Ingress line
# ============================================================================

class Line:
    def __init__(self, name, stream, landing_delay):
        self.name = name
        self.stream = deque(stream)
        self.landing_delay = landing_delay
        self.current = None
        self.beat = 0
        self.input_register = None
        self.buffer = []
        self.headers = deque()
        self.tready = True
        self.stalls = 0
        self.held = 0
        self.lost = 0
        self.accepted_beats = 0
        self.first_cycle = None
        self.last_cycle = None

    def offer(self):
        if self.current is None and self.stream:
            self.current = self.stream.popleft()
            self.beat = 0
        return self.current

    def port(self, cycle):
        # one beat per cycle at the port while the source has data
        item = self.offer()
        if item is None:
            return
        if not self.tready:
            self.stalls += 1
            return
        fragment = item
        if self.beat == 0:
            fragment.port_cycle = cycle
        self.input_register = Beat(fragment, self.beat)
        self.accepted_beats += 1
        self.first_cycle = cycle if self.first_cycle is None else self.first_cycle
        self.last_cycle = cycle
        self.beat += 1
        if self.beat == fragment.beats:
            self.current = None

    def store(self, cycle):
        beat = self.input_register
        self.input_register = None
        if beat is None:
            return
        if beat.number == 0:
            self.headers.append(beat.fragment)
        if beat.fragment.accepted is False:
            return
        beat.buffered = cycle
        self.buffer.append(beat)

    def eligible(self, beat, cycle):
        fragment = beat.fragment
        return (fragment.accepted and fragment.verdict_cycle < cycle and
                beat.buffered < cycle)

    def choose(self, cycle, busy_read):
        # oldest eligible beat of each row whose bank is not read, one landing
        choices = []
        landing = False
        for row in (0, 1):
            for beat in self.buffer:
                if not self.eligible(beat, cycle):
                    continue
                fragment = beat.fragment
                slot = fragment.message.slots[fragment.index]
                bank = bank_of(slot, beat.number)
                if bank % 2 != row or busy_read & (1 << bank):
                    continue
                last = fragment.written + 1 == fragment.beats
                if last and landing:
                    continue
                landing |= last
                choices.append((beat, bank))
                break
        return choices

    def commit(self, cycle, choices):
        for beat, _ in choices:
            fragment = beat.fragment
            fragment.written += 1
            if fragment.written == fragment.beats:
                fragment.message.landed += 1
                if fragment.message.landed == len(fragment.message.fragments):
                    delay = LAND_TO_READY + self.landing_delay
                    fragment.message.ready_cycle = cycle + delay
            self.buffer.remove(beat)
        # a written beat keeps its buffer entry through the bank write cycle
        self.held = len(choices)

    def update_ready(self):
        occupied = len(self.buffer) + self.held + (1 if self.input_register else 0)
        self.tready = LINE_BUFFER - occupied >= 2


# ============================================================================
# Merge, completion loop and egress
# ============================================================================

class Reassembler:
    def __init__(self, lines, free_order, backlog=()):
        self.lines = lines
        self.free = deque(free_order)
        self.next_seq = [0] * CHANNELS
        self.seen = set()
        self.issued = deque()
        self.pipeline = deque()
        self.ready = [dict() for _ in range(CHANNELS)]
        self.egress_channel = 0
        self.reading = None
        self.read_beat = 0
        self.frees = deque()
        self.busy_read = 0
        self.read_request = None
        self.egress_beats = 0
        self.egress_bubbles = 0
        self.no_slot = 0
        self.held_cycles = 0
        self.last_issued = 1
        self.backlog_left = len(backlog)
        for message in backlog:
            self.allocate_backlog(message)

    def allocate_backlog(self, message):
        for index in range(len(message.fragments)):
            message.slots[index] = self.free.popleft()
        message.landed = len(message.fragments)
        message.ready_cycle = 0
        self.ready[message.channel][message.seq] = message

    # header classification and one issue per cycle
    def merge(self, cycle):
        candidates = []
        for number, line in enumerate(self.lines):
            while line.headers and line.headers[0].verdict_cycle is not None:
                line.headers.popleft()
            if not line.headers:
                continue
            fragment = line.headers[0]
            message = fragment.message
            key = (message.channel, message.seq, fragment.index)
            offset = message.seq - self.next_seq[message.channel]
            if offset < 0 or key in self.seen:
                self.drop(fragment, cycle)
                line.headers.popleft()
                continue
            if offset >= WINDOW:
                self.held_cycles += 1
                continue
            candidates.append((number, fragment, key))
        if not candidates:
            return
        if len(candidates) == 2 and candidates[0][2] == candidates[1][2]:
            self.drop(candidates[1][1], cycle)
            self.lines[1].headers.popleft()
            candidates = candidates[:1]
        if len(candidates) == 2 and self.last_issued == 0:
            candidates.reverse()
        number, fragment, key = candidates[0]
        self.lines[number].headers.popleft()
        self.last_issued = number
        self.seen.add(key)
        self.pipeline.append((cycle + 2, fragment))

    def drop(self, fragment, cycle):
        fragment.accepted = False
        fragment.verdict_cycle = cycle
        for line in self.lines:
            line.buffer = [beat for beat in line.buffer if beat.fragment is not fragment]
            if line.current is fragment:
                line.current = None
                # beats still at the source are discarded at the input register
                line.stream.appendleft(Skip(fragment.beats - line.beat))

    # C2: slot allocation and verdict
    def complete(self, cycle):
        while self.pipeline and self.pipeline[0][0] <= cycle:
            fragment = self.pipeline.popleft()[1]
            fragment.verdict_cycle = cycle
            if not self.free:
                self.no_slot += 1
                fragment.accepted = False
                continue
            fragment.accepted = True
            fragment.message.slots[fragment.index] = self.free.popleft()
            if fragment.index == 0:
                self.ready[fragment.message.channel][fragment.message.seq] = fragment.message

    # read one beat per cycle, next message picked ahead, round robin
    def egress(self, cycle):
        while self.frees and self.frees[0][0] <= cycle:
            self.free.append(self.frees.popleft()[1])
        self.busy_read = 0
        if self.read_request is not None:
            self.busy_read = 1 << self.read_request
        self.read_request = None

        if self.reading is None:
            for step in range(CHANNELS):
                channel = (self.egress_channel + step) % CHANNELS
                message = self.ready[channel].get(self.next_seq[channel])
                if message and message.ready_cycle is not None and message.ready_cycle <= cycle:
                    self.reading = message
                    self.read_beat = 0
                    self.egress_channel = (channel + 1) % CHANNELS
                    break
            else:
                if self.backlog_left:
                    self.egress_bubbles += 1
                return

        message = self.reading
        fragment = self.read_beat // SLOT_BEATS
        beat = self.read_beat % SLOT_BEATS
        slot = message.slots[fragment]
        self.read_request = bank_of(slot, beat)
        self.egress_beats += 1
        self.read_beat += 1
        if beat + 1 == message.fragments[fragment]:
            self.frees.append((cycle + READ_TO_FREE, slot))
        if self.read_beat == sum(message.fragments):
            if message.ready_cycle == 0:
                self.backlog_left -= 1
            del self.ready[message.channel][message.seq]
            self.next_seq[message.channel] += 1
            self.reading = None

    def idle(self):
        return (not self.pipeline and self.reading is None and
                not any(self.ready) and
                all(not line.stream and line.current is None and not line.buffer and
                    line.input_register is None for line in self.lines))


class Skip:
    # beats of a dropped fragment still to come from the source
    def __init__(self, beats):
        self.beats = beats


# ============================================================================
# One run
# ============================================================================

def run(name, stream_a, stream_b, free_order=None, backlog=(), limit=200000):
    # line B learns of a lost write a cycle later, so it lands a cycle later
    lines = [Line("A", stream_a, 0), Line("B", stream_b, 1)]
    model = Reassembler(lines, free_order or list(range(SLOTS)), backlog)
    bank_use = 0
    cycle = 0
    while cycle < limit:
        for line in lines:
            item = line.offer()
            if isinstance(item, Skip):
                item.beats -= 1
                if item.beats <= 0:
                    line.current = None
                if line.first_cycle is not None:
                    line.accepted_beats += 1
                    line.last_cycle = cycle
                continue
            line.port(cycle)

        model.complete(cycle)
        model.merge(cycle)
        model.egress(cycle)

        # both lines choose alone, line A wins a shared bank, line B retries
        first, second = (line.choose(cycle, model.busy_read) for line in lines)
        taken = 0
        for _, bank in first:
            taken |= 1 << bank
        kept = [choice for choice in second if not taken & (1 << choice[1])]
        lines[1].lost += len(second) - len(kept)
        lines[0].commit(cycle, first)
        lines[1].commit(cycle, kept)

        written = model.busy_read
        for _, bank in first + kept:
            assert not written & (1 << bank)
            written |= 1 << bank

        for line in lines:
            line.store(cycle)
            line.update_ready()

        cycle += 1
        if model.idle():
            break

    failures = []
    for line in lines:
        if line.stalls:
            failures.append(f"line {line.name} tready low for {line.stalls} cycles")
    if model.egress_bubbles:
        failures.append(f"egress lost {model.egress_bubbles} cycles while draining its backlog")
    if model.no_slot:
        failures.append(f"{model.no_slot} fragments found no slot")
    if not model.idle():
        failures.append(f"not drained after {limit} cycles")

    rates = []
    for line in lines:
        if line.first_cycle is not None:
            span = line.last_cycle - line.first_cycle + 1
            rates.append(f"{line.name} {line.accepted_beats / span:.3f}")
    verdict = "STALL" if failures else "ok"
    print(f"{name:<38} {cycle:>7} cycles   beats/cycle {'  '.join(rates):<22}"
          f" B lost {lines[1].lost:>5}   egress {model.egress_beats:>6}   {verdict}")
    for failure in failures:
        print(f"    {failure}")
    return not failures


# ============================================================================
# Patterns
# ============================================================================

def feed(channel, lengths, first=0):
    messages = [Message(channel, first + n, length) for n, length in enumerate(lengths)]
    return messages


def fragments(messages):
    return [Fragment(m, i) for m in messages for i in range(len(m.fragments))]


def copies(messages):
    # each line carries its own copy of every fragment
    return fragments(messages), fragments(messages)


def pattern_r8():
    backlog = feed(0, [64] * 32)
    a = fragments(feed(1, [8192] * 2))
    b = fragments(feed(2, [8192] * 2))
    return run("R8 backlog drain, 8192 B landing", a, b, backlog=backlog)


def pattern_r9():
    ok = True
    orders = {"in order": list(range(SLOTS))}
    rng = random.Random(9)
    shuffled = list(range(SLOTS))
    rng.shuffle(shuffled)
    orders["shuffled"] = shuffled
    for stride in (1, 2, 3, 4, 5, 8, 16):
        orders[f"bank repeats every {stride}"] = sorted(
            range(SLOTS), key=lambda s: ((s // BANKS) // stride, (s // BANKS) % stride, s % BANKS))
    for label, order in orders.items():
        messages = feed(0, [16] * 2000)
        a, _ = copies(messages)
        ok &= run(f"R9 16 B one line, {label}", a, [], free_order=order)
    return ok


def pattern_r10():
    ok = True
    for offset in (1, 3, 20):
        messages = feed(0, [16] * 2000)
        a, b = copies(messages)
        b = [Skip(offset)] + b
        ok &= run(f"R10 16 B both lines, B {offset} behind", a, b)
    return ok


def pattern_workload():
    rng = random.Random(2024)
    choices = [16, 16, 48, 64, 64, 128, 256, 512, 1024, 2000, 4096, 8192]
    sequence = [0] * CHANNELS
    messages = []
    for _ in range(1500):
        channel = rng.randrange(CHANNELS)
        messages.append(Message(channel, sequence[channel], rng.choice(choices)))
        sequence[channel] += 1
    ok = True
    for skew, loss in ((0, 0.0), (7, 0.0), (100, 0.0), (37, 0.02)):
        a = fragments(messages)
        b = fragments(messages)
        if loss:
            # the leading line loses some fragments, the other line fills in
            lossy = random.Random(loss)
            a = [f if lossy.random() >= loss else Skip(f.beats) for f in a]
        b = [Skip(skew)] + b if skew else b
        for message in messages:
            message.slots = [None] * len(message.fragments)
            message.landed = 0
            message.ready_cycle = None
        ok &= run(f"workload, B skew {skew}, loss {loss}", a, b)
    return ok


def main():
    patterns = {"r8": pattern_r8, "r9": pattern_r9, "r10": pattern_r10,
                "workload": pattern_workload}
    chosen = sys.argv[1:] or list(patterns)
    ok = True
    for name in chosen:
        ok &= patterns[name]()
    print("scheduler: one beat per cycle on every pattern" if ok else "scheduler: STALL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
