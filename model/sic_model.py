# Reference model of sic_chip

import numpy as np

TAPS = 4096
CHANNELS = 4
HISTORY = TAPS + 1

COEFF_MAX = 32767
PRED_MIN = -131072
PRED_MAX = 131071
OUT_MIN = -32768
OUT_MAX = 32767
NORMALIZER_FLOOR = 65536
LFSR_POLY = 0x80200003
LFSR_SEEDS = (0x00000001, 0x80000000, 0x00010000, 0x00008000)
ACC_LIMIT = 1 << 39

ID_VALUE = 0x51C2
REG_ID = 0x00
REG_STEP = 0x01
REG_GAIN_FLOOR = 0x02
REG_DITHER_THRESHOLD = 0x03
REG_FREEZE = 0x04
REG_STATUS = 0x05
REG_IRQ_ENABLE = 0x06
REG_RESET = 0x07
REG_PASS_COUNT = 0x08
REG_TAP_COUNT = 0x09
REG_REVISION = 0x0A
REG_RANGE = 0x0B
REG_RANGE_IRQ_ENABLE = 0x0C

RELEASES = ("2.0", "2.1")
REVISION_VALUE = 0x0001

STATUS_LATE = 1 << 0
STATUS_MISSING = 1 << 1
STATUS_DOUBLED = 1 << 2
STATUS_ABORT = 1 << 3
STATUS_OVERRUN = 1 << 4

RESET_VALUES = {
    REG_STEP: 0x4000,
    REG_GAIN_FLOOR: 0x0002,
    REG_DITHER_THRESHOLD: 0x0010,
    REG_FREEZE: 0x0000,
    REG_STATUS: 0x0000,
    REG_IRQ_ENABLE: 0x001F,
    REG_RESET: 0x0000,
}

# Registers that release 2.1 adds to the register file
RANGE_RESET_VALUES = {
    REG_RANGE: 0x0000,
    REG_RANGE_IRQ_ENABLE: 0x0000,
}

# Idle sclk cycles of CHECK_IRQ before irq is sampled
CHECK_IRQ_CYCLES = 8

FRAME_FIFO_DEPTH = 4
PREDICTION_FIFO_DEPTH = 4


class Variant:
    """Arithmetic switches for the model tests; the chip is Variant()."""

    def __init__(self, normalizer="max", dither="pair", prediction="updated",
                 primed="zero", broken="discard", range_event="output",
                 range_reset="rst_n", range_enable="register", kept="written"):
        assert normalizer in ("max", "pg")
        assert dither in ("pair", "full", "none")
        assert prediction in ("updated", "old")
        assert primed in ("zero", "step")
        assert broken in ("discard", "count")
        assert range_event in ("output", "clip")
        assert range_reset in ("rst_n", "bits")
        assert range_enable in ("register", "status_bit5")
        assert kept in ("written", "count")
        self.normalizer = normalizer
        self.dither = dither
        self.prediction = prediction
        self.primed = primed
        self.broken = broken
        self.range_event = range_event
        self.range_reset = range_reset
        self.range_enable = range_enable
        self.kept = kept

    def __repr__(self):
        return (f"Variant(normalizer={self.normalizer!r}, dither={self.dither!r}, "
                f"prediction={self.prediction!r}, primed={self.primed!r}, "
                f"broken={self.broken!r}, range_event={self.range_event!r}, "
                f"range_reset={self.range_reset!r}, range_enable={self.range_enable!r}, "
                f"kept={self.kept!r})")


CHIP = Variant()


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def lfsr_step(state):
    low_bit = state & 1
    state >>= 1
    if low_bit:
        state ^= LFSR_POLY
    return state


def lfsr_table(steps):
    """Row s holds M^(s+1) applied to each basis vector, so any start state
    can be advanced by XOR of the rows' columns for its set bits."""
    columns = np.array([1 << bit for bit in range(32)], dtype=np.uint32)
    poly = np.uint32(LFSR_POLY)
    table = np.empty((steps, 32), dtype=np.uint32)
    for step in range(steps):
        low_bits = columns & np.uint32(1)
        columns = (columns >> np.uint32(1)) ^ (low_bits * poly)
        table[step] = columns
    return table


def lfsr_states(table, state):
    bits = [bit for bit in range(32) if (state >> bit) & 1]
    return np.bitwise_xor.reduce(table[:, bits], axis=1)


def gf2_matrix_power_apply(state, steps):
    """Advance one LFSR by a large number of steps with GF(2) matrix squaring."""
    columns = [lfsr_step(1 << bit) for bit in range(32)]

    def apply(matrix, vector):
        result = 0
        bit = 0
        while vector:
            if vector & 1:
                result ^= matrix[bit]
            vector >>= 1
            bit += 1
        return result

    while steps:
        if steps & 1:
            state = apply(columns, state)
        columns = [apply(columns, column) for column in columns]
        steps >>= 1
    return state


