#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing of lerma_fec with its engines
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_BUILD = os.environ.get("FLOW_BUILD", os.path.join(ROOT, "build", "flow"))
SIGNOFF_BUILD = os.environ.get("SIGNOFF_BUILD", os.path.join(ROOT, "build", "signoff"))
FLOW_VARIANT = os.environ.get("FLOW_VARIANT", "base")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
THREADS = int(os.environ.get("CHECK_THREADS", "3"))

CELL_LIBERTY = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lib")
SRAM_LIBERTY = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
SRAMS = {
    "turbo_engine": ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x16_c2_bm_bist"],
    "lerma_fec": ["RM_IHPSG13_1P_1024x64_c2_bm_bist"],
}
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# Maximum RC at the slow corner and minimum at the fast one, as sign-off
# scales the kit's nominal extraction
CAPACITANCE_SCALE = {"slow": 1.12, "fast": 0.88}

LEVELS = ["turbo_engine", "lerma_fec"]
STAGES = ["6_final", "5_route", "4_cts", "3_place"]
TREE_STAGES = {"6_final", "5_route", "4_cts"}

# 9.408 ns less 4.5 ns outside and 4.2 ns inside the engine, kept for the
# clock offset between the levels and OCV on the clock paths
OFFSET_ALLOWANCE_NS = 0.7


def libraries(corner):
    cells, sram_corner = CORNERS[corner]
    paths = [os.path.join(CELL_LIBERTY, cells + ".lib")]
    for level in LEVELS:
        paths += [os.path.join(SRAM_LIBERTY, f"{sram}_{sram_corner}.lib") for sram in SRAMS[level]]
    return paths


def run(command, log, environment=None):
    with open(log, "w") as output:
        return subprocess.call(command, stdout=output, stderr=subprocess.STDOUT, env=environment)


# ============================================================================
# Netlists and parasitics of each level
# ============================================================================

def latest_database(level):
    results = os.path.join(FLOW_BUILD, level, "results/ihp-sg13g2", level, FLOW_VARIANT)
    for stage in STAGES:
        path = os.path.join(results, f"{stage}.odb")
        if os.path.exists(path):
            return stage, path
    sys.exit(f"flat_timing: no placed database of {level} in {results}")


# A copy of a parasitics file in the form that sta reads below an instance.
# Sign-off writes a flat layout with the divider '|', so that a '/' stays part
# of a name. Below an instance sta needs the divider '/', with each '/' of a
# name escaped. The flow's files are scaled to the corner's capacitance.
def timer_parasitics(source, target, scale=None):
    with open(source) as nominal:
        text = nominal.read()
    start = text.find("*NAME_MAP")
    if start < 0:
        start = text.find("*D_NET")
    header, body = text[:start], text[start:]
    if re.search(r"^\*DIVIDER \|", header, re.M):
        header = header.replace("*DIVIDER |", "*DIVIDER /", 1)
        body = body.replace("/", "\\/")
    if scale is not None:
        if "*C_UNIT 1 PF" not in header:
            sys.exit(f"flat_timing: no capacitance unit of 1 PF in {source}")
        header = header.replace("*C_UNIT 1 PF", f"*C_UNIT {scale} PF", 1)
    with open(target, "w") as output:
        output.write(header + body)
    return target


def signoff_views(level, variant, corners, work):
    # A sign-off run writes to build/signoff/LEVEL-VARIANT (make LEVEL-signoff)
    out = os.path.join(SIGNOFF_BUILD, f"{level}-{variant}")
    netlist = os.path.join(out, "layout", "final.v")
    spefs = {corner: os.path.join(out, "parasitics", f"{SIGNOFF_CORNERS[corner]}.spef") for corner in corners}
    if not (os.path.exists(netlist) and all(os.path.exists(path) for path in spefs.values())):
        return None
    folder = os.path.join(work, level)
    os.makedirs(folder, exist_ok=True)
    return netlist, {corner: timer_parasitics(path, os.path.join(folder, f"signoff_{corner}.spef"))
                     for corner, path in spefs.items()}


