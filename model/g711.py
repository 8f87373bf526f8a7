#!/usr/bin/env python3
import sys

import numpy as np

MU_LAW = 0
A_LAW = 1
SILENCE = {MU_LAW: 0xFF, A_LAW: 0xD5}

A_SEGMENT_END = (0x1F, 0x3F, 0x7F, 0xFF, 0x1FF, 0x3FF, 0x7FF, 0xFFF)
MU_SEGMENT_END = (0x3F, 0x7F, 0xFF, 0x1FF, 0x3FF, 0x7FF, 0xFFF, 0x1FFF)
MU_BIAS = 0x84
MU_LIMIT = 0x1FFF

# decoded values of G.711 (1988) Tables 1a and 2a, in 16-bit scaling (A-law x 8, mu-law x 4)
ITU_REFERENCE = {
    (MU_LAW, 0xFF): 0,
    (MU_LAW, 0xFE): 8,
    (MU_LAW, 0x8F): 16764,
    (MU_LAW, 0x80): 32124,
    (MU_LAW, 0x00): -32124,
    (A_LAW, 0xD5): 8,
    (A_LAW, 0x55): -8,
    (A_LAW, 0xC5): 264,
    (A_LAW, 0xAA): 32256,
    (A_LAW, 0x2A): -32256,
}

# mu-law codes worked by hand in the specification's law conversion section
WORKED_COMPRESSION = {
    -32768: 0x00,
    -7291: 0x23,
    -5: 0x7E,
    -1: 0x7F,
    0: 0xFF,
    1000: 0xCE,
    32767: 0x80,
}


def segment(value, ends):
    for index, end in enumerate(ends):
        if value <= end:
            return index
    return len(ends)


def alaw_expand(code):
    code ^= 0x55
    value = (code & 0x0F) << 4
    seg = (code & 0x70) >> 4
    if seg == 0:
        value += 8
    else:
        value = (value + 0x108) << (seg - 1)
    return value if code & 0x80 else -value


def ulaw_expand(code):
    code = ~code & 0xFF
    value = (((code & 0x0F) << 3) + MU_BIAS) << ((code & 0x70) >> 4)
    return MU_BIAS - value if code & 0x80 else value - MU_BIAS


def alaw_compress(sample):
    sample >>= 3
    if sample >= 0:
        mask = 0xD5
    else:
        mask = 0x55
        sample = -sample - 1
    seg = segment(sample, A_SEGMENT_END)
    if seg >= 8:
        return 0x7F ^ mask
    shift = 1 if seg < 2 else seg
    return ((seg << 4) | ((sample >> shift) & 0x0F)) ^ mask


def ulaw_compress(sample):
    # a negative value takes the one's complement, as in the reference encoder, not the negation
    if sample < 0:
        magnitude = ~sample >> 2
        mask = 0x7F
    else:
        magnitude = sample >> 2
        mask = 0xFF
    magnitude = min(magnitude + (MU_BIAS >> 2), MU_LIMIT)
    seg = segment(magnitude, MU_SEGMENT_END)
    return ((seg << 4) | ((magnitude >> (seg + 1)) & 0x0F)) ^ mask


EXPAND = {
    MU_LAW: np.array([ulaw_expand(code) for code in range(256)], np.int64),
    A_LAW: np.array([alaw_expand(code) for code in range(256)], np.int64),
}

# compression goes through a table over all 65536 inputs to keep the frame loop fast
COMPRESS = {
    MU_LAW: np.array([ulaw_compress(sample) for sample in range(-32768, 32768)], np.uint8),
    A_LAW: np.array([alaw_compress(sample) for sample in range(-32768, 32768)], np.uint8),
}


def expand(code, law):
    return EXPAND[law][code]


def compress(sample, law):
    return COMPRESS[law][np.asarray(sample) + 32768]


def check(reference=ITU_REFERENCE):
    errors = []
    for (law, code), value in reference.items():
        if int(expand(code, law)) != value:
            errors.append(f"law {law} code {code:02x} expands to {int(expand(code, law))}, reference {value}")

    for sample, code in WORKED_COMPRESSION.items():
        if int(compress(sample, MU_LAW)) != code:
            errors.append(f"mu-law {sample} compresses to {int(compress(sample, MU_LAW)):02x}, worked value {code:02x}")

    for law in (MU_LAW, A_LAW):
        for code in range(256):
            back = int(compress(expand(code, law), law))
            # mu-law 0x7f is the negative zero and compresses to 0xff
            wanted = 0xFF if (law == MU_LAW and code == 0x7F) else code
            if back != wanted:
                errors.append(f"law {law} code {code:02x} round trip gives {back:02x}")

        values = EXPAND[law]
        if values.max() != -values.min() or values.max() != (32124 if law == MU_LAW else 32256):
            errors.append(f"law {law} expansion range {values.min()} to {values.max()}")
    return errors


def main():
    errors = check()
    for line in errors[:20]:
        print(line)
    if errors:
        print(f"FAIL g711, {len(errors)} errors")
        sys.exit(1)
    print(f"PASS g711, {len(ITU_REFERENCE)} reference values, {len(WORKED_COMPRESSION)} worked compressions, "
          "512 codes round trip")


if __name__ == "__main__":
    main()
