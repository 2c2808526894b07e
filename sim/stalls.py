#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stalls.py : table of workload rate and lane stall causes
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CAUSES = ["reset", "queue", "slots", "credit_none", "credit_unlent", "credit_offer", "other"]
LANES = 4

FIGURE = re.compile(r"^FIGURE headers_per_cycle (\d+\.\d+)$")
LOW = re.compile(r"^workload: hdr_ready low in (\d+) of (\d+) lane cycles")
LANE = re.compile(r"^stalls: lane (\d) low (\d+) " + " ".join(rf"{c} (\d+)" for c in CAUSES) + r" several (\d+)$")
SEED = re.compile(r"seed-(\d+)\.log$")


def read_log(path):
    text = Path(path).read_text(errors="replace").splitlines()
    result = {"rate": None, "low": None, "lanes": {}, "errors": [], "passed": False}
    for line in text:
        if m := FIGURE.match(line):
            result["rate"] = float(m.group(1))
        elif m := LOW.match(line):
            result["low"] = int(m.group(1))
        elif m := LANE.match(line):
            values = [int(v) for v in m.groups()]
            result["lanes"][values[0]] = {"low": values[1], "several": values[-1],
                                          **dict(zip(CAUSES, values[2:-1]))}
        elif line.startswith("stalls:") and not line.startswith("stalls: window"):
            result["errors"].append(line)
        elif "BENCH FAIL" in line:
            result["errors"].append(line)
    kept = [line for line in text if not line.startswith(("- ", "stalls:"))]
    result["passed"] = bool(kept) and kept[-1] == "BENCH PASS"
    if result["rate"] is None:
        result["errors"].append("no headers_per_cycle figure")
    if result["low"] is None:
        result["errors"].append("no count of low ready cycles")
    if sorted(result["lanes"]) != list(range(LANES)):
        result["errors"].append("stall counts missing for some lanes")
    else:
        for lane, counts in result["lanes"].items():
            if sum(counts[c] for c in CAUSES) != counts["low"]:
                result["errors"].append(f"lane {lane} causes do not add up to its low cycles")
        total = sum(counts["low"] for counts in result["lanes"].values())
        if result["low"] is not None and total != result["low"]:
            result["errors"].append(f"monitor counts {total} low cycles, the testbench {result['low']}")
    if not result["passed"]:
        result["errors"].append("the run did not end with BENCH PASS")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--expect-forced", action="store_true",
                        help="first log is a run with one queue stall forced on lane 0, second the same run without")
    args = parser.parse_args()

    results = [(path, read_log(path)) for path in args.logs]
    failed = False

    header = ["seed", "rate", "low"] + CAUSES + ["several"]
    print("  ".join(f"{h:>13}" if i > 2 else f"{h:>6}" for i, h in enumerate(header)))
    for path, result in results:
        m = SEED.search(path)
        seed = m.group(1) if m else Path(path).stem
        if result["errors"]:
            failed = True
            for error in result["errors"]:
                print(f"stalls: {path}: {error}")
            continue
        sums = {c: sum(lane[c] for lane in result["lanes"].values()) for c in CAUSES + ["several"]}
        row = [seed, f"{result['rate']:.3f}", str(result["low"])] + [str(sums[c]) for c in CAUSES + ["several"]]
        print("  ".join(f"{v:>13}" if i > 2 else f"{v:>6}" for i, v in enumerate(row)))

    if args.expect_forced:
        if len(results) != 2 or any(r["errors"] for _, r in results):
            print("stalls: the forced check needs two clean runs")
            return 1
        forced = results[0][1]["lanes"][0]["queue"]
        plain = results[1][1]["lanes"][0]["queue"]
        if forced < plain + 1:
            print(f"stalls: FAIL forced queue stall not counted on lane 0 ({forced} against {plain} unforced)")
            return 1
        print(f"stalls: forced queue stall counted on lane 0 ({forced} against {plain} unforced)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
