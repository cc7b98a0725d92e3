#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases/NAME/ from the reference model."""

import argparse
import glob
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hmp_model as m

HEADER = "// written by model/make_cases.py"
PICTURE_WORDS = 16

# Split chances per block size in units (8, 4, 2) for each record style
STYLES = {
    "hevc16": {8: 1.0, 4: 0.7, 2: 0.06},
    "mixed": {8: 0.7, 4: 0.5, 2: 0.3},
    "coarse": {8: 0.35, 4: 0.25, 2: 0.1},
    "whole": {8: 0.0, 4: 0.0, 2: 0.0},
}


# Source content

class Texture:
    """A detail level per 64x64 area, so that neighbouring CTUs differ and scores spread."""

    def __init__(self, rng):
        self.rng = rng
        self.cells = {}

    def level(self, x, y):
        key = (x >> 3, y >> 3)
        if key not in self.cells:
            self.cells[key] = self.rng.choice([0.2, 0.5, 1.0, 1.0, 2.0, 4.0])
        return self.cells[key]


def block(rng, texture, x, y, wlog, hlog, depth):
    size = max(wlog, hlog)
    detail = texture.level(x, y)
    inter = int(rng.random() < 0.6)
    skip = int(inter and rng.random() < 0.3)
    energy = 0 if skip else min(65535, int(rng.uniform(0.5, 1.5) * detail * [2400, 1200, 600, 250][size]))
    bits = min(65535, int(energy / 6 + rng.uniform(4, 40) * (1 + 2 * (1 - inter))))
    return m.Record(x, y, wlog, hlog, inter=inter, skip=skip, depth=depth,
                    intra_dir=0 if inter else rng.randrange(35), energy=energy, bits=bits,
                    reserved_low=rng.getrandbits(27), reserved_high=rng.getrandbits(32))


