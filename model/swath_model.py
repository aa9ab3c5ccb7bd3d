# Swath beam processor reference model

import math

import numpy

STAVES = 64
SLOTS = 32
TAPS = 32
SECTORS = 8
BEAMS = 256
COEFF_WORDS = 512

STEP_BASE = 128
RANK_BASE = 384

CONTROL = 0x000
BUS_STATUS = 0x004
CORE_STATUS = 0x040
PAGE_SWITCH = 0x044
SHIFT = 0x048
INDEX_ERRORS = 0x04C
PING_COUNT = 0x050
IRQ_STATUS = 0x054
IRQ_ENABLE = 0x058
SAMPLES_SENT = 0x05C
COEFF_BASE = 0x800

STATUS_IDLE = 1 << 0
STATUS_ACTIVE_PAGE = 1 << 1
STATUS_SWITCH_PENDING = 1 << 2
STATUS_PAGE0_BUSY = 1 << 3
STATUS_PAGE1_BUSY = 1 << 4
STATUS_SYNCED = 1 << 5
STATUS_SAMPLE_OPEN = 1 << 6

IRQ_INDEX_ERROR = 1 << 0
IRQ_PAGE_SWITCHED = 1 << 1
IRQ_SAMPLE_SENT = 1 << 2
IRQ_OUTPUT_STALL = 1 << 3
IRQ_BITS = IRQ_INDEX_ERROR | IRQ_PAGE_SWITCHED | IRQ_SAMPLE_SENT | IRQ_OUTPUT_STALL

OKAY = 0
ERROR = 1

# A page stays busy for sure this soon after its last sample closed. Even at
# six lanes that sample needs over 5,000 clk_bp cycles in the filter and the
# beamformer, far more than four staves and eight host accesses take.
RECENT_STAVES = 4
RECENT_HOST_COMMANDS = 8

# clk_fe cycles that cover the synchronization of RUN into the core
RUN_SETTLE_CYCLES = 8

# Waiting cycles on the beam port for each OUTPUT_STALL set, the wrap of its count
OUTPUT_STALL_WAITS = 1024

# clk_bp cycles in one HCLK cycle, for the least time that a beam held through a bus reset waits
CLK_BP_PER_HCLK = 20.0 / 12.121


# Raised where the specification leaves the outcome open, mostly because it
# depends on pipeline timing, so the case generator must not ask for it.
class Indeterminate(Exception):
    pass


# Arithmetic

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_iq(real, imaginary):
    return ((real & 0xFFFF) << 16) | (imaginary & 0xFFFF)


def unpack_iq(word):
    return signed(word >> 16, 16), signed(word, 16)


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


SINE = [round_half_away(127 * math.sin(2 * math.pi * i / 256)) for i in range(256)]


# Coefficient image fields

def tap(image, sector, t):
    group, pair, upper = sector >> 2, (sector >> 1) & 1, sector & 1
    word = image[64 * group + 2 * t + pair]
    half = (word >> 16) if upper else word
    return signed(half >> 8, 8), signed(half, 8)


