#!/usr/bin/env python3
"""usage: abstract_pin_moved.py LEF COPY MOVED_PIN DISTANCE_UM [DROPPED_PIN]"""
import re
import sys
from decimal import Decimal


def pin_block(text, name):
    match = re.search(rf"^\s*PIN {re.escape(name)}\n.*?^\s*END {re.escape(name)}\n", text, re.M | re.S)
    if match is None:
        sys.exit(f"no pin {name} in the abstract")
    return match


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    lef, copy, moved = sys.argv[1:4]
    distance = Decimal(sys.argv[4])
    dropped = sys.argv[5] if len(sys.argv) == 6 else None
    text = open(lef).read()

    # the pin moves along its edge, across the narrow side of its first shape
    block = pin_block(text, moved)
    rects = re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", block.group(0))
    if not rects:
        sys.exit(f"pin {moved} has no RECT")
    x1, y1, x2, y2 = (Decimal(value) for value in rects[0])
    shift = (distance, Decimal(0)) if x2 - x1 <= y2 - y1 else (Decimal(0), distance)

    def move(match):
        values = [Decimal(value) + shift[index % 2] for index, value in enumerate(match.groups())]
        return "RECT " + " ".join(f"{value.normalize():f}" for value in values)

    moved_block = re.sub(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", move, block.group(0))
    text = text[:block.start()] + moved_block + text[block.end():]

    if dropped:
        block = pin_block(text, dropped)
        text = text[:block.start()] + text[block.end():]

    with open(copy, "w") as stream:
        stream.write(text)
    print(f"pin {moved} moved by ({shift[0]}, {shift[1]}) um" + (f", pin {dropped} dropped" if dropped else ""))


if __name__ == "__main__":
    main()
