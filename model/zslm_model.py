import math
from functools import lru_cache

# TABLES
LT = [0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15]
LB = [9, 11, 12, 14, 16, 29, 35, 39, 43, 47, 53, 59, 64, 68, 71, 74]
C50 = [-32, -24, -16, -8, 0, 11, 19, 27, 35, 43, 53, 61, 69, 77, 85, 93]

DMRS_SYMBOLS = (1, 4, 7, 10)
GOLD_OFFSET = 1600
MAX_SUBCH = 27
RES_PER_SUBCH = 60
BLOCKS = 8
MAX_CLAIMS = 64
PEERS = 128
PLACES = 256
PROBE_DEPTH = 8
MCS_COUNT = 16

# REGISTERS
REG_ID = 0x00
REG_CONFIG = 0x04
REG_STATUS = 0x08
REG_LINK_ID = 0x0C
REG_LINK_CMD = 0x10
REG_SLOTS = 0x14

ID_VALUE = 0x5A534C01
CONFIG_RESET = 0x0000331B
CONFIG_FIELDS = 0x0000771F
LINK_ID_FIELDS = 0x00FFFFFF
LINK_CMD_FIELDS = 0x0000017F

STATUS_CORE_READY = 1 << 0
STATUS_SLOT_BUSY = 1 << 1
STATUS_LINK_BUSY = 1 << 2
STATUS_INSERT_REFUSED = 1 << 8
STATUS_RE_FRAMING = 1 << 9
STATUS_SCI_OVERFLOW = 1 << 10
STATUS_SCI_STALE = 1 << 11
STATUS_LINK_ABANDONED = 1 << 12
STATUS_STICKY = 0x1F00

BRESP_OKAY = 0
BRESP_SLVERR = 2


def clamp(value, low, high):
    return max(low, min(high, value))


def log16(x):
    if x <= 0:
        return 0
    e = x.bit_length() - 1
    if e >= 4:
        f = (x >> (e - 4)) & 15
    else:
        f = (x << (4 - e)) & 15
    return 16 * e + LT[f]


def exp_table():
    table = []
    for i in range(256):
        value = math.floor(65536 * math.exp(-2 ** ((i - 128) / 16)) + 0.5)
        table.append(min(65535, value))
    return table


def bler_table():
    return [math.floor(65535 / (1 + math.exp((i - 32) / 4)) + 0.5) for i in range(64)]


def reciprocal(n):
    # floor(65536 / n + 0.5) in integers
    return (2 * 65536 + n) // (2 * n)


EXP = exp_table()
BLER = bler_table()
RECIPROCAL = [0] + [reciprocal(n) for n in range(1, MAX_SUBCH + 1)]


def norm16(a, b):
    e = max(abs(a), abs(b)).bit_length()
    shift = max(0, e - 15)
    return a >> shift, b >> shift


def effective_subch(config):
    n = config & 31
    if n == 0 or n > MAX_SUBCH:
        return MAX_SUBCH
    return n


def link_hash(src, dst):
    return (src ^ (dst & 0xFF) ^ (dst >> 8)) & 0xFF


# GOLD SEQUENCE
def gold_init(slot_num, n_id, symbol):
    line = DMRS_SYMBOLS[symbol]
    prefix = ((14 * slot_num + line + 1) * (2 * n_id + 1)) % (1 << 14)
    return prefix * (1 << 17) + 2 * n_id


@lru_cache(maxsize=4096)
def gold_bits(c_init, length=2 * RES_PER_SUBCH * MAX_SUBCH):
    total = GOLD_OFFSET + length
    x1 = bytearray(total + 31)
    x2 = bytearray(total + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return bytes(x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET] for n in range(length))


def slot_sequences(slot_num, n_id):
    return [gold_bits(gold_init(slot_num, n_id, s)) for s in range(4)]


