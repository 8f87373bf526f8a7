#!/usr/bin/env python3
import argparse
import time

import numpy as np

import ecmodel
import g711
from make_cases import configure, send_side
from stimulus import SAMPLE_RATE, echo_path, encode, speech

CHANNEL = 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seconds", type=float, default=10.0)
    parser.add_argument("--erl", type=float, default=6.0, help="echo return loss in dB")
    parser.add_argument("--delay", type=int, default=320, help="echo path delay in samples")
    parser.add_argument("--rin-level", type=float, default=-15.0, help="Rin speech level in dBm0")
    parser.add_argument("--window", type=float, default=0.5, help="seconds for each ERLE figure")
    parser.add_argument("--seed", type=int, default=168)
    args = parser.parse_args()

    frames = int(args.seconds * SAMPLE_RATE)
    rng = np.random.default_rng(args.seed)
    law = g711.MU_LAW
    rin = np.full((frames, ecmodel.CHANNELS), g711.SILENCE[law], np.int64)
    sin = np.full((frames, ecmodel.CHANNELS), g711.SILENCE[law], np.int64)
    rin[:, CHANNEL] = encode(speech(rng, frames, args.rin_level), law)
    sin[:, CHANNEL] = send_side(rng, rin[:, CHANNEL], law, echo_path(args.delay, args.erl))
    slots = list(range(ecmodel.CHANNELS))
    events = configure([CHANNEL], [law] * ecmodel.CHANNELS, slots)

    start = time.time()
    trace = []
    sout, _ = ecmodel.run(rin, sin, events, trace)
    elapsed = time.time() - start

    records = np.array(trace)
    send = records[:, 2].astype(float)
    residual = records[:, 3].astype(float)
    output = g711.EXPAND[law][sout[:, CHANNEL]].astype(float)
    print(f"echo delay {args.delay} samples, ERL {args.erl:.1f} dB, Rin speech {args.rin_level:.1f} dBm0, "
          f"{frames} frames in {elapsed:.1f} s")
    print(f"{'time (s)':>9s} {'Sin (dBm0)':>11s} {'ERLE (dB)':>10s} {'Sin/Sout (dB)':>14s}")
    step = int(args.window * SAMPLE_RATE)
    zero_dbm0 = 10 * np.log10((32124 / 10 ** (3.17 / 20)) ** 2 / 2)
    for begin in range(0, frames, step):
        window = slice(begin, begin + step)
        send_power = np.mean(send[window] ** 2) + 1
        erle = 10 * np.log10(send_power / (np.mean(residual[window] ** 2) + 1))
        total = 10 * np.log10(send_power / (np.mean(output[window] ** 2) + 1))
        send_level = 10 * np.log10(send_power) - zero_dbm0
        print(f"{(begin + step) / SAMPLE_RATE:9.1f} {send_level:11.1f} {erle:10.1f} {total:14.1f}")


if __name__ == "__main__":
    main()
