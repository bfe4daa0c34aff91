#!/usr/bin/env python3
"""Stimulus and expected outputs for the slot_timer bench, written as changes with their cycle."""

import random
import sys

SLOT_CHIPS = 2560
SLOT_CYCLES = 50000
CUTOFF_CYCLES = 10000
LOST_CYCLES = 75000
ONES = (1 << 18) - 1

INPUTS = (
    ("arr_seq", 16), ("slot_start", 1), ("slot_frame", 1), ("slot_abort", 1), ("set_ready", 1),
    ("set_active", 1), ("set_bank", 1), ("set_mask", 15), ("set_qam", 1), ("set_gain", 16),
    ("set_scramble", 18), ("solve_busy", 1), ("pend_copied", 1), ("est_done", 1),
    ("est_wait", 1), ("p2_slot_done", 1), ("p2_slot_done_tag", 3), ("rgn_h1_copied", 1), ("rgn_busy", 1),
)


def step_x(x):
    return (x >> 1) | (((x ^ (x >> 7)) & 1) << 17)


def step_y(y):
    feedback = (y ^ (y >> 5) ^ (y >> 7) ^ (y >> 10)) & 1
    return (y >> 1) | (feedback << 17)


def advance_slot(x, y, slots=1):
    for _ in range(SLOT_CHIPS * slots):
        x = step_x(x)
        y = step_y(y)
    return x, y


class SlotTimer:
    """Cycle model of the slot records, set hand-over, cutoff, LATE and lost slot markers."""

    def __init__(self):
        self.applied = dict(active=0, mask=0, qam=0, gain=0, scramble=0)
        self.cur_bank = 0
        self.newest = 7
        self.frame_index = 14
        self.rec = [dict(active=0, aborted=0, bank=0, mask=0, qam=0, gain=0, x=0, y=0, seq=0) for _ in range(4)]
        self.awaiting = [0] * 4
        self.h1_owed = 0
        self.set_taken = 0
        self.ev_late = 0
        self.ev_marker = 0
        self.slot_seen = 0
        self.cutoff_count = 0
        self.cutoff = 0
        self.cutoff_near = 0
        self.late_window = 0
        self.copied_before = 0
        self.code_held = 0
        self.last_start = None
        self.markers_lost = 0
        self.records_changed = True

    def outputs(self):
        bank_busy = 0
        for t in range(4):
            if self.awaiting[t]:
                bank_busy |= 1 << self.rec[t]["bank"]
        newest = self.rec[self.newest % 4]
        return dict(
            newest_tag=self.newest,
            rec=self.rec,
            set_taken=self.set_taken,
            bank_busy=bank_busy,
            cur_bank=self.cur_bank,
            h1_owed=self.h1_owed,
            active_arrived=newest["active"] & (1 - newest["aborted"]),
            cutoff=self.cutoff,
            cutoff_near=self.cutoff_near,
            ev_late=self.ev_late,
            ev_marker=self.ev_marker,
        )

    def clock(self, cycle, i):
        take = i["slot_start"] and i["set_ready"]
        self.set_taken = int(take)

        # a slot start more than 1.5 slots after the previous one, unless it is the first after reset
        late_start = bool(i["slot_start"] and self.last_start is not None
                          and cycle - self.last_start > LOST_CYCLES)
        lost = bool(i["slot_start"] and not i["slot_frame"] and (late_start or self.markers_lost))
        self.ev_marker = int(late_start)

        # every commit copy counts, a cycle after it
        commit = self.copied_before
        self.ev_late = int((i["slot_start"] and i["solve_busy"] and self.slot_seen)
                           or (self.late_window and (commit or (i["est_done"] and not i["est_wait"]))))
        self.copied_before = i["pend_copied"]
        if i["slot_start"]:
            self.late_window = 0
        elif self.cutoff:
            self.late_window = 1
        self.cutoff = int(self.cutoff_count == 1)
        self.cutoff_near = int(0 < self.cutoff_count < 4)
        if i["slot_start"]:
            self.cutoff_count = CUTOFF_CYCLES - 1
        elif self.cutoff_count:
            self.cutoff_count -= 1

        if i["slot_abort"] or i["slot_start"]:
            self.records_changed = True
        if i["slot_abort"]:
            self.rec[self.newest % 4]["aborted"] = 1

        # a pass-two report about a slot whose record has been reused is ignored
        if i["p2_slot_done"] and (self.newest - i["p2_slot_done_tag"]) % 8 < 4:
            self.awaiting[i["p2_slot_done_tag"] % 4] = 0
        # an owed h1 is released when an idle set applies and the regenerator has passed every slot
        if take and i["set_active"]:
            self.h1_owed = 1
        elif i["rgn_h1_copied"] or (not self.applied["active"] and not i["rgn_busy"]):
            self.h1_owed = 0
        if i["slot_start"]:
            self.slot_seen = 1
            self.last_start = cycle
            self.markers_lost = int(lost)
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
            # until the first active slot after a reset, each slot takes the code on offer at its place
            if self.frame_index == 0:
                x, y = a["scramble"], ONES
            elif not self.code_held:
                x, y = advance_slot(i["set_scramble"], ONES, self.frame_index)
            else:
                x, y = advance_slot(self.rec[self.newest % 4]["x"], self.rec[self.newest % 4]["y"])
            self.code_held |= a["active"]
            tag = (self.newest + 1) % 8
            self.rec[tag % 4] = dict(active=a["active"], aborted=int(lost), bank=self.cur_bank, mask=a["mask"],
                                      qam=a["qam"], gain=a["gain"], x=x, y=y, seq=i["arr_seq"])
            self.awaiting[tag % 4] = a["active"]
            self.newest = tag


