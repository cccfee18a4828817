import random
import sys
import time
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import ifs_model as m  # noqa: E402


def flat(size, value):
    return [[value] * size for _ in range(size)]


def desc(size=0, src_x=0, src_y=0, src_buffer=0, src_last=0, window=0, win_last=0,
         ref_x=20 << 4, ref_y=20 << 4, ctx_h=0, ctx_v=0, lam=0, tag=0):
    return m.unpack_descriptor(m.pack_descriptor(size, src_x, src_y, src_buffer, src_last,
                                                 window, win_last, ref_x, ref_y, ctx_h, ctx_v,
                                                 lam, tag))


def zero_rates():
    return [[0, 0, 0] for _ in range(16)]


# coefficient table

def test_table_shape_and_row_sums():
    assert len(m.SUBPEL_FILTERS) == 3
    for kernel in m.SUBPEL_FILTERS:
        assert len(kernel) == 16
        for row in kernel:
            assert len(row) == 8
            assert sum(row) == 128


def test_phase_0_is_the_copy_filter():
    for k in range(3):
        assert m.SUBPEL_FILTERS[k][0] == [0, 0, 0, 128, 0, 0, 0, 0]


def test_typed_rows():
    assert m.SUBPEL_FILTERS[0][8] == [0, 2, -14, 76, 76, -14, 2, 0]
    assert m.SUBPEL_FILTERS[1][8] == [0, -2, 14, 52, 52, 14, -2, 0]
    assert m.SUBPEL_FILTERS[2][8] == [-4, 12, -24, 80, 80, -24, 12, -4]
    assert m.SUBPEL_FILTERS[0][4] == [0, 2, -14, 110, 38, -10, 2, 0]
    assert m.SUBPEL_FILTERS[1][4] == [0, 0, 20, 60, 42, 6, 0, 0]
    assert m.SUBPEL_FILTERS[2][4] == [-4, 10, -22, 116, 38, -14, 6, -2]
    assert m.SUBPEL_FILTERS[0][1] == [0, 2, -6, 126, 8, -2, 0, 0]
    assert m.SUBPEL_FILTERS[1][1] == [0, 2, 28, 62, 34, 2, 0, 0]
    assert m.SUBPEL_FILTERS[2][1] == [-2, 2, -6, 126, 8, -2, 2, 0]


@pytest.mark.parametrize("phase, rows", [
    (2, ([0, 2, -10, 122, 18, -4, 0, 0], [0, 0, 26, 62, 36, 4, 0, 0],
         [-2, 6, -12, 124, 16, -6, 4, -2])),
    (3, ([0, 2, -12, 116, 28, -8, 2, 0], [0, 0, 22, 62, 40, 4, 0, 0],
         [-2, 8, -18, 120, 26, -10, 6, -2])),
    (5, ([0, 2, -14, 102, 48, -12, 2, 0], [0, 0, 18, 58, 44, 8, 0, 0],
         [-4, 10, -22, 108, 48, -18, 8, -2])),
    (6, ([0, 2, -16, 94, 58, -12, 2, 0], [0, 0, 16, 56, 46, 10, 0, 0],
         [-4, 10, -24, 100, 60, -20, 8, -2])),
    (7, ([0, 2, -14, 84, 66, -12, 2, 0], [0, -2, 16, 54, 48, 12, 0, 0],
         [-4, 10, -24, 90, 70, -22, 10, -2])),
])
def test_typed_rows_below_the_half_phase(phase, rows):
    for k in range(3):
        assert m.SUBPEL_FILTERS[k][phase] == rows[k]


def test_table_is_mirror_symmetric():
    for k in range(3):
        for f in range(1, 16):
            assert m.SUBPEL_FILTERS[k][16 - f] == m.SUBPEL_FILTERS[k][f][::-1], (k, f)


# prediction

