#!/usr/bin/env python3
"""Cutoff unit test vectors: estimate sets, settings and the solves of the scenario"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import solver, stimulus  # noqa: E402
from model.fixed import pack  # noqa: E402
from model.scenario import Scenario  # noqa: E402

# settings: mask, stream-one modulation, precoding index, scrambling register
SETTINGS = [
    (0x7FFF, 1, 0, 0x00001),
    (0x3FFF, 0, 1, 0x1F0A3),
    (0x00FF, 1, 2, 0x0B1C5),
    (0x0000, 0, 0, 0x00001),
    (0x0001, 0, 3, 0x2A5A5),
    (0x7FF0, 1, 0, 0x12345),
]

# solves of the scenario as (estimate set, settings)
SOLVES = [(0, 0), (0, 1), (1, 1), (2, 2), (3, 4), (4, 5), (5, 5), (2, 1)]

ESTIMATES = 6


def estimate_set(seed):
    scenario = Scenario(seed)
    scenario.add_slot(stimulus.dtxaa_weights(seed % 4), 1)
    return scenario.estimates(0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    args = parser.parse_args()

    estimates = [estimate_set(300 + n) for n in range(ESTIMATES)]
    lines = [f"{ESTIMATES:08x}", f"{len(SETTINGS):08x}", f"{len(SOLVES):08x}"]
    for h, sigma2 in estimates:
        lines += [f"{w:08x}" for w in solver.estimate_words(h, sigma2)]
    for mask, qam, pci, scramble in SETTINGS:
        weights = stimulus.dtxaa_weights(pci)
        lines += [f"{mask:08x}", f"{qam:08x}", f"{scramble:08x}"]
        lines += [f"{pack(weights[s][t]):08x}" for s in range(2) for t in range(2)]
        lines.append("00000000")
    for est, setting in SOLVES:
        h, sigma2 = estimates[est]
        mask, qam, pci, _ = SETTINGS[setting]
        codes = bin(mask).count("1")
        result = solver.solve(h, sigma2, stimulus.dtxaa_weights(pci), qam, mask)
        h1, bank = solver.tap_words(result)
        lines += [f"{est:08x}", f"{setting:08x}", f"{result['gain'] & 0xFFFF:08x}"]
        lines += [f"{w:08x}" for w in h1 + bank]
        print(f"solve of estimates {est} with settings {setting}: {codes} codes, sigma2 {sigma2}, "
              f"gain {result['gain']}, fault {int(result['fault'])}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
