#!/usr/bin/env python3
"""Writes tests/cases/extremes.hex: jobs placed on the largest and smallest filter sums that the
case images reach, on the clip edges of the residual and on uniform windows. With --search it
finds those places again (numpy) and prints the table below."""
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases as g  # noqa: E402
from model import ifs_model as m  # noqa: E402

# output pixels of an 8x8 job lie in rows and columns 3 to 74, its window rows in 0 to 78
LOW = 3
HIGH = 74
WINDOW_LAST = 78

# The sums next to the clip edges of the rounded prediction. Every tap is even, so the vertical
# sum is even and -1 and 255 * 2048 + 2047 cannot occur.
EDGE_SUMS = (-2, 0, 255 * 2048 + 2046, 256 * 2048)

# Found by --search over the eight window images.
# horizontal: (kernel, phase, "max" or "min", image, row, column, sum of taps times pixels)
HORIZONTAL = [
    (0, 0, 'max', 0, 2, 3, 32640), (0, 0, 'min', 0, 3, 34, 0),
    (0, 1, 'max', 6, 4, 5, 34664), (0, 1, 'min', 6, 44, 21, -2028),
    (0, 2, 'max', 6, 4, 5, 36186), (0, 2, 'min', 6, 44, 21, -3550),
    (0, 3, 'max', 6, 4, 5, 37704), (0, 3, 'min', 6, 40, 41, -5052),
    (0, 4, 'max', 6, 4, 5, 38718), (0, 4, 'min', 6, 40, 41, -6062),
    (0, 5, 'max', 6, 4, 5, 39224), (0, 5, 'min', 6, 40, 41, -6564),
    (0, 6, 'max', 6, 4, 5, 39732), (0, 6, 'min', 6, 40, 41, -7072),
    (0, 7, 'max', 6, 4, 5, 39224), (0, 7, 'min', 6, 40, 41, -6564),
    (0, 8, 'max', 6, 4, 5, 39730), (0, 8, 'min', 6, 73, 67, -7068),
    (0, 9, 'max', 6, 4, 5, 39222), (0, 9, 'min', 6, 73, 67, -6564),
    (0, 10, 'max', 6, 4, 5, 39728), (0, 10, 'min', 6, 73, 67, -7070),
    (0, 11, 'max', 6, 4, 5, 39222), (0, 11, 'min', 6, 73, 67, -6564),
    (0, 12, 'max', 6, 4, 5, 38714), (0, 12, 'min', 6, 73, 67, -6060),
    (0, 13, 'max', 6, 4, 5, 37700), (0, 13, 'min', 6, 73, 67, -5050),
    (0, 14, 'max', 6, 4, 5, 36184), (0, 14, 'min', 6, 14, 35, -3560),
    (0, 15, 'max', 6, 4, 5, 34664), (0, 15, 'min', 6, 14, 35, -2032),
    (1, 0, 'max', 0, 2, 3, 32640), (1, 0, 'min', 0, 3, 34, 0),
    (1, 1, 'max', 2, 0, 18, 32640), (1, 1, 'min', 2, 0, 3, 0),
    (1, 2, 'max', 2, 0, 17, 32640), (1, 2, 'min', 2, 0, 3, 0),
    (1, 3, 'max', 2, 0, 17, 32640), (1, 3, 'min', 2, 0, 3, 0),
    (1, 4, 'max', 2, 0, 17, 32640), (1, 4, 'min', 2, 0, 3, 0),
    (1, 5, 'max', 2, 0, 17, 32640), (1, 5, 'min', 2, 0, 3, 0),
    (1, 6, 'max', 2, 0, 17, 32640), (1, 6, 'min', 2, 0, 3, 0),
    (1, 7, 'max', 2, 0, 17, 33150), (1, 7, 'min', 2, 0, 25, -510),
    (1, 8, 'max', 6, 22, 29, 33598), (1, 8, 'min', 6, 76, 48, -890),
    (1, 9, 'max', 2, 0, 21, 33150), (1, 9, 'min', 2, 0, 13, -510),
    (1, 10, 'max', 2, 0, 17, 32640), (1, 10, 'min', 2, 0, 3, 0),
    (1, 11, 'max', 2, 0, 17, 32640), (1, 11, 'min', 2, 0, 3, 0),
    (1, 12, 'max', 2, 0, 17, 32640), (1, 12, 'min', 2, 0, 3, 0),
    (1, 13, 'max', 2, 0, 17, 32640), (1, 13, 'min', 2, 0, 3, 0),
    (1, 14, 'max', 2, 0, 17, 32640), (1, 14, 'min', 2, 0, 3, 0),
    (1, 15, 'max', 2, 0, 17, 32640), (1, 15, 'min', 2, 0, 3, 0),
    (2, 0, 'max', 0, 2, 3, 32640), (2, 0, 'min', 0, 3, 34, 0),
    (2, 1, 'max', 6, 66, 57, 35158), (2, 1, 'min', 6, 73, 67, -2514),
    (2, 2, 'max', 6, 52, 55, 38098), (2, 2, 'min', 6, 73, 67, -5534),
    (2, 3, 'max', 6, 5, 65, 40564), (2, 3, 'min', 6, 73, 67, -8056),
    (2, 4, 'max', 6, 5, 65, 43040), (2, 4, 'min', 6, 73, 67, -10574),
    (2, 5, 'max', 6, 5, 65, 44024), (2, 5, 'min', 6, 73, 67, -11584),
    (2, 6, 'max', 6, 5, 65, 44996), (2, 6, 'min', 6, 73, 67, -12594),
    (2, 7, 'max', 6, 5, 65, 45472), (2, 7, 'min', 6, 73, 67, -13098),
    (2, 8, 'max', 6, 5, 65, 46444), (2, 8, 'min', 6, 73, 67, -14100),
    (2, 9, 'max', 6, 5, 65, 45420), (2, 9, 'min', 6, 73, 67, -13100),
    (2, 10, 'max', 6, 10, 73, 44904), (2, 10, 'min', 6, 73, 67, -12596),
    (2, 11, 'max', 6, 10, 73, 43930), (2, 11, 'min', 6, 73, 67, -11586),
    (2, 12, 'max', 6, 26, 71, 42964), (2, 12, 'min', 6, 73, 67, -10578),
    (2, 13, 'max', 6, 26, 71, 40514), (2, 13, 'min', 6, 73, 67, -8062),
    (2, 14, 'max', 6, 26, 71, 38060), (2, 14, 'min', 6, 73, 67, -5538),
    (2, 15, 'max', 6, 32, 46, 35158), (2, 15, 'min', 6, 73, 67, -2518),
]
# vertical: (kernel, phase, "max" or "min", image, horizontal kernel, horizontal phase, row,
# column, vertical sum)
VERTICAL = [
    (0, 0, 'max', 6, 2, 8, 5, 65, 744192),
    (0, 0, 'min', 6, 2, 8, 73, 67, -224512),
    (0, 1, 'max', 6, 2, 8, 5, 65, 759492),
    (0, 1, 'min', 6, 2, 8, 13, 44, -251160),
    (0, 2, 'max', 6, 2, 8, 67, 73, 776916),
    (0, 2, 'min', 6, 2, 8, 13, 44, -278570),
    (0, 3, 'max', 6, 2, 8, 67, 73, 796208),
    (0, 3, 'min', 6, 2, 8, 13, 44, -297358),
    (0, 4, 'max', 6, 2, 8, 67, 73, 804936),
    (0, 4, 'min', 6, 2, 8, 13, 44, -313158),
    (0, 5, 'max', 6, 2, 8, 47, 38, 815610),
    (0, 5, 'min', 6, 2, 8, 13, 44, -317348),
    (0, 6, 'max', 6, 2, 8, 47, 38, 831566),
    (0, 6, 'min', 6, 2, 8, 13, 44, -321388),
    (0, 7, 'max', 6, 2, 8, 47, 38, 824052),
    (0, 7, 'min', 6, 2, 8, 13, 44, -303722),
    (0, 8, 'max', 6, 2, 8, 47, 38, 840386),
    (0, 8, 'min', 6, 2, 8, 13, 44, -307912),
    (0, 9, 'max', 6, 2, 8, 47, 38, 832872),
    (0, 9, 'min', 6, 2, 8, 13, 44, -290246),
    (0, 10, 'max', 6, 2, 8, 47, 38, 849206),
    (0, 10, 'min', 6, 2, 8, 13, 44, -294436),
    (0, 11, 'max', 6, 2, 8, 47, 38, 841314),
    (0, 11, 'min', 6, 2, 8, 22, 45, -283062),
    (0, 12, 'max', 6, 2, 8, 47, 38, 833800),
    (0, 12, 'min', 6, 2, 8, 22, 45, -284594),
    (0, 13, 'max', 6, 2, 8, 47, 38, 813704),
    (0, 13, 'min', 6, 2, 8, 22, 45, -273056),
    (0, 14, 'max', 6, 2, 8, 47, 38, 787722),
    (0, 14, 'min', 6, 2, 8, 22, 45, -267984),
    (0, 15, 'max', 6, 2, 8, 37, 69, 758302),
    (0, 15, 'min', 6, 2, 8, 70, 16, -243922),
    (1, 0, 'max', 6, 2, 8, 5, 65, 744192),
    (1, 0, 'min', 6, 2, 8, 73, 67, -224512),
    (1, 1, 'max', 6, 2, 8, 64, 63, 692616),
    (1, 1, 'min', 6, 2, 8, 59, 57, -152694),
    (1, 2, 'max', 6, 2, 8, 64, 63, 687782),
    (1, 2, 'min', 6, 2, 8, 59, 57, -158802),
    (1, 3, 'max', 6, 2, 8, 64, 63, 687542),
    (1, 3, 'min', 6, 2, 8, 59, 57, -161746),
    (1, 4, 'max', 6, 2, 8, 64, 63, 676524),
    (1, 4, 'min', 6, 2, 8, 59, 57, -161944),
    (1, 5, 'max', 6, 2, 8, 64, 63, 665506),
    (1, 5, 'min', 6, 2, 8, 59, 57, -162142),
    (1, 6, 'max', 6, 2, 8, 6, 65, 661080),
    (1, 6, 'min', 6, 2, 8, 59, 57, -162340),
    (1, 7, 'max', 6, 2, 8, 6, 65, 667796),
    (1, 7, 'min', 6, 2, 8, 59, 57, -168058),
    (1, 8, 'max', 6, 2, 8, 63, 63, 682704),
    (1, 8, 'min', 6, 2, 8, 59, 57, -177918),
    (1, 9, 'max', 6, 2, 8, 63, 63, 683682),
    (1, 9, 'min', 6, 2, 8, 59, 57, -172206),
    (1, 10, 'max', 6, 2, 8, 63, 63, 679858),
    (1, 10, 'min', 6, 2, 8, 59, 57, -165098),
    (1, 11, 'max', 6, 2, 8, 63, 63, 685922),
    (1, 11, 'min', 6, 2, 8, 59, 57, -165296),
    (1, 12, 'max', 6, 2, 8, 63, 63, 691986),
    (1, 12, 'min', 6, 2, 8, 59, 57, -165494),
    (1, 13, 'max', 6, 2, 8, 63, 63, 698050),
    (1, 13, 'min', 6, 2, 8, 59, 57, -165692),
    (1, 14, 'max', 6, 2, 8, 63, 63, 697810),
    (1, 14, 'min', 6, 2, 8, 59, 57, -163144),
    (1, 15, 'max', 6, 2, 8, 63, 63, 692976),
    (1, 15, 'min', 6, 2, 8, 59, 57, -153680),
    (2, 0, 'max', 6, 2, 8, 5, 65, 744192),
    (2, 0, 'min', 6, 2, 8, 73, 67, -224512),
    (2, 1, 'max', 6, 2, 8, 5, 65, 764392),
    (2, 1, 'min', 6, 2, 8, 13, 44, -248080),
    (2, 2, 'max', 6, 2, 8, 67, 73, 796222),
    (2, 2, 'min', 6, 2, 8, 13, 44, -285180),
    (2, 3, 'max', 6, 2, 8, 67, 73, 825928),
    (2, 3, 'min', 6, 2, 8, 13, 44, -319702),
    (2, 4, 'max', 6, 2, 8, 47, 38, 861026),
    (2, 4, 'min', 6, 2, 8, 13, 44, -355564),
    (2, 5, 'max', 6, 2, 8, 47, 38, 889412),
    (2, 5, 'min', 6, 2, 8, 13, 44, -362742),
    (2, 6, 'max', 6, 2, 8, 47, 38, 917950),
    (2, 6, 'min', 6, 2, 8, 13, 44, -377028),
    (2, 7, 'max', 6, 2, 8, 47, 38, 934692),
    (2, 7, 'min', 6, 2, 8, 13, 44, -372446),
    (2, 8, 'max', 6, 2, 8, 47, 38, 946956),
    (2, 8, 'min', 6, 2, 6, 13, 44, -372824),
    (2, 9, 'max', 6, 2, 8, 47, 38, 938752),
    (2, 9, 'min', 6, 2, 6, 13, 44, -362476),
    (2, 10, 'max', 6, 2, 8, 47, 38, 937556),
    (2, 10, 'min', 6, 2, 6, 13, 44, -351888),
    (2, 11, 'max', 6, 2, 8, 47, 38, 918398),
    (2, 11, 'min', 6, 2, 8, 70, 62, -328704),
    (2, 12, 'max', 6, 2, 8, 47, 38, 904998),
    (2, 12, 'min', 6, 2, 8, 69, 8, -324528),
    (2, 13, 'max', 6, 2, 8, 47, 38, 859744),
    (2, 13, 'min', 6, 2, 8, 70, 16, -296630),
    (2, 14, 'max', 6, 2, 8, 47, 38, 809128),
    (2, 14, 'min', 6, 2, 8, 70, 16, -274364),
    (2, 15, 'max', 6, 2, 8, 37, 69, 763642),
    (2, 15, 'min', 6, 2, 8, 70, 16, -244472),
]
# edge sums: (sum, image, horizontal kernel and phase, vertical kernel and phase, row, column)
EDGES = [
    (-2, 3, 0, 15, 0, 1, 4, 62),
    (0, 0, 0, 1, 0, 0, 56, 44),
    (524286, 3, 0, 15, 0, 1, 31, 68),
    (524288, 3, 0, 2, 0, 0, 57, 31),
]