def test_flat_window_predicts_flat_at_every_phase_and_kernel():
    window = flat(80, 100)
    for fx in range(16):
        for fy in (fx, (7 * fx + 3) % 16):
            d = desc(ref_x=(30 << 4) | fx, ref_y=(25 << 4) | fy)
            for h in range(3):
                rows = m.intermediate(window, d, h)
                assert rows == [[3648] * 8 for _ in range(15)]
                for v in range(3):
                    assert m.vertical(rows, d, v) == flat(8, 100), (fx, fy, h, v)


def test_flat_window_at_every_size():
    window = flat(80, 37)
    for size, n in ((0, 8), (1, 16), (2, 32)):
        d = desc(size=size, ref_x=(10 << 4) | 5, ref_y=(12 << 4) | 11)
        assert m.predict(window, d, 2, 1) == flat(n, 37)


def horizontal_impulse(fx, low, high):
    window = flat(80, low)
    window[30][24] = high
    return window, desc(ref_x=(20 << 4) | fx, ref_y=30 << 4)


@pytest.mark.parametrize("h, expected", [
    (0, [100, 102, 86, 176, 176, 86, 102, 100]),
    (1, [100, 98, 114, 152, 152, 114, 98, 100]),
    (2, [96, 112, 76, 180, 180, 76, 112, 96]),
])
def test_horizontal_impulse_at_phase_8(h, expected):
    window, d = horizontal_impulse(8, 100, 228)
    for v in range(3):
        pred = m.predict(window, d, h, v)
        assert pred[0] == expected
        assert pred[1:] == [[100] * 8 for _ in range(7)]


def test_horizontal_impulse_rounding():
    window, d = horizontal_impulse(8, 0, 255)
    rows = m.intermediate(window, d, 0)
    assert rows[3] == [2048, 2112, 1602, 4471, 4471, 1602, 2112, 2048]
    assert rows[2] == [2048] * 8
    assert m.predict(window, d, 0, 0)[0] == [0, 4, 0, 151, 151, 0, 4, 0]


def test_horizontal_impulse_asymmetric_phase():
    window, d = horizontal_impulse(1, 100, 228)
    assert m.predict(window, d, 0, 2)[0] == [100, 100, 98, 108, 226, 94, 102, 100]


def test_vertical_impulse_asymmetric_phase():
    window = flat(80, 100)
    window[44][20] = 228
    d = desc(ref_x=20 << 4, ref_y=(40 << 4) | 3)
    pred = m.predict(window, d, 1, 2)
    assert [row[0] for row in pred] == [98, 106, 90, 126, 220, 82, 108, 98]
    assert all(row[1:] == [100] * 7 for row in pred)


def test_two_dimensional_impulse_rounding():
    window = flat(80, 100)
    window[44][24] = 228
    d = desc(ref_x=(20 << 4) | 8, ref_y=(40 << 4) | 8)
    assert m.predict(window, d, 0, 0) == [
        [100, 100, 100, 100, 100, 100, 100, 100],
        [100, 100, 100, 101, 101, 100, 100, 100],
        [100, 100, 102, 92, 92, 102, 100, 100],
        [100, 101, 92, 145, 145, 92, 101, 100],
        [100, 101, 92, 145, 145, 92, 101, 100],
        [100, 100, 102, 92, 92, 102, 100, 100],
        [100, 100, 100, 101, 101, 100, 100, 100],
        [100, 100, 100, 100, 100, 100, 100, 100],
    ]


def test_intermediate_extremes():
    window = flat(80, 0)
    for t, pixel in enumerate([0, 255, 0, 255, 255, 0, 255, 0]):
        window[17][17 + t] = pixel
    d = desc(ref_x=(20 << 4) | 8, ref_y=20 << 4)
    assert m.intermediate(window, d, 2)[0][0] == 7913
    inverted = [[255 - p for p in row] for row in window]
    assert m.intermediate(inverted, d, 2)[0][0] == 263


