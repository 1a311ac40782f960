import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases as gen
import pucch_model as pm

ROOT = Path(__file__).resolve().parent.parent


def spec_table(title):
    text = (ROOT / "doc" / "plan.rst").read_text()
    section = text[text.index(f"\n{title}\n"):]
    rows = []
    for line in section.splitlines()[3:]:
        if rows and not line.strip():
            break
        if re.fullmatch(r"\s*-?\d+(\s+-?\d+)+\s*", line):
            rows.append([int(v) for v in line.split()])
    return rows


def ready_model(config):
    model = pm.Model(strict=False)
    model.config = config
    return model


def zero_x12():
    return [(0, 0, 0, 0)] * pm.SUBCARRIERS


# rounding helpers

def test_rounding():
    assert pm.rnd(5, 1) == 3
    assert pm.rnd(-5, 1) == -2
    assert pm.rnd(-6, 2) == -1
    assert pm.rnd(7, 4) == 0
    assert pm.rnd(8, 4) == 1
    assert pm.rnd(-8, 4) == 0
    assert pm.rnd(-9, 4) == -1
    assert pm.sat(40000, 16) == 32767
    assert pm.sat(-40000, 16) == -32768
    assert pm.sat(-2048, 12) == -2048
    assert pm.usat(-1, 8) == 0
    assert pm.usat(300, 8) == 255
    assert pm.to12(32767) == 2047
    assert pm.to12(-32768) == -2048
    assert pm.to12(24) == 2
    assert pm.to12(-24) == -1
    assert pm.energy(300, -400) == 976
    assert pm.energy(-32768, -32768) == 8388608


# lanes

def test_lane_sum_of_known_sequence():
    # base sequence 0 has phases on the 45 degree points only, so every product is 90*90 + 90*90
    x12 = [pm.PHASOR[pm.phase(0, 0, 0, k)] * 2 for k in range(12)]
    assert pm.lane(x12, 0, 0, 0) == (759, 0, 759, 0)

    single = [(100, 0, 0, 0)] + [(0, 0, 0, 0)] * 11
    assert pm.lane(single, 0, 0, 0) == (-35, 35, 0, 0)

    model = ready_model(gen.make_list([], [pm.ProbeEntry(1, 0, 0)]))
    words = [0] * pm.SUBCARRIERS
    for k in range(12):
        c, s = pm.PHASOR[pm.phase(0, 0, 1, k)]
        words[12 * 5 + k] = pm.pack((16 * c, 16 * s, 0, 0))
    x12 = [tuple(pm.to12(v) for v in pm.unpack(word)) for word in words]
    sums = model.prb_sums(0, 0, 0, x12)

    # PRB index 1 steps the shift by 5, which leaves four products of 16200 and eight of 16218
    assert sums[1] == (760, 0, 0, 0)
    assert all(y == (0, 0, 0, 0) for n, y in enumerate(sums) if n != 1)


def test_phasor_table_matches_specification():
    rows = spec_table("Phasor table")
    table = {}
    for row in rows:
        for i in range(0, len(row), 3):
            table[row[i]] = (row[i + 1], row[i + 2])
    assert sorted(table) == list(range(24))
    assert all(pm.PHASOR[d] == table[d] for d in range(24))


def test_base_sequences_match_specification():
    rows = spec_table("Base sequences")
    assert [row[0] for row in rows] == list(range(30))
    assert [tuple(row[1:]) for row in rows] == list(pm.BASE_SEQUENCE)


# sounding filter

def flat(value):
    return pm.pack((value,) * 4)


def test_filter_on_short_word_list():
    config = gen.make_list([gen.ue(1, 0, 0, 0, 2), gen.ue(0, 0, 0, 0, 2)], [])
    model = ready_model(config)
    model.snd_bank[(1, 0, 3)] = (77, 77, 77, 77)
    words = [(0, 4), (1, 10), (2, 7), (3, 1000), (5, 20), (6, 30), (10, 1), (11, -6), (12, 3), (60, 999)]
    for index, (p, value) in enumerate(words):
        model.sounding(int(index == len(words) - 1), 0, p, flat(value))
    assert model.snd_bank[(1, 0, 0)] == (8,) * 4
    assert model.snd_bank[(1, 0, 1)] == (30,) * 4
    assert model.snd_bank[(1, 0, 2)] == (-2,) * 4
    assert model.snd_bank[(1, 0, 3)] == (77,) * 4
    assert model.pending[0] == 1 and model.update is None

    # the left value of PRB index 1 arrives while index 0 is still held and is kept for index 1
    words = [(0, 40), (4, 8), (5, 12), (6, 0)]
    for index, (p, value) in enumerate(words):
        model.sounding(int(index == len(words) - 1), 1, p, flat(value))
    assert model.snd_bank[(1, 1, 0)] == (40,) * 4
    assert model.snd_bank[(1, 1, 1)] == (8,) * 4


def test_update_for_inactive_entry_is_discarded():
    model = ready_model(gen.make_list([gen.ue(0, 0, 0, 12, 2)], []))
    model.sounding(0, 0, 0, flat(5))
    model.sounding(1, 0, 1, flat(5))
    assert model.snd_bank == {} and model.pending[0] == 0


# detector

