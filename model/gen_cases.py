#!/usr/bin/env python3
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ajaccio_bg_model import (  # noqa: E402
    CNT_BURSTS, CNT_LATE, CNT_PHASE, CNT_WINDOW, CNT_FULL, CODEWORD_UNITS, CONTINUE, EQREF, FRAME_UNITS, MASK32,
    OP_READ, OP_WRITE, PARITY_UNITS, PHASE, PROFILE_SEL, REG_CNT_ACCEPT, REG_CNT_HEC, REG_CNT_MISS, REG_ERR,
    REG_ID, REG_MEMCMD, REG_STAGE, SALT, SCENARIOS, UNIT_NS, LINE_NS, TARGET_ALLOC, TARGET_DISP, TARGET_ONU,
    TARGET_PROFILE, ModelError, System, alloc_row, frame_units, fs_length, hash_parts, load_table, memcmd, onu_row,
    port_reg, profile_address, slot_of, structure, update_state, walk_class,
)

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

PATTERNS = [
    (0xAAAA5555C33C0FF0, 0xB2C50FA14D3AF05E),
    (0x5A5AA5A5F00FCC33, 0x0FA1B2C5F05E4D3A),
    (0x3C3CC3C3AA55AA55, 0xA14DB20FC55E3AF0),
    (0x6996966933CCCC33, 0x4D3AB2C50FA1F05E),
]


class Case:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.commands = []
        self.sim = System(SCENARIOS[0])
        self.onus = {}
        self.profiles = {}
        self.slots = {}
        # serials of continuations whose outcome is free, and the reads that depend on it
        self.free = set()
        self.free_reads = set()

    def add(self, *command):
        self.commands.append(command)
        return self.sim.run(command)

    def comment(self, text):
        self.commands.append(("comment", text))

    # ring helpers

    def write(self, address, data):
        self.add("ringw", address, data & MASK32)

    def read(self, address, free=False):
        if free:
            self.free_reads.add(len(self.sim.reads))
        return self.add("ringr", address)

    def read_free(self, address):
        # a read whose value the interface leaves free; it is sent but not compared
        return self.read(address, free=True)

    def write_offer(self, address, data, cycles, port, word):
        self.add("ringa", address, data & MASK32, cycles, port, word)

    def stage_words(self, value, words):
        for i in range(words):
            word = (value >> (32 * i)) & MASK32
            if self.sim.stage[i] != word:
                self.write(REG_STAGE + i, word)

    def load_alloc(self, port, alloc_id, onu_index, port_id, length, position=0, seq=0):
        slot = slot_of(alloc_id, self.sim.salt[port], self.sim.disp[port])
        if self.slots.get((port, slot), alloc_id) != alloc_id:
            raise ModelError("%s: alloc-id %d overwrites %d" % (self.name, alloc_id, self.slots[(port, slot)]))
        self.slots[(port, slot)] = alloc_id
        self.stage_words(alloc_row(alloc_id, onu_index, port_id, length, position, seq), 4)
        self.write(REG_MEMCMD, memcmd(OP_WRITE, TARGET_ALLOC, (port << 7) | slot))
        return slot

    def load_onu(self, port, index, onu_id, eqd, fiber, profile=0, override=0):
        self.onus[(port, index)] = (eqd, fiber)
        self.stage_words(onu_row(onu_id, eqd, fiber, profile, override), 2)
        self.write(REG_MEMCMD, memcmd(OP_WRITE, TARGET_ONU, (port << 6) | index))

    def load_profile(self, port, profile, count, preamble, delimiter, copy_index=0):
        if preamble >> 32 == 0:
            raise ModelError("preamble must open with a non-zero unit")
        for word, value in enumerate((count - 1, preamble, delimiter)):
            self.stage_words(value, 2)
            self.write(REG_MEMCMD, memcmd(OP_WRITE, TARGET_PROFILE,
                                          profile_address(port, copy_index, profile, word)))
        self.profiles[(port, copy_index, profile)] = count

    def load_disp(self, port, disp):
        entries = sorted((value, h1) for h1, value in enumerate(disp) if value != self.sim.disp[port][h1])
        for value, h1 in entries:
            if self.sim.stage[0] != value:
                self.write(REG_STAGE, value)
            self.write(REG_MEMCMD, memcmd(OP_WRITE, TARGET_DISP, (port << 7) | h1))

    def phase(self, port, value):
        self.write(port_reg(port, PHASE), value)

    # traffic helpers

    def pos(self, port):
        lane = self.sim.lanes[port]
        return lane.pos_at(self.sim.time)

    def start_time(self, port, onu_index, arrival):
        eqd, fiber = self.onus[(port, onu_index)]
        return (arrival - eqd - fiber + self.sim.eqref[port]) % FRAME_UNITS

    def head(self, port, onu_index, alloc_id, arrival, grant, profile=0):
        return structure(alloc_id, self.start_time(port, onu_index, arrival % FRAME_UNITS), grant, profile)

    def alloc(self, port, word):
        self.add("alloc", port, word)

    def overrun(self, port, word):
        self.add("overrun", port, word)

    def train(self, items):
        self.add("train", list(items))

    def wait(self, cycles):
        self.add("wait", cycles)

    def sync(self, port, clocks):
        self.add("sync", port, clocks)

    def reset(self, domain, cycles):
        self.add("reset", domain, cycles)

    def busy_write(self, address, data):
        self.add("ringb", address, data & MASK32)

    def clock_stop(self, cycles):
        self.add("clockstop", cycles)

    def clocks_to(self, port, position):
        lane = self.sim.lanes[port]
        stopped = (lane.anchor - lane.phase_time) / LINE_NS
        return math.ceil((position - lane.base) / 2 + stopped)

    def settle(self, ports=range(4)):
        probe = self.sim.snapshot()
        probe.run(("end",))
        for port in ports:
            lane = probe.lanes[port]
            if not lane.known:
                continue
            bursts = [b for b in probe.bursts if b.port == port and b.epoch == lane.epoch]
            done = max([b.end for b in bursts] + [self.pos(port)])
            self.sync(port, self.clocks_to(port, done + 200))

    def read_counters(self, ports=range(4), offsets=(CNT_WINDOW, CNT_PHASE, CNT_FULL, CNT_LATE, CNT_BURSTS)):
        for address in (REG_CNT_ACCEPT, REG_CNT_HEC, REG_CNT_MISS):
            self.read(address)
        for port in ports:
            for offset in offsets:
                self.read(port_reg(port, offset))

    def end(self):
        self.add("end")

    # output

    def check_scenarios(self):
        runs = []
        for timing in SCENARIOS:
            system = System(timing)
            serial_command = {}
            for index, command in enumerate(self.commands):
                if command[0] == "comment":
                    continue
                before = system.serial
                try:
                    system.run(command)
                except ModelError as error:
                    raise ModelError("%s, %s timing, command %d %s: %s"
                                     % (self.name, timing.name, index, command[0], error))
                for serial in range(before + 1, system.serial + 1):
                    serial_command[serial] = index
            runs.append((timing, system, serial_command))

        # a burst that takes a free continuation in any scenario is compared without its length, and the
        # expectation comes from the first scenario that takes every free continuation
        taken = [{e.serial for b in system.bursts for e in b.entries} & self.free for _, system, _ in runs]
        if self.free and not (any(s == self.free for s in taken) and any(s != self.free for s in taken)):
            raise ModelError("%s: a free continuation has the same outcome in every scenario" % self.name)
        open_bursts = {(b.port, b.epoch, b.origin % FRAME_UNITS) for _, system, _ in runs for b in system.bursts
                       if any(e.serial in self.free for e in b.entries)}
        reference = None
        for timing, system, _ in runs:
            bursts = []
            for b in system.bursts:
                key = (b.port, b.epoch, b.origin % FRAME_UNITS)
                bursts.append(key + (None if key in open_bursts else b.end - b.start, b.preamble_count, b.preamble,
                                     b.delimiter, tuple(e.serial for e in b.entries if e.serial not in self.free)))
            bursts.sort(key=repr)
            reads = [(address, None) if i in self.free_reads else (address, value)
                     for i, (address, value) in enumerate(system.reads)]
            outcome = (bursts, reads)
            if reference is None:
                reference = outcome
            elif outcome != reference:
                detail = self.difference(reference, outcome)
                raise ModelError("%s: outcome depends on timing (%s timing): %s" % (self.name, timing.name, detail))
        system, serial_command = next(run[1:] for run, serials in zip(runs, taken) if serials == self.free)
        return system, serial_command, reference[1]

    @staticmethod
    def difference(first, second):
        for a, b in zip(first[0], second[0]):
            if a != b:
                return "burst %s against %s" % (a[:4] + (a[7],), b[:4] + (b[7],))
        if len(first[0]) != len(second[0]):
            return "%d bursts against %d" % (len(first[0]), len(second[0]))
        for a, b in zip(first[1], second[1]):
            if a != b:
                return "read %04x gives %s against %s" % (a[0], a[1], b[1])
        return "reads differ"

    def render(self):
        system, serial_command, reads = self.check_scenarios()
        expects = {}
        for burst in system.bursts:
            index = serial_command[burst.entries[0].serial]
            expects.setdefault(index, []).append(burst)
        reads = iter(reads)
        lines = ["# generated by model/gen_cases.py: " + self.title]
        for index, command in enumerate(self.commands):
            kind = command[0]
            if kind == "comment":
                lines.append("# " + command[1])
            elif kind == "ringw":
                lines.append("ring W %04x %08x" % (command[1], command[2]))
            elif kind == "ringr":
                address, value = next(reads)
                lines.append("ring R %04x %s" % (address, "-" if value is None else "%08x" % value))
            elif kind == "ringa":
                lines.append("ringa %04x %08x %d %d %016x" % command[1:])
            elif kind == "ringx":
                lines.append("ringx " + " ".join("%02x" % b for b in command[1]) + " / "
                             + " ".join("%02x" % b for b in command[2]))
            elif kind in ("alloc", "overrun"):
                lines.append("%s %d %016x" % command)
            elif kind == "train":
                lines.append("train %d" % len(command[1]))
                lines += ["alloc %d %016x" % item for item in command[1]]
            elif kind == "wait":
                lines.append("wait %d" % command[1])
            elif kind == "sync":
                lines.append("sync %d %d" % (command[1], command[2]))
            elif kind == "reset":
                lines.append("reset %s %d" % (command[1], command[2]))
            elif kind == "ringb":
                lines.append("ring B %04x %08x" % (command[1], command[2]))
            elif kind in ("reset_hold", "reset_release"):
                lines.append("%s %s" % (kind, command[1]))
            elif kind == "clockstop":
                lines.append("clockstop core %d" % command[1])
            elif kind == "ringabort":
                lines.append("ringabort %04x %08x %d" % command[1:])
            elif kind in ("figure", "end"):
                lines.append(kind)
            for burst in expects.get(index, []):
                lines += expect_lines(burst, self.free)
        return "\n".join(lines) + "\n", system


