#!/usr/bin/env python3
"""Floorplan generator: outlines, macro and pin placement Tcl."""

import argparse
import math
import os
import re
import sys

# kit grid
PITCH_X = 0.48
PITCH_Y = 0.42
ROW_HEIGHT = 3.78

SRAM_1024 = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
SRAM_LEF_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class FloorplanError(Exception):
    pass


# Shared helpers

def snap_up(value, pitch):
    return round(math.ceil(round(value / pitch, 6)) * pitch, 3)


def snap_down(value, pitch):
    return round(math.floor(round(value / pitch, 6)) * pitch, 3)


def lef_size(master, lef_dir=SRAM_LEF_DIR):
    path = os.path.join(lef_dir, master + ".lef")
    if not os.path.exists(path):
        raise FloorplanError(f"no LEF for {master} at {path}")
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    raise FloorplanError(f"{path} gives no SIZE for {master}")


def package_parameters(path):
    values = {}
    with open(path) as source:
        for match in re.finditer(r"parameter\s+int\s+(\w+)\s*=\s*([^;]+);", source.read()):
            values[match.group(1)] = eval(match.group(2), {}, dict(values))
    return values


def port_widths(rtl_path, package_path):
    """Ports of a module in declaration order, as (name, direction, width)."""
    parameters = package_parameters(package_path)
    ports = []
    with open(rtl_path) as source:
        text = source.read()
    header = text[text.index("(", text.index("module")):text.index(");")]
    for match in re.finditer(r"(input|output)\s+logic\s*(\[([^\]:]+):0\])?\s*(\w+)", header):
        msb = match.group(3)
        width = eval(msb, {}, dict(parameters)) + 1 if msb else 1
        ports.append((match.group(4), match.group(1), width))
    return ports


def tcl_list(items):
    return "{" + " ".join(items) + "}"


# Partition

# The master is drawn with its inner edge (toward the crossbar) east.
MIN_EDGE_HALO = 10.0
MIN_MACRO_GAP = 20.0
PART_HALO = 10.0
PART_MACRO_GAP = 20.0
PART_CHANNEL = 468.7
PART_STRIP = 170.0
PART_PIN_PITCH = 3 * PITCH_Y
PART_CORE_INSET = 2 * PITCH_X
PART_CORE_INSET_Y = ROW_HEIGHT

# links at channel height, south to north
PART_OWN_INPUTS = ["upd_valid", "upd_h", "upd_freq", "upd_index", "upd_sample", "step_cmd",
                   "rdq_valid", "rdq_clear", "rdq_silent", "rdq_index",
                   "cfg_valid", "cfg_addr", "cfg_data", "scale", "bist_start"]
PART_OWN_OUTPUTS = ["rsp_valid", "rsp_data", "ovf", "bist_done", "bist_fail"]
PART_LINK_ORDER = ["scan_out"] + PART_OWN_OUTPUTS[::-1] + PART_OWN_INPUTS + ["scan_in"]
PART_SOUTH_PINS = [("rst_n", "Metal2"), ("scan_en", "Metal2"), ("clk", "Metal4"),
                   ("test_mode", "Metal2"), ("mbist_en", "Metal2")]
PART_SOUTH_SPACING = 9.6


def part_floorplan(halo=PART_HALO, gap=PART_MACRO_GAP, channel=PART_CHANNEL, strip=PART_STRIP):
    """Outline and macro sites of ntff_part, in um, origin at the die's lower left."""
    width, height = lef_size(SRAM_1024)

    west_x = snap_up(PART_CORE_INSET + halo, PITCH_X)
    east_x = snap_up(west_x + width + gap, PITCH_X)
    south_y = snap_up(PART_CORE_INSET_Y + halo, ROW_HEIGHT)
    north_y = snap_up(south_y + height + channel, ROW_HEIGHT)
    die_width = snap_up(east_x + width + halo + strip + PART_CORE_INSET, PITCH_X)
    die_height = snap_up(north_y + height + halo + PART_CORE_INSET_Y, ROW_HEIGHT)

    # Real SRAMs along the north edge with pins facing south, imaginary ones mirrored
    # along the south edge, bank 0 on the outer (west) half.
    sites = []
    for bank, x in ((0, west_x), (1, east_x)):
        sites.append({"bank": bank, "part": "re", "x": x, "y": north_y, "orient": "R0"})
        sites.append({"bank": bank, "part": "im", "x": x, "y": south_y, "orient": "MX"})

    # The core stops two sites short of the east and west edges and one row short of the
    # north and south edges, so that the Metal1 rails stay inside the die and only the
    # TopMetal1 grid forms supply pins.
    plan = {
        "die": (0.0, 0.0, die_width, die_height),
        "core": (PART_CORE_INSET, PART_CORE_INSET_Y, die_width - PART_CORE_INSET, die_height - PART_CORE_INSET_Y),
        "macro_size": (width, height),
        "sites": sites,
        "halo": halo,
        "gap": gap,
        "channel": (south_y + height, north_y),
        "strip": (east_x + width + halo, die_width - PART_CORE_INSET),
    }
    check_part_fit(plan)
    return plan


