import sys
from dataclasses import dataclass
from pathlib import Path

SUBCARRIERS = 612
PRBS = 51
ENTRIES = 8
INTERLACES = 5
RING_BITS = 266
FIFO_WORDS = 16
STATUS_ALL = (1 << 64) - 1

OP_END = 0
OP_SAMPLE = 1
OP_SOUNDING = 2
OP_RING_WORD = 3
OP_RING_LOAD = 4
OP_SETTLE = 5
OP_CAPTURE = 6
OP_STATUS_MASK = 7
OP_CORE_RESET = 8
OP_RING_RESET = 9
OP_REPORT_HOLD = 10
OP_LOAD_CAPTURE = 11
OP_SCAN_CORE_RESET = 12

MAGNITUDES = (0, 33, 64, 90, 110, 123, 127)

BASE_SEQUENCE = (
    (-3, 1, -3, -3, -3, 3, -3, -1, 1, 1, 1, -3),
    (-3, 3, 1, -3, 1, 3, -1, -1, 1, 3, 3, 3),
    (-3, 3, 3, 1, -3, 3, -1, 1, 3, -3, 3, -3),
    (-3, -3, -1, 3, 3, 3, -3, 3, -3, 1, -1, -3),
    (-3, -1, -1, 1, 3, 1, 1, -1, 1, -1, -3, 1),
    (-3, -3, 3, 1, -3, -3, -3, -1, 3, -1, 1, 3),
    (1, -1, 3, -1, -1, -1, -3, -1, 1, 1, 1, -3),
    (-1, -3, 3, -1, -3, -3, -3, -1, 1, -1, 1, -3),
    (-3, -1, 3, 1, -3, -1, -3, 3, 1, 3, 3, 1),
    (-3, -1, -1, -3, -3, -1, -3, 3, 1, 3, -1, -3),
    (-3, 3, -3, 3, 3, -3, -1, -1, 3, 3, 1, -3),
    (-3, -1, -3, -1, -1, -3, 3, 3, -1, -1, 1, -3),
    (-3, -1, 3, -3, -3, -1, -3, 1, -1, -3, 3, 3),
    (-3, 1, -1, -1, 3, 3, -3, -1, -1, -3, -1, -3),
    (1, 3, -3, 1, 3, 3, 3, 1, -1, 1, -1, 3),
    (-3, 1, 3, -1, -1, -3, -3, -1, -1, 3, 1, -3),
    (-1, -1, -1, -1, 1, -3, -1, 3, 3, -1, -3, 1),
    (-1, 1, 1, -1, 1, 3, 3, -1, -1, -3, 1, -3),
    (-3, 1, 3, 3, -1, -1, -3, 3, 3, -3, 3, -3),
    (-3, -3, 3, -3, -1, 3, 3, 3, -1, -3, 1, -3),
    (3, 1, 3, 1, 3, -3, -1, 1, 3, 1, -1, -3),
    (-3, 3, 1, 3, -3, 1, 1, 1, 1, 3, -3, 3),
    (-3, 3, 3, 3, -1, -3, -3, -1, -3, 1, 3, -3),
    (3, -1, -3, 3, -3, -1, 3, 3, 3, -3, -1, -3),
    (-3, -1, 1, -3, 1, 3, 3, 3, -1, -3, 3, 3),
    (-3, 3, 1, -1, 3, 3, -3, 1, -1, 1, -1, 1),
    (-1, 1, 3, -3, 1, -1, 1, -1, -1, -3, 1, -1),
    (-3, -3, 3, 3, 3, -3, -1, 1, -3, 3, 1, -3),
    (1, -1, 3, 1, 1, -1, -1, -1, 1, 3, -3, 1),
    (-3, 3, -3, 3, -3, -3, 3, -1, -1, 1, 3, -3),
)


class Hazard(Exception):
    pass


# arithmetic

def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, w):
    low = -(1 << (w - 1))
    high = (1 << (w - 1)) - 1
    return min(max(x, low), high)


def usat(x, w):
    return min(max(x, 0), (1 << w) - 1)


