"""Equalizer path unit test: writes a case for eqpath_tb and checks its log."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model.chip import lane as model_lane  # noqa: E402

SLOT_CHIPS = 2560
NO_ABORT = 0xFFFF

CASES = {
    # Fast chip feed for a backlog, an idle slot between active ones, seq wrapping in slot 1
    "backlog": dict(
        slots=[(0, 0, NO_ABORT), (1, 0, NO_ABORT), (1, 1, NO_ABORT), (0, 0, NO_ABORT),
               (1, 0, NO_ABORT), (1, 1, NO_ABORT), (0, 0, NO_ABORT)],
        first_seq=65536 - 2600, chip_gap=3, ready_gap=0, seed=1),
    # Near real-time feed, despreader backpressure, an aborted slot
    "abort": dict(
        slots=[(0, 0, NO_ABORT), (1, 1, NO_ABORT), (1, 0, 1000), (1, 1, NO_ABORT), (0, 0, NO_ABORT)],
        first_seq=12345, chip_gap=20, ready_gap=60, seed=2),
}


def word(i_value, q_value):
    return ((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF)


def split(value):
    i_value = (value >> 16) & 0xFFFF
    q_value = value & 0xFFFF
    return i_value - 65536 * (i_value >> 15), q_value - 65536 * (q_value >> 15)


def random_value(rng, limit):
    """Mostly uniform, sometimes the extremes that exercise the Booth corners."""
    pick = rng.random()
    if pick < 0.02:
        return -32768
    if pick < 0.04:
        return 32767
    return rng.randint(-limit, limit - 1)


def make_case(name, folder):
    case = CASES[name]
    rng = random.Random(case["seed"])
    chips = len(case["slots"]) * SLOT_CHIPS
    os.makedirs(folder, exist_ok=True)

    samples = [word(random_value(rng, 32768), random_value(rng, 32768)) for _ in range(4 * chips)]
    residuals = [word(random_value(rng, 32768), random_value(rng, 32768)) for _ in range(4 * chips)]

    # Bank 0 has moderate taps, bank 1 full-range taps that saturate often
    taps = [word(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(256)]
    for index in range(80):
        taps[0x60 + index] = word(rng.randint(-4096, 4095), rng.randint(-4096, 4095))
        taps[0xB0 + index] = word(random_value(rng, 32768), random_value(rng, 32768))

    with open(os.path.join(folder, "samples.hex"), "w") as handle:
        handle.write("\n".join(f"{value:08x}" for value in samples) + "\n")
    with open(os.path.join(folder, "residuals.hex"), "w") as handle:
        handle.write("\n".join(f"{value:08x}" for value in residuals) + "\n")
    with open(os.path.join(folder, "taps.hex"), "w") as handle:
        handle.write("\n".join(f"{value:08x}" for value in taps) + "\n")
    with open(os.path.join(folder, "slots.hex"), "w") as handle:
        for index, (active, bank, abort) in enumerate(case["slots"]):
            handle.write(f"{index * SLOT_CHIPS:08x}\n{active:08x}\n{abort:08x}\n{bank:08x}\n")

    active_slots = sum(active for active, _, _ in case["slots"])
    cycles = 60000 * len(case["slots"]) + active_slots * 20000
    if case["chip_gap"] > 10:
        cycles = case["chip_gap"] * chips + 60000
    with open(os.path.join(folder, "plusargs"), "w") as handle:
        handle.write(f"+dir={folder} +slots={len(case['slots'])} +first_seq={case['first_seq']} "
                     f"+chip_gap={case['chip_gap']} +ready_gap={case['ready_gap']} +cycles={cycles}\n")
    print(f"case {name}: {len(case['slots'])} slots, {chips} chips, {cycles} cycles written to {folder}")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def check(name, folder, log_path, lanes):
    case = CASES[name]
    slots = case["slots"]
    samples = read_hex(os.path.join(folder, "samples.hex"))
    residuals = read_hex(os.path.join(folder, "residuals.hex"))
    taps = read_hex(os.path.join(folder, "taps.hex"))
    first_seq = case["first_seq"]
    chips = len(slots) * SLOT_CHIPS
    sample_pairs = [split(value) for value in samples]
    residual_pairs = [split(value) for value in residuals]
    tap_pairs = [split(value) for value in taps]

    def slot_live(slot):
        return 0 <= slot < len(slots) and slots[slot][0] == 1

    def value(stream, group, index, own_slot):
        if index < 0 or index >= chips:
            return (0, 0)
        if stream == 0:
            return sample_pairs[4 * index + group]
        slot = index // SLOT_CHIPS
        if slot != own_slot:
            neighbour_abort = slots[slot][2] if 0 <= slot < len(slots) else 0
            if not slot_live(slot):
                return (0, 0)
            if slot < own_slot and neighbour_abort != NO_ABORT:
                return (0, 0)
        return residual_pairs[4 * index + group]

    def expected(stream, index):
        slot = index // SLOT_CHIPS
        bank = slots[slot][1]
        base = (0x60 if bank == 0 else 0xB0) + 40 * stream
        window = [value(stream, group, index + k - 2, slot) for group in range(4) for k in range(10)]
        weights = [tap_pairs[base + i] for i in range(40)]
        y_i, y_q = (int(part) for part in model_lane(window, weights))
        return word(y_i, y_q)

    failures = []
    covered = {0: {}, 1: {}}
    starts = []
    done_tags = []
    end_line = None
    saturated = 0
    results = 0
    with open(log_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "Y":
                stream, seq, chip, count, tag = (int(text) for text in fields[1:6])
                values = [int(text, 16) for text in fields[6:]]
                index0 = (seq - first_seq) % 65536
                if index0 % SLOT_CHIPS != chip:
                    failures.append(f"batch seq {seq} has chip {chip}, expected {index0 % SLOT_CHIPS}")
                if tag != (index0 // SLOT_CHIPS) % 8:
                    failures.append(f"batch seq {seq} has tag {tag}")
                for lane in range(count):
                    index = index0 + lane
                    want = expected(stream, index)
                    results += 1
                    if {want >> 16, want & 0xFFFF} & {0x7FFF, 0x8000}:
                        saturated += 1
                    if values[lane] != want:
                        failures.append(f"pass {stream + 1} chip {index} lane {lane}: got {values[lane]:08x} expected {want:08x}")
                    if index in covered[stream]:
                        failures.append(f"pass {stream + 1} chip {index} computed twice")
                    covered[stream][index] = True
            elif fields[0] == "START":
                starts.append(int(fields[1]))
            elif fields[0] == "DONE":
                done_tags.append(int(fields[2]))
            elif fields[0] == "END":
                end_line = line.strip()
            elif fields[0] == "ERROR":
                failures.append(line.strip())

    if end_line is None:
        failures.append("no END line")
    elif not end_line.endswith("errors 0 busy 0") and "errors 0" not in end_line:
        failures.append(end_line)

    # Coverage: every chip of an active slot once per pass, only a prefix of an aborted slot
    expected_done = []
    for slot, (active, bank, abort) in enumerate(slots):
        for stream in (0, 1):
            present = sorted(index for index in covered[stream] if index // SLOT_CHIPS == slot)
            if not active:
                if present:
                    failures.append(f"pass {stream + 1} computed {len(present)} chips of idle slot {slot}")
                continue
            if abort == NO_ABORT:
                if len(present) != SLOT_CHIPS:
                    failures.append(f"pass {stream + 1} slot {slot}: {len(present)} of {SLOT_CHIPS} chips")
            else:
                positions = [index % SLOT_CHIPS for index in present]
                if positions != list(range(len(positions))):
                    failures.append(f"pass {stream + 1} slot {slot}: aborted slot output is not a prefix")
                if positions and positions[-1] > abort:
                    failures.append(f"pass {stream + 1} slot {slot}: chip {positions[-1]} after the abort at {abort}")
                print(f"aborted slot {slot} pass {stream + 1}: chips 0 to {len(positions) - 1} computed, abort at {abort}")
        if active:
            expected_done.append(slot % 8)
    if done_tags != expected_done:
        failures.append(f"slot-done tags {done_tags}, expected {expected_done}")

    # Throughput: cycles between batch starts
    gaps = [later - earlier for earlier, later in zip(starts, starts[1:])]
    back_to_back = sum(1 for gap in gaps if gap == 40)
    short = sum(1 for gap in gaps if gap < 40)
    if short:
        failures.append(f"{short} batches started less than 40 cycles apart")
    spread = {}
    for gap in gaps:
        key = str(gap) if gap <= 42 else ">42"
        spread[key] = spread.get(key, 0) + 1
    print(f"lanes {lanes} case {name}: {results} lane results checked, {saturated} saturated, "
          f"{len(starts)} batches, {back_to_back} of {len(gaps)} gaps exactly 40 cycles, gaps {spread}")
    if starts:
        print(f"cycles per batch over the run: {(starts[-1] - starts[0]) / max(1, len(starts) - 1):.2f}")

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
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("folder")
    parser.add_argument("--log")
    parser.add_argument("--lanes", type=int, default=6)
    args = parser.parse_args()
    if args.action == "make":
        make_case(args.case, args.folder)
        return 0
    return check(args.case, args.folder, args.log, args.lanes)


if __name__ == "__main__":
    sys.exit(main())
