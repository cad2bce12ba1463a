import cmath
import filecmp
import math
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402
import tambourin_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
CASE_FILES = [f"{name}_{kind}.hex" for name in ("model_small", "model_full")
              for kind in ("config", "rf", "frame")]


def config_for(length, bases, shift=0, basis=None, phase_inc=0x1000):
    registers = [0] * 64 if basis is None else list(basis)
    return model.Config(ensemble=(bases << 8) | (length - 1), phase_inc=phase_inc,
                        result_shift=shift, basis=[value & 0xFFFF for value in registers])


def basis_list(*rows):
    registers = [0] * 64
    for k, row in enumerate(rows):
        registers[16 * k:16 * k + len(row)] = row
    return registers


def differing_files(generated, committed):
    return [name for name in CASE_FILES
            if not filecmp.cmp(generated / name, committed / name, shallow=False)]


# oscillator

def test_table_known_values():
    assert len(model.QUARTER) == 256
    assert model.QUARTER[0] == 101
    assert model.QUARTER[127] == 23099
    assert model.QUARTER[128] == 23241
    assert model.QUARTER[255] == 32767
    assert all(a < b for a, b in zip(model.QUARTER, model.QUARTER[1:]))


def test_table_rounding_margin():
    # a table value within reach of a rounding tie could differ between math libraries
    for k in range(256):
        value = 32767 * math.sin(2 * math.pi * (k + 0.5) / 1024)
        assert abs(value - math.floor(value) - 0.5) > 1e-3


def test_table_symmetry():
    for index in range(1024):
        assert model.sine(index) == -model.sine((index + 512) & 1023)
        assert model.sine(index) == model.sine(511 - index if index < 512 else 1535 - index)
        assert model.cosine(index) == model.sine((index + 256) & 1023)
        assert model.cosine(index) == model.cosine(1023 - index)
    assert model.sine(256) == 32767
    assert model.sine(768) == -32767
    assert model.cosine(0) == 32767


def test_oscillator_phase_index():
    carrier = model.oscillator(0x1234, 8)
    for n, (cos_value, sin_value) in enumerate(carrier):
        index = ((n * 0x1234) & 0xFFFF) >> 6
        assert (cos_value, sin_value) == (model.cosine(index), model.sine(index))


# mixer and integrator-comb filter

def test_mixer_rounds_toward_minus_infinity():
    assert model.mix(1, 32767, 32767) == (0, 0)
    assert model.mix(-1, 32767, 32767) == (-1, 1)
    assert model.mix(8191, 32767, -32767) == (8190, 8191)
    assert model.mix(-8192, 32767, 101) == (-8192, 26)


def test_mixer_quadrature_corner():
    # the formula gives +8192 here, one past the 14-bit range that the text states
    assert model.mix(-8192, 0, 32767) == (0, 8192)


def cic_impulse_response():
    response = [1]
    for _ in range(3):
        response = [sum(response[n - j] for j in range(16) if 0 <= n - j < len(response))
                    for n in range(len(response) + 15)]
    return response


def test_cic_impulse():
    response = cic_impulse_response()
    assert len(response) == 46
    assert sum(response) == 4096
    outputs = model.cic([1] + [0] * 2047)
    assert len(outputs) == 128
    assert outputs[:2] == [response[15], response[31]] == [136, 120]
    assert outputs[2:] == [0] * 126

    # each of the 16 input phases sees a sixteenth of the gain
    for delay in range(16):
        assert sum(model.cic([0] * delay + [1] + [0] * (2047 - delay))) == 256


def test_cic_delayed_impulse():
    response = cic_impulse_response()
    outputs = model.cic([0] * 21 + [1] + [0] * 2026)
    expected = [response[16 * g + 15 - 21] if 0 <= 16 * g + 15 - 21 < 46 else 0
                for g in range(128)]
    assert outputs == expected


def test_cic_matches_convolution():
    response = cic_impulse_response()
    values = [((n * 7919) % 16384) - 8192 for n in range(2048)]
    outputs = model.cic(values)
    for gate in range(128):
        last = 16 * gate + 15
        exact = sum(response[last - m] * values[m] for m in range(max(0, last - 45), last + 1))
        assert outputs[gate] == exact


def test_cic_dc_gain():
    outputs = model.cic([1000] * 2048)
    assert outputs[2:] == [4096000] * 126
    assert outputs[0] == 1000 * sum(cic_impulse_response()[:16])


