"""Soft-value quality over simulated slots"""

import sys

import numpy as np

from . import solver, slots as slot_model
from .codes import OVSF, SLOT_CHIPS, mask_codes, sequence
from .scenario import Scenario, soft_error_db, decisions_wrong
from .stimulus import RHO, dtxaa_weights

FULL_MASK = 0x7FFF
TAPS = 40
SPAN = 19


# Floating-point MMSE reference from the signal statistics

def window_matrix(g):
    """H (40, 19): window sample 10q + k of chip n holds chip n + j - 9 through g[q][l]."""
    h = np.zeros((TAPS, SPAN), dtype=complex)
    for q in range(4):
        for k in range(10):
            for l in range(8):
                h[10 * q + k, k - 2 - l + 9] = g[q][l]
    return h


def mmse_filter(wanted, others, chip_power, noise_var):
    """Taps w and bias beta of the MMSE estimate of the wanted stream's chip n."""
    cov = noise_var * np.eye(TAPS, dtype=complex)
    for h in [wanted] + others:
        cov += chip_power * h @ h.conj().T
    w = np.linalg.solve(cov, chip_power * wanted[:, 9])
    return w, float(np.real(w.conj() @ wanted[:, 9]))


def stream_received(sc, stream):
    """Noiseless received chips of one stream (4, N), each through the channel of its slot."""
    sent = sc.tx.sent
    total = len(sent) * SLOT_CHIPS
    out = np.zeros((4, total), dtype=complex)
    for k, rec in enumerate(sent):
        chips = np.zeros(total, dtype=complex)
        chips[k * SLOT_CHIPS:(k + 1) * SLOT_CHIPS] = rec["stream1" if stream == 0 else "stream2"]
        h = sc.channels[k]
        w = rec["weights"]
        for q in range(4):
            g = w[stream][0] * h[0, q] + w[stream][1] * h[1, q]
            out[q] += np.convolve(chips, g)[:total]
    return out


def reference_coordinates(sc, k, x, stream, chip_power):
    """Unbiased floating-point MMSE estimates of slot k's integer coordinates (160, 16), complex.

    Stream one sees both streams and the noise. Stream two sees the received signal less the exact
    received stream one, as after ideal cancellation.
    """
    h = sc.channels[k]
    w = sc.tx.sent[k]["weights"]
    g = [[w[s][0] * h[0, q] + w[s][1] * h[1, q] for q in range(4)] for s in range(2)]
    mats = [window_matrix(g[0]), window_matrix(g[1])]
    signal = x[..., 0] + 1j * x[..., 1]
    if stream == 0:
        taps, beta = mmse_filter(mats[0], [mats[1]], chip_power, sc.noise_var)
    else:
        signal = signal - stream_received(sc, 0)
        taps, beta = mmse_filter(mats[1], [], chip_power, sc.noise_var)

    # Equalize every chip of the slot from its window of 2 chips before to 7 after
    chips = np.arange(k * SLOT_CHIPS, (k + 1) * SLOT_CHIPS)
    index = chips[:, None] + np.arange(10)[None, :] - 2
    padded = np.concatenate([signal, np.zeros((4, 16), dtype=complex)], axis=1)
    windows = np.concatenate([padded[q][index] for q in range(4)], axis=1)
    y = windows @ taps.conj() / beta

    # Descramble and despread; a code's chip is its value times ovsf and S / sqrt(2)
    scramble, _ = sequence(sc.frames[k]["scr"][0], sc.frames[k]["scr"][1], SLOT_CHIPS)
    s = scramble[:, 0] + 1j * scramble[:, 1]
    values = (y * s.conj()).reshape(-1, 16) @ OVSF.T / (16 * np.sqrt(2))
    qam = sc.tx.sent[k]["qam"][stream]
    return values / (RHO[qam] * np.sqrt(sc.tx.sent[k]["power"][stream]))


def coordinate_error_db(estimate, sent, codes):
    ref = sent[:, codes, 0] + 1j * sent[:, codes, 1]
    err = np.sum(np.abs(estimate[:, codes] - ref) ** 2)
    return 10 * np.log10(err / np.sum(np.abs(ref) ** 2))


