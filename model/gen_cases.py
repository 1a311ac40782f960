import argparse
import sys
from pathlib import Path

import numpy as np

import pucch_model as pm
from pucch_model import ProbeEntry, UeEntry, UeList

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# gain from a sample to the PRB sum Y of a matched sequence: rounding to 12 bits, the 127 phasor
# scaled by 32, twelve subcarriers and the final shift by 3
LANE_GAIN = 127 * 12 / (16 * 32 * 8)

SETTLE = 600
FENCE = 100
DRAIN = 1000
HOLD = 40
CAPTURE_SETTLE = 1500
RING_RATIO = 10.0 / 0.941


def ue(m, u, cs, s0, lc, code=0, beta=0, valid=1):
    return UeEntry(valid, m, u, cs, s0, int(lc == 4), code, beta)


def probe(u, cs, valid=1):
    return ProbeEntry(valid, u, cs)


def make_list(ues, probes, thr_det=64, thr_lbt=40, thr_code=128):
    ues = list(ues) + [UeEntry()] * (pm.ENTRIES - len(ues))
    probes = list(probes) + [ProbeEntry()] * (pm.INTERLACES - len(probes))
    return UeList(tuple(ues), tuple(probes), thr_det, thr_lbt, thr_code)


# signals

def make_channel(rng, taps=3, spread=0.03):
    prbs = np.arange(pm.PRBS)
    channel = np.zeros((2, pm.PRBS), complex)
    for a in range(2):
        delays = rng.uniform(0.0, spread, taps)
        gains = (rng.standard_normal(taps) + 1j * rng.standard_normal(taps)) / np.sqrt(2 * taps)
        channel[a] = (gains[:, None] * np.exp(-2j * np.pi * np.outer(delays, prbs))).sum(axis=0)
    return channel


def quantize(values):
    return np.clip(np.rint(values), -32768, 32767).astype(np.int64)


def grid_words(grid):
    re = quantize(grid.real)
    im = quantize(grid.imag)
    return [pm.pack((int(re[0, i]), int(im[0, i]), int(re[1, i]), int(im[1, i]))) for i in range(pm.SUBCARRIERS)]


