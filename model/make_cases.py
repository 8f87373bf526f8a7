#!/usr/bin/env python3
import argparse
import pathlib

import numpy as np

import ecmodel
import g711
from ecmodel import CHANNELS
from stimulus import echo, echo_path, encode, level, speech, tone, two_reflections

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
BACKGROUND_DBM0 = -65


def configure(channels, laws, slots, settings=(), enabled=None):
    events = [(0, ecmodel.SLOT_MAP + channel, 0x80 | slots[channel]) for channel in channels]
    law_bits = sum(1 << channel for channel in channels if laws[channel] == g711.A_LAW)
    enable_bits = sum(1 << channel for channel in (channels if enabled is None else enabled))
    events += [(0, ecmodel.LAW_LO, law_bits & 0xFFFF), (0, ecmodel.LAW_HI, law_bits >> 16)]
    events += [(0, address, data) for address, data in settings]
    events += [(0, ecmodel.ENABLE_LO, enable_bits & 0xFFFF), (0, ecmodel.ENABLE_HI, enable_bits >> 16)]
    return events


def send_side(rng, rin_codes, law, response, near_end=None):
    signal = echo(rin_codes, law, response) + rng.normal(0, level(BACKGROUND_DBM0), len(rin_codes))
    if near_end is not None:
        signal += near_end
    return encode(signal, law)


def workload_stimulus(frames, seed=32):
    rng = np.random.default_rng(seed)
    laws = [g711.MU_LAW if channel < 16 else g711.A_LAW for channel in range(CHANNELS)]
    rin = np.zeros((frames, CHANNELS), np.int64)
    sin = np.zeros((frames, CHANNELS), np.int64)
    for channel in range(CHANNELS):
        law = laws[channel]
        # every eighth channel has a second reflection at the far end of the tail
        delay = int(rng.integers(1, 30))
        erl = 6 + (channel * 7) % 15
        response = two_reflections(delay, 503, erl) if channel % 8 == 7 else echo_path(delay, erl)
        # syllables of a few milliseconds, so that 40 frames hold both speech and pauses
        far = speech(rng, frames, rng.uniform(-20, -10), syllable=0.004, pause=0.001)
        near = speech(rng, frames, -18, syllable=0.004, pause=0.001) if channel % 4 == 1 else None
        rin[:, channel] = encode(far, law)
        sin[:, channel] = send_side(rng, rin[:, channel], law, response, near)
    return laws, rin, sin


WORKLOAD_SLOTS = [(4 * channel + 2) % 128 for channel in range(CHANNELS)]


def workload_case():
    laws, rin, sin = workload_stimulus(40)
    return rin, sin, configure(range(CHANNELS), laws, WORKLOAD_SLOTS)


def idle_case():
    rng = np.random.default_rng(0)
    frames = 8
    rin = rng.integers(0, 256, (frames, CHANNELS))
    sin = rng.integers(0, 256, (frames, CHANNELS))
    laws = [channel % 2 for channel in range(CHANNELS)]
    slots = [127 - 3 * channel for channel in range(CHANNELS)]
    events = configure(range(CHANNELS), laws, slots)
    events = [event for event in events if event[1] not in (ecmodel.ENABLE_LO, ecmodel.ENABLE_HI)]
    return rin, sin, events


BIST_FRAMES = 12
BIST_FRAME = 6


def bist_case():
    # full load with a BIST run in frame 6, so every channel restarts fresh in frame 7
    laws, rin, sin = workload_stimulus(BIST_FRAMES)
    events = configure(range(CHANNELS), laws, WORKLOAD_SLOTS)
    return rin, sin, events + [(BIST_FRAME, ecmodel.BIST_START, 0x0001)]


# mu-law and A-law, one second reflection and one near-end talker, few enough for a 4x tdm_clk
PARTIAL_CHANNELS = (3, 7, 18, 29)
PARTIAL_FRAMES = 16
SOFT_RESETS_FRAMES = 22


def partial_case(frames=PARTIAL_FRAMES):
    laws, rin, sin = workload_stimulus(frames)
    return rin, sin, configure(range(CHANNELS), laws, WORKLOAD_SLOTS, enabled=PARTIAL_CHANNELS)


def soft_resets_case():
    # core datapath reset over frames 8 to 10, then TDM port reset over frames 14 to 16
    rin, sin, events = partial_case(SOFT_RESETS_FRAMES)
    return rin, sin, events + [
        (8, ecmodel.CONTROL, 0x0002),
        (10, ecmodel.CONTROL, 0x0000),
        (14, ecmodel.CONTROL, 0x0001),
        (16, ecmodel.CONTROL, 0x0000),
    ]


CONVERGE_FRAMES = 160
CONVERGE_CHANNELS = (0, 9, 18, 27)
DOUBLE_TALK_FRAME = 70


