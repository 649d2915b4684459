"""Step model of olf: one MB per step in raster order, the filter passes on the window, and the output beat stream."""

from dataclasses import dataclass
from functools import partial

from picture_model import PLANES, pack_pixels, unpack_pixels
from vc1_filters import (CHROMA_BLOCK, Sideband, apply_overlap, block_edge_enabled, chroma_site, clamp_plane,
                         filter_segment, luma_site, overlap_enabled, subblock_edge_enabled, subblock_edge_present)

FAULTS = ("swap_h_passes", "swap_v_passes", "aboveleft_from_store", "frame_stride_h", "frame_h_8x8_first",
          "frame_v_8x8_first", "fieldtx_overlap_rounding", "clamp_between_overlaps")


@dataclass
class OutBeat:
    data: int
    chroma: int
    last: int
    keep: int
    x: int
    y: int

    def word(self):
        return self.data | self.chroma << 128 | self.last << 129 | self.keep << 130 | self.x << 132 | self.y << 143

    @classmethod
    def from_word(cls, word):
        return cls(word & ((1 << 128) - 1), (word >> 128) & 1, (word >> 129) & 1, (word >> 130) & 3,
                   (word >> 132) & 0x7FF, (word >> 143) & 0x7FF)


def _grid(rows, columns):
    return [[None] * columns for _ in range(rows)]


def _complete(window, lines):
    return all(window[r][c] is not None for line in lines for r, c in line)


