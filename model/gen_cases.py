#!/usr/bin/env python3
"""Writes tests/cases/decode_cases.hex from the reference model."""

import random
import sys
from pathlib import Path

from mld_model import (BOUNDS, DECODE_MISS, DPA_LIMIT, UNIT, WAY, WAYS_CODES,
                       DecoderConfig, LdConfig, decode, decoder_matches,
                       decoder_start, ld_address, number_of_ways,
                       select_decoder)

SEED = 20260
CASES = 512
OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "decode_cases.hex"

VALID_WAYS = [0, 1, 2, 3, 4, 8, 9, 10]
RESERVED_WAYS = [5, 6, 7, 11, 12, 15]
HPA_UNITS = 1 << 24
MAX_PART_SIZE = 0xFFFF
MAX_PART_BASE = 0x7FFF


def log_uniform(rng, top):
    """Integer in [1, top], spread evenly over its bit lengths."""
    return min(top, max(1, rng.randrange(1 << rng.randrange(top.bit_length() + 1))))


def random_decoder(rng, ways, gran, large=False):
    count = number_of_ways(ways)
    if large:
        size = (HPA_UNITS - 1) // count * count - count * rng.randrange(4)
    else:
        size = count * log_uniform(rng, (HPA_UNITS - 1) // count)
        if rng.random() < 0.05:
            size = min(HPA_UNITS - 1, size + rng.randrange(count))
    base = rng.randrange(HPA_UNITS - size)
    skip = rng.choice([0, 0, rng.randrange(16), rng.randrange(1 << 15)])
    return DecoderConfig(True, base, size, skip, ways, gran, 0)


def chunk_of(ways, way, q):
    _, k, by_three = WAYS_CODES.get(ways, (1, 0, False))
    if by_three:
        return ((q * 3 + (way >> k)) << k) + way % (1 << k)
    return (q << k) + way


def make_hpa(rng, decoder, way, pick, start):
    """Address in the decoder's range whose chunk has the given way."""
    count = number_of_ways(decoder.ways)
    g = 8 + min(decoder.gran, 6)
    groups = ((decoder.size * UNIT) >> g) // count
    if groups == 0:
        return None
    below_dpa_limit = max(1, (DPA_LIMIT - start * UNIT) >> g)
    q = {
        "low": lambda: rng.randrange(min(groups, 1 << 12)),
        "any": lambda: rng.randrange(groups),
        "first": lambda: 0,
        "last": lambda: groups - 1,
        "high": lambda: groups - 1 - rng.randrange(min(groups, 16)),
        "passmax": lambda: max(0, min(groups, below_dpa_limit) - 1 - rng.randrange(16)),
    }[pick]()
    low = {"first": 0, "last": (1 << g) - 64}.get(pick, rng.randrange(1 << (g - 6)) << 6)
    hpa = decoder.base * UNIT + (chunk_of(decoder.ways, way, q) << g) + low
    return hpa if hpa < 1 << 52 else None


def keep_clear(rng, other, hpa, overlap):
    """Move the other decoder onto or off the address."""
    unit = hpa // UNIT
    if overlap:
        other.enable = True
        other.ways = rng.choice(VALID_WAYS)
        other.gran = rng.randrange(7)
        other.base = unit - rng.randrange(min(unit, 64) + 1)
        other.size = unit - other.base + 1 + rng.randrange(64)
    elif other.base <= unit < other.base + other.size:
        if unit + 1 < HPA_UNITS:
            other.base = unit + 1
            other.size = min(other.size, HPA_UNITS - other.base)
        else:
            other.base = 0
            other.size = min(other.size, unit)


def place_partition(rng, cfg, address, mode):
    """Pick PART_BASE and PART_SIZE for the wanted bounds result."""
    units = address // UNIT
    if mode == "pass":
        if address >= DPA_LIMIT:
            return False
        cfg.part_size = rng.choice([units + 1, rng.randint(units + 1, MAX_PART_SIZE)])
        top = min(MAX_PART_BASE, (DPA_LIMIT - 1 - address) // UNIT)
        cfg.part_base = rng.choice([0, top, rng.randint(0, top)])
    elif mode == "bounds_part":
        cfg.part_size = rng.choice([min(units, MAX_PART_SIZE), rng.randint(0, min(units, MAX_PART_SIZE))])
        cfg.part_base = rng.randint(0, MAX_PART_BASE)
        return units >= cfg.part_size
    elif mode == "bounds_dpa":
        lowest = max(0, (DPA_LIMIT - address + UNIT - 1) // UNIT)
        if units + 1 > MAX_PART_SIZE or lowest > MAX_PART_BASE:
            return False
        cfg.part_size = rng.randint(units + 1, MAX_PART_SIZE)
        cfg.part_base = rng.choice([lowest, rng.randint(lowest, MAX_PART_BASE)])
    return True


def build(rng, mode, ways, gran, index=0, pick="low", large=False, overlap=False,
          first_ways=None):
    """One case of the wanted outcome, or None to draw again."""
    target = random_decoder(rng, ways, gran, large)
    other_ways = first_ways if first_ways is not None else rng.choice(VALID_WAYS + RESERVED_WAYS[:1])
    other = random_decoder(rng, other_ways, rng.randrange(8), rng.random() < 0.1)
    other.enable = rng.random() < 0.7
    decoders = [target, other] if index == 0 else [other, target]
    cfg = LdConfig(True, 8, 0, 0, decoders)
    if index == 1 and mode == "pass" and decoder_start(cfg, 1) >= 1 << 15:
        other.size = other.size % ((1 << 14) * number_of_ways(other.ways))

    # address
    count = number_of_ways(ways)
    way = rng.randrange(count)
    hpa = make_hpa(rng, target, way, pick, decoder_start(cfg, index))
    if hpa is None:
        return None
    if mode == "way":
        target.position = rng.choice([p for p in range(16) if p != way])
    else:
        target.position = way
    if mode == "miss_outside":
        if rng.random() < 0.5 and target.base > 0:
            hpa = rng.randrange(max(0, target.base - 4) * UNIT, target.base * UNIT) >> 6 << 6
        elif target.base + target.size < HPA_UNITS:
            hpa = (target.base + target.size) * UNIT + (rng.randrange(1 << 14) << 6)
        else:
            return None
    if mode == "miss_disabled":
        target.enable = False
    keep_clear(rng, other, hpa, overlap)

    # partition of the device
    cause, address = ld_address(cfg, hpa)
    wanted = {"way": WAY, "miss_outside": DECODE_MISS, "miss_disabled": DECODE_MISS,
              "miss_code": DECODE_MISS}.get(mode, 0)
    if cause != wanted:
        return None
    if cause == 0 and not place_partition(rng, cfg, address, mode):
        return None
    if cause:
        cfg.part_base = rng.randint(0, MAX_PART_BASE)
        cfg.part_size = rng.randint(0, MAX_PART_SIZE)
    return cfg, hpa


def draw(rng, *args, **kwargs):
    for _ in range(1000):
        case = build(rng, *args, **kwargs)
        if case:
            return case
    sys.exit(f"gen_cases: no case found for {args} {kwargs}")


def directed(rng):
    cases = []

    # every ways code and granularity, position hit and miss
    for ways in VALID_WAYS:
        for gran in range(7):
            cases.append(draw(rng, "pass", ways, gran, pick=rng.choice(["low", "any"])))
            cases.append(draw(rng, "way", ways, gran, pick="any"))
        cases.append(draw(rng, "miss_code", ways, 7, pick="any"))
    for ways in RESERVED_WAYS:
        cases.append(draw(rng, "miss_code", ways, rng.randrange(8), pick="any"))

    # decoder 1 behind decoder 0, overlap, skips
    for ways in VALID_WAYS:
        cases.append(draw(rng, "pass", ways, rng.randrange(7), index=1))
        cases.append(draw(rng, "pass", ways, rng.randrange(7), index=1,
                          first_ways=rng.choice(RESERVED_WAYS)))
        cases.append(draw(rng, "way", ways, rng.randrange(7), index=1))
        cases.append(draw(rng, "pass", ways, rng.randrange(7), overlap=True))
        cases.append(draw(rng, "pass", ways, rng.randrange(7), index=1, overlap=True))

    # range edges, misses and bounds
    for ways in VALID_WAYS:
        for pick in ["first", "last"]:
            cases.append(draw(rng, "pass", ways, rng.randrange(7), pick=pick))
        cases.append(draw(rng, "miss_outside", ways, rng.randrange(7)))
        cases.append(draw(rng, "miss_disabled", ways, rng.randrange(7)))
        cases.append(draw(rng, "bounds_part", ways, rng.randrange(7), pick="any"))
        cases.append(draw(rng, "bounds_part", ways, rng.randrange(7), pick="first"))
        cases.append(draw(rng, "bounds_dpa", ways, rng.randrange(7), pick="any"))
        cases.append(draw(rng, "bounds_dpa", ways, rng.randrange(7), pick="low"))

    # long offsets through the divide by 3
    for ways in [8, 9, 10]:
        for _ in range(4):
            cases.append(draw(rng, "pass", ways, rng.randrange(3), pick="passmax", large=True))
            cases.append(draw(rng, "bounds_part", ways, rng.randrange(2), pick="high", large=True))
            cases.append(draw(rng, "way", ways, rng.randrange(2), pick="high", large=True))
    return cases


def random_case(rng):
    mode = rng.choice(["pass"] * 6 + ["way", "miss_outside", "miss_disabled",
                                      "bounds_part", "bounds_dpa"])
    large = rng.random() < 0.1
    if mode == "pass":
        pick = "passmax" if large else rng.choice(["low", "any", "passmax"])
    else:
        pick = rng.choice(["low", "any", "high"])
    overlap = mode in ("pass", "way") and rng.random() < 0.1
    return draw(rng, mode, rng.choice(VALID_WAYS), rng.randrange(7), index=rng.randrange(2),
                pick=pick, large=large, overlap=overlap)


def coverage(cases):
    """Bins that the case list must hit, each with its count."""
    bins = {}

    def hit(name, condition=True):
        bins[name] = bins.get(name, 0) + (1 if condition else 0)

    for cfg, hpa in cases:
        cause, dpa, channel = decode(cfg, hpa)
        index = select_decoder(cfg, hpa)
        in_range = [d.enable and d.base * UNIT <= hpa < (d.base + d.size) * UNIT
                    for d in cfg.decoders]
        for code in VALID_WAYS:
            hit(f"ways {code} passes", index is not None and cause == 0
                and cfg.decoders[index].ways == code)
            hit(f"ways {code} wrong way", index is not None and cause == WAY
                and cfg.decoders[index].ways == code)
        for gran in range(7):
            hit(f"gran {gran} passes", cause == 0 and cfg.decoders[index].gran == gran)
        hit("gran 7 in range", any(r and d.gran == 7 for r, d in zip(in_range, cfg.decoders)))
        hit("reserved ways in range", any(r and d.ways not in WAYS_CODES
                                          for r, d in zip(in_range, cfg.decoders)))
        hit("position outside set", cause == WAY and cfg.decoders[index].position
            >= number_of_ways(cfg.decoders[index].ways))
        hit("decoder 1 passes after decoder 0", cause == 0 and index == 1
            and cfg.decoders[0].size // number_of_ways(cfg.decoders[0].ways) > 0)
        hit("decoder 1 passes, decoder 0 reserved ways", cause == 0 and index == 1
            and cfg.decoders[0].ways not in WAYS_CODES and cfg.decoders[0].size > 0)
        hit("overlap, decoder 0 wins", all(decoder_matches(d, hpa) for d in cfg.decoders))
        hit("skip passes", cause == 0 and cfg.decoders[index].skip > 0)
        hit("miss outside", cause == DECODE_MISS and not any(in_range))
        hit("miss disabled", cause == DECODE_MISS and any(
            not d.enable and d.base * UNIT <= hpa < (d.base + d.size) * UNIT
            for d in cfg.decoders))
        if cause == BOUNDS:
            address = ld_address(cfg, hpa)[1]
            hit("bounds by PART_SIZE", address >= cfg.part_size * UNIT)
            hit("bounds by DPA", address < cfg.part_size * UNIT)
            hit("bounds exactly at PART_SIZE", address == cfg.part_size * UNIT)
        if index is not None and WAYS_CODES[cfg.decoders[index].ways][2]:
            decoder = cfg.decoders[index]
            k = WAYS_CODES[decoder.ways][1]
            dividend = (hpa - decoder.base * UNIT) >> (8 + decoder.gran + k)
            hit("divide by 3, dividend 2^34 or more, passes", cause == 0 and dividend >= 1 << 34)
            hit("divide by 3, dividend 2^42 or more", dividend >= 1 << 42)
        for port in range(4):
            hit(f"fabric port {port}", cause == 0 and channel == port)
        hit("DPA in top 256 MB", cause == 0 and dpa >= DPA_LIMIT - UNIT)
    return bins


def field(value, width):
    assert 0 <= value < 1 << width, (value, width)
    return value


def encode(cfg, hpa):
    word = 0
    for decoder in cfg.decoders:
        for value, width in [(int(decoder.enable), 1), (decoder.base, 24), (decoder.size, 24),
                             (decoder.skip, 15), (decoder.ways, 4), (decoder.gran, 3),
                             (decoder.position, 4)]:
            word = word << width | field(value, width)
    cause, dpa, channel = decode(cfg, hpa)
    for value, width in [(cfg.part_base, 15), (cfg.part_size, 16), (hpa >> 6, 46),
                         (cause, 4), (dpa >> 6, 37), (channel, 2)]:
        word = word << width | field(value, width)
    return f"{word:068x}"


def main():
    rng = random.Random(SEED)
    cases = directed(rng)
    while len(cases) < CASES:
        cases.append(random_case(rng))
    cases = cases[:CASES]

    bins = coverage(cases)
    for name, count in bins.items():
        print(f"{count:4d}  {name}")
    empty = [name for name, count in bins.items() if count == 0]
    if empty:
        sys.exit("gen_cases: coverage bins not hit: " + ", ".join(empty))

    lines = [
        "// Decode cases, generated by model/gen_cases.py from the reference model.",
        "// Regenerate with: python3 model/gen_cases.py",
        "// One 272-bit case a line: pad(2), decoder 0 and 1 (75 each), PART_BASE(15),",
        "// PART_SIZE(16), HPA[51:6], cause(4), DPA[42:6], fabric port(2).",
    ]
    lines += [encode(cfg, hpa) for cfg, hpa in cases]
    OUTPUT.parent.mkdir(parents=True, exist_ok=True)
    OUTPUT.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(cases)} cases to {OUTPUT}")


if __name__ == "__main__":
    main()
