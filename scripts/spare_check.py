"""Spare cell check of one level's final database against the plan that spares.tcl wrote.

openroad -python -exit -no_splash scripts/spare_check.py --design NAME --odb FINAL.odb --plan 3_spares.rpt
  --guide route.guide --spares flow/common/spares.tcl --max-distance UM [--fault NAME]
"""

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import congestion_map  # noqa: E402

# the kit's default_max_fanout
MAX_FANOUT = 8
FULL_GCELL = 0.9
SPARE_NAME = re.compile(r"(spare_\d+)_(\w+)_(\d+)")
TRACE_LIMIT = 500


class Report:
    def __init__(self):
        self.failed = False

    def miss(self, text):
        self.failed = True
        print(f"FAIL: {text}")

    def figure(self, name, value):
        print(f"FIGURE {name:<28} {value}")


class Masters:
    """Cell classes by their pins, as scan_stitch.tcl sees them."""

    def __init__(self):
        self.known = {}

    def kind(self, master):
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
                kind = "inverter" if "inv" in name else "buffer"
            else:
                kind = "logic"
            self.known[name] = (kind, inputs, outputs)
        return self.known[name]


# Inputs

def read_spares(path):
    """spare_mix as [(cell, count)] and spare_tie_loads from spares.tcl."""
    with open(path) as script:
        text = script.read()
    mix = re.search(r"^set spare_mix \{([^}]*)\}", text, re.MULTILINE)
    loads = re.search(r"^set spare_tie_loads (\d+)\s*$", text, re.MULTILINE)
    if mix is None or loads is None:
        raise ValueError(f"no spare_mix or spare_tie_loads in {path}")
    words = mix.group(1).split()
    if not words or len(words) % 2:
        raise ValueError(f"spare_mix in {path} is not pairs of cell and count")
    return [(words[i], int(words[i + 1])) for i in range(0, len(words), 2)], int(loads.group(1))


def read_plan(path):
    plan = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 3 and fields[0].startswith("spare_"):
                plan[fields[0]] = (float(fields[1]), float(fields[2]))
    if not plan:
        raise ValueError(f"no groups in {path}")
    return plan


