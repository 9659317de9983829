"""Tests of the later revisions: the Parseval floor and FIRST_FAIL (revision 1), the
ID stepping (revision 2), the new mask set's stepping (revision 3) and the four
repairs of revision 4."""

import functools

import numpy as np
import pytest

import checker
import engines
import gen_cases

BASE = checker.BASE_REVISION
ECO = checker.ECO_REVISION
STEPPING = checker.STEPPING_REVISION
MASK_SET = checker.MASK_SET_REVISION
ALIGNMENT = checker.ALIGNMENT_REVISION
LATER = (ECO, STEPPING, MASK_SET, ALIGNMENT)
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


@functools.lru_cache(maxsize=None)
def built(name):
    """A case at SQ_WIDTH 16, built once. Tests must not change it."""
    return gen_cases.build(name, 16)


def frame_start(origin, order=(0, 1, 2, 3), spacing=100, latency=250):
    """Input sofs spacing cycles apart in the given slice order, and each slice's
    first cube write latency cycles after its own sof."""
    sofs = [None] * 4
    for position, k in enumerate(order):
        sofs[k] = origin + position * spacing
    return checker.FrameStart(sofs=tuple(sofs), writes=tuple(sof + latency for sof in sofs))


def counts(takes):
    return [[take.count for take in frame] for frame in takes]


def doppler_traffic(range_out, chirps):
    """Cube reads and Doppler outputs of one range frame's cube writes."""
    samples = checker.unpack(np.asarray(range_out)).reshape(4, chirps, 4, 256, 2)
    columns = engines.cube_columns(samples)
    doppler, clipped = engines.doppler_engine(columns)
    assert clipped == 0
    return checker.pack(columns), checker.pack(doppler)


def run_case(case, revision, schedule, **chirps_register):
    """Registers after a case's frames, with the slices taking them as the schedule says."""
    takes = checker.take_frames(schedule, revision, **chirps_register)
    model = checker.LockstepChecker(case.sq_width, revision=revision)
    for frame, chirps in enumerate(case.range_chirps):
        model.range_frame(chirps, case.range_in[frame], case.range_out[frame], takes[frame])
        for index, source in enumerate(case.doppler_sources):
            if source == frame:
                model.doppler_frame(case.doppler_in[index], case.doppler_out[index])
    return model.registers()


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

    # revision 1 and later pass the quiet frame, so the first failure is in the next one
    model = checker.LockstepChecker(16, revision=later)
    model.range_frame(16, frame_in, frame_out)
    assert model.registers()["FIRST_FAIL"] == 0

    case = gen_cases.build("parseval", 16)
    model.range_frame(16, case.range_in[0], case.range_out[0])
    assert model.registers()["FIRST_FAIL"] == 0x1_0003


# ID stepping

@pytest.mark.parametrize("revision, value", [(BASE, 0x4C534301), (ECO, 0x4C534301), (STEPPING, 0x4C534300),
                                             (MASK_SET, 0x4C534303), (ALIGNMENT, 0x4C534304)])
def test_id_by_revision(revision, value):
    assert checker.id_value(revision) == value
    assert checker.reset_registers(16, revision)["ID"] == value
    assert checker.LockstepChecker(16, revision=revision).registers()["ID"] == value
    assert (value >> 8).to_bytes(3, "big") == b"LSC"


@pytest.mark.parametrize("revision", [-1, 5])
def test_unknown_revision(revision):
    with pytest.raises(ValueError):
        checker.id_value(revision)
    with pytest.raises(ValueError):
        checker.reset_registers(16, revision)
    with pytest.raises(ValueError):
        checker.id_read_after_reset(revision, checker.RESET_CORE)


