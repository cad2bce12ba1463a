#!/usr/bin/env python3
"""Bit-accurate reference model of the Tambourin-DPP datapath and frame format."""

import argparse
import math
import sys
from dataclasses import dataclass, field

BEAMS = 4
GATES = 128
DECIMATION = 16
FIRING_SAMPLES = GATES * DECIMATION
MAX_FIRINGS = 16
MAX_BASES = 4
RECORDS = GATES * BEAMS
FRAME_WORDS = 4 + 6 * RECORDS + 2
SYNC_WORD = 0xD5E3

STATUS_CORE_RESTART = 1 << 4
STATUS_CONFIG_MISSING = 1 << 5
STATUS_OVERRUN = 1 << 6
STATUS_SATURATION = 1 << 7

CIC_BITS = 27
CIC_MASK = (1 << CIC_BITS) - 1
R0_LIMIT = (1 << 30) - 1
R1_HIGH = (1 << 31) - 1
R1_LOW = -(1 << 31)
RESIDUAL_HIGH = (1 << 17) - 1
RESIDUAL_LOW = -(1 << 17)

ENSEMBLE_ADDRESS = 0x02
PHASE_INC_ADDRESS = 0x03
RESULT_SHIFT_ADDRESS = 0x04
BASIS_ADDRESS = 0x40


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# oscillator

def quarter_table():
    table = []
    for k in range(256):
        # every entry is positive, so half away from zero is floor(v + 0.5)
        table.append(math.floor(32767 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5))
    return table


QUARTER = quarter_table()


def sine(index):
    quadrant = (index >> 8) & 3
    k = index & 0xFF
    if quadrant == 0:
        return QUARTER[k]
    if quadrant == 1:
        return QUARTER[255 - k]
    if quadrant == 2:
        return -QUARTER[k]
    return -QUARTER[255 - k]


def cosine(index):
    return sine((index + 256) & 0x3FF)


def oscillator(phase_inc, count=FIRING_SAMPLES):
    """(cos, sin) for samples 0 to count - 1 of a firing."""
    values = []
    for n in range(count):
        index = ((n * phase_inc) & 0xFFFF) >> 6
        values.append((cosine(index), sine(index)))
    return values


# mixer and integrator-comb filter

def mix(x, cos_value, sin_value):
    # mq is +8192 for x = -8192 near the sine peak, one past the 14-bit range
    mi = (x * cos_value) >> 15
    mq = -((x * sin_value) >> 15)
    return mi, mq


def round_gate(comb):
    return clamp((comb + 512) >> 10, -32768, 32767)


def cic(values):
    """Comb outputs (27-bit signed) after every 16th input, from cleared state."""
    integrator1 = integrator2 = integrator3 = 0
    delay1 = delay2 = delay3 = 0
    outputs = []
    for n, value in enumerate(values):
        integrator1 = (integrator1 + value) & CIC_MASK
        integrator2 = (integrator2 + integrator1) & CIC_MASK
        integrator3 = (integrator3 + integrator2) & CIC_MASK
        if n % DECIMATION == DECIMATION - 1:
            comb1 = (integrator3 - delay1) & CIC_MASK
            delay1 = integrator3
            comb2 = (comb1 - delay2) & CIC_MASK
            delay2 = comb1
            comb3 = (comb2 - delay3) & CIC_MASK
            delay3 = comb2
            outputs.append(signed(comb3, CIC_BITS))
    return outputs


def demodulate(rf_samples, carrier):
    """Gates (I, Q) of one beam for one firing.

    rf_samples are the firing's valid 14-bit samples in order. Samples past the
    2,048th are ignored, and a short firing yields only its complete gates.
    """
    rf_samples = rf_samples[:FIRING_SAMPLES]
    mixed_i = []
    mixed_q = []
    for x, (cos_value, sin_value) in zip(rf_samples, carrier):
        mi, mq = mix(x, cos_value, sin_value)
        mixed_i.append(mi)
        mixed_q.append(mq)
    return [(round_gate(i), round_gate(q)) for i, q in zip(cic(mixed_i), cic(mixed_q))]


def split_beams(word):
    return [signed(word >> (14 * beam), 14) for beam in range(BEAMS)]


def demodulate_firing(rf_words, phase_inc):
    """Per beam, the gates of one firing given as 56-bit beam_rf words."""
    carrier = oscillator(phase_inc, min(len(rf_words), FIRING_SAMPLES))
    beams = list(zip(*(split_beams(word) for word in rf_words[:FIRING_SAMPLES])))
    if not beams:
        return [[] for _ in range(BEAMS)]
    return [demodulate(list(samples), carrier) for samples in beams]


# configuration

