#!/usr/bin/env python3
# Testbench case generator

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from swath_model import (BEAMS, COEFF_BASE, CONTROL, CORE_STATUS, ERROR, INDEX_ERRORS, IRQ_ENABLE,
                         IRQ_PAGE_SWITCHED, IRQ_STATUS, PAGE_SWITCH, PING_COUNT, RANK_BASE, SECTORS, SHIFT, STAVES,
                         STEP_BASE, TAPS, BUS_STATUS, STATUS_ACTIVE_PAGE, STATUS_IDLE, STATUS_PAGE0_BUSY,
                         STATUS_PAGE1_BUSY, STATUS_SWITCH_PENDING, SwathModel, pack_iq, pack_ranks, pack_steps, pack_taps, unpack_iq)
from swath_model import IRQ_SAMPLE_SENT, SAMPLES_SENT
from swath_model import IRQ_OUTPUT_STALL

OP_STAVE = 0
OP_HOST_WRITE = 1
OP_GAP = 2
OP_OUTPUT_HOLD = 3
OP_BUS_RESET = 4
OP_CORE_RESET = 5
OP_OUTPUT_MEET = 6
OP_HOST_READ = 7
OP_OUTPUT_PACE = 8
OP_POLL = 9
OP_END = 15

# clk_fe cycles for RUN to reach the core
RUN_SETTLE_GAP = 32

# clk_fe cycles for a closed sample to leave the output
DRAIN_GAP = 2500

# Samples of sustained input at each pace of the beam port
PACED_SAMPLES = 4

# Levels that give a few percent of saturated beams at these shifts
STAVE_AMPLITUDE = 4000
STAVE_NOISE = 1500
TAP_SPREAD = 45
FILTER_SHIFT = 6
BEAM_SHIFT = 10

CASES_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def coeff_address(word):
    return COEFF_BASE + 4 * word


# Plane waves across the staves plus noise, so that a few beams add up
# coherently and saturate.
class StaveSource:

    def __init__(self, rng, amplitude, noise):
        self.rng = rng
        self.amplitude = amplitude
        self.noise = noise
        self.time = 0
        self.new_ping()

    def new_ping(self):
        self.waves = []
        for _ in range(3):
            self.waves.append((
                self.amplitude * self.rng.uniform(0.3, 1.0),
                self.rng.uniform(0, 2 * math.pi),
                self.rng.uniform(-0.5, 0.5),
                self.rng.uniform(-0.3, 0.3),
            ))

    def next_sample(self):
        words = []
        for k in range(STAVES):
            real = self.rng.gauss(0, self.noise)
            imaginary = self.rng.gauss(0, self.noise)
            for amplitude, phase, spatial, temporal in self.waves:
                angle = phase + 2 * math.pi * (spatial * k + temporal * self.time)
                real += amplitude * math.cos(angle)
                imaginary += amplitude * math.sin(angle)
            words.append(pack_iq(clamp16(real), clamp16(imaginary)))
        self.time += 1
        return words


def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


def random_taps(rng, spread):
    taps = []
    for _ in range(SECTORS):
        sector = []
        for _ in range(TAPS):
            real = max(-128, min(127, int(round(rng.gauss(0, spread)))))
            imaginary = max(-128, min(127, int(round(rng.gauss(0, spread)))))
            sector.append((real, imaginary))
        taps.append(sector)

    # extreme codes
    taps[rng.randrange(SECTORS)][rng.randrange(TAPS)] = (-128, -128)
    taps[rng.randrange(SECTORS)][rng.randrange(TAPS)] = (127, -128)
    return taps


def random_page(rng):
    steps = [rng.getrandbits(16) for _ in range(BEAMS)]
    ranks = list(range(BEAMS))
    rng.shuffle(ranks)
    return pack_steps(steps), pack_ranks(ranks)


