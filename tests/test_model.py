"""Reference model against the interface document and the committed cases."""

import os
import shutil
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import charlock_model as model
import gen_cases

CASE_NAMES = sorted(gen_cases.CASES)


# Helpers

def empty_memory():
    return [0] * model.TEMPLATE_WORDS


def load_template(memory, number, taps):
    words = model.pack_template(taps)
    memory[8 * number:8 * number + 8] = words


def one_tap(tap, value):
    taps = [0] * model.TAPS
    taps[tap] = value
    return taps


def window_spectrum(values):
    """Pixel 0 is the coarse maximum and pixels 31 to 94 carry values, so tap 31 sees them as C[0..63]."""
    pixels = [10] * model.PIXELS
    pixels[0] = 0xFFFF
    pixels[31:31 + len(values)] = values
    return pixels


def simple_spectrum(seed):
    pixels = [(37 * i + seed) % 200 for i in range(model.PIXELS)]
    pixels[100 + seed % 300] = 5000 + seed
    return pixels


def line(count, start_of_line=True, first_point=0):
    beats = []
    for point in range(count):
        pixels = simple_spectrum(first_point + point)
        beats.extend(model.spectrum_beats(pixels, start_of_line=start_of_line and point == 0))
    return beats


def words(stream):
    return [word for word, _ in stream.results]


def lasts(stream):
    return [index for index, (_, last) in enumerate(stream.results) if last]


@pytest.fixture(scope="module")
def memory():
    memory = empty_memory()
    for number in range(256):
        load_template(memory, number, gen_cases.matched_template(2.0 + number / 64))
    return memory


# Arithmetic

def test_offset_worked_examples():
    assert model.offset(50, 150) == 21
    assert model.offset(-50, 150) == -21
    assert model.offset(3, 128) == 2
    assert model.offset(-3, 128) == -2


def test_offset_rounding_and_limits():
    assert model.offset(2, 256) == 1
    assert model.offset(-2, 256) == -1
    assert model.offset(-254, 256) == -64
    assert model.offset(1, 1) == 64
    assert model.offset(5, 4) == 64
    assert model.offset(0, 7) == 0
    assert model.offset(9, 0) == 0


def test_amplitude_rounding_and_saturation():
    assert model.amplitude(40000, 7) == 313
    assert model.amplitude(191, 7) == 1
    assert model.amplitude(192, 7) == 2
    assert model.amplitude(-64, 7) == 0
    assert model.amplitude(-65, 7) == 0
    assert model.amplitude(32767, 0) == 32767
    assert model.amplitude(32768, 0) == 32767
    assert model.amplitude(4292804640, 31) == 2
    assert model.amplitude(4292804640, 19) == 8188


@pytest.mark.parametrize("neighbours, expected", [((100, 150), 21), ((150, 100), -21)])
def test_worked_example_points(neighbours, expected):
    values = [50] * model.LAGS
    values[19], values[20], values[21] = neighbours[0], 200, neighbours[1]
    memory = empty_memory()
    load_template(memory, 6, one_tap(31, 1))
    point = model.point_result(window_spectrum(values), memory, 3, 200, 0)
    assert (point.coarse, point.half, point.template, point.base) == (0, 0, 6, 0)
    assert point.correlation == values
    assert (point.peak_lag, point.numerator, point.denominator) == (20, neighbours[1] - neighbours[0], 150)
    assert point.offset == expected
    assert point.position == 128 * 36 + expected
    assert point.word == 0x80000000 | (200 << 16) | (128 * 36 + expected)
    assert not model.point_result(window_spectrum(values), memory, 3, 201, 0).valid


