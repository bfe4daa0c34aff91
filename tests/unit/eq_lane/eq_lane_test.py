"""Equalizer lane unit test: writes terms for eq_lane_tb and checks its results."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model.chip import lane as model_lane  # noqa: E402

CORNERS = [-32768, -32767, -16384, -1, 0, 1, 16383, 32767]


def word(i_value, q_value):
    return ((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF)


def pick(rng, corner_share, limit=32768):
    if rng.random() < corner_share:
        return rng.choice(CORNERS)
    return rng.randint(-limit, limit - 1)


def make_batches(seed):
    """Batches of 40 terms: random, corner-heavy, small-tap and single-term ones."""
    rng = random.Random(seed)
    batches = []
    for index in range(2400):
        kind = index % 4
        if kind == 0:
            samples = [(pick(rng, 0.05), pick(rng, 0.05)) for _ in range(40)]
            taps = [(pick(rng, 0.05, 4096), pick(rng, 0.05, 4096)) for _ in range(40)]
        elif kind == 1:
            samples = [(pick(rng, 0.6), pick(rng, 0.6)) for _ in range(40)]
            taps = [(pick(rng, 0.6), pick(rng, 0.6)) for _ in range(40)]
        elif kind == 2:
            # One term only, so that most of its product shows in the result
            samples = [(0, 0)] * 40
            taps = [(pick(rng, 0.3), pick(rng, 0.3)) for _ in range(40)]
            term = rng.randrange(40)
            samples[term] = (pick(rng, 0.5), pick(rng, 0.5))
        else:
            samples = [(pick(rng, 0.05, 2048), pick(rng, 0.05, 2048)) for _ in range(40)]
            taps = [(pick(rng, 0.3), pick(rng, 0.3)) for _ in range(40)]
        batches.append((samples, taps))
    return batches


def make_case(folder, seed):
    rng = random.Random(seed + 100)
    os.makedirs(folder, exist_ok=True)
    lines = []
    expected = []
    for samples, taps in make_batches(seed):
        # Gaps between batches, sometimes none
        for _ in range(rng.choice([0, 0, 0, 1, 2, 5])):
            lines.append((0, rng.getrandbits(32), rng.getrandbits(32)))
        for term in range(40):
            # Invalid cycles inside a batch carry garbage, first and last that the lane must ignore
            while rng.random() < 0.1:
                lines.append((rng.getrandbits(2), rng.getrandbits(32), rng.getrandbits(32)))
            control = 0b100 | (0b010 if term == 0 else 0) | (0b001 if term == 39 else 0)
            lines.append((control, word(*samples[term]), word(*taps[term])))
        y_i, y_q = (int(part) for part in model_lane(samples, taps))
        expected.append(word(y_i, y_q))
    with open(os.path.join(folder, "terms.txt"), "w") as handle:
        handle.write(f"{len(lines)}\n")
        for control, sample, tap in lines:
            handle.write(f"{control:x} {sample:08x} {tap:08x}\n")
    with open(os.path.join(folder, "expected.txt"), "w") as handle:
        handle.write("\n".join(f"{value:08x}" for value in expected) + "\n")
    print(f"case written to {folder}: {len(expected)} batches in {len(lines)} cycles")


def check(folder, log_path):
    with open(os.path.join(folder, "expected.txt")) as handle:
        expected = [int(line, 16) for line in handle if line.strip()]
    received = []
    failures = []
    end_line = None
    with open(log_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "Y":
                received.append(int(fields[1], 16))
            elif fields[0] == "ERROR":
                failures.append(line.strip())
            elif fields[0] == "END":
                end_line = line.strip()
    if end_line is None:
        failures.append("no END line")
    if len(received) != len(expected):
        failures.append(f"{len(received)} results, expected {len(expected)}")
    saturated = 0
    for index, (got, want) in enumerate(zip(received, expected)):
        if {want >> 16, want & 0xFFFF} & {0x7FFF, 0x8000}:
            saturated += 1
        if got != want:
            failures.append(f"batch {index}: got {got:08x} expected {want:08x}")
    print(f"{len(received)} results checked against the model, {saturated} saturated")
    for failure in failures[:20]:
        print("FAIL", failure)
    if failures:
        print(f"FAILED: {len(failures)} problems")
        return 1
    print("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["make", "check"])
    parser.add_argument("folder")
    parser.add_argument("--log")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.action == "make":
        make_case(args.folder, args.seed)
        return 0
    return check(args.folder, args.log)


if __name__ == "__main__":
    sys.exit(main())
