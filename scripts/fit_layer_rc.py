#!/usr/bin/env python3
# ============================================================================
# fit_layer_rc.py : per-layer wire RC fitted to an extraction
# ============================================================================
"""Fit each routing layer's capacitance and resistance per micron to the
parasitics that sign-off's extraction gives a routed database.

fit_layer_rc.py ROUTED.def EXTRACTED.spef OUT.tcl --source TEXT [--cut-ohms 'Via1 20 ...']

Each signal net's routed length on each layer and its cuts are read from the
DEF, its total capacitance and the sum of its resistors from the SPEF. The
capacitance per micron of each layer is the least-squares fit of the nets'
capacitance to their lengths; the resistance per micron is the fit of their
resistance less that of their cuts. OUT.tcl sets both for the slow and fast
corners, scaled by 1.12 and 0.88 as sign-off scales the nominal extraction.
"""

import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = {"Via1": "Via1", "Via2": "Via2", "Via3": "Via3", "Via4": "Via4", "TopVia1": "TopVia1", "TopVia2": "TopVia2"}
SCALES = {"slow": 1.12, "fast": 0.88}


def read_def(path):
    nets = {}
    units = 1000.0
    in_nets = False
    name = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                nets[name] = {"length": dict.fromkeys(LAYERS, 0.0), "cuts": dict.fromkeys(CUTS, 0)}
            if name is None:
                continue
            match = re.match(r"^(?:\+ ROUTED|NEW) (\S+) (.*)$", text)
            if not match:
                continue
            layer = match.group(1)
            rest = match.group(2)
            if "RECT" in rest:
                continue
            last = None
            for point, via in re.findall(r"\(([^)]*)\)|(\b[A-Za-z]\w*\b)", rest):
                if point:
                    values = point.split()
                    x = last[0] if values[0] == "*" else float(values[0])
                    y = last[1] if values[1] == "*" else float(values[1])
                    if last is not None and layer in nets[name]["length"]:
                        nets[name]["length"][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
                elif via:
                    for prefix in sorted(CUTS, key=len, reverse=True):
                        if via.startswith(prefix):
                            nets[name]["cuts"][prefix] += 1
                            break
    return nets


def read_spef(path):
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if text.startswith("*NAME_MAP"):
                section = "map"
                continue
            if text.startswith("*D_NET"):
                fields = text.split()
                current = names.get(fields[1], fields[1]).replace("\\", "")
                nets[current] = [float(fields[2]), 0.0]
                section = None
                continue
            if text.startswith("*RES"):
                section = "res"
                continue
            if text.startswith("*END"):
                section = None
                current = None
                continue
            if text.startswith("*CAP") or text.startswith("*CONN"):
                section = None
                continue
            if section == "map":
                fields = text.split(maxsplit=1)
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                else:
                    section = None
            elif section == "res" and current is not None:
                nets[current][1] += float(text.split()[-1])
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("out")
    parser.add_argument("--source", required=True)
    parser.add_argument("--cut-ohms", default="Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2")
    args = parser.parse_args()

    routed = read_def(args.def_file)
    extracted = read_spef(args.spef_file)
    cut_values = args.cut_ohms.split()
    cut_ohms = {cut_values[i]: float(cut_values[i + 1]) for i in range(0, len(cut_values), 2)}

    rows = []
    for name, net in routed.items():
        key = name.replace("\\", "")
        if key not in extracted:
            continue
        lengths = [net["length"][layer] for layer in LAYERS]
        if sum(lengths) < 5.0:
            continue
        cut_resistance = sum(cut_ohms.get(cut, 0.0) * count for cut, count in net["cuts"].items())
        rows.append((lengths, extracted[key][0], extracted[key][1] - cut_resistance))
    if len(rows) < 100:
        sys.exit(f"FAIL only {len(rows)} nets matched between {args.def_file} and {args.spef_file}")

    lengths = numpy.array([row[0] for row in rows])
    capacitance = numpy.array([row[1] for row in rows])
    resistance = numpy.array([row[2] for row in rows])
    used = [index for index, layer in enumerate(LAYERS) if lengths[:, index].sum() > 1000.0]
    cap_fit, *_ = numpy.linalg.lstsq(lengths[:, used], capacitance, rcond=None)
    res_fit, *_ = numpy.linalg.lstsq(lengths[:, used], resistance, rcond=None)
    cap_error = numpy.median(numpy.abs(lengths[:, used] @ cap_fit - capacitance) / numpy.maximum(capacitance, 1e-6))

    print(f"nets fitted: {len(rows)}, median capacitance error {100 * cap_error:.1f}%")
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/fit_layer_rc.py from " + args.source + ".\n")
        out.write("# Nominal per-micron values of sign-off's extraction, fitted over "
                  f"{len(rows)} routed nets, scaled as sign-off scales each corner.\n")
        out.write(f"# Median capacitance error of a net {100 * cap_error:.1f}%. Do not edit.\n")
        for position, index in enumerate(used):
            layer = LAYERS[index]
            total = lengths[:, index].sum()
            print(f"{layer:10s} {total:12.0f} um  {1000 * cap_fit[position]:.4f} fF/um  {res_fit[position]:.5f} ohm/um")
            if cap_fit[position] <= 0 or res_fit[position] <= 0:
                sys.exit(f"FAIL {layer}: fitted value not positive")
        for corner, scale in SCALES.items():
            for position, index in enumerate(used):
                out.write(f"set_layer_rc -corner {corner} -layer {LAYERS[index]} "
                          f"-resistance {res_fit[position] / 1000.0:.6e} "
                          f"-capacitance {cap_fit[position] * scale:.6e}\n")
            for cut, ohms in cut_ohms.items():
                out.write(f"set_layer_rc -corner {corner} -via {cut} -resistance {ohms / 1000.0:.4e}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
