"""Chip-rate datapath"""

import numpy as np

from .codes import OVSF, mask_codes
from .fixed import rnd_array, sat_array, wrap_array

REGEN_SCALE = {0: 32768, 1: 14654}
ACC_BITS = 38


def lane(samples, taps):
    """One output chip: samples and taps are (40, 2) arrays in the order i = 10q + k."""
    samples = np.asarray(samples, dtype=np.int64)
    taps = np.asarray(taps, dtype=np.int64)
    re = np.sum(taps[:, 0] * samples[:, 0] - taps[:, 1] * samples[:, 1])
    im = np.sum(taps[:, 0] * samples[:, 1] + taps[:, 1] * samples[:, 0])
    acc = wrap_array(np.array([re, im], dtype=np.int64), ACC_BITS)
    return sat_array(rnd_array(acc, 15), 16)


def windows(x, chips):
    """Sample windows (len(chips), 40, 2) from x[q][n] of shape (4, N, 2)."""
    chips = np.asarray(chips, dtype=np.int64)
    offsets = np.arange(10) - 2
    index = chips[:, None] + offsets[None, :]
    return np.concatenate([x[q][index] for q in range(4)], axis=1)


def equalize(x, taps, chips):
    """y[n] for every n in chips, reading x[q][n - 2 .. n + 7]; x is (4, N, 2), taps (40, 2)."""
    win = windows(np.asarray(x, dtype=np.int64), chips)
    taps = np.asarray(taps, dtype=np.int64)
    re = (win[:, :, 0] * taps[None, :, 0] - win[:, :, 1] * taps[None, :, 1]).sum(axis=1)
    im = (win[:, :, 1] * taps[None, :, 0] + win[:, :, 0] * taps[None, :, 1]).sum(axis=1)
    acc = wrap_array(np.stack([re, im], axis=-1), ACC_BITS)
    return sat_array(rnd_array(acc, 15), 16)


def despread_all(y, scramble):
    """d[c] for c = 0 .. 15 of symbols: y and scramble are (M*16, 2); returns (M, 16, 2) unrounded."""
    y = np.asarray(y, dtype=np.int64).reshape(-1, 16, 2)
    s = np.asarray(scramble, dtype=np.int64).reshape(-1, 16, 2)
    re = y[..., 0] * s[..., 0] + y[..., 1] * s[..., 1]
    im = y[..., 1] * s[..., 0] - y[..., 0] * s[..., 1]
    d_re = re @ OVSF.T
    d_im = im @ OVSF.T
    return np.stack([d_re, d_im], axis=-1)


def despread(y, scramble, mask):
    """Soft values (M, 16, 2) of every symbol, zero for codes outside the mask and code 0."""
    d = despread_all(y, scramble)
    soft = sat_array(rnd_array(d, 3), 16)
    keep = np.zeros(16, dtype=bool)
    keep[mask_codes(mask)] = True
    soft[:, ~keep, :] = 0
    return soft


def words(soft, mask):
    """(code, soft) pairs of one symbol in output order."""
    return [(c, (int(soft[c, 0]), int(soft[c, 1]))) for c in mask_codes(mask)]


def slice_symbols(soft, mask, qam, gain):
    """Integer coordinates (M, 16, 2) of stream-one soft values (M, 16, 2)."""
    soft = np.asarray(soft, dtype=np.int64)
    if qam:
        two_a = 2 * gain
        coord = np.where(soft >= two_a, 3, np.where(soft >= 0, 1, np.where(soft >= -two_a, -1, -3)))
    else:
        coord = np.where(soft >= 0, 1, -1)
    keep = np.zeros(16, dtype=bool)
    keep[mask_codes(mask)] = True
    coord[:, ~keep, :] = 0
    return coord.astype(np.int64)


def respread(coord, scramble):
    """t[n] (M*16, 2) from coordinates (M, 16, 2) and scrambling chips (M*16, 2)."""
    chips_re = coord[..., 0] @ OVSF
    chips_im = coord[..., 1] @ OVSF
    a = np.stack([chips_re, chips_im], axis=-1).reshape(-1, 2)
    s = np.asarray(scramble, dtype=np.int64).reshape(-1, 2)
    return np.stack([s[:, 0] * a[:, 0] - s[:, 1] * a[:, 1], s[:, 0] * a[:, 1] + s[:, 1] * a[:, 0]],
                    axis=-1)


def regenerate(t, h1, qam, chips, previous=None, first=None):
    """r[q][n] (4, len(chips), 2) for n in chips, reading t[n - 7 .. n]; t is (N, 2), h1 (4, 8, 2).

    previous is the (h1, qam) of the slot before chip first. A product whose chip n - l lies before
    first uses that slot's h1 and K, the others use h1 and qam.
    """
    t = np.asarray(t, dtype=np.int64)
    chips = np.asarray(chips, dtype=np.int64)
    index = chips[:, None] - np.arange(8)[None, :]
    tw = t[index]

    # Scaled channel of each product, by the slot of its chip
    scaled = REGEN_SCALE[qam] * np.asarray(h1, dtype=np.int64)
    coef = np.broadcast_to(scaled[:, None, :, :], (4, len(chips), 8, 2)).copy()
    if previous is not None:
        before = REGEN_SCALE[previous[1]] * np.asarray(previous[0], dtype=np.int64)
        older = index < first
        coef[:, older, :] = before[:, np.nonzero(older)[1], :]

    out = np.zeros((4, len(chips), 2), dtype=np.int64)
    for q in range(4):
        re = (coef[q, :, :, 0] * tw[:, :, 0] - coef[q, :, :, 1] * tw[:, :, 1]).sum(axis=1)
        im = (coef[q, :, :, 0] * tw[:, :, 1] + coef[q, :, :, 1] * tw[:, :, 0]).sum(axis=1)
        out[q] = rnd_array(np.stack([re, im], axis=-1), 16)
    return out


def residual(x, r):
    return sat_array(np.asarray(x, dtype=np.int64) - np.asarray(r, dtype=np.int64), 16)