def random_image(rng, spread):
    page0_steps, page0_ranks = random_page(rng)
    page1_steps, page1_ranks = random_page(rng)
    return pack_taps(random_taps(rng, spread)) + page0_steps + page1_steps + page0_ranks + page1_ranks


# Permute ranks among the given words only, so the page stays a permutation
def shuffled_rank_words(rng, image, page, words):
    first = RANK_BASE + 64 * page
    ranks = []
    for word in words:
        ranks += [(image[first + word] >> (8 * j)) & 0xFF for j in range(4)]
    rng.shuffle(ranks)
    return {first + word: sum(ranks[4 * i + j] << (8 * j) for j in range(4)) for i, word in enumerate(words)}


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.image = random_image(self.rng, TAP_SPREAD)
        self.shift = FILTER_SHIFT | (BEAM_SHIFT << 8)
        self.model = SwathModel(self.image, self.shift)
        self.source = StaveSource(self.rng, STAVE_AMPLITUDE, STAVE_NOISE)
        self.commands = []

        # let RUN reach the core
        self.gap(RUN_SETTLE_GAP)

    # Commands

    def stave(self, index, data, period=False):
        self.model.stave(index, data, period)
        self.commands.append((OP_STAVE << 60) | (int(period) << 38) | (index << 32) | data)

    def staves(self, words, indexes, period=False):
        for position, index in enumerate(indexes):
            self.stave(index, words[index], period and position == 0)

    def sample(self, period=False):
        words = self.source.next_sample()
        self.staves(words, range(STAVES), period)

    def ping(self, samples):
        self.source.new_ping()
        for position in range(samples):
            self.sample(period=position == 0)

    def host_write(self, address, data):
        response = self.model.host_write(address, data)
        self.commands.append((OP_HOST_WRITE << 60) | (address << 48) | (response << 40) | (data & 0xFFFFFFFF))

    def host_read(self, address):
        response, data = self.model.host_read(address)
        self.commands.append((OP_HOST_READ << 60) | (address << 48) | (response << 40) | data)

    # Record a write that must get ERROR where the model cannot tell the state
    # on its own. A refused write changes nothing, so the model skips it.
    def refused_write(self, address, data):
        self.commands.append((OP_HOST_WRITE << 60) | (address << 48) | (ERROR << 40) | (data & 0xFFFFFFFF))

    def poll(self, address, mask, value):
        self.model.poll(address, mask, value)
        self.commands.append((OP_POLL << 60) | (address << 48) | ((mask & 0xFFFF) << 16) | (value & 0xFFFF))

    def gap(self, cycles):
        self.model.gap(cycles)
        self.commands.append((OP_GAP << 60) | cycles)

    def bus_reset(self, cycles):
        self.model.bus_reset(cycles)
        self.commands.append((OP_BUS_RESET << 60) | cycles)

    # Hold beam_ready low, see SwathModel.output_hold. The testbench checks
    # OUTPUT_STALL against bit 56, and with `time_irq` the rise of irq.
    def output_hold(self, repeats, run, last, keep=False, clear=False, time_irq=False, final=False, first=0):
        stalled = self.model.output_hold(repeats, run, last, keep, clear, final, first)
        self.commands.append((OP_OUTPUT_HOLD << 60) | (int(keep) << 59) | (int(clear) << 58) | (int(time_irq) << 57)
                             | (stalled << 56) | (repeats << 48) | (run << 32) | (int(final) << 31) | (first << 16)
                             | last)

    # Pace beam_ready over the next samples, see SwathModel.output_pace. Bits
    # [31:0] give the beams that leave first, and bit 56 OUTPUT_STALL as the
    # testbench reads it after each paced sample.
    def output_pace(self, period, samples):
        beams, stalled = self.model.output_pace(period, samples)
        self.commands.append((OP_OUTPUT_PACE << 60) | (stalled << 56) | (samples << 48) | (period << 32) | beams)

    def output_meet(self):
        self.model.output_meet()
        self.commands.append(OP_OUTPUT_MEET << 60)

    def core_reset(self, wait, length):
        self.model.core_reset()
        self.commands.append((OP_CORE_RESET << 60) | (length << 32) | wait)

    def end(self):
        self.commands.append(OP_END << 60)

    # Output

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "coeff.hex"), "w") as stream:
            stream.writelines("%08x\n" % word for word in self.image)
        with open(os.path.join(folder, "config.hex"), "w") as stream:
            stream.write("%08x\n" % self.shift)
        with open(os.path.join(folder, "script.hex"), "w") as stream:
            stream.writelines("%016x\n" % command for command in self.commands)
        with open(os.path.join(folder, "expect.hex"), "w") as stream:
            for beam in self.model.beams:
                if beam is None:
                    stream.write("f000000000000000\n")
                else:
                    ping, rank, data = beam
                    stream.write("%016x\n" % ((ping << 40) | (rank << 32) | data))

    def summary(self):
        beams = [beam for beam in self.model.beams if beam is not None]
        saturated = 0
        zero = 0
        for _, _, data in beams:
            real, imaginary = unpack_iq(data)
            saturated += any(value in (-32768, 32767) for value in (real, imaginary))
            zero += data == 0
        count = max(len(beams), 1)
        return "%-15s samples %3d  beams %5d  saturated %5.2f%%  zero %5.2f%%  commands %6d" % (
            self.name, self.model.samples_closed, len(beams), 100.0 * saturated / count, 100.0 * zero / count,
            len(self.commands))