class StepModel:
    """fault selects a deliberately wrong schedule, used to show that the self-test catches it."""

    def __init__(self, fault=None):
        if fault is not None and fault not in FAULTS:
            raise ValueError(f"unknown fault {fault}")
        self.fault = fault

    def run(self, configs, beats):
        """Output beats per picture for input beats (side-band word, pixel word) of all pictures back to back."""
        stream = iter(beats)
        return [self._picture(config, stream) for config in configs]

    # Input

    def _take_mb(self, stream, x, y):
        side, word = next(stream)
        mb = Sideband.unpack(side)
        if mb.first != (x == 0 and y == 0):
            raise ValueError(f"first_of_picture is {mb.first} on MB ({x},{y})")
        luma = [unpack_pixels(word)]
        luma += [unpack_pixels(next(stream)[1]) for _ in range(15)]
        cb, cr = [], []
        for _ in range(8):
            pixels = unpack_pixels(next(stream)[1])
            cb.append(pixels[:8])
            cr.append(pixels[8:])
        return mb, luma, {"Cb": cb, "Cr": cr}

    # Sites from the four side-band registers

    def _word(self, i, j):
        return self.words[(-1 if j < 8 else 0, -1 if i < 8 else 0)]

    def _luma_site(self, i, j):
        r = i + 8 if i < 8 else i - 8
        c = j + 8 if j < 8 else j - 8
        return luma_site(self._word(i, j), self.field_picture, r, c)

    def _chroma_site(self, plane, i, j):
        return chroma_site(self._word(i, j), CHROMA_BLOCK[plane], i & 7, j & 7)

    # Filter helpers

    def _overlap(self, window, site, positions, k):
        if not _complete(window, [positions]):
            return
        if overlap_enabled(site(*positions[1]), site(*positions[2])):
            apply_overlap(window, positions, k)

    def _segment(self, window, site, lines, vertical, subblock, a1_from_a2=False):
        if not _complete(window, [line[2:] for line in lines] if a1_from_a2 else lines):
            return
        p_site = site(*lines[2][3])
        q_site = site(*lines[2][4])
        if subblock:
            if not subblock_edge_present(self.ptype, q_site, vertical):
                return
            enabled = subblock_edge_enabled(self.field_picture, p_site, q_site)
        else:
            enabled = block_edge_enabled(self.ptype, self.field_picture, p_site, q_site, vertical)
        if enabled:
            filter_segment(window, lines, q_site.mb.quant, a1_from_a2)

    def _h_segment(self, window, site, rows, first_column, subblock, a1_from_a2=False):
        lines = [[(r, c) for r in rows] for c in range(first_column, first_column + 4)]
        self._segment(window, site, lines, False, subblock, a1_from_a2)

    def _v_segment(self, window, site, rows, column, subblock):
        lines = [[(r, column - 4 + offset) for offset in range(8)] for r in rows]
        self._segment(window, site, lines, True, subblock)

    def _v_overlap(self, window, site, rows, columns):
        for i in rows:
            for j in columns:
                k = i - 8
                if self.fault == "fieldtx_overlap_rounding" and window[i][j] is not None and site(i, j).fieldtx:
                    k >>= 1
                self._overlap(window, site, [(i, j + offset) for offset in (-2, -1, 0, 1)], k)

    def _h_overlap(self, window, site, rows, columns):
        for i in rows:
            for j in columns:
                self._overlap(window, site, [(i + offset, j) for offset in (-2, -1, 0, 1)], j)

    # Field pictures: P1 to P6

    def _field_passes(self, window, site, size):
        # The last two lines of an MB row go to the row buffers unsmoothed, because the row buffers hold 8 bits
        # and the overlap on the edge below must see their unclamped values. The next row's step smooths them
        # (window rows 6 and 7) on the vertical edges.
        if self.fault == "clamp_between_overlaps":
            self._v_overlap(window, site, range(8, 8 + size), range(8, 8 + size, 8))
            clamp_plane(window)
        else:
            self._v_overlap(window, site, range(6, 6 + size), range(8, 8 + size, 8))
        self._h_overlap(window, site, range(8, 8 + size, 8), range(4, 4 + size))
        clamp_plane(window)

        def block_rows():
            for edge in range(8, 8 + size, 8):
                for first in range(4, 4 + size, 4):
                    self._h_segment(window, site, range(edge - 4, edge + 4), first, False)

        def subblock_rows():
            for edge in range(4, 4 + size, 8):
                for first in range(4, 4 + size, 4):
                    self._h_segment(window, site, range(edge - 4, edge + 4), first, True)

        def v_edges(first_column, subblock):
            for column in range(first_column, first_column + size, 8):
                for first_row in range(0, size, 4):
                    if window[first_row][column] is not None:
                        self._v_segment(window, site, range(first_row, first_row + 4), column, subblock)

        horizontal = [block_rows, subblock_rows]
        if self.fault == "swap_h_passes":
            horizontal.reverse()
        vertical = [lambda: v_edges(8, False), lambda: v_edges(4, True)]
        if self.fault == "swap_v_passes":
            vertical.reverse()
        for step in horizontal + vertical:
            step()

    # Frame pictures: P1, then horizontal and vertical edges in spatial order

    def _frame_h_edges(self, window, site, first, luma):
        """(window row of the edge, subblock) in filter order for one 4-column segment."""
        decision = first + 2
        edges = []
        if window[4][decision] is not None and not site(4, decision).fieldtx:
            edges.append((4, True))
        edges.append((8, False))
        if luma and window[8][decision] is not None:
            if site(8, decision).fieldtx:
                edges.append((16, True))
            else:
                edges += [(12, True), (16, False)]
        if self.fault == "frame_h_8x8_first":
            edges.sort(key=lambda edge: edge[1])
        return edges

    def _frame_passes(self, window, site, size, top_line):
        luma = size == 16
        self._v_overlap(window, site, range(8, 8 + size), range(8, 8 + size, 8))
        clamp_plane(window)

        # Horizontal edges
        for first in range(4, 4 + size, 4):
            for edge, subblock in self._frame_h_edges(window, site, first, luma):
                frame_mb = window[edge][first + 2] is not None and not site(edge, first + 2).fieldtx
                if self.fault == "frame_stride_h" and frame_mb:
                    self._h_segment(window, site, range(edge - 4, edge + 4), first, subblock)
                    continue
                # Row 4 is a subblock edge of the MB row above. Its P1 and P2 lie 12 lines above this MB row,
                # out of the window, so A1 is taken equal to A2. Where they would lie above the picture, the
                # standard has no such edge and neither do we.
                d3 = edge == 4
                if d3 and top_line - 4 < 0:
                    continue
                for parity in (0, 1):
                    rows = [edge - 8 + parity + 2 * t for t in range(8)]
                    self._h_segment(window, site, rows, first, subblock, a1_from_a2=d3)

        # Vertical edges, left to right
        columns = list(range(4, 4 + size, 4))
        if self.fault == "frame_v_8x8_first":
            columns.sort(key=lambda column: column % 8 != 0)
        for column in columns:
            for first_row in range(0, size, 8):
                if window[first_row][column] is None:
                    continue
                for parity in (0, 1):
                    rows = [first_row + parity + 2 * t for t in range(4)]
                    self._v_segment(window, site, rows, column, column % 8 != 0)

    def _passes(self, window, site, size, top_line):
        if self.field_picture:
            self._field_passes(window, site, size)
        else:
            self._frame_passes(window, site, size, top_line)

    # Picture

    def _picture(self, config, stream):
        width, height = config.width, config.height
        self.ptype = config.ptype
        self.field_picture = bool(config.field)
        rowbuf_luma = [None] * width
        rowbuf_chroma = {plane: [None] * width for plane in ("Cb", "Cr")}
        flags = [None] * width
        left_luma = _grid(24, 8)
        left_chroma = {plane: _grid(16, 8) for plane in ("Cb", "Cr")}
        carry = None
        beats = []

        for y in range(height + 1):
            left_word = None
            above_left_word = None
            for x in range(width + 1):
                has_mb = x < width and y < height
                current = self._take_mb(stream, x, y) if has_mb else None
                current_word = current[0] if current else None
                above_word = flags[x] if (y > 0 and x < width) else None
                if self.fault == "aboveleft_from_store" and x > 0 and y > 0:
                    above_left_word = flags[x - 1]
                self.words = {(0, 0): current_word, (-1, 0): left_word, (0, -1): above_word,
                              (-1, -1): above_left_word}

                # Window fill
                luma = _grid(24, 24)
                for i in range(24):
                    luma[i][0:8] = left_luma[i]
                if y > 0 and x < width:
                    for i in range(8):
                        luma[i][8:24] = rowbuf_luma[x][i]
                if current:
                    for i in range(16):
                        luma[8 + i][8:24] = current[1][i]
                chroma = {}
                for plane in ("Cb", "Cr"):
                    window = _grid(16, 16)
                    for i in range(16):
                        window[i][0:8] = left_chroma[plane][i]
                    if y > 0 and x < width:
                        for i in range(8):
                            window[i][8:16] = rowbuf_chroma[plane][x][i]
                    if current:
                        for i in range(8):
                            window[8 + i][8:16] = current[2][plane][i]
                    chroma[plane] = window
                self._mask(luma, 16 * y - 8, 16 * x - 8, 16 * height, 16 * width)
                for window in chroma.values():
                    self._mask(window, 8 * y - 8, 8 * x - 8, 8 * height, 8 * width)

                # Passes
                self._passes(luma, self._luma_site, 16, 16 * y - 8)
                for plane in ("Cb", "Cr"):
                    self._passes(chroma[plane], partial(self._chroma_site, plane), 8, 8 * y - 8)

                # Output tile
                keep = 0b10 if x == 0 else 0b01 if x == width else 0b11
                for i in range(16):
                    line = 16 * y - 8 + i
                    if 0 <= line < 16 * height:
                        pixels = [0 if value is None else value for value in luma[i][0:16]]
                        beats.append(OutBeat(pack_pixels(pixels), 0, 0, keep, max(16 * x - 8, 0),
                                             self._po_y(config, line)))
                if x > 0 and y > 0:
                    for i in range(8):
                        line = 8 * y - 8 + i
                        pixels = chroma["Cb"][i][0:8] + chroma["Cr"][i][0:8]
                        beats.append(OutBeat(pack_pixels(pixels), 1, 0, 0b11, 8 * x - 8, self._po_y(config, line)))

                # Row buffer write and bottom carry
                if x > 0 and y < height:
                    rowbuf_luma[x - 1] = [carry[i] + luma[16 + i][0:8] for i in range(8)]
                    for plane in ("Cb", "Cr"):
                        rowbuf_chroma[plane][x - 1] = [chroma[plane][8 + i][0:8] for i in range(8)]
                carry = [luma[16 + i][8:16] for i in range(8)]

                # Shift
                left_luma = [row[16:24] for row in luma]
                left_chroma = {plane: [row[8:16] for row in chroma[plane]] for plane in ("Cb", "Cr")}

                # Side-band registers
                above_left_word = above_word
                left_word = current_word
                if current_word is not None:
                    flags[x] = current_word

        beats[-1].last = 1
        return beats

    @staticmethod
    def _mask(window, first_line, first_column, lines, columns):
        for i, row in enumerate(window):
            line_exists = 0 <= first_line + i < lines
            for j in range(len(row)):
                if not (line_exists and 0 <= first_column + j < columns):
                    row[j] = None

    @staticmethod
    def _po_y(config, line):
        return 2 * line + config.bottom if config.field else line


