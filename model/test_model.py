#!/usr/bin/env python3
import glob
import json
import os
import random
import sys
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import ajaccio_bg_model as m  # noqa: E402
import gen_cases  # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(HERE), "tests", "cases")


# independent gf(2) polynomial helpers on python integers

def poly_mod(value, modulus):
    degree = modulus.bit_length() - 1
    while value.bit_length() - 1 >= degree:
        value ^= modulus << (value.bit_length() - 1 - degree)
    return value


def poly_mulmod(a, b, modulus):
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a = poly_mod(a << 1, modulus)
    return poly_mod(result, modulus)


def poly_powmod(exponent, modulus):
    result, base = 1, 2
    while exponent:
        if exponent & 1:
            result = poly_mulmod(result, base, modulus)
        base = poly_mulmod(base, base, modulus)
        exponent >>= 1
    return result


def is_prime(n):
    return n > 1 and all(n % d for d in range(2, int(n ** 0.5) + 1))


def primitive(modulus, factors):
    order = (1 << (modulus.bit_length() - 1)) - 1
    if poly_powmod(order, modulus) != 1:
        return False
    return all(poly_powmod(order // q, modulus) != 1 for q in factors)


def gf_mul_slow(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
    return result


# hec

def test_hec_known_answers():
    assert m.hec13(0) == 0
    # d = 1: x^12 mod g is g minus x^12 (0x539, six ones), parity 1 ^ 0 = 1
    assert m.hec13(1) == 0xA73, hex(m.hec13(1))
    generator = (1 << 12) | 0x539
    rng = random.Random(1)
    for _ in range(300):
        data = rng.getrandbits(51)
        hec = m.hec13(data)
        remainder = hec >> 1
        assert poly_mod((data << 12) | remainder, generator) == 0
        word = (data << 13) | hec
        assert bin(word).count("1") % 2 == 0


def test_structure_and_headers():
    word = m.structure(0x1234, 38879, 0xABCD, 2, dbru=1, ploamu=1, fwi=1)
    fields = m.structure_fields(word)
    assert fields["hec_ok"] and fields["alloc_id"] == 0x1234 and fields["start"] == 38879
    assert fields["grant"] == 0xABCD and fields["profile"] == 2
    assert (word >> 49) & 1 and (word >> 48) & 1 and (word >> 15) & 1
    assert not m.structure_fields(word ^ (1 << 40))["hec_ok"]
    high, low = m.IDLE_HEADER
    assert high == 0x0000FFFF
    assert (low >> 13) == 1 and (low & 0x1FFF) == m.hec13(((high << 32) | low) >> 13)
    assert m.burst_header(0) == 0
    assert m.burst_header(5) >> 22 == 5 and (m.burst_header(5) >> 13) & 0x1FF == 0


# rs(248,216)

def test_rs_generator_and_parity():
    generator = m.RS_GENERATOR
    assert len(generator) == 33 and generator[0] == 1
    alpha_241 = 1
    for _ in range(241):
        alpha_241 = gf_mul_slow(alpha_241, 2)
    # the constant term is the product of alpha^0 .. alpha^31, which is alpha^496 = alpha^241
    assert generator[-1] == alpha_241
    assert m.rs_parity([1]) == generator[1:]
    assert m.rs_parity([0x53]) == [gf_mul_slow(0x53, g) for g in generator[1:]]
    rng = random.Random(2)
    for length in (1, 7, 100, 216):
        message = [rng.randrange(256) for _ in range(length)]
        codeword = message + m.rs_parity(message)
        for i in range(32):
            root = 1
            for _ in range(i):
                root = gf_mul_slow(root, 2)
            syndrome = 0
            for byte in codeword:
                syndrome = gf_mul_slow(syndrome, root) ^ byte
            assert syndrome == 0, (length, i)


# line sequences

def test_scrambler():
    # s_n = s_(n-58) ^ s_(n-39) has characteristic polynomial x^58 + x^19 + 1
    factors = [3, 59, 233, 1103, 2089, 3033169]
    product = 1
    for q in factors:
        assert is_prime(q)
        product *= q
    assert product == (1 << 58) - 1
    assert primitive((1 << 58) | (1 << 19) | 1, factors)
    bits = m.scrambler_bits(200)
    assert all(bits[:58]) and bits[58] == 0 and bits[77] == 0
    assert m.scramble([0])[0] == 0xFFFFFFFF
    assert m.scramble(m.scramble([0x12345678, 0x9ABCDEF0])) == [0x12345678, 0x9ABCDEF0]


def test_prbs():
    # u_n = u_(n-31) ^ u_(n-28) has characteristic polynomial x^31 + x^3 + 1, and 2^31 - 1 is prime
    assert is_prime((1 << 31) - 1)
    modulus = (1 << 31) | (1 << 3) | 1
    assert primitive(modulus, [(1 << 31) - 1])
    seed = m.prbs_seed(0x2ABC, 0x1234)
    assert seed == (0x2ABC << 17) | (0x1234 << 1) | 1
    bits = m.prbs_bits(seed, 20000)
    assert bits[0] == 1 and bits[30] == 1
    initial = [(seed >> (30 - i)) & 1 for i in range(31)]
    for n in (31, 32, 1000, 19999):
        combination = poly_powmod(n, modulus)
        value = 0
        for i in range(31):
            if (combination >> i) & 1:
                value ^= initial[i]
        assert value == bits[n], n
    unit = m.prbs_units(0x2ABC, 0x1234, 3, 1)[0]
    assert unit == int("".join(str(b) for b in bits[96:128]), 2)


# fragmentation

def test_walk_matches_update_loop():
    rng = random.Random(3)
    for _ in range(3000):
        length = rng.choice([64, 65, 100, 1000, 1518, 1522, 16383, rng.randrange(64, 16384)])
        words = m.frame_units(length) + 2
        position = rng.choice([0, 0, rng.randrange(3, words)])
        grant = rng.choice([1, 2, 3, 4, words - position + 1, words - position + 2, words - position + 3,
                            rng.randrange(1, 3 * words)])
        seq = rng.randrange(1 << 16)
        units, walk_position, walk_seq = m.allocation_units(grant, position, seq, length, 7, 99)
        loop_position, loop_seq, _ = m.update_state(position, seq, grant, length)
        assert len(units) == grant
        assert (walk_position, walk_seq) == (loop_position, loop_seq), (length, position, grant)


def test_dr3_and_dr4_examples():
    # 1000-byte frames in 504-byte grants: the third grant closes the frame with a header of its own
    position, seq = 0, 5
    expected = [(126, 5), (250, 5), (122, 6)]
    for want in expected:
        position, seq, _ = m.update_state(position, seq, 126, 1000)
        assert (position, seq) == want
    units, _, _ = m.allocation_units(126, 250, 5, 1000, 0x42, 9)
    pli = units[0] >> 18
    assert pli == 8 and (units[1] >> 13) & 1 == 1
    assert m.frame_units(1518) + 2 == 382 and m.frame_units(1522) + 2 == 383
    assert m.frame_units(16383) + 2 == 4098
    units, _, _ = m.allocation_units(5, 4095, 0, 16383, 0x42, 9)
    assert units[0] >> 18 == 11 and (units[1] >> 13) & 1 == 1


# burst

def test_burst_structure():
    grants = [30, 60]
    allocations = [m.allocation_units(grant, 0, 0, 100, 0x33, 200 + k)[0] for k, grant in enumerate(grants)]
    preamble, delimiter = 0x1111222233334444, 0x5555666677778888
    units = m.burst_units(2, preamble, delimiter, 0x155, allocations)
    data_count = 2 + sum(grants)
    assert len(units) == 6 + data_count + 8 * 2
    assert units[:6] == [0x11112222, 0x33334444, 0x11112222, 0x33334444, 0x55556666, 0x77778888]
    plain = m.scramble(units[6:])
    data = plain[:54] + plain[62:62 + data_count - 54]
    assert data[0] == m.burst_header(0x155)
    bip = 0
    for unit in data[:-1]:
        bip ^= unit
    assert data[-1] == bip
    assert plain[54:62] == m.bytes_to_units(m.rs_parity(m.units_to_bytes(data[:54])))
    tail = data[54:]
    assert plain[62 + len(tail):] == m.bytes_to_units(m.rs_parity(m.units_to_bytes(tail)))


# perfect hash

def check_table(alloc_ids, salt, disp):
    slots = [m.slot_of(a, salt, disp) for a in alloc_ids]
    assert len(set(slots)) == len(slots) and all(0 <= s < 128 for s in slots)


def test_loader_statistics():
    rng = random.Random(2024)
    attempts = []
    failures = 0
    for _ in range(200):
        alloc_ids = rng.sample(range(1 << 14), 128)
        try:
            salt, disp, count = m.load_table(alloc_ids)
        except m.ModelError:
            failures += 1
            continue
        check_table(alloc_ids, salt, disp)
        attempts.append(count)
    plan = list(range(1, 65)) + list(range(1025, 1089))
    salt, disp, plan_count = m.load_table(plan)
    check_table(plan, salt, disp)
    print("loader: 200 random sets of 128 ids: first salt works for %d, placed %d, failed %d, "
          "most salts needed %d" % (sum(1 for a in attempts if a == 1), len(attempts), failures, max(attempts)))
    print("loader: common plan 1..64 and 1025..1088 placed with salt %d after %d salt(s)" % (salt, plan_count))
    # a pair 0x2002 apart, which shared a slot under every salt with a 6-bit h1, now places
    paired = [0x104, 0x104 + 0x2002, 0x206, 0x206 + 0x2002]
    salt, disp, _ = m.load_table(paired)
    check_table(paired, salt, disp)
    assert failures == 0, "%d of 200 random sets could not be placed" % failures


# register and queue rules

def test_window_edges():
    for distance, accepted in ((63, False), (64, True), (32767, True), (32768, False)):
        system = m.System(m.SCENARIOS[0])
        lane = system.lanes[0]
        lane.set_phase(1000, 0.0)
        system.profile_memory.update({m.profile_address(0, 0, 0, w): v for w, v in enumerate((0, 1 << 40, 5))})
        entry = m.Entry(1, 0, True, (lane.pos + distance) % m.FRAME_UNITS, 1, 0, 0, 5, 6, 64, 0, 0, 10)
        lane.insert(entry, 0.0)
        assert (len(lane.queue) == 1) == accepted, distance
        assert lane.counters[m.CNT_WINDOW] == (0 if accepted else 1)


def test_continuation_of_dropped_head():
    system = m.System(m.SCENARIOS[0])
    system.profile_memory.update({m.profile_address(0, 0, 0, w): v for w, v in enumerate((0, 1 << 40, 5))})
    lane = system.lanes[0]
    lane.set_phase(1000, 0.0)
    queued = m.Entry(1, 0, True, lane.pos + 900, 1, 0, 0, 5, 6, 64, 0, 0, 10)
    dropped = m.Entry(2, 0, True, lane.pos - 2000, 2, 1, 0, 7, 8, 64, 0, 0, 10)
    continuation = m.Entry(3, 0, False, dropped.arrival, 2, 1, 0, 7, 8, 64, 0, 0, 10)
    for entry in (queued, dropped, continuation):
        lane.insert(entry, 0.0)
    assert [e.serial for e in lane.queue] == [1]
    assert lane.counters[m.CNT_WINDOW] == 2
    head = m.Entry(4, 0, True, lane.pos + 1500, 2, 1, 0, 7, 8, 64, 0, 0, 10)
    continuation = m.Entry(5, 0, False, head.arrival, 2, 1, 0, 7, 8, 64, 0, 0, 10)
    lane.insert(head, 0.0)
    lane.insert(continuation, 0.0)
    assert [e.serial for e in lane.queue] == [1, 4, 5]


def test_full_queue():
    system = m.System(m.SCENARIOS[0])
    system.profile_memory.update({m.profile_address(0, 0, 0, w): v for w, v in enumerate((0, 1 << 40, 5))})
    lane = system.lanes[0]
    lane.set_phase(1000, 0.0)
    queued = [m.Entry(k, 0, True, lane.pos + 900 + 100 * k, 1, 0, 0, 5, 6, 64, 0, 0, 10) for k in range(8)]
    for entry in queued:
        lane.insert(entry, 0.0)
    head = m.Entry(8, 0, True, lane.pos + 2000, 1, 0, 0, 5, 6, 64, 0, 0, 10)
    continuation = m.Entry(9, 0, False, head.arrival, 1, 0, 0, 7, 8, 64, 0, 0, 10)
    lane.insert(head, 0.0)
    lane.insert(continuation, 0.0)
    assert [e.serial for e in lane.queue] == list(range(8))
    assert lane.counters[m.CNT_FULL] == 2
    assert all(e.loose for e in queued) and not head.loose


def test_queue_order_across_wrap():
    system = m.System(m.SCENARIOS[0])
    system.profile_memory.update({m.profile_address(0, 0, 0, w): v for w, v in enumerate((0, 1 << 40, 5))})
    lane = system.lanes[0]
    lane.set_phase(38000, 0.0)
    late_frame = m.Entry(1, 0, True, 60, 1, 0, 0, 5, 6, 64, 0, 0, 10)
    this_frame = m.Entry(2, 0, True, 38700, 1, 0, 0, 5, 6, 64, 0, 0, 10)
    lane.insert(late_frame, 0.0)
    lane.insert(this_frame, 0.0)
    assert [e.serial for e in lane.queue] == [2, 1]


def test_memory_commands():
    system = m.System(m.SCENARIOS[0])
    row = m.alloc_row(0x2F1, 5, 0xBEEF, 1518, 77, 0x8001)
    for i in range(4):
        system.ring_write(m.REG_STAGE + i, (row >> (32 * i)) & m.MASK32)
    system.ring_write(m.REG_MEMCMD, m.memcmd(m.OP_WRITE, m.TARGET_ALLOC, (2 << 7) | 99))
    for i in range(4):
        system.ring_write(m.REG_STAGE + i, 0)
    system.ring_write(m.REG_MEMCMD, m.memcmd(m.OP_READ, m.TARGET_ALLOC, (2 << 7) | 99))
    assert sum(system.stage[i] << (32 * i) for i in range(4)) == row
    fields = m.alloc_row_fields(row)
    assert fields["position"] == 77 and fields["seq"] == 0x8001 and fields["length"] == 1518
    system.ring_write(m.REG_MEMCMD, m.memcmd(m.OP_WRITE, m.TARGET_PROFILE, m.profile_address(1, 0, 2, 1)))
    assert system.err == 1
    system.ring_write(m.REG_ERR, 1)
    assert system.err == 0
    system.ring_write(m.REG_MEMCMD, m.memcmd(0, m.TARGET_DISP, 5))
    assert system.err == 2
    system.ring_write(m.REG_STAGE, 0x2A)
    system.ring_write(m.REG_MEMCMD, m.memcmd(m.OP_WRITE, m.TARGET_DISP, (3 << 7) | 31))
    system.ring_write(m.REG_STAGE, 0)
    system.ring_write(m.REG_MEMCMD, m.memcmd(m.OP_READ, m.TARGET_DISP, (3 << 7) | 31))
    assert system.stage == [0x2A, 0, 0, 0] and system.disp[3][31] == 0x2A
    assert system.register_value(m.REG_ID) == 0x4A420001


def test_busy_frames_and_clock_stop():
    system = m.System(m.SCENARIOS[0])
    try:
        system.run(("ringb", m.port_reg(0, m.EQREF), 1))
    except m.ModelError:
        pass
    else:
        raise AssertionError("a busy frame on an idle link was accepted by the model")
    system.run(("reset_hold", "core"))
    system.run(("ringb", m.port_reg(0, m.EQREF), 1))
    system.run(("reset_release", "core"))
    assert system.run(("ringr", m.port_reg(0, m.EQREF))) == 0
    system.run(("clockstop", 1100))
    system.run(("ringw", m.port_reg(1, m.EQREF), 5))
    system.run(("ringb", m.port_reg(0, m.EQREF), 7))
    assert system.eqref[1] == 0
    assert system.run(("ringr", m.port_reg(1, m.EQREF))) == 5
    assert system.run(("ringr", m.port_reg(0, m.EQREF))) == 0
    assert system.time >= system.stop_until


# case files

COMMANDS = {"ring", "ringa", "ringx", "ringabort", "alloc", "overrun", "train", "wait", "sync", "reset", "reset_hold", "reset_release",
            "clockstop", "expect", "figure", "end"}


def read_case(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("#") and "model/gen_cases.py" in lines[0], path
    commands = []
    index = 0
    while index < len(lines):
        line = lines[index].split("#", 1)[0].split()
        index += 1
        if not line:
            continue
        word = line[0]
        assert word in COMMANDS, (path, index, word)
        if word == "ring":
            assert line[1] in ("W", "B", "R") and len(line) == 4 and len(line[2]) == 4
            int(line[2], 16)
            if line[3] != "-" or line[1] != "R":
                int(line[3], 16)
                assert len(line[3]) == 8
        elif word == "ringx":
            assert len(line) == 20 and line[10] == "/"
        elif word == "ringa":
            assert len(line) == 6 and len(line[1]) == 4 and len(line[2]) == 8 and 0 <= int(line[4]) < 4
            int(line[1], 16), int(line[2], 16), int(line[3]), int(line[5], 16)
            assert len(line[5]) == 16
        elif word in ("alloc", "overrun"):
            assert len(line) == 3 and 0 <= int(line[1]) < 4 and len(line[2]) == 16
            int(line[2], 16)
        elif word == "train":
            count = int(line[1])
            body = [lines[index + k].split() for k in range(count)]
            assert all(b[0] == "alloc" and len(b) == 3 for b in body), (path, index)
            index += count
        elif word in ("wait", "sync", "reset", "clockstop"):
            assert len(line) == (2 if word == "wait" else 3)
            int(line[-1])
            if word in ("reset", "clockstop"):
                assert line[1] in (("core",) if word == "clockstop" else ("core", "line", "ring"))
        elif word == "ringabort":
            assert len(line) == 4 and len(line[1]) == 4 and len(line[2]) == 8
            int(line[1], 16), int(line[2], 16), int(line[3])
        elif word in ("reset_hold", "reset_release"):
            assert len(line) == 2 and line[1] in ("core", "line", "ring")
        elif word == "expect":
            port, start, count = int(line[1]), int(line[2], 16), int(line[3])
            assert 0 <= port < 4 and 0 <= start and start + count <= m.FRAME_UNITS and count > 0
            units = []
            while len(units) < count:
                row = lines[index].split()
                index += 1
                assert 0 < len(row) <= 8 and all(len(u) == 8 or u == "-" for u in row), (path, index)
                units += [None if u == "-" else int(u, 16) for u in row]
            assert len(units) == count, (path, index)
        commands.append(line)
    assert commands[-1] == ["end"], path
    return commands


def bench_runs():
    with open(os.path.join(os.path.dirname(HERE), "design.json")) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    return [arg.split("=", 1)[1].split(",") for arg in plusargs]


def test_case_files():
    paths = sorted(glob.glob(os.path.join(CASE_DIR, "*.vec")))
    assert len(paths) == len(gen_cases.CASES), paths
    runs = bench_runs()
    played = [name for run in runs for name in run]
    assert len(runs) <= 12 and sorted(played) == sorted(os.path.basename(p)[:-4] for p in paths), runs
    for path in paths:
        read_case(path)
    for make in gen_cases.CASES:
        case = make()
        text, _ = case.render()
        with open(os.path.join(CASE_DIR, case.name + ".vec")) as handle:
            assert handle.read() == text, "%s.vec differs from the generator" % case.name
    workload = read_case(os.path.join(CASE_DIR, "workload.vec"))
    assert ["figure"] in workload and any(c[0] == "train" and int(c[1]) == 32 for c in workload)


def test_free_continuation_needs_two_outcomes():
    # a continuation taken in every timing scenario has a single outcome and is refused as free
    try:
        gen_cases.case_cont_wait((200,)).render()
    except m.ModelError as error:
        assert "same outcome" in str(error), error
        return
    raise AssertionError("a continuation with one outcome was accepted as free")


def test_reader_rejects_bad_files():
    scratch = os.path.join(os.path.dirname(HERE), "build", "model")
    os.makedirs(scratch, exist_ok=True)
    path = os.path.join(scratch, "bad.vec")
    for body in ("alloc 0 1234\nend\n", "expect 0 97ff 40\n" + "00000000 " * 8 + "\nend\n",
                 "ring W 0010\nend\n", "ringa 0010 00000100 90 4 0000000000000000\nend\n"):
        with open(path, "w") as handle:
            handle.write("# generated by model/gen_cases.py: bad\n" + body)
        try:
            read_case(path)
        except (AssertionError, ValueError, IndexError):
            continue
        raise AssertionError("reader accepted %r" % body)


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print("pass  " + test.__name__)
        except Exception:
            failed += 1
            print("FAIL  " + test.__name__)
            traceback.print_exc()
    print("%d of %d tests failed" % (failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
