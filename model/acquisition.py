#!/usr/bin/env python3

import os

# One thread for numpy, set before it is imported, so the study keeps to a single core.
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import cmath
import math

from cases import AMPLITUDE, LOOP_GAINS, Case, drive, ff_init_for
from channel import Link
from rxeq_model import Rxeq, port_levels

NAMES = {0: "QPSK", 1: "16-QAM", 2: "64-QAM"}
TRAIN_SYMBOLS = 32
SYMBOLS = 240
SEEDS = (1200, 1201, 1202)

# constellation, CKP, CKI, MU_FF: the runs' gains, each with a larger phase kick, and a faster equalizer
SETTINGS = ((0, 1, 0, 4), (1, 3, 2, 4), (2, 5, 4, 4), (0, 0, 0, 4), (1, 1, 2, 4), (2, 3, 4, 4), (1, 3, 2, 2))

PHASES = [step / 40 for step in range(-19, 21)]                   # turns
OFFSETS = [sign * value for value in (0.00025, 0.0005, 0.001, 0.0015, 0.002, 0.003, 0.004, 0.006, 0.008)
           for sign in (1, -1)]                                   # turns per symbol
BAUD = 28000


# One first burst after reset at 30 dB SNR, nominal timing, D = 8 and no transmit symbols.
# theta and f start at 0, the far end at phase turns and drifting by offset turns per symbol.
def acquire(const, ckp, cki, mu_ff, turns, offset, seed):
    amplitude = AMPLITUDE[const]
    source = Link(seed, const=const, amplitude=amplitude, snr_db=30, transmit=False, cfo=offset,
                  phase=2 * math.pi * turns)
    case = Case("study")
    gains = (ckp, cki) + LOOP_GAINS[const][2:]
    case.configure(0, const=const, dhalf=4, train_len=TRAIN_SYMBOLS, mu_ff=mu_ff, gains=gains,
                   ff_init=ff_init_for(amplitude))
    case.control(retrain=False, idle_ticks=0xFF)
    model = Rxeq()
    model.run(case.steps)
    stream, decisions, records = drive(model, 0, source, 2 * SYMBOLS)

    # Decision k belongs to symbol k. Acquisition ends at the first symbol from which every decision is right.
    wrong = [port_levels(symbol) != tuple(stream.symbols[k]) for k, (symbol, _) in enumerate(decisions)]
    clean = max(k + 1 for k, bad in enumerate(wrong) if bad)
    errors = sum(wrong[TRAIN_SYMBOLS:])
    rotations = [cmath.phase(complex(*record["z"]) / complex(*record["target"])) / (2 * math.pi)
                 for record in records[-100:] if "z" in record]
    return clean, errors, sum(rotations) / len(rotations), model.channels[0].frequency / 2 ** 23


# Largest magnitude up to which every offset of either sign is acquired by every seed.
def edge(results):
    reach = 0.0
    for magnitude in sorted({abs(value) for value in results}):
        if magnitude and all(results[value][0] == len(SEEDS) for value in results if abs(value) <= magnitude):
            reach = magnitude
    return reach


def sweep(setting, values, phase_axis):
    const, ckp, cki, mu_ff = setting
    results = {}
    for value in values:
        turns, offset = (value, 0.0) if phase_axis else (0.0, value)
        runs = [acquire(const, ckp, cki, mu_ff, turns, offset, seed) for seed in SEEDS]
        acquired = [run for run in runs if run[0] <= TRAIN_SYMBOLS]
        worst = max(run[0] for run in runs)
        results[value] = (len(acquired), worst)
        figures = "  ".join(f"{clean:3d} {errors:3d} {rotation:+.3f} {frequency:+.5f}"
                            for clean, errors, rotation, frequency in runs)
        axis = "phase" if phase_axis else "offset"
        print(f"{NAMES[const]:6s}  CKP {ckp}  CKI {cki}  MU_FF {mu_ff}  {axis:6s} {value:+8.5f}  "
              f"acquired {len(acquired)}/{len(SEEDS)}  {figures}", flush=True)
    return results


def main():
    print(f"each seed: symbol from which every decision is right, errors from symbol {TRAIN_SYMBOLS} to "
          f"{SYMBOLS - 1}, mean rotation of z against the target over the last 100 decisions (turns), "
          f"f at the end (turns per symbol)")
    summary = []
    for setting in SETTINGS:
        phases = sweep(setting, PHASES, True)
        offsets = sweep(setting, OFFSETS, False)
        phase_edge, offset_edge = edge(phases), edge(offsets)
        slowest = max([worst for value, (_, worst) in phases.items() if abs(value) <= phase_edge]
                      + [worst for value, (_, worst) in offsets.items() if abs(value) <= offset_edge])
        summary.append(setting + (phase_edge, offset_edge, slowest))
    print()
    print("acquired by every seed within the preamble, either sign, the other offset 0")
    print("const   CKP  CKI  MU_FF  phase (turns)  offset (turns per symbol)  (Hz at 28 kbaud)  slowest (symbols)")
    for const, ckp, cki, mu_ff, phase_edge, offset_edge, slowest in summary:
        print(f"{NAMES[const]:6s}  {ckp:3d}  {cki:3d}  {mu_ff:5d}  {phase_edge:13.3f}  {offset_edge:25.5f}  "
              f"{offset_edge * BAUD:16.0f}  {slowest:17d}")


if __name__ == "__main__":
    main()
