#!/usr/bin/env python3
"""Writes tests/cases/window_edge.hex: jobs of every size whose eight-tap footprint ends on window
column 79, on row 79 or on both, and the first jobs past either edge of the window, which are
window errors. Each job on the edge is chosen so that its result changes when column 79 or row 79
of the window is read wrong."""
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases as g  # noqa: E402
from model import ifs_model as m  # noqa: E402

LAST = m.WINDOW_SIZE - 1

WINDOW_IMAGES = (1, 6)
SOURCE_IMAGES = (3, 5)

# Column 79 reaches a result only through tap 7 of the last output column, which is nonzero
# only in the sharp kernel, and the bench sees only the winning pair. Context 1 in either
# direction costs the regular and smooth kernels about 2^19 at the largest lambda, so the
# winner filters sharp toward the edge.
CONTEXTS = {"column": (1, 0), "row": (0, 1), "corner": (1, 1)}
PENALTY = 4095
LAMBDA = 0xFFFF
SEED = 79


def descriptor(n, x, y, fx, fy, src_x, src_y, edge):
    size = {8: 0, 16: 1, 32: 2}[n]
    ctx_h, ctx_v = CONTEXTS[edge]
    return m.pack_descriptor(size, src_x, src_y, 0, 0, 0, 0, 16 * x + fx, 16 * y + fy, ctx_h, ctx_v,
                             LAMBDA, 0)


def result(window, source, desc, regs):
    return m.job_result(window, source, desc, regs["rate_h"], regs["rate_v"])


def altered(window, column=None, row=None):
    """Window copies with column or row 79 read as zero and as the column or row before it."""
    copies = []
    for kind in ("zero", "before"):
        copy = [list(line) for line in window]
        for r in range(m.WINDOW_SIZE):
            for c in range(m.WINDOW_SIZE):
                if c == column or r == row:
                    if kind == "zero":
                        copy[r][c] = 0
                    else:
                        copy[r][c] = window[r - 1][c] if r == row else window[r][c - 1]
        copies.append(copy)
    return copies


def sensitive(window, source, desc, expected, edge, regs):
    checks = []
    if edge in ("column", "corner"):
        checks.extend(altered(window, column=LAST))
    if edge in ("row", "corner"):
        checks.extend(altered(window, row=LAST))
    return all(result(copy, source, desc, regs) != expected for copy in checks)


def find(c, n, edge, window_buffer, source_buffer):
    """An edge job on the given buffers whose result depends on the edge column or row, from
    places, phases and source blocks drawn in turn."""
    window = g.WINDOWS[WINDOW_IMAGES[window_buffer]]
    source = g.SOURCES[SOURCE_IMAGES[source_buffer]]
    end = LAST - n - 3
    blocks = (m.SOURCE_SIZE - n) // 8
    for _ in range(200):
        other = c.rng.randint(3, end)
        x, y = {"column": (end, other), "row": (other, end), "corner": (end, end)}[edge]
        fx = c.rng.randrange(2, 16)
        fy = c.rng.randrange(2, 16)
        src_x = c.rng.randint(0, blocks)
        src_y = c.rng.randint(0, blocks)
        desc = descriptor(n, x, y, fx, fy, src_x, src_y, edge)
        expected = result(window, source, desc, c.regs)
        if sensitive(window, source, desc, expected, edge, c.regs):
            return x, y, fx, fy, src_x, src_y
    raise ValueError(f"no {n}x{n} job on the {edge} edge that depends on it")


def add_jobs(c, first_phase=1):
    """Appends the setup and the edge jobs to case c and returns the edge jobs found."""
    c.phase(first_phase, "two windows, two source buffers and the rates of context 1")
    for buffer in (0, 1):
        c.fill_src(buffer, SOURCE_IMAGES[buffer])
        c.fill_ref(buffer, WINDOW_IMAGES[buffer])
    for direction in ("h", "v"):
        c.write(m.rate_address(direction, 1, 0), PENALTY)
        c.write(m.rate_address(direction, 1, 1), PENALTY)
    c.ring_wait()
    c.wait_fills()
    c.quiet()

    found = []
    for number, n in enumerate(g.SIZES):
        size = {8: 0, 16: 1, 32: 2}[n]
        end = LAST - n - 3
        c.phase(first_phase + 1 + number,
                f"{n}x{n} jobs on the last column and row, then just past the edges")
        for edge in ("column", "row", "corner"):
            ctx_h, ctx_v = CONTEXTS[edge]
            for buffer in (0, 1):
                x, y, fx, fy, src_x, src_y = find(c, n, edge, buffer, buffer)
                expected = c.job(size, src_x, src_y, buffer, buffer, 16 * x + fx, 16 * y + fy,
                                 ctx_h, ctx_v, LAMBDA)
                found.append((n, edge, buffer, x, y, fx, fy, src_x, src_y, m.unpack_result(expected)["pair"]))
        middle = (3 + end) // 2
        for x, y in ((end + 1, middle), (middle, end + 1), (end + 1, end + 1), (2, middle), (middle, 2)):
            expected = c.job(size, 0, 0, 0, 0, 16 * x + 8, 16 * y + 8)
            if m.unpack_result(expected)["error"] != m.ERROR_WINDOW:
                raise ValueError(f"the {n}x{n} job at ({x}, {y}) is not a window error")
        c.quiet()
    return found


def main():
    g.HEADER = "// tests/gen_window_edge.py wrote this file; run it again instead of editing"
    c = g.Case("window_edge", SEED, 400000)
    found = add_jobs(c)
    c.end()
    c.write_file()
    print(f"{c.name}: {len(c.words)} words, {c.jobs} jobs")
    for n, edge, buffer, x, y, fx, fy, src_x, src_y, pair in found:
        print(f"  {n}x{n} {edge}: buffers {buffer}, block ({x}, {y}), phases {fx} and {fy}, "
              f"source block ({src_x}, {src_y}), pair {pair}")


if __name__ == "__main__":
    main()
