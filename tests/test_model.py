import filecmp
import pathlib
import random
import subprocess
import sys

import numpy as np
import pytest

REPO = pathlib.Path(__file__).resolve().parent.parent
CASES = REPO / "tests" / "cases"
sys.path.insert(0, str(REPO / "model"))

import cluster as cl  # noqa: E402
import gen_cases  # noqa: E402
import vdsp_model as vm  # noqa: E402

TRANSFORMS = ["random", "random_full", "fullscale", "alternating", "impulse",
              "lastbfly", "lastbfly2", "lastbfly4", "random_fixed"]
PROGRAMS = ["vecops", "pointers"]

# Rounding of six stages leaves about 0.6 to 0.8 LSB rms on random input
RMS_LIMIT_LSB = 1.5


def predicted_noise_lsb(shifts):
    """Rounding noise at the output, carried through the gain and shift of each later stage."""
    variance = 0.0
    for stage, shift in enumerate(shifts):
        gain, twiddled = (4, 0.75 if stage else 0.0) if stage < 5 else (2, 0.5)
        variance = (variance + twiddled / 12) * gain / 4 ** shift + (1 / 12 if shift else 0)
    return np.sqrt(variance)


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines and lines[0].startswith("//"), f"{path.name} has no comment line first"
    return [line for line in lines if not line.startswith("//")]


def read_beats(path):
    re = []
    im = []
    for line in read_hex(path):
        assert len(line) == 32, f"{path.name}: {line}"
        words = [int(line[24 - 8 * lane:32 - 8 * lane], 16) for lane in range(4)]
        lane_re, lane_im = vm.unpack(np.array(words))
        re += lane_re.tolist()
        im += lane_im.tolist()
    return np.array(re), np.array(im)


def spectrum_error_lsb(x_re, x_im, out_re, out_im, blk_exp):
    reference = np.fft.fft(x_re + 1j * x_im) / 2.0 ** blk_exp
    error = (out_re + 1j * out_im) - reference
    return np.sqrt(np.mean(error.real ** 2 + error.imag ** 2) / 2)


# ADDRESS MAP

def test_bank_map():
    vm.check_bank_map()


def test_bank_map_check_fails_on_bad_map(monkeypatch):
    monkeypatch.setattr(vm, "bank", lambda address: ((address >> 10) & 1) << 2 | (address & 3))
    with pytest.raises(AssertionError):
        vm.check_bank_map()


def test_rev_examples():
    assert vm.rev(0) == 0
    assert vm.rev(1) == 1024
    assert vm.rev(2) == 256
    assert vm.rev(8) == 64
    assert vm.rev(2047) == 2047
    assert vm.rev(1600) == 35


# TWIDDLES AND ARITHMETIC

def test_twiddle_table():
    table_re, table_im = vm.twiddle_table()
    assert (table_re[0], table_im[0]) == (32767, 0)
    angle = np.pi * np.arange(256) / 1024
    assert np.all(np.abs(table_re - np.minimum(32768 * np.cos(angle), 32767)) <= 0.5)
    assert np.all(np.abs(table_im + 32768 * np.sin(angle)) <= 0.5)


def test_twiddle_every_exponent():
    exponent = np.arange(vm.POINTS)
    w_re, w_im = vm.twiddle(exponent)
    ideal = 32768 * np.exp(-2j * np.pi * exponent / vm.POINTS)
    assert np.max(np.abs(w_re - ideal.real)) < 0.9
    assert np.max(np.abs(w_im - ideal.imag)) < 0.9


def test_twiddle_borders_exact():
    expected = {0: (32768, 0), 256: (23170, -23170), 512: (0, -32768), 768: (-23170, -23170),
                1024: (-32768, 0), 1280: (-23170, 23170)}
    for exponent, value in expected.items():
        w_re, w_im = vm.twiddle(np.array([exponent]))
        assert (int(w_re[0]), int(w_im[0])) == value


def test_exact_twiddles_move_samples():
    a_re = np.array([-32768, 32767, -1, 12345])
    a_im = np.array([-32768, -32768, 1, -4321])
    for exponent, (want_re, want_im) in {0: (a_re, a_im), 512: (a_im, -a_re), 1024: (-a_re, -a_im)}.items():
        w_re, w_im = vm.twiddle(np.full(4, exponent))
        y_re, y_im = vm.cmul(a_re, a_im, w_re, w_im)
        assert np.array_equal(y_re, want_re) and np.array_equal(y_im, want_im)