def payload_flags(entry):
    flags = []
    words = frame_units(entry.length) + 2
    position = entry.position
    remaining = entry.grant
    while remaining > 0:
        if remaining < 3:
            flags += [False] * remaining
            break
        count = min(remaining - 2, words - position if position > 0 else words - 2)
        flags += [False, False] + [True] * count
        remaining -= count + 2
        if count == (words - position if position > 0 else words - 2):
            position = 0
        else:
            position = position + count if position > 0 else count + 2
    return flags


def unchecked_units(burst, free=()):
    # the payload of a loose entry, every unit from a free continuation on, the trailer BIP and the
    # parity of every codeword they fall in
    data = [False]
    opened = False
    for entry in burst.entries:
        opened = opened or entry.serial in free
        if opened:
            data += [True] * entry.grant
        else:
            data += payload_flags(entry) if entry.loose else [False] * entry.grant
    data.append(any(data))
    flags = [False] * (2 * burst.preamble_count + 2)
    for i in range(0, len(data), CODEWORD_UNITS):
        codeword = data[i:i + CODEWORD_UNITS]
        flags += codeword + [any(codeword)] * PARITY_UNITS
    return flags


def expect_lines(burst, free=()):
    units = ["%08x" % unit for unit in burst.units()]
    if any(entry.loose or entry.serial in free for entry in burst.entries):
        flags = unchecked_units(burst, free)
        if len(flags) != len(units):
            raise ModelError("port %d: unchecked units do not cover the burst at %d" % (burst.port, burst.start))
        units = ["-" if flag else unit for unit, flag in zip(units, flags)]
    start = burst.origin % FRAME_UNITS
    pieces = [(start, units[:FRAME_UNITS - start]), (0, units[FRAME_UNITS - start:])]
    lines = []
    for position, part in pieces:
        if not part:
            continue
        lines.append("expect %d %04x %d" % (burst.port, position, len(part)))
        for i in range(0, len(part), 8):
            lines.append(" ".join(part[i:i + 8]))
    return lines


def burst_span(preamble_count, grants):
    return 2 * preamble_count + 2 + fs_length(2 + sum(grants))


def pattern(port, profile):
    preamble, delimiter = PATTERNS[port]
    flip = 0x0123456789ABCDEF * profile
    return (preamble ^ flip) & (2 ** 64 - 1), (delimiter ^ (flip >> 4)) & (2 ** 64 - 1)


def setup_port(case, port, profiles, onus, allocs, copy_index=1):
    # copy 0 is active after reset and cannot be written, so the first load goes to copy 1
    for profile, count in profiles:
        preamble, delimiter = pattern(port, profile + 4 * copy_index)
        case.load_profile(port, profile, count, preamble, delimiter, copy_index)
    if profiles and case.sim.profile_sel[port] != copy_index:
        case.write(port_reg(port, PROFILE_SEL), copy_index)
    for onu in onus:
        case.load_onu(port, *onu)
    for alloc in allocs:
        case.load_alloc(port, *alloc)


def start_ports(case, phases, clocks=40):
    for port, value in phases:
        case.phase(port, value)
    case.sync(phases[-1][0], clocks)


def case_basic():
    case = Case("basic", "ordinary traffic on all four ports")
    case.comment("pass-through frames and the id register")
    frame = [0x33, 0x01, 0x00, 0x10, 0xDE, 0xAD, 0xBE, 0xEF, 0x00]
    case.add("ringx", frame, frame)
    frame = [0x5A, 0x03, 0x00, 0x10, 0x12, 0x34, 0x56, 0x78, 0x00]
    case.add("ringx", frame, frame)
    case.read(REG_ID)

    case.comment("contexts")
    ids = (0x40, 0x85, 0x3C3)
    for port in range(4):
        setup_port(case, port, [(0, 2), (1, 4)],
                   [(0, 0x100 + port, 40 + 100 * port, 300), (1, 0x200 + port, 7, 11, 1, 1)],
                   [(ids[0] + port, 0, 0x1000 + port, 100), (ids[1] + port, 0, 0x2000 + port, 64),
                    (ids[2] + port, 1, 0x3000 + port, 256, 0, 0x1234)])
    case.write(port_reg(2, EQREF), 1000)
    start_ports(case, [(0, 1000), (1, 9000), (2, 17000), (3, 25000)])

    case.comment("one head per port, then bursts with continuations")
    items = []
    plan = {}
    for port in range(4):
        arrival = case.pos(port) + 700 + 40 * port
        items.append((port, case.head(port, 0, ids[0] + port, arrival, 80)))
        plan[port] = arrival + fs_length(82) + 300
    case.train(items)
    for port in range(4):
        arrival = plan[port] + (port & 1)
        case.alloc(port, case.head(port, 1, ids[2] + port, arrival, 40, profile=0))
        case.alloc(port, structure(ids[2] + port, CONTINUE, 30))
        plan[port] = arrival + fs_length(72) + 400
    for port in range(4):
        case.alloc(port, case.head(port, 0, ids[1] + port, plan[port], 50, profile=1))
        case.alloc(port, structure(ids[0] + port, CONTINUE, 40))
    case.settle()
    case.read_counters(offsets=(CNT_BURSTS,))
    case.end()
    return case


def simple_ports(case, ports=range(4), lengths=(1518, 64), profiles=((0, 2),), eqref=0):
    ids = {}
    for port in ports:
        ids[port] = [128 * (k + 1) + port for k in range(len(lengths))]
        allocs = [(alloc_id, 0, 0x100 * (port + 1) + k, length)
                  for k, (alloc_id, length) in enumerate(zip(ids[port], lengths))]
        setup_port(case, port, profiles, [(0, 0x10 + port, 120 + 8 * port, 2000)], allocs)
        if eqref:
            case.write(port_reg(port, EQREF), eqref)
    return ids


def sync_past(case, port, position, margin=200):
    case.sync(port, case.clocks_to(port, position + margin))


def last_end(case, port, horizon=3000):
    probe = case.sim.snapshot()
    probe.advance(probe.time + horizon * UNIT_NS)
    lane = probe.lanes[port]
    ends = [b.end for b in probe.bursts if b.port == port and b.epoch == lane.epoch and b.end is not None]
    return max(ends)


def case_workload():
    case = Case("workload", "four ports with back-to-back bursts and the allocation link at full rate")
    ids = simple_ports(case, lengths=(1518, 64, 600), profiles=((0, 2), (1, 3)))
    start_ports(case, [(0, 2000), (1, 12000), (2, 22000), (3, 32000)])

    case.comment("back-to-back bursts, eight structures per port in each train")
    plans = [
        [[(0, 300, 0), (1, 120)], [(1, 200, 1)], [(2, 250, 0), (0, 90)], [(0, 180, 1)], [(2, 220, 0)], [(1, 700, 1)]],
        [[(2, 200, 0), (0, 100)], [(1, 150, 1)], [(0, 300, 0)], [(2, 120, 1), (1, 80)], [(0, 160, 0)], [(1, 90, 1)]],
    ]
    next_start = {port: case.pos(port) + 700 + 20 * port for port in range(4)}
    for plan in plans:
        per_port = {}
        for port in range(4):
            structures = []
            for burst in plan:
                alloc_index, grant, profile = burst[0]
                count = 2 if profile == 0 else 3
                arrival = next_start[port] + 2 * count + 2
                structures.append(case.head(port, 0, ids[port][alloc_index], arrival, grant, profile))
                for alloc_index, grant in burst[1:]:
                    structures.append(structure(ids[port][alloc_index], CONTINUE, grant))
                next_start[port] += burst_span(count, [item[1] for item in burst])
            per_port[port] = structures
        items = [(port, per_port[port][k]) for k in range(8) for port in range(4)]
        case.train(items)
        if plan is plans[0]:
            for port in range(4):
                sync_past(case, port, next_start[port] - burst_span(3, [700]), 150)
    case.add("figure")
    case.settle()
    case.read_counters(offsets=(CNT_LATE, CNT_BURSTS))
    case.end()
    return case