def test_cic_full_scale_in_27_bits():
    assert model.cic([-8192] * 2048)[2:] == [-(1 << 25)] * 126
    # +8,192 from the quadrature mixer gives +2^25, which 27 bits hold
    assert model.cic([8192] * 64)[2:] == [1 << 25] * 2
    assert model.round_gate(1 << 25) == 32767


def test_gate_rounding_and_saturation():
    assert model.round_gate(511) == 0
    assert model.round_gate(512) == 1
    assert model.round_gate(-512) == 0
    assert model.round_gate(-513) == -1
    assert model.round_gate(-(1 << 25)) == -32768
    assert model.round_gate((1 << 25) - 1) == 32767
    assert model.round_gate(33553408) == 32767
    assert model.round_gate(-(1 << 25) - 4096) == -32768


def test_pure_tone_gate_values():
    amplitude = 3000
    phase = 0.7
    rf = [round(amplitude * math.cos(2 * math.pi * n * 0x1000 / 65536 + phase))
          for n in range(2048)]
    gates = model.demodulate(rf, model.oscillator(0x1000))
    assert len(gates) == 128

    # the table samples the middle of each step, which turns the result by half a step
    turned = phase - math.pi / 1024
    expected_i = 2 * amplitude * math.cos(turned)
    expected_q = 2 * amplitude * math.sin(turned)
    for i, q in gates[2:]:
        assert abs(i - expected_i) <= 4
        assert abs(q - expected_q) <= 4
    assert len(set(gates[2:])) == 1


def test_firing_length_rules():
    word = make_cases.rf_word([100, -100, 8191, -8192])
    assert model.split_beams(word) == [100, -100, 8191, -8192]

    long_firing = [word] * 2100
    assert model.demodulate_firing(long_firing, 0x1000) == \
        model.demodulate_firing(long_firing[:2048], 0x1000)
    short = model.demodulate_firing([word] * 100, 0x1000)
    assert [len(gates) for gates in short] == [6] * 4


# ensemble assembly

def test_ensemble_indexing():
    config = config_for(3, 0, phase_inc=0)
    firings = []
    for firing in range(3):
        firings.append([make_cases.rf_word([1000 * (firing + 1), -700, 0, 100 * firing])] * 2048)
    ensemble = model.assemble(firings, config)
    assert ensemble.incomplete == 0

    for firing in range(3):
        for beam, x in enumerate([1000 * (firing + 1), -700, 0, 100 * firing]):
            mi, mq = model.mix(x, model.cosine(0), model.sine(0))
            expected = (model.round_gate(4096 * mi), model.round_gate(4096 * mq))
            assert ensemble.memory[beam][firing][64] == expected
    assert model.gate_ensemble(ensemble, config, 0, 64) == \
        [ensemble.memory[0][firing][64] for firing in range(3)]


def test_incomplete_firings():
    config = config_for(2, 0)
    word = make_cases.rf_word([10, 20, 30, 40])
    assert model.assemble([[word] * 2048] * 2, config).incomplete == 0
    assert model.assemble([[word] * 2048, [word] * 1000], config).incomplete == 0xF
    assert model.assemble([[word] * 2048] * 3, config).incomplete == 0xF
    assert model.assemble([[word] * 2048], config).incomplete == 0xF


# wall filter

def test_no_bases_pass_ensemble():
    samples = [(1000, -2000), (32767, -32768), (-5, 7), (0, 1)]
    config = config_for(4, 0, basis=[0x7FFF] * 64)
    yi, saturated_i = model.wall_filter([s[0] for s in samples], config)
    yq, saturated_q = model.wall_filter([s[1] for s in samples], config)
    assert yi == [s[0] for s in samples]
    assert yq == [s[1] for s in samples]
    assert not (saturated_i or saturated_q)
    result = model.process_gate(samples, config)
    assert result.r0 == min(sum(i * i + q * q for i, q in samples), model.R0_LIMIT)


def test_constant_basis_removes_dc():
    config = config_for(16, 1, basis=basis_list([8192] * 16))
    for value in (0, 1, -1, 12345, -32768, 32767):
        residuals, saturated = model.wall_filter([value] * 16, config)
        assert residuals == [0] * 16
        assert not saturated
    result = model.process_gate([(-20000, 31000)] * 16, config)
    assert (result.r0, result.r1re, result.r1im, result.saturated) == (0, 0, 0, False)


