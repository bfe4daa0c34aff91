"""Slot-level processing"""

import numpy as np

from . import chip
from .codes import SLOT_CHIPS, sequence, mask_codes

PAD = 8
BUFFER_CHIPS = 512


def slot_record(active=False, mask=0, qam=0, gain=0, taps0=None, taps1=None, h1=None, scr=(1, 0x3FFFF)):
    """A slot record as process() takes it."""
    zero_taps = np.zeros((40, 2), dtype=np.int64)
    return dict(active=bool(active) and mask != 0, mask=mask, qam=qam, gain=gain,
                taps0=zero_taps if taps0 is None else np.asarray(taps0, dtype=np.int64),
                taps1=zero_taps if taps1 is None else np.asarray(taps1, dtype=np.int64),
                h1=np.zeros((4, 8, 2), dtype=np.int64) if h1 is None else np.asarray(h1, dtype=np.int64),
                scr=tuple(scr))


def record_from_solve(result, mask, qam, scr):
    return slot_record(True, mask, qam, result["gain"], result["taps0"], result["taps1"], result["g0"], scr)


def chip_buffer(x, written):
    """Samples as the chip buffers hold them when pass one reads them.

    x is (4, N, 2) and written (4, N) marks the samples that reached the buffers. A location keeps
    the last sample written to it, so a sample that was lost reads the one BUFFER_CHIPS chips before it.
    """
    out = np.array(x, dtype=np.int64)
    for q, n in zip(*np.nonzero(~np.asarray(written, dtype=bool))):
        assert n >= BUFFER_CHIPS, "sample {} of group {} was lost before the buffers were filled".format(n, q)
        out[q, n] = out[q, n - BUFFER_CHIPS]
    return out


def process(x, slots, previous_h1=True, written=None):
    """Soft values of every active slot.

    x is (4, N, 2) with x[q][n] for chip n counted from the first chip of slot 0, and slots a list
    of slot records, one per 2560 chips. Chips outside x read as 0. Returns one dict per slot with
    soft0 and soft1 (160, 16, 2), y0, y1, t, e and S of the slot (None for slots not active). With
    previous_h1 False the regenerator applies each slot's h1 and K to all of its products, as a
    regenerator with one h1 would. written (4, N) marks the samples that reached the chip buffers,
    all of them when it is None, and pass one reads the others as chip_buffer() gives them.
    """
    x = np.asarray(x, dtype=np.int64)
    buffered = x if written is None else chip_buffer(x, written)
    count = len(slots)
    total = count * SLOT_CHIPS
    padded = np.zeros((4, total + 2 * PAD, 2), dtype=np.int64)
    usable = min(total + PAD, x.shape[1])
    padded[:, PAD:PAD + usable] = x[:, :usable]
    windows = np.zeros_like(padded)
    windows[:, PAD:PAD + usable] = buffered[:, :usable]

    # Scrambling chips and pass one
    out = []
    t = np.zeros((total + 2 * PAD, 2), dtype=np.int64)
    for k, rec in enumerate(slots):
        if not rec["active"]:
            out.append(None)
            continue
        first = k * SLOT_CHIPS
        chips = np.arange(first, first + SLOT_CHIPS) + PAD
        scramble, _ = sequence(rec["scr"][0], rec["scr"][1], SLOT_CHIPS)
        y0 = chip.equalize(windows, rec["taps0"], chips)
        soft0 = chip.despread(y0, scramble, rec["mask"])
        coord = chip.slice_symbols(soft0, rec["mask"], rec["qam"], rec["gain"])
        t[chips] = chip.respread(coord, scramble)
        out.append(dict(S=scramble, y0=y0, soft0=soft0, coord=coord))

    # Residual of active slots
    e = np.zeros_like(padded)
    for k, rec in enumerate(slots):
        if not rec["active"]:
            continue
        chips = np.arange(k * SLOT_CHIPS, (k + 1) * SLOT_CHIPS) + PAD
        before = slots[k - 1] if k > 0 and previous_h1 else rec
        r = chip.regenerate(t, rec["h1"], rec["qam"], chips, (before["h1"], before["qam"]), chips[0])
        e[:, chips] = chip.residual(padded[:, chips], r)
        out[k]["r"] = r

    # Pass two
    for k, rec in enumerate(slots):
        if not rec["active"]:
            continue
        chips = np.arange(k * SLOT_CHIPS, (k + 1) * SLOT_CHIPS) + PAD
        y1 = chip.equalize(e, rec["taps1"], chips)
        out[k]["y1"] = y1
        out[k]["soft1"] = chip.despread(y1, out[k]["S"], rec["mask"])
        out[k]["t"] = t[chips]
        out[k]["e"] = e[:, chips]
    return out


def unspecified_symbols(aborted):
    """Symbols of each slot whose soft values an aborted neighbour leaves unspecified.

    aborted has one flag per slot. Returns one pair (stream-one symbols, stream-two symbols) per slot.
    The look-ahead of the last stream-two symbol before an aborted slot reads residual chips that
    the abort may or may not have cleared. After an aborted slot the first windows read chips that
    were never written, and the residual of the second stream-two symbol holds chips regenerated
    from the first stream-one decisions.
    """
    last = SLOT_CHIPS // 16 - 1
    out = []
    for k in range(len(aborted)):
        one, two = set(), set()
        if k > 0 and aborted[k - 1]:
            one.add(0)
            two.update((0, 1))
        if k + 1 < len(aborted) and aborted[k + 1]:
            two.add(last)
        out.append((one, two))
    return out


def slot_words(result, rec, stream):
    """(symbol, code, value) of one slot and stream in output order."""
    soft = result["soft0" if stream == 0 else "soft1"]
    codes = mask_codes(rec["mask"])
    return [(m, c, (int(soft[m, c, 0]), int(soft[m, c, 1]))) for m in range(SLOT_CHIPS // 16) for c in codes]
