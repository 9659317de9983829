"""Tests of the later revisions: the Parseval floor and FIRST_FAIL (revision 1), the
ID stepping (revision 2) and the new mask set's stepping (revision 3)."""

import numpy as np
import pytest

import checker
import engines
import gen_cases

BASE = checker.BASE_REVISION
ECO = checker.ECO_REVISION
STEPPING = checker.STEPPING_REVISION
MASK_SET = checker.MASK_SET_REVISION
LATER = (ECO, STEPPING, MASK_SET)
FLOOR = checker.PARSEVAL_FLOOR


def quiet_frame(seed, chirps=16, amplitude=1):
    """Range input of uniform noise within +-amplitude LSB, and the engine's output."""
    rng = np.random.default_rng(seed)
    samples = rng.integers(-amplitude, amplitude + 1, size=(chirps, 4, 256, 2))
    spectrum, clipped = engines.range_engine(samples)
    assert clipped == 0
    return checker.pack(samples), checker.pack(spectrum)


def difference(energy_in, energy_out):
    return 4 * energy_out - energy_in


# Parseval floor

def test_default_is_base():
    model = checker.LockstepChecker(16)
    assert model.revision == BASE
    assert all(rck.revision == BASE for rck in model.slices)
    assert "FIRST_FAIL" not in model.registers()
    assert "FIRST_FAIL" not in checker.register_map()


def test_floor_value():
    assert FLOOR == 4096
    assert FLOOR < 1 << 24


@pytest.mark.parametrize("later", LATER)
@pytest.mark.parametrize("sign", [1, -1])
def test_chirps_at_the_floor(sign, later):
    # E_in near 64,000 gives a tolerance of about 1,000 at window 6, well under the floor
    energy_out = 17024 if sign > 0 else 16001
    pairs = []
    for offset in (-1, 0, 1):
        energy_in = 4 * energy_out - sign * (FLOOR + offset)
        pairs.append((energy_in, energy_out))
        assert abs(difference(energy_in, energy_out)) == FLOOR + offset
        assert energy_in >> 6 < FLOOR - 1

    energy_in, energy_out = np.array(pairs).T
    assert list(checker.parseval_fails(energy_in, energy_out, 6, later)) == [False, True, True]
    assert list(checker.parseval_fails(energy_in, energy_out, 6, BASE)) == [True, True, True]


def test_window_still_rules_above_the_floor():
    # at E_in = 2^20 the tolerance is 16,384, four times the floor
    energy_in = np.array([1 << 20, 1 << 20, (1 << 20) + 3])
    energy_out = np.array([(1 << 18) + 4096, (1 << 18) - 4096, (1 << 18) + 4097])
    assert list(np.abs(difference(energy_in, energy_out))) == [16384, 16384, 16385]
    for revision in checker.REVISIONS:
        assert list(checker.parseval_fails(energy_in, energy_out, 6, revision)) == [False, False, True]


def test_single_lsb_chirp():
    # one LSB in a silent chirp: every output rounds to 0, and |0 - 1| > 1 >> 6
    samples = np.zeros((1, 4, 256, 2), dtype=np.int64)
    samples[0, 2, 17, 0] = 1
    spectrum, _ = engines.range_engine(samples)
    assert not spectrum.any()
    in_words, out_words = checker.pack(samples), checker.pack(spectrum)

    for revision, verdict in ((BASE, checker.FAIL_A | checker.FAIL_B), *((later, 0) for later in LATER)):
        result = checker.RangeSlice(16, 6, revision).frame(1, in_words, out_words)
        assert list(result.energy_in[0]) == [1]
        assert list(result.energy_out[0]) == [0]
        assert list(result.parseval) == [verdict]


def test_near_silent_frame_fails_base_and_passes_eco():
    in_words, out_words = quiet_frame(seed=11)
    base_slice = checker.RangeSlice(16, 6, BASE)
    eco_slice = checker.RangeSlice(16, 6, ECO)
    base = base_slice.frame(16, in_words, out_words)
    eco = eco_slice.frame(16, in_words, out_words)

    # LSB noise: E_in about 1,365, tolerance about 21, and 4 E_out - E_in a few hundred
    energy_in, energy_out = base.energy_in[0], base.energy_out[0]
    spread = np.abs(difference(energy_in, energy_out))
    assert (energy_in > 1200).all() and (energy_in < 1500).all()
    assert (spread > energy_in >> 6).all()
    assert spread.max() < FLOOR // 4

    assert (base.parseval == checker.FAIL_A | checker.FAIL_B).all()
    assert base_slice.faults == (1 << checker.PARSEVAL_A) | (1 << checker.PARSEVAL_B)
    assert not eco.parseval.any()
    assert eco_slice.faults == 0


@pytest.mark.parametrize("amplitude", [2, 4, 8, 16])
def test_quiet_frames_pass_eco(amplitude):
    in_words, out_words = quiet_frame(seed=20 + amplitude, amplitude=amplitude)
    result = checker.RangeSlice(16, 6, ECO).frame(16, in_words, out_words)
    assert not result.parseval.any()