def test_id_tells_later_revisions_apart():
    # revisions 0 and 1 share their ID; every later one reads a value of its own
    assert checker.REVISIONS == (BASE, ECO, STEPPING, MASK_SET, ALIGNMENT)
    assert checker.id_value(BASE) == checker.id_value(ECO)
    later = [checker.id_value(revision) for revision in LATER]
    assert len(set(later)) == len(later)
    assert checker.id_value(MASK_SET) & 0xFF == 0x03
    assert checker.id_value(ALIGNMENT) & 0xFF == 0x04


@pytest.mark.parametrize("revision", [STEPPING, MASK_SET, ALIGNMENT])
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


def test_alignment_keeps_revision_3_on_ordinary_traffic():
    # every slice starts each frame in order and software writes CHIRPS between frames
    assert checker.register_map(ALIGNMENT) == checker.register_map(MASK_SET)
    case = built("chirps")
    registers = {}
    for revision in (MASK_SET, ALIGNMENT):
        registers[revision] = run_case(case, revision, [frame_start(0), frame_start(20000)],
                                       chirps=16, chirps_writes=[(15000, 32)])
    assert registers[ALIGNMENT]["ID"] == 0x4C534304
    assert {name: value for name, value in registers[ALIGNMENT].items() if name != "ID"} == \
        {name: value for name, value in registers[MASK_SET].items() if name != "ID"}
    assert registers[ALIGNMENT]["D_CHECKED"] == 2
    assert registers[ALIGNMENT]["FAULT_STATUS"] == 0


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


# Chirp count, loaded once per range frame (revision 4)

@pytest.mark.parametrize("write, before, after", [
    # CHIRPS written before every sof of the frame
    (15000, [32, 32, 16, 32], [32, 32, 32, 32]),
    # written after slice 2's sof and before slice 0's
    (20150, [32, 32, 16, 32], [16, 16, 16, 16]),
])
def test_count_of_a_frame_that_slice_2_starts(write, before, after):
    # slice 2's first cube write (20,250) comes before slice 0's sof (20,300)
    schedule = [frame_start(0), frame_start(20000, order=(2, 1, 3, 0))]
    for revision, expected in ((MASK_SET, before), (ALIGNMENT, after)):
        takes = checker.take_frames(schedule, revision, chirps=16, chirps_writes=[(write, 32)])
        assert counts(takes) == [[16] * 4, expected]
        assert all(take.paired for frame in takes for take in frame)


@pytest.mark.parametrize("lead, count", [(1, 16), (2, 32), (3, 32)])
def test_first_cube_write_after_the_first_sof(lead, count):
    # slice 2 starts the second frame, and its first cube write comes lead cycles after its sof
    second = checker.FrameStart(sofs=(20300, 20100, 20000, 20200), writes=(20550, 20350, 20000 + lead, 20450))
    takes = checker.take_frames([frame_start(0), second], ALIGNMENT, chirps=16, chirps_writes=[(15000, 32)])
    assert counts(takes) == [[16] * 4, [32, 32, count, 32]]
    assert checker.COUNT_DELAY == 2


def test_first_frame_after_reset_takes_chirps_at_its_first_sof():
    # CHIRPS is 32 through the reset and 16 from cycle 10, and slice 2 starts first
    schedule = [frame_start(100, order=(2, 1, 3, 0))]
    takes = {revision: counts(checker.take_frames(schedule, revision, chirps=32, chirps_writes=[(10, 16)]))
             for revision in (MASK_SET, ALIGNMENT)}
    assert takes[MASK_SET] == [[16, 16, 32, 16]]
    assert takes[ALIGNMENT] == [[16, 16, 16, 16]]


