#!/usr/bin/env python3
import math
import os
import random
import sys
from decimal import Decimal, getcontext

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import zslm_model as z  # noqa: E402

FAILURES = []


def check(condition, text):
    if not condition:
        FAILURES.append(text)
        print("FAIL", text)


# GOLD SEQUENCE
def gold_reference(c_init, count):
    x1 = 1
    x2 = c_init
    bits = []
    for n in range(1600 + count):
        if n >= 1600:
            bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return bits


def step_matrix(taps):
    rows = []
    for i in range(30):
        rows.append(1 << (i + 1))
    rows.append(sum(1 << t for t in taps))
    return rows


def apply(rows, state):
    return sum((bin(row & state).count("1") & 1) << i for i, row in enumerate(rows))


def multiply(left, right):
    return [apply_row(row, right) for row in left]


def apply_row(row, right):
    value = 0
    for j in range(31):
        if (row >> j) & 1:
            value ^= right[j]
    return value


def power(rows, exponent):
    result = [1 << i for i in range(31)]
    base = rows
    while exponent:
        if exponent & 1:
            result = multiply(result, base)
        base = multiply(base, base)
        exponent >>= 1
    return result


def gold_jump(c_init, start, count):
    # jump both registers ahead with matrix powers, then step serially
    x1 = apply(power(step_matrix((0, 3)), 1600 + start), 1)
    x2 = apply(power(step_matrix((0, 1, 2, 3)), 1600 + start), c_init)
    bits = []
    one = step_matrix((0, 3))
    two = step_matrix((0, 1, 2, 3))
    for _ in range(count):
        bits.append((x1 ^ x2) & 1)
        x1 = apply(one, x1)
        x2 = apply(two, x2)
    return bits


def test_gold():
    for slot_num, n_id in ((0, 0), (19, 0xFFFF), (127, 0x8000), (79, 1007)):
        for symbol in range(4):
            c_init = z.gold_init(slot_num, n_id, symbol)
            check(c_init < 1 << 31, f"c_init {c_init:#x} exceeds 31 bits")
            model = z.gold_bits(c_init)
            check(list(model) == gold_reference(c_init, len(model)),
                  f"Gold sequence differs for slot {slot_num} n_id {n_id:#x} symbol {symbol}")
    c_init = z.gold_init(11, 0x1234, 2)
    model = z.gold_bits(c_init)
    for sc in (0, 1, 24, 26):
        start = 2 * z.RES_PER_SUBCH * sc
        check(list(model[start:start + 120]) == gold_jump(c_init, start, 120),
              f"jump-ahead to subchannel {sc} differs from serial stepping")
    line = z.DMRS_SYMBOLS[3]
    expected = ((14 * 127 + line + 1) * (2 * 0xFFFF + 1)) % 16384 * 131072 + 2 * 0xFFFF
    check(z.gold_init(127, 0xFFFF, 3) == expected, "c_init formula")


# LOG FUNCTION
def test_log():
    for f in range(16):
        check(z.LT[f] == round(16 * math.log2(1 + f / 16)), f"LT[{f}]")
    cases = {0: 0, 1: 0, 2: 16, 3: 25, 4: 32, 5: 37, 15: 63, 16: 64, 17: 65, 31: 79, 32: 80,
             255: 127, 256: 128, 65535: 255, 65536: 256, (1 << 40) - 1: 639}
    for x, value in cases.items():
        check(z.log16(x) == value, f"L({x}) = {z.log16(x)}, expected {value}")
    for x in range(1, 5000):
        check(abs(z.log16(x) - 16 * math.log2(x)) <= 2.0, f"L({x}) too far from 16 log2")


# TABLES
def test_tables():
    getcontext().prec = 50
    for i in range(256):
        exponent = Decimal(2) ** (Decimal(i - 128) / 16)
        exact = Decimal(65536) * (-exponent).exp() + Decimal("0.5")
        check(min(65535, int(exact)) == z.EXP[i], f"E[{i}]")
        check(abs(exact - exact.to_integral_value(rounding="ROUND_FLOOR")) > Decimal("1e-9"), f"E[{i}] on a boundary")
    for i in range(64):
        exact = Decimal(65535) / (1 + (Decimal(i - 32) / 4).exp()) + Decimal("0.5")
        check(int(exact) == z.BLER[i], f"BT[{i}]")
    check(z.EXP[0] == 65280 and z.EXP[128] == 24109 and z.EXP[255] == 0, "E spot values")
    check(z.BLER[0] == 65513 and z.BLER[32] == 32768 and z.BLER[63] == 28, "BT spot values")
    check(z.RECIPROCAL[1] == 65536 and z.RECIPROCAL[3] == 21845 and z.RECIPROCAL[27] == 2427, "RC spot values")
    for n in range(1, 28):
        check(z.RECIPROCAL[n] == math.floor(65536 / n + 0.5), f"RC[{n}]")