def assemble(config, beats):
    """Rebuild the planes of one picture from its output beats. Returns (planes, errors)."""
    width, height = config.width, config.height
    planes = {"Y": _grid(16 * height, 16 * width)}
    planes.update({plane: _grid(8 * height, 8 * width) for plane in ("Cb", "Cr")})
    errors = []

    def put(plane, line, column, value, index):
        rows = planes[plane]
        if not (0 <= line < len(rows) and 0 <= column < len(rows[0])):
            errors.append(f"beat {index}: {plane} pixel ({line},{column}) outside the picture")
        elif rows[line][column] is not None:
            errors.append(f"beat {index}: {plane} pixel ({line},{column}) sent twice")
        else:
            rows[line][column] = value

    for index, beat in enumerate(beats):
        if beat.last != (index == len(beats) - 1):
            errors.append(f"beat {index}: po_last={beat.last}")
        if config.field:
            if beat.y % 2 != config.bottom:
                errors.append(f"beat {index}: po_y={beat.y} has the wrong parity")
            line = beat.y // 2
        else:
            line = beat.y
        pixels = unpack_pixels(beat.data)
        if beat.chroma:
            if beat.keep != 0b11:
                errors.append(f"beat {index}: chroma po_keep={beat.keep:02b}")
            for slot in range(8):
                put("Cb", line, beat.x + slot, pixels[slot], index)
                put("Cr", line, beat.x + slot, pixels[8 + slot], index)
            continue
        if beat.keep == 0b11:
            slots = range(16)
        elif beat.keep == 0b10:
            slots = range(8, 16)
        elif beat.keep == 0b01:
            slots = range(8)
        else:
            errors.append(f"beat {index}: po_keep=00")
            continue
        first_slot = slots[0]
        for slot in range(16):
            if slot in slots:
                put("Y", line, beat.x + slot - first_slot, pixels[slot], index)
            elif pixels[slot]:
                errors.append(f"beat {index}: slot {slot} outside po_keep is not 0")

    for plane in PLANES:
        missing = sum(row.count(None) for row in planes[plane])
        if missing:
            errors.append(f"{plane}: {missing} pixels never sent")
    return planes, errors
