"""Tests of the reference model and of the committed case files."""

import filecmp
import zlib

import numpy as np
import pytest

import checker
import engines
import gen_cases

CASES = gen_cases.CASES_DIRECTORY


def load(name, stem):
    return gen_cases.read_hex(CASES / name / f"{stem}.hex")


def clean_frames(seed, chirps):
    rng = np.random.default_rng(seed)
    samples = engines.range_input(rng, engines.make_scene(rng, chirps), chirps)
    spectrum, clipped = engines.range_engine(samples)
    assert clipped == 0
    columns = engines.cube_columns(spectrum)
    doppler, clipped = engines.doppler_engine(columns)
    assert clipped == 0
    in_words = [checker.pack(samples[k]) for k in range(engines.SLICES)]
    out_words = [checker.pack(spectrum[k]) for k in range(engines.SLICES)]
    return in_words, out_words, checker.pack(columns), checker.pack(doppler)


# Building blocks

def test_crc_matches_zlib():
    rng = np.random.default_rng(1)
    for length in (0, 1, 7, 512):
        words = rng.integers(0, 2 ** 63, size=length, dtype=np.uint64) * np.uint64(2) + np.uint64(1)
        assert checker.crc32(words) == zlib.crc32(words.astype("<u8").tobytes())


def test_crc_of_case_frame_matches_zlib():
    words = np.array(load("workload", "r2_out")[:16 * 512], dtype=np.uint64)
    assert checker.crc32(words) == zlib.crc32(words.astype("<u8").tobytes())
    assert checker.crc32(words) == load("workload", "exp_crc")[2]


def test_beat_layout():
    chirp = np.zeros((1, 4, 256, 2), dtype=np.int64)
    for channel in range(4):
        chirp[0, channel, :, 0] = channel * 256 + np.arange(256)
        chirp[0, channel, :, 1] = -(channel * 256 + np.arange(256))
    fields = checker.unpack(checker.pack(chirp))
    for beat in (0, 1, 127, 128, 300, 511):
        channel, pair = divmod(beat, 128)
        first = channel * 256 + 2 * pair
        assert list(fields[beat]) == [first, -first, first + 1, -(first + 1)]


def test_squarer_truncation():
    values = np.array([-1, 15, 16, -17, -32768, 32767])
    assert list(checker.squares(values, 12)) == [1, 0, 1, 4, 2048 ** 2, 2047 ** 2]
    assert list(checker.squares(values, 16)) == [v * v for v in values]


def test_parseval_window_is_exclusive():
    energy_in = np.array([6400, 6400, 6400, 6400])
    energy_out = np.array([1625, 1626, 1575, 1574])
    assert list(checker.parseval_fails(energy_in, energy_out, 6)) == [False, True, False, True]


def test_doppler_window_is_exclusive():
    # N * E_rng = 512 gives a window of 256 at shift 1
    energy_doppler = np.array([1, 1, 3, 4])
    energy_range = np.array([128, 129, 128, 128])
    fails = checker.doppler_fails(energy_doppler, energy_range, 4, 1)
    assert list(fails) == [False, True, False, True]


def test_compare_ignores_data_while_not_valid():
    cycles = 6
    side_a = checker.Side(valid=np.array([1, 1, 0, 0, 1, 1]), sof=np.zeros(cycles, int),
                          soc=np.zeros(cycles, int), data=np.arange(cycles, dtype=np.uint64))
    side_b = checker.Side(valid=side_a.valid.copy(), sof=side_a.sof.copy(),
                          soc=side_a.soc.copy(), data=side_a.data.copy())
    side_b.data[2] ^= np.uint64(1)
    assert not checker.compare(side_a, side_b).any()

    side_b.data[4] ^= np.uint64(1 << 63)
    side_b.soc[3] = 1
    assert list(np.flatnonzero(checker.compare(side_a, side_b))) == [3, 4]


def test_signature_rule():
    chirps = 16
    columns = np.zeros((checker.COLUMNS, chirps, 2), dtype=np.int64)
    columns[0, 0] = (1, 0)
    columns[checker.COLUMNS - 1, 1] = (0x1234, 0x00F0)
    columns[checker.COLUMNS - 2, 2] = (-1, 0)
    signature = checker.signatures(checker.pack(columns), chirps)

    # 4095 rotations of bit 0 leave it at bit 15
    assert signature[0] == 0x8000
    assert signature[1] == 0x1234 ^ 0x00F0
    assert signature[2] == 0xFFFF
    assert not signature[3:].any()

    words = checker.log_words(signature)
    assert words[0] == 0x8000 | ((0x1234 ^ 0x00F0) << 16) | (0xFFFF << 32)
    assert not words[4:].any()


