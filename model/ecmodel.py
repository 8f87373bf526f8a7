#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

import fb_tables
import g711

CHANNELS = 32
TAPS = 512
HISTORY = 512
BUFFER = 32
HOP = 8
UNDEFINED = -1

CONTROL = 0x01
BIST_START = 0x02
ENABLE_LO = 0x08
ENABLE_HI = 0x09
LAW_LO = 0x0A
LAW_HI = 0x0B
MU = 0x0C
DELTA = 0x0D
POWER_FLOOR = 0x0E
DT_THRESHOLD = 0x0F
HOLDOFF = 0x10
RECOVERY = 0x11
SX_FLOOR = 0x12
GAIN_FLOOR = 0x13
ALC_CONTROL = 0x14
ALC_TARGET = 0x15
ALC_NOISE = 0x16
SLOT_MAP = 0x20

REGISTERS = {
    CONTROL: (0x0000, 0x0033),
    ENABLE_LO: (0x0000, 0xFFFF),
    ENABLE_HI: (0x0000, 0xFFFF),
    LAW_LO: (0x0000, 0xFFFF),
    LAW_HI: (0x0000, 0xFFFF),
    MU: (0x4000, 0xFFFF),
    DELTA: (0x0100, 0xFFFF),
    POWER_FLOOR: (0x0190, 0xFFFF),
    DT_THRESHOLD: (0x0060, 0x00FF),
    HOLDOFF: (0x07D0, 0x07FF),
    RECOVERY: (0x0190, 0x01FF),
    SX_FLOOR: (0x0010, 0xFFFF),
    GAIN_FLOOR: (0x0001, 0x000F),
    ALC_CONTROL: (0x0001, 0x0001),
    ALC_TARGET: (0x0A00, 0xFFFF),
    ALC_NOISE: (0x0100, 0xFFFF),
}
REGISTERS.update({SLOT_MAP + channel: (0x0000, 0x00FF) for channel in range(CHANNELS)})

TAP_INDEX = np.arange(TAPS + 1)
BUFFER_INDEX = np.arange(BUFFER)


def sat16(value):
    return np.clip(value, -32768, 32767)


def divide(numerator, denominator):
    quotient = abs(numerator) // denominator
    return quotient if numerator >= 0 else -quotient


class Channel:
    def __init__(self):
        self.fresh = True
        self.undefined = False
        self.p_active = False
        self.holdoff = 0
        self.recovery = 0
        self.coef = np.zeros(TAPS, np.int64)
        self.history = np.zeros(HISTORY, np.int64)
        self.power = 0
        self.step = 0
        self.suppressor_reset()

    def suppressor_reset(self):
        self.residual = np.zeros(BUFFER, np.int64)
        self.reference = np.zeros(BUFFER, np.int64)
        self.overlap = np.zeros(BUFFER, np.int64)
        self.queue = np.zeros(HOP, np.int64)
        self.residual_spectrum = np.zeros(fb_tables.BANDS, np.int64)
        self.reference_spectrum = np.zeros(fb_tables.BANDS, np.int64)
        self.coupling = np.full(fb_tables.BANDS, 32767, np.int64)
        self.gains = np.zeros(fb_tables.BANDS, np.int64)
        self.level = 0
        self.level_gain = 4096