def test_early_slice_and_the_doppler_check():
    # frames of 16 and 32 chirps, and CHIRPS set to 32 before the second one starts
    case = built("chirps")
    schedule = [frame_start(0), frame_start(20000, order=(2, 1, 3, 0))]
    registers = {revision: run_case(case, revision, schedule, chirps=16, chirps_writes=[(15000, 32)])
                 for revision in (MASK_SET, ALIGNMENT)}

    # revision 3 ends slice 2's second frame after 16 chirps, so its groups fail
    old = registers[MASK_SET]
    assert [old[f"R{k}_FRAME_CHIRPS"] for k in range(4)] == [32, 32, 16, 32]
    assert old["FAULT_STATUS"] == (1 << checker.ENERGY_A) | (1 << checker.ENERGY_B)
    assert old["D_CHECKED"] == 2

    new = registers[ALIGNMENT]
    assert [new[f"R{k}_FRAME_CHIRPS"] for k in range(4)] == [32] * 4
    assert new["FAULT_STATUS"] == 0
    assert new["D_CHECKED"] == 2
    assert [new[f"R{k}_CRC_A"] for k in range(4)] == gen_cases.expectations(case)["exp_crc"][1][4:8]


def test_groups_that_fail_on_the_early_slice():
    case = built("chirps")
    schedule = [frame_start(0), frame_start(20000, order=(2, 1, 3, 0))]
    takes = checker.take_frames(schedule, MASK_SET, chirps=16, chirps_writes=[(15000, 32)])
    model = checker.LockstepChecker(16, revision=MASK_SET)
    for frame in range(2):
        model.range_frame(case.range_chirps[frame], case.range_in[frame], case.range_out[frame], takes[frame])
        result = model.doppler_frame(case.doppler_in[frame], case.doppler_out[frame])
    assert result.checked and result.chirps == 32
    assert list(np.flatnonzero(result.energy)) == list(range(2, 1024, 4))


# Frames after a core reset (revision 4)

RESET_SCHEDULE = [
    # slices 0 and 1 send their input sofs and first cube writes during the reset
    checker.FrameStart(sofs=(-400, -300, 100, 200), writes=(-150, -50, 350, 450)),
    frame_start(20000),
    frame_start(40000),
]


def test_reset_between_sofs_takes():
    old = checker.take_frames(RESET_SCHEDULE, MASK_SET, chirps=16)
    new = checker.take_frames(RESET_SCHEDULE, ALIGNMENT, chirps=16)
    assert counts(old) == [[0, 0, 16, 16], [16] * 4, [16] * 4]
    assert counts(new) == [[0] * 4, [16] * 4, [16] * 4]

    # the queues of slices 0 and 1 never see the first frame's sof
    for takes in (old, new):
        assert [take.paired for take in takes[0]] == [False, False, True, True]
        assert all(take.paired for frame in takes[1:] for take in frame)


def test_reset_between_sofs_and_the_doppler_check():
    case = built("workload")
    doppler = [doppler_traffic(case.range_out[frame], 16) for frame in range(3)]
    results = {}
    registers = {}
    for revision in (MASK_SET, ALIGNMENT):
        takes = checker.take_frames(RESET_SCHEDULE, revision, chirps=16)
        model = checker.LockstepChecker(16, revision=revision)
        results[revision] = []
        for frame in range(3):
            model.range_frame(16, case.range_in[frame], case.range_out[frame], takes[frame])
            results[revision].append(model.doppler_frame(*doppler[frame]))
        registers[revision] = model.registers()

    # up to revision 3 slices 2 and 3 stay a frame ahead, and every checked frame fails on them
    old = results[MASK_SET]
    assert [result.checked for result in old] == [False, True, True]
    for result in old[1:]:
        failing = np.flatnonzero(result.energy)
        assert set(failing % 4) == {2, 3}
        assert len(failing) > 400
    assert registers[MASK_SET]["FAULT_STATUS"] == (1 << checker.ENERGY_A) | (1 << checker.ENERGY_B)

    # revision 4 skips the first frame in every slice and checks the next two
    new = results[ALIGNMENT]
    assert [result.checked for result in new] == [False, True, True]
    assert not any(result.energy.any() for result in new)
    values = registers[ALIGNMENT]
    assert values["FAULT_STATUS"] == 0
    assert values["D_CHECKED"] == 2
    assert [values[f"R{k}_CHECKED"] for k in range(4)] == [32, 32, 48, 48]
    crc = gen_cases.expectations(case)["exp_crc"][1]
    assert [values[f"R{k}_CRC_A"] for k in range(4)] == crc[8:12]


