#!/usr/bin/env python3
"""Copy of a DEF with every cell of one spare group left out, which the spare check must fail."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--group", default="spare_g5")
    arguments = parser.parse_args()

    pattern = re.compile(r"^\s*-\s+" + re.escape(arguments.group) + r"_\S*\s")
    removed = 0
    lines = []
    components = False
    with open(arguments.source) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS ", "END COMPONENTS")):
                components = line.startswith("COMPONENTS ")
            if components and pattern.match(line):
                removed += 1
                continue
            lines.append(line)
    if removed == 0:
        raise SystemExit(f"no cell of {arguments.group} in {arguments.source}")
    with open(arguments.copy, "w") as handle:
        for line in lines:
            match = re.match(r"^COMPONENTS (\d+) ;", line)
            if match:
                line = f"COMPONENTS {int(match.group(1)) - removed} ;\n"
            handle.write(line)
    print(f"{removed} cells of {arguments.group} left out")


if __name__ == "__main__":
    main()
