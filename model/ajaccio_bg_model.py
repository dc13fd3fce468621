import copy
import math

FRAME_UNITS = 38880
WINDOW_MIN = 64
WINDOW_MAX = 32768
SIGNED_MIN = WINDOW_MAX - FRAME_UNITS
QUEUE_DEPTH = 8
CREDITS = 8
FILL_UNITS = 16
CONTINUE = 0xFFFF
NODE_ID = 0x5A
ID_VALUE = 0x4A420001
CODEWORD_UNITS = 54
PARITY_UNITS = 8
MASK32 = 0xFFFFFFFF

CORE_NS = 1000.0 / 1100.0
LINE_NS = 1000.0 / 155.52
RING_NS = 10.0
UNIT_NS = LINE_NS / 2

REG_ID = 0x0000
REG_CNT_ACCEPT = 0x0001
REG_CNT_HEC = 0x0002
REG_CNT_MISS = 0x0003
REG_ERR = 0x0004
REG_STAGE = 0x0100
REG_MEMCMD = 0x0104
PORT_REG_BASE = 0x0010
PHASE, EQREF, PROFILE_SEL, SALT = 0, 1, 2, 3
CNT_WINDOW, CNT_PHASE, CNT_FULL, CNT_LATE, CNT_BURSTS = 4, 5, 6, 7, 8

TARGET_ALLOC, TARGET_ONU, TARGET_PROFILE, TARGET_DISP = 0, 1, 2, 3
OP_WRITE, OP_READ = 1, 2


class ModelError(Exception):
    pass


def port_reg(port, offset):
    return PORT_REG_BASE + 16 * port + offset


def signed_distance(value):
    value %= FRAME_UNITS
    return value - FRAME_UNITS if value >= WINDOW_MAX else value


# hec over 51 data bits

def hec13(data):
    remainder = 0
    for i in range(50, -1, -1):
        feedback = ((data >> i) & 1) ^ ((remainder >> 11) & 1)
        remainder = (remainder << 1) & 0xFFF
        if feedback:
            remainder ^= 0x539
    parity = (bin(data).count("1") + bin(remainder).count("1")) & 1
    return (remainder << 1) | parity


def structure(alloc_id, start, grant, profile=0, dbru=0, ploamu=0, fwi=0):
    upper = (alloc_id << 37) | (dbru << 36) | (ploamu << 35) | (start << 19)
    upper |= (grant << 3) | (fwi << 2) | profile
    return (upper << 13) | hec13(upper)


def structure_fields(word):
    return {
        "alloc_id": (word >> 50) & 0x3FFF,
        "start": (word >> 32) & 0xFFFF,
        "grant": (word >> 16) & 0xFFFF,
        "profile": (word >> 13) & 3,
        "hec_ok": (word & 0x1FFF) == hec13(word >> 13),
    }


def xgem_header(pli, port_id, last, key=0, options=0):
    upper = (pli << 37) | (key << 35) | (port_id << 19) | (options << 1) | int(last)
    word = (upper << 13) | hec13(upper)
    return [word >> 32, word & MASK32]


IDLE_HEADER = xgem_header(0, 0xFFFF, True)


def burst_header(onu_id):
    return (onu_id << 22) | hec13(onu_id << 9)


# gf(2^8) and rs(248,216)

GF_EXP = [0] * 512
GF_LOG = [0] * 256
_value = 1
for _i in range(255):
    GF_EXP[_i] = _value
    GF_LOG[_value] = _i
    _value <<= 1
    if _value & 0x100:
        _value ^= 0x11D
