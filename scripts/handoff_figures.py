#!/usr/bin/env python3
# python3 scripts/handoff_figures.py build/signoff/full --build build/flow > build/handoff_figures.rst
# prints the closing-run tables of doc/power_grid.rst and doc/integration.rst from a sign-off
# output folder and the flow's build folder; exits 1 when a figure is missing
import argparse
import json
import re
import sys
from pathlib import Path

DROP_TEXT = re.compile(r"^([-\d.eE+]+) ?% \(at most ([\d.eE+]+)\), ([-\d.eE+]+) mV at (\S+) \(([-\d.eE+]+), ([-\d.eE+]+)\)$")
ARRIVAL = re.compile(r"^clock_arrival_(.+)_([^_]+)_([^_]+)_ns$")
PORT_SKEW_TEXT = re.compile(r"^([-\d.eE+]+) ?ns \(at most ([\d.eE+]+)\), (\S+) at ([-\d.eE+]+), mean ([-\d.eE+]+); (\d+) of (\d+) port registers over$")
CHAIN_LINE = re.compile(r"^chain (\d+) (\S+) (\d+)$")
STAGE_LINE = re.compile(r"^stage \S+: setup wns .*$")
SKEW_END = re.compile(r"\b(setup|hold) skew\b|No launch/capture paths found")
POWER_PARTS = ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad")
ESTIMATE = "estimate, the SRAMs have typical-only Liberty models"
SUPPLY_V = 0.70


def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return "\n".join(lines) + "\n"


def check_of(report, name, missing):
    check = report.get("checks", {}).get(name)
    if check is None:
        missing.append(f"check {name} was not run")
    elif check["status"] == "error":
        missing.append(f"check {name} could not run: " + "; ".join(item["text"] for item in check["items"][:2]))
    return check


def drop_table(report, missing):
    check = check_of(report, "ir", missing)
    if check is None:
        return ""
    rows = []
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = DROP_TEXT.match(item["text"])
        if not match:
            missing.append(f"ir item {item['name']} unread: {item['text']!r}")
            continue
        share, limit, millivolts, instance, x, y = match.groups()
        rows.append([item["name"].split("/", 1)[1], f"{float(millivolts):.2f}", f"{float(share):.3f}%",
                     f"{100 * float(share) / float(limit):.0f}% of {float(limit):g}%",
                     f"``{instance}`` ({float(x):g}, {float(y):g})", item["status"]])
    if not rows:
        missing.append("the ir check gave no drop per net")
        return ""
    notes = "".join(f"\nNote from sign-off: {note}\n" for note in check.get("notes", []))
    return table(f"Static drop ({ESTIMATE})", ["net", "drop (mV)", "of the supply", "of the limit", "worst cell (x, y)", "check"],
                 rows, [10, 12, 14, 16, 38, 10]) + notes


def power_table(report, missing):
    figures = report.get("figures", {})
    check_of(report, "power", missing)
    if "power_mw" not in figures:
        missing.append("figure power_mw")
        return ""
    rows = [["total", f"{figures['power_mw']:.2f}"], [f"supply current at {SUPPLY_V:.2f} V (mA)", f"{figures['power_mw'] / SUPPLY_V:.1f}"]]
    rows += [[part, f"{figures[f'{part}_power_mw']:.2f}"] for part in POWER_PARTS if f"{part}_power_mw" in figures]
    if "workload_ns" in figures:
        rows.append(["workload length", f"{figures['workload_ns']:.0f} ns"])
    return table(f"Power at the typical corner, workload run ({ESTIMATE})", ["part", "mW"], rows, [40, 20])


