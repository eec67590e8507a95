#!/usr/bin/env python3
"""Generator of the testbench cases in tests/cases/ (run: python3 tests/gen_cases.py)."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import charlock_model as model

CASES_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")

CORNERS_THRESHOLD = 40000
CORNERS_AMP_SHIFT = 7
CONFIG_B_THRESHOLD = 0x80000000
CONFIG_B_AMP_SHIFT = 19
WORKLOAD_THRESHOLD = 4000000
WORKLOAD_AMP_SHIFT = 15
FRAMING_THRESHOLD = 5000
FRAMING_AMP_SHIFT = 0


# Shapes

def clip16(value):
    return min(max(int(round(value)), 0), 0xFFFF)


def gaussian(x, center, sigma):
    return math.exp(-0.5 * ((x - center) / sigma) ** 2)


def matched_template(sigma, peak=2000):
    shape = [gaussian(t, 16, sigma) for t in range(model.TAPS)]
    mean = sum(shape) / len(shape)
    scale = peak / max(1.0 - mean, mean - min(shape))
    return [int(round(scale * (value - mean))) for value in shape]


def positive_template(sigma, peak=2047):
    return [int(round(peak * gaussian(t, 16, sigma))) for t in range(model.TAPS)]


def one_tap_template(tap, value):
    taps = [0] * model.TAPS
    taps[tap] = value
    return taps


def realistic_spectrum(rng, center, width, height, background, noise):
    slope = rng.uniform(-1.0, 1.0) * background / model.PIXELS
    pixels = []
    for i in range(model.PIXELS):
        level = background + slope * (i - 256) + height * gaussian(i, center, width)
        pixels.append(clip16(level + rng.gauss(0.0, noise)))
    return pixels


def smooth_background(level, ripple, period):
    return [clip16(level + ripple * math.sin(2 * math.pi * i / period)) for i in range(model.PIXELS)]


# Corner points

def peak_at(coarse, sigma=4.0):
    pixels = [clip16(800 + 30000 * gaussian(i, coarse, sigma)) for i in range(model.PIXELS)]
    assert model.coarse_maximum(pixels) == coarse
    return pixels, matched_template(sigma)


def coarse_tie(rng, indices):
    pixels = realistic_spectrum(rng, indices[0], 5.0, 20000, 1500, 40)
    for index in indices[1:]:
        for i in range(model.PIXELS):
            pixels[i] = max(pixels[i], clip16(1500 + 20000 * gaussian(i, index, 5.0)))
    top = max(pixels) + 100
    for index in indices:
        pixels[index] = top
    assert model.coarse_maximum(pixels) == min(indices)
    return pixels, matched_template(5.0)


def hump(peak_lag, peak, left, right, ties=(), floor=0):
    """Correlation values with a single peak, its two neighbours set exactly, and optional equal peaks."""
    drop = max(left, right, 1)
    values = []
    for lag in range(model.LAGS):
        distance = min(abs(lag - other) for other in (peak_lag,) + tuple(ties))
        values.append(max(peak - drop - 100 - 40 * distance, floor))
    for other in ties:
        values[other] = peak
    values[peak_lag] = peak
    if peak_lag > 0:
        values[peak_lag - 1] = peak - left
    if peak_lag < model.LAGS - 1:
        values[peak_lag + 1] = peak - right
    return values


def lag_point(side, values, tap_value=1):
    """A one-tap template makes C[L] = tap_value * x[window + L], with the coarse maximum outside the window.

    On side 0 the coarse maximum is pixel 0, the window base 0 and the tap 31, so the window is
    pixels 31 to 94. On side 1 it is pixel 511, the base 417 and the tap 0, so the window is pixels
    417 to 480 and the template lies in the upper half.
    """
    pixels = smooth_background(3000, 1500, 37)
    if side == 0:
        pixels[0] = 0xFFFF
        first = 31
        taps = one_tap_template(31, tap_value)
    else:
        pixels[511] = 0xFFFF
        first = 417
        taps = one_tap_template(0, tap_value)
    for lag, value in enumerate(values):
        pixels[first + lag] = value
    assert model.coarse_maximum(pixels) == (0 if side == 0 else 511)
    return pixels, taps


def plateau_point(level, start, stop, tap_value):
    pixels = [level if start <= i <= stop else 1000 for i in range(model.PIXELS)]
    return pixels, [tap_value] * model.TAPS


def filler_point(rng):
    if rng.random() < 0.5:
        sigma = rng.uniform(6.0, 12.0)
        width = sigma * rng.uniform(1.5, 3.0)
        pixels = realistic_spectrum(rng, rng.uniform(60, 450), width, rng.uniform(40000, 70000), 1000, 30)
        return pixels, positive_template(sigma)
    sigma = rng.uniform(3.0, 10.0)
    width = sigma * rng.uniform(0.8, 1.25)
    pixels = realistic_spectrum(rng, rng.uniform(60, 450), width, rng.uniform(15000, 62000), rng.uniform(500, 3000), 30)
    return pixels, matched_template(sigma)


def corner_points(rng):
    """(pixels, taps, expected peak lag and offset or None) of the corners line, in point order."""
    points = []

    # Points 0 to 7: coarse maximum at the window base clamps and the template half boundary
    for coarse in (0, 47, 48, 255, 256, 465, 466, 511):
        points.append(peak_at(coarse) + (None,))

    # Points 8 to 10: coarse maximum ties, across halves, inside one beat, across the half boundary
    points.append(coarse_tie(rng, (100, 300)) + (None,))
    points.append(coarse_tie(rng, (200, 201, 202, 203)) + (None,))
    points.append(coarse_tie(rng, (255, 256)) + (None,))

    # Point 11: all pixels zero, so every C[L] is 0 and the peak is at lag 0
    points.append(([0] * model.PIXELS, matched_template(3.0), (0, 0)))

    # Point 12: all pixels 0xFFFF with every tap -2048, the most negative correlation
    points.append(plateau_point(0xFFFF, 0, 511, -2048) + ((0, 0),))

    # Point 13: every tap 2047 over a 0xFFFF plateau, the largest correlation, tied with lag 49
    points.append(plateau_point(0xFFFF, 100, 400, 2047) + ((48, 64),))

    # Points 14 and 15: peak at the edge lags 0 and 63
    points.append(lag_point(0, hump(0, 50000, 0, 300)) + ((0, 0),))
    points.append(lag_point(1, hump(63, 50000, 300, 0)) + ((63, 0),))

    # Points 16 to 23: peaks at lags beside the pass boundaries, with exact offsets
    # 16: lag 1, tied with lag 2, d = 1 and q = +64
    # 17, 18: lags 15 and 16, the two worked examples of the interface document (q = 21 and -21)
    # 19, 20: lags 31 and 32, rounding ties 64n/d = +0.5 and -0.5
    # 21: lag 47, q = -64 (n = -254, d = 256, a tie at -63.5), peak equal to the threshold
    # 22: lag 48, rounding tie +2.5, peak one below the threshold
    # 23: lag 62, rounding tie -2.5
    points.append(lag_point(0, hump(1, 50000, 1, 0)) + ((1, 64),))
    points.append(lag_point(1, hump(15, 40200, 100, 50)) + ((15, 21),))
    points.append(lag_point(0, hump(16, 40200, 50, 100)) + ((16, -21),))
    points.append(lag_point(1, hump(31, 45000, 129, 127)) + ((31, 1),))
    points.append(lag_point(0, hump(32, 45000, 127, 129)) + ((32, -1),))
    points.append(lag_point(1, hump(47, CORNERS_THRESHOLD, 1, 255)) + ((47, -64),))
    points.append(lag_point(0, hump(48, CORNERS_THRESHOLD - 1, 133, 123)) + ((48, 3),))
    points.append(lag_point(1, hump(62, 47000, 123, 133)) + ((62, -3),))

    # Points 24 to 29: correlation ties between lags, the lowest lag wins
    # 24, 25, 26: neighbours tied across the pass boundaries 15/16, 31/32 and 47/48
    # 27: lags 10 and 50 tied
    # 28: lags 0 and 40 tied, so the point is at the edge
    # 29: lags 20 and 63 tied, so the point is not at the edge
    points.append(lag_point(0, hump(15, 52000, 500, 0)) + ((15, 64),))
    points.append(lag_point(1, hump(31, 52000, 500, 0)) + ((31, 64),))
    points.append(lag_point(0, hump(47, 52000, 500, 0)) + ((47, 64),))
    points.append(lag_point(1, hump(10, 48000, 200, 300, ties=(50,))) + ((10, -13),))
    points.append(lag_point(0, hump(0, 48000, 0, 300, ties=(40,))) + ((0, 0),))
    points.append(lag_point(1, hump(20, 48000, 300, 200, ties=(63,))) + ((20, 13),))

    # Points 30 to 32: large negative taps, negative peaks give amplitude 0
    # 30: tap -2048 on a window at 0xFFFF with a dip to 100, so C[K] = -204800
    # 31: the same with a dip to zero, so C[K] = 0
    # 32: tap -1 on an inverted hump, every lag negative and q = 21
    dip = [min(0xFFFF, 100 + 3000 * abs(lag - 33)) for lag in range(model.LAGS)]
    points.append(lag_point(0, dip, -2048) + ((33, 0),))
    points.append(lag_point(0, [min(0xFFFF, 3000 * abs(lag - 40)) for lag in range(model.LAGS)], -2048) + ((40, 0),))
    points.append(lag_point(1, [65000 - v for v in hump(50, 60000, 200, 100, floor=100)], -1) + ((50, 21),))

    # Points 33 to 35: amplitude saturation and the largest unsaturated amplitude
    # 33: tap 2047 on a peak of 0xFFFE (side 1 needs the window below 0xFFFF)
    # 34: tap 2047 on three pixels at 0xFFFF, a tie at lags 24 to 26
    # 35: tap 64 on 65532, amplitude (4194048 + 64) >> 7 = 32766 without saturation
    points.append(lag_point(1, hump(40, 0xFFFE, 3000, 2000), 2047) + ((40, 13),))
    points.append(lag_point(0, hump(24, 0xFFFF, 4000, 0, ties=(25, 26)), 2047) + ((24, 64),))
    points.append(lag_point(1, hump(28, 65532, 1000, 900), 64) + ((28, 3),))

    # Points 36 to 127: realistic points whose correlations span the unsigned threshold of config_b
    while len(points) < model.POINTS_PER_LINE:
        points.append(filler_point(rng) + (None,))
    return points


# Cases

def template_memory(rng, designed, unused_bits=None):
    """designed maps a template number to its taps; every other template is a matched Gaussian."""
    memory = []
    for number in range(model.TEMPLATE_WORDS // model.WORDS_PER_TEMPLATE):
        taps = designed.get(number)
        if taps is None:
            taps = matched_template(rng.uniform(2.0, 9.0), rng.uniform(1700, 2040))
        extra = 0 if unused_bits is None else unused_bits(number)
        memory.extend(model.pack_template(taps, extra))
    return memory


def line_templates(rng, points, unused_bits=None):
    designed = {}
    for point, (pixels, taps) in enumerate(points):
        half = 1 if model.coarse_maximum(pixels) >= model.PIXELS // 2 else 0
        designed[2 * point + half] = taps
    return template_memory(rng, designed, unused_bits)


def line_beats(spectra):
    beats = []
    for point, pixels in enumerate(spectra):
        beats.extend(model.spectrum_beats(pixels, start_of_line=point == 0))
    return beats


def workload_templates():
    designed = {}
    for point in range(model.POINTS_PER_LINE):
        sigma = 2.0 + 3.0 * point / (model.POINTS_PER_LINE - 1)
        designed[2 * point] = matched_template(sigma, 2000)
        designed[2 * point + 1] = matched_template(1.4 * sigma + 0.5, 1950)
    return template_memory(random.Random(0), designed)


def workload_spectrum(rng, height_range, background_range, noise):
    center = rng.uniform(0, model.PIXELS - 1)
    width = rng.uniform(1.5, 8.0)
    height = rng.uniform(*height_range)
    background = rng.uniform(*background_range)
    return realistic_spectrum(rng, center, width, height, background, noise)


def workload_case():
    rng = random.Random(1001)
    spectra = [workload_spectrum(rng, (3000, 64000), (200, 3000), 30) for _ in range(2 * model.POINTS_PER_LINE)]
    beats = line_beats(spectra[:model.POINTS_PER_LINE]) + line_beats(spectra[model.POINTS_PER_LINE:])
    return workload_templates(), beats, WORKLOAD_THRESHOLD, WORKLOAD_AMP_SHIFT


def corners_line():
    rng = random.Random(2002)
    points = corner_points(rng)
    memory = line_templates(rng, [(pixels, taps) for pixels, taps, _ in points],
                            unused_bits=lambda number: 0xA500 | number)
    for number, (pixels, _, expected) in enumerate(points):
        if expected is None:
            continue
        result = model.point_result(pixels, memory, number, CORNERS_THRESHOLD, CORNERS_AMP_SHIFT)
        assert (result.peak_lag, result.offset) == expected, (number, result.peak_lag, result.offset)
    return memory, line_beats([pixels for pixels, _, _ in points])


def corners_case():
    memory, beats = corners_line()
    return memory, beats, CORNERS_THRESHOLD, CORNERS_AMP_SHIFT


def config_b_case():
    memory, beats = corners_line()
    return memory, beats, CONFIG_B_THRESHOLD, CONFIG_B_AMP_SHIFT


def stray_beats(rng, count, tlast_every=0):
    beats = []
    for i in range(count):
        tlast = tlast_every > 0 and i % tlast_every == tlast_every - 1
        beats.append((rng.getrandbits(64), False, tlast))
    return beats


def framing_case():
    rng = random.Random(3003)

    def spectrum():
        return workload_spectrum(rng, (1, 8), (0, 4), 0.7)

    def spectra(count, start_of_line=True):
        beats = []
        for point in range(count):
            beats.extend(model.spectrum_beats(spectrum(), start_of_line=start_of_line and point == 0))
        return beats

    beats = []

    # Stray beats after reset, before the first start of line (no error)
    beats += stray_beats(rng, 6, tlast_every=4)

    # First beat with tuser and tlast (error), then discarded beats
    beats.append((rng.getrandbits(64), True, True))
    beats += stray_beats(rng, 20, tlast_every=7)

    # Three spectra, then a short spectrum of 127 beats (error, three results and an abort word)
    beats += spectra(3)
    short = model.spectrum_beats(spectrum())[:126]
    beats += short + [(rng.getrandbits(64), False, True)]
    beats += stray_beats(rng, 10, tlast_every=5)

    # Two spectra, then a long spectrum with tlast missing on beat 127 (error)
    beats += spectra(2)
    long_spectrum = model.spectrum_beats(spectrum())
    beats += long_spectrum[:127] + [(long_spectrum[127][0], False, False), (rng.getrandbits(64), False, True)]
    beats += stray_beats(rng, 4)

    # Five spectra, then a start of line at beat 60 of point 5 (error), which opens a line of 127 spectra
    beats += spectra(5)
    beats += model.spectrum_beats(spectrum())[:60]
    beats += spectra(127)

    # Start of line at point 127 (error), which opens a complete line
    beats += spectra(128)

    # A 129th spectrum without tuser (error), then two good spectra of a new line
    beats += spectra(1, start_of_line=False)
    beats += spectra(2)

    # A beat with tuser and tlast ends that line with an abort word (one error) and leaves the input discarding
    beats.append((rng.getrandbits(64), True, True))

    return workload_templates(), beats, FRAMING_THRESHOLD, FRAMING_AMP_SHIFT


CASES = {
    "workload": (workload_case, "Two full lines of realistic spectra with all 256 templates."),
    "corners": (corners_case, "One full line of points built for the arithmetic corners listed in the generator. "
                              "Bits 63:48 of every template word hold 0xA5nn (nn the template number) "
                              "and must be ignored."),
    "config_b": (config_b_case, "The templates and beats of the corners case with another threshold and "
                                "amplitude shift, to be run after the corners case without a reset."),
    "framing": (framing_case, "Beat streams with framing errors, each followed by good traffic. The stream "
                              "ends with the input discarding beats until the next start of line."),
}


def readme_text(name, description, counts):
    beats, results, errors = (int(line, 16) for line in counts.split())
    return (
        f"Case {name}\n"
        f"{'=' * (5 + len(name))}\n\n"
        "Generated by tests/gen_cases.py from the reference model, so do not edit these files. We regenerate\n"
        "all cases with ``python3 tests/gen_cases.py`` from the repository root.\n\n"
        f"{description}\n\n"
        f"The stream holds {beats} beats and gives {results} results and {errors} frame errors.\n\n"
        "Files (read with ``$readmemh``, one value a line):\n\n"
        "- templates.hex: 2048 template words of 16 hex digits, line i holding word i\n"
        "- beats.hex: accepted beats of 17 hex digits, ``{2'b00, tuser, tlast, tdata[63:0]}``\n"
        "- config.hex: THRESHOLD and AMP_SHIFT, 8 hex digits each\n"
        "- expected.hex: result words of 9 hex digits, ``{3'b000, tlast, tdata[31:0]}``\n"
        "- counts.hex: number of beats, of results and of frame errors, 8 hex digits each\n\n"
        "The frame error count is the number of accepted beats that set ``STATUS.FRAME_ERROR``.\n"
    )


def case_files(name):
    builder, description = CASES[name]
    memory, beats, threshold, amp_shift = builder()
    expected, counts = model.expected_files(beats, memory, threshold, amp_shift)
    return {
        "templates.hex": model.hex_lines(memory, 16),
        "beats.hex": model.beat_lines(beats),
        "config.hex": model.hex_lines([threshold, amp_shift], 8),
        "expected.hex": expected,
        "counts.hex": counts,
        "README.rst": readme_text(name, description, counts),
    }


def differences(name, files, folder):
    found = []
    for file_name, text in files.items():
        path = os.path.join(folder, name, file_name)
        if not os.path.exists(path):
            found.append(f"{name}/{file_name} is missing")
            continue
        with open(path) as handle:
            if handle.read() != text:
                found.append(f"{name}/{file_name} differs from a fresh run")
    return found


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--output", default=CASES_FOLDER, help="folder for the case folders")
    parser.add_argument("--check", action="store_true", help="compare with the folder instead of writing")
    parser.add_argument("cases", nargs="*", default=sorted(CASES), help="cases to build")
    options = parser.parse_args(arguments)

    found = []
    for name in options.cases:
        files = case_files(name)
        if options.check:
            found += differences(name, files, options.output)
            continue
        os.makedirs(os.path.join(options.output, name), exist_ok=True)
        for file_name, text in files.items():
            with open(os.path.join(options.output, name, file_name), "w") as handle:
                handle.write(text)
        beats, results, errors = (int(line, 16) for line in files["counts.hex"].split())
        print(f"{name}: {beats} beats, {results} results, {errors} frame errors")

    for line in found:
        print(line)
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