def energy(re, im):
    return (re * re + im * im) >> 8


def to12(x):
    return sat(rnd(x, 4), 12)


def prb_count(m):
    return 11 if m == 0 else 10


def chip(code, j):
    return -1 if bin(code & j).count("1") % 2 else 1


def phasor(d):
    quadrant, step = divmod(d % 24, 6)
    c = MAGNITUDES[6 - step]
    s = MAGNITUDES[step]
    for _ in range(quadrant):
        c, s = -s, c
    return c, s


PHASOR = tuple(phasor(d) for d in range(24))


def phase(u, cs, n, k):
    return (3 * BASE_SEQUENCE[u][k] + 2 * (((cs + 5 * n) * k) % 12)) % 24


def unpack(word):
    values = []
    for i in range(4):
        v = (word >> (16 * i)) & 0xFFFF
        values.append(v - 0x10000 if v & 0x8000 else v)
    return tuple(values)


def pack(values):
    word = 0
    for i, v in enumerate(values):
        word |= (v & 0xFFFF) << (16 * i)
    return word


# lanes

def lane(x12, u, cs, n):
    acc = [0, 0, 0, 0]
    for k in range(12):
        wc, ws = PHASOR[(24 - phase(u, cs, n, k)) % 24]
        values = x12[k]
        for a in (0, 2):
            xi = values[a]
            xq = values[a + 1]
            acc[a] += sat(rnd(xi * wc - xq * ws, 5), 16)
            acc[a + 1] += sat(rnd(xi * ws + xq * wc, 5), 16)
    return tuple(sat(rnd(v, 3), 16) for v in acc)


def in_band_energy(x12_symbol):
    return sum(i0 * i0 + q0 * q0 + i1 * i1 + q1 * q1 for i0, q0, i1, q1 in x12_symbol) >> 10


# list

@dataclass(frozen=True)
class UeEntry:
    valid: int = 0
    m: int = 0
    u: int = 0
    cs: int = 0
    s0: int = 0
    lc4: int = 0
    code: int = 0
    beta: int = 0

    @classmethod
    def from_bits(cls, bits):
        return cls(bits & 1, (bits >> 1) & 7, (bits >> 4) & 31, (bits >> 9) & 15,
                   (bits >> 13) & 15, (bits >> 17) & 1, (bits >> 18) & 3, (bits >> 20) & 3)

    @property
    def bits(self):
        return (self.valid | self.m << 1 | self.u << 4 | self.cs << 9 | self.s0 << 13
                | self.lc4 << 17 | self.code << 18 | self.beta << 20)

    @property
    def lc(self):
        return 4 if self.lc4 else 2

    @property
    def active(self):
        return (self.valid == 1 and self.m <= 4 and self.u <= 29 and self.cs <= 11
                and self.s0 + 2 * self.lc <= 14)


@dataclass(frozen=True)
class ProbeEntry:
    valid: int = 0
    u: int = 0
    cs: int = 0

    @classmethod
    def from_bits(cls, bits):
        return cls(bits & 1, (bits >> 1) & 31, (bits >> 6) & 15)

    @property
    def bits(self):
        return self.valid | self.u << 1 | self.cs << 6

    @property
    def active(self):
        return self.valid == 1 and self.u <= 29 and self.cs <= 11


@dataclass(frozen=True)
class UeList:
    ues: tuple = (UeEntry(),) * ENTRIES
    probes: tuple = (ProbeEntry(),) * INTERLACES
    thr_det: int = 0
    thr_lbt: int = 0
    thr_code: int = 0

    @classmethod
    def from_image(cls, image):
        ues = tuple(UeEntry.from_bits((image >> (24 * e)) & 0xFFFFFF) for e in range(ENTRIES))
        probes = tuple(ProbeEntry.from_bits((image >> (192 + 10 * m)) & 0x3FF) for m in range(INTERLACES))
        return cls(ues, probes, (image >> 242) & 0xFF, (image >> 250) & 0xFF, (image >> 258) & 0xFF)

    @property
    def image(self):
        image = 0
        for e, ue in enumerate(self.ues):
            image |= ue.bits << (24 * e)
        for m, probe in enumerate(self.probes):
            image |= probe.bits << (192 + 10 * m)
        return image | self.thr_det << 242 | self.thr_lbt << 250 | self.thr_code << 258


