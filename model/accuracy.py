#!/usr/bin/env python3
import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nannygai_model as model  # noqa: E402


# CHANNEL CLASSES

def quantize(H):
    scaled = np.round(H * 32768.0)
    I = np.clip(scaled.real, -32768, 32767).astype(int)
    Q = np.clip(scaled.imag, -32768, 32767).astype(int)
    return [[(int(I[i, k]), int(Q[i, k])) for k in range(model.PORTS)] for i in range(model.LAYERS)]


def complex_normal(rng, shape):
    return (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2.0)


def draw(rng, spread_db, correlation, snr_db, reference):
    """Channel at 0.25 rms for the strongest layer, layer gains spread linearly in dB."""
    gains_db = -np.linspace(0.0, spread_db, model.LAYERS) if spread_db else -rng.uniform(0, 4, model.LAYERS)
    base = complex_normal(rng, (model.LAYERS, model.PORTS))
    if correlation:
        common = complex_normal(rng, (1, model.PORTS))
        base = np.sqrt(correlation) * common + np.sqrt(1 - correlation) * base
    level = 0.25 * 10.0 ** (rng.uniform(-10, 0) / 20.0)
    H = base * level * (10.0 ** (gains_db / 20.0))[:, None]
    Hq = quantize(H)
    if snr_db is None:
        return Hq, 0
    powers = [sum(v[0] ** 2 + v[1] ** 2 for v in row) for row in Hq]
    target = (max(powers) if reference == "strongest" else min(powers)) * 10.0 ** (-snr_db / 10.0)
    return Hq, int(min((1 << 32) - 1, max(1, round(target / 16.0))))


CLASSES = [
    ("random, gains within 4 dB, SNR 5 to 30 dB", dict(spread_db=0, correlation=0, snr=(5, 30), reference="strongest")),
    ("layer powers 18 dB apart, SNR 10 to 30 dB", dict(spread_db=18, correlation=0, snr=(10, 30), reference="strongest")),
    ("layer powers 24 dB apart, SNR 10 to 30 dB", dict(spread_db=24, correlation=0, snr=(10, 30), reference="strongest")),
    ("layer powers 30 dB apart, SNR 10 to 30 dB", dict(spread_db=30, correlation=0, snr=(10, 30), reference="strongest")),
    ("30 dB apart, sigma^2 20 dB below weakest", dict(spread_db=30, correlation=0, snr=(20, 20), reference="weakest")),
    ("correlated layers (0.95), SNR 30 dB", dict(spread_db=0, correlation=0.95, snr=(30, 30), reference="strongest")),
    ("correlated layers (0.99), SNR 40 dB", dict(spread_db=0, correlation=0.99, snr=(40, 40), reference="strongest")),
    ("random, sigma^2 = 0 (zero forcing)", dict(spread_db=0, correlation=0, snr=None, reference="strongest")),
    ("correlated layers (0.9999), SNR 40 to 60 dB", dict(spread_db=0, correlation=0.9999, snr=(40, 60), reference="strongest")),
]

# Classes of the pivot floor study, run with the floor of release 1.2 and the current one
FLOOR_CLASSES = [
    ("36 dB apart, sigma^2 10 to 30 dB below weakest", dict(spread_db=36, correlation=0, snr=(10, 30), reference="weakest")),
    ("40 dB apart, sigma^2 10 to 30 dB below weakest", dict(spread_db=40, correlation=0, snr=(10, 30), reference="weakest")),
    ("44 dB apart, sigma^2 10 to 30 dB below weakest", dict(spread_db=44, correlation=0, snr=(10, 30), reference="weakest")),
    ("40 dB apart, sigma^2 = 0", dict(spread_db=40, correlation=0, snr=None, reference="strongest")),
    ("40 dB apart, correlated (0.9), sigma^2 20 dB below weakest", dict(spread_db=40, correlation=0.9, snr=(20, 20), reference="weakest")),
    ("correlated layers (0.999), sigma^2 = 0", dict(spread_db=0, correlation=0.999, snr=None, reference="strongest")),
    ("correlated layers (0.999), SNR 30 to 50 dB", dict(spread_db=0, correlation=0.999, snr=(30, 50), reference="strongest")),
    ("correlated layers (0.9999), SNR 40 to 60 dB", dict(spread_db=0, correlation=0.9999, snr=(40, 60), reference="strongest")),
]


def single_paths(amplitudes):
    """Orthogonal layers, each one path of the given amplitude on its own port."""
    H = [[(0, 0)] * model.PORTS for _ in range(model.LAYERS)]
    for i, amplitude in enumerate(amplitudes):
        H[i][i] = (amplitude, 0)
    return H


# Fixed cases: four orthogonal paths with the weakest 40.8 dB down, and equal layers
FLOOR_CASES = [
    ("paths 32767, 30000, 28000, 300, sigma^2 = 0", single_paths([32767, 30000, 28000, 300]), 0),
    ("every value 12000, sigma^2 = 4096", [[(12000, 12000)] * model.PORTS for _ in range(model.LAYERS)], 4096),
]


# REFERENCE AND COMPARISON

def to_array(pairs):
    return np.array([[complex(*v) for v in row] for row in pairs])


def rzf(Hq, sigma2):
    H = to_array(Hq) / 32768.0
    G = H @ H.conj().T + sigma2 * 2.0 ** -26 * np.eye(model.LAYERS)
    return H.conj().T @ np.linalg.inv(G)


def rotation(phases):
    angles = np.repeat(2 * np.pi * np.array(phases) / 4096.0, model.PORTS_PER_POINT)
    return np.exp(1j * angles)[:, None]


