import collections
import math
import re
import sys

import odb
from openroad import Design, Tech

source, target, shift_sdc, chain_file = sys.argv[1:5]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def stop(message):
    sys.exit(f"scan_stitch: {message}")


# chain numbers of each clock, as the shift constraints assign them
chains_of = {}
with open(shift_sdc) as handle:
    for match in re.finditer(r"^set (\w+)_chains \{([\d ]*)\}", handle.read(), re.M):
        chains_of[f"clk_{match.group(1)}"] = [int(number) for number in match.group(2).split()]
numbers = sorted(number for chains in chains_of.values() for number in chains)
if not numbers or numbers != list(range(len(numbers))):
    stop(f"{shift_sdc} assigns chains {numbers}")
for number in numbers:
    for port in (f"scan_in[{number}]", f"scan_out[{number}]"):
        if block.findBTerm(port) is None:
            stop(f"no port {port}")

flop_pattern = re.compile(r"^(DFF|SDF|DHL|DLL)")
buffer_pattern = re.compile(r"^(BUF|HB)")


def is_flop(inst):
    return bool(flop_pattern.match(inst.getMaster().getName()))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# clock domain: the clock port reached from a pin through buffers and clock gates
clock_of_net = {}


def clock_domain(net):
    trail = []
    domain = None
    while net is not None and domain is None:
        if net.getName() in clock_of_net:
            domain = clock_of_net[net.getName()]
            break
        trail.append(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        source_pin = driver(net)
        if ports:
            domain = ports[0]
        elif source_pin is None:
            break
        else:
            master = source_pin.getInst().getMaster().getName()
            if buffer_pattern.match(master):
                net = source_pin.getInst().findITerm("A").getNet()
            elif master.startswith("ICG"):
                net = source_pin.getInst().findITerm("CLK").getNet()
            else:
                break
    for name in trail:
        clock_of_net[name] = domain
    return domain


# clocks that reach a net through logic alone, stopping at registers and macros
sources_of_net = {}


def launch_domains(inst):
    if inst.isBlock():
        pins = [inst.findITerm("rclk") or inst.findITerm("clk")]
    else:
        pins = [inst.findITerm("CLK")]
    return {clock_domain(iterm.getNet()) for iterm in pins if iterm is not None and iterm.getNet() is not None}


def fan_in_domains(start):
    visiting = set()
    stack = [(start, False)]
    while stack:
        net, expanded = stack.pop()
        name = net.getName()
        if name in sources_of_net or (name in visiting and not expanded):
            continue
        source_pin = driver(net)
        inst = source_pin.getInst() if source_pin is not None else None
        if inst is None:
            sources_of_net[name] = set()
        elif inst.isBlock() or is_flop(inst) or inst.getMaster().getName().startswith("ICG"):
            sources_of_net[name] = launch_domains(inst)
        else:
            inputs = [iterm.getNet() for iterm in inst.getITerms()
                      if iterm.isInputSignal() and iterm.getNet() is not None]
            if not expanded:
                visiting.add(name)
                stack.append((net, True))
                stack.extend((input_net, False) for input_net in inputs)
                continue

            # a loop through logic is cut where it closes
            sources_of_net[name] = set().union(*(sources_of_net.get(input_net.getName(), set())
                                                 for input_net in inputs))
            visiting.discard(name)
    return sources_of_net[start.getName()]


# scan flops by domain, with the crossings that must not end a chain
flops = collections.defaultdict(list)
crossing = set()
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    clock_net = inst.findITerm("CLK").getNet()
    domain = clock_domain(clock_net) if clock_net is not None else None
    if domain not in chains_of:
        stop(f"{inst.getName()} is clocked from {domain}, which has no chains")
    if inst.findITerm("SI").getNet() is not None:
        stop(f"{inst.getName()} SI is already connected")
    flops[domain].append(inst)
    data = inst.findITerm("D").getNet()
    if data is not None and fan_in_domains(data) - {domain}:
        crossing.add(inst.getName())
for domain, numbers in chains_of.items():
    if len(flops[domain]) < len(numbers):
        stop(f"{domain} has {len(flops[domain])} scan flops for {len(numbers)} chains")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def serpentine(members):
    # bands about as tall as the flops are far apart, so the chain wire stays short
    xs, ys = zip(*(centre(inst) for inst in members))
    area = max(max(xs) - min(xs), 1) * max(max(ys) - min(ys), 1)
    row = block.getRows()[0].getSite().getHeight()
    band = max(row, round(math.sqrt(3 * area / len(members)) / row) * row)
    bands = collections.defaultdict(list)
    for inst in members:
        bands[int((centre(inst)[1] - min(ys)) // band)].append(inst)
    order = []
    for index, group in sorted(bands.items()):
        group.sort(key=lambda inst: centre(inst)[0], reverse=index % 2 == 0)
        order.extend(group)
    return order


# each domain cut west to east into strips of equal count, one chain a strip
chains = {}
for domain, numbers in chains_of.items():
    members = sorted(flops[domain], key=lambda inst: centre(inst))
    count = len(numbers)
    start = 0
    for index, number in enumerate(numbers):
        end = start + len(members) // count + (1 if index < len(members) % count else 0)
        chain = serpentine(members[start:end])
        start = end

        # a synchronizer's first stage never drives scan_out, so the nearest
        # other flop takes the last place
        if chain[-1].getName() in crossing:
            last = next((position for position in range(len(chain) - 1, -1, -1)
                         if chain[position].getName() not in crossing), None)
            if last is None:
                stop(f"chain {number} holds only crossing flops")
            chain.append(chain.pop(last))
        chains[number] = (domain, chain)


def output_net(inst):
    pin = inst.findITerm("QN")
    net = pin.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_link_{inst.getName()}")
        pin.connect(net)
    return net


# links from scan_in through every flop
for number, (domain, chain) in sorted(chains.items()):
    previous = block.findBTerm(f"scan_in[{number}]").getNet()
    for inst in chain:
        inst.findITerm("SI").connect(previous)
        previous = output_net(inst)

    # scan_out loses its constant; its port buffer, if any, is kept
    port = block.findBTerm(f"scan_out[{number}]")
    net = port.getNet()
    source_pin = driver(net)
    if source_pin is not None and buffer_pattern.match(source_pin.getInst().getMaster().getName()):
        input_pin = source_pin.getInst().findITerm("A")
        constant = input_pin.getNet()
        input_pin.disconnect()
        input_pin.connect(previous)
    else:
        constant = net
        port.disconnect()
        port.connect(previous)
    if constant is not None and not any(iterm.isInputSignal() for iterm in constant.getITerms()) \
            and not constant.getBTerms():
        for iterm in list(constant.getITerms()):
            if iterm.getInst().getMaster().getName().startswith("TIE"):
                odb.dbInst_destroy(iterm.getInst())
        odb.dbNet_destroy(constant)

# the chain description for the shift simulation, under the netlist's names
with open(chain_file, "w") as handle:
    for number, (domain, chain) in sorted(chains.items()):
        handle.write(f"chain {number} {domain} {len(chain)}\n")
        for inst in chain:
            name = inst.getName().replace("\\", "")
            handle.write(f"  {name}\n")

# chain wire as the sum of the Manhattan distances between neighbours, ports included
def wire(number, chain):
    ends = [block.findBTerm(f"scan_{side}[{number}]").getBPins() for side in ("in", "out")]
    points = [centre(inst) for inst in chain]
    for pins, place in zip(ends, (0, len(points))):
        if pins:
            box = pins[0].getBBox()
            points.insert(place, ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    total = sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:]))
    return total / block.getDbUnitsPerMicron()


for domain, numbers in chains_of.items():
    lengths = [len(chains[number][1]) for number in numbers]
    wires = [wire(number, chains[number][1]) for number in numbers]
    print(f"scan_stitch: {domain} chains {numbers[0]} to {numbers[-1]}, {len(flops[domain])} flops, "
          f"lengths {min(lengths)} to {max(lengths)}, wire {min(wires):.0f} to {max(wires):.0f} um a chain")
print(f"scan_stitch: {len(crossing)} flops capture another clock's data and end no chain")
design.writeDb(target)