class Musselshell:
    def __init__(self):
        self.registers = {address: reset for address, (reset, _mask) in REGISTERS.items()}
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.frame_count = 0
        self.enables_seen = 0
        self.bist_request = False
        self.trace = None

    def write(self, address, data):
        if address == BIST_START:
            if data & 1:
                self.bist_request = True
            return
        if address not in REGISTERS:
            return
        self.registers[address] = data & REGISTERS[address][1]
        if address == CONTROL and data & 2:
            self.core_reset()

    def core_reset(self):
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.frame_count = 0
        self.enables_seen = 0
        self.bist_request = False

    def frame_settings(self):
        registers = self.registers
        settings = {name: registers[address] for name, address in (
            ("mu", MU), ("delta", DELTA), ("power_floor", POWER_FLOOR), ("dt_threshold", DT_THRESHOLD),
            ("holdoff", HOLDOFF), ("recovery", RECOVERY), ("sx_floor", SX_FLOOR),
            ("gain_floor", GAIN_FLOOR), ("alc_target", ALC_TARGET), ("alc_noise", ALC_NOISE))}
        settings["alc_enable"] = bool(registers[ALC_CONTROL] & 1)
        settings["enables"] = registers[ENABLE_LO] | (registers[ENABLE_HI] << 16)
        settings["laws"] = registers[LAW_LO] | (registers[LAW_HI] << 16)
        return settings

    def process(self, rin, sin):
        sout = [UNDEFINED] * CHANNELS
        rout = [UNDEFINED] * CHANNELS
        if self.registers[CONTROL] & 2:
            return sout, rout

        self.frame_count = (self.frame_count + 1) % HISTORY
        settings = self.frame_settings()
        enables = settings["enables"]
        for number, channel in enumerate(self.channels):
            if (enables >> number) & 1 and not (self.enables_seen >> number) & 1:
                channel.fresh = True
        self.enables_seen = enables

        mapped = [bool(self.registers[SLOT_MAP + number] & 0x80) for number in range(CHANNELS)]

        # bist frame
        if self.bist_request:
            self.bist_request = False
            for number, channel in enumerate(self.channels):
                channel.fresh = True
                if mapped[number]:
                    sout[number] = sin[number]
                    rout[number] = rin[number]
            return sout, rout

        for number, channel in enumerate(self.channels):
            # an enabled channel without a slot runs on codes that nobody sent
            if not mapped[number]:
                if (enables >> number) & 1:
                    channel.undefined = True
                    channel.fresh = False
                continue
            rout[number] = rin[number]
            if not (enables >> number) & 1:
                sout[number] = sin[number]
                continue
            law = (settings["laws"] >> number) & 1
            if channel.fresh:
                channel.undefined = False
            code = self.turn(number, channel, int(rin[number]), int(sin[number]), law, settings)
            sout[number] = UNDEFINED if channel.undefined else code
            channel.fresh = False
        return sout, rout

    def turn(self, number, channel, rin_code, sin_code, law, settings):
        fc = self.frame_count
        fresh = channel.fresh

        # adapt decision
        gains = np.zeros(fb_tables.BANDS, np.int64) if fresh else channel.gains
        if fresh:
            channel.holdoff = 0
            channel.recovery = 0
        near_end = int(gains.sum()) > settings["dt_threshold"]
        if near_end and channel.p_active:
            channel.holdoff = (channel.holdoff + 1) & 0x7FF
            if channel.holdoff >= settings["holdoff"]:
                channel.recovery = settings["recovery"]
                channel.holdoff = 0
        else:
            channel.holdoff = 0
        adapt = (not near_end) or channel.recovery > 0
        if channel.recovery > 0:
            channel.recovery -= 1

        # canceller pass
        table = g711.EXPAND[law]
        if fresh:
            channel.coef[:] = 0
            channel.history[:] = g711.SILENCE[law]
            channel.power = 0
            channel.step = 0
        codes = channel.history[(fc - TAP_INDEX) % HISTORY]
        codes[0] = rin_code
        x = table[codes]
        estimate = int(np.dot(channel.coef, x[:TAPS]))
        y = min(max((estimate + (1 << 14)) >> 15, -32768), 32767)
        s = int(table[sin_code])
        e = min(max(s - y, -32768), 32767)
        if adapt or fresh:
            channel.coef = sat16(channel.coef + ((channel.step * x[1:] + (1 << 14)) >> 15))

        # reference power and step for the next frame
        channel.power += (int(x[0]) >> 4) ** 2 - (int(x[TAPS]) >> 4) ** 2
        channel.history[fc] = rin_code
        floor = settings["power_floor"] * 256
        channel.p_active = channel.power >= floor
        denominator = channel.power + settings["delta"] * 256
        if channel.power < floor:
            channel.step = 0
        elif denominator == 0:
            channel.step = 32767 if e >= 0 else -32768
        else:
            channel.step = min(max(divide(settings["mu"] * e * 64, denominator), -32768), 32767)

        if self.trace is not None:
            self.trace.append((fc, number, s, e, int(adapt), channel.recovery, channel.step))
        return self.suppress(number, channel, e, int(x[0]), adapt, law, settings)

    def suppress(self, number, channel, e, x, adapt, law, settings):
        fc = self.frame_count
        if channel.fresh:
            channel.suppressor_reset()
        slot = fc % BUFFER
        channel.residual[slot] = e
        channel.reference[slot] = x

        # filterbank block
        if fc % HOP == number % HOP:
            order = (fc - (BUFFER - 1) + BUFFER_INDEX) % BUFFER
            residual_bands = fb_tables.analysis(channel.residual[order])
            reference_bands = fb_tables.analysis(channel.reference[order])
            residual_power = np.minimum(65535, (residual_bands ** 2) >> 15)
            reference_power = np.minimum(65535, (reference_bands ** 2) >> 15)
            channel.residual_spectrum += (residual_power - channel.residual_spectrum) >> 2
            channel.reference_spectrum += (reference_power - channel.reference_spectrum) >> 2
            se = channel.residual_spectrum
            sx = channel.reference_spectrum

            if adapt:
                update = sx >= settings["sx_floor"]
                ratio = np.where(sx > 0, (se * 32768) // np.maximum(sx, 1), 32767)
                ratio = np.minimum(32767, ratio)
                channel.coupling = np.where(update, channel.coupling + ((ratio - channel.coupling) >> 3),
                                            channel.coupling)

            echo = (channel.coupling * sx) >> 15
            gain = np.where(se > echo, ((se - echo) * 32768) // np.maximum(se, 1), 0)
            channel.gains = np.minimum(15, np.maximum(settings["gain_floor"], gain >> 11))

            weighted = (residual_bands * (channel.gains + 1)) >> 4
            channel.overlap = sat16(channel.overlap + fb_tables.synthesis(weighted))
            channel.queue = channel.overlap[:HOP].copy()
            channel.overlap[:-HOP] = channel.overlap[HOP:]
            channel.overlap[-HOP:] = 0

        # level controller
        sample = int(channel.queue[(fc - number) % HOP])
        gain = channel.level_gain
        out = min(max((sample * gain) >> 12, -32768), 32767) if settings["alc_enable"] else sample
        channel.level += (min(abs(sample), 32767) - channel.level) >> 5
        if settings["alc_enable"] and channel.level >= settings["alc_noise"]:
            level = min(65535, (channel.level * gain) >> 12)
            target = settings["alc_target"]
            if level > target + (target >> 3):
                gain -= gain >> 7
            elif level < target - (target >> 3):
                gain += (gain >> 8) + 1
            channel.level_gain = min(max(gain, 1024), 12288)

        return int(g711.compress(out, law))


def tdm_reset_windows(events, frames):
    # frames not handed over while the port is in reset, and frames whose outputs are cut off or never sent
    skipped = set()
    unsent = set()
    held_from = None
    for frame, address, data in events:
        if address != CONTROL:
            continue
        if data & 1 and held_from is None:
            held_from = frame
            unsent.update({frame - 2, frame - 1})
        elif not data & 1 and held_from is not None:
            skipped.update(range(held_from, frame + 1))
            held_from = None
    if held_from is not None:
        skipped.update(range(held_from, frames))
    return skipped, unsent


def core_reset_windows(events):
    # the frame in processing when the reset is set loses part of its Sout writes
    cut = set()
    state = 0
    for frame, address, data in events:
        if address == CONTROL:
            if data & 2 and not state & 2:
                cut.add(frame - 1)
            state = data
    return cut


def run(rin, sin, events, trace=None):
    frames = rin.shape[0]
    device = Musselshell()
    device.trace = trace
    sout = np.full((frames, CHANNELS), UNDEFINED, np.int64)
    rout = np.full((frames, CHANNELS), UNDEFINED, np.int64)
    skipped, unsent = tdm_reset_windows(events, frames)
    cut = core_reset_windows(events)
    pending = sorted(events, key=lambda event: event[0])
    position = 0
    for frame in range(frames):
        while position < len(pending) and pending[position][0] == frame:
            device.write(pending[position][1], pending[position][2])
            position += 1
        if frame in skipped:
            continue
        sout[frame], rout[frame] = device.process(rin[frame], sin[frame])
    for frame in unsent | cut:
        if 0 <= frame < frames:
            sout[frame] = UNDEFINED
            rout[frame] = UNDEFINED
    return sout, rout


def write_codes(path, codes):
    lines = ["xx" if code == UNDEFINED else f"{int(code):02x}" for code in np.asarray(codes).reshape(-1)]
    path.write_text("\n".join(lines) + "\n")


def read_codes(path):
    values = [UNDEFINED if line.strip() == "xx" else int(line, 16) for line in path.read_text().split()]
    return np.array(values, np.int64).reshape(-1, CHANNELS)


def write_events(path, events):
    lines = [f"{frame:04x}{address:02x}{data:04x}" for frame, address, data in events]
    path.write_text("\n".join(lines + ["FFFFFFFFFF"]) + "\n")


def read_events(path):
    events = []
    for line in path.read_text().split():
        if line.lower() == "ffffffffff":
            break
        events.append((int(line[0:4], 16), int(line[4:6], 16), int(line[6:10], 16)))
    return events


def write_case(folder, rin, sin, events, trace=None):
    folder.mkdir(parents=True, exist_ok=True)
    sout, rout = run(rin, sin, events, trace)
    write_codes(folder / "rin.hex", rin)
    write_codes(folder / "sin.hex", sin)
    write_codes(folder / "sout.hex", sout)
    write_codes(folder / "rout.hex", rout)
    write_events(folder / "events.hex", events)
    return sout, rout


def check_case(folder):
    rin = read_codes(folder / "rin.hex")
    sin = read_codes(folder / "sin.hex")
    events = read_events(folder / "events.hex")
    sout, rout = run(rin, sin, events)
    errors = []
    for name, computed in (("sout", sout), ("rout", rout)):
        stored = read_codes(folder / f"{name}.hex")
        if stored.shape != computed.shape:
            errors.append(f"{folder.name}: {name}.hex has {stored.shape[0]} frames, model {computed.shape[0]}")
            continue
        for frame, channel in zip(*np.nonzero(stored != computed)):
            errors.append(f"{folder.name}: {name} frame {frame} channel {channel} stored {stored[frame, channel]} "
                          f"model {computed[frame, channel]}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+", type=pathlib.Path, help="case folders to recompute and compare")
    args = parser.parse_args()
    errors = []
    for folder in args.cases:
        errors += check_case(folder)
    for line in errors[:20]:
        print(line)
    if errors:
        print(f"FAIL {len(errors)} codes differ from the model")
        sys.exit(1)
    print(f"PASS {len(args.cases)} cases match the model")


if __name__ == "__main__":
    main()
