#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed floorplan and scan against their targets
# ============================================================================
"""Usage: check_floorplan.py LEVEL ODB [--perturb KIND]

LEVEL is turbo_engine or lerma_fec, ODB a placed database of that level. The
flow's settings are read from flow/LEVEL/config.mk. With --perturb, a copy of
the database held in memory is spoiled first (macro, pin, layer, channel,
chain or fence), and the check must then fail.
"""

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

try:
    import odb
except ImportError:
    # The database reader exists only inside OpenROAD's interpreter
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.call(command))


# ============================================================================
# Targets
# ============================================================================

UTILIZATION = 0.56
# Judged once the clock tree and hold repair are in, since both add cells
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
CHANNEL_MAX_UM = 40.0
STRIP_UM = 20.0
TOP_LAYER = {"turbo_engine": "Metal5", "lerma_fec": "TopMetal1"}
SUPPLY_PIN_LAYER = {"turbo_engine": "TopMetal1", "lerma_fec": "TopMetal2"}
FENCE_DENSITY_MAX = 0.50

ENGINE_SRAMS = {
    "u_sysext": "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "u_parity": "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "u_interleave": "RM_IHPSG13_1P_1024x16_c2_bm_bist",
}
ENGINE_KEEPOUT_UM = {"pin": 15.0, "side": 10.0}
BANK = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
BANK_KEEPOUT_UM = {"pin": 10.0, "side": 2.0}
ENGINE_ORIENT = {0: "R0", 1: "MY", 2: "MX", 3: "R180"}

# Port prefixes and their edges; the top's scan ports lie in the channel.
ENGINE_PINS = [(r".*", "south", {"Metal4"})]
TOP_PINS = [
    (r"^(dm_|clk$|rst_n$)", "west", {"Metal3"}),
    (r"^fr_", "east", {"Metal3"}),
    (r"^(s_axi_|ctrl_clk$|ctrl_rst_n$)", "north", {"Metal2", "Metal4"}),
    (r"^(scan_|test_mode$)", "south", {"Metal2", "Metal4"}),
]

SCAN_MASTERS = re.compile(r"^sg13g2_sdf")


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def read_settings(level):
    settings = {}
    with open(os.path.join(ROOT, "flow", level, "config.mk")) as config:
        for line in config:
            match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def contains(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and outer.xMax() >= inner.xMax() and outer.yMax() >= inner.yMax())


def edge_of(block, box):
    die = block.getDieArea()
    sides = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(sides, key=sides.get)


def index_of(name):
    numbers = re.findall(r"\d+", name.replace("u_macro", ""))
    return int(numbers[-1]) if numbers else None


# ============================================================================
# Perturbations
# ============================================================================

def perturb(block, level, kind):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macros.sort(key=lambda inst: inst.getName())
    if kind == "macro":
        macros[0].setPlacementStatus("PLACED")
        macros[0].setOrient("R180")
    elif kind == "pin":
        bterm = next(bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))
        pin = bterm.getBPins()[0]
        shape = pin.getBoxes()[0]
        layer = shape.getTechLayer()
        width = shape.xMax() - shape.xMin()
        height = shape.yMax() - shape.yMin()
        odb.dbBox.destroy(shape)
        die = block.getDieArea()
        middle = (die.yMin() + die.yMax()) // 2
        odb.dbBox_create(pin, layer, die.xMax() - height, middle, die.xMax(), middle + width)
    elif kind == "layer":
        settings_override["MAX_ROUTING_LAYER"] = "TopMetal2"
    elif kind == "channel":
        east = [inst for inst in macros if inst.getMaster().getName() == "turbo_engine"]
        for inst in east:
            if index_of(inst.getName()) in (1, 3):
                x, y = inst.getLocation()
                inst.setPlacementStatus("PLACED")
                inst.setLocation(x + block.getDbUnitsPerMicron() * 20, y)
    elif kind == "chain":
        port = block.findBTerm("scan_out[0]") if level == "turbo_engine" else block.findBTerm("scan_out[8]")
        port.getNet().getITerms()[0].disconnect()
    elif kind == "fence":
        # Cells of other modules join the fence's group until it is full
        for region in block.getRegions():
            group = region.getGroups()[0]
            room = sum((box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) for box in region.getBoundaries())
            added = 0
            for inst in block.getInsts():
                if added > room // 2:
                    break
                if inst.getGroup() is None and not inst.getMaster().isBlock():
                    group.addInst(inst)
                    added += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    else:
        sys.exit("check_floorplan: unknown perturbation " + kind)


settings_override = {}


# ============================================================================
# Checks
# ============================================================================

