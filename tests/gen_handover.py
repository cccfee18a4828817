#!/usr/bin/env python3
"""Writes tests/cases/handover.hex: two short sequences whose results depend on state that is handed
over between jobs. In the first, a job's front end starts in the cycle after the previous job's last
segment, so the previous job's last window row must still be filtered with its own horizontal taps.
In the second, a window is refilled after both windows have been idle, and the next job reads the
first beat of that fill, which must have been written although its SRAM clock was gated until then."""
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases as g  # noqa: E402
from model import ifs_model as m  # noqa: E402

SHARP = 2
RATES = m.register_state()


def descriptor(x, y, fx, fy, src_x=0, src_y=0):
    return m.pack_descriptor(0, src_x, src_y, 0, 0, 0, 0, 16 * x + fx, 16 * y + fy, 0, 0, 0, 0)


def result(window, source, desc, rows=None):
    """The result word, with the horizontal samples in rows when given."""
    if rows is None:
        return m.job_result(window, source, desc, RATES["rate_h"], RATES["rate_v"])
    totals = []
    for pair in range(m.PAIRS):
        prediction = m.vertical(rows[pair % 3], desc, pair // 3)
        totals.append(m.satd(source, desc, prediction))
    pair, cost, total = m.decide(desc, totals, RATES["rate_h"], RATES["rate_v"])
    return m.pack_result(pair, 0, cost, total, 0)


def signed9(value):
    value &= 0x1FF
    return value - 512 if value & 0x100 else value


def handed_taps(taps, next_taps):
    """Sharp taps of a lane whose fifth twelve-bit slice (tap 4 and bits 2:0 of tap 5) holds the
    next job's row."""
    mixed = list(taps)
    mixed[4] = next_taps[4]
    mixed[5] = signed9((taps[5] & 0x1F8) | (next_taps[5] & 0x7))
    return mixed


def late_rows(window, desc, next_fx, columns):
    """Sharp horizontal rows of an 8x8 job whose last window row takes the next job's slice in the
    given columns of the last strip."""
    rows = [m.intermediate(window, desc, h) for h in range(3)]
    d = m.unpack_descriptor(desc)
    x, y, fx = d["ref_x"] >> 4, d["ref_y"] >> 4, d["ref_x"] & 15
    taps = handed_taps(m.SUBPEL_FILTERS[SHARP][fx], m.SUBPEL_FILTERS[SHARP][next_fx])
    sharp = [list(line) for line in rows[SHARP]]
    last = 14
    for column in columns:
        c = 4 + column
        pixels = window[y - 3 + last][x - 3 + c:x + 5 + c]
        total = sum(t * p for t, p in zip(taps, pixels)) + m.HORIZONTAL_ADD
        if not 0 <= total < 1 << 16:
            return None
        sharp[last][c] = total >> m.INTER_ROUND0
    rows[SHARP] = sharp
    return rows


def find_handover(source):
    """An 8x8 job won by the sharp pair whose result changes when any of columns 1 to 3 of its last
    window row in the last strip is filtered with the next job's slice."""
    for image in (2, 6, 3, 0, 7, 1, 4, 5):
        window = g.WINDOWS[image]
        for fy in (8, 4, 12, 6, 10, 2, 14):
            for fx in (1, 15, 14, 2, 13, 3):
                for next_fx in (8, 7, 9, 6, 10):
                    for y in range(3, 61, 3):
                        for x in range(3, 61, 3):
                            desc = descriptor(x, y, fx, fy)
                            expected = result(window, source, desc)
                            if m.unpack_result(expected)["pair"] != 8:
                                continue
                            changed = True
                            for columns in ((3,), (2, 3), (1, 2, 3)):
                                rows = late_rows(window, desc, next_fx, columns)
                                if rows is None or result(window, source, desc, rows) == expected:
                                    changed = False
                                    break
                            if changed:
                                return image, x, y, fx, fy, next_fx
    raise ValueError("no job whose result depends on its last row's taps")


def find_refill(source):
    """A job at window row 0 on a fresh image whose result changes if the first fill beat (row 0,
    columns 0 to 15) still holds the image before it."""
    for image in (2, 6, 3, 0, 7, 1, 4, 5):
        window = g.WINDOWS[image]
        for before in (6, 2, 0, 3, 7, 1, 4, 5):
            if before == image:
                continue
            stale = [list(line) for line in window]
            stale[0][:16] = g.WINDOWS[before][0][:16]
            for fy in (8, 4, 12, 6, 10, 2):
                for fx in (0, 8, 4, 12):
                    for x in range(3, 11):
                        desc = descriptor(x, 3, fx, fy)
                        if result(window, source, desc) != result(stale, source, desc):
                            return image, before, x, fx, fy
    raise ValueError("no job that reads the first fill beat")


def main():
    source_image = 3
    source = g.SOURCES[source_image]
    image, x, y, fx, fy, next_fx = find_handover(source)
    fresh, before, refill_x, refill_fx, refill_fy = find_refill(source)

    g.HEADER = "// tests/gen_handover.py wrote this file; run it again instead of editing"
    c = g.Case("handover", 13, 100000)

    c.phase(1, "one source buffer and window 0")
    c.fill_src(0, source_image)
    c.fill_ref(0, image)
    c.wait_fills()
    c.quiet()

    c.phase(2, "a sharp-pair job and a job with other horizontal taps right behind it")
    c.job(0, 0, 0, 0, 0, 16 * x + fx, 16 * y + fy)
    c.job(0, 0, 0, 0, 0, 16 * x + next_fx, 16 * y + fy, win_last=1)
    c.quiet()

    c.phase(3, "window 1 filled twice back to back, then refilled from idle")
    c.fill_ref(1, 4)
    c.job(0, 4, 4, 0, 1, 16 * 40 + 5, 16 * 40 + 9, win_last=1)
    c.fill_ref(1, before)
    c.job(0, 4, 4, 0, 1, 16 * 40 + 5, 16 * 40 + 9, win_last=1)
    c.quiet()
    c.wait(16)
    c.fill_ref(1, fresh)
    c.job(0, 0, 0, 0, 1, 16 * refill_x + refill_fx, 16 * 3 + refill_fy)
    c.quiet()
    c.end()
    c.write_file()
    print(f"{c.name}: {len(c.words)} words, {c.jobs} jobs")
    print(f"  handover: window image {image}, block ({x}, {y}), phases {fx} then {next_fx}, vertical {fy}")
    print(f"  refill: image {fresh} over {before}, block ({refill_x}, 3), phases {refill_fx}, {refill_fy}")


if __name__ == "__main__":
    main()