def test_unused_coefficients_ignored():
    bases = make_cases.legendre_bases(6, 2)
    clean = config_for(6, 2, basis=basis_list(*bases))
    noisy_registers = [(-1) ** k * (1000 + 37 * k) for k in range(64)]
    for k, row in enumerate(bases):
        noisy_registers[16 * k:16 * k + 6] = row
    noisy = config_for(6, 2, basis=noisy_registers)
    samples = [(100 * n * n - 3000, 50 - 900 * n) for n in range(6)]
    assert model.process_gate(samples, clean) == model.process_gate(samples, noisy)


def test_linear_fit_rounding():
    bases = make_cases.legendre_bases(4, 2)
    assert bases == [[16384] * 4, [-21981, -7327, 7327, 21981]]
    config = config_for(4, 2, basis=basis_list(*bases))
    residuals, _ = model.wall_filter([100, 300, 500, 700], config)
    assert all(abs(value) <= 1 for value in residuals)


def test_doppler_phase_of_r1():
    step = 1.1
    config = config_for(16, 1, shift=4, basis=basis_list([8192] * 16))
    samples = []
    for n in range(16):
        value = 9000 * cmath.exp(1j * step * n) + 15000 - 7000j
        samples.append((round(value.real), round(value.imag)))
    result = model.process_gate(samples, config)
    assert abs(cmath.phase(complex(result.r1re, result.r1im)) - step) < 0.02
    assert not result.saturated


# output scaling and saturation

def test_scale_rounds_half_up():
    assert model.scale(5, 0) == 5
    assert model.scale(3, 1) == 2
    assert model.scale(-3, 1) == -1
    assert model.scale(-5, 2) == -1
    assert model.scale(6, 2) == 2
    assert model.scale((1 << 40) - 1, 15) == 1 << 25


def test_residual_saturation():
    # a basis far from orthonormal makes the fit about 16 times the input
    config = config_for(16, 1, shift=15, basis=basis_list([32767] * 16))
    residuals, saturated = model.wall_filter([20000] * 16, config)
    assert saturated
    assert residuals == [model.RESIDUAL_LOW] * 16
    result = model.process_gate([(20000, 0)] * 16, config)
    assert result.saturated
    assert result.r0 == model.scale(16 * (1 << 34), 15)


def test_r0_limit():
    config = config_for(16, 0, shift=0)
    result = model.process_gate([(8192, 0)] * 16, config)
    assert result.r0 == model.R0_LIMIT
    assert result.r1re == 15 * 8192 * 8192
    assert result.saturated
    exact = model.process_gate([(8191, 0)] * 16, config)
    assert exact.r0 == 16 * 8191 * 8191
    assert not exact.saturated


def test_r1_limits():
    config = config_for(16, 0, shift=0)
    alternating = [((-1) ** n * 30000, 0) for n in range(16)]
    assert model.process_gate(alternating, config).r1re == model.R1_LOW
    rotating = [(30000, 0), (0, 30000), (-30000, 0), (0, -30000)] * 4
    result = model.process_gate(rotating, config)
    assert result.r1im == model.R1_HIGH
    assert result.r1re == 0
    assert result.saturated


def test_saturation_reaches_frame():
    config = config_for(16, 0, shift=0)
    results = [model.GateResult(0, 0, 0, False)] * model.RECORDS
    results[37] = model.process_gate([(8192, 0)] * 16, config)
    words = model.frame(results, config)
    assert words[4 + 6 * 37] >> 15 == 1
    assert words[3] == 0
    assert words[-2] == model.STATUS_SATURATION


# frame

def test_frame_layout():
    config = model.Config.from_registers([0x0305, 0x1000, 0x0004] + [0] * 64)
    results = []
    for gate in range(model.GATES):
        for beam in range(model.BEAMS):
            results.append(model.GateResult(gate * 4 + beam, -gate - 1, 0x12345678 + beam,
                                            gate == 5 and beam == 2, gate == 9 and beam == 0))
    words = model.frame(results, config, ensemble_count=0x9234, config_number=0x5A,
                        start_status=model.STATUS_CORE_RESTART | (3 << 8))
    assert len(words) == model.FRAME_WORDS == 3078
    assert words[:4] == [0xD5E3, 0x9234, 0x5A53, 0x0310]
    assert words[-1] == 0x8000 | 0x1234
    assert words[-2] == 0x0310 | model.STATUS_OVERRUN | model.STATUS_SATURATION

    gate, beam = 100, 3
    record = words[4 + 6 * (4 * gate + beam):][:6]
    assert record == [0x0000, 4 * gate + beam, 0xFFFF, 0xFFFF - gate, 0x1234, 0x5678 + beam]
    assert words[4 + 6 * (4 * 5 + 2)] == 0x8000
    assert words[4 + 6 * (4 * 9)] == 0x4000

    fields = model.parse_frame(words)
    assert fields["records"] == results
    assert (fields["length"], fields["bases"], fields["config_number"]) == (6, 3, 0x5A)
    assert fields["valid"] and fields["count_low"] == 0x1234


