"""Soft-value quality over simulated slots"""

import sys

import numpy as np

from . import solver, slots as slot_model
from .codes import SLOT_CHIPS, mask_codes
from .scenario import Scenario, soft_error_db, decisions_wrong
from .stimulus import dtxaa_weights

FULL_MASK = 0x7FFF


def run(seed, energy, snr_db, qam1, qam2=0, slots=3, pilot_energy=0.0):
    """Figures of one simulated run: slot 0 idle, the others active with their own channel."""
    sc = Scenario(seed, energy, snr_db, pilot_energy=pilot_energy)
    weights = dtxaa_weights(seed % 4)
    for k in range(slots):
        sc.add_slot(weights, qam1, qam2, frame_slot=k, new_channel=True)
    x = sc.receive()
    records = [slot_model.slot_record()]
    solves = [None]
    for k in range(1, slots):
        h, sigma2 = sc.estimates(k)
        result = solver.solve(h, sigma2, weights, qam1, FULL_MASK)
        solves.append(result)
        records.append(slot_model.record_from_solve(result, FULL_MASK, qam1, sc.frames[k]["scr"]))
    out = slot_model.process(x, records)

    codes = mask_codes(FULL_MASK)
    figures = dict(mse1=[], mse2=[], wrong1=0, wrong2=0, left=[], fault=0, peak_tap=0, peak_y=0,
                   peak_x=int(np.abs(x).max()), gain=[], fit=[])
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
    return figures


def main(argv):
    seeds = range(1, 4)
    table = [(22, 12.0, 0.0), (22, 18.0, 0.0), (22, 24.0, 0.0), (22, 18.0, 2.0), (22, 24.0, 2.0)]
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
