#!/usr/bin/env python3
"""Directed range coder cases with their report words from the lane model."""

import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from kinvara import lane  # noqa: E402

SIZE = 2048


def case(name, count, flag, power, report_min, number, covered, port):
    state = lane.LaneState()
    state.count = np.asarray(count, dtype=np.int64)
    state.t = np.asarray(power, dtype=np.int64)
    words = lane.report_words(state, np.asarray(flag, dtype=bool), number * 16 + 15, covered, report_min, port)
    return name, count, flag, power, report_min, number, covered, port, words


def cases():
    rng = np.random.default_rng(5)
    zero = np.zeros(SIZE, dtype=np.int64)
    power = rng.integers(0, 65536, SIZE)
    flag = rng.random(SIZE) < 0.5

    yield case("every index impaired", np.full(SIZE, 16), flag, power, 4, 0x123, 16, 0)
    yield case("no index impaired", np.full(SIZE, 3), flag, power, 4, 0x124, 16, 1)

    alternate = np.where(np.arange(SIZE) % 2 == 0, 5, 0)
    yield case("1,024 ranges, two cycles apart", alternate, flag, power, 5, 0x125, 9, 2)

    for ranges in (62, 63, 64):
        count = zero.copy()
        for k in range(ranges):
            count[10 + 30 * k: 13 + 30 * k] = 7
        yield case(f"{ranges} ranges", count, flag, power, 7, 0x126 + ranges % 2, 16, 3)

    # a range closed by index 2,046 and a one-index range closed by the end of the sweep
    count = zero.copy()
    count[0] = 1
    count[2040:2046] = 2
    count[2047] = 16
    yield case("close at 2,046, then the end of the sweep", count, flag, power, 1, 0xFFF, 16, 0)

    count = zero.copy()
    count[2045:] = 4
    yield case("range up to index 2,047", count, zero, power, 4, 0x001, 3, 1)

    for seed in range(4):
        local = np.random.default_rng(seed)
        count = np.minimum(local.integers(0, 24, SIZE), 16)
        yield case(f"random {seed}", count, local.random(SIZE) < 0.3, local.integers(0, 65536, SIZE),
                   int(local.integers(1, 17)), int(local.integers(0, 4096)), int(local.integers(0, 17)), seed)


def main():
    lines = []
    total = 0
    for name, count, flag, power, report_min, number, covered, port, words in cases():
        total += 1
        lines.append(f"{report_min} {number} {covered} {port} {len(words)}")
        value = np.asarray(count) | (np.asarray(flag, dtype=np.int64) << 5) | (np.asarray(power) << 6)
        lines.append(" ".join(f"{int(v):x}" for v in value))
        lines.append(" ".join(f"{int(v):x}" for v in words))
        print(f"{name}: found {int(words[1]) & 0x7FF}, {len(words)} words")
    Path(sys.argv[1]).write_text(f"{total}\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