# detector

def decide(E, H, z, nocc, tocc, no_probe, m, lc, thr_det, thr_lbt, thr_code):
    npm = prb_count(m)
    N = max(nocc, 4 * lc * npm)
    if no_probe:
        status = 3
    elif 32 * E > thr_det * N:
        status = 0
    elif (tocc * npm * 79) >> 8 < thr_lbt * max(2 * E, N):
        status = 2
    else:
        status = 1
    occupied = status == 0 and 1024 * npm * (z[0] * z[0] + z[1] * z[1]) > thr_code * H * N
    return status, int(occupied), N


def report_words(entry, status, occupied, prior, symbol, E, N, H, z):
    first = (entry | status << 3 | occupied << 5 | prior << 6 | symbol << 8
             | usat(E >> 8, 24) << 16 | usat(N >> 8, 24) << 40)
    second = (z[0] & 0xFFFFFF) | (z[1] & 0xFFFFFF) << 24 | usat(H >> 8, 16) << 48
    return [(0, first), (1, second)]


# sounding filter

class Update:
    def __init__(self, entry, m=0, half=0, discard=False):
        self.entry = entry
        self.m = m
        self.half = half
        self.discard = discard
        self.left = None
        self.left_n = None
        self.centre = None
        self.centre_n = None


class Model:
    def __init__(self, strict=True):
        self.strict = strict
        self.reports = []
        self.image_words = [0] * 5
        self.shadow = 0
        self.waiting = False
        self.status_mask = STATUS_ALL
        self.ring_was_reset = False
        self.ring_fresh = False
        self.core_was_reset = False
        self.core_reset()
        self.core_was_reset = False

    def hazard(self, text):
        if self.strict:
            raise Hazard(text)

    # resets

    def core_reset(self):
        self.config = UeList()
        self.open_symbol = None
        self.words = []
        self.dropped = 0
        self.occasion_open = [False] * ENTRIES
        self.symbols = 0
        self.last_count = 0
        self.last_span = 0
        self.last_energy = 0
        self.cur = [0] * ENTRIES
        self.pending = [0] * ENTRIES
        self.prior_valid = [0] * ENTRIES
        self.update = None
        self.nocc = [0] * ENTRIES
        self.tocc = [0] * ENTRIES
        self.no_probe = [False] * ENTRIES
        self.reports_made = 0

        # memories keep their contents, but a reset can cut a write sequence, so nothing may be read
        # again before it is rewritten
        self.est_bank = {}
        self.snd_bank = {}

        self.trail = []
        self.new_segment()
        self.core_was_reset = True

    def new_segment(self):
        self.segment_srs = set()
        self.segment_openings = set()
        self.segment_applied = False
        self.segment_symbol0 = False
        self.quiet = True

    def ring_reset(self):
        if self.waiting or self.segment_applied:
            self.hazard("ring reset while a list update waits or closes")
            self.waiting = False
        self.ring_was_reset = True
        self.ring_fresh = True

    def check_started(self):
        if not (self.ring_was_reset and self.core_was_reset):
            self.hazard("traffic before both resets")

    # commands

    def execute(self, op, arg, data):
        before = len(self.reports)
        status = self.dispatch(op, arg, data)
        if op in (OP_RING_LOAD, OP_LOAD_CAPTURE, OP_CORE_RESET, OP_SCAN_CORE_RESET, OP_RING_RESET):
            self.quiet = False
        if op not in (OP_END, OP_RING_WORD, OP_STATUS_MASK, OP_CORE_RESET, OP_SCAN_CORE_RESET, OP_REPORT_HOLD):
            if not self.trail or self.trail[-1][0] != op or op == OP_SETTLE:
                self.trail.append((op, before))
        return status

    def dispatch(self, op, arg, data):
        if op == OP_SAMPLE:
            self.check_started()
            self.quiet = False
            self.sample(arg >> 4 & 1, arg & 15, data)
        elif op == OP_SOUNDING:
            self.check_started()
            self.quiet = False
            self.sounding(arg >> 9 & 1, arg >> 6 & 7, arg & 63, data)
        elif op == OP_RING_WORD:
            self.image_words[arg] = data
        elif op == OP_RING_LOAD:
            self.ring_load()
        elif op == OP_SETTLE:
            self.new_segment()
            self.ring_fresh = False
        elif op == OP_CAPTURE:
            if not self.quiet:
                self.hazard("capture without a settle after traffic")
            return self.status()
        elif op == OP_LOAD_CAPTURE:
            # the core takes the status two clk_ring cycles before the update request opens
            if not self.quiet:
                self.hazard("capture without a settle after traffic")
            status = self.status()
            self.ring_load()
            return status
        elif op == OP_STATUS_MASK:
            self.status_mask = data
        elif op in (OP_CORE_RESET, OP_SCAN_CORE_RESET):
            self.core_reset_command()
        elif op == OP_RING_RESET:
            self.ring_reset()
        elif op not in (OP_END, OP_REPORT_HOLD):
            raise ValueError(f"unknown opcode {op}")
        return None

    def core_reset_command(self):
        # the bench holds rpt_ready low from the settle before the last one, so reports made since
        # then are still inside and are cleared
        index = len(self.trail) - 1
        while index >= 0 and self.trail[index][0] in (OP_RING_LOAD, OP_LOAD_CAPTURE, OP_RING_RESET, OP_CAPTURE):
            index -= 1
        start = 0
        if index >= 0:
            if self.trail[index][0] != OP_SETTLE:
                self.hazard("core reset without a settle before it")
            start = index
            while start > 0 and self.trail[start - 1][0] != OP_SETTLE:
                start -= 1
        held = self.trail[start:]
        cut = held[0][1] if held else len(self.reports)
        if any(mark in (OP_CAPTURE, OP_LOAD_CAPTURE, "apply") and count > cut for mark, count in held):
            self.hazard("capture or list update after a held report before a core reset")
        if len(self.reports) - cut > FIFO_WORDS:
            self.hazard("more reports before a core reset than the report FIFO holds")
        del self.reports[cut:]
        self.core_reset()

    def ring_load(self):
        if self.segment_symbol0 or (self.open_symbol == 0 and self.words):
            self.hazard("ring load next to a symbol 0")
        if self.ring_fresh:
            self.hazard("ring load without a settle after a ring reset")
        image = 0
        for i, word in enumerate(self.image_words):
            image |= word << (64 * i)
        image &= (1 << RING_BITS) - 1
        if not self.waiting:
            self.shadow = image
            self.waiting = True

    def status(self):
        return (self.symbols % 256 | self.last_count << 8 | self.last_span << 12
                | min(self.dropped, 255) << 24 | (self.reports_made % 256) << 32 | int(self.waiting) << 40
                | usat(self.last_energy, 23) << 41)

    # ingest

    def sample(self, first, symbol, word):
        if first:
            self.open_symbol = symbol
            self.words = [word]
        elif self.open_symbol is None:
            self.dropped += 1
            return
        else:
            self.words.append(word)
        if len(self.words) == SUBCARRIERS:
            symbol = self.open_symbol
            words = self.words
            self.open_symbol = None
            self.words = []
            self.sequence(symbol, words)

    # list

    def apply_list(self):
        if self.segment_srs:
            self.hazard("list update in a segment with sounding words")
        self.segment_applied = True
        self.trail.append(("apply", len(self.reports)))
        new = UeList.from_image(self.shadow)
        for e in range(ENTRIES):
            if new.ues[e].bits != self.config.ues[e].bits:
                self.occasion_open[e] = False
                self.pending[e] = 0
                self.prior_valid[e] = 0
                if self.update is not None and self.update.entry == e:
                    self.update.discard = True
        self.config = new
        self.waiting = False

    # sequencer

    def sequence(self, s, words):
        if s == 0:
            self.segment_symbol0 = True
            if self.waiting:
                self.apply_list()
        config = self.config

        x12 = [tuple(to12(v) for v in unpack(word)) for word in words]
        total = in_band_energy(x12)

        items = []
        for e, ue in enumerate(config.ues):
            if not ue.active:
                continue
            t = s - ue.s0
            if not 0 <= t < 2 * ue.lc:
                continue
            if t == 0:
                self.occasion_open[e] = True
            elif not self.occasion_open[e]:
                continue
            items.append((e, t))
        used = {config.ues[e].m for e, _ in items}
        probes = [m for m in range(INTERLACES) if m in used and config.probes[m].active]

        count = len(items) + len(probes)
        self.symbols += 1
        self.last_count = count
        self.last_span = 24 * (count - 1) if count > 1 else 0
        self.last_energy = total

        results = {}
        for e, t in items:
            ue = config.ues[e]
            if t == 0:
                if e in self.segment_srs:
                    self.hazard(f"occasion of entry {e} opens in a segment with its sounding words")
                self.segment_openings.add(e)
                if self.pending[e]:
                    self.cur[e] ^= 1
                    self.pending[e] = 0
                    self.prior_valid[e] = 1
                self.nocc[e] = 0
                self.tocc[e] = 0
                self.no_probe[e] = False
            result = self.estimate(e, ue, t, x12)
            if t == 2 * ue.lc - 1:
                self.occasion_open[e] = False
                results[e] = result

        probe_energy = {m: self.probe(m, config.probes[m], x12) for m in probes}

        # detector
        for e, _ in items:
            m = config.ues[e].m
            self.tocc[e] = usat(self.tocc[e] + total, 28)
            self.nocc[e] = usat(self.nocc[e] + probe_energy.get(m, 0), 32)
            if m not in probe_energy:
                self.no_probe[e] = True
        for e in sorted(results):
            ue = config.ues[e]
            E, H, z, prior = results[e]
            status, occupied, N = decide(E, H, z, self.nocc[e], self.tocc[e], self.no_probe[e], ue.m, ue.lc,
                                         config.thr_det, config.thr_lbt, config.thr_code)
            self.reports.extend(report_words(e, status, occupied, prior, s, E, N, H, z))
            self.reports_made += 1

    # estimator

    def read(self, bank, key):
        value = bank.get(key)
        if value is None:
            raise Hazard(f"read of unwritten memory word {key}")
        return value

    def prb_sums(self, m, u, cs, x12):
        return [lane(x12[12 * (m + 5 * n):12 * (m + 5 * n) + 12], u, cs, n) for n in range(prb_count(m))]

    def estimate(self, e, ue, t, x12):
        j = t // 2
        w = chip(ue.code, j)
        sums = self.prb_sums(ue.m, ue.u, ue.cs, x12)
        data = t % 2

        if not data or j < ue.lc - 1:
            for n, y in enumerate(sums):
                old = (0, 0, 0, 0) if j == 0 else self.read(self.est_bank, (data, e, n))
                self.est_bank[(data, e, n)] = tuple(sat(o + w * v, 16) for o, v in zip(old, y))
            return None

        shift = 2 if ue.lc4 else 1
        prior = self.prior_valid[e]
        E = H = z_re = z_im = 0
        for n, y in enumerate(sums):
            x = [sat(o + w * v, 16) for o, v in zip(self.read(self.est_bank, (1, e, n)), y)]
            d = self.read(self.est_bank, (0, e, n))
            p = self.read(self.snd_bank, (self.cur[e], e, n)) if prior else None
            for a in (0, 2):
                h = []
                for part in (a, a + 1):
                    mean = sat(rnd(d[part], shift), 16)
                    if prior:
                        mean = sat(rnd((4 - ue.beta) * mean + ue.beta * p[part], 2), 16)
                    h.append(mean)
                E += energy(d[a], d[a + 1])
                H += energy(h[0], h[1])
                z_re += h[0] * x[a] + h[1] * x[a + 1]
                z_im += h[0] * x[a + 1] - h[1] * x[a]
        z = (sat(rnd(z_re, 10), 24), sat(rnd(z_im, 10), 24))
        return usat(E, 32), usat(H, 32), z, prior

    def probe(self, m, probe, x12):
        return sum(energy(y[0], y[1]) + energy(y[2], y[3]) for y in self.prb_sums(m, probe.u, probe.cs, x12))

    # sounding ingest

    def sounding(self, last, entry, prb, word):
        if self.segment_applied:
            self.hazard("sounding word in a segment with a list update")
        if entry in self.segment_openings:
            self.hazard(f"sounding word for entry {entry} in a segment where its occasion opens")
        self.segment_srs.add(entry)

        if self.update is None:
            ue = self.config.ues[entry]
            if ue.active:
                self.update = Update(entry, ue.m, 1 - self.cur[entry])
                self.pending[entry] = 0
            else:
                self.update = Update(entry, discard=True)
        update = self.update
        if not update.discard:
            self.filter(update, prb, unpack(word))
        if last:
            if not update.discard:
                if update.centre is not None:
                    self.emit(update, None)
                self.pending[update.entry] = 1
            self.update = None

    def filter(self, update, p, value):
        m = update.m
        if p >= PRBS:
            return
        if p % 5 == (m + 4) % 5:
            update.left = value
            update.left_n = (p + 1 - m) // 5
        elif p % 5 == m:
            if update.centre is not None:
                self.emit(update, None)
            update.centre = value
            update.centre_n = (p - m) // 5
        elif p % 5 == (m + 1) % 5:
            if update.centre is not None and update.centre_n == (p - 1 - m) // 5:
                self.emit(update, value)

    def emit(self, update, right):
        centre = update.centre
        n = update.centre_n
        left = update.left if update.left_n == n else centre
        if right is None:
            right = centre
        prior = tuple(sat(rnd(l + 2 * c + r, 2), 16) for l, c, r in zip(left, centre, right))
        self.snd_bank[(update.half, update.entry, n)] = prior
        update.centre = None
        update.centre_n = None
        if update.left_n == n:
            update.left = None
            update.left_n = None


