#!/usr/bin/env python3
# lagcorr reference model

import argparse
import operator
import sys

RECEIVERS = 32
BLOCK_WORDS = 256
WORDS = 2048
TOTAL_MAX = 2**31 - 1
TOTAL_MIN = -2**31

# register offsets
ID = 0x00
CTRL = 0x04
STATUS = 0x08
INT_LEN = 0x0C
RX_MASK = 0x10
IRQ_ENABLE = 0x14
IRQ_STATUS = 0x18
BLOCK_COUNT = 0x1C
INT_COUNT = 0x20
ERR_COUNT = 0x24
VIS_ADDR = 0x28
VIS_DATA = 0x2C

# version field [15:8]: 1 up to release 1.3, 2 from release 1.4
ID_VALUE = 0x4C430208
OKAY = 0
SLVERR = 2

# CTRL fields
RUN = 1
RESTART = 2
STOP_AT_END = 4

# STATUS fields
IDLE = 1
BUSY = 2
COMPLETE = 4
STOPPED = 8
CORE_READY = 16
EMITTING = 32

# IRQ_STATUS fields
DONE = 1
SAT = 2
DROP = 4
FRAME = 8

LEVELS = (1, 3, -1, -3)


class ModelError(Exception):
    pass


def decode(word):
    return [LEVELS[(word >> (2 * receiver)) & 3] for receiver in range(RECEIVERS)]


def encode(levels):
    codes = {1: 0, 3: 1, -1: 2, -3: 3}
    word = 0
    for receiver, level in enumerate(levels):
        word |= codes[level] << (2 * receiver)
    return word


