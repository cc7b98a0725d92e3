"""Reference model of the hint mapper: commit check, ingest, re-grid, aggregation, walker, priors and hint records."""

from dataclasses import dataclass, field

UNIT_Q8 = 2048
SCORE_MAX = 16383
NODES = 85
RESERVED_THRESH = 0xF0000000

RESET_REGS = {
    "SRC_SIZE": 240 | 135 << 16,
    "SRC_FORMAT": 2,
    "SCALE": 512,
    "PHASE": 0,
    "TGT_SIZE": 15 | 9 << 16,
    "THRESH0": 256 | 4096 << 14,
    "THRESH1": 256 | 4096 << 14,
    "THRESH2": 256 | 4096 << 14,
}

REG_ORDER = ["SRC_SIZE", "SRC_FORMAT", "SCALE", "PHASE", "TGT_SIZE", "THRESH0", "THRESH1", "THRESH2"]

REG_MASK = {
    "SRC_SIZE": 0x03FF03FF,
    "SRC_FORMAT": 0x00000003,
    "SCALE": 0x000003FF,
    "PHASE": 0x07FF07FF,
    "TGT_SIZE": 0x007F007F,
    "THRESH0": 0x0FFFFFFF,
    "THRESH1": 0x0FFFFFFF,
    "THRESH2": 0x0FFFFFFF,
    "NODE_SEL": 0x0000017F,
}