def check_part_fit(plan):
    x0, y0, x1, y1 = plan["core"]
    width, height = plan["macro_size"]
    if plan["halo"] < MIN_EDGE_HALO:
        raise FloorplanError(f"a halo of {plan['halo']} um is below the {MIN_EDGE_HALO} um minimum")
    halo = plan["halo"]
    gap = max(plan["gap"], MIN_MACRO_GAP)
    boxes = []
    for site in plan["sites"]:
        box = (site["x"], site["y"], site["x"] + width, site["y"] + height)
        name = f"bank {site['bank']} {site['part']}"
        if box[0] - x0 < halo or box[1] - y0 < halo or x1 - box[2] < halo or y1 - box[3] < halo:
            raise FloorplanError(f"{name} at {box} is closer than {halo} um to the core edge")
        for other_name, other in boxes:
            dx = max(other[0] - box[2], box[0] - other[2])
            dy = max(other[1] - box[3], box[1] - other[3])
            if max(dx, dy) < gap:
                raise FloorplanError(f"{name} and {other_name} are less than {gap} um apart")
        boxes.append((name, box))
    low, high = plan["channel"]
    if high - low < 2 * halo:
        raise FloorplanError("no channel left between the SRAM rows")
    strip_low, strip_high = plan["strip"]
    if strip_high - strip_low < PART_STRIP:
        raise FloorplanError("inner strip narrower than planned")


def part_link_pins(ports, plan):
    """East-edge y of every link bit: own pins on Metal3, feedthrough pins on Metal5."""
    widths = {name: width for name, _, width in ports}
    missing = [name for name in PART_LINK_ORDER if name not in widths]
    missing += ["ft_" + name for name in PART_LINK_ORDER if name != "scan_out" and "ft_" + name not in widths]
    missing += [name for name in ("ret_scan_in", "ret_scan_out") if name not in widths]
    if missing:
        raise FloorplanError("ports missing from the RTL: " + " ".join(missing))

    low, high = plan["channel"]
    groups = {"Metal3": PART_LINK_ORDER,
              "Metal5": ["ft_" + name for name in PART_LINK_ORDER if name not in ("scan_out", "scan_in")]
              + ["ft_scan_in", "ret_scan_out"]}
    placement = {}
    for layer, names in groups.items():
        count = sum(widths[name] for name in names)
        span = (count - 1) * PART_PIN_PITCH
        start = snap_down((low + high - span) / 2, PITCH_Y)
        if start < low + plan["halo"] or start + span > high - plan["halo"]:
            raise FloorplanError(f"{count} pins on {layer} do not fit in the channel")
        y = start
        for name in names:
            placement[name] = (layer, round(y, 3), widths[name])
            y += widths[name] * PART_PIN_PITCH
    return placement


# Bits of one port, lowest index first, upward from y. A twin port gets the same y on
# the west edge.
PLACE_BUS_TCL = r"""proc place_bus {port layer x y pitch width {twin {}}} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      lappend bits [list 0 $name]
    } elseif {[regexp {^(\w+)\[(\d+)\]$} $name -> base index] && $base eq $port} {
      lappend bits [list $index $name]
    }
  }
  if {[llength $bits] != $width} {
    error "port $port has [llength $bits] bits, expected $width"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    set name [lindex $bit 1]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.8 0.2} -force_to_die_boundary
    if {$twin ne {}} {
      set twin_name [string map [list $port $twin] $name]
      place_pin -pin_name $twin_name -layer $layer -location [list 0 $y] -pin_size {0.8 0.2} -force_to_die_boundary
    }
    set y [expr {$y + $pitch}]
  }
}"""


def write_if_changed(path, text):
    # An unchanged file keeps its time stamp, so that make does not redo the floorplan.
    if os.path.exists(path):
        with open(path) as old:
            if old.read() == text:
                return
    with open(path, "w") as out:
        out.write(text)