class Transmitter:
    def __init__(self, rng, entry, amplitude, qpsk=True, dmrs_only=False, channel=None):
        self.entry = entry
        self.amplitude = amplitude
        self.dmrs_only = dmrs_only
        self.channel = make_channel(rng) if channel is None else channel
        if qpsk:
            self.data = np.exp(1j * np.pi / 4 * (2 * rng.randint(4) + 1))
        else:
            self.data = complex(1 - 2 * rng.randint(2))
        count = pm.prb_count(entry.m)
        indices = [(n, k) for n in range(count) for k in range(12)]
        self.subcarriers = np.array([12 * (entry.m + 5 * n) + k for n, k in indices])
        rotation = np.array([np.exp(2j * np.pi * pm.phase(entry.u, entry.cs, n, k) / 24) for n, k in indices])
        self.shape = self.channel[:, self.subcarriers // 12] * rotation

    def add(self, grid, s):
        t = s - self.entry.s0
        if not 0 <= t < 2 * self.entry.lc:
            return
        factor = pm.chip(self.entry.code, t // 2) * self.amplitude
        if t % 2:
            if self.dmrs_only:
                return
            factor *= self.data
        grid[:, self.subcarriers] += factor * self.shape


def transmitters(rng, config, amplitude):
    return [Transmitter(rng, entry, amplitude) if entry.valid else None for entry in config.ues]


class Air:
    def __init__(self, rng, noise):
        self.rng = rng
        self.noise = noise
        self.transmitters = []
        self.busy = {}

    def words(self, s):
        noise = self.rng.standard_normal((2, pm.SUBCARRIERS)) + 1j * self.rng.standard_normal((2, pm.SUBCARRIERS))
        grid = self.noise * noise
        for transmitter in self.transmitters:
            if transmitter is not None:
                transmitter.add(grid, s)
        for m, level in self.busy.items():
            count = pm.prb_count(m)
            subcarriers = np.array([12 * (m + 5 * n) + k for n in range(count) for k in range(12)])
            shape = (2, len(subcarriers))
            grid[:, subcarriers] += level * (self.rng.standard_normal(shape) + 1j * self.rng.standard_normal(shape))
        return grid_words(grid)


def sounding_words(rng, transmitter, amplitude, noise, skip=(), extra=()):
    m = transmitter.entry.m
    neighbours = {(m + 4) % 5, m, (m + 1) % 5}
    prbs = [p for p in range(pm.PRBS) if p % 5 in neighbours and p not in skip]
    words = []
    for p in prbs:
        estimate = LANE_GAIN * amplitude * transmitter.channel[:, p]
        estimate = estimate + noise * (rng.standard_normal(2) + 1j * rng.standard_normal(2))
        re = quantize(estimate.real)
        im = quantize(estimate.imag)
        words.append((p, pm.pack((int(re[0]), int(im[0]), int(re[1]), int(im[1])))))
    for p, word in extra:
        words.insert(next((i for i, (q, _) in enumerate(words) if q > p), len(words)), (p, word))
    return words


def occupancy_edge(rng, config, entry, amplitude, noise, steps=24):
    # symbols 0 to 3 twice, with the entry's data on the imaginary axis scaled to just under and just over
    # its occupancy threshold. other entries are left out of the search, because they do not change it.
    alone = UeList(tuple(ue if e == entry else UeEntry() for e, ue in enumerate(config.ues)), config.probes,
                   config.thr_det, config.thr_lbt, config.thr_code)
    transmitter = Transmitter(rng, config.ues[entry], amplitude)
    shape = (2, pm.SUBCARRIERS)
    noises = [noise * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) for _ in range(4)]

    def slot(scale):
        transmitter.data = 1j * scale
        symbols = []
        for s, grid in enumerate(noises):
            grid = grid.copy()
            transmitter.add(grid, s)
            symbols.append(grid_words(grid))
        return symbols

    def occupied(scale):
        model = pm.Model(strict=False)
        model.config = alone
        for s, words in enumerate(slot(scale)):
            model.sequence(s, words)
        return decode_report(model.reports[0][1])[3]

    low, high = 0.0, 1.0
    assert not occupied(low) and occupied(high)
    for _ in range(steps):
        middle = (low + high) / 2
        if occupied(middle):
            high = middle
        else:
            low = middle
    return slot(low), slot(high)


# case building

class Case:
    def __init__(self, name, seed, slow=1.0):
        self.name = name
        self.rng = np.random.RandomState(seed)
        self.slow = slow
        self.commands = []
        self.intents = []

    def add(self, op, arg=0, data=0):
        self.commands.append((op, arg, data))

    def resets(self, ring=4, core=4):
        self.add(pm.OP_RING_RESET, ring)
        self.add(pm.OP_CORE_RESET, core)
        self.settle(64)

    def load(self, ue_list):
        image = ue_list.image
        for i in range(5):
            self.add(pm.OP_RING_WORD, i, (image >> (64 * i)) & pm.STATUS_ALL)
        self.add(pm.OP_RING_LOAD)

    def symbol(self, s, words, start=0, stop=None):
        for index, word in enumerate(words[start:stop], start):
            self.add(pm.OP_SAMPLE, (16 if index == 0 else 0) | s, word)

    def stray(self, words):
        for word in words:
            self.add(pm.OP_SAMPLE, 0, word)

    def sounding(self, entry, words, last=True):
        for index, (p, word) in enumerate(words):
            final = last and index == len(words) - 1
            self.add(pm.OP_SOUNDING, (512 if final else 0) | entry << 6 | p, word)

    def settle(self, cycles=SETTLE):
        self.add(pm.OP_SETTLE, cycles)

    def capture(self):
        # the detector spends about 40 cycles on each decision, so a full symbol end needs more than SETTLE
        self.settle(CAPTURE_SETTLE)
        self.add(pm.OP_CAPTURE)

    def load_capture(self, ue_list):
        self.settle(CAPTURE_SETTLE)
        image = ue_list.image
        for i in range(5):
            self.add(pm.OP_RING_WORD, i, (image >> (64 * i)) & pm.STATUS_ALL)
        self.add(pm.OP_LOAD_CAPTURE)

    def hold_reports(self, blocked=4095):
        self.add(pm.OP_REPORT_HOLD, blocked)

    def release_reports(self):
        self.add(pm.OP_REPORT_HOLD, 0)

    def lead_in(self, air):
        # the list applies only at a symbol 0, so one goes first to let sounding updates find their entries
        self.symbol(0, air.words(0))
        self.settle()

    def slot(self, air, symbols):
        for s in symbols:
            self.symbol(s, air.words(s))

    def intend(self, entry, status=None, prior=None, occupied=None):
        self.intents.append((entry, status, prior, occupied))

    def generate(self):
        model = pm.Model(strict=True)
        lines = []
        self.gathered = 0
        for op, arg, data in self.commands + [(pm.OP_END, 0, 0)]:
            symbols = model.symbols
            status = model.execute(op, arg, data)
            if status is not None:
                data = status
            if model.symbols != symbols:
                self.gathered += model.last_count
            lines.append(pm.encode_command(op, arg, data))
        reports = model.reports
        self.check(reports)
        expect = [pm.encode_report(last, data) for last, data in reports] + [pm.END_OF_REPORTS]
        return "\n".join(lines) + "\n", "\n".join(expect) + "\n", len(reports) // 2

    def check(self, reports):
        if not self.intents:
            return
        decoded = [decode_report(word) for last, word in reports if not last]
        if len(decoded) != len(self.intents):
            raise AssertionError(f"{self.name}: {len(decoded)} reports, {len(self.intents)} intended")
        for index, (got, wanted) in enumerate(zip(decoded, self.intents)):
            for field, value, want in zip(("entry", "status", "prior", "occupied"), got, wanted):
                if want is not None and value != want:
                    raise AssertionError(f"{self.name}: report {index} {field} is {value}, intended {want}")

    def cycles(self):
        # pass 0 of every UE-symbol holds all grid banks, which stalls the ingest for about 12 cycles
        total = 12.0 * self.gathered
        for op, arg, _ in self.commands:
            if op == pm.OP_SAMPLE:
                total += self.slow
            elif op == pm.OP_SETTLE:
                total += arg + 20
            elif op == pm.OP_RING_LOAD:
                total += 268 * RING_RATIO
            elif op == pm.OP_CAPTURE:
                total += 74 * RING_RATIO
            elif op == pm.OP_LOAD_CAPTURE:
                total += 350 * RING_RATIO
            elif op in (pm.OP_CORE_RESET, pm.OP_SCAN_CORE_RESET):
                total += arg + 3
            elif op == pm.OP_RING_RESET:
                total += (arg + 3) * RING_RATIO
        return int(total)


def report_order(config, entries):
    ues = config.ues
    return sorted(entries, key=lambda e: (ues[e].s0 + 2 * ues[e].lc - 1, e))


def decode_report(word):
    return word & 7, (word >> 3) & 3, (word >> 6) & 1, (word >> 5) & 1


# cases

def directed():
    case = Case("directed", 101)
    config = make_list(
        [ue(0, 3, 0, 0, 2, 0, 2), ue(1, 7, 3, 0, 4, 1, 1), ue(2, 12, 6, 2, 2, 1, 3), ue(3, 20, 9, 4, 4, 2, 2),
         ue(4, 25, 2, 6, 2, 0, 0), ue(0, 3, 0, 6, 4, 3, 2), ue(2, 12, 4, 10, 2, 1, 1), ue(4, 25, 11, 4, 4, 2, 3)],
        [probe(3, 6), probe(7, 9), probe(12, 0), probe(20, 3), probe(25, 8)])
    air = Air(case.rng, 300)
    air.transmitters = [Transmitter(case.rng, entry, 2200, qpsk=e % 2 == 0) for e, entry in enumerate(config.ues)]

    case.resets()
    case.load(config)
    case.lead_in(air)
    for e in (0, 1, 3):
        case.sounding(e, sounding_words(case.rng, air.transmitters[e], 2200, 60))
    case.settle(FENCE)
    case.slot(air, range(14))
    for e in report_order(config, range(8)):
        case.intend(e, 0, int(e in (0, 1, 3)), 1)
    case.capture()

    for e in (0, 2, 5):
        case.sounding(e, sounding_words(case.rng, air.transmitters[e], 2200, 60))
    case.settle(FENCE)
    case.slot(air, range(14))
    for e in report_order(config, range(8)):
        case.intend(e, 0, int(e in (0, 1, 2, 3, 5)), 1)
    case.capture()

    # framing: words outside a symbol, an abandoned symbol and a symbol number above 13
    case.stray(air.words(7)[:20])
    case.symbol(3, air.words(3), stop=300)
    case.symbol(15, air.words(15))
    case.stray(air.words(9)[:5])
    case.capture()
    case.stray(air.words(9)[:240])
    case.capture()
    return case


def backpressure():
    case = Case("backpressure", 202, slow=2.0)
    config = make_list(
        [ue(0, 1, 2, 0, 4, 3, 2), ue(1, 4, 0, 0, 2, 1, 1), ue(1, 4, 6, 4, 2, 0, 2), ue(2, 9, 5, 2, 2, 1, 3),
         ue(3, 14, 1, 0, 4, 2, 0), ue(4, 22, 7, 2, 2, 0, 1), ue(4, 22, 10, 4, 2, 1, 2), ue(2, 9, 11, 0, 4, 1, 2)],
        [probe(1, 8), probe(4, 3), probe(9, 8), probe(14, 7), probe(22, 4)])
    air = Air(case.rng, 300)
    air.transmitters = transmitters(case.rng, config, 2000)

    case.resets()
    case.load(config)
    case.lead_in(air)
    for e in (0, 4, 7):
        case.sounding(e, sounding_words(case.rng, air.transmitters[e], 2000, 80))
    case.settle(FENCE)

    for rounds, priors in enumerate(((0, 2, 4, 6, 7), (0, 2, 3, 4, 5, 6, 7))):
        case.slot(air, [0])
        case.settle(DRAIN)
        case.slot(air, [1])
        for e in (2, 6) if rounds == 0 else (1, 3, 5):
            case.sounding(e, sounding_words(case.rng, air.transmitters[e], 2000, 80))
        case.slot(air, [2, 3] if rounds == 0 else [])
        case.settle(FENCE)
        case.slot(air, [4, 5, 6, 7] if rounds == 0 else [2, 3, 4, 5, 6, 7])
        for e in report_order(config, range(8)):
            case.intend(e, 0, int(e in priors))

    # with rpt_ready held, the first slot fills the FIFO and the sequencer waits at the end of symbol 3 of
    # the second. symbols 4 and 5 are then queued, and symbol 7 waits for the half of symbol 5.
    case.settle(DRAIN)
    case.hold_reports(600)
    case.slot(air, range(8))
    case.slot(air, [0, 1, 2, 3, 4, 5, 7])
    for e in report_order(config, range(8)) * 2:
        case.intend(e)
    case.capture()
    return case


def full_list():
    case = Case("full_list", 303)
    first = make_list(
        [ue(0, 2, 0, 0, 4, 0, 2), ue(0, 2, 4, 0, 4, 1, 1), ue(1, 6, 3, 0, 4, 2, 2), ue(2, 11, 0, 0, 4, 3, 3),
         ue(2, 11, 4, 0, 4, 0, 1), ue(2, 11, 8, 0, 4, 1, 2), ue(3, 19, 2, 0, 4, 2, 0), ue(3, 19, 7, 0, 4, 3, 2)],
        [probe(2, 8), probe(6, 9), probe(11, 10), probe(19, 11), probe(27, 5)])
    air = Air(case.rng, 300)
    air.transmitters = transmitters(case.rng, first, 1800)

    case.resets()
    case.load(first)
    case.slot(air, range(8))
    for e in range(8):
        case.intend(e, 0, 0)
    case.capture()

    # entries 5 and 6 fail the active rules, probe 3 is out of range and interlace 4 has no probe
    second = make_list(
        [ue(0, 2, 0, 0, 2, 1, 2), ue(1, 6, 3, 2, 4, 2, 2), ue(2, 11, 0, 4, 2, 0, 3), ue(3, 19, 2, 0, 4, 2, 0),
         ue(4, 27, 5, 2, 2, 1, 1), ue(1, 30, 1, 0, 2), ue(2, 11, 8, 11, 2), ue(4, 27, 9, 6, 4, 3, 2)],
        [probe(2, 8), probe(6, 9), probe(11, 10), probe(19, 12), probe(27, 2, valid=0)])
    case.load(second)
    air.transmitters = [Transmitter(case.rng, entry, 1800) for entry in second.ues if entry.active]
    case.slot(air, range(14))
    for e in report_order(second, (0, 1, 2, 3, 4, 7)):
        case.intend(e, 3 if e in (3, 4, 7) else 0, 0)
    case.capture()

    # the only entry starts one symbol too late for its length, so symbols 11 to 13 hold no UE-symbol
    third = make_list([UeEntry(), UeEntry(), ue(2, 11, 8, 11, 2)], second.probes)
    case.load(third)
    case.slot(air, [0, 11, 12, 13])
    case.capture()
    return case


def decisions():
    case = Case("decisions", 404)
    config = make_list(
        [ue(0, 5, 1, 0, 2, 0, 3), ue(1, 8, 4, 0, 2, 1, 0), ue(2, 13, 7, 0, 2, 0, 0), ue(3, 21, 10, 0, 2, 1, 0)],
        [probe(5, 7), probe(8, 10), probe(13, 1), probe(21, 4)])
    air = Air(case.rng, 300)
    silent = [Transmitter(case.rng, entry, 2500) for entry in config.ues]

    case.resets()
    case.load(config)

    # noise alone at two levels
    for level in (100, 800):
        air.noise = level
        case.slot(air, range(4))
        for e in range(4):
            case.intend(e, 2, 0)

    # silent entry 0 with a strong prior, entry 1 received, entry 3 sending only its DMRS, and other
    # transmitters on interlace 4
    case.settle(FENCE)
    case.sounding(0, sounding_words(case.rng, silent[0], 8000, 50))
    case.settle(FENCE)
    air.noise = 100
    air.transmitters = [Transmitter(case.rng, config.ues[1], 2500),
                        Transmitter(case.rng, config.ues[3], 2500, dmrs_only=True)]
    air.busy = {4: 1500}
    case.slot(air, range(4))
    for e, status, prior, occupied in ((0, 1, 1, 0), (1, 0, 0, 1), (2, 1, 0, 0), (3, 0, 0, 0)):
        case.intend(e, status, prior, occupied)

    # entry 2 alone on a noise band
    air.busy = {}
    air.transmitters = [Transmitter(case.rng, config.ues[2], 3000)]
    case.slot(air, range(4))
    for e, status, occupied in ((0, 1, 0), (1, 1, 0), (2, 0, 1), (3, 1, 0)):
        case.intend(e, status, None, occupied)

    # entry 1 at 0 dB a subcarrier, which lifts the in-band energy only slightly above the noise
    air.noise = 400
    air.transmitters = [Transmitter(case.rng, config.ues[1], 570)]
    case.slot(air, range(4))
    for e, status in ((0, 2), (1, 0), (2, 2), (3, 2)):
        case.intend(e, status)

    # entry 1 with its data just under and just over the occupancy threshold
    for symbols, occupied in zip(occupancy_edge(case.rng, config, 1, 2500, 300), (0, 1)):
        for s, words in enumerate(symbols):
            case.symbol(s, words)
        for e in range(4):
            case.intend(e, 0 if e == 1 else None, None, occupied if e == 1 else None)

    # all-zero symbols, then samples below the rounding step, with rpt_ready held so that their reports
    # fill the FIFO
    case.settle(DRAIN)
    case.hold_reports(600)
    zeros = [0] * pm.SUBCARRIERS
    for s in range(4):
        case.symbol(s, zeros)
    for e in range(4):
        case.intend(e, 2, None, 0)
    air.transmitters = []
    air.noise = 2.0
    for s in range(4):
        words = [pm.pack(tuple(max(-8, min(7, v)) for v in pm.unpack(word))) for word in air.words(s)]
        case.symbol(s, words)
    for e in range(4):
        case.intend(e, 2, None, 0)

    # the sequencer then waits at the end of the next zero slot, with symbols 0 and 1 of the last slot
    # queued behind it and symbol 2 waiting for its half. only symbol 1 carries energy, on interlace 4,
    # and it leaves every entry short of the band energy that would make it DTX.
    for s in range(4):
        case.symbol(s, zeros)
    air.noise = 0.0
    air.busy = {4: 640}
    case.symbol(0, zeros)
    case.symbol(1, air.words(1))
    case.symbol(2, zeros)
    case.symbol(3, zeros)
    air.busy = {}
    for e in range(8):
        case.intend(e % 4, 2, None, 0)
    case.capture()
    return case


def shared_shift():
    case = Case("shared_shift", 505)
    config = make_list(
        [ue(2, 5, 3, 0, 4, 1, 2), ue(2, 5, 3, 0, 4, 2, 2), ue(3, 9, 7, 0, 2, 0, 1), ue(3, 9, 7, 0, 2, 1, 1)],
        [probe(5, 9), probe(5, 9), probe(5, 9), probe(9, 1), probe(9, 1)])
    air = Air(case.rng, 300)
    transmitters = [Transmitter(case.rng, entry, 2200) for entry in config.ues]

    case.resets()
    case.load(config)
    case.lead_in(air)
    for e in (0, 1):
        case.sounding(e, sounding_words(case.rng, transmitters[e], 2200, 60))
    case.settle(FENCE)

    air.transmitters = [transmitters[0], transmitters[2]]
    case.slot(air, range(8))
    for e, status in ((2, 0), (3, 1), (0, 0), (1, 1)):
        case.intend(e, status)

    air.transmitters = [transmitters[1], transmitters[3]]
    case.slot(air, range(8))
    for e, status in ((2, 1), (3, 0), (0, 1), (1, 0)):
        case.intend(e, status)
    case.capture()
    return case


def srs_timing():
    case = Case("srs_timing", 606)
    first = make_list(
        [ue(0, 2, 5, 0, 2, 1, 2), ue(1, 10, 0, 0, 4, 0, 2), ue(2, 16, 8, 2, 2, 1, 1), ue(3, 23, 4, 0, 2, 0, 3),
         ue(4, 28, 9, 4, 2, 1, 2), ue(4, 28, 3, 0, 2, valid=0)],
        [probe(2, 11), probe(10, 6), probe(16, 2), probe(23, 10), probe(28, 0)])
    air = Air(case.rng, 300)
    transmitters = [Transmitter(case.rng, entry, 2000) for entry in first.ues]
    air.transmitters = transmitters[:5]

    def update(e, **options):
        return sounding_words(case.rng, transmitters[e], 2000, 60, **options)

    case.resets()
    case.load(first)
    case.lead_in(air)

    # repeated updates of entry 1, the second without some centres and with words to ignore
    case.sounding(1, update(1))
    stray = [(52, 0x1234), (63, 0x7fff7fff)]
    case.sounding(1, update(1, skip=(11, 26, 36, 37), extra=stray))
    case.sounding(2, update(2))
    case.sounding(3, update(3))
    case.sounding(5, update(5))
    case.settle(FENCE)

    # entry 0 opens without a prior and its update completes within the occasion
    case.slot(air, [0])
    case.settle(SETTLE)
    case.sounding(0, update(0, skip=(1, 21, 41)))
    case.slot(air, range(1, 8))
    for e, prior in ((0, 0), (3, 1), (2, 1), (1, 1), (4, 0)):
        case.intend(e, 0, prior)

    # entry 3 gets a pending prior and entry 2 an update in progress, then both are rewritten
    case.settle(SETTLE)
    case.sounding(3, update(3))
    words = update(2)
    case.sounding(2, words[:9], last=False)
    case.settle(FENCE)
    second = make_list(
        [first.ues[0], first.ues[1], ue(2, 16, 8, 2, 2, 1, 2), ue(3, 23, 4, 0, 2, 0, 1), first.ues[4]],
        first.probes)
    case.load(second)
    case.slot(air, [0])
    case.settle(SETTLE)
    case.sounding(2, words[9:])
    case.sounding(1, update(1))
    case.slot(air, [1])
    case.settle(FENCE)
    case.slot(air, range(2, 8))
    for e, prior in ((0, 1), (3, 0), (2, 0), (1, 1), (4, 0)):
        case.intend(e, 0, prior)

    case.settle(SETTLE)
    case.sounding(2, update(2))
    case.sounding(3, update(3))
    case.settle(FENCE)
    case.slot(air, range(8))
    for e, prior in ((0, 1), (3, 1), (2, 1), (1, 1), (4, 0)):
        case.intend(e, 0, prior)
    case.capture()

    # entry 4 has an update in progress, made only of words that the filter ignores, when the report
    # hold ends. the sequencer then applies a list that changes the entry while the words stream in.
    # symbol 4 stays out of the second slot, so that a single report waits when the hold ends and the list
    # is applied about ten cycles later, well within the 30 words.
    third = make_list(second.ues[:4] + (ue(4, 28, 2, 4, 2, 1, 2),), second.probes)
    ignored = [p for p in range(pm.PRBS) if p % 5 in (1, 2)] + list(range(51, 62))
    filler = [(p, int(case.rng.randint(1 << 62))) for p in ignored]
    case.sounding(4, filler[:1], last=False)
    case.settle(FENCE)
    case.hold_reports()
    case.slot(air, range(8))
    case.slot(air, [0, 1, 2, 3, 5, 6, 7])
    case.settle(FENCE)
    case.load(third)
    case.slot(air, [0])
    case.settle(FENCE)
    case.sounding(4, filler[1:])
    case.release_reports()
    case.settle(SETTLE)
    air.transmitters[4] = Transmitter(case.rng, third.ues[4], 2000)
    case.slot(air, range(1, 8))
    priors = ((0, 1), (3, 1), (2, 1), (1, 1), (4, 0))
    for e, prior in priors + priors[:4] + priors:
        case.intend(e, None, prior)
    case.capture()
    return case


def ring_update():
    case = Case("ring_update", 707)
    first = make_list(
        [ue(0, 4, 2, 0, 2, 0, 1), ue(1, 12, 5, 0, 4, 1, 2), ue(2, 18, 1, 2, 2, 1, 0), ue(3, 26, 6, 0, 2, 0, 3),
         ue(4, 7, 8, 4, 2, 1, 2), ue(0, 4, 9, 4, 2, 2, 1), ue(1, 12, 0, 6, 2, 0, 1), ue(3, 26, 11, 6, 2, 1, 2)],
        [probe(4, 5), probe(12, 8), probe(18, 7), probe(26, 3), probe(7, 0)])
    air = Air(case.rng, 300)
    air.transmitters = transmitters(case.rng, first, 2000)

    second_ues = list(first.ues)
    second_ues[2] = ue(2, 18, 1, 2, 2, 1, 3)
    second_ues[7] = ue(3, 26, 10, 6, 2, 1, 2)
    second = make_list(second_ues, first.probes[:4] + (probe(7, 11),), 72, 36, 112)
    third_ues = list(second_ues)
    third_ues[0] = ue(0, 4, 2, 0, 2, 0, 1, valid=0)
    third_ues[5] = ue(0, 4, 9, 2, 2, 3, 1)
    third = make_list(third_ues, second.probes, 64, 40, 128)

    case.resets()
    case.load(first)
    case.slot(air, [0])
    case.settle(SETTLE)
    case.slot(air, range(1, 4))
    case.load(second)
    case.slot(air, range(4, 9))
    for e in (0, 3, 2, 1, 4, 5):
        case.intend(e, 0)
    case.capture()

    # a second load while the first waits is ignored, and symbol 9 stays out so that entries 6 and 7
    # keep their occasions open
    case.load(third)
    case.capture()

    # entry 6 goes on with its open occasion after the update and entry 7 loses it
    air.transmitters[7] = Transmitter(case.rng, second.ues[7], 2000)
    case.slot(air, [0, 1, 2, 3, 4, 5, 7, 8, 9])
    for e in (0, 3, 2, 1, 4, 5, 6):
        case.intend(e)

    # a second capture while the first is still acknowledged is ignored, so the update that opens
    # between them does not show in the status
    case.load_capture(third)
    air.transmitters[5] = Transmitter(case.rng, third.ues[5], 2000)
    case.slot(air, range(6))
    for e in (3, 2, 5):
        case.intend(e)
    case.capture()
    return case


def reset_core():
    case = Case("reset_core", 808)
    config = make_list([ue(m % 5, 3 + m, m, 0, 2, m % 2, 2) for m in range(8)],
                       [probe(3, 11), probe(4, 11), probe(5, 11), probe(6, 11), probe(7, 11)])
    air = Air(case.rng, 300)
    air.transmitters = transmitters(case.rng, config, 1800)

    case.resets()
    case.load(config)
    case.lead_in(air)
    for e in (0, 3, 6):
        case.sounding(e, sounding_words(case.rng, air.transmitters[e], 1800, 60))
    case.settle(FENCE)
    case.slot(air, range(4))
    for e in range(8):
        case.intend(e, 0, int(e in (0, 3, 6)))

    # reports of the next stretch fill the FIFO and are cleared by the reset with the next symbol in flight
    case.settle(DRAIN)
    case.sounding(1, sounding_words(case.rng, air.transmitters[1], 1800, 60)[:7], last=False)
    case.settle(FENCE)
    case.slot(air, [0, 1, 2, 3, 0])
    case.settle(HOLD)
    case.add(pm.OP_CORE_RESET, 4)

    # an empty list after the reset, so the sounding word is discarded
    case.stray(air.words(2)[:1])
    case.sounding(1, sounding_words(case.rng, air.transmitters[1], 1800, 60)[:1])
    case.slot(air, [5])
    case.capture()

    # a reset right after the ring pulse, the update still applies at the next symbol 0
    case.load(config)
    case.add(pm.OP_CORE_RESET, 4)
    words = air.words(0)
    case.symbol(0, words, stop=1)
    case.sounding(2, sounding_words(case.rng, air.transmitters[2], 1800, 60)[:3])
    case.settle(FENCE)
    case.symbol(0, words, start=1)
    case.slot(air, range(1, 4))
    for e in range(8):
        case.intend(e, 0, 0)
    case.capture()

    # the first reset again in scan mode, where the reset port bypasses its synchronizer
    case.settle(DRAIN)
    case.slot(air, [0, 1, 2, 3, 0])
    case.settle(HOLD)
    case.add(pm.OP_SCAN_CORE_RESET, 4)
    case.stray(air.words(6)[:1])
    case.sounding(4, sounding_words(case.rng, air.transmitters[4], 1800, 60)[:1])
    case.capture()

    case.load(config)
    case.lead_in(air)
    for e in (2, 5):
        case.sounding(e, sounding_words(case.rng, air.transmitters[e], 1800, 60))
    case.settle(FENCE)
    case.slot(air, range(4))
    for e in range(8):
        case.intend(e, 0, int(e in (2, 5)))
    case.capture()
    return case


def reset_ring():
    case = Case("reset_ring", 909)
    first = make_list(
        [ue(0, 6, 1, 0, 2, 1, 2), ue(1, 13, 5, 0, 4, 2, 1), ue(2, 19, 9, 2, 2, 0, 2), ue(3, 24, 3, 4, 2, 1, 3),
         ue(4, 1, 7, 0, 4, 3, 0)],
        [probe(6, 10), probe(13, 11), probe(19, 4), probe(24, 8), probe(1, 2)])
    air = Air(case.rng, 300)
    air.transmitters = transmitters(case.rng, first, 2000)

    case.resets()
    case.load(first)
    case.slot(air, [0])
    case.settle(SETTLE)
    case.slot(air, [1, 2])

    # ring reset while samples flow, then a word on each core port in its first cycle
    case.add(pm.OP_RING_RESET, 4)
    words = sounding_words(case.rng, air.transmitters[4], 2000, 60)
    case.sounding(4, words[:5], last=False)
    case.slot(air, range(3, 8))
    for e in report_order(first, range(5)):
        case.intend(e, 0, 0)
    case.capture()

    second = make_list(first.ues[:3] + (ue(3, 24, 3, 0, 4, 1, 3), first.ues[4]), first.probes)
    case.load(second)
    case.sounding(4, words[5:])
    case.settle(FENCE)
    air.transmitters[3] = Transmitter(case.rng, second.ues[3], 2000)
    case.slot(air, range(8))
    for e in report_order(second, range(5)):
        case.intend(e, 0, int(e == 4))
    case.capture()
    return case


def reset_both():
    case = Case("reset_both", 1010)
    config = make_list(
        [ue(0, 9, 2, 0, 2, 0, 1), ue(1, 15, 6, 0, 2, 1, 2), ue(2, 21, 10, 0, 2, 0, 3), ue(3, 27, 0, 4, 2, 1, 0),
         ue(4, 0, 4, 4, 2, 0, 2), ue(2, 21, 3, 0, 4, 2, 1)],
        [probe(9, 8), probe(15, 1), probe(21, 7), probe(27, 6), probe(0, 9)])
    air = Air(case.rng, 300)
    air.transmitters = transmitters(case.rng, config, 2000)

    case.resets()
    case.load(config)
    case.lead_in(air)
    for e in (1, 5):
        case.sounding(e, sounding_words(case.rng, air.transmitters[e], 2000, 60))
    case.settle(FENCE)
    case.slot(air, range(4))
    for e in (0, 1, 2):
        case.intend(e, 0, int(e == 1))

    # both resets with occasions open and the estimator busy
    case.settle(DRAIN)
    case.slot(air, [4, 5])
    case.settle(HOLD)
    case.add(pm.OP_RING_RESET, 4)
    case.add(pm.OP_CORE_RESET, 4)
    case.symbol(0, air.words(0))
    case.sounding(5, sounding_words(case.rng, air.transmitters[5], 2000, 60))
    case.capture()

    case.load(config)
    case.settle(FENCE)
    case.slot(air, range(8))
    for e in report_order(config, range(6)):
        case.intend(e, 0, 0)
    case.capture()
    return case


def workload():
    case = Case("workload", 1111)
    ues = [ue(e % 5, 2 + 3 * e, (e // 5) * 6, 0, 4, e % 4, 2) for e in range(8)]
    probes = [probe(2 + 3 * m, 3) for m in range(5)]
    config = make_list(ues, probes)
    air = Air(case.rng, 300)
    air.transmitters = transmitters(case.rng, config, 1600)

    case.resets()
    case.load(config)
    case.lead_in(air)
    for e in range(8):
        case.sounding(e, sounding_words(case.rng, air.transmitters[e], 1600, 60))
    case.settle(FENCE)
    for rounds in range(2):
        case.slot(air, range(8))
        for e in range(8):
            case.intend(e, 0, 1)
    case.capture()
    return case


CASES = {case.__name__: case for case in (directed, backpressure, full_list, decisions, shared_shift, srs_timing,
                                          ring_update, reset_core, reset_ring, reset_both, workload)}

SUMMARIES = {
    "directed": "Eight UEs on all five interlaces with both code lengths over two slots, some with a sounding prior and "
                "some without, one report per occasion. Stray words, an abandoned symbol, symbol 15 and a saturated "
                "dropped-word counter follow.",
    "backpressure": "Eight UEs over two rounds of symbols 0 to 7 with sounding updates among the samples, run with "
                    "random valid and ready on all three ports. A report hold then fills the FIFO, so that two "
                    "symbols wait in the sequencer and a third waits for the half of the second.",
    "full_list": "Eight UEs and the probes of the four used interlaces (12 UE-symbols a symbol), then a list with "
                 "entries that fail the active rules, a probe out of range and a UE on an interlace without a "
                 "probe. A last list holds one entry that starts a symbol too late for its length.",
    "decisions": "A noise-only band at two levels, a silent UE with a strong prior, a UE that sends only its DMRS, "
                 "a received UE on a noise band at a high level and at 0 dB, a UE whose data lies just under and "
                 "just over the occupancy threshold, all-zero symbols and samples below the rounding step. Under a "
                 "report hold, a last slot is held in the sequencer's queue, in which only symbol 1 carries energy "
                 "and every entry ends just short of DTX.",
    "shared_shift": "Two pairs of UEs that differ only in cover code (lengths 4 and 2). One UE of each pair sends, "
                    "then the other.",
    "srs_timing": "An update that completes within its UE's occasion, a first occasion without a prior, repeated "
                  "updates of one entry with missing centres and ignored words, a list rewrite of an entry with a "
                  "pending prior and of one with an update in progress, and an update for an inactive entry. A "
                  "report hold then keeps a symbol 0 in the sequencer until the rest of an update streams in, so "
                  "that the list it applies changes the entry in mid-update.",
    "ring_update": "A list loaded in mid-traffic and applied at the next symbol 0, a second load ignored while the "
                   "first waits, an open occasion kept by an unchanged entry and lost by a changed one, and a load "
                   "and capture.",
    "reset_core": "A core reset with eight reports in the FIFO and the next symbol in the gather, a dropped word "
                  "and a sounding word in the first cycle after it, and a reset just after a ring load whose list "
                  "is then applied. The first reset is then repeated in scan mode, and a new list is loaded.",
    "reset_ring": "A ring reset while samples flow and a sounding update is in progress, with words on both core "
                  "ports in its first cycle, then a new list.",
    "reset_both": "Both resets at their minimum length at the start and again with occasions open, followed by a "
                  "new load of the list.",
    "workload": "Eight UEs on all five interlaces with all five probes, 13 UE-symbols in each of 16 symbols. The "
                "last capture holds 13 UE-symbols and a span of 288 cycles.",
}

README = """\
Test cases
==========

Each folder holds the stimulus and the expected reports of one testbench run. The folders and this file are
generated by the reference model and must not be edited. A change is made in ``model/gen_cases.py``, and the
cases are then generated again with::

    python3 model/gen_cases.py [NAME ...] [--out FOLDER]

``python3 model/pucch_model.py tests/cases/NAME`` replays a folder through the model and compares the result with
its files.

Files
-----

Both files are read with ``$readmemh``. ``stim.hex`` holds one command per line in 20 hex digits, with the opcode
in bits 79:76, the argument in bits 75:64 and the data in bits 63:0. ``expect.hex`` holds the report words in port
order, one per line in 17 hex digits with ``rpt_last`` in bit 64 and ``rpt_data`` in bits 63:0. A line of 17 F
digits ends the list.

==  ================  ==============================  ======================  ==============================================
op  command           argument                        data                    testbench action
==  ================  ==============================  ======================  ==============================================
0   end               0                               0                       wait for every expected report word, then
                                                                              finish
1   sample            [4] first, [3:0] symbol         sample word             queue the word on ``smp_``
2   sounding          [9] last, [8:6] entry,          sounding word           queue the word on ``srs_``
                      [5:0] PRB
3   ring word         word index 0 to 4               64 ring bits            ring image bits 64i+63 to 64i
4   ring load         0                               0                       shift the 266-bit image in over ``ring_si``,
                                                                              bit 0 first, then pulse ``ring_update``
5   settle            cycles                          0                       wait until both port queues are empty, then
                                                                              this many ``clk_core`` cycles
6   capture           0                               expected status word    pulse ``ring_capture``, wait 8 ``clk_ring``
                                                                              cycles, shift 64 bits out of ``ring_so`` and
                                                                              compare
7   status mask       0                               mask                    later captures compare only the bits set here
8   core reset        cycles                          0                       hold ``rst_core_n`` low for this many
                                                                              ``clk_core`` cycles
9   ring reset        cycles                          0                       hold ``rst_ring_n`` low for this many
                                                                              ``clk_ring`` cycles
10  report hold       0, or blocked cycles            0                       hold ``rpt_ready`` low from here on. 0 ends
                                                                              the hold, and any other value also ends it
                                                                              once ``smp_valid`` has waited that many
                                                                              ``clk_core`` cycles for ``smp_ready``
11  load and capture  0                               expected status word    shift the image in as for a ring load, pulse
                                                                              ``ring_capture``, ``ring_update`` 2
                                                                              ``clk_ring`` cycles later and
                                                                              ``ring_capture`` again 2 cycles after that,
                                                                              then shift the status out 8 cycles after the
                                                                              second capture and compare
12  scan core reset   cycles                          0                       as a core reset, with ``scan_mode`` raised 2
                                                                              ``clk_core`` cycles before ``rst_core_n``
                                                                              falls and lowered 4 cycles after it rises.
                                                                              ``smp_ready`` and ``srs_ready`` may rise at
                                                                              the first ``clk_core`` edge after the reset
==  ================  ==============================  ======================  ==============================================

Timing
------

The model is untimed, so every case is written to give the same reports and status words for any timing the
testbench chooses. Samples and sounding words between two settles can be interleaved in any way. A settle is
therefore placed wherever the order matters:

- between a sounding update and a symbol that opens an occasion of the same entry, in either order
- between sounding words and a symbol 0 that applies a waiting list
- between a symbol 0 and a later ring load
- before every capture, and after a ring reset before the next ring load or capture

Every case begins with a ring reset and a core reset, so the design can start from any state. Report words that
leave before the first core reset ends are not compared.

A scan core reset has the same effect on the model as a core reset, and every rule below for a core reset
applies to it as well.

A core reset always follows a settle, so no sample or sounding word is queued when it starts (ring loads, ring
resets and captures can stand between that settle and the reset). The testbench holds ``rpt_ready`` low from the
end of the settle before that one, or from the end of the previous core reset, until the reset ends. Every report
made earlier has had at least 1000 cycles to leave by then. Reports made in the stretch are still in the report
FIFO when the reset clears it, so they are not listed in ``expect.hex``.
Commands that follow a core reset directly are offered in the first cycle after it ends.

After a core reset the list is empty until a waiting update is applied at the next symbol 0, and that includes an
update whose ring load came before the reset. No ring reset meets an open update request.

A report hold does not end at a settle. While it lasts, the report FIFO fills, the sequencer waits at the next
symbol end with a report, and complete symbols stay in its queue, across a settle if need be. A list that waits for
such a symbol 0 is applied after the settle, so a case that does this gives the same result on either side of it.
Every hold ends before the next capture, core reset or end command.

The status of a load and capture is taken before its update request opens. The second capture falls while the first
is still acknowledged and is ignored.

Runs
----

==============  ==================================================================================================
run             contents
==============  ==================================================================================================
{rows}
==============  ==================================================================================================
"""


def readme():
    rows = []
    for name, summary in SUMMARIES.items():
        words = summary.split()
        lines = [""]
        for word in words:
            if lines[-1] and len(lines[-1]) + 1 + len(word) > 98:
                lines.append("")
            lines[-1] = f"{lines[-1]} {word}".strip()
        rows.append(f"{name:14s}  {lines[0]}")
        rows.extend(f"{'':14s}  {line}" for line in lines[1:])
    return README.replace("{rows}", "\n".join(rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(CASES))
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    arguments = parser.parse_args()

    total = 0
    for name in arguments.names:
        case = CASES[name]()
        try:
            stim, expect, reports = case.generate()
        except pm.Hazard as error:
            sys.exit(f"{name}: {error}")
        folder = arguments.out / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "stim.hex").write_text(stim)
        (folder / "expect.hex").write_text(expect)
        cycles = case.cycles()
        total += cycles
        print(f"{name:14s} {len(case.commands):6d} commands {reports:4d} reports  about {cycles:6d} cycles")
    print(f"{'total':14s} about {total} cycles")
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "README.rst").write_text(readme())


if __name__ == "__main__":
    main()
