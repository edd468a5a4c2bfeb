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


# Build codes

def chip_bits(chip):
    return {0: 0, 1: 1, -1: 3}[chip]


def ternary(text):
    return [{"-": -1, "0": 0, "+": 1}[symbol] for symbol in text]


def m_sequence():
    # Step x^7 + x^6 + 1
    state = [1] * 7
    chips = []
    for _ in range(127):
        chips.append(1 if state[-1] else -1)
        state = [state[6] ^ state[5]] + state[:-1]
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


def build_stimulus(design, rng):
    settings = design.settings
    N = settings.symbol_length
    code = np.array(model.expand_code(settings.chips(), settings.chip_length, settings.chip_on))
    valid = valid_pattern(rng, design.cycles, set(design.markers), set(design.gap_markers))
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
    signal += design.noise * (rng.standard_normal(design.cycles) + 1j * rng.standard_normal(design.cycles))
    rx_i = np.clip(np.round(signal.real), -128, 127).astype(np.int64)
    rx_q = np.clip(np.round(signal.imag), -128, 127).astype(np.int64)

    # Fill the gaps with unrelated values
    garbage = rng.integers(-128, 128, (design.cycles, 2))
    rx_i = np.where(valid == 1, rx_i, garbage[:, 0])
    rx_q = np.where(valid == 1, rx_q, garbage[:, 1])

    frag = np.zeros(design.cycles, dtype=np.int64)
    frag[design.markers] = 1
    frag[design.gap_markers] = 1
    return [(int(v), int(f), int(i), int(q), int(r))
            for v, f, i, q, r in zip(valid, frag, rx_i, rx_q, design.ready)]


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


def end_after_last_fragment(markers, settings):
    return markers[-1] + settings.symbols * settings.symbol_length * BLOCK // 8 + 40


def workload(rng):
    spacing = 13200
    carrier = 0.0021
    settings = settings_for(code_field(m_sequence()), 127, 8, 4, 8, 1008, spacing, carrier, 3000, 5000,
                            peak_ratio=80)
    markers = grid_markers(20, spacing, 5)
    paths = [Path(24, 0.5 * np.exp(0.3j)), Path(30, 1.0 * np.exp(2.1j)), Path(43, 0.3 * np.exp(-1.2j))]
    return Design("workload", "nominal settings, five fragments, consumer never stalls", settings,
                  end_after_last_fragment(markers, settings), markers, fixed_segments(markers, paths, 40),
                  carrier, 3.0)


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


BOUNDARY_TAPS = [0, 7, 8, 15, 16, 23, 24, 31, 32, 39, 40, 41, 55, 56, 79, 80, 119, 120, 159]


def boundary(rng):
    spacing = 1500
    carrier = -0.0007
    window_offset = 200
    N = 248
    settings = settings_for(code_field(ternary(IPATOV_31)), 31, 8, 1, 1, window_offset, spacing, carrier, -500,
                            150, search_back=32)
    markers = grid_markers(30, spacing, len(BOUNDARY_TAPS))
    segments = []
    for number, (marker, tap) in enumerate(zip(markers, BOUNDARY_TAPS)):
        gain = np.exp(0.9j)
        paths = [Path((window_offset + tap) % N, gain)]

        # Give odd fragments a stronger later path, so that the search-back finds the first path.
        later = 3 + (7 * number) % 29
        if number % 2 == 1 and tap + later < model.TAPS:
            paths = [Path((window_offset + tap) % N, 0.6 * gain), Path((window_offset + tap + later) % N, gain)]
        segments.append(Segment(marker, paths, 40))
    return Design("boundary", "first path on every likely lane-group boundary and on tap 159", settings,
                  end_after_last_fragment(markers, settings), markers, segments, carrier, 1.0)


def records(rng):
    spacing = 540
    carrier = 0.004
    settings = settings_for(code_field(ternary(SHORT_8)), 8, 2, 2, 1, 0, spacing, carrier, 5000, 300,
                            phase_gain=255)
    markers = grid_markers(3, spacing, 130)
    paths = [Path(1, np.exp(0.2j)), Path(5, 0.5 * np.exp(1.9j))]
    return Design("records", "130 markers, the train fills at 128 records", settings,
                  end_after_last_fragment(markers, settings), markers, fixed_segments(markers, paths, 40),
                  carrier, 1.5)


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


def expect_boundary(simulation, design):
    expect_plain(len(BOUNDARY_TAPS))(simulation, design)
    found = [f.index for f in simulation.fragments]
    assert found == BOUNDARY_TAPS, found


def expect_records(simulation, design):
    assert len(simulation.accepted) == 128 and simulation.record_count == 128 and not simulation.armed
    assert simulation.ignored == [(design.markers[128], False), (design.markers[129], False)]
    assert simulation.overrun_count == 0 and simulation.slip_count == 0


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
    (boundary, expect_boundary),
    (records, expect_records),
    (backpressure, expect_backpressure),
    (events, expect_events),
    (resets, expect_plain(5)),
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
            int(simulation.armed), 0]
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
    ("9", "flags, 0"),
]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule]


def write_readme(rows):
    total = sum(row[1] for row in rows)
    lines = [
        "Testbench cases",
        "===============",
        "",
        "Every file in these folders is generated by the reference model. Do not edit",
        "them. Run ``python3 model/gen_cases.py`` from the repository root to write them",
        "again. Each folder holds one case, and every file is ``$readmemh`` text with one",
        "hexadecimal word per line.",
        "",
    ]
    lines += table(["File", "Contents"], FILES)
    lines += ["", "Stream word c holds the output for the sample of stimulus cycle c, which",
              "leaves 6 cycles later, and its data are 0 when ``rx_valid`` is low.", ""]
    lines += table(["Word", "Meta contents"], META)
    lines += ["", "Cases", "-----", ""]
    lines += table(["Case", "Cycles", "Fragments", "Words", "Content"],
                   [(name, f"{cycles:,}", fragments, f"{words:,}", summary)
                    for name, cycles, fragments, words, summary in rows])
    lines += ["", f"The cases hold {total:,} stimulus cycles in all.", ""]
    with open(os.path.join(CASES_DIRECTORY, "README.rst"), "w") as handle:
        handle.write("\n".join(lines))


def main():
    rows = []
    for number, (designer, expect) in enumerate(CASES):
        rng = np.random.default_rng([SEED, number])
        design = designer(rng)
        if not design.ready:
            design.ready = always_ready(design.cycles)
        print(f"{design.name}: building {design.cycles} cycles")
        stimulus = build_stimulus(design, rng)
        print(f"{design.name}: simulating")
        simulation = model.simulate(design.settings, stimulus)
        print(f"{design.name}: checking the simulation against closed forms")
        model.check_simulation(design.settings, stimulus, simulation)
        expect(simulation, design)
        write_case(design, stimulus, simulation)
        print(f"{design.name}: {len(simulation.accepted)} fragments, {len(simulation.results)} words, "
              f"overrun {simulation.overrun_count}, spacing {simulation.spacing_count}, "
              f"slip {simulation.slip_count}, armed {int(simulation.armed)}")
        rows.append((design.name, design.cycles, len(simulation.accepted), len(simulation.results), design.summary))
    write_readme(rows)
    print(f"wrote {len(rows)} cases, {sum(row[1] for row in rows)} cycles")


if __name__ == "__main__":
    main()