def test_skipped_frame_leaves_the_slice_as_it_was():
    case = built("workload")
    rck = checker.RangeSlice(16, 6, ALIGNMENT)
    rck.frame(16, case.range_in[0][1], case.range_out[0][1])
    state = (rck.active_set, rck.crc, rck.frame_chirps, rck.banks[0].copy())

    result = rck.frame(16, case.range_in[1][1], case.range_out[1][1], take=checker.SliceFrame(0))
    assert not result.completed and result.bank is None
    assert len(result.parseval) == 16 and rck.checked == 32
    assert (rck.active_set, rck.crc, rck.frame_chirps) == state[:3]
    assert (rck.banks[0] == state[3]).all()


@pytest.mark.parametrize("late, first, later", [
    (1024, [16] * 4, [16] * 4),
    (1025, [0] * 4, [16] * 4),
    (3000, [0] * 4, [16] * 4),
])
def test_window_of_a_frame(late, first, later):
    # slice 3's sof comes late cycles after slice 0's, in the first frame and again in a later one
    def late_start(origin):
        return checker.FrameStart(sofs=(origin, origin + 50, origin + 100, origin + late),
                                  writes=(origin + 250, origin + 300, origin + 350, origin + late + 250))

    takes = checker.take_frames([late_start(0), frame_start(20000), late_start(40000)], ALIGNMENT, chirps=16)
    assert counts(takes) == [first, [16] * 4, later]


def test_count_register_after_reset():
    top = checker.ChirpCount(ALIGNMENT, chirps=64)
    assert top.count == 0
    top.core_edge({2}, 64)
    assert top.count == 64 and top.open
    for _ in range(checker.FRAME_WINDOW - 1):
        top.core_edge((), 128)
    assert top.count == 64 and top.open
    top.core_edge((), 128)
    assert top.count == 0 and not top.open and not top.aligned

    top.core_edge({0, 1}, 128)
    top.core_edge({2, 3}, 256)
    assert top.count == 128 and top.aligned and not top.open
    top.core_reset(256)
    assert top.count == 0 and not top.aligned

    old = checker.ChirpCount(MASK_SET, chirps=64)
    assert old.count == 64
    old.core_reset(32)
    assert old.count == 32
    old.core_edge({1, 2, 3}, 128)
    assert old.count == 32
    old.core_edge({0}, 128)
    assert old.count == 128


# Doppler window, one value a group (revision 4)

@pytest.mark.parametrize("old, new, straddled", [
    (8, 7, 15),
    (6, 9, 1),
    (24, 3, 27),
    (5, 30, 6),
])
def test_straddled_window(old, new, straddled):
    assert checker.straddled_window(old, new, MASK_SET) == straddled
    assert checker.straddled_window(old, new, ALIGNMENT) == old


def test_window_write_between_stages():
    # a write from 8 to 7 between the two shift stages of group 300 of a clean frame
    case = built("workload")
    write = checker.WindowWrite(group=300, value=7, between=True)
    results = {}
    for revision in (MASK_SET, ALIGNMENT):
        model = checker.LockstepChecker(16, doppler_window=8, revision=revision)
        model.range_frame(16, case.range_in[0], case.range_out[0])
        results[revision] = model.doppler_frame(case.doppler_in[0], case.doppler_out[0], window_write=write)
        assert model.dck.window == 7

    old, new = results[MASK_SET], results[ALIGNMENT]
    assert list(old.window[299:302]) == [8, 15, 7]
    assert list(new.window[299:302]) == [8, 8, 7]

    # the group's limit at a shift of 15 is tighter than its own rounding
    expected = old.chirps * old.energy_range[300]
    assert abs((int(old.energy_doppler[0][300]) << 8) - expected) > expected >> 15
    assert list(np.flatnonzero(old.energy)) == [300]
    assert old.energy[300] == checker.FAIL_A | checker.FAIL_B
    assert not new.energy.any()


