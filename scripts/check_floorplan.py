#!/usr/bin/env python3
"""Floorplan check: holds a placed database and the flow settings to the floorplan targets."""

import argparse
import os
import re
import shutil
import sys

try:
    import odb
except ImportError:
    # OpenROAD's own interpreter carries the database bindings.
    openroad = shutil.which("openroad")
    if openroad is None:
        print("check_floorplan: FAIL: openroad not found", file=sys.stderr)
        sys.exit(2)
    os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
PORT_BUFFER = re.compile(r"(input|output)\d+")
SPARE = re.compile(r"spare_\d+_")
# The partition repairs its tie fanout again after global placement, which renames every tie cell.
TIE_CELLS = re.compile(r"sg13g2_tie(lo|hi)$")
PLAIN_FLOPS = re.compile(r"^sg13g2_df")
SYNC_FIRST_STAGE = re.compile(r"sync/stage1")
MAX_CHAIN_LENGTH = 1000
EPSILON = 0.001


class Report:
    def __init__(self):
        self.misses = []
        self.figures = []

    def miss(self, text):
        self.misses.append(text)

    def figure(self, name, value):
        self.figures.append((name, value))


# Geometry helpers

def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def on_grid(value, pitch):
    return abs(value / pitch - round(value / pitch)) < 1e-6


# Flow settings

def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_settings(settings, report):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    if low not in SIGNAL_LAYERS:
        report.miss(f"settings: MIN_ROUTING_LAYER is {low}, not one of Metal1 to Metal5")
    if high != "Metal5":
        report.miss(f"settings: MAX_ROUTING_LAYER is {high}, signals must route on Metal1 to Metal5")
    for name in ("MACRO_PLACEMENT_TCL", "TAPCELL_TCL", "PDN_TCL", "POST_FLOORPLAN_TCL"):
        if not settings.get(name):
            report.miss(f"settings: {name} is not set, so the stock step would run")


# Database