# Cases

def workload():
    case = Case("workload", 1001)

    # five pings of two samples, so the ping count reaches 5
    for _ in range(5):
        case.ping(2)
    case.end()
    return case


# Stave input at the 12 kHz stave rate
# One swath sample every 6,875 clk_bp cycles is 1,718.75 clk_fe cycles, of
# which the 64 staves take 64, so the gaps after the samples run 1,655, 1,655,
# 1,655 and 1,654 clk_fe cycles in turn. The project's service power figure
# runs this case in place of the workload's.
SERVICE_PERIOD_FE = 6875 / 4


def service_rate():
    case = Case("service_rate", 1011)
    position = 0
    for _ in range(5):
        case.source.new_ping()
        for sample in range(2):
            case.sample(period=sample == 0)
            gap = round(SERVICE_PERIOD_FE * (position + 1)) - round(SERVICE_PERIOD_FE * position) - STAVES
            case.gap(gap)
            position += 1
    case.end()
    return case


def backpressure():
    case = Case("backpressure", 1002)
    case.ping(4)
    case.end()
    return case


def core_reset():
    case = Case("core_reset", 1003)
    case.host_write(IRQ_ENABLE, IRQ_PAGE_SWITCHED | IRQ_SAMPLE_SENT | IRQ_OUTPUT_STALL)

    # second ping on page 1
    case.source.new_ping()
    words = case.source.next_sample()
    case.staves(words, range(10), period=True)
    case.host_write(PAGE_SWITCH, 1)
    case.staves(words, range(10, STAVES))
    case.sample()
    case.ping(1)

    # reset in mid-sample while earlier samples are in flight
    # and while the output waits, after OUTPUT_STALL has set
    words = case.source.next_sample()
    case.staves(words, range(30))
    case.output_hold(0, 0, 1100, keep=True)
    case.core_reset(wait=1500, length=40)

    # ingest drops the rest of the sample, and the next ping runs on page 0
    case.staves(words, range(30, 40))
    case.gap(RUN_SETTLE_GAP)
    case.host_read(SHIFT)
    case.host_read(IRQ_ENABLE)
    case.host_read(IRQ_STATUS)
    case.host_read(SAMPLES_SENT)
    case.ping(3)

    # the waiting count restarted from zero
    case.output_hold(0, 0, 1023)

    # counts restart from zero
    case.poll(CORE_STATUS, STATUS_ACTIVE_PAGE | STATUS_SWITCH_PENDING, 0)
    case.poll(PING_COUNT, 0xFFFF, 1)
    case.host_read(PING_COUNT)
    case.poll(INDEX_ERRORS, 0xFFFF, 0)
    case.host_read(INDEX_ERRORS)
    case.poll(SAMPLES_SENT, 0xFFFF, case.model.samples_sent)
    case.host_read(SAMPLES_SENT)
    case.host_read(IRQ_STATUS)
    case.end()
    return case


