#!/usr/bin/env python3
# ============================================================================
# check_lef_pins.py : outline, pins and pin order of two LEF abstracts
# ============================================================================
"""Compare the outline, pin order and pin shapes of a macro in two LEFs.

check_lef_pins.py REFERENCE.lef NEW.lef [--spoil OUT.lef]

Obstructions are not compared, since a new implementation blocks other
tracks. With --spoil, NEW.lef is written to OUT.lef with one pin moved by
one track, for the check's own failing case.
"""

import argparse
import re
import sys


def read_macro(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL {path}: no MACRO found")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"FAIL {path}: no SIZE in macro {name}")
    pins = []
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
        pin_name, pin_body = pin.group(1), pin.group(2)
        attributes = tuple(re.findall(r"^\s*(DIRECTION \S+|USE \S+) ;", pin_body, re.M))
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                shapes.append((layer, tuple(round(float(value), 4) for value in line.split()[1:5])))
        if not shapes:
            sys.exit(f"FAIL {path}: pin {pin_name} has no shape")
        pins.append((pin_name, attributes, tuple(sorted(shapes))))
    if not pins:
        sys.exit(f"FAIL {path}: macro {name} has no pin")
    return name, (size.group(1), size.group(2)), pins


def spoil(path, out):
    text = open(path).read()
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        if line.strip().startswith("RECT ") and "PIN clk" in "".join(lines[max(0, index - 12):index]):
            values = line.split()
            moved = [f"{float(values[1]) + 0.48:.3f}", values[2], f"{float(values[3]) + 0.48:.3f}", values[4]]
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT {' '.join(moved)} ;\n"
            open(out, "w").write("".join(lines))
            print(f"spoiled: pin clk moved by 0.48 um in {out}")
            return
    sys.exit(f"FAIL {path}: pin clk not found to spoil")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("new")
    parser.add_argument("--spoil")
    args = parser.parse_args()

    if args.spoil:
        spoil(args.new, args.spoil)
        return 0

    ref_name, ref_size, ref_pins = read_macro(args.reference)
    new_name, new_size, new_pins = read_macro(args.new)
    failures = []
    if ref_name != new_name:
        failures.append(f"macro {new_name}, reference {ref_name}")
    if ref_size != new_size:
        failures.append(f"size {new_size[0]} x {new_size[1]}, reference {ref_size[0]} x {ref_size[1]}")
    ref_order = [pin[0] for pin in ref_pins]
    new_order = [pin[0] for pin in new_pins]
    if ref_order != new_order:
        first = next((i for i, (a, b) in enumerate(zip(ref_order, new_order)) if a != b), min(len(ref_order), len(new_order)))
        failures.append(f"pin order differs from position {first} ({len(new_order)} pins, reference {len(ref_order)})")
    reference = {pin[0]: pin for pin in ref_pins}
    for pin in new_pins:
        other = reference.get(pin[0])
        if other is None:
            continue
        if pin[1] != other[1]:
            failures.append(f"pin {pin[0]}: {' '.join(pin[1])}, reference {' '.join(other[1])}")
        if pin[2] != other[2]:
            failures.append(f"pin {pin[0]}: shapes {pin[2][:2]}, reference {other[2][:2]}")

    print(f"checked {len(new_pins)} pins of {new_name} against {args.reference}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL {len(failures)} differences")
        return 1
    print(f"PASS outline {new_size[0]} x {new_size[1]}, {len(new_pins)} pins in the same order with the same shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