def case_reset_core():
    case = Case("reset_core", "core reset in mid-traffic, an offer in the first cycle after it, then recovery")
    ids = simple_ports(case)
    start_ports(case, [(0, 3000), (1, 11000), (2, 19000), (3, 27000)])
    case.comment("bursts before the reset and heads queued far ahead")
    items = []
    for port in range(4):
        items.append((port, case.head(port, 0, ids[port][0], case.pos(port) + 500, 150)))
    for port in range(4):
        items.append((port, case.head(port, 0, ids[port][1], case.pos(port) + 6000, 40)))
    case.train(items)
    for port in range(4):
        sync_past(case, port, last_end(case, port))
    case.reset("core", 20)
    case.alloc(0, case.head(0, 0, ids[0][1], case.pos(0) + 900, 30))
    case.read(REG_CNT_ACCEPT)
    case.read(port_reg(0, CNT_PHASE))
    case.comment("recovery")
    for port in range(4):
        case.write(port_reg(port, PROFILE_SEL), 1)
    start_ports(case, [(0, 5000), (1, 13000), (2, 21000), (3, 29000)])
    items = [(port, case.head(port, 0, ids[port][k], case.pos(port) + 600 + 300 * k, 100 + 20 * k))
             for k in range(2) for port in range(4)]
    case.train(items)
    case.settle()
    case.read_counters(offsets=(CNT_PHASE, CNT_LATE, CNT_BURSTS))

    case.comment("a write during a held core reset is answered busy and is not done")
    case.write(port_reg(2, EQREF), 0x456)
    case.add("reset_hold", "core")
    case.busy_write(port_reg(2, EQREF), 0x123)
    case.add("reset_release", "core")
    case.read(port_reg(2, EQREF))
    case.write(port_reg(1, EQREF), 0x789)
    case.read(port_reg(1, EQREF))
    case.end()
    return case


def case_reset_line():
    case = Case("reset_line", "line reset in mid-traffic, an offer in the first cycle after it, then recovery")
    ids = simple_ports(case)
    start_ports(case, [(0, 3000), (1, 11000), (2, 19000), (3, 27000)])
    case.comment("bursts before the reset and heads queued far ahead")
    items = []
    queued = {}
    for port in range(4):
        items.append((port, case.head(port, 0, ids[port][0], case.pos(port) + 500, 150)))
    for port in range(4):
        queued[port] = case.pos(port) + 5000
        items.append((port, case.head(port, 0, ids[port][1], queued[port], 40)))
    case.train(items)
    for port in range(4):
        sync_past(case, port, last_end(case, port))
    case.reset("line", 8)
    case.alloc(1, case.head(1, 0, ids[1][0], case.pos(1) + 900, 30))
    case.read(port_reg(1, CNT_PHASE))
    case.comment("recovery behind the queued heads, so they are dropped late")
    start_ports(case, [(port, (queued[port] + 1500) % FRAME_UNITS & 0xFFFE) for port in range(4)])
    items = [(port, case.head(port, 0, ids[port][0], case.pos(port) + 600, 120)) for port in range(4)]
    case.train(items)
    case.settle()
    case.read_counters(offsets=(CNT_PHASE, CNT_LATE, CNT_BURSTS))
    case.end()
    return case


def case_reset_ring():
    case = Case("reset_ring", "ring reset during bursts, a ring access in the first cycle after it, then recovery")
    ids = simple_ports(case)
    start_ports(case, [(0, 3000), (1, 11000), (2, 19000), (3, 27000)])
    case.comment("long bursts that run through the ring reset")
    items = [(port, case.head(port, 0, ids[port][0], case.pos(port) + 500, 1500)) for port in range(4)]
    case.train(items)
    case.wait(2500)
    case.reset("ring", 5)
    case.write(port_reg(3, EQREF), 0x123)
    case.read(port_reg(3, EQREF))
    case.read(REG_CNT_ACCEPT)

    case.comment("a displacement write cut off by a ring reset while the lookup drains for it")
    case.write(REG_STAGE, 0x5A)
    case.train([(port, case.head(port, 0, ids[port][1], case.pos(port) - 2000, 30)) for k in range(60)
                for port in (1, 2)])
    entry = (2 << 7) | 9
    case.add("ringabort", REG_MEMCMD, memcmd(OP_WRITE, TARGET_DISP, entry), 3)
    case.write(REG_MEMCMD, memcmd(OP_READ, TARGET_DISP, entry))
    case.read(REG_STAGE)
    case.comment("new phase on port 0 once its burst has left, then more traffic")
    sync_past(case, 0, last_end(case, 0))
    case.phase(0, 9000)
    case.sync(0, 40)
    case.alloc(0, case.head(0, 0, ids[0][1], case.pos(0) + 600, 200))
    case.alloc(3, case.head(3, 0, ids[3][1], case.pos(3) + 600, 200))
    case.settle()

    case.comment("core clock stops in the middle of a burst on every port, twice briefly and once for 1100 cycles")
    case.write(port_reg(0, EQREF), 0x0AB)
    starts = {port: case.pos(port) + 600 for port in range(4)}
    case.train([(port, case.head(port, 0, ids[port][0], starts[port], 800)) for port in range(4)])
    sync_past(case, 3, starts[3] + 400, 0)
    case.clock_stop(200)
    case.wait(137)
    case.clock_stop(200)
    case.wait(150)
    case.clock_stop(1100)
    case.comment("a write taken while the core is stopped, then a second one answered busy")
    case.write(port_reg(1, EQREF), 0x0CD)
    case.busy_write(port_reg(0, EQREF), 0x0EF)
    case.read(port_reg(1, EQREF))
    case.read(port_reg(0, EQREF))
    case.comment("every lane finishes its burst, then a new phase and bursts that are checked again")
    for port in range(4):
        sync_past(case, port, last_end(case, port))
    start_ports(case, [(0, 11000), (1, 21000), (2, 31000), (3, 2000)])
    items = [(port, case.head(port, 0, ids[port][1], case.pos(port) + 600, 120)) for port in range(4)]
    case.train(items)
    case.settle()
    case.read_counters(offsets=(CNT_PHASE, CNT_LATE, CNT_BURSTS))

    case.comment("a ring reset while the core clock is stopped, then a ring access taken before it runs again")
    case.clock_stop(1100)
    case.reset("ring", 3)
    case.read(port_reg(1, EQREF))
    case.end()
    return case


def case_errors():
    case = Case("errors", "bad hec, malformed structures, unknown alloc-ids and onus, orphan continuations")
    ids = simple_ports(case, ports=range(3), lengths=(1518, 64, 200))
    case.comment("onu 1 for a foreign continuation, onu 2 invalid, an invalid row and a tag mismatch")
    for port in range(3):
        case.load_onu(port, 1, 0x30 + port, 50, 60)
        case.stage_words(onu_row(0x40 + port, 0, 0, valid=0), 2)
        case.write(REG_MEMCMD, memcmd(OP_WRITE, TARGET_ONU, (port << 6) | 2))
        case.onus[(port, 2)] = (0, 0)
    case.load_alloc(0, 0x500, 1, 0x0777, 64)
    case.load_alloc(0, 0x580, 2, 0x0778, 64)
    case.load_alloc(1, 0x501, 1, 0x0787, 64)
    case.stage_words(alloc_row(0x600, 0, 0x0779, 64, valid=0), 4)
    case.write(REG_MEMCMD, memcmd(OP_WRITE, TARGET_ALLOC, slot_of(0x600, 0, [0] * 128)))
    start_ports(case, [(0, 6000), (1, 16000), (2, 26000)])

    first, second, third = ids[0]
    good = case.head(0, 0, first, case.pos(0) + 900, 60)
    case.comment("a good burst with dbru, ploamu and fwi set, and a foreign continuation in it")
    case.alloc(0, structure(first, (good >> 32) & 0xFFFF, 60, dbru=1, ploamu=1, fwi=1))
    case.alloc(0, structure(0x500, CONTINUE, 20))
    case.alloc(0, structure(second, CONTINUE, 30))
    case.comment("hec and malformed drops")
    case.alloc(0, good ^ (1 << 40))
    case.alloc(0, structure(first, FRAME_UNITS, 30))
    case.alloc(0, structure(first, 0xFFFE, 30))
    case.alloc(0, case.head(0, 0, first, case.pos(0) + 2000, 0))
    case.comment("unknown alloc-id by tag, by invalid row, invalid onu, and the orphans after them")
    case.alloc(0, case.head(0, 0, first ^ 1, case.pos(0) + 2000, 30))
    case.alloc(0, structure(first, CONTINUE, 30))
    case.alloc(0, case.head(0, 0, 0x600, case.pos(0) + 2000, 30))
    case.alloc(0, case.head(0, 2, 0x580, case.pos(0) + 2000, 30))
    case.alloc(0, structure(second, CONTINUE, 30))
    case.comment("first structure on port 2 is a continuation")
    case.alloc(2, structure(ids[2][0], CONTINUE, 30))
    case.comment("heads outside the window, each with a continuation dropped with it")
    case.alloc(1, case.head(1, 0, ids[1][0], case.pos(1) - 2000, 40))
    case.alloc(1, structure(ids[1][1], CONTINUE, 40))
    case.alloc(1, case.head(1, 0, ids[1][0], case.pos(1) + 33500, 40))
    case.alloc(1, structure(ids[1][2], CONTINUE, 40))
    case.comment("a head of onu 1 dropped at the window while a burst of onu 0 is queued, and its continuation")
    case.alloc(1, case.head(1, 0, ids[1][0], case.pos(1) + 1500, 40))
    case.alloc(1, case.head(1, 1, 0x501, case.pos(1) - 3000, 30))
    case.alloc(1, structure(0x501, CONTINUE, 30))
    case.comment("a continuation queued at the front, ahead of a head, is dropped late on its own")
    sync_past(case, 0, last_end(case, 0))
    case.alloc(0, case.head(0, 0, first, case.pos(0) + 2200, 40))
    case.alloc(0, case.head(0, 0, third, case.pos(0) + 700, 20))
    sync_past(case, 0, last_end(case, 0, 1000))
    case.alloc(0, structure(third, CONTINUE, 40))
    case.comment("a memory command with no valid operation sets err bit 1 and leaves the displacement entry")
    case.write(REG_STAGE, 0x55)
    case.write(REG_MEMCMD, memcmd(0, TARGET_DISP, hash_parts(third, 0)[0]))
    case.read(REG_ERR)
    case.write(REG_ERR, 2)
    case.read(REG_ERR)
    case.comment("recovery on every port")
    for port in range(3):
        case.alloc(port, case.head(port, 0, ids[port][2], case.pos(port) + 1500, 50))
        case.alloc(port, structure(ids[port][1], CONTINUE, 25))
    case.settle(range(3))
    case.read_counters(ports=range(3), offsets=(CNT_WINDOW, CNT_LATE, CNT_BURSTS))
    case.end()
    return case


