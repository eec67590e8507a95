"""Bit-exact reference model of the Charlock-CPE peak extractor."""

import argparse
import os
import sys
from dataclasses import dataclass, field

PIXELS = 512
TAPS = 32
LAGS = 64
BEATS_PER_SPECTRUM = 128
POINTS_PER_LINE = 128
TEMPLATE_WORDS = 2048
WORDS_PER_TEMPLATE = 8
AMPLITUDE_MAX = 32767
OFFSET_LIMIT = 64
BASE_MAX = PIXELS - LAGS - TAPS + 1
CORRELATION_BITS = 34
LINE_ABORT_WORD = 0x00000000


# Template memory

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def template_taps(template_memory, number):
    taps = []
    for j in range(WORDS_PER_TEMPLATE):
        word = template_memory[WORDS_PER_TEMPLATE * number + j]
        for i in range(4):
            taps.append(sign_extend(word >> (12 * i), 12))
    return taps


def pack_template(taps, unused_bits=0):
    if len(taps) != TAPS:
        raise ValueError("a template has 32 taps")
    words = []
    for j in range(WORDS_PER_TEMPLATE):
        word = (unused_bits & 0xFFFF) << 48
        for i in range(4):
            tap = taps[4 * j + i]
            if not -2048 <= tap <= 2047:
                raise ValueError(f"tap {tap} is outside 12 bits")
            word |= (tap & 0xFFF) << (12 * i)
        words.append(word)
    return words


# Spectrum beats

def unpack_beat(data):
    return [(data >> (16 * i)) & 0xFFFF for i in range(4)]


def pack_beats(pixels):
    if len(pixels) != PIXELS:
        raise ValueError("a spectrum has 512 pixels")
    beats = []
    for w in range(BEATS_PER_SPECTRUM):
        data = 0
        for i in range(4):
            pixel = pixels[4 * w + i]
            if not 0 <= pixel <= 0xFFFF:
                raise ValueError(f"pixel {pixel} is outside 16 bits")
            data |= pixel << (16 * i)
        beats.append(data)
    return beats


def spectrum_beats(pixels, start_of_line=False):
    """Accepted beats (data, tuser, tlast) of one well-formed spectrum."""
    beats = []
    for w, data in enumerate(pack_beats(pixels)):
        tuser = start_of_line and w == 0
        tlast = w == BEATS_PER_SPECTRUM - 1
        beats.append((data, tuser, tlast))
    return beats


# Point arithmetic

def coarse_maximum(pixels):
    best = 0
    for index, pixel in enumerate(pixels):
        if pixel > pixels[best]:
            best = index
    return best


def window_base(coarse):
    return min(max(coarse - 48, 0), BASE_MAX)


def offset(numerator, denominator):
    if denominator == 0:
        return 0
    magnitude = (128 * abs(numerator) + denominator) // (2 * denominator)
    rounded = magnitude if numerator >= 0 else -magnitude
    return min(max(rounded, -OFFSET_LIMIT), OFFSET_LIMIT)


def scaled_peak(peak, shift):
    if shift > 0:
        return (peak + (1 << (shift - 1))) >> shift
    return peak


def amplitude(peak, shift):
    return min(max(scaled_peak(peak, shift), 0), AMPLITUDE_MAX)


def amplitude_saturated(peak, shift):
    """STATUS.AMP_SATURATED condition: the amplitude was clamped high, not merely 32767."""
    return scaled_peak(peak, shift) > AMPLITUDE_MAX


def result_word(valid, amplitude_value, position):
    return (int(valid) << 31) | (amplitude_value << 16) | position


@dataclass
class Point:
    word: int
    coarse: int
    half: int
    template: int
    base: int
    correlation: list
    peak_lag: int
    edge: bool
    numerator: int
    denominator: int
    offset: int
    position: int
    amplitude: int
    valid: bool
    saturated: bool = False
    edge_peak: bool = False


def point_result(pixels, template_memory, point, threshold, amp_shift):
    """Result word and intermediate values of one point."""
    if len(pixels) != PIXELS:
        raise ValueError("a spectrum has 512 pixels")
    coarse = coarse_maximum(pixels)
    half = 1 if coarse >= PIXELS // 2 else 0
    template = 2 * point + half
    base = window_base(coarse)
    taps = template_taps(template_memory, template)

    correlation = []
    for lag in range(LAGS):
        window = pixels[base + lag:base + lag + TAPS]
        correlation.append(sum(t * x for t, x in zip(taps, window)))
    limit = 1 << (CORRELATION_BITS - 1)
    assert all(-limit <= value < limit for value in correlation)

    peak_lag = 0
    for lag in range(1, LAGS):
        if correlation[lag] > correlation[peak_lag]:
            peak_lag = lag
    peak = correlation[peak_lag]
    edge = peak_lag in (0, LAGS - 1)

    if edge:
        numerator = 0
        denominator = 0
        fraction = 0
    else:
        numerator = correlation[peak_lag + 1] - correlation[peak_lag - 1]
        denominator = 2 * peak - correlation[peak_lag - 1] - correlation[peak_lag + 1]
        fraction = offset(numerator, denominator)

    position = 128 * (base + peak_lag + 16) + fraction
    amplitude_value = amplitude(peak, amp_shift & 0x1F)
    saturated = amplitude_saturated(peak, amp_shift & 0x1F)
    above_threshold = peak >= (threshold & 0xFFFFFFFF)
    valid = not edge and above_threshold
    edge_peak = edge and above_threshold
    word = result_word(valid, amplitude_value, position)
    return Point(word, coarse, half, template, base, correlation, peak_lag, edge, numerator,
                 denominator, fraction, position, amplitude_value, valid, saturated, edge_peak)


# Input framing and result stream