# The flow's views: its own extraction of a finished layout, or else the
# latest database with parasitics estimated from placement
def flow_views(level, corners, work):
    stage, database = latest_database(level)
    folder = os.path.join(work, level)
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, f"{stage}.v")
    spef = os.path.join(os.path.dirname(database), f"{stage}.spef")
    source = f"{os.path.relpath(spef, ROOT)}, extracted by the flow"
    estimate = stage != "6_final" or not os.path.exists(spef)
    if estimate:
        spef = os.path.join(folder, f"{stage}_estimate.spef")
        source = f"{os.path.relpath(database, ROOT)}, parasitics estimated from placement"
    libs = libraries("slow")
    if level == "lerma_fec":
        libs.append(os.path.join(FLOW_BUILD, "turbo_engine/results/ihp-sg13g2/turbo_engine", FLOW_VARIANT,
                                 "turbo_engine_slow.lib"))
    environment = dict(os.environ, FLOW_HOME=FLOW_HOME, FLAT_LIBS=" ".join(libs), FLAT_ODB=database,
                       FLAT_TREE="1" if stage in TREE_STAGES else "0",
                       FLAT_SDC=os.path.join(ROOT, "constraints", f"{level}.sdc"),
                       FLAT_SPEF=spef if estimate else "", FLAT_NETLIST=netlist)
    for stale in [netlist] + ([spef] if estimate else []):
        if os.path.exists(stale):
            os.remove(stale)
    log = os.path.join(folder, "views.log")
    status = run(["openroad", "-exit", "-no_init", "-threads", str(THREADS),
                  os.path.join(ROOT, "scripts", "flat_parasitics.tcl")], log, environment)
    if status != 0 or not os.path.exists(spef) or not os.path.exists(netlist):
        sys.exit(f"flat_timing: views of {level} failed, see {log}")

    spefs = {corner: timer_parasitics(spef, os.path.join(folder, f"{stage}_{corner}.spef"), CAPACITANCE_SCALE[corner])
             for corner in corners}
    return netlist, spefs, source, stage in TREE_STAGES


# ============================================================================
# Result lines
# ============================================================================

NAME = r"(\S+)"
NUMBER = r"(-?\d+\.\d+)"
PATTERNS = {
    "run": re.compile(r"^run (func|shift) (\w+) engines (\d+) (propagated|ideal)$"),
    "slack": re.compile(rf"^slack (setup|hold) {NUMBER} {NUMBER} (\d+)$"),
    "annotation": re.compile(r"^annotation (\d+) (\d+)$"),
    "boundary": re.compile(rf"^boundary (setup|hold) (in|out) {NAME} (?:none|{NUMBER} {NAME} {NAME})$"),
    "clock": re.compile(rf"^clock {NAME} {NUMBER} {NUMBER} (\d+) {NUMBER} (\d+)$"),
    "treecost": re.compile(rf"^treecost {NUMBER} {NUMBER}$"),
    "end": re.compile(r"^end$"),
}