def step(image, page, beam):
    word = image[STEP_BASE + 128 * page + beam // 2]
    return (word >> (16 * (beam % 2))) & 0xFFFF


def rank(image, page, beam):
    word = image[RANK_BASE + 64 * page + beam // 4]
    return (word >> (8 * (beam % 4))) & 0xFF


def pack_taps(taps):
    words = []
    for group in range(2):
        for t in range(TAPS):
            for pair in range(2):
                halves = []
                for upper in range(2):
                    real, imaginary = taps[4 * group + 2 * pair + upper][t]
                    halves.append(((real & 0xFF) << 8) | (imaginary & 0xFF))
                words.append(halves[0] | (halves[1] << 16))
    return words


def pack_steps(steps):
    return [steps[2 * i] | (steps[2 * i + 1] << 16) for i in range(BEAMS // 2)]


def pack_ranks(ranks):
    return [sum(ranks[4 * i + j] << (8 * j) for j in range(4)) for i in range(BEAMS // 4)]


def page_of_word(word):
    if word >= RANK_BASE:
        return (word - RANK_BASE) // 64
    return (word - STEP_BASE) // 128


# Matched filter and beamformer

def filter_sample(image, history, valid, slot, shift):
    signal_real = numpy.zeros((TAPS, STAVES), dtype=numpy.int64)
    signal_imaginary = numpy.zeros((TAPS, STAVES), dtype=numpy.int64)
    for t in range(TAPS):
        source = (slot - t) % SLOTS
        if valid >> source & 1:
            row = [unpack_iq(history[source][k]) for k in range(STAVES)]
            signal_real[t] = [x[0] for x in row]
            signal_imaginary[t] = [x[1] for x in row]

    tap_real = numpy.array([[tap(image, s, t)[0] for t in range(TAPS)] for s in range(SECTORS)], dtype=numpy.int64)
    tap_imaginary = numpy.array([[tap(image, s, t)[1] for t in range(TAPS)] for s in range(SECTORS)], dtype=numpy.int64)

    # conj(h) * x summed over taps
    real = tap_real @ signal_real + tap_imaginary @ signal_imaginary
    imaginary = tap_real @ signal_imaginary - tap_imaginary @ signal_real
    return scale(real, shift), scale(imaginary, shift)


def scale(accumulator, shift):
    # 32-bit accumulators
    accumulator = (accumulator + (1 << 31)) % (1 << 32) - (1 << 31)
    bias = (1 << (shift - 1)) if shift > 0 else 0
    return numpy.clip((accumulator + bias) >> shift, -32768, 32767)


def weights(image, page):
    stave = numpy.arange(STAVES, dtype=numpy.int64)
    steps = numpy.array([step(image, page, b) for b in range(BEAMS)], dtype=numpy.int64)
    index = ((numpy.outer(steps, stave) % 65536) >> 8)
    table = numpy.array(SINE, dtype=numpy.int64)
    return table[(index + 64) % 256], table[index]


def form_beams(image, page, sector_real, sector_imaginary, shift):
    weight_real, weight_imaginary = weights(image, page)
    sector = numpy.arange(BEAMS) >> 5
    signal_real = sector_real[sector]
    signal_imaginary = sector_imaginary[sector]
    real = (weight_real * signal_real - weight_imaginary * signal_imaginary).sum(axis=1)
    imaginary = (weight_real * signal_imaginary + weight_imaginary * signal_real).sum(axis=1)
    return scale(real, shift), scale(imaginary, shift)


# Output waiting count
# Each clock() is one clk_bp edge, given beam_valid and beam_ready as the edge
# samples them, and tells whether OUTPUT_STALL sets at that edge.

class OutputWait:
    def __init__(self):
        self.reset()

    def reset(self):
        self.valid_seen = False
        self.ready_seen = False
        self.count = 0

    def clock(self, valid, ready):
        waiting = self.valid_seen and not self.ready_seen
        stall = waiting and self.count == OUTPUT_STALL_WAITS - 1
        if not self.valid_seen:
            self.count = 0
        elif waiting:
            self.count = (self.count + 1) % OUTPUT_STALL_WAITS
        self.valid_seen = bool(valid)
        self.ready_seen = bool(ready)
        return stall


# Block model

class Sample:
    def __init__(self, sequence, slot, ping, page):
        self.sequence = sequence
        self.slot = slot
        self.ping = ping
        self.page = page
        self.closed = False
        self.done = False
        self.close_staves = 0
        self.close_host_commands = 0
        self.close_waits = 0


class SwathModel:
    def __init__(self, image, shift):
        if len(image) != COEFF_WORDS:
            raise ValueError("coefficient image needs 512 words")
        self.loaded_image = list(image)
        self.loaded_shift = shift & 0x0F0F
        self.beams = []
        self.samples_closed = 0
        self.staves_seen = 0
        self.host_commands = 0
        self.waits = 0
        self.reset_guard = None
        self.output_wait = OutputWait()
        self.output_held = False
        self.reset_core()

    # Core reset and reload

    def reset_core(self):
        self.synced = False
        self.synced_known = True
        self.open = False
        self.expected = 0
        self.slot = 0
        self.sequence = 0
        self.ping = 0
        self.page = 0
        self.switch_pending = False
        self.valid = 0
        self.index_errors = 0
        self.history = [[0] * STAVES for _ in range(SLOTS)]
        self.samples = []
        self.merge_buffer = [[None] * BEAMS for _ in range(2)]
        self.irq_status = 0
        self.irq_enable = 0
        self.samples_sent = 0
        self.output_wait.reset()
        self.output_held = False
        self.previous_view = None
        self.dirty = set()
        self.idle_confirmed = False

        # the testbench reloads the image and SHIFT, then sets RUN
        self.image = list(self.loaded_image)
        self.shift = self.loaded_shift
        self.run = True
        self.run_settled = False

    def core_reset(self):
        # The stave that the testbench holds during the reset may still be
        # accepted before it, so it must neither close nor open a ping.
        self.reset_guard = (self.open, self.expected)
        self.beams.append(None)
        self.waits += 1
        self.reset_core()

    def bus_reset(self, cycles=0):
        if self.open:
            raise Indeterminate("bus reset with a sample open")
        self.waits += 1

        # A held beam waits at least as long as the bus reset lasts
        if self.output_held:
            self.output_cycles(int(cycles * CLK_BP_PER_HCLK), True, False)
            self.output_held = None
        self.run = True
        self.run_settled = False
        self.idle_confirmed = False
        self.synced_known = False

    def gap(self, cycles):
        self.waits += 1
        if cycles >= RUN_SETTLE_CYCLES:
            self.run_settled = True

    # Host-visible state

    def view(self):
        return {
            "page": self.page,
            "switch_pending": self.switch_pending,
            "open": self.open,
            "open_page": self.samples[-1].page if self.open else None,
            "ping": self.ping,
            "index_errors": self.index_errors,
            "irq_status": self.irq_status,
            "samples_sent": self.samples_sent,
            "synced": self.synced,
        }

    def views(self):
        current = [self.view()]
        return current + ([self.previous_view] if self.previous_view is not None else [])

    def idle(self):
        if self.run and self.run_settled:
            return False
        if self.idle_confirmed:
            return True
        return None

    def in_flight(self, page):
        carrying = [sample for sample in self.samples if sample.page == page and sample.closed]
        if not carrying:
            return False
        youngest = carrying[-1]
        if youngest.done:
            return False
        recent = (self.staves_seen - youngest.close_staves <= RECENT_STAVES
                  and self.host_commands - youngest.close_host_commands <= RECENT_HOST_COMMANDS
                  and self.waits == youngest.close_waits)
        return True if recent else None

    def page_busy(self, page, view):
        idle = self.idle()
        if idle:
            return False
        direct = (view["page"] == page
                  or (view["switch_pending"] and view["page"] != page)
                  or (view["open"] and view["open_page"] == page))
        if direct:
            return True if idle is False else None
        flight = self.in_flight(page)
        if flight is False:
            return False
        return True if flight and idle is False else None

    # CORE_STATUS bits once the block settles, None where timing decides
    def status(self, view):
        bits = {
            STATUS_ACTIVE_PAGE: view["page"],
            STATUS_SWITCH_PENDING: int(view["switch_pending"]),
            STATUS_SYNCED: int(view["synced"]) if self.synced_known else None,
            STATUS_SAMPLE_OPEN: int(view["open"]),
        }
        draining = not self.run and not view["open"]
        bits[STATUS_IDLE] = 1 if draining else (0 if self.run else None)
        for page, bit in ((0, STATUS_PAGE0_BUSY), (1, STATUS_PAGE1_BUSY)):
            if draining:
                bits[bit] = 0
            elif view["page"] == page or view["switch_pending"] or (view["open"] and view["open_page"] == page):
                bits[bit] = 1
            else:
                # closed samples always drain, so the bit falls eventually
                bits[bit] = 0
        return bits

    def irq_level(self, view):
        return int(bool(view["irq_status"] & self.irq_enable))

    # Ingest

    def count_index_error(self):
        if self.index_errors < 0xFFFF:
            self.index_errors += 1
            self.irq_status |= IRQ_INDEX_ERROR
            self.dirty.add("errors")

    def close_sample(self):
        self.open = False
        sample = self.samples[-1]
        sample.closed = True
        sample.close_staves = self.staves_seen
        sample.close_host_commands = self.host_commands
        sample.close_waits = self.waits
        self.samples_closed += 1

        # Count the sample as sent, since only a core reset can stop it now
        self.samples_sent = (self.samples_sent + 1) & 0xFFFF
        self.irq_status |= IRQ_SAMPLE_SENT
        self.dirty.add("sent")

        sector_real, sector_imaginary = filter_sample(
            self.image, self.history, self.valid, sample.slot, self.shift & 0xF)
        beam_real, beam_imaginary = form_beams(
            self.image, sample.page, sector_real, sector_imaginary, (self.shift >> 8) & 0xF)

        self.merge(sample, [pack_iq(int(beam_real[b]), int(beam_imaginary[b])) for b in range(BEAMS)])

    # A duplicate rank keeps the later beam, and a rank left unwritten sends
    # what the merge buffer half held before.
    def merge(self, sample, words):
        half = sample.sequence & 1
        for b in range(BEAMS):
            self.merge_buffer[half][rank(self.image, sample.page, b)] = words[b]
        for r in range(BEAMS):
            data = self.merge_buffer[half][r]
            if data is None:
                raise Indeterminate("rank %d of sample %d reads an unwritten merge buffer word" % (r, sample.sequence))
            self.beams.append((sample.ping, r, data))

    def stave(self, index, data, period):
        if self.reset_guard is not None:
            was_open, was_expected = self.reset_guard
            if period or index == 63 or (was_open and index < was_expected):
                raise Indeterminate("the stave after a core reset must not be a period, stave 63 or a restart")
            self.reset_guard = None

        # The last accepted stave may still wait in the holding register, so
        # host responses must agree for the states before and after its write.
        self.previous_view = self.view()
        self.staves_seen += 1
        starts = period or not self.open or index < self.expected

        if starts and self.open:
            self.valid &= ~(1 << self.slot)
            self.count_index_error()
            self.close_sample()

        if not self.synced_known:
            if not (period and self.run and self.run_settled):
                raise Indeterminate("stave after a bus reset must be a period with RUN settled")
            self.synced_known = True
            self.synced = True

        if not self.synced:
            if period and not self.run_settled:
                raise Indeterminate("period stave while RUN is not yet synchronized")
            if period and self.run:
                self.synced = True
            else:
                return

        if starts and not self.run_settled:
            raise Indeterminate("sample start while RUN is not yet synchronized")
        if starts and not self.run:
            self.synced = False
            return

        if starts:
            self.slot = (self.slot + 1) % SLOTS
            self.sequence = (self.sequence + 1) % 8
            self.open = True
            if period:
                self.ping = (self.ping + 1) & 0xFFFF
                self.dirty.add("ping")
                self.valid = 0
                if self.switch_pending:
                    self.page ^= 1
                    self.switch_pending = False
                    self.irq_status |= IRQ_PAGE_SWITCHED
                    self.dirty.add("switch")
            self.samples.append(Sample(self.sequence, self.slot, self.ping, self.page))
            if index == 0:
                self.valid |= 1 << self.slot
            else:
                self.valid &= ~(1 << self.slot)
                self.count_index_error()
        elif index > self.expected:
            self.count_index_error()
            self.valid &= ~(1 << self.slot)

        self.history[self.slot][index] = data & 0xFFFFFFFF
        self.expected = index + 1
        if index == 63:
            self.close_sample()

    # Beam port holds

    def output_cycles(self, cycles, valid, ready):
        for _ in range(cycles):
            if self.output_wait.clock(valid, ready):
                self.irq_status |= IRQ_OUTPUT_STALL
                self.dirty.add("irq")

    # The testbench holds beam_ready low from a beam on the port, for `run`
    # waiting cycles and one transfer, `repeats` times, and then `last` more
    # waiting cycles. A nonzero `first` replaces `run` in the first repeat. With `keep` the beam stays held for the next command.
    # Otherwise beam_ready rises and the output drains until beam_valid falls,
    # which clears the count. It returns OUTPUT_STALL as read at the end.
    # With `final` the hold starts at the last beam of the case, and
    # beam_ready stays low while the output empties after the last transfer.
    def output_hold(self, repeats, run, last, keep=False, clear=False, final=False, first=0):
        if self.output_held is None and self.irq_status & IRQ_OUTPUT_STALL == 0:
            raise Indeterminate("hold of unknown length that may not reach a set")
        if final and (keep or last or not repeats or self.output_held is not False):
            raise Indeterminate("a hold of the last beam must end with its transfer")
        if self.output_held is False and not final:
            self.output_cycles(1, True, True)
        for number in range(repeats):
            self.output_cycles(first if number == 0 and first else run, True, False)
            self.output_cycles(1, True, True)
        self.output_cycles(last, True, False)
        if keep:
            # The check reads IRQ_STATUS while the waiting cycles go on
            if self.irq_status & IRQ_OUTPUT_STALL == 0 and self.output_wait.count > OUTPUT_STALL_WAITS - 64:
                raise Indeterminate("read of a held output that may meet a set")
            self.output_held = True
            return int(bool(self.irq_status & IRQ_OUTPUT_STALL))

        self.output_held = False
        if final:
            self.output_cycles(3, False, False)
        else:
            self.output_cycles(1, True, True)
        self.output_cycles(2, False, True)
        stalled = int(bool(self.irq_status & IRQ_OUTPUT_STALL))
        if clear:
            self.irq_status &= ~IRQ_OUTPUT_STALL
            self.dirty.add("irq")
        return stalled

    # The testbench lets every earlier beam leave, then raises beam_ready one
    # cycle in `period` for the next `samples` samples, reads OUTPUT_STALL
    # after each and clears it where set. The output queue stays full through
    # a sample at this pace, so its first beam waits 0 to period - 1 cycles and
    # each later one period - 1. It returns OUTPUT_STALL as read after every
    # sample.
    def output_pace(self, period, samples):
        if self.output_held is not False or self.irq_status & IRQ_OUTPUT_STALL:
            raise Indeterminate("a paced bridge needs the bit clear and an empty output")
        least = (BEAMS - 1) * (period - 1)
        most = BEAMS * (period - 1)
        if most < OUTPUT_STALL_WAITS:
            stalled = 0
        elif least >= OUTPUT_STALL_WAITS and most < 2 * OUTPUT_STALL_WAITS:
            stalled = 1
        else:
            raise Indeterminate("a paced bridge that may or may not set OUTPUT_STALL in a sample")
        self.output_wait.reset()
        return len(self.beams), stalled

    # The testbench sweeps reads and clearing writes of IRQ_STATUS over the
    # set, and clears OUTPUT_STALL at the end
    def output_meet(self):
        if self.output_held or self.irq_status & IRQ_OUTPUT_STALL:
            raise Indeterminate("OUTPUT_STALL meet sweep needs the bit clear and no beam held")
        self.output_wait.reset()
        self.dirty.add("irq")

    # Host access

    def decode(self, address):
        if address & 3 or address > 0xFFF:
            return None
        if address >= COEFF_BASE:
            return "coeff"
        names = {CONTROL: "control", BUS_STATUS: "bus_status", CORE_STATUS: "core_status",
                 PAGE_SWITCH: "page_switch", SHIFT: "shift", INDEX_ERRORS: "index_errors",
                 PING_COUNT: "ping_count", IRQ_STATUS: "irq_status", IRQ_ENABLE: "irq_enable",
                 SAMPLES_SENT: "samples_sent"}
        return names.get(address)

    def settle_needed(self, *aspects):
        stale = self.dirty.intersection(aspects)
        if stale:
            raise Indeterminate("read of %s needs a POLL first" % ", ".join(sorted(stale)))

    def irq_settled(self):
        self.settle_needed("irq")
        if self.irq_enable:
            self.settle_needed("errors", "switch", "sent")

    def agree(self, outcomes, what):
        known = set(outcomes)
        if None in known or len(known) != 1:
            raise Indeterminate(what)
        return known.pop()

    def host_write(self, address, data):
        self.host_commands += 1
        name = self.decode(address)
        data &= 0xFFFFFFFF
        if name is None:
            return ERROR

        if name == "control":
            self.run = bool(data & 1)
            self.run_settled = False
            self.idle_confirmed = False
            return OKAY

        if name == "page_switch":
            if not data & 1:
                raise Indeterminate("PAGE_SWITCH write without bit 0")
            if self.previous_view is not None and self.previous_view["ping"] != self.ping:
                raise Indeterminate("PAGE_SWITCH right after a period stave may apply to that ping")
            if self.switch_pending:
                return ERROR
            self.switch_pending = True
            if self.previous_view is not None:
                self.previous_view["switch_pending"] = True
            return OKAY

        if name == "shift":
            idle = self.agree([self.idle()], "SHIFT write while IDLE is unknown")
            if not idle:
                return ERROR
            self.shift = data & 0x0F0F
            return OKAY

        if name == "irq_status":
            self.settle_needed("errors", "switch", "sent")
            self.irq_status &= ~data
            self.dirty.add("irq")
            return OKAY

        if name == "irq_enable":
            self.irq_enable = data & IRQ_BITS
            self.dirty.add("irq")
            return OKAY

        if name == "coeff":
            word = (address - COEFF_BASE) >> 2
            if word < 128:
                idle = self.agree([self.idle()], "tap write while IDLE is unknown")
            else:
                page = page_of_word(word)
                busy = self.agree([self.page_busy(page, view) for view in self.views()],
                                  "write to page %d while its use is unknown" % page)
                idle = not busy
            if not idle:
                return ERROR
            self.image[word] = data
            return OKAY

        raise Indeterminate("write to %s has no defined response" % name)

    def host_read(self, address):
        self.host_commands += 1
        name = self.decode(address)
        if name is None:
            return ERROR, 0
        if name == "control":
            return OKAY, int(self.run)
        if name == "bus_status":
            self.irq_settled()
            return OKAY, self.irq_level(self.view()) << 1
        if name == "shift":
            return OKAY, self.shift
        if name == "index_errors":
            self.settle_needed("errors")
            return OKAY, self.index_errors
        if name == "ping_count":
            self.settle_needed("ping")
            return OKAY, self.ping
        if name == "irq_status":
            self.settle_needed("errors", "switch", "sent")
            return OKAY, self.irq_status
        if name == "samples_sent":
            self.settle_needed("sent")
            return OKAY, self.samples_sent
        if name == "irq_enable":
            return OKAY, self.irq_enable
        if name == "coeff":
            return OKAY, self.image[(address - COEFF_BASE) >> 2]
        raise Indeterminate("read of %s is only checked by POLL" % name)

    # A POLL must reach its value once the block settles. Passing it then
    # rules out every earlier state in which the value differs.
    def poll(self, address, mask, value):
        self.host_commands += 1
        self.waits += 1
        name = self.decode(address)
        current = self.view()

        if name == "core_status":
            bits = self.status(current)
            for bit, final in bits.items():
                if mask & bit and (final is None or final != bool(value & bit)):
                    raise Indeterminate("POLL of CORE_STATUS bit %#x does not settle to %d" % (bit, bool(value & bit)))
            if mask & value & STATUS_IDLE:
                self.idle_confirmed = True
                self.run_settled = True
            for page, bit in ((0, STATUS_PAGE0_BUSY), (1, STATUS_PAGE1_BUSY)):
                if mask & bit and not value & bit or mask & value & STATUS_IDLE:
                    for sample in self.samples:
                        if sample.page == page and sample.closed:
                            sample.done = True
            if mask & (STATUS_ACTIVE_PAGE | STATUS_SWITCH_PENDING):
                self.dirty.discard("switch")
            self.forget_previous(lambda view: self.status(view), mask, value)
            return

        readers = {
            "index_errors": (lambda view: view["index_errors"], "errors"),
            "ping_count": (lambda view: view["ping"], "ping"),
            "samples_sent": (lambda view: view["samples_sent"], "sent"),
            "bus_status": (lambda view: self.irq_level(view) << 1, "irq"),
            "control": (lambda view: int(self.run), None),
            "shift": (lambda view: self.shift, None),
            "irq_enable": (lambda view: self.irq_enable, None),
        }
        if name not in readers:
            raise Indeterminate("POLL of %s is not modelled" % name)
        reader, aspect = readers[name]
        if (name == "bus_status" and mask & 2 and self.irq_enable
                and self.dirty.intersection({"errors", "switch", "sent"})):
            raise Indeterminate("POLL of irq needs the interrupt sources settled first")
        if reader(current) & mask != value & mask:
            raise Indeterminate("POLL of %s never reaches %#x" % (name, value))
        if aspect:
            self.dirty.discard(aspect)
        self.forget_previous(reader, mask, value)

    def forget_previous(self, reader, mask, value):
        if self.previous_view is None:
            return
        earlier = reader(self.previous_view)
        if isinstance(earlier, dict):
            differs = any(mask & bit and final is not None and final != bool(value & bit)
                          for bit, final in earlier.items())
        else:
            differs = earlier & mask != value & mask
        if differs:
            self.previous_view = None
