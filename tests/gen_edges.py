#!/usr/bin/env python3
"""Writes tests/cases/edges.hex: the jobs of tests/cases/extremes.hex followed by those of
tests/cases/window_edge.hex in one run, built by tests/gen_extremes.py and tests/gen_window_edge.py
and checked against both files."""
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases as g  # noqa: E402
import gen_extremes as extremes  # noqa: E402
import gen_window_edge as window_edge  # noqa: E402
from model import ifs_model as m  # noqa: E402

EXTREMES_SEED = 91

FIELDS = {name: (low, width) for name, low, width in m.DESCRIPTOR_FIELDS}
LAST_USE = (1 << FIELDS["src_last"][0]) | (1 << FIELDS["win_last"][0])


def add_extremes(c, plan):
    source = extremes.source_image(plan)
    g.SOURCES.append(source)

    c.phase(1, "source buffer 0 from beats of the eight source images")
    start = 0
    order = [(row, beat) for row in range(m.SOURCE_SIZE) for beat in range(m.SOURCE_SIZE // m.BEAT_PIXELS)]
    for index in range(1, len(order) + 1):
        if index == len(order) or plan.beats.get(order[index], 4) != plan.beats.get(order[start], 4):
            c.fill_src(0, plan.beats.get(order[start], 4), beats=index, first=start, last=index == len(order),
                       apply=False)
            start = index
    c.src[0] = len(g.SOURCES) - 1

    # A fill waits until its buffer is empty, and the window-edge part refills both windows and
    # both source buffers. The last job of every window image therefore carries the last-use bit,
    # and the final job releases source buffer 0 too. In extremes.hex the last two windows stay full.
    c.phase(2, "extremes jobs by window image, the two windows in turn")
    images = []
    for job in plan.jobs:
        if job["image"] not in images:
            images.append(job["image"])
    for number, image in enumerate(images):
        window = number % 2
        c.fill_ref(window, image)
        group = [job for job in plan.jobs if job["image"] == image]
        for k, job in enumerate(group):
            final = k == len(group) - 1
            c.job({8: 0, 16: 1, 32: 2}[job["n"]], job["src_x"], job["src_y"], 0, window,
                  16 * job["x"] + job["fx"], 16 * job["y"] + job["fy"],
                  src_last=int(final and number == len(images) - 1), win_last=int(final))
    c.quiet()


def job_words(words):
    return [word for word in words if word >> 248 == g.OP_JOB]


def read_case(name):
    lines = (g.CASES / f"{name}.hex").read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def check(c):
    """The jobs and expected results equal those of the two cases, last-use bits aside."""
    jobs = job_words(c.words)
    parts = job_words(read_case("extremes")) + job_words(read_case("window_edge"))
    if len(jobs) != len(parts):
        raise ValueError(f"{len(jobs)} jobs, the two cases hold {len(parts)}")
    changed = 0
    for number, (word, part) in enumerate(zip(jobs, parts)):
        if (word ^ part) & ~LAST_USE:
            raise ValueError(f"job {number} differs from its case beyond the last-use bits")
        changed += word != part
    return changed


def main():
    plan = extremes.build()
    extremes.check(plan)

    g.HEADER = "// tests/gen_edges.py wrote this file; run it again instead of editing"
    c = g.Case("edges", EXTREMES_SEED, 400000)
    add_extremes(c, plan)
    first = c.jobs

    # the window-edge jobs are drawn from their own seed and tags, so that they equal window_edge.hex
    c.rng = random.Random(window_edge.SEED)
    c.tag = 0
    window_edge.add_jobs(c, first_phase=3)
    c.end()

    changed = check(c)
    c.write_file()
    print(f"{c.name}: {len(c.words)} words, {c.jobs} jobs ({first} extremes, {c.jobs - first} window edge), "
          f"{changed} with a last-use bit added")


if __name__ == "__main__":
    main()
