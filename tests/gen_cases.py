#!/usr/bin/env python3
import copy
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import ifs_model as m  # noqa: E402

CASES = ROOT / "tests" / "cases"
HEADER = "// tests/gen_cases.py wrote this file; run it again instead of editing"

OP_END = 0x00
OP_JOB = 0x01
OP_REF_FILL = 0x02
OP_SRC_FILL = 0x03
OP_WAIT = 0x04
OP_QUIET = 0x05
OP_WAIT_JOBS = 0x06
OP_WAIT_FILLS = 0x07
OP_GAPS = 0x08
OP_STALL = 0x09
OP_WAIT_BEAT = 0x0A
OP_WAIT_STALL = 0x0B
OP_WAIT_RESULTS = 0x0D
OP_CHECK_BEATS = 0x0E
OP_RESET = 0x10
OP_PERF = 0x11
OP_IDLE = 0x12
OP_RACE = 0x13
OP_RACE_CHECK = 0x14
OP_RING = 0x20
OP_RING_WAIT = 0x21
OP_RING_RESET = 0x22
OP_PHASE = 0x30
OP_WATCHDOG = 0x31

RING_CHAIN = 1 << 0
RING_RESEND = 1 << 1
RING_COLLECT = 1 << 2
RING_ALTERNATE = 1 << 3
RING_COUNT = 1 << 4
RING_UNCHECKED = 1 << 5

SIZES = (8, 16, 32)
TIMEOUT = 400000
RING_TIMEOUT = 40000
FULL_MASK = 0xFFFFFFFF

# race offsets in clk cycles from the previous result's latency; a ring write queued about 100
# cycles before that latency is the last to reach the selection cycle, and ring_clk jitter
# moves the boundary by about ten
RACE_OFFSETS = tuple(range(-148, -51, 4))

# integer offsets of the source images inside their windows
SOURCE_ORIGINS = {0: (4, 8, 8), 1: (5, 6, 10), 2: (1, 7, 7), 4: (2, 8, 8), 5: (0, 9, 5), 7: (7, 10, 10)}


def clip(value):
    return max(0, min(255, int(round(value))))


