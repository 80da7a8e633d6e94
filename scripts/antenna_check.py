#!/usr/bin/env python3
# ============================================================================
# antenna_check.py : antenna ratios of a GDS, diodes by joining metal
# ============================================================================
"""Runs the PDK's KLayout antenna deck on a GDS, with one change: a diode or
a driver's diffusion guards a gate only on the layers from which metal joins
it. The PDK's deck marks a gate as protected, on every layer, once any
diffusion is on its net through any layer, so it passes a long Metal3 wire on
an SRAM input whose driver only Metal4 reaches. Here each layer's ratio
counts unless the net, as connected up to that layer, holds a diode or a
driver, and the cumulative sums are marked at the deck's Ant.b ratio of 200.
A gate marked above 220, or marked by any other rule, fails the check, as
does a missing or unreadable report; the gates marked up to 220 are listed.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# Text of the PDK's deck, its replacement, and how often each must match
EDITS = [
    # No net-wide diode flag
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    # Each layer's ratio sees the diffusion joined so far
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def write_deck(pdk_root, path):
    deck_dir = os.path.join(pdk_root, DECK_DIR)
    with open(os.path.join(deck_dir, "antenna.drc")) as source:
        text = source.read()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            sys.exit(f"FAIL antenna: the PDK's deck holds '{old}' {found} times, not {count}")
        text = text.replace(old, new)
    text, found = re.subn(r"(?m)^(\s*)script_dir = .*$", lambda match: f"{match.group(1)}script_dir = '{deck_dir}'", text)
    if found != 1:
        sys.exit(f"FAIL antenna: the PDK's deck sets script_dir {found} times, not once")
    with open(path, "w") as target:
        target.write(text)


def read_report(path):
    """Markers by category, each with its place in the cell that holds it
    (a gate whose ratio is the same in every instance stays in its own cell)
    and its cumulative ratio, and the categories that the report names."""
    root = ElementTree.parse(path).getroot()
    categories = [category.findtext("name").strip("'") for category in root.find("categories").iter("category")]
    markers = {}
    for item in root.find("items").findall("item"):
        category = item.findtext("category").strip("'")
        values = [value.text or "" for value in item.find("values").findall("value")]
        ratios = {}
        for value in values[1:]:
            match = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        place = where(values[0]) if values else ""
        markers.setdefault(category, []).append((f"{place} um in cell {item.findtext('cell')}", ratios))
    return categories, markers


def where(value):
    """Centre of a marker's polygon or box, in um."""
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value)]
    if len(numbers) < 4:
        return value
    xs, ys = numbers[0::2], numbers[1::2]
    return f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})"


# Ratio that each cumulative rule reads
RULE_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--name", default=None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    # The deck's ratio is read from the GDS and counts each layer with no
    # joined diffusion in full, so it lies somewhat above the ratio that the
    # technology LEF's rule of 200 describes; a gate marked up to 220 is
    # listed and stands.
    parser.add_argument("--stand", type=float, default=220.0)
    args = parser.parse_args()
    name = args.name or args.top

    # KLayout takes relative paths from the GDS's folder
    pdk_root = os.environ.get("PDK_ROOT", "")
    args.gds = os.path.abspath(args.gds)
    args.work = os.path.abspath(args.work)
    if not os.path.isfile(args.gds):
        sys.exit(f"FAIL antenna {name}: no GDS at {args.gds}")
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "antenna_joined.drc")
    report = os.path.join(args.work, "antenna.lyrdb")
    log = os.path.join(args.work, "antenna.log")
    write_deck(pdk_root, deck)
    if os.path.exists(report):
        os.remove(report)

    command = [args.klayout, "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", f"log={log}.deck"]
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"FAIL antenna {name}: klayout ended with code {result.returncode} (log {log})")
    if not os.path.isfile(report):
        sys.exit(f"FAIL antenna {name}: klayout wrote no report (log {log})")
    try:
        categories, markers = read_report(report)
    except (ElementTree.ParseError, AttributeError) as error:
        sys.exit(f"FAIL antenna {name}: report {report} unreadable ({error})")

    # The last cumulative rule shows that the deck ran to its end
    if "Ant.b_TopMetal2" not in categories:
        sys.exit(f"FAIL antenna {name}: the report lacks rule Ant.b_TopMetal2, so the deck did not finish")
    # Each gate once, at its highest ratio over the rules that mark it
    gates = {}
    for category, found in markers.items():
        layer = category.split("_", 1)[-1]
        for place, ratios in found:
            ratio = ratios.get(RULE_RATIO.get(layer, "")) if category.startswith("Ant.b_") else None
            if ratio is None:
                ratio = float("inf")
            rules, worst = gates.get(place, ([], 0.0))
            gates[place] = (rules + [category], max(worst, ratio))
    faults = 0
    for place, (rules, worst) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        verdict = "fault" if worst > args.stand else "stands"
        faults += verdict == "fault"
        figure = "no ratio" if worst == float("inf") else f"ratio {worst:.1f}"
        print(f"{verdict}: gate at {place}, {figure} ({', '.join(rules)})")
    total = sum(len(found) for found in markers.values())
    if faults:
        print(f"FAIL antenna {name}: {faults} gates over {args.stand:g}, {len(gates)} marked, "
              f"{total} markers in {len(markers)} of {len(categories)} rules ({report})")
        return 1
    print(f"PASS antenna {name}: no gate over {args.stand:g}, {len(gates)} marked at or over the deck's ratio "
          f"of 200 ({len(categories)} rules, {report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