def test_hand_computed_point():
    # Pixels 300 and 301 against taps 16 and 17 of template 11 (point 5, upper half)
    pixels = [0] * model.PIXELS
    pixels[300] = 1000
    pixels[301] = 600
    memory = empty_memory()
    taps = [0] * model.TAPS
    taps[16], taps[17] = 100, 40
    load_template(memory, 11, taps)
    load_template(memory, 10, one_tap(0, 2047))
    point = model.point_result(pixels, memory, 5, 124000, 4)
    assert (point.coarse, point.half, point.template, point.base) == (300, 1, 11, 252)
    assert point.correlation[31:34] == [40000, 124000, 60000]
    assert (point.peak_lag, point.numerator, point.denominator, point.offset) == (32, 20000, 148000, 9)
    assert (point.position, point.amplitude, point.valid) == (38409, 7750, True)
    assert point.word == 0x9E469609


def test_edge_point_has_zero_offset():
    values = [1000 - lag for lag in range(model.LAGS)]
    memory = empty_memory()
    load_template(memory, 0, one_tap(31, 1))
    point = model.point_result(window_spectrum(values), memory, 0, 0, 0)
    assert (point.peak_lag, point.edge, point.offset, point.valid) == (0, True, 0, False)
    assert point.word == (1000 << 16) | (128 * 16)


def test_lowest_lag_wins_tie_and_threshold_is_unsigned():
    values = [100] * model.LAGS
    values[1] = 10
    values[40] = values[41] = 900
    memory = empty_memory()
    load_template(memory, 0, one_tap(31, -1))
    negative = model.point_result(window_spectrum(values), memory, 0, 0, 0)
    assert negative.correlation[negative.peak_lag] == -10
    assert negative.peak_lag == 1
    assert not negative.valid
    load_template(memory, 0, one_tap(31, 1))
    tied = model.point_result(window_spectrum(values), memory, 0, 0xFFFFFFFF, 0)
    assert (tied.peak_lag, tied.offset, tied.valid) == (40, 64, False)


def test_coarse_maximum_and_window_base():
    assert [model.window_base(c) for c in (0, 47, 48, 255, 256, 465, 466, 511)] == [0, 0, 0, 207, 208, 417, 417, 417]
    pixels = [0] * model.PIXELS
    pixels[255] = pixels[256] = 7
    assert model.coarse_maximum(pixels) == 255


# Framing

def test_reset_state_discards_stray_beats(memory):
    stray = [(index, False, index % 3 == 2) for index in range(10)]
    stream = model.run_stream(stray + line(2), memory, 0, 0)
    assert stream.frame_errors == 0
    assert len(stream.results) == 2
    assert lasts(stream) == []


def test_line_of_127_spectra_then_start_of_line(memory):
    stream = model.run_stream(line(127) + line(1), memory, 0, 0)
    assert stream.frame_errors == 1
    assert len(stream.results) == 129
    assert stream.results[127] == (model.LINE_ABORT_WORD, True)
    assert lasts(stream) == [127]
    fresh = model.point_result(simple_spectrum(0), memory, 0, 0, 0)
    assert stream.results[128] == (fresh.word, False)


def test_short_spectrum(memory):
    short = model.spectrum_beats(simple_spectrum(9))[:126] + [(0, False, True)]
    after = [(1, False, False), (2, False, True)]
    stream = model.run_stream(line(3) + short + after + line(1), memory, 0, 0)
    assert stream.frame_errors == 1
    assert len(stream.results) == 5
    assert stream.results[3] == (0, True)
    assert stream.line_aborts == 1


def test_long_spectrum(memory):
    long_spectrum = model.spectrum_beats(simple_spectrum(4))
    long_spectrum[127] = (long_spectrum[127][0], False, False)
    stream = model.run_stream(line(2) + long_spectrum + [(3, False, True)] + line(1), memory, 0, 0)
    assert stream.frame_errors == 1
    assert words(stream)[2] == 0
    assert len(stream.results) == 4


def test_start_of_line_in_mid_spectrum(memory):
    partial = model.spectrum_beats(simple_spectrum(5))[:40]
    stream = model.run_stream(line(5) + partial + line(2), memory, 0, 0)
    assert stream.frame_errors == 1
    assert len(stream.results) == 8
    assert stream.results[5] == (0, True)
    assert words(stream)[6] == model.point_result(simple_spectrum(0), memory, 0, 0, 0).word


