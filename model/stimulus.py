"""Received-signal stimulus"""

import numpy as np

from .codes import OVSF, SLOT_CHIPS, sequence
from .fixed import sat_array

QPSK_LEVELS = np.array([-1, 1])
QAM16_LEVELS = np.array([-3, -1, 1, 3])
RHO = {0: 1 / np.sqrt(2), 1: 1 / np.sqrt(10)}
ROLLOFF = 0.22


def raised_cosine(t):
    t = np.asarray(t, dtype=float)
    out = np.sinc(t) * np.cos(np.pi * ROLLOFF * t)
    den = 1 - (2 * ROLLOFF * t) ** 2
    edge = np.abs(den) < 1e-9
    out = np.where(edge, np.pi / 4 * np.sinc(1 / (2 * ROLLOFF)), out / np.where(edge, 1, den))
    return out


def channel(rng, energy, paths=3, spread=4.0):
    """h[t][q][l] as complex floats (2, 4, 8), summed |h|^2 about energy per transmit antenna.

    Each transmit and receive antenna pair has a few paths at random delays between 1 and
    1 + spread chips with an exponential power profile, seen through a raised-cosine pulse at the
    two sample phases.
    """
    h = np.zeros((2, 4, 8), dtype=complex)
    lags = np.arange(8)
    for t in range(2):
        for a in range(2):
            delays = np.sort(1.0 + spread * rng.random(paths))
            powers = np.exp(-(delays - 1.0) / 2.0)
            gains = np.sqrt(powers / 2) * (rng.standard_normal(paths) + 1j * rng.standard_normal(paths))
            for p in range(2):
                for d, gain in zip(delays, gains):
                    h[t, 2 * a + p] += gain * raised_cosine(lags + p / 2 - d)
        h[t] *= np.sqrt(energy / np.sum(np.abs(h[t]) ** 2))
    return h


def weights_float(w):
    return np.array([[complex(w[s][t][0], w[s][t][1]) / 16384 for t in range(2)] for s in range(2)])


def random_symbols(rng, count, qam):
    levels = QAM16_LEVELS if qam else QPSK_LEVELS
    return levels[rng.integers(0, len(levels), size=(count, 2))]


class Transmitter:
    """Chips of both transmit antennas, slot by slot, with the symbols that made them."""

    def __init__(self, rng, pilot_energy=2.0):
        self.rng = rng
        self.pilot_energy = pilot_energy
        self.chips = []
        self.sent = []

    def slot(self, weights, qam1, qam2, scr, power1=1.0, power2=1.0, codes=0x7FFF):
        """Append one slot: the codes of a mask on each stream, code 0 pilot, precoded by W[s][t]."""
        scramble, _ = sequence(scr[0], scr[1], SLOT_CHIPS)
        s = scramble[:, 0] + 1j * scramble[:, 1]
        symbols = []
        streams = []
        for stream, (qam, power) in enumerate(((qam1, power1), (qam2, power2))):
            coord = random_symbols(self.rng, 160 * 15, qam).reshape(160, 15, 2)
            full = np.zeros((160, 16, 2), dtype=np.int64)
            full[:, 1:, :] = coord
            for b in range(15):
                if not (codes >> b) & 1:
                    full[:, b + 1, :] = 0
            symbols.append(full)
            value = (full[..., 0] + 1j * full[..., 1]) * RHO[qam] * np.sqrt(power)
            spread = (value @ OVSF).reshape(-1) * s / np.sqrt(2)
            streams.append(spread)
        w = weights_float(weights)
        pilot = np.sqrt(self.pilot_energy / 2) * (1 + 1j) / np.sqrt(2) * s
        alternate = np.repeat(np.tile([1, -1], 80), 16)
        tx = np.zeros((2, SLOT_CHIPS), dtype=complex)
        for t in range(2):
            tx[t] = w[0][t] * streams[0] + w[1][t] * streams[1]
        tx[0] += pilot
        tx[1] += pilot * alternate
        self.chips.append(tx)
        self.sent.append(dict(symbols=symbols, stream1=streams[0], stream2=streams[1], weights=w,
                              qam=(qam1, qam2), power=(power1, power2), codes=codes))

    def signal(self):
        return np.concatenate(self.chips, axis=1)


def receive(rng, tx, h_per_slot, noise_var):
    """x[q][n] as 16-bit integers (4, N, 2) and the noiseless float signal (4, N).

    Each transmitted chip goes through the channel of the slot in which it was sent, so the first
    chips of a slot still carry the tail of the slot before through that slot's channel.
    """
    total = tx.shape[1]
    clean = np.zeros((4, total), dtype=complex)
    for k, h in enumerate(h_per_slot):
        first = k * SLOT_CHIPS
        last = min(total, first + SLOT_CHIPS)
        part = np.zeros_like(tx)
        part[:, first:last] = tx[:, first:last]
        for t in range(2):
            for q in range(4):
                clean[q] += np.convolve(part[t], h[t, q])[:total]
    noise = np.sqrt(noise_var / 2) * (rng.standard_normal((4, total)) + 1j * rng.standard_normal((4, total)))
    rx = clean + noise
    x = np.stack([np.rint(rx.real), np.rint(rx.imag)], axis=-1).astype(np.int64)
    return sat_array(x, 16), clean


def quantize_channel(rng, h, error_db=-30.0):
    """Integer estimates h[t][q][l] as (re, im) pairs: true channel plus a small error."""
    scale = np.sqrt(np.mean(np.abs(h) ** 2))
    err = scale * 10 ** (error_db / 20) / np.sqrt(2) * (rng.standard_normal(h.shape) + 1j * rng.standard_normal(h.shape))
    est = h + err
    re = np.clip(np.rint(est.real), -32768, 32767).astype(int)
    im = np.clip(np.rint(est.imag), -32768, 32767).astype(int)
    return [[[(int(re[t, q, l]), int(im[t, q, l])) for l in range(8)] for q in range(4)] for t in range(2)]


def q14(value):
    return (int(np.rint(value.real * 16384)), int(np.rint(value.imag * 16384)))


def dtxaa_weights(index):
    """D-TxAA precoding weights W[s][t] (Q1.14 pairs) for PCI index 0 .. 3."""
    w2 = [(1 + 1j) / 2, (1 - 1j) / 2, (-1 + 1j) / 2, (-1 - 1j) / 2][index]
    w1 = 1 / np.sqrt(2)
    return [[q14(w1), q14(w2)], [q14(w1), q14(-w2)]]
