# Odiham-CPT reference model

import math
import os
from dataclasses import dataclass, field

# Pin the math library to one thread
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

PHASE_MODULUS = 1 << 32
TAPS = 160
RESULT_WORDS = 162
RECORDS = 128
ALLOWED_LANES = (24, 25, 27, 28, 29, 32, 33, 34, 35, 40, 41, 42, 43, 54, 55, 56)
LANES = 35
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
SAMPLE_RATE_KHZ = 998_400
CLOCK_KHZ = 1_123_200
FAST_CLOCK_KHZ = 1_248_000

# Back end stages in core cycles, from the RTL
PASS_START_CYCLES = 3
UNLOAD_START_CYCLES = 4
CORDIC_CYCLES = 16
PATH_CYCLES = 7
TRACKER_CYCLES = 15
RESULT_START_CYCLES = 4
READY_CYCLES = 2


# Round and saturate

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def round_ties_away(x, shift):
    half = 1 << (shift - 1)
    magnitude = (abs(x) + half) >> shift
    return -magnitude if x < 0 else magnitude


# Deliver samples

def cadence(clock_khz):
    common = math.gcd(SAMPLE_RATE_KHZ, clock_khz)
    return SAMPLE_RATE_KHZ // common, clock_khz // common


# Step a phase accumulator by the sample rate in every clk cycle. A cycle holds a sample when
# the accumulator passes the clock rate. The two rates have an exact ratio, so the pattern
# repeats and start only chooses where the gaps fall.
def valid_cadence(cycles, clock_khz, start=0):
    assert 0 <= start < clock_khz
    valid = []
    phase = start
    for _ in range(cycles):
        phase += SAMPLE_RATE_KHZ
        valid.append(int(phase >= clock_khz))
        phase -= clock_khz * valid[-1]
    return valid


def check_cadence(valid, clock_khz):
    samples, block = cadence(clock_khz)
    totals = np.convolve(np.asarray(valid, dtype=np.int64), np.ones(block, dtype=np.int64), "valid")
    wrong = np.flatnonzero(totals != samples)
    assert not wrong.size, f"{totals[wrong[0]]} samples in the {block} cycles from cycle {wrong[0]}, not {samples}"


# Derotate

def sine_table():
    return [math.floor(2047 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5) for k in range(256)]


SINE_TABLE = sine_table()


def sine_cosine(theta):
    quadrant = (theta >> 30) & 3
    index = (theta >> 22) & 255
    low = SINE_TABLE[index]
    high = SINE_TABLE[255 - index]
    return ((low, high), (high, -low), (-low, -high), (-high, low))[quadrant]


def nco_rotate(i, q, theta):
    sine, cosine = sine_cosine(theta)
    u = i * cosine + q * sine
    v = q * cosine - i * sine
    return saturate(round_ties_away(u, 9), 10), saturate(round_ties_away(v, 9), 10)


# Expand the code and accumulate

def decode_chip(bits):
    return {0: 0, 1: 1, 2: 0, 3: -1}[bits & 3]


def expand_code(chips, R, P):
    return [chip if n < P else 0 for chip in chips for n in range(R)]


def accumulate(samples, N, S):
    accumulated = [(0, 0)] * N
    for s in range(S * N):
        i, q = samples[s]
        total_i, total_q = accumulated[s % N]
        accumulated[s % N] = (total_i + i, total_q + q)
    for total_i, total_q in accumulated:
        assert -32768 <= total_i <= 32767 and -32768 <= total_q <= 32767
    return accumulated


