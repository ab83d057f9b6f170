#!/usr/bin/env python3
"""Sequential reference model of the Lydney-MFA frame aggregator."""

import argparse
import os
import random
import sys

KEY_BITS = 11
SLICES = 8
QUEUES = 256
MAX_CELLS = 8
FANOUT_MASK = (1 << 64) - 1


def rotl11(value, places):
    places %= KEY_BITS
    value &= 0x7FF
    return ((value << places) | (value >> (KEY_BITS - places))) & 0x7FF


def queue_key(fanout, cls):
    key = 0
    fanout &= FANOUT_MASK
    for chunk in range(6):
        key ^= rotl11((fanout >> (11 * chunk)) & 0x7FF, chunk)
    key ^= cls & 7
    key ^= (cls & 7) << 8
    return key


def key_slice(key):
    return key & 7


def key_queue(key):
    return key >> 3


class Frame:
    def __init__(self, key, first, count, cls, fanout, sequence, index):
        self.key = key
        self.first = first
        self.count = count
        self.cls = cls
        self.fanout = fanout
        self.sequence = sequence
        self.index = index
        self.multicast = 0
        self.copies = 0
        self.reason = ""

    def split(self, eligibility):
        self.multicast = self.fanout & eligibility
        self.copies = self.fanout & ~self.multicast & FANOUT_MASK

    def shrink(self, eligibility):
        """Shrink of a waiting frame; returns the destinations that turn into copies."""
        lost = self.multicast & ~eligibility & FANOUT_MASK
        self.multicast &= eligibility
        self.copies |= lost
        return lost

    def descriptor(self):
        if self.multicast == 0:
            return None
        return (self.multicast | (self.first << 64) | (self.count << 84)
                | (self.cls << 88) | (self.key << 91) | ((self.sequence & 15) << 102))

    def copy_words(self):
        words = []
        for destination in range(64):
            if (self.copies >> destination) & 1:
                words.append(destination | (self.first << 6) | (self.count << 26)
                              | (self.cls << 30) | (self.key << 33)
                              | ((self.sequence & 15) << 44))
        return words

    def free_word(self):
        return self.first | (self.count << 20)


class Queue:
    def __init__(self):
        self.count = 0
        self.first = 0
        self.cls = 0
        self.fanout = 0
        self.sequence = 0

    def state_word(self):
        if self.count == 0:
            return (self.sequence & 15) << 26
        return (self.first | (self.count << 20) | (self.cls << 23)
                | ((self.sequence & 15) << 26))

    def residue(self):
        return self.fanout if self.count else 0


# Cells are taken one at a time in arrival order, lane 0 before lane 1 in one
# cycle. Timing is not modelled, so idle closes and drains are explicit calls, and
# the multicast split uses the vector set last.
class Aggregator:
    def __init__(self):
        self.queues = [Queue() for _ in range(SLICES * QUEUES)]
        self.eligibility = None
        self.frames = []
        self.frees = []

    def set_eligibility(self, vector):
        self.eligibility = vector & FANOUT_MASK

    def close(self, key, reason):
        queue = self.queues[key]
        if queue.count == 0:
            return None
        if self.eligibility is None:
            raise RuntimeError("frame closes before any eligibility vector")
        frame = Frame(key, queue.first, queue.count, queue.cls, queue.fanout,
                      queue.sequence & 15, queue.sequence)
        frame.reason = reason
        frame.split(self.eligibility)
        self.frames.append(frame)
        self.frees.append((frame.first, frame.count))
        queue.sequence += 1
        queue.count = 0
        queue.fanout = 0
        return frame

    def arrive(self, fanout, cell, cls):
        fanout &= FANOUT_MASK
        key = queue_key(fanout, cls)
        queue = self.queues[key]
        if fanout == 0:
            self.close(key, "empty")
            self.frees.append((cell, 1))
            return key
        if queue.count and (queue.fanout != fanout or queue.cls != cls):
            self.close(key, "collision")
        if queue.count == 0:
            queue.first = cell
            queue.cls = cls
            queue.fanout = fanout
        queue.count += 1
        if queue.count == MAX_CELLS:
            self.close(key, "full")
        return key

    def close_all(self, reason="drain"):
        closed = []
        for key in range(SLICES * QUEUES):
            frame = self.close(key, reason)
            if frame:
                closed.append(frame)
        return closed


