#!/usr/bin/env python3
"""Stimulus and expected outputs for the slot_timer bench, one line per core cycle."""

import random
import sys

CYCLES = 40000
SLOT_CHIPS = 2560
ONES = (1 << 18) - 1


def step_x(x):
    return (x >> 1) | (((x ^ (x >> 7)) & 1) << 17)


def step_y(y):
    feedback = (y ^ (y >> 5) ^ (y >> 7) ^ (y >> 10)) & 1
    return (y >> 1) | (feedback << 17)


def advance_slot(x, y):
    for _ in range(SLOT_CHIPS):
        x = step_x(x)
        y = step_y(y)
    return x, y


class SlotTimer:
    """Cycle model of the slot records, set hand-over and bank bookkeeping."""

    def __init__(self):
        self.applied = dict(active=0, mask=0, qam=0, gain=0, scramble=0)
        self.cur_bank = 0
        self.newest = 3
        self.frame_index = 14
        self.rec = [dict(active=0, aborted=0, bank=0, mask=0, qam=0, gain=0, x=0, y=0, seq=0) for _ in range(4)]
        self.awaiting = [0] * 4
        self.h1_owed = 0
        self.set_taken = 0
        self.ev_late = 0
        self.slot_seen = 0

    def outputs(self):
        bank_busy = 0
        for t in range(4):
            if self.awaiting[t]:
                bank_busy |= 1 << self.rec[t]["bank"]
        newest = self.rec[self.newest]
        return dict(
            newest_tag=self.newest,
            rec=[dict(r) for r in self.rec],
            set_taken=self.set_taken,
            bank_busy=bank_busy,
            cur_bank=self.cur_bank,
            h1_owed=self.h1_owed,
            active_arrived=newest["active"] & (1 - newest["aborted"]),
            ev_late=self.ev_late,
        )

    def clock(self, i):
        take = i["slot_start"] and i["set_ready"]
        self.set_taken = int(take)
        self.ev_late = int(i["slot_start"] and i["solve_busy"] and self.slot_seen)
        if i["slot_abort"]:
            self.rec[self.newest]["aborted"] = 1
        if i["p2_slot_done"]:
            self.awaiting[i["p2_slot_done_tag"]] = 0
        if take and i["set_active"]:
            self.h1_owed = 1
        elif i["rgn_h1_copied"]:
            self.h1_owed = 0
        if i["slot_start"]:
            self.slot_seen = 1
            if take:
                self.applied = dict(active=i["set_active"], mask=i["set_mask"], qam=i["set_qam"],
                                    gain=i["set_gain"], scramble=i["set_scramble"])
                if i["set_active"]:
                    self.cur_bank = i["set_bank"]
            a = self.applied
            if i["slot_frame"] or self.frame_index == 14:
                self.frame_index = 0
            else:
                self.frame_index += 1
            if self.frame_index == 0:
                x, y = a["scramble"], ONES
            else:
                x, y = advance_slot(self.rec[self.newest]["x"], self.rec[self.newest]["y"])
            tag = (self.newest + 1) % 4
            self.rec[tag] = dict(active=a["active"], aborted=0, bank=self.cur_bank, mask=a["mask"],
                                 qam=a["qam"], gain=a["gain"], x=x, y=y, seq=i["arr_seq"])
            self.awaiting[tag] = a["active"]
            self.newest = tag


def pack_inputs(i):
    fields = [
        (i["arr_seq"], 16), (i["slot_start"], 1), (i["slot_frame"], 1), (i["slot_abort"], 1),
        (i["set_ready"], 1), (i["set_active"], 1), (i["set_bank"], 1), (i["set_mask"], 15),
        (i["set_qam"], 1), (i["set_gain"], 16), (i["set_scramble"], 18), (i["solve_busy"], 1),
        (i["p2_slot_done"], 1), (i["p2_slot_done_tag"], 2), (i["rgn_h1_copied"], 1),
    ]
    value = 0
    for field, width in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def pack_outputs(o):
    value = o["newest_tag"]
    for name, width in (("active", 1), ("aborted", 1), ("bank", 1), ("mask", 15), ("qam", 1),
                        ("gain", 16), ("x", 18), ("y", 18), ("seq", 16)):
        for t in (3, 2, 1, 0):
            value = (value << width) | o["rec"][t][name]
    for field, width in ((o["set_taken"], 1), (o["bank_busy"], 2), (o["cur_bank"], 1),
                         (o["h1_owed"], 1), (o["active_arrived"], 1), (o["ev_late"], 1)):
        value = (value << width) | field
    return value


def main():
    out_dir = sys.argv[1]
    rng = random.Random(7)
    model = SlotTimer()
    inputs = []
    expected = []
    arr_seq = 0
    next_start = 20
    set_ready = 0
    set_fields = dict(set_active=0, set_bank=0, set_mask=0, set_qam=0, set_gain=0, set_scramble=0)
    solve_left = 30
    pending_done = []
    abort_at = -1
    slots = 0
    lates = 0
    takes = 0
    for cycle in range(CYCLES):
        o = model.outputs()
        expected.append(pack_outputs(o))

        # solver stand-in: a solve runs, then offers its set until it is taken
        if o["set_taken"]:
            set_ready = 0
            takes += 1
        if solve_left > 0:
            solve_left -= 1
            if solve_left == 0:
                mask = rng.choice([0, 0x7FFF, rng.getrandbits(15)])
                set_fields = dict(set_active=int(mask != 0), set_bank=1 - o["cur_bank"], set_mask=mask,
                                  set_qam=rng.getrandbits(1), set_gain=rng.getrandbits(16),
                                  set_scramble=rng.choice([1, rng.getrandbits(18)]))
                set_ready = 1
        elif rng.random() < 0.004:
            solve_left = rng.randint(20, 400)

        i = dict(arr_seq=arr_seq, slot_start=0, slot_frame=0, slot_abort=0, set_ready=set_ready,
                 solve_busy=int(solve_left > 0), p2_slot_done=0, p2_slot_done_tag=0,
                 rgn_h1_copied=int(o["h1_owed"] and rng.random() < 0.02), **set_fields)
        if cycle == next_start:
            i["slot_start"] = 1
            i["slot_frame"] = int(rng.random() < 0.1)
            tag = (o["newest_tag"] + 1) % 4
            pending_done.append((cycle + rng.randint(50, 600), tag))
            next_start = cycle + rng.randint(150, 900)
            slots += 1
            lates += int(i["solve_busy"] and model.slot_seen)
            if rng.random() < 0.15:
                abort_at = cycle + rng.randint(2, 100)
        elif cycle == abort_at:
            i["slot_abort"] = 1
        elif pending_done and pending_done[0][0] <= cycle:
            _, tag = pending_done.pop(0)
            i["p2_slot_done"] = 1
            i["p2_slot_done_tag"] = tag
        if rng.random() < 0.3:
            arr_seq = (arr_seq + 1) & 0xFFFF
        inputs.append(pack_inputs(i))
        model.clock(i)

    with open(f"{out_dir}/slot_timer_inputs.hex", "w") as f:
        for value in inputs:
            f.write(f"{value:020x}\n")
    with open(f"{out_dir}/slot_timer_expected.hex", "w") as f:
        for value in expected:
            f.write(f"{value:090x}\n")
    print(f"slot_timer vectors: {CYCLES} cycles, {slots} slots, {takes} sets taken, {lates} late boundaries")


if __name__ == "__main__":
    main()