def walk_classes(length):
    words = frame_units(length) + 2
    names = ["new-fill1", "new-fill2", "new-q0-rn", "mid-fill1", "mid-fill2", "mid-partial"]
    names += ["mid-done-q0-r%s" % r for r in ("0", "1", "2", "3", "n")]
    if words < 1000:
        names += ["new-qn-r%s" % r for r in ("0", "1", "2", "3", "n")]
        names += ["mid-done-qn-r0", "mid-done-qn-rn"]
    return names, words


def cover_grants(length, position=0):
    names, words = walk_classes(length)
    wanted = list(names)
    grants = []
    limit = 3 * words + 8
    while wanted:
        for name in list(wanted):
            choice = next((c for c in range(1, limit) if walk_class(c, position, length) == name), None)
            if choice is not None:
                break
        else:
            choice = next(c for c in range(3, limit) if walk_class(c, position, length) == "new-q0-rn")
            name = None
        grants.append(choice)
        if name in wanted:
            wanted.remove(name)
        position = update_state(position, 0, choice, length)[0]
    return grants


def case_same_alloc():
    case = Case("same_alloc", "one alloc-id in consecutive structures, maps and frames, every split class")
    lengths = {0: (64, 1000), 1: (1518,), 2: (1522,), 3: (16376,)}
    ids = {}
    for port in range(4):
        ids[port] = [128 * (k + 1) + 3 * port for k in range(len(lengths[port]))]
        allocs = [(alloc_id, 0, 0x4000 + 16 * port + k, length, 0, 0xFFF0 + port)
                  for k, (alloc_id, length) in enumerate(zip(ids[port], lengths[port]))]
        setup_port(case, port, [(0, 1)], [(0, 0x50 + port, 30, 700 + port)], allocs)
    start_ports(case, [(0, 1000), (1, 37600), (2, 12000), (3, 22000)])

    case.comment("split classes, in trains of 1 to 4 structures of one alloc-id")
    next_start = {port: case.pos(port) + 900 for port in range(4)}
    chunks = [4, 1, 3, 2]
    grant_lists = {port: cover_grants(lengths[port][0]) for port in range(4)}
    grant_lists[3] = [1, 2, 4095, 1, 2, 5, 3, 60]
    items = {port: [] for port in range(4)}
    for port in range(4):
        grants = grant_lists[port]
        k = 0
        index = 0
        while index < len(grants):
            size = chunks[k % len(chunks)]
            part = grants[index:index + size]
            arrival = next_start[port] + 4
            burst = [case.head(port, 0, ids[port][0], arrival, part[0])]
            burst += [structure(ids[port][0], CONTINUE, grant) for grant in part[1:]]
            items[port].append((next_start[port] - case.pos(port), burst))
            next_start[port] += burst_span(1, part) + 150
            index += size
            k += 1
    # offered in the order they are due, so a wait for one port's credit never starves another
    ordered = sorted((lead, port, burst) for port in range(4) for lead, burst in items[port])
    for lead, port, burst in ordered:
        case.train([(port, word) for word in burst])

    case.comment("twice in one map and the dr-3 frame of 1000 bytes in 504-byte grants")
    arrival = max(next_start[0] + 300, case.pos(0) + 900)
    words = [case.head(0, 0, ids[0][0], arrival, 40),
             case.head(0, 0, ids[0][0], arrival + 200, 45),
             case.head(0, 0, ids[0][1], arrival + 400, 126),
             structure(ids[0][1], CONTINUE, 126),
             structure(ids[0][1], CONTINUE, 126)]
    case.train([(0, word) for word in words])

    case.comment("port 1 again, two maps later")
    arrival = max(next_start[1] + 300, case.pos(1) + 900)
    case.train([(1, case.head(1, 0, ids[1][0], arrival, 300)),
                (1, case.head(1, 0, ids[1][0], arrival + 800, 300))])
    case.settle()

    case.comment("context read back")
    for port in (0, 3):
        slot = slot_of(ids[port][0], 0, [0] * 128)
        case.write(REG_MEMCMD, memcmd(OP_READ, TARGET_ALLOC, (port << 7) | slot))
        case.read(REG_STAGE + 1)
        case.read(REG_STAGE + 2)
    case.read_counters(offsets=(CNT_LATE, CNT_BURSTS))
    case.end()
    return case


def case_ring_load():
    case = Case("ring_load", "context and profile reloads during traffic, profile copy switch and refused writes")
    ids = simple_ports(case, ports=range(2), lengths=(64, 300))
    start_ports(case, [(0, 4000), (1, 14000)])

    case.comment("a burst queued on copy 1, then copy 0 loaded and made active")
    first = case.pos(0) + 2500
    case.alloc(0, case.head(0, 0, ids[0][0], first, 60))
    preamble, delimiter = pattern(0, 3)
    case.load_profile(0, 0, 5, preamble, delimiter, 0)
    case.write(port_reg(0, PROFILE_SEL), 0)
    case.alloc(0, case.head(0, 0, ids[0][1], first + 400, 60))
    case.comment("writes to the active copy are refused")
    case.stage_words(0x1234, 2)
    case.write(REG_MEMCMD, memcmd(OP_WRITE, TARGET_PROFILE, profile_address(0, 0, 0, 1)))
    case.read(REG_ERR)
    case.write(REG_ERR, 1)
    case.read(REG_ERR)
    case.read(port_reg(0, PROFILE_SEL))

    case.comment("alloc and onu contexts reloaded while a burst that used them is queued")
    second = case.pos(1) + 2500
    case.alloc(1, case.head(1, 0, ids[1][0], second, 70))
    case.alloc(1, structure(ids[1][1], CONTINUE, 40))
    case.load_alloc(1, ids[1][0], 0, 0x0ABC, 200, 0, 0x4321)
    case.load_onu(1, 0, 0x77, 500, 900)
    case.alloc(1, case.head(1, 0, ids[1][0], second + 500, 90))
    case.alloc(1, structure(ids[1][1], CONTINUE, 40))
    case.settle(range(2))
    case.read_counters(ports=range(2), offsets=(CNT_LATE, CNT_BURSTS))
    case.end()
    return case


def case_wrap():
    case = Case("wrap", "bursts across the frame wrap, early and late structures")
    ids = simple_ports(case, ports=range(2), lengths=(400, 64), eqref=300)
    start_ports(case, [(0, 37600), (1, 38400)])

    case.comment("next-frame structure offered before this-frame ones, which must go first")
    base = case.pos(0)
    case.alloc(0, case.head(0, 0, ids[0][0], base + 2000, 80))
    case.alloc(0, case.head(0, 0, ids[0][1], base + 700, 40))
    case.alloc(0, case.head(0, 0, ids[0][0], base + 1100, 300))
    case.comment("head whose start falls inside the burst ahead of it is dropped late")
    case.alloc(0, case.head(0, 0, ids[0][1], base + 1300, 30))
    case.comment("behind the lane and beyond the lead window")
    case.alloc(0, case.head(0, 0, ids[0][1], base - 600, 30))
    case.alloc(0, case.head(0, 0, ids[0][1], base + 33000, 30))

    case.comment("port 1 starts a burst on the last units of the frame")
    base = case.pos(1)
    start = (FRAME_UNITS - 20) - (base % FRAME_UNITS)
    case.alloc(1, case.head(1, 0, ids[1][0], base + start + 6, 200))
    case.alloc(1, structure(ids[1][1], CONTINUE, 60))
    case.alloc(1, case.head(1, 0, ids[1][1], base + start + 1200, 50))
    case.settle(range(2))
    case.read_counters(ports=range(2), offsets=(CNT_WINDOW, CNT_LATE, CNT_BURSTS))
    case.end()
    return case