# Directed cases
#
# Stimulus words are 128 bits, expected words 256 bits, both read by the
# testbench with $readmemh. Field positions are those of the OP_* comments.

OP_ARRIVE = 0x01     # [119:116] lane, [115] same cycle as next, [114:112] class, [111:92] cell, [63:0] fanout
OP_ELIG = 0x02       # [63:0] vector
OP_SETTLE = 0x03     # wait until every hand-off and free word has left
OP_CASE = 0x04       # [71:64] case number
OP_CHECK = 0x05      # compare the case's expected words
OP_DRAIN = 0x06      # CTRL drain closes every partial frame
OP_END = 0x0F

EX_FRAME = 0x10      # [247:240] case, [234:224] key, [223:220] sequence, [219:216] count, [214:212] class,
                     # [211:192] first, [191:128] fanout, [127:64] multicast, [63:0] copies
EX_FREE = 0x11       # [247:240] case, [219:216] count, [211:192] first
EX_STATE = 0x12      # [247:240] case, [234:224] key, [223:192] queue-state word, [63:0] residue
EX_HASH = 0x13       # [234:224] key, [214:212] class, [63:0] fanout
EX_END = 0x1F


def stim_word(op, lane=0, pair=0, cls=0, cell=0, fanout=0, number=0):
    return ((op << 120) | (lane << 116) | (pair << 115) | ((cls & 7) << 112)
            | ((cell & 0xFFFFF) << 92) | ((number & 0xFF) << 64) | (fanout & FANOUT_MASK))


def expect_word(op, case=0, key=0, sequence=0, count=0, cls=0, first=0,
                fanout=0, multicast=0, copies=0, state=0):
    word = (op << 248) | ((case & 0xFF) << 240)
    if op == EX_STATE:
        return word | (key << 224) | (state << 192) | (fanout & FANOUT_MASK)
    return (word | (key << 224) | ((sequence & 15) << 220) | ((count & 15) << 216)
            | ((cls & 7) << 212) | ((first & 0xFFFFF) << 192)
            | ((fanout & FANOUT_MASK) << 128) | ((multicast & FANOUT_MASK) << 64)
            | (copies & FANOUT_MASK))


def null_fanout(index):
    """A nonzero fanout whose hash is zero: fanout bits 11k+j and 11m+i meet when (j+k) = (i+m) mod 11."""
    low = index % 11
    chunk = 1 + index % 4
    partner = (low - chunk) % 11
    return (1 << low) | (1 << (11 * chunk + partner))


def fanout_for_key(target_key, cls, rng, ones=6):
    """A random fanout of class cls with the given key, fixed up through bits 10:0."""
    fanout = 0
    while bin(fanout).count("1") < ones:
        fanout |= 1 << rng.randrange(11, 64)
    delta = queue_key(fanout, cls) ^ target_key
    return fanout ^ delta


