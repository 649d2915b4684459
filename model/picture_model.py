"""Picture-order reference model: every filter pass over the whole picture, in the order of SMPTE 421M."""

from vc1_filters import (CHROMA_BLOCK, apply_overlap, block_edge_enabled, chroma_site, clamp_plane, filter_segment,
                         luma_site, mb_fieldtx, overlap_enabled, subblock_edge_enabled, subblock_edge_present)

PLANES = ("Y", "Cb", "Cr")

# Frame-picture edges that reach 12 lines above the step's MB row. olf filters them with A1 taken equal to A2.
D3_KINDS = ("Y LF H sub line 12", "C LF H sub line 4")


class Picture:
    def __init__(self, config, mbs, planes):
        self.config = config
        self.mbs = mbs
        self.planes = planes

    def copy_planes(self):
        return {name: [row[:] for row in rows] for name, rows in self.planes.items()}


def pack_pixels(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def unpack_pixels(word, count=16):
    return [(word >> (8 * index)) & 0xFF for index in range(count)]


def input_beats(picture):
    """(side-band word, pixel word) per input beat, MBs in raster order."""
    luma, cb, cr = (picture.planes[name] for name in PLANES)
    for y, mb_row in enumerate(picture.mbs):
        for x, mb in enumerate(mb_row):
            side = mb.pack()
            for r in range(16):
                yield side if r == 0 else 0, pack_pixels(luma[16 * y + r][16 * x:16 * x + 16])
            for r in range(8):
                line = 8 * y + r
                yield 0, pack_pixels(cb[line][8 * x:8 * x + 8] + cr[line][8 * x:8 * x + 8])


class Geometry:
    """Maps picture coordinates of one plane to the owning MB and its block layout."""

    def __init__(self, picture, plane):
        config = picture.config
        self.mbs = picture.mbs
        self.ptype = config.ptype
        self.field_picture = bool(config.field)
        self.luma = plane == "Y"
        self.prefix = "Y" if self.luma else "C"
        self.size = 16 if self.luma else 8
        self.block = None if self.luma else CHROMA_BLOCK[plane]
        self.height = config.height * self.size
        self.width = config.width * self.size

    def mb(self, line, column):
        return self.mbs[line // self.size][column // self.size]

    def fieldtx(self, line, column):
        return self.luma and mb_fieldtx(self.mb(line, column), self.field_picture)

    def site(self, line, column):
        mb = self.mb(line, column)
        if self.luma:
            return luma_site(mb, self.field_picture, line % 16, column % 16)
        return chroma_site(mb, self.block, line % 8, column % 8)

    def inside(self, lines):
        return all(0 <= r < self.height and 0 <= c < self.width for line in lines for r, c in line)


class Segment:
    __slots__ = ("kind", "lines", "pq", "enabled")

    def __init__(self, kind, lines, pq, enabled):
        self.kind = kind
        self.lines = lines
        self.pq = pq
        self.enabled = enabled


# Overlap edges, one record per line

def overlap_vertical_lines(geometry):
    frame = "" if geometry.field_picture else " frame"
    for column in range(8, geometry.width, 8):
        for line in range(geometry.height):
            p_site = geometry.site(line, column - 1)
            q_site = geometry.site(line, column)
            kind = " fieldtx" if p_site.fieldtx or q_site.fieldtx else frame
            positions = [(line, column + offset) for offset in (-2, -1, 0, 1)]
            yield kind, positions, line % geometry.size, overlap_enabled(p_site, q_site)


def overlap_horizontal_lines(geometry):
    for line in range(8, geometry.height, 8):
        for column in range(geometry.width):
            p_site = geometry.site(line - 1, column)
            q_site = geometry.site(line, column)
            positions = [(line + offset, column) for offset in (-2, -1, 0, 1)]
            yield "", positions, column % geometry.size, overlap_enabled(p_site, q_site)


# Loop-filter segments

def _segment(geometry, kind, lines, vertical, subblock):
    """lines: four lists of (line, column) positions P1..P8. None when the edge has no such segment."""
    # In field stride, luma line 4 of the top MB row, line 12 of the bottom row and chroma line 4 of either reach
    # out of the picture. We drop those edges, as the open reference decoder does.
    if not geometry.inside(lines):
        return None
    p_site = geometry.site(*lines[2][3])
    q_site = geometry.site(*lines[2][4])
    if subblock:
        if not subblock_edge_present(geometry.ptype, q_site, vertical):
            return None
        enabled = subblock_edge_enabled(geometry.field_picture, p_site, q_site)
    else:
        enabled = block_edge_enabled(geometry.ptype, geometry.field_picture, p_site, q_site, vertical)
    return Segment(kind, lines, q_site.mb.quant, enabled)


def _h_segment(geometry, kind, rows, first_column, subblock):
    lines = [[(r, c) for r in rows] for c in range(first_column, first_column + 4)]
    return _segment(geometry, geometry.prefix + kind, lines, False, subblock)


def _v_segment(geometry, kind, rows, column, subblock):
    lines = [[(r, column - 4 + offset) for offset in range(8)] for r in rows]
    return _segment(geometry, geometry.prefix + kind, lines, True, subblock)


# Field pictures: progressive rules, 8x8 edges before subblock edges

def field_h_segments(geometry, subblock):
    for line in range(4 if subblock else 8, geometry.height, 8):
        for first_column in range(0, geometry.width, 4):
            rows = range(line - 4, line + 4)
            yield _h_segment(geometry, " LF H sub" if subblock else " LF H 8x8", rows, first_column, subblock)


def field_v_segments(geometry, subblock):
    for column in range(4 if subblock else 8, geometry.width, 8):
        for first_line in range(0, geometry.height, 4):
            rows = range(first_line, first_line + 4)
            yield _v_segment(geometry, " LF V sub" if subblock else " LF V 8x8", rows, column, subblock)


# Frame pictures: both parities apart, edges in spatial order

def frame_h_edge(geometry, line, column):
    """(kind, subblock) of the horizontal edge at this line and column of a frame picture, or None."""
    offset = line % geometry.size
    if offset == 0:
        return " LF H 8x8 parity", False
    if not geometry.luma:
        return " LF H sub line 4", True
    if geometry.fieldtx(line, column):
        return (" LF H sub fieldtx", True) if offset == 8 else None
    if offset == 8:
        return " LF H 8x8 parity", False
    return f" LF H sub line {offset}", True


def frame_h_segments(geometry):
    for line in range(4, geometry.height, 4):
        for first_column in range(0, geometry.width, 4):
            edge = frame_h_edge(geometry, line, first_column)
            if edge is None:
                continue
            kind, subblock = edge
            for parity in (0, 1):
                rows = [line - 8 + parity + 2 * t for t in range(8)]
                yield _h_segment(geometry, kind, rows, first_column, subblock)


def frame_v_segments(geometry):
    for column in range(4, geometry.width, 4):
        subblock = column % 8 != 0
        kind = " LF V sub parity" if subblock else " LF V 8x8 parity"
        for first_line in range(0, geometry.height, 8):
            for parity in (0, 1):
                rows = [first_line + parity + 2 * t for t in range(4)]
                yield _v_segment(geometry, kind, rows, column, subblock)


def loop_filter_passes(geometry, subblock_first=False):
    if not geometry.field_picture:
        return [frame_h_segments(geometry), frame_v_segments(geometry)]
    horizontal = [field_h_segments(geometry, subblock) for subblock in (False, True)]
    vertical = [field_v_segments(geometry, subblock) for subblock in (False, True)]
    if subblock_first:
        horizontal.reverse()
        vertical.reverse()
    return horizontal + vertical


# Whole picture

def _count(stats, kind, enabled, passed, changed):
    if stats is None:
        return
    entry = stats.setdefault(kind, [0, 0, 0])
    entry[0] += enabled
    entry[1] += passed
    entry[2] += changed


def filter_picture(picture, subblock_first=False, stats=None, deviation=False):
    """Return the filtered planes.

    subblock_first reverses the 8x8/subblock order of field pictures (order-sensitivity checks only). deviation
    filters the D3 edges with A1 taken equal to A2, as olf does.
    """
    planes = picture.copy_planes()
    for name in PLANES:
        geometry = Geometry(picture, name)
        plane = planes[name]

        # Overlap smoothing, clamped once after both directions
        directions = [(" overlap V", overlap_vertical_lines)]
        if geometry.field_picture:
            directions.append((" overlap H", overlap_horizontal_lines))
        for kind, lines in directions:
            for detail, positions, k, enabled in lines(geometry):
                if enabled:
                    _count(stats, geometry.prefix + kind + detail, 1, 0, apply_overlap(plane, positions, k))
        clamp_plane(plane)

        # Loop filter
        for segments in loop_filter_passes(geometry, subblock_first):
            for segment in segments:
                if segment is None or not segment.enabled:
                    continue
                a1_from_a2 = deviation and segment.kind in D3_KINDS
                passed, changed = filter_segment(plane, segment.lines, segment.pq, a1_from_a2)
                _count(stats, segment.kind, 1, passed, changed)
    return planes


def d3_sites(picture):
    """(plane, x, y) of every MB with an enabled edge that olf filters with A1 taken equal to A2."""
    found = []
    if picture.config.field:
        return found
    for name in PLANES:
        geometry = Geometry(picture, name)
        for segment in frame_h_segments(geometry):
            if segment is not None and segment.enabled and segment.kind in D3_KINDS:
                line, column = segment.lines[0][4]
                site = (name, column // geometry.size, line // geometry.size)
                if site not in found:
                    found.append(site)
    return found