def parse(path, log):
    found = {"slack": {}, "boundary": [], "clock": [], "problems": []}
    if not os.path.exists(path):
        found["problems"].append("no result file")
        return found
    with open(path) as result:
        for line in result:
            line = line.rstrip("\n")
            for kind, pattern in PATTERNS.items():
                match = pattern.match(line)
                if match:
                    break
            else:
                found["problems"].append(f"unparsed line: {line}")
                continue
            values = match.groups()
            if kind == "run":
                found["tree"] = values[3] == "propagated"
                found["engines"] = int(values[2])
            elif kind == "slack":
                found["slack"][values[0]] = (float(values[1]), float(values[2]), int(values[3]))
            elif kind == "annotation":
                found["annotation"] = (int(values[0]), int(values[1]))
            elif kind == "boundary":
                check, direction, engine, slack, start, end = values
                found["boundary"].append((check, direction, engine, None if slack is None else float(slack),
                                          start, end))
            elif kind == "clock":
                engine, pin, inside, inside_count, outside, outside_count = values
                found["clock"].append((engine, float(pin), float(inside), int(inside_count), float(outside),
                                       int(outside_count)))
            elif kind == "treecost":
                found["treecost"] = (float(values[0]), float(values[1]))
            else:
                found["end"] = True
    # A name of the parasitics that the netlist lacks means that the two
    # views do not belong together.
    unmatched = 0
    with open(log, errors="replace") as output:
        for line in output:
            if re.match(r"^Error", line):
                found["problems"].append(line.strip())
            elif re.match(r"^Warning.*\.spef.* not found", line):
                unmatched += 1
    if unmatched:
        found["problems"].append(f"{unmatched} names of the parasitics not found in the netlist")
    if "end" not in found:
        found["problems"].append("the run stopped before its last result")
    for key in ("slack", "annotation", "engines"):
        if not found.get(key):
            found["problems"].append(f"no {key} result")
    return found


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Time lerma_fec with its four engines linked as netlists.")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "lerma_fec.sdc"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--clocks", default="auto", choices=["auto", "propagated", "ideal"],
                        help="auto propagates the clocks once both levels have a clock tree")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "flat_timing"))
    parser.add_argument("--engine-variant", default="base",
                        help="the partition's sign-off run to read: base (frozen) or eco")
    parser.add_argument("--top-variant", default="base",
                        help="the top's sign-off run to read: base (frozen) or eco")
    parser.add_argument("--require-signoff", action="store_true",
                        help="fail unless both levels' sign-off netlists and parasitics are found")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # Views of both levels
    views = {}
    notes = []
    variants = {"turbo_engine": arguments.engine_variant, "lerma_fec": arguments.top_variant}
    for level in LEVELS:
        signed = signoff_views(level, variants[level], arguments.corners, work)
        if not signed and arguments.require_signoff:
            sys.exit(f"FAIL flat timing: no sign-off netlist and parasitics of {level}-{variants[level]} "
                     f"in {os.path.relpath(SIGNOFF_BUILD, ROOT)}")
        if signed:
            netlist, spefs = signed
            views[level] = (netlist, spefs)
            print(f"{level}-{variants[level]}: {os.path.relpath(netlist, ROOT)} with its extracted parasitics")
            continue
        netlist, spefs, source, tree = flow_views(level, arguments.corners, work)
        views[level] = (netlist, spefs)
        print(f"{level}: {source}")
        notes.append(f"{level} has no sign-off parasitics yet")
        if not tree:
            notes.append(f"{level} has no clock tree yet")
    tree = not any("no clock tree" in note for note in notes)
    if arguments.clocks != "auto":
        tree = arguments.clocks == "propagated"
    if not tree:
        notes.append("clocks are ideal, so the clock offset between the levels is not judged")
    estimated = time.time()

    # One sta session a mode and corner, run side by side
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
        for mode in arguments.modes:
            for corner in arguments.corners:
                name = f"{mode}_{corner}"
                environment = dict(
                    os.environ, FLAT_LIBS=" ".join(libraries(corner)),
                    FLAT_ENGINE_NETLIST=views["turbo_engine"][0], FLAT_TOP_NETLIST=views["lerma_fec"][0],
                    FLAT_ENGINE_SPEF=views["turbo_engine"][1][corner], FLAT_TOP_SPEF=views["lerma_fec"][1][corner],
                    FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_SDC=os.path.abspath(arguments.sdc),
                    FLAT_TREE="1" if tree else "0", FLAT_RESULT=os.path.join(work, f"{name}.result"),
                    FLAT_REPORT=os.path.join(work, f"{name}.rpt"))
                command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                           os.path.join(ROOT, "scripts", "flat_timing.tcl")]
                jobs[(mode, corner)] = pool.submit(run, command, os.path.join(work, f"{name}.log"), environment)
    runs = {key: parse(os.path.join(work, f"{key[0]}_{key[1]}.result"), os.path.join(work, f"{key[0]}_{key[1]}.log"))
            for key in jobs}

    # Slack table
    failures = []
    print()
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'fails':>6} {'hold WNS':>10} "
          f"{'hold TNS':>11} {'fails':>6} {'unannotated':>11}")
    for (mode, corner), found in runs.items():
        label = f"{mode}/{corner}"
        if jobs[(mode, corner)].result() != 0:
            found["problems"].append(f"sta exited with {jobs[(mode, corner)].result()}")
        for problem in found["problems"]:
            failures.append(f"{label}: {problem}")
        setup = found["slack"].get("setup", (0.0, 0.0, 0))
        hold = found["slack"].get("hold", (0.0, 0.0, 0))
        missing, partial = found.get("annotation", (0, 0))
        print(f"{mode:6} {corner:6} {setup[0]:10.3f} {setup[1]:11.3f} {setup[2]:6d} {hold[0]:10.3f} "
              f"{hold[1]:11.3f} {hold[2]:6d} {missing + partial:11d}")
        for check, (wns, _, count) in found["slack"].items():
            if wns < 0:
                failures.append(f"{label}: {check} WNS {wns:.3f} ns at {count} end points")
        if missing or partial:
            failures.append(f"{label}: {missing} drivers without parasitics, {partial} partly annotated")
        if found.get("engines", 4) != 4:
            failures.append(f"{label}: {found.get('engines')} engines linked")

    # Worst path across each side of the boundary
    print("\nWorst paths across the engine boundary")
    print(f"{'mode':6} {'corner':6} {'check':5} {'dir':3} {'slack':>8}  path")
    for (mode, corner), found in runs.items():
        for check in ("setup", "hold"):
            for direction in ("in", "out"):
                paths = [path for path in found["boundary"] if path[0] == check and path[1] == direction]
                missing_paths = [path[2] for path in paths if path[3] is None]
                for engine in missing_paths:
                    failures.append(f"{mode}/{corner}: no {check} path {direction} of {engine}")
                timed = [path for path in paths if path[3] is not None]
                if not timed:
                    continue
                worst = min(timed, key=lambda path: path[3])
                print(f"{mode:6} {corner:6} {check:5} {direction:3} {worst[3]:8.3f}  {worst[4]} -> {worst[5]}")

    # Clock arrival at the engines against the top's port registers
    if tree:
        print("\nClock arrival at the engine boundary (ns, mean of early and late)")
        print(f"{'mode':6} {'corner':6} {'engine':10} {'clk pin':>8} {'insertion':>9} {'engine regs':>11} "
              f"{'top regs':>9} {'offset':>7}")
        for (mode, corner), found in runs.items():
            if found.get("tree") and len(found["clock"]) != found.get("engines"):
                failures.append(f"{mode}/{corner}: clock arrival found at {len(found['clock'])} engines")
            for engine, pin, inside, inside_count, outside, outside_count in found["clock"]:
                offset = inside - outside
                print(f"{mode:6} {corner:6} {engine:10} {pin:8.3f} {inside - pin:9.3f} {inside:11.3f} "
                      f"{outside:9.3f} {offset:7.3f}")
                if not inside_count or not outside_count:
                    failures.append(f"{mode}/{corner}: {engine} has no port registers on one side")
                elif abs(offset) > OFFSET_ALLOWANCE_NS:
                    failures.append(f"{mode}/{corner}: {engine} clock offset {offset:.3f} ns exceeds "
                                    f"{OFFSET_ALLOWANCE_NS} ns")

        # What the trees' length costs the worst setup path under the SDC's
        # derate of the clock paths
        print("\nCost of the clock trees' length (worst setup slack, ns)")
        print(f"{'mode':6} {'corner':6} {'derated':>8} {'clock paths underated':>22} {'cost':>6}")
        for (mode, corner), found in runs.items():
            if "treecost" not in found:
                failures.append(f"{mode}/{corner}: no tree cost result")
                continue
            derated, underated = found["treecost"]
            print(f"{mode:6} {corner:6} {derated:8.3f} {underated:22.3f} {underated - derated:6.3f}")

    print()
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"time: views {estimated - started:.0f} s, sta {time.time() - estimated:.0f} s for {len(runs)} runs "
          f"on {THREADS} threads")
    print(f"flat timing: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