def clock_table(report, missing):
    figures = report.get("figures", {})
    check = check_of(report, "clocks", missing)
    arrivals = {}
    for name, value in figures.items():
        match = ARRIVAL.match(name)
        if match:
            clock, mode, corner = match.groups()
            arrivals[(clock, mode, corner)] = value
    skews = {}
    for item in check["items"] if check else []:
        if not item["name"].startswith("port_skew/"):
            continue
        label, clock = item["name"][len("port_skew/"):].rsplit("/", 1)
        match = PORT_SKEW_TEXT.match(item["text"])
        if not match:
            missing.append(f"clocks item {item['name']} unread: {item['text']!r}")
            continue
        offset, limit, pin, _, _, over, count = match.groups()
        skews[(clock, label)] = (float(offset), float(limit), pin, int(over), int(count), item["status"])
    if not arrivals:
        missing.append("figures clock_arrival_*_ns")
        return ""
    rows = []
    for clock, mode, corner in sorted(arrivals):
        label = f"{mode}/{corner}"
        skew = skews.get((clock, label))
        if skew is None:
            skew_cells = ["", "", ""]
        else:
            offset, limit, pin, over, count, status = skew
            skew_cells = [f"{1000 * offset:.1f} (at most {1000 * limit:.1f})", f"``{pin}``", f"{status}, {over} of {count} over"]
        rows.append([f"``{clock}``", label, f"{1000 * arrivals[(clock, mode, corner)]:.1f}"] + skew_cells)
    text = table("Clock insertion delay (mean register latency) and port-register skew, ps",
                 ["clock", "mode/corner", "insertion", "port register off the mean", "worst port register", "check"],
                 rows, [12, 12, 10, 22, 30, 14])
    for name in ("clock_skew_ns", "clock_slew_ps"):
        if name in figures:
            unit = "ps" if name.endswith("_ps") else "ns"
            text += f"\nSign-off figure {name}: {figures[name]:.4g} {unit} (worst over clocks, modes and corners).\n"
    return text


def chain_table(build, missing):
    path = build / "3_2_scan.chains"
    if not path.exists():
        missing.append(f"{path}")
        return ""
    rows = []
    for line in path.read_text().splitlines():
        if line.startswith("  "):
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            missing.append(f"{path} line unread: {line!r}")
            continue
        number, clock, length = match.groups()
        rows.append([number, f"``{clock}``", f"``scan_in[{number}]``", f"``scan_out[{number}]``", length])
    return table("Scan chains", ["chain", "clock", "in", "out", "flops"], rows, [10, 18, 22, 22, 12])


def flow_lines(build, missing):
    path = build / "logs" / "6_final.log"
    if not path.exists():
        missing.append(f"{path}")
        return ""
    lines = path.read_text().splitlines()
    stage = [line for line in lines if STAGE_LINE.match(line)]
    skew = []
    for index, line in enumerate(lines):
        if not line.startswith("Clock "):
            continue
        block = lines[index:index + 12]
        ends = [place for place, entry in enumerate(block) if SKEW_END.search(entry)]
        if ends:
            skew += [entry for entry in block[:ends[0] + 1] if entry.strip()] + [""]
    if not stage:
        missing.append(f"stage line in {path}")
    if not skew:
        missing.append(f"report_clock_skew in {path}")
    body = "".join(f"    {line}".rstrip() + "\n" for line in stage + [""] + skew)
    return f"From {path} (flow's own timing, slow corner setup, fast corner hold)::\n\n{body}"


def main():
    parser = argparse.ArgumentParser(description="closing-run figures for the hand-off documents")
    parser.add_argument("signoff", type=Path, help="sign-off output folder (holds report.json)")
    parser.add_argument("--build", type=Path, default=Path("build/flow"))
    args = parser.parse_args()

    missing = []
    report_path = args.signoff / "report.json"
    report = json.loads(report_path.read_text()) if report_path.exists() else {}
    if not report:
        missing.append(f"{report_path}")
    print(f"Figures of {report_path} (verdict {report.get('verdict', 'unknown')}) and {args.build}.\n")
    for section in (drop_table(report, missing), power_table(report, missing), clock_table(report, missing),
                    chain_table(args.build, missing), flow_lines(args.build, missing)):
        if section:
            print(section)
    maps = sorted((args.signoff / "ir").glob("*.voltage.csv")) if (args.signoff / "ir").is_dir() else []
    if maps:
        print("Voltage files for scripts/ir_map.py: " + ", ".join(str(path) for path in maps))
    else:
        missing.append(f"{args.signoff / 'ir'}/*.voltage.csv")

    for entry in missing:
        print(f"handoff_figures: missing {entry}", file=sys.stderr)
    if missing:
        print(f"handoff_figures: FAIL, {len(missing)} figures or files missing", file=sys.stderr)
        return 1
    print("handoff_figures: pass", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