@dataclass
class StreamResult:
    results: list = field(default_factory=list)
    frame_errors: int = 0
    line_aborts: int = 0
    points: list = field(default_factory=list)

    @property
    def amp_saturated(self):
        """True when some point of the stream sets STATUS.AMP_SATURATED."""
        return any(point.saturated for point in self.points)

    @property
    def edge_peak(self):
        """True when some point of the stream sets STATUS.EDGE_PEAK: it reaches the threshold, but its largest lag
        lies at an edge of the lag window."""
        return any(point.edge_peak for point in self.points)

    @property
    def line_stats(self):
        """LINE_STATS after each line that the results end, from the core reset on."""
        return line_stats(self.results)


def run_stream(beats, template_memory, threshold, amp_shift, config_changes=None):
    """Result words with their tlast flags for a sequence of accepted beats.

    beats holds (data, tuser, tlast) tuples from the reset state on. config_changes maps a beat
    index to a (threshold, amp_shift) pair that is in force from that beat on. frame_errors
    counts the beats that set STATUS.FRAME_ERROR.
    """
    stream = StreamResult()
    changes = config_changes or {}
    line_open = False
    line_complete = False
    beat = 0
    point = 0
    pixels = []

    def interrupt():
        nonlocal line_open
        if point > 0:
            stream.results.append((LINE_ABORT_WORD, True))
            stream.line_aborts += 1
        line_open = False

    for index, (data, tuser, tlast) in enumerate(beats):
        if index in changes:
            threshold, amp_shift = changes[index]
        error = False

        # Start of line
        if tuser:
            if line_open:
                interrupt()
                error = True
            line_open = True
            line_complete = False
            beat = 0
            point = 0
            pixels = []

        # Beats outside a line
        if not line_open:
            if line_complete:
                error = True
                line_complete = False
            stream.frame_errors += error
            continue

        # Spectrum end check
        if tlast != (beat == BEATS_PER_SPECTRUM - 1):
            interrupt()
            stream.frame_errors += 1
            continue

        pixels.extend(unpack_beat(data))
        if not tlast:
            beat += 1
            stream.frame_errors += error
            continue

        result = point_result(pixels, template_memory, point, threshold, amp_shift)
        stream.points.append(result)
        last = point == POINTS_PER_LINE - 1
        stream.results.append((result.word, last))
        if last:
            line_open = False
            line_complete = True
        beat = 0
        point += 1
        pixels = []
        stream.frame_errors += error

    return stream


# Line statistics

def line_stats_word(valid_points, points, aborted, lines):
    return (lines & 0xFF) << 24 | int(aborted) << 16 | (points & 0xFF) << 8 | (valid_points & 0xFF)


def line_stats(results, lines=0):
    """LINE_STATS values, one for each word with tlast, from (word, last) pairs as they are accepted.

    A line-abort word is not a point; every other word is, and counts as valid with its bit 31.
    """
    values = []
    points = 0
    valid_points = 0
    for word, last in results:
        aborted = last and word == LINE_ABORT_WORD
        if not aborted:
            points += 1
            valid_points += word >> 31 & 1
        if last:
            lines = (lines + 1) % 256
            values.append(line_stats_word(valid_points, points, aborted, lines))
            points = 0
            valid_points = 0
    return values


# Case files

def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            if len(text) != digits or any(ch not in "0123456789abcdefABCDEF" for ch in text):
                raise ValueError(f"{path}:{number}: expected {digits} hex digits, got {text!r}")
            values.append(int(text, 16))
    return values


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def beat_lines(beats):
    return hex_lines([(int(tuser) << 65) | (int(tlast) << 64) | data for data, tuser, tlast in beats], 17)


def read_case(folder):
    templates = read_hex(os.path.join(folder, "templates.hex"), 16)
    if len(templates) != TEMPLATE_WORDS:
        raise ValueError(f"{folder}: templates.hex holds {len(templates)} words, not 2048")
    beats = []
    for value in read_hex(os.path.join(folder, "beats.hex"), 17):
        if value >> 66:
            raise ValueError(f"{folder}: beat {value:017x} has bits above tuser set")
        beats.append((value & ((1 << 64) - 1), bool(value >> 65 & 1), bool(value >> 64 & 1)))
    config = read_hex(os.path.join(folder, "config.hex"), 8)
    if len(config) != 2:
        raise ValueError(f"{folder}: config.hex holds {len(config)} lines, not 2")
    return templates, beats, config[0], config[1]


def expected_files(beats, template_memory, threshold, amp_shift):
    """Text of expected.hex and counts.hex for a stream."""
    stream = run_stream(beats, template_memory, threshold, amp_shift)
    expected = hex_lines([(int(last) << 32) | word for word, last in stream.results], 9)
    counts = hex_lines([len(beats), len(stream.results), stream.frame_errors], 8)
    return expected, counts


def regenerate(folder, output=None):
    """Rewrite expected.hex and counts.hex of a case folder from its own inputs."""
    templates, beats, threshold, amp_shift = read_case(folder)
    expected, counts = expected_files(beats, templates, threshold, amp_shift)
    output = output or folder
    os.makedirs(output, exist_ok=True)
    for name, text in (("expected.hex", expected), ("counts.hex", counts)):
        with open(os.path.join(output, name), "w") as handle:
            handle.write(text)
    return expected, counts


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write expected results for a case folder.")
    parser.add_argument("folder", help="folder with templates.hex, beats.hex and config.hex")
    parser.add_argument("--output", help="folder for expected.hex and counts.hex (default: the case folder)")
    options = parser.parse_args(arguments)
    expected, counts = regenerate(options.folder, options.output)
    beats, results, errors = (int(line, 16) for line in counts.split())
    print(f"{beats} beats, {results} results, {errors} frame errors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
