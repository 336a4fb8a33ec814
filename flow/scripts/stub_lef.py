#!/usr/bin/env python3
"""Pin-only LEF of a black-box module, from its Verilog port declarations."""
import re
import sys

DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


def ports(text):
    module = re.search(r"module\s+(\w+)", text).group(1)
    found = []
    for direction, msb, lsb, names in re.findall(
        r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+);", text
    ):
        for name in (n.strip() for n in names.split(",")):
            if msb == "":
                found.append((name, DIRECTIONS[direction]))
            else:
                low, high = sorted((int(msb), int(lsb)))
                found.extend((f"{name}[{bit}]", DIRECTIONS[direction]) for bit in range(low, high + 1))
    return module, found


def main():
    module, pins = ports(open(sys.argv[1]).read())
    if not pins:
        sys.exit(f"{sys.argv[1]}: no ports found")
    pitch = 0.048
    width = round(pitch * (len(pins) + 2), 3)
    print("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n")
    print(f"MACRO {module}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE {width} BY 10.0 ;")
    for index, (name, direction) in enumerate(pins):
        x = round(pitch * (index + 1), 3)
        print(f"  PIN {name}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n    PORT\n"
              f"      LAYER M5 ;\n        RECT {x - 0.012:.3f} 0.000 {x + 0.012:.3f} 0.100 ;\n"
              f"    END\n  END {name}")
    print(f"END {module}\n\nEND LIBRARY")


if __name__ == "__main__":
    main()