def expected_cells(db, mix, tie_loads):
    """Name suffixes of one group's cells, to their masters, counted as spares.tcl counts them."""
    cells = {}
    low_pins = 0
    for cell, count in mix:
        master = db.findMaster(f"sg13g2_{cell}")
        if master is None:
            raise ValueError(f"spare_mix names sg13g2_{cell}, which no library holds")
        for k in range(count):
            cells[f"{cell}_{k}"] = master.getName()
        low_pins += count * sum(1 for mterm in master.getMTerms()
                                if mterm.getIoType() == "INPUT" and mterm.getSigType() == "SIGNAL"
                                and mterm.getName() not in ("CLK", "SCD", "SCE", "RESET_B"))
    for k in range(-(-low_pins // tie_loads)):
        cells[f"tielo_{k}"] = "sg13g2_tielo"
    cells["tiehi_0"] = "sg13g2_tiehi"
    return cells


# Net tracing

def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] + \
           [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]


def loads(net, driver=None):
    pins = [iterm for iterm in net.getITerms() if iterm != driver and not iterm.isOutputSignal()]
    return pins + [bterm for bterm in net.getBTerms() if bterm.getIoType() != "INPUT"]


def trace_port(masters, net):
    """Input port behind a net through single-input cells: (port, inversions, where it stopped)."""
    inversions = 0
    for _ in range(TRACE_LIMIT):
        if net is None:
            return None, inversions, "an unconnected pin"
        sources = drivers(net)
        if len(sources) != 1:
            return None, inversions, f"net {net.getName()} with {len(sources)} drivers"
        if isinstance(sources[0], odb.dbBTerm):
            return sources[0].getName(), inversions, None
        inst = sources[0].getInst()
        kind, inputs, _ = masters.kind(inst.getMaster())
        if kind not in ("buffer", "inverter"):
            return None, inversions, f"{inst.getName()} ({inst.getMaster().getName()})"
        inversions += kind == "inverter"
        net = inst.findITerm(inputs[0]).getNet()
    return None, inversions, f"a loop or more than {TRACE_LIMIT} stages"


def in_chain(masters, net):
    """Whether a net reaches a scan data pin or an output port through buffers."""
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        if any(bterm.getIoType() != "INPUT" for bterm in net.getBTerms()):
            return True
        for iterm in loads(net):
            kind, _, outputs = masters.kind(iterm.getInst().getMaster())
            if kind == "scan_flop" and iterm.getMTerm().getName() == "SCD":
                return True
            if kind == "buffer":
                pending.append(iterm.getInst().findITerm(outputs[0]).getNet())
    return False


def tie_source(net, group, tie):
    """Why a pin's net is not driven by its group's tie cell of the kind, or None."""
    if net is None:
        return "floats"
    sources = drivers(net)
    names = [source.getName() if isinstance(source, odb.dbBTerm) else source.getInst().getName()
             for source in sources]
    if len(sources) != 1 or isinstance(sources[0], odb.dbBTerm) or \
            not re.fullmatch(rf"{group}_{tie}_\d+", names[0]) or \
            sources[0].getInst().getMaster().getName() != f"sg13g2_{tie}":
        return f"is on {net.getName()}, driven by {' '.join(names) or 'nothing'}, not its group's {tie}"
    return None


def find_groups(block):
    """Spare cells by group and name suffix, for example spare_012 and nand2_2_1."""
    groups = {}
    for inst in block.getInsts():
        match = SPARE_NAME.fullmatch(inst.getName())
        if match:
            groups.setdefault(match.group(1), {})[f"{match.group(2)}_{match.group(3)}"] = inst
    return groups


# Planted faults

def reconnect(iterm, net):
    # odb refuses to connect the pins of a dont_touch cell, or to a dont_touch net.
    inst = iterm.getInst()
    held = inst.isDoNotTouch(), net.isDoNotTouch()
    old = iterm.getNet()
    old_held = old.isDoNotTouch() if old else False
    inst.setDoNotTouch(False)
    net.setDoNotTouch(False)
    if old:
        old.setDoNotTouch(False)
    iterm.disconnect()
    iterm.connect(net)
    inst.setDoNotTouch(held[0])
    net.setDoNotTouch(held[1])
    if old:
        old.setDoNotTouch(old_held)


def plant(fault, block, masters, groups):
    group = sorted(groups)[len(groups) // 2]
    cells = groups[group]
    if fault == "missing_group":
        for inst in cells.values():
            for iterm in inst.getITerms():
                if iterm.getNet() is not None:
                    iterm.getNet().setDoNotTouch(False)
            inst.setDoNotTouch(False)
            odb.dbInst.destroy(inst)
        print(f"fault: destroyed the {len(cells)} cells of {group}")
        return
    gates = [inst for suffix, inst in sorted(cells.items())
             if masters.kind(inst.getMaster())[0] not in ("tie", "scan_flop")]
    if fault == "loaded_output":
        source, sink = gates[0], gates[1]
        output = source.findITerm(masters.kind(source.getMaster())[2][0])
        net = output.getNet()
        if net is None:
            net = odb.dbNet.create(block, f"{group}_fault")
            reconnect(output, net)
        pin = sink.findITerm(masters.kind(sink.getMaster())[1][0])
        reconnect(pin, net)
        print(f"fault: {source.getName()} output drives {sink.getName()} {pin.getMTerm().getName()}")
        return
    low_nets = sorted((net for net in block.getNets() if re.fullmatch(rf"{group}_low_\d+", net.getName())),
                      key=lambda net: net.getName())
    target = low_nets[0]
    moved = [iterm for net in low_nets[1:] for iterm in loads(net)]
    for iterm in moved[:MAX_FANOUT + 1 - len(loads(target))]:
        reconnect(iterm, target)
    print(f"fault: {target.getName()} now drives {len(loads(target))} loads")


# Checks

def check_groups(report, plan, groups, cells, unit):
    report.figure("groups_planned", len(plan))
    report.figure("groups_found", len(groups))
    if len(groups) != len(plan):
        report.miss(f"groups: {len(groups)} in the database, {len(plan)} planned")
    for group in sorted(plan):
        if group not in groups:
            report.miss(f"groups: {group} is planned but not in the database")
    for group in sorted(set(groups) - set(plan)):
        report.miss(f"groups: {group} is in the database but not planned")

    offset = (0.0, None)
    for group, members in sorted(groups.items()):
        missing = sorted(set(cells) - set(members))
        extra = sorted(set(members) - set(cells))
        if missing:
            report.miss(f"groups: {group} lacks {' '.join(missing)}")
        if extra:
            report.miss(f"groups: {group} has cells beyond spare_mix: {' '.join(extra)}")
        for suffix, inst in sorted(members.items()):
            if suffix in cells and inst.getMaster().getName() != cells[suffix]:
                report.miss(f"groups: {inst.getName()} is a {inst.getMaster().getName()}, not {cells[suffix]}")
            if not inst.isPlaced():
                report.miss(f"groups: {inst.getName()} is not placed")
            # global_connect skips dont_touch cells, so the insertion has to connect their supplies itself.
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND") and \
                        (iterm.getNet() is None or iterm.getNet().getSigType() != iterm.getSigType()):
                    report.miss(f"groups: {inst.getName()} {iterm.getMTerm().getName()} is on no supply net")
            if group in plan:
                box = inst.getBBox()
                distance = abs((box.xMin() + box.xMax()) / 2 / unit - plan[group][0]) + \
                    abs((box.yMin() + box.yMax()) / 2 / unit - plan[group][1])
                if distance >= offset[0]:
                    offset = (distance, inst.getName())
    report.figure("cell_from_plan_um", f"{offset[0]:.1f} {offset[1] or ''}")

    for suffix in cells:
        cell = suffix.rsplit("_", 1)[0]
        if suffix.endswith("_0"):
            count = sum(1 for members in groups.values() for name in members if name.rsplit("_", 1)[0] == cell)
            report.figure(f"cells_{cell}", count)


def check_gates(report, masters, groups):
    for group, members in sorted(groups.items()):
        for suffix, inst in sorted(members.items()):
            kind, inputs, outputs = masters.kind(inst.getMaster())
            if kind == "scan_flop":
                continue
            if not inst.isDoNotTouch():
                report.miss(f"gates: {inst.getName()} is not dont_touch")
            if kind == "tie":
                net = inst.findITerm(outputs[0]).getNet()
                if net is None or not net.isDoNotTouch():
                    report.miss(f"gates: tie net of {inst.getName()} is {'missing' if net is None else 'not dont_touch'}")
                continue
            for pin in inputs:
                problem = tie_source(inst.findITerm(pin).getNet(), group, "tielo")
                if problem:
                    report.miss(f"gates: {inst.getName()} {pin} {problem}")
            for pin in outputs:
                iterm = inst.findITerm(pin)
                net = iterm.getNet()
                if net is not None and (loads(net, iterm) or len(drivers(net)) > 1):
                    others = [other.getInst().getName() + "/" + other.getMTerm().getName() if
                              isinstance(other, odb.dbITerm) else other.getName()
                              for other in list(net.getITerms()) + list(net.getBTerms()) if other != iterm]
                    report.miss(f"gates: {inst.getName()} output {pin} is loaded, {net.getName()} "
                                f"reaches {' '.join(others[:4])}")


def check_flops(report, masters, groups):
    count = 0
    for group, members in sorted(groups.items()):
        for inst in members.values():
            if masters.kind(inst.getMaster())[0] != "scan_flop":
                continue
            count += 1
            name = inst.getName()
            for pin, tie in (("D", "tielo"), ("RESET_B", "tiehi")):
                problem = tie_source(inst.findITerm(pin).getNet(), group, tie)
                if problem:
                    report.miss(f"flops: {name} {pin} {problem}")
            port, _, stop = trace_port(masters, inst.findITerm("CLK").getNet())
            if port != "clk":
                report.miss(f"flops: {name} CLK traces to {port or stop}, not port clk")
            port, inversions, stop = trace_port(masters, inst.findITerm("SCE").getNet())
            if port != "scan_en" or inversions % 2:
                report.miss(f"flops: {name} SCE traces to {port or stop} through {inversions} inverters, "
                            f"not to port scan_en")
            net = inst.findITerm("SCD").getNet()
            if net is None or not drivers(net):
                report.miss(f"flops: {name} SCD is not driven")
            if not in_chain(masters, inst.findITerm("Q").getNet()):
                report.miss(f"flops: {name} Q reaches no scan data pin or port")
    report.figure("spare_flops", count)


def check_ties(report, masters, block):
    ties = 0
    largest = (0, None)
    for inst in block.getInsts():
        kind, _, outputs = masters.kind(inst.getMaster())
        if kind != "tie":
            continue
        ties += 1
        iterm = inst.findITerm(outputs[0])
        net = iterm.getNet()
        if net is None:
            continue
        count = len(loads(net, iterm))
        if count > largest[0]:
            largest = (count, net.getName())
        if count > MAX_FANOUT:
            report.miss(f"tie fanout: {net.getName()} drives {count} loads, over {MAX_FANOUT}")
    report.figure("tie_cells", ties)
    report.figure("tie_fanout_max", f"{largest[0]} {largest[1] or ''}")


def check_distance(report, masters, block, groups, mix, unit, limit):
    spare_ids = {inst.getId() for members in groups.values() for inst in members.values()}

    def centre(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit)

    registers = []
    for inst in block.getInsts():
        kind, inputs, outputs = masters.kind(inst.getMaster())
        if "CLK" in inputs and "Q" in outputs and kind != "clock_gate" and inst.getId() not in spare_ids:
            registers.append((inst.getName(), *centre(inst)))
    report.figure("registers", len(registers))
    if not registers:
        report.miss("distance: no registers in the database")
        return

    for cell, _ in mix:
        spares = [centre(inst) for members in groups.values()
                  for suffix, inst in members.items() if suffix.rsplit("_", 1)[0] == cell]
        if not spares:
            report.miss(f"distance: no spare {cell} in the database")
            continue
        worst = max((min(abs(x - sx) + abs(y - sy) for sx, sy in spares), name) for name, x, y in registers)
        report.figure(f"distance_{cell}_um", f"{worst[0]:.1f} {worst[1]}")
        if worst[0] > limit:
            report.miss(f"distance: {worst[1]} is {worst[0]:.1f} um from the nearest spare {cell}, over {limit:g} um")


def check_routing(report, block, groups, guide):
    if block.getDbUnitsPerMicron() != congestion_map.DBU:
        report.miss(f"routing: the database has {block.getDbUnitsPerMicron()} units per um, "
                    f"congestion_map.py reads guides at {congestion_map.DBU}")
        return
    try:
        gcell, usage = congestion_map.demand_map(congestion_map.read_guides(guide))
    except (OSError, SystemExit) as error:
        report.miss(f"routing: cannot read the guide {guide}: {error}")
        return
    report.figure("gcell_um", f"{gcell / congestion_map.DBU:.2f}")
    report.figure("gcells_over_90pct", sum(1 for line in usage for value in line if value > FULL_GCELL))

    worst = (-1.0, None)
    for group, members in sorted(groups.items()):
        peak = 0.0
        for inst in members.values():
            box = inst.getBBox()
            for row in range(box.yMin() // gcell, (box.yMax() - 1) // gcell + 1):
                for column in range(box.xMin() // gcell, (box.xMax() - 1) // gcell + 1):
                    if 0 <= row < len(usage) and 0 <= column < len(usage[row]):
                        peak = max(peak, usage[row][column])
        if peak > worst[0]:
            worst = (peak, group)
        if peak > FULL_GCELL:
            report.miss(f"routing: {group} sits in a gcell at {100 * peak:.1f}% of the tracks")
    report.figure("group_gcell_usage_max", f"{100 * worst[0]:.1f}% {worst[1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--max-distance", type=float, required=True)
    parser.add_argument("--fault", choices=("missing_group", "loaded_output", "tie_fanout"),
                        help="plant this fault in memory before checking")
    args = parser.parse_args()
    report = Report()

    db = odb.dbDatabase.create()
    try:
        mix, tie_loads = read_spares(args.spares)
        plan = read_plan(args.plan)
        if not os.path.isfile(args.odb) or odb.read_db(db, args.odb) is None:
            raise ValueError(f"cannot read {args.odb}")
        cells = expected_cells(db, mix, tie_loads)
    except (OSError, ValueError) as error:
        report.miss(f"inputs: {error}")
        print("SPARE_CHECK FAIL")
        sys.exit(1)
    block = db.getChip().getBlock()
    if block.getName() != args.design:
        report.miss(f"inputs: {args.odb} holds {block.getName()}, not {args.design}")

    masters = Masters()
    groups = find_groups(block)
    if args.fault:
        if not groups:
            report.miss(f"fault: no spare group to plant {args.fault} in")
        else:
            plant(args.fault, block, masters, groups)
            groups = find_groups(block)

    unit = block.getDbUnitsPerMicron()
    check_groups(report, plan, groups, cells, unit)
    check_gates(report, masters, groups)
    check_flops(report, masters, groups)
    check_ties(report, masters, block)
    check_distance(report, masters, block, groups, mix, unit, args.max_distance)
    check_routing(report, block, groups, args.guide)

    print(f"SPARE_CHECK {'FAIL' if report.failed else 'PASS'}")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
