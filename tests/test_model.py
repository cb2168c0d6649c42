"""Self-check of the reference model: three independent forms agree, and known run lengths come out."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from srg_model import (  # noqa: E402
    HEAP_SIZE, Output, PipelinedHeap, ReplacementSelection, groups, read_input, same_output)

CASES = Path(__file__).resolve().parent / "cases"


# Brute force with the engine's classes, a plain list and a linear search
def brute_force(records, size=HEAP_SIZE):
    slots = [("low", 0, 0, 0)] * size
    run = 0
    outputs = []

    def rank(entry):
        kind, tag, key, _ = entry
        if kind == "low":
            return (0, 0)
        if kind == "high":
            return (3, 0)
        return (1 if tag == run else 2, key)

    for record in list(records) + [None] * size:
        index = min(range(size), key=lambda i: rank(slots[i]))
        leaving = slots[index]
        valid = leaving[0] == "valid"
        if record is None:
            slots[index] = ("high", 1, 0, 0)
        else:
            key, row = record
            tag = (leaving[1] ^ 1 if key < leaving[2] else leaving[1]) if valid else run
            slots[index] = ("valid", tag, key, row)
        if valid:
            run = leaving[1]
            following = slots[min(range(size), key=lambda i: rank(slots[i]))]
            last = following[0] != "valid" or following[1] != leaving[1]
            outputs.append(Output(leaving[2], leaving[3], leaving[1], last, -1))
    return outputs


def check(name, records, brute=False):
    first = ReplacementSelection().stream(records)
    second = PipelinedHeap().stream(records)
    assert same_output(first, second), f"{name}: multiset and heap models differ"
    if brute:
        third = brute_force(records)
        assert same_output(first, third), f"{name}: multiset and brute force differ"
    keys = sorted(r[0] for r in records)
    assert sorted(o.key for o in first) == keys, f"{name}: records lost"
    assert first[-1].last if first else not records, f"{name}: stream does not end a run"
    return first


def run_lengths(outputs):
    lengths, count = [], 0
    for out in outputs:
        count += 1
        if out.last:
            lengths.append(count)
            count = 0
    return lengths


def main():
    generator = random.Random(7)
    row = iter(range(1, 1 << 27))

    def records(keys):
        return [(k, next(row)) for k in keys]

    for length in (1, 2, 1022, 1023, 1024, 1025):
        out = check(f"length {length}", records(generator.getrandbits(32) for _ in range(length)), brute=length < 1100)
        assert run_lengths(out)[0] >= min(length, HEAP_SIZE), f"length {length}: first run too short"
    for length in (1, 1022, 1023):
        out = check(f"one run {length}", records(generator.getrandbits(32) for _ in range(length)))
        assert run_lengths(out) == [length], f"one run {length}: a stream within the heap is one run"

    out = check("descending", records(range(5000, 0, -1)))
    assert run_lengths(out) == [1023] * 4 + [908], "descending: runs of the heap size"

    out = check("ascending", records(range(5000)))
    assert run_lengths(out) == [5000], "ascending: one run"

    saw = [k for _ in range(4) for k in range(0, 3000, 2)]
    check("sawtooth", records(saw), brute=False)

    check("equal", records([0x1234] * 3000), brute=True)
    check("few keys", records(generator.choice([5, 6, 7]) for _ in range(3000)), brute=True)
    check("extremes", records(generator.choice([0, 0xFFFFFFFF, 1, 0xFFFFFFFE]) for _ in range(3000)), brute=True)

    out = check("random", records(generator.getrandbits(32) for _ in range(40000)))
    average = sum(run_lengths(out)[:-1]) / (len(run_lengths(out)) - 1)
    assert 1700 < average < 2400, f"random: average run {average:.0f}, expected about twice the heap"

    back = ReplacementSelection()
    first = back.stream(records(generator.getrandbits(32) for _ in range(1500)))
    second = back.stream(records(generator.getrandbits(32) for _ in range(2500)))
    assert first[-1].last and second[-1].last and len(second) == 2500, "back-to-back streams"

    heap = PipelinedHeap()
    traces = []
    heap.stream(records(generator.getrandbits(32) for _ in range(20000)), traces)
    assert all(any(t.bypass[level] for t in traces) for level in range(1, 10)), "bypass missed at some level"
    assert len({o.row for o in first}) == 1500 and len(groups(first)) <= 1500

    # case files against both models
    files = sorted(CASES.glob("*.in.hex"))
    assert files, "no case files"
    for path in files:
        expected = []
        with open(path.with_name(path.name.replace(".in.", ".out."))) as handle:
            words = [w.split("//")[0].strip() for w in handle]
        words = [int(w, 16) for w in words if w]
        for word in words[1 : 1 + words[0]]:
            expected.append(Output(word & 0xFFFFFFFF, word >> 32 & 0xFFFFFFF, word >> 65 & 1, bool(word >> 64 & 1), -1))
        first, second = ReplacementSelection(), PipelinedHeap()
        outputs, heap_outputs = [], []
        for stream in read_input(path):
            outputs += first.stream(stream)
            heap_outputs += second.stream(stream)
        assert same_output(outputs, expected), f"{path.name}: expected file differs from the model"
        assert same_output(heap_outputs, expected), f"{path.name}: expected file differs from the heap model"

    print(f"model self-check: {14 + len(files)} passed, 0 failed")


if __name__ == "__main__":
    main()