def test_case_corruption_fails_in_both():
    case = gen_cases.build("parseval", 16)
    verdicts = {}
    for revision in (BASE, ECO):
        model = checker.LockstepChecker(16, revision=revision)
        results = model.range_frame(16, case.range_in[0], case.range_out[0])
        verdicts[revision] = np.stack([result.parseval for result in results])
        assert model.fault_status == 0xFF00

    assert (verdicts[BASE] == verdicts[ECO]).all()
    for k in range(4):
        assert list(np.flatnonzero(verdicts[ECO][k])) == [gen_cases.parseval_chirp(k)]

    # the smallest difference that the corruption makes is far above the floor
    model = checker.LockstepChecker(16, revision=ECO)
    results = model.range_frame(16, case.range_in[0], case.range_out[0])
    for k, result in enumerate(results):
        chirp = gen_cases.parseval_chirp(k)
        assert abs(difference(result.energy_in[0][chirp], result.energy_out[0][chirp])) > 1000 * FLOOR


def test_wrong_scale_fails_in_both():
    rng = np.random.default_rng(3)
    samples = engines.range_input(rng, engines.make_scene(rng, 16), 16)
    spectrum, _ = engines.range_engine(samples)
    doubled = spectrum[1] * 2
    for revision in (BASE, ECO):
        result = checker.RangeSlice(16, 6, revision).frame(16, checker.pack(samples[1]), checker.pack(doubled))
        assert (result.parseval == checker.FAIL_A | checker.FAIL_B).all()


# FIRST_FAIL

@pytest.mark.parametrize("later", LATER)
def test_first_fail_reset_value_and_map(later):
    assert checker.register_map(later)["FIRST_FAIL"] == 0x024
    assert 0x024 not in checker.REGISTERS.values()
    assert checker.reset_registers(16, later)["FIRST_FAIL"] == 0
    assert checker.FirstFail().word == 0


def test_first_failure_is_held():
    register = checker.FirstFail()
    register.core_edge()
    register.core_edge([(2, 5)])
    assert register.word == 0x1_2005
    register.core_edge([(0, 9)])
    register.core_edge([(1, 6), (3, 6)])
    assert register.word == 0x1_2005


def test_clear():
    register = checker.FirstFail()
    register.core_edge([(3, 1023)])
    assert register.word == 0x1_33FF
    register.core_edge(clear=True)
    assert register.word == 0
    register.core_edge([(1, 40)])
    assert register.word == 0x1_1028


def test_new_failure_wins_over_clear():
    register = checker.FirstFail()
    register.core_edge([(0, 2)])
    register.core_edge([(2, 7)], clear=True)
    assert register.word == 0x1_2007


def test_lowest_slice_wins():
    register = checker.FirstFail()
    register.core_edge([(3, 4), (1, 9), (2, 4)])
    assert register.word == 0x1_1009


@pytest.mark.parametrize("data, strobes, clears", [
    (0x0001_0000, 0b0100, True),
    (0x0001_0000, 0b1011, False),
    (0x0000_FFFF, 0b1111, False),
    (0xFFFE_FFFF, 0b1111, False),
])
def test_clear_write(data, strobes, clears):
    assert checker.FirstFail.write_clears(data, strobes) == clears


def test_core_reset_alone():
    register = checker.FirstFail()
    register.core_edge([(2, 5)])
    register.core_reset()
    assert register.word == 0
    register.core_edge([(3, 0)])
    assert register.word == 0x1_3000


def test_cfg_reset_alone():
    register = checker.FirstFail()
    register.core_edge([(2, 5)])
    register.cfg_reset()
    assert register.word == 0x1_2005
    register.core_edge([(0, 1)])
    assert register.word == 0x1_2005


def test_checker_reports_first_failure():
    case = gen_cases.build("parseval", 16)
    model = checker.LockstepChecker(16, revision=ECO)
    model.range_frame(16, case.range_in[0], case.range_out[0])

    # slice k fails chirp 3 + k, so slice 0's chirp 3 comes first
    assert model.registers()["FIRST_FAIL"] == 0x1_0003
    assert checker.LockstepChecker(16).registers().keys() == checker.REGISTERS.keys()


@pytest.mark.parametrize("later", LATER)
def test_checker_first_failure_across_frames(later):
    in_words, out_words = quiet_frame(seed=5)
    frame_in = [in_words] * 4
    frame_out = [out_words] * 4

    # revisions 1 to 3 pass the quiet frame, so the first failure is in the next one
    model = checker.LockstepChecker(16, revision=later)
    model.range_frame(16, frame_in, frame_out)
    assert model.registers()["FIRST_FAIL"] == 0

    case = gen_cases.build("parseval", 16)
    model.range_frame(16, case.range_in[0], case.range_out[0])
    assert model.registers()["FIRST_FAIL"] == 0x1_0003


