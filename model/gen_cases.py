# Testbench case generator

import os
import sys
from dataclasses import dataclass, field

# Pin the math library to one thread
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cpt_model as model

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
SEED = 7919
BLOCK = 9

IPATOV_31 = "-0000+0-0+++0+-000+-+++00-+0-00"
SHORT_8 = "+---0+0-"


@dataclass
class Path:
    delay: int
    gain: complex


@dataclass
class Segment:
    marker: int
    paths: list
    amplitude: float


# A placed marker goes a number of cycles after the ready cycle ("ready"), the first cycle of word 0
# ("first_word") or the marker ("marker") of the last accepted fragment, and starts a segment when it
# has paths.
@dataclass
class Placed:
    base: str
    offset: int
    paths: list = field(default_factory=list)


@dataclass
class Design:
    name: str
    summary: str
    settings: model.Settings
    cycles: int
    markers: list
    segments: list
    carrier: float
    noise: float
    ready: list = field(default_factory=list)
    gap_markers: list = field(default_factory=list)
    phase_jumps: list = field(default_factory=list)
    lanes: int = model.LANES
    placed: list = field(default_factory=list)
    amplitude: float = 40
    fixed_gaps: bool = False
    taken_while_pending: int = 0
    clock_khz: int = model.CLOCK_KHZ


# Build codes

def chip_bits(chip):
    return {0: 0, 1: 1, -1: 3}[chip]


def ternary(text):
    return [{"-": -1, "0": 0, "+": 1}[symbol] for symbol in text]


def m_sequence(stages=7):
    # Step x^n + x^(n-1) + 1, primitive for n = 6 and 7
    state = [1] * stages
    chips = []
    for _ in range((1 << stages) - 1):
        chips.append(1 if state[-1] else -1)
        state = [state[stages - 1] ^ state[stages - 2]] + state[:-1]
    return chips


def code_field(chips, filler=None):
    bits = [chip_bits(chip) for chip in chips]
    if filler is None:
        return bits + [0] * (127 - len(bits))
    return bits + list(filler)[:127 - len(bits)]


# Choose settings

def frequency_word(turns_per_cycle):
    return round(turns_per_cycle * (1 << 32)) % (1 << 32)


# Correct a quarter of the frequency error seen over one spacing.
def frequency_gain(spacing, loop_gain=0.25):
    target = loop_gain * 65536 / spacing
    shift = 0
    while round(target * (1 << (shift + 1))) < 256 and shift < 31:
        shift += 1
    return round(target * (1 << shift)), shift


def settings_for(code, K, R, P, S, window_offset, spacing, carrier, seed_error, noise_threshold,
                 peak_ratio=128, search_back=16, phase_gain=128, slip_threshold=0x4000):
    freq_gain, freq_shift = frequency_gain(spacing)
    return model.Settings(
        code_length=K, chip_length=R, chip_on=P, symbols=S, window_offset=window_offset, spacing=spacing,
        freq_seed=(frequency_word(carrier) + seed_error) % (1 << 32), noise_threshold=noise_threshold,
        peak_ratio=peak_ratio, search_back=search_back, phase_gain=phase_gain, freq_gain=freq_gain,
        freq_shift=freq_shift, slip_threshold=slip_threshold, code=code)


# Draw ready patterns

def always_ready(cycles):
    return [1] * cycles


def random_stalls(rng, cycles, high_mean, low_mean, long_stalls):
    ready = []
    while len(ready) < cycles:
        ready += [1] * int(rng.geometric(1 / high_mean))
        ready += [0] * int(rng.geometric(1 / low_mean))
    ready = ready[:cycles]
    for start, length in long_stalls:
        ready[start:start + length] = [0] * length
    return ready


# Build the stimulus

