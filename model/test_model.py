#!/usr/bin/env python3
# Reference model tests

import argparse
import filecmp
import os
import sys
import tempfile
import time

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import sic_model as model  # noqa: E402
import gen_vectors  # noqa: E402

ROOT = os.path.dirname(HERE)
CASES_DIR = os.path.join(ROOT, "tests", "cases")
CASES_DIRS = {release: os.path.join(ROOT, folder) for release, folder in gen_vectors.CASES_DIRS.items()}
SCRATCH = os.path.join(ROOT, "build", "model")

# Arithmetic written tap by tap, independent of the vectorized core


def scalar_pass_set(state, errors, sample, step_register, gain_floor, threshold, freeze,
                    zero_step, engines):
    coeff_i, coeff_q, history_i, history_q, power, gain_sum, energy, lfsr = state
    length = model.TAPS // engines
    power = power - (power >> 12) + sample[0] ** 2 + sample[1] ** 2
    history_i = [sample[0]] + history_i[:-1]
    history_q = [sample[1]] + history_q[:-1]

    steps = []
    for channel in range(model.CHANNELS):
        normalizer = max(energy[channel], (power * gain_sum[channel]) >> 12) + 65536
        exponent = normalizer.bit_length() - 1
        mantissa = normalizer >> (exponent - 15)
        reciprocal = min((1 << 31) // mantissa, 65535)
        scale = (step_register * reciprocal) >> 16
        step_i = errors[channel][0] * scale
        step_q = errors[channel][1] * scale
        shift_j = next(j for j in range(17)
                       if -32768 <= step_i >> j <= 32767 and -32768 <= step_q >> j <= 32767)
        mantissa_i = step_i >> shift_j
        mantissa_q = step_q >> shift_j
        shift = exponent + 4 - shift_j
        if shift > 40:
            mantissa_i >>= shift - 40
            mantissa_q >>= shift - 40
            shift = 40
        if zero_step or (freeze >> channel) & 1:
            mantissa_i = mantissa_q = 0
        steps.append((mantissa_i, mantissa_q, shift))

    lfsr = list(lfsr)
    predictions = []
    new_gain_sum = []
    new_energy = []
    for channel in range(model.CHANNELS):
        mantissa_i, mantissa_q, shift = steps[channel]
        accumulators = []
        total_gain = 0
        total_energy = 0
        magnitudes = [max(abs(coeff_i[channel][k]), abs(coeff_q[channel][k]))
                      for k in range(model.TAPS)]
        for engine in range(engines):
            acc_i = acc_q = 0
            for offset in range(length):
                k = engine * length + offset
                lfsr[engine] = model.lfsr_step(lfsr[engine])
                dither_i = lfsr[engine] & 0xFFFFFF
                dither_q = lfsr[engine] >> 8
                gain = max(magnitudes[k] >> 4, gain_floor)
                pair = k & ~1
                dithered = max(magnitudes[pair], magnitudes[pair + 1]) >= threshold
                gained_i = gain * mantissa_i
                gained_q = gain * mantissa_q
                old_i = history_i[k + 1]
                old_q = history_q[k + 1]
                raw_i = gained_i * old_i + gained_q * old_q
                raw_q = gained_q * old_i - gained_i * old_q
                deltas = []
                for raw, dither in ((raw_i, dither_i), (raw_q, dither_q)):
                    if dithered:
                        if shift <= 24:
                            deltas.append((raw + (dither >> (24 - shift))) >> shift)
                        else:
                            deltas.append((raw + (dither << (shift - 24))) >> shift)
                    else:
                        deltas.append((raw + (1 << (shift - 1))) >> shift)
                new_i = model.clamp(coeff_i[channel][k] + deltas[0], -32767, 32767)
                new_q = model.clamp(coeff_q[channel][k] + deltas[1], -32767, 32767)
                coeff_i[channel][k] = new_i
                coeff_q[channel][k] = new_q
                acc_i += new_i * history_i[k] - new_q * history_q[k]
                acc_q += new_i * history_q[k] + new_q * history_i[k]
                total_gain += gain
                total_energy += gain * (history_i[k] ** 2 + history_q[k] ** 2)
            assert -(1 << 39) <= acc_i < (1 << 39) and -(1 << 39) <= acc_q < (1 << 39)
            accumulators.append((acc_i, acc_q))
        total_i = sum(a[0] for a in accumulators)
        total_q = sum(a[1] for a in accumulators)
        predictions.append((model.clamp((total_i + 1024) >> 11, -131072, 131071),
                            model.clamp((total_q + 1024) >> 11, -131072, 131071)))
        new_gain_sum.append(total_gain)
        new_energy.append(total_energy)
    state[:] = [coeff_i, coeff_q, history_i, history_q, power, new_gain_sum, new_energy, lfsr]
    return predictions


def core_state(core):
    return [core.coeff_i.tolist(), core.coeff_q.tolist(), core.history_i.tolist(),
            core.history_q.tolist(), core.power, list(core.gain_sum), list(core.energy),
            list(core.lfsr)]


def check_against_scalar(variant):
    """Vectorized core against the tap-by-tap arithmetic on random states."""
    rng = np.random.default_rng(7)
    for engines in (2, 4):
        core = model.SicCore(engines, variant)
        core.coeff_i = rng.integers(-300, 300, size=(4, 4096)).astype(np.int64)
        core.coeff_q = rng.integers(-300, 300, size=(4, 4096)).astype(np.int64)
        core.coeff_i[:, :6] = [32767, -32767, 20000, -20000, 60, -64]
        core.coeff_q[:, 6:12] = [32767, -32767, 30000, -30000, 63, 64]
        core.history_i = rng.integers(-2048, 2048, size=4097).astype(np.int64)
        core.history_q = rng.integers(-2048, 2048, size=4097).astype(np.int64)
        core.history_i[:4] = [-2048, 2047, -2048, 0]
        core.history_q[:4] = [-2048, -2048, 2047, 0]
        core.power = int(rng.integers(0, 1 << 34))
        core.gain_sum = [int(v) for v in rng.integers(1, 1 << 20, size=4)]
        core.energy = [int(v) for v in rng.integers(0, 1 << 44, size=4)]
        state = core_state(core)
        trials = [
            ([(-32768, 32767), (1200, -77), (0, 0), (5, -9)], (2047, -2048), 0xFFFF, 8, 64, 0, False),
            ([(300, 200), (-32768, -32768), (32767, 1), (-4, 4)], (-2048, 2047), 0x4000, 1, 0, 0x2, False),
            ([(1, -1), (2, 2), (-3, 0), (0, 7)], (0, 0), 0x0001, 2047, 32767, 0x0, False),
            ([(900, -900), (20, 10), (-3000, 77), (32767, -32768)], (123, -456), 0x8000, 16, 100, 0x9, True),
        ]
        for number, trial in enumerate(trials):
            errors, sample, step, floor, threshold, freeze, zero_step = trial
            if number == 2:
                core.energy = [1 << 45] * 4
                state[6] = [1 << 45] * 4
            vector = core.pass_set(errors, sample, step, floor, threshold, freeze, zero_step)
            scalar = scalar_pass_set(state, errors, sample, step, floor, threshold, freeze,
                                     zero_step, engines)
            same = (vector == scalar
                    and core.coeff_i.tolist() == state[0] and core.coeff_q.tolist() == state[1]
                    and core.lfsr == state[7] and core.gain_sum == state[5]
                    and core.energy == state[6] and core.power == state[4])
            if not same:
                return False, f"ENGINES={engines} trial {number} differs"
    return True, "2 x 4 pass sets equal, ENGINES=2 and 4"


def check_lfsr():
    for engines in (2, 4):
        steps = 4 * model.TAPS // engines
        table = model.lfsr_table(steps)
        for seed in model.LFSR_SEEDS:
            state = seed
            expected = []
            for _ in range(steps):
                state = model.lfsr_step(state)
                expected.append(state)
            if model.lfsr_states(table, seed).tolist() != expected:
                return False, f"table differs for seed {seed:#x}"
            if model.gf2_matrix_power_apply(seed, steps) != expected[-1]:
                return False, "matrix power differs"
    state = 1
    for _ in range(100000):
        state = model.lfsr_step(state)
    if model.gf2_matrix_power_apply(1, 100000) != state:
        return False, "long jump differs"
    return True, "tables and jumps match the step rule"


# Streams on the core


def tone(count, amplitude=1500, frequency=0.0371):
    phase = 2 * np.pi * frequency * np.arange(count)
    return [(int(round(amplitude * np.cos(p))), int(round(amplitude * np.sin(p)))) for p in phase]


def qpsk(rng, count, amplitude=1024):
    symbols = rng.integers(0, 2, size=(count, 2)) * 2 - 1
    return [(int(a * amplitude), int(b * amplitude)) for a, b in symbols]


def echo_of(references, paths, rng=None, noise=0.0):
    """d[n] from x[n-1-k]: the chip predicts period n+1 from x[n-k]."""
    count = len(references)
    x = np.array([complex(i, q) for i, q in references])
    d = np.zeros(count, dtype=complex)
    for delay, gain in paths:
        d[1 + delay:] += gain * x[:count - 1 - delay]
    if noise:
        d += rng.normal(0, noise, count) + 1j * rng.normal(0, noise, count)
    return [(int(np.clip(round(v.real), -32768, 32767)), int(np.clip(round(v.imag), -32768, 32767)))
            for v in d]


class Stream:
    """Channel 0 carries the echo; the others see the reference with no echo."""

    def __init__(self, variant=model.CHIP, step=model.RESET_VALUES[model.REG_STEP],
                 gain_floor=model.RESET_VALUES[model.REG_GAIN_FLOOR],
                 threshold=model.RESET_VALUES[model.REG_DITHER_THRESHOLD]):
        self.core = model.SicCore(2, variant)
        self.step = step
        self.gain_floor = gain_floor
        self.threshold = threshold
        self.prediction = (0, 0)
        self.first = True

    def run(self, references, received):
        errors = []
        for sample, target in zip(references, received):
            error = (model.clamp(target[0] - self.prediction[0], -32768, 32767),
                     model.clamp(target[1] - self.prediction[1], -32768, 32767))
            errors.append(error)
            predictions = self.core.pass_set(
                [error, (0, 0), (0, 0), (0, 0)], sample, self.step, self.gain_floor,
                self.threshold, 0, self.first)
            self.first = False
            self.prediction = predictions[0]
        return errors


def power(values):
    if not len(values):
        return 0.0
    array = np.array(values, dtype=float)
    return float(np.mean(array[:, 0] ** 2 + array[:, 1] ** 2))


def db(ratio):
    return 10 * np.log10(max(ratio, 1e-30))


# Algorithm tests


def test_r2(variant=model.CHIP):
    references = tone(60)
    received = echo_of(references, [(0, 3.0 * np.exp(0.7j))])
    stream = Stream(variant, step=0x8000)
    errors = stream.run(references, received)
    echo = power(received[2:])
    late = max(power([e]) for e in errors[11:60])
    drop = db(echo / max(late, 1e-9))
    first = [round(float(db(power([e]) / echo)), 1) for e in errors[1:12]]
    return drop >= 20, f"error power {drop:.1f} dB below the echo from sample 11 to 59 (per sample dB: {first})"


def diffuse_path(taps=24, span=400, decay=8.0, level_db=-6.0, seed=5):
    """Exponentially decaying taps scaled to an echo of level_db against a
    full-scale sine on each of I and Q."""
    rng = np.random.default_rng(seed)
    delays = np.concatenate([[0], np.sort(rng.choice(np.arange(1, span), size=taps - 1, replace=False))])
    gains = np.exp(-np.arange(taps) / decay) * np.exp(1j * rng.uniform(0, 2 * np.pi, taps))
    echo_power = 2 * (32768 / np.sqrt(2) * 10 ** (level_db / 20)) ** 2
    scale = np.sqrt(echo_power / (2 * 1024 ** 2) / np.sum(np.abs(gains) ** 2))
    return [(int(delay), complex(gain * scale)) for delay, gain in zip(delays, gains)]


def test_r8(variant=model.CHIP, count=8000, step=0x1000):
    rng = np.random.default_rng(8)
    references = qpsk(rng, count)
    received = echo_of(references, diffuse_path())
    level = db(power(received[500:]) / (32768.0 ** 2))
    stream = Stream(variant, step=step)
    errors = stream.run(references, received)
    windows = {}
    for name, start in (("early", 1000), ("middle", 4000), ("late", count - 1000)):
        windows[name] = db(power(received[start:start + 1000]) / max(power(errors[start:start + 1000]), 1e-9))
    passed = windows["late"] > 18 and windows["late"] > windows["middle"] + 1.0
    return passed, (f"echo {level:.1f} dBFS, STEP 0x{step:04x}, cancellation at samples 1,000, "
                    f"4,000 and {count - 1000:,}: {windows['early']:.1f}, {windows['middle']:.1f}, "
                    f"{windows['late']:.1f} dB")


def test_restart(variant=model.CHIP):
    rng = np.random.default_rng(11)
    paths = [(3, 0.45 * 16 * np.exp(1.1j)), (40, 0.1 * 16 * np.exp(-0.5j))]
    stream = Stream(variant)
    references = qpsk(rng, 3000)
    received = echo_of(references, paths, rng, 2.0)
    errors = stream.run(references, received)
    converged = db(power(received[-500:]) / power(errors[-500:]))
    start_power = stream.core.power

    # silence: flush the history at full arithmetic, then decay A exactly
    silent = [(0, 0)] * (model.HISTORY + 1)
    stream.run(silent, [(0, 0)] * len(silent))
    stream.core.silent_passes(24500)
    decay = db(start_power / max(stream.core.power, 1))

    # restart with the same path
    saturations = stream.core.stats["coeff_saturations"]
    references = qpsk(rng, 2000)
    received = echo_of(references, paths, rng, 2.0)
    errors = stream.run(references, received)
    echo = power(received[10:])
    worst = max(power(errors[n:n + 16]) for n in range(0, len(errors) - 16, 4))
    new_saturations = stream.core.stats["coeff_saturations"] - saturations
    peak = int(max(np.abs(stream.core.coeff_i).max(), np.abs(stream.core.coeff_q).max()))
    final = db(echo / max(power(errors[-500:]), 1e-9))
    passed = worst < echo and new_saturations == 0 and peak < model.COEFF_MAX
    return passed, (f"converged {converged:.1f} dB, A fell {decay:.1f} dB, after restart the "
                    f"worst 16-sample residual is {db(worst / echo):+.1f} dB against the echo, "
                    f"{new_saturations} coefficient saturations, peak |w| {peak}, "
                    f"final {final:.1f} dB")


def full_scale_run(variant=model.CHIP, count=16000, threshold=model.RESET_VALUES[model.REG_DITHER_THRESHOLD],
                   gain_floor=model.RESET_VALUES[model.REG_GAIN_FLOOR], seed=12):
    """One path near the top of the coefficient range, no noise."""
    rng = np.random.default_rng(seed)
    paths = [(1, 0.9 * 16 * np.exp(0.9j))]
    references = qpsk(rng, count)
    received = echo_of(references, paths)
    stream = Stream(variant, gain_floor=gain_floor, threshold=threshold)
    errors = stream.run(references, received)
    echo = power(received[100:])
    floor = db(echo / max(power(errors[-2000:]), 1e-9))
    reach = next((n for n in range(0, count - 64, 16)
                  if db(echo / max(power(errors[n:n + 64]), 1e-9)) >= 20), None)
    return floor, reach, db(echo / (32768.0 ** 2))


def test_dither_floor(variant=model.CHIP, count=16000):
    floor, reach, level = full_scale_run(variant, count)
    return floor >= 30, (f"echo {level:.1f} dBFS, residual {floor:.1f} dB below the echo over the "
                         f"last 2,000 of {count} samples, 20 dB reached at sample {reach}")


def converged_chip_case(variant, after_converged):
    """A chip-level case: converge, then run after_converged(stim, traffic)."""
    stim = gen_vectors.Stimulus("model_test")
    rng = np.random.default_rng(21)
    paths = [(2, 0.4 * 16 * np.exp(0.3j)), (30, 0.1 * 16 * np.exp(2.0j))]
    references = qpsk(rng, 1200)
    received = echo_of(references, paths, rng, 2.0)
    stim.reset()
    stim.idle(20)
    stim.write(model.REG_STEP, 0x8000)
    index = 0
    for period in range(700):
        frame = [0] * 8
        frame[0], frame[1] = received[index]
        stim.transfer(frame, [references[index]], after=None if period == 0 else gen_vectors.PERIOD)
        index += 1
    marker = len(stim.ops)
    index = after_converged(stim, references, received, index)
    stim.idle(300)
    stim.end()
    chip = model.SicChip(2, variant)
    outputs, _ = chip.run(stim.ops)
    return chip, marker, received


def test_sclk_reset(variant=model.CHIP):
    def after(stim, references, received, index):
        stim.until(1000)
        stim.write(model.REG_RESET, 0x0002)
        stim.wait_reset_done()
        for period in range(60):
            frame = [0] * 8
            frame[0], frame[1] = received[index]
            stim.transfer(frame, [references[index]], after=None if period == 0 else gen_vectors.PERIOD)
            index += 1
        return index

    chip, marker, received = converged_chip_case(variant, after)
    frames = chip.frames
    first = next(n for n, frame in enumerate(frames) if frame["op"] > marker)
    before = db(power([f["received"][:2] for f in frames[first - 100:first]])
                / power([f["output"][0] for f in frames[first - 100:first]]))
    primed = frames[first]
    starts = {serial: zero for kind, serial, _, zero in chip.log if kind == "start"}
    after_frames = frames[first + 1:]
    late = [f["serial"] for f in after_frames if f["flags"]["late"]]
    after_db = db(power([f["received"][:2] for f in after_frames])
                  / power([f["output"][0] for f in after_frames]))
    worst = max(power([f["output"][0]]) for f in after_frames)
    echo = power([f["received"][:2] for f in after_frames])
    passed = (primed["flags"]["primed"] and starts[primed["serial"]] and not late
              and after_db >= before - 3 and worst < echo / 10)
    return passed, (f"before the reset {before:.1f} dB; primed frame zero step: "
                    f"{starts[primed['serial']]}; {len(after_frames)} frames after it, late: {late}, "
                    f"cancellation {after_db:.1f} dB, worst frame {db(worst / echo):+.1f} dB")


def test_broken_frame(variant=model.CHIP):
    def after(stim, references, received, index):
        stim.until(gen_vectors.PERIOD - 60)
        frame = [0] * 8
        frame[0], frame[1] = received[index]
        stim.transfer(None, [references[index]], rx_bytes=gen_vectors.pack_receive(frame)[:5])
        stim.idle(20)
        stim.transfer(frame, [])
        index += 1
        for period in range(20):
            frame = [0] * 8
            frame[0], frame[1] = received[index]
            stim.transfer(frame, [references[index]], after=gen_vectors.PERIOD)
            index += 1
        return index

    chip, marker, received = converged_chip_case(variant, after)
    frames = chip.frames
    first = next(n for n, frame in enumerate(frames) if frame["op"] > marker)
    numbers_in_step = all(frames[n + 1]["number"] == (frames[n]["number"] + 1) & 3
                          for n in range(first - 5, len(frames) - 1))
    after_frames = frames[first:]
    late = [f["serial"] for f in after_frames if f["flags"]["late"]]
    echo = power([f["received"][:2] for f in after_frames])
    residual = power([f["output"][0] for f in after_frames])
    restarted = frames[first]
    passed = numbers_in_step and not late and restarted["flags"]["abort"] and db(echo / residual) > 20
    return passed, (f"frame numbers in step: {numbers_in_step}; restarted frame aborts: "
                    f"{restarted['flags']['abort']}, late frames after: {late}, cancellation "
                    f"{db(echo / residual):.1f} dB over {len(after_frames)} frames")


def test_timing_proof(timing=None):
    """The chip model must call a frame late, on time or ambiguous from the
    stimulus timing alone."""

    def outcome(spacing, write_at=None):
        stim = gen_vectors.Stimulus("timing")
        stim.reset()
        stim.idle(20)
        for period in range(3):
            stim.transfer([100] * 8, [(500, -500)], after=None if period == 0 else
                          (gen_vectors.PERIOD if period == 1 else spacing))
        if write_at is not None:
            stim.until(write_at)
            stim.write(model.REG_STEP, 0x2000)
        stim.transfer([100] * 8, [(500, -500)], after=4400)
        stim.idle(100)
        stim.end()
        chip = model.SicChip(2, timing=timing)
        try:
            chip.run(stim.ops)
        except model.AmbiguousTiming:
            return "ambiguous"
        return "late" if chip.frames[2]["flags"]["late"] else "on time"

    results = {"1,200": outcome(1200), "2,080": outcome(2080), "3,000": outcome(3000),
               "1,200 with a write at the queued start": outcome(1200, write_at=790)}
    expected = {"1,200": "late", "2,080": "ambiguous", "3,000": "on time",
                "1,200 with a write at the queued start": "ambiguous"}
    detail = ", ".join(f"{key} cycles: {value}" for key, value in results.items())
    return results == expected, detail


def exact_timing():
    timing = model.Timing(2)
    timing.pass_set = (2070, 2070)
    timing.entry_crossing = (0, 0)
    timing.prediction_crossing = (0, 0)
    timing.write_land = (60, 60)
    timing.margin = 0
    return timing


def test_vectors_current(release="2.0", cases_dir=None):
    cases_dir = cases_dir or CASES_DIRS[release]
    scratch = tempfile.mkdtemp(prefix="cases_", dir=SCRATCH)
    stale = []
    written = set()
    for name in gen_vectors.case_names(release):
        stim, chip, outputs, reads = gen_vectors.build(name, release)
        for suffix, text in (("stim.hex", gen_vectors.encode_stimulus(stim.ops, reads, chip.irq_levels)),
                             ("out.hex", gen_vectors.encode_outputs(outputs))):
            path = os.path.join(scratch, f"{name}.{suffix}")
            with open(path, "w") as handle:
                handle.write(text)
            written.add(f"{name}.{suffix}")
            committed = os.path.join(cases_dir, f"{name}.{suffix}")
            if not os.path.exists(committed) or not filecmp.cmp(path, committed, shallow=False):
                stale.append(f"{name}.{suffix}")
    extra = sorted(name for name in os.listdir(cases_dir) if name.endswith(".hex") and name not in written)
    detail = f"{len(written)} files of release {release} in {os.path.relpath(cases_dir, ROOT)}"
    if stale:
        detail += "; stale or missing: " + ", ".join(stale)
    if extra:
        detail += "; not written by the generator: " + ", ".join(extra)
    return not stale and not extra, detail


# Release 2.1 registers


def range_bits(output):
    bits = 0
    for channel, pair in enumerate(output):
        if model.OUT_MAX in pair or model.OUT_MIN in pair:
            bits |= 1 << channel
    return bits


def reads_in_order(stim, reads, address=None):
    return [(op[1], reads[index]) for index, op in enumerate(stim.ops)
            if op[0] == "spi_read" and (address is None or op[1] == address)]


def levels_in_order(stim, chip):
    return [chip.irq_levels[index] for index, op in enumerate(stim.ops) if op[0] == "check_irq"]


def run_case(case, variant=model.CHIP, timing=None):
    stim = case("2.1")
    chip = model.SicChip(2, variant, timing=timing, release="2.1")
    outputs, reads = chip.run(stim.ops)
    return stim, chip, outputs, reads


def test_range_events(variant=model.CHIP):
    """Each RANGE read of case range_rails against the rail outputs of the
    frame before it, formed from the output frames alone."""
    stim, chip, outputs, reads = run_case(gen_vectors.case_range_rails, variant)
    values = [value for _, value in reads_in_order(stim, reads, model.REG_RANGE)]
    expected = [range_bits(frame) for frame in outputs] + [0]
    detail = ", ".join(f"0x{value:x}" for value in values)
    return values == expected, (f"RANGE after each of {len(outputs)} frames and at the end: {detail}; "
                                f"from the outputs: " + ", ".join(f"0x{value:x}" for value in expected))


# Reads and irq levels of case range_registers, from the register table
RANGE_REGISTER_READS = [
    (0x0A, 0x0001), (0x0B, 0x0000), (0x0C, 0x0000), (0x05, 0x0000), (0x06, 0x001F),
    (0x0A, 0x0001), (0x0A, 0x0001), (0x0C, 0x000F), (0x0C, 0x0000), (0x06, 0x000A),
    (0x0B, 0x0000),
    (0x0B, 0x000F), (0x05, 0x0000), (0x0B, 0x000E), (0x0B, 0x000E), (0x0B, 0x000E),
    (0x0B, 0x000A), (0x0B, 0x0008), (0x0B, 0x0000),
    (0x0B, 0x0008),
    (0x0B, 0x000C), (0x05, 0x0003), (0x0B, 0x0004),
    (0x0B, 0x0004), (0x0C, 0x0004), (0x06, 0x000A), (0x05, 0x0000),
    (0x0B, 0x0000), (0x0C, 0x0000), (0x0A, 0x0001), (0x0B, 0x0001), (0x0B, 0x0001),
]
RANGE_REGISTER_LEVELS = [0, 0, 0, 1, 0, 1, 1, 0, 1, 1, 1, 0, 1, 1, 0, 0]


def test_range_registers(variant=model.CHIP):
    stim, chip, outputs, reads = run_case(gen_vectors.case_range_registers, variant)
    got = reads_in_order(stim, reads)
    levels = levels_in_order(stim, chip)
    wrong = [f"read {number} of 0x{address:02x}: 0x{value:04x}, 0x{expected[1]:04x} expected"
             for number, ((address, value), expected) in enumerate(zip(got, RANGE_REGISTER_READS))
             if (address, value) != expected]
    if len(got) != len(RANGE_REGISTER_READS):
        wrong.append(f"{len(got)} reads, {len(RANGE_REGISTER_READS)} expected")
    if levels != RANGE_REGISTER_LEVELS:
        wrong.append(f"irq levels {levels}")

    # release 2.0 decodes 0x0A to 0x0C as unmapped
    old = gen_vectors.Stimulus("release_2_0_map")
    old.reset()
    for address in (0x0A, 0x0B, 0x0C):
        old.write(address, 0xFFFF)
    for address in (0x0A, 0x0B, 0x0C):
        old.read(address)
    old.end()
    _, old_reads = model.SicChip(2, variant).run(old.ops)
    if any(value for _, value in reads_in_order(old, old_reads)):
        wrong.append("release 2.0 reads nonzero at 0x0A to 0x0C")
    return not wrong, (f"{len(got)} reads and {len(levels)} irq levels as the register table gives, "
                       f"release 2.0 reads 0 at 0x0A to 0x0C" if not wrong else "; ".join(wrong[:4]))


def test_legacy_firmware(variant=model.CHIP):
    """F3: IRQ_ENABLE = 0xFFFF and a full-scale output leave irq at 0 once
    STATUS is cleared."""
    stim, chip, outputs, reads = run_case(gen_vectors.case_range_legacy_firmware, variant)
    enables = [value for _, value in reads_in_order(stim, reads, model.REG_IRQ_ENABLE)]
    ranges = [value for _, value in reads_in_order(stim, reads, model.REG_RANGE)]
    levels = levels_in_order(stim, chip)
    passed = enables == [0x001F, 0x001F] and levels == [1, 0, 0] and ranges[0] == 0x4 and ranges[-1] == 0xF
    return passed, (f"IRQ_ENABLE reads {', '.join(f'0x{value:04x}' for value in enables)}, irq {levels} "
                    f"(MISSING set, after the STATUS clear, after full scale in every channel), "
                    f"RANGE {', '.join(f'0x{value:x}' for value in ranges)}")


def test_range_timing_proof(timing=None):
    """RANGE and irq follow the take, so an access that STATUS orders may be
    ambiguous for them."""

    def outcome(address, offset):
        stim = gen_vectors.Stimulus("range_timing", "2.1")
        stim.reset()
        stim.idle(20)
        stim.transfer([100] * 8, [(500, -500)])
        if offset < 0:
            stim.idle(gen_vectors.PERIOD + offset)
            stim.read(address) if address is not None else stim.check_irq()
            stim.idle(-offset)
        else:
            stim.idle(gen_vectors.PERIOD)
        stim.transfer([32767] + [100] * 7, [])
        if offset >= 0:
            stim.idle(offset)
            stim.read(address) if address is not None else stim.check_irq()
        stim.idle(100)
        stim.end()
        chip = model.SicChip(2, timing=timing, release="2.1")
        try:
            _, reads = chip.run(stim.ops)
        except model.AmbiguousTiming:
            return "ambiguous"
        index = next(n for n, op in enumerate(stim.ops) if op[0] in ("spi_read", "check_irq"))
        value = reads[index] if address is not None else chip.irq_levels[index]
        return f"reads {value:x}"

    cases = {
        "STATUS 6 cycles after": (model.REG_STATUS, 6),
        "RANGE 6 cycles after": (model.REG_RANGE, 6),
        "RANGE 100 cycles after": (model.REG_RANGE, 100),
        "RANGE 200 cycles before": (model.REG_RANGE, -200),
        "irq 0 cycles after": (None, 0),
        "irq 20 cycles after": (None, 20),
    }
    expected = {
        "STATUS 6 cycles after": "reads 2",
        "RANGE 6 cycles after": "ambiguous",
        "RANGE 100 cycles after": "reads 1",
        "RANGE 200 cycles before": "reads 0",
        "irq 0 cycles after": "ambiguous",
        "irq 20 cycles after": "reads 1",
    }
    results = {label: outcome(*case) for label, case in cases.items()}
    detail = ", ".join(f"{label}: {value}" for label, value in results.items())
    return results == expected, detail


def prompt_flags():
    timing = model.Timing(2)
    timing.flag_lag = (0, 0)
    return timing


# Release 2.1 sample ports


def burst_outcome(release, frames, variant=model.CHIP):
    """After an idle CLK side, a burst of frames 40 cycles apart and one
    frame once every prediction has arrived. Returns that frame, the chip
    and the text of a CaseError, if any."""
    stim = gen_vectors.Stimulus("burst", release)
    references = tone(frames + 3, frequency=0.011)
    received = [[x[1], -x[0]] * 4 for x in references]
    stim.reset()
    stim.idle(20)
    stim.transfer(received[0], [references[0]])
    stim.transfer(received[1], [references[1]], after=gen_vectors.PERIOD)
    for frame in range(frames):
        stim.transfer(received[2 + frame], [references[2 + frame]],
                      after=gen_vectors.PERIOD if frame == 0 else 40)
    stim.transfer(received[-1], [references[-1]], after=11000 - 40 * (frames - 1))
    stim.idle(300)
    stim.end()
    chip = model.SicChip(2, variant, release=release)
    try:
        chip.run(stim.ops)
    except model.CaseError as error:
        return None, chip, str(error)
    return chip.frames[-1], chip, None


def test_dropped_entries(variant=model.CHIP):
    """Bursts of 5 to 13 frames: the frame after one is late exactly when an
    entry was dropped, and release 2.0 rejects the bursts whose stale
    prediction carries the next frame's tag."""
    wrong = []
    outcomes = []
    for frames in range(5, 14):
        frame, chip, _ = burst_outcome("2.1", frames, variant)
        starts = {serial: zero_step for kind, serial, _, zero_step in chip.log if kind == "start"}
        dropped = sum(1 for other in chip.frames if other.get("dropped"))
        received = list(zip(frame["received"][0::2], frame["received"][1::2]))
        if frames == 5:
            good = (not dropped and not frame["flags"]["late"]
                    and frame["prediction"] == chip.predictions[frame["serial"] - 1])
        else:
            good = (dropped == frames - 5 and frame["flags"]["late"] and frame["flags"]["overrun"]
                    and frame["output"] == received and starts[frame["serial"]])
        outcomes.append(f"{frames}: {'late' if frame['flags']['late'] else 'on time'}")
        if not good:
            wrong.append(f"burst of {frames}")

        # release 2.0 keeps its rule and rejects the aliased take
        old, _, error = burst_outcome("2.0", frames)
        if frames % 4 == 1 and frames > 5:
            if error is None or "tag aliasing" not in error:
                wrong.append(f"release 2.0 accepts the burst of {frames}")
        elif error is not None or old["flags"] != frame["flags"] or old["output"] != frame["output"]:
            wrong.append(f"release 2.0 differs on the burst of {frames}")
    detail = "frame after the burst " + ", ".join(outcomes)
    if wrong:
        detail += "; wrong: " + ", ".join(wrong)
    else:
        detail += "; release 2.0 rejects 9 and 13"
    return not wrong, detail


def test_drop_burst_case(variant=model.CHIP):
    """Case drop_burst: frame 9 late with its output d, LATE and OVERRUN
    read, and cancellation before the burst and again after it."""
    stim, chip, outputs, reads = run_case(gen_vectors.case_drop_burst, variant)
    frames = chip.frames
    starts = {serial: zero_step for kind, serial, _, zero_step in chip.log if kind == "start"}
    status = [value for _, value in reads_in_order(stim, reads, model.REG_STATUS)]
    first = next(index for index, frame in enumerate(frames) if frame.get("dropped")) - 5
    resumed = frames[first + 9]
    received = list(zip(resumed["received"][0::2], resumed["received"][1::2]))

    def cancellation(frame):
        return db(power(list(zip(frame["received"][0::2], frame["received"][1::2])))
                  / max(power(frame["output"]), 1e-9))

    before = cancellation(frames[first])
    after = [cancellation(frame) for frame in frames[first + 11:]]
    passed = (status == [0x0001, 0x0011, 0x0000] and resumed["flags"]["late"]
              and resumed["output"] == received and starts[resumed["serial"]]
              and before >= 20 and len(after) == 2 and min(after) >= 20)
    return passed, (f"STATUS reads {', '.join(f'0x{value:04x}' for value in status)}; frame 9 late: "
                    f"{resumed['flags']['late']}, output d: {resumed['output'] == received}, zero step: "
                    f"{starts[resumed['serial']]}; frame 0 cancelled {before:.1f} dB, frames 11 and 12 "
                    + " and ".join(f"{value:.1f}" for value in after) + " dB")


# Threshold and floor sweep


def sweep_job(args):
    scenario, threshold, gain_floor, dither, seed = args
    variant = model.Variant(dither=dither)
    count = 16000
    rng = np.random.default_rng(seed)
    references = qpsk(rng, count)
    if scenario == "single":
        paths = [(1, 0.9 * 16 * np.exp(1j * (0.9 + seed)))]
        received = echo_of(references, paths)
    elif scenario == "diffuse":
        received = echo_of(references, diffuse_path(seed=seed))
    else:
        first = echo_of(references, diffuse_path(seed=seed))
        second = echo_of(references, [(delay + 7, gain * np.exp(1.3j))
                                      for delay, gain in diffuse_path(seed=seed + 50)])
        received = first[:count // 2] + second[count // 2:]
    stream = Stream(variant, gain_floor=gain_floor, threshold=threshold)
    errors = stream.run(references, received)
    echo = power(received[500:])
    floor = db(echo / max(power(errors[-2000:]), 1e-9))
    begin = count // 2 if scenario == "moving" else 0
    reach = next((n - begin for n in range(begin, count - 256, 64)
                  if db(echo / max(power(errors[n:n + 256]), 1e-9)) >= 20), None)
    return scenario, threshold, gain_floor, dither, seed, floor, reach


def sweep(workers):
    from multiprocessing import Pool
    jobs = []
    candidates = [(64, 8), (32, 4), (16, 4), (32, 2), (16, 2), (16, 1), (8, 1)]
    for scenario in ("single", "diffuse", "moving"):
        for seed in (12, 13):
            for threshold, gain_floor in candidates:
                jobs.append((scenario, threshold, gain_floor, "pair", seed))
            jobs.append((scenario, 64, 8, "full", seed))
            jobs.append((scenario, 64, 8, "none", seed))
    print(f"sweep: {len(jobs)} runs of 16,000 samples on {workers} processes", flush=True)
    print("scenario  seed  threshold  floor  dither  residual dB  samples to 20 dB")
    with Pool(workers) as pool:
        for scenario, threshold, gain_floor, dither, seed, floor, reach in pool.imap(sweep_job, jobs):
            print(f"{scenario:8}  {seed:4}  {threshold:9}  {gain_floor:5}  {dither:6}  {floor:11.1f}  {reach}",
                  flush=True)


# Runner

TESTS = [
    ("lfsr", check_lfsr, None),
    ("scalar", lambda: check_against_scalar(model.CHIP),
     ("full dither in the vectorized core", lambda: check_against_scalar(model.Variant(dither="full")))),
    ("R2 tone at step 1", test_r2,
     ("prediction from the coefficients before the update", lambda: test_r2(model.Variant(prediction="old")))),
    ("R8 fixed path past 18 dB", test_r8,
     ("plain rounding on every tap", lambda: test_r8(model.Variant(dither="none")))),
    ("case 1 restart after silence", test_restart,
     ("normalizer from P*G alone", lambda: test_restart(model.Variant(normalizer="pg")))),
    ("case 2 dither noise floor", test_dither_floor,
     ("dither on every tap", lambda: test_dither_floor(model.Variant(dither="full")))),
    ("case 3 SCLK-only reset", test_sclk_reset,
     ("primed frame with a full step", lambda: test_sclk_reset(model.Variant(primed="step")))),
    ("case 4 broken receive frame", test_broken_frame,
     ("broken frame counted in the frame number", lambda: test_broken_frame(model.Variant(broken="count")))),
    ("timing proof", test_timing_proof,
     ("pass sets of one fixed length", lambda: test_timing_proof(exact_timing()))),
    ("RANGE events", test_range_events,
     ("RANGE set only by a clipped difference", lambda: test_range_events(model.Variant(range_event="clip")))),
    ("RANGE registers", test_range_registers,
     ("RANGE and RANGE_IRQ_ENABLE cleared by a RESET bit",
      lambda: test_range_registers(model.Variant(range_reset="bits")))),
    ("F3 release 2.0 firmware", test_legacy_firmware,
     ("RANGE enabled by IRQ_ENABLE bit 5", lambda: test_legacy_firmware(model.Variant(range_enable="status_bit5")))),
    ("RANGE timing proof", test_range_timing_proof,
     ("RANGE and irq set at the take", lambda: test_range_timing_proof(prompt_flags()))),
    ("dropped entries", test_dropped_entries,
     ("a prediction kept on the count and the tag alone",
      lambda: test_dropped_entries(model.Variant(kept="count")))),
    ("case drop_burst", test_drop_burst_case,
     ("a prediction kept on the count and the tag alone",
      lambda: test_drop_burst_case(model.Variant(kept="count")))),
    ("vectors current, release 2.0", lambda: test_vectors_current("2.0"), None),
    ("vectors current, release 2.1", lambda: test_vectors_current("2.1"), None),
]


def main():
    parser = argparse.ArgumentParser(description="Reference model tests")
    parser.add_argument("--show-fail", action="store_true",
                        help="run every test on its bad input as well and expect it to fail")
    parser.add_argument("--only", nargs="*", help="run only tests whose name contains one of these")
    parser.add_argument("--sweep", type=int, metavar="WORKERS",
                        help="sweep DITHER_THRESHOLD and GAIN_FLOOR instead of testing")
    args = parser.parse_args()
    os.makedirs(SCRATCH, exist_ok=True)
    if args.sweep:
        sweep(args.sweep)
        return 0

    failures = []
    for name, test, bad in TESTS:
        if args.only and not any(word in name for word in args.only):
            continue
        started = time.time()
        try:
            passed, detail = test()
        except Exception as error:  # a crash is a failure
            passed, detail = False, f"crashed: {error!r}"
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail} ({time.time() - started:.1f} s)",
              flush=True)
        if not passed:
            failures.append(name)
        if args.show_fail:
            if bad is None and name.startswith("vectors current"):
                release = name.split()[-1]
                bad = ("a corrupted case file", lambda: show_stale_vectors(release))
            if bad is None:
                continue
            label, run = bad
            started = time.time()
            try:
                bad_passed, detail = run()
            except Exception as error:
                bad_passed, detail = False, f"crashed: {error!r}"
            verdict = "fails as expected" if not bad_passed else "PASSES ON BAD INPUT"
            print(f"      {verdict} with {label}: {detail} ({time.time() - started:.1f} s)", flush=True)
            if bad_passed:
                failures.append(f"{name} (bad input)")

    if failures:
        print("MODEL TESTS FAIL: " + ", ".join(failures))
        return 1
    print("MODEL TESTS PASS")
    return 0


def show_stale_vectors(release):
    cases_dir = CASES_DIRS[release]
    scratch = tempfile.mkdtemp(prefix="corrupt_", dir=SCRATCH)
    for name in os.listdir(cases_dir):
        if not name.endswith(".hex"):
            continue
        with open(os.path.join(cases_dir, name)) as source:
            text = source.read()
        if name == "workload.out.hex":
            lines = text.splitlines()
            lines[3] = lines[3][:-1] + ("0" if lines[3][-1] != "0" else "1")
            text = "\n".join(lines) + "\n"
        with open(os.path.join(scratch, name), "w") as target:
            target.write(text)
    return test_vectors_current(release, scratch)


if __name__ == "__main__":
    sys.exit(main())
