#!/usr/bin/env python3
import argparse
import os
import sys
import time

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from channel import back_channel_lines, generate, reference_channel  # noqa: E402
from rxeq_model import PRED_LAG, PRED_TAPS, STEP_RESET, RxeqModel  # noqa: E402

TONE_BINS = (112, 176, 304, 416)
LEVEL_ORDER = {2: 0, 3: 1, 0: 2, 1: 3}      # code of -3, -1, 1, 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pairs", type=int, default=150000)
    parser.add_argument("--window", type=int, default=5000)
    parser.add_argument("--amplitude", type=float, default=8.0, help="each tone, ADC LSB")
    parser.add_argument("--noise", type=float, default=2.0, help="rms, ADC LSB")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ffe-taps", type=int, default=6)
    args = parser.parse_args()

    # reference channel with four tones at the fine bins of the tone-change run
    tones = tuple((2 * np.pi * b / 1024, args.amplitude, 0.7 * i) for i, b in enumerate(TONE_BINS))
    channel = reference_channel(args.seed, tones)
    channel.noise = args.noise
    strobe, symbol = back_channel_lines(args.pairs)
    stimulus = generate(channel, args.pairs, strobe, symbol)
    model = RxeqModel(ffe_taps=args.ffe_taps, ctrl=0x0, step=STEP_RESET)
    mu_pred = (STEP_RESET >> 8) & 0xF

    print("tones at fine bins %s, %.1f LSB each, noise %.1f LSB, seed %d, FFE_TAPS %d, STEP 0x%03X, CTRL 0x0"
          % (list(TONE_BINS), args.amplitude, args.noise, args.seed, args.ffe_taps, STEP_RESET))
    print("window end  wrong  level low  level high  sum w/128  mean e  mean r  mean echo  E[e5]  E[r6]"
          "  bias/pair/tap  taps")
    samples = 2 * args.pairs
    e = np.zeros(samples, dtype=int)
    r = np.zeros(samples, dtype=int)
    echo = np.zeros(samples, dtype=int)
    codes = np.zeros(samples, dtype=int)
    start = time.time()
    for m in range(args.pairs):
        result = model.step(int(stimulus.x[2 * m]), int(stimulus.x[2 * m + 1]),
                            int(stimulus.ovr[2 * m]), int(stimulus.ovr[2 * m + 1]),
                            int(strobe[m]), int(symbol[m]))
        e[2 * m:2 * m + 2] = result.e
        r[2 * m:2 * m + 2] = result.r
        echo[2 * m:2 * m + 2] = result.echo
        codes[2 * m:2 * m + 2] = result.code
        if (m + 1) % args.window:
            continue

        # decided level against sent level, in whole levels modulo 4
        n = np.arange(2 * (m + 1 - args.window), 2 * (m + 1))
        decided = np.array([LEVEL_ORDER[c] for c in codes[n]])
        sent = np.array([LEVEL_ORDER[c] for c in stimulus.codes[n - 2]])
        shift = (decided - sent) % 4

        # floor bias of the tap update common to all taps
        e5 = 2 * (e[n] >> 5) + 1
        r6 = r[n - PRED_LAG - PRED_TAPS // 2] >> 4
        update_shift = mu_pred + 1
        bias = 2 * e5.mean() * r6.mean() / 2 ** update_shift - (2 ** update_shift - 1) / 2 ** (update_shift + 1)

        taps = model.pred_taps()
        print("%10d  %5.3f  %9.3f  %10.3f  %9.3f  %6.1f  %6.1f  %9.1f  %5.2f  %5.2f  %13.3f  %s"
              % (m + 1, np.mean(shift != 0), np.mean(shift == 3), np.mean(shift == 1), sum(taps) / 128,
                 e[n].mean(), r[n].mean(), echo[n].mean(), e5.mean(), r6.mean(), bias, taps))
    print("%d pairs in %.0f s" % (args.pairs, time.time() - start))


if __name__ == "__main__":
    main()