# FILTERS AND SCALING
def test_filters():
    check(z.norm16(0, 0) == (0, 0), "norm16 zero")
    check(z.norm16(32767, -5) == (32767, -5), "norm16 no shift")
    check(z.norm16(-32768, 1) == (-16384, 0), "norm16 shifts -32768")
    check(z.norm16(1 << 39, -(1 << 39)) == (1 << 14, -(1 << 14)), "norm16 large")
    check(z.norm16(-3, 70000) == (-1, 17500), "norm16 floor on negative")
    model = z.ZamoraModel()
    word = z.ChannelWord()
    model.update_channel(word, 1000, 400, 3)
    check((word.sig, word.noise, word.valid) == (1000, 400, 1), "first channel update")
    model.update_channel(word, 1200, 300, 3)
    check((word.sig, word.noise) == (1025, 387), "filtered channel update")
    model.update_channel(word, 0, 0, 0)
    check((word.sig, word.noise) == (0, 0), "k_cs 0 replaces the word")
    peer = z.PeerWord()
    model.update_peer(peer, {"Tr": 100, "Ti": -7, "Fr": 1 << 20, "Fi": 0}, 2)
    check((peer.tr, peer.ti, peer.fr, peer.fi, peer.estimates) == (100, -7, 1 << 14, 0, 1), "first peer update")
    model.update_peer(peer, {"Tr": 0, "Ti": 0, "Fr": 0, "Fi": 0}, 2)
    check((peer.tr, peer.ti, peer.fr, peer.fi, peer.estimates) == (75, -6, 12288, 0, 2), "filtered peer update")


# LANE
def flat_grid(sc, port, slot_num, n_id, h_i, h_q):
    grid = [[None] * (z.RES_PER_SUBCH * z.MAX_SUBCH) for _ in range(8)]
    sequences = z.slot_sequences(slot_num, n_id)
    for p in range(8):
        bits = sequences[p % 4]
        for k in range(z.RES_PER_SUBCH):
            m = z.RES_PER_SUBCH * sc + k
            a = 1 - 2 * bits[2 * m]
            b = 1 - 2 * bits[2 * m + 1]
            sign = -1 if port == 1 and m & 1 else 1
            grid[p][m] = (sign * (h_i * a - h_q * b), sign * (h_i * b + h_q * a))
    return grid, sequences


def lane_complex(grid, sc, port, sequences):
    smooth = []
    for p in range(8):
        bits = sequences[p % 4]
        z_values = []
        for k in range(60):
            m = 60 * sc + k
            pilot = complex(1 - 2 * bits[2 * m], 1 - 2 * bits[2 * m + 1])
            value = pilot.conjugate() * complex(*grid[p][m])
            z_values.append(-value if port == 1 and k % 2 else value)
        smooth.append([complex(int((z_values[2 * j] + z_values[2 * j + 1]).real) >> 2,
                               int((z_values[2 * j] + z_values[2 * j + 1]).imag) >> 2) for j in range(30)])
    sums = dict(S=0, N=0, Tr=0, Ti=0, Fr=0, Fi=0)
    for p in range(8):
        for j in range(30):
            h = smooth[p][j]
            sums["S"] += int(abs(h) ** 2 + 0.5)
            if j:
                d = complex(int((h - smooth[p][j - 1]).real) >> 1, int((h - smooth[p][j - 1]).imag) >> 1)
                sums["N"] += int(abs(d) ** 2 + 0.5)
                t = h * smooth[p][j - 1].conjugate()
                sums["Tr"] += int(t.real)
                sums["Ti"] += int(t.imag)
            if p % 4:
                f = h * smooth[p - 1][j].conjugate()
                sums["Fr"] += int(f.real)
                sums["Fi"] += int(f.imag)
    return sums


def test_lane():
    rng = random.Random(5)
    for sc, port in ((3, 0), (26, 1)):
        grid = [[(rng.randrange(-20000, 20000), rng.randrange(-20000, 20000)) for _ in range(60 * 27)]
                for _ in range(8)]
        sequences = z.slot_sequences(rng.randrange(128), rng.randrange(65536))
        check(z.lane_sums(grid, sc, port, sequences) == lane_complex(grid, sc, port, sequences),
              f"lane sums differ from the complex form on {sc}/{port}")
    for sc, port in ((0, 0), (26, 1), (13, 1)):
        grid, sequences = flat_grid(sc, port, 7, 0x2468, 300, -120)
        sums = z.lane_sums(grid, sc, port, sequences)
        power = 300 * 300 + 120 * 120
        check(sums["S"] == 240 * power, f"flat channel S on {sc}/{port}")
        check(sums["N"] == 0, f"flat channel N on {sc}/{port}")
        check((sums["Tr"], sums["Ti"]) == (232 * power, 0), f"flat channel T on {sc}/{port}")
        check((sums["Fr"], sums["Fi"]) == (180 * power, 0), f"flat channel F on {sc}/{port}")
    grid, sequences = flat_grid(5, 0, 7, 0x2468, 300, -120)
    sums = z.lane_sums(grid, 5, 1, sequences)
    check(sums["S"] == 0, "port 1 despread of a port 0 flat channel cancels")


