#!/usr/bin/env python3
"""Writes a netlist copy with one planted fault, for the shift and reset simulations to find.

usage: netlist_faults.py swapped_links|reordered NETLIST CHAINS OUT
       netlist_faults.py reset_cut NETLIST OUT
"""

import re
import sys


def instance(text, name):
    match = re.search(rf"^\s*\w+\s+\\?{re.escape(name)}\s*\((.*?)\);", text, re.S | re.M)
    if match is None:
        sys.exit(f"netlist_faults: no instance {name}")
    return match


def pin_net(body, pin):
    match = re.search(rf"\.{pin}\(([^()]*)\)", body)
    if match is None:
        sys.exit(f"netlist_faults: no pin {pin}")
    return match


def chain_flops(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                current = chains.setdefault(int(line.split()[1]), [])
            elif line.strip():
                current.append(line.strip())
    return chains


def swapped_links(text, chains):
    # flop 100 of chain 0 and flop 100 of chain 1 trade their scan inputs,
    # so the two chains keep their lengths and exchange their tails
    first, second = chains[0][100], chains[1][100]
    return set_scan_inputs(text, {first: pin_net(instance(text, second).group(1), "SI").group(1),
                                  second: pin_net(instance(text, first).group(1), "SI").group(1)})


def set_scan_inputs(text, nets):
    for name, net in nets.items():
        match = instance(text, name)
        body = match.group(0)
        si = pin_net(body, "SI")
        body = body[:si.start(1)] + net + body[si.end(1):]
        text = text[:match.start()] + body + text[match.end():]
    return text


def reordered(text, chains):
    # flops 100 and 102 of chain 0 trade places, which keeps the length, the
    # inversions and so the stream at scan_out
    flops = chains[0]
    inputs = {position: pin_net(instance(text, flops[position]).group(1), "SI").group(1)
              for position in range(100, 104)}
    return set_scan_inputs(text, {flops[102]: inputs[100], flops[101]: inputs[103],
                                  flops[100]: inputs[102], flops[103]: inputs[101]})


def reset_cut(text):
    # the line reset synchronizer loses its asynchronous clear
    names = re.findall(r"^\s*DFFASRHQN\w+\s+\\?(u_reset_line\.release_q\[\d\]\S*)", text, re.M)
    if len(names) != 2:
        sys.exit(f"netlist_faults: {len(names)} line reset synchronizer flops")
    for name in names:
        match = instance(text, name)
        body = match.group(0)
        pin = pin_net(body, "RESETN")
        body = body[:pin.start(1)] + "1'b1" + body[pin.end(1):]
        text = text[:match.start()] + body + text[match.end():]
    return text


fault = sys.argv[1]
with open(sys.argv[2]) as handle:
    netlist = handle.read()
if fault == "swapped_links":
    result = swapped_links(netlist, chain_flops(sys.argv[3]))
elif fault == "reordered":
    result = reordered(netlist, chain_flops(sys.argv[3]))
elif fault == "reset_cut":
    result = reset_cut(netlist)
else:
    sys.exit(f"netlist_faults: unknown fault {fault}")
if result == netlist:
    sys.exit("netlist_faults: the edit did not apply")
with open(sys.argv[-1], "w") as handle:
    handle.write(result)
