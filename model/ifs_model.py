from collections import deque

# AV1 Bitstream and Decoding Process Specification, section 7.11.3.4, Subpel_Filters 0 to 2
SUBPEL_FILTERS = [
    [
        [0, 0, 0, 128, 0, 0, 0, 0],
        [0, 2, -6, 126, 8, -2, 0, 0],
        [0, 2, -10, 122, 18, -4, 0, 0],
        [0, 2, -12, 116, 28, -8, 2, 0],
        [0, 2, -14, 110, 38, -10, 2, 0],
        [0, 2, -14, 102, 48, -12, 2, 0],
        [0, 2, -16, 94, 58, -12, 2, 0],
        [0, 2, -14, 84, 66, -12, 2, 0],
        [0, 2, -14, 76, 76, -14, 2, 0],
        [0, 2, -12, 66, 84, -14, 2, 0],
        [0, 2, -12, 58, 94, -16, 2, 0],
        [0, 2, -12, 48, 102, -14, 2, 0],
        [0, 2, -10, 38, 110, -14, 2, 0],
        [0, 2, -8, 28, 116, -12, 2, 0],
        [0, 0, -4, 18, 122, -10, 2, 0],
        [0, 0, -2, 8, 126, -6, 2, 0],
    ],
    [
        [0, 0, 0, 128, 0, 0, 0, 0],
        [0, 2, 28, 62, 34, 2, 0, 0],
        [0, 0, 26, 62, 36, 4, 0, 0],
        [0, 0, 22, 62, 40, 4, 0, 0],
        [0, 0, 20, 60, 42, 6, 0, 0],
        [0, 0, 18, 58, 44, 8, 0, 0],
        [0, 0, 16, 56, 46, 10, 0, 0],
        [0, -2, 16, 54, 48, 12, 0, 0],
        [0, -2, 14, 52, 52, 14, -2, 0],
        [0, 0, 12, 48, 54, 16, -2, 0],
        [0, 0, 10, 46, 56, 16, 0, 0],
        [0, 0, 8, 44, 58, 18, 0, 0],
        [0, 0, 6, 42, 60, 20, 0, 0],
        [0, 0, 4, 40, 62, 22, 0, 0],
        [0, 0, 4, 36, 62, 26, 0, 0],
        [0, 0, 2, 34, 62, 28, 2, 0],
    ],
    [
        [0, 0, 0, 128, 0, 0, 0, 0],
        [-2, 2, -6, 126, 8, -2, 2, 0],
        [-2, 6, -12, 124, 16, -6, 4, -2],
        [-2, 8, -18, 120, 26, -10, 6, -2],
        [-4, 10, -22, 116, 38, -14, 6, -2],
        [-4, 10, -22, 108, 48, -18, 8, -2],
        [-4, 10, -24, 100, 60, -20, 8, -2],
        [-4, 10, -24, 90, 70, -22, 10, -2],
        [-4, 12, -24, 80, 80, -24, 12, -4],
        [-2, 10, -22, 70, 90, -24, 10, -4],
        [-2, 8, -20, 60, 100, -24, 10, -4],
        [-2, 8, -18, 48, 108, -22, 10, -4],
        [-2, 6, -14, 38, 116, -22, 10, -4],
        [-2, 6, -10, 26, 120, -18, 8, -2],
        [-2, 4, -6, 16, 124, -12, 6, -2],
        [0, 2, -2, 8, 126, -6, 2, -2],
    ],
]

KERNELS = ("regular", "smooth", "sharp")
PAIRS = 9

WINDOW_SIZE = 80
SOURCE_SIZE = 64
WINDOW_BEATS = 400
SOURCE_BEATS = 256
BEAT_PIXELS = 16

INTER_ROUND0 = 3
INTER_ROUND1 = 11

# the 2^14 term puts an offset of 2^11 on every intermediate sample
HORIZONTAL_ADD = (1 << 14) + (1 << (INTER_ROUND0 - 1))
VERTICAL_ADD = (1 << (INTER_ROUND1 - 1)) - (1 << 18)