def test_read_sq_width(tmp_path, capsys):
    package = tmp_path / "lsc_pkg.sv"
    package.write_text("package lsc_pkg;\n  parameter int SQ_WIDTH = 13;\nendpackage\n")
    assert checker.read_sq_width(package) == 13

    assert checker.read_sq_width(tmp_path / "missing.sv") == 16
    assert "using SQ_WIDTH = 16" in capsys.readouterr().err

    package.write_text("parameter int SQ_WIDTH = 20;\n")
    with pytest.raises(ValueError):
        checker.read_sq_width(package)


def test_reset_registers():
    values = checker.reset_registers(12)
    assert values["ID"] == 0x4C534301
    assert values["CHIRPS"] == 256
    assert values["WINDOW"] == 0x0202
    assert values["DEADLINE"] == 0xFFFFFF
    assert values["R3_CRC_B"] == 0xFFFFFFFF
    assert values["D_CRC_A"] == 0xFFFFFFFF
    assert checker.reset_registers(16)["WINDOW"] == 0x0606
    assert set(values) == set(checker.REGISTERS)
    assert checker.REGISTERS["R2_CHECKED"] == 0x128


# Clean scenes

@pytest.mark.parametrize("sq_width", [12, 16])
@pytest.mark.parametrize("chirps", [16, 32])
def test_clean_scene_passes(sq_width, chirps):
    in_words, out_words, cube, doppler = clean_frames(100 + chirps, chirps)
    model = checker.LockstepChecker(sq_width)
    results = model.range_frame(chirps, in_words, out_words)
    frame = model.doppler_frame(cube, doppler)

    assert all(not result.parseval.any() for result in results)
    assert frame.checked and frame.chirps == chirps
    assert not frame.energy.any()
    assert model.fault_status == 0
    assert model.registers()["D_CHECKED"] == 1


def test_doppler_frame_without_ready_set_is_not_checked():
    in_words, out_words, cube, doppler = clean_frames(7, 16)
    model = checker.LockstepChecker(16)
    frame = model.doppler_frame(cube, doppler)
    assert not frame.checked
    assert model.registers()["D_CHECKED"] == 0
    assert model.dck.crc[0] == checker.crc32(cube)


# Checks that must fail

def test_wrong_range_scale_fails_parseval():
    in_words, out_words, cube, doppler = clean_frames(3, 16)
    samples = checker.unpack(out_words[1]) * 2
    out_words[1] = checker.pack(samples.reshape(-1, 2))
    model = checker.LockstepChecker(16)
    results = model.range_frame(16, in_words, out_words)
    assert (results[1].parseval == checker.FAIL_A | checker.FAIL_B).all()
    assert not results[0].parseval.any()
    assert model.fault_status == (1 << 9) | (1 << 13)


def test_wrong_doppler_scale_fails_energy():
    in_words, out_words, cube, doppler = clean_frames(4, 16)
    halved = checker.unpack(doppler) >> 1
    model = checker.LockstepChecker(12)
    model.range_frame(16, in_words, out_words)
    frame = model.doppler_frame(cube, checker.pack(halved.reshape(-1, 2)))
    assert (frame.energy == checker.FAIL_A | checker.FAIL_B).all()


def test_copy_b_bit_flip():
    in_words, out_words, cube, doppler = clean_frames(5, 16)
    model = checker.LockstepChecker(16)
    model.range_frame(16, in_words, out_words)

    flipped = cube.copy()
    flipped[1000] ^= np.uint64(1 << 40)
    frame = model.doppler_frame(cube, doppler, in_b=flipped)
    assert frame.mismatch
    assert frame.crc[0] != frame.crc[1]
    assert not frame.energy.any()
    assert model.fault_status == 1 << checker.MISMATCH_DCK


# Committed case files