def check_outline(check, block, level, settings):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = um(block, die.xMax() - die.xMin())
    height = um(block, die.yMax() - die.yMin())
    if level == "turbo_engine":
        aspect = width / height
        check.expect(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                     f"aspect ratio {aspect:.3f}, target {ASPECT} +- {ASPECT_TOLERANCE}")
    core_area = um(block, core.xMax() - core.xMin()) * um(block, core.yMax() - core.yMin())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith("sg13g2_fill"):
            continue
        used += um(block, master.getWidth()) * um(block, master.getHeight())
    utilization = used / core_area
    tree = any(inst.getName().startswith("clkbuf") for inst in block.getInsts())
    if level == "turbo_engine" and tree:
        check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"utilization {100 * utilization:.1f}%, target {100 * UTILIZATION:.0f} +- "
                     f"{100 * UTILIZATION_TOLERANCE:.0f} points")
    note = "" if tree or level != "turbo_engine" else " (not judged before the clock tree)"
    print(f"outline      {width:.2f} x {height:.2f} um, utilization {100 * utilization:.1f}%{note}")


def check_layers(check, block, level, settings):
    top = settings_override.get("MAX_ROUTING_LAYER", settings.get("MAX_ROUTING_LAYER"))
    check.expect(top == TOP_LAYER[level], f"signal layers end at {top}, target {TOP_LAYER[level]}")
    supply_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for shape in pin.getBoxes():
                    supply_layers.add(shape.getTechLayer().getName())
    check.expect(supply_layers == {SUPPLY_PIN_LAYER[level]},
                 f"supply pins on {sorted(supply_layers)}, target {SUPPLY_PIN_LAYER[level]}")
    print(f"layers       signals up to {top}, supply pins on {', '.join(sorted(supply_layers))}")


def check_pins(check, block, level):
    rules = ENGINE_PINS if level == "turbo_engine" else TOP_PINS
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        rule = next((rule for rule in rules if re.match(rule[0], name)), None)
        if not check.expect(rule is not None, f"pin {name} has no edge"):
            continue
        pins = bterm.getBPins()
        if not check.expect(len(pins) > 0, f"pin {name} is not placed"):
            continue
        for pin in pins:
            for shape in pin.getBoxes():
                edge = edge_of(block, shape)
                layer = shape.getTechLayer().getName()
                check.expect(edge == rule[1], f"pin {name} on the {edge} edge, target {rule[1]}")
                check.expect(layer in rule[2], f"pin {name} on {layer}, target {'/'.join(sorted(rule[2]))}")
        count += 1
    print(f"pins         {count} signal pins checked")


def keepout_covered(block, inst, pin_side, distances):
    """True when hard blockages cover the ring of keep-outs around the macro."""
    box = inst.getBBox()
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    grow = {side: int(distances["side"] * dbu) for side in ("west", "east", "south", "north")}
    grow[pin_side] = int(distances["pin"] * dbu)
    opposite = {"south": "north", "north": "south"}[pin_side]
    grow[opposite] = 0
    x1 = max(core.xMin(), box.xMin() - grow["west"])
    y1 = max(core.yMin(), box.yMin() - grow["south"])
    x2 = min(core.xMax(), box.xMax() + grow["east"])
    y2 = min(core.yMax(), box.yMax() + grow["north"])
    strips = [(x1, y1, box.xMin(), y2), (box.xMax(), y1, x2, y2),
              (box.xMin(), y1, box.xMax(), box.yMin()), (box.xMin(), box.yMax(), box.xMax(), y2)]
    hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    for strip in strips:
        if strip[2] <= strip[0] or strip[3] <= strip[1]:
            continue
        wanted = odb.Rect(*strip)
        if not any(contains(area, wanted) for area in hard):
            return False
    return True


def pin_side_of(inst):
    # The kit's SRAMs have every pin on their bottom edge
    return {"R0": "south", "MY": "south", "MX": "north", "R180": "north"}[inst.getOrient()]


def check_engine_macros(check, block):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            key = next((key for key in ENGINE_SRAMS if key in inst.getName()), None)
            if check.expect(key is not None, f"macro {inst.getName()} is not one of the engine's SRAMs"):
                found[key] = inst
    for key, master in ENGINE_SRAMS.items():
        inst = found.get(key)
        if not check.expect(inst is not None, f"SRAM {key} not found"):
            continue
        check.expect(inst.getMaster().getName() == master, f"SRAM {key} is a {inst.getMaster().getName()}")
        check.expect(inst.getOrient() == "R0", f"SRAM {key} is {inst.getOrient()}, target R0 (pins south)")
        check.expect(core.yMax() - inst.getBBox().yMax() <= 5 * dbu,
                     f"SRAM {key} is {um(block, core.yMax() - inst.getBBox().yMax()):.1f} um below the north edge")
        check.expect(keepout_covered(block, inst, pin_side_of(inst), ENGINE_KEEPOUT_UM),
                     f"SRAM {key} lacks its keep-out")
    print(f"macros       {len(found)} SRAMs on the north edge")