# FIELDS
def pack_sci(src=0, dst=0, first=0, num=0, mask=0, n_id=0, tag=0, slot_num=0, end=0, reserved=0):
    word = src & 0xFF
    word |= (dst & 0xFFFF) << 8
    word |= (first & 31) << 24
    word |= (num & 31) << 29
    word |= (mask & 3) << 34
    word |= (n_id & 0xFFFF) << 36
    word |= (tag & 7) << 52
    word |= (slot_num & 127) << 55
    word |= (reserved & 1) << 62
    word |= (end & 1) << 63
    return word


def unpack_sci(word):
    return {
        "src": word & 0xFF,
        "dst": (word >> 8) & 0xFFFF,
        "first": (word >> 24) & 31,
        "num": (word >> 29) & 31,
        "mask": (word >> 34) & 3,
        "n_id": (word >> 36) & 0xFFFF,
        "tag": (word >> 52) & 7,
        "slot_num": (word >> 55) & 127,
        "end": (word >> 63) & 1,
    }


def pack_re(values):
    data = 0
    for j, (i_part, q_part) in enumerate(values):
        data |= ((i_part & 0xFFFF) | ((q_part & 0xFFFF) << 16)) << (32 * j)
    return data


def unpack_re(data, j):
    word = (data >> (32 * j)) & 0xFFFFFFFF
    i_part = word & 0xFFFF
    q_part = word >> 16
    if i_part >= 0x8000:
        i_part -= 0x10000
    if q_part >= 0x8000:
        q_part -= 0x10000
    return i_part, q_part


class ChannelWord:
    __slots__ = ("sig", "noise", "valid")

    def __init__(self):
        self.sig = 0
        self.noise = 0
        self.valid = 0

    def pack(self):
        return self.sig | (self.noise << 16) | (self.valid << 63)


class PeerWord:
    __slots__ = ("tr", "ti", "fr", "fi", "estimates", "drops")

    def __init__(self):
        self.tr = 0
        self.ti = 0
        self.fr = 0
        self.fi = 0
        self.estimates = 0
        self.drops = 0

    def pack_correlation(self):
        fields = (self.tr, self.ti, self.fr, self.fi)
        return sum((value & 0xFFFF) << (16 * i) for i, value in enumerate(fields))

    def pack_counters(self):
        return self.estimates | (self.drops << 16)


