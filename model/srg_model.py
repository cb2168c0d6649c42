"""Reference model of the sorted-run generator: replacement selection over a 1,023-record heap."""

import argparse
import heapq
import sys
from dataclasses import dataclass

HEAP_SIZE = 1023
LEVELS = 10
KEY_MASK = 0xFFFFFFFF
ROW_MASK = 0xFFFFFFF


@dataclass(frozen=True)
class Output:
    key: int
    row: int
    tag: int
    last: bool
    run: int


# Replacement selection on a multiset
#
# Records carry a run number that only grows, so (run, key) orders them the way the
# engine's class and key do. The tag seen on the wire is the run number's low bit.
class ReplacementSelection:
    def __init__(self, size=HEAP_SIZE):
        self.size = size
        self.run = 0
        self.clear()

    def reset(self):
        self.run = 0
        self.clear()

    def clear(self):
        self.heap = []
        self.empty_low = self.size
        self.empty_high = 0
        self.order = 0

    def _least(self):
        if self.empty_low:
            return "low"
        if self.heap:
            return self.heap[0]
        return "high"

    def op(self, record):
        leaving = self._least()

        # remove the leaving root
        if leaving == "low":
            self.empty_low -= 1
        elif leaving == "high":
            self.empty_high -= 1
        else:
            heapq.heappop(self.heap)

        # tag and insert the incoming record, flush records are empty-high
        if record is None:
            self.empty_high += 1
        else:
            key, row = record
            if isinstance(leaving, tuple):
                run = leaving[0] + 1 if key < leaving[1] else leaving[0]
            else:
                run = self.run
            heapq.heappush(self.heap, (run, key, self.order, row))
            self.order += 1

        if not isinstance(leaving, tuple):
            return None

        # emit with TLAST when the next root ends the run
        self.run = leaving[0]
        following = self._least()
        last = not isinstance(following, tuple) or following[0] != leaving[0]
        return Output(leaving[1], leaving[3], leaving[0] & 1, last, leaving[0])

    def stream(self, records):
        outputs = []
        for record in records:
            emitted = self.op(record)
            if emitted:
                outputs.append(emitted)
        for _ in range(self.size):
            emitted = self.op(None)
            if emitted:
                outputs.append(emitted)
        self.clear()
        return outputs


# Heap with the engine's node layout
#
# Follows the order bits, tie rules and run register of the pipelined heap one op at a
# time. The pipeline gives the same result as this sequential form, so it serves to
# cross-check the multiset model and to find where ops share a path (forward and
# order-bit bypass) or read a word with bad parity.
EMPTY_LOW = (0, 0, 0, 0)
EMPTY_HIGH = (0, 1, 0, 0)


def node_class(node, run):
    valid, tag = node[0], node[1]
    if not valid:
        return 3 if tag else 0
    return 1 if tag == run else 2


def less(a, b, run):
    return (node_class(a, run), a[2]) < (node_class(b, run), b[2])


@dataclass
class OpTrace:
    emitted: tuple
    last: bool
    positions: list
    active: list
    forward: list
    bypass: list
    flip: list
    parity: list