def check_top_macros(check, block):
    engines = {}
    banks = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "turbo_engine":
            engines[index_of(inst.getName())] = inst
        elif master == BANK:
            banks[index_of(inst.getName())] = inst
    check.expect(sorted(engines) == [0, 1, 2, 3], f"engines found: {sorted(engines)}")
    check.expect(sorted(banks) == list(range(8)), f"banks found: {sorted(banks)}")
    if len(engines) != 4 or len(banks) != 8:
        return
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    for index, inst in engines.items():
        box = inst.getBBox()
        west = box.xMax() <= middle
        north = box.yMin() >= (die.yMin() + die.yMax()) / 2
        place = ("north" if north else "south") + "-" + ("west" if west else "east")
        target = {0: "north-west", 1: "north-east", 2: "south-west", 3: "south-east"}[index]
        check.expect(place == target, f"engine {index} at {place}, target {target}")
        check.expect(inst.getOrient() == ENGINE_ORIENT[index],
                     f"engine {index} is {inst.getOrient()}, target {ENGINE_ORIENT[index]}")

    # Channels between the engines, and the gaps in the bank rows
    vertical = [(engines[0], engines[1]), (engines[2], engines[3])]
    horizontal = [(engines[2], engines[0]), (engines[3], engines[1])]
    for west, east in vertical:
        width = um(block, east.getBBox().xMin() - west.getBBox().xMax())
        check.expect(0 < width <= CHANNEL_MAX_UM, f"channel {width:.1f} um wide, target at most {CHANNEL_MAX_UM}")
    channel = odb.Rect(engines[0].getBBox().xMax(), die.yMin(), engines[1].getBBox().xMin(), die.yMax())
    for south, north in horizontal:
        gap = um(block, north.getBBox().yMin() - south.getBBox().yMax())
        check.expect(gap > 0, "engine rows overlap")
    for low, high in ((1, 2), (5, 6)):
        gap = odb.Rect(banks[low].getBBox().xMax(), banks[low].getBBox().yMin(),
                       banks[high].getBBox().xMin(), banks[low].getBBox().yMax())
        # The macro placer may shift a bank by up to a track to align its pins
        slack = block.getDbUnitsPerMicron()
        check.expect(gap.xMin() <= channel.xMin() + slack and gap.xMax() >= channel.xMax() - slack,
                     f"gap between banks {low} and {high} is not lined up with the channel")
    for index, inst in banks.items():
        target = "R0" if index < 4 else "MX"
        check.expect(inst.getOrient() == target, f"bank {index} is {inst.getOrient()}, target {target}")
        upper = inst.getBBox().yMin() > (die.yMin() + die.yMax()) / 2
        check.expect(upper == (index < 4), f"bank {index} in the wrong row")
        check.expect(keepout_covered(block, inst, pin_side_of(inst), BANK_KEEPOUT_UM),
                     f"bank {index} lacks its keep-out")
    for row, (bank, engine) in {"upper": (banks[0], engines[0]), "lower": (banks[4], engines[2])}.items():
        if row == "upper":
            strip = um(block, engine.getBBox().yMin() - bank.getBBox().yMax())
        else:
            strip = um(block, bank.getBBox().yMin() - engine.getBBox().yMax())
        check.expect(abs(strip - STRIP_UM) < 0.5, f"{row} pin-access strip {strip:.1f} um, target {STRIP_UM}")

    # Plain channels between the engines of each row: no cell in them. The
    # central band continues across the channel's line and holds top logic.
    channels = [odb.Rect(west.getBBox().xMax(), west.getBBox().yMin(), east.getBBox().xMin(), west.getBBox().yMax())
                for west, east in vertical]
    crowded = [inst.getName() for inst in block.getInsts()
               if not inst.getMaster().isBlock() and inst.isPlaced()
               and any(overlaps(inst.getBBox(), area) for area in channels)]
    check.expect(not crowded, f"{len(crowded)} cells stand in the channels between the engines, "
                              f"first {crowded[:3]}")
    print(f"macros       4 engines and 8 banks, channel "
          f"{um(block, engines[1].getBBox().xMin() - engines[0].getBBox().xMax()):.1f} um")


BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")