@dataclass
class Config:
    ensemble: int = 0x000F
    phase_inc: int = 0x1000
    result_shift: int = 0x0008
    basis: list = field(default_factory=lambda: [8192] * 16 + [0] * 48)

    @property
    def length(self):
        return max(self.ensemble & 0xF, 1) + 1

    @property
    def bases(self):
        return min((self.ensemble >> 8) & 7, MAX_BASES)

    @property
    def shift(self):
        return self.result_shift & 0xF

    def coefficient(self, k, n):
        return signed(self.basis[16 * k + n], 16)

    def registers(self):
        values = [self.ensemble, self.phase_inc, self.result_shift]
        return [value & 0xFFFF for value in values + list(self.basis)]

    @classmethod
    def from_registers(cls, values):
        if len(values) != 67:
            raise ValueError(f"expected 67 configuration values, got {len(values)}")
        values = [value & 0xFFFF for value in values]
        return cls(values[0], values[1], values[2], values[3:])


# wall filter, autocorrelator and scaling

def wall_filter(samples, config):
    """Residuals of one channel and whether any of them saturated."""
    n_count = config.length
    k_count = config.bases
    basis = [[config.coefficient(k, n) for n in range(n_count)] for k in range(k_count)]
    coefficients = []
    for k in range(k_count):
        projection = sum(basis[k][n] * samples[n] for n in range(n_count))
        coefficients.append((projection + 16384) >> 15)
    residuals = []
    saturated = False
    for n in range(n_count):
        fit = (sum(coefficients[k] * basis[k][n] for k in range(k_count)) + 16384) >> 15
        difference = samples[n] - fit
        residual = clamp(difference, RESIDUAL_LOW, RESIDUAL_HIGH)
        saturated = saturated or residual != difference
        residuals.append(residual)
    return residuals, saturated


def autocorrelate(yi, yq):
    r0 = sum(i * i + q * q for i, q in zip(yi, yq))
    r1re = sum(yi[n] * yi[n - 1] + yq[n] * yq[n - 1] for n in range(1, len(yi)))
    r1im = sum(yq[n] * yi[n - 1] - yi[n] * yq[n - 1] for n in range(1, len(yi)))
    return r0, r1re, r1im


def scale(value, shift):
    half = (1 << (shift - 1)) if shift else 0
    return (value + half) >> shift


@dataclass
class GateResult:
    r0: int
    r1re: int
    r1im: int
    saturated: bool
    overrun: bool = False

    def words(self):
        r0_field = (self.saturated << 31) | (self.overrun << 30) | self.r0
        words = []
        for value in (r0_field, self.r1re & 0xFFFFFFFF, self.r1im & 0xFFFFFFFF):
            words.append((value >> 16) & 0xFFFF)
            words.append(value & 0xFFFF)
        return words


def process_gate(ensemble, config, overrun=False):
    """One gate of one beam: ensemble is the N samples (I, Q) in firing order."""
    samples_i = [sample[0] for sample in ensemble]
    samples_q = [sample[1] for sample in ensemble]
    yi, saturated_i = wall_filter(samples_i, config)
    yq, saturated_q = wall_filter(samples_q, config)
    r0, r1re, r1im = autocorrelate(yi, yq)
    shift = config.shift
    r0_scaled = scale(r0, shift)
    r1re_scaled = scale(r1re, shift)
    r1im_scaled = scale(r1im, shift)
    r0_out = clamp(r0_scaled, 0, R0_LIMIT)
    r1re_out = clamp(r1re_scaled, R1_LOW, R1_HIGH)
    r1im_out = clamp(r1im_scaled, R1_LOW, R1_HIGH)
    limited = (r0_out, r1re_out, r1im_out) != (r0_scaled, r1re_scaled, r1im_scaled)
    return GateResult(r0_out, r1re_out, r1im_out, saturated_i or saturated_q or limited, overrun)


# ensemble assembly

@dataclass
class Ensemble:
    """Decimated samples memory[beam][firing][gate] as (I, Q) and the incomplete beams."""
    memory: list
    incomplete: int = 0


def assemble(firings, config, previous=None):
    """Demodulate the firings of one ensemble.

    firings is a list of lists of 56-bit beam_rf words, one list per firing in
    order from the ensemble start. Firings past N are ignored and flag every
    beam incomplete, as does a firing shorter than 2,048 samples. A gate that
    no firing wrote keeps the value in previous (memory from an earlier
    ensemble) or 0.
    """
    n_count = config.length
    if previous is None:
        memory = [[[(0, 0)] * GATES for _ in range(MAX_FIRINGS)] for _ in range(BEAMS)]
    else:
        memory = [[list(gates) for gates in beam] for beam in previous]
    incomplete = 0
    if len(firings) > n_count:
        incomplete = (1 << BEAMS) - 1
    for firing, rf_words in enumerate(firings[:n_count]):
        if len(rf_words) < FIRING_SAMPLES:
            incomplete = (1 << BEAMS) - 1
        for beam, gates in enumerate(demodulate_firing(rf_words, config.phase_inc)):
            memory[beam][firing][:len(gates)] = gates
    if len(firings) < n_count:
        incomplete = (1 << BEAMS) - 1
    return Ensemble(memory, incomplete)


def gate_ensemble(ensemble, config, beam, gate):
    return [ensemble.memory[beam][firing][gate] for firing in range(config.length)]


# frame

