#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_targets.py : floorplan, scan and cell-mix targets of a DEF
# ----------------------------------------------------------------------

import argparse
import gzip
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

ASPECT               = 2.0
ASPECT_TOLERANCE     = 0.02
START_UTILIZATION    = 46.0
UTILIZATION_TOLERANCE = 0.5
TAG_BANKS            = 16
LOG_MACROS           = 2
LEGAL_ORIENTS        = {"N", "FN"}
MIN_HALO_UM          = 2.0
M7_SHARE             = 1.0 / 3.0
M7_SHARE_TOLERANCE   = 0.03
SCAN_CHAINS          = 44
CHAIN_LIMIT          = 1000
SLVT_SHARE_MAX       = 32.0
HOLD_AREA_SHARE_MAX  = 10.0

PIN_SIDES = [
    (re.compile(r"^hdr\d_"), "S"),
    (re.compile(r"^vrd\d_"), "N"),
    (re.compile(r"^clk$"), "N"),
    (re.compile(r"^s_axi_"), "E"),
    (re.compile(r"^(err_irq|axi_clk_en|axi_rst_n)$"), "E"),
    (re.compile(r"^(core_rst_n|scan_)"), "W"),
]

NON_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def read_text(path):
    data = Path(path).read_bytes()
    if path.endswith(".gz"):
        data = gzip.decompress(data)
    return data.decode()


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = read_text(path)
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise SystemExit("no UNITS in %s" % path)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise SystemExit("no DIEAREA in %s" % path)
    design["die"] = [int(value) / scale for value in die.groups()]
    rows = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
            for x, y, count, step in re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]
    if rows:
        heights = sorted({y for _, y, _ in rows})
        pitch = heights[1] - heights[0] if len(heights) > 1 else 0.0
        design["core"] = [min(x for x, _, _ in rows), heights[0],
                          max(x + width for x, _, width in rows), heights[-1] + pitch]
    else:
        design["core"] = None

    components = {}
    for item in sections(text, "COMPONENTS"):
        words = item.split()
        entry = {"master": words[2], "placed": None, "orient": None, "halo": None}
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        if place:
            entry["placed"] = (int(place.group(2)) / scale, int(place.group(3)) / scale)
            entry["orient"] = place.group(4)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", item)
        if halo:
            entry["halo"] = [int(value) / scale for value in halo.groups()]
        components[words[1]] = entry
    design["components"] = components

    pins = {}
    for item in sections(text, "PINS"):
        words = item.split()
        place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        layer = re.search(r"\+\s*LAYER\s+(\w+)", item)
        use = re.search(r"\+\s*USE\s+(\w+)", item)
        pins[words[1]] = {
            "placed": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "layer": layer.group(1) if layer else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    blockages = []
    block = re.search(r"^\s*BLOCKAGES\s+\d+\s*;(.*?)^\s*END\s+BLOCKAGES", text, re.S | re.M)
    if block:
        for item in block.group(1).split(";"):
            layer = re.search(r"-\s*LAYER\s+(\w+)", item)
            for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                box = [int(value) / scale for value in rect.groups()]
                blockages.append((layer.group(1) if layer else None, box))
    design["blockages"] = blockages

    nets = {}
    for item in sections(text, "NETS"):
        words = item.split()
        name = words[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        nets[name] = connections
    design["nets"] = nets
    return design


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def result(self, name, ok, figure):
        self.checks += 1
        if not ok:
            self.failures += 1
        print("%-14s %-4s %s" % (name, "pass" if ok else "FAIL", figure))


def check_outline(design, report):
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    report.result("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                  "die %.2f x %.2f um, aspect %.3f" % (x1 - x0, y1 - y0, aspect))


def check_utilization(design, sizes, core_area, report):
    area = 0.0
    missing = set()
    for entry in design["components"].values():
        master = entry["master"]
        if NON_CELLS.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        area += width * height
    if missing:
        report.result("utilization", False, "no LEF size for %s" % ", ".join(sorted(missing)[:5]))
        return
    share = 100.0 * area / core_area
    report.result("utilization", abs(share - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  "%.1f%% of %.0f um2 (target %.0f%%)" % (share, core_area, START_UTILIZATION))


def side_of(point, die):
    x0, y0, x1, y1 = die
    x, y = point
    distances = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
    return min(distances, key=distances.get)


def check_pins(design, report):
    die = design["die"]
    wrong = []
    unplaced = []
    unknown = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        side = next((want for pattern, want in PIN_SIDES if pattern.search(base)), None)
        if side is None:
            unknown.append(name)
            continue
        if pin["placed"] is None:
            unplaced.append(name)
            continue
        if side_of(pin["placed"], die) != side:
            wrong.append(name)
    report.result("pin sides", not wrong and not unplaced and not unknown,
                  "%d pins, %d on a wrong side, %d unplaced, %d without a rule %s"
                  % (len(design["pins"]), len(wrong), len(unplaced), len(unknown), " ".join((wrong + unplaced + unknown)[:4])))

    order_ok = True
    for group in ("hdr", "vrd"):
        centres = []
        for lane in range(4):
            xs = [pin["placed"][0] for name, pin in design["pins"].items()
                  if name.startswith("%s%d_" % (group, lane)) and pin["placed"]]
            centres.append(sum(xs) / len(xs) if xs else None)
        if None in centres or centres != sorted(centres):
            order_ok = False
    clock = design["pins"].get("clk", {}).get("placed")
    middle = (die[0] + die[2]) / 2.0
    clock_ok = clock is not None and abs(clock[0] - middle) <= 0.1 * (die[2] - die[0])
    report.result("lane order", order_ok and clock_ok,
                  "lanes west to east on both edges: %s, clk at x = %s um"
                  % (order_ok, "%.1f" % clock[0] if clock else "none"))


def check_macros(design, sizes, report):
    x0, y0, x1, y1 = design["die"]
    banks = [(name, entry) for name, entry in design["components"].items() if entry["master"] == "fakeram_256x64"]
    logs = [(name, entry) for name, entry in design["components"].items() if entry["master"] == "fakeram7_128x64"]
    bad = []
    for name, entry in banks + logs:
        if entry["placed"] is None or entry["orient"] not in LEGAL_ORIENTS:
            bad.append(name)
            continue
        width, height = sizes[entry["master"]]
        mx, my = entry["placed"]
        if mx < x0 or my < y0 or mx + width > x1 or my + height > y1:
            bad.append(name)
    report.result("macros", len(banks) == TAG_BANKS and len(logs) == LOG_MACROS and not bad,
                  "%d tag banks, %d log macros, %d unplaced, outside or not in R0/MY %s"
                  % (len(banks), len(logs), len(bad), " ".join(bad[:4])))

    east = all(entry["placed"] and entry["placed"][0] > x0 + 0.75 * (x1 - x0) for _, entry in logs)
    report.result("log place", east, "log macros in the east quarter: %s" % east)

    # Keep-outs: no standard cell may lie within MIN_HALO_UM of a macro.
    boxes = []
    for _, entry in banks + logs:
        if entry["placed"] is None:
            continue
        width, height = sizes[entry["master"]]
        mx, my = entry["placed"]
        boxes.append((mx - MIN_HALO_UM, my - MIN_HALO_UM, mx + width + MIN_HALO_UM, my + height + MIN_HALO_UM))
    intruders = []
    for name, entry in design["components"].items():
        master = entry["master"]
        if entry["placed"] is None or master.startswith("fakeram"):
            continue
        if master not in sizes:
            intruders.append(name + " (no LEF size)")
            continue
        width, height = sizes[master]
        x0, y0 = entry["placed"]
        for bx0, by0, bx1, by1 in boxes:
            if x0 < bx1 and x0 + width > bx0 and y0 < by1 and y0 + height > by0:
                intruders.append(name)
                break
    report.result("keep-outs", not intruders and len(boxes) == len(banks) + len(logs),
                  "%d cells within %.1f um of a macro %s" % (len(intruders), MIN_HALO_UM, " ".join(intruders[:4])))


def check_m7(design, report):
    x0, y0, x1, y1 = design["die"]
    boxes = [box for layer, box in design["blockages"] if layer == "M7"]
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    share = area / ((x1 - x0) * (y1 - y0))
    report.result("M7 reserve", len(boxes) >= 3 and abs(share - M7_SHARE) <= M7_SHARE_TOLERANCE,
                  "%d stripes over %.1f%% of the block" % (len(boxes), 100.0 * share))


def check_scan(design, report):
    components = design["components"]
    flops = {name for name, entry in components.items() if re.match(r"^(DFF|SDF)", entry["master"])}
    plain = [name for name in flops if components[name]["master"].startswith("DFF")]
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def source_of(inst, pin):
        # Walk back through repeaters to the flop or port that drives a pin.
        for _ in range(64):
            net = net_of.get((inst, pin))
            if net is None:
                return None
            driver = None
            for other, other_pin in design["nets"][net]:
                if other == "PIN" and other_pin.startswith("scan_in"):
                    return ("PIN", other_pin)
                if other in flops and other_pin in ("QN", "Q"):
                    return (other, other_pin)
                if other in components and re.match(r"^(BUF|INV|CKINV|HB)", components[other]["master"]) and other_pin == "Y":
                    driver = other
            if driver is None:
                return None
            inst, pin = driver, "A"
        return None

    followers = {}
    heads = []
    for flop in flops:
        source = source_of(flop, "SI")
        if source is None:
            continue
        if source[0] == "PIN":
            heads.append(flop)
        else:
            followers.setdefault(source[0], []).append(flop)
    lengths = []
    forks = sum(1 for sinks in followers.values() if len(sinks) > 1)
    for head in heads:
        length = 0
        node = head
        seen = set()
        while node and node not in seen:
            seen.add(node)
            length += 1
            nexts = followers.get(node, [])
            node = nexts[0] if nexts else None
        lengths.append(length)
    broken = len(flops) - sum(lengths)
    longest = max(lengths or [0])
    ok = len(heads) == SCAN_CHAINS and not plain and broken == 0 and forks == 0 and longest <= CHAIN_LIMIT
    report.result("scan chains", ok,
                  "%d chains, longest %d, %d flops, %d not on a chain, %d forks, %d without scan"
                  % (len(heads), longest, len(flops), broken, forks, len(plain)))


def check_cell_mix(design, sizes, report):
    cells = [entry["master"] for entry in design["components"].values()
             if not NON_CELLS.match(entry["master"]) and not entry["master"].startswith("fakeram")]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / max(len(cells), 1)
    report.result("SLVT share", share <= SLVT_SHARE_MAX, "%.1f%% of %d cells (at most %.0f%%)" % (share, len(cells), SLVT_SHARE_MAX))

    total = 0.0
    hold = 0.0
    for name, entry in design["components"].items():
        master = entry["master"]
        if NON_CELLS.match(master) or master.startswith("fakeram") or master not in sizes:
            continue
        width, height = sizes[master]
        total += width * height
        if name.startswith("hold"):
            hold += width * height
    share = 100.0 * hold / max(total, 1e-9)
    report.result("hold buffers", share < HOLD_AREA_SHARE_MAX, "%.2f%% of %.0f um2 cell area (under %.0f%%)" % (share, total, HOLD_AREA_SHARE_MAX))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--core", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--checks", default="outline,utilization,pins,macros,m7")
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    report = Report()
    wanted = args.checks.split(",")
    known = {"outline", "utilization", "pins", "macros", "m7", "scan", "mix"}
    unknown = [name for name in wanted if name not in known]
    if unknown:
        print("unknown check %s" % ", ".join(unknown))
        return 1
    core = args.core or design["core"]
    if core is None:
        print("no core rows in %s" % args.def_file)
        return 1
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    if "outline" in wanted:
        check_outline(design, report)
    if "utilization" in wanted:
        check_utilization(design, sizes, core_area, report)
    if "pins" in wanted:
        check_pins(design, report)
    if "macros" in wanted:
        check_macros(design, sizes, report)
    if "m7" in wanted:
        check_m7(design, report)
    if "scan" in wanted:
        check_scan(design, report)
    if "mix" in wanted:
        check_cell_mix(design, sizes, report)

    if report.checks == 0:
        print("no check ran")
        return 1
    print("layout targets: %d passed, %d failed" % (report.checks - report.failures, report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
