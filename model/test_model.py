#!/usr/bin/env python3
# Reference model self-checks

import math
import os
import random
import shutil
import subprocess
import sys
import tempfile
import traceback

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import swath_model
from swath_model import (BEAMS, COEFF_BASE, CORE_STATUS, ERROR, IRQ_ENABLE, IRQ_SAMPLE_SENT, IRQ_STATUS, OKAY,
                         PAGE_SWITCH, RANK_BASE, SAMPLES_SENT, STAVES, STEP_BASE, STATUS_PAGE0_BUSY, SwathModel,
                         Indeterminate, pack_iq, pack_ranks, pack_steps, pack_taps)
from swath_model import IRQ_OUTPUT_STALL, OutputWait

MODEL_FOLDER = os.path.dirname(os.path.abspath(__file__))
CASES_FOLDER = os.path.join(os.path.dirname(MODEL_FOLDER), "tests", "cases")
CASE_FILES = ("coeff.hex", "config.hex", "script.hex", "expect.hex")


# Rounding and saturation

def check_rounding(scale):
    problems = []
    for value, shift, expected in ((5, 1, 3), (-5, 1, -2), (-6, 2, -1), (-7, 2, -2), (6, 2, 2), (7, 0, 7),
                                   (-1, 15, 0), (-16385, 15, -1), (1397, 2, 349), (-254, 2, -63),
                                   (65535, 1, 32767), (-65538, 1, -32768), (32768, 0, 32767), (-32769, 0, -32768)):
        result = int(scale(numpy.array([value], dtype=numpy.int64), shift)[0])
        if result != expected:
            problems.append("scale(%d, %d) = %d, expected %d" % (value, shift, result, expected))
    return problems


def truncating_scale(accumulator, shift):
    return numpy.clip(accumulator >> shift, -32768, 32767)


def test_rounding():
    problems = check_rounding(swath_model.scale)
    assert problems == [], problems


def test_rounding_check_fails_on_truncation():
    assert check_rounding(truncating_scale)


# Sine table

def check_sine_table(table):
    problems = []
    for i, expected in ((0, 0), (8, 25), (16, 49), (32, 90), (64, 127), (128, 0), (192, -127), (224, -90)):
        if table[i] != expected:
            problems.append("sin8(%d) = %d, expected %d" % (i, table[i], expected))
    for i in range(256):
        if table[(256 - i) % 256] != -table[i]:
            problems.append("sin8 is not odd at %d" % i)
        exact = 127 * math.sin(2 * math.pi * i / 256)
        if i % 64 and abs(abs(exact) % 1 - 0.5) < 1e-6:
            problems.append("sin8(%d) is too close to a rounding tie" % i)
        cosine = math.floor(abs(127 * math.cos(2 * math.pi * i / 256)) + 0.5)
        if abs(table[(i + 64) % 256]) != cosine:
            problems.append("cos8(%d) differs from the rounded cosine" % i)
    return problems


def test_sine_table():
    problems = check_sine_table(swath_model.SINE)
    assert problems == [], problems


def test_sine_check_fails_on_truncated_table():
    truncated = [int(127 * math.sin(2 * math.pi * i / 256)) for i in range(256)]
    assert check_sine_table(truncated)


# Arithmetic against a scalar evaluation of the formulas

