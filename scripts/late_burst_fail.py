#!/usr/bin/env python3
"""A bench run that must fail because a burst left its port late.

usage: late_burst_fail.py CASE.vec LOG [OTHER_LOG]

The first BENCH FAIL line must be an idle unit where the first unit of one of the case's bursts
was expected. Given OTHER_LOG, that burst must also lie before the first failure of OTHER_LOG,
or OTHER_LOG must pass.
"""
import re
import sys

FAIL = re.compile(r"BENCH FAIL at [0-9.]+ ns, case line (\d+): port (\d) position (\d+) expected ([0-9a-f]{8}) "
                  r"seen ([0-9a-f]{8})")


FRAME_UNITS = 38880


def burst_starts(path):
    starts = {}
    ends = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if fields[:1] != ["expect"]:
            continue
        port, start, length = int(fields[1]), int(fields[2], 16), int(fields[3])
        # a burst cut by the frame wrap goes on at position 0 in a second expect
        if not (start == 0 and ends.get(port) == FRAME_UNITS):
            starts.setdefault((port, start), number)
        ends[port] = start + length
    return starts


def first_failure(path):
    lines = open(path, errors="replace").read().splitlines()
    fails = [line for line in lines if "BENCH FAIL" in line]
    return fails, lines


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    case, log = sys.argv[1:3]
    name = case.rsplit("/", 1)[-1].rsplit(".", 1)[0]
    starts = burst_starts(case)
    fails, lines = first_failure(log)
    if not fails:
        print("%s: no BENCH FAIL in %s (last line: %s)" % (name, log, lines[-1] if lines else "none"))
        sys.exit(1)
    match = FAIL.search(fails[0])
    if not match:
        print("%s: first failure is not a unit compare: %s" % (name, fails[0]))
        sys.exit(1)
    port, position, seen = int(match.group(2)), int(match.group(3)), match.group(5)
    if seen != "00000000" or (port, position) not in starts:
        print("%s: first failure is not an idle unit at the start of a burst: %s" % (name, fails[0]))
        sys.exit(1)
    order = sorted(starts, key=starts.get)
    rank = order.index((port, position))
    if len(sys.argv) == 4:
        other, _ = first_failure(sys.argv[3])
        other_match = FAIL.search(other[0]) if other else None
        if other and not other_match:
            print("%s: first failure in %s is not a unit compare: %s" % (name, sys.argv[3], other[0]))
            sys.exit(1)
        if other_match:
            other_key = (int(other_match.group(2)), int(other_match.group(3)))
            if other_key not in starts or order.index(other_key) <= rank:
                print("%s: %s fails no later than the burst at port %d position %d: %s"
                      % (name, sys.argv[3], port, position, other[0]))
                sys.exit(1)
    print("%s: fails as expected, burst %d of %d (port %d, position %d, expected at case line %d) left late: %s"
          % (name, rank + 1, len(order), port, position, starts[(port, position)], fails[0]))


if __name__ == "__main__":
    main()