def process_ensemble(ensemble, config, overrun_gates=()):
    """Gate results in frame order: gate ascending, beams 0 to 3 of a gate together."""
    results = []
    for gate in range(GATES):
        for beam in range(BEAMS):
            samples = gate_ensemble(ensemble, config, beam, gate)
            results.append(process_gate(samples, config, (gate, beam) in overrun_gates))
    return results


def number_after(number):
    return 1 if number == 255 else number + 1


def commit_number(previous, sample_held=0, core_held=0):
    """Number of a commit. previous is the last commit's number, or 0 after a register reset; the
    partners' numbers are those of the last configuration each received (0 after its own reset)."""
    if previous:
        return number_after(previous)
    newest = sample_held if sample_held else core_held
    first = number_after(newest)
    return number_after(core_held) if first == core_held else first


def frame(results, config, ensemble_count=0, config_number=1, start_status=0, incomplete=0,
          valid=True):
    """Cable words of one frame.

    start_status holds the bits known when the frame opens (core restart,
    configuration missing, frames lost). The final status adds the incomplete
    beams and the overrun and saturation summaries of the records.
    """
    if len(results) != RECORDS:
        raise ValueError(f"a frame holds {RECORDS} records, got {len(results)}")
    words = [
        SYNC_WORD,
        ensemble_count & 0xFFFF,
        ((config_number & 0xFF) << 8) | ((config.length - 1) << 4) | config.bases,
        start_status & 0xFFFF,
    ]
    for result in results:
        words.extend(result.words())
    final_status = start_status | (incomplete & 0xF)
    if any(result.overrun for result in results):
        final_status |= STATUS_OVERRUN
    if any(result.saturated for result in results):
        final_status |= STATUS_SATURATION
    words.append(final_status & 0xFFFF)
    words.append((valid << 15) | (ensemble_count & 0x7FFF))
    return words


def parse_frame(words):
    """Fields of a frame as a dictionary, for checks and reports."""
    if len(words) != FRAME_WORDS:
        raise ValueError(f"a frame is {FRAME_WORDS} words, got {len(words)}")
    records = []
    for index in range(RECORDS):
        base = 4 + 6 * index
        r0_field = (words[base] << 16) | words[base + 1]
        r1re = signed((words[base + 2] << 16) | words[base + 3], 32)
        r1im = signed((words[base + 4] << 16) | words[base + 5], 32)
        records.append(GateResult(r0_field & R0_LIMIT, r1re, r1im, bool(r0_field >> 31),
                                  bool((r0_field >> 30) & 1)))
    return {
        "sync": words[0],
        "ensemble_count": words[1],
        "config_number": words[2] >> 8,
        "length": ((words[2] >> 4) & 0xF) + 1,
        "bases": words[2] & 0xF,
        "start_status": words[3],
        "records": records,
        "final_status": words[-2],
        "valid": bool(words[-1] >> 15),
        "count_low": words[-1] & 0x7FFF,
    }


# files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}X}\n")


def split_firings(rf_words):
    return [rf_words[start:start + FIRING_SAMPLES]
            for start in range(0, len(rf_words), FIRING_SAMPLES)]


def run(config_values, rf_words, ensemble_count=0, config_number=1, start_status=0):
    config = Config.from_registers(config_values)
    ensemble = assemble(split_firings(rf_words), config)
    results = process_ensemble(ensemble, config)
    return frame(results, config, ensemble_count, config_number, start_status,
                 ensemble.incomplete)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Compute the cable frame of one ensemble from its configuration and beam samples.")
    parser.add_argument("--config", required=True,
                        help="67 hex lines: ENSEMBLE, PHASE_INC, RESULT_SHIFT, BASIS 0x40 to 0x7F")
    parser.add_argument("--rf", required=True,
                        help="one hex line of beam_rf[55:0] per valid sample, firing f from line 2048f")
    parser.add_argument("--output", help="frame file, 4 hex digits a line (default: standard output)")
    parser.add_argument("--ensemble-count", type=int, default=0)
    parser.add_argument("--config-number", type=int, default=1)
    parser.add_argument("--start-status", type=lambda text: int(text, 0), default=STATUS_CORE_RESTART,
                        help="status bits known when the frame opens (default: the first frame after power-on)")
    parser.add_argument("--summary", action="store_true",
                        help="print the header, status and saturated record count to standard error")
    arguments = parser.parse_args(argv)

    words = run(read_hex(arguments.config), read_hex(arguments.rf), arguments.ensemble_count,
                arguments.config_number, arguments.start_status)
    if arguments.output:
        write_hex(arguments.output, words, 4)
    else:
        sys.stdout.writelines(f"{word:04X}\n" for word in words)

    if arguments.summary:
        fields = parse_frame(words)
        saturated = sum(record.saturated for record in fields["records"])
        print(f"N {fields['length']} K {fields['bases']} configuration {fields['config_number']} "
              f"count {fields['ensemble_count']} start status 0x{fields['start_status']:04X} "
              f"final status 0x{fields['final_status']:04X} saturated records {saturated}",
              file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