DESCRIPTOR_FIELDS = (
    ("size", 0, 2),
    ("src_x", 2, 3),
    ("src_y", 5, 3),
    ("src_buffer", 8, 1),
    ("src_last", 9, 1),
    ("window", 10, 1),
    ("win_last", 11, 1),
    ("ref_x", 12, 11),
    ("ref_y", 23, 11),
    ("ctx_h", 34, 4),
    ("ctx_v", 38, 4),
    ("lam", 42, 16),
    ("tag", 58, 8),
)

RESULT_FIELDS = (
    ("pair", 0, 4),
    ("error", 4, 3),
    ("cost", 7, 25),
    ("satd", 32, 24),
    ("tag", 56, 8),
)

ERROR_NONE = 0
ERROR_SIZE = 1
ERROR_SOURCE = 2
ERROR_WINDOW = 3


def _pack(layout, values):
    word = 0
    for name, low, width in layout:
        value = values[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << low
    return word


def _unpack(layout, word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in layout}


# descriptors and results

def pack_descriptor(size, src_x, src_y, src_buffer, src_last, window, win_last,
                    ref_x, ref_y, ctx_h, ctx_v, lam, tag):
    return _pack(DESCRIPTOR_FIELDS, locals())


def unpack_descriptor(word):
    return _unpack(DESCRIPTOR_FIELDS, word)


def pack_result(pair, error, cost, satd, tag):
    return _pack(RESULT_FIELDS, locals())


def unpack_result(word):
    return _unpack(RESULT_FIELDS, word)


def _fields(desc):
    if isinstance(desc, int):
        return unpack_descriptor(desc)
    return desc


def block_size(desc):
    size = _fields(desc)["size"]
    if size == 3:
        raise ValueError("size 3 is an error job")
    return 8 << size


def job_error(desc):
    d = _fields(desc)
    if d["size"] == 3:
        return ERROR_SIZE
    n = 8 << d["size"]
    if 8 * d["src_x"] + n > SOURCE_SIZE or 8 * d["src_y"] + n > SOURCE_SIZE:
        return ERROR_SOURCE
    x = d["ref_x"] >> 4
    y = d["ref_y"] >> 4
    if x < 3 or y < 3 or x + n + 3 > WINDOW_SIZE - 1 or y + n + 3 > WINDOW_SIZE - 1:
        return ERROR_WINDOW
    return ERROR_NONE


def _window_geometry(desc):
    d = _fields(desc)
    n = block_size(d)
    x = d["ref_x"] >> 4
    y = d["ref_y"] >> 4
    if x < 3 or y < 3 or x + n + 3 > WINDOW_SIZE - 1 or y + n + 3 > WINDOW_SIZE - 1:
        raise ValueError("block reads outside the window")
    return n, x, y, d["ref_x"] & 15, d["ref_y"] & 15


def _source_origin(desc):
    d = _fields(desc)
    n = block_size(d)
    if 8 * d["src_x"] + n > SOURCE_SIZE or 8 * d["src_y"] + n > SOURCE_SIZE:
        raise ValueError("block lies outside the source superblock")
    return n, 8 * d["src_x"], 8 * d["src_y"]


# filters

def intermediate(window, desc, h):
    n, x, y, fx, _ = _window_geometry(desc)
    c0, c1, c2, c3, c4, c5, c6, c7 = SUBPEL_FILTERS[h][fx]
    rows = []
    for r in range(n + 7):
        seg = window[y - 3 + r][x - 3:x + n + 4]
        rows.append([
            (c0 * p0 + c1 * p1 + c2 * p2 + c3 * p3 + c4 * p4 + c5 * p5 + c6 * p6 + c7 * p7
             + HORIZONTAL_ADD) >> INTER_ROUND0
            for p0, p1, p2, p3, p4, p5, p6, p7 in zip(
                seg, seg[1:], seg[2:], seg[3:], seg[4:], seg[5:], seg[6:], seg[7:])
        ])
    return rows


def vertical_sums(rows, desc, v):
    n, _, _, _, fy = _window_geometry(desc)
    c0, c1, c2, c3, c4, c5, c6, c7 = SUBPEL_FILTERS[v][fy]
    return [
        [c0 * a0 + c1 * a1 + c2 * a2 + c3 * a3 + c4 * a4 + c5 * a5 + c6 * a6 + c7 * a7
         + VERTICAL_ADD
         for a0, a1, a2, a3, a4, a5, a6, a7 in zip(*rows[y:y + 8])]
        for y in range(n)
    ]


def vertical(rows, desc, v):
    return [[min(max(a >> INTER_ROUND1, 0), 255) for a in line]
            for line in vertical_sums(rows, desc, v)]


def predict(window, desc, h, v):
    return vertical(intermediate(window, desc, h), desc, v)


def predictions(window, desc):
    rows = [intermediate(window, desc, h) for h in range(3)]
    return [vertical(rows[p % 3], desc, p // 3) for p in range(PAIRS)]


# residual and satd

def residual(source, desc, pred):
    n, sx, sy = _source_origin(desc)
    return [[s - p for s, p in zip(source[sy + r][sx:sx + n], pred[r])] for r in range(n)]


def _hadamard_rows(block):
    out = []
    for a, b, c, d in block:
        s = a + b
        t = a - b
        u = c + d
        w = c - d
        out.append((s + u, t + w, s - u, t - w))
    return out


def hadamard_abs(block):
    rows = _hadamard_rows(block)
    return sum(abs(value) for value in
               (x for column in _hadamard_rows(list(zip(*rows))) for x in column))


def satd(source, desc, pred):
    diff = residual(source, desc, pred)
    n = len(diff)
    total = 0
    for by in range(0, n, 4):
        band = diff[by:by + 4]
        for bx in range(0, n, 4):
            total += hadamard_abs([line[bx:bx + 4] for line in band])
    return total


def job_totals(window, source, desc):
    return [satd(source, desc, pred) for pred in predictions(window, desc)]


# decision

def _check_rates(table, name):
    if len(table) != 16 or any(len(row) != 3 for row in table):
        raise ValueError(f"{name} must be 16 x 3")
    for row in table:
        for rate in row:
            if not 0 <= rate < 4096:
                raise ValueError(f"{name} entry {rate} is not 12 bits")


def costs(desc, totals, rate_h, rate_v):
    d = _fields(desc)
    _check_rates(rate_h, "rate_h")
    _check_rates(rate_v, "rate_v")
    lam = d["lam"]
    row_h = rate_h[d["ctx_h"]]
    row_v = rate_v[d["ctx_v"]]
    return [totals[p] + ((lam * (row_h[p % 3] + row_v[p // 3]) + 256) >> 9) for p in range(PAIRS)]


def decide(desc, totals, rate_h, rate_v):
    cost = costs(desc, totals, rate_h, rate_v)
    pair = min(range(PAIRS), key=lambda p: (cost[p], p))
    return pair, cost[pair], totals[pair]


def job_result(window, source, desc, rate_h, rate_v):
    d = _fields(desc)
    code = job_error(d)
    if code:
        return pack_result(0, code, 0, 0, d["tag"])
    pair, cost, total = decide(d, job_totals(window, source, d), rate_h, rate_v)
    return pack_result(pair, 0, cost, total, d["tag"])


# fill beats

def _to_beats(image, size):
    if len(image) != size or any(len(row) != size for row in image):
        raise ValueError(f"image must be {size} x {size}")
    return [int.from_bytes(bytes(row[k:k + BEAT_PIXELS]), "little")
            for row in image for k in range(0, size, BEAT_PIXELS)]


def _from_beats(beats, size):
    per_row = size // BEAT_PIXELS
    if len(beats) != size * per_row:
        raise ValueError(f"expected {size * per_row} beats")
    image = []
    for r in range(size):
        row = []
        for beat in beats[r * per_row:(r + 1) * per_row]:
            row.extend(beat.to_bytes(BEAT_PIXELS, "little"))
        image.append(row)
    return image


def window_beats(window):
    return _to_beats(window, WINDOW_SIZE)


def source_beats(source):
    return _to_beats(source, SOURCE_SIZE)


def beats_to_window(beats):
    return _from_beats(beats, WINDOW_SIZE)


def beats_to_source(beats):
    return _from_beats(beats, SOURCE_SIZE)


# register ring

RING_WRITE = 0
RING_READ_REQUEST = 1
RING_READ_COLLECT = 2
RING_NONE = 3

RING_ACCEPTED = 1
RING_BUSY = 2


def ring_frame(hops, command, address, data, status=0):
    for name, value, limit in (("hops", hops, 16), ("command", command, 4),
                               ("status", status, 4), ("address", address, 256),
                               ("data", data, 1 << 16)):
        if not 0 <= value < limit:
            raise ValueError(f"{name} = {value} out of range")
    return [(hops << 4) | (command << 2) | status, address, data & 0xFF, data >> 8]


def parse_frame(frame):
    frame = list(frame)
    if len(frame) != 4 or any(not 0 <= byte < 256 for byte in frame):
        raise ValueError("a frame is four bytes")
    return {
        "hops": frame[0] >> 4,
        "command": (frame[0] >> 2) & 3,
        "status": frame[0] & 3,
        "address": frame[1],
        "data": frame[2] | (frame[3] << 8),
    }


def node_pass(frame, busy=False, read_value=0):
    """One node's handling of a whole frame: busy means its crossing is taken, read_value is
    the last completed read."""
    f = parse_frame(frame)
    status = f["status"]
    data = f["data"]
    if f["hops"] == 0 and f["command"] != RING_NONE:
        status = RING_BUSY if busy else RING_ACCEPTED
        if f["command"] == RING_READ_COLLECT and not busy:
            data = read_value
    return ring_frame((f["hops"] - 1) & 15, f["command"], f["address"], data, status)


# register map

GATING_CONTROL = 0x80
STATUS = 0x81
RESULT_COUNT = 0x82


def rate_address(direction, ctx, kernel):
    if direction in ("h", 0):
        base = 0x00
    elif direction in ("v", 1):
        base = 0x40
    else:
        raise ValueError("direction is 'h' or 'v'")
    if not 0 <= ctx < 16 or not 0 <= kernel < 4:
        raise ValueError("context 0 to 15, kernel 0 to 3")
    return base | (ctx << 2) | kernel


def register_state():
    return {
        "rate_h": [[0, 0, 0] for _ in range(16)],
        "rate_v": [[0, 0, 0] for _ in range(16)],
        "gating_control": 0,
    }


def apply_register_write(state, address, data):
    if not 0 <= address < 256 or not 0 <= data < (1 << 16):
        raise ValueError("address is 8 bits and data 16 bits")
    if address < 0x80:
        kernel = address & 3
        if kernel != 3:
            table = state["rate_h"] if address < 0x40 else state["rate_v"]
            table[(address >> 2) & 15][kernel] = data & 0xFFF
    elif address == GATING_CONTROL:
        state["gating_control"] = data & 0xFF
    return state


def register_read(state, address):
    if address < 0x80:
        kernel = address & 3
        if kernel == 3:
            return 0
        table = state["rate_h"] if address < 0x40 else state["rate_v"]
        return table[(address >> 2) & 15][kernel]
    if address == GATING_CONTROL:
        return state["gating_control"]
    if address == STATUS:
        return state.get("status", 0) & 0xFFFF
    if address == RESULT_COUNT:
        return state.get("result_count", 0) & 0xFFFF
    return 0


# buffer protocol

EMPTY = "empty"
FILLING = "filling"
FULL = "full"
RETIRING = "retiring"
STATE_CODES = {EMPTY: 0, FILLING: 1, FULL: 2, RETIRING: 3}

FILL_BEATS = {"ref": WINDOW_BEATS, "src": SOURCE_BEATS}


class ProtocolError(Exception):
    pass


class _Job:
    def __init__(self, desc):
        self.desc = desc
        self.front_done = False


class BufferProtocol:
    """Acceptance order of fills and jobs on the two windows ('ref') and the two source
    buffers ('src'). Result slots are not modelled, so the caller holds a job back while
    both are taken."""

    def __init__(self):
        self.reset()

    def reset(self):
        self._states = {"ref": [EMPTY, EMPTY], "src": [EMPTY, EMPTY]}
        self._fill = {"ref": None, "src": None}
        self._fill_error = {"ref": False, "src": False}
        self._front = None
        self._back = deque()
        self._waiting = None

    # state queries

    def state(self, stream, index):
        self._check_stream(stream)
        return self._states[stream][index]

    def window_state(self, window):
        return self._states["ref"][window]

    def source_state(self, buffer):
        return self._states["src"][buffer]

    def fill_error(self, stream):
        self._check_stream(stream)
        return self._fill_error[stream]

    def fill_progress(self, stream):
        """(buffer, beats accepted) of the fill in progress, or None."""
        self._check_stream(stream)
        fill = self._fill[stream]
        return None if fill is None else tuple(fill)

    def front_job(self):
        return None if self._front is None else self._front.desc

    def back_jobs(self):
        return [job.desc for job in self._back]

    def status(self):
        """Status register bits 7:0, 13 and 14; the other bits depend on cycles."""
        value = 0
        for shift, (stream, index) in enumerate((("ref", 0), ("ref", 1), ("src", 0), ("src", 1))):
            value |= STATE_CODES[self._states[stream][index]] << (2 * shift)
        value |= int(self._fill_error["ref"]) << 13
        value |= int(self._fill_error["src"]) << 14
        return value

    # fills

    @staticmethod
    def _check_stream(stream):
        if stream not in FILL_BEATS:
            raise ProtocolError(f"unknown stream {stream!r}")

    def fill_beat(self, stream, select, last):
        """Offers one beat and returns whether it is accepted. A first beat whose buffer is not
        empty is refused and must be offered again."""
        self._check_stream(stream)
        if select not in (0, 1):
            raise ProtocolError("select is 0 or 1")
        states = self._states[stream]
        fill = self._fill[stream]
        if fill is None:
            if states[select] != EMPTY:
                return False
            states[select] = FILLING
            fill = [select, 0]
            self._fill[stream] = fill
        fill[1] += 1
        if last:
            if fill[1] == FILL_BEATS[stream]:
                states[fill[0]] = FULL
            else:
                states[fill[0]] = EMPTY
                self._fill_error[stream] = True
            self._fill[stream] = None
        return True

    # jobs

    def job_start(self, desc):
        """Returns whether the job at the head of the queue may start, and starts it if so. A
        refused job must be offered again before any later job."""
        d = dict(_fields(desc))
        if self._waiting is not None and d != self._waiting:
            raise ProtocolError("jobs start in order")
        if job_error(d):
            self._waiting = None
            return True
        if (self._front is not None
                or self._states["ref"][d["window"]] != FULL
                or self._states["src"][d["src_buffer"]] != FULL):
            self._waiting = d
            return False
        self._waiting = None
        if d["win_last"]:
            self._states["ref"][d["window"]] = RETIRING
        if d["src_last"]:
            self._states["src"][d["src_buffer"]] = RETIRING
        job = _Job(d)
        self._front = job
        self._back.append(job)
        return True

    def front_done(self, desc):
        """The job has read its last row segment."""
        d = _fields(desc)
        if self._front is None or self._front.desc != d:
            raise ProtocolError("front_done for a job that is not in the front end")
        if d["win_last"]:
            self._states["ref"][d["window"]] = EMPTY
        self._front.front_done = True
        self._front = None

    def back_done(self, desc):
        """The job has read its last source row."""
        d = _fields(desc)
        if not self._back or self._back[0].desc != d:
            raise ProtocolError("back_done out of order or for a job that has not started")
        if not self._back[0].front_done:
            raise ProtocolError("back_done before the front end of the job is done")
        if d["src_last"]:
            self._states["src"][d["src_buffer"]] = EMPTY
        self._back.popleft()
