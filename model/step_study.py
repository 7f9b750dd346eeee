import argparse
import math
import random
import sys
from collections import deque
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases
import nle_model as nle

SWEEPS = 4
EVALUATION_CYCLES = 120
EVALUATION_SEED = 7000
SNAPSHOT_SEEDS = (7101, 7202, 7303)


def evaluation_stream():
    return make_cases.channel(EVALUATION_SEED, [1] * EVALUATION_CYCLES)


def true_mse(accumulators, settings, stream):
    """Mean square of y(n) against the transmitted level, with fixed coefficients."""
    table = nle.products(accumulators)
    outputs = nle.datapath(stream.valid, stream.samples, stream.estimates,
                           nle.constant_products(table), settings)
    total = 0
    count = 0
    for cycle in range(EVALUATION_CYCLES):
        for j in range(nle.SYMBOLS_PER_CYCLE):
            target = make_cases.ESTIMATE_SCALE * (2 * stream.symbols[cycle][j] - 3)
            total += (outputs.soft[cycle + nle.LATENCY][j] - target) ** 2
            count += 1
    return total / count


def saturated(accumulators):
    limits = [(weight, nle.WEIGHT_BITS) for weight in accumulators.weights]
    limits += [(entry, nle.TABLE_BITS) for entry in accumulators.table]
    return any(value in (nle.saturate(-1 << 40, bits), nle.saturate(1 << 40, bits))
               for value, bits in limits)


def ideal_accumulators(taps):
    weights = tuple(256 * tap for tap in make_cases.CHANNEL_TAPS[:taps])
    shape = make_cases.CHANNEL_SHAPE
    table = tuple(256 * shape[i] * 256 // shape[3] for i in range(3))
    return nle.Accumulators(weights, table)


def run(taps, mu_w, mu_l, seed, sweeps=SWEEPS):
    """Mean square after each sweep, each over a fresh capture of the channel."""
    settings = nle.Settings(num_taps=taps, mu_w=mu_w, mu_l=mu_l)
    stream = evaluation_stream()
    state = nle.reset_accumulators(taps)
    figures = []
    for index in range(sweeps):
        snapshot = make_cases.channel(seed + index, [1] * (nle.ROW_COUNT + 4))
        rows, _ = nle.capture(snapshot.valid, snapshot.samples, snapshot.estimates, 1)
        state = nle.sweep(rows, settings, state).trajectory[-1]
        figures.append((true_mse(state, settings, stream), saturated(state)))
    return taps, mu_w, mu_l, seed, figures


def ideal_delayed_lms(taps, mu, delay, updates=20000, seed=1):
    """Mean square of the last 2,000 errors of a real-valued LMS over the reset table's levels.

    The error sees the weights delay updates late, as the engine's does, with Gaussian noise
    of 10 and no quantization or decisions.
    """
    rng = random.Random(seed)
    levels = (-1.0, -1 / 3, 1 / 3, 1.0)
    target = [rng.gauss(0, 20) for _ in range(taps)]
    regions = deque([rng.getrandbits(2) for _ in range(taps)], maxlen=taps)
    weights = [0.0] * taps
    history = deque([weights], maxlen=delay + 1)
    total = 0.0
    for update in range(updates):
        regions.appendleft(rng.getrandbits(2))
        regressor = [levels[regions[k]] for k in range(taps)]
        seen = history[0]
        error = sum((seen[k] - target[k]) * regressor[k] for k in range(taps)) + rng.gauss(0, 10)
        if abs(error) > 1e9:
            return math.inf
        weights = [weights[k] - mu * error * regressor[k] for k in range(taps)]
        history.append(weights)
        if update >= updates - 2000:
            total += error * error
    return total / 2000


def print_ideal(taps_list, jobs):
    cases = [(taps, 2.0 ** -shift, delay) for taps in taps_list for shift in (1, 2, 3) for delay in (7, 0)]
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(ideal_delayed_lms, *zip(*cases)))
    print("idealized delayed LMS, mean square of the last 2,000 errors (noise alone 100)")
    print("   K  mu_w  delay  mean square")
    for (taps, mu, delay), mse in zip(cases, results):
        figure = "diverged" if not mse < 1e6 else f"{mse:.0f}"
        print(f"{taps:4d}  {-int(math.log2(mu)):4d}  {delay:5d}  {figure:>11}")


def decibel(value):
    return 10 * math.log10(value)


def main():
    parser = argparse.ArgumentParser(description="Step-size study on the test channel.")
    parser.add_argument("--taps", type=int, nargs="+", default=[9])
    parser.add_argument("--sweeps", type=int, default=SWEEPS)
    parser.add_argument("--steps", nargs="+", metavar="MU_W:MU_L",
                        help="step pairs to run instead of the default grid")
    parser.add_argument("--ideal", action="store_true",
                        help="run the idealized delayed LMS instead of the model")
    parser.add_argument("--jobs", type=int, default=8)
    arguments = parser.parse_args()
    if arguments.ideal:
        print_ideal(arguments.taps, arguments.jobs)
        return

    points = set()
    for taps in arguments.taps:
        if arguments.steps:
            for pair in arguments.steps:
                mu_w, mu_l = (int(value) for value in pair.split(":"))
                points.add((taps, mu_w, mu_l))
            continue
        for mu_w in range(0, 11):
            points.add((taps, mu_w, nle.RESET_MU_L))
        for mu_l in range(0, 13):
            points.add((taps, nle.RESET_MU_W, mu_l))
        for mu_w in range(0, 5):
            for mu_l in range(0, 5):
                points.add((taps, mu_w, mu_l))
    jobs = [(taps, mu_w, mu_l, seed, arguments.sweeps)
            for taps, mu_w, mu_l in sorted(points) for seed in SNAPSHOT_SEEDS]

    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(run, *zip(*jobs)))

    stream = evaluation_stream()
    for taps in arguments.taps:
        settings = nle.Settings(num_taps=taps)
        start = true_mse(nle.reset_accumulators(taps), settings, stream)
        ideal = true_mse(ideal_accumulators(taps), settings, stream)
        print(f"K = {taps}: mean square without correction {start:.1f} ({decibel(start):.2f} dB), "
              f"with the channel's own coefficients {ideal:.1f} ({decibel(ideal):.2f} dB)")
        print(f"mu_w  mu_l  sweep 1 (dB)  excess (dB)  sweep {arguments.sweeps} (dB)  excess (dB)  "
              f"worst (dB)  verdict")
        for taps_run, mu_w, mu_l in sorted(points):
            if taps_run != taps:
                continue
            runs = [figures for t, w, l, s, figures in results if (t, w, l) == (taps, mu_w, mu_l)]
            first = max(figures[0][0] for figures in runs)
            last = max(figures[-1][0] for figures in runs)
            worst = max(mse for figures in runs for mse, _ in figures)
            diverged = any(saturated_flag for figures in runs for _, saturated_flag in figures)
            diverged |= any(mse > start for figures in runs for mse, _ in figures)
            verdict = "diverged" if diverged else "stable"
            print(f"{mu_w:4d}  {mu_l:4d}  {decibel(first):12.2f}  {decibel(first / ideal):11.2f}  "
                  f"{decibel(last):12.2f}  {decibel(last / ideal):11.2f}  {decibel(worst):10.2f}  {verdict}")
        print()


if __name__ == "__main__":
    main()