def test_first_spectrum_incomplete_gives_no_abort_word(memory):
    partial = model.spectrum_beats(simple_spectrum(0), start_of_line=True)[:30]
    stream = model.run_stream(partial + line(1), memory, 0, 0)
    assert stream.frame_errors == 1
    assert stream.line_aborts == 0
    assert len(stream.results) == 1


def test_complete_line_then_129th_spectrum(memory):
    stream = model.run_stream(line(128) + line(1, start_of_line=False) + line(1), memory, 0, 0)
    assert stream.frame_errors == 1
    assert len(stream.results) == 129
    assert lasts(stream) == [127]
    assert stream.line_aborts == 0


def test_start_of_line_after_complete_line_is_no_error(memory):
    stream = model.run_stream(line(128) + line(1), memory, 0, 0)
    assert stream.frame_errors == 0
    assert len(stream.results) == 129


def test_first_beat_with_tuser_and_tlast(memory):
    stream = model.run_stream([(5, True, True), (6, False, False)] + line(1), memory, 0, 0)
    assert stream.frame_errors == 1
    assert len(stream.results) == 1
    stream = model.run_stream(line(2) + [(5, True, True)] + line(1), memory, 0, 0)
    assert stream.frame_errors == 1
    assert stream.results[2] == (0, True)
    assert len(stream.results) == 4


def test_configuration_taken_at_last_beat(memory):
    beats = line(2)
    change = {len(beats) - 1: (0xFFFFFFFF, 3)}
    stream = model.run_stream(beats, memory, 0, 0, config_changes=change)
    second = model.point_result(simple_spectrum(1), memory, 1, 0xFFFFFFFF, 3)
    assert words(stream)[1] == second.word
    assert words(stream)[0] == model.point_result(simple_spectrum(0), memory, 0, 0, 0).word


# Case files

@pytest.fixture(scope="module")
def fresh_cases():
    return {name: gen_cases.case_files(name) for name in CASE_NAMES}


@pytest.mark.parametrize("name", CASE_NAMES)
def test_committed_case_equals_fresh_run(name, fresh_cases):
    assert gen_cases.differences(name, fresh_cases[name], gen_cases.CASES_FOLDER) == []


def test_changed_case_is_detected(tmp_path, fresh_cases):
    shutil.copytree(os.path.join(gen_cases.CASES_FOLDER, "corners"), tmp_path / "corners")
    path = tmp_path / "corners" / "expected.hex"
    lines = path.read_text().splitlines(keepends=True)
    lines[40] = f"{int(lines[40], 16) ^ 1:09x}\n"
    path.write_text("".join(lines))
    assert gen_cases.differences("corners", fresh_cases["corners"], str(tmp_path)) == [
        "corners/expected.hex differs from a fresh run"]


def test_malformed_line_is_rejected(tmp_path):
    shutil.copytree(os.path.join(gen_cases.CASES_FOLDER, "framing"), tmp_path / "framing")
    path = tmp_path / "framing" / "config.hex"
    path.write_text("0000138\n00000000\n")
    with pytest.raises(ValueError):
        model.read_case(str(tmp_path / "framing"))


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_format(name):
    folder = os.path.join(gen_cases.CASES_FOLDER, name)
    templates, beats, _, _ = model.read_case(folder)
    expected = model.read_hex(os.path.join(folder, "expected.hex"), 9)
    counts = model.read_hex(os.path.join(folder, "counts.hex"), 8)
    assert len(templates) == model.TEMPLATE_WORDS
    assert counts[:2] == [len(beats), len(expected)]
    assert all(value >> 33 == 0 for value in expected)


def test_regenerate_gives_committed_results(tmp_path):
    folder = os.path.join(gen_cases.CASES_FOLDER, "framing")
    expected, counts = model.regenerate(folder, str(tmp_path))
    with open(os.path.join(folder, "expected.hex")) as handle:
        assert handle.read() == expected
    with open(os.path.join(folder, "counts.hex")) as handle:
        assert handle.read() == counts