def bus_reset():
    case = Case("bus_reset", 1004)
    case.host_write(IRQ_ENABLE, 1 | IRQ_SAMPLE_SENT | IRQ_OUTPUT_STALL)
    case.ping(2)
    words = case.source.next_sample()
    case.staves(words, range(20))
    case.host_write(PAGE_SWITCH, 1)
    case.staves(words, range(20, STAVES))

    # the core drains while RUN is low, then waits for the next ping, and
    # a beam held across the reset keeps counting to OUTPUT_STALL
    case.output_hold(0, 0, 900, keep=True)
    case.bus_reset(400)
    case.output_hold(0, 0, 0)
    case.gap(RUN_SETTLE_GAP)
    case.host_read(CONTROL)
    case.host_read(SHIFT)
    case.host_read(IRQ_ENABLE)
    case.poll(SAMPLES_SENT, 0xFFFF, case.model.samples_sent)
    case.host_read(SAMPLES_SENT)

    # the pending switch and the counts survive
    case.ping(3)
    case.poll(PING_COUNT, 0xFFFF, 2)
    case.host_read(PING_COUNT)
    case.poll(CORE_STATUS, STATUS_ACTIVE_PAGE | STATUS_SWITCH_PENDING, STATUS_ACTIVE_PAGE)
    case.poll(SAMPLES_SENT, 0xFFFF, case.model.samples_sent)
    case.host_read(IRQ_STATUS)
    case.end()
    return case


def page_switch():
    case = Case("page_switch", 1005)
    rng = case.rng

    case.source.new_ping()
    words = case.source.next_sample()
    case.staves(words, range(10), period=True)

    # taps and the active page are locked while pings run
    case.host_write(coeff_address(9), rng.getrandbits(32))
    case.host_write(coeff_address(STEP_BASE + 3), rng.getrandbits(32))
    case.host_write(coeff_address(RANK_BASE + 3), rng.getrandbits(32))

    # rewrite part of the idle page
    rewrite_page(case, 1)
    case.host_read(coeff_address(STEP_BASE + 128 + 7))

    # request the switch for the next ping
    case.host_write(PAGE_SWITCH, 1)
    case.host_write(PAGE_SWITCH, 1)
    case.host_write(coeff_address(STEP_BASE + 128 + 7), rng.getrandbits(32))
    case.poll(CORE_STATUS, STATUS_ACTIVE_PAGE | STATUS_SWITCH_PENDING, STATUS_SWITCH_PENDING)

    case.staves(words, range(10, STAVES))
    case.sample()
    case.sample()

    # page 1 from the first sample of the next ping on
    case.source.new_ping()
    words = case.source.next_sample()
    case.staves(words, range(3), period=True)

    # page 0 stays busy until its last sample leaves the beamformer
    case.host_write(coeff_address(STEP_BASE + 20), rng.getrandbits(32))
    case.host_write(coeff_address(STEP_BASE + 128 + 20), rng.getrandbits(32))
    case.poll(CORE_STATUS, STATUS_PAGE0_BUSY | STATUS_ACTIVE_PAGE | STATUS_SWITCH_PENDING, STATUS_ACTIVE_PAGE)
    case.host_write(coeff_address(9), rng.getrandbits(32))
    rewrite_page(case, 0)

    # switch interrupt
    case.poll(PING_COUNT, 0xFFFF, 2)
    case.poll(SAMPLES_SENT, 0xFFFF, case.model.samples_sent)
    case.host_read(IRQ_STATUS)
    case.host_write(IRQ_STATUS, 2)
    case.host_read(IRQ_STATUS)

    # back to the rewritten page 0 at the third ping, which is busy while the switch is pending
    case.host_write(PAGE_SWITCH, 1)
    case.host_write(coeff_address(STEP_BASE + 33), rng.getrandbits(32))
    case.staves(words, range(3, STAVES))
    case.sample()
    case.ping(2)
    case.end()
    return case


