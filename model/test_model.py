#!/usr/bin/env python3
"""Self-test of the reference model against hand-computed cases."""

import sys

from mld_model import (BOUNDS, DECODE_MISS, WAY, DecoderConfig, LdConfig,
                       decode)

GB = 1 << 30
UNIT = 1 << 28


def ld(part_base, part_size, first, second=None):
    return LdConfig(True, 8, part_base, part_size, [first, second or DecoderConfig()])


# worked example of the interface specification
example = ld(8, 16, DecoderConfig(True, 4, 12, 0, 8, 0, 1))

# decoder 1 starts at 1 + 12/6 + 3 = 6 units
stacked = ld(0, 8, DecoderConfig(True, 20, 12, 1, 9, 0, 0),
             DecoderConfig(True, 100, 4, 3, 0, 0, 0))
stacked_short = ld(0, 6, stacked.decoders[0], stacked.decoders[1])

# both decoders cover 0 to 2 GB
overlap = ld(0, 64, DecoderConfig(True, 0, 8, 0, 0, 0, 0),
             DecoderConfig(True, 0, 8, 10, 0, 0, 0))

CASES = [
    ("example, wrong way", example, GB + 0x500, (WAY, 0, 0)),
    ("example, passes", example, GB + 0x400, (0, 0x8000_0100, 1)),
    ("one way", ld(0, 1, DecoderConfig(True, 0, 1, 0, 0, 0, 0)), 0x300, (0, 0x300, 3)),
    ("four ways, 512 B", ld(1, 4, DecoderConfig(True, 2, 4, 0, 2, 1, 2)),
     2 * UNIT + 0x1400, (0, 0x1000_0400, 0)),
    ("twelve ways, way 3", ld(0, 4, DecoderConfig(True, 0, 12, 0, 10, 0, 3)),
     0x2700, (0, 0x300, 3)),
    ("twelve ways, way 10", ld(0, 4, DecoderConfig(True, 0, 12, 0, 10, 0, 10)),
     0x2E40, (0, 0x340, 3)),
    ("decoder 1 start", stacked, 100 * UNIT + 0x40, (0, 0x6000_0040, 0)),
    ("decoder 1 out of bounds", stacked_short, 100 * UNIT + 0x40, (BOUNDS, 0, 0)),
    ("below decoder 0", stacked, 19 * UNIT, (DECODE_MISS, 0, 0)),
    ("overlap, decoder 0 wins", overlap, 0x1_0000, (0, 0x1_0000, 0)),
    ("DPA at 2^43", ld(0x7FFF, 2, DecoderConfig(True, 0, 2, 0, 0, 0, 0)),
     UNIT, (BOUNDS, 0, 0)),
    ("reserved ways code", ld(0, 4, DecoderConfig(True, 0, 4, 0, 5, 0, 0)),
     0x100, (DECODE_MISS, 0, 0)),
    ("GRAN 7", ld(0, 4, DecoderConfig(True, 0, 4, 0, 0, 7, 0)), 0x100, (DECODE_MISS, 0, 0)),
]


def main():
    failures = 0
    for name, cfg, hpa, expected in CASES:
        result = decode(cfg, hpa)
        if result != expected:
            failures += 1
            print(f"FAIL {name}: HPA {hpa:#x} gives {result}, expected {expected}")
    print(f"{len(CASES) - failures} of {len(CASES)} model cases pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
