#!/usr/bin/env python3
"""Self-test of the reference model against hand-computed cases."""

import sys
from pathlib import Path

from mld_model import (BOUNDS, DECODE_MISS, WAY, Block, DecoderConfig,
                       HostHeader, LdConfig, decode)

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


CASE_FILE = Path(__file__).resolve().parent.parent / "tests" / "cases" / "decode_cases.hex"


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def read_decoder(word, high):
    return DecoderConfig(bool(bits(word, high, high)), bits(word, high - 1, high - 24),
                         bits(word, high - 25, high - 48), bits(word, high - 49, high - 63),
                         bits(word, high - 64, high - 67), bits(word, high - 68, high - 70),
                         bits(word, high - 71, high - 74))


def check_case_file():
    """Read the case file by its bit positions and decode every case again."""
    lines = CASE_FILE.read_text().splitlines()
    words = [int(line, 16) for line in lines if not line.startswith("//")]
    failures = 0
    if not lines[0].startswith("// ") or "model/gen_cases.py" not in lines[0]:
        failures += 1
        print("FAIL case file does not open with its generator line")
    if len(words) != 512 or any(len(line) != 68 for line in lines if not line.startswith("//")):
        failures += 1
        print(f"FAIL case file holds {len(words)} cases, expected 512 of 68 digits")
    for number, word in enumerate(words):
        cfg = LdConfig(True, 8, bits(word, 119, 105), bits(word, 104, 89),
                       [read_decoder(word, 269), read_decoder(word, 194)])
        hpa = bits(word, 88, 43) << 6
        expected = (bits(word, 42, 39), bits(word, 38, 2) << 6, bits(word, 1, 0))
        if bits(word, 271, 270) or decode(cfg, hpa) != expected:
            failures += 1
            print(f"FAIL case {number}: {decode(cfg, hpa)}, file has {expected}")
    return failures


# block trace: two hosts with equal tags on one line, every refusal,
# a write killed by an LD reset, and a run of 17 reads against 16 fabric credits
LD_SETUP = [(0x08, 8), (0x0C, 16), (0x10, 4), (0x14, 12), (0x1C, 0x10108)]
LINE = {"way1": 0x4000_0400, "way1_q2": 0x4000_0700, "way2": 0x4000_0500}
DATA = [0x1111 << 200 | 1, 0x2222 << 200 | 2, 0x3333, 0x4444, 0x5555, 0x6666]


def header(tag, ld, hpa, write=0):
    return HostHeader(hpa >> 6, tag, ld, 1 if write else 0, write, 0, 0)


def fabric(host_header, dpa):
    return f"{host_header.fabric(dpa):016x}"


def setup(limits):
    lines = []
    for host, limit in limits:
        for offset, value in LD_SETUP + [(0x00, limit << 8 | 1)]:
            lines.append(f"{20 + len(lines)} cfg {host} 1 {offset:x} {value:x} {15 + len(lines)}")
    return lines


def block_trace():
    lines = setup([(0, 4), (3, 16)])
    lines.append("60 cfg 0 3 0 1 55")

    # ordinary traffic and every refusal cause
    r0 = header(5, 1, LINE["way1"])
    r1 = header(6, 1, LINE["way1_q2"], write=1)
    r7 = header(12, 1, LINE["way1"])
    s0 = header(5, 1, LINE["way1"])
    lines += [
        f"100 hdr 0 {r0.pack():x}", f"100 hdr 3 {s0.pack():x}",
        f"101 hdr 0 {r1.pack():x}", f"102 beat 0 {DATA[0]:x}", f"103 beat 0 {DATA[1]:x}",
        f"102 hdr 0 {header(7, 1, LINE['way2']).pack():x}",
        f"103 hdr 0 {header(8, 9, LINE['way1']).pack():x}",
        f"104 hdr 0 {header(9, 2, LINE['way1'], write=1).pack():x}",
        f"105 beat 0 {DATA[2]:x}", f"106 beat 0 {DATA[3]:x}",
        f"105 hdr 0 {header(10, 3, LINE['way1']).pack():x}",
        f"106 hdr 0 {header(11, 1, LINE['way2'], write=1).pack():x}",
        f"107 beat 0 {DATA[4]:x}", f"108 beat 0 {DATA[5]:x}",
        f"107 hdr 0 {r7.pack():x}",
        f"110 fab 1 0 0 {fabric(r0, 0x8000_0100)} 0",
        f"111 fab 1 0 3 {fabric(s0, 0x8000_0100)} 0",
        f"112 fab 2 0 0 {fabric(r1, 0x8000_0200)} {DATA[0]:x}",
        f"113 fab 2 1 0 {fabric(r1, 0x8000_0200)} {DATA[1]:x}",
        f"113 fab 1 0 0 {fabric(r7, 0x8000_0100)} 0",
        "110 err 0 7 1 6", "111 err 0 8 9 1", "112 err 0 9 2 2", "113 err 0 a 3 4", "114 err 0 b 1 6",
        "150 credit 1", "151 credit 1", "152 credit 1", "150 credit 2",
    ]

    # LD 1 of host 0 reset with a write queued
    r8 = header(0x20, 1, LINE["way1"])
    r9 = header(0x21, 1, LINE["way1_q2"], write=1)
    r11 = header(0x23, 1, LINE["way1"])
    lines += [
        f"200 hdr 0 {r8.pack():x}", f"201 hdr 0 {r9.pack():x}",
        f"202 beat 0 {DATA[2]:x}", f"203 beat 0 {DATA[3]:x}",
        "205 ldreset 0 1 1", f"210 fab 1 0 0 {fabric(r8, 0x8000_0100)} 0", "215 err 0 21 1 8",
        f"230 hdr 0 {header(0x22, 1, LINE['way1']).pack():x}", "236 err 0 22 1 3",
        "250 status 0 1 3 240", "250 credit 1", "260 ldreset 0 1 0",
        f"300 hdr 0 {r11.pack():x}", f"310 fab 1 0 0 {fabric(r11, 0x8000_0100)} 0", "350 credit 1",
    ]

    # 17 reads from host 3 on fabric port 1, one credit back in time
    for index in range(17):
        request = header(0x100 + index, 1, LINE["way1"])
        lines += [f"{400 + index} hdr 3 {request.pack():x}",
                  f"{410 + index} fab 1 0 3 {fabric(request, 0x8000_0100)} 0"]
    lines.append("415 credit 1")
    return lines