def pack_inputs(i):
    value = 0
    for name, width in INPUTS:
        value = (value << width) | (i[name] & ((1 << width) - 1))
    return value


def pack_records(o):
    value = o["newest_tag"]
    for name, width in (("active", 1), ("aborted", 1), ("bank", 1), ("mask", 15), ("qam", 1),
                        ("gain", 16), ("x", 18), ("y", 18), ("seq", 16)):
        for t in (3, 2, 1, 0):
            value = (value << width) | o["rec"][t][name]
    return value


def pack_outputs(o, records):
    value = records
    for field, width in ((o["set_taken"], 1), (o["bank_busy"], 2), (o["cur_bank"], 1), (o["h1_owed"], 1),
                         (o["active_arrived"], 1), (o["cutoff"], 1), (o["cutoff_near"], 1),
                         (o["ev_late"], 1), (o["ev_marker"], 1)):
        value = (value << width) | field
    return value


def slot_plan(rng):
    """Gaps to each slot start and its smp_frame flag.

    Short gaps exercise the records and banks quickly. Then come whole slots with cutoffs, and gaps
    at and around 1.5 slots, with and without smp_frame, up to one beyond the gap counter's range.
    """
    plan = [(80000, 0)]
    plan += [(rng.randint(150, 900), int(rng.random() < 0.1)) for _ in range(40)]
    plan += [(SLOT_CYCLES + rng.randint(-20, 20), int(n == 2)) for n in range(5)]
    plan += [
        (LOST_CYCLES, 0),
        (LOST_CYCLES - 1, 0),
        (LOST_CYCLES + 1, 0),
        (SLOT_CYCLES, 0),
        (SLOT_CYCLES, 0),
        (SLOT_CYCLES, 1),
        (SLOT_CYCLES, 0),
        (LOST_CYCLES + 2, 1),
        (SLOT_CYCLES, 0),
        (2 * SLOT_CYCLES, 0),
        (rng.randint(150, 900), 0),
        (SLOT_CYCLES, 0),
        (SLOT_CYCLES, 1),
        (SLOT_CYCLES, 0),
        (140000, 0),
        (SLOT_CYCLES, 1),
        (SLOT_CYCLES, 0),
    ]
    plan += [(SLOT_CYCLES + rng.randint(-20, 20), int(n == 1)) for n in range(3)]
    return plan