def relative(error, reference):
    return np.linalg.norm(error) / np.linalg.norm(reference)


def worst_column(error, reference):
    return max(np.linalg.norm(error[:, l]) / np.linalg.norm(reference[:, l]) for l in range(model.LAYERS))


def errors(Hq, sigma2, phases, result):
    """Relative errors of the hand-off, the raw weights, the outputs and the worst output column."""
    W = rzf(Hq, sigma2)
    G = np.array([[complex(*v) for v in row] for row in model.full_matrix(result["mant"])])
    H = to_array(Hq) / 32768.0
    handed = relative(H.conj().T @ np.linalg.inv(G * 2.0 ** (result["E0"] - result["s"])) - W, W)
    raw = to_array(result["raw"]) * 2.0 ** (result["Einv"] - 15)
    out = np.array(model.output_values(result))
    target = W * rotation(phases)
    return handed, relative(raw - W, W), relative(out - target, target), worst_column(out - target, target)


def run_class(rng, settings, count):
    handed, before, after, column, failures = [], [], [], [], 0
    for _ in range(count):
        snr = settings["snr"]
        snr_db = None if snr is None else rng.uniform(*snr)
        Hq, sigma2 = draw(rng, settings["spread_db"], settings["correlation"], snr_db, settings["reference"])
        phases = [int(p) for p in rng.integers(0, 4096, model.POINTS)]
        result = model.subband(Hq, sigma2, phases)
        if result["err"]:
            failures += 1
            continue
        figures = errors(Hq, sigma2, phases, result)
        handed.append(figures[0])
        before.append(figures[1])
        after.append(figures[2])
        column.append(figures[3])
    return handed, before, after, column, failures


# PIVOT FLOOR STUDY

def floor_subbands(rng, settings, count):
    for _ in range(count):
        snr = settings["snr"]
        snr_db = None if snr is None else rng.uniform(*snr)
        Hq, sigma2 = draw(rng, settings["spread_db"], settings["correlation"], snr_db, settings["reference"])
        phases = [int(p) for p in rng.integers(0, 4096, model.POINTS)]
        yield Hq, sigma2, phases


def floor_row(title, subbands, narrow):
    """Fails under each floor, and output errors of the subbands that both pass and of those the new floor adds."""
    runs, old_fail, new_fail, after, kept, added = 0, 0, 0, [], [], []
    for Hq, sigma2, phases in subbands:
        runs += 1
        model.PIVOT_FLOOR_NARROW = None
        old = model.subband(Hq, sigma2, phases)
        model.PIVOT_FLOOR_NARROW = narrow
        new = model.subband(Hq, sigma2, phases)
        old_fail += old["err"]
        new_fail += new["err"]
        if new["err"]:
            continue
        if not old["err"] and old["words"] != new["words"]:
            raise AssertionError(f"{title}: a subband that both floors pass differs")
        error = errors(Hq, sigma2, phases, new)[2]
        after.append(error)
        (added if old["err"] else kept).append(error)
    cells = [title, str(runs), str(old_fail), str(new_fail)]
    cells += [f"{np.median(after):.2e}"] if after else ["-"]
    cells += [f"{max(kept):.2e}"] if kept else ["-"]
    cells += [f"{max(added):.2e}"] if added else ["-"]
    return cells


def weak_path_family(rng, overlap):
    """Three strong single paths and a weak fourth layer, alone or partly on the third layer's port."""
    strong_sets = [[32767, 30000, 28000], [32767, 20000, 18000]]
    strong_sets += [[int(a) for a in rng.integers(12000, 32768, 3)] for _ in range(10)]
    for strong in strong_sets:
        if overlap:
            for shared in range(0, 700, 35):
                for weak in range(80, 600, 12):
                    H = single_paths(strong + [weak])
                    H[3][2] = (shared, 0)
                    yield H, 0, [0, 0, 0]
        else:
            for weak in range(60, 700, 3):
                yield single_paths(strong + [weak]), 0, [0, 0, 0]


def floor_study(rng, count, narrow):
    header = ("Class", "Runs", "Fail 1.2", "Fail 1.3", "Out median", "Worst, both pass", "Worst, added")
    rows = []
    for title, Hq, sigma2 in FLOOR_CASES:
        rows.append(floor_row(title, [(Hq, sigma2, [0, 0, 0])], narrow))
    rows.append(floor_row("single weak path 60 to 697, 12 strong sets", weak_path_family(rng, False), narrow))
    rows.append(floor_row("weak layer partly on the third layer's port", weak_path_family(rng, True), narrow))
    for title, settings in FLOOR_CLASSES:
        rows.append(floor_row(title, floor_subbands(rng, settings, count), narrow))
    return header, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=1000, help="subbands per class")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--floor", action="store_true", help="compare the pivot floors of release 1.2 and 1.3")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    start = time.time()

    if args.floor:
        header, rows = floor_study(rng, args.count, model.PIVOT_FLOOR_NARROW)
    else:
        header = ("Class", "Runs", "Fail", "G worst", "Raw median", "Raw worst", "Out median", "Out worst", "Column worst")
        rows = []
        for title, settings in CLASSES:
            handed, before, after, column, failures = run_class(rng, settings, args.count)
            if before:
                rows.append((title, str(args.count), str(failures), f"{max(handed):.2e}", f"{np.median(before):.2e}", f"{max(before):.2e}",
                             f"{np.median(after):.2e}", f"{max(after):.2e}", f"{max(column):.2e}"))
            else:
                rows.append((title, str(args.count), str(failures)) + ("-",) * 6)

    widths = [max(len(row[n]) for row in rows + [header]) for n in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)
    print(f"{time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
