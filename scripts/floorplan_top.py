#!/usr/bin/env python3
"""Floorplan of ntff_top: outline, partition and row buffer placement, and pins."""

import argparse
import math
import os
import re
import sys

# grid in nm
DBU = 1000
X_PITCH = 480
Y_PITCH = 420
ROW = 3780

# margins and channels in um
DIE_MARGIN_X = 4.8
DIE_MARGIN_Y = 3.78
EDGE_HALO = 10.0
OUTER_MARGIN = 20.0
MACRO_SPACING = 20.0
CHANNEL = 20.0
CHANNEL_MAX = 40.0
CORRIDOR = 25.0
# The corridor's top row ends on a row edge, and its Metal1 rail reaches 0.22 um above that edge.
# The partitions stand two tracks higher, so that the rail stays clear of their obstruction.
RAIL_CLEARANCE = 0.84
# The die plan leaves a strip of 6:1, and the centre region takes what the partitions leave of it.
ASPECT = 6.0
ASPECT_TOLERANCE = 0.005
# The top's cells took 72% of the rows of an 800 um centre region after the tree (run r14).
CENTRE_MIN = 920.0
# the face port's 70 pins take 67.2 um
FACE_GAP_MIN = 80.0
PIN_PITCH = 0.96
PIN_LAYERS = ("Metal2", "Metal4")
PIN_SIZE = (0.2, 0.72)
GROUP_GAP = 10.0

PART_MASTER = "ntff_part"
BUFFER_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_LEF = "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"


def fail(message):
    sys.exit(f"floorplan_top: {message}")


def nm(um):
    return round(um * DBU)


def um(value):
    return value / DBU


