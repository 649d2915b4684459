"""VC-1 overlap smoothing and loop-filter arithmetic, side-band word and edge rules (SMPTE 421M, 8.5 and 8.6)."""

from dataclasses import dataclass, field

PTYPE_I, PTYPE_P, PTYPE_B, PTYPE_BI = 0, 1, 2, 3
TT_8X8, TT_8X4, TT_4X8, TT_4X4 = 0, 1, 2, 3
BLOCK_CB, BLOCK_CR = 4, 5
CHROMA_BLOCK = {"Cb": BLOCK_CB, "Cr": BLOCK_CR}


# Side-band word

@dataclass
class BlockInfo:
    intra: int = 0
    ttype: int = TT_8X8
    cbp: int = 0
    mvd_left: int = 0
    mvd_top: int = 0

    def pack(self):
        return (self.intra & 1) | (self.ttype & 3) << 1 | (self.cbp & 15) << 3 | \
            (self.mvd_left & 1) << 7 | (self.mvd_top & 1) << 8

    @classmethod
    def unpack(cls, bits):
        return cls(bits & 1, (bits >> 1) & 3, (bits >> 3) & 15, (bits >> 7) & 1, (bits >> 8) & 1)


@dataclass
class Sideband:
    quant: int = 1
    overlap: int = 0
    fieldtx: int = 0
    first: int = 0
    blocks: list = field(default_factory=lambda: [BlockInfo() for _ in range(6)])

    def pack(self):
        word = (self.quant & 31) | (self.overlap & 1) << 5 | (self.fieldtx & 1) << 6 | (self.first & 1) << 7
        for index, block in enumerate(self.blocks):
            word |= block.pack() << (8 + 9 * index)
        return word

    @classmethod
    def unpack(cls, word):
        blocks = [BlockInfo.unpack((word >> (8 + 9 * index)) & 0x1FF) for index in range(6)]
        return cls(word & 31, (word >> 5) & 1, (word >> 6) & 1, (word >> 7) & 1, blocks)


@dataclass
class PictureConfig:
    width: int
    height: int
    ptype: int
    field: int = 0
    bottom: int = 0

    def word(self):
        return (self.width - 1) | (self.height - 1) << 8 | self.ptype << 16 | self.field << 20 | self.bottom << 21

    @classmethod
    def from_word(cls, word):
        return cls((word & 0x7F) + 1, ((word >> 8) & 0x7F) + 1, (word >> 16) & 3, (word >> 20) & 1, (word >> 21) & 1)


# Pixel sites

@dataclass(frozen=True, slots=True)
class Site:
    """Block, quadrant and layout of one pixel, seen from the MB that owns it."""
    mb: Sideband
    fieldtx: bool
    block: int
    quadrant: int
    row: int
    column: int

    @property
    def info(self):
        return self.mb.blocks[self.block]

    @property
    def intra(self):
        return self.mb.blocks[self.block].intra

    @property
    def coded(self):
        return (self.mb.blocks[self.block].cbp >> self.quadrant) & 1


def mb_fieldtx(mb, field_picture):
    return bool(mb.fieldtx) and not field_picture


def luma_site(mb, field_picture, r, c):
    """r, c: position inside the MB (0..15)."""
    fieldtx = mb_fieldtx(mb, field_picture)
    if fieldtx:
        block = (c >= 8) + 2 * (r & 1)
        row = r >> 1
    else:
        block = (c >= 8) + 2 * (r >= 8)
        row = r & 7
    column = c & 7
    return Site(mb, fieldtx, block, 2 * (row >= 4) + (column >= 4), row, column)


def chroma_site(mb, block, r, c):
    """r, c: position inside the 8x8 chroma block. Chroma is never field-transformed."""
    return Site(mb, False, block, 2 * (r >= 4) + (c >= 4), r, c)


# Edge rules

def overlap_enabled(p_site, q_site):
    return bool(p_site.intra and q_site.intra and p_site.mb.overlap and q_site.mb.overlap)


def block_edge_enabled(ptype, field_picture, p_site, q_site, vertical_edge):
    if ptype != PTYPE_P or not field_picture:
        return True
    q_info = q_site.info
    mvd = q_info.mvd_left if vertical_edge else q_info.mvd_top
    return bool(p_site.intra or q_site.intra or mvd or p_site.coded or q_site.coded)