def test_window_write_before_limits():
    case = built("workload")
    write = checker.WindowWrite(group=300, value=7)
    windows = {}
    for revision in (MASK_SET, ALIGNMENT):
        model = checker.LockstepChecker(16, doppler_window=8, revision=revision)
        model.range_frame(16, case.range_in[0], case.range_out[0])
        result = model.doppler_frame(case.doppler_in[0], case.doppler_out[0], window_write=write)
        windows[revision] = result.window
        assert not result.energy.any()
    assert (windows[MASK_SET] == windows[ALIGNMENT]).all()
    assert list(windows[ALIGNMENT][299:301]) == [8, 7]


def test_window_write_keeps_a_real_fault():
    # the cube case's altered group 150 still fails when a write straddles it
    case = built("cube")
    for revision in (MASK_SET, ALIGNMENT):
        model = checker.LockstepChecker(16, doppler_window=8, revision=revision)
        model.range_frame(16, case.range_in[0], case.range_out[0])
        write = checker.WindowWrite(group=150, value=7, between=True)
        result = model.doppler_frame(case.doppler_in[0], case.doppler_out[0], window_write=write)
        assert list(np.flatnonzero(result.energy)) == [150]
        assert result.energy[150] == checker.FAIL_A | checker.FAIL_B


# Parseval queue overflow (revision 4)

def overflow_run(revision, takes):
    """Slice verdicts of the workload's frames, with each frame taken as takes says."""
    case = built("workload")
    model = checker.LockstepChecker(16, revision=revision)
    verdicts = []
    for frame, take in enumerate(takes):
        results = model.range_frame(16, case.range_in[frame], case.range_out[frame], [take] * 4)
        verdicts.append([list(np.flatnonzero(result.parseval)) for result in results])
    return verdicts, model.registers()


def test_overflow_in_a_frame_without_verdicts():
    takes = [checker.SliceFrame(16), checker.SliceFrame(16, paired=False, overflows=(4,)),
             checker.SliceFrame(16)]
    old, old_registers = overflow_run(MASK_SET, takes)
    new, new_registers = overflow_run(ALIGNMENT, takes)

    # revision 3 fails chirp 0 of the next frame, which is correctly paired
    assert old == [[[]] * 4, [[]] * 4, [[0]] * 4]
    assert old_registers["FAULT_STATUS"] == 0xFF00
    assert old_registers["FIRST_FAIL"] == 0x1_0000

    assert new == [[[]] * 4, [[]] * 4, [[]] * 4]
    assert new_registers["FAULT_STATUS"] == 0
    assert new_registers["FIRST_FAIL"] == 0
    assert [new_registers[f"R{k}_CHECKED"] for k in range(4)] == [32] * 4


def test_overflow_after_the_last_verdict():
    takes = [checker.SliceFrame(16, overflows=(16,)), checker.SliceFrame(16)]
    old, _ = overflow_run(MASK_SET, takes)
    new, _ = overflow_run(ALIGNMENT, takes)
    assert old == [[[]] * 4, [[0]] * 4]
    assert new == [[[]] * 4, [[]] * 4]


@pytest.mark.parametrize("revision", [MASK_SET, ALIGNMENT])
def test_overflow_in_an_aligned_frame(revision):
    # only the next verdict of the same frame fails, in both revisions
    takes = [checker.SliceFrame(16, overflows=(0, 5)), checker.SliceFrame(16)]
    verdicts, registers = overflow_run(revision, takes)
    assert verdicts == [[[0, 5]] * 4, [[]] * 4]
    assert registers["FIRST_FAIL"] == 0x1_0000
