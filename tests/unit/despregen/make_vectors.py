#!/usr/bin/env python3
"""Despreader and regenerator unit-test vectors from the reference model."""

import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import chip as chip_model  # noqa: E402
from model import codes  # noqa: E402
from model import solver  # noqa: E402
from model.fixed import pack, sat, rnd_array  # noqa: E402

SLOT_CHIPS = codes.SLOT_CHIPS
SEQ_START = 65536 - 3000

# Slots in order. A set is what the solver made for a slot: slots that name the same set share its
# bank, mask, modulation, gain and h1. Slot 3 keeps the set of slot 2 and needs no h1 copy, slot 5
# pauses pass two long enough for the regenerator to reach the pass-two hold, and slot 6 is
# aborted at its chip 1400 and followed by an idle slot.
PLAN = [
    dict(set=None),
    dict(set=0, code=0x00001),
    dict(set=1),
    dict(set=1),
    dict(set=None),
    dict(set=2, code=0x2D0B5, pause=(600, 6000)),
    dict(set=3, abort=1400),
    dict(set=None),
    dict(set=4),
    dict(set=4),
    dict(set=None),
]

SETS = [
    dict(mask=0x7FFF, qam=0, h1_bits=12),
    dict(mask=0x0421, qam=1, h1_bits=12),
    dict(mask=0x7FFF, qam=1, h1_bits=16),
    dict(mask=0x0001, qam=0, h1_bits=13),
    dict(mask=0x5555, qam=1, h1_bits=12),
]

WEIGHT = 11585

# Precoding plan: one channel, and the second antenna's weight changes sign from set to set. Slot 2
# changes precoding and modulation, slot 3 both back, slot 4 precoding only, slot 5 keeps the set
# of slot 4, and slot 6 changes both with the largest taps. Slot 7 is aborted while its h1 is
# still being replaced, and slot 8 keeps its set. The samples are the regenerated chips plus a
# little noise, so that a wrong product shows in a residual that has not saturated.
PRECODING_PLAN = [
    dict(set=None),
    dict(set=0, code=0x00001),
    dict(set=1),
    dict(set=2),
    dict(set=3),
    dict(set=3),
    dict(set=4),
    dict(set=5, abort_in_copy=True),
    dict(set=5),
    dict(set=None),
]

PRECODING_SETS = [
    dict(mask=0x7FFF, qam=0, sign=1, h_bits=11),
    dict(mask=0x7FFF, qam=1, sign=-1, h_bits=11),
    dict(mask=0x0421, qam=0, sign=1, h_bits=11),
    dict(mask=0x7FFF, qam=0, sign=-1, h_bits=11),
    dict(mask=0x7FFF, qam=1, sign=1, h_bits=16),
    dict(mask=0x7FFF, qam=0, sign=-1, h_bits=11),
]

PLANS = dict(mixed=(PLAN, SETS), precoding=(PRECODING_PLAN, PRECODING_SETS))


def random_pair(rng, bits):
    top = 1 << (bits - 1)
    return (rng.randrange(-top, top), rng.randrange(-top, top))