def search():
    import numpy as np

    filters = np.array(m.SUBPEL_FILTERS)
    images = [np.array(image, dtype=np.int64) for image in g.WINDOWS]

    def horizontal(image, kernel, phase):
        taps = filters[kernel, phase]
        sums = np.zeros((80, 80), dtype=np.int64)
        for i in range(8):
            sums[:, 3:76] += taps[i] * image[:, i:i + 73]
        return sums

    def vertical(samples, kernel, phase):
        taps = filters[kernel, phase]
        sums = np.zeros((80, 80), dtype=np.int64)
        for j in range(8):
            sums[3:76, :] += taps[j] * samples[j:j + 73, :]
        return sums + m.VERTICAL_ADD

    def place(values, pick):
        index = np.unravel_index(pick(values), values.shape)
        return int(index[0]), int(index[1]), int(values[index])

    print("HORIZONTAL = [")
    samples = {}
    for kernel in range(3):
        line = []
        for phase in range(16):
            sums = [horizontal(image, kernel, phase) for image in images]
            for w, s in enumerate(sums):
                samples[w, kernel, phase] = (s + m.HORIZONTAL_ADD) >> m.INTER_ROUND0
            for name, pick, better in (("max", np.argmax, lambda a, b: a > b), ("min", np.argmin, lambda a, b: a < b)):
                best = None
                for w, s in enumerate(sums):
                    row, column, value = place(s[:WINDOW_LAST + 1, LOW:HIGH + 1], pick)
                    if best is None or better(value, best[-1]):
                        best = (kernel, phase, name, w, row, column + LOW, value)
                line.append(best)
        for k in range(0, len(line), 2):
            print(f"    {line[k]}, {line[k + 1]},")
    print("]")

    print("VERTICAL = [")
    edges = {}
    for kernel in range(3):
        for phase in range(16):
            found = {"max": None, "min": None}
            for (w, h, fx), sample in samples.items():
                sums = vertical(sample, kernel, phase)[LOW:HIGH + 1, LOW:HIGH + 1]
                for name, pick, better in (("max", np.argmax, lambda a, b: a > b),
                                           ("min", np.argmin, lambda a, b: a < b)):
                    row, column, value = place(sums, pick)
                    if found[name] is None or better(value, found[name][-1]):
                        found[name] = (kernel, phase, name, w, h, fx, row + LOW, column + LOW, value)
                for total in EDGE_SUMS:
                    if total not in edges:
                        rows, columns = np.nonzero(sums == total)
                        if len(rows):
                            edges[total] = (total, w, h, fx, kernel, phase, int(rows[0]) + LOW, int(columns[0]) + LOW)
            print(f"    {found['max']},")
            print(f"    {found['min']},")
    print("]")
    print("EDGES = [")
    for total in EDGE_SUMS:
        print(f"    {edges[total]},")
    print("]")


