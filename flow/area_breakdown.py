#!/usr/bin/env python3
# ----------------------------------------------------------------------
# area_breakdown.py : standard-cell area by module and class
# ----------------------------------------------------------------------

import argparse
import collections
import re
import sys
from pathlib import Path

SEQUENTIAL = ("DFF", "SDF", "ICG", "fakeram")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLASSES = ["register", "scan", "hold mux", "D-pin logic", "logic", "buffer", "clock gate"]

# Scan flop of each plain flop, as the floorplan stage swaps them.
SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(L|SL)$")


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def read_lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def parse(path):
    text = Path(path).read_text()
    instances = {}
    driver = {}
    loads = collections.defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)", body, re.S):
            pins[pin.group(1)] = [net.strip() for net in pin.group(2).strip("{} ").split(",") if net.strip()]
        instances[name] = (master, pins)
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = name
                else:
                    loads[net].append((name, pin))
    return instances, driver, loads


# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

def module_of(name):
    path = re.sub(r"\[\d+\]", "[]", name).split(".")[:-1]
    kept = [part for part in path if part.startswith(("u_", "g_"))]
    return ".".join(kept) or "top"


def breakdown(instances, driver, loads, areas):
    sinks = {}

    def sink_modules(name):
        if name in sinks:
            return sinks[name]
        sinks[name] = frozenset()
        found = set()
        for pin, nets in instances[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                readers = loads.get(net, [])
                if not readers:
                    found.add("ports")
                for reader, _ in readers:
                    if instances[reader][0].startswith(SEQUENTIAL):
                        found.add(module_of(reader))
                    else:
                        found |= sink_modules(reader)
        sinks[name] = frozenset(found)
        return sinks[name]

    table = collections.defaultdict(collections.Counter)
    missing = set()
    for name, (master, pins) in instances.items():
        if master.startswith(("fakeram", "TAPCELL", "FILLER", "DECAP")):
            continue
        if master not in areas:
            missing.add(master)
            continue
        area = areas[master]
        if master.startswith("ICG"):
            table[module_of(name)]["clock gate"] += area
            continue
        if master.startswith(("DFF", "SDF")):
            table[module_of(name)]["register"] += area
            twin = SCAN_TWIN.match(master)
            if twin:
                scan = "SDFHx%s_ASAP7_75t_%s" % twin.groups()
                table[module_of(name)]["scan"] += areas.get(scan, area) - area
            continue

        kind = "logic"
        if master.startswith(("BUF", "INV", "HB")):
            kind = "buffer"
        output = pins.get("Y", [])
        readers = loads.get(output[0], []) if output else []
        if readers and all(pin == "D" and instances[reader][0].startswith(("DFF", "SDF"))
                           for reader, pin in readers):
            kind = "D-pin logic"
            feedback = set()
            for reader, _ in readers:
                for net in instances[reader][1].get("QN", []):
                    feedback.add(net)
                    for inverter, _ in loads.get(net, []):
                        if instances[inverter][0].startswith("INV"):
                            feedback.update(instances[inverter][1].get("Y", []))
            inputs = {net for pin, nets in pins.items() if pin != "Y" for net in nets}
            if inputs & feedback:
                kind = "hold mux"
        modules = sorted(sink_modules(name)) or ["unread"]
        for module in modules:
            table[module][kind] += area / len(modules)
    return table, missing


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="standard-cell area by module and class")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    areas = read_lef_areas(args.lef)
    instances, driver, loads = parse(args.netlist)
    table, missing = breakdown(instances, driver, loads, areas)
    if missing:
        print("area: FAIL no LEF size for %s" % ", ".join(sorted(missing)[:5]))
        return 1

    print("%-36s" % "module" + "".join("%12s" % name for name in CLASSES) + "%12s" % "total")
    totals = collections.Counter()
    for module, row in sorted(table.items(), key=lambda item: -sum(item[1].values())):
        totals.update(row)
        print("%-36s" % module[:36] + "".join("%12.1f" % row[name] for name in CLASSES)
              + "%12.1f" % sum(row[name] for name in CLASSES))
    print("%-36s" % "all" + "".join("%12.1f" % totals[name] for name in CLASSES)
          + "%12.1f" % sum(totals[name] for name in CLASSES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