def case_credits():
    case = Case("credits", "a port at its eight outstanding structures, another port's structure still on time")
    ids = simple_ports(case, ports=range(2), lengths=(64, 128))
    start_ports(case, [(0, 2000), (1, 12000)])
    base = case.pos(0)
    case.comment("eight structures for port 0, far ahead")
    case.train([(0, case.head(0, 0, ids[0][k & 1], base + 1500 + 200 * k, 40)) for k in range(8)])
    case.comment("port 1 is served at once, with little lead")
    case.alloc(1, case.head(1, 0, ids[1][0], case.pos(1) + 400, 60))
    case.comment("the ninth structure for port 0 waits for a credit")
    case.alloc(0, case.head(0, 0, ids[0][0], base + 4000, 40))
    case.comment("port 1 fills its queue: a far head, five near ones, then a head between them with a continuation")
    base = case.pos(1)
    case.alloc(1, case.head(1, 0, ids[1][1], base + 4600, 40))
    for k in range(5):
        case.alloc(1, case.head(1, 0, ids[1][k & 1], base + 1500 + 300 * k, 40))
    case.alloc(1, case.head(1, 0, ids[1][0], base + 3300, 40))
    case.alloc(1, structure(ids[1][1], CONTINUE, 30))
    case.settle(range(2))
    case.read_counters(ports=range(2), offsets=(CNT_FULL, CNT_LATE, CNT_BURSTS))
    case.end()
    return case


def fill_queues(case, ids, ports):
    firsts = {}
    words = {}
    for port in ports:
        first = case.pos(port) + 1500
        firsts[port] = first
        words[port] = [case.head(port, 0, ids[port][0], first, 200)]
        words[port] += [case.head(port, 0, ids[port][1], first + 300 + 150 * k, 2) for k in range(7)]
    case.train([(port, words[port][k]) for k in range(8) for port in ports])
    return firsts


def overrun_queues(case, ids, firsts):
    for port, first in firsts.items():
        case.overrun(port, case.head(port, 0, ids[port][0], first + 2000, 40))
        case.overrun(port, structure(ids[port][1], CONTINUE, 30))


def case_queue_full():
    case = Case("queue_full", "a framer that breaks the credit rule on every port: a head and its continuation "
                "dropped at the full queue, then a later head")
    ids = simple_ports(case, lengths=(64, 128))
    start_ports(case, [(0, 2000), (1, 12000), (2, 22000), (3, 32000)])

    case.comment("eight heads far ahead fill the queues of ports 0, 1 and 3: a burst with payload, "
                 "then seven of two fill units")
    firsts = fill_queues(case, ids, (0, 1, 3))
    case.comment("no credit left: a head dropped at each full queue, then its continuation")
    overrun_queues(case, ids, firsts)

    case.comment("port 2 on time meanwhile")
    arrival = case.pos(2) + 400
    case.alloc(2, case.head(2, 0, ids[2][0], arrival, 60))
    sync_past(case, 2, arrival, 50)

    case.comment("port 2 is filled and overrun the same way")
    firsts.update(fill_queues(case, ids, (2,)))
    overrun_queues(case, ids, {2: firsts[2]})

    case.comment("a later head and its continuation on every port, once the credits are back")
    for port in range(4):
        case.alloc(port, case.head(port, 0, ids[port][1], firsts[port] + 2000, 50))
        case.alloc(port, structure(ids[port][0], CONTINUE, 30))
    case.settle()
    case.read_counters()
    case.end()
    return case


def table_ids():
    rng = random.Random(2024)
    while True:
        ids = rng.sample(range(1, 1 << 14), 127)
        partner = (ids[0] + 0x2002) & 0x3FFF
        if partner in ids or partner == 0:
            continue
        ids.append(partner)
        try:
            load_table(ids, max_salts=64)
        except ModelError:
            continue
        return ids


def band_ids(port):
    # one alloc-id in every eighth bucket, so that each of these displacement entries steers traffic
    rng = random.Random(31 + port)
    ids = []
    for h1 in range((2 * port + 1) % 8, 128, 8):
        h2 = rng.randrange(1, 128)
        ids.append((h2 << 7) | (h1 ^ h2))
    return ids


def read_disp(case, port, h1):
    value = case.sim.disp[port][h1]
    # a staging word equal to the entry would hide a read that disturbs it
    if case.sim.stage[0] == value:
        case.write(REG_STAGE, value ^ 0x55)
    case.write(REG_MEMCMD, memcmd(OP_READ, TARGET_DISP, (port << 7) | h1))
    case.read(REG_STAGE)


def check_group(case, port, base, entry, alloc_ids):
    disp = case.sim.disp[port]
    saved = disp[entry]
    value = next(v for v in range(128) if v not in disp[base:base + 64])
    case.write(REG_STAGE, value)
    case.write(REG_MEMCMD, memcmd(OP_WRITE, TARGET_DISP, (port << 7) | entry))

    # the port has no phase yet, so a structure found through its bucket is dropped at the queue
    # (CNT_PHASE) and one sent to another slot is a miss (CNT_MISS)
    probes = {}
    for alloc_id in alloc_ids:
        h1 = hash_parts(alloc_id, case.sim.salt[port])[0]
        if base <= h1 < base + 64 and h1 != entry:
            probes.setdefault(h1, alloc_id)
    for h1 in sorted(probes):
        case.alloc(port, structure(probes[h1], 0, 4))

    # read without read_disp's extra staging write to save run time. A read that disturbs an entry
    # equal to the staging word goes unseen here, and the read_disp checks cover it
    for h1 in range(base, base + 64):
        if h1 != entry and h1 not in probes:
            case.write(REG_MEMCMD, memcmd(OP_READ, TARGET_DISP, (port << 7) | h1))
            case.read(REG_STAGE)

    case.write(REG_STAGE, saved)
    case.write(REG_MEMCMD, memcmd(OP_WRITE, TARGET_DISP, (port << 7) | entry))
    read_disp(case, port, entry)


def case_table():
    case = Case("table", "128 alloc-ids through the perfect hash on ports 0 and 1 (the common plan and a random set), "
                "16 on ports 2 and 3")
    plans = {0: list(range(1, 65)) + list(range(1025, 1089)), 1: table_ids(), 2: band_ids(2), 3: band_ids(3)}
    onus = {0: 8, 1: 8, 2: 1, 3: 1}
    for port, alloc_ids in plans.items():
        salt, disp, _ = load_table(alloc_ids)
        case.comment("port %d: salt %d" % (port, salt))
        if salt:
            case.write(port_reg(port, SALT), salt)
        case.load_disp(port, disp)
        setup_port(case, port, [(0, 1)], [(k, 0x100 + 8 * port + k, 10 * k, 500) for k in range(onus[port])], [])
        for k, alloc_id in enumerate(alloc_ids):
            case.load_alloc(port, alloc_id, k % onus[port], 0x5000 + 32 * k, 64)

    case.comment("displacement entries read back, used and unused buckets of every port")
    for port, alloc_ids in plans.items():
        salt = case.sim.salt[port]
        used = [hash_parts(alloc_ids[0], salt)[0], hash_parts(alloc_ids[-1], salt)[0]]
        for h1 in sorted(set(used + [31, 77])):
            read_disp(case, port, h1)
    case.comment("port 2: an unused displacement entry in each half written and read back")
    used = {hash_parts(alloc_id, case.sim.salt[2])[0] for alloc_id in plans[2]}
    for half in (0, 64):
        h1 = next(h for h in range(half, half + 64) if h not in used)
        disp = list(case.sim.disp[2])
        disp[h1] = 0x55 ^ half
        case.load_disp(2, disp)
        read_disp(case, 2, h1)
    case.comment("every strobe group: one entry set to a value that no entry of the group holds, the used buckets "
                 "of the group looked up and the unused ones read back, then the entry restored and read back")
    case.comment("every strobe group: a staging word shaped as a displacement write, then an entry rewritten "
                 "with its own value, each followed by a read of the group")
    for group in range(8):
        port, h1 = divmod(64 * group + 15, 128)
        disp = case.sim.disp[port]
        base = h1 - 15
        other = next((e for e in range(base, base + 64) if disp[e] != disp[h1]), h1 + 35)
        # check_group writes only to other, so a fault on other itself shows in the rewrite of h1
        # and the read of other that follows it
        check_group(case, port, base, other, plans[port])
        case.write(REG_STAGE, 0x70000000 | (port << 7) | h1)
        read_disp(case, port, h1)
        case.write(REG_STAGE, case.sim.disp[port][h1])
        case.write(REG_MEMCMD, memcmd(OP_WRITE, TARGET_DISP, (port << 7) | h1))
        read_disp(case, port, other)
    start_ports(case, [(0, 3000), (1, 13000), (2, 23000), (3, 33000)])

    case.comment("one burst per onu, sixteen alloc-ids each, all ports in step")
    next_start = {port: case.pos(port) + 900 for port in plans}
    for onu in range(8):
        streams = {}
        for port, alloc_ids in plans.items():
            if onu >= onus[port]:
                continue
            members = [a for k, a in enumerate(alloc_ids) if k % onus[port] == onu]
            words = [case.head(port, onu, members[0], next_start[port] + 4, 20)]
            words += [structure(a, CONTINUE, 20) for a in members[1:]]
            streams[port] = words
            next_start[port] += burst_span(1, [20] * len(members)) + 100
        for k in range(16):
            for port in streams:
                case.alloc(port, streams[port][k])
    case.settle()
    case.read_counters(offsets=(CNT_PHASE, CNT_LATE, CNT_BURSTS))
    case.end()
    return case


