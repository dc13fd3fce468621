#!/usr/bin/env python3
"""SLVT share of the logic cells in a netlist (.v) or a database (.odb).

Tap, fill and decap cells carry no logic and are left out of the count; clock, repair and
hold buffers count as logic.
"""

import argparse
import collections
import os
import re
import subprocess
import sys

LIMIT_PCT = 25.0
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL))\s+\S+\s*\(", re.M)
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return collections.Counter(FLAVOURS[match.group(2)] for match in CELL.finditer(text)
                               if not PHYSICAL.match(match.group(1)))


def count_database(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    counts = collections.Counter()
    for inst in database.getChip().getBlock().getInsts():
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", inst.getMaster().getName())
        if match and not PHYSICAL.match(inst.getMaster().getName()):
            counts[FLAVOURS[match.group(1)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    if args.design.endswith(".odb"):
        try:
            counts = count_database(args.design)
        except ImportError:
            # odb is only importable inside openroad
            script = os.path.abspath(__file__)
            command = ["openroad", "-no_init", "-exit", "-python", script, args.design, "--limit", str(args.limit)]
            return subprocess.run(command).returncode
    else:
        counts = count_netlist(args.design)

    total = sum(counts.values())
    if total == 0:
        print(f"check_vt: FAIL no ASAP7 cells found in {args.design}")
        return 1
    share = 100.0 * counts["SLVT"] / total
    detail = ", ".join(f"{name} {counts[name]}" for name in ("LVT", "RVT", "SLVT"))
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"check_vt: {verdict} SLVT {share:.1f}% of {total} logic cells (limit {args.limit:g}%): {detail}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