def subblock_edge_present(ptype, q_site, vertical_edge):
    """True when the block holding P5 has a subblock edge in this direction."""
    if ptype not in (PTYPE_P, PTYPE_B) or q_site.intra:
        return False
    if vertical_edge:
        return q_site.info.ttype in (TT_4X8, TT_4X4)
    return q_site.info.ttype in (TT_8X4, TT_4X4)


def subblock_edge_enabled(field_picture, p_site, q_site):
    if not field_picture:
        return True
    return bool(p_site.coded or q_site.coded)


# Overlap smoothing

def clamp_pixel(value):
    return min(255, max(0, value))


def overlap_line(a, b, c, d, k):
    """One line a, b | c, d across the edge. Only the parity of k, the line's index along the edge, matters.

    The results are not clamped. The standard clamps once, after overlap smoothing in both directions, and y1 and
    y2 of an 8-bit line can reach -32 and 287 before that.
    """
    r0, r1 = (4, 3) if k % 2 == 0 else (3, 4)
    y0 = (7 * a + d + r0) >> 3
    y1 = (-a + 7 * b + c + d + r1) >> 3
    y2 = (a + b + 7 * c - d + r0) >> 3
    y3 = (a + 7 * d + r1) >> 3
    return y0, y1, y2, y3


def apply_overlap(plane, positions, k):
    """Smooth four (row, column) positions of plane in place, unclamped, and return how many pixels changed."""
    old = [plane[r][c] for r, c in positions]
    new = overlap_line(*old, k)
    for (r, c), value in zip(positions, new):
        plane[r][c] = value
    return sum(1 for before, after in zip(old, new) if before != after)


def clamp_plane(plane):
    """Clamp every pixel of plane (or window) to 0..255 in place. Positions holding None stay None."""
    for row in plane:
        for index, value in enumerate(row):
            if value is not None:
                row[index] = clamp_pixel(value)


# Loop filter

def loop_filter_line(p, pq, a1_from_a2=False):
    """p: P1..P8. Returns (P4, P5, passed). With a1_from_a2, P1 and P2 are not read and A1 is taken equal to A2."""
    p1, p2, p3, p4, p5, p6, p7, p8 = p
    a0 = (2 * (p3 - p6) - 5 * (p4 - p5) + 4) >> 3
    abs_a0 = abs(a0)
    if abs_a0 >= pq:
        return p4, p5, False
    a2 = abs((2 * (p5 - p8) - 5 * (p6 - p7) + 4) >> 3)
    a1 = a2 if a1_from_a2 else abs((2 * (p1 - p4) - 5 * (p2 - p3) + 4) >> 3)
    a3 = min(a1, a2)
    if a3 >= abs_a0:
        return p4, p5, False
    clip = abs(p4 - p5) >> 1
    if clip == 0:
        return p4, p5, False
    step = min((5 * (abs_a0 - a3)) >> 3, clip)
    if a0 >= 0 and p4 < p5:
        return p4 + step, p5 - step, True
    if a0 < 0 and p4 > p5:
        return p4 - step, p5 + step, True
    return p4, p5, True


def filter_segment(plane, lines, pq, a1_from_a2=False):
    """Filter one 4-line segment in place.

    lines holds four lists of eight (row, column) positions, P1..P8 across the edge. The third line decides for the
    other three. With a1_from_a2 the P1 and P2 positions are ignored. Returns (passed, pixels changed).
    """
    changed = 0
    passed = False
    for index in (2, 0, 1, 3):
        positions = lines[index]
        pixels = [None if a1_from_a2 and t < 2 else plane[r][c] for t, (r, c) in enumerate(positions)]
        p4, p5, line_passed = loop_filter_line(pixels, pq, a1_from_a2)
        (r4, c4), (r5, c5) = positions[3], positions[4]
        changed += (p4 != pixels[3]) + (p5 != pixels[4])
        plane[r4][c4] = p4
        plane[r5][c5] = p5
        if index == 2:
            passed = line_passed
            if not passed:
                break
    return passed, changed