# LANE
def lane_sums(re_memory, sc, port, sequences):
    smooth = []
    for p in range(BLOCKS):
        bits = sequences[p % 4]
        row = re_memory[p]
        hr = []
        hi = []
        for j in range(RES_PER_SUBCH // 2):
            pair_r = 0
            pair_i = 0
            for half in range(2):
                k = 2 * j + half
                m = RES_PER_SUBCH * sc + k
                sample = row[m]
                if sample is None:
                    raise ValueError(f"RE block {p} index {m} was never written")
                y_i, y_q = sample
                a = 1 - 2 * bits[2 * m]
                b = 1 - 2 * bits[2 * m + 1]
                zr = a * y_i + b * y_q
                zi = a * y_q - b * y_i
                if port == 1 and k & 1:
                    zr = -zr
                    zi = -zi
                if not -65536 <= zr <= 65535 or not -65536 <= zi <= 65535:
                    raise ValueError("despread value outside 17 bits")
                pair_r += zr
                pair_i += zi
            value_r = pair_r >> 2
            value_i = pair_i >> 2
            if not -32768 <= value_r <= 32767 or not -32768 <= value_i <= 32767:
                raise ValueError("smoothed value outside 16 bits")
            hr.append(value_r)
            hi.append(value_i)
        smooth.append((hr, hi))

    signal = 0
    noise = 0
    tr = 0
    ti = 0
    fr = 0
    fi = 0
    for p in range(BLOCKS):
        hr, hi = smooth[p]
        for j in range(RES_PER_SUBCH // 2):
            signal += hr[j] * hr[j] + hi[j] * hi[j]
            if j >= 1:
                dr = (hr[j] - hr[j - 1]) >> 1
                di = (hi[j] - hi[j - 1]) >> 1
                noise += dr * dr + di * di
                tr += hr[j] * hr[j - 1] + hi[j] * hi[j - 1]
                ti += hi[j] * hr[j - 1] - hr[j] * hi[j - 1]
            if p % 4 >= 1:
                pr, pi = smooth[p - 1]
                fr += hr[j] * pr[j] + hi[j] * pi[j]
                fi += hi[j] * pr[j] - hr[j] * pi[j]
    return {"S": signal, "N": noise, "Tr": tr, "Ti": ti, "Fr": fr, "Fi": fi}


# SINR ENGINE
def peer_bler(words, n_subch):
    valid = [w for w in words[:n_subch] if w.valid]
    n = len(valid)
    if n == 0:
        return 0, [0xFFFF] * MCS_COUNT
    values = []
    for mc in range(MCS_COUNT):
        acc = 0
        for word in valid:
            snr = (word.sig - word.noise) >> 4
            x = clamp(snr - LB[mc], -128, 127)
            acc += EXP[x + 128]
        avg = clamp((acc * RECIPROCAL[n]) >> 16, 1, 65535)
        u = 256 - log16(avg)
        lsnr = LB[mc] + log16(u) - 72
        d = clamp(lsnr - C50[mc], -32, 31)
        values.append(BLER[d + 32])
    return n, values


def header_beat(peer, n, tag):
    return peer | (n << 8) | ((tag & 7) << 13) | (0x1 << 60)


def bler_beats(values):
    beats = []
    for b in range(4):
        beats.append(sum(values[4 * b + i] << (16 * i) for i in range(4)))
    return beats


def summary_beat(stored, skipped, jobs, overflow, drops, framing, peers, tag, slot_num, stale):
    word = stored
    word |= skipped << 7
    word |= jobs << 8
    word |= overflow << 15
    word |= drops << 16
    word |= framing << 23
    word |= peers << 24
    word |= (tag & 7) << 32
    word |= (slot_num & 127) << 35
    word |= stale << 42
    word |= 0xF << 60
    return word


class SlotResult:
    def __init__(self):
        self.beats = []
        self.jobs = []
        self.drops = []
        self.sums = []
        self.summary = {}


class ZamoraModel:
    def __init__(self):
        self.re_memory = [[None] * (RES_PER_SUBCH * MAX_SUBCH) for _ in range(BLOCKS)]
        self.axil_reset()
        self.core_reset()

    # RESETS
    def core_reset(self):
        self.table = [0] * PLACES
        self.channel = [[ChannelWord() for _ in range(32)] for _ in range(PEERS)]
        self.peer_state = [[PeerWord() for _ in range(2)] for _ in range(PEERS)]
        self.active = [False] * PEERS
        self.tx_mask = 0
        self.slots_processed = 0
        self.slots_skipped = 0
        self.beat_count = 0

    def axil_reset(self):
        self.config = CONFIG_RESET
        self.link_id = 0
        self.link_cmd = 0
        self.sticky = 0

    def abandon_link(self):
        self.sticky |= STATUS_LINK_ABANDONED

    def strobe(self, mask):
        self.tx_mask = mask & 0xFF

    # REGISTERS
    def reg_write(self, addr, data):
        addr &= 0xFC
        if addr == REG_CONFIG:
            self.config = data & CONFIG_FIELDS
        elif addr == REG_STATUS:
            self.sticky &= ~(data & STATUS_STICKY)
        elif addr == REG_LINK_ID:
            self.link_id = data & LINK_ID_FIELDS
        elif addr == REG_LINK_CMD:
            self.link_command(data & 0x7F, (data >> 8) & 1)
        return BRESP_OKAY

    def reg_read(self, addr):
        addr &= 0xFC
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_CONFIG:
            return self.config
        if addr == REG_STATUS:
            return STATUS_CORE_READY | self.sticky
        if addr == REG_LINK_ID:
            return self.link_id
        if addr == REG_LINK_CMD:
            return self.link_cmd
        if addr == REG_SLOTS:
            return (self.slots_processed & 0xFFFF) | ((self.slots_skipped & 0xFFFF) << 16)
        return 0

    # PEER-ID TABLE
    def places(self, src, dst):
        h = link_hash(src, dst)
        return [(h + i) % PLACES for i in range(PROBE_DEPTH)]

    def entry_matches(self, entry, src, dst):
        return (entry >> 31) & 1 and ((entry >> 23) & 0xFF) == src and ((entry >> 7) & 0xFFFF) == dst

    def lookup(self, src, dst):
        for place in self.places(src, dst):
            entry = self.table[place]
            if self.entry_matches(entry, src, dst):
                return entry & 0x7F, place
        return None, None

    def clear_peer(self, peer):
        self.channel[peer] = [ChannelWord() for _ in range(32)]
        self.peer_state[peer] = [PeerWord() for _ in range(2)]

    def link_command(self, peer, insert):
        src = self.link_id & 0xFF
        dst = (self.link_id >> 8) & 0xFFFF
        failed = 0
        place = 0
        if insert:
            found, found_place = self.lookup(src, dst)
            if found is not None:
                place = found_place
            else:
                free = [p for p in self.places(src, dst) if not (self.table[p] >> 31) & 1]
                if free:
                    place = free[0]
                else:
                    failed = 1
            if not failed:
                self.table[place] = (1 << 31) | (src << 23) | (dst << 7) | peer
                self.clear_peer(peer)
                self.active[peer] = True
            else:
                self.sticky |= STATUS_INSERT_REFUSED
        else:
            found, found_place = self.lookup(src, dst)
            if found is None:
                failed = 1
            else:
                place = found_place
                self.table[place] = 0
                self.active[found] = False
        self.link_cmd = peer | (insert << 8) | (1 << 16) | (failed << 17) | (place << 24)
        return failed, place

    # INTAKE
    def ingest(self, beats, n_subch):
        per_block = 15 * n_subch
        total = 120 * n_subch
        framing = 0
        for index, (tuser, tlast, data) in enumerate(beats):
            if tuser:
                if self.beat_count != 0:
                    framing = 1
                self.beat_count = 0
            if self.beat_count < total:
                p, q = divmod(self.beat_count, per_block)
                for j in range(4):
                    self.re_memory[p][4 * q + j] = unpack_re(data, j)
            if tlast:
                if self.beat_count != total - 1:
                    framing = 1
                self.beat_count = 0
                if index != len(beats) - 1:
                    raise ValueError("RE beats continue past tlast")
            else:
                self.beat_count += 1
        if not beats or not beats[-1][1]:
            raise ValueError("slot RE data without tlast")
        return framing

    def intake(self, words):
        stored = []
        overflow = 0
        for index, word in enumerate(words):
            fields = unpack_sci(word)
            if fields["end"]:
                if index != len(words) - 1:
                    raise ValueError("SCI words continue past the end marker")
                return stored, overflow, fields["tag"], fields["slot_num"]
            if len(stored) < MAX_CLAIMS:
                stored.append(fields)
            else:
                overflow = 1
        raise ValueError("SCI list without end marker")

    # SLOT PROCESSING
    def update_channel(self, word, signal_log, noise_log, k_cs):
        if not word.valid:
            word.sig = signal_log
            word.noise = noise_log
            word.valid = 1
        else:
            word.sig += (signal_log - word.sig) >> k_cs
            word.noise += (noise_log - word.noise) >> k_cs

    def update_peer(self, word, sums, k_ps):
        tr, ti = norm16(sums["Tr"], sums["Ti"])
        fr, fi = norm16(sums["Fr"], sums["Fi"])
        if word.estimates == 0:
            word.tr, word.ti, word.fr, word.fi = tr, ti, fr, fi
        else:
            word.tr += (tr - word.tr) >> k_ps
            word.ti += (ti - word.ti) >> k_ps
            word.fr += (fr - word.fr) >> k_ps
            word.fi += (fi - word.fi) >> k_ps
        word.estimates = min(word.estimates + 1, 65535)

    def run_slot(self, beats, words):
        n_subch = effective_subch(self.config)
        k_cs = (self.config >> 8) & 7
        k_ps = (self.config >> 12) & 7
        result = SlotResult()

        framing = self.ingest(beats, n_subch)
        stored, overflow, tag, slot_num = self.intake(words)
        claims = [c for c in stored if c["tag"] == tag]
        stale = len(stored) - len(claims)

        skipped = (self.tx_mask >> tag) & 1
        jobs = []
        drops = []
        if not skipped:
            covers = []
            owners = {}
            for claim in claims:
                cover = [sc for sc in range(claim["first"], claim["first"] + claim["num"]) if sc < n_subch]
                ports = [port for port in (0, 1) if (claim["mask"] >> port) & 1]
                covers.append((cover, ports))
                for sc in cover:
                    for port in ports:
                        owners[sc, port] = owners.get((sc, port), 0) + 1
            for claim, (cover, ports) in zip(claims, covers):
                peer, _ = self.lookup(claim["src"], claim["dst"])
                if peer is None:
                    continue
                for sc in cover:
                    for port in ports:
                        if owners[sc, port] == 1:
                            jobs.append((peer, sc, port, claim["n_id"]))
                        else:
                            drops.append((peer, sc, port))

            for peer, sc, port, n_id in jobs:
                sums = lane_sums(self.re_memory, sc, port, slot_sequences(slot_num, n_id))
                result.sums.append(sums)
                self.update_channel(self.channel[peer][sc], 16 * log16(sums["S"]), 16 * log16(sums["N"]), k_cs)
                self.update_peer(self.peer_state[peer][port], sums, k_ps)
            for peer, sc, port in drops:
                word = self.peer_state[peer][port]
                word.drops = min(word.drops + 1, 65535)

        if len(drops) > 127:
            raise ValueError("dropped count does not fit the summary field")

        reported = 0
        if not skipped:
            for peer in range(PEERS):
                if not self.active[peer]:
                    continue
                n, values = peer_bler(self.channel[peer], n_subch)
                result.beats.append((0, header_beat(peer, n, tag)))
                result.beats.extend((0, beat) for beat in bler_beats(values))
                port_words = self.peer_state[peer]
                result.beats.append((0, port_words[0].pack_correlation()))
                result.beats.append((0, port_words[1].pack_correlation()))
                counters = port_words[0].estimates | (port_words[0].drops << 16)
                counters |= (port_words[1].estimates << 32) | (port_words[1].drops << 48)
                result.beats.append((0, counters))
                reported += 1
            self.slots_processed = (self.slots_processed + 1) & 0xFFFF
        else:
            self.slots_skipped = (self.slots_skipped + 1) & 0xFFFF

        summary = summary_beat(len(stored), skipped, len(jobs), overflow, len(drops), framing,
                               reported, tag, slot_num, stale)
        result.beats.append((1, summary))

        if framing:
            self.sticky |= STATUS_RE_FRAMING
        if overflow:
            self.sticky |= STATUS_SCI_OVERFLOW
        if stale:
            self.sticky |= STATUS_SCI_STALE

        result.jobs = jobs
        result.drops = drops
        result.summary = {
            "stored": len(stored), "skipped": skipped, "jobs": len(jobs), "overflow": overflow,
            "drops": len(drops), "framing": framing, "peers": reported, "tag": tag,
            "slot_num": slot_num, "stale": stale, "n_subch": n_subch,
        }
        return result