def partition(rng, texture, style, x, y, size, depth, out):
    """Blocks of one square area of size units in decoding order."""
    chance = STYLES[style].get(size, 0.0)
    if size > 1 and rng.random() < chance:
        half = size // 2
        for dy in (0, half):
            for dx in (0, half):
                partition(rng, texture, style, x + dx, y + dy, half, depth + 1, out)
        return
    log = size.bit_length() - 1
    if log >= 1 and rng.random() < 0.15:
        # Two rectangular halves
        if rng.random() < 0.5:
            out.append(block(rng, texture, x, y, log, log - 1, depth))
            out.append(block(rng, texture, x, y + size // 2, log, log - 1, depth))
        else:
            out.append(block(rng, texture, x, y, log - 1, log, depth))
            out.append(block(rng, texture, x + size // 2, y, log - 1, log, depth))
        return
    out.append(block(rng, texture, x, y, log, log, depth))


def macroblock(rng, texture, x, y, split_share):
    pick = rng.random()
    if pick < split_share:
        return [block(rng, texture, x + dx, y + dy, 0, 0, 1) for dy in (0, 1) for dx in (0, 1)]
    if pick < split_share + 0.1:
        return [block(rng, texture, x, y, 1, 0, 1), block(rng, texture, x, y + 1, 1, 0, 1)]
    if pick < split_share + 0.2:
        return [block(rng, texture, x, y, 0, 1, 1), block(rng, texture, x + 1, y, 0, 1, 1)]
    return [block(rng, texture, x, y, 1, 1, 0)]


def superblock(rng, texture, style, x, y):
    """Quadrant pieces of a 128x128 superblock, each quadrant's records together."""
    quadrants = [[] for _ in range(4)]
    pick = rng.random()
    if pick < 0.2:
        for q in range(4):
            quadrants[q].append(block(rng, texture, x + 8 * (q & 1), y + 8 * (q >> 1), 3, 3, 0))
    elif pick < 0.35:
        for half in range(2):
            piece = block(rng, texture, x, y + 8 * half, 3, 3, 0)
            right = m.Record(**{**piece.__dict__, "x": x + 8})
            quadrants[2 * half] += [piece]
            quadrants[2 * half + 1] += [right]
    elif pick < 0.5:
        for half in range(2):
            piece = block(rng, texture, x + 8 * half, y, 3, 3, 0)
            lower = m.Record(**{**piece.__dict__, "y": y + 8})
            quadrants[half] += [piece]
            quadrants[half + 2] += [lower]
    else:
        for q in range(4):
            partition(rng, texture, style, x + 8 * (q & 1), y + 8 * (q >> 1), 8, 1, quadrants[q])
    return [record for quadrant in quadrants for record in quadrant]


def source_records(rng, setting, style, split_share=0.25):
    """Records of one picture in raster order of source CTUs."""
    s = setting
    texture = Texture(rng)
    size = 1 << s.ctu_log
    records = []
    for row in range(-(-s.height // size)):
        for col in range(-(-s.width // size)):
            x, y = col * size, row * size
            if s.ctu_code == 0:
                blocks = macroblock(rng, texture, x, y, split_share)
            elif s.ctu_code == 3:
                blocks = superblock(rng, texture, style, x, y)
            else:
                blocks = []
                partition(rng, texture, style, x, y, size, 0, blocks)
            blocks = [b for b in blocks if b.x < s.width and b.y < s.height]
            blocks[-1].last = 1
            records += blocks
    records[0].sop = 1
    return records


# Thresholds

def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def spread_thresholds(score_lists, low_share=0.35, high_share=0.75):
    nodes = {0: [0], 1: [1, 2, 3, 4], 2: list(range(5, 21))}
    lo, hi = [], []
    for depth in range(3):
        values = [scores[node] for scores in score_lists for node in nodes[depth]]
        low = percentile(values, low_share)
        high = max(low, percentile(values, high_share))
        lo.append(min(low, 16383))
        hi.append(min(high, 16383))
    return lo, hi


# Case files

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.pictures = []
        self.extra = {}

    def add(self, setting, records, gaps):
        assert m.commit_check(setting), (self.name, setting)
        self.pictures.append((setting, records, gaps))

    def hints(self, lo=None, hi=None):
        return [[ctu.hint for ctu in m.picture(s, records, lo, hi)] for s, records, _ in self.pictures]

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        picture_words = [len(self.pictures)]
        record_lines, hint_lines = [], []
        for s, records, gaps in self.pictures:
            regs = s.regs()
            hints = [ctu.hint for ctu in m.picture(s, records)]
            words = [regs[name] for name in m.REG_ORDER]
            words += [len(record_lines), len(records), len(hint_lines), len(hints)]
            picture_words += words + [0] * (PICTURE_WORDS - len(words))
            record_lines += [f"{gap:02x}{record.pack():032x}" for gap, record in zip(gaps, records)]
            hint_lines += [f"{hint:064x}" for hint in hints]
        write_hex(os.path.join(folder, "pictures.hex"), [f"{word:08x}" for word in picture_words])
        write_hex(os.path.join(folder, "records.hex"), record_lines)
        write_hex(os.path.join(folder, "hints.hex"), hint_lines)
        for file, lines in self.extra.items():
            write_hex(os.path.join(folder, file), lines)


def write_hex(path, lines):
    with open(path, "w") as out:
        out.write(HEADER + "\n")
        out.write("\n".join(lines) + "\n")


def gaps_none(records):
    return [0] * len(records)


def gaps_random(rng, records, idle=0.3, long_share=0.03):
    gaps = []
    for _ in records:
        pick = rng.random()
        gaps.append(rng.randrange(60, 256) if pick < long_share else rng.randrange(1, 9) if pick < idle else 0)
    return gaps


def geometry(width, height, step, phase_x=0, phase_y=0, ctu_code=2):
    """A setting whose target covers the source, as many CTUs as condition 4 allows."""
    tgt_w = 1
    while tgt_w < 64 and phase_x + 8 * 8 * tgt_w * step < width * m.UNIT_Q8:
        tgt_w += 1
    tgt_h = 1
    while tgt_h < 127 and phase_y + 8 * 8 * tgt_h * step < height * m.UNIT_Q8:
        tgt_h += 1
    return m.Setting(width, height, ctu_code, step, phase_x, phase_y, tgt_w, tgt_h)


def with_thresholds(settings_and_records, low_share=0.35, high_share=0.75):
    scores = [scores for s, records in settings_and_records for scores in m.picture_scores(s, records)]
    lo, hi = spread_thresholds(scores, low_share, high_share)
    for s, _ in settings_and_records:
        s.lo, s.hi = list(lo), list(hi)
    return lo, hi


def simple_case(name, seed, pictures, gap_kind="none"):
    """pictures: [(setting, style)]. One threshold set for the whole case."""
    case = Case(name, seed)
    made = [(s, source_records(case.rng, s, style)) for s, style in pictures]
    with_thresholds(made)
    for s, records in made:
        gaps = gaps_random(case.rng, records) if gap_kind == "random" else gaps_none(records)
        case.add(s, records, gaps)
    return case


# Cases

def case_workload():
    return simple_case("workload", 1, [(geometry(480, 48, 512), "hevc16")])


def case_stalls():
    # A 21-row ring under a 32-row source, so that records wait for ring space behind stalled hints
    case = Case("stalls", 2)
    s = geometry(384, 32, 480, 512, 0)
    records = source_records(case.rng, s, "mixed")
    with_thresholds([(s, records)])
    case.add(s, records, gaps_random(case.rng, records, idle=0.15, long_share=0.005))
    return case


def case_scales():
    return simple_case("scales", 3, [
        (geometry(64, 32, 256, 300, 1500), "mixed"),
        (geometry(50, 32, 384, 1000, 700), "mixed"),
        (geometry(64, 32, 512, 2047, 1024), "mixed"),
        (geometry(40, 24, 333, 77, 1999), "mixed"),
    ])


def case_edges():
    first = geometry(32, 135, 384)
    wide = geometry(512, 17, 384)
    assert (first.tgt_w, first.tgt_h, wide.tgt_w, wide.tgt_h) == (3, 12, 43, 2)
    # 32x32 source CTUs, two to a region, with partial CTUs on the right and bottom edges
    ctu32 = geometry(44, 30, 448, 600, 300, ctu_code=1)
    return simple_case("edges", 4, [(first, "mixed"), (wide, "coarse"), (geometry(16, 16, 256), "mixed"),
                                    (ctu32, "mixed")])


def case_avc():
    return simple_case("avc", 5, [(geometry(128, 48, 512, ctu_code=0), "mixed")])


def case_superblocks():
    s = geometry(128, 44, 384, ctu_code=3)
    assert (s.tgt_w, s.tgt_h) == (11, 4)
    return simple_case("superblocks", 6, [(s, "mixed")])


def case_race():
    case = Case("race", 7)
    s = geometry(128, 16, 256)
    records = source_records(case.rng, s, "whole")
    with_thresholds([(s, records)])
    gaps = [0 if n % 2 else case.rng.randrange(100, 160) for n in range(len(records))]
    case.add(s, records, gaps)
    return case


def case_geometry():
    return simple_case("geometry", 8, [(geometry(512, 32, 512), "coarse"), (geometry(256, 24, 512, 1024, 0), "mixed")])


def case_thresholds():
    case = Case("thresholds", 9)
    s = geometry(64, 32, 256)
    records = source_records(case.rng, s, "mixed")
    old_lo, old_hi = with_thresholds([(s, records)], 0.35, 0.75)
    new_lo, new_hi = spread_thresholds(m.picture_scores(s, records), 0.05, 0.2)
    case.add(s, records, gaps_none(records))
    old = case.hints()[0]
    new = case.hints(new_lo, new_hi)[0]
    differ = sum(a != b for a, b in zip(old, new))
    assert differ == len(old), f"thresholds: only {differ} of {len(old)} hints differ"
    thresholds = [f"{new_lo[d] | new_hi[d] << 14:08x}" for d in range(3)]
    case.extra = {"hints_new.hex": [f"{hint:064x}" for hint in new], "thresholds_new.hex": thresholds}
    return case


def case_resets():
    case = Case("resets", 10)
    pictures = [
        geometry(64, 32, 256),
        geometry(32, 16, 256),
        geometry(64, 32, 384, 100, 200),
        geometry(64, 32, 256),
        geometry(32, 16, 512),
        geometry(8, 8, 256),
    ]
    styles = ["mixed", "mixed", "mixed", "mixed", "mixed", "whole"]
    made = [(s, source_records(case.rng, s, style)) for s, style in zip(pictures, styles)]
    with_thresholds(made)
    for s, records in made:
        case.add(s, records, gaps_none(records))
    return case


def commit_settings(rng):
    """(setting, accepted) pairs for the commit check."""
    plan = [
        m.Setting(512, 270, 2, 499, 0, 0, 33, 18),
        m.Setting(512, 270, 3, 384, 0, 0, 43, 23),
        m.Setting(512, 270, 2, 512, 0, 0, 32, 17),
        m.Setting(512, 270, 2, 384, 0, 0, 43, 23),
        m.Setting(512, 270, 3, 512, 0, 0, 32, 17),
        m.Setting(512, 270, 3, 512, 1024, 1024, 32, 16),
        m.Setting(512, 270, 3, 256, 0, 0, 64, 34),
        m.Setting(480, 270, 2, 512, 0, 0, 30, 17),
        m.Setting(480, 270, 2, 500, 0, 1800, 30, 17),
        m.Setting(240, 135, 3, 384, 0, 0, 20, 12),
        m.Setting(0, 135, 2, 512, 0, 0, 15, 9),
        m.Setting(513, 135, 2, 512, 0, 0, 15, 9),
        m.Setting(240, 0, 2, 512, 0, 0, 15, 9),
        m.Setting(240, 1023, 2, 512, 0, 0, 15, 9),
        m.Setting(240, 135, 2, 255, 0, 0, 15, 9),
        m.Setting(240, 135, 2, 513, 0, 0, 15, 9),
        m.Setting(240, 135, 2, 1023, 0, 0, 15, 9),
        m.Setting(240, 135, 2, 512, 0, 0, 0, 9),
        m.Setting(240, 135, 2, 512, 0, 0, 65, 9),
        m.Setting(240, 135, 2, 512, 0, 0, 15, 0),
        m.Setting(240, 135, 2, 512, 0, 0, 16, 9),
        m.Setting(240, 135, 2, 512, 0, 0, 15, 10),
        m.Setting(240, 135, 2, 512, 0, 0, 15, 9, [300, 256, 256], [299, 4096, 4096]),
        m.Setting(240, 135, 2, 512, 0, 0, 15, 9, [256, 300, 256], [4096, 299, 4096]),
        m.Setting(240, 135, 2, 512, 0, 0, 15, 9, [256, 256, 300], [4096, 4096, 299]),
        m.Setting(240, 135, 2, 512, 0, 0, 15, 9, [7, 7, 7], [7, 7, 7]),
        m.Setting(1, 1, 0, 256, 0, 0, 1, 1),
        m.Setting(1, 1, 0, 256, 2047, 2047, 1, 1),
        m.Setting(512, 1023, 2, 256, 0, 0, 64, 127),
        # Spans that a half-unit error in the running row sum would let through
        m.Setting(391, 107, 2, 430, 1942, 47, 30, 8),
        m.Setting(512, 136, 1, 402, 1974, 135, 41, 11),
        # Ring rows of 25 and 18 (pitches 10 and 14), spans equal to the ring and one row over
        m.Setting(300, 200, 3, 268, 0, 320, 36, 24),
        m.Setting(300, 200, 3, 292, 0, 320, 33, 22),
        m.Setting(430, 200, 1, 420, 0, 320, 33, 16),
        m.Setting(430, 200, 1, 452, 0, 832, 31, 15),
    ]
    pairs = [(s, m.commit_check(s)) for s in plan]
    for _ in range(12):
        width = rng.choice([rng.randrange(1, 513), 480, 512])
        ctu_code = rng.randrange(4)
        step = rng.randrange(256, 513)
        s = geometry(width, rng.randrange(8, 300), step, rng.randrange(2048), rng.randrange(2048), ctu_code)
        pairs.append((s, m.commit_check(s)))
    return pairs


def case_registers():
    case = Case("registers", 11)
    s = geometry(32, 16, 256)
    records = source_records(case.rng, s, "mixed")
    with_thresholds([(s, records)])
    case.add(s, records, gaps_none(records))
    case.add(m.Setting(**{**s.__dict__, "lo": list(s.lo), "hi": list(s.hi)}), records, gaps_none(records))
    ctus = m.sequence([(s, records)])
    assert [bank for bank, _ in ctus[-2:]] == [0, 1]
    nodes = [f"{word:016x}" for _, ctu in ctus[-2:] for word in ctu.words]
    pairs = commit_settings(case.rng)
    commits = [f"{len(pairs):08x}"]
    for setting, accepted in pairs:
        regs = setting.regs()
        commits += [f"{regs[name]:08x}" for name in m.REG_ORDER] + [f"{0 if accepted else 1:08x}"]
    case.extra = {"nodes.hex": nodes, "commits.hex": commits}
    return case


# Pictures whose commits meet their sop handshakes

SOP_A = m.Setting(160, 16, 2, 256, 0, 0, 20, 2)
SOP_B = m.Setting(64, 8, 2, 512, 0, 0, 4, 1)
SOP_C = m.Setting(40, 24, 3, 384, 100, 200, 4, 2)


def committed_in_turn(case, settings, style="whole"):
    """Pictures whose commits each follow the sop handshake of the picture before."""
    events = []
    for n, s in enumerate(settings):
        events += [(2 * n, "commit", s), (2 * n + 1, "sop", None)]
    bound, pending = m.bound_geometry(events)
    assert bound == settings and not pending, case.name
    for s in bound:
        records = source_records(case.rng, s, style)
        case.add(s, records, gaps_none(records))


def case_sop_geometry():
    # 64x64 CTUs sent whole, one record each, and 128x128 superblocks in quadrants
    case = Case("sop_geometry", 12)
    committed_in_turn(case, [SOP_A, SOP_B, SOP_C])
    return case


def case_sop_stalls():
    # Two pictures of one record each between b and c, so that sops follow each other closely
    case = Case("sop_stalls", 13)
    single = m.Setting(8, 8, 2, 384, 500, 700, 1, 1)
    other = m.Setting(8, 8, 2, 256, 0, 0, 1, 1)
    committed_in_turn(case, [SOP_A, SOP_B, single, other, SOP_C])
    assert [len(records) for _, records, _ in case.pictures[2:4]] == [1, 1]
    return case


def case_sop_commit():
    # One picture twice: on the geometry pending before the commit, and on the committed one.
    # A commit in the cycle of the sop handshake leaves the first, one a cycle earlier gives the second.
    case = Case("sop_commit", 14)
    old = m.Setting(16, 8, 2, 256, 0, 0, 2, 1)
    new = m.Setting(16, 8, 2, 512, 300, 100, 1, 1)
    records = source_records(case.rng, old, "whole")
    same_cycle, _ = m.bound_geometry([(0, "commit", old), (5, "commit", new), (5, "sop", None), (9, "sop", None)])
    earlier, _ = m.bound_geometry([(0, "commit", old), (4, "commit", new), (5, "sop", None), (9, "sop", None)])
    assert same_cycle == [old, new] and earlier == [new, new]
    for s in (old, new):
        case.add(s, records, gaps_none(records))
    hints = case.hints()
    assert len(hints[0]) != len(hints[1])
    return case


# AVC at 2:1, one record a macroblock

def macroblock_records(rng, setting):
    s = setting
    texture = Texture(rng)
    records = [block(rng, texture, x, y, 1, 1, 0) for y in range(0, s.height, 2) for x in range(0, s.width, 2)]
    for record in records:
        record.last = 1
    records[0].sop = 1
    return records


def case_avc_1080():
    # The testbench sends the picture twice, back to back
    case = Case("avc_1080", 15)
    s = m.Setting(240, 136, 0, 512, 0, 0, 15, 9)
    records = macroblock_records(case.rng, s)
    assert len(records) == 8160
    case.add(s, records, gaps_none(records))
    return case


def case_avc_4096():
    case = Case("avc_4096", 16)
    s = m.Setting(512, 64, 0, 512, 0, 0, 32, 4)
    records = macroblock_records(case.rng, s)
    with_thresholds([(s, records)])
    case.add(s, records, gaps_none(records))
    return case


# Second slots of the retirement queue and of the bound geometry

def picture_ends(name, seed, ctu_code, sizes):
    """Pictures sent one at a time, one record a source CTU, from (width, height, step)."""
    case = Case(name, seed)
    made = []
    for width, height, step in sizes:
        s = geometry(width, height, step, ctu_code=ctu_code)
        records = macroblock_records(case.rng, s) if ctu_code == 0 else source_records(case.rng, s, "whole")
        made.append((s, records))
    with_thresholds(made)
    for s, records in made:
        case.add(s, records, gaps_none(records))
    return case


def case_picture_ends_16():
    # Odd heights leave a last region row of one unit row, and most widths a last region column of
    # one to three macroblocks, so the picture's last regions close a few cycles apart while the
    # lanes still read. The first picture is one target CTU, the fourth has whole regions only.
    return picture_ends("picture_ends_16", 17, 0, [(9, 5, 512), (10, 23, 256), (13, 23, 256), (24, 20, 384),
                                                   (33, 19, 384), (38, 25, 384), (30, 31, 512), (35, 19, 384)])


def case_picture_ends_32():
    # Heights of 4k + 1 leave a last region row of one unit row, and most widths a last region
    # column of one CTU
    return picture_ends("picture_ends_32", 18, 1, [(12, 17, 256), (16, 17, 256), (9, 21, 384), (20, 33, 384),
                                                   (36, 21, 384), (39, 25, 384), (10, 29, 512), (28, 33, 512)])


def case_sop_skid():
    # A picture of 32 target CTUs at 1:1 keeps the scheduler busy while three one-record pictures
    # follow it. The commit between the first two sops reaches only the second, and the third sop
    # finds no geometry pending and keeps the second picture's.
    case = Case("sop_skid", 21)
    running = m.Setting(64, 32, 2, 256, 0, 0, 8, 4)
    older = m.Setting(8, 8, 2, 384, 500, 700, 1, 1)
    newer = m.Setting(8, 8, 2, 256, 0, 0, 1, 1)
    events = [(0, "commit", running), (1, "sop", None), (2, "commit", older), (3, "sop", None),
              (4, "commit", newer), (5, "sop", None), (6, "sop", None)]
    bound, pending = m.bound_geometry(events)
    assert bound == [running, older, newer, newer] and not pending
    made = [(s, source_records(case.rng, s, "whole")) for s in bound]
    assert [len(records) for _, records in made[1:]] == [1, 1, 1]
    with_thresholds(made)
    for s, records in made:
        case.add(s, records, gaps_none(records))
    for (s, records), other in zip(made[1:], [newer, older, older]):
        other = m.Setting(**{**other.__dict__, "lo": s.lo, "hi": s.hi})
        hint, other_hint = m.picture(s, records)[0].hint, m.picture(other, records)[0].hint
        assert hint != other_hint, "the hints do not tell the two geometries apart"
    return case


SECOND_SLOT_CASES = [case_picture_ends_16, case_picture_ends_32, case_sop_skid]


CASES = [case_workload, case_stalls, case_scales, case_edges, case_avc, case_superblocks, case_race,
         case_geometry, case_thresholds, case_resets, case_registers, case_sop_geometry, case_sop_stalls,
         case_sop_commit, case_avc_1080, case_avc_4096]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    for make in CASES + SECOND_SLOT_CASES:
        name = make.__name__[len("case_"):]
        if args.only and name not in args.only:
            continue
        case = make()
        folder = os.path.join(args.out, case.name)
        # The workload's reference trace comes from scripts/capture_trace.py and is kept
        for stale in glob.glob(os.path.join(folder, "*.hex")):
            if os.path.basename(stale) != "trace.hex":
                os.remove(stale)
        case.write(args.out)
        records = sum(len(p[1]) for p in case.pictures)
        hints = sum(p[0].tgt_w * p[0].tgt_h for p in case.pictures)
        print(f"{case.name}: {len(case.pictures)} pictures, {records} records, {hints} hints")


if __name__ == "__main__":
    main()