def make_windows():
    rng = random.Random(8001)
    size = m.WINDOW_SIZE
    images = [[[rng.randrange(256) for _ in range(size)] for _ in range(size)]]
    images.append([[clip(128 + 60 * math.sin(x / 7.0) + 50 * math.cos(y / 9.0) + rng.randint(-6, 6))
                    for x in range(size)] for y in range(size)])
    blocks = [[rng.choice((0, 255)) for _ in range(size // 8)] for _ in range(size // 8)]
    images.append([[blocks[y // 8][x // 8] for x in range(size)] for y in range(size)])
    images.append([[clip((255 if ((x + y) // 3) % 2 else 0) + rng.randint(-4, 4)) for x in range(size)]
                   for y in range(size)])
    for _ in range(2):
        waves = [(rng.uniform(0.05, 0.9), rng.uniform(0.05, 0.9), rng.uniform(0, 6.3), rng.uniform(10, 40))
                 for _ in range(5)]
        images.append([[clip(128 + sum(a * math.sin(fx * x + fy * y + ph) for fx, fy, ph, a in waves)
                             + rng.randint(-10, 10)) for x in range(size)] for y in range(size)])
    images.append([[rng.choice((rng.randint(0, 6), rng.randint(249, 255))) for _ in range(size)]
                   for _ in range(size)])
    images.append([[clip(3 * x + y + rng.randint(-2, 2)) for x in range(size)] for y in range(size)])
    return images


def make_sources(windows):
    rng = random.Random(8002)
    size = m.SOURCE_SIZE
    images = []
    for k in range(8):
        if k in SOURCE_ORIGINS:
            w, ox, oy = SOURCE_ORIGINS[k]
            spread = 2 if k == 5 else 4
            images.append([[clip(windows[w][y + oy][x + ox] + rng.randint(-spread, spread)) for x in range(size)]
                           for y in range(size)])
        elif k == 3:
            images.append([[rng.randrange(256) for _ in range(size)] for _ in range(size)])
        else:
            images.append([[128 if (x // 16 + y // 16) % 2 else clip(windows[3][y + 8][x + 8])
                            for x in range(size)] for y in range(size)])
    return images


WINDOWS = make_windows()
SOURCES = make_sources(WINDOWS)


def frame_int(frame):
    return frame[0] | (frame[1] << 8) | (frame[2] << 16) | (frame[3] << 24)


def status_word(windows=(0, 0), sources=(0, 0), front=0, back=0, queued=0, waiting=0,
                ref_error=0, src_error=0):
    value = windows[0] | (windows[1] << 2) | (sources[0] << 4) | (sources[1] << 6)
    return value | (front << 8) | (back << 9) | (queued << 10) | (waiting << 12) | (ref_error << 13) | (src_error << 14)


EMPTY = m.STATE_CODES[m.EMPTY]
FULL = m.STATE_CODES[m.FULL]


def schedule_bounds(sizes, first, last, pass_slack=4, job_slack=16):
    """Result interval bounds for back-to-back jobs whose buffers are full, from the back-end
    cycles of the spec's schedule table."""
    low = 0
    high = 0
    for n in sizes[first + 1:last + 1]:
        back = 2 * n * n
        low += back - 2
        high += back + pass_slack * (n // 4) + job_slack
    return low, high


class Case:
    def __init__(self, name, seed, watchdog):
        self.name = name
        self.rng = random.Random(seed)
        self.words = []
        self.comments = {}
        self.jobs = 0
        self.results = 0
        self.tag = 0
        self.max_dropped = 0
        self.regs = m.register_state()
        self.unknown = set()
        self.win = [None, None]
        self.src = [None, None]
        self.junk = True
        self.add(OP_WATCHDOG, (watchdog, 0, 32))

    # words

    def add(self, op, *fields):
        value = op << 248
        for field, low, width in fields:
            if not 0 <= field < (1 << width):
                raise ValueError(f"{self.name}: field {field} does not fit {width} bits")
            value |= field << low
        self.words.append(value)
        return len(self.words) - 1

    def phase(self, number, text):
        self.comments[len(self.words)] = text
        self.add(OP_PHASE, (number, 0, 16))

    def write_file(self):
        lines = [HEADER]
        for index, value in enumerate(self.words):
            if index in self.comments:
                lines.append(f"// {self.comments[index]}")
            lines.append(f"{value:064x}")
        (CASES / f"{self.name}.hex").write_text("\n".join(lines) + "\n")

    # streams

    def fill_ref(self, window, image, beats=m.WINDOW_BEATS, noise=True, apply=True, first=0, last=True):
        """Sends beats first to beats-1 of the image, with last on the final one unless last is
        False."""
        if not 0 <= first < beats:
            raise ValueError(f"{self.name}: first beat {first} of {beats}")
        index = self.add(OP_REF_FILL, (window, 0, 1), (image, 8, 16), (beats, 24, 16), (int(noise), 40, 1),
                         (int(not last), 41, 1), (first, 48, 16))
        if apply and beats == m.WINDOW_BEATS and first == 0 and last:
            self.win[window] = image
        return index

    def fill_src(self, buffer, image, beats=m.SOURCE_BEATS, noise=True, apply=True, first=0, last=True):
        if not 0 <= first < beats:
            raise ValueError(f"{self.name}: first beat {first} of {beats}")
        index = self.add(OP_SRC_FILL, (buffer, 0, 1), (image, 8, 16), (beats, 24, 16), (int(noise), 40, 1),
                         (int(not last), 41, 1), (first, 48, 16))
        if apply and beats == m.SOURCE_BEATS and first == 0 and last:
            self.src[buffer] = image
        return index

    def job(self, size, src_x, src_y, src_buffer, window, ref_x, ref_y, ctx_h=0, ctx_v=0, lam=0,
            src_last=0, win_last=0, tag=None, other_regs=None):
        """With other_regs, the result may also be the one under those rate tables."""
        if tag is None:
            tag = self.tag
            self.tag = (self.tag + 1) % 256
        desc = m.pack_descriptor(size, src_x, src_y, src_buffer, src_last, window, win_last,
                                 ref_x, ref_y, ctx_h, ctx_v, lam, tag)
        code = m.job_error(desc)
        if code:
            expected = m.job_result(None, None, desc, self.regs["rate_h"], self.regs["rate_v"])
        else:
            for address in (m.rate_address("h", ctx_h, k) for k in range(3)):
                if address in self.unknown:
                    raise ValueError(f"{self.name}: job uses rate {address:#x} of unknown value")
            for address in (m.rate_address("v", ctx_v, k) for k in range(3)):
                if address in self.unknown:
                    raise ValueError(f"{self.name}: job uses rate {address:#x} of unknown value")
            window_image = WINDOWS[self.win[window]]
            source_image = SOURCES[self.src[src_buffer]]
            expected = m.job_result(window_image, source_image, desc, self.regs["rate_h"], self.regs["rate_v"])
        other = 0
        if other_regs is not None:
            other = m.job_result(window_image, source_image, desc, other_regs["rate_h"], other_regs["rate_v"])
            other &= (1 << 56) - 1
            if other == 0 or other == expected & ((1 << 56) - 1):
                raise ValueError(f"{self.name}: the two tables give no distinct results")
        if self.junk:
            desc |= self.rng.getrandbits(62) << 66
        self.add(OP_JOB, (desc, 0, 128), (expected, 128, 64), (other, 192, 56))
        self.jobs += 1
        self.results += 1
        return expected

    def random_job(self, size=None, window=None, src_buffer=None, edge=False, ctx=None, lam=None,
                   win_last=0, src_last=0, zero_phase=None):
        rng = self.rng
        if size is None:
            size = rng.choices((0, 1, 2), weights=(45, 40, 15))[0]
        n = SIZES[size]
        if window is None:
            window = rng.randrange(2)
        if src_buffer is None:
            src_buffer = rng.randrange(2)
        src_x = rng.randrange((64 - n) // 8 + 1)
        src_y = rng.randrange((64 - n) // 8 + 1)
        origin = SOURCE_ORIGINS.get(self.src[src_buffer])
        if origin is not None and origin[0] == self.win[window] and not edge and rng.random() < 0.7:
            x = 8 * src_x + origin[1] + rng.randint(-1, 1)
            y = 8 * src_y + origin[2] + rng.randint(-1, 1)
        else:
            x = rng.randint(3, 75 - n)
            y = rng.randint(3, 75 - n)
        x = max(3, min(75 - n, x))
        y = max(3, min(75 - n, y))
        if edge:
            choice = rng.randrange(4)
            if choice in (0, 2):
                x = 3 if rng.random() < 0.5 else 75 - n
            if choice in (1, 2):
                y = 3 if rng.random() < 0.5 else 75 - n
            if choice == 3:
                x, y = rng.choice(((3, 3), (75 - n, 75 - n), (3, 75 - n), (75 - n, 3)))
        if zero_phase is None:
            zero_phase = rng.random() < 0.1
        fx = 0 if zero_phase and rng.random() < 0.7 else rng.randrange(16)
        fy = 0 if zero_phase and rng.random() < 0.7 else rng.randrange(16)
        if ctx is None:
            ctx = (rng.randrange(16), rng.randrange(16))
        if lam is None:
            lam = rng.choice((0, rng.randrange(1 << 16), rng.randrange(256), 0xFFFF, rng.randrange(4096)))
        return self.job(size, src_x, src_y, src_buffer, window, 16 * x + fx, 16 * y + fy, ctx[0], ctx[1], lam,
                        src_last, win_last)

    def error_job(self, code):
        rng = self.rng
        win_last = rng.randrange(2)
        src_last = rng.randrange(2)
        window = rng.randrange(2)
        src_buffer = rng.randrange(2)
        if code == 1:
            return self.job(3, rng.randrange(8), rng.randrange(8), src_buffer, window,
                            rng.randrange(2048), rng.randrange(2048), rng.randrange(16), rng.randrange(16),
                            rng.randrange(1 << 16), src_last, win_last)
        # an 8x8 block fits at every source position
        size = rng.randrange(1, 3) if code == 2 else rng.randrange(3)
        n = SIZES[size]
        if code == 2:
            if rng.random() < 0.5:
                src_x = rng.randint((64 - n) // 8 + 1, 7)
                src_y = rng.randrange(8)
            else:
                src_x = rng.randrange((64 - n) // 8 + 1)
                src_y = rng.randint((64 - n) // 8 + 1, 7)
            x = rng.choice((rng.randint(3, 75 - n), 2, 76 - n))
            y = rng.randint(0, 127)
        else:
            src_x = rng.randrange((64 - n) // 8 + 1)
            src_y = rng.randrange((64 - n) // 8 + 1)
            x = rng.randint(3, 75 - n)
            y = rng.randint(3, 75 - n)
            which = rng.randrange(4)
            if which == 0:
                x = rng.randint(0, 2)
            elif which == 1:
                y = rng.randint(0, 2)
            elif which == 2:
                x = rng.choice((76 - n, rng.randint(76 - n, 127)))
            else:
                y = rng.choice((76 - n, rng.randint(76 - n, 127)))
        expected = self.job(size, src_x, src_y, src_buffer, window, 16 * x + rng.randrange(16),
                            16 * y + rng.randrange(16), rng.randrange(16), rng.randrange(16),
                            rng.randrange(1 << 16), src_last, win_last)
        assert (expected >> 4) & 7 == code
        return expected

    # waits and controls

    def wait(self, cycles):
        self.add(OP_WAIT, (cycles, 0, 32))

    def quiet(self, timeout=TIMEOUT):
        self.add(OP_QUIET, (timeout, 0, 32))

    def wait_jobs(self, count, timeout=TIMEOUT):
        self.add(OP_WAIT_JOBS, (count, 0, 32), (timeout, 64, 32))

    def wait_fills(self, timeout=TIMEOUT):
        self.add(OP_WAIT_FILLS, (timeout, 64, 32))

    def wait_results(self, count, timeout=TIMEOUT):
        self.add(OP_WAIT_RESULTS, (count, 0, 32), (timeout, 64, 32))

    def wait_beat(self, fill_word, beats, timeout=TIMEOUT):
        self.add(OP_WAIT_BEAT, (fill_word, 16, 16), (beats, 32, 16), (timeout, 64, 32))

    def check_beats(self, fill_word, most=0):
        self.add(OP_CHECK_BEATS, (fill_word, 16, 16), (most, 32, 16))

    def gaps(self, job=0, ref=0, src=0, res=0, length=4, resend=8):
        self.add(OP_GAPS, (job, 0, 8), (ref, 8, 8), (src, 16, 8), (res, 24, 8), (length, 32, 8), (resend, 40, 8))

    def stall(self, cycles, check=True, least=0, most=255):
        self.add(OP_STALL, (cycles, 0, 32), (int(check), 32, 1), (least, 40, 8), (most, 48, 8))

    def wait_stall(self):
        self.add(OP_WAIT_STALL)

    def perf(self, first, last, low, high, block16=False, load=False):
        self.add(OP_PERF, (first, 0, 16), (last, 16, 16), (low, 32, 32), (high, 64, 32),
                 (int(block16), 96, 1), (int(load), 97, 1))

    def idle(self, cycles):
        self.add(OP_IDLE, (cycles, 0, 32))

    def race(self, offset, timeout=TIMEOUT):
        """Once every job so far is accepted, waits as long as the last result took from its
        descriptor, plus offset cycles."""
        self.add(OP_RACE, (self.jobs, 0, 32), (offset & 0xFFFF, 32, 16), (timeout, 64, 32))

    def race_check(self, old=1, new=1):
        self.add(OP_RACE_CHECK, (old, 0, 16), (new, 16, 16))

    def reset(self, main=0, ring=0, hold=6, refill=False, held=False):
        """With refill, the bench fills every buffer after the reset that no pending fill of its
        own covers, with the images that the jobs expect. With held, every input stream must be
        offering a transfer when the ports leave reset."""
        self.add(OP_RESET, (main, 0, 16), (ring, 16, 16), (hold, 32, 8), (int(bool(refill)), 41, 1),
                 (int(held), 42, 1))
        if refill:
            w0, w1, s0, s1 = refill if refill is not True else (self.win + self.src)
            for window, image in ((0, w0), (1, w1)):
                self.add(OP_REF_FILL, (window, 0, 1), (image, 8, 16), (m.WINDOW_BEATS, 24, 16), (1, 40, 1))
            for buffer, image in ((0, s0), (1, s1)):
                self.add(OP_SRC_FILL, (buffer, 0, 1), (image, 8, 16), (m.SOURCE_BEATS, 24, 16), (1, 40, 1))
            self.win = [w0, w1]
            self.src = [s0, s1]
        if main:
            self.main_reset_tables()
            self.max_dropped += 8

    def main_reset_tables(self):
        self.regs = m.register_state()
        self.unknown = set()

    def end(self, timeout=TIMEOUT):
        self.add(OP_END, (timeout, 0, 32), (self.jobs, 32, 32), (self.max_dropped, 64, 32))

    # ring

    def frame(self, sent, expected, mask=FULL_MASK, alt=None, gap=0, flags=0, nbytes=4, attempts=60):
        if alt is not None:
            flags |= RING_ALTERNATE
        return self.add(OP_RING, (frame_int(sent), 0, 32), (frame_int(expected), 32, 32), (mask, 64, 32),
                        (alt or 0, 96, 16), (gap, 112, 8), (nbytes, 120, 8), (flags, 128, 8), (attempts, 136, 8))

    def write(self, address, data, gap=0, chain=False, exact=None, unchecked=False):
        sent = m.ring_frame(0, m.RING_WRITE, address, data)
        flags = RING_CHAIN if chain else 0
        if exact == "busy":
            expected = m.node_pass(sent, busy=True)
        else:
            expected = m.node_pass(sent)
            if exact is None:
                flags |= RING_RESEND
        if unchecked:
            flags |= RING_UNCHECKED
        if exact != "busy" and not unchecked:
            m.apply_register_write(self.regs, address, data)
            self.unknown.discard(address)
        return self.frame(sent, expected, gap=gap, flags=flags)

    def request(self, address, gap=0, chain=False, exact=None):
        sent = m.ring_frame(0, m.RING_READ_REQUEST, address, 0)
        flags = RING_CHAIN if chain else 0
        if exact == "busy":
            expected = m.node_pass(sent, busy=True)
        else:
            expected = m.node_pass(sent)
            if exact is None:
                flags |= RING_RESEND
        return self.frame(sent, expected, gap=gap, flags=flags)

    def collect(self, value, alt=None, count=False, gap=0, chain=False, exact=None):
        sent = m.ring_frame(0, m.RING_READ_COLLECT, 0, 0)
        flags = RING_CHAIN if chain else 0
        mask = FULL_MASK
        if exact == "busy":
            expected = m.node_pass(sent, busy=True)
            mask = 0x0000FFFF
        else:
            expected = m.node_pass(sent, read_value=value)
            if exact is None:
                flags |= RING_RESEND | RING_COLLECT
        if count:
            flags |= RING_COUNT
        return self.frame(sent, expected, mask=mask, alt=alt, gap=gap, flags=flags)

    def read(self, address, value=None, alt=None, count=False, gap=0, settle=True):
        """Reads a register and, with settle, lets the read finish before the case goes on."""
        if value is None:
            value = m.register_read(self.regs, address)
            if address in self.unknown:
                raise ValueError(f"{self.name}: read of {address:#x} needs both outcomes")
        self.request(address, gap=gap)
        self.collect(value, alt=alt, count=count, gap=2)
        if settle:
            self.ring_wait(extra=0)

    def passing(self, hops, command, address, data, status=0, chain=True, gap=0):
        sent = m.ring_frame(hops, command, address, data, status)
        expected = m.ring_frame((hops - 1) & 15, command, address, data, status)
        return self.frame(sent, expected, gap=gap, flags=RING_CHAIN if chain else 0)

    def ring_reset(self, main=0, ring=0, offset=0, hold=6):
        self.add(OP_RING_RESET, (main, 0, 16), (ring, 16, 16), (offset, 32, 8), (hold, 40, 8))
        if main:
            self.max_dropped += 8

    def ring_wait(self, extra=8, timeout=RING_TIMEOUT):
        self.add(OP_RING_WAIT, (extra, 0, 8), (timeout, 32, 32))

    def load_rates(self, contexts_h, contexts_v, gap=0):
        for direction, contexts in (("h", contexts_h), ("v", contexts_v)):
            for ctx in contexts:
                for kernel in range(3):
                    data = self.rng.randrange(4096)
                    if self.rng.random() < 0.2:
                        data |= self.rng.randrange(16) << 12
                    self.write(m.rate_address(direction, ctx, kernel), data, gap=gap)


# cases

def case_workload():
    c = Case("workload", 11, 200000)
    c.junk = False
    c.phase(1, "fill both windows and both source buffers")
    c.fill_ref(0, 4)
    c.fill_ref(1, 5)
    c.fill_src(0, 0)
    c.fill_src(1, 1)
    c.load_rates((2, 7), (1, 4))
    c.ring_wait()
    c.wait_fills()

    c.phase(2, "back-to-back 16x16 jobs on alternate windows, each window refilled after its job")
    jobs = 20
    window_images = [4, 5, 6, 7]
    source_images = {0: [0, 4], 1: [1, 5]}
    uses = {0: 0, 1: 0}
    for k in range(jobs):
        window = k % 2
        buffer = (k // 8) % 2
        block = k % 8
        src_x = 2 * (block % 4)
        src_y = 2 * (block // 4) + 4 * ((k // 16) % 2)
        origin = SOURCE_ORIGINS.get(c.src[buffer])
        if origin is not None and origin[0] == c.win[window]:
            x = 8 * src_x + origin[1]
            y = 8 * src_y + origin[2]
        else:
            x = c.rng.randint(3, 59)
            y = c.rng.randint(3, 59)
        last_window = k + 2 < jobs
        last_source = block == 7 and k + 8 < jobs
        c.job(1, src_x, src_y, buffer, window, 16 * x + c.rng.randrange(16), 16 * y + c.rng.randrange(16),
              c.rng.choice((2, 7)), c.rng.choice((1, 4)), c.rng.randrange(2048),
              src_last=int(last_source), win_last=int(last_window))
        if last_window:
            uses[window] += 1
            c.fill_ref(window, window_images[(2 * uses[window] + window) % 4])
        if last_source:
            c.fill_src(buffer, source_images[buffer][1])
    c.quiet()
    first = 4
    low, _ = schedule_bounds([16] * jobs, first, jobs - 1)
    c.perf(first, jobs - 1, low, 600 * (jobs - 1 - first), block16=True, load=True)

    c.phase(3, "idle window")
    c.idle(3400)
    c.end()
    return c


def case_random():
    c = Case("random", 21, 400000)
    c.gaps(job=50, ref=40, src=40, res=70, length=6, resend=10)
    c.phase(1, "rates for a few contexts")
    contexts_h = (1, 2, 5, 9)
    contexts_v = (0, 3, 5, 12)
    c.load_rates(contexts_h, contexts_v, gap=1)
    c.ring_wait()

    c.phase(2, "random jobs with refills, edges and error jobs")
    c.fill_ref(0, 4)
    c.fill_ref(1, 0)
    c.fill_src(0, 0)
    c.fill_src(1, 5)
    errors = [1, 2, 3, 1, 2, 3, 3, 2]
    window_pool = list(range(8))
    source_pool = list(range(8))
    plan = ["job"] * 34 + ["edge"] * 8 + ["error"] * len(errors)
    c.rng.shuffle(plan)
    sizes = [0] * 22 + [1] * 16 + [2] * 4
    c.rng.shuffle(sizes)
    for step in plan:
        if step == "error":
            c.error_job(errors.pop())
            continue
        size = sizes.pop()
        ctx = (c.rng.choice(contexts_h + (c.rng.randrange(16),)), c.rng.choice(contexts_v + (c.rng.randrange(16),)))
        window = c.rng.randrange(2)
        buffer = c.rng.randrange(2)
        win_last = int(c.rng.random() < 0.15)
        src_last = int(c.rng.random() < 0.1)
        c.random_job(size=size, window=window, src_buffer=buffer, edge=(step == "edge"), ctx=ctx,
                     win_last=win_last, src_last=src_last)
        if win_last:
            c.fill_ref(window, c.rng.choice(window_pool))
        if src_last:
            c.fill_src(buffer, c.rng.choice(source_pool))
    c.quiet()
    c.end()
    return c


def case_reuse():
    c = Case("reuse", 31, 200000)
    c.junk = True
    c.phase(1, "window reuse after a last-use job")
    c.fill_ref(0, 4)
    c.fill_ref(1, 5)
    c.fill_src(0, 0)
    c.fill_src(1, 1)
    c.wait_fills()
    c.job(1, 0, 0, 0, 0, 16 * 8 + 5, 16 * 8 + 9, 0, 0, 300, win_last=1)
    refill = c.fill_ref(0, 1)
    c.job(1, 0, 0, 0, 0, 16 * 8 + 5, 16 * 8 + 9, 0, 0, 300)
    c.job(0, 2, 2, 0, 0, 16 * 20 + 3, 16 * 21 + 12, 0, 0, 0)
    c.wait_jobs(c.jobs - 2)
    c.wait(120)
    c.check_beats(refill, 0)
    c.quiet()

    c.phase(2, "source buffer reuse after a last-use job")
    c.job(1, 2, 2, 0, 1, 16 * 22 + 7, 16 * 27 + 1, 0, 0, 100, src_last=1)
    refill = c.fill_src(0, 2)
    c.job(1, 2, 2, 0, 0, 16 * 23 + 2, 16 * 23 + 3, 0, 0, 100)
    c.job(0, 4, 4, 0, 0, 16 * 39 + 8, 16 * 39 + 8, 0, 0, 7)
    c.wait_jobs(c.jobs - 2)
    c.wait(380)
    c.check_beats(refill, 0)
    c.quiet()

    c.phase(3, "last use of both, refilled in the background of jobs on the other buffers")
    c.job(0, 0, 0, 0, 0, 16 * 10, 16 * 10, 0, 0, 50, win_last=1, src_last=1)
    c.fill_ref(0, 6)
    c.fill_src(0, 3)
    for k in range(3):
        c.random_job(size=0, window=1, src_buffer=1, ctx=(0, 0))
    c.random_job(size=1, window=0, src_buffer=0, ctx=(0, 0))
    c.random_job(size=0, window=0, src_buffer=1, ctx=(0, 0), win_last=1)
    c.fill_ref(0, 4)
    c.random_job(size=0, window=0, src_buffer=1, ctx=(0, 0))
    c.quiet()

    c.phase(4, "mixed sizes back to back")
    first = c.results
    sizes = [0, 0, 0, 0, 2, 2, 0, 0, 0, 1, 1, 0, 2, 0, 1]
    for k, size in enumerate(sizes):
        c.random_job(size=size, window=k % 2, src_buffer=(k // 2) % 2, ctx=(0, 0), lam=c.rng.randrange(512))
    c.quiet()
    dims = [SIZES[s] for s in sizes]

    def bounds(a, b):
        return schedule_bounds(dims, a, b)

    for a, b in ((0, 3), (3, 4), (4, 5), (5, 6), (6, 8), (8, 9), (9, 10), (10, 11), (11, 12), (12, 13),
                 (13, 14), (1, 14)):
        low, high = bounds(a, b)
        c.perf(first + a, first + b, low, high)
    c.end()
    return c


def case_backpressure():
    c = Case("backpressure", 41, 200000)
    c.phase(1, "fill everything")
    c.fill_ref(0, 1)
    c.fill_ref(1, 4)
    c.fill_src(0, 2)
    c.fill_src(1, 0)
    c.wait_fills()

    c.phase(2, "result port held low while 16x16 jobs queue up")
    c.stall(4200, least=4, most=4)
    for k in range(8):
        c.random_job(size=1, window=k % 2, src_buffer=(k // 2) % 2)
    c.wait(2600)
    c.read(m.STATUS, status_word((FULL, FULL), (FULL, FULL), queued=2, waiting=1))
    c.read(m.RESULT_COUNT, 0, count=True)
    c.wait_stall()
    c.wait(200)
    c.stall(3000, least=1, most=1)
    c.wait_stall()
    c.quiet()

    c.phase(3, "results taken rarely")
    c.gaps(job=20, res=230, length=12)
    for k in range(18):
        c.random_job(size=0 if k % 3 else 1, window=c.rng.randrange(2), src_buffer=c.rng.randrange(2))
    c.error_job(2)
    c.random_job(size=0)
    c.quiet()

    c.phase(4, "long stall with 8x8 jobs and error jobs behind it")
    c.gaps()
    c.stall(2500, least=4, most=4)
    for k in range(6):
        c.random_job(size=0)
    c.wait_stall()
    c.stall(1500, check=False)
    c.error_job(1)
    c.error_job(3)
    c.random_job(size=0)
    c.quiet()
    c.read(m.RESULT_COUNT, 0, count=True)
    c.end()
    return c


# unmapped addresses, with every bit of the address set in some of them
UNMAPPED = (0x83, 0x84, 0x85, 0x86, 0x87, 0x88, 0x8B, 0x8C, 0x90, 0x9F, 0xA0, 0xA2, 0xC0, 0xC1, 0xC6, 0xE9,
            0xFC, 0xFD, 0xFE, 0xFF)


def read_all_zero(c):
    for address in range(0x80):
        c.read(address, 0)
    c.read(m.GATING_CONTROL, 0)
    c.read(m.STATUS, 0)
    c.read(m.RESULT_COUNT, 0)


def race_descriptor(c, window, src_buffer, ctx_h, ctx_v, address, old, new):
    """An 8x8 job at lambda 512 whose result changes when the rate at address goes from old to
    new."""
    tables = []
    for rate in (old, new):
        regs = copy.deepcopy(c.regs)
        m.apply_register_write(regs, address, rate)
        tables.append(regs)
    origin = SOURCE_ORIGINS[c.src[src_buffer]]
    assert origin[0] == c.win[window]
    for _ in range(100):
        src_x = c.rng.randrange(8)
        src_y = c.rng.randrange(8)
        x = 8 * src_x + origin[1] + c.rng.randint(-1, 1)
        y = 8 * src_y + origin[2] + c.rng.randint(-1, 1)
        if not (3 <= x <= 67 and 3 <= y <= 67):
            continue
        desc = m.pack_descriptor(0, src_x, src_y, src_buffer, 0, window, 0, 16 * x + c.rng.randrange(16),
                                 16 * y + c.rng.randrange(16), ctx_h, ctx_v, 512, 0)
        results = [m.job_result(WINDOWS[c.win[window]], SOURCES[c.src[src_buffer]], desc,
                                regs["rate_h"], regs["rate_v"]) for regs in tables]
        if results[0] != results[1]:
            d = m.unpack_descriptor(desc)
            return (0, src_x, src_y, src_buffer, window, d["ref_x"], d["ref_y"], ctx_h, ctx_v, 512), tables
    raise ValueError(f"{c.name}: no job tells the two rate tables apart")


def case_ring():
    c = Case("ring", 51, 400000)
    c.junk = False
    c.phase(1, "every register reads 0 after power-up")
    read_all_zero(c)
    for address in UNMAPPED[::4]:
        c.read(address, 0)

    c.phase(2, "distinct values in every rate entry, all read back")
    values = c.rng.sample(range(1, 4096), 0x80)
    for address in range(0x80):
        data = values[address]
        if c.rng.random() < 0.25:
            data |= c.rng.randrange(1, 16) << 12
        c.write(address, data, gap=5)
    c.write(m.GATING_CONTROL, 0xA5, gap=5)
    for address in (0x81, 0x82) + UNMAPPED[::3]:
        c.write(address, c.rng.randrange(1, 1 << 16), gap=5)
    c.ring_wait()
    for address in range(0x80):
        c.read(address)
    c.read(m.GATING_CONTROL)
    c.read(m.STATUS, 0)
    c.read(m.RESULT_COUNT, 0)
    for address in UNMAPPED:
        c.read(address, 0)
    c.write(m.GATING_CONTROL, 0)
    c.ring_wait()

    c.phase(3, "jobs with the loaded rates")
    c.fill_ref(0, 4)
    c.fill_ref(1, 2)
    c.fill_src(0, 0)
    c.fill_src(1, 4)
    for k in range(8):
        c.random_job(size=(0, 1, 0, 2, 0, 1, 0, 0)[k], window=k % 2, src_buffer=k % 2,
                     ctx=(c.rng.randrange(16), c.rng.randrange(16)), lam=c.rng.randrange(1 << 16))
    c.quiet()

    c.phase(4, "rate writes while jobs run, to entries those jobs do not use")
    for k in range(6):
        c.random_job(size=1, window=k % 2, src_buffer=k % 2, ctx=(3, 7), lam=c.rng.randrange(4096))
    for kernel in range(3):
        c.write(m.rate_address("h", 10, kernel), c.rng.randrange(4096), gap=2)
        c.write(m.rate_address("v", 11, kernel), c.rng.randrange(4096), gap=2)
    c.write(m.GATING_CONTROL, 0xFF)
    c.ring_wait()
    for k in range(4):
        c.random_job(size=k % 2, window=k % 2, src_buffer=k % 2, ctx=(10, 11), lam=c.rng.randrange(4096))
    c.write(m.GATING_CONTROL, 0x55)
    c.ring_wait()
    for k in range(3):
        c.random_job(size=0, window=k % 2, src_buffer=k % 2, ctx=(10, 11), lam=c.rng.randrange(4096))
    c.quiet()
    c.read(m.GATING_CONTROL)
    c.write(m.GATING_CONTROL, 0)
    c.read(m.GATING_CONTROL)
    c.ring_wait()

    c.phase(5, "gating control set and cleared while jobs run")
    for k, size in enumerate((2, 1, 2, 1, 2, 1, 2, 1, 2)):
        c.random_job(size=size, window=k % 2, src_buffer=k % 2, ctx=(3, 7), lam=c.rng.randrange(4096))
    patterns = [0xFF, 0x00]
    patterns += [value for bit in range(8) for value in (1 << bit, 0x00)]
    patterns += [0xFF ^ (1 << bit) for bit in range(8)]
    patterns += [0xFF, 0x00]
    for value in patterns:
        c.write(m.GATING_CONTROL, value)
        c.read(m.GATING_CONTROL)
    c.quiet()

    c.phase(6, "back-to-back frames and frames while the crossing is busy")
    c.write(0x14, 0x0123, gap=12, exact="accepted")
    c.write(0x15, 0x0456, chain=True, exact="busy")
    c.write(0x15, 0x0456, gap=4)
    c.read(0x15)
    c.read(0x14)
    c.request(0x51, gap=12, exact="accepted")
    c.collect(0, chain=True, exact="busy")
    c.collect(m.register_read(c.regs, 0x51), gap=3)
    c.write(0x22, 0x0ABC, gap=12, exact="accepted")
    c.passing(3, m.RING_WRITE, 0x22, 0x0777)
    c.passing(9, m.RING_READ_REQUEST, 0x81, 0x1234, status=2)
    c.passing(0, m.RING_NONE, 0x22, 0x0999, status=2)
    c.passing(0, m.RING_NONE, 0x10, 0x5555, status=1)
    c.passing(1, m.RING_READ_COLLECT, 0x00, 0xFFFF, status=3)
    c.write(0x23, 0x0DEF, chain=True)
    c.read(0x22)
    c.read(0x23)
    for hops in range(1, 16):
        c.passing(hops, hops % 4, c.rng.randrange(256), c.rng.randrange(1 << 16), status=c.rng.randrange(4),
                  chain=hops > 1, gap=5)

    c.phase(7, "broken frames are dropped")
    broken = m.ring_frame(0, m.RING_WRITE, 0x30, 0x0F0F)
    c.frame(broken, broken, mask=0x00FFFF00, gap=12, nbytes=3)
    broken = m.ring_frame(0, m.RING_READ_REQUEST, 0x81, 0)
    c.frame(broken, broken, mask=0x0000FF00, gap=1, nbytes=2)
    c.write(0x31, 0x0321, gap=1)
    c.read(0x30)
    c.read(0x31)

    c.phase(8, "status, count and the registers that ignore writes")
    c.read(m.STATUS, status_word((FULL, FULL), (FULL, FULL)))
    c.read(m.RESULT_COUNT, 0, count=True)
    c.write(m.STATUS, 0xFFFF)
    c.write(m.RESULT_COUNT, 0x1234)
    c.write(0x90, 0x00AA)
    c.write(0x4B, 0x0FFF)
    c.ring_wait()
    c.read(m.STATUS, status_word((FULL, FULL), (FULL, FULL)))
    c.read(m.RESULT_COUNT, 0, count=True)
    c.read(0x90, 0)
    c.read(0x4B, 0)
    c.ring_wait()

    c.phase(9, "a rate write racing the selection cycle of a job")
    address = m.rate_address("h", 5, 0)
    params, (_, new_regs) = race_descriptor(c, 0, 0, 5, 9, address, 900, 100)
    c.write(address, 900)
    c.ring_wait(extra=5)
    c.job(*params)
    c.quiet()
    for offset in RACE_OFFSETS:
        c.job(*params, other_regs=new_regs)
        c.race(offset)
        c.write(address, 100, exact="accepted")
        c.ring_wait(extra=5)
        c.job(*params)
        c.quiet()
        c.write(address, 900)
        c.ring_wait(extra=5)
    c.race_check()

    c.phase(10, "both resets at their minimum lengths clear every register")
    c.write(m.GATING_CONTROL, 0x7E)
    c.ring_wait()
    c.quiet()
    c.reset(main=8, ring=4, hold=5)
    c.ring_wait()
    read_all_zero(c)
    c.end()
    return c


def case_fills():
    c = Case("fills", 61, 300000)
    c.gaps(ref=30, src=30, length=5)
    c.phase(1, "fills of one buffer while jobs read the other, gating by activity")
    c.fill_ref(0, 4)
    c.fill_src(0, 0)
    for k in range(4):
        c.random_job(size=(1, 0, 1, 0)[k], window=0, src_buffer=0, ctx=(0, 0))
    second_window = c.fill_ref(1, 5)
    second_source = c.fill_src(1, 1)
    for k in range(3):
        c.random_job(size=0, window=0, src_buffer=0, ctx=(0, 0))
    c.random_job(size=1, window=0, src_buffer=0, ctx=(0, 0), win_last=1, src_last=1)
    c.wait_beat(second_window, 40)
    c.wait_beat(second_source, 20)
    for k in range(5):
        c.random_job(size=(0, 1, 0, 0, 2)[k], window=1, src_buffer=1, ctx=(0, 0))
    c.fill_ref(0, 6)
    c.fill_src(0, 4)
    for k in range(4):
        c.random_job(size=k % 2, window=k % 2, src_buffer=(k + 1) % 2, ctx=(0, 0))
    c.quiet()

    c.phase(2, "a fill for a full window waits with ready low")
    held = c.fill_ref(1, 7, apply=False)
    c.wait(300)
    c.check_beats(held, 0)
    c.random_job(size=0, window=1, src_buffer=0, ctx=(0, 0), win_last=1)
    c.win[1] = 7
    c.random_job(size=0, window=1, src_buffer=0, ctx=(0, 0))
    c.quiet()
    c.read(m.STATUS, status_word((FULL, FULL), (FULL, FULL)))

    c.phase(3, "reference fill with an early last leaves the window empty")
    c.gaps(ref=10, src=10)
    c.random_job(size=0, window=0, src_buffer=0, ctx=(0, 0), win_last=1)
    c.fill_ref(0, 3, beats=200)
    c.win[0] = 3
    c.random_job(size=1, window=0, src_buffer=1, ctx=(0, 0), lam=0)
    c.wait_fills()
    c.wait(300)
    c.read(m.STATUS, status_word((EMPTY, FULL), (FULL, FULL), queued=1, ref_error=1))
    c.fill_ref(0, 3)
    c.quiet()

    c.phase(4, "source fill with a late last leaves the buffer empty")
    c.random_job(size=0, window=1, src_buffer=0, ctx=(0, 0), src_last=1)
    c.fill_src(0, 6, beats=262)
    c.src[0] = 7
    c.random_job(size=0, window=1, src_buffer=0, ctx=(0, 0))
    c.wait_fills()
    c.wait(300)
    c.read(m.STATUS, status_word((FULL, FULL), (EMPTY, FULL), queued=1, ref_error=1, src_error=1))
    c.fill_src(0, 7)
    c.quiet()

    c.phase(5, "early and late last on both streams at once")
    c.random_job(size=0, window=1, src_buffer=1, ctx=(0, 0), win_last=1, src_last=1)
    c.fill_ref(1, 0, beats=1)
    c.fill_src(1, 2, beats=300)
    c.fill_ref(1, 2)
    c.fill_src(1, 3)
    for k in range(3):
        c.random_job(size=0, window=1, src_buffer=1, ctx=(0, 0))
    c.quiet()
    c.read(m.STATUS, status_word((FULL, FULL), (FULL, FULL), ref_error=1, src_error=1))
    c.ring_wait()

    c.phase(6, "rst_n alone in the middle of both fills, then the stale rest of each fill")
    c.gaps()
    c.random_job(size=0, window=0, src_buffer=0, ctx=(0, 0), win_last=1, src_last=1)
    c.fill_ref(0, 5, beats=200, last=False)
    c.fill_src(0, 4, beats=128, last=False)
    c.wait_fills()
    c.quiet()
    c.reset(main=8)
    c.read(m.STATUS, 0)

    # a fetch unit that missed the reset goes on with the old beats
    c.fill_ref(0, 5, first=200)
    c.fill_src(0, 4, first=128)
    c.fill_ref(1, 6)
    c.fill_src(1, 2)
    c.win[0] = 0
    c.src[0] = 1
    c.random_job(size=0, window=0, src_buffer=1, ctx=(0, 0))
    c.random_job(size=0, window=1, src_buffer=0, ctx=(0, 0))
    c.wait_fills()
    c.wait(300)
    c.read(m.STATUS, status_word((EMPTY, FULL), (EMPTY, FULL), queued=2, ref_error=1, src_error=1))

    c.phase(7, "refills from beat 0 after the stale beats")
    c.fill_ref(0, 0)
    c.wait_results(c.results - 1)
    c.wait(100)
    c.read(m.STATUS, status_word((FULL, FULL), (EMPTY, FULL), queued=1, ref_error=1, src_error=1))
    c.fill_src(0, 1)
    for k in range(4):
        c.random_job(size=k % 2, window=0, src_buffer=0, ctx=(0, 0))
    c.quiet()
    c.read(m.STATUS, status_word((FULL, FULL), (FULL, FULL), ref_error=1, src_error=1))
    c.ring_wait()
    c.end()
    return c


def traffic(c, count, sizes=(0, 1), ctx=(0, 0)):
    for k in range(count):
        if c.rng.random() < 0.12:
            c.error_job(c.rng.randint(1, 3))
        else:
            c.random_job(size=c.rng.choice(sizes), ctx=ctx)


def case_resets():
    c = Case("resets", 71, 400000)
    c.gaps(job=30, ref=20, src=20, res=50, length=5)
    c.phase(1, "set up, rates in context 2 only")
    c.fill_ref(0, 4)
    c.fill_ref(1, 5)
    c.fill_src(0, 0)
    c.fill_src(1, 1)
    c.load_rates((2,), (2,))
    c.ring_wait()
    traffic(c, 4, ctx=(2, 2))
    c.quiet()

    c.phase(2, "rst_n in mid-traffic with valid held on every stream")
    traffic(c, 10)
    c.fill_ref(0, c.win[0])
    c.fill_src(0, c.src[0])
    for k in range(16):
        c.passing(1 + k % 15, c.rng.randrange(4), c.rng.randrange(256), c.rng.randrange(1 << 16),
                  chain=k > 0)
    c.wait_results(c.results - 8)
    c.wait(37)
    c.reset(main=12, refill=True, held=True)
    c.quiet()
    c.read(m.STATUS, status_word((FULL, FULL), (FULL, FULL)))
    c.read(m.RESULT_COUNT, 0, count=True)
    c.read(m.rate_address("h", 2, 1))
    c.read(m.GATING_CONTROL, 0)
    traffic(c, 4)
    c.quiet()

    c.phase(3, "rst_n in the middle of both fills, refilled from beat 0")
    c.job(1, 2, 2, 0, 0, 16 * 26 + 3, 16 * 20 + 9, 0, 0, 77, win_last=1, src_last=1)
    ref_refill = c.fill_ref(0, 2)
    src_refill = c.fill_src(0, 3)
    c.wait_beat(src_refill, 60)
    c.wait_beat(ref_refill, 90)
    c.reset(main=8, refill=True)
    traffic(c, 6)
    c.quiet()
    c.read(m.STATUS, status_word((FULL, FULL), (FULL, FULL)))

    c.phase(4, "ring_rst_n in mid-traffic with valid held on every stream")
    c.load_rates((6,), (6,))
    c.write(m.rate_address("h", 9, 0), 0x0AAA)
    c.ring_wait()
    traffic(c, 8, ctx=(6, 6))
    c.random_job(size=1, window=0, ctx=(6, 6), win_last=1)
    c.fill_ref(0, c.win[0])
    traffic(c, 2, ctx=(6, 6))
    for k in range(10):
        c.passing(1 + k, c.rng.randrange(4), c.rng.randrange(256), c.rng.randrange(1 << 16), chain=k > 0)
    c.ring_reset(ring=7, offset=2, hold=6)
    c.write(m.rate_address("v", 9, 1), 0x0BBB, exact="accepted")
    c.ring_wait()
    c.read(m.rate_address("h", 9, 0))
    c.read(m.rate_address("h", 6, 2))
    c.read(m.rate_address("v", 9, 1))
    c.quiet()
    c.read(m.RESULT_COUNT, 0, count=True)

    c.phase(5, "both resets at their minimum lengths from random states")
    for main, ring in ((8, 0), (0, 4), (8, 4), (8, 4), (0, 4), (8, 0)):
        c.gaps(job=c.rng.randrange(80), ref=c.rng.randrange(60), src=c.rng.randrange(60),
               res=c.rng.randrange(120), length=6)
        traffic(c, 8, sizes=(0, 0, 1), ctx=(6, 6) if not main else (0, 0))
        for k in range(8):
            c.passing(1 + c.rng.randrange(15), c.rng.randrange(4), c.rng.randrange(256), c.rng.randrange(1 << 16),
                      chain=k > 0)
        c.wait(c.rng.randrange(50, 2500))
        c.reset(main=main, ring=ring, hold=5, refill=bool(main))
        c.ring_wait()
        c.quiet()
        if main:
            c.read(m.STATUS, status_word((FULL, FULL), (FULL, FULL)))
        c.read(m.rate_address("h", 6, 0))
        c.read(m.RESULT_COUNT, 0, count=True)
    c.end()
    return c


def case_resets_ring():
    c = Case("resets_ring", 81, 300000)
    c.junk = False
    c.phase(1, "a reset in each cycle of a ring write")
    value = 0x0100
    for kind, (main, ring) in enumerate(((0, 4), (8, 0), (8, 4))):
        for offset in range(12):
            address = m.rate_address("h" if offset % 2 else "v", offset, kind)
            old = m.register_read(c.regs, address)
            value = (value + 0x0135) & 0x0FFF
            c.write(address, value, gap=10, exact="accepted", unchecked=ring > 0 and offset < 6)
            c.ring_reset(main=main, ring=ring, offset=offset, hold=5)
            c.ring_wait()
            if main:
                c.main_reset_tables()
            if main and not ring and offset <= 2:
                outcome = (value, None)
            elif main:
                outcome = (value, 0)
            else:
                outcome = (old, value)
            c.read(address, outcome[0], alt=outcome[1])
            if outcome[1] is None:
                m.apply_register_write(c.regs, address, value)
            else:
                c.unknown.add(address)
            if offset % 4 == 3:
                c.read(m.rate_address("v", 15, 2))
        c.write(m.rate_address("v", 15, 2), 0x0777)
    c.ring_wait()

    c.phase(2, "jobs after the ring resets use the tables written since")
    c.load_rates((1, 13), (2, 14))
    c.ring_wait()
    c.fill_ref(0, 1)
    c.fill_src(0, 2)
    c.random_job(size=0, window=0, src_buffer=0, ctx=(1, 2), lam=4000)
    c.random_job(size=0, window=0, src_buffer=0, ctx=(13, 14), lam=9000)
    c.quiet()
    c.end()
    return c


def write_images():
    lines = [HEADER]
    for image in WINDOWS:
        lines.extend(f"{beat:032x}" for beat in m.window_beats(image))
    (CASES / "windows.hex").write_text("\n".join(lines) + "\n")
    lines = [HEADER]
    for image in SOURCES:
        lines.extend(f"{beat:032x}" for beat in m.source_beats(image))
    (CASES / "sources.hex").write_text("\n".join(lines) + "\n")


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    write_images()
    for build in (case_workload, case_random, case_reuse, case_backpressure, case_ring, case_fills,
                  case_resets, case_resets_ring):
        case = build()
        case.write_file()
        print(f"{case.name}: {len(case.words)} words, {case.jobs} jobs")


if __name__ == "__main__":
    main()