def snap_up(value, pitch):
    return -(-value // pitch) * pitch


def snap_down(value, pitch):
    return value // pitch * pitch


def read_macro(path, name):
    """Size and pin rectangles of one LEF macro."""
    if not os.path.exists(path):
        fail(f"{path} not found")
    text = open(path).read()
    start = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$", text, re.M)
    if not start:
        fail(f"{path} has no macro {name}")
    end = re.search(rf"^\s*END\s+{re.escape(name)}\s*$", text[start.end():], re.M)
    body = text[start.end():start.end() + end.start()]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
        if rect:
            pins[pin.group(1)] = tuple(nm(float(v)) for v in rect.groups())
    return nm(float(size.group(1))), nm(float(size.group(2))), pins


def top_ports(path):
    """Port names and widths of ntff_top, read from its module header."""
    text = open(path).read()
    header = text[text.index("module ntff_top"):text.index(");")]
    package = open(os.path.join(os.path.dirname(path), "ntff_pkg.sv")).read()
    values = {k: int(v) for k, v in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)\s*;", package)}
    chains = re.search(r"SCAN_CHAINS\s*=\s*([^;]+);", package).group(1)
    values["SCAN_CHAINS"] = eval(chains, {}, values)
    ports = []
    for match in re.finditer(r"(input|output)\s+logic\s*(\[([^:]+):0\])?\s*(\w+)", header):
        high = eval(match.group(3), {}, values) if match.group(2) else None
        if high is None:
            ports.append(match.group(4))
        else:
            ports += [f"{match.group(4)}[{i}]" for i in range(high + 1)]
    return ports


def plan(part_lef, pdk_root):
    part_w, part_h, part_pins = read_macro(part_lef, PART_MASTER)
    buffer_w, buffer_h, _ = read_macro(os.path.join(pdk_root, SRAM_LEF), BUFFER_MASTER)

    # Mirrored copies stay on track only if the partition itself is a whole number of pitches.
    if part_w % X_PITCH or part_h % Y_PITCH:
        fail(f"partition {um(part_w)} x {um(part_h)} um is not on the 0.48 / 0.42 um pitches")

    # link span on the partition's inner (east) edge
    inner = [r for r in part_pins.values() if r[2] == part_w]
    if not inner:
        fail("partition LEF has no pins on its east edge")
    link_top = max(r[3] for r in inner)

    # partitions along y, over the south corridor
    part_y = snap_up(nm(CORRIDOR), ROW) + nm(RAIL_CLEARANCE)
    core_h = snap_up(part_y + part_h + nm(EDGE_HALO), ROW)
    core_x0 = nm(DIE_MARGIN_X)
    core_y0 = nm(DIE_MARGIN_Y)
    die_h = core_h + 2 * core_y0
    die_w = snap_down(round(ASPECT * die_h), X_PITCH)
    core_w = die_w - 2 * core_x0

    # partitions along x, relative to the core origin, mirrored about the middle
    # The outer margins hold rows for the tie cells of the outer partitions' unused far inputs,
    # beside their pins, and a supply strap pair for those rows.
    part0_x = snap_up(nm(OUTER_MARGIN), X_PITCH)
    part1_x = snap_up(part0_x + part_w + nm(CHANNEL), X_PITCH)
    part2_x = core_w - part1_x - part_w
    part3_x = core_w - part0_x - part_w
    centre_x0 = part1_x + part_w
    centre_w = part2_x - centre_x0
    if part1_x - part0_x - part_w > nm(CHANNEL_MAX):
        fail("channel between partitions is over 40 um")
    if centre_w < nm(CENTRE_MIN):
        fail(f"centre region of {um(centre_w)} um is under {CENTRE_MIN} um")

    # row buffers: north one R0 with its pins facing south, south one MX with its pins facing north
    # The face port sits on the middle of the north edge and its bus comes down beside the buffers,
    # which take the west half of the centre with the averager between them.
    middle = die_w // 2 - core_x0
    buffer_x = centre_x0 + snap_up(nm(MACRO_SPACING), X_PITCH)
    north_y = snap_down(core_h - nm(EDGE_HALO) - buffer_h, ROW)
    south_y = snap_up(part_y + link_top + nm(MACRO_SPACING), ROW)
    face_x0 = buffer_x + buffer_w
    face_x1 = max(face_x0 + nm(FACE_GAP_MIN), 2 * middle - face_x0)
    if face_x0 > middle or face_x1 > part2_x:
        fail("the face port's gap does not reach the middle of the strip")
    if south_y + buffer_h + nm(MACRO_SPACING) > north_y:
        fail("row buffers do not fit in the north half of the centre region")

    return {
        "die": (0, 0, die_w, die_h),
        "core": (core_x0, core_y0, core_x0 + core_w, core_y0 + core_h),
        "parts": [(core_x0 + x, core_y0 + part_y, orient)
                  for x, orient in ((part0_x, "R0"), (part1_x, "R0"), (part2_x, "MY"), (part3_x, "MY"))],
        "buffers": [(core_x0 + buffer_x, core_y0 + north_y, "R0"), (core_x0 + buffer_x, core_y0 + south_y, "MX")],
        "part_size": (part_w, part_h),
        "buffer_size": (buffer_w, buffer_h),
        "centre": (core_x0 + centre_x0, core_x0 + part2_x),
        "face_gap": (core_x0 + face_x0, core_x0 + face_x1),
        "corridor": (core_y0, core_y0 + part_y),
    }


def pin_row(names, x_start):
    """Pins side by side from x_start, on tracks, alternating layers."""
    placed = []
    x = snap_up(nm(x_start), X_PITCH)
    for k, name in enumerate(names):
        placed.append((name, PIN_LAYERS[k % 2], x))
        x += nm(PIN_PITCH)
    return placed


def pins(floorplan, ports):
    def pick(pattern):
        return [p for p in ports if re.fullmatch(pattern, p)]

    def chains(first, last):
        picked = []
        for i in range(first, last + 1):
            picked += [f"scan_in[{i}]", f"scan_out[{i}]"]
        return picked

    width = len(pick(r"fs_.*")) * PIN_PITCH
    gap_x0, gap_x1 = (um(v) for v in floorplan["face_gap"])
    if width + 2 * 2.0 > gap_x1 - gap_x0:
        fail(f"{width:.1f} um of face port pins do not fit in the {gap_x1 - gap_x0:.1f} um gap")
    middle = um(floorplan["die"][2]) / 2
    north = pin_row(pick(r"fs_.*"), max(gap_x0 + 2.0, middle - width / 2))

    # south: control pins around the middle of the strip, readout to the west, APB to the east, and each
    # side's partition chains beyond them
    control = ["mbist_start", "mbist_done", "mbist_fail", "irq", "test_mode", "scan_en", "mbist_en",
               "rst_n", "clk", "pclk", "presetn"] + chains(24, 29)
    groups = [chains(0, 11), pick(r"rd_.*"), control, pick(r"apb_.*"), chains(12, 23)]
    placed_names = set(sum(groups, []) + pick(r"fs_.*"))
    missing = [p for p in ports if p not in placed_names]
    if missing:
        fail(f"no side for ports {missing[:8]}")
    control_x = middle - (control.index("clk") + 0.5) * PIN_PITCH
    south = pin_row(control, control_x)
    x = um(south[0][2]) - GROUP_GAP
    for names in reversed(groups[:2]):
        x -= len(names) * PIN_PITCH
        south = pin_row(names, x) + south
        x -= GROUP_GAP
    x = um(south[-1][2]) + GROUP_GAP
    for names in groups[3:]:
        south += pin_row(names, x)
        x = um(south[-1][2]) + GROUP_GAP
    centre_x0, centre_x1 = floorplan["centre"]
    if south[0][2] < centre_x0 or south[-1][2] > centre_x1:
        fail("south pins spill out of the centre region")
    return north, south


def write_tcl(floorplan, north, south, path):
    die_h = floorplan["die"][3]
    lines = [
        "# ntff_top macro and pin placement, written by scripts/floorplan_top.py",
        "",
        "proc instances_of {master} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }",
        "  }",
        "  return [lsort -dictionary $found]",
        "}",
        "",
        "# partitions, west to east by instance name",
        f"set parts [instances_of {PART_MASTER}]",
        f"if {{[llength $parts] != 4}} {{ error \"expected four {PART_MASTER}, found $parts\" }}",
    ]
    for k, (x, y, orient) in enumerate(floorplan["parts"]):
        lines.append(f"place_macro -macro_name [lindex $parts {k}] -location {{{um(x)} {um(y)}}} -orientation {orient}")
    lines += [
        "",
        "# row buffers, E above H, pins facing the averager between them",
        f"set buffers [instances_of {BUFFER_MASTER}]",
        f"if {{[llength $buffers] != 2}} {{ error \"expected two {BUFFER_MASTER}, found $buffers\" }}",
    ]
    for k, (x, y, orient) in enumerate(floorplan["buffers"]):
        lines.append(f"place_macro -macro_name [lindex $buffers {k}] -location {{{um(x)} {um(y)}}} -orientation {orient}")
    lines += [
        "foreach name [concat $parts $buffers] {",
        "  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM",
        "}",
        "",
        "# south corridor under the partitions",
        "# Soft blockages keep the logic in the centre region, so that the corridor rows stay free for the",
        "# clock trunk and the buffers of the static test controls and the reset.",
    ]
    corridor_y0, corridor_y1 = floorplan["corridor"]
    core_x0, _, core_x1, _ = floorplan["core"]
    centre_x0, centre_x1 = floorplan["centre"]
    for x0, x1 in ((core_x0, centre_x0), (centre_x1, core_x1)):
        lines.append(f"set corridor [odb::dbBlockage_create [ord::get_db_block] {x0} {corridor_y0} {x1} {corridor_y1}]")
        lines.append("$corridor setSoft")
    lines += [
        "",
        "# face port, north over the face bus gap",
    ]
    size = f"{{{PIN_SIZE[0]} {PIN_SIZE[1]}}}"
    for name, layer, x in north:
        lines.append(f"place_pin -pin_name {name} -layer {layer} -location {{{um(x)} {um(die_h)}}} -pin_size {size} -force_to_die_boundary")
    lines += ["", "# readout, control, APB and scan, south"]
    for name, layer, x in south:
        lines.append(f"place_pin -pin_name {name} -layer {layer} -location {{{um(x)} 0}} -pin_size {size} -force_to_die_boundary")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["area", "tcl", "report"])
    parser.add_argument("--part-lef", required=True)
    parser.add_argument("--rtl", default=os.path.join(os.path.dirname(__file__), "..", "rtl", "ntff_top.sv"))
    parser.add_argument("--out")
    args = parser.parse_args()
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    floorplan = plan(args.part_lef, pdk_root)

    if args.command == "area":
        print(" ".join(f"{um(v)}" for v in floorplan["die"] + floorplan["core"]))
        return
    north, south = pins(floorplan, top_ports(args.rtl))
    if args.command == "tcl":
        if not args.out:
            fail("tcl needs --out")
        write_tcl(floorplan, north, south, args.out)
        return
    die = floorplan["die"]
    core = floorplan["core"]
    print(f"die   {um(die[2]):.2f} x {um(die[3]):.2f} um")
    print(f"core  {um(core[0]):.2f} {um(core[1]):.2f} {um(core[2]):.2f} {um(core[3]):.2f}")
    for k, (x, y, orient) in enumerate(floorplan["parts"]):
        print(f"partition {k}  {um(x):.2f} {um(y):.2f} {orient}")
    for k, (x, y, orient) in enumerate(floorplan["buffers"]):
        print(f"row buffer {k}  {um(x):.2f} {um(y):.2f} {orient}")
    gap = floorplan["face_gap"]
    print(f"centre {um(floorplan['centre'][0]):.2f} to {um(floorplan['centre'][1]):.2f}, face bus gap {um(gap[1] - gap[0]):.2f} um")
    print(f"pins  {len(north)} north, {len(south)} south from {um(south[0][2]):.2f} to {um(south[-1][2]):.2f}")


if __name__ == "__main__":
    main()