def reset_trace():
    """A core reset drops a queued read and clears every register."""
    queued = header(0x30, 1, LINE["way1"])
    return setup([(0, 4)]) + [
        f"490 hdr 0 {queued.pack():x}", "500 core_reset 570",
        f"600 hdr 0 {header(0x31, 1, LINE['way1']).pack():x}", "606 err 0 31 1 2"]


# each of these must make the block check fail
MUTATIONS = {
    "reads of one line swapped": ("113 fab 1 0 0", lambda l: l.replace("113", "109", 1)),
    "errors swapped": ("111 err 0 8 9 1", lambda l: l.replace("111", "109", 1)),
    "error record dropped": ("110 err 0 7 1 6", None),
    "wrong cause": ("110 err 0 7 1 6", lambda l: l[:-1] + "5"),
    "wrong source": ("111 fab 1 0 3", lambda l: l.replace("fab 1 0 3", "fab 1 0 0")),
    "wrong write data": ("113 fab 2 1 0", lambda l: l[:-1] + "0"),
    "beat 1 late": ("113 fab 2 1 0", lambda l: l.replace("113", "114", 1)),
    "killed write sent late": ("215 err 0 21 1 8", None),
    "credit return missing": ("415 credit 1", None),
    "DRAINED wrong": ("250 status 0 1 3 240", lambda l: l.replace(" 3 240", " 1 240")),
    "limit exceeded": ("cfg 3 1 0 1001", lambda l: l.replace("1001", "201")),
    "beat before its header passed": ("102 beat 0", lambda l: l.replace("102", "101", 1)),
    "header during core reset": ("600 hdr 0", lambda l: l.replace("600", "520", 1)),
    "request sent after core reset": ("606 err 0", lambda l: "575 err 0 30 1 8"),
}
LATE_WRITE = [f"{220 + beat} fab 2 {beat} 0 {fabric(header(0x21, 1, LINE['way1_q2'], 1), 0x8000_0200)} "
              f"{DATA[2 + beat]:x}" for beat in (0, 1)]


def run_block(lines):
    block = Block()
    for line in sorted(lines, key=lambda l: int(l.split()[0])):
        block.event(line.split())
    return block.check()


def check_block_model():
    failures = 0
    traces = [block_trace(), reset_trace()]
    for lines in traces:
        for text in run_block(lines):
            failures += 1
            print("FAIL block trace:", text)
    for name, (marker, change) in MUTATIONS.items():
        lines = next(t for t in traces if any(marker in line for line in t))
        mutated = [change(line) if marker in line else line for line in lines if change or marker not in line]
        if name == "killed write sent late":
            mutated += LATE_WRITE
        if not run_block(mutated):
            failures += 1
            print(f"FAIL block trace with {name} passes the check")
    print(f"block model: {len(traces)} traces, {len(MUTATIONS)} mutations checked")
    return failures


def main():
    failures = 0
    for name, cfg, hpa, expected in CASES:
        result = decode(cfg, hpa)
        if result != expected:
            failures += 1
            print(f"FAIL {name}: HPA {hpa:#x} gives {result}, expected {expected}")
    print(f"{len(CASES) - failures} of {len(CASES)} model cases pass")
    file_failures = check_case_file()
    print(f"case file: {file_failures} failures")
    block_failures = check_block_model()
    return 1 if failures or file_failures or block_failures else 0


if __name__ == "__main__":
    sys.exit(main())