# Drop one cycle in every nine, at a random place that avoids the markers.
def valid_pattern(rng, cycles, forced_valid, forced_invalid):
    valid = np.ones(cycles, dtype=np.int64)
    for block in range(0, cycles, BLOCK):
        positions = [c for c in range(block, min(block + BLOCK, cycles)) if c not in forced_valid]
        invalid = [c for c in positions if c in forced_invalid]
        gap = invalid[0] if invalid else positions[int(rng.integers(len(positions)))]
        valid[gap] = 0
    return valid


# Draw the gaps before the markers are known, so that a marker placed later changes only its own
# block. A gap that falls on a marker moves to the next cycle of the block.
def fixed_gap_pattern(rng, cycles, forced_valid):
    valid = np.ones(cycles, dtype=np.int64)
    gaps = rng.integers(0, BLOCK, -(-cycles // BLOCK))
    for block, gap in zip(range(0, cycles, BLOCK), gaps):
        size = min(BLOCK, cycles - block)
        for step in range(size):
            cycle = block + (int(gap) + step) % size
            if cycle not in forced_valid:
                valid[cycle] = 0
                break
    return valid


# Start the cadence at the first phase that leaves every marker on a sample
def cadence_pattern(cycles, clock_khz, markers):
    block = model.cadence(clock_khz)[1]
    for step in range(block):
        valid = np.array(model.valid_cadence(cycles, clock_khz, step * clock_khz // block), dtype=np.int64)
        if valid[markers].all():
            model.check_cadence(valid, clock_khz)
            return valid
    raise ValueError(f"no start of the cadence puts every marker on a sample at {clock_khz} kHz")


def build_stimulus(design, rng):
    settings = design.settings
    N = settings.symbol_length
    code = np.array(model.expand_code(settings.chips(), settings.chip_length, settings.chip_on))
    if design.clock_khz != model.CLOCK_KHZ:
        valid = cadence_pattern(design.cycles, design.clock_khz, design.markers + design.gap_markers)
        noise_i_rng = noise_q_rng = garbage_rng = rng
    elif design.fixed_gaps:
        gap_rng, noise_i_rng, noise_q_rng, garbage_rng = (np.random.default_rng([SEED, *design.name.encode(), k])
                                                          for k in range(4))
        valid = fixed_gap_pattern(gap_rng, design.cycles, set(design.markers))
    else:
        valid = valid_pattern(rng, design.cycles, set(design.markers), set(design.gap_markers))
        noise_i_rng = noise_q_rng = garbage_rng = rng
    sample_index = np.cumsum(valid) - 1

    # Sum the paths of each segment
    signal = np.zeros(design.cycles, dtype=complex)
    starts = [segment.marker for segment in design.segments] + [design.cycles]
    for number, segment in enumerate(design.segments):
        begin = 0 if number == 0 else starts[number]
        cycles = np.arange(begin, starts[number + 1])
        offset = sample_index[cycles] - sample_index[segment.marker]
        for path in segment.paths:
            signal[cycles] += segment.amplitude * path.gain * code[(offset - path.delay) % N]

    # Rotate by the carrier and add noise
    phase = design.carrier * np.arange(design.cycles)
    for start, end, turns in design.phase_jumps:
        phase[start:end] += turns
    signal *= np.exp(2j * np.pi * phase)
    signal += design.noise * (noise_i_rng.standard_normal(design.cycles)
                              + 1j * noise_q_rng.standard_normal(design.cycles))
    rx_i = np.clip(np.round(signal.real), -128, 127).astype(np.int64)
    rx_q = np.clip(np.round(signal.imag), -128, 127).astype(np.int64)

    # Fill the gaps with unrelated values
    garbage = garbage_rng.integers(-128, 128, (design.cycles, 2))
    rx_i = np.where(valid == 1, rx_i, garbage[:, 0])
    rx_q = np.where(valid == 1, rx_q, garbage[:, 1])

    frag = np.zeros(design.cycles, dtype=np.int64)
    frag[design.markers] = 1
    frag[design.gap_markers] = 1
    ready = design.ready or always_ready(design.cycles)
    return [(int(v), int(f), int(i), int(q), int(r))
            for v, f, i, q, r in zip(valid, frag, rx_i, rx_q, ready)]


def stimulus_word(valid, frag, rx_i, rx_q, ready):
    return (rx_q & 0xFF) | (rx_i & 0xFF) << 8 | valid << 16 | frag << 17 | ready << 18


# Design the cases

# Every grid marker restarts the transmitted code, so the accumulated symbol is an exact
# circular convolution. Spurious markers leave the code running.

def grid_markers(first, spacing, count, shifts=None):
    shifts = shifts or {}
    return [first + k * spacing + shifts.get(k, 0) for k in range(count)]


def fixed_segments(markers, paths, amplitude):
    return [Segment(marker, paths, amplitude) for marker in markers]


def end_after_last_fragment(markers, settings, block=BLOCK):
    return markers[-1] + settings.symbols * settings.symbol_length * block // (block - 1) + 40


# Bound a fragment's own length, from its marker to its last sample, with one gap in every block.
def own_length_bound(samples, block=BLOCK):
    return samples + samples // (block - 1) + 2


# Space markers at the specification's minimum: own length, result latency, the 162 result words
# and 8 cycles of margin, and move some markers 8 cycles early, as the spacing check allows.
WORKLOAD_SHIFTS = (0, -8, 8, -8, 0)


def nominal_train(name, fragments, carrier, clock_khz):
    block = model.cadence(clock_khz)[1]
    latency = model.result_latency(1016, model.LANES, 38, 16)
    spacing = own_length_bound(8 * 1016, block) + latency + model.RESULT_WORDS + 8
    settings = settings_for(code_field(m_sequence()), 127, 8, 4, 8, 1008, spacing, carrier, 3000, 5000,
                            peak_ratio=80)
    markers = [20]
    for shift in WORKLOAD_SHIFTS[1:fragments]:
        markers.append(markers[-1] + settings.spacing + shift)
    paths = [Path(24, 0.5 * np.exp(0.3j)), Path(30, 1.0 * np.exp(2.1j)), Path(43, 0.3 * np.exp(-1.2j))]
    return Design(name, "", settings, end_after_last_fragment(markers, settings, block), markers,
                  fixed_segments(markers, paths, 40), carrier, 3.0, clock_khz=clock_khz)


def workload(rng):
    design = nominal_train("workload", 5, 0.0021, model.CLOCK_KHZ)
    design.summary = (f"nominal settings, five fragments at the minimum spacing of {design.settings.spacing:,} "
                      "cycles, some 8 cycles early, consumer never stalls")
    return design


# Keep the carrier of the workload in hertz, so that it turns 0.9 times as far in a cycle of 801 ps.
def four_in_five(rng):
    carrier = 0.0021 * model.CLOCK_KHZ / model.FAST_CLOCK_KHZ
    design = nominal_train("four_in_five", 4, carrier, model.FAST_CLOCK_KHZ)
    design.summary = (f"as workload for the 1.248 GHz grade, samples in 4 of 5 cycles, four fragments at the "
                      f"minimum spacing of {design.settings.spacing:,} cycles, some 8 cycles early")
    return design


def short(rng):
    spacing = 560
    carrier = 0.01
    chips = ternary(SHORT_8)
    code = code_field(chips, rng.integers(0, 4, 127))
    code[6] = 2
    settings = settings_for(code, 8, 2, 1, 1, 13, spacing, carrier, 20000, 150)
    markers = grid_markers(7, spacing, 6)
    paths = [Path(3, 0.7 * np.exp(1.0j)), Path(6, 1.0 * np.exp(-0.4j))]
    return Design("short", "16-sample symbol, the 160-tap window wraps ten times", settings,
                  end_after_last_fragment(markers, settings), markers, fixed_segments(markers, paths, 40),
                  carrier, 1.5)


def long(rng):
    spacing = 77100
    carrier = 0.0003
    chips = [0 if c % 16 == 5 else chip for c, chip in enumerate(m_sequence())]
    settings = settings_for(code_field(chips), 127, 8, 8, 64, 950, spacing, carrier, 1000, 40000,
                            search_back=32)
    markers = grid_markers(11, spacing, 2)
    paths = [Path(1000, 0.6 * np.exp(2.5j)), Path(10, 1.0 * np.exp(0.7j))]
    return Design("long", "64 symbols of 1,016 samples, window across the symbol end", settings,
                  end_after_last_fragment(markers, settings), markers, fixed_segments(markers, paths, 30),
                  carrier, 3.0)


# First paths on lane edges
# Pass 0 has the edges of the eight-lane word copies, and each pass starts at a multiple of
# LANES. Odd fragments get a stronger later path, so that the search-back finds the first path,
# and one fragment for each pass edge searches back across it. Taps at or above N repeat
# lower ones, so they cannot be first paths.
GROUP_EDGES = (7, 8, 15, 16, 23, 24, 31, 32)
EDGE_TAP = 40


def first_path_plan(lanes, N):
    reach = min(model.TAPS, N)
    count = model.passes(lanes)
    taps = {0} | {tap for tap in GROUP_EDGES if tap < min(lanes, reach)}
    for p in range(1, count):
        taps |= {tap for tap in (p * lanes - 1, p * lanes) if tap < reach}
    last_group = (count - 1) * lanes
    if reach == model.TAPS and model.TAPS - last_group < lanes:
        taps.add((last_group + model.TAPS) // 2)
    if reach == model.TAPS:
        taps.add(model.TAPS - 1)
    plan = []
    for number, tap in enumerate(sorted(taps)):
        later = tap + 3 + (7 * number) % 29
        plan.append((tap, later if number % 2 == 1 and later < reach else None))
    plan += [(p * lanes - 2, p * lanes + 3) for p in range(1, count) if p * lanes + 3 < reach]
    return plan


# Markers at the ready cycle of four fragments: one cycle after it (taken); at it (taken); one
# cycle before it (an overrun), two cycles after it, where that overrun's phase addition still
# holds the core (an overrun again), and six cycles after it, when the second addition is done
# (taken); one cycle before it and three cycles after it (taken). The carrier turns a whole
# number of times in a spacing, so that the additions for the overruns keep the phase.
EDGE_OFFSETS = ((1, True), (0, True), (-1, False), (2, False), (6, True), (-1, False), (3, True))


def edge_design(name, summary, lanes, code, K, R, S, window_offset, turns, seed_error, plan=None,
                offsets=EDGE_OFFSETS):
    N = K * R
    spacing = own_length_bound(S * N) + model.result_latency(N, lanes, EDGE_TAP, 32) + model.RESULT_WORDS + 1
    carrier = turns / spacing
    settings = settings_for(code, K, R, 1, S, window_offset, spacing, carrier, seed_error, 150, search_back=32)
    plan = plan or first_path_plan(lanes, N)
    markers = grid_markers(30, settings.spacing, len(plan))
    gain = np.exp(0.9j)
    segments = []
    for marker, (tap, later) in zip(markers, plan):
        paths = [Path((window_offset + tap) % N, gain)]
        if later is not None:
            paths = [Path((window_offset + tap) % N, 0.6 * gain), Path((window_offset + later) % N, gain)]
        segments.append(Segment(marker, paths, 40))
    edge_paths = [Path((window_offset + EDGE_TAP) % N, gain)]
    placed = [Placed("ready", offset, edge_paths if taken else []) for offset, taken in offsets]
    return Design(name, summary, settings, end_after_last_fragment(markers, settings), markers, segments, carrier, 1.0,
                  lanes=lanes, placed=placed, fixed_gaps=True)


def boundary(rng):
    return edge_design("boundary", "first paths on pass and group edges, in the partial last group and across "
                       "each pass edge, markers at the ready cycle +1, 0, -1 with +2 and +6, -1 with +3",
                       35, code_field(ternary(IPATOV_31)), 31, 8, 1, 200, -1, -500)


# An overrun one cycle before the ready cycle and a marker at it, and later the same with the
# overrun two cycles before. The specification holds the core until the cycle after the
# overrun's phase addition, so the marker at the ready cycle is an overrun too.
def late_addition(rng):
    design = edge_design("late_addition", "an overrun 1 and then 2 cycles before the ready cycle, each followed "
                         "by a marker at it, which the core must ignore",
                         35, code_field(ternary(IPATOV_31)), 31, 8, 1, 200, -1, -500,
                         plan=[(EDGE_TAP, None)] * 3, offsets=((0, True),))
    paths = design.placed[-1].paths
    design.placed = []
    for offset in (-1, -2):
        design.placed += [Placed("ready", offset), Placed("ready", 0),
                          Placed("marker", 3 * design.settings.spacing, paths)]
    design.taken_while_pending = 2
    return design


def expect_late_addition(simulation, design):
    assert len(simulation.accepted) == 5 and simulation.overrun_count == 4 and simulation.spacing_count == 0
    ready = simulation.ready_cycles
    assert simulation.ignored == [(ready[2] - 1, True), (ready[2], True), (ready[3] - 2, True), (ready[3], True)], \
        simulation.ignored
    assert simulation.taken_while_pending == [ready[2], ready[3]], simulation.taken_while_pending
    assert all(f.found for f in simulation.fragments) and simulation.slip_count == 0


def lanes24(rng):
    return edge_design("lanes24", "as boundary for 24 lanes, seven passes, chips of 4 samples",
                       24, code_field(m_sequence(6)), 63, 4, 1, 150, 2, 400)


def lanes40(rng):
    return edge_design("lanes40", "as boundary for 40 lanes, four full passes, chips of 6 samples, 2 symbols",
                       40, code_field(ternary(IPATOV_31)), 31, 6, 2, 100, -1, 250)


def lanes56(rng):
    return edge_design("lanes56", "as boundary for 56 lanes with N = 62, so that N / 2 < LANES and a pass takes "
                       "LANES cycles, 4 symbols", 56, code_field(ternary(IPATOV_31)), 31, 2, 4, 40, 1, -300)


def records(rng):
    spacing = 540
    carrier = 0.004
    settings = settings_for(code_field(ternary(SHORT_8)), 8, 2, 2, 1, 0, spacing, carrier, 5000, 300,
                            phase_gain=255)
    markers = grid_markers(3, spacing, 128)
    paths = [Path(1, np.exp(0.2j)), Path(5, 0.5 * np.exp(1.9j))]

    # Mark the cycle before the disarm, the cycle of it, and two spacings after the last record
    placed = [Placed("first_word", -3), Placed("first_word", -2), Placed("marker", 2 * spacing)]
    return Design("records", "131 markers, the train fills at 128 records, a marker counted in the last cycle "
                  "before the disarm and none after it", settings,
                  end_after_last_fragment(markers, settings), markers, fixed_segments(markers, paths, 40),
                  carrier, 1.5, placed=placed, fixed_gaps=True)


def backpressure(rng):
    spacing = 3000

    # Turn the carrier by an odd number of half turns per spacing, so that a lost phase addition
    # for the ignored marker shows as a slip.
    carrier = -2.5 / spacing
    settings = settings_for(code_field(ternary(IPATOV_31)), 31, 8, 4, 2, 240, spacing, carrier, 200, 2000)
    markers = grid_markers(15, spacing, 7)
    cycles = end_after_last_fragment(markers, settings)
    long_stalls = [(markers[1] + 760, 4000), (markers[4] + 1700, 600)]
    paths = [Path(2, 0.7 * np.exp(-2.0j)), Path(9, np.exp(1.1j))]
    return Design("backpressure", "random and long consumer stalls, a marker lost in a stall", settings, cycles,
                  markers, fixed_segments(markers, paths, 40), carrier, 2.0,
                  random_stalls(rng, cycles, 12, 8, long_stalls))


def events(rng):
    spacing = 1900

    # Keep f x T near whole turns, so that the addition for the spurious marker stays small.
    carrier = 3.02 / spacing

    # Move marker 4 by 9 cycles (an error), 8 by 8 (none), 9 by -8 (none) and 10 by -9 (an error).
    shifts = {4: 9, 5: 9, 6: 9, 7: 9, 8: 17, 9: 9, 10: 0}
    settings = settings_for(code_field(ternary(IPATOV_31)), 31, 6, 3, 4, 180, spacing, carrier, 300, 1200,
                            phase_gain=200)
    grid = grid_markers(25, spacing, 11, shifts)

    # Add a marker during accumulation
    spurious = grid[2] + 300
    markers = sorted(grid + [spurious])
    paths = [Path(8, 0.8 * np.exp(0.5j)), Path(11, np.exp(-0.6j))]
    segments = fixed_segments(grid, paths, 40)

    # Silence fragment 5
    segments[5].amplitude = 0

    # Jump the carrier by 0.4 turn over fragment 7
    fragment_length = settings.symbols * settings.symbol_length * BLOCK // 8
    phase_jumps = [(grid[7] - 50, grid[7] + fragment_length + 50, 0.4)]

    # Raise rx_frag in a gap
    gap_marker = grid[6] + 500
    return Design("events", "overrun, spacing errors, a cycle slip and a fragment without a path", settings,
                  end_after_last_fragment(markers, settings), markers, segments, carrier, 2.0,
                  gap_markers=[gap_marker], phase_jumps=phase_jumps)


def resets(rng):
    spacing = 1300
    carrier = 0.0015
    settings = settings_for(code_field(ternary(IPATOV_31)), 31, 4, 2, 2, 120, spacing, carrier, 1000, 800)
    markers = grid_markers(9, spacing, 5)
    paths = [Path(4, np.exp(-1.4j)), Path(7, 0.4 * np.exp(0.3j))]
    return Design("resets", "plain traffic around the testbench reset tests", settings,
                  end_after_last_fragment(markers, settings), markers, fixed_segments(markers, paths, 40),
                  carrier, 1.5)


# Check each case's intent

def expect_plain(count):
    def expect(simulation, design):
        assert len(simulation.accepted) == count and not simulation.ignored
        assert simulation.slip_count == 0 and simulation.spacing_count == 0
        assert all(f.found for f in simulation.fragments)
    return expect


def expect_edges(simulation, design):
    plan = first_path_plan(design.lanes, design.settings.symbol_length)
    expected = [tap for tap, _ in plan] + [EDGE_TAP] * 4
    found = [f.index for f in simulation.fragments]
    assert found == expected, found
    assert all(f.found for f in simulation.fragments)
    assert simulation.overrun_count == 3 and simulation.spacing_count == 0 and simulation.slip_count == 0
    grid = len(plan)
    ready = simulation.ready_cycles
    taken = [ready[grid - 1] + 1, ready[grid], ready[grid + 1] + 6, ready[grid + 2] + 3]
    overruns = [(ready[grid + 1] - 1, True), (ready[grid + 1] + 2, True), (ready[grid + 2] - 1, True)]
    assert simulation.accepted[grid:] == taken, simulation.accepted
    assert simulation.ignored == overruns, simulation.ignored


def expect_records(simulation, design):
    assert len(simulation.accepted) == 128 and simulation.record_count == 128 and not simulation.armed
    last_first_word = simulation.first_words[-1]
    assert simulation.ignored == [(last_first_word - 3, True), (last_first_word - 2, False),
                                  (design.markers[130], False)], simulation.ignored
    assert simulation.overrun_count == 1 and simulation.slip_count == 0


def expect_backpressure(simulation, design):
    assert simulation.ignored == [(design.markers[2], True)], simulation.ignored
    assert len(simulation.accepted) == 6 and simulation.slip_count == 0 and simulation.spacing_count == 0
    assert all(f.found for f in simulation.fragments)


def expect_events(simulation, design):
    assert simulation.overrun_count == 1 and simulation.spacing_count == 2 and simulation.slip_count == 1
    assert len(simulation.accepted) == 11
    found = [f.found for f in simulation.fragments]
    slips = [f.update.slip for f in simulation.fragments]
    assert found == [True] * 5 + [False] + [True] * 5, found
    assert slips == [False] * 7 + [True] + [False] * 3, slips


CASES = [
    (workload, expect_plain(5)),
    (short, expect_plain(6)),
    (long, expect_plain(2)),
    (boundary, expect_edges),
    (records, expect_records),
    (backpressure, expect_backpressure),
    (events, expect_events),
    (resets, expect_plain(5)),
    (lanes24, expect_edges),
    (lanes40, expect_edges),
    (lanes56, expect_edges),
    (late_addition, expect_late_addition),
    (four_in_five, expect_plain(4)),
]


# Write the files

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_case(design, stimulus, simulation):
    directory = os.path.join(CASES_DIRECTORY, design.name)
    os.makedirs(directory, exist_ok=True)
    writes = model.register_writes(design.settings)
    meta = [len(stimulus), len(simulation.results), len(writes), simulation.overrun_count,
            simulation.spacing_count, simulation.slip_count, simulation.record_count, len(simulation.accepted),
            int(simulation.armed), design.lanes]
    write_hex(os.path.join(directory, "meta.hex"), meta, 8)
    write_hex(os.path.join(directory, "writes.hex"), [value for pair in writes for value in pair], 8)
    write_hex(os.path.join(directory, "stimulus.hex"), [stimulus_word(*word) for word in stimulus], 5)
    write_hex(os.path.join(directory, "stream.hex"), simulation.stream, 6)
    write_hex(os.path.join(directory, "results.hex"), simulation.results, 16)
    write_hex(os.path.join(directory, "last_sample.hex"), simulation.last_samples, 8)


FILES = [
    ("meta.hex", "ten 32-bit words, listed below"),
    ("writes.hex", "G pairs of byte address and data, written in order before ``CTRL.ARM``"),
    ("stimulus.hex", "C words, ``rx_q`` in bits 7:0, ``rx_i`` in 15:8, ``rx_valid`` 16, ``rx_frag`` 17, "
                     "``res_ready`` 18"),
    ("stream.hex", "C words, ``str_q`` in bits 9:0, ``str_i`` in 19:10, ``str_valid`` 20, ``str_frag`` 21"),
    ("results.hex", "W expected result words, 162 for each accepted fragment"),
    ("last_sample.hex", "F stimulus cycles, the last accumulated sample of each accepted fragment"),
]

META = [
    ("0", "C, stimulus cycles"),
    ("1", "W, expected result words"),
    ("2", "G, register writes"),
    ("3", "expected ``EVENTS.OVERRUN_COUNT``"),
    ("4", "expected ``EVENTS.SPACING_COUNT``"),
    ("5", "expected ``EVENTS.SLIP_COUNT``"),
    ("6", "expected ``STATUS.RECORD_COUNT``"),
    ("7", "F, accepted fragments"),
    ("8", "expected ``STATUS.ARMED``"),
    ("9", "``LANES`` of the simulation, which the testbench compares with ``CONFIG``"),
]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule]


def write_readme(rows):
    total = sum(row[2] for row in rows)
    lines = [
        "Testbench cases",
        "===============",
        "",
        "Every file in the case folders is generated by the reference model. Do not edit",
        "them. Run ``python3 model/gen_cases.py`` from the repository root to write them",
        "again. Each case folder holds one case, and every file is ``$readmemh`` text with",
        "one hexadecimal word per line.",
        "",
        "The folders ``release_1_1`` and ``release_1_1_views`` hold no case. They hold",
        "release 1.1's RTL with release 1.3's FULL interrupt for the lockstep check and",
        "the tables of release 1.1's views that the views checks compare with, and each",
        "README says how they are written.",
        "",
    ]
    lines += table(["File", "Contents"], FILES)
    lines += ["", "Stream word c holds the output for the sample of stimulus cycle c, which",
              "leaves 6 cycles later, and its data are 0 when ``rx_valid`` is low.", "",
              "The front end's 998.4 Msps arrive in 8 of 9 cycles of the 1.1232 GHz core clock. The",
              "cases for that grade drop one cycle at a random place in every block of 9, never on a",
              "marker. The case ``four_in_five`` is made for the 1.248 GHz grade, where the samples",
              "arrive in 4 of 5 cycles. Its ``rx_valid`` comes from a phase accumulator that adds the",
              "sample rate in every cycle and takes a sample each time it passes the clock rate. The",
              "ratio is exactly 4 / 5, so that gives one gap in every 5 cycles at a fixed place, and",
              "the place is chosen so that no marker falls in a gap. A case is given in cycles, so",
              "the testbench can play it at either clock period.", ""]
    lines += table(["Word", "Meta contents"], META)
    lines += ["", "The model decides which markers the core takes for the lane count of meta word 9, so",
              "a case holds at that ``LANES`` alone."]
    lines += ["", "Cases", "-----", ""]
    lines += table(["Case", "Lanes", "Cycles", "Fragments", "Words", "Content"],
                   [(name, lanes, f"{cycles:,}", fragments, f"{words:,}", summary)
                    for name, lanes, cycles, fragments, words, summary in rows])
    lines += ["", f"The cases hold {total:,} stimulus cycles in all.", ""]
    with open(os.path.join(CASES_DIRECTORY, "README.rst"), "w") as handle:
        handle.write("\n".join(lines))


# Place the markers that follow a ready cycle, one at a time, from a simulation of the case so far
def place_markers(design, rng):
    for placed in design.placed:
        stimulus = build_stimulus(design, rng)
        simulation = model.simulate(design.settings, stimulus, design.lanes)
        base = {"ready": simulation.ready_cycles, "first_word": simulation.first_words,
                "marker": simulation.accepted}[placed.base][-1]
        marker = base + placed.offset
        design.markers.append(marker)
        if placed.paths:
            design.segments.append(Segment(marker, placed.paths, design.amplitude))
        design.cycles = end_after_last_fragment(design.markers, design.settings)


def main():
    rows = []
    for number, (designer, expect) in enumerate(CASES):
        rng = np.random.default_rng([SEED, number])
        design = designer(rng)
        if design.placed:
            print(f"{design.name}: placing {len(design.placed)} markers after ready cycles")
            place_markers(design, rng)
        print(f"{design.name}: building {design.cycles} cycles")
        stimulus = build_stimulus(design, rng)
        print(f"{design.name}: simulating at {design.lanes} lanes")
        simulation = model.simulate(design.settings, stimulus, design.lanes)
        print(f"{design.name}: checking the simulation against closed forms")
        model.check_simulation(design.settings, stimulus, simulation)
        expect(simulation, design)
        assert len(simulation.taken_while_pending) == design.taken_while_pending, simulation.taken_while_pending
        write_case(design, stimulus, simulation)
        slack = [marker - ready for marker, ready in zip(simulation.accepted[1:], simulation.ready_cycles)]
        print(f"{design.name}: {len(simulation.accepted)} fragments, {len(simulation.results)} words, "
              f"overrun {simulation.overrun_count}, spacing {simulation.spacing_count}, "
              f"slip {simulation.slip_count}, armed {int(simulation.armed)}, "
              f"least marker slack {min(slack, default=0)} cycles")
        rows.append((design.name, design.lanes, design.cycles, len(simulation.accepted), len(simulation.results),
                     design.summary))
    write_readme(rows)
    print(f"wrote {len(rows)} cases, {sum(row[2] for row in rows)} cycles")


if __name__ == "__main__":
    main()
