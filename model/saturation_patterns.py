#!/usr/bin/env python3
"""Stimulus patterns that take the suppressor's saturating steps past both limits.

Writes tests/cases/suppressor_saturation/patterns.hex, which the suppressor's unit bench reads. Each pattern is one
32-sample period of e and one of x, played on a fresh channel with adaptation off (the coupling factor stays at 32767)
and gain floor 0.

* Pattern A comes from a hill-climbing search over the band path of the specification (analysis, band powers, Wiener
  gains, synthesis) from a fixed seed, and raises a synthesis value above 32767. The bench plays its negation as
  pattern B.
* Pattern C is a full-scale 1500 Hz square wave on e and the same wave 1.2 rad later on x, whose band values pass both
  limits of the analysis step.
* Pattern D puts the full-scale sign of band 0's table row on both e and x. Band 0 of x then goes far past 32767, and
  with equal e and x its gain is 0 when the band value stops at the limit, but not when the value keeps its low 16
  bits instead, so the limit of the analysis of x shows in the output.

    python3 model/saturation_patterns.py            search and print the figures (about 15 s)
    python3 model/saturation_patterns.py --write    also write the case file
    python3 model/saturation_patterns.py --check    fail if the case file differs from the search's result
"""
import argparse
import pathlib

import numpy as np

from fb_tables import FB_SYN_SHIFT, TABLE

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE_FILE = ROOT / "tests" / "cases" / "suppressor_saturation" / "patterns.hex"
HIGH = 32767
LOW = -32768
LEVELS = np.array([HIGH, LOW, 0, 16384, -16384])
SEED = 0
STARTS = 6
ROUNDS = 6
BLOCKS = 24


def synthesis_values(e_period, x_period, wrap_x=False, blocks=BLOCKS):
    """Synthesis values, before their limit, of the last four blocks of a periodic stimulus.

    With wrap_x the band values of x keep their low 16 bits instead of their limits.
    """
    table = TABLE.astype(np.int64)
    se = np.zeros(16, np.int64)
    sx = np.zeros(16, np.int64)
    coupling = np.full(16, HIGH, np.int64)
    e = np.tile(e_period, blocks // 4 + 2)
    x = np.tile(x_period, blocks // 4 + 2)
    values = []
    for block in range(blocks):
        end = 8 * block + 32
        ue = np.clip((table @ e[end - 32:end] + (1 << 14)) >> 15, LOW, HIGH)
        ux = (table @ x[end - 32:end] + (1 << 14)) >> 15
        if wrap_x:
            ux = ((ux + 32768) & 0xFFFF) - 32768
        else:
            ux = np.clip(ux, LOW, HIGH)
        pe = np.minimum((ue * ue) >> 15, 65535)
        px = np.minimum((ux * ux) >> 15, 65535)
        se = se + ((pe - se) >> 2)
        sx = sx + ((px - sx) >> 2)
        echo = (coupling * sx) >> 15
        ratio = np.where(se <= echo, 0, ((se - echo) * 32768) // np.maximum(se, 1))
        gain = np.clip(ratio >> 11, 0, 15)
        weighted = (ue * (gain + 1)) >> 4
        if block >= blocks - 4:
            values.append((table.T @ weighted + (1 << (FB_SYN_SHIFT - 1))) >> FB_SYN_SHIFT)
    return values


def largest_synthesis(e_period, x_period):
    """Pattern A's measure: the largest synthesis value."""
    return max(int(v.max()) for v in synthesis_values(e_period, x_period))


def x_limit_effect(e_period, x_period):
    """Pattern D's measure: how far the synthesis values move when the band values of x wrap instead."""
    limited = synthesis_values(e_period, x_period)
    wrapped = synthesis_values(e_period, x_period, wrap_x=True)
    return sum(int(np.abs(a - b).sum()) for a, b in zip(limited, wrapped))


def search(measure, rng):
    """Hill climb over single samples of e (two levels) and x (five levels) from STARTS random periods."""
    best = -1
    best_e = best_x = None
    for _ in range(STARTS):
        e_period = rng.choice(LEVELS[:2], 32)
        x_period = rng.choice(LEVELS, 32)
        current = measure(e_period, x_period)
        for _ in range(ROUNDS):
            improved = False
            for j in rng.permutation(64):
                for level in LEVELS:
                    e_try = e_period.copy()
                    x_try = x_period.copy()
                    if j < 32:
                        if e_try[j] == level:
                            continue
                        e_try[j] = level
                    else:
                        if x_try[j - 32] == level:
                            continue
                        x_try[j - 32] = level
                    value = measure(e_try, x_try)
                    if value > current:
                        current = value
                        e_period = e_try
                        x_period = x_try
                        improved = True
            if not improved:
                break
        if current > best:
            best = current
            best_e = e_period.copy()
            best_x = x_period.copy()
    return best, best_e, best_x


def square(phase):
    n = np.arange(32)
    return np.where(np.sin(2 * np.pi * 1500 / 8000 * n + phase) >= 0, HIGH, LOW)


def case_text(periods):
    lines = [
        "// generated by model/saturation_patterns.py, rebuild with: python3 model/saturation_patterns.py --write",
        "// 32 words each, 16-bit two's complement: pattern A e, A x, C e, C x, D e, D x",
    ]
    for values in periods:
        lines += [f"{int(v) & 0xFFFF:04x}" for v in values]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", action="store_true", help="write the case file")
    parser.add_argument("--check", action="store_true", help="fail if the case file differs from the search")
    args = parser.parse_args()

    rng = np.random.default_rng(SEED)
    largest, a_e, a_x = search(largest_synthesis, rng)
    print(f"pattern A: largest synthesis value {largest} (limit {HIGH})")
    band_row = np.where(TABLE[0] >= 0, HIGH, LOW)
    band_value = int(np.max((TABLE[0] @ band_row + (1 << 14)) >> 15))
    effect = x_limit_effect(band_row, band_row)
    print(f"pattern D: band 0 value {band_value}; synthesis values move by {effect} in all over four blocks when the "
          "band values of x wrap")
    text = case_text([a_e, a_x, square(0.1), square(1.3), band_row, band_row])
    if args.write:
        CASE_FILE.parent.mkdir(parents=True, exist_ok=True)
        CASE_FILE.write_text(text)
        print(f"wrote {CASE_FILE.relative_to(ROOT)}")
    if args.check:
        if not CASE_FILE.exists() or CASE_FILE.read_text() != text:
            raise SystemExit(f"FAIL {CASE_FILE.relative_to(ROOT)} does not match the search")
        print(f"{CASE_FILE.relative_to(ROOT)} matches the search")
    if largest <= HIGH or effect <= 0:
        raise SystemExit("FAIL a pattern does not reach its aim")


if __name__ == "__main__":
    main()