def regenerate(t, slots, chips):
    """r[q][n] (4, len(chips), 2): every product uses the h1 and K of the slot of its chip t[n - l]."""
    h1 = np.array([slot["h1"] if slot["active"] else np.zeros((4, 8, 2), dtype=np.int64) for slot in slots])
    scale = np.array([chip_model.REGEN_SCALE[slot["qam"]] if slot["active"] else 0 for slot in slots])
    chips = np.asarray(chips, dtype=np.int64)
    total = np.zeros((len(chips), 4, 2), dtype=np.int64)
    for lag in range(8):
        source = chips - lag
        inside = source >= 0
        slot = np.where(inside, source // SLOT_CHIPS, 0)
        g = h1[slot, :, lag, :]
        k = np.where(inside, scale[slot], 0)[:, None]
        chip = t[8 + np.maximum(source, 0)][:, None, :]
        total[:, :, 0] += k * (g[:, :, 0] * chip[:, :, 0] - g[:, :, 1] * chip[:, :, 1])
        total[:, :, 1] += k * (g[:, :, 0] * chip[:, :, 1] + g[:, :, 1] * chip[:, :, 0])
    return rnd_array(total, 16).transpose(1, 0, 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plan", choices=sorted(PLANS), default="mixed")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    plan, sets = PLANS[args.plan]

    # sets: each new active set goes to the other bank, starting with bank 1 after reset
    if any("sign" in entry for entry in sets):
        channel = [[[random_pair(rng, 11) for _ in range(8)] for _ in range(4)] for _ in range(2)]
    for number, entry in enumerate(sets):
        entry["bank"] = (number + 1) % 2
        entry["gain"] = rng.randrange(300, 700)
        if "sign" in entry:
            top = 1 << (entry["h_bits"] - 11)
            h = [[[(re * top, im * top) for re, im in row] for row in antenna] for antenna in channel]
            weights = [[(WEIGHT, 0), (entry["sign"] * WEIGHT, 0)], [(WEIGHT, 0), (-entry["sign"] * WEIGHT, 0)]]
            entry["h1"] = np.array(solver.precode(h, weights)[0], dtype=np.int64)
        else:
            entry["h1"] = np.array([[random_pair(rng, entry["h1_bits"]) for _ in range(8)] for _ in range(4)],
                                   dtype=np.int64)
    spare_h1 = np.array([[random_pair(rng, 16) for _ in range(8)] for _ in range(4)], dtype=np.int64)

    # scrambling state at each slot's first chip
    state = (0x00001, codes.Y_START)
    slots = []
    for number, entry in enumerate(plan):
        if entry.get("code") is not None:
            state = (entry["code"], codes.Y_START)
        scrambling, next_state = codes.sequence(state[0], state[1], SLOT_CHIPS)
        slot = dict(number=number, active=entry["set"] is not None, scr=state, S=scrambling,
                    start=(SEQ_START + number * SLOT_CHIPS) & 0xFFFF, abort=entry.get("abort", 0),
                    abort_in_copy=int(entry.get("abort_in_copy", False)), pause=entry.get("pause"))
        slot.update(sets[entry["set"]] if slot["active"] else dict(mask=0, qam=0, gain=0, bank=0))
        slot["set"] = entry["set"]
        slots.append(slot)
        state = next_state

    total = len(plan) * SLOT_CHIPS
    x = np.array([[random_pair(rng, 15) for _ in range(total)] for _ in range(4)], dtype=np.int64)
    y1 = np.zeros((total, 2), dtype=np.int64)
    y2 = np.array([random_pair(rng, 14) for _ in range(total)], dtype=np.int64)

    # stream one: spread symbols with noise, a few chips driven to the rails
    for slot in slots:
        amplitude = 4 * max(slot["gain"], 400)
        points = (-3, -1, 1, 3) if slot["qam"] else (-1, 1)
        for m in range(160):
            symbols = np.array([[0, 0]] + [[rng.choice(points), rng.choice(points)] for _ in range(15)])
            b = (codes.OVSF.T @ symbols) * amplitude // 16
            for i in range(16):
                n = slot["number"] * SLOT_CHIPS + 16 * m + i
                s_i, s_q = slot["S"][16 * m + i]
                y_i = s_i * b[i][0] - s_q * b[i][1] + rng.randrange(-amplitude // 3, amplitude // 3 + 1)
                y_q = s_i * b[i][1] + s_q * b[i][0] + rng.randrange(-amplitude // 3, amplitude // 3 + 1)
                if rng.random() < 0.002:
                    y_i = rng.choice((-32768, 32767))
                y1[n] = (sat(y_i, 16), sat(y_q, 16))

    # reference: despread both streams, slice and respread stream one
    expect = [[], []]
    t = np.zeros((total + 8, 2), dtype=np.int64)
    for slot in slots:
        if not slot["active"]:
            continue
        base = slot["number"] * SLOT_CHIPS
        chips = slice(base, base + SLOT_CHIPS)
        optional = int(slot["abort"] != 0 or slot["abort_in_copy"])
        soft = [chip_model.despread(y[chips], slot["S"], slot["mask"]) for y in (y1, y2)]
        for m in range(160):
            for stream in range(2):
                words = chip_model.words(soft[stream][m], slot["mask"])
                for position, (code, value) in enumerate(words):
                    last = position == len(words) - 1
                    expect[stream].append((optional, code, last, slot["number"] & 7, m, pack(value)))
        coord = chip_model.slice_symbols(soft[0], slot["mask"], slot["qam"], slot["gain"])
        t[8 + base:8 + base + SLOT_CHIPS] = chip_model.respread(coord, slot["S"])

    # The first chips of a slot after an active one hold products of both slots. Count the writes
    # there, and those that a single h1 and K of the new slot would get wrong.
    # The history holds no chip of an aborted slot once the regenerator has abandoned it.
    writes = []
    crossing = 0
    crossing_changed = 0
    kept = t.copy()
    for slot in slots:
        if slot["abort"] or slot["abort_in_copy"]:
            kept[8 + slot["number"] * SLOT_CHIPS:8 + (slot["number"] + 1) * SLOT_CHIPS] = 0
    for slot in slots:
        if not slot["active"]:
            continue
        base = slot["number"] * SLOT_CHIPS
        optional = int(slot["abort"] != 0 or slot["abort_in_copy"])
        r = regenerate(t if optional else kept, slots, range(base, base + SLOT_CHIPS))
        if args.plan == "precoding":
            noise = np.array([[random_pair(rng, 9) for _ in range(SLOT_CHIPS)] for _ in range(4)], dtype=np.int64)
            x[:, base:base + SLOT_CHIPS] = np.clip(r + noise, -32768, 32767)
        e = chip_model.residual(x[:, base:base + SLOT_CHIPS], r)
        if slot["number"] > 0 and slots[slot["number"] - 1]["active"] and not optional:
            crossing += 4 * 8
            single = chip_model.regenerate(kept, slot["h1"], slot["qam"], range(8 + base, 16 + base))
            single = chip_model.residual(x[:, base:base + 8], single)
            crossing_changed += int(np.any(single != e[:, :8, :], axis=2).sum())
        for i in range(SLOT_CHIPS):
            seq = (SEQ_START + base + i) & 0xFFFF
            for q in range(4):
                writes.append((optional, seq, q, pack(e[q][i])))

    # h1 memory after each copy pulse: the h1 of the next set, or a set that no slot uses
    entered = [slot for slot in slots if slot["active"]]
    memory = [sets[entered[0]["set"]]["h1"]]
    copies = 0
    last_bank = None
    previous_active = False
    for slot in entered:
        number = slot["number"]
        previous_active = number > 0 and slots[number - 1]["active"]
        if last_bank is None or not previous_active or slot["bank"] != last_bank:
            copies += 1
            last_bank = slot["bank"]
        following = slot["set"] + 1
        memory.append(sets[following]["h1"] if following < len(sets) else spare_h1)

    staged_aborts = sum(slot["abort_in_copy"] for slot in slots)
    pause = next(((slot["number"], slot["pause"][0], slot["pause"][1]) for slot in slots if slot["pause"]), (0, 0, 0))
    last_active = max(slot["number"] for slot in entered)

    # files for the bench
    with open(os.path.join(args.out, "slots.hex"), "w") as f:
        for slot in slots:
            value = (int(slot["active"]) << 100) | (slot["mask"] << 85) | (slot["qam"] << 84) | (slot["gain"] << 68)
            value |= (slot["scr"][0] << 50) | (slot["scr"][1] << 32) | (slot["start"] << 16)
            value |= (slot["abort"] << 4) | (slot["abort_in_copy"] << 1) | slot["bank"]
            f.write(f"{value:026x}\n")
    with open(os.path.join(args.out, "h1.hex"), "w") as f:
        for h1 in memory:
            for q in range(4):
                for tap in range(8):
                    f.write(f"{pack(h1[q][tap]):08x}\n")
    with open(os.path.join(args.out, "chips.hex"), "w") as f:
        for n in range(total):
            lanes = [pack(x[q][n]) for q in (3, 2, 1, 0)] + [pack(y2[n]), pack(y1[n])]
            f.write("".join(f"{word:08x}" for word in lanes) + "\n")
    for stream in range(2):
        with open(os.path.join(args.out, f"expect{stream}.hex"), "w") as f:
            for optional, code, last, tag, m, data in expect[stream]:
                value = (optional << 48) | (code << 44) | (int(last) << 43) | (tag << 40) | (m << 32) | data
                f.write(f"{value:013x}\n")
    with open(os.path.join(args.out, "writes.hex"), "w") as f:
        for optional, seq, q, e in writes:
            f.write(f"{(optional << 50) | (seq << 34) | (q << 32) | e:013x}\n")
    counts = (len(slots), total, len(expect[0]), len(expect[1]), len(writes), SEQ_START,
              len(entered), copies, (last_active + 1) * SLOT_CHIPS) + pause + (crossing, staged_aborts)
    with open(os.path.join(args.out, "counts.hex"), "w") as f:
        for value in counts:
            f.write(f"{value:08x}\n")
    print(f"slots {len(slots)}, chips {total}, stream-one words {len(expect[0])}, "
          f"stream-two words {len(expect[1])}, residual writes {len(writes)}, "
          f"h1 pulses {len(entered)}, h1 copies {copies}")
    print(f"residual writes at chips 0 to 7 after an active slot {crossing}, "
          f"{crossing_changed} of them unlike a single h1 and K")
    if args.plan == "precoding" and crossing_changed == 0:
        sys.exit("the precoding plan does not tell the previous slot's h1 and K from the new ones")


if __name__ == "__main__":
    main()