def symbol_ram_words(accumulated):
    words = []
    for w in range(len(accumulated) // 2):
        (i0, q0), (i1, q1) = accumulated[2 * w], accumulated[2 * w + 1]
        word = (i0 & 0xFFFF) | (q0 & 0xFFFF) << 16 | (i1 & 0xFFFF) << 32 | (q1 & 0xFFFF) << 48
        words.append((w // 128, w % 128, word))
    return words


# Correlate

def correlate(accumulated, code, offset):
    N = len(code)
    values = np.array(accumulated, dtype=np.int64)
    code_array = np.array(code, dtype=np.int64)
    taps = []
    for t in range(TAPS):
        lag = (offset + t) % N
        shifted = np.roll(code_array, lag)
        total_i = int(values[:, 0] @ shifted)
        total_q = int(values[:, 1] @ shifted)
        taps.append(((total_i + 2) >> 2, (total_q + 2) >> 2))
    return taps


# Convert taps and find the first path

def cordic(i, q):
    if i < 0:
        x, y, z = -i, -q, 32768
    else:
        x, y, z = i, q, 0
    for stage, angle in enumerate(CORDIC_ANGLES):
        if y < 0:
            x, y, z = x - (y >> stage), y + (x >> stage), z - angle
        else:
            x, y, z = x + (y >> stage), y - (x >> stage), z + angle
        assert -(1 << 26) <= x < (1 << 26) and -(1 << 26) <= y < (1 << 26)
    return z & 0xFFFF


def magnitude(i, q):
    return max(abs(i), abs(q)) + (min(abs(i), abs(q)) >> 1)


def peak_index(taps):
    magnitudes = [magnitude(i, q) for i, q in taps]
    return magnitudes.index(max(magnitudes))


def first_path(taps, threshold, ratio, search_back):
    magnitudes = [magnitude(i, q) for i, q in taps]
    peak = peak_index(taps)
    peak_magnitude = magnitudes[peak]
    if peak_magnitude <= threshold:
        return False, peak
    floor = (peak_magnitude * ratio) >> 8
    for j in range(max(0, peak - search_back), peak + 1):
        if magnitudes[j] > threshold and magnitudes[j] >= floor:
            return True, j
    raise AssertionError("the peak tap always qualifies")


# Pack result words

def tap_word(i, q, phase):
    return (i & 0xFFFFFF) << 40 | (q & 0xFFFFFF) << 16 | (phase & 0xFFFF)


def record(found, slip, index, phase, i, q):
    rounded_i = (i + 16) >> 5
    rounded_q = (q + 16) >> 5
    assert -(1 << 18) <= rounded_i < (1 << 18) and -(1 << 18) <= rounded_q < (1 << 18)
    return (int(found) << 63 | int(slip) << 62 | (index & 0xFF) << 54 | (phase & 0xFFFF) << 38
            | (rounded_i & 0x7FFFF) << 19 | (rounded_q & 0x7FFFF))


def prediction_word(phase, frequency):
    return (phase % PHASE_MODULUS) << 32 | (frequency % PHASE_MODULUS)


# Update the tracker

@dataclass(frozen=True)
class TrackerState:
    reference: int | None
    frequency: int


@dataclass(frozen=True)
class TrackerUpdate:
    state: TrackerState
    slip: bool
    error: int
    phase: int
    frequency: int
    prediction: int


def tracker_start(freq_seed):
    return TrackerState(None, freq_seed % PHASE_MODULUS)


def tracker_update(state, found, measured, predicted, skip_frequency, phase_gain, freq_gain, freq_shift,
                   slip_threshold, spacing):
    reference = state.reference
    error = 0
    slip = False
    if found and reference is None:
        reference = measured
    elif found:
        error = to_signed(measured - reference, 16)
        slip = abs(error) > slip_threshold
    used = 0 if slip else error
    phase = (predicted + used * phase_gain * 256) % PHASE_MODULUS
    frequency = state.frequency
    if not skip_frequency:
        frequency = (frequency + ((used * freq_gain) >> freq_shift)) % PHASE_MODULUS
    prediction = (phase + frequency * spacing) % PHASE_MODULUS
    return TrackerUpdate(TrackerState(reference, frequency), slip, error, phase, frequency, prediction)


# Hold the settings

@dataclass
class Settings:
    code_length: int
    chip_length: int
    chip_on: int
    symbols: int
    window_offset: int
    spacing: int
    freq_seed: int
    noise_threshold: int
    peak_ratio: int
    search_back: int
    phase_gain: int
    freq_gain: int
    freq_shift: int
    slip_threshold: int
    code: list = field(default_factory=lambda: [0] * 127)

    @property
    def symbol_length(self):
        return self.code_length * self.chip_length

    def chips(self):
        return [decode_chip(bits) for bits in self.code[:self.code_length]]

    def check(self):
        assert 8 <= self.code_length <= 127
        assert self.chip_length in (2, 4, 6, 8)
        assert 1 <= self.chip_on <= self.chip_length
        assert 1 <= self.symbols <= 64
        assert 0 <= self.window_offset < self.symbol_length
        assert 17 <= self.spacing < (1 << 24)
        assert 0 <= self.freq_seed < PHASE_MODULUS
        assert 0 <= self.noise_threshold < (1 << 25)
        assert 0 <= self.peak_ratio < 256 and 0 <= self.search_back <= 32
        assert 0 <= self.phase_gain < 256 and 0 <= self.freq_gain < 256 and 0 <= self.freq_shift < 32
        assert 0 <= self.slip_threshold < (1 << 16)
        assert len(self.code) == 127 and all(0 <= bits <= 3 for bits in self.code)


def register_writes(settings):
    writes = [
        (0x020, settings.code_length),
        (0x024, settings.chip_length),
        (0x028, settings.chip_on),
        (0x02C, settings.symbols),
        (0x030, settings.window_offset),
        (0x034, settings.spacing),
        (0x038, settings.freq_seed),
        (0x03C, settings.noise_threshold),
        (0x040, settings.peak_ratio),
        (0x044, settings.search_back),
        (0x048, settings.phase_gain | settings.freq_gain << 8 | settings.freq_shift << 16),
        (0x04C, settings.slip_threshold),
    ]
    padded = settings.code + [0]
    for register in range(8):
        data = 0
        for c in range(16):
            data |= padded[16 * register + c] << (2 * c)
        writes.append((0x080 + 4 * register, data))
    return writes


# Process a fragment

@dataclass
class FragmentResult:
    taps: list
    phases: list
    found: bool
    index: int
    peak: int
    update: TrackerUpdate
    record: int
    words: list


def process_fragment(settings, samples, code, tracker, predicted, skip_frequency):
    accumulated = accumulate(samples, settings.symbol_length, settings.symbols)
    taps = correlate(accumulated, code, settings.window_offset)
    phases = [cordic(i, q) for i, q in taps]
    found, index = first_path(taps, settings.noise_threshold, settings.peak_ratio, settings.search_back)
    peak = peak_index(taps)
    update = tracker_update(tracker, found, phases[index], predicted, skip_frequency, settings.phase_gain,
                            settings.freq_gain, settings.freq_shift, settings.slip_threshold, settings.spacing)
    word = record(found, update.slip, index, phases[index], *taps[index])
    words = [word, prediction_word(update.prediction, update.frequency)]
    words += [tap_word(i, q, phase) for (i, q), phase in zip(taps, phases)]
    return FragmentResult(taps, phases, found, index, peak, update, word, words)


# Time the back end

def passes(lanes):
    return -(-TAPS // lanes)


def correlation_cycles(N, lanes):
    return passes(lanes) * max(N // 2, lanes)


def search_reads(peak, search_back):
    return peak - max(0, peak - search_back) + 1


def latency_bound(lanes):
    return 2400 * 40 // lanes


# The last pass unloads lane by lane, so tap 159 leaves after the lanes below it in that pass.
def result_latency(N, lanes, peak, search_back):
    last_unload = TAPS - 1 - (passes(lanes) - 1) * lanes
    return (PASS_START_CYCLES + correlation_cycles(N, lanes) + UNLOAD_START_CYCLES + last_unload + CORDIC_CYCLES
            + search_reads(peak, search_back) + PATH_CYCLES + TRACKER_CYCLES + RESULT_START_CYCLES)


def transfer_end(ready, start):
    sent = 0
    cycle = start
    while True:
        if cycle >= len(ready) or ready[cycle]:
            sent += 1
            if sent == RESULT_WORDS:
                return cycle
        cycle += 1


# Simulate cycle by cycle

@dataclass
class Simulation:
    lanes: int
    stream: list
    accepted: list
    ignored: list
    last_samples: list
    fragments: list
    results: list
    records: list
    overrun_count: int
    spacing_count: int
    slip_count: int
    record_count: int
    armed: bool
    first_words: list = field(default_factory=list)
    ready_cycles: list = field(default_factory=list)
    taken_while_pending: list = field(default_factory=list)


def stream_word(valid, frag, str_i, str_q):
    if not valid:
        return 0
    return (str_q & 0x3FF) | (str_i & 0x3FF) << 10 | 1 << 20 | int(frag) << 21


# The back end takes a marker from the second cycle after word 161 of the previous fragment is
# transferred. Each overrun adds one spacing to the predicted phase in the second cycle after it,
# or later while additions queue, and only once the tracker is idle, and the core is not ready
# from the overrun to the cycle after the addition. The 128th record disarms the core two cycles
# after the tracker writes it.
def simulate(settings, stimulus, lanes=LANES):
    settings.check()
    assert lanes in ALLOWED_LANES, lanes
    N = settings.symbol_length
    length = settings.symbols * N
    code = expand_code(settings.chips(), settings.chip_length, settings.chip_on)
    ready = [word[4] for word in stimulus]

    theta = 0
    frequency = 0
    tracker = tracker_start(settings.freq_seed)
    next_frequency = tracker.frequency
    prediction = 0
    ignored_since = 0
    previous_marker = None
    samples = None
    simulation = Simulation(lanes, [], [], [], [], [], [], [], 0, 0, 0, 0, True)

    # Back end state, as cycles of the current fragment
    marker_ready = True
    rtl_ready = True
    busy_from = None
    idle_from = 0
    result_free_from = 0
    disarm_at = None
    pending = 0
    ignored_last = False

    for cycle, (valid, frag, rx_i, rx_q, _) in enumerate(stimulus):
        theta = (theta + frequency) % PHASE_MODULUS
        marker = bool(valid and frag)
        armed = disarm_at is None or cycle < disarm_at
        accepted = marker and armed and marker_ready
        ignored = marker and armed and not marker_ready

        # Take or ignore a marker
        if accepted:
            if previous_marker is not None:
                distance = (cycle - previous_marker) % settings.spacing
                if 8 < distance < settings.spacing - 8:
                    simulation.spacing_count = min(255, simulation.spacing_count + 1)
            theta = (prediction + ignored_since * next_frequency * settings.spacing) % PHASE_MODULUS
            frequency = next_frequency
            skip_frequency = ignored_since > 0
            predicted = theta
            ignored_since = 0
            previous_marker = cycle
            samples = []
            busy_from = cycle
            idle_from = None
            simulation.accepted.append(cycle)
        elif marker:
            simulation.ignored.append((cycle, ignored))
            if ignored and rtl_ready:
                simulation.taken_while_pending.append(cycle)
            if ignored:
                simulation.overrun_count = min(255, simulation.overrun_count + 1)
                ignored_since += 1

        # Add pending spacings while the tracker is idle
        # The RTL counts an overrun as pending only two cycles after it, so it would take a marker
        # in those two cycles; the specification holds the core from the overrun on.
        idle = idle_from is not None and cycle >= idle_from or busy_from is not None and cycle <= busy_from + 1
        adding = idle and pending > 0
        back_ready = idle and cycle >= result_free_from and pending == 0
        in_fragment = busy_from is not None and (idle_from is None or cycle < idle_from)
        rtl_ready = back_ready and not in_fragment and (disarm_at is None or cycle + 1 < disarm_at)
        marker_ready = rtl_ready and not ignored and not ignored_last
        pending += int(ignored_last) - int(adding)
        ignored_last = ignored

        # Derotate and accumulate
        if valid:
            str_i, str_q = nco_rotate(rx_i, rx_q, theta)
            simulation.stream.append(stream_word(True, frag, str_i, str_q))
            if samples is not None:
                samples.append((str_i, str_q))
        else:
            simulation.stream.append(0)

        # Process a completed fragment and time its results
        if samples is not None and len(samples) == length:
            result = process_fragment(settings, samples, code, tracker, predicted, skip_frequency)
            samples = None
            tracker = result.update.state
            prediction = result.update.prediction
            next_frequency = result.update.frequency
            simulation.fragments.append(result)
            simulation.last_samples.append(cycle)
            simulation.results += result.words
            simulation.records.append(result.record)
            simulation.slip_count = min(255, simulation.slip_count + result.update.slip)
            simulation.record_count += 1
            latency = result_latency(N, lanes, result.peak, settings.search_back)
            assert latency <= latency_bound(lanes), latency
            first_word = cycle + latency
            predict = first_word - RESULT_START_CYCLES
            last_word = transfer_end(ready, first_word)
            idle_from = predict + 1
            busy_from = None
            result_free_from = last_word + 1
            simulation.first_words.append(first_word)
            simulation.ready_cycles.append(last_word + READY_CYCLES)
            if simulation.record_count == RECORDS:
                simulation.armed = False
                disarm_at = predict + 2

    if samples is not None:
        raise ValueError("the stimulus ends inside a fragment")
    return simulation


# Check against brute force

def check_rounding():
    for shift in (1, 2, 5, 9):
        for x in range(-5000, 5001):
            exact = abs(x) / (1 << shift)
            expected = math.floor(exact + 0.5) * (1 if x >= 0 else -1)
            assert round_ties_away(x, shift) == expected, (x, shift)


def check_sine_table(table):
    assert table[0] == 6 and table[255] == 2047, "table ends"
    for k, value in enumerate(table):
        assert abs(value - 2047 * math.sin(2 * math.pi * (k + 0.5) / 1024)) <= 0.5, k


def check_rotation(rng, cases):
    for _ in range(cases):
        i, q = (int(value) for value in rng.integers(-128, 128, 2))
        theta = int(rng.integers(0, PHASE_MODULUS))
        angle = 2 * math.pi * (((theta >> 22) << 22) + (1 << 21)) / PHASE_MODULUS
        exact_i = (i * math.cos(angle) + q * math.sin(angle)) * 2047 / 512
        exact_q = (q * math.cos(angle) - i * math.sin(angle)) * 2047 / 512
        str_i, str_q = nco_rotate(i, q, theta)
        assert abs(str_i - saturate(round(exact_i), 10)) <= 1, (i, q, theta)
        assert abs(str_q - saturate(round(exact_q), 10)) <= 1, (i, q, theta)


def check_correlation(accumulated, code, offset, taps):
    N = len(code)
    for t in range(TAPS):
        lag = (offset + t) % N
        total_i = total_q = 0
        for n in range(N):
            chip = code[(n - lag) % N]
            total_i += accumulated[n][0] * chip
            total_q += accumulated[n][1] * chip
        assert taps[t] == ((total_i + 2) >> 2, (total_q + 2) >> 2), t


# Hold only taps of 65536 and more to the tolerance, because the unguarded shifts lose
# accuracy on small vectors.
def check_cordic(rng, cases, tolerance):
    worst = 0
    for _ in range(cases):
        i, q = (int(value) for value in rng.integers(-(1 << 23), 1 << 23, 2))
        scale = 1 << int(rng.integers(0, 23))
        i, q = i // scale, q // scale
        if math.hypot(i, q) < 65536:
            continue
        exact = math.atan2(q, i) / (2 * math.pi) * 65536
        error = (cordic(i, q) - exact + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
        assert abs(error) <= tolerance, (i, q, cordic(i, q), exact)
    return worst


def check_first_path(rng, cases):
    for _ in range(cases):
        taps = [(int(a), int(b)) for a, b in rng.integers(-300, 300, (TAPS, 2))]
        threshold = int(rng.integers(0, 400))
        ratio = int(rng.integers(0, 256))
        search_back = int(rng.integers(0, 33))
        magnitudes = [max(abs(i), abs(q)) + min(abs(i), abs(q)) // 2 for i, q in taps]
        peak = min(j for j in range(TAPS) if magnitudes[j] == max(magnitudes))
        expected = (False, peak)
        if magnitudes[peak] > threshold:
            qualifying = [j for j in range(TAPS) if peak - search_back <= j <= peak
                          and magnitudes[j] > threshold and magnitudes[j] >= magnitudes[peak] * ratio // 256]
            expected = (True, qualifying[0])
        assert first_path(taps, threshold, ratio, search_back) == expected, (threshold, ratio, search_back)


def check_simulation(settings, stimulus, simulation):
    N = settings.symbol_length
    length = settings.symbols * N
    code = expand_code(settings.chips(), settings.chip_length, settings.chip_on)
    counted = [cycle for cycle, counts in simulation.ignored if counts]
    assert simulation.overrun_count == min(255, len(counted)), "overrun count"
    assert len(simulation.results) == RESULT_WORDS * len(simulation.accepted), "result word count"

    # Check the back end timing
    for k, marker in enumerate(simulation.accepted[1:]):
        assert marker >= simulation.ready_cycles[k], f"fragment {k + 1} taken before the ready cycle"
    for last, first_word in zip(simulation.last_samples, simulation.first_words):
        assert first_word - last <= latency_bound(simulation.lanes), "result latency over the bound"

    # Rebuild the NCO loads from the result words
    loads = []
    for k, marker in enumerate(simulation.accepted):
        if k == 0:
            loads.append((marker, 0, settings.freq_seed))
            continue
        word = simulation.results[RESULT_WORDS * (k - 1) + 1]
        lost = sum(1 for cycle in counted if simulation.accepted[k - 1] < cycle < marker)
        frequency = word & 0xFFFFFFFF
        loads.append((marker, ((word >> 32) + lost * frequency * settings.spacing) % PHASE_MODULUS, frequency))

    # Compare the stream with the closed-form NCO
    load = 0
    for cycle, (valid, frag, rx_i, rx_q, _) in enumerate(stimulus):
        while load < len(loads) and loads[load][0] <= cycle:
            load += 1
        theta = 0
        if load:
            marker, phase, frequency = loads[load - 1]
            theta = (phase + frequency * (cycle - marker)) % PHASE_MODULUS
        expected = 0
        if valid:
            expected = stream_word(True, frag, *nco_rotate(rx_i, rx_q, theta))
        assert simulation.stream[cycle] == expected, f"stream at cycle {cycle}"

    # Recompute every fragment from the stream
    reference = None
    frequency = settings.freq_seed
    spacing_errors = 0
    for k, marker in enumerate(simulation.accepted):
        valid_cycles = [c for c in range(marker, len(stimulus)) if stimulus[c][0]][:length]
        assert len(valid_cycles) == length and valid_cycles[-1] == simulation.last_samples[k], "last sample"
        totals = [[0, 0] for _ in range(N)]
        for s, cycle in enumerate(valid_cycles):
            word = simulation.stream[cycle]
            totals[s % N][0] += to_signed(word >> 10, 10)
            totals[s % N][1] += to_signed(word, 10)
        words = simulation.results[RESULT_WORDS * k:RESULT_WORDS * (k + 1)]
        taps = []
        for t in range(TAPS):
            lag = (settings.window_offset + t) % N
            total_i = sum(totals[n][0] * code[(n - lag) % N] for n in range(N))
            total_q = sum(totals[n][1] * code[(n - lag) % N] for n in range(N))
            tap = ((total_i + 2) >> 2, (total_q + 2) >> 2)
            taps.append(tap)
            assert words[2 + t] == tap_word(*tap, cordic(*tap)), f"fragment {k} tap {t}"

        # Check the record fields
        magnitudes = [max(abs(i), abs(q)) + min(abs(i), abs(q)) // 2 for i, q in taps]
        peak = magnitudes.index(max(magnitudes))
        found = magnitudes[peak] > settings.noise_threshold
        index = peak
        if found:
            index = min(j for j in range(max(0, peak - settings.search_back), peak + 1)
                        if magnitudes[j] > settings.noise_threshold
                        and magnitudes[j] >= magnitudes[peak] * settings.peak_ratio // 256)
        measured = cordic(*taps[index])
        error = 0
        if found and reference is None:
            reference = measured
        elif found:
            error = (measured - reference + 32768) % 65536 - 32768
        slip = abs(error) > settings.slip_threshold
        used = 0 if slip else error
        word = words[0]
        assert word >> 63 == found and (word >> 62) & 1 == slip, f"fragment {k} record flags"
        assert (word >> 54) & 0xFF == index and (word >> 38) & 0xFFFF == measured, f"fragment {k} record tap"
        assert to_signed(word >> 19, 19) == (taps[index][0] + 16) // 32, f"fragment {k} record I"
        assert to_signed(word, 19) == (taps[index][1] + 16) // 32, f"fragment {k} record Q"
        assert word == simulation.records[k], f"fragment {k} record RAM"

        # Check the tracker word
        lost = any(simulation.accepted[k - 1] < cycle < marker for cycle in counted) if k else False
        if not lost:
            frequency = (frequency + math.floor(used * settings.freq_gain / 2 ** settings.freq_shift)) % PHASE_MODULUS
        phase = (loads[k][1] + used * settings.phase_gain * 256) % PHASE_MODULUS
        prediction = (phase + frequency * settings.spacing) % PHASE_MODULUS
        assert words[1] == prediction << 32 | frequency, f"fragment {k} prediction word"
        if k:
            distance = (marker - simulation.accepted[k - 1]) % settings.spacing
            spacing_errors += 8 < distance < settings.spacing - 8
    assert simulation.spacing_count == min(255, spacing_errors), "spacing count"


# Mark every listed cycle and draw samples and res_ready at random
def random_stimulus(rng, valid, markers):
    stimulus = []
    for cycle, sample in enumerate(valid):
        marker = cycle in markers
        i, q = (int(value) for value in rng.integers(-128, 128, 2))
        stimulus.append((int(sample or marker), int(marker), i, q, int(rng.integers(0, 4) > 0)))
    return stimulus


def check_simulations(settings, stimulus, lane_counts):
    for lanes in lane_counts:
        simulation = simulate(settings, stimulus, lanes)
        assert len(simulation.accepted) == 4 and simulation.overrun_count == 2, simulation.ignored
        check_simulation(settings, stimulus, simulation)


def run_checks():
    rng = np.random.default_rng(20240101)
    print("checking rounding at ties")
    check_rounding()
    print("checking the sine table")
    check_sine_table(sine_table())
    print("checking the derotator against floating point")
    check_rotation(rng, 20000)
    print("checking the correlator against a double loop")
    for K, R, P, S, offset in ((8, 2, 1, 1, 3), (31, 8, 4, 2, 200), (127, 8, 8, 1, 950)):
        N = K * R
        chips = [int(c) for c in rng.integers(-1, 2, K)]
        code = expand_code(chips, R, P)
        samples = [(int(a), int(b)) for a, b in rng.integers(-512, 512, (S * N, 2))]
        accumulated = accumulate(samples, N, S)
        check_correlation(accumulated, code, offset, correlate(accumulated, code, offset))
    print("checking the CORDIC against atan2 for taps of magnitude 65536 and more")
    worst = check_cordic(rng, 40000, 4)
    print(f"  largest CORDIC error {worst:.2f} LSB")
    print("checking the first-path search")
    check_first_path(rng, 2000)
    print("checking a cycle-level simulation against closed forms at 24, 35 and 56 lanes")
    settings = Settings(8, 2, 2, 3, 5, 700, 123456789, 10, 128, 16, 128, 100, 2, 0x4000,
                        [int(bits) for bits in rng.integers(0, 4, 127)])
    lane_counts = (min(ALLOWED_LANES), LANES, max(ALLOWED_LANES))
    moving_gaps = [int(cycle % 9 != (cycle // 9) % 9) for cycle in range(3000)]
    check_simulations(settings, random_stimulus(rng, moving_gaps, (4, 30, 706, 1405, 1600, 2105)), lane_counts)

    print("checking the sample cadence at 1.1232 and 1.248 GHz")
    assert valid_cadence(18, CLOCK_KHZ) == ([0] + [1] * 8) * 2
    assert valid_cadence(10, FAST_CLOCK_KHZ) == [0, 1, 1, 1, 1] * 2
    for clock_khz in (CLOCK_KHZ, FAST_CLOCK_KHZ):
        block = cadence(clock_khz)[1]
        for step in range(block):
            check_cadence(valid_cadence(1000, clock_khz, step * clock_khz // block), clock_khz)

    # Move one gap a cycle later, which the check must reject
    moved = valid_cadence(100, FAST_CLOCK_KHZ)
    moved[50:52] = [1, 0]
    try:
        check_cadence(moved, FAST_CLOCK_KHZ)
    except AssertionError as error:
        print(f"  a gap moved by one cycle is rejected: {error}")
    else:
        raise AssertionError("the cadence check passed a gap moved by one cycle")

    print("checking a cycle-level simulation on the 4-of-5 cadence at 24, 35 and 56 lanes")
    stimulus = random_stimulus(rng, valid_cadence(3000, FAST_CLOCK_KHZ), (4, 31, 706, 1406, 1601, 2106))
    check_cadence([word[0] for word in stimulus], FAST_CLOCK_KHZ)
    check_simulations(settings, stimulus, lane_counts)
    print("all model checks passed")


if __name__ == "__main__":
    run_checks()
