import numpy as np

import g711

# rms of a 0 dBm0 sine in 16-bit scaling (mu-law full-scale sine is +3.17 dBm0)
ZERO_DBM0_RMS = 32124 / 10 ** (3.17 / 20) / np.sqrt(2)
SAMPLE_RATE = 8000


def level(dbm0):
    return ZERO_DBM0_RMS * 10 ** (dbm0 / 20)


def recursive_filter(signal, feedback):
    out = np.zeros(len(signal))
    state = np.zeros(len(feedback))
    for index, sample in enumerate(signal):
        value = sample + np.dot(feedback, state)
        state[1:] = state[:-1]
        state[0] = value
        out[index] = value
    return out


def speech(rng, samples, dbm0, syllable=0.15, pause=0.1):
    # noise through two formant resonances, switched by a random syllabic envelope
    noise = rng.normal(size=samples)
    shaped = noise
    for frequency, radius in ((rng.uniform(400, 800), 0.93), (rng.uniform(1200, 2400), 0.85)):
        angle = 2 * np.pi * frequency / SAMPLE_RATE
        shaped = recursive_filter(shaped, np.array([2 * radius * np.cos(angle), -radius * radius]))
    shaped /= np.sqrt(np.mean(shaped ** 2))

    envelope = np.zeros(samples)
    position = int(rng.uniform(0, pause) * SAMPLE_RATE)
    while position < samples:
        length = int(rng.exponential(syllable) * SAMPLE_RATE) + 40
        ramp = np.sin(np.pi * np.arange(length) / length) ** 0.5
        envelope[position:position + length] = ramp[:samples - position]
        position += length + int(rng.exponential(pause) * SAMPLE_RATE)
    active = envelope > 0.1
    gain = level(dbm0) / np.sqrt(np.mean((shaped[active] * envelope[active]) ** 2)) if active.any() else 0.0
    return shaped * envelope * gain


def tone(samples, frequency, dbm0, start=0):
    t = np.arange(samples)
    signal = np.sqrt(2) * level(dbm0) * np.sin(2 * np.pi * frequency / SAMPLE_RATE * t)
    signal[:start] = 0
    return signal


def echo_path(delay, erl_db, shape=(0.3, 1.0, -0.6, 0.3, -0.15, 0.05), spacing=(0, 1, 2, 3, 5, 8)):
    response = np.zeros(delay + max(spacing) + 1)
    for offset, value in zip(spacing, shape):
        response[delay + offset] = value
    return response * 10 ** (-erl_db / 20) / np.sqrt(np.sum(response ** 2))


def two_reflections(first, second, erl_db, ratio_db=10):
    response = np.zeros(second + 9)
    near = echo_path(first, 0)
    far = echo_path(second, ratio_db)
    response[:len(near)] += near
    response[:len(far)] += far
    return response * 10 ** (-erl_db / 20) / np.sqrt(np.sum(response ** 2))


def encode(signal, law):
    return g711.compress(np.clip(np.round(signal), -32768, 32767).astype(np.int64), law).astype(np.int64)


def echo(rin_codes, law, response):
    reference = g711.EXPAND[law][rin_codes].astype(float)
    return np.convolve(reference, response)[:len(reference)]