def test_decision_branches():
    thresholds = (64, 40, 128)
    assert pm.decide(10 ** 6, 10 ** 6, (0, 0), 1000, 10 ** 6, True, 0, 2, *thresholds)[0] == 3
    assert pm.decide(2001, 100, (0, 0), 1000, 0, False, 0, 2, *thresholds)[0] == 0
    assert pm.decide(2000, 100, (0, 0), 1000, 0, False, 0, 2, *thresholds)[0] == 2

    # B = floor(Tocc * 10 * 79 / 256) = 6320 against 40 * max(2E, N) = 6320
    assert pm.decide(50, 0, (0, 0), 158, 2048, False, 1, 2, *thresholds)[0] == 1
    assert pm.decide(50, 0, (0, 0), 158, 2047, False, 1, 2, *thresholds)[0] == 2
    assert pm.decide(80, 0, (0, 0), 158, 2048, False, 1, 2, *thresholds)[0] == 2

    # occupancy: 1024 * 11 * |z|^2 against 128 * H * N
    assert pm.decide(4000, 1000, (100, 0), 1000, 0, False, 0, 2, *thresholds) == (0, 0, 1000)
    assert pm.decide(4000, 1000, (107, 0), 1000, 0, False, 0, 2, *thresholds) == (0, 1, 1000)
    assert pm.decide(100, 1000, (10 ** 4, 0), 1000, 0, False, 0, 2, *thresholds)[1] == 0


def test_zero_noise_floor():
    assert pm.decide(0, 0, (0, 0), 0, 0, False, 0, 2, 64, 40, 128)[2] == 88
    assert pm.decide(0, 0, (0, 0), 0, 0, False, 1, 4, 64, 40, 128)[2] == 160

    config = gen.make_list([gen.ue(1, 3, 0, 0, 4)], [pm.ProbeEntry(1, 3, 6)] * 5)
    model = ready_model(config)
    for s in range(8):
        model.sequence(s, [0] * pm.SUBCARRIERS)
    first = model.reports[0][1]
    assert (first >> 3) & 3 == 2
    assert first >> 16 == 0


# shared shift

def test_silent_ue_sharing_the_shift_is_not_detected():
    rng = np.random.RandomState(5)
    config = gen.make_list([gen.ue(2, 5, 3, 0, 4, 1), gen.ue(2, 5, 3, 0, 4, 2),
                            gen.ue(3, 9, 7, 0, 2, 0), gen.ue(3, 9, 7, 0, 2, 1)],
                           [pm.ProbeEntry(1, 5, 9)] * 3 + [pm.ProbeEntry(1, 9, 1)] * 2)
    air = gen.Air(rng, 200)
    air.transmitters = [gen.Transmitter(rng, config.ues[0], 2000), None,
                        None, gen.Transmitter(rng, config.ues[3], 2000)]
    model = ready_model(config)
    for s in range(8):
        model.sequence(s, air.words(s))
    statuses = {word & 7: (word >> 3) & 3 for last, word in model.reports if not last}
    assert statuses == {0: 0, 1: 1, 2: 1, 3: 0}


# ring and report commands

def test_load_and_capture_shows_the_status_before_the_update():
    config = gen.make_list([gen.ue(0, 3, 0, 0, 2)], [])
    image = config.image
    commands = [(pm.OP_RING_RESET, 4, 0), (pm.OP_CORE_RESET, 4, 0), (pm.OP_SETTLE, 64, 0)]
    commands += [(pm.OP_RING_WORD, i, (image >> (64 * i)) & pm.STATUS_ALL) for i in range(5)]
    commands += [(pm.OP_LOAD_CAPTURE, 0, 0), (pm.OP_SETTLE, 64, 0), (pm.OP_CAPTURE, 0, 0)]
    model, _, captures = pm.run(commands)
    assert [status >> 40 & 1 for status, _ in captures] == [0, 1]
    assert model.shadow == image


def test_report_hold_leaves_the_reports_alone():
    case = gen.decisions()
    commands = case.commands + [(pm.OP_END, 0, 0)]
    plain = [command for command in commands if command[0] != pm.OP_REPORT_HOLD]
    assert len(plain) < len(commands)
    assert pm.run(plain)[1:] == pm.run(commands)[1:]


def test_scan_core_reset_acts_as_a_core_reset():
    commands = gen.reset_core().commands + [(pm.OP_END, 0, 0)]
    plain = [(pm.OP_CORE_RESET if op == pm.OP_SCAN_CORE_RESET else op, arg, data) for op, arg, data in commands]
    assert plain != commands
    assert pm.run(plain)[1:] == pm.run(commands)[1:]


# cases

def test_case_regenerates_byte_for_byte():
    stim, expect, _ = gen.CASES["decisions"]().generate()
    folder = ROOT / "tests" / "cases" / "decisions"
    assert stim == (folder / "stim.hex").read_text()
    assert expect == (folder / "expect.hex").read_text()
    assert gen.readme() == (ROOT / "tests" / "cases" / "README.rst").read_text()


def test_cases_replay_through_the_model():
    folders = sorted(path for path in (ROOT / "tests" / "cases").iterdir() if path.is_dir())
    assert [path.name for path in folders] == sorted(gen.CASES)
    for folder in folders:
        assert pm.check_case(folder) == []
