#!/usr/bin/env python3
"""Short excerpt of a sign-off run's printed report, for the records in runs/signoff/.

Keeps the first line, each check's status line, the items that failed under it, the figures
and the verdict; the notes under a check are left out. The first line of the output says which
run and layout the excerpt comes from.

usage: signoff_excerpt.py LOG DESCRIPTION > runs/signoff/NAME.txt
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    log, description = sys.argv[1], sys.argv[2]
    lines = open(log).read().splitlines()
    if not lines or not re.match(r"SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR) ", lines[-1]):
        sys.exit(f"{log}: no verdict on its last line, so the run did not end")
    out = [f"# excerpt of the printed report of {description}: check status lines, failed items, "
           "figures and verdict; notes left out (written by scripts/signoff_excerpt.py)"]
    for line in lines:
        stripped = line.strip()
        if not line.startswith(" "):
            out.append(re.sub(r"; logs in .*$", "", line))
        elif stripped.startswith("fail"):
            out.append(line)
        elif not stripped.startswith(("note:", "pass")):
            sys.exit(f"{log}: line not understood: {line}")
    print("\n".join(out))


if __name__ == "__main__":
    main()
