#!/usr/bin/env python3
"""Planted faults for check_scan.py: each edits a fresh copy of a stitched database in memory.

Run inside openroad: openroad -python scripts/scan_faults.py 3_place.odb constraints/ajaccio_bg_shift.sdc
"""

import sys

sys.path.insert(0, "scripts")
import check_scan  # noqa: E402

database, sdc = sys.argv[1:3]
plan = check_scan.chain_plan(sdc)


def ignore(message):
    pass


def flops_of(block):
    chains = check_scan.check(block, plan, ignore)
    return {number: flops for number, (_, flops, _) in chains.items()}


def port_buffer_input(block, number):
    net = block.findBTerm(f"scan_out[{number}]").getNet()
    return check_scan.source_of(net).getInst().findITerm("A")


def missing(block, chains):
    chains[5][0].findITerm("SI").disconnect()


def wrong_port(block, chains):
    first, second = port_buffer_input(block, 0), port_buffer_input(block, 1)
    first_net, second_net = first.getNet(), second.getNet()
    first.connect(second_net)
    second.connect(first_net)


def mixed_clock(block, chains):
    chains[0][10].findITerm("CLK").connect(block.findBTerm("clk_line").getNet())


def synchronizer_end(block, chains):
    number, position = next((number, position) for number, flops in sorted(chains.items())
                            for position, flop in enumerate(flops[:-2]) if "first_q" in flop.getName())
    flops = chains[number]
    moved, following, last = flops[position], flops[position + 1], flops[-1]
    following.findITerm("SI").connect(moved.findITerm("SI").getNet())
    moved.findITerm("SI").connect(last.findITerm("QN").getNet())
    port_buffer_input(block, number).connect(moved.findITerm("QN").getNet())


def unchained(block, chains):
    flops = chains[7]
    flops[11].findITerm("SI").connect(flops[9].findITerm("QN").getNet())
    flops[10].findITerm("SI").disconnect()


def fork(block, chains):
    chains[4][20].findITerm("SI").connect(chains[3][20].findITerm("QN").getNet())


def wrong_plan(block, chains):
    plan[0], plan[13] = plan[13], plan[0]


FAULTS = [
    (missing, ["chain 5: scan_in[5] feeds 0 scan inputs"]),
    (wrong_port, ["chain 0 ends at scan_out[1]"]),
    (mixed_clock, ["chain 0 mixes clocks"]),
    (synchronizer_end, ["which captures another clock's data"]),
    (unchained, ["scan flops in no chain", "clk_core chain lengths", "not balanced"]),
    (fork, ["feeds 2 scan inputs"]),
    (wrong_plan, ["chain 0 is on clk_core, the shift constraints give clk_line"]),
]

missed = 0
for fault, expected in FAULTS:
    tech, design, block = check_scan.load(database)
    saved = dict(plan)
    fault(block, flops_of(block))
    messages = []
    check_scan.check(block, plan, messages.append)
    plan.clear()
    plan.update(saved)
    absent = [text for text in expected if not any(text in message for message in messages)]
    if absent:
        missed += 1
        print(f"fault {fault.__name__}: NOT FOUND ({absent[0]}); the check said {messages[:3]}")
    else:
        print(f"fault {fault.__name__}: found ({'; '.join(message for message in messages[:2])})")
if missed:
    sys.exit(f"scan_faults: {missed} of {len(FAULTS)} faults not found")
print(f"scan_faults: all {len(FAULTS)} faults found")
