"""Simulated slots for quality runs and bench cases"""

import numpy as np

from . import stimulus
from .codes import SLOT_CHIPS, slot_state

NOMINAL_ENERGY = 2 ** 22
SPREAD_CODES = 15


class Scenario:
    """Transmitted slots, the received samples and the estimate sets that go with them.

    Every slot has its own channel (or the channel of the slot before), weights, modulation and
    scrambling state. The noise variance is stated as the ratio of both streams' received power to
    the noise power at one sample, with 15 codes on each stream.
    """

    def __init__(self, seed, energy=NOMINAL_ENERGY, snr_db=18.0, estimate_error_db=-30.0,
                 pilot_energy=2.0):
        self.rng = np.random.default_rng(seed)
        self.energy = energy
        self.snr_db = snr_db
        self.estimate_error_db = estimate_error_db
        self.tx = stimulus.Transmitter(self.rng, pilot_energy)
        self.channels = []
        self.frames = []
        self.noise_var = 2 * SPREAD_CODES * energy / 4 / 10 ** (snr_db / 10)

    def add_slot(self, weights, qam1, qam2=0, scramble=1, frame_slot=0, new_channel=False,
                 power1=1.0, power2=1.0, codes=0x7FFF):
        if new_channel or not self.channels:
            self.channels.append(stimulus.channel(self.rng, self.energy))
        else:
            self.channels.append(self.channels[-1])
        scr = slot_state(scramble, frame_slot)
        self.tx.slot(weights, qam1, qam2, scr, power1, power2, codes)
        self.frames.append(dict(scramble=scramble, frame_slot=frame_slot, scr=scr))

    def receive(self):
        self.x, self.clean = stimulus.receive(self.rng, self.tx.signal(), self.channels, self.noise_var)
        return self.x

    def estimates(self, slot):
        """Integer estimates h[t][q][l] and the noise variance of one sample for a slot's channel."""
        h = stimulus.quantize_channel(self.rng, self.channels[slot], self.estimate_error_db)
        sigma2 = int(round(self.noise_var))
        return h, sigma2

    def stream_one_received(self, slot):
        """Noiseless received stream one of a slot (4, 2560) as complex floats, all codes sent.

        Each chip goes through the channel and weights of the slot in which it was sent.
        """
        sent = self.tx.sent
        total = len(sent) * SLOT_CHIPS
        out = np.zeros((4, SLOT_CHIPS), dtype=complex)
        first = slot * SLOT_CHIPS
        for k in (slot - 1, slot):
            if k < 0:
                continue
            chips = np.zeros(total, dtype=complex)
            chips[k * SLOT_CHIPS:(k + 1) * SLOT_CHIPS] = sent[k]["stream1"]
            h = self.channels[k]
            w = sent[k]["weights"]
            for q in range(4):
                g = w[0][0] * h[0, q] + w[0][1] * h[1, q]
                out[q] += np.convolve(chips, g)[first:first + SLOT_CHIPS]
        return out


def soft_error_db(soft, sent, gain, mask_codes):
    """Mean squared error of soft / gain against the sent coordinates, relative to their energy."""
    s = soft[:, mask_codes, :].astype(float) / gain
    ref = sent[:, mask_codes, :].astype(float)
    err = np.sum((s - ref) ** 2)
    return 10 * np.log10(err / np.sum(ref ** 2))


def decisions_wrong(soft, sent, gain, qam, mask_codes):
    from .chip import slice_symbols
    mask = sum(1 << (c - 1) for c in mask_codes)
    coord = slice_symbols(soft, mask, qam, gain)
    return int(np.sum(np.any(coord[:, mask_codes, :] != sent[:, mask_codes, :], axis=-1)))