def test_case_files_match_generator(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    for name in gen_cases.SPECS:
        expected = sorted(path.name for path in (tmp_path / name).iterdir())
        committed = sorted(path.name for path in (CASES / name).iterdir())
        assert committed == expected, name
        match, mismatch, errors = filecmp.cmpfiles(CASES / name, tmp_path / name, expected, shallow=False)
        assert not mismatch and not errors, f"{name}: stale {mismatch + errors}"


@pytest.mark.parametrize("name", list(gen_cases.SPECS))
def test_case_expectations_from_files(name):
    params = load(name, "params")
    frames, doppler_frames = params[0], params[1]
    chirps = params[2:2 + frames]
    sources = params[2 + frames:2 + frames + doppler_frames]
    checked = params[2 + frames + doppler_frames:2 + frames + 2 * doppler_frames]
    sq_width = params[-1]
    assert len(params) == 3 + frames + 2 * doppler_frames

    # split the stimulus into frames
    range_in, range_out = [[] for _ in chirps], [[] for _ in chirps]
    for k in range(engines.SLICES):
        words_in = np.array(load(name, f"r{k}_in"), dtype=np.uint64)
        words_out = np.array(load(name, f"r{k}_out"), dtype=np.uint64)
        bounds = np.cumsum([0] + [n * 512 for n in chirps])
        assert len(words_in) == len(words_out) == bounds[-1]
        for f in range(frames):
            range_in[f].append(words_in[bounds[f]:bounds[f + 1]])
            range_out[f].append(words_out[bounds[f]:bounds[f + 1]])

    doppler_in = np.array(load(name, "d_in"), dtype=np.uint64)
    doppler_out = np.array(load(name, "d_out"), dtype=np.uint64)
    bounds = np.cumsum([0] + [chirps[s] // 2 * checker.COLUMNS for s in sources])
    assert len(doppler_in) == len(doppler_out) == bounds[-1]

    case = gen_cases.Case(name=name, sq_width=sq_width, range_chirps=chirps, doppler_sources=sources,
                          range_in=range_in, range_out=range_out,
                          doppler_in=[doppler_in[bounds[d]:bounds[d + 1]] for d in range(doppler_frames)],
                          doppler_out=[doppler_out[bounds[d]:bounds[d + 1]] for d in range(doppler_frames)])
    gen_cases.run_checker(case)

    assert [int(result.checked) for result in case.doppler_results] == checked
    for stem, (width, words) in gen_cases.expectations(case).items():
        assert [int(word) for word in words] == load(name, stem), stem


def test_doppler_input_is_the_cube():
    params = load("chirps", "params")
    doppler_in = load("chirps", "d_in")
    range_out = [load("chirps", f"r{k}_out") for k in range(4)]

    # frame 1 has 32 chirps, so a column is 16 beats
    first = 4096 * 8
    for range_bin, channel, chirp in [(0, 0, 0), (37, 9, 5), (255, 15, 31), (128, 6, 18)]:
        k, local = divmod(channel, 4)
        beat = 16 * 512 + chirp * 512 + local * 128 + range_bin // 2
        lane = range_bin % 2
        written = (range_out[k][beat] >> (32 * lane)) & 0xFFFFFFFF

        column = range_bin * 16 + channel
        read = doppler_in[first + column * 16 + chirp // 2]
        assert (read >> (32 * (chirp % 2))) & 0xFFFFFFFF == written
    assert params[2:4] == [16, 32]


def test_parseval_case_fails_only_at_corrupted_chirps():
    verdicts = load("parseval", "exp_parseval")
    failing = {index: value for index, value in enumerate(verdicts) if value}
    assert failing == {16 * k + 3 + k: 3 for k in range(4)}

    # the cube holds the same corrupted chirp that the bank summed, so the Doppler check passes
    assert not any(load("parseval", "exp_energy"))
    assert load("parseval", "exp_status") == [0xFF00]


def test_cube_case_fails_only_at_altered_group():
    energy = load("cube", "exp_energy")
    assert {index: value for index, value in enumerate(energy) if value} == {37 * 4 + 2: 3}
    assert not any(load("cube", "exp_parseval"))
    assert load("cube", "exp_status") == [0x30000]

    # exactly one cube read differs from the cube write
    doppler_in = load("cube", "d_in")
    cube = np.array([load("cube", f"r{k}_out") for k in range(4)], dtype=np.uint64)
    samples = checker.unpack(cube).reshape(4, 16, 4, 256, 2)
    columns = checker.pack(engines.cube_columns(samples))
    differ = np.flatnonzero(columns != np.array(doppler_in, dtype=np.uint64))
    assert list(differ) == [(37 * 16 + 9) * 8 + 5 // 2]


@pytest.mark.parametrize("sq_width", [12, 16])
def test_corruptions_at_width(sq_width):
    for name in ("parseval", "cube"):
        gen_cases.verify(gen_cases.build(name, sq_width))


def test_workload_registers():
    case = gen_cases.build("workload", checker.read_sq_width())
    registers = case.registers
    crc = load("workload", "exp_crc")
    assert registers["FAULT_STATUS"] == 0
    assert registers["D_CHECKED"] == 2
    assert registers["CHIRP_INDEX"] == 15
    assert registers["STATUS"] == 0b0101
    for k in range(4):
        assert registers[f"R{k}_CHECKED"] == 48
        assert registers[f"R{k}_FRAME_CHIRPS"] == 16
        assert registers[f"R{k}_CRC_A"] == registers[f"R{k}_CRC_B"] == crc[8 + k]
    assert registers["D_CRC_A"] == crc[-1]
    assert list(case.doppler_results[-1].log) == load("workload", "exp_log")[64:]