@dataclass
class Setting:
    width: int
    height: int
    ctu_code: int
    step: int
    phase_x: int
    phase_y: int
    tgt_w: int
    tgt_h: int
    lo: list = field(default_factory=lambda: [256, 256, 256])
    hi: list = field(default_factory=lambda: [4096, 4096, 4096])

    # Register view
    def regs(self):
        values = {
            "SRC_SIZE": self.width | self.height << 16,
            "SRC_FORMAT": self.ctu_code,
            "SCALE": self.step,
            "PHASE": self.phase_x | self.phase_y << 16,
            "TGT_SIZE": self.tgt_w | self.tgt_h << 16,
        }
        for depth in range(3):
            values[f"THRESH{depth}"] = self.lo[depth] | self.hi[depth] << 14
        return values

    @classmethod
    def from_regs(cls, values):
        def reg(name):
            return values[name] & REG_MASK[name]
        thresholds = [reg(f"THRESH{depth}") for depth in range(3)]
        return cls(width=reg("SRC_SIZE") & 0x3FF, height=reg("SRC_SIZE") >> 16,
                   ctu_code=reg("SRC_FORMAT"), step=reg("SCALE"),
                   phase_x=reg("PHASE") & 0x7FF, phase_y=reg("PHASE") >> 16,
                   tgt_w=reg("TGT_SIZE") & 0x7F, tgt_h=reg("TGT_SIZE") >> 16,
                   lo=[value & 0x3FFF for value in thresholds], hi=[value >> 14 for value in thresholds])

    # Derived geometry
    @property
    def ctu_log(self):
        return self.ctu_code + 1

    @property
    def pitch(self):
        return (self.width + 31) // 32 * 32

    @property
    def ring_rows(self):
        return min(32, 8192 // self.pitch)

    @property
    def region_log(self):
        return min(self.ctu_log, 3)

    def x0(self, i):
        return self.phase_x + i * 8 * self.step

    def y0(self, j):
        return self.phase_y + j * 8 * self.step

    def fx0(self, col):
        return self.x0(8 * col) >> 11

    def fx1(self, col):
        return (min(self.x0(8 * col) + 64 * self.step, self.width * UNIT_Q8) - 1) >> 11

    def fy0(self, row):
        return self.y0(8 * row) >> 11

    def fy1(self, row):
        return (min(self.y0(8 * row) + 64 * self.step, self.height * UNIT_Q8) - 1) >> 11

    def row_span(self, row):
        end = min(((self.fy1(row) >> self.ctu_log) + 1) << self.ctu_log, self.height)
        return end - self.fy0(row)


def commit_check(setting):
    """True where the commit accepts the staged setting."""
    s = setting
    if not (1 <= s.width <= 512 and 1 <= s.height <= 1023):
        return False
    if not 256 <= s.step <= 512:
        return False
    if not (1 <= s.tgt_w <= 64 and 1 <= s.tgt_h <= 127):
        return False
    if s.x0(8 * (s.tgt_w - 1)) >= s.width * UNIT_Q8 or s.y0(8 * (s.tgt_h - 1)) >= s.height * UNIT_Q8:
        return False
    if any(s.lo[depth] > s.hi[depth] for depth in range(3)):
        return False
    return all(s.row_span(row) <= s.ring_rows for row in range(s.tgt_h))


# Geometry of each picture

def bound_geometry(events):
    """(setting of each picture, GEOMETRY_PENDING at the end) from [(cycle, kind, setting)].

    kind is "commit" for an accepted commit, whose setting is given, or "sop" for a sop record
    taken at the port (setting None). A picture takes the geometry that is pending when its sop
    record is taken, else the one that the picture before it took. A commit accepted in the cycle
    of a sop handshake stays pending for the next picture, so within a cycle the sop comes first.
    Thresholds are not bound here: they act from the commit on.
    """
    latest = Setting.from_regs(RESET_REGS)
    pending = False
    bound = []
    for _, kind, setting in sorted(events, key=lambda event: (event[0], event[1] != "sop")):
        if kind == "sop":
            bound.append(latest)
            pending = False
        elif kind == "commit":
            latest = setting
            pending = True
        else:
            raise ValueError(f"no event named {kind}")
    return bound, pending


# Records

@dataclass
class Record:
    x: int
    y: int
    wlog: int
    hlog: int
    inter: int = 0
    skip: int = 0
    depth: int = 0
    intra_dir: int = 0
    energy: int = 0
    bits: int = 0
    sop: int = 0
    last: int = 0
    reserved_low: int = 0
    reserved_high: int = 0

    def pack(self):
        word = self.sop | self.last << 1 | self.x << 2 | self.y << 12 | self.wlog << 22 | self.hlog << 24
        word |= self.inter << 26 | self.skip << 27 | self.depth << 28 | self.intra_dir << 31
        word |= self.reserved_low << 37 | self.energy << 64 | self.bits << 80 | self.reserved_high << 96
        return word

    @classmethod
    def unpack(cls, word):
        def bits(low, width):
            return word >> low & ((1 << width) - 1)
        return cls(x=bits(2, 10), y=bits(12, 10), wlog=bits(22, 2), hlog=bits(24, 2), inter=bits(26, 1),
                   skip=bits(27, 1), depth=bits(28, 3), intra_dir=bits(31, 6), energy=bits(64, 16),
                   bits=bits(80, 16), sop=bits(0, 1), last=bits(1, 1), reserved_low=bits(37, 27),
                   reserved_high=bits(96, 32))

    def stat_slot(self):
        return self.energy | self.bits << 16

    def mode_slot(self):
        return self.inter | self.skip << 1 | self.depth << 2 | self.intra_dir << 5


# Ingest

class Ingest:
    """Region buffers of one picture, written into a map of unit contents."""

    def __init__(self, setting):
        self.setting = setting
        self.units = {}
        self.region = None
        self.buffer = {}
        self.errors = 0
        self.buffers_written = 0

    def _flush(self):
        if self.region is None:
            return
        s = self.setting
        column, row = self.region
        rows = 1 << s.region_log
        for y in range(row * rows, row * rows + rows):
            if y >= s.height:
                break
            for x in range(column * 8, column * 8 + 8):
                self.units[(x, y)] = self.buffer.get((x, y), (0, 0))
        self.buffers_written += 1
        self.region = None
        self.buffer = {}

    def take(self, record):
        s = self.setting
        if record.x >= s.width or record.y >= s.height:
            self.errors += 1
            return
        region = (record.x >> 3, record.y >> s.region_log)
        if region != self.region:
            self._flush()
            self.region = region
            self.buffer = {}
        rows = 1 << s.region_log
        x_end = record.x + (1 << record.wlog)
        y_end = record.y + (1 << record.hlog)
        region_x_end = region[0] * 8 + 8
        region_y_end = region[1] * rows + rows
        if (x_end > region_x_end and region_x_end < s.width) or (y_end > region_y_end and region_y_end < s.height):
            self.errors += 1
        for y in range(record.y, min(y_end, region_y_end, s.height)):
            for x in range(record.x, min(x_end, region_x_end, s.width)):
                self.buffer[(x, y)] = (record.stat_slot(), record.mode_slot())
        if record.last:
            c = s.ctu_log
            right = ((record.x >> c) + 1) << c
            if right % 8 == 0 or right >= s.width:
                self._flush()

    def close(self):
        self._flush()
        return self.units


def ingest_picture(setting, records):
    ingest = Ingest(setting)
    for record in records:
        ingest.take(record)
    return ingest.close(), ingest.errors


# Leaves

def overlaps(start, end, limit):
    """[(unit, overlap)] of the interval [start, min(end, limit)) in Q8 samples."""
    if start >= limit:
        return []
    end = min(end, limit)
    return [(unit, min(end, (unit + 1) * UNIT_Q8) - max(start, unit * UNIT_Q8))
            for unit in range(start >> 11, ((end - 1) >> 11) + 1)]


def leaf(setting, units, i, j):
    """(E, B, Vi, Vn, Vs) of target leaf column i, row j."""
    s = setting
    x_start = s.x0(i)
    y_start = s.y0(j)
    columns = overlaps(x_start, x_start + 8 * s.step, s.width * UNIT_Q8)
    rows = overlaps(y_start, y_start + 8 * s.step, s.height * UNIT_Q8)
    energy = bits = intra = inter = skip = 0
    for v, oy in rows:
        for u, ox in columns:
            weight = (ox * oy) >> 8
            stat, mode = units[(u, v)]
            energy += ((stat & 0xFFFF) * weight) >> 14
            bits += ((stat >> 16) * weight) >> 14
            vote = weight >> 7
            if not mode & 1:
                intra += vote
            elif mode & 2:
                skip += vote
            else:
                inter += vote
    return energy, bits, intra, inter, skip


# Quadtree

def leaf_node(leaf_col, leaf_row):
    return 21 + 8 * leaf_col + leaf_row


def node_depth(node):
    return 0 if node == 0 else 1 if node < 5 else 2 if node < 21 else 3


def score(depth, children):
    energies = [child[0] for child in children]
    bits = sum(child[1] for child in children)
    return min(SCORE_MAX, ((max(energies) - min(energies)) >> (8 - 2 * depth)) + (bits >> (10 - 2 * depth)))


def node_word(depth, sums):
    energy, _, intra, inter, skip = sums
    return intra | inter << 16 | skip << 32 | (energy >> (2 + 2 * (3 - depth))) << 48


@dataclass
class Ctu:
    row: int
    col: int
    words: list
    scores: list
    hint: int


def ctu_tree(leaves):
    """Sums, scores and node words of one CTU from leaves[leaf_row][leaf_col]."""
    sums = [None] * NODES
    scores = [0] * 21
    for leaf_row in range(8):
        for leaf_col in range(8):
            sums[leaf_node(leaf_col, leaf_row)] = leaves[leaf_row][leaf_col]
    for q in range(4):
        for r in range(4):
            ry = 2 * (q >> 1) + (r >> 1)
            rx = 2 * (q & 1) + (r & 1)
            children = [sums[leaf_node(2 * rx + dx, 2 * ry + dy)] for dy in range(2) for dx in range(2)]
            node = 5 + 4 * q + r
            sums[node] = tuple(map(sum, zip(*children)))
            scores[node] = score(2, children)
        children = [sums[5 + 4 * q + r] for r in range(4)]
        sums[1 + q] = tuple(map(sum, zip(*children)))
        scores[1 + q] = score(1, children)
    children = [sums[1 + q] for q in range(4)]
    sums[0] = tuple(map(sum, zip(*children)))
    scores[0] = score(0, children)
    words = [node_word(node_depth(node), sums[node]) for node in range(NODES)]
    return words, scores


def region_path(region):
    ry, rx = region >> 2, region & 3
    q = 2 * (ry >> 1) + (rx >> 1)
    r = 2 * (ry & 1) + (rx & 1)
    return [0, 1 + q, 5 + 4 * q + r]


def leading(flags):
    count = 0
    for flag in flags:
        if not flag:
            break
        count += 1
    return count


def depth_bounds(scores, lo, hi):
    """[(min, max)] of the sixteen 16x16 regions."""
    bounds = []
    for region in range(16):
        path = region_path(region)
        may = [scores[node] >= lo[depth] for depth, node in enumerate(path)]
        must = [scores[node] >= hi[depth] for depth, node in enumerate(path)]
        bounds.append((leading(must), leading(may)))
    return bounds


def walk_order(scores, lo):
    """Nodes in the order that the walker visits them."""
    order = []

    def visit(node, depth):
        order.append(node)
        if depth < 2 and scores[node] >= lo[depth]:
            for child in range(4):
                visit(1 + child if depth == 0 else 5 + 4 * (node - 1) + child, depth + 1)

    visit(0, 0)
    return order


def prior(votes, total):
    return 0 if total == 0 else min(255, votes * 256 // total)


def priors(word):
    intra, inter, skip = word & 0xFFFF, word >> 16 & 0xFFFF, word >> 32 & 0xFFFF
    total = intra + inter + skip
    return prior(intra, total), prior(inter, total), prior(skip, total)


def hint_record(row, col, first, last, bounds, words):
    hint = col | row << 7 | first << 14 | last << 15
    for region, (low, high) in enumerate(bounds):
        hint |= (low | high << 2) << (16 + 4 * region)
    intra, inter, skip = priors(words[0])
    hint |= intra << 80 | inter << 88 | skip << 96
    for q in range(4):
        intra, inter, skip = priors(words[1 + q])
        hint |= (intra | inter << 8 | skip << 16) << (104 + 24 * q)
    hint |= (words[0] >> 48) << 200
    return hint


def picture(setting, records, lo=None, hi=None):
    """[Ctu] of one picture in hint order, thresholds from the setting unless given."""
    s = setting
    lo = s.lo if lo is None else lo
    hi = s.hi if hi is None else hi
    units, _ = ingest_picture(s, records)
    ctus = []
    for row in range(s.tgt_h):
        for col in range(s.tgt_w):
            leaves = [[leaf(s, units, 8 * col + leaf_col, 8 * row + leaf_row) for leaf_col in range(8)]
                      for leaf_row in range(8)]
            words, scores = ctu_tree(leaves)
            first = int(row == 0 and col == 0)
            last = int(row == s.tgt_h - 1 and col == s.tgt_w - 1)
            hint = hint_record(row, col, first, last, depth_bounds(scores, lo, hi), words)
            ctus.append(Ctu(row, col, words, scores, hint))
    return ctus


def sequence(pictures):
    """[(node bank, Ctu)] of pictures [(setting, records)] sent one after another after rst_n."""
    ctus = [ctu for setting, records in pictures for ctu in picture(setting, records)]
    return [(index % 2, ctu) for index, ctu in enumerate(ctus)]


def picture_scores(setting, records):
    """Scores of every CTU, for choosing thresholds."""
    return [ctu.scores for ctu in picture(setting, records)]
