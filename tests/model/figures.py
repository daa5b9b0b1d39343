#!/usr/bin/env python3
import multiprocessing
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from channel import back_channel_lines, generate, reference_channel  # noqa: E402
from rxeq_model import STEP_RESET, RxeqModel  # noqa: E402

PAIRS = 40000
WINDOW = 1000
FINAL = slice(32000, 40000)
TONE = 0.87
TWO_TONES = ((0.37, 12.5, 0.3), (1.1, 12.5, 1.0))
TRACKER_PAIRS = 120000
TRACKER_START = 20000
TRACK = 0x4000


def tone_amplitude(values, radians, first_symbol):
    n = np.arange(first_symbol, first_symbol + len(values))
    return 2.0 / len(values) * abs(np.sum(np.asarray(values, dtype=float) * np.exp(-1j * radians * n)))


def db(ratio):
    return 20.0 * np.log10(ratio)


# ONE TONE, NO TRACKER

def convergence(job):
    seed, ctrl, gain = job
    strobe, symbol = back_channel_lines(PAIRS)
    channel = reference_channel(seed)
    channel.gain = gain
    stimulus = generate(channel, PAIRS, strobe, symbol)
    model = RxeqModel(ctrl=ctrl, step=STEP_RESET)
    codes = np.zeros(2 * PAIRS, dtype=int)
    e = np.zeros(2 * PAIRS)
    r = np.zeros(2 * PAIRS)
    echo_at_slicer = np.zeros(2 * PAIRS)
    echo_residual = np.zeros(2 * PAIRS)
    for m in range(PAIRS):
        result = model.step(int(stimulus.x[2 * m]), int(stimulus.x[2 * m + 1]),
                            int(stimulus.ovr[2 * m]), int(stimulus.ovr[2 * m + 1]),
                            int(strobe[m]), int(symbol[m]))
        coef = model.ffe_coef()
        for i in range(2):
            n = 2 * m + i
            filtered = sum(coef[k] * stimulus.echo[n - k] for k in range(len(coef)) if n >= k) / 16.0
            echo_at_slicer[n] = filtered
            echo_residual[n] = filtered - result.echo[i]
        codes[2 * m:2 * m + 2] = result.code
        e[2 * m:2 * m + 2] = result.e
        r[2 * m:2 * m + 2] = result.r

    wrong = np.nonzero(codes[2:] != stimulus.codes[:-2])[0]
    final = slice(2 * FINAL.start, 2 * FINAL.stop)
    final_rms = np.std(e[final])
    settled = next(start for start in range(0, PAIRS, WINDOW)
                   if np.std(e[2 * start:2 * (start + WINDOW)]) <= final_rms * 10 ** (1 / 20))
    return {
        "seed": seed,
        "ctrl": ctrl,
        "gain": gain,
        "last_error": (wrong[-1] + 2) // 2 if len(wrong) else None,
        "late_errors": int(np.sum(wrong >= 2 * 20000)),
        "settled": settled,
        "e_rms": final_rms,
        "echo_rms": np.std(echo_at_slicer[final]),
        "echo_residual": np.std(echo_residual[final]),
        "tone_r": tone_amplitude(r[final], TONE, final.start),
        "tone_e": tone_amplitude(e[final], TONE, final.start),
        "ovr": float(np.mean(stimulus.ovr)),
    }


# TWO TONES AND ONE RESEED

