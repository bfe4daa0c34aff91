#!/usr/bin/env python3
"""Tap solver unit test vectors from the reference model"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import solver, stimulus  # noqa: E402
from model.fixed import pack  # noqa: E402
from model.scenario import Scenario  # noqa: E402


def random_pair(rng, scale):
    return (max(-32768, min(32767, int(rng.gauss(0, scale)))),
            max(-32768, min(32767, int(rng.gauss(0, scale)))))


def realistic_case(seed, qam):
    scenario = Scenario(seed)
    weights = stimulus.dtxaa_weights(seed % 4)
    scenario.add_slot(weights, qam)
    h, sigma2 = scenario.estimates(0)
    return h, sigma2, weights


def random_case(rng):
    scale = 2 ** rng.uniform(6, 14)
    h = [[[random_pair(rng, scale) for _ in range(8)] for _ in range(4)] for _ in range(2)]
    sigma2 = int(rng.choice([0, 1, scale, scale * scale, scale * scale * 16]))
    sigma2 = max(0, min(0xFFFFFFFF, sigma2))
    weights = [[random_pair(rng, 8000) for _ in range(2)] for _ in range(2)]
    return h, sigma2, weights


def small_case(rng):
    """A weak channel whose matrix needs no normalization shift, so that the noise rounding shows."""
    scale = 2 ** rng.uniform(2, 3)
    h = [[[random_pair(rng, scale) for _ in range(8)] for _ in range(4)] for _ in range(2)]
    weights = [[random_pair(rng, 8000) for _ in range(2)] for _ in range(2)]
    return h, 0, weights


def weak_case(rng):
    """One group without signal and no noise, so that pivots fall below 1."""
    h, sigma2, weights = random_case(rng)
    for t in range(2):
        h[t][2] = [(0, 0)] * 8
    return h, 0, weights


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--cases", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    cases = []
    for n in range(args.cases):
        qam = n % 2
        kind = n % 4
        if kind in (0, 1):
            h, sigma2, weights = realistic_case(args.seed * 100 + n, qam)
        elif kind == 2 and n % 8 == 2:
            h, sigma2, weights = small_case(rng)
        elif kind == 2:
            h, sigma2, weights = random_case(rng)
        else:
            h, sigma2, weights = weak_case(rng) if n % 8 == 3 else random_case(rng)
        mask = rng.randrange(1, 1 << 15)
        if n % 16 == 7:
            mask = 0x7FFF
        elif n % 16 == 12:
            mask = 1 << rng.randrange(15)
        reuse = n >= 2 and n % 5 == 4
        if reuse:
            weights, qam, mask = cases[-1]["weights"], cases[-1]["qam"], cases[-1]["mask"]
        codes = bin(mask).count("1")
        # noise variances just at and below one half of a code's share, and the largest one
        if kind == 2 and n % 8 == 2:
            sigma2 = rng.randrange(20, 200) * codes + (codes + 1 - n % 16 // 8) // 2
        elif kind == 2 and n % 8 == 6:
            sigma2 = 0xFFFFFFFF
        cases.append(dict(h=h, sigma2=sigma2, weights=weights, qam=qam, mask=mask, codes=codes,
                          scramble=rng.randrange(1 << 18), reuse=reuse))

    lines = [f"{len(cases):08x}"]
    for n, case in enumerate(cases):
        result = solver.solve(case["h"], case["sigma2"], case["weights"], case["qam"], case["mask"])
        h1, bank = solver.tap_words(result)
        est = solver.estimate_words(case["h"], case["sigma2"])
        lines.append(f"{int(case['reuse']):08x}")
        lines.append(f"{case['mask']:08x}")
        lines.append(f"{case['qam']:08x}")
        lines.append(f"{case['scramble']:08x}")
        lines += [f"{pack(case['weights'][s][t]):08x}" for s in range(2) for t in range(2)]
        lines += [f"{w:08x}" for w in est]
        lines.append(f"{int(result['fault']):08x}")
        lines.append(f"{result['gain'] & 0xFFFF:08x}")
        lines += [f"{w:08x}" for w in h1]
        lines += [f"{w:08x}" for w in bank]
        print(f"case {n}: qam {case['qam']} reuse {int(case['reuse'])} codes {case['codes']} "
              f"sigma2 {case['sigma2']} per code {result['sigma2n']} "
              f"e {result['stream1']['e']}/{result['stream2']['e']} gain {result['gain']} "
              f"fault {int(result['fault'])}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrote {len(cases)} cases to {args.output}")


if __name__ == "__main__":
    main()