def random_image(rng):
    taps = [[(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(32)] for _ in range(8)]
    steps = [rng.getrandbits(16) for _ in range(BEAMS)]
    ranks = list(range(BEAMS))
    rng.shuffle(ranks)
    page1_ranks = list(range(BEAMS))
    return pack_taps(taps) + pack_steps(steps) + pack_steps(steps[::-1]) + pack_ranks(ranks) + pack_ranks(page1_ranks)


# Beams of the last of `samples`, evaluated term by term from the formulas
def scalar_beams(image, samples, valid, filter_shift, beam_shift):
    def signed(value, bits):
        value &= (1 << bits) - 1
        return value - (1 << bits) if value >> (bits - 1) else value

    def scaled(value, shift):
        value = (value + ((1 << shift) >> 1)) >> shift
        return max(-32768, min(32767, value))

    newest = len(samples) - 1
    sector = {}
    for s in range(8):
        for k in range(STAVES):
            real = imaginary = 0
            for t in range(32):
                n = newest - t
                if n < 0 or not valid[n]:
                    continue
                word = image[64 * (s // 4) + 2 * t + (s // 2) % 2]
                half = word >> 16 if s % 2 else word & 0xFFFF
                tap_real, tap_imaginary = signed(half >> 8, 8), signed(half, 8)
                signal_real, signal_imaginary = signed(samples[n][k] >> 16, 16), signed(samples[n][k], 16)
                real += tap_real * signal_real + tap_imaginary * signal_imaginary
                imaginary += tap_real * signal_imaginary - tap_imaginary * signal_real
            sector[s, k] = (scaled(real, filter_shift), scaled(imaginary, filter_shift))

    beams = []
    for b in range(BEAMS):
        step = (image[STEP_BASE + b // 2] >> (16 * (b % 2))) & 0xFFFF
        real = imaginary = 0
        for k in range(STAVES):
            i = ((k * step) % 65536) >> 8
            weight_real = math.copysign(math.floor(abs(127 * math.cos(2 * math.pi * i / 256)) + 0.5),
                                        math.cos(2 * math.pi * i / 256))
            weight_imaginary = math.copysign(math.floor(abs(127 * math.sin(2 * math.pi * i / 256)) + 0.5),
                                             math.sin(2 * math.pi * i / 256))
            weight_real, weight_imaginary = int(weight_real), int(weight_imaginary)
            signal_real, signal_imaginary = sector[b >> 5, k]
            real += weight_real * signal_real - weight_imaginary * signal_imaginary
            imaginary += weight_real * signal_imaginary + weight_imaginary * signal_real
        rank = (image[RANK_BASE + b // 4] >> (8 * (b % 4))) & 0xFF
        beams.append((rank, pack_iq(scaled(real, beam_shift), scaled(imaginary, beam_shift))))
    return sorted(beams)


def check_arithmetic(model_class):
    rng = random.Random(7)
    image = random_image(rng)
    filter_shift, beam_shift = 6, 9
    model = model_class(image, filter_shift | beam_shift << 8)
    model.gap(32)

    # three samples, the second with stave 63 lost
    samples = []
    for n in range(3):
        words = [pack_iq(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(STAVES)]
        words[5] = pack_iq(-32768, 32767)
        samples.append(words)
        for k in range(63 if n == 1 else STAVES):
            model.stave(k, words[k], period=(n == 0 and k == 0))
    valid = [True, False, True]

    problems = []
    for n in (0, 2):
        expected = scalar_beams(image, samples[:n + 1], valid, filter_shift, beam_shift)
        first = 256 * (n if n == 0 else 2)
        produced = [(rank, data) for _, rank, data in model.beams[first:first + 256]]
        if produced != expected:
            wrong = sum(a != b for a, b in zip(produced, expected))
            problems.append("sample %d: %d of 256 beams differ from the scalar evaluation" % (n, wrong))
    saturated = sum(abs(swath_model.signed(data >> 16, 16)) >= 32767 for _, _, data in model.beams)
    if not saturated:
        problems.append("the arithmetic check reaches no saturation")
    return problems


def unconjugated_filter(image, history, valid, slot, shift):
    real, imaginary = ORIGINAL_FILTER(image, history, valid, slot, shift)
    return real, -imaginary


ORIGINAL_FILTER = swath_model.filter_sample


def test_arithmetic():
    problems = check_arithmetic(SwathModel)
    assert problems == [], problems


def test_arithmetic_check_fails_on_wrong_filter():
    swath_model.filter_sample = unconjugated_filter
    try:
        assert check_arithmetic(SwathModel)
    finally:
        swath_model.filter_sample = ORIGINAL_FILTER


def check_single_tap(model_class):
    # conj(1 + 2j) * (3 + 4j) = 11 - 2j, times the weight 127 that every beam of sector 0 has at stave 0
    image = [0] * 512
    image[0] = (1 << 8) | 2
    image[RANK_BASE:RANK_BASE + 64] = pack_ranks(range(BEAMS))
    model = model_class(image, 0x0200)
    model.gap(32)
    model.stave(0, pack_iq(3, 4), period=True)
    for k in range(1, STAVES):
        model.stave(k, 0, period=False)
    beams = {rank: data for _, rank, data in model.beams}
    expected = {r: pack_iq(349, -63) if r < 32 else 0 for r in range(BEAMS)}
    return ["rank %d is %08x, expected %08x" % (r, beams[r], expected[r]) for r in range(BEAMS) if beams[r] != expected[r]]


def test_single_tap():
    problems = check_single_tap(SwathModel)
    assert problems == [], problems


def test_single_tap_check_fails_on_wrong_filter():
    swath_model.filter_sample = unconjugated_filter
    try:
        assert check_single_tap(SwathModel)
    finally:
        swath_model.filter_sample = ORIGINAL_FILTER


# Duplicate ranks

def ranked_outputs(model_class, page1_ranks):
    image = random_image(random.Random(5))
    image[RANK_BASE + 64:RANK_BASE + 128] = pack_ranks(page1_ranks)
    model = model_class(image, 0x0A06)
    model.gap(32)

    # samples 1 and 2 on page 0, sample 3 on page 1 in merge buffer half 1 again
    for n in range(3):
        for k in range(STAVES):
            model.stave(k, pack_iq(100 * k + 7 * n, n - 37 * k), period=k == 0 and n != 1)
            if n == 0 and k == 10:
                model.host_write(PAGE_SWITCH, 1)
    return [{rank: data for _, rank, data in model.beams[256 * n:256 * n + 256]} for n in range(3)]


def check_duplicate_ranks(model_class):
    ranks = list(range(BEAMS))
    ranks[1] = 0
    duplicated = ranked_outputs(model_class, ranks)
    plain = ranked_outputs(SwathModel, list(range(BEAMS)))

    expected = dict(plain[2])
    expected[0] = plain[2][1]
    expected[1] = duplicated[0][1]
    problems = ["rank %d is %08x, expected %08x" % (r, duplicated[2][r], expected[r])
                for r in range(BEAMS) if duplicated[2][r] != expected[r]]

    # with nothing in the half before, an unwritten rank has no defined value
    image = random_image(random.Random(5))
    image[RANK_BASE:RANK_BASE + 64] = pack_ranks(ranks)
    model = model_class(image, 0x0A06)
    model.gap(32)
    try:
        for k in range(STAVES):
            model.stave(k, 0, period=k == 0)
        problems.append("an unwritten rank of a fresh merge buffer half was given a value")
    except Indeterminate:
        pass
    return problems


class FirstWinsModel(SwathModel):
    def merge(self, sample, words):
        half = sample.sequence & 1
        for b in reversed(range(BEAMS)):
            self.merge_buffer[half][swath_model.rank(self.image, sample.page, b)] = words[b]
        for r in range(BEAMS):
            self.beams.append((sample.ping, r, self.merge_buffer[half][r]))


def test_duplicate_ranks():
    problems = check_duplicate_ranks(SwathModel)
    assert problems == [], problems


def test_duplicate_check_fails_when_first_beam_wins():
    assert check_duplicate_ranks(FirstWinsModel)


# Ingest rules

def check_ingest(model_class):
    problems = []
    image = random_image(random.Random(3))

    def fresh():
        model = model_class(image, 0x0A06)
        model.gap(32)
        return model

    def feed(model, indexes, period_first=True):
        for position, index in enumerate(indexes):
            model.stave(index, 0x00010001 * (index + 1), period=period_first and position == 0)

    # drop until the first period
    model = fresh()
    feed(model, range(STAVES), period_first=False)
    if model.samples_closed or model.index_errors:
        problems.append("staves before the first period were not dropped")

    # lost stave 63
    model = fresh()
    feed(model, list(range(63)) + list(range(STAVES)))
    if model.samples_closed != 2 or model.index_errors != 1 or model.valid != 1 << 2:
        problems.append("lost stave 63: %d samples, %d errors, valid %#x"
                        % (model.samples_closed, model.index_errors, model.valid))

    # lost stave 3
    model = fresh()
    feed(model, [0, 1, 2] + list(range(4, STAVES)))
    if model.index_errors != 1 or model.valid != 0 or model.samples_closed != 1:
        problems.append("lost stave 3: %d errors, valid %#x" % (model.index_errors, model.valid))

    # period clears older slots
    model = fresh()
    feed(model, range(STAVES))
    feed(model, range(STAVES), period_first=False)
    feed(model, range(STAVES))
    if model.valid != 1 << 3 or model.ping != 2:
        problems.append("period: valid %#x, ping %d" % (model.valid, model.ping))

    # counter widths
    model = fresh()
    model.ping = 0xFFFF
    model.index_errors = 0xFFFE
    feed(model, [0, 5, 9, 13])
    if model.ping != 0 or model.index_errors != 0xFFFF:
        problems.append("counters: ping %#x, index errors %#x" % (model.ping, model.index_errors))
    return problems


class CountlessModel(SwathModel):
    def count_index_error(self):
        pass


def test_ingest():
    problems = check_ingest(SwathModel)
    assert problems == [], problems


def test_ingest_check_fails_without_error_count():
    assert check_ingest(CountlessModel)


# Host rules

def check_host_rules(model_class):
    problems = []
    image = random_image(random.Random(4))
    model = model_class(image, 0x0A06)
    model.gap(32)

    def expect(what, call, expected):
        try:
            outcome = call()
        except Indeterminate:
            outcome = "timing dependent"
        if outcome != expected:
            problems.append("%s: %s, expected %s" % (what, outcome, expected))

    for k in range(10):
        model.stave(k, 0, period=k == 0)
    expect("tap write while running", lambda: model.host_write(COEFF_BASE + 4 * 5, 1), ERROR)
    expect("active page write", lambda: model.host_write(COEFF_BASE + 4 * STEP_BASE, 1), ERROR)
    expect("unused page write", lambda: model.host_write(COEFF_BASE + 4 * (STEP_BASE + 128), 1), OKAY)
    expect("switch request", lambda: model.host_write(PAGE_SWITCH, 1), OKAY)
    expect("second switch request", lambda: model.host_write(PAGE_SWITCH, 1), ERROR)
    expect("pending page write", lambda: model.host_write(COEFF_BASE + 4 * (STEP_BASE + 128), 1), ERROR)
    for k in range(10, STAVES):
        model.stave(k, 0, period=False)
    model.stave(0, 0, period=True)
    expect("old page write just after the switch", lambda: model.host_write(COEFF_BASE + 4 * STEP_BASE, 1), ERROR)
    model.gap(32)
    expect("old page write after a gap", lambda: model.host_write(COEFF_BASE + 4 * STEP_BASE, 1), "timing dependent")
    model.poll(CORE_STATUS, STATUS_PAGE0_BUSY, 0)
    expect("old page write after release", lambda: model.host_write(COEFF_BASE + 4 * STEP_BASE, 1), OKAY)
    expect("write to a read-only register", lambda: model.host_write(0x04C, 1), "timing dependent")
    expect("halfword address", lambda: model.host_write(0x002, 1), ERROR)
    return problems


class ForgetfulModel(SwathModel):
    def in_flight(self, page):
        return False


def test_host_rules():
    problems = check_host_rules(SwathModel)
    assert problems == [], problems


def test_host_check_fails_when_page_use_is_ignored():
    assert check_host_rules(ForgetfulModel)


# Sample count and its interrupt

def check_sample_count(model_class):
    problems = []
    model = model_class(random_image(random.Random(5)), 0x0A06)
    model.gap(32)

    def expect(what, call, expected):
        try:
            outcome = call()
        except Indeterminate:
            outcome = "timing dependent"
        if outcome != expected:
            problems.append("%s: %s, expected %s" % (what, outcome, expected))

    def feed(samples):
        for sample in range(samples):
            for k in range(STAVES):
                model.stave(k, 0x00010001 * (k + 1), period=sample == 0 and k == 0)

    expect("count before any sample", lambda: model.host_read(SAMPLES_SENT), (OKAY, 0))
    model.host_write(IRQ_ENABLE, 0xFFFFFFFF)
    expect("enable bits", lambda: model.host_read(IRQ_ENABLE), (OKAY, 0xF))
    feed(3)
    expect("count while samples may be in flight", lambda: model.host_read(SAMPLES_SENT), "timing dependent")
    expect("status while samples may be in flight", lambda: model.host_read(IRQ_STATUS), "timing dependent")
    model.poll(SAMPLES_SENT, 0xFFFF, 3)
    expect("count once sent", lambda: model.host_read(SAMPLES_SENT), (OKAY, 3))
    expect("status once sent", lambda: model.host_read(IRQ_STATUS), (OKAY, IRQ_SAMPLE_SENT))
    model.host_write(IRQ_STATUS, IRQ_SAMPLE_SENT)
    expect("status after clearing", lambda: model.host_read(IRQ_STATUS), (OKAY, 0))

    # wrap at 16 bits
    model.samples_sent = 0xFFFF
    feed(2)
    expect("count after wrapping", lambda: model.poll(SAMPLES_SENT, 0xFFFF, 1), None)

    # cleared by a core reset
    model.core_reset()
    expect("count after core reset", lambda: model.host_read(SAMPLES_SENT), (OKAY, 0))
    expect("status after core reset", lambda: model.host_read(IRQ_STATUS), (OKAY, 0))
    expect("enables after core reset", lambda: model.host_read(IRQ_ENABLE), (OKAY, 0))
    return problems


class KeptCountModel(SwathModel):
    def core_reset(self):
        kept = self.samples_sent
        super().core_reset()
        self.samples_sent = kept


def test_sample_count():
    problems = check_sample_count(SwathModel)
    assert problems == [], problems


def test_sample_count_check_fails_when_reset_keeps_it():
    assert check_sample_count(KeptCountModel)


# Output waiting count and OUTPUT_STALL

def clock_pattern(counter, pattern):
    sets = []
    for edge, (valid, ready) in enumerate(pattern):
        if counter.clock(valid, ready):
            sets.append(edge)
    return sets


def check_output_wait(counter_class):
    problems = []

    def expect(what, pattern, expected):
        sets = clock_pattern(counter_class(), pattern)
        if sets != expected:
            problems.append("%s: sets at edges %s, expected %s" % (what, sets, expected))

    # each entry is the port's valid and ready at one clk_bp edge
    idle = [(0, 1)] * 3
    expect("1,023 waiting cycles", idle + [(1, 0)] * 1023 + idle, [])
    expect("1,024 waiting cycles", idle + [(1, 0)] * 1024 + idle, [3 + 1024])
    expect("a set every 1,024 waiting cycles", idle + [(1, 0)] * 2048 + idle, [3 + 1024, 3 + 2048])
    expect("a transfer holds the count", idle + [(1, 0)] * 700 + [(1, 1)] + [(1, 0)] * 323 + idle, [])
    expect("a transfer holds the count to the set", idle + [(1, 0)] * 700 + [(1, 1)] + [(1, 0)] * 324 + idle,
           [3 + 1025])
    expect("beam_valid low clears the count", idle + [(1, 0)] * 700 + [(0, 0)] + [(1, 0)] * 1023 + idle, [])
    bridge = ([(1, 0)] * 999 + [(1, 1)]) * 3
    expect("a bridge ready one cycle in 1,000", idle + bridge + idle, [3 + 1024 + 1, 3 + 2048 + 2])

    # a core reset clears the count and both port registers
    counter = counter_class()
    clock_pattern(counter, idle + [(1, 0)] * 600)
    counter.reset()
    sets = clock_pattern(counter, [(1, 0)] * 1023 + idle)
    if sets:
        problems.append("the count survived a reset: sets at %s" % sets)
    return problems


class TransferClearsWait(OutputWait):
    def clock(self, valid, ready):
        if self.valid_seen and self.ready_seen:
            self.count = 0
        return super().clock(valid, ready)


def test_output_wait():
    problems = check_output_wait(OutputWait)
    assert problems == [], problems


def test_output_wait_check_fails_when_a_transfer_clears():
    assert check_output_wait(TransferClearsWait)


def check_output_stall(model_class):
    problems = []
    model = model_class(random_image(random.Random(9)), 0x0A06)
    model.gap(32)

    def expect(what, call, expected):
        try:
            outcome = call()
        except Indeterminate:
            outcome = "timing dependent"
        if outcome != expected:
            problems.append("%s: %s, expected %s" % (what, outcome, expected))

    model.host_write(IRQ_ENABLE, IRQ_OUTPUT_STALL)
    expect("enable bit 3", lambda: model.host_read(IRQ_ENABLE), (OKAY, IRQ_OUTPUT_STALL))
    expect("1,023 waiting cycles", lambda: model.output_hold(0, 0, 1023), 0)
    expect("1,024 waiting cycles", lambda: model.output_hold(0, 0, 1024), 1)
    expect("status once set", lambda: model.host_read(IRQ_STATUS), (OKAY, IRQ_OUTPUT_STALL))
    model.host_write(IRQ_STATUS, IRQ_OUTPUT_STALL)
    expect("status after clearing", lambda: model.host_read(IRQ_STATUS), (OKAY, 0))
    expect("ready one cycle in 1,000", lambda: model.output_hold(3, 999, 0, clear=True), 1)
    expect("transfer holds the count", lambda: model.output_hold(1, 700, 323), 0)

    # kept by a bus reset, which the held beam waits through
    expect("held before a bus reset", lambda: model.output_hold(0, 0, 900, keep=True), 0)
    model.bus_reset(400)
    expect("released after the bus reset", lambda: model.output_hold(0, 0, 0), 1)
    expect("enable after the bus reset", lambda: model.host_read(IRQ_ENABLE), (OKAY, IRQ_OUTPUT_STALL))

    # cleared by a core reset, the count included
    expect("held before a core reset", lambda: model.output_hold(0, 0, 600, keep=True), 1)
    model.core_reset()
    expect("status after core reset", lambda: model.host_read(IRQ_STATUS), (OKAY, 0))
    expect("enable after core reset", lambda: model.host_read(IRQ_ENABLE), (OKAY, 0))
    expect("count after core reset", lambda: model.output_hold(0, 0, 1000), 0)
    return problems


class BusResetClearsWait(SwathModel):
    def bus_reset(self, cycles=0):
        self.output_wait.reset()
        super().bus_reset(cycles)


def test_output_stall():
    problems = check_output_stall(SwathModel)
    assert problems == [], problems


def test_output_stall_check_fails_when_bus_reset_clears_the_count():
    assert check_output_stall(BusResetClearsWait)


# Case files

def check_case_folder(folder, reference):
    problems = []
    for name in CASE_FILES:
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            problems.append("%s is missing" % path)
            continue
        lines = open(path).read().splitlines()
        width = 8 if name in ("coeff.hex", "config.hex") else 16
        for number, line in enumerate(lines):
            if len(line) != width or any(c not in "0123456789abcdef" for c in line):
                problems.append("%s line %d is not %d hex digits" % (path, number + 1, width))
                break
        if name == "coeff.hex" and len(lines) != 512:
            problems.append("%s has %d lines" % (path, len(lines)))
        if reference is not None:
            expected = open(os.path.join(reference, name)).read()
            if open(path).read() != expected:
                problems.append("%s differs from a fresh generation" % path)
    return problems


def check_cases(cases_folder):
    problems = []
    fresh = tempfile.mkdtemp(prefix="swath_cases_")
    try:
        result = subprocess.run([sys.executable, os.path.join(MODEL_FOLDER, "generate_cases.py"), "--output", fresh],
                                capture_output=True, text=True)
        if result.returncode:
            return ["the generator failed: %s" % result.stderr.strip()[-500:]]
        names = sorted(os.listdir(fresh))
        if not names:
            return ["the generator wrote no case"]
        for name in names:
            problems += check_case_folder(os.path.join(cases_folder, name), os.path.join(fresh, name))
    finally:
        shutil.rmtree(fresh)
    return problems


def test_cases_match_generator():
    problems = check_cases(CASES_FOLDER)
    assert problems == [], problems


def test_case_check_fails_on_edited_file():
    edited = tempfile.mkdtemp(prefix="swath_edited_")
    try:
        for name in os.listdir(CASES_FOLDER):
            if os.path.isdir(os.path.join(CASES_FOLDER, name)):
                shutil.copytree(os.path.join(CASES_FOLDER, name), os.path.join(edited, name))
        path = os.path.join(edited, "workload", "expect.hex")
        lines = open(path).read().splitlines()
        lines[7] = "%016x" % (int(lines[7], 16) ^ 1)
        open(path, "w").write("\n".join(lines) + "\n")
        assert check_cases(edited)
    finally:
        shutil.rmtree(edited)


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        print("running %s" % name, flush=True)
        try:
            function()
        except Exception:
            failed += 1
            traceback.print_exc()
            print("FAILED %s" % name, flush=True)
    print("%d of %d checks passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
