"""Scrambling and channelization codes"""

import numpy as np

SLOT_CHIPS = 2560
FRAME_SLOTS = 15
Y_START = (1 << 18) - 1
MASK_QX = (1 << 4) | (1 << 6) | (1 << 15)
MASK_QY = (1 << 5) | (1 << 6) | (0xFF << 8)


def step(x, y):
    x_next = (x >> 1) | (((x ^ (x >> 7)) & 1) << 17)
    y_next = (y >> 1) | (((y ^ (y >> 5) ^ (y >> 7) ^ (y >> 10)) & 1) << 17)
    return x_next, y_next


def chip_value(x, y):
    z_i = (x ^ y) & 1
    z_q = (bin(x & MASK_QX).count("1") + bin(y & MASK_QY).count("1")) & 1
    return (1 - 2 * z_i, 1 - 2 * z_q)


def advance(x, y, chips):
    for _ in range(chips):
        x, y = step(x, y)
    return x, y


def scramble_register(code):
    """SCRAMBLE value for primary code n: x(n) .. x(n + 17)."""
    x, _ = advance(1, Y_START, code)
    return x


def sequence(x, y, chips):
    """Scrambling chips S[0 .. chips-1] from state (x, y), shape (chips, 2), and the end state."""
    out = np.zeros((chips, 2), dtype=np.int64)
    for n in range(chips):
        out[n] = chip_value(x, y)
        x, y = step(x, y)
    return out, (x, y)


def slot_state(scramble, frame_slot):
    """State (X, Y) at the first chip of slot frame_slot of a frame with SCRAMBLE = scramble."""
    return advance(scramble, Y_START, SLOT_CHIPS * frame_slot)


def rev4(c):
    return int("{:04b}".format(c)[::-1], 2)


def ovsf(c):
    """OVSF code c of SF16 as a vector of +1 and -1."""
    r = rev4(c)
    return np.array([1 - 2 * (bin(r & i).count("1") & 1) for i in range(16)], dtype=np.int64)


OVSF = np.array([ovsf(c) for c in range(16)], dtype=np.int64)


def mask_codes(mask):
    return [b + 1 for b in range(15) if (mask >> b) & 1]