def round2(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def direct_prediction(window, x, y, fx, fy, h, v, n):
    ch = m.SUBPEL_FILTERS[h][fx]
    cv = m.SUBPEL_FILTERS[v][fy]
    rows = [[round2(sum(ch[t] * window[y - 3 + r][x - 3 + c + t] for t in range(8)), 3)
             for c in range(n)] for r in range(n + 7)]
    return [[min(255, max(0, round2(sum(cv[t] * rows[r + t][c] for t in range(8)), 11)))
             for c in range(n)] for r in range(n)]


def test_prediction_matches_round2_form_on_random_windows():
    rng = random.Random(7)
    for trial in range(24):
        window = [[rng.choice((0, 255, rng.randrange(256))) for _ in range(80)] for _ in range(80)]
        size = trial % 3
        n = 8 << size
        x = rng.randrange(3, 80 - n - 4)
        y = rng.randrange(3, 80 - n - 4)
        fx = rng.randrange(16)
        fy = rng.randrange(16)
        d = desc(size=size, ref_x=(x << 4) | fx, ref_y=(y << 4) | fy)
        h = trial % 3
        v = (trial // 3) % 3
        assert m.predict(window, d, h, v) == direct_prediction(window, x, y, fx, fy, h, v, n)


# satd

def block_with(n, cells, base=100):
    source = flat(64, 0)
    for r in range(64):
        for c in range(64):
            source[r][c] = (r * 7 + c * 3) & 0xFF
    for r in range(n):
        for c in range(n):
            source[40 + r][24 + c] = base
    for (r, c), value in cells.items():
        source[40 + r][24 + c] = value
    return source


def test_satd_constant_residual():
    d = desc(src_x=3, src_y=5)
    assert m.satd(block_with(8, {}, 95), d, flat(8, 100)) == 4 * 16 * 5
    assert m.satd(block_with(8, {}, 103), d, flat(8, 100)) == 4 * 16 * 3
    d16 = desc(size=1, src_x=3, src_y=2)
    source = flat(64, 110)
    assert m.satd(source, d16, flat(16, 100)) == 16 * 16 * 10


def test_satd_single_pixel():
    d = desc(src_x=3, src_y=5)
    assert m.satd(block_with(8, {(5, 6): 93}), d, flat(8, 100)) == 16 * 7


def test_satd_ramp_row():
    d = desc(src_x=3, src_y=5)
    source = block_with(8, {(0, 0): 101, (0, 1): 102, (0, 2): 103, (0, 3): 104})
    assert m.satd(source, d, flat(8, 100)) == 64


def test_satd_kernel_difference_row():
    d = desc(src_x=3, src_y=5)
    source = block_with(8, {(0, c): 100 + value for c, value in
                            enumerate([-4, 10, -10, 4, 4, -10, 10, -4])})
    assert m.satd(source, d, flat(8, 100)) == 320


def test_satd_butterfly_matches_matrix_form():
    hadamard = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]
    rng = random.Random(3)
    for _ in range(200):
        block = [[rng.randrange(-255, 256) for _ in range(4)] for _ in range(4)]
        left = [[sum(hadamard[i][k] * block[k][j] for k in range(4)) for j in range(4)]
                for i in range(4)]
        both = [[sum(left[i][k] * hadamard[k][j] for k in range(4)) for j in range(4)]
                for i in range(4)]
        assert m.hadamard_abs(block) == sum(abs(x) for row in both for x in row)


# costs and decision

def test_cost_rounding():
    rate_h = zero_rates()
    rate_v = zero_rates()
    rate_h[5] = [100, 57, 1]
    rate_v[9] = [200, 0, 255]
    totals = [10, 20, 30, 40, 50, 60, 70, 80, 90]
    rates = [300, 257, 201, 100, 57, 1, 355, 312, 256]
    d = desc(ctx_h=5, ctx_v=9, lam=512)
    assert m.costs(d, totals, rate_h, rate_v) == [t + r for t, r in zip(totals, rates)]
    d = desc(ctx_h=5, ctx_v=9, lam=511)
    assert m.costs(d, totals, rate_h, rate_v) == [309, 276, 231, 140, 107, 61, 424, 391, 346]
    d = desc(ctx_h=5, ctx_v=9, lam=1)
    assert m.costs(d, totals, rate_h, rate_v) == [11, 21, 30, 40, 50, 60, 71, 81, 91]


def test_cost_largest_values():
    rate = [[4095, 4095, 4095] for _ in range(16)]
    d = desc(lam=0xFFFF)
    assert m.costs(d, [0] * 9, rate, rate) == [1048304] * 9


def test_rates_must_be_12_bits():
    rate = zero_rates()
    rate[0][0] = 4096
    with pytest.raises(ValueError):
        m.costs(desc(), [0] * 9, rate, zero_rates())


def test_ties_go_to_the_lower_pair():
    d = desc(lam=512)
    assert m.decide(d, [500] * 9, zero_rates(), zero_rates()) == (0, 500, 500)
    assert m.decide(d, [9, 8, 7, 6, 3, 5, 4, 3, 9], zero_rates(), zero_rates()) == (4, 3, 3)
    rate_v = zero_rates()
    rate_v[0] = [50, 0, 0]
    totals = [400, 400, 100, 400, 400, 150, 400, 400, 300]
    assert m.decide(d, totals, zero_rates(), rate_v) == (2, 150, 100)


def kernel_case():
    window = flat(80, 100)
    window[30][24] = 228
    source = flat(64, 100)
    source[8][16:24] = [96, 112, 76, 180, 180, 76, 112, 96]
    d = desc(src_x=2, src_y=1, window=1, ref_x=(20 << 4) | 8, ref_y=30 << 4,
             ctx_h=3, ctx_v=12, lam=512, tag=0x5A)
    rate_h = [[4095, 4095, 4095] for _ in range(16)]
    rate_v = [[4095, 4095, 4095] for _ in range(16)]
    rate_h[3] = [0, 0, 400]
    rate_v[12] = [50, 0, 0]
    return window, source, d, rate_h, rate_v


def test_job_totals_and_result():
    window, source, d, rate_h, rate_v = kernel_case()
    totals = m.job_totals(window, source, d)
    assert totals == [320, 1216, 0, 320, 1216, 0, 320, 1216, 0]
    assert m.costs(d, totals, rate_h, rate_v) == [370, 1266, 450, 320, 1216, 400, 320, 1216, 400]
    word = m.job_result(window, source, d, rate_h, rate_v)
    assert word == 0x5A000140_0000A003
    assert m.unpack_result(word) == {"pair": 3, "error": 0, "cost": 320, "satd": 320, "tag": 0x5A}


def test_job_result_accepts_descriptor_word():
    window, source, d, rate_h, rate_v = kernel_case()
    word = m.pack_descriptor(**d)
    assert m.job_result(window, source, word, rate_h, rate_v) == 0x5A000140_0000A003


def test_job_32x32_all_pairs_is_fast():
    rng = random.Random(11)
    window = [[rng.randrange(256) for _ in range(80)] for _ in range(80)]
    source = [[rng.randrange(256) for _ in range(64)] for _ in range(64)]
    d = desc(size=2, src_x=4, src_y=4, ref_x=(20 << 4) | 7, ref_y=(30 << 4) | 13, lam=900)
    start = time.perf_counter()
    word = m.job_result(window, source, d, zero_rates(), zero_rates())
    elapsed = time.perf_counter() - start
    assert elapsed < 0.5
    assert m.unpack_result(word)["satd"] > 0


# error jobs

@pytest.mark.parametrize("fields, code", [
    ({"size": 3}, 1),
    ({"size": 3, "src_x": 7, "ref_x": 0}, 1),
    ({"size": 1, "src_x": 7}, 2),
    ({"size": 1, "src_x": 6}, 0),
    ({"size": 2, "src_y": 5}, 2),
    ({"size": 2, "src_y": 4}, 0),
    ({"size": 0, "src_x": 7, "src_y": 7}, 0),
    ({"size": 1, "src_x": 7, "ref_x": 0}, 2),
    ({"ref_x": 2 << 4 | 15}, 3),
    ({"ref_x": 3 << 4}, 0),
    ({"ref_y": 2 << 4}, 3),
    ({"ref_y": 3 << 4}, 0),
    ({"ref_x": 68 << 4 | 15}, 0),
    ({"ref_x": 69 << 4}, 3),
    ({"ref_y": 69 << 4}, 3),
    ({"size": 2, "ref_x": 44 << 4}, 0),
    ({"size": 2, "ref_x": 45 << 4}, 3),
    ({"size": 2, "ref_y": 44 << 4 | 9}, 0),
    ({"size": 2, "ref_y": 45 << 4}, 3),
    ({"ref_x": 127 << 4 | 15}, 3),
])
def test_error_codes(fields, code):
    assert m.job_error(desc(**fields)) == code


def test_error_job_result():
    window = flat(80, 0)
    source = flat(64, 0)
    cases = [
        (desc(size=3, lam=512, tag=0x77), 0x7700000000000010),
        (desc(size=1, src_y=7, tag=0x01), 0x0100000000000020),
        (desc(ref_y=70 << 4, win_last=1, src_last=1, tag=0xFF), 0xFF00000000000030),
    ]
    for d, word in cases:
        assert m.job_result(window, source, d, zero_rates(), zero_rates()) == word


def test_prediction_refuses_error_geometry():
    window = flat(80, 0)
    with pytest.raises(ValueError):
        m.intermediate(window, desc(size=3), 0)
    with pytest.raises(ValueError):
        m.predict(window, desc(ref_x=2 << 4), 0, 0)


# descriptor

def test_descriptor_field_edges():
    zero = dict(size=0, src_x=0, src_y=0, src_buffer=0, src_last=0, window=0, win_last=0,
                ref_x=0, ref_y=0, ctx_h=0, ctx_v=0, lam=0, tag=0)
    edges = {
        "size": (3, 0x3),
        "src_x": (7, 0x1C),
        "src_y": (7, 0xE0),
        "src_buffer": (1, 0x100),
        "src_last": (1, 0x200),
        "window": (1, 0x400),
        "win_last": (1, 0x800),
        "ref_x": (0x7FF, 0x7FF000),
        "ref_y": (0x7FF, 0x3FF800000),
        "ctx_h": (15, 0x3C00000000),
        "ctx_v": (15, 0x3C000000000),
        "lam": (0xFFFF, 0x3FFFC0000000000),
        "tag": (0xFF, 0x3FC00000000000000),
    }
    assert m.pack_descriptor(**zero) == 0
    everything = dict(zero)
    for name, (value, word) in edges.items():
        fields = dict(zero, **{name: value})
        assert m.pack_descriptor(**fields) == word, name
        assert m.unpack_descriptor(word) == fields
        everything[name] = value
    assert m.pack_descriptor(**everything) == (1 << 66) - 1
    assert m.unpack_descriptor((1 << 128) - 1) == everything


def test_descriptor_mixed_and_reserved_bits():
    fields = dict(size=1, src_x=2, src_y=3, src_buffer=1, src_last=0, window=0, win_last=1,
                  ref_x=0x123, ref_y=0x456, ctx_h=9, ctx_v=6, lam=0x8001, tag=0xC3)
    word = m.pack_descriptor(**fields)
    assert word == 0x30E0005A62B123969
    assert m.unpack_descriptor(word | (1 << 66) | (1 << 127)) == fields


@pytest.mark.parametrize("name, value", [
    ("size", 4), ("src_x", 8), ("src_buffer", 2), ("ref_x", 0x800), ("ref_y", -1),
    ("ctx_v", 16), ("lam", 0x10000), ("tag", 0x100),
])
def test_descriptor_refuses_wide_fields(name, value):
    fields = dict(size=0, src_x=0, src_y=0, src_buffer=0, src_last=0, window=0, win_last=0,
                  ref_x=0, ref_y=0, ctx_h=0, ctx_v=0, lam=0, tag=0)
    fields[name] = value
    with pytest.raises(ValueError):
        m.pack_descriptor(**fields)


# fill beats

def test_window_beat_order():
    window = [[(3 * r + c) & 0xFF for c in range(80)] for r in range(80)]
    beats = m.window_beats(window)
    assert len(beats) == 400
    assert beats[0] == 0x0F0E0D0C0B0A09080706050403020100
    assert beats[7] == 0x3231302F2E2D2C2B2A29282726252423
    assert beats[399] == 0x3C3B3A393837363534333231302F2E2D
    assert m.beats_to_window(beats) == window


def test_source_beat_order():
    source = [[(64 * r + c) & 0xFF for c in range(64)] for r in range(64)]
    beats = m.source_beats(source)
    assert len(beats) == 256
    assert beats[5] == 0x5F5E5D5C5B5A59585756555453525150
    assert beats[255] == 0xFFFEFDFCFBFAF9F8F7F6F5F4F3F2F1F0
    assert m.beats_to_source(beats) == source


def test_beats_refuse_bad_images():
    with pytest.raises(ValueError):
        m.window_beats(flat(64, 0))
    with pytest.raises(ValueError):
        m.source_beats([[256] * 64 for _ in range(64)])
    with pytest.raises(ValueError):
        m.beats_to_source([0] * 255)


# buffer protocol

def fill(protocol, stream, select, beats=None):
    count = m.FILL_BEATS[stream] if beats is None else beats
    for k in range(count):
        assert protocol.fill_beat(stream, select, k == count - 1)


def test_fill_to_full_and_state_codes():
    p = m.BufferProtocol()
    assert p.status() == 0
    assert p.fill_beat("ref", 1, False)
    assert p.window_state(1) == "filling"
    assert p.fill_progress("ref") == (1, 1)
    assert p.status() == 0x04
    for k in range(398):
        assert p.fill_beat("ref", 0, False)
    assert p.window_state(0) == "empty"
    assert p.fill_beat("ref", 0, True)
    assert p.window_state(1) == "full"
    assert p.fill_progress("ref") is None
    fill(p, "src", 0)
    assert p.source_state(0) == "full"
    assert p.status() == 0x28
    assert not p.fill_error("ref") and not p.fill_error("src")


def test_fill_early_and_late_last():
    p = m.BufferProtocol()
    fill(p, "ref", 0, 399)
    assert p.window_state(0) == "empty"
    assert p.fill_error("ref")
    assert not p.fill_error("src")
    assert p.status() == 1 << 13
    fill(p, "src", 1, 257)
    assert p.source_state(1) == "empty"
    assert p.status() == (1 << 13) | (1 << 14)
    assert p.fill_beat("src", 1, True)
    assert p.source_state(1) == "empty"


def test_fill_waits_for_an_empty_buffer():
    p = m.BufferProtocol()
    fill(p, "src", 0)
    assert not p.fill_beat("src", 0, False)
    assert p.source_state(0) == "full"
    assert p.fill_beat("src", 1, False)
    assert p.source_state(1) == "filling"


def test_job_life_cycle():
    p = m.BufferProtocol()
    job = desc(window=1, src_buffer=1, win_last=1, src_last=1, tag=4)
    assert not p.job_start(job)
    fill(p, "ref", 1)
    assert not p.job_start(job)
    fill(p, "src", 1)
    assert p.job_start(job)
    assert p.window_state(1) == "retiring"
    assert p.source_state(1) == "retiring"
    assert p.status() == 0xCC
    assert not p.fill_beat("ref", 1, False)
    p.front_done(job)
    assert p.window_state(1) == "empty"
    assert p.source_state(1) == "retiring"
    p.back_done(job)
    assert p.source_state(1) == "empty"
    assert p.back_jobs() == []


def test_jobs_without_last_use_keep_buffers_full():
    p = m.BufferProtocol()
    fill(p, "ref", 0)
    fill(p, "src", 0)
    first = desc(tag=1)
    second = desc(tag=2, win_last=1)
    assert p.job_start(first)
    assert not p.job_start(second)
    p.front_done(first)
    assert p.job_start(second)
    assert p.window_state(0) == "retiring"
    assert p.source_state(0) == "full"
    assert p.back_jobs() == [first, second]
    p.back_done(first)
    p.front_done(second)
    p.back_done(second)
    assert p.window_state(0) == "empty"
    assert p.source_state(0) == "full"


def test_job_waits_on_retiring_buffer():
    p = m.BufferProtocol()
    fill(p, "ref", 0)
    fill(p, "ref", 1)
    fill(p, "src", 0)
    first = desc(src_last=1, tag=1)
    second = desc(window=1, tag=2)
    assert p.job_start(first)
    p.front_done(first)
    assert not p.job_start(second)
    p.back_done(first)
    assert not p.job_start(second)
    fill(p, "src", 0)
    assert p.job_start(second)


def test_error_job_needs_no_buffer():
    p = m.BufferProtocol()
    bad = desc(size=3, win_last=1, src_last=1)
    assert p.job_start(bad)
    assert p.status() == 0
    with pytest.raises(m.ProtocolError):
        p.front_done(bad)


def test_refused_events():
    p = m.BufferProtocol()
    job = desc(tag=9)
    with pytest.raises(m.ProtocolError):
        p.front_done(job)
    with pytest.raises(m.ProtocolError):
        p.back_done(job)
    with pytest.raises(m.ProtocolError):
        p.fill_beat("dst", 0, False)
    with pytest.raises(m.ProtocolError):
        p.fill_beat("ref", 2, False)
    assert not p.job_start(job)
    with pytest.raises(m.ProtocolError):
        p.job_start(desc(tag=10))
    fill(p, "ref", 0)
    fill(p, "src", 0)
    assert p.job_start(job)
    with pytest.raises(m.ProtocolError):
        p.back_done(job)
    with pytest.raises(m.ProtocolError):
        p.front_done(desc(tag=10))
    p.front_done(job)
    with pytest.raises(m.ProtocolError):
        p.front_done(job)
    p.back_done(job)
    with pytest.raises(m.ProtocolError):
        p.back_done(job)


def test_back_end_order_is_kept():
    p = m.BufferProtocol()
    fill(p, "ref", 0)
    fill(p, "src", 0)
    first = desc(tag=1)
    second = desc(tag=2)
    assert p.job_start(first)
    p.front_done(first)
    assert p.job_start(second)
    p.front_done(second)
    with pytest.raises(m.ProtocolError):
        p.back_done(second)
    p.back_done(first)
    p.back_done(second)


def test_reset_clears_everything():
    p = m.BufferProtocol()
    fill(p, "ref", 0)
    fill(p, "src", 1, 10)
    assert p.fill_beat("ref", 1, False)
    assert p.job_start(desc(win_last=1, src_buffer=0)) is False
    p.reset()
    assert p.status() == 0
    assert p.fill_progress("ref") is None
    assert p.front_job() is None
    assert p.job_start(desc(size=3))
    fill(p, "ref", 1)
    assert p.window_state(1) == "full"


# register ring

def test_ring_frame_fields():
    assert m.ring_frame(5, 1, 0x80, 0xABCD) == [0x54, 0x80, 0xCD, 0xAB]
    assert m.ring_frame(15, 3, 0xFF, 0xFFFF, status=2) == [0xFE, 0xFF, 0xFF, 0xFF]
    assert m.ring_frame(0, 0, 0, 0) == [0, 0, 0, 0]
    assert m.parse_frame(bytes([0x9A, 0x42, 0x34, 0x12])) == {
        "hops": 9, "command": 2, "status": 2, "address": 0x42, "data": 0x1234}
    with pytest.raises(ValueError):
        m.ring_frame(16, 0, 0, 0)
    with pytest.raises(ValueError):
        m.ring_frame(0, 0, 0, 0x10000)
    with pytest.raises(ValueError):
        m.parse_frame([1, 2, 3])


def test_node_pass():
    assert m.node_pass([0x20, 0x05, 0x11, 0x22]) == [0x10, 0x05, 0x11, 0x22]
    assert m.node_pass([0x00, 0x05, 0x11, 0x22]) == [0xF1, 0x05, 0x11, 0x22]
    assert m.node_pass([0x04, 0x05, 0x11, 0x22], busy=True) == [0xF6, 0x05, 0x11, 0x22]
    assert m.node_pass([0x08, 0x81, 0x00, 0x00], read_value=0x2C0A) == [0xF9, 0x81, 0x0A, 0x2C]
    assert m.node_pass([0x08, 0x81, 0x00, 0x00], busy=True, read_value=7) == [0xFA, 0x81, 0, 0]
    assert m.node_pass([0x0E, 0x05, 0x11, 0x22]) == [0xFE, 0x05, 0x11, 0x22]


# register map

def test_rate_address():
    assert m.rate_address("h", 0, 0) == 0x00
    assert m.rate_address("h", 15, 2) == 0x3E
    assert m.rate_address("v", 0, 0) == 0x40
    assert m.rate_address("v", 5, 1) == 0x55
    assert m.rate_address(1, 15, 3) == 0x7F
    with pytest.raises(ValueError):
        m.rate_address("x", 0, 0)
    with pytest.raises(ValueError):
        m.rate_address("h", 16, 0)


def test_register_writes():
    state = m.register_state()
    m.apply_register_write(state, 0x3E, 0xFFFF)
    m.apply_register_write(state, 0x55, 0x0123)
    m.apply_register_write(state, 0x3F, 0x0777)
    m.apply_register_write(state, 0x80, 0x1A5)
    m.apply_register_write(state, 0x81, 0x1234)
    m.apply_register_write(state, 0x82, 0x1234)
    m.apply_register_write(state, 0xC0, 0x1234)
    expected_h = [[0, 0, 0] for _ in range(16)]
    expected_h[15][2] = 0xFFF
    expected_v = [[0, 0, 0] for _ in range(16)]
    expected_v[5][1] = 0x123
    assert state == {"rate_h": expected_h, "rate_v": expected_v, "gating_control": 0xA5}
    assert m.register_read(state, 0x3E) == 0xFFF
    assert m.register_read(state, 0x3F) == 0
    assert m.register_read(state, 0x55) == 0x123
    assert m.register_read(state, 0x80) == 0xA5
    assert m.register_read(state, 0x90) == 0
    with pytest.raises(ValueError):
        m.apply_register_write(state, 0x100, 0)


def test_rate_writes_reach_the_decision():
    window, source, d, _, _ = kernel_case()
    state = m.register_state()
    m.apply_register_write(state, m.rate_address("h", 3, 2), 400)
    m.apply_register_write(state, m.rate_address("v", 12, 0), 50)
    word = m.job_result(window, source, d, state["rate_h"], state["rate_v"])
    assert m.unpack_result(word)["pair"] == 3
    m.apply_register_write(state, m.rate_address("v", 12, 1), 10)
    word = m.job_result(window, source, d, state["rate_h"], state["rate_v"])
    assert m.unpack_result(word) == {"pair": 6, "error": 0, "cost": 320, "satd": 320, "tag": 0x5A}