def word_index(word):
    tile = word // 128
    row_group = tile // 4
    column_group = tile % 4
    lane = (word // 32) % 4
    j = word % 32
    row = 8 * row_group + 2 * lane + j // 16
    column = 8 * column_group + (j % 16) // 2
    return row, column, j % 2


def lane_address(word):
    return (word // 32) % 4, (word // 128) * 32 + word % 32


WORD_INDEX = [word_index(word) for word in range(WORDS)]


def block_partials(samples, mask=0):
    if len(samples) != BLOCK_WORDS:
        raise ModelError("a block holds %d words, not %d" % (BLOCK_WORDS, len(samples)))
    decoded = [decode(word) for word in samples]
    series = []
    for receiver in range(RECEIVERS):
        if (mask >> receiver) & 1:
            series.append([0] * BLOCK_WORDS)
        else:
            series.append([levels[receiver] for levels in decoded])
    partials = []
    for row, column, lag in WORD_INDEX:
        current = series[row]
        other = series[column]
        if lag == 0:
            partials.append(sum(map(operator.mul, current, other)))
        else:
            partials.append(sum(map(operator.mul, current[1:], other[:-1])))
    return partials


def saturating_add(total, partial):
    result = total + partial
    if result > TOTAL_MAX:
        return TOTAL_MAX, True
    if result < TOTAL_MIN:
        return TOTAL_MIN, True
    return result, False


def merge_bytes(old, data, strobe):
    mask = 0
    for byte in range(4):
        if (strobe >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return (old & ~mask & 0xFFFFFFFF) | (data & mask)


def to_signed(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


# a block that has started runs until finish() is called
class Lagcorr:

    def __init__(self):
        self.frames = []
        self.cut_frames = []
        self.totals = [None] * WORDS
        self.core_in_reset = False
        self.axi_in_reset = False
        self.running = None
        self.reset_core()
        self.reset_registers()

    # register side reset
    def reset_registers(self):
        self.run = 0
        self.stop_at_end = 0
        self.int_len = 1
        self.rx_mask = 0
        self.irq_enable = 0
        self.vis_addr = 0
        self.run_enable_changed()

    # core reset
    def reset_core(self):
        if self.running is not None and self.running["emits"]:
            self.cut_frames.append(len(self.frames) - 1)
        self.irq_status = 0
        self.block_count = 0
        self.int_count = 0
        self.drop_count = 0
        self.frame_count = 0
        self.complete = False
        self.stopped = False
        self.position = 0
        self.restart = False
        self.current_length = 1
        self.current_mask = 0
        self.queue = []
        self.running = None
        self.filling = None
        self.state = "waiting"
        self.word_count = 0
        self.frame_error_armed = False

        # nothing in the specification keeps the lanes across a core reset
        self.totals = [None] * WORDS

    def core_reset_assert(self):
        self.reset_core()
        self.core_in_reset = True

    def core_reset_release(self):
        self.core_in_reset = False

    def axi_reset_assert(self):
        self.axi_in_reset = True
        self.reset_registers()

    def axi_reset_release(self):
        self.axi_in_reset = False

    def run_enabled(self):
        return bool(self.run) and not self.stopped and not self.core_in_reset

    def run_enable_changed(self):
        if not self.run_enabled():
            self.queue = []
            self.filling = None
            self.state = "waiting"
            self.word_count = 0
            self.frame_error_armed = False
        elif self.run_enabled():
            self.try_start()

    # sample input
    def buffers_in_use(self):
        used = len(self.queue)
        if self.running is not None:
            used += 1
        if self.filling is not None:
            used += 1
        return used

    def frame_error(self):
        self.irq_status |= FRAME
        self.frame_count = min(self.frame_count + 1, 0xFFFF)

    def push(self, data, frame):
        if self.core_in_reset or not self.run_enabled():
            return
        if frame:
            if self.state == "filling":
                self.frame_error()
                self.filling = [data]
                self.word_count = 1
                return
            self.frame_error_armed = False
            self.word_count = 1
            if self.buffers_in_use() < 2:
                self.state = "filling"
                self.filling = [data]
            else:
                self.state = "dropping"
                self.irq_status |= DROP
                self.drop_count = min(self.drop_count + 1, 0xFFFF)
            return
        if self.state == "waiting":
            if self.frame_error_armed:
                self.frame_error()
                self.frame_error_armed = False
        elif self.state == "filling":
            self.filling.append(data)
            self.word_count += 1
            if self.word_count == BLOCK_WORDS:
                self.queue.append(self.filling)
                self.filling = None
                self.state = "waiting"
                self.frame_error_armed = True
                self.try_start()
        else:
            self.word_count += 1
            if self.word_count == BLOCK_WORDS:
                self.state = "waiting"
                self.frame_error_armed = True

    def push_words(self, words, frame=True):
        for index, data in enumerate(words):
            self.push(data, frame and index == 0)

    # processing
    def try_start(self):
        if self.running is None and self.queue and self.run_enabled():
            self.start(self.queue.pop(0))

    def start(self, samples):
        first = self.restart or self.position == 0
        self.block_count = (self.block_count + 1) & 0xFFFFFFFF
        emits = False
        if first:
            self.restart = False
            self.position = 0
            self.current_length = self.int_len or 1
            self.current_mask = self.rx_mask
            if self.complete:
                emits = True
                self.frames.append(list(self.totals))
                self.complete = False
        self.running = {"samples": samples, "first": first, "emits": emits}

    def finish(self):
        if self.running is None:
            raise ModelError("finish() with no block running")
        block = self.running
        partials = block_partials(block["samples"], self.current_mask)
        if block["first"]:
            self.totals = partials
        else:
            for word in range(WORDS):
                if self.totals[word] is None:
                    raise ModelError("word %d is added to an unknown total" % word)
                self.totals[word], saturated = saturating_add(self.totals[word], partials[word])
                if saturated:
                    self.irq_status |= SAT
        self.position += 1
        if self.position >= self.current_length:
            self.position = 0
            self.irq_status |= DONE
            self.int_count = (self.int_count + 1) & 0xFFFFFFFF
            self.complete = True
            if self.stop_at_end:
                self.stopped = True
                self.run = 0
        self.running = None
        self.run_enable_changed()
        self.try_start()

    def finish_all(self):
        count = 0
        while self.running is not None:
            self.finish()
            count += 1
        return count

    # register access
    def window_open(self):
        return not self.core_in_reset and not self.run and self.running is None

    def status(self):
        if self.core_in_reset:
            return IDLE
        value = CORE_READY
        if self.running is None:
            value |= IDLE
        else:
            value |= BUSY
            if self.running["emits"]:
                value |= EMITTING
        if self.complete:
            value |= COMPLETE
        if self.stopped:
            value |= STOPPED
        return value

    def irq(self):
        return int(not self.axi_in_reset and (self.irq_status & self.irq_enable) != 0)

    def read(self, address):
        address &= 0xFC
        if address == ID:
            return ID_VALUE, OKAY
        if address == CTRL:
            return self.run | (self.stop_at_end << 2), OKAY
        if address == STATUS:
            return self.status(), OKAY
        if address == INT_LEN:
            return self.int_len, OKAY
        if address == RX_MASK:
            return self.rx_mask, OKAY
        if address == IRQ_ENABLE:
            return self.irq_enable, OKAY
        if address == IRQ_STATUS:
            return self.irq_status, OKAY
        if address == BLOCK_COUNT:
            return self.block_count, OKAY
        if address == INT_COUNT:
            return self.int_count, OKAY
        if address == ERR_COUNT:
            return self.drop_count | (self.frame_count << 16), OKAY
        if address == VIS_ADDR:
            return self.vis_addr, OKAY
        if address == VIS_DATA:
            if not self.window_open():
                return 0, SLVERR
            total = self.totals[self.vis_addr]
            if total is None:
                raise ModelError("window read of unknown word %d" % self.vis_addr)
            self.vis_addr = (self.vis_addr + 1) % WORDS
            return total & 0xFFFFFFFF, OKAY
        return 0, SLVERR

    def write(self, address, data, strobe=0xF):
        address &= 0xFC
        data &= 0xFFFFFFFF
        if address in (ID, STATUS, BLOCK_COUNT, INT_COUNT, ERR_COUNT):
            return OKAY
        if address == CTRL:
            if strobe & 1:
                self.run = data & RUN
                self.stop_at_end = (data >> 2) & 1
                if data & RESTART and not self.core_in_reset:
                    self.restart = True
                if data & RUN and not self.core_in_reset:
                    self.stopped = False
                self.run_enable_changed()
            return OKAY
        if address == INT_LEN:
            self.int_len = merge_bytes(self.int_len, data, strobe) & 0xFFFF
            return OKAY
        if address == RX_MASK:
            self.rx_mask = merge_bytes(self.rx_mask, data, strobe)
            return OKAY
        if address == IRQ_ENABLE:
            self.irq_enable = merge_bytes(self.irq_enable, data, strobe) & 0xF
            return OKAY
        if address == IRQ_STATUS:
            if strobe & 1 and not self.core_in_reset:
                self.irq_status &= ~data & 0xF
            return OKAY
        if address == VIS_ADDR:
            self.vis_addr = merge_bytes(self.vis_addr, data, strobe) & 0x7FF
            return OKAY
        if address == VIS_DATA:
            if not self.window_open():
                return SLVERR
            old = self.totals[self.vis_addr]
            if old is None and strobe != 0xF:
                self.totals[self.vis_addr] = None
            else:
                merged = merge_bytes(0 if old is None else old & 0xFFFFFFFF, data, strobe)
                self.totals[self.vis_addr] = to_signed(merged)
            self.complete = False
            self.vis_addr = (self.vis_addr + 1) % WORDS
            return OKAY
        return SLVERR


# emission timing
PASS_CYCLES = 288
PASSES = 16
FIRST_READ = 6
LAST_READ = 260
FIFO_WORDS = 4
READ_TO_FIFO = 2


# the stream of one emitting block, a cycle at a time from the first cycle of its pass 0
class Emission:

    def __init__(self):
        self.pass_number = 0
        self.count = 0
        self.running = True
        self.enable = True
        self.flight = [False] * READ_TO_FIFO
        self.waiting = 0
        self.fifo = 0
        self.valid = False
        self.transferred = 0
        self.frozen = 0

    def read_due(self):
        return FIRST_READ <= self.count <= LAST_READ and self.count % 2 == 0

    # one cycle with vis_ready at the given level; True when a word is transferred at its closing edge
    def step(self, ready):
        transfer = self.valid and ready
        move = self.fifo > 0 and (not self.valid or ready)
        read = self.running and self.enable and self.read_due()

        # count this cycle's read, but not the word that leaves for vis_data at the same edge
        next_enable = not self.running or self.waiting + read < FIFO_WORDS

        arriving = self.flight[-1]
        self.flight = [read] + self.flight[:-1]
        self.fifo += arriving - move
        if self.fifo > FIFO_WORDS:
            raise ModelError("the emission FIFO holds %d words" % self.fifo)
        self.waiting += read - move
        self.valid = move or (self.valid and not ready)
        self.transferred += transfer

        if self.running and not self.enable:
            self.frozen += 1
        elif self.running:
            self.count += 1
            if self.count == PASS_CYCLES:
                self.count = 0
                self.pass_number += 1
                self.running = self.pass_number < PASSES
        self.enable = next_enable
        return transfer


STALL_SPACING = 8


# vis_ready held high except for stalls (word, low cycles, pattern), each from the cycle after its word is
# transferred; gives vis_valid in every cycle of each stall, and the cycles that the block stays frozen
def stream_with_stalls(stalls, pattern_cycles=32):
    emission = Emission()
    pending = list(stalls)
    levels = []
    traces = []
    quiet = STALL_SPACING
    while emission.running or emission.waiting or emission.valid:
        stalled = bool(levels)
        ready = levels.pop(0) if stalled else True
        valid = emission.valid
        running = emission.running
        transfer = emission.step(ready)
        quiet = 0 if stalled else quiet + 1
        if stalled:
            traces[-1].append(valid)
        if running and not emission.running and (emission.waiting or emission.valid):
            raise ModelError("words of the frame still wait when the block ends")
        if transfer and pending and emission.transferred - 1 == pending[0][0]:
            word, low, pattern = pending.pop(0)

            # the bench arms one stall at a time, so leave it a few cycles between them
            if levels or quiet < STALL_SPACING:
                raise ModelError("the stall at word %d comes too soon after the one before" % word)
            levels = [False] * low + [bool((pattern >> bit) & 1) for bit in range(pattern_cycles)]
            traces.append([])
    if pending or levels:
        raise ModelError("the block ends before its stalls")
    return traces, emission.frozen


# self-check patterns
def pattern(name):
    if name == "plus3":
        return [encode([3] * RECEIVERS)] * BLOCK_WORDS, 0
    if name == "plus3_mask5":
        return [encode([3] * RECEIVERS)] * BLOCK_WORDS, 1 << 5
    if name == "minus1":
        return [encode([-1] * RECEIVERS)] * BLOCK_WORDS, 0
    if name == "alternate0":
        words = []
        for sample in range(BLOCK_WORDS):
            levels = [1] * RECEIVERS
            levels[0] = -3 if sample % 2 == 0 else 1
            words.append(encode(levels))
        return words, 0
    if name == "halves":
        return [encode([3] * 16 + [-3] * 16)] * BLOCK_WORDS, 0
    raise ModelError("unknown pattern %s" % name)


def check_file(path):
    failures = 0
    checks = 0
    cache = {}
    with open(path) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        where = "%s:%d" % (path, number)
        if fields[0] == "partial":
            name, word, expected = fields[1], int(fields[2]), int(fields[3])
            if name not in cache:
                samples, mask = pattern(name)
                cache[name] = block_partials(samples, mask)
            seen = cache[name][word]
            row, column, lag = word_index(word)
            label = "%s word %d (row %d, column %d, lag %d)" % (name, word, row, column, lag)
        elif fields[0] == "saturate":
            start, partial = int(fields[1]), int(fields[2])
            result, flag = saturating_add(start, partial)
            expected = (int(fields[3]), int(fields[4]))
            seen = (result, int(flag))
            label = "%d + %d" % (start, partial)
        elif fields[0] == "resume":
            word, low = int(fields[1]), int(fields[2])
            expected = tuple(int(value) for value in fields[3:6])
            traces, frozen = stream_with_stalls([(word, low, 0xFFFFFFFF)])
            after = traces[0][low:]
            held = after.index(False)
            gap = after[held:].index(True)
            seen = (held, gap, frozen)
            label = "%d-cycle stall after word %d (words held, edges without a word, cycles frozen)" % (low, word)
        else:
            raise ModelError("%s: unknown check %s" % (where, fields[0]))
        checks += 1
        if seen != expected:
            failures += 1
            print("FAIL %s: %s gives %s, expected %s" % (where, label, seen, expected))
        else:
            print("ok   %s = %s" % (label, seen))
    return checks, failures


def check_sequences():
    failures = []

    def expect(name, seen, expected):
        if seen != expected:
            failures.append(name)
            print("FAIL %s: %s, expected %s" % (name, seen, expected))
        else:
            print("ok   %s" % name)

    plus3, _ = pattern("plus3")
    minus1, _ = pattern("minus1")
    halves, _ = pattern("halves")

    # overwrite, add and emit
    model = Lagcorr()
    model.write(INT_LEN, 2)
    model.write(CTRL, RUN)
    model.push_words(plus3)
    model.push_words(minus1)
    expect("second buffer fills while the first runs", model.buffers_in_use(), 2)
    model.push_words(halves)
    expect("third block is dropped", model.read(ERR_COUNT)[0], 1)
    model.finish_all()
    expect("two blocks make one integration", (model.read(INT_COUNT)[0], model.read(IRQ_STATUS)[0]), (1, DONE | DROP))
    expect("lag 0 total after +3 and -1 blocks", model.totals[0], 2304 + 256)
    expect("lag 1 total after +3 and -1 blocks", model.totals[1], 2295 + 255)
    model.push_words(halves)
    expect("first block of the next integration emits", len(model.frames), 1)
    expect("emitted word 1", model.frames[0][1], 2550)
    model.finish_all()
    expect("overwrite by the first block", model.totals[0], 2304)

    # masked receivers
    model = Lagcorr()
    model.write(RX_MASK, 1 << 5)
    model.write(CTRL, RUN)
    model.push_words(plus3)
    model.finish_all()
    masked = [word for word in range(WORDS) if 5 in word_index(word)[:2]]
    expect("masked receiver gives zero", {model.totals[word] for word in masked}, {0})
    expect("masked receiver words", len(masked), 2 * 32 * 2 - 2)

    # frame errors
    model = Lagcorr()
    model.write(CTRL, RUN)
    model.push_words(plus3[:100])
    model.push_words(plus3)
    expect("short block", model.read(ERR_COUNT)[0] >> 16, 1)
    model.push_words(plus3, frame=False)
    expect("missing frame start counts once", model.read(ERR_COUNT)[0] >> 16, 2)
    expect("block after errors runs", model.block_count, 1)

    # saturation through the window
    model = Lagcorr()
    model.write(INT_LEN, 2)
    model.write(CTRL, RUN)
    model.push_words(plus3)
    model.finish_all()
    model.write(CTRL, 0)
    model.write(VIS_ADDR, 0)
    model.write(VIS_DATA, TOTAL_MAX - 1000)
    model.write(VIS_ADDR, 256)
    model.write(VIS_DATA, TOTAL_MIN + 1000)
    model.write(CTRL, RUN)
    model.push_words(halves)
    model.finish_all()
    expect("clamp at +2^31-1", model.totals[0], TOTAL_MAX)
    expect("clamp at -2^31", model.totals[256], TOTAL_MIN)
    expect("sticky SAT", model.irq_status & SAT, SAT)
    halves_partials = block_partials(halves)
    model = Lagcorr()
    model.write(CTRL, RUN)
    model.push_words(halves)
    model.finish_all()
    model.write(CTRL, 0)
    model.write(VIS_ADDR, 64)
    model.write(VIS_DATA, TOTAL_MIN + 1000)
    model.write(INT_LEN, 2)
    model.write(CTRL, RUN | RESTART)
    model.push_words(halves)
    model.finish_all()
    expect("restart overwrites the preload", model.totals[64], halves_partials[64])
    return failures


def main():
    parser = argparse.ArgumentParser(description="lagcorr reference model self-checks")
    parser.add_argument("--check", default="tests/cases/model_checks.txt", help="file of hand-worked values")
    arguments = parser.parse_args()

    print("model: hand-worked values from %s" % arguments.check)
    checks, failures = check_file(arguments.check)
    print("model: block sequences")
    sequence_failures = check_sequences()
    total = failures + len(sequence_failures)
    if total:
        print("MODEL FAIL: %d of the checks failed" % total)
        return 1
    print("MODEL PASS: %d hand-worked values and the block sequences" % checks)
    return 0


if __name__ == "__main__":
    sys.exit(main())