def rewrite_page(case, page):
    rng = case.rng
    for word in rng.sample(range(128), 8):
        case.host_write(coeff_address(STEP_BASE + 128 * page + word), rng.getrandbits(32))
    for word, data in sorted(shuffled_rank_words(rng, case.model.image, page, rng.sample(range(64), 4)).items()):
        case.host_write(coeff_address(word), data)


def ping_history():
    case = Case("ping_history", 1006)

    # ping boundary under sustained input
    case.ping(2)
    case.ping(2)

    # stave 20 arrives as 25 once most slots hold this ping, then the error
    # slot falls through all 32 taps
    for _ in range(10):
        case.sample()
    words = case.source.next_sample()
    case.staves(words, list(range(20)) + list(range(25, STAVES)))
    for _ in range(32):
        case.sample()

    case.poll(INDEX_ERRORS, 0xFFFF, 1)
    case.host_read(INDEX_ERRORS)
    case.end()
    return case


def lost_stave():
    case = Case("lost_stave", 1007)
    case.source.new_ping()
    case.sample(period=True)

    # stave 63 lost: the next stave 0 closes the sample as invalid
    words = case.source.next_sample()
    case.staves(words, range(63))
    case.sample()

    # stave 3 lost while the filter still works on the previous sample
    words = case.source.next_sample()
    case.staves(words, [0, 1, 2] + list(range(4, STAVES)))
    case.sample()

    # two restarts in a row, the second as the first is written
    words = case.source.next_sample()
    case.staves(words, list(range(10)) + [5, 2] + list(range(3, STAVES)))

    # stave 63 lost at the end of a ping
    words = case.source.next_sample()
    case.staves(words, range(63))
    case.ping(2)

    case.poll(INDEX_ERRORS, 0xFFFF, case.model.index_errors)
    case.host_read(INDEX_ERRORS)
    case.poll(PING_COUNT, 0xFFFF, 2)
    case.host_read(PING_COUNT)
    case.poll(SAMPLES_SENT, 0xFFFF, case.model.samples_sent)
    case.host_read(SAMPLES_SENT)
    case.host_read(IRQ_STATUS)
    case.end()
    return case


def coeff_in_reset():
    case = Case("coeff_in_reset", 1008)
    case.ping(2)

    # page 1 writes meet the table reads of page 0
    for word in case.rng.sample(range(128), 96):
        case.host_write(coeff_address(STEP_BASE + 128 + word), case.rng.getrandbits(32))

    # page 1 is unused, so it takes a write in mid-ping
    marked = STEP_BASE + 128 + 5
    case.host_write(coeff_address(marked), case.rng.getrandbits(32))
    case.host_read(coeff_address(marked))
    case.host_read(coeff_address(3))

    words = case.source.next_sample()
    case.staves(words, range(10))
    case.core_reset(wait=200, length=30)
    case.staves(words, range(10, 16))
    case.gap(RUN_SETTLE_GAP)

    # the reload restores the image
    case.host_read(coeff_address(marked))
    case.host_read(BUS_STATUS)
    case.ping(1)

    case.bus_reset(8)
    case.gap(RUN_SETTLE_GAP)
    case.host_read(coeff_address(RANK_BASE + 17))
    case.host_read(coeff_address(marked))
    case.ping(1)
    case.end()
    return case