def run(seed, energy, snr_db, qam1, qam2=0, slots=3, pilot_energy=0.0, mask=FULL_MASK, mmse=False,
        scaled=True):
    """Figures of one simulated run: slot 0 idle, the others active with their own channel.

    The codes of the mask are sent on each stream and allocated. With mmse the figures include
    the floating-point MMSE reference, and with scaled False the solver adds the noise variance
    without dividing it by the code count.
    """
    sc = Scenario(seed, energy, snr_db, pilot_energy=pilot_energy)
    weights = dtxaa_weights(seed % 4)
    for k in range(slots):
        sc.add_slot(weights, qam1, qam2, frame_slot=k, new_channel=True, codes=mask)
    x = sc.receive()
    records = [slot_model.slot_record()]
    solves = [None]
    for k in range(1, slots):
        h, sigma2 = sc.estimates(k)

        # A mask of one code makes the solver add sigma2 unscaled
        result = solver.solve(h, sigma2, weights, qam1, mask if scaled else 1)
        solves.append(result)
        records.append(slot_model.record_from_solve(result, mask, qam1, sc.frames[k]["scr"]))
    out = slot_model.process(x, records)

    codes = mask_codes(mask)
    figures = dict(mse1=[], mse2=[], wrong1=0, wrong2=0, left=[], fault=0, peak_tap=0, peak_y=0,
                   peak_x=int(np.abs(x).max()), gain=[], fit=[], ref1=[], ref2=[])
    for k in range(1, slots):
        result = solves[k]
        sent = sc.tx.sent[k]["symbols"]
        gain1 = result["gain"]
        gain2 = solver.symbol_gain(result["taps1"], result["stream2"]["b"], qam2)
        figures["gain"].append(gain1)
        soft = out[k]["soft0"][:, codes, :].astype(float)
        ref = sent[0][:, codes, :].astype(float)
        figures["fit"].append(gain1 / (np.sum(soft * ref) / np.sum(ref * ref)))
        figures["mse1"].append(soft_error_db(out[k]["soft0"], sent[0], gain1, codes))
        figures["mse2"].append(soft_error_db(out[k]["soft1"], sent[1], gain2, codes))
        figures["wrong1"] += decisions_wrong(out[k]["soft0"], sent[0], gain1, qam1, codes)
        figures["wrong2"] += decisions_wrong(out[k]["soft1"], sent[1], gain2, qam2, codes)
        figures["fault"] += int(result["fault"])
        taps = np.array(result["taps0"] + result["taps1"])
        figures["peak_tap"] = max(figures["peak_tap"], int(np.abs(taps).max()))
        figures["peak_y"] = max(figures["peak_y"], int(np.abs(out[k]["y0"]).max()),
                                int(np.abs(out[k]["y1"]).max()))

        # Stream one left in the residual
        wanted = sc.stream_one_received(k)
        r = out[k]["r"][..., 0] + 1j * out[k]["r"][..., 1]
        inner = slice(16, SLOT_CHIPS - 16)
        left = np.sum(np.abs(wanted[:, inner] - r[:, inner]) ** 2)
        figures["left"].append(10 * np.log10(left / np.sum(np.abs(wanted[:, inner]) ** 2)))

        if mmse:
            for stream in range(2):
                coord = reference_coordinates(sc, k, x, stream, len(codes))
                figures["ref1" if stream == 0 else "ref2"].append(coordinate_error_db(coord, sent[stream], codes))
    return figures


def mmse_table(seeds):
    """Fixed-point error against the floating-point MMSE reference for 1, 4 and 15 codes."""
    print("Fixed point against a floating-point MMSE filter from the signal statistics, three seeds,")
    print("slots 1 and 2 of each, QPSK on both streams, noise from the ratio with 15 codes, no pilot")
    print("snr_dB  codes  rule      mse1_dB  ref1_dB  loss1_dB  mse2_dB  ref2_dB  loss2_dB")
    for snr_db in (12.0, 18.0, 24.0):
        for count in (1, 4, 15):
            for scaled in (True, False):
                if not scaled and count == 1:
                    continue
                rows = [run(seed, 2 ** 22, snr_db, 0, 0, mask=(1 << count) - 1, mmse=True, scaled=scaled)
                        for seed in seeds]
                mse1 = np.mean([np.mean(r["mse1"]) for r in rows])
                mse2 = np.mean([np.mean(r["mse2"]) for r in rows])
                ref1 = np.mean([np.mean(r["ref1"]) for r in rows])
                ref2 = np.mean([np.mean(r["ref2"]) for r in rows])
                print("{:6.1f}  {:5d}  {:8s}  {:7.2f}  {:7.2f}  {:8.2f}  {:7.2f}  {:7.2f}  {:8.2f}".format(
                    snr_db, count, "sigma2/N" if scaled else "sigma2", mse1, ref1, mse1 - ref1, mse2,
                    ref2, mse2 - ref2), flush=True)


def main(argv):
    seeds = range(1, 4)
    table = [(22, 12.0, 0.0), (22, 18.0, 0.0), (22, 24.0, 0.0), (22, 18.0, 2.0), (22, 24.0, 2.0)]
    if argv and argv[0] == "mmse":
        mmse_table(seeds)
        return
    if argv and argv[0] == "range":
        table = [(e, r, 0.0) for e in (21, 22, 23) for r in (12.0, 18.0, 24.0, 30.0)]
    print("Three seeds, slots 1 and 2 of each; wrong counts are symbols of 4,800 a run")
    print("energy  snr_dB  pilot  qam  mse1_dB  mse2_dB  mse2_worst  wrong1  wrong2  s1_left_dB  gain  gain/fit  peak_tap  peak_y  peak_x  faults")
    for energy_log, snr_db, pilot in table:
        for qam1 in (0, 1):
            rows = [run(seed, 2 ** energy_log, snr_db, qam1, qam1, pilot_energy=pilot) for seed in seeds]
            mse1 = np.mean([np.mean(r["mse1"]) for r in rows])
            mse2 = np.mean([np.mean(r["mse2"]) for r in rows])
            worst2 = max(max(r["mse2"]) for r in rows)
            left = np.mean([np.mean(r["left"]) for r in rows])
            fit = np.mean([np.mean(r["fit"]) for r in rows])
            print("2^{:<4d}  {:6.1f}  {:5.1f}  {:3d}  {:7.2f}  {:7.2f}  {:10.2f}  {:6d}  {:6d}  {:10.2f}  {:4d}  {:8.3f}  {:8d}  {:6d}  {:6d}  {:6d}".format(
                energy_log, snr_db, pilot, qam1, mse1, mse2, worst2, sum(r["wrong1"] for r in rows),
                sum(r["wrong2"] for r in rows), left, int(np.mean([np.mean(r["gain"]) for r in rows])), fit,
                max(r["peak_tap"] for r in rows), max(r["peak_y"] for r in rows),
                max(r["peak_x"] for r in rows), sum(r["fault"] for r in rows)), flush=True)


if __name__ == "__main__":
    main(sys.argv[1:])