# SINR ENGINE
def test_sinr():
    n, values = z.peer_bler([z.ChannelWord() for _ in range(32)], 27)
    check((n, values) == (0, [0xFFFF] * 16), "no valid word gives 0xFFFF")
    words = [z.ChannelWord() for _ in range(32)]
    words[3].valid = 1
    words[3].sig = 16 * 400
    words[3].noise = 16 * 360
    words[26].valid = 1
    words[26].sig = 5000
    words[26].noise = 5000
    n, values = z.peer_bler(words, 27)
    check(n == 2, "two valid words counted")

    # MCS 4 worked by hand: snr 40 and 0, LB 16, C50 0
    e1 = z.EXP[40 - 16 + 128]
    e2 = z.EXP[0 - 16 + 128]
    avg = ((e1 + e2) * 32768) >> 16
    lsnr = 16 + z.log16(256 - z.log16(avg)) - 72
    check(values[4] == z.BLER[max(-32, min(31, lsnr)) + 32], "MCS 4 by hand")
    n, _ = z.peer_bler(words, 26)
    check(n == 1, "subchannels at or above n_subch are left out")


# COLLISIONS
def test_collisions():
    model = z.ZamoraModel()
    links = {"A": (0x11, 0x0101, 3), "B": (0x22, 0x0202, 7), "C": (0x33, 0x0303, 9), "D": (0x44, 0x0404, 12)}
    for src, dst, peer in links.values():
        model.reg_write(z.REG_LINK_ID, src | (dst << 8))
        model.reg_write(z.REG_LINK_CMD, peer | (1 << 8))
    for m in range(8):
        model.re_memory[m] = [(0, 0)] * len(model.re_memory[m])
    words = [
        z.pack_sci(0x11, 0x0101, 4, 4, 1, tag=2),
        z.pack_sci(0x22, 0x0202, 6, 4, 2, tag=2),
        z.pack_sci(0x33, 0x0303, 7, 4, 1, tag=2),
        z.pack_sci(0x55, 0x0505, 12, 2, 1, tag=2),
        z.pack_sci(0x44, 0x0404, 13, 3, 1, tag=2),
        z.pack_sci(0x44, 0x0404, 20, 1, 3, tag=5),
        z.pack_sci(end=1, tag=2, slot_num=2),
    ]
    beats = [(1 if i == 0 else 0, 1 if i == 3239 else 0, 0) for i in range(3240)]
    result = model.run_slot(beats, words)
    jobs = [(peer, sc, port) for peer, sc, port, _ in result.jobs]
    check(jobs == [(3, 4, 0), (3, 5, 0), (3, 6, 0), (7, 6, 1), (7, 7, 1), (7, 8, 1), (7, 9, 1),
                   (9, 8, 0), (9, 9, 0), (9, 10, 0), (12, 14, 0), (12, 15, 0)], "DR-4 job order")
    check(result.drops == [(3, 7, 0), (9, 7, 0), (12, 13, 0)], "DR-4 drops")
    summary = result.beats[-1][1]
    check(summary == z.summary_beat(6, 0, 12, 0, 3, 0, 4, 2, 2, 1), "DR-4 summary beat")
    check(summary & 0x7F == 6 and (summary >> 42) & 0x7F == 1, "stored count includes the stale claim")


# PEER-ID TABLE
def test_table():
    model = z.ZamoraModel()
    places = []
    for i in range(9):
        dst = 0x1200 | (0x40 ^ 0x12 ^ i)
        model.link_id = i | (dst << 8)
        places.append(model.link_command(i, 1))
    check(places[:8] == [(0, 0x40 + i) for i in range(8)], "window fills in probe order")
    check(places[8][0] == 1 and model.sticky & z.STATUS_INSERT_REFUSED, "ninth insert refused")
    check(not model.active[8], "refused insert leaves the peer inactive")
    model.link_id = 0 | ((0x1200 | (0x40 ^ 0x12)) << 8)
    check(model.link_command(0, 0) == (0, 0x40) and not model.active[0], "remove frees the place")
    check(model.link_command(0, 0)[0] == 1, "second remove fails")
    check(model.lookup(7, 0x1200 | (0x40 ^ 0x12 ^ 7)) == (7, 0x47), "lookup past a freed place")
    model.link_id = 3 | ((0x1200 | (0x40 ^ 0x12 ^ 3)) << 8)
    model.channel[3][5].valid = 1
    check(model.link_command(3, 1) == (0, 0x43) and not model.channel[3][5].valid, "re-insert keeps place, clears state")
    model.link_id = 8 | ((0x1200 | (0x40 ^ 0x12 ^ 8)) << 8)
    check(model.link_command(8, 1) == (0, 0x40), "insert takes the lowest free place")


def main():
    for test in (test_gold, test_log, test_tables, test_filters, test_lane, test_sinr, test_collisions, test_table):
        before = len(FAILURES)
        test()
        print(f"{test.__name__:16s} {'ok' if len(FAILURES) == before else 'FAILED'}")
    if FAILURES:
        print(f"{len(FAILURES)} checks failed")
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