def horizontal_sum(window, kernel, phase, row, column):
    taps = m.SUBPEL_FILTERS[kernel][phase]
    return sum(taps[i] * window[row][column - 3 + i] for i in range(8))


def vertical_sum(window, h, fx, v, fy, row, column, x, y, n):
    desc = m.pack_descriptor({8: 0, 16: 1, 32: 2}[n], 0, 0, 0, 0, 0, 0, 16 * x + fx, 16 * y + fy, 0, 0, 0, 0)
    rows = m.intermediate(window, desc, h)
    return m.vertical_sums(rows, desc, v)[row - y][column - x]


def clamp(value, low, high):
    return max(low, min(high, value))


class Plan:
    """Jobs grouped by window image, and the source buffer built beat by beat from the eight
    source images so that chosen pixels are exactly 0 or 255."""

    def __init__(self):
        self.jobs = []
        self.beats = {}

    def source_pixel(self, row, column):
        image = self.beats.get((row, column // 16))
        return None if image is None else g.SOURCES[image][row][column]

    def take_beat(self, row, column, value):
        """Makes source pixel (row, column) equal value, through an unused beat if needed."""
        held = self.source_pixel(row, column)
        if held is not None:
            return held == value
        for image in range(8):
            if g.SOURCES[image][row][column] == value:
                self.beats[row, column // 16] = image
                return True
        return False

    def job(self, image, fx, fy, x, y, n=8, src_x=0, src_y=0, note=""):
        self.jobs.append(dict(image=image, fx=fx, fy=fy, x=x, y=y, n=n, src_x=src_x, src_y=src_y, note=note))

    def covering(self, image, fx, row, column):
        for job in self.jobs:
            if (job["image"] == image and job["fx"] == fx and job["x"] <= column < job["x"] + job["n"]
                    and job["y"] - 3 <= row <= job["y"] + job["n"] + 3):
                return job
        return None

    def pixel_job(self, image, fx, fy, row, column, value=None, note=""):
        """A job whose output pixel (row, column) has source pixel value, if value is given."""
        for y in range(clamp(row - 7, LOW, 67), clamp(row, LOW, 67) + 1):
            for x in range(clamp(column - 7, LOW, 67), clamp(column, LOW, 67) + 1):
                for src_y in range(8):
                    for src_x in range(8):
                        if value is None or self.take_beat(8 * src_y + row - y, 8 * src_x + column - x, value):
                            self.job(image, fx, fy, x, y, src_x=src_x, src_y=src_y, note=note)
                            return
        raise ValueError(f"no source pixel {value} for output pixel ({row}, {column})")


def uniform_source_block(plan, src_x, src_y):
    """Rows of the source block alternate between the source images richest in exact 0 and in
    exact 255 at that place."""
    for r in range(8):
        row = 8 * src_y + r
        value = 0 if r % 2 == 0 else 255
        columns = range(8 * src_x, 8 * src_x + 8)
        image = max(range(8), key=lambda k: sum(g.SOURCES[k][row][c] == value for c in columns))
        plan.beats[row, (8 * src_x) // 16] = image


def uniform_places(window, value):
    """Places of 8x8 jobs whose whole 15x15 window holds value."""
    places = []
    for y in range(LOW, 68):
        for x in range(LOW, 68):
            if all(window[r][c] == value for r in range(y - 3, y + 12) for c in range(x - 3, x + 12)):
                places.append((x, y))
    return places


def build():
    plan = Plan()

    # uniform windows at every phase, on a source block with exact 0 and 255 in every other row
    uniform_source_block(plan, 0, 0)
    for value in (255, 0):
        places = uniform_places(g.WINDOWS[2], value)
        if not places:
            raise ValueError(f"window image 2 has no uniform {value} place")
        x, y = places[0]
        for phase in range(16):
            plan.job(2, phase, (phase + 5) % 16, x, y, note=f"all-{value} window")

    # the edge sums and the largest and smallest vertical sums, each with source 0 and source 255
    for total, image, h, fx, v, fy, row, column in EDGES:
        for value in (0, 255):
            plan.pixel_job(image, fx, fy, row, column, value, note=f"sum {total}, source {value}")
    ends = (max(VERTICAL, key=lambda t: t[-1]), min(VERTICAL, key=lambda t: t[-1]))
    for _, fy, _, image, h, fx, row, column, total in ends:
        for value in (0, 255):
            plan.pixel_job(image, fx, fy, row, column, value, note=f"sum {total}, source {value}")

    # every vertical phase at its largest and smallest sum, then every horizontal phase
    for v, fy, name, image, h, fx, row, column, total in VERTICAL:
        plan.pixel_job(image, fx, fy, row, column, note=f"vertical {v} phase {fy} {name}")
    for k, fx, name, image, row, column, total in HORIZONTAL:
        if plan.covering(image, fx, row, column) is None:
            y = clamp(row - 4, LOW, 67)
            x = clamp(column - 4, LOW, 67)
            plan.job(image, fx, fx, x, y, note=f"horizontal {k} phase {fx} {name}")

    # window rows 0 and 78 and strip row 38, from 32x32 jobs at the top and bottom
    plan.job(7, 3, 11, LOW, LOW, n=32, note="window row 0")
    plan.job(7, 13, 6, 75 - 32, 75 - 32, n=32, src_x=4, src_y=4, note="window row 78")
    return plan


def check(plan):
    """The model and images still give the places of the table."""
    for total, image, h, fx, v, fy, row, column in EDGES:
        for job in plan.jobs:
            if job["note"].startswith(f"sum {total},"):
                found = vertical_sum(g.WINDOWS[image], h, fx, v, fy, row, column, job["x"], job["y"], job["n"])
                if found != total:
                    raise ValueError(f"edge sum {total} reads {found}")
    for v, fy, name, image, h, fx, row, column, total in VERTICAL:
        found = vertical_sum(g.WINDOWS[image], h, fx, v, fy, row, column, clamp(column - 7, LOW, 67),
                             clamp(row - 7, LOW, 67), 8)
        if found != total:
            raise ValueError(f"vertical {v} phase {fy} {name} reads {found}, the table {total}")
    for k, fx, name, image, row, column, total in HORIZONTAL:
        found = horizontal_sum(g.WINDOWS[image], k, fx, row, column)
        if found != total:
            raise ValueError(f"horizontal {k} phase {fx} {name} reads {found}, the table {total}")


def source_image(plan):
    """The source buffer's image, with every beat that no job needs taken from source image 4."""
    image = []
    for row in range(m.SOURCE_SIZE):
        line = []
        for beat in range(m.SOURCE_SIZE // m.BEAT_PIXELS):
            k = plan.beats.get((row, beat), 4)
            line.extend(g.SOURCES[k][row][m.BEAT_PIXELS * beat:m.BEAT_PIXELS * (beat + 1)])
        image.append(line)
    return image


def bin_of(rounded):
    if rounded < -1:
        return "<-1"
    if rounded in (-1, 0, 255, 256):
        return str(rounded)
    return ">256" if rounded > 256 else "1..254"


def coverage(plan, source):
    """Rounded predictions by bin and source value, and the edge sums, over every pair of every job."""
    bins = {}
    edges = {total: 0 for total in EDGE_SUMS}
    for job in plan.jobs:
        n = job["n"]
        size = {8: 0, 16: 1, 32: 2}[n]
        desc = m.pack_descriptor(size, job["src_x"], job["src_y"], 0, 0, 0, 0, 16 * job["x"] + job["fx"],
                                 16 * job["y"] + job["fy"], 0, 0, 0, 0)
        window = g.WINDOWS[job["image"]]
        rows = [m.intermediate(window, desc, h) for h in range(3)]
        for pair in range(m.PAIRS):
            sums = m.vertical_sums(rows[pair % 3], desc, pair // 3)
            for r in range(n):
                for c in range(n):
                    total = sums[r][c]
                    pixel = source[8 * job["src_y"] + r][8 * job["src_x"] + c]
                    key = (bin_of(total >> m.INTER_ROUND1), pixel if pixel in (0, 255) else "other")
                    bins[key] = bins.get(key, 0) + 1
                    if total in edges:
                        edges[total] += 1
    return bins, edges


def write_case(plan):
    g.HEADER = "// tests/gen_extremes.py wrote this file; run it again instead of editing"
    c = g.Case("extremes", 91, 400000)
    source = source_image(plan)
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

    c.phase(2, "jobs by window image, the two windows in turn")
    images = []
    for job in plan.jobs:
        if job["image"] not in images:
            images.append(job["image"])
    for number, image in enumerate(images):
        window = number % 2
        c.fill_ref(window, image)
        group = [job for job in plan.jobs if job["image"] == image]
        for k, job in enumerate(group):
            last = k == len(group) - 1 and number + 2 < len(images)
            c.job({8: 0, 16: 1, 32: 2}[job["n"]], job["src_x"], job["src_y"], 0, window,
                  16 * job["x"] + job["fx"], 16 * job["y"] + job["fy"], win_last=int(last))
    c.quiet()
    c.end()
    c.write_file()
    return c, source


def main():
    if "--search" in sys.argv:
        search()
        return
    plan = build()
    check(plan)
    c, source = write_case(plan)
    bins, edges = coverage(plan, source)
    missing = [f"{b} with source {v}" for b in ("<-1", "-1", "0", "255", "256", ">256") for v in (0, 255)
               if (b, v) not in bins]
    missing += [f"sum {total}" for total, count in edges.items() if count == 0]
    if missing:
        raise ValueError("the case misses " + ", ".join(missing))
    print(f"{c.name}: {len(c.words)} words, {c.jobs} jobs")
    for b in ("<-1", "-1", "0", "1..254", "255", "256", ">256"):
        print(f"  rounded {b}: " + ", ".join(f"source {v} {bins.get((b, v), 0)}" for v in (0, 255, "other")))
    print("  edge sums: " + ", ".join(f"{total} {count}" for total, count in edges.items()))


if __name__ == "__main__":
    main()