# Release 1.3: saturation flag and line statistics

@pytest.mark.parametrize("peak, shift, saturated", [
    (524_280, 4, True),
    (524_279, 4, False),
    (32_768, 0, True),
    (32_767, 0, False),
    (-5_000_000, 0, False),
    (-1, 4, False),
    (2**31 - 2**15, 16, True),
    (2**31 - 2**15 - 1, 16, False),
])
def test_amplitude_saturation_condition(peak, shift, saturated):
    assert model.amplitude_saturated(peak, shift) == saturated
    if saturated:
        assert model.amplitude(peak, shift) == model.AMPLITUDE_MAX


def test_saturated_point_valid_or_not():
    memory = empty_memory()
    load_template(memory, 0, one_tap(16, 8))
    pixels = [100] * model.PIXELS
    pixels[200] = 0xFFFF
    point = model.point_result(pixels, memory, 0, 0, 4)
    assert point.valid and point.saturated and point.amplitude == model.AMPLITUDE_MAX
    point = model.point_result(pixels, memory, 0, 600_000, 4)
    assert not point.valid and point.saturated


def test_edge_peak_needs_edge_and_threshold():
    memory = empty_memory()
    load_template(memory, 0, one_tap(16, 1))
    load_template(memory, 1, one_tap(16, 1))
    dark = model.point_result([0] * model.PIXELS, memory, 0, 1000, 0)
    assert (dark.peak_lag, dark.edge, dark.valid, dark.edge_peak) == (0, True, False, False)
    dark_at_zero = model.point_result([0] * model.PIXELS, memory, 0, 0, 0)
    assert dark_at_zero.edge_peak and not dark_at_zero.valid
    for pixel, lag in ((16, 0), (496, 63)):
        pixels = [100] * model.PIXELS
        pixels[pixel] = 3000
        point = model.point_result(pixels, memory, 0, 1000, 0)
        assert (point.peak_lag, point.edge, point.valid, point.edge_peak) == (lag, True, False, True)
        below = model.point_result(pixels, memory, 0, 3001, 0)
        assert below.edge and not below.edge_peak
    pixels = [100] * model.PIXELS
    pixels[200] = 3000
    interior = model.point_result(pixels, memory, 0, 1000, 0)
    assert interior.valid and not interior.edge_peak


def test_line_stats_worked_examples():
    assert model.line_stats_word(120, 128, False, 5) == 0x0500_8078
    assert model.line_stats_word(3, 5, True, 6) == 0x0601_0503
    complete = [(0x8000_1000 if i < 120 else 0x1000, i == 127) for i in range(128)]
    cut = [(0x8000_1000 if i < 3 else 0x1000, False) for i in range(5)] + [(model.LINE_ABORT_WORD, True)]
    assert model.line_stats(complete, lines=4) == [0x0500_8078]
    assert model.line_stats(complete + cut, lines=4) == [0x0500_8078, 0x0601_0503]


def test_line_stats_count_wraps():
    one_point = [(0x8000_1000, False), (model.LINE_ABORT_WORD, True)]
    values = model.line_stats(one_point * 257)
    assert values[254] >> 24 == 255
    assert values[255] >> 24 == 0
    assert values[256] == 0x0101_0101


def test_line_stats_of_cases():
    for name in ("workload", "framing"):
        templates, beats, threshold, shift = model.read_case(os.path.join(HERE, "cases", name))
        stream = model.run_stream(beats, templates, threshold, shift)
        values = stream.line_stats
        assert len(values) == sum(last for _, last in stream.results)
        for value in values:
            assert (value & 0xFF) <= (value >> 8 & 0xFF) <= 128
    templates, beats, threshold, shift = model.read_case(os.path.join(HERE, "cases", "workload"))
    stream = model.run_stream(beats, templates, threshold, shift)
    first_line = sum(word >> 31 for word, _ in stream.results[:128])
    assert stream.line_stats[0] == model.line_stats_word(first_line, 128, False, 1)
    assert not stream.amp_saturated