def reciprocal_step(error_i, error_q, normalizer, step_register):
    """Step mantissa and shift of one channel from its error and normalizer."""
    exponent = normalizer.bit_length() - 1
    mantissa = normalizer >> (exponent - 15)
    reciprocal = min((1 << 31) // mantissa, 65535)
    scale = (step_register * reciprocal) >> 16
    step_i = error_i * scale
    step_q = error_q * scale
    shift_j = 0
    while shift_j < 16:
        if (-32768 <= step_i >> shift_j <= 32767) and (-32768 <= step_q >> shift_j <= 32767):
            break
        shift_j += 1
    mantissa_i = step_i >> shift_j
    mantissa_q = step_q >> shift_j
    shift = exponent + 4 - shift_j
    if shift > 40:
        mantissa_i >>= shift - 40
        mantissa_q >>= shift - 40
        shift = 40
    return mantissa_i, mantissa_q, shift


class SicCore:
    """CLK-side state: coefficients, history, reference power, sums, LFSRs."""

    def __init__(self, engines=2, variant=CHIP):
        if engines not in (2, 4):
            raise ValueError("ENGINES must be 2 or 4")
        self.engines = engines
        self.taps_per_engine = TAPS // engines
        self.variant = variant
        self.table = lfsr_table(CHANNELS * self.taps_per_engine)
        self.stats = {"coeff_saturations": 0, "pred_saturations": 0,
                      "dithered_taps": 0, "pass_sets": 0}
        self.clear()

    def clear(self):
        self.coeff_i = np.zeros((CHANNELS, TAPS), dtype=np.int64)
        self.coeff_q = np.zeros((CHANNELS, TAPS), dtype=np.int64)
        self.history_i = np.zeros(HISTORY, dtype=np.int64)
        self.history_q = np.zeros(HISTORY, dtype=np.int64)
        self.power = 0
        self.gain_sum = [0] * CHANNELS
        self.energy = [0] * CHANNELS
        self.lfsr = list(LFSR_SEEDS[:self.engines])

    def normalizer(self, channel):
        gain_sum = self.gain_sum[channel]
        weighted = (self.power * gain_sum) >> 12
        if self.variant.normalizer == "pg":
            return weighted + NORMALIZER_FLOOR
        return max(self.energy[channel], weighted) + NORMALIZER_FLOOR

    def dither_values(self):
        per_engine = []
        for engine in range(self.engines):
            states = lfsr_states(self.table, self.lfsr[engine])
            self.lfsr[engine] = int(states[-1])
            per_engine.append(states.reshape(CHANNELS, self.taps_per_engine))
        states = np.concatenate(per_engine, axis=1).astype(np.int64)
        return states & 0xFFFFFF, states >> 8

    def pass_set(self, errors, sample, step_register, gain_floor, threshold,
                 freeze, zero_step):
        """Run one pass set; errors is four (eI, eQ), sample is (xI, xQ).
        Returns four (yI, yQ) predictions for the next period."""
        sample_i, sample_q = sample

        # update reference power
        self.power = self.power - (self.power >> 12) + sample_i * sample_i + sample_q * sample_q

        # write the sample into the history
        self.history_i[1:] = self.history_i[:-1].copy()
        self.history_q[1:] = self.history_q[:-1].copy()
        self.history_i[0] = sample_i
        self.history_q[0] = sample_q

        # form each channel's step
        mantissa_i = np.zeros((CHANNELS, 1), dtype=np.int64)
        mantissa_q = np.zeros((CHANNELS, 1), dtype=np.int64)
        shifts = np.zeros((CHANNELS, 1), dtype=np.int64)
        for channel in range(CHANNELS):
            error_i, error_q = errors[channel]
            step_i, step_q, shift = reciprocal_step(
                error_i, error_q, self.normalizer(channel), step_register)
            if zero_step or (freeze >> channel) & 1:
                step_i = step_q = 0
            mantissa_i[channel, 0] = step_i
            mantissa_q[channel, 0] = step_q
            shifts[channel, 0] = shift

        # gather samples and dither
        predict_i = self.history_i[:TAPS]
        predict_q = self.history_q[:TAPS]
        update_i = self.history_i[1:]
        update_q = self.history_q[1:]
        dither_i, dither_q = self.dither_values()

        # tap gain
        old_i = self.coeff_i
        old_q = self.coeff_q
        magnitude = np.maximum(np.abs(old_i), np.abs(old_q))
        gain = np.maximum(magnitude >> 4, gain_floor)

        # increment before rounding
        gained_i = gain * mantissa_i
        gained_q = gain * mantissa_q
        raw_i = gained_i * update_i + gained_q * update_q
        raw_q = gained_q * update_i - gained_i * update_q

        # pair dither decision
        if self.variant.dither == "pair":
            pair = magnitude.reshape(CHANNELS, TAPS // 2, 2).max(axis=2) >= threshold
            dithered = np.repeat(pair, 2, axis=1)
        elif self.variant.dither == "full":
            dithered = np.ones((CHANNELS, TAPS), dtype=bool)
        else:
            dithered = np.zeros((CHANNELS, TAPS), dtype=bool)
        self.stats["dithered_taps"] += int(dithered.sum())

        # round the increment
        low = shifts <= 24
        down = np.where(low, 24 - shifts, 0)
        up = np.where(low, 0, shifts - 24)
        offset_i = np.where(dithered, (dither_i >> down) << up, np.int64(1) << (shifts - 1))
        offset_q = np.where(dithered, (dither_q >> down) << up, np.int64(1) << (shifts - 1))
        delta_i = (raw_i + offset_i) >> shifts
        delta_q = (raw_q + offset_q) >> shifts

        # saturate and write back
        sum_i = old_i + delta_i
        sum_q = old_q + delta_q
        self.stats["coeff_saturations"] += int(
            np.count_nonzero(np.abs(sum_i) > COEFF_MAX) + np.count_nonzero(np.abs(sum_q) > COEFF_MAX))
        new_i = np.clip(sum_i, -COEFF_MAX, COEFF_MAX)
        new_q = np.clip(sum_q, -COEFF_MAX, COEFF_MAX)
        self.coeff_i = new_i
        self.coeff_q = new_q

        # accumulate per engine
        use_i, use_q = (new_i, new_q) if self.variant.prediction == "updated" else (old_i, old_q)
        product_i = use_i * predict_i - use_q * predict_q
        product_q = use_i * predict_q + use_q * predict_i
        acc_i = product_i.reshape(CHANNELS, self.engines, self.taps_per_engine).sum(axis=2)
        acc_q = product_q.reshape(CHANNELS, self.engines, self.taps_per_engine).sum(axis=2)
        assert np.all(np.abs(acc_i) < ACC_LIMIT) and np.all(np.abs(acc_q) < ACC_LIMIT)
        total_i = acc_i.sum(axis=1)
        total_q = acc_q.sum(axis=1)

        # sums for the next pass set
        energy_per_tap = predict_i * predict_i + predict_q * predict_q
        self.gain_sum = [int(value) for value in gain.sum(axis=1)]
        self.energy = [int(value) for value in (gain * energy_per_tap).sum(axis=1)]

        # round the predictions
        predictions = []
        for channel in range(CHANNELS):
            values = []
            for total in (int(total_i[channel]), int(total_q[channel])):
                rounded = (total + 1024) >> 11
                if not PRED_MIN <= rounded <= PRED_MAX:
                    self.stats["pred_saturations"] += 1
                values.append(clamp(rounded, PRED_MIN, PRED_MAX))
            predictions.append(tuple(values))
        self.stats["pass_sets"] += 1
        return predictions

    def silent_passes(self, count):
        """Advance by count pass sets of zero reference and zero error.
        Exact only while the history is all zero."""
        assert not self.history_i.any() and not self.history_q.any()
        for _ in range(count):
            self.power = self.power - (self.power >> 12)
        steps = count * CHANNELS * self.taps_per_engine
        self.lfsr = [gf2_matrix_power_apply(state, steps) for state in self.lfsr]
        self.energy = [0] * CHANNELS
        self.stats["pass_sets"] += count


# Timing

class AmbiguousTiming(Exception):
    pass


class CaseError(Exception):
    pass


class Timebase:
    """Times in SCLK cycles as a constant plus bounded unknown durations."""

    def __init__(self):
        self.low = []
        self.high = []

    def variable(self, low, high):
        self.low.append(low)
        self.high.append(high)
        return len(self.low) - 1

    def lin(self, const, *variables):
        return (const, tuple(sorted(variables)))

    def plus(self, lin, const=0, variable=None):
        variables = lin[1] if variable is None else tuple(sorted(lin[1] + (variable,)))
        return (lin[0] + const, variables)

    def span(self, later, earlier):
        """Bounds of later - earlier."""
        low = high = later[0] - earlier[0]
        counts = {}
        for variable in later[1]:
            counts[variable] = counts.get(variable, 0) + 1
        for variable in earlier[1]:
            counts[variable] = counts.get(variable, 0) - 1
        for variable, count in counts.items():
            if count > 0:
                low += count * self.low[variable]
                high += count * self.high[variable]
            elif count < 0:
                low += count * self.high[variable]
                high += count * self.low[variable]
        return low, high

    def latest(self, *options):
        """Maximum of several times, each a list of lins."""
        items = []
        for option in options:
            if option is not None:
                items.extend(option)
        kept = []
        for index, item in enumerate(items):
            dominated = False
            for other_index, other in enumerate(items):
                if other_index == index:
                    continue
                if self.span(other, item)[0] >= 0 and (
                        self.span(item, other)[0] < 0 or other_index < index):
                    dominated = True
                    break
            if not dominated:
                kept.append(item)
        return kept

    def shift(self, times, const=0, variable=None):
        return [self.plus(item, const, variable) for item in times]

    def order(self, first, second, margin):
        """'before' if first surely precedes second by more than margin,
        'after' if it surely follows it, else 'ambiguous'."""
        before = all(any(self.span(b, a)[0] > margin for b in second) for a in first)
        if before:
            return "before"
        after = all(any(self.span(a, b)[0] > margin for a in first) for b in second)
        if after:
            return "after"
        return "ambiguous"

    def describe(self, times):
        bounds = []
        for lin in times:
            low = high = lin[0]
            for variable in lin[1]:
                low += self.low[variable]
                high += self.high[variable]
            bounds.append(f"{low:.0f}..{high:.0f}")
        return "max(" + ", ".join(bounds) + ")"


class Timing:
    """Assumed bounds, in SCLK cycles, of everything the stimulus does not fix."""

    def __init__(self, engines=2):
        clocks_per_sclk = 4
        tolerance = 0.005
        pass_clocks = CHANNELS * TAPS // engines
        self.pass_set = (pass_clocks / clocks_per_sclk * (1 - tolerance),
                         (pass_clocks + 208) / clocks_per_sclk * (1 + tolerance))
        self.entry_crossing = (0, 20)
        self.prediction_crossing = (0, 10)
        self.clear = (0, 280)
        self.write_land = (55, 110)
        self.write_tail = (2, 40)
        self.read_sample = (18, 70)
        self.read_tail = (12, 120)
        self.reset_done = (3, 60)
        self.wait_tail = (80, 600)
        self.sclk_release = 4
        self.margin = 4
        self.reset_margin = 8
        self.output_cycles = 20
        # RANGE, and irq from STATUS or RANGE, follow the take by at most 3 clk cycles
        self.flag_lag = (0, 1)


# Chip

class Entry:
    def __init__(self, number, serial, errors, sample, flags, arrival, clipped=0):
        self.number = number
        self.serial = serial
        self.errors = errors
        self.sample = sample
        self.flags = flags
        self.arrival = arrival
        self.clipped = clipped
        self.start = None
        self.flag_times = None
        self.end = None
        self.landing = None
        self.send = True
        self.predictions = None

    def status_bits(self):
        flags = self.flags
        bits = 0
        if flags["late"]:
            bits |= STATUS_LATE
        if flags["missing"]:
            bits |= STATUS_MISSING
        if flags["doubled"]:
            bits |= STATUS_DOUBLED
        if flags["abort"]:
            bits |= STATUS_ABORT
        if flags["overrun"]:
            bits |= STATUS_OVERRUN
        return bits

    def range_bits(self, variant):
        if variant.range_event == "clip":
            return self.clipped
        bits = 0
        for channel, pair in enumerate(self.errors):
            if any(value in (OUT_MIN, OUT_MAX) for value in pair):
                bits |= 1 << channel
        return bits


class Prediction:
    def __init__(self, tag, serial, values, landing):
        self.tag = tag
        self.serial = serial
        self.values = values
        self.landing = landing


class FrameParser:
    def __init__(self, length):
        self.length = length
        self.reset()

    def reset(self):
        self.data = None
        self.start = None

    def byte(self, frame, value, time):
        """Returns ('done', bytes, start), ('abort', None, None) or None."""
        result = None
        if frame:
            if self.data is not None:
                result = ("abort", None, None)
            self.data = [value]
            self.start = time
        elif self.data is not None:
            self.data.append(value)
        if self.data is not None and len(self.data) == self.length:
            done = ("done", self.data, self.start)
            self.data = None
            self.start = None
            if result is not None:
                raise CaseError("frame completes in the cycle that breaks another")
            return done
        return result


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_receive(data):
    values = []
    for index in range(0, 16, 2):
        values.append(signed((data[index] << 8) | data[index + 1], 16))
    return values


def decode_reference(data):
    word = (data[0] << 16) | (data[1] << 8) | data[2]
    return signed(word >> 12, 12), signed(word, 12)


class SicChip:
    """Frame-level model of the chip driven by a stimulus of port operations.

    Operations: ('idle', n), ('cycle', rx_frame, rx_valid, rx_data,
    ref_frame, ref_valid, ref_data), ('spi_write', address, data),
    ('spi_read', address, mask), ('reset', n), ('mark', id),
    ('wait_reset_done',), ('end',), and in release 2.1 ('check_irq',).
    """

    def __init__(self, engines=2, variant=CHIP, timing=None, release="2.0"):
        if release not in RELEASES:
            raise ValueError(f"release must be one of {', '.join(RELEASES)}")
        self.release = release
        self.engines = engines
        self.core = SicCore(engines, variant)
        self.timing = timing or Timing(engines)
        self.time = Timebase()
        self.log = []

    # stimulus to timed port events

    def _events(self, ops):
        timing = self.timing
        time = self.time
        now = time.lin(0)
        events = []
        rx_parser = FrameParser(16)
        ref_parser = FrameParser(3)
        blocked = []
        last_rx_start = None
        pending_reset = None
        started = False

        def busy(at):
            for window_start, window_end in blocked:
                if time.order([at], [window_start], 0) == "before":
                    continue
                if time.order([at], [window_end], 0) == "after":
                    continue
                return True
            return False

        for index, op in enumerate(ops):
            kind = op[0]
            if pending_reset is not None and kind != "wait_reset_done":
                raise CaseError(f"op {index}: a RESET write must be followed by WAIT_RESET_DONE")
            if not started and kind not in ("reset", "mark"):
                raise CaseError("the stimulus must begin with RESET")
            if kind == "idle":
                now = time.plus(now, op[1])
            elif kind == "mark":
                events.append(("mark", now, op[1]))
            elif kind == "cycle":
                _, rx_frame, rx_valid, rx_data, ref_frame, ref_valid, ref_data = op
                if (rx_valid or ref_valid) and busy(now):
                    raise AmbiguousTiming(f"op {index}: port byte while the SCLK domain may be in reset")
                rx_done = None
                ref_done = False
                if ref_valid:
                    result = ref_parser.byte(ref_frame, ref_data, now)
                    if result and result[0] == "abort":
                        events.append(("ref_abort", now))
                    elif result and result[0] == "done":
                        events.append(("ref_done", now, decode_reference(result[1])))
                        ref_done = True
                if rx_valid:
                    result = rx_parser.byte(rx_frame, rx_data, now)
                    if result and result[0] == "abort":
                        events.append(("rx_abort", now))
                    elif result and result[0] == "done":
                        rx_done = result
                if rx_done is not None:
                    if ref_done:
                        raise CaseError(f"op {index}: reference frame completes with the last receive byte")
                    start = rx_done[2]
                    length = time.span(now, start)
                    if length[1] > 63:
                        raise CaseError(f"op {index}: receive frame longer than 64 cycles")
                    if last_rx_start is not None and time.span(start, last_rx_start)[0] < 20:
                        raise CaseError(f"op {index}: receive frames start less than 20 cycles apart")
                    last_rx_start = start
                    events.append(("rx_done", now, decode_receive(rx_done[1]), index))
                now = time.plus(now, 1)
            elif kind == "spi_write":
                address, data = op[1], op[2]
                land = time.plus(now, 0, time.variable(*timing.write_land))
                if address == REG_RESET and data & 3:
                    pending_reset = (land, data & 3)
                else:
                    events.append(("write", land, address, data))
                now = time.plus(land, 0, time.variable(*timing.write_tail))
            elif kind == "spi_read":
                sample = time.plus(now, 0, time.variable(*timing.read_sample))
                events.append(("read", sample, op[1], index))
                now = time.plus(sample, 0, time.variable(*timing.read_tail))
            elif kind == "reset":
                cycles = op[1]
                if cycles < 8:
                    raise CaseError(f"op {index}: rst_n shorter than 8 sclk cycles")
                release = time.plus(now, cycles)
                events.append(("rstn", now, release))
                rx_parser.reset()
                ref_parser.reset()
                last_rx_start = None
                blocked.append((now, time.plus(release, timing.sclk_release - 1)))
                now = release
                started = True
            elif kind == "wait_reset_done":
                if pending_reset is None:
                    sample = time.plus(now, 0, time.variable(*timing.read_sample))
                    now = time.plus(sample, 0, time.variable(*timing.read_tail))
                    continue
                land, bits = pending_reset
                pending_reset = None
                done = time.plus(land, 0, time.variable(*timing.reset_done))
                events.append(("reset_bits", land, bits, done))
                blocked.append((land, time.plus(done, timing.sclk_release)))
                if bits & 2:
                    rx_parser.reset()
                    ref_parser.reset()
                    last_rx_start = None
                now = time.plus(done, 0, time.variable(*timing.wait_tail))
            elif kind == "check_irq":
                if self.release == "2.0":
                    raise CaseError(f"op {index}: release 2.0 has no CHECK_IRQ")
                now = time.plus(now, CHECK_IRQ_CYCLES)
                events.append(("irq", now, index))
            elif kind == "end":
                events.append(("end", now))
                break
            else:
                raise CaseError(f"op {index}: unknown operation {kind}")
        else:
            raise CaseError("the stimulus has no END")
        return events

    # register file

    def _reset_registers(self):
        self.registers = dict(RESET_VALUES)
        if self.release == "2.1":
            self.registers.update(RANGE_RESET_VALUES)

    def _write(self, address, data):
        data &= 0xFFFF
        if address == REG_STEP:
            self.registers[REG_STEP] = data
        elif address == REG_GAIN_FLOOR:
            self.registers[REG_GAIN_FLOOR] = (data & 0x7FF) or 1
        elif address == REG_DITHER_THRESHOLD:
            self.registers[REG_DITHER_THRESHOLD] = data & 0x7FFF
        elif address == REG_FREEZE:
            self.registers[REG_FREEZE] = data & 0xF
        elif address == REG_STATUS:
            self.registers[REG_STATUS] &= ~data & 0x1F
        elif address == REG_IRQ_ENABLE:
            width = 0x3F if self.core.variant.range_enable == "status_bit5" else 0x1F
            self.registers[REG_IRQ_ENABLE] = data & width
        elif self.release == "2.1" and address == REG_RANGE:
            self.registers[REG_RANGE] &= ~data & 0xF
        elif self.release == "2.1" and address == REG_RANGE_IRQ_ENABLE:
            self.registers[REG_RANGE_IRQ_ENABLE] = data & 0xF

    def _read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address in self.registers:
            return self.registers[address]
        if address == REG_PASS_COUNT:
            return self.pass_count & 0xFFFF
        if address == REG_TAP_COUNT:
            return self.tap_count
        if self.release == "2.1" and address == REG_REVISION:
            return REVISION_VALUE
        return 0

    def _range_bits(self, entry):
        if self.release == "2.0":
            return 0
        return entry.range_bits(self.core.variant)

    def _irq(self):
        registers = self.registers
        level = registers[REG_STATUS] & registers[REG_IRQ_ENABLE] & 0x1F
        if self.release == "2.1":
            level |= registers[REG_RANGE] & registers[REG_RANGE_IRQ_ENABLE]
            if self.core.variant.range_enable == "status_bit5" and registers[REG_IRQ_ENABLE] & 0x20:
                level |= registers[REG_RANGE]
        return 1 if level else 0

    # CLK side

    def _clear_clk(self):
        self.core.clear()
        self.pass_count = 0
        self.tap_count = 0
        self.running = None
        self.last_end = None

    def _clear_fifos(self):
        self.pending = []
        self.flying = []
        self.prediction_fifo = []
        self.outstanding = 0
        self.latest_written = False
        self.primed = True

    def _clear_sclk(self):
        self.number = 0
        self.reference_count = 0
        self.reference = (0, 0)
        self.abort_pending = False
        self.overrun_pending = False

    def _start(self, entry):
        registers = self.registers
        flags = entry.flags
        registers[REG_STATUS] |= entry.status_bits()
        if self.release == "2.1":
            registers[REG_RANGE] |= self._range_bits(entry)
        zero_step = flags["late"] or (flags["primed"] and self.core.variant.primed == "zero")
        entry.predictions = self.core.pass_set(
            entry.errors, entry.sample, registers[REG_STEP], registers[REG_GAIN_FLOOR],
            registers[REG_DITHER_THRESHOLD], registers[REG_FREEZE], zero_step)
        self.predictions[entry.serial] = entry.predictions
        self.log.append(("start", entry.serial, dict(registers), zero_step))

    def _finish(self, entry):
        self.pass_count += 1
        self.tap_count = CHANNELS * TAPS
        if entry.send:
            self.flying.append(Prediction((entry.number + 1) & 3, entry.serial,
                                          entry.predictions, entry.landing))

    def _stale_rule(self):
        """'count' keeps a prediction on the count and the tag alone, as in
        release 2.0; 'written' also needs the latest entry to be written."""
        if self.release == "2.0":
            return "count"
        return self.core.variant.kept

    def _drop_stale(self):
        # Keep only the prediction of the latest written entry for the next frame
        # In release 2.1 a dropped entry since then voids it, because after
        # 4m dropped entries an older prediction carries the next frame's tag.
        written = self.latest_written or self._stale_rule() == "count"
        while self.prediction_fifo and (self.prediction_fifo[0].tag != self.number
                                        or self.outstanding != 1 or not written):
            self.prediction_fifo.pop(0)
            self.outstanding = max(0, self.outstanding - 1)

    def _advance(self, at, kind, what):
        """Apply every CLK-side step and prediction arrival that surely
        precedes an event; fail where one that matters to it may not."""
        timing = self.timing
        time = self.time
        margin = timing.reset_margin if kind == "reset" else timing.margin
        touches = {
            "start": kind in ("rx", "config", "status", "reset", "range", "irq"),
            "end": kind in ("count", "reset"),
            "landing": kind in ("rx", "reset"),
        }

        # A STATUS, RANGE or irq access depends only on entries that set its bits
        def relevant(entry):
            if kind == "status":
                return entry.status_bits()
            if kind == "range":
                return self._range_bits(entry)
            if kind == "irq":
                return entry.status_bits() | self._range_bits(entry)
            return True

        # RANGE and irq follow the take, so their accesses are ordered with the later time
        def start_times(entry):
            if kind in ("range", "irq") and relevant(entry):
                return entry.flag_times
            return entry.start

        def check(occasion, times, label, entry=None):
            if not touches[occasion]:
                return
            if occasion == "start" and not relevant(entry):
                return
            if time.order(times, at, margin) != "after":
                raise AmbiguousTiming(
                    f"{label} at {time.describe(times)} is not clearly ordered with "
                    f"{what} at {time.describe(at)}")

        while True:
            if self.running is not None:
                occasion, times = "end", self.running.end
            elif self.pending:
                occasion, times = "start", start_times(self.pending[0])
            else:
                break
            order = time.order(times, at, margin)
            if order != "before":
                break
            if occasion == "end":
                self._finish(self.running)
                self.running = None
            else:
                entry = self.pending.pop(0)
                self._start(entry)
                self.running = entry

        if self.running is not None:
            check("end", self.running.end, f"end of pass set {self.running.serial}")
            if self.running.send:
                check("landing", self.running.landing,
                      f"prediction of pass set {self.running.serial}")
        for entry in self.pending:
            check("start", start_times(entry), f"start of pass set {entry.serial}", entry)
            check("end", entry.end, f"end of pass set {entry.serial}")
            check("landing", entry.landing, f"prediction of pass set {entry.serial}")

        still_flying = []
        for prediction in self.flying:
            order = time.order(prediction.landing, at, margin)
            if order == "before" and not still_flying:
                self.prediction_fifo.append(prediction)
                self._drop_stale()
                if len(self.prediction_fifo) > PREDICTION_FIFO_DEPTH:
                    raise CaseError("prediction FIFO overflows")
            else:
                if order != "after" and touches["landing"]:
                    raise AmbiguousTiming(
                        f"prediction of pass set {prediction.serial} at "
                        f"{time.describe(prediction.landing)} is not clearly ordered with "
                        f"{what} at {time.describe(at)}")
                still_flying.append(prediction)
        self.flying = still_flying

    def _schedule(self, entry):
        timing = self.timing
        time = self.time
        start = time.latest(self.last_end, entry.arrival, self.clear_end)
        entry.start = start
        if self.release == "2.1":
            entry.flag_times = time.shift(start, 0, time.variable(*timing.flag_lag))
        entry.end = time.shift(start, 0, time.variable(*timing.pass_set))
        entry.landing = time.shift(entry.end, 0, time.variable(*timing.prediction_crossing))
        self.last_end = entry.end

    # SCLK side

    def _receive(self, at, received, op_index):
        time = self.time
        timing = self.timing
        if self.reference_count == 0:
            sample = (0, 0)
        else:
            sample = self.reference
        flags = {"late": False, "primed": False,
                 "missing": self.reference_count == 0,
                 "doubled": self.reference_count > 1,
                 "abort": self.abort_pending, "overrun": self.overrun_pending}
        serial = self.serial
        self.serial += 1
        if self.primed:
            flags["primed"] = True
            values = [(0, 0)] * CHANNELS
            self.primed = False
            self.outstanding = max(0, self.outstanding - len(self.prediction_fifo))
            self.prediction_fifo = []
        elif self.prediction_fifo and self.prediction_fifo[0].tag == self.number:
            prediction = self.prediction_fifo.pop(0)
            self.outstanding -= 1
            # Only the count-and-tag variant of release 2.1 serves an aliased prediction
            aliased = prediction.serial != serial - 1
            if aliased and not (self.release == "2.1" and self._stale_rule() == "count"):
                raise CaseError(
                    f"frame {serial} would take the prediction of pass set "
                    f"{prediction.serial} through tag aliasing")
            values = prediction.values
        else:
            flags["late"] = True
            values = [(0, 0)] * CHANNELS

        errors = []
        clipped = 0
        for channel in range(CHANNELS):
            pair = []
            for part in range(2):
                difference = received[2 * channel + part] - values[channel][part]
                if not OUT_MIN <= difference <= OUT_MAX:
                    self.stats["out_saturations"] += 1
                    clipped |= 1 << channel
                pair.append(clamp(difference, OUT_MIN, OUT_MAX))
            errors.append(tuple(pair))
        self.outputs.append(errors)
        self.frames.append({"serial": serial, "op": op_index, "number": self.number,
                            "flags": dict(flags), "received": received,
                            "prediction": values, "output": errors, "sample": sample,
                            "clipped": clipped})

        if len(self.pending) >= FRAME_FIFO_DEPTH:
            self.overrun_pending = True
            self.latest_written = False
            self.frames[-1]["dropped"] = True
        else:
            arrival = [time.plus(at[0], 0, time.variable(*timing.entry_crossing))]
            entry = Entry(self.number, serial, errors, sample, flags, arrival, clipped)
            self._schedule(entry)
            self.pending.append(entry)
            self.outstanding += 1
            self.latest_written = True
            self.abort_pending = False
            self.overrun_pending = False

        self.number = (self.number + 1) & 3
        self.reference_count = 0
        self._drop_stale()

    # run

    def run(self, ops):
        """Returns the expected output frames and the expected read data
        (op index to value)."""
        time = self.time
        timing = self.timing
        events = self._events(ops)
        self._reset_registers()
        self._clear_clk()
        self._clear_fifos()
        self._clear_sclk()
        self.clear_end = None
        self.serial = 0
        self.outputs = []
        self.frames = []
        self.reads = {}
        self.irq_levels = {}
        self.predictions = {}
        self.stats = {"out_saturations": 0}
        self.last_receive = None
        self.last_write = None

        for event in events:
            kind = event[0]
            at = [event[1]]
            if kind == "mark":
                continue
            if kind == "end":
                self._advance(at, "other", "END")
                break
            if kind == "rx_done":
                self._advance(at, "rx", f"receive frame at op {event[3]}")
                self._receive(at, event[2], event[3])
                self.last_receive = at
            elif kind == "ref_done":
                self.reference_count += 1
                self.reference = event[2]
            elif kind in ("rx_abort", "ref_abort"):
                self.abort_pending = True
                if kind == "rx_abort" and self.core.variant.broken == "count":
                    self.number = (self.number + 1) & 3
                    self.serial += 1
            elif kind == "write":
                address = event[2]
                category = "config" if address in (REG_STEP, REG_GAIN_FLOOR, REG_DITHER_THRESHOLD,
                                                   REG_FREEZE, REG_STATUS) else "other"
                if self.release == "2.1" and address == REG_RANGE:
                    category = "range"
                self._advance(at, category, f"write of 0x{address:02x}")
                self._write(address, event[3])
                self.last_write = at
            elif kind == "read":
                address = event[2]
                category = {REG_STATUS: "status", REG_PASS_COUNT: "count",
                            REG_TAP_COUNT: "count"}.get(address, "other")
                if self.release == "2.1" and address == REG_RANGE:
                    category = "range"
                self._advance(at, category, f"read of 0x{address:02x} at op {event[3]}")
                self.reads[event[3]] = self._read(address)
            elif kind == "irq":
                what = f"irq check at op {event[2]}"
                self._advance(at, "irq", what)
                if self.last_write is not None:
                    # irq follows a register write by one clk cycle
                    follows = time.shift(self.last_write, 1)
                    if time.order(follows, at, timing.margin) != "before":
                        raise AmbiguousTiming(
                            f"register write at {time.describe(self.last_write)} is not clearly "
                            f"ordered with {what} at {time.describe(at)}")
                self.irq_levels[event[2]] = self._irq()
            elif kind == "rstn":
                release = event[2]
                self._advance(at, "reset", "rst_n")
                self._check_output_done(at)
                self._reset_registers()
                self._clear_clk()
                self._clear_fifos()
                self._clear_sclk()
                self.clear_end = [time.plus(release, 0, time.variable(*timing.clear))]
            elif kind == "reset_bits":
                bits, done = event[2], event[3]
                self._advance(at, "reset", f"RESET={bits}")
                if bits & 2:
                    self._check_output_done(at)
                if bits & 1:
                    self._clear_clk()
                    self.clear_end = [time.plus(done, 0, time.variable(*timing.clear))]
                elif self.running is not None:
                    self.running.send = False
                if bits & 2:
                    self._clear_sclk()
                self._clear_fifos()
                if self.release == "2.1" and self.core.variant.range_reset == "bits":
                    self.registers.update(RANGE_RESET_VALUES)
        else:
            raise CaseError("no END event")

        self.stats.update(self.core.stats)
        return self.outputs, self.reads

    def _check_output_done(self, at):
        if self.last_receive is None:
            return
        if self.time.order(self.last_receive, at, self.timing.output_cycles) != "before":
            raise AmbiguousTiming("an output frame may still be leaving at an SCLK-domain reset")