def test_full_scale_products():
    assert tuple(int(v) for v in vm.cmul(32767, 32767, 23170, -23170)) == (46339, 0)
    assert tuple(int(v) for v in vm.cmul(-32768, -32768, -32768, 32767)) == (65535, 1)
    assert tuple(int(v) for v in vm.cmul(-32768, -32768, -32768, -32768, conjugate=True)) == (65536, 0)


def test_rounding_and_saturation():
    assert int(vm.cmul(1, 0, 16384, 0)[0]) == 1
    assert int(vm.cmul(-1, 0, 16384, 0)[0]) == 0
    assert vm.round_shift(np.array([-3, -2, -1, 1, 2, 3]), 1).tolist() == [-1, -1, 0, 1, 1, 2]
    assert vm.round_shift(np.array([4, -4, -5]), 3).tolist() == [1, 0, -1]
    assert vm.sat16(np.array([40000, -40000, 5])).tolist() == [32767, -32768, 5]


def test_detector_classes():
    for value, cls in ((4095, 0), (-4096, 0), (4096, 1), (-4097, 1), (8191, 1), (-8192, 1),
                       (8192, 2), (16383, 2), (-16385, 3), (32767, 3)):
        assert vm.detector_class(np.array([0, value]), np.array([0, 0])) == cls
        assert vm.detector_class(np.array([0]), np.array([value])) == cls


# TRANSFORM SCHEDULE

def test_schedule_is_an_fft():
    rng = np.random.default_rng(11)
    x = rng.normal(size=vm.POINTS) + 1j * rng.normal(size=vm.POINTS)
    result = vm.fft_float(vm.load_symbol(x))
    assert np.max(np.abs(result - np.fft.fft(x))) < 1e-9


def test_schedule_check_fails_on_wrong_exponents():
    rng = np.random.default_rng(12)
    x = rng.normal(size=vm.POINTS) + 1j * rng.normal(size=vm.POINTS)

    def conjugated_stage_3(stage, addresses, exponents):
        return -exponents if stage == 3 else exponents

    result = vm.fft_float(vm.load_symbol(x), conjugated_stage_3)
    assert np.max(np.abs(result - np.fft.fft(x))) > 1.0


@pytest.mark.parametrize("seed", range(4))
@pytest.mark.parametrize("limit", [2000, 8000, 32768])
def test_fixed_point_against_numpy(seed, limit):
    rng = np.random.default_rng(1000 + seed)
    x_re = rng.integers(-limit, limit, vm.POINTS)
    x_im = rng.integers(-limit, limit, vm.POINTS)
    out_re, out_im, blk_exp, _ = vm.transform(x_re, x_im)
    assert spectrum_error_lsb(x_re, x_im, out_re, out_im, blk_exp) < RMS_LIMIT_LSB


def test_fixed_point_check_fails_on_wrong_shift():
    rng = np.random.default_rng(13)
    x_re = rng.integers(-2000, 2000, vm.POINTS)
    x_im = rng.integers(-2000, 2000, vm.POINTS)
    out_re, out_im, blk_exp, _ = vm.transform(x_re, x_im)
    assert spectrum_error_lsb(x_re, x_im, out_re, out_im, blk_exp + 1) > RMS_LIMIT_LSB


def test_fixed_mode_uses_config_shift():
    rng = np.random.default_rng(14)
    x_re = rng.integers(-8000, 8000, vm.POINTS)
    x_im = rng.integers(-8000, 8000, vm.POINTS)
    for shift in range(4):
        _, _, blk_exp, stages = vm.transform(x_re, x_im, vm.config_word(fixed=True, shift=shift))
        assert [s["shift"] for s in stages] == [shift] * 6
        assert blk_exp == 6 * shift


@pytest.mark.parametrize("name,stage", [("lastbfly", 0), ("lastbfly2", 2), ("lastbfly4", 4)])
def test_last_butterfly_sets_next_shift(name, stage):
    x_re, x_im, config = gen_cases.transform_inputs()[name]
    _, _, _, stages = vm.transform(x_re, x_im, config)
    assert stages[stage]["class"] > stages[stage]["class_without_last"]
    assert stages[stage + 1]["shift"] == stages[stage]["class"]