def clock_pulses():
    case = Case("clock_pulses", 1009)
    case.ping(2)

    words = case.source.next_sample()
    case.staves(words, range(40))
    case.core_reset(wait=501, length=37)
    case.staves(words, range(40, 44))
    case.gap(RUN_SETTLE_GAP)
    case.ping(1)

    words = case.source.next_sample()
    case.core_reset(wait=1234, length=50)
    case.staves(words, range(4))
    case.gap(RUN_SETTLE_GAP)
    case.ping(1)
    case.end()
    return case


def bus_errors():
    case = Case("bus_errors", 1010)
    rng = case.rng
    case.ping(1)

    # misaligned and unmapped addresses
    for address in (0x001, 0x002, 0x003, 0x046, 0x049, 0x801, 0xFFE):
        case.host_read(address)
        case.host_write(address, rng.getrandbits(32))
    for address in (0x008, 0x00C, 0x03C, 0x064, 0x060, 0x0FC, 0x100, 0x400, 0x7FC):
        case.host_read(address)
        case.host_write(address, rng.getrandbits(32))

    # register read-back
    case.host_read(CONTROL)
    case.host_read(BUS_STATUS)
    case.host_read(SHIFT)
    case.host_write(IRQ_ENABLE, 0xFFFFFFFF)
    case.host_read(IRQ_ENABLE)
    case.host_read(coeff_address(0))
    case.host_read(coeff_address(511))

    # locked while running
    case.host_write(SHIFT, 0x0905)
    case.host_write(coeff_address(7), rng.getrandbits(32))
    case.host_write(coeff_address(STEP_BASE + 1), rng.getrandbits(32))

    # stop with a sample open once the output has drained, which completes
    case.gap(DRAIN_GAP)
    words = case.source.next_sample()
    case.staves(words, range(20))
    case.host_write(CONTROL, 0)
    case.gap(RUN_SETTLE_GAP)

    # IDLE stays 0 while the sample is open
    case.refused_write(SHIFT, 0x0905)
    case.staves(words, range(20, STAVES))
    case.poll(CORE_STATUS, STATUS_IDLE | STATUS_PAGE0_BUSY | STATUS_PAGE1_BUSY, STATUS_IDLE)

    # a sample start with RUN low loses synchronization
    case.sample()

    # change taps, shifts and both pages
    case.host_write(SHIFT, 0xF907)
    case.host_read(SHIFT)
    for word in rng.sample(range(128), 8):
        case.host_write(coeff_address(word), rng.getrandbits(32))
        case.host_read(coeff_address(word))
    rewrite_page(case, 0)
    rewrite_page(case, 1)
    case.host_write(CONTROL, 1)
    case.gap(RUN_SETTLE_GAP)

    # dropped until the next period stave
    case.sample()

    # an index error raises irq
    case.ping(1)
    words = case.source.next_sample()
    case.staves(words, list(range(10)) + list(range(11, STAVES)))
    case.poll(INDEX_ERRORS, 0xFFFF, 1)
    case.poll(SAMPLES_SENT, 0xFFFF, case.model.samples_sent)
    case.host_read(SAMPLES_SENT)
    case.poll(BUS_STATUS, 2, 2)
    case.host_read(IRQ_STATUS)
    case.host_write(IRQ_ENABLE, 3)
    case.host_write(IRQ_STATUS, 1)
    case.poll(BUS_STATUS, 2, 0)
    case.host_read(IRQ_STATUS)

    # unscaled beams just above the negative limit
    case.host_write(CONTROL, 0)
    case.poll(CORE_STATUS, STATUS_IDLE | STATUS_PAGE0_BUSY | STATUS_PAGE1_BUSY, STATUS_IDLE)
    case.host_write(SHIFT, 0)
    for word, data in enumerate(pack_taps(pass_through_taps())):
        case.host_write(coeff_address(word), data)
    case.host_write(coeff_address(STEP_BASE), 0)
    case.host_write(CONTROL, 1)
    case.gap(RUN_SETTLE_GAP)
    case.staves(limit_sample(), range(STAVES), period=True)
    case.gap(DRAIN_GAP)
    case.poll(SAMPLES_SENT, 0xFFFF, case.model.samples_sent)
    # a sent sample raises irq on its own enable, until cleared
    case.host_write(IRQ_ENABLE, IRQ_SAMPLE_SENT)
    case.poll(BUS_STATUS, 2, 2)
    case.host_write(IRQ_STATUS, 3)
    case.host_read(IRQ_STATUS)
    case.host_write(IRQ_STATUS, IRQ_SAMPLE_SENT)
    case.poll(BUS_STATUS, 2, 0)
    case.host_read(IRQ_STATUS)
    case.host_read(SAMPLES_SENT)

    # output stall interrupt of release 2.1, first for a bridge that keeps up
    # with sustained input at full rate, at one beam in six cycles, which sets
    # OUTPUT_STALL in every sample, and at one beam in four, which never does
    case.host_write(IRQ_ENABLE, IRQ_OUTPUT_STALL)
    for period, samples in ((1, PACED_SAMPLES), (6, PACED_SAMPLES), (4, PACED_SAMPLES)):
        case.output_pace(period, samples)
        case.ping(samples)

    # holds on the beams of three samples
    case.ping(3)
    case.output_hold(0, 0, 1023)

    # beam_valid low between the holds cleared the count
    case.output_hold(0, 0, 1000)
    case.output_hold(0, 0, 1024, time_irq=True)

    # coefficient words at the register offsets of IRQ_STATUS and IRQ_ENABLE, with both bits 3 set
    case.host_read(coeff_address(5))
    case.host_read(coeff_address(6))
    case.output_hold(0, 0, 0, clear=True)

    # a bridge ready one cycle in 1,000, and transfers that hold the count
    case.output_hold(3, 999, 0, clear=True)

    # the same bridge with the first beam one cycle before a ready cycle,
    # which sets OUTPUT_STALL at the 24th cycle of the third wait
    case.output_hold(2, 999, 23, first=1)
    case.output_hold(2, 999, 24, first=1, time_irq=True, clear=True)
    case.output_hold(1, 700, 323)
    case.output_hold(1, 700, 324, clear=True)
    case.output_meet()

    # the output empties with beam_ready low and the count at 1,023
    case.output_hold(1, 1023, 0, final=True)
    case.poll(SAMPLES_SENT, 0xFFFF, case.model.samples_sent)
    case.host_read(IRQ_STATUS)
    case.poll(BUS_STATUS, 2, 0)
    case.end()
    return case


