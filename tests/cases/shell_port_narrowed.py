#!/usr/bin/env python3
"""usage: shell_port_narrowed.py SHELL COPY PORT"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    shell, copy, port = sys.argv[1:]
    text = open(shell).read()

    # the port loses its most significant bit
    pattern = re.compile(rf"\[(\d+):(\d+)\](\s+){re.escape(port)}\b")
    match = pattern.search(text)
    if match is None or int(match.group(1)) <= int(match.group(2)):
        sys.exit(f"no port {port} of two or more bits, counted down, in {shell}")
    narrowed = f"[{int(match.group(1)) - 1}:{match.group(2)}]{match.group(3)}{port}"
    text = text[:match.start()] + narrowed + text[match.end():]

    with open(copy, "w") as stream:
        stream.write(text)
    print(f"port {port} narrowed to {narrowed.split()[0]}")


if __name__ == "__main__":
    main()