# GENERATED CASES

def test_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(REPO / "model" / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    generated = sorted(p.name for p in tmp_path.iterdir())
    committed = sorted(p.name for p in CASES.glob("*.hex"))
    assert generated == committed
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, CASES, generated, shallow=False)
    assert not mismatch and not errors


def test_twiddle_file():
    lines = read_hex(CASES / "twiddle.hex")
    assert len(lines) == 256 and all(len(line) == 8 for line in lines)
    table_re, table_im = vm.twiddle_table()
    assert [int(line, 16) for line in lines] == vm.pack(table_re, table_im).tolist()


@pytest.mark.parametrize("name", TRANSFORMS)
def test_transform_case_files(name):
    x_re, x_im = read_beats(CASES / f"fft_{name}_in.hex")
    out_re, out_im = read_beats(CASES / f"fft_{name}_out.hex")
    assert len(x_re) == len(out_re) == vm.POINTS
    blk_exp = int(read_hex(CASES / f"fft_{name}_exp.hex")[0], 16)
    config = int(read_hex(CASES / f"fft_{name}_cfg.hex")[0], 16)

    model_re, model_im, model_exp, stages = vm.transform(x_re, x_im, config)
    assert model_exp == blk_exp
    assert np.array_equal(model_re, out_re) and np.array_equal(model_im, out_im)

    # A few full-scale samples force large early shifts, which leaves the small part coarse
    limit = max(RMS_LIMIT_LSB, 2 * predicted_noise_lsb([s["shift"] for s in stages]))
    assert spectrum_error_lsb(x_re, x_im, out_re, out_im, blk_exp) < limit


def read_program(name):
    lines = read_hex(CASES / f"prog_{name}.hex")
    assert all(len(line) == 48 for line in lines)
    program = [int(line, 16) for line in lines]
    in_re, in_im = read_beats(CASES / f"prog_{name}_in.hex")
    out_re, out_im = read_beats(CASES / f"prog_{name}_out.hex")
    counts = [int(line, 16) for line in read_hex(CASES / f"prog_{name}_len.hex")]
    assert counts == [len(program), len(in_re) // 4, len(out_re) // 4]
    beats = [(in_re[4 * b:4 * b + 4], in_im[4 * b:4 * b + 4]) for b in range(len(in_re) // 4)]
    return program, beats, (out_re, out_im)


def flatten(beats):
    return np.concatenate([b[0] for b in beats]), np.concatenate([b[1] for b in beats])


@pytest.mark.parametrize("name", PROGRAMS)
def test_program_has_no_hazards(name):
    program, _, _ = read_program(name)
    assert cl.hazards(cl.decode_program(program)) == []


@pytest.mark.parametrize("name", PROGRAMS)
def test_program_stream_hints(name):
    program, _, _ = read_program(name)
    fields = [cl.decode(word) for word in program]
    for index, f in enumerate(fields):
        if f["ls1_op"] == cl.SIN:
            assert index > 0 and fields[index - 1]["sin_next"]
        if f["ls0_op"] == cl.SOUT:
            assert index > 0 and fields[index - 1]["sout_next"]


@pytest.mark.parametrize("name", PROGRAMS)
@pytest.mark.parametrize("lanes", [4, 3])
def test_program_ignores_stalls(name, lanes):
    program, beats, expected = read_program(name)
    rng = random.Random(f"{name}{lanes}")
    for trial in range(20):
        gaps = [rng.choice([0, 0, 0, 1, 2, 7]) for _ in program] if trial else None
        result = flatten(cl.Cluster(lanes=lanes).run(program, beats, gaps))
        assert np.array_equal(result[0], expected[0]) and np.array_equal(result[1], expected[1])


@pytest.mark.parametrize("name", PROGRAMS)
def test_hazard_check_fails_without_nops(name):
    program, beats, expected = read_program(name)
    packed = [word for word in program if cl.decode(word)["ls0_op"] or cl.decode(word)["ls1_op"]
              or cl.decode(word)["bfy_wen"]]
    assert len(packed) < len(program)
    assert cl.hazards(cl.decode_program(packed))