def case_short_reset():
    case = Case("short_reset", "short reset pulses of each domain, each followed by an access")
    ids = simple_ports(case)
    start_ports(case, [(0, 3000), (1, 11000), (2, 19000), (3, 27000)])
    items = [(port, case.head(port, 0, ids[port][0], case.pos(port) + 500, 100)) for port in range(4)]
    case.train(items)
    for port in range(4):
        sync_past(case, port, last_end(case, port))

    case.comment("core reset of four cycles right after a phase write, then an offer")
    case.phase(0, 5000)
    case.reset("core", 4)
    case.alloc(0, case.head(0, 0, ids[0][1], case.pos(0) + 900, 30))
    case.read(port_reg(0, CNT_PHASE))
    for port in range(4):
        case.write(port_reg(port, PROFILE_SEL), 1)
    start_ports(case, [(0, 7000), (1, 15000), (2, 23000), (3, 31000)])
    items = [(port, case.head(port, 0, ids[port][1], case.pos(port) + 500, 80)) for port in range(4)]
    case.train(items)
    for port in range(4):
        sync_past(case, port, last_end(case, port))

    case.comment("line reset of one cycle, then an offer")
    case.reset("line", 1)
    case.alloc(1, case.head(1, 0, ids[1][0], case.pos(1) + 900, 30))
    case.read(port_reg(1, CNT_PHASE))
    start_ports(case, [(0, 9000), (1, 17000), (2, 25000), (3, 33000)])
    items = [(port, case.head(port, 0, ids[port][0], case.pos(port) + 500, 300)) for port in range(4)]
    case.train(items)

    case.comment("ring reset of one cycle right after a write, during bursts")
    case.wait(1800)
    case.write(port_reg(3, EQREF), 5)
    case.reset("ring", 1)
    case.write(port_reg(2, EQREF), 7)
    case.read(port_reg(3, EQREF))
    case.read(port_reg(2, EQREF))
    case.settle()
    case.read_counters(offsets=(CNT_PHASE, CNT_BURSTS))
    case.end()
    return case


# late heads at the lane (release 1.1)

LATE_PROFILES = ((0, 1), (1, 8), (2, 16))
CONT_WAIT_DELAYS = (780, 787)
PHASE_EDGE_CYCLES = (101, 102, 103, 104, 105, 106, 107)
LONG_GRANT = 162


def late_ports(case, ports, profiles=LATE_PROFILES):
    return simple_ports(case, ports=ports, lengths=(200, 64), profiles=profiles)


def late_heads(case, port, alloc_id, end, count, spacing=20, profiles=(2, 1, 0)):
    # the last head starts one unit before the burst ends, the others spacing units apart in
    # arrival, with P = 16, 8 and 1 in turn from the last one back
    heads = []
    for k in reversed(range(count)):
        profile = profiles[k % len(profiles)]
        heads.append(case.head(port, 0, alloc_id, end + 33 - spacing * k, 4, profile))
    return heads


def long_burst(case, ids, port, start, grant=LONG_GRANT):
    return case.head(port, 0, ids[port][0], start + 4, grant), start + burst_span(1, [grant])


def case_late_run():
    case = Case("late_run", "on every port, long bursts with one to seven late heads behind each, two of the runs "
                "across the frame wrap")
    ids = late_ports(case, range(4))
    # these phases end port 3's third long burst 10 units before the frame wrap and port 2's
    # fourth one 20 units after it
    start_ports(case, [(0, 3000), (1, 13000), (2, 36530), (3, 36954)])
    wraps = {(3, 3): FRAME_UNITS - 10, (2, 4): 20}

    # each run of late heads is offered once the run before it has been dropped, so that no
    # insertion meets the drops. The ports run 60 units apart so that their fetches do not meet
    ends = {}
    first = []
    for port in range(4):
        burst, ends[port] = long_burst(case, ids, port, case.pos(port) + 480 + 60 * port)
        first.append((port, burst))
    case.train(first)
    done = {}
    for count in range(1, 8):
        case.comment("%d late head%s on every port" % (count, "s" if count > 1 else ""))
        follows = []
        for port in range(4):
            if count > 1:
                sync_past(case, port, done[port], 140)
            if (port, count) in wraps and ends[port] % FRAME_UNITS != wraps[(port, count)]:
                raise ModelError("late_run: port %d's run of %d does not meet the frame wrap" % (port, count))
            for word in late_heads(case, port, ids[port][1], ends[port], count):
                case.alloc(port, word)
            burst, following = long_burst(case, ids, port, ends[port] + 280)
            follows.append((port, burst))
            done[port], ends[port] = ends[port], following
        # behind seven late heads the queue is full, and the burst after them waits for a credit
        for port, word in follows:
            case.alloc(port, word)
    case.settle()
    windows = [case.sim.lanes[port].counters[CNT_WINDOW] for port in range(4)]
    if any(windows):
        raise ModelError("late_run: heads dropped at the window %s" % windows)
    case.read_counters(offsets=(CNT_WINDOW, CNT_LATE, CNT_BURSTS))
    case.end()
    return case


def reuse_trials(case, ids, plan):
    # the late heads go in from the last one, so the last one dropped holds the lowest slot and the
    # head offered after the run takes it
    ends = {}
    words = []
    for stagger, (port, count, profile) in enumerate(plan):
        burst, end = long_burst(case, ids, port, case.pos(port) + 400 + 60 * stagger)
        heads = late_heads(case, port, ids[port][1], end, count)
        words += [(port, word) for word in [heads[-1], burst] + heads[-2::-1]]
        ends[port] = end
    case.train(words)
    for port, end in ends.items():
        sync_past(case, port, end, 150)
    arrivals = {}
    for port, count, profile in plan:
        arrivals[port] = case.pos(port) + 300
        case.alloc(port, case.head(port, 0, ids[port][0], arrivals[port], 40, profile))
    for port, arrival in arrivals.items():
        sync_past(case, port, arrival + 100)


def case_late_reuse():
    case = Case("late_reuse", "a run of late heads, then a head of another profile in the slot of the last one "
                "dropped")
    ids = late_ports(case, range(2))
    start_ports(case, [(0, 5000), (1, 30000)])
    case.comment("port 0: five late heads, the last one dropped without a fetch; port 1: one, fetched before it "
                 "is dropped")
    reuse_trials(case, ids, [(0, 5, 0), (1, 1, 1)])
    case.comment("port 0: one late head; port 1: five")
    reuse_trials(case, ids, [(0, 1, 1), (1, 5, 0)])
    case.settle(range(2))
    case.read_counters(ports=range(2), offsets=(CNT_LATE, CNT_BURSTS))
    case.end()
    return case


def behind_trials(case, ids, plan):
    ends = {}
    words = []
    for stagger, (port, offset, profile) in enumerate(plan):
        burst, end = long_burst(case, ids, port, case.pos(port) + 400 + 60 * stagger)
        heads = late_heads(case, port, ids[port][1], end, 4)
        follow = case.head(port, 0, ids[port][0], end + 33 + offset, 30, profile)
        words += [(port, word) for word in [burst] + heads + [follow]]
        ends[port] = end
    case.train(words)
    for port, end in ends.items():
        sync_past(case, port, end, 150)


def case_late_behind():
    case = Case("late_behind", "an on-time head right behind the last of four late heads")
    ids = late_ports(case, (2, 3))
    start_ports(case, [(2, 9000), (3, 38000)])
    case.comment("port 2: P = 16 from the unit after the long burst on; port 3: P = 8 at the late head's arrival")
    behind_trials(case, ids, [(2, 1, 2), (3, 0, 1)])
    case.comment("port 2: P = 1 at the late head's arrival; port 3: P = 16 from the unit after the long burst on")
    behind_trials(case, ids, [(2, 0, 0), (3, 1, 2)])
    case.settle((2, 3))
    case.read_counters(ports=(2, 3), offsets=(CNT_LATE, CNT_BURSTS))
    case.end()
    return case


def case_late_switch():
    case = Case("late_switch", "late heads around a refused profile write, a profile copy switch and a phase write")
    ids = late_ports(case, range(2))
    case.comment("port 0: copy 0 holds other preamble counts: profile 0 P = 16, profile 1 P = 1, profile 2 P = 8")
    for profile, count in ((0, 16), (1, 1), (2, 8)):
        preamble, delimiter = pattern(0, profile)
        case.load_profile(0, profile, count, preamble, delimiter, 0)
    case.comment("port 0: a control word of P = 16 for profile 0 of the active copy is refused")
    case.stage_words(15, 2)
    case.write(REG_MEMCMD, memcmd(OP_WRITE, TARGET_PROFILE, profile_address(0, 1, 0, 0)))
    case.read(REG_ERR)
    case.write(REG_ERR, 1)
    start_ports(case, [(0, 2000), (1, 12000)])

    case.comment("port 0: a P = 1 head at the arrival of the last late head, after the refused write")
    burst, end = long_burst(case, ids, 0, case.pos(0) + 400)
    heads = late_heads(case, 0, ids[0][1], end, 4)
    case.train([(0, word) for word in [burst] + heads + [case.head(0, 0, ids[0][0], end + 33, 30, 0)]])
    sync_past(case, 0, end, 150)

    case.comment("port 0: copy 0 made active in a long burst, behind which profile 0 heads are late on copy 0 "
                 "only and a profile 2 head is late on copy 1 only")
    burst, end = long_burst(case, ids, 0, case.pos(0) + 400, 860)
    heads = [case.head(0, 0, ids[0][1], end + 3, 4, 2)]
    heads += [case.head(0, 0, ids[0][1], end + 13 + 10 * k, 4, 0) for k in range(3)]
    heads.append(case.head(0, 0, ids[0][0], end + 33, 30, 2))
    case.train([(0, word) for word in [burst] + heads])
    sync_past(case, 0, end - 700, 0)
    case.write(port_reg(0, PROFILE_SEL), 0)
    sync_past(case, 0, end, 150)

    case.comment("port 1: a burst, then a queued head and three behind it that a phase write 900 units ahead makes "
                 "late, and a head beyond them")
    base = case.pos(1)
    case.alloc(1, case.head(1, 0, ids[1][0], base + 400, 30))
    sync_past(case, 1, base + 500)
    base = case.pos(1)
    words = [case.head(1, 0, ids[1][1], base + 500 + 40 * k, 4, k % 3) for k in range(4)]
    target = (base + 900) & ~1
    words.append(case.head(1, 0, ids[1][0], target + 400, 30, 1))
    case.train([(1, word) for word in words])
    case.phase(1, target % FRAME_UNITS)
    case.sync(1, 20)
    case.alloc(1, case.head(1, 0, ids[1][0], case.pos(1) + 700, 40, 2))
    case.settle(range(2))
    case.read_counters(ports=range(2), offsets=(CNT_LATE, CNT_BURSTS))
    case.end()
    return case