def write_part_tcl(plan, pins, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    width, height = plan["macro_size"]

    lines = ["# Generated by scripts/floorplan.py", "",
             "# SRAM sites by bank and part",
             f"set sram_master {SRAM_1024}"]
    for site in plan["sites"]:
        lines.append(f"set sram_site({site['bank']},{site['part']}) "
                     f"{{{site['x']:.3f} {site['y']:.3f} {site['orient']}}}")
    lines += ["",
              "# The bank and the part come from the hierarchy: the bank index follows 'bank' or",
              "# 'lane' in the instance path, and the part is an 're' or 'im' level below it.",
              "set placed 0",
              "foreach inst [[ord::get_db_block] getInsts] {",
              "  if {[[$inst getMaster] getName] ne $sram_master} {",
              "    continue",
              "  }",
              "  set name [$inst getName]",
              "  if {![regexp {(?:bank|lane)\\W*([01])} $name -> bank]} {",
              "    error \"no bank index in SRAM instance $name\"",
              "  }",
              "  if {![regexp {(?:^|[_./])(re|im)(?:al|ag)?(?:$|[_./\\[])} $name -> part]} {",
              "    error \"no real or imaginary part in SRAM instance $name\"",
              "  }",
              "  if {[info exists seen($bank,$part)]} {",
              "    error \"SRAM instances $seen($bank,$part) and $name share bank $bank part $part\"",
              "  }",
              "  set seen($bank,$part) $name",
              "  lassign $sram_site($bank,$part) x y orient",
              "  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact",
              "  incr placed",
              "}",
              "if {$placed != 4} {",
              "  error \"expected 4 $sram_master instances, found $placed\"",
              "}",
              ""]
    write_if_changed(os.path.join(out_dir, "macros.tcl"), "\n".join(lines))

    x0, y0, x1, y1 = plan["die"]
    die = " ".join(f"{value:.3f}" for value in plan["die"])
    core = " ".join(f"{value:.3f}" for value in plan["core"])
    lines = ["# Generated by scripts/floorplan.py", f"# die {die}, core {core}", "",
             PLACE_BUS_TCL,
             ""]
    lines.append("# east edge, own links on Metal3 with their twins on the west edge at the same y")
    for name, (layer, y, bits) in pins.items():
        if layer != "Metal3":
            continue
        twin = {"scan_in": "ft_scan_out", "scan_out": "ret_scan_in"}.get(name, "far_" + name)
        twin_arg = f" {twin}" if twin else ""
        lines.append(f"place_bus {name} {layer} {x1:.3f} {y:.3f} {PART_PIN_PITCH:.2f} {bits}{twin_arg}")
    lines += ["", "# east edge, feedthrough links on Metal5"]
    for name, (layer, y, bits) in pins.items():
        if layer == "Metal5":
            lines.append(f"place_bus {name} {layer} {x1:.3f} {y:.3f} {PART_PIN_PITCH:.2f} {bits}")

    strip_low, strip_high = plan["strip"]
    centre = snap_down((strip_low + strip_high) / 2, PITCH_X)
    lines += ["", "# south edge, in the inner strip"]
    for index, (name, layer) in enumerate(PART_SOUTH_PINS):
        x = centre + (index - len(PART_SOUTH_PINS) // 2) * PART_SOUTH_SPACING
        lines.append(f"place_pin -pin_name {name} -layer {layer} -location {{{x:.3f} 0}} "
                     "-pin_size {0.2 0.8} -force_to_die_boundary")
    lines.append("")
    write_if_changed(os.path.join(out_dir, "pins.tcl"), "\n".join(lines))

    write_if_changed(os.path.join(out_dir, "floorplan.mk"),
                     f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n"
                     f"export NTFF_PART_HALO = {plan['halo']}\n")


def part_summary(plan, pins):
    x0, y0, x1, y1 = plan["die"]
    width, height = plan["macro_size"]
    rows = [f"outline      {x1 - x0:.2f} x {y1 - y0:.2f} um, core inset {PART_CORE_INSET} um east and west, {PART_CORE_INSET_Y} um north and south",
            f"SRAM         {width} x {height} um, halo {plan['halo']} um",
            f"channel      y {plan['channel'][0]:.2f} to {plan['channel'][1]:.2f} um",
            f"inner strip  x {plan['strip'][0]:.2f} to {plan['strip'][1]:.2f} um"]
    for site in plan["sites"]:
        rows.append(f"bank {site['bank']} {site['part']}    ({site['x']:.2f}, {site['y']:.2f}) {site['orient']}")
    for layer in ("Metal3", "Metal5"):
        ys = [(y, bits) for lay, y, bits in pins.values() if lay == layer]
        count = sum(bits for _, bits in ys)
        top = max(y + (bits - 1) * PART_PIN_PITCH for y, bits in ys)
        rows.append(f"east {layer}  {count} pins, y {min(y for y, _ in ys):.2f} to {top:.2f} um")
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["part"])
    parser.add_argument("--out", required=True, help="folder for the generated Tcl and make settings")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl/ntff_part.sv"))
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl/ntff_pkg.sv"))
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    try:
        plan = part_floorplan()
        pins = part_link_pins(port_widths(args.rtl, args.package), plan)
        write_part_tcl(plan, pins, args.out)
    except FloorplanError as error:
        print(f"floorplan: {error}", file=sys.stderr)
        print("FAIL")
        return 1
    if args.quiet:
        print("ok")
    else:
        print(part_summary(plan, pins))
    return 0


if __name__ == "__main__":
    sys.exit(main())