def fanout(net):
    """Scan inputs, instance pins and ports that a net reaches through buffers."""
    scan_inputs, loads, ports = [], [], []
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.extend(bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if SCAN_MASTERS.match(inst.getMaster().getName()) and iterm.getMTerm().getName() == "SCD":
                scan_inputs.append(inst)
            elif BUFFERS.match(inst.getMaster().getName()):
                pending.extend(item.getNet() for item in inst.getITerms() if item.isOutputSignal())
            else:
                loads.append(iterm)
    return scan_inputs, loads, ports


def trace_chain(block, start):
    """Flops from a scan input port to a scan output port, through buffers."""
    flops = []
    net = start.getNet()
    seen = set()
    while net is not None:
        scan_inputs, _, ports = fanout(net)
        ends = [port for port in ports if port.startswith("scan_out")]
        if ends or len(scan_inputs) != 1 or scan_inputs[0].getName() in seen:
            return flops, ends
        following = scan_inputs[0]
        seen.add(following.getName())
        flops.append(following)
        net = following.findITerm("Q").getNet()
    return flops, []


def clock_root(block, inst):
    """Port that clocks a flop, through buffers and clock gates."""
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((item for item in net.getITerms() if item.isOutputSignal()), None)
        if driver is None:
            return None
        source = driver.getInst()
        iterm = source.findITerm("CLK") or source.findITerm("A")
    return None


def check_scan(check, block, level):
    if level == "turbo_engine":
        own = [0, 1]
        domains = {0: "clk", 1: "clk"}
    else:
        own = [8, 9, 10, 11]
        domains = {8: "clk", 9: "clk", 10: "clk", 11: "ctrl_clk"}
        for index in range(8):
            port = block.findBTerm(f"scan_in[{index}]")
            net = port.getNet() if port else None
            reaches = net is not None and any(item.getInst().getMaster().getName() == "turbo_engine"
                                              for item in fanout(net)[1])
            check.expect(reaches, f"scan_in[{index}] does not reach an engine")
    complete = 0
    stitched = set()
    for index in own:
        port = block.findBTerm(f"scan_in[{index}]")
        if not check.expect(port is not None, f"scan_in[{index}] not found"):
            continue
        flops, ends = trace_chain(block, port)
        if not check.expect(f"scan_out[{index}]" in ends and flops,
                            f"chain {index} does not reach scan_out[{index}] ({len(flops)} flops traced)"):
            continue
        complete += 1
        roots = {clock_root(block, flop) for flop in flops}
        check.expect(roots == {domains[index]}, f"chain {index} is clocked by {sorted(map(str, roots))}")
        check.expect("stage1_n" not in flops[-1].getName(), f"chain {index} ends on {flops[-1].getName()}")
        stitched.update(flop.getName() for flop in flops)
        print(f"scan         chain {index}: {len(flops)} flops on {domains[index]}")
    total = sum(1 for inst in block.getInsts() if SCAN_MASTERS.match(inst.getMaster().getName()))
    check.expect(complete == len(own), f"{complete} complete chains, target {len(own)}")
    check.expect(len(stitched) == total, f"{total - len(stitched)} scan flops are on no chain")
    for inst in block.getInsts():
        if "stage1_n" in inst.getName():
            check.expect(not SCAN_MASTERS.match(inst.getMaster().getName()),
                         f"synchronizer first stage {inst.getName()} is a scan flop")


def check_fence(check, block):
    regions = [region for region in block.getRegions() if region.getName().startswith("ext_scale_fence")]
    if not check.expect(regions, "no ext_scale fence"):
        return
    for region in regions:
        area = sum(um(block, box.xMax() - box.xMin()) * um(block, box.yMax() - box.yMin())
                   for box in region.getBoundaries())
        used = 0.0
        outside = 0
        for group in region.getGroups():
            for inst in group.getInsts():
                used += um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight())
                if not any(contains(box, inst.getBBox()) for box in region.getBoundaries()):
                    outside += 1
        density = used / area if area else 1.0
        check.expect(region.getRegionType() == "EXCLUSIVE", f"{region.getName()} is not exclusive")
        check.expect(density <= FENCE_DENSITY_MAX,
                     f"{region.getName()} at {100 * density:.0f}% density, limit {100 * FENCE_DENSITY_MAX:.0f}%")
        check.expect(outside == 0, f"{outside} cells of {region.getName()} lie outside it")
        print(f"fence        {region.getName()}: {used:.0f} um2 of cells in {area:.0f} um2, {100 * density:.0f}%")


def main():
    arguments = sys.argv[1:]
    kind = None
    if "--perturb" in arguments:
        position = arguments.index("--perturb")
        kind = arguments[position + 1]
        del arguments[position:position + 2]
    if len(arguments) != 2 or arguments[0] not in TOP_LAYER:
        sys.exit(__doc__)
    level, path = arguments

    settings = read_settings(level)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if kind:
        perturb(block, level, kind)
        print(f"perturbed    {kind}")

    check = Check()
    check_outline(check, block, level, settings)
    check_layers(check, block, level, settings)
    check_pins(check, block, level)
    if level == "turbo_engine":
        check_engine_macros(check, block)
        check_fence(check, block)
    else:
        check_top_macros(check, block)
    check_scan(check, block, level)

    for message in check.failures:
        print(f"FAIL: {message}")
    if check.failures:
        print(f"FLOORPLAN CHECK FAILED: {len(check.failures)} misses")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