# case files

def encode_command(op, arg=0, data=0):
    return f"{op:01x}{arg:03x}{data:016x}"


def decode_command(line):
    value = int(line, 16)
    return value >> 76, (value >> 64) & 0xFFF, value & STATUS_ALL


def encode_report(last, data):
    return f"{last << 64 | data:017x}"


END_OF_REPORTS = "f" * 17


def run(commands, strict=True):
    model = Model(strict)
    captures = []
    for op, arg, data in commands:
        status = model.execute(op, arg, data)
        if status is not None:
            captures.append((status, model.status_mask))
        if op == OP_END:
            break
    return model, list(model.reports), captures


def check_case(folder):
    folder = Path(folder)
    commands = [decode_command(line) for line in (folder / "stim.hex").read_text().split()]
    expected = (folder / "expect.hex").read_text().split()
    _, reports, captures = run(commands, strict=False)
    failures = []
    stated = [data for op, _, data in commands if op in (OP_CAPTURE, OP_LOAD_CAPTURE)]
    for index, ((status, mask), data) in enumerate(zip(captures, stated)):
        if (status ^ data) & mask:
            failures.append(f"capture {index}: model {status:016x}, file {data:016x}")
    words = [encode_report(last, data) for last, data in reports] + [END_OF_REPORTS]
    if words != expected:
        line = next(i for i, (a, b) in enumerate(zip(words + [""], expected + [""])) if a != b)
        failures.append(f"expect.hex differs from line {line + 1} on")
    return failures


if __name__ == "__main__":
    folders = []
    for name in sys.argv[1:]:
        path = Path(name)
        if path.is_dir() and not (path / "stim.hex").exists():
            folders.extend(sorted(child for child in path.iterdir() if child.is_dir()))
        elif path.suffix != ".rst":
            folders.append(path)
    failed = 0
    for folder in folders:
        problems = check_case(folder) if (folder / "stim.hex").exists() else ["no stim.hex"]
        for problem in problems:
            print(f"{folder}: {problem}")
        failed += bool(problems)
    print(f"{len(folders) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not folders else 0)
