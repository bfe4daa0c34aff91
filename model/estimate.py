"""Solver cycles and stream-two latency"""

import math
import sys

from .codes import SLOT_CHIPS

CORE_NS = 1000 / 75
SAMPLE_NS = 1000 / 30.72
CHIP_NS = 1000 / 3.84
TAPS = 40


# Solver cycles

def solver_cycles(reciprocal_cycles=10, drain=6):
    """Complex MACs and estimated cycles of one solve, step by step, for both streams."""
    rows = []

    def add(step, macs, loops, reciprocals=0, other=0):
        cycles = macs + drain * loops + reciprocal_cycles * reciprocals + other
        rows.append((step, macs, loops, reciprocals, other, cycles))

    # Distinct covariance entries: 6 group pairs with 19 lags, 4 diagonal blocks with 10
    overlap = lambda lag: max(0, 8 - abs(lag))
    cov = 6 * sum(overlap(lag) for lag in range(-9, 10)) + 4 * sum(overlap(lag) for lag in range(10))
    ldl_macs = sum(i * (i - 1) // 2 + i + i for i in range(TAPS))
    ldl_loops = sum(i + 1 for i in range(TAPS))
    tri = TAPS * (TAPS - 1) // 2

    add("read estimates", 0, 0, other=64 + 2)
    add("precode g[0], g[1]", 2 * 2 * 4 * 8, 0)
    for name, streams in (("stream one", 2), ("stream two", 1)):
        add(name + ": covariance", streams * cov, 0)
        add(name + ": expand lower triangle", 0, 0, other=TAPS * (TAPS + 1) // 2)
        add(name + ": LDL^H", ldl_macs, ldl_loops, reciprocals=TAPS)
        add(name + ": forward", tri, TAPS)
        add(name + ": diagonal", TAPS, 1)
        add(name + ": back", tri, TAPS)
        add(name + ": taps", 0, 0, other=TAPS)
    add("symbol gain", TAPS, 1)
    add("write h1 and taps", 0, 0, other=32 + 80)
    return rows


# Stream-two latency

def last_beat_ns(chip, phase_ns):
    """clk_smp edge that sends the last beat of a chip, beats on every other sample cycle."""
    return phase_ns + (4 * chip + 3) * 2 * SAMPLE_NS


def latency(lanes=6, slots=3, phase_ns=0.0, write_cycles=6, lane_cycles=5, despread_cycles=4,
            regen_cycles_per_chip=8, regen_pipe=5, slice_cycles=2, out_cycles=2):
    """Worst stream-two latency in chips over the symbols of active slots 1 .. slots.

    Slot 0 is idle and the slots after it are active. Chips arrive at 3.84 Mcps. Pass-two batches
    go before pass-one batches, and the batch grid restarts at every slot.
    """
    first = SLOT_CHIPS
    last = (slots + 1) * SLOT_CHIPS
    total = last + 64

    def cycle_of(ns):
        return int(math.ceil(ns / CORE_NS))

    arrive = [cycle_of(last_beat_ns(n, phase_ns)) + write_cycles for n in range(total)]
    inf = float("inf")
    resid = [inf] * total
    y1_time = {}
    words = []
    regen_free = 0
    p1 = p2 = first
    cycle = 0
    pending_p1 = {}

    def batch(n0):
        end = (n0 // SLOT_CHIPS + 1) * SLOT_CHIPS
        return min(lanes, end - n0)

    def resid_ready(n):
        # Residual of the idle slots around the active ones reads as 0
        if n < first:
            return 0
        return resid[min(n, last - 1)]

    while p2 < last:
        started = False
        c2 = batch(p2)
        if p2 < p1 and resid_ready(min(p2 + c2 + 6, total - 1)) <= cycle:
            done = cycle + TAPS + lane_cycles
            for n in range(p2, p2 + c2):
                y1_time[n] = done
            p2 += c2
            started = True
        elif p1 < last:
            c1 = batch(p1)
            if arrive[p1 + c1 + 6] <= cycle:
                done = cycle + TAPS + lane_cycles
                for n in range(p1, p1 + c1):
                    if n % 16 == 15:
                        m = n // 16
                        ready = done + despread_cycles
                        words.append((ready, 0, m))
                        decided = ready + 15 + slice_cycles
                        start = max(regen_free, decided)
                        for j in range(16):
                            resid[16 * m + j] = start + regen_cycles_per_chip * (j + 1) + regen_pipe
                        regen_free = start + 16 * regen_cycles_per_chip
                p1 += c1
                started = True
        if started:
            cycle += TAPS
        else:
            cycle += 1

    for m in range(first // 16, last // 16):
        words.append((y1_time[16 * m + 15] + despread_cycles, 1, m))

    # One output port, 15 words a symbol
    words.sort()
    port_free = 0
    worst = (0.0, None)
    results = []
    for ready, stream, m in words:
        start = max(ready, port_free)
        port_free = start + 15
        if stream == 1:
            leave_ns = (start + 14 + out_cycles) * CORE_NS
            chips = (leave_ns - last_beat_ns(16 * m + 15, phase_ns)) / CHIP_NS
            results.append((m, chips))
            if chips > worst[0]:
                worst = (chips, m)
    return worst, results


def main(argv):
    print("Solver, one complex MAC a cycle, reciprocal 10 cycles, drain 6 cycles per inner loop")
    print("{:36s} {:>7s} {:>6s} {:>5s} {:>6s} {:>7s}".format("step", "MACs", "loops", "rcp", "other", "cycles"))
    rows = solver_cycles()
    for step, macs, loops, rcp, other, cycles in rows:
        print("{:36s} {:7d} {:6d} {:5d} {:6d} {:7d}".format(step, macs, loops, rcp, other, cycles))
    total_macs = sum(r[1] for r in rows)
    total = sum(r[5] for r in rows)
    drains = sum(6 * r[2] for r in rows)
    print("total: {} MACs, {} cycles ({} of them pipeline drain)".format(total_macs, total, drains))
    print("with two independent inner loops interleaved, so that drains are hidden: {} cycles".format(total - drains))
    print()

    print("Stream-two latency, chips from the last beat of a symbol to its last stream-two word")
    for lanes in (5, 6, 7, 8):
        worst = 0.0
        where = None
        for phase in range(0, 13):
            (chips, m), _ = latency(lanes=lanes, phase_ns=phase * 1.0)
            if chips > worst:
                worst, where = chips, m
        slot, symbol = divmod(where, 160)
        print("LANES={}: worst {:.1f} chips (slot {}, symbol {})".format(lanes, worst, slot, symbol))
    (chips, m), results = latency(lanes=6, regen_cycles_per_chip=12)
    print("LANES=6 with 12 regenerator cycles per chip: worst {:.1f} chips".format(chips))


if __name__ == "__main__":
    main(sys.argv[1:])