def converge_case():
    rng = np.random.default_rng(168)
    frames = CONVERGE_FRAMES
    laws = [g711.A_LAW if channel >= 16 else g711.MU_LAW for channel in range(CHANNELS)]
    rin = np.zeros((frames, CHANNELS), np.int64)
    sin = np.zeros((frames, CHANNELS), np.int64)
    speech_args = {"syllable": 0.01, "pause": 0.001}

    # disabled channels carry low speech with a short echo
    for channel in range(CHANNELS):
        law = laws[channel]
        rin[:, channel] = encode(speech(rng, frames, -20, **speech_args), law)
        sin[:, channel] = send_side(rng, rin[:, channel], law, echo_path(5, 10))

    # loud Rin with a strong short echo, so that the coefficients grow large within the run
    for channel, delay in ((0, 3), (27, 11)):
        law = laws[channel]
        rin[:, channel] = encode(speech(rng, frames, -8, **speech_args), law)
        sin[:, channel] = send_side(rng, rin[:, channel], law, echo_path(delay, 6))

    # double talk on the converged channel 27, which must hold its coefficients
    law = laws[27]
    near = np.zeros(frames)
    near[DOUBLE_TALK_FRAME:] = speech(rng, frames - DOUBLE_TALK_FRAME, -4, **speech_args)
    sin[:, 27] = send_side(rng, rin[:, 27], law, echo_path(11, 6), near)

    # near-end speech alone, below the level window on channel 9 and into the top A-law segments on channel 18
    for channel, dbm0 in ((9, -24), (18, -12)):
        law = laws[channel]
        rin[:, channel] = g711.SILENCE[law]
        sin[:, channel] = encode(speech(rng, frames, dbm0, **speech_args), law)

    settings = [(ecmodel.MU, 0xC000), (ecmodel.ALC_TARGET, 0x0400)]
    return rin, sin, configure(range(CHANNELS), laws, WORKLOAD_SLOTS, settings, enabled=CONVERGE_CHANNELS)


LONG_CHANNELS = (7, 8, 20, 21)
LONG_FRAMES = 600
ECHO_CHANGE_FRAME = 350
SHORT_HOLDOFF_FRAME = 300
DISABLE_FRAME = 150
ENABLE_FRAME = 170


def long_case():
    rng = np.random.default_rng(511)
    frames = LONG_FRAMES
    laws = [g711.A_LAW if channel >= 16 else g711.MU_LAW for channel in range(CHANNELS)]
    rin = np.full((frames, CHANNELS), 0xFF, np.int64)
    sin = np.full((frames, CHANNELS), 0xFF, np.int64)
    speech_args = {"syllable": 0.02, "pause": 0.005}

    # channel 7 in double talk while channel 8 adapts
    law = laws[7]
    near = np.zeros(frames)
    near[100:250] = speech(rng, 150, -12, **speech_args)
    rin[:, 7] = encode(speech(rng, frames, -12, **speech_args), law)
    sin[:, 7] = send_side(rng, rin[:, 7], law, echo_path(40, 10), near)

    # channel 8 has its echo at taps 503 to 511, then the path moves in mid-call
    law = laws[8]
    rin[:, 8] = encode(speech(rng, frames, -10, **speech_args), law)
    before = send_side(rng, rin[:, 8], law, echo_path(503, 6))
    after = send_side(rng, rin[:, 8], law, echo_path(120, 8))
    sin[:, 8] = np.concatenate([before[:ECHO_CHANGE_FRAME], after[ECHO_CHANGE_FRAME:]])

    # channel 20 is silent, then a small tone crosses the power floor
    law = laws[20]
    rin[:, 20] = encode(tone(frames, 500, -30, start=100), law)
    sin[:, 20] = send_side(rng, rin[:, 20], law, echo_path(64, 12))

    # channel 21 is disabled and comes back with another call, which has double talk later
    law = laws[21]
    first = encode(speech(rng, frames, -15, **speech_args), law)
    second = encode(speech(rng, frames, -15, **speech_args), law)
    near = np.zeros(frames)
    near[200:300] = speech(rng, 100, -8, **speech_args)
    rin[:, 21] = np.concatenate([first[:ENABLE_FRAME], second[ENABLE_FRAME:]])
    first_sin = send_side(rng, rin[:, 21], law, echo_path(200, 15))
    second_sin = send_side(rng, rin[:, 21], law, echo_path(300, 9), near)
    sin[:, 21] = np.concatenate([first_sin[:ENABLE_FRAME], second_sin[ENABLE_FRAME:]])

    slots = {7: 5, 8: 6, 20: 60, 21: 127}
    # a lower threshold, because near-end speech with two formants raises only a few of the 16 gains
    events = configure(LONG_CHANNELS, laws, slots, [(ecmodel.DT_THRESHOLD, 64)])
    enable_hi = (1 << (20 - 16)) | (1 << (21 - 16))
    events += [
        (DISABLE_FRAME, ecmodel.ENABLE_HI, enable_hi & ~(1 << (21 - 16))),
        (ENABLE_FRAME, ecmodel.ENABLE_HI, enable_hi),
        (SHORT_HOLDOFF_FRAME, ecmodel.HOLDOFF, 16),
        (SHORT_HOLDOFF_FRAME, ecmodel.RECOVERY, 100),
    ]
    return rin, sin, events


BUILDERS = {
    "workload": workload_case,
    "idle": idle_case,
    "long": long_case,
    "bist": bist_case,
    "partial": partial_case,
    "soft_resets": soft_resets_case,
    "converge": converge_case,
}


def summary(name, rin, sin, events, sout, trace):
    defined = np.count_nonzero(sout != ecmodel.UNDEFINED)
    line = f"{name:11s} {rin.shape[0]:4d} frames, {len(events):3d} events, {defined:6d} defined Sout codes"
    if trace:
        records = np.array(trace)
        held = np.count_nonzero(records[:, 4] == 0)
        recovering = np.count_nonzero(records[:, 5] > 0)
        line += f", {len(records)} turns, {held} without adaptation, {recovering} in recovery"
    return line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(BUILDERS), help="cases to write (default: all)")
    parser.add_argument("--out", type=pathlib.Path, default=CASES, help="folder for the case folders")
    args = parser.parse_args()
    for name in args.names:
        rin, sin, events = BUILDERS[name]()
        trace = []
        sout, _ = ecmodel.write_case(args.out / name, rin, sin, events, trace)
        print(summary(name, rin, sin, events, sout, trace))


if __name__ == "__main__":
    main()