class PipelinedHeap:
    def __init__(self):
        self.run = 0
        self.clear()

    def reset(self):
        self.run = 0
        self.clear()

    def clear(self):
        self.nodes = [[EMPTY_LOW] * (1 << level) for level in range(LEVELS)]
        self.order_bits = [[0] * (1 << max(0, level - 1)) for level in range(LEVELS)]
        self.bad = set()
        self.armed = set()
        self.previous = None

    def tag(self, key):
        root = self.nodes[0][0]
        if root[0]:
            return root[1] ^ 1 if key < root[2] else root[1]
        return self.run

    def op(self, record):
        if record is None:
            incoming = EMPTY_HIGH
        else:
            key, row = record
            incoming = (1, self.tag(key), key & KEY_MASK, row & ROW_MASK)

        # positions by order-bit lookahead
        positions = [0]
        for level in range(1, LEVELS):
            parent = positions[-1]
            positions.append(2 * parent + self.order_bits[level][parent])

        # reads of both children at every level, parity on the stored words
        parity = []
        for level in range(1, LEVELS):
            left = 2 * positions[level - 1]
            for child in (left, left + 1):
                if (level, child) in self.bad:
                    parity.append((level, child))
                    break

        # forward and bypass against the op ahead
        forward = [False] * LEVELS
        bypass = [False] * LEVELS
        for level in range(1, LEVELS):
            if self.previous:
                ahead_positions, ahead_active, ahead_flip = self.previous
                shared = ahead_active[level] and ahead_positions[level] >> 1 == positions[level - 1]
                forward[level] = shared
                bypass[level] = shared and ahead_flip[level]

        # level steps
        leaving = self.nodes[0][0]
        run = leaving[1] if leaving[0] else self.run
        record_in = incoming
        sibling = None
        active = [False] * LEVELS
        flip = [False] * LEVELS
        new_root = None
        for level in range(LEVELS):
            position = positions[level]
            active[level] = True
            if level < LEVELS - 1:
                child = self.nodes[level + 1][positions[level + 1]]
                other = self.nodes[level + 1][positions[level + 1] ^ 1]
                stop = not less(child, record_in, run)
            else:
                stop = True
            winner = record_in if stop else child
            self.nodes[level][position] = winner
            self._written(level, position)
            if level == 0:
                new_root = winner
            else:
                if position & 1:
                    right_smaller = int(less(winner, sibling, run))
                else:
                    right_smaller = int(not less(winner, sibling, run))
                pair = position >> 1
                flip[level] = self.order_bits[level][pair] != right_smaller
                self.order_bits[level][pair] = right_smaller
            if stop:
                break
            sibling = other

        self.run = run
        self.previous = (positions, active, flip)
        last = bool(leaving[0]) and (not new_root[0] or new_root[1] != leaving[1])
        emitted = leaving if leaving[0] else None
        return OpTrace(emitted, last, positions, active, forward, bypass, flip, parity)

    def _written(self, level, position):
        self.bad.discard((level, position))
        if level in self.armed:
            self.armed.discard(level)
            self.bad.add((level, position))

    def stream(self, records, traces=None):
        outputs = []
        for record in list(records) + [None] * HEAP_SIZE:
            trace = self.op(record)
            if traces is not None:
                traces.append(trace)
            if trace.emitted:
                node = trace.emitted
                outputs.append(Output(node[2], node[3], node[1], trace.last, -1))
        self.clear()
        return outputs


# Comparison of output sequences, equal (tag, key) groups as sets
def groups(outputs):
    result = []
    for out in outputs:
        if result and result[-1][0] == (out.tag, out.key) and not result[-1][2]:
            result[-1][1].add(out.row)
        else:
            result.append([(out.tag, out.key), {out.row}, False])
        if out.last:
            result[-1][2] = True
    return result


def same_output(first, second):
    if len(first) != len(second):
        return False
    for a, b in zip(first, second):
        if (a.key, a.tag, a.last) != (b.key, b.tag, b.last):
            return False
    return [g[:2] for g in groups(first)] == [g[:2] for g in groups(second)]


# Input and expected files
def read_input(path):
    streams = [[]]
    with open(path) as handle:
        words = [line.split("//")[0].strip() for line in handle]
    words = [w.replace("_", "") for w in words if w]
    count = int(words[0], 16)
    for word in words[1 : 1 + count]:
        value = int(word, 16)
        streams[-1].append((value & KEY_MASK, (value >> 32) & ROW_MASK))
        if value >> 64 & 1:
            streams.append([])
    if not streams[-1]:
        streams.pop()
    return streams


def main():
    parser = argparse.ArgumentParser(description="Expected output of an input case file")
    parser.add_argument("input")
    args = parser.parse_args()
    model = ReplacementSelection()
    for number, stream in enumerate(read_input(args.input)):
        for out in model.stream(stream):
            print(f"{number} {out.key:08x} {out.row:07x} {out.tag} {int(out.last)}")


if __name__ == "__main__":
    sys.exit(main())