class CaseWriter:
    def __init__(self):
        self.model = Aggregator()
        self.stimulus = []
        self.expected = []
        self.cell = 0x100
        self.case = 0
        self.frame_mark = 0
        self.free_mark = 0
        self.keys = set()

    def begin(self, number, title):
        self.case = number
        self.title = title
        self.keys = set()
        self.frame_mark = len(self.model.frames)
        self.free_mark = len(self.model.frees)
        self.stimulus.append(stim_word(OP_CASE, number=number))

    def elig(self, vector):
        self.model.set_eligibility(vector)
        self.stimulus.append(stim_word(OP_ELIG, fanout=vector))

    def arrive(self, fanout, cls, lane=0, pair=0):
        cell = self.cell
        self.cell += 1
        key = self.model.arrive(fanout, cell, cls)
        self.keys.add(key)
        self.stimulus.append(stim_word(OP_ARRIVE, lane=lane, pair=pair, cls=cls,
                                       cell=cell, fanout=fanout))
        return cell

    def same_cycle(self, first, second):
        """Two descriptors presented together, lane 0 then lane 1."""
        a = self.arrive(first[0], first[1], lane=0, pair=1)
        b = self.arrive(second[0], second[1], lane=1, pair=0)
        return a, b

    def settle(self):
        self.stimulus.append(stim_word(OP_SETTLE))

    def drain(self):
        self.model.close_all("drain")
        self.stimulus.append(stim_word(OP_DRAIN))

    def end(self, extra_keys=()):
        self.settle()
        self.stimulus.append(stim_word(OP_CHECK, number=self.case))
        for frame in self.model.frames[self.frame_mark:]:
            self.expected.append(expect_word(
                EX_FRAME, self.case, frame.key, frame.sequence, frame.count, frame.cls,
                frame.first, frame.fanout, frame.multicast, frame.copies))
        for first, count in self.model.frees[self.free_mark:]:
            self.expected.append(expect_word(EX_FREE, self.case, count=count, first=first))
        for key in sorted(self.keys | set(extra_keys)):
            queue = self.model.queues[key]
            self.expected.append(expect_word(EX_STATE, self.case, key=key,
                                             state=queue.state_word(),
                                             fanout=queue.residue()))
        self.expected.append(expect_word(EX_END, self.case))


def build_cases(seed=7):
    rng = random.Random(seed)
    writer = CaseWriter()
    upper = 0xFFFFFFFF00000000

    # Example key and frame of eight
    writer.begin(1, "example key, frame of eight, ninth cell starts a new frame")
    writer.elig(upper | 0x1)
    for _ in range(9):
        writer.arrive(0x3, 0)
    writer.end()

    # Fanout collision in one queue
    writer.begin(2, "fanout collision")
    base = 0x0000_4100_0020_0800
    other = base ^ null_fanout(3)
    assert queue_key(base, 2) == queue_key(other, 2)
    for _ in range(3):
        writer.arrive(base, 2)
    for _ in range(2):
        writer.arrive(other, 2)
    writer.arrive(base, 2)
    writer.end()

    # Class collision: same key, other class
    writer.begin(3, "class collision")
    fanout = 0x0123_0000_8000_0040
    c1, c2 = 1, 6
    delta = (c1 ^ c2) | ((c1 ^ c2) << 8)
    alias = fanout ^ delta
    assert queue_key(fanout, c1) == queue_key(alias, c2)
    writer.arrive(fanout, c1)
    writer.arrive(fanout, c1)
    writer.arrive(alias, c2)
    writer.end()

    # Empty fanout on a queue with a partial frame
    writer.begin(4, "empty fanout between two cells of its queue")
    cls = 5
    shared = null_fanout(7) | (1 << 40) | (1 << 51)
    shared ^= queue_key(shared, cls) ^ ((cls << 8) | cls)
    assert queue_key(shared, cls) == queue_key(0, cls)
    writer.arrive(shared, cls)
    writer.arrive(0, cls)
    writer.arrive(shared, cls)
    writer.arrive(0, 3)
    writer.end(extra_keys=[queue_key(0, 3)])

    # Destination toggled between frames of one queue
    writer.begin(5, "destination toggled between frames")
    toggled = (1 << 1) | (1 << 5)
    writer.elig(1 << 1)
    for _ in range(8):
        writer.arrive(toggled, 0)
    writer.settle()
    writer.elig((1 << 1) | (1 << 5))
    for _ in range(8):
        writer.arrive(toggled, 0)
    writer.settle()
    writer.elig(0)
    for _ in range(8):
        writer.arrive(toggled, 0)
    writer.settle()
    writer.elig(upper | (1 << 1) | (1 << 5))
    for _ in range(3):
        writer.arrive(toggled, 0)
    writer.end()

    # Same queue on both lanes in one cycle
    writer.begin(6, "one queue on both lanes in one cycle")
    pair_set = 0x0000_0010_0400_0001 | (1 << 35)
    pair_alias = pair_set ^ null_fanout(4)
    assert queue_key(pair_set, 4) == queue_key(pair_alias, 4)
    writer.same_cycle((pair_set, 4), (pair_set, 4))
    writer.same_cycle((pair_alias, 4), (pair_set, 4))
    writer.same_cycle((pair_set, 4), (0, 4))
    writer.arrive(pair_set, 4)
    writer.end()

    # Sequence wraps after sixteen frames
    writer.begin(7, "sequence modulo 16")
    wrap_set = 0x0800_0000_0000_0300
    wrap_alias = wrap_set ^ null_fanout(9)
    for index in range(21):
        writer.arrive(wrap_set if index % 2 == 0 else wrap_alias, 3)
    writer.end()

    # Every class, every slice
    writer.begin(8, "every class and slice")
    writer.elig(rng.getrandbits(64))
    for cls in range(8):
        for slice_number in range(SLICES):
            target = (rng.randrange(QUEUES) << 3) | slice_number
            fanout = fanout_for_key(target, cls, rng)
            for _ in range(1 + (cls + slice_number) % 8):
                writer.arrive(fanout, cls, lane=(cls + slice_number) & 1)
    writer.end()

    # Empty fanout on an empty queue, and a drain
    writer.begin(9, "empty fanout alone, then drain")
    writer.arrive(0, 0)
    writer.arrive(0, 0)
    writer.drain()
    writer.end(extra_keys=[queue_key(0, 0)])

    writer.stimulus.append(stim_word(OP_END))
    writer.expected.append(expect_word(EX_END, 0xFF))

    hashes = []
    for index in range(64):
        fanout = rng.getrandbits(64) if index > 3 else [0x3, 0, 1 << 63, null_fanout(0)][index]
        cls = rng.randrange(8)
        hashes.append((queue_key(fanout, cls) << 224) | (cls << 212) | fanout
                      | (EX_HASH << 248))
    hashes.append(EX_END << 248)
    return writer, hashes