for _i in range(255, 512):
    GF_EXP[_i] = GF_EXP[_i - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def rs_generator():
    poly = [1]
    for i in range(32):
        root = GF_EXP[i]
        result = poly + [0]
        for j in range(len(poly)):
            result[j + 1] ^= gf_mul(poly[j], root)
        poly = result
    return poly


RS_GENERATOR = rs_generator()


def rs_parity(message):
    parity = [0] * 32
    for byte in message:
        feedback = byte ^ parity[0]
        parity = parity[1:] + [0]
        if feedback:
            for j in range(32):
                parity[j] ^= gf_mul(feedback, RS_GENERATOR[j + 1])
    return parity


def units_to_bytes(units):
    out = []
    for unit in units:
        out += [(unit >> 24) & 255, (unit >> 16) & 255, (unit >> 8) & 255, unit & 255]
    return out


def bytes_to_units(data):
    return [(data[i] << 24) | (data[i + 1] << 16) | (data[i + 2] << 8) | data[i + 3]
            for i in range(0, len(data), 4)]


# line sequences

def scrambler_bits(count):
    bits = bytearray(max(count, 58))
    for n in range(58):
        bits[n] = 1
    for n in range(58, count):
        bits[n] = bits[n - 58] ^ bits[n - 39]
    return bits


def scramble(units):
    bits = scrambler_bits(32 * len(units))
    out = []
    for k, unit in enumerate(units):
        mask = 0
        for b in bits[32 * k:32 * k + 32]:
            mask = (mask << 1) | b
        out.append(unit ^ mask)
    return out


def prbs_seed(alloc_id, seq):
    return (alloc_id << 17) | (seq << 1) | 1


_prbs_cache = {}


def prbs_bits(seed, count):
    bits = _prbs_cache.get(seed)
    if bits is None:
        bits = bytearray((seed >> (30 - i)) & 1 for i in range(31))
        _prbs_cache[seed] = bits
    for n in range(len(bits), count):
        bits.append(bits[n - 31] ^ bits[n - 28])
    return bits


def prbs_units(alloc_id, seq, offset, count):
    bits = prbs_bits(prbs_seed(alloc_id, seq), 32 * (offset + count))
    out = []
    for k in range(offset, offset + count):
        unit = 0
        for b in bits[32 * k:32 * k + 32]:
            unit = (unit << 1) | b
        out.append(unit)
    return out


def frame_units(length):
    return (length + 3) // 4


# fragmentation

def walk_class(grant, position, length):
    words = frame_units(length) + 2
    if grant < 3:
        return ("mid" if position else "new") + "-fill%d" % grant
    if position == 0:
        q, r = divmod(grant, words)
        return "new-q%s-r%s" % ("0" if q == 0 else "n", r if r < 4 else "n")
    rest = grant - 2 - (words - position)
    if rest < 0:
        return "mid-partial"
    q, r = divmod(rest, words)
    return "mid-done-q%s-r%s" % ("0" if q == 0 else "n", r if r < 4 else "n")


def allocation_units(grant, position, seq, length, port_id, alloc_id):
    payload = frame_units(length)
    words = payload + 2
    units = []
    remaining = grant
    while remaining > 0:
        if remaining < 3:
            units += IDLE_HEADER if remaining == 2 else [0]
            break
        if position > 0:
            sent = position - 2
            count = min(remaining - 2, words - position)
            last = count == words - position
            units += xgem_header(min(length - 4 * sent, 4 * count), port_id, last)
            units += prbs_units(alloc_id, seq, sent, count)
        else:
            sent = 0
            count = min(remaining - 2, payload)
            last = count == payload
            units += xgem_header(min(length, 4 * count), port_id, last)
            units += prbs_units(alloc_id, seq, 0, count)
        remaining -= count + 2
        if last:
            seq = (seq + 1) & 0xFFFF
            position = 0
        else:
            position = position + count if position > 0 else count + 2
    return units, position, seq


def update_state(position, seq, grant, length):
    words = frame_units(length) + 2
    if position > 0 and grant < 3:
        return position, seq, 0
    effective = grant - 2 if position > 0 else grant
    q, r = divmod(effective, words)
    total = position + r
    carry = total >= words
    position_next = total - words if carry else total
    frames = q + int(carry)
    if position_next in (1, 2):
        position_next = 0
    return position_next, (seq + frames) & 0xFFFF, frames


def fs_length(data_units):
    return data_units + PARITY_UNITS * math.ceil(data_units / CODEWORD_UNITS)


def fs_section(onu_id, allocations):
    data = [burst_header(onu_id)]
    for units in allocations:
        data += units
    bip = 0
    for unit in data:
        bip ^= unit
    data.append(bip)
    out = []
    for i in range(0, len(data), CODEWORD_UNITS):
        codeword = data[i:i + CODEWORD_UNITS]
        out += codeword + bytes_to_units(rs_parity(units_to_bytes(codeword)))
    return scramble(out)


def burst_units(preamble_count, preamble, delimiter, onu_id, allocations):
    out = []
    for _ in range(preamble_count):
        out += [preamble >> 32, preamble & MASK32]
    out += [delimiter >> 32, delimiter & MASK32]
    return out + fs_section(onu_id, allocations)


# context rows

MAX_FRAME_BYTES = 16376


def alloc_row(alloc_id, onu_index, port_id, length, position=0, seq=0, valid=1):
    # the 12-bit frame position holds M - 1 only up to this length
    if not 64 <= length <= MAX_FRAME_BYTES:
        raise ModelError("frame length %d outside 64..%d" % (length, MAX_FRAME_BYTES))
    modulus = (length + 3) // 4 + 2
    row = (valid << 127) | (alloc_id << 113) | (onu_index << 107) | (port_id << 91)
    row |= (length << 77) | (position << 65) | (seq << 49)
    return row | (3 * modulus << 35) | (5 * modulus << 20) | (7 * modulus << 5)


def alloc_row_fields(row):
    return {
        "valid": (row >> 127) & 1,
        "alloc_id": (row >> 113) & 0x3FFF,
        "onu_index": (row >> 107) & 63,
        "port_id": (row >> 91) & 0xFFFF,
        "length": (row >> 77) & 0x3FFF,
        "position": (row >> 65) & 0xFFF,
        "seq": (row >> 49) & 0xFFFF,
    }


def onu_row(onu_id, eqd, fiber, profile=0, override=0, valid=1):
    return (valid << 63) | (onu_id << 53) | (eqd << 37) | (fiber << 21) | (profile << 19) | (override << 18)


def profile_address(port, copy_index, profile, word):
    return (port << 5) | (copy_index << 4) | (profile << 2) | word


def memcmd(op, target, address):
    return (op << 30) | (target << 28) | address


# perfect hash

def hash_parts(alloc_id, salt):
    x = (alloc_id + salt) & 0x3FFF
    h1 = (x & 127) ^ (x >> 7)
    h2 = x >> 7
    return h1, h2


def slot_of(alloc_id, salt, disp):
    h1, h2 = hash_parts(alloc_id, salt)
    return h2 ^ disp[h1]


def place_with_salt(alloc_ids, salt):
    buckets = {}
    for alloc_id in alloc_ids:
        h1, h2 = hash_parts(alloc_id, salt)
        buckets.setdefault(h1, []).append(h2)
    for members in buckets.values():
        if len(set(members)) != len(members):
            return None
    used = [False] * 128
    disp = [0] * 128
    for h1 in sorted(buckets, key=lambda key: (-len(buckets[key]), key)):
        for value in range(128):
            slots = [h2 ^ value for h2 in buckets[h1]]
            if not any(used[s] for s in slots):
                break
        else:
            return None
        for s in slots:
            used[s] = True
        disp[h1] = value
    return disp


def load_table(alloc_ids, first_salt=0, max_salts=1 << 14):
    if len(set(alloc_ids)) != len(alloc_ids) or len(alloc_ids) > 128:
        raise ModelError("alloc-id set must hold at most 128 distinct ids")
    for attempt in range(max_salts):
        salt = (first_salt + attempt) & 0x3FFF
        disp = place_with_salt(alloc_ids, salt)
        if disp is not None:
            return salt, disp, attempt + 1
    raise ModelError("no salt places this alloc-id set")


# system model

class Timing:
    def __init__(self, name, ring_ns, accept_cycles, lookup_cycles, credit_cycles, offset_units, reset_cycles):
        self.name = name
        self.ring_ns = ring_ns
        self.accept_ns = accept_cycles * CORE_NS
        self.lookup_ns = lookup_cycles * CORE_NS
        self.credit_ns = credit_cycles * CORE_NS
        self.offset_units = offset_units
        self.reset_cycles = reset_cycles


# lane offset covers the bench's 24-unit uncertainty plus a 100-unit margin
SCENARIOS = [
    Timing("nominal", 110.0, 3, 11, 3, 0, 1),
    Timing("early", 95.0, 1, 9, 1, -124, 0),
    Timing("late", 300.0, 12, 12, 8, 124, 3),
    Timing("early-slow-ring", 300.0, 1, 9, 1, -124, 0),
    Timing("late-fast-ring", 95.0, 12, 12, 8, 124, 3),
]


class Entry:
    def __init__(self, serial, port, first, arrival, onu_id, onu_index, profile, alloc_id, port_id,
                 length, position, seq, grant):
        self.serial = serial
        self.port = port
        self.first = first
        self.arrival = arrival
        self.onu_id = onu_id
        self.onu_index = onu_index
        self.profile = profile
        self.alloc_id = alloc_id
        self.port_id = port_id
        self.length = length
        self.position = position
        self.seq = seq
        self.grant = grant
        self.fetched = None
        # the head that a continuation belongs to, the port's most recent head at insertion
        self.owner = None
        # queued when its port's queue was overrun, so its payload is not guaranteed
        self.loose = False
        # lane position of the window test, when it is not the lane's own
        self.window = None
        # the lane position at the head's arrival A, counted as the lane's pos is; once pos has
        # gone past it the head is behind however long it waits
        self.reach = None


class Burst:
    def __init__(self, port, epoch, start, entry, fetched):
        self.port = port
        self.epoch = epoch
        self.start = start
        # the position the bench expects the burst at; start moves with a PHASE write inside the burst
        self.origin = start
        self.preamble_count, self.preamble, self.delimiter = fetched
        self.header = start + 2 * self.preamble_count + 2
        self.entries = [entry]
        self.data_count = 1 + entry.grant
        self.ended = False
        self.end = None
        self.cut = False

    def units(self):
        allocations = []
        for entry in self.entries:
            units, _, _ = allocation_units(entry.grant, entry.position, entry.seq, entry.length,
                                           entry.port_id, entry.alloc_id)
            if len(units) != entry.grant:
                raise ModelError("allocation walk length differs from grant")
            allocations.append(units)
        out = burst_units(self.preamble_count, self.preamble, self.delimiter, self.entries[0].onu_id,
                          allocations)
        if len(out) != self.end - self.start:
            raise ModelError("burst length differs from lane count")
        return out


class Lane:
    def __init__(self, system, port):
        self.system = system
        self.port = port
        self.valid = False
        self.known = False
        self.base = 0
        self.anchor = 0.0
        self.phase_time = 0.0
        self.pos = 0
        self.epoch = 0
        self.queue = []
        self.burst = None
        self.last_inserted = None
        self.last_head = None
        self.head_drop = None
        self.fetch_entry = None
        self.counters = {CNT_WINDOW: 0, CNT_PHASE: 0, CNT_FULL: 0, CNT_LATE: 0, CNT_BURSTS: 0}
        self.reset_span = None
        self.stop_pos = None

    def pos_at(self, time):
        offset = self.system.timing.offset_units
        return self.base + FILL_UNITS + offset + math.floor((time - self.anchor) / UNIT_NS)

    def time_at(self, pos):
        offset = self.system.timing.offset_units
        return self.anchor + (pos - self.base - FILL_UNITS - offset) * UNIT_NS

    def credit(self, time=None):
        self.system.credit_return(self.port, self.time_at(self.pos) if time is None else time)

    def refetch(self):
        head = next((e for e in self.queue if e.first), None)
        if head is not None and head is not self.fetch_entry:
            head.fetched = self.system.fetch_profile(self.port, head.profile, self.time_at(self.pos))
        self.fetch_entry = head

    def set_phase(self, value, time):
        if self.reset_span is not None:
            self.check_unknown_span(value, time)
        self.check_stop()
        self.valid = True
        self.known = True
        before = self.pos
        self.base = value & 0xFFFE
        self.anchor = time
        self.phase_time = time
        self.pos = self.pos_at(time)
        self.epoch += 1
        self.reset_span = None

        # the queued heads are judged on the new position again: a head whose A lies up to 6,112
        # units behind it has been passed, any other lies ahead
        for entry in self.queue:
            if entry.first:
                entry.reach = self.pos + signed_distance(entry.arrival - self.pos)

        # a burst in progress runs on unit after unit from the new position
        burst = self.burst
        if burst is not None:
            shift = self.pos - before
            burst.start += shift
            burst.header += shift
            if burst.ended:
                burst.end += shift
            burst.epoch = self.epoch

    def check_unknown_span(self, value, time):
        # the lane position is undefined while phase_valid is 0, so no queued head may sit
        # where a running or a restarted position could reach it
        reset_pos, reset_time = self.reset_span
        elapsed = math.ceil((time - reset_time) / UNIT_NS)
        for entry in self.queue:
            if not entry.first:
                continue
            start = entry.arrival - 2 * entry.fetched[0] - 2
            for origin in (reset_pos, 0):
                ahead = (start - origin) % FRAME_UNITS
                if ahead < elapsed + 100 or ahead > FRAME_UNITS - 100:
                    raise ModelError("port %d: queued head may start while the phase is unknown" % self.port)

    def clock_stop(self, time, duration):
        """The core clock stands still, so the lane position stops while the line runs on.

        Once its staging FIFO is empty a port carries zero words until the clock runs again. The
        bench checks those zeros from 10 line clocks after the stop. A lane stopped inside a burst
        is checked on across the stop, since its burst resumes with the next unit. A lane stopped
        between bursts is checked again from its next PHASE write, so it must start no burst before
        that write.
        """
        self.advance(time)
        if not self.known:
            return
        line = self.pos - FILL_UNITS
        burst = self.burst
        if burst is not None:
            if line < burst.start + 40 or (burst.ended and burst.end < self.pos + 40):
                raise ModelError("port %d: core clock stop at %d too close to the edge of the burst at %d"
                                 % (self.port, self.pos, burst.start))
        else:
            ends = [b.end for b in self.system.bursts if b.port == self.port and b.epoch == self.epoch]
            if ends and max(ends) + 40 > line:
                raise ModelError("port %d: core clock stop at %d right behind a burst" % (self.port, self.pos))
            if self.stop_pos is None:
                self.stop_pos = self.pos
        self.anchor += duration

    def check_stop(self):
        if self.stop_pos is None:
            return
        for burst in self.system.bursts:
            if burst.port == self.port and burst.epoch == self.epoch and burst.start > self.stop_pos:
                raise ModelError("port %d: burst at %d starts after the core clock stop at %d and goes unchecked"
                                 % (self.port, burst.start, self.stop_pos))
        self.stop_pos = None

    def line_reset(self, time):
        self.advance(time)
        self.check_idle_at_reset()
        self.reset_span = (self.pos % FRAME_UNITS, time)
        self.valid = False
        self.known = False

    def core_reset(self, time):
        self.advance(time)
        self.check_idle_at_reset()
        epoch = self.epoch
        self.__init__(self.system, self.port)
        self.epoch = epoch

    def check_idle_at_reset(self):
        if not self.known:
            return
        if self.burst is not None:
            raise ModelError("port %d: reset during a burst" % self.port)
        bursts = [b for b in self.system.bursts if b.port == self.port and b.epoch == self.epoch]
        if bursts and bursts[-1].end + 64 > self.pos:
            raise ModelError("port %d: reset before the last burst has left the line" % self.port)

    def insert(self, entry, time):
        self.advance(time)
        counters = self.counters
        drop = None
        if not self.valid:
            drop = CNT_PHASE
        elif entry.first:
            distance = (entry.arrival - (self.pos if entry.window is None else entry.window)) % FRAME_UNITS
            if not WINDOW_MIN <= distance < WINDOW_MAX:
                self.system.drops.append((self.port, entry.serial, "window", self.pos, entry.arrival))
                drop = CNT_WINDOW
        elif self.head_drop is not None:
            # the burst of a head dropped here is dropped whole, under the head's counter
            self.system.drops.append((self.port, entry.serial, "head", self.pos, None))
            drop = self.head_drop
        if drop is None and len(self.queue) >= QUEUE_DEPTH:
            drop = CNT_FULL
            for queued in self.queue:
                queued.loose = True
        if entry.first:
            self.head_drop = drop
            self.last_head = entry
        else:
            entry.owner = self.last_head
        if drop is not None:
            counters[drop] += 1
            self.credit(time)
            return
        if entry.first:
            # heads are kept in order of distance and each continuation stays behind its head, so a
            # head goes in front of the first head that is further off; a head that pos has passed
            # is nearer than any
            entry.reach = self.pos + (entry.arrival - self.pos) % FRAME_UNITS
            index = next((i for i, other in enumerate(self.queue)
                          if other.first and self.pos <= other.reach
                          and signed_distance(other.arrival - self.pos) > distance), len(self.queue))
        elif self.last_inserted in self.queue:
            index = self.queue.index(self.last_inserted) + 1
        else:
            index = 0
        self.queue.insert(index, entry)
        self.last_inserted = entry
        self.refetch()

    def advance(self, time):
        if not self.known:
            return
        target = self.pos_at(time)
        while self.pos < target:
            burst = self.burst
            if burst is not None:
                if not burst.ended:
                    need = burst.header + burst.data_count + PARITY_UNITS * (burst.data_count // CODEWORD_UNITS)
                    if need >= target:
                        self.pos = target
                        break
                    self.pos = max(self.pos, need)
                    front = self.queue[0] if self.queue else None
                    if front is not None and not front.first and front.owner is burst.entries[0]:
                        self.queue.pop(0)
                        self.credit()
                        burst.entries.append(front)
                        burst.data_count += front.grant
                        self.refetch()
                    else:
                        burst.data_count += 1
                        burst.ended = True
                        burst.end = burst.header + fs_length(burst.data_count)
                    continue
                if burst.end > target:
                    self.pos = target
                    break
                self.pos = burst.end
                self.burst = None
                continue
            front = self.queue[0] if self.queue else None
            if front is None:
                self.pos = target
                break
            if not front.first:
                self.queue.pop(0)
                self.system.drops.append((self.port, front.serial, "late", self.pos, None))
                self.counters[CNT_LATE] += 1
                self.credit()
                self.refetch()
                continue
            start = front.arrival - 2 * front.fetched[0] - 2
            ahead = signed_distance(start - self.pos)
            if ahead < 0 or self.pos > front.reach:
                self.queue.pop(0)
                self.system.drops.append((self.port, front.serial, "late", self.pos, start))
                self.counters[CNT_LATE] += 1
                self.credit()
                self.refetch()
                continue
            if ahead > 0:
                self.pos = min(target, self.pos + ahead)
                continue
            self.queue.pop(0)
            self.credit()
            self.burst = Burst(self.port, self.epoch, self.pos, front, front.fetched)
            self.system.bursts.append(self.burst)
            self.counters[CNT_BURSTS] += 1
            self.refetch()

    def busy(self):
        return self.known and (self.burst is not None or bool(self.queue))


class System:
    def __init__(self, timing):
        self.timing = timing
        self.time = 0.0
        self.alloc_memory = {}
        self.onu_memory = {}
        self.profile_memory = {}
        self.bursts = []
        self.drops = []
        self.reads = []
        self.serial = 0
        self.lanes = [Lane(self, port) for port in range(4)]
        self.held = set()
        self.stop_until = 0.0
        self.deferred = None
        self.core_reset_state()

    def core_reset_state(self):
        self.disp = [[0] * 128 for _ in range(4)]
        self.salt = [0] * 4
        self.eqref = [0] * 4
        self.profile_sel = [0] * 4
        self.stage = [0, 0, 0, 0]
        self.err = 0
        self.accept = 0
        self.hec = 0
        self.miss = 0
        self.head = [None] * 4
        self.last_arrival = [0] * 4
        self.pending = []
        self.credits = [CREDITS] * 4
        self.returns = [[] for _ in range(4)]
        self.last_accept = -1e9

    # time keeping

    def credit_return(self, port, time):
        self.returns[port].append(time + self.timing.credit_ns)

    def advance(self, time):
        self.pending.sort(key=lambda item: item[0])
        while self.pending and self.pending[0][0] <= time:
            when, port, entry = self.pending.pop(0)
            self.lanes[port].insert(entry, when)
        for lane in self.lanes:
            lane.advance(time)
        self.time = max(self.time, time)

    def absorb_credits(self, port, time):
        ready = [t for t in self.returns[port] if t <= time]
        self.returns[port] = [t for t in self.returns[port] if t > time]
        self.credits[port] += len(ready)
        if self.credits[port] > CREDITS:
            raise ModelError("port %d: more credits returned than taken" % port)

    def wait_credit(self, port, time):
        self.advance(time)
        self.absorb_credits(port, time)
        limit = time + 200000.0
        while self.credits[port] <= 0:
            if self.returns[port]:
                time = max(time, min(self.returns[port]))
            else:
                time += 20.0
            if time > limit:
                raise ModelError("port %d: no credit returns" % port)
            self.advance(time)
            self.absorb_credits(port, time)
        return time

    # allocation link

    def offer(self, port, word, earliest, credit=True):
        if credit:
            time = self.wait_credit(port, earliest)
        else:
            time = earliest
            self.advance(time)
            self.absorb_credits(port, time)
        self.credits[port] -= 1
        self.accept += 1
        self.last_accept = time
        self.lookup(port, word, time)
        return time

    def lookup(self, port, word, time):
        self.serial += 1
        fields = structure_fields(word)
        start = fields["start"]
        grant = fields["grant"]
        head = start != CONTINUE
        drop_time = time + 4 * CORE_NS
        if not fields["hec_ok"] or (start >= FRAME_UNITS and head) or grant == 0:
            self.hec += 1
            self.credit_return(port, drop_time)
            self.head[port] = "unknown"
            return
        alloc_id = fields["alloc_id"]
        slot = slot_of(alloc_id, self.salt[port], self.disp[port])
        # rows that were never written hold unknown data in the macros
        row = self.alloc_memory.get((port, slot))
        if row is None:
            raise ModelError("port %d: alloc-id %d reads slot %d, never written" % (port, alloc_id, slot))
        context = alloc_row_fields(row)
        onu = None
        if context["valid"] and context["alloc_id"] == alloc_id:
            onu = self.onu_memory.get((port, context["onu_index"]))
            if onu is None:
                raise ModelError("port %d: onu row %d never written" % (port, context["onu_index"]))
            if not (onu >> 63) & 1:
                onu = None
        if onu is None:
            self.miss += 1
            self.credit_return(port, drop_time)
            if head:
                self.head[port] = None
            return
        if not head:
            if self.head[port] == "unknown":
                raise ModelError("port %d: continuation after a malformed structure is not defined" % port)
            if self.head[port] is None or self.head[port] != context["onu_index"]:
                self.miss += 1
                self.credit_return(port, drop_time)
                return
        onu_id = (onu >> 53) & 0x3FF
        eqd = (onu >> 37) & 0xFFFF
        fiber = (onu >> 21) & 0xFFFF
        profile = (onu >> 19) & 3 if (onu >> 18) & 1 else fields["profile"]
        position, seq = context["position"], context["seq"]
        position_next, seq_next, _ = update_state(position, seq, grant, context["length"])
        mask = ~((0xFFF << 65) | (0xFFFF << 49))
        self.alloc_memory[(port, slot)] = (row & mask) | (position_next << 65) | (seq_next << 49)
        if head:
            arrival = (start + eqd + fiber - self.eqref[port]) % FRAME_UNITS
            self.head[port] = context["onu_index"]
            self.last_arrival[port] = arrival
        else:
            arrival = self.last_arrival[port]
        entry = Entry(self.serial, port, head, arrival, onu_id, context["onu_index"], profile, alloc_id,
                      context["port_id"], context["length"], position, seq, grant)
        self.pending.append((time + self.timing.lookup_ns, port, entry))

    def fetch_profile(self, port, profile, time):
        copy_index = self.profile_sel[port]
        words = []
        for word in range(3):
            value = self.profile_memory.get(profile_address(port, copy_index, profile, word))
            if value is None:
                raise ModelError("port %d: profile %d copy %d not loaded" % (port, profile, copy_index))
            words.append(value)
        return ((words[0] & 15) + 1, words[1], words[2])

    # ring registers

    def ring_write(self, address, data):
        self.time += self.timing.ring_ns
        self.advance(self.time)
        if REG_STAGE <= address < REG_STAGE + 4:
            self.stage[address - REG_STAGE] = data
        elif address == REG_MEMCMD:
            self.memory_command(data)
        elif address == REG_ERR:
            self.err &= ~data
        elif PORT_REG_BASE <= address < PORT_REG_BASE + 64:
            port, offset = divmod(address - PORT_REG_BASE, 16)
            if offset == PHASE:
                self.lanes[port].set_phase(data & 0xFFFF, self.time)
            elif offset == EQREF:
                self.eqref[port] = data & 0xFFFF
            elif offset == PROFILE_SEL:
                self.profile_sel[port] = data & 1
            elif offset == SALT:
                self.salt[port] = data & 0x3FFF

    def stage_value(self, words):
        if any(self.stage[i] is None for i in range(words)):
            raise ModelError("memory write from an unknown staging word")
        return sum(self.stage[i] << (32 * i) for i in range(words))

    def memory_command(self, data):
        op = (data >> 30) & 3
        target = (data >> 28) & 3
        address = data & 0x1FF
        if op == OP_WRITE:
            if target == TARGET_ALLOC:
                self.alloc_memory[(address >> 7, address & 127)] = self.stage_value(4)
            elif target == TARGET_ONU:
                self.onu_memory[(address >> 6 & 3, address & 63)] = self.stage_value(2)
            elif target == TARGET_PROFILE:
                port = (address >> 5) & 3
                if ((address >> 4) & 1) == self.profile_sel[port]:
                    self.err |= 1
                else:
                    self.profile_memory[address & 127] = self.stage_value(2)
            else:
                self.disp[(address >> 7) & 3][address & 127] = self.stage[0] & 127
        elif op == OP_READ:
            if target == TARGET_ALLOC:
                row = self.alloc_memory.get((address >> 7, address & 127))
                self.stage = [None] * 4 if row is None else [(row >> (32 * i)) & MASK32 for i in range(4)]
            elif target == TARGET_ONU:
                row = self.onu_memory.get((address >> 6 & 3, address & 63))
                self.stage = [None] * 2 if row is None else [row & MASK32, row >> 32]
                self.stage += [0, 0]
            elif target == TARGET_DISP:
                self.stage = [self.disp[(address >> 7) & 3][address & 127], 0, 0, 0]
            else:
                raise ModelError("profile reads are not modelled")
        else:
            self.err |= 2

    def ring_read(self, address):
        self.time += self.timing.ring_ns
        self.advance(self.time)
        value = self.register_value(address)
        self.time += self.timing.ring_ns
        self.advance(self.time)
        self.reads.append((address, value))
        return value

    def register_value(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CNT_ACCEPT:
            return self.accept & MASK32
        if address == REG_CNT_HEC:
            return self.hec
        if address == REG_CNT_MISS:
            return self.miss
        if address == REG_ERR:
            return self.err
        if REG_STAGE <= address < REG_STAGE + 4:
            return self.stage[address - REG_STAGE]
        if PORT_REG_BASE <= address < PORT_REG_BASE + 64:
            port, offset = divmod(address - PORT_REG_BASE, 16)
            if offset == PHASE:
                return None
            if offset == EQREF:
                return self.eqref[port]
            if offset == PROFILE_SEL:
                return self.profile_sel[port]
            if offset == SALT:
                return self.salt[port]
            if offset in self.lanes[port].counters:
                return self.lanes[port].counters[offset]
        return 0

    # commands

    def run(self, command):
        kind = command[0]
        timing = self.timing
        if self.time < self.stop_until and self.while_stopped(command):
            return None
        if self.held and kind in ("ringw", "ringa", "ringr", "ringabort", "alloc", "overrun", "train", "clockstop"):
            raise ModelError("%s while reset is held (%s)" % (kind, ", ".join(sorted(self.held))))
        if "ring" in self.held and kind in ("ringb", "ringx"):
            raise ModelError("ring frame while the ring reset is held")
        if kind == "ringw":
            self.ring_write(command[1], command[2])
        elif kind == "ringa":
            # the structure may reach its queue before or after the write takes effect, and the case
            # leaves unchecked whatever depends on that, so it is taken here as offered after the write.
            # A head offered with a PHASE write of its own port is judged against the written position,
            # as the lane loads its window from it in the cycle that applies the write.
            self.ring_write(command[1], command[2])
            self.time = self.offer(command[4], command[5], self.time + timing.accept_ns)
            if command[1] == port_reg(command[4], PHASE):
                for _, _, entry in self.pending:
                    if entry.serial == self.serial:
                        entry.window = command[2] & 0xFFFE
            self.advance(self.time)
        elif kind == "ringb":
            self.ring_busy()
        elif kind == "ringr":
            return self.ring_read(command[1])
        elif kind == "ringx":
            self.time += timing.ring_ns
            self.advance(self.time)
        elif kind == "alloc":
            self.time = self.offer(command[1], command[2], self.time + timing.accept_ns)
            self.advance(self.time)
        elif kind == "overrun":
            self.time = self.offer(command[1], command[2], self.time + timing.accept_ns, credit=False)
            self.advance(self.time)
        elif kind == "train":
            time = self.time + timing.accept_ns
            for index, (port, word) in enumerate(command[1]):
                time = self.offer(port, word, time if index == 0 else time + 2 * CORE_NS)
            self.time = time
            self.advance(self.time)
        elif kind == "wait":
            self.time += command[1] * CORE_NS
            self.advance(self.time)
        elif kind == "sync":
            self.time = max(self.time, self.lanes[command[1]].phase_time + command[2] * LINE_NS)
            self.advance(self.time)
        elif kind == "reset":
            self.reset(command[1], command[2])
        elif kind == "reset_hold":
            self.reset_hold(command[1])
        elif kind == "reset_release":
            self.reset_release(command[1])
        elif kind == "clockstop":
            self.clock_stop(command[1])
        elif kind == "ringabort":
            # the write is accepted, then a ring reset cancels it before it is done
            self.time += timing.ring_ns + (command[3] + 2 + timing.reset_cycles) * RING_NS
            self.advance(self.time)
        elif kind == "end":
            self.finish()
        return None

    def reset(self, domain, cycles):
        self.reset_hold(domain)
        self.reset_release(domain, cycles)

    def reset_hold(self, domain):
        self.advance(self.time)
        if domain in self.held:
            raise ModelError("%s reset is already held" % domain)
        if domain == "core":
            if self.time - self.last_accept < 16 * CORE_NS:
                raise ModelError("core reset with a structure in the lookup pipeline")
            for lane in self.lanes:
                lane.core_reset(self.time)
            self.core_reset_state()
        elif domain == "line":
            for lane in self.lanes:
                lane.line_reset(self.time)
        self.held.add(domain)

    def reset_release(self, domain, cycles=1):
        if domain not in self.held:
            raise ModelError("%s reset released but not held" % domain)
        self.held.remove(domain)
        period = {"core": CORE_NS, "line": LINE_NS, "ring": RING_NS}[domain]
        self.time += (cycles + 2 + self.timing.reset_cycles) * period
        self.advance(self.time)

    # core clock stop

    def clock_stop(self, cycles):
        if self.time - self.last_accept < 16 * CORE_NS or self.pending:
            raise ModelError("core clock stop with a structure in the lookup pipeline")
        self.time += CORE_NS
        self.advance(self.time)
        duration = cycles * CORE_NS
        for lane in self.lanes:
            lane.clock_stop(self.time, duration)
        for port in range(4):
            self.returns[port] = [t + duration if t > self.time else t for t in self.returns[port]]
        self.stop_until = self.time + duration

    def while_stopped(self, command):
        # an accepted write waits for the clock and a second request is answered busy. anything
        # else that needs the core waits until the clock runs again, and the write is done first
        kind = command[0]
        if kind == "ringabort":
            raise ModelError("ring reset of a write while the core clock is stopped")
        if kind == "ringx" or (kind == "ringb" and self.deferred is not None):
            return False
        if kind == "ringw" and self.deferred is None:
            if PORT_REG_BASE <= command[1] < PORT_REG_BASE + 64 and (command[1] - PORT_REG_BASE) % 16 == PHASE:
                raise ModelError("phase write while the core clock is stopped")
            self.deferred = (command[1], command[2])
            self.time += self.timing.ring_ns
            return True
        if kind == "sync":
            if self.deferred is not None:
                raise ModelError("sync while a write waits for the core clock")
            return False
        self.resume()
        return False

    def resume(self):
        self.time = max(self.time, self.stop_until)
        self.advance(self.time)
        if self.deferred is not None:
            address, data = self.deferred
            self.deferred = None
            self.ring_write(address, data)

    def ring_busy(self):
        # accepted only when the link is idle and out of reset, status busy otherwise
        if "core" not in self.held and self.deferred is None:
            raise ModelError("ring B frame while the link is idle would be accepted")
        self.time += self.timing.ring_ns
        self.advance(self.time)

    def finish(self):
        if self.held or self.time < self.stop_until:
            raise ModelError("end with a reset held or the core clock stopped")
        limit = self.time + 400000.0
        while any(lane.busy() for lane in self.lanes) or self.pending:
            self.time += 100.0
            self.advance(self.time)
            if self.time > limit:
                raise ModelError("traffic does not drain")
        self.time += 50.0
        for lane in self.lanes:
            lane.check_stop()
        for port in range(4):
            self.absorb_credits(port, self.time)
            if self.credits[port] != CREDITS or self.returns[port]:
                raise ModelError("port %d: credits not all returned" % port)

    def snapshot(self):
        return copy.deepcopy(self)