# Tap 0 of every sector passes the newest sample through
def pass_through_taps():
    return [[(1, 0)] + [(0, 0)] * (TAPS - 1) for _ in range(SECTORS)]


# Stave 0 always has phase 0, so every beam weighs it by 127 in I and Q. With
# stave 0 alone, both parts of every beam are 127 x -258 = -32766, two above
# the negative limit.
def limit_sample():
    return [pack_iq(-258, -258)] + [0] * (STAVES - 1)


CASES = {
    "workload": workload,
    "backpressure": backpressure,
    "core_reset": core_reset,
    "bus_reset": bus_reset,
    "page_switch": page_switch,
    "ping_history": ping_history,
    "lost_stave": lost_stave,
    "coeff_in_reset": coeff_in_reset,
    "clock_pulses": clock_pulses,
    "bus_errors": bus_errors,
    "service_rate": service_rate,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case folders from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", default=CASES_FOLDER, help="folder that receives one folder per case")
    arguments = parser.parse_args()

    names = arguments.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error("unknown case: %s" % ", ".join(unknown))

    for name in names:
        print("generating %s" % name, flush=True)
        case = CASES[name]()
        case.write(os.path.join(arguments.output, name))
        print(case.summary(), flush=True)


if __name__ == "__main__":
    main()
