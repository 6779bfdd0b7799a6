#!/usr/bin/env python3
# Fixed-point accuracy against double precision

import argparse
import os
import random
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_cases
import prec_model as pm


def channel_matrix(rows):
    h = np.zeros((pm.POSITIONS, pm.POSITIONS), dtype=complex)
    for b, (a, d, c) in enumerate(rows):
        h[b, b] = complex(*d)
        if b >= 1:
            h[b, b - 1] = complex(*a)
        if b + 1 < pm.POSITIONS:
            h[b, b + 1] = complex(*c)
    return h / 2**14


def measure(alpha, channels, vectors, seed):
    rng = random.Random(seed)
    errors = []
    worst_output = []
    saturated = 0
    for index in range(channels):
        rows = gen_cases.random_rows(rng)
        coef = pm.factorize(rows, alpha)
        h = channel_matrix(rows)
        gram = h.conj().T @ h + (alpha / 2**16) * np.eye(pm.POSITIONS)
        symbols = [gen_cases.random_vector(rng) for _ in range(vectors)]
        s = np.array([[complex(*value) for value in vector] for vector in symbols]).T
        reference = np.linalg.solve(gram, h.conj().T @ s)
        for k, vector in enumerate(symbols):
            for b, (i, q, flag) in enumerate(pm.apply(coef, vector)):
                if flag:
                    saturated += 1
                    continue
                error_i = i - reference[b, k].real
                error_q = q - reference[b, k].imag
                errors += [error_i, error_q]
                worst_output.append(max(abs(error_i), abs(error_q)))
        if (index + 1) % 500 == 0:
            print(f"  alpha 2**{int(np.log2(alpha)) - 16}: {index + 1}/{channels} channels", flush=True)

    errors = np.array(errors)
    worst_output = np.array(worst_output)
    return {
        "rms": float(np.sqrt(np.mean(errors**2))),
        "max": float(np.max(np.abs(errors))),
        "above": float(np.mean(worst_output > 1.0)),
        "outputs": len(worst_output),
        "saturated": saturated,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channels", type=int, default=2000)
    parser.add_argument("--vectors", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print(f"comparing {args.channels} channels x {args.vectors} vectors, seed {args.seed}", flush=True)
    results = []
    for alpha in (1 << 8, 1 << 12):
        results.append((alpha, measure(alpha, args.channels, args.vectors, args.seed)))

    print()
    print("alpha    outputs  saturated  RMS error (LSB)  max error (LSB)  above 1 LSB")
    for alpha, r in results:
        label = f"2**{int(np.log2(alpha)) - 16}"
        print(f"{label:<7}  {r['outputs']:7d}  {r['saturated']:9d}  {r['rms']:15.3f}  {r['max']:15.3f}  "
              f"{100 * r['above']:10.3f} %")


if __name__ == "__main__":
    main()
