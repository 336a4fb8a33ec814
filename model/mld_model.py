"""Reference model of Humboldt-MLD: address decode, partitions and top."""

from dataclasses import dataclass, field

# error causes
LD_RANGE = 1
LD_DISABLED = 2
LD_RESET = 3
NO_CREDIT = 4
DECODE_MISS = 5
WAY = 6
BOUNDS = 7
KILLED = 8

# WAYS code: (number of ways, k, divide by 3)
WAYS_CODES = {
    0: (1, 0, False),
    1: (2, 1, False),
    2: (4, 2, False),
    3: (8, 3, False),
    4: (16, 4, False),
    8: (3, 0, True),
    9: (6, 1, True),
    10: (12, 2, True),
}

UNIT = 1 << 28
DPA_LIMIT = 1 << 43


@dataclass
class DecoderConfig:
    enable: bool = False
    base: int = 0
    size: int = 0
    skip: int = 0
    ways: int = 0
    gran: int = 0
    position: int = 0


@dataclass
class LdConfig:
    enable: bool = False
    credit_limit: int = 0
    part_base: int = 0
    part_size: int = 0
    decoders: list = field(default_factory=lambda: [DecoderConfig(), DecoderConfig()])


def number_of_ways(code):
    return WAYS_CODES[code][0] if code in WAYS_CODES else 1


def decoder_matches(decoder, hpa):
    if not decoder.enable or decoder.ways not in WAYS_CODES or decoder.gran > 6:
        return False
    return decoder.base * UNIT <= hpa < (decoder.base + decoder.size) * UNIT


def select_decoder(cfg, hpa):
    for index in (0, 1):
        if decoder_matches(cfg.decoders[index], hpa):
            return index
    return None


def decoder_start(cfg, index):
    """First 256 MB unit of a decoder in the LD's address space."""
    first = cfg.decoders[0]
    if index == 0:
        return first.skip
    return first.skip + first.size // number_of_ways(first.ways) + cfg.decoders[1].skip


def ld_address(cfg, hpa):
    """Return (cause, LD address) before the bounds check; cause 0, 5 or 6."""
    index = select_decoder(cfg, hpa)
    if index is None:
        return DECODE_MISS, 0
    decoder = cfg.decoders[index]

    # interleave strip
    ways, k, by_three = WAYS_CODES[decoder.ways]
    g = 8 + decoder.gran
    offset = hpa - decoder.base * UNIT
    chunk = offset >> g
    if by_three:
        way = chunk % (1 << k) + (1 << k) * ((chunk >> k) % 3)
        q = (chunk >> k) // 3
    else:
        way = chunk % (1 << k)
        q = chunk >> k
    if way != decoder.position:
        return WAY, 0
    return 0, decoder_start(cfg, index) * UNIT + q * (1 << g) + offset % (1 << g)


def decode(cfg, hpa):
    """Return (cause, dpa, channel) for one request; cause 0 passes."""
    cause, address = ld_address(cfg, hpa)
    if cause:
        return cause, 0, 0
    if address >= cfg.part_size * UNIT:
        return BOUNDS, 0, 0
    dpa = cfg.part_base * UNIT + address
    if dpa >= DPA_LIMIT:
        return BOUNDS, 0, 0
    return 0, dpa, (dpa >> 8) & 3