# ID stepping

@pytest.mark.parametrize("revision, value", [(BASE, 0x4C534301), (ECO, 0x4C534301), (STEPPING, 0x4C534300),
                                             (MASK_SET, 0x4C534303)])
def test_id_by_revision(revision, value):
    assert checker.id_value(revision) == value
    assert checker.reset_registers(16, revision)["ID"] == value
    assert checker.LockstepChecker(16, revision=revision).registers()["ID"] == value
    assert (value >> 8).to_bytes(3, "big") == b"LSC"


@pytest.mark.parametrize("revision", [-1, 4])
def test_unknown_revision(revision):
    with pytest.raises(ValueError):
        checker.id_value(revision)
    with pytest.raises(ValueError):
        checker.reset_registers(16, revision)
    with pytest.raises(ValueError):
        checker.id_read_after_reset(revision, checker.RESET_CORE)


def test_id_tells_later_revisions_apart():
    # revisions 0 and 1 share their ID; every later one reads a value of its own
    assert checker.REVISIONS == (BASE, ECO, STEPPING, MASK_SET)
    assert checker.id_value(BASE) == checker.id_value(ECO)
    later = [checker.id_value(revision) for revision in LATER]
    assert len(set(later)) == len(later)
    assert checker.id_value(MASK_SET) & 0xFF == 0x03


@pytest.mark.parametrize("revision", [STEPPING, MASK_SET])
def test_later_revisions_keep_revision_1(revision):
    assert checker.register_map(revision) == checker.register_map(ECO)
    eco_values = checker.reset_registers(16, ECO)
    later_values = checker.reset_registers(16, revision)
    assert {name for name in eco_values if eco_values[name] != later_values[name]} == {"ID"}

    # the floor: one below it passes, at it fails
    energy_out = np.array([17024, 17024])
    energy_in = 4 * energy_out - np.array([FLOOR - 1, FLOOR])
    assert list(checker.parseval_fails(energy_in, energy_out, 6, revision)) == [False, True]

    in_words, out_words = quiet_frame(seed=11)
    assert not checker.RangeSlice(16, 6, revision).frame(16, in_words, out_words).parseval.any()

    case = gen_cases.build("parseval", 16)
    registers = {}
    for each in (ECO, revision):
        model = checker.LockstepChecker(16, revision=each)
        model.range_frame(16, case.range_in[0], case.range_out[0])
        registers[each] = model.registers()
    assert registers[revision]["FIRST_FAIL"] == 0x1_0003
    assert {name: value for name, value in registers[revision].items() if name != "ID"} == \
        {name: value for name, value in registers[ECO].items() if name != "ID"}


def test_mask_set_keeps_revision_2():
    # revision 3 differs from revision 2 in its ID alone
    assert checker.register_map(MASK_SET) == checker.register_map(STEPPING)
    stepping_values = checker.reset_registers(16, STEPPING)
    mask_set_values = checker.reset_registers(16, MASK_SET)
    assert {name for name in stepping_values if stepping_values[name] != mask_set_values[name]} == {"ID"}

    in_words, out_words = quiet_frame(seed=5)
    case = gen_cases.build("parseval", 16)
    registers = {}
    for revision in (STEPPING, MASK_SET):
        model = checker.LockstepChecker(16, revision=revision)
        model.range_frame(16, [in_words] * 4, [out_words] * 4)
        model.range_frame(16, case.range_in[0], case.range_out[0])
        registers[revision] = model.registers()
    assert registers[MASK_SET]["ID"] == 0x4C534303
    assert registers[MASK_SET]["FIRST_FAIL"] == 0x1_0003
    assert {name: value for name, value in registers[MASK_SET].items() if name != "ID"} == \
        {name: value for name, value in registers[STEPPING].items() if name != "ID"}


# ID read in the first cfg_clk cycle after each reset, as the minreset run reads it

@pytest.mark.parametrize("revision", checker.REVISIONS)
@pytest.mark.parametrize("reset, extra", [(checker.RESET_CORE, (0, 0)),
                                          (checker.RESET_CFG, (0, checker.CFG_RELEASE_CYCLES)),
                                          (checker.RESET_BOTH, (0, checker.CFG_RELEASE_CYCLES))])
def test_id_read_after_reset(revision, reset, extra):
    answer = checker.id_read_after_reset(revision, reset)
    assert answer.value == checker.id_value(revision)
    assert answer.response == checker.RESP_OKAY
    assert answer.extra_cycles == extra


def test_id_read_after_reset_of_revision_3():
    answers = {reset: checker.id_read_after_reset(MASK_SET, reset) for reset in checker.RESETS}
    assert {answer.value for answer in answers.values()} == {0x4C534303}
    assert checker.CFG_RELEASE_CYCLES == 4


def test_unknown_reset():
    with pytest.raises(ValueError):
        checker.id_read_after_reset(MASK_SET, "dsp")
