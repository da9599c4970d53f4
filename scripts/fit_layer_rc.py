#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance of a routed level, fitted to its extraction.

The flow estimates wire parasitics from per-layer values before detailed routing (placement,
clock tree, global route). This script fits those values to a routed database of the same
level: the routed length of every net on each layer from the DEF against the net's total
capacitance and total resistance in a SPEF of that database, by least squares over the nets of
at least --min-length um (the long nets, whose slew and delay the repairs act on). Signal and
clock nets are fitted apart. It writes a Tcl file of set_layer_rc and set_wire_rc commands.

    fit_layer_rc.py DEF SPEF --min-length 300 --source "run r23, sign-off slow corner" --out FILE
"""
import argparse
import collections
import re
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def routed_lengths(path):
    """{net: (use, Counter(layer -> um))} from the NETS section of a DEF."""
    nets = {}
    scale = None
    with open(path) as handle:
        inside = False
        current = None
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            if text.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                current = [text.split()[1], "SIGNAL", collections.Counter()]
                nets[current[0]] = current
            if current is None:
                continue
            use = re.search(r"\+ USE (\w+)", text)
            if use:
                current[1] = use.group(1)
            match = re.match(r"^(?:\+ ROUTED|NEW)\s+(\S+)(.*)$", text)
            if not match or "RECT" in match.group(2):
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2))
            last_x = last_y = None
            length = 0
            for x, y in points:
                x = last_x if x == "*" else int(x)
                y = last_y if y == "*" else int(y)
                if last_x is not None:
                    length += abs(x - last_x) + abs(y - last_y)
                last_x, last_y = x, y
            current[2][match.group(1)] += length
    if scale is None:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS")
    return {name: (use, {layer: value / scale for layer, value in lengths.items()})
            for name, use, lengths in nets.values()}


def extracted(path):
    """{net: (capacitance pF, resistance ohm)} from a SPEF."""
    names = {}
    cap_scale = None
    res_scale = None
    totals = {}
    with open(path) as handle:
        mode = None
        net = None
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*NAME_MAP"):
                mode = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                totals[net] = [float(fields[2]) * cap_scale, 0.0]
                mode = None
            elif line.startswith("*RES"):
                mode = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                mode = None
            elif mode == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif mode == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3]) * res_scale
    if cap_scale is None or res_scale is None:
        sys.exit(f"{path}: no *C_UNIT or *R_UNIT")
    return totals


def least_squares(rows, values):
    """Solve min |A x - b| by the normal equations (A has few columns)."""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            raise ValueError(f"no routed length on {LAYERS[column]}")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for other in range(size):
            if other != column:
                factor = matrix[other][column] / matrix[column][column]
                matrix[other] = [a - factor * b for a, b in zip(matrix[other], matrix[column])]
                vector[other] -= factor * vector[column]
    return [vector[i] / matrix[i][i] for i in range(size)]


def fit(nets, totals, uses, min_length):
    rows, caps, resistances = [], [], []
    for name, (use, lengths) in nets.items():
        key = name.replace("\\", "")
        if use not in uses or key not in totals:
            continue
        row = [lengths.get(layer, 0.0) for layer in LAYERS]
        if sum(row) < min_length:
            continue
        rows.append(row)
        caps.append(totals[key][0])
        resistances.append(totals[key][1])
    if len(rows) < 4 * len(LAYERS):
        raise ValueError(f"only {len(rows)} {'/'.join(uses)} nets of {min_length} um or more")
    cap = least_squares(rows, caps)
    res = least_squares(rows, resistances)
    share = [sum(row[i] for row in rows) for i in range(len(LAYERS))]
    total = sum(share)
    # one value for wires without a layer: the per-layer values weighted by routed length
    wire_cap = sum(c * s for c, s in zip(cap, share)) / total
    wire_res = sum(r * s for r, s in zip(res, share)) / total
    errors = sorted(abs(sum(c * l for c, l in zip(cap, row)) - value) / value
                    for row, value in zip(rows, caps) if value > 0)
    return {"nets": len(rows), "cap": cap, "res": res, "share": [s / total for s in share],
            "wire": (wire_res, wire_cap), "median_error": errors[len(errors) // 2]}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--min-length", type=float, default=300.0)
    parser.add_argument("--source", required=True, help="run and extraction, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    nets = routed_lengths(args.def_file)
    totals = extracted(args.spef_file)
    try:
        signal = fit(nets, totals, ("SIGNAL",), args.min_length)
        clock = fit(nets, totals, ("CLOCK",), args.min_length / 3)
    except ValueError as error:
        sys.exit(f"fit_layer_rc: {error}")
    for layer, value in zip(LAYERS, signal["cap"] + signal["res"]):
        if value <= 0:
            sys.exit(f"fit_layer_rc: non-positive fitted value on {layer}")
    # Units as the Liberty gives them: kohm and pF per um.
    lines = [
        "# Generated by scripts/fit_layer_rc.py; do not edit.",
        f"# Fitted to {args.source}: {signal['nets']} signal nets of {args.min_length:g} um or more",
        f"# (median error of the capacitance fit {signal['median_error']:.1%}) and {clock['nets']} clock nets.",
        "# Routed length share of those signal nets: "
        + ", ".join(f"{layer} {share:.1%}" for layer, share in zip(LAYERS, signal["share"])) + ".",
        "# Metal1 (pin stubs only) and the vias keep the platform's values.",
        "source $::env(PLATFORM_DIR)/setRC.tcl",
    ]
    for layer, cap, res in zip(LAYERS, signal["cap"], signal["res"]):
        lines.append(f"set_layer_rc -layer {layer} -resistance {res * 1e-3:.5E} -capacitance {cap:.5E}")
    lines.append(f"set_wire_rc -signal -resistance {signal['wire'][0] * 1e-3:.5E} -capacitance {signal['wire'][1]:.5E}")
    lines.append(f"set_wire_rc -clock -resistance {clock['wire'][0] * 1e-3:.5E} -capacitance {clock['wire'][1]:.5E}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for layer, cap, res in zip(LAYERS, signal["cap"], signal["res"]):
        print(f"{layer}: {cap * 1e3:.3f} fF/um, {res:.3f} ohm/um")
    print(f"clock wires: {clock['wire'][1] * 1e3:.3f} fF/um, {clock['wire'][0]:.3f} ohm/um")


if __name__ == "__main__":
    main()
