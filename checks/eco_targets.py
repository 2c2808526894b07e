#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_targets.py : instance bounds of an ECO against its start DEF
# ----------------------------------------------------------------------

import argparse
import re
import sys

from layout_targets import Report, read_text, sections

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

TOUCHED_SHARE_MAX = 3.0

# Fill, decap and tap cells carry no logic and are placed anew by any
# change to the rows, so they are not counted.
NON_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Registers, the clock gate and the macros stay as the start placed them.
FROZEN_MASTERS = re.compile(r"^(SDF|DFF|ICG|fakeram)")


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def read_components(path):
    text = read_text(path)
    if not re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M):
        raise SystemExit("eco targets: no COMPONENTS in %s" % path)
    components = {}
    for item in sections(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        if not place:
            raise SystemExit("eco targets: unplaced component %s in %s" % (words[1], path))
        if NON_LOGIC.match(words[2]):
            continue
        components[words[1]] = (words[2], place.group(2), place.group(3), place.group(4))
    if not components:
        raise SystemExit("eco targets: no logic components in %s" % path)
    return components


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    args = parser.parse_args()

    start = read_components(args.start_def)
    eco = read_components(args.eco_def)

    added = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    resized = sorted(name for name in set(start) & set(eco) if start[name][0] != eco[name][0])
    moved = sorted(name for name in set(start) & set(eco) if start[name][1:] != eco[name][1:])
    touched = set(added) | set(removed) | set(resized) | set(moved)

    report = Report()
    share = 100.0 * len(touched) / len(start)
    report.result("eco instances", share <= TOUCHED_SHARE_MAX,
                  "%d of %d touched (%.2f%%, at most %.0f%%): %d added, %d resized, %d moved, %d removed"
                  % (len(touched), len(start), share, TOUCHED_SHARE_MAX,
                     len(added), len(resized), len(moved), len(removed)))

    frozen = [name for name in touched if name in start and FROZEN_MASTERS.match(start[name][0])]
    frozen += [name for name in added if FROZEN_MASTERS.match(eco[name][0])]
    report.result("eco frozen", not frozen,
                  "%d registers, clock gates or macros changed%s"
                  % (len(frozen), (": " + ", ".join(sorted(frozen)[:5])) if frozen else ""))

    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