def main():
    out_dir = sys.argv[1]
    rng = random.Random(7)
    model = SlotTimer()
    starts = []
    cycle = 0
    for gap, frame in slot_plan(rng):
        cycle += gap
        starts.append((cycle, frame))
    cycles = cycle + 20000

    input_lines = []
    expected_lines = []
    last_inputs = None
    last_outputs = None
    records = None
    set_ready = 0
    set_fields = dict(set_active=0, set_bank=0, set_mask=0, set_qam=0, set_gain=0, set_scramble=0)
    solve_left = 30
    pending_done = []
    abort_at = -1
    arr_seq = 0
    rgn_busy_until = -1
    est_wait = 0
    start_index = 0
    counts = dict(slots=0, takes=0, lates=0, markers=0, cutoffs=0, lost=0, stale=0, stale_awaiting=0)
    for cycle in range(cycles):
        # The records change only at a slot start or an abort, so they are packed only then.
        o = model.outputs()
        if records is None or model.records_changed:
            records = pack_records(o)
            model.records_changed = False
        packed = pack_outputs(o, records)
        if packed != last_outputs:
            expected_lines.append(f"{cycle:08x}{packed:0100x}")
            last_outputs = packed
        counts["lates"] += o["ev_late"]
        counts["markers"] += o["ev_marker"]
        counts["cutoffs"] += o["cutoff"]

        # solver stand-in: a solve runs, then offers its set until it is taken
        if o["set_taken"]:
            set_ready = 0
            counts["takes"] += 1
        if solve_left > 0:
            solve_left -= 1
            if solve_left == 0:
                # The first set is idle, so that the first active one lands inside a frame.
                mask = rng.choice([0, 0x7FFF, rng.getrandbits(15)]) if counts["takes"] else 0
                set_fields = dict(set_active=int(mask != 0), set_bank=1 - o["cur_bank"], set_mask=mask,
                                  set_qam=rng.getrandbits(1), set_gain=rng.getrandbits(16),
                                  set_scramble=rng.choice([1, rng.getrandbits(18)]))
                set_ready = 1
        elif rng.random() < 0.0005:
            solve_left = rng.randint(20, 40000)

        # register port stand-in: commit copies, some of them close together
        pend_copied = int(rng.random() < 0.0002)

        # regenerator stand-in: busy for a while after each slot start, and holding h1 only in an
        # active slot that is not aborted
        rgn_busy = int(cycle < rgn_busy_until)
        rgn_h1_copied = int(o["h1_owed"] and o["active_arrived"] and rgn_busy and rng.random() < 0.01)

        # estimate input stand-in: sets that complete, some while the solver waits for them
        if rng.random() < 0.0002:
            est_wait = 1 - est_wait
        est_done = int(rng.random() < 0.0002)

        i = dict(arr_seq=arr_seq, slot_start=0, slot_frame=0, slot_abort=0, set_ready=set_ready,
                 solve_busy=int(solve_left > 0), pend_copied=pend_copied, est_done=est_done,
                 est_wait=est_wait, p2_slot_done=0, p2_slot_done_tag=0,
                 rgn_h1_copied=rgn_h1_copied, rgn_busy=rgn_busy, **set_fields)
        if start_index < len(starts) and cycle == starts[start_index][0]:
            i["slot_start"] = 1
            i["slot_frame"] = starts[start_index][1]
            start_index += 1
            # Report some pass-two ends just after the fourth slot start that follows, when the record
            # belongs to a slot whose own pass two may still run.
            tag = (o["newest_tag"] + 1) % 8
            if start_index + 3 < len(starts) and rng.random() < 0.2:
                done_at = starts[start_index + 3][0] + rng.randint(1, 40)
            else:
                done_at = cycle + rng.randint(50, 600)
            pending_done.append((done_at, tag))
            pending_done.sort()
            rgn_busy_until = cycle + rng.randint(1, 3000)
            counts["slots"] += 1
            if rng.random() < 0.15:
                abort_at = cycle + rng.randint(2, 100)
        elif cycle == abort_at:
            i["slot_abort"] = 1
        elif pending_done and pending_done[0][0] <= cycle:
            _, tag = pending_done.pop(0)
            if (o["newest_tag"] - tag) % 8 >= 4:
                counts["stale"] += 1
                counts["stale_awaiting"] += model.awaiting[tag % 4]
            i["p2_slot_done"] = 1
            i["p2_slot_done_tag"] = tag
        if i["slot_start"] or rng.random() < 0.001:
            arr_seq = rng.getrandbits(16)
        values = tuple(i[name] for name, _ in INPUTS)
        if values != last_inputs:
            input_lines.append(f"{cycle:08x}{pack_inputs(i):024x}")
            last_inputs = values
        model.clock(cycle, i)
        if i["slot_start"]:
            counts["lost"] += model.rec[model.newest % 4]["aborted"]

    with open(f"{out_dir}/slot_timer_inputs.hex", "w") as f:
        f.write("\n".join(input_lines) + "\n")
    with open(f"{out_dir}/slot_timer_expected.hex", "w") as f:
        f.write("\n".join(expected_lines) + "\n")
    with open(f"{out_dir}/slot_timer_counts.hex", "w") as f:
        f.write(f"{cycles:08x}\n{len(input_lines):08x}\n{len(expected_lines):08x}\n")
    print(f"slot_timer vectors: {cycles} cycles, {counts['slots']} slots ({counts['lost']} lost to markers), "
          f"{counts['takes']} sets taken, {counts['cutoffs']} cutoffs, {counts['lates']} LATE, "
          f"{counts['markers']} MARKER, {counts['stale']} pass-two reports after the record was reused "
          f"({counts['stale_awaiting']} of them while it awaits pass two), {len(input_lines)} input and {len(expected_lines)} output changes")


if __name__ == "__main__":
    main()