def test_invalid_trailer():
    config = model.Config()
    words = model.frame([model.GateResult(0, 0, 0, False)] * model.RECORDS, config,
                        ensemble_count=7, valid=False)
    assert words[-1] == 0x0007


def test_ensemble_register_limits():
    assert model.Config(ensemble=0x0000).length == 2
    assert model.Config(ensemble=0x000F).length == 16
    assert model.Config(ensemble=0x0700).bases == 4
    assert model.Config(ensemble=0xF4F3).bases == 4
    assert model.Config(ensemble=0xF4F3).length == 4
    assert model.Config(result_shift=0xFFF5).shift == 5
    default = model.Config()
    assert (default.length, default.bases, default.shift, default.phase_inc) == (16, 0, 8, 0x1000)


# case files

def test_case_files_are_plain_hex():
    digits = {"config": 4, "rf": 14, "frame": 4}
    lines = {"model_small": {"config": 67, "rf": 4 * 2048, "frame": 3078},
             "model_full": {"config": 67, "rf": 16 * 2048, "frame": 3078}}
    for name in lines:
        for kind, width in digits.items():
            text = (CASES / f"{name}_{kind}.hex").read_text()
            rows = text.splitlines()
            assert len(rows) == lines[name][kind]
            assert all(re.fullmatch(f"[0-9A-F]{{{width}}}", row) for row in rows)


def test_case_headers():
    for name, (length, bases) in {"model_small": (4, 2), "model_full": (16, 4)}.items():
        fields = model.parse_frame(model.read_hex(CASES / f"{name}_frame.hex"))
        assert (fields["sync"], fields["ensemble_count"], fields["config_number"]) == (0xD5E3, 0, 1)
        assert (fields["length"], fields["bases"]) == (length, bases)
        assert fields["start_status"] == model.STATUS_CORE_RESTART
        assert fields["valid"]
        saturated = any(record.saturated for record in fields["records"])
        assert fields["final_status"] == model.STATUS_CORE_RESTART | (model.STATUS_SATURATION if saturated else 0)
    full = model.parse_frame(model.read_hex(CASES / "model_full_frame.hex"))
    assert sum(record.saturated for record in full["records"]) > 0


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    assert make_cases.main(["--output", str(folder)]) == 0
    return folder


def test_make_cases_reproduces_committed_files(generated):
    assert differing_files(generated, CASES) == []


def test_comparison_catches_altered_file(generated, tmp_path):
    altered = tmp_path / "altered"
    shutil.copytree(generated, altered)
    frame_path = altered / "model_full_frame.hex"
    rows = frame_path.read_text().splitlines()
    rows[1000] = f"{int(rows[1000], 16) ^ 0x0001:04X}"
    frame_path.write_text("\n".join(rows) + "\n")
    assert differing_files(altered, CASES) == ["model_full_frame.hex"]


def test_command_line(tmp_path):
    script = ROOT / "model" / "tambourin_model.py"
    help_text = subprocess.run([sys.executable, str(script), "--help"], check=True,
                               capture_output=True, text=True).stdout
    assert "--config" in help_text and "--rf" in help_text

    output = tmp_path / "frame.hex"
    subprocess.run([sys.executable, str(script), "--config", str(CASES / "model_small_config.hex"),
                    "--rf", str(CASES / "model_small_rf.hex"), "--output", str(output)], check=True)
    assert output.read_text() == (CASES / "model_small_frame.hex").read_text()


@pytest.mark.parametrize("previous, sample_held, core_held, expected", [
    (0, 0, 0, 1),
    (1, 1, 1, 2),
    (255, 255, 255, 1),
    (0, 1, 1, 2),
    (0, 0, 7, 8),
    (0, 7, 0, 8),
    (0, 255, 255, 1),
    (0, 6, 7, 8),
    (0, 0, 255, 1),
])
def test_commit_number(previous, sample_held, core_held, expected):
    assert model.commit_number(previous, sample_held, core_held) == expected


def test_commit_number_never_held():
    # the core holds the sample's number, or the one after it when a sample reset lost a transfer
    for sample_held in range(1, 256):
        for core_held in (0, sample_held, model.number_after(sample_held)):
            number = model.commit_number(0, sample_held, core_held)
            assert number not in (0, sample_held, core_held)