class Layout:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        if odb.read_db(self.db, path) is None:
            raise RuntimeError(f"cannot read {path}")
        self.block = self.db.getChip().getBlock()
        self.unit = self.block.getDbUnitsPerMicron()
        self.die = self.box(self.block.getDieArea())
        self.core = self.box(self.block.getCoreArea())

    def box(self, rect):
        return (rect.xMin() / self.unit, rect.yMin() / self.unit, rect.xMax() / self.unit, rect.yMax() / self.unit)

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def cells(self):
        return [inst for inst in self.block.getInsts() if not inst.getMaster().isBlock()]

    def pins(self):
        """Each port: name to (signal type, [(layer, box)])."""
        found = {}
        for bterm in self.block.getBTerms():
            shapes = [(box.getTechLayer().getName(), self.box(box))
                      for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            found[bterm.getName()] = (bterm.getSigType(), shapes)
        return found


def check_outline(layout, report, plan):
    x0, y0, x1, y1 = layout.die
    if any(abs(a - b) > EPSILON for a, b in zip(layout.die, plan["die"])):
        report.miss(f"outline: die {layout.die} differs from the floorplan's {plan['die']}")
    if any(abs(a - b) > EPSILON for a, b in zip(layout.core, plan["core"])):
        report.miss(f"outline: core {layout.core} differs from the floorplan's {plan['core']}")
    width = x1 - x0
    height = y1 - y0
    report.figure("outline_um", f"{width:.2f} x {height:.2f}")
    if not on_grid(width, floorplan.PITCH_X):
        report.miss(f"outline: width {width} um is no multiple of {floorplan.PITCH_X} um")
    if not on_grid(height, floorplan.ROW_HEIGHT):
        report.miss(f"outline: height {height} um is no multiple of the {floorplan.ROW_HEIGHT} um row")


def check_macros(layout, report, halo, gap):
    macros = layout.macros()
    if len(macros) != 4:
        report.miss(f"macros: {len(macros)} SRAMs placed, expected 4")
    centre = (layout.core[1] + layout.core[3]) / 2
    boxes = []
    for inst in macros:
        name = inst.getName()
        box = layout.box(inst.getBBox())
        boxes.append((name, box))
        if inst.getMaster().getName() != floorplan.SRAM_1024:
            report.miss(f"macros: {name} is a {inst.getMaster().getName()}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            report.miss(f"macros: {name} is {inst.getPlacementStatus()}, not fixed")
        # Pins face the channel: the master has them on its south edge.
        north = (box[1] + box[3]) / 2 > centre
        expected = "R0" if north else "MX"
        if inst.getOrient() != expected:
            report.miss(f"macros: {name} in the {'north' if north else 'south'} row is {inst.getOrient()}, "
                        f"expected {expected} with its pins toward the channel")
        distance = min(box[0] - layout.core[0], box[1] - layout.core[1],
                       layout.core[2] - box[2], layout.core[3] - box[3])
        if distance < halo - EPSILON:
            report.miss(f"macros: {name} is {distance:.2f} um from the core edge, less than {halo} um")
    for i, (name, box) in enumerate(boxes):
        for other_name, other in boxes[i + 1:]:
            dx = max(other[0] - box[2], box[0] - other[2])
            dy = max(other[1] - box[3], box[1] - other[3])
            if max(dx, dy) < gap - EPSILON:
                report.miss(f"macros: {name} and {other_name} are {max(dx, dy):.2f} um apart, less than {gap} um")
    return [box for _, box in boxes]


def check_keepouts(layout, report, macro_boxes, halo):
    keepouts = [grow(box, halo) for box in macro_boxes]
    rows = [row.getName() for row in layout.block.getRows()
            if any(overlaps(layout.box(row.getBBox()), keepout) for keepout in keepouts)]
    if rows:
        report.miss(f"keep-outs: {len(rows)} rows reach into SRAM halos, first {rows[0]}")
    intruders = []
    for inst in layout.cells():
        if not inst.isPlaced():
            continue
        box = layout.box(inst.getBBox())
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(inst.getName())
    if intruders:
        report.miss(f"keep-outs: {len(intruders)} cells inside SRAM halos, first {intruders[0]}")
    return keepouts


def check_utilization(layout, report, keepouts, target, tolerance, before=None):
    cells = layout.cells()
    unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
    if unplaced:
        report.miss(f"placement: {len(unplaced)} cells unplaced, first {unplaced[0]}")
    # The timing-driven placer repairs inside global placement. Its buffers are left out and
    # resized cells count at their size before it, so the figure stays that of the synthesized
    # and scanned netlist with the port buffers and tie cells.
    masters = {}
    if before is not None:
        masters = {inst.getName(): inst.getMaster() for inst in before.cells()}
    area = 0
    repaired = 0
    spare_cells = 0
    spare_area = 0
    for inst in cells:
        master = inst.getMaster()
        if SPARE.match(inst.getName()):
            spare_cells += 1
            spare_area += master.getWidth() * master.getHeight()
            continue
        if before is not None:
            if inst.getName() in masters:
                master = masters[inst.getName()]
            elif not PORT_BUFFER.fullmatch(inst.getName()) and not TIE_CELLS.match(master.getName()):
                repaired += 1
                continue
        area += master.getWidth() * master.getHeight()
    area /= layout.unit ** 2
    if before is not None:
        report.figure("repair_cells_left_out", repaired)
    # Spare groups are counted apart, since the target is the logic's.
    report.figure("spare_cells", spare_cells)
    report.figure("spare_area_um2", f"{spare_area / layout.unit ** 2:.0f}")
    core = layout.core
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area([clip(box, core) for box in keepouts])
    utilization = 100.0 * area / free
    report.figure("cell_area_um2", f"{area:.0f}")
    report.figure("free_core_area_um2", f"{free:.0f}")
    report.figure("utilization_pct", f"{utilization:.1f}")
    # One row of the channel moves the figure by about 0.4%, so the outline can hit the
    # target only to within half a point.
    if abs(utilization - target) > tolerance:
        report.miss(f"utilization: {utilization:.1f}% of the core less SRAMs and halos, "
                    f"not within {tolerance} of {target}%")


def check_scan(layout, report):
    plain = [inst.getName() for inst in layout.cells() if PLAIN_FLOPS.match(inst.getMaster().getName())]
    scan = sum(1 for inst in layout.cells() if SCAN_FLOPS.match(inst.getMaster().getName()))
    report.figure("scan_flops", scan)
    if plain:
        report.miss(f"scan: {len(plain)} flops without scan, first {plain[0]}")


# Scan chains

class Cells:
    """Cell classes by their pins, as the stitching script sees them."""

    def __init__(self):
        self.known = {}

    def kind(self, inst):
        master = inst.getMaster()
        name = master.getName()
        if name not in self.known:
            inputs = [m.getName() for m in master.getMTerms()
                      if m.getSigType() in ("SIGNAL", "CLOCK") and m.getIoType() == "INPUT"]
            outputs = [m.getName() for m in master.getMTerms()
                       if m.getSigType() in ("SIGNAL", "CLOCK") and m.getIoType() == "OUTPUT"]
            if master.isBlock():
                kind = "macro"
            elif {"SCD", "SCE", "CLK"} <= set(inputs):
                kind = "scan_flop"
            elif "GCLK" in outputs and "CLK" in inputs:
                kind = "clock_gate"
            elif not inputs and len(outputs) == 1:
                kind = "tie"
            elif len(inputs) == 1 and len(outputs) == 1:
                kind = "buffer"
            else:
                kind = "logic"
            self.known[name] = (kind, inputs, outputs)
        return self.known[name]


def net_source(cells, net):
    """What drives a net, through buffers and inverters: (kind, object)."""
    for _ in range(64):
        if net is None:
            return ("none", None)
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return ("none", None)
        inst = driver.getInst()
        kind, inputs, _ = cells.kind(inst)
        if kind != "buffer":
            return (kind, driver)
        net = inst.findITerm(inputs[0]).getNet()
    return ("none", None)


def clock_port(cells, inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        kind, found = net_source(cells, net)
        if kind == "port":
            return found
        if kind != "clock_gate" or found.getMTerm().getName() != "GCLK":
            return None
        net = found.getInst().findITerm("CLK").getNet()
    return None


def next_links(cells, net):
    """Scan data pins and output ports that a net reaches through buffers."""
    pins, ports = [], []
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out[")]
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            kind, _, outputs = cells.kind(inst)
            if kind == "scan_flop" and iterm.getMTerm().getName() == "SCD":
                pins.append(inst)
            elif kind == "buffer":
                pending.append(inst.findITerm(outputs[0]).getNet())
    return pins, ports


def trace_chains(layout, count):
    """Each chain from scan_in[i]: (flops, end port or a reason it stops)."""
    cells = Cells()
    chains = {}
    for index in range(count):
        bterm = layout.block.findBTerm(f"scan_in[{index}]")
        if bterm is None:
            chains[index] = ([], f"has no port scan_in[{index}]")
            continue
        net, flops, seen, end = bterm.getNet(), [], set(), None
        while end is None:
            pins, ports = next_links(cells, net)
            if len(pins) + len(ports) != 1:
                end = f"stops after {flops[-1].getName() if flops else bterm.getName()}, " \
                      f"which reaches {len(pins)} scan data pins and {len(ports)} scan outputs"
            elif ports:
                end = ports[0]
            elif pins[0].getId() in seen:
                end = f"loops back to {pins[0].getName()}"
            else:
                flops.append(pins[0])
                seen.add(pins[0].getId())
                net = pins[0].findITerm("Q").getNet()
        chains[index] = (flops, end)
    return cells, chains


def check_chains(layout, report, count):
    cells, chains = trace_chains(layout, count)
    scan = [inst for inst in layout.cells() if cells.kind(inst)[0] == "scan_flop"]
    clocks = {inst.getId(): clock_port(cells, inst) for inst in scan}
    stitched = {}
    lengths = []
    for index, (flops, end) in sorted(chains.items()):
        lengths.append(len(flops))
        for inst in flops:
            stitched[inst.getId()] = stitched.get(inst.getId(), 0) + 1
        if end.startswith("scan_out[") and end != f"scan_out[{index}]":
            report.miss(f"chains: chain {index} from scan_in[{index}] reaches {end}")
        elif end != f"scan_out[{index}]":
            report.miss(f"chains: chain {index} {end}")
        if len(flops) > MAX_CHAIN_LENGTH:
            report.miss(f"chains: chain {index} holds {len(flops)} flops, above {MAX_CHAIN_LENGTH}")
        domains = sorted({str(clocks[inst.getId()]) for inst in flops})
        if len(domains) > 1:
            report.miss(f"chains: chain {index} mixes clocks {' '.join(domains)}")
        if flops and first_stage(cells, clocks, flops[-1]):
            report.miss(f"chains: chain {index} ends on synchronizer first stage {flops[-1].getName()}")
    report.figure("scan_chains", " ".join(str(length) for length in lengths))
    ports = [bterm.getName() for bterm in layout.block.getBTerms() if bterm.getName().startswith("scan_in[")]
    if len(ports) != count:
        report.miss(f"chains: {len(ports)} scan_in ports, expected {count} chains")
    floating = [inst.getName() for inst in scan if inst.findITerm("SCD").getNet() is None]
    if floating:
        report.miss(f"chains: {len(floating)} scan data pins float, first {floating[0]}")
    loose = [inst.getName() for inst in scan if stitched.get(inst.getId(), 0) != 1]
    if loose:
        report.miss(f"chains: {len(loose)} scan flops in no chain, first {loose[0]}")
    untraced = [inst.getName() for inst in scan if clocks[inst.getId()] is None]
    if untraced:
        report.miss(f"chains: {len(untraced)} scan flops with no clock port, first {untraced[0]}")
    enables = [inst.getName() for inst in scan
               if net_source(cells, inst.findITerm("SCE").getNet()) != ("port", "scan_en")]
    if enables:
        report.miss(f"chains: {len(enables)} scan enables not driven from scan_en, first {enables[0]}")


def first_stage(cells, clocks, inst):
    """A synchronizer's first stage by its name, or by its D driven from a flop of another clock."""
    if SYNC_FIRST_STAGE.search(inst.getName()):
        return True
    kind, driver = net_source(cells, inst.findITerm("D").getNet())
    return kind == "scan_flop" and clocks.get(driver.getInst().getId()) != clocks.get(inst.getId())


def link_sides(ports):
    """Expected side of each link port of ntff_part, and the port whose y it must share."""
    sides = {}
    twins = {}
    for name, _, _ in ports:
        if name in ("clk", "rst_n", "scan_en", "test_mode", "mbist_en"):
            sides[name] = "south"
        elif name.startswith("far_"):
            sides[name] = "west"
            twins[name] = name[len("far_"):]
        elif name == "ft_scan_out":
            sides[name] = "west"
            twins[name] = "scan_in"
        elif name == "ret_scan_in":
            sides[name] = "west"
            twins[name] = "scan_out"
        else:
            sides[name] = "east"
    return sides, twins


def check_pins(layout, report, ports, plan):
    pins = layout.pins()
    x0, y0, x1, y1 = layout.die
    channel_low, channel_high = plan["channel"]
    strip_low, strip_high = plan["strip"]
    sides, twins = link_sides(ports)
    places = {}
    for name, (kind, shapes) in sorted(pins.items()):
        if kind in ("POWER", "GROUND"):
            layers = {layer for layer, _ in shapes}
            if not shapes:
                report.miss(f"supply: {name} has no pin")
            elif layers != {SUPPLY_PIN_LAYER}:
                report.miss(f"supply: {name} has pins on {sorted(layers)}, expected {SUPPLY_PIN_LAYER} only")
            continue
        if len(shapes) != 1:
            report.miss(f"pins: {name} has {len(shapes)} shapes, expected one placed pin")
            continue
        layer, box = shapes[0]
        base = re.sub(r"\[\d+\]$", "", name)
        side = sides.get(base)
        if side is None:
            report.miss(f"pins: {name} is no port of the RTL")
            continue
        touches = {"west": box[0] <= x0 + EPSILON, "east": box[2] >= x1 - EPSILON,
                   "south": box[1] <= y0 + EPSILON, "north": box[3] >= y1 - EPSILON}
        if not touches[side]:
            report.miss(f"pins: {name} is not on the {side} edge")
            continue
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        if side == "south":
            if layer not in ("Metal2", "Metal4"):
                report.miss(f"pins: {name} is on {layer}, expected Metal2 or Metal4 on the south edge")
            if not strip_low <= centre_x <= strip_high:
                report.miss(f"pins: {name} at x {centre_x:.2f} is outside the inner strip")
        else:
            if layer not in ("Metal3", "Metal5"):
                report.miss(f"pins: {name} is on {layer}, expected Metal3 or Metal5 on the {side} edge")
            if not channel_low <= centre_y <= channel_high:
                report.miss(f"pins: {name} at y {centre_y:.2f} is outside the channel")
        places[name] = (layer, centre_y)
    for name, _, width in ports:
        bits = [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]
        for bit in bits:
            if bit not in pins:
                report.miss(f"pins: port {bit} missing")
        if name not in twins:
            continue
        for bit in bits:
            twin = twins[name] + bit[len(name):]
            if bit in places and twin in places:
                layer, y = places[bit]
                twin_layer, twin_y = places[twin]
                if abs(y - twin_y) > EPSILON or layer != twin_layer:
                    report.miss(f"alignment: {bit} ({layer}, y {y:.3f}) does not match {twin} "
                                f"({twin_layer}, y {twin_y:.3f})")


def check_layers(layout, report, top=False):
    tech = layout.db.getTech()
    low = tech.findRoutingLayer(layout.block.getMinRoutingLayer())
    high = tech.findRoutingLayer(layout.block.getMaxRoutingLayer())
    if high is None or high.getName() != "Metal5":
        report.miss(f"layers: the database routes signals up to {high.getName() if high else 'no layer'}, expected Metal5")
    if low is None or low.getName() not in SIGNAL_LAYERS:
        report.miss(f"layers: the database routes signals from {low.getName() if low else 'no layer'}")
    for net in layout.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = {wire.getTechLayer().getName() for swire in net.getSWires() for wire in swire.getWires()
                  if not wire.isVia()}
        if "TopMetal2" in layers and not top:
            report.miss(f"layers: {net.getName()} has TopMetal2 wiring, which belongs to the top")
        if not layers:
            report.miss(f"supply: {net.getName()} has no grid")


def check_supplies(layout, report):
    loose = []
    for inst in layout.block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.figure("loose_supply_pins", len(loose))
    if loose:
        report.miss(f"supply: {len(loose)} supply pins on no supply net, first {loose[0]}")


# Top level

PIN_GROUP_TOLERANCE = 40.0
# place_macro puts a row buffer's pins on the routing tracks, up to one pitch from the planned site.
MACRO_TOLERANCE = 0.48


def top_plan(part_lef):
    import floorplan_top
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise RuntimeError("PDK_ROOT is not set")
    plan = floorplan_top.plan(part_lef, pdk_root)
    unit = 1000.0
    scaled = {}
    for key, value in plan.items():
        if key in ("parts", "buffers"):
            scaled[key] = [(x / unit, y / unit, orient) for x, y, orient in value]
        else:
            scaled[key] = tuple(v / unit for v in value)
    return floorplan_top, scaled


def check_top_outline(layout, report, module, plan):
    check_outline(layout, report, plan)
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    aspect = width / height
    report.figure("aspect_ratio", f"{aspect:.4f}")
    if abs(aspect / module.ASPECT - 1) > module.ASPECT_TOLERANCE:
        report.miss(f"outline: aspect ratio {aspect:.4f} is not {module.ASPECT:g}:1 within "
                    f"{100 * module.ASPECT_TOLERANCE:g}%")


def check_top_macros(layout, report, module, plan):
    parts = sorted((inst for inst in layout.macros() if inst.getMaster().getName() == module.PART_MASTER),
                   key=lambda inst: inst.getBBox().xMin())
    buffers = sorted((inst for inst in layout.macros() if inst.getMaster().getName() == module.BUFFER_MASTER),
                     key=lambda inst: -inst.getBBox().yMin())
    if len(parts) != 4 or len(buffers) != 2:
        report.miss(f"macros: {len(parts)} partitions and {len(buffers)} row buffers, expected 4 and 2")
        return []
    for inst, (x, y, orient) in zip(parts + buffers, plan["parts"] + plan["buffers"]):
        box = layout.box(inst.getBBox())
        if abs(box[0] - x) > MACRO_TOLERANCE or abs(box[1] - y) > MACRO_TOLERANCE or inst.getOrient() != orient:
            report.miss(f"macros: {inst.getName()} at ({box[0]:.2f}, {box[1]:.2f}) {inst.getOrient()}, "
                        f"planned ({x:.2f}, {y:.2f}) {orient}")
    centre = layout.box(parts[2].getBBox())[0] - layout.box(parts[1].getBBox())[2]
    report.figure("centre_um", f"{centre:.2f}")
    if centre < module.CENTRE_MIN:
        report.miss(f"macros: centre region of {centre:.2f} um is under {module.CENTRE_MIN} um")
    if abs(centre - (plan["centre"][1] - plan["centre"][0])) > EPSILON:
        report.miss(f"macros: centre region of {centre:.2f} um differs from the floorplan's")
    return [layout.box(inst.getBBox()) for inst in parts]


def check_top_pins(layout, report, plan):
    x0, y0, x1, y1 = layout.die
    middle = (x0 + x1) / 2
    gap_x0, gap_x1 = plan["face_gap"]
    north = []
    south = []
    for name, (kind, shapes) in sorted(layout.pins().items()):
        if kind in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            report.miss(f"pins: {name} has {len(shapes)} shapes, expected one placed pin")
            continue
        layer, box = shapes[0]
        centre_x = (box[0] + box[2]) / 2
        if name.startswith("fs_"):
            if box[3] < y1 - EPSILON:
                report.miss(f"pins: {name} is not on the north edge")
            elif not gap_x0 <= centre_x <= gap_x1:
                report.miss(f"pins: {name} at x {centre_x:.2f} is outside the face port's gap")
            north.append(centre_x)
        else:
            if box[1] > y0 + EPSILON:
                report.miss(f"pins: {name} is not on the south edge")
            south.append(centre_x)
    for side, places in (("north", north), ("south", south)):
        if not places:
            report.miss(f"pins: no pins on the {side} edge")
            continue
        centre = (min(places) + max(places)) / 2
        report.figure(f"{side}_pins_centre_um", f"{centre:.2f} (middle {middle:.2f})")
        if abs(centre - middle) > PIN_GROUP_TOLERANCE:
            report.miss(f"pins: the {side} group is centred at x {centre:.2f}, over {PIN_GROUP_TOLERANCE:g} um "
                        f"from the middle at {middle:.2f}")


def check_rails(layout, report, part_boxes):
    overlaps_found = []
    for net in layout.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != "Metal1":
                    continue
                shape = layout.box(wire)
                for part in part_boxes:
                    if overlaps(shape, part):
                        overlaps_found.append(f"{net.getName()} at y {shape[1]:.2f} to {shape[3]:.2f}")
    report.figure("rail_overlaps", len(overlaps_found))
    if overlaps_found:
        report.miss(f"rails: {len(overlaps_found)} Metal1 rails overlap a partition, first {overlaps_found[0]}")


def check_part(args, report):
    plan = floorplan.part_floorplan()
    ports = floorplan.port_widths(args.rtl, args.package)
    layout = Layout(args.odb)
    check_outline(layout, report, plan)
    macro_boxes = check_macros(layout, report, plan["halo"], plan["gap"])
    keepouts = check_keepouts(layout, report, macro_boxes, plan["halo"])
    area_layout = Layout(args.area_odb) if args.area_odb else layout
    before_layout = Layout(args.before_odb) if args.before_odb else None
    check_utilization(area_layout, report, keepouts, args.util_target, args.util_tolerance, before_layout)
    check_scan(layout, report)
    check_chains(layout, report, floorplan.package_parameters(args.package)["PART_CHAINS"])
    check_pins(layout, report, ports, plan)
    check_layers(layout, report)
    check_supplies(layout, report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["part", "top"])
    parser.add_argument("odb", help="legalized database (after detailed placement)")
    parser.add_argument("--area-odb", help="database whose cell area counts: after global placement")
    parser.add_argument("--before-odb", help="database before global placement, whose cells and sizes count")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--rtl", default=os.path.join(floorplan.ROOT, "rtl/ntff_part.sv"))
    parser.add_argument("--package", default=os.path.join(floorplan.ROOT, "rtl/ntff_pkg.sv"))
    parser.add_argument("--util-target", type=float, default=52.0, help="standard-cell utilization target, percent")
    parser.add_argument("--util-tolerance", type=float, default=0.5, help="allowed distance from the target, percent")
    parser.add_argument("--part-lef", help="the partition's abstract, for the top")
    args = parser.parse_args()

    report = Report()
    try:
        if not os.path.exists(args.odb):
            raise RuntimeError(f"no database at {args.odb}")
        check_settings(read_settings(args.config), report)
        if args.level == "top":
            if not args.part_lef:
                raise RuntimeError("the top needs --part-lef")
            module, plan = top_plan(args.part_lef)
            layout = Layout(args.odb)
            check_top_outline(layout, report, module, plan)
            part_boxes = check_top_macros(layout, report, module, plan)
            check_top_pins(layout, report, plan)
            check_rails(layout, report, part_boxes)
            check_layers(layout, report, top=True)
            check_supplies(layout, report)
        else:
            check_part(args, report)
    except Exception as error:  # a check that cannot run fails
        print(f"check_floorplan: FAIL: {error}")
        sys.exit(1)

    for name, value in report.figures:
        print(f"{name:20s} {value}")
    for text in report.misses:
        print(f"MISS {text}")
    if report.misses:
        print(f"check_floorplan: FAIL ({len(report.misses)} misses)")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