def two_tones(start):
    from tracker import Tracker
    strobe, symbol = back_channel_lines(TRACKER_PAIRS)
    stimulus = generate(reference_channel(1, TWO_TONES), TRACKER_PAIRS, strobe, symbol)
    tracker = Tracker()
    model = RxeqModel(ctrl=0x0, step=STEP_RESET, tracker=tracker, track=TRACK)
    e = np.zeros(2 * TRACKER_PAIRS)
    r = np.zeros(2 * TRACKER_PAIRS)
    reseeds = []
    for m in range(TRACKER_PAIRS):
        if m == start:
            model.ctrl = 0x8
        result = model.step(int(stimulus.x[2 * m]), int(stimulus.x[2 * m + 1]),
                            int(stimulus.ovr[2 * m]), int(stimulus.ovr[2 * m + 1]),
                            int(strobe[m]), int(symbol[m]))
        e[2 * m:2 * m + 2] = result.e
        r[2 * m:2 * m + 2] = result.r
        if result.reseed:
            reseeds.append((m, list(tracker.held), list(tracker.seeds)))
    rows = []
    for pair, held, seeds in reseeds:
        before = slice(2 * (pair - WINDOW), 2 * pair)
        after = slice(2 * (pair + 1), 2 * (pair + 1 + WINDOW))
        drops = [(tone_amplitude(r[before], w, before.start), tone_amplitude(e[before], w, before.start),
                  tone_amplitude(e[after], w, after.start)) for w, _, _ in TWO_TONES]
        rows.append((pair, held, seeds, drops))
    final = slice(2 * (TRACKER_PAIRS - WINDOW), 2 * TRACKER_PAIRS)
    tail = [(tone_amplitude(r[final], w, final.start), tone_amplitude(e[final], w, final.start))
            for w, _, _ in TWO_TONES]
    return start, rows, tail


def main():
    jobs = [(seed, 0x0, 30.0) for seed in (1, 2, 3, 4)] + [(seed, 0x4, 30.0) for seed in (1, 2)] + [(1, 0x0, 32.0)]
    with multiprocessing.Pool(2) as pool:
        runs = pool.map(convergence, jobs)
        try:
            import tracker  # noqa: F401
            tracker_runs = pool.map(two_tones, (0, TRACKER_START))
        except ImportError:
            tracker_runs = None

    print("ONE TONE AT %.2f RAD, %d PAIRS, STEP 0x%03X" % (TONE, PAIRS, STEP_RESET))
    print("seed ctrl gain  last error  errors 20k-40k  e within 1 dB  e rms  echo rms  echo residual  tone r  tone e  drop  overrange")
    for run in runs:
        print("%4d  0x%X  %4.0f  %10s  %14d  %13d  %5.1f  %8.1f  %13.1f  %6.1f  %6.2f  %4.1f dB  %.4f"
              % (run["seed"], run["ctrl"], run["gain"], run["last_error"], run["late_errors"], run["settled"],
                 run["e_rms"], run["echo_rms"], run["echo_residual"], run["tone_r"], run["tone_e"],
                 db(run["tone_r"] / run["tone_e"]), run["ovr"]))
    frozen = {run["seed"]: run["tone_e"] for run in runs if run["ctrl"] == 0x4}
    for run in runs:
        if run["ctrl"] == 0x0 and run["gain"] == 30.0 and run["seed"] in frozen:
            print("seed %d: tone in e %.1f with pred_freeze, %.2f adapted, %.1f dB"
                  % (run["seed"], frozen[run["seed"]], run["tone_e"], db(frozen[run["seed"]] / run["tone_e"])))

    if tracker_runs is None:
        print("TWO TONES: model/tracker.py not found, not run")
        return
    for start, rows, tail in tracker_runs:
        print("TWO TONES %s, TRACK 0x%04X, CTRL 0x8 FROM PAIR %d, %d PAIRS"
              % ([w for w, _, _ in TWO_TONES], TRACK, start, TRACKER_PAIRS))
        if not rows:
            print("  no reseed")
        for pair, held, seeds, drops in rows:
            text = ", ".join("r %.1f, e %.1f to %.1f (%.1f dB)" % (a, b, c, db(b / c)) for a, b, c in drops)
            print("  reseed at pair %d, held bins %s, seeds %s" % (pair, held, seeds))
            print("  tone amplitude %d pairs before and after: %s" % (WINDOW, text))
        print("  last %d pairs: %s" % (WINDOW, ", ".join("r %.1f, e %.1f" % pair for pair in tail)))


if __name__ == "__main__":
    main()