def late_long_trial(case, ids, first, gap):
    # the long bursts of the four ports end together, so that the fetches behind them queue at the
    # shared profile memory. Each starts on an even position and so ends on a line-word boundary,
    # where a hold behind it shows at the next burst's first unit.
    words = []
    for port in ids:
        start = (case.pos(port) + 400) & ~1
        burst = case.head(port, 0, ids[port][0], start + 34, LONG_GRANT, 2)
        end = start + burst_span(16, [LONG_GRANT])
        heads = [case.head(port, 0, ids[port][0], end + first + 20 * k, 4, 2) for k in range(3)]
        heads.append(case.head(port, 0, ids[port][0], end + 34 + gap, 30, 2))
        words += [(port, word) for word in [burst] + heads]
    case.train(words)


def case_late_long():
    case = Case("late_long", "on all four ports at once, a long burst ending at E, three late heads and a burst due "
                "right after them, all with P = 16")
    ids = simple_ports(case, lengths=(200,), profiles=((2, 16),))
    start_ports(case, [(0, 7000), (1, 16000), (2, 25000), (3, 34000)])
    case.comment("heads at E - 15, E + 5 and E + 25 that start before E, the last two after E if taken as P = 1, "
                 "then a burst at E + 2")
    late_long_trial(case, ids, -15, 2)
    case.settle()
    case.read_counters(offsets=(CNT_LATE,))
    case.end()
    return case


# clock crossings

def case_read_stop():
    case = Case("read_stop", "two read frames taken while the core clock is stopped, the clock running again "
                             "during the second")
    value = 0x5A5A090D
    case.write(REG_STAGE + 2, value)
    first = [0x5A, 0x02, 0x01, 0x02, 0, 0, 0, 0, 0]
    second = [0x5A, 0x02, 0x01, 0x03, 0, 0, 0, 0, 0]
    data = [(value >> shift) & 0xFF for shift in (24, 16, 8, 0)]
    case.comment("the first frame is accepted, the second passes while the first completes and is answered busy")
    for cycles in range(132, 220, 6):
        case.read(REG_STAGE + 2)
        case.wait(100)
        case.clock_stop(cycles)
        case.add("ringx", first, first[:4] + data + [0x01])
        case.add("ringx", second, second[:4] + data + [0x02])
    case.read(REG_STAGE + 2)
    case.end()
    return case


def case_fetch_hold():
    case = Case("fetch_hold", "on all four ports, heads 700 units ahead and then heads 560 units ahead that "
                "take the front, so that the profile words of both are fetched while the lane writes idle units, P from 1 to 16")
    ids = simple_ports(case, lengths=(200,), profiles=((0, 1), (1, 6), (2, 11), (3, 16)))
    start_ports(case, [(0, 4000), (1, 13000), (2, 22000), (3, 31000)])
    rng = random.Random(11)
    for round_index in range(3):
        words = []
        for lead in (700, 560):
            for port in range(4):
                arrival = case.pos(port) + lead + rng.randrange(-10, 10)
                words.append((port, case.head(port, 0, ids[port][0], arrival, rng.randrange(5, 25), rng.randrange(4))))
        case.train(words)
        case.settle()
    case.read_counters(offsets=(CNT_LATE, CNT_BURSTS))
    case.end()
    return case


def orphan_ports(case, port):
    # ONU A (index 0) and ONU B (index 1), an alloc-id each and one more for ONU A
    ids = [128 + port, 256 + port, 384 + port]
    allocs = [(ids[0], 0, 0x600 + port, 600), (ids[1], 1, 0x610 + port, 200), (ids[2], 0, 0x620 + port, 600)]
    setup_port(case, port, ((0, 2),), [(0, 0x30 + port, 120, 2000), (1, 0x38 + port, 150, 2100)], allocs)
    return ids


def case_late_orphan():
    case = Case("late_orphan", "a head of ONU B dropped late while a burst of ONU A runs, then its continuation")
    port = 1
    ids = orphan_ports(case, port)
    start_ports(case, [(port, 6000)])

    case.comment("head B starts 100 units into burst A, and its continuation is queued behind it")
    arrival = case.pos(port) + 300
    case.train([(port, case.head(port, 0, ids[0], arrival, 300)),
                (port, case.head(port, 1, ids[1], arrival + 100, 10)),
                (port, structure(ids[1], CONTINUE, 20))])
    sync_past(case, port, arrival + 400)

    case.comment("head B is late behind burst X and dropped before burst A starts; its continuation comes "
                 "during burst A")
    arrival = case.pos(port) + 300
    end = arrival - 6 + burst_span(2, [200])
    case.train([(port, case.head(port, 0, ids[0], arrival, 200)),
                (port, case.head(port, 0, ids[2], end + 100, 120)),
                (port, case.head(port, 1, ids[1], arrival + 100, 10))])
    sync_past(case, port, end + 140, 0)
    case.alloc(port, structure(ids[1], CONTINUE, 20))
    sync_past(case, port, end + 400)

    case.comment("head B, offered before head A, is dropped late during burst A; the continuation of head A "
                 "that follows still joins burst A")
    arrival = case.pos(port) + 300
    case.train([(port, case.head(port, 1, ids[1], arrival + 100, 10)),
                (port, case.head(port, 0, ids[0], arrival, 300))])
    sync_past(case, port, arrival + 150, 0)
    case.alloc(port, structure(ids[2], CONTINUE, 20))
    sync_past(case, port, arrival + 500)

    case.comment("burst B ends before burst A, offered earlier, starts; the continuation of head B comes "
                 "during burst A")
    arrival = case.pos(port) + 300
    end = arrival - 6 + burst_span(2, [20])
    case.train([(port, case.head(port, 0, ids[0], end + 100, 200)),
                (port, case.head(port, 1, ids[1], arrival, 20))])
    sync_past(case, port, end + 150, 0)
    case.alloc(port, structure(ids[1], CONTINUE, 20))
    case.settle((port,))
    case.read_counters(ports=(port,), offsets=(CNT_LATE, CNT_BURSTS))
    case.end()
    return case


def case_late_tail():
    case = Case("late_tail", "on all four ports in step, a burst, a late head whose start lies 1 to 7 units before the "
                "burst ends and a head due right after it, all with P = 16, also across the frame wrap")
    ids = simple_ports(case, lengths=(200,), profiles=((2, 16),))
    start_ports(case, [(0, 7000), (1, 16000), (2, 25000), (3, 34000)])
    for round_index, before in enumerate((1, 4, 7)):
        grant = 600 + 13 * round_index
        words = []
        for port in ids:
            start = (case.pos(port) + 400) & ~1
            end = start + burst_span(16, [grant])
            words.append((port, case.head(port, 0, ids[port][0], start + 34, grant, 2)))
            words.append((port, case.head(port, 0, ids[port][0], end + 34 - before, 4, 2)))
            words.append((port, case.head(port, 0, ids[port][0], end + 34, 30, 2)))
        case.train(words)
        case.settle()

    case.comment("bursts that end 5 units after the frame wrap, late heads starting 4 units after it")
    # each port is written with the position port 0 will have then, so that the four end in step
    case.phase(0, FRAME_UNITS - 1400)
    for port in (1, 2, 3):
        case.phase(port, (case.pos(0) + round(case.sim.timing.ring_ns / UNIT_NS) - 16) & ~1)
    case.sync(3, 40)
    words = []
    for port in ids:
        end = FRAME_UNITS + 5
        start = end - burst_span(16, [600])
        words.append((port, case.head(port, 0, ids[port][0], start + 34, 600, 2)))
        words.append((port, case.head(port, 0, ids[port][0], end + 34 - 1, 4, 2)))
        words.append((port, case.head(port, 0, ids[port][0], end + 34, 30, 2)))
    case.train(words)
    case.settle()
    case.read_counters(offsets=(CNT_LATE, CNT_BURSTS))
    case.end()
    return case


def stop_behind_bursts(case, ids, grant):
    for port in range(4):
        case.alloc(port, case.head(port, 0, ids[port][0], case.pos(port) + 500, grant))
    for port in range(4):
        sync_past(case, port, last_end(case, port))
    case.clock_stop(3000)
    lane = case.sim.lanes[0]
    case.sync(0, math.ceil((case.sim.time - lane.phase_time) / LINE_NS) + 50)