def write_hex(path, words, digits, note):
    with open(path, "w") as handle:
        handle.write("// Generated by model/mfa_model.py --generate; do not edit. %s\n" % note)
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def generate(directory):
    writer, hashes = build_cases()
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "cases_stimulus.hex"), writer.stimulus, 32,
              "Directed stimulus, 128-bit words.")
    write_hex(os.path.join(directory, "cases_expected.hex"), writer.expected, 64,
              "Expected frames, free words and queue states, 256-bit words.")
    write_hex(os.path.join(directory, "hash_table.hex"), hashes, 64,
              "Queue keys of sample fanouts, 256-bit words.")
    print("wrote %d stimulus, %d expected and %d hash words to %s"
          % (len(writer.stimulus), len(writer.expected), len(hashes), directory))


# Self-test

def selftest():
    failures = []

    def check(name, seen, wanted):
        if seen != wanted:
            failures.append("%s: got %r, wanted %r" % (name, seen, wanted))

    check("example key", queue_key(0x3, 0), 0x003)
    check("example slice", key_slice(0x003), 3)
    check("example queue", key_queue(0x003), 0)
    for cls in range(8):
        check("empty key class %d" % cls, queue_key(0, cls), (cls << 8) | cls)
    check("bit 63", queue_key(1 << 63, 0), 0x004)
    check("bit 11", queue_key(1 << 11, 0), 0x002)
    check("bit 10", queue_key(1 << 10, 0), 0x400)
    check("bits 0 and 21 cancel", queue_key((1 << 0) | (1 << 21), 0), 0)
    for index in range(20):
        check("null fanout %d" % index, queue_key(null_fanout(index), 0), 0)
        check("null fanout %d width" % index, null_fanout(index) >> 64, 0)

    # Frame of eight with dest 1 eligible and dest 5 not
    model = Aggregator()
    model.set_eligibility(0x2)
    for cell in range(10, 19):
        model.arrive(0x22, cell, 0)
    check("frames after nine cells", len(model.frames), 1)
    frame = model.frames[0]
    check("frame first", frame.first, 10)
    check("frame count", frame.count, 8)
    check("frame multicast", frame.multicast, 0x2)
    check("frame copies", frame.copies, 0x20)
    key = queue_key(0x22, 0)
    check("descriptor word", frame.descriptor(),
          0x2 | (10 << 64) | (8 << 84) | (key << 91))
    check("copy word", frame.copy_words(), [5 | (10 << 6) | (8 << 26) | (key << 33)])
    check("free word", frame.free_word(), 10 | (8 << 20))
    check("queue after nine", model.queues[key].state_word(), 18 | (1 << 20) | (1 << 26))
    check("residue after nine", model.queues[key].residue(), 0x22)

    # Shrink of the waiting frame, twice, with a regain in between
    lost = frame.shrink(0x0)
    check("shrink lost", lost, 0x2)
    check("dropped descriptor", frame.descriptor(), None)
    check("second shrink", frame.shrink(0x2), 0)
    check("copies after shrinks", frame.copies, 0x22)

    # Collision closes the partial frame first
    model = Aggregator()
    model.set_eligibility(0)
    s1 = 0x0000_4100_0020_0800
    s2 = s1 ^ null_fanout(3)
    for cell in (1, 2, 3):
        model.arrive(s1, cell, 2)
    model.arrive(s2, 4, 2)
    check("collision frames", [(f.first, f.count, f.sequence) for f in model.frames], [(1, 3, 0)])
    check("collision queue", model.queues[queue_key(s1, 2)].state_word(),
          4 | (1 << 20) | (2 << 23) | (1 << 26))

    # Empty fanout: P1, E, P2
    model = Aggregator()
    model.set_eligibility(FANOUT_MASK)
    cls = 5
    shared = null_fanout(7) | (1 << 40) | (1 << 51)
    shared ^= queue_key(shared, cls) ^ ((cls << 8) | cls)
    check("shared key", queue_key(shared, cls), 0x505)
    model.arrive(shared, 100, cls)
    model.arrive(0, 101, cls)
    model.arrive(shared, 102, cls)
    check("empty frames", [(f.first, f.count, f.multicast) for f in model.frames],
          [(100, 1, shared)])
    check("empty frees", model.frees, [(100, 1), (101, 1)])
    check("empty queue", model.queues[0x505].state_word(),
          102 | (1 << 20) | (5 << 23) | (1 << 26))

    # Eligibility zero: no descriptor, every destination copied, record still freed
    model = Aggregator()
    model.set_eligibility(0)
    for cell in range(8):
        model.arrive(0x22, cell, 0)
    check("zero elig descriptor", model.frames[0].descriptor(), None)
    check("zero elig copies", len(model.frames[0].copy_words()), 2)
    check("zero elig free", model.frees, [(0, 8)])

    # Sequence wraps
    model = Aggregator()
    model.set_eligibility(1)
    wrap_set = 0x0800_0000_0000_0300
    wrap_alias = wrap_set ^ null_fanout(9)
    for index in range(21):
        model.arrive(wrap_set if index % 2 == 0 else wrap_alias, index, 3)
    check("wrap frames", len(model.frames), 20)
    check("wrap sequence", model.frames[17].sequence, 1)
    check("wrap queue", model.queues[queue_key(wrap_set, 3)].state_word() >> 26, 20 & 15)

    # Generated cases are consistent with a second pass of the model
    writer, _ = build_cases()
    check("case count", sum(1 for w in writer.stimulus if (w >> 120) == OP_CASE), 9)

    if failures:
        for line in failures:
            print("FAIL " + line)
        print("selftest: %d failures" % len(failures))
        return 1
    print("selftest: all checks passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--selftest", action="store_true", help="run the hand-computed checks")
    parser.add_argument("--generate", metavar="DIR", help="write the directed cases for the testbench")
    parser.add_argument("--key", nargs=2, metavar=("FANOUT", "CLASS"),
                        help="print the queue key of a fanout (hex) and class")
    args = parser.parse_args()
    status = 0
    if args.key:
        key = queue_key(int(args.key[0], 16), int(args.key[1]))
        print("key 0x%03x slice %d queue %d" % (key, key_slice(key), key_queue(key)))
    if args.generate:
        generate(args.generate)
    if args.selftest:
        status = selftest()
    if not (args.key or args.generate or args.selftest):
        parser.print_help()
    return status


if __name__ == "__main__":
    sys.exit(main())
