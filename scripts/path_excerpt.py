#!/usr/bin/env python3
# ============================================================================
# path_excerpt.py : worst setup and hold path of a sign-off run, as an excerpt
# ============================================================================
"""Write the worst setup path at the slow corner and the worst hold path over
the slow and fast corners of a sign-off run (mode func) to a text file.

    path_excerpt.py RUN_FOLDER OUT_TXT --title "first line"

RUN_FOLDER is the run's folder (build/signoff/NAME). Each path is copied from
the run's report (timing/func/CORNER/setup.rpt or hold.rpt) as it stands. The
check fails on a missing report, or on a report with no path or a path
without a slack line.
"""

import argparse
import os
import re
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"


def paths(report):
    """Each path of an OpenSTA report as (slack, text)."""
    if not os.path.isfile(report):
        sys.exit(f"path_excerpt: {report} not found")
    with open(report) as handle:
        text = handle.read()
    found = []
    for block in re.split(r"(?m)^(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        match = re.search(r"(?m)^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not match:
            sys.exit(f"path_excerpt: a path of {report} has no slack line")
        found.append((float(match.group(1)), block.rstrip() + "\n"))
    if not found:
        sys.exit(f"path_excerpt: no path in {report}")
    return found


def worst(run, check, corners):
    best = None
    for corner in corners:
        for slack, text in paths(os.path.join(run, "timing", "func", corner, f"{check}.rpt")):
            if best is None or slack < best[0]:
                best = (slack, corner, text)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run")
    parser.add_argument("out")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    setup = worst(args.run, "setup", [SLOW])
    hold = worst(args.run, "hold", [SLOW, FAST])
    with open(args.out, "w") as handle:
        handle.write(args.title + "\n")
        handle.write("mode func, extracted parasitics; the worst path of each report, copied from the run's "
                     "timing reports by scripts/path_excerpt.py\n\n")
        handle.write(f"== worst setup path, {setup[1]}\n")
        handle.write(setup[2] + "\n")
        handle.write(f"== worst hold path, {hold[1]}\n")
        handle.write(hold[2])
    print(f"path_excerpt: {args.out}: setup {setup[0]:+.4f} ns at {setup[1]}, hold {hold[0]:+.4f} ns at {hold[1]}")


if __name__ == "__main__":
    main()