def case_stop_reset():
    case = Case("stop_reset", "line and core reset pulses while the core clock is stopped behind bursts")
    ids = simple_ports(case)
    start_ports(case, [(0, 3000), (1, 11000), (2, 19000), (3, 27000)])
    case.comment("line reset of one cycle with the staging FIFOs drained, the core clock still stopped")
    stop_behind_bursts(case, ids, 100)
    case.reset("line", 1)
    case.wait(10)
    start_ports(case, [(0, 5000), (1, 13000), (2, 21000), (3, 29000)])
    case.comment("core reset of five cycles, the same way")
    stop_behind_bursts(case, ids, 60)
    case.reset("core", 5)
    case.wait(10)
    case.read(REG_CNT_ACCEPT)
    case.end()
    return case


def case_phase_burst():
    case = Case("phase_burst", "PHASE written five times while a long burst is on the port, which runs on unit after "
                "unit, then a burst at the last position")
    ids = simple_ports(case, ports=(0,))
    start_ports(case, [(0, 6000)])
    rng = random.Random(5)
    start = (case.pos(0) + 400) & ~1
    case.alloc(0, case.head(0, 0, ids[0][0], start + 6, 3000))
    sync_past(case, 0, start, 300)
    for write in range(5):
        case.phase(0, rng.randrange(0, FRAME_UNITS))
        case.wait(rng.randrange(200, 900))
    case.settle(ports=(0,))
    case.alloc(0, case.head(0, 0, ids[0][1], case.pos(0) + 500, 40))
    case.settle(ports=(0,))
    case.read_counters(ports=(0,), offsets=(CNT_WINDOW, CNT_LATE, CNT_BURSTS))
    case.end()
    return case


def case_long_grant():
    case = Case("long_grant", "a continuation behind a grant of 9,000 units, with a head queued 7,000 units into it")
    port = 2
    ids = simple_ports(case, ports=(port,), lengths=(1518, 64))
    start_ports(case, [(port, 20000)])
    arrival = case.pos(port) + 300
    end = arrival - 6 + burst_span(2, [9000, 10])
    case.train([(port, case.head(port, 0, ids[port][0], arrival, 9000)),
                (port, structure(ids[port][0], CONTINUE, 10))])
    sync_past(case, port, arrival + 7000, 0)
    case.alloc(port, case.head(port, 0, ids[port][1], end + 506, 30))
    case.settle((port,))
    case.read_counters(ports=(port,), offsets=(CNT_LATE, CNT_BURSTS))
    case.end()
    return case


def case_phase_window():
    case = Case("phase_window", "after a line reset, heads offered during and right after the first PHASE write reach "
                "the queue around the cycle in which pos takes the new value")
    ids = simple_ports(case, ports=(0,), lengths=(64,))
    start_ports(case, [(0, 1000)])
    rng = random.Random(7)
    for cycles in [c for _ in range(5) for c in range(98, 108)]:
        case.reset("line", 8)
        value = rng.randrange(30000, 36000) & ~1
        case.write_offer(port_reg(0, PHASE), value, cycles, 0, case.head(0, 0, ids[0][0], value + 400, 4))
        case.comment("a head that is inserted turns late here")
        case.phase(0, value + 1000)
        case.wait(40)

    case.comment("port 2 during a burst: PHASE moves pos 400 units on, and a head 66 units past the new value "
                 "reaches the queue around the cycle in which pos takes it, so it lies inside both windows")
    edge_ids = simple_ports(case, ports=(2,), lengths=(64,))
    start_ports(case, [(2, 2000)])
    start = (case.pos(2) + 300) & ~1
    case.alloc(2, case.head(2, 0, edge_ids[2][0], start + 6, 1200))
    sync_past(case, 2, start, 200)
    for cycles in PHASE_EDGE_CYCLES:
        value = (case.pos(2) + 400) & ~1
        case.write_offer(port_reg(2, PHASE), value, cycles, 2, case.head(2, 0, edge_ids[2][0], value + 66, 4))
        case.wait(60)
    case.settle(ports=(2,))
    case.read(port_reg(2, CNT_WINDOW))
    case.read(port_reg(2, CNT_LATE))
    case.comment("a head is dropped under CNT_PHASE or inserted and dropped late, never judged against the old window")
    case.read(port_reg(0, CNT_WINDOW))
    case.read_free(port_reg(0, CNT_PHASE))
    case.read_free(port_reg(0, CNT_LATE))
    case.read(port_reg(0, CNT_BURSTS))
    case.end()
    return case


def case_port_heads():
    case = Case("port_heads", "a continuation on port 0 behind a head of another ONU index on port 1")
    ids = {port: orphan_ports(case, port) for port in (0, 1)}
    start_ports(case, [(0, 3000), (1, 20000)])

    case.comment("the port 1 head, between the port 0 head and its continuation, ends no port 0 burst")
    arrivals = [case.pos(port) + 300 for port in (0, 1)]
    case.train([(0, case.head(0, 0, ids[0][0], arrivals[0], 100)),
                (1, case.head(1, 1, ids[1][1], arrivals[1], 40)),
                (0, structure(ids[0][2], CONTINUE, 30))])
    case.settle((0, 1))
    case.read_counters(ports=(0, 1), offsets=(CNT_LATE, CNT_BURSTS))
    case.end()
    return case


def case_cont_wait(delays=CONT_WAIT_DELAYS):
    case = Case("cont_wait", "a continuation that reaches the queue as its head's allocation ends, before its PRBS "
                "state, then a burst checked in full")
    port = 3
    ids = simple_ports(case, ports=(port,))
    start_ports(case, [(port, 30000)])

    # the bench RTL finds the continuation at the front as the allocation ends, before its PRBS state
    # is in, and waits for it, at 785 to 790 cycles when the port output lies 22 units behind the
    # PHASE estimate and at 777 to 782 cycles when it lies 20 behind. One trial sits in each range.
    for delay in delays:
        case.comment("a continuation %d cycles after its head, too late to be sure of joining its burst, so the "
                     "burst goes unchecked from the end of the head's allocation" % delay)
        case.alloc(port, case.head(port, 0, ids[port][0], case.pos(port) + 200, 8))
        case.wait(delay)
        case.alloc(port, structure(ids[port][0], CONTINUE, 15))
        case.free.add(case.sim.serial)
        sync_past(case, port, last_end(case, port))

    case.comment("a burst checked in full, and the late counter read but not compared")
    case.alloc(port, case.head(port, 0, ids[port][1], case.pos(port) + 300, 30))
    case.settle((port,))
    case.read(port_reg(port, CNT_LATE), free=True)
    case.read(port_reg(port, CNT_BURSTS))
    case.end()
    return case


def case_late_queued():
    case = Case("late_queued", "a head queued behind the continuation of a long allocation, whose start pos passes "
                "while it waits, and a head due after the burst")
    ports = range(4)
    ids = simple_ports(case, ports=ports, lengths=(1518, 64, 600))
    # port 3's burst runs across the frame wrap
    start_ports(case, [(0, 1000), (1, 9000), (2, 20000), (3, 30000)])
    grants = [9000, 9800, 10400, 11000]
    leads = [400, 1200, 800, 600]
    later = [1, 3]
    arrivals = {port: case.pos(port) + 700 for port in ports}
    ends = {port: arrivals[port] - 6 + burst_span(2, [grants[port], 10]) for port in ports}
    case.comment("on every port a head of 9,000 to 11,000 units, and its continuation of 10 units from another "
                 "Alloc-ID of the same ONU in the next transfer cycle")
    case.train([item for port in ports
                for item in ((port, case.head(port, 0, ids[port][0], arrivals[port], grants[port])),
                             (port, structure(ids[port][1], CONTINUE, 10)))])
    case.comment("about 100 units into each burst, a head of a third Alloc-ID whose start lies 400 to 1,200 units "
                 "ahead, inside the burst: it is queued behind the continuation and dropped late once it is at "
                 "the front")
    for port in ports:
        sync_past(case, port, arrivals[port] - 6, 100)
        start = case.pos(port) + leads[port]
        case.alloc(port, case.head(port, 0, ids[port][2], start + 6, 20))
    case.comment("on ports 1 and 3, 7,000 units later, a head due 300 units after the end of the long burst")
    for port in later:
        sync_past(case, port, arrivals[port] - 6, 7100)
        case.alloc(port, case.head(port, 0, ids[port][2], ends[port] + 306, 20))
    case.settle(ports)
    case.read_counters(ports=ports, offsets=(CNT_LATE, CNT_BURSTS))
    case.end()
    return case


CASES = [case_basic, case_workload, case_reset_core, case_reset_line, case_reset_ring, case_errors,
         case_same_alloc, case_ring_load, case_wrap, case_credits, case_queue_full, case_table, case_short_reset,
         case_late_run, case_late_reuse, case_late_behind, case_late_switch, case_late_long,
         case_read_stop, case_stop_reset, case_late_orphan, case_long_grant,
         case_fetch_hold, case_late_tail, case_phase_burst, case_phase_window, case_cont_wait, case_port_heads,
         case_late_queued]


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    for make in CASES:
        case = make()
        text, system = case.render()
        with open(os.path.join(CASE_DIR, case.name + ".vec"), "w") as handle:
            handle.write(text)
        frames = sum(1 for line in text.splitlines() if line.startswith(("ring W", "ringx", "ringa")))
        frames += 2 * sum(1 for line in text.splitlines() if line.startswith("ring R"))
        print("%-12s %6.1f us  %4d ring frames  %3d bursts" % (case.name, system.time / 1000.0, frames,
                                                              len(system.bursts)))


if __name__ == "__main__":
    main()
