"""Picture builders for the self-test and the bench cases: random pictures and the fixed edge patterns."""

import random

from picture_model import Picture, d3_sites, filter_picture
from vc1_filters import (CHROMA_BLOCK, PTYPE_BI, PTYPE_I, PTYPE_P, TT_4X4, TT_4X8, TT_8X4, TT_8X8, BlockInfo,
                         PictureConfig, Sideband)


def _clamp(value):
    return min(255, max(0, value))


# Pixel content

def smooth_planes(rng, width, height, step=10, noise=2, extremes=0.05):
    """Quadrant levels on a random walk plus a gentle slope and noise, so that edges have small steps to filter.

    A few quadrants sit at 0 or 255 to exercise the output clamps.
    """
    planes = {}
    for name, size in (("Y", 16), ("Cb", 8), ("Cr", 8)):
        rows, columns = size * height, size * width
        levels = {}
        level = rng.randint(40, 215)
        for quadrant_row in range(rows // 4):
            for quadrant_column in range(columns // 4):
                if quadrant_column:
                    level = levels[(quadrant_row, quadrant_column - 1)]
                elif quadrant_row:
                    level = levels[(quadrant_row - 1, 0)]
                level = _clamp(level + rng.randint(-step, step))
                if rng.random() < extremes:
                    level = rng.choice((0, 3, 252, 255))
                levels[(quadrant_row, quadrant_column)] = level
        slope_row, slope_column = rng.choice((-1, 0, 1)), rng.choice((-1, 0, 1))
        plane = []
        for r in range(rows):
            plane.append([_clamp(levels[(r // 4, c // 4)] + (slope_row * (r % 4) + slope_column * (c % 4)) // 2
                                 + rng.randint(-noise, noise)) for c in range(columns)])
        planes[name] = plane
    return planes


def contrast_planes(rng, width, height):
    """Blocks of strongly different levels, for intra overlap smoothing."""
    planes = {}
    for name, size in (("Y", 16), ("Cb", 8), ("Cr", 8)):
        levels = {}
        plane = []
        for r in range(size * height):
            row = []
            for c in range(size * width):
                key = (r // 8, c // 8)
                if key not in levels:
                    levels[key] = rng.choice((rng.randint(0, 40), rng.randint(100, 160), rng.randint(215, 255)))
                row.append(_clamp(levels[key] + rng.randint(-6, 6)))
            plane.append(row)
        planes[name] = plane
    return planes


# Side-band words

def random_block(rng, intra_share=0.3):
    return BlockInfo(intra=int(rng.random() < intra_share), ttype=rng.randrange(4), cbp=rng.randrange(16),
                     mvd_left=rng.randrange(2), mvd_top=rng.randrange(2))


def random_mbs(rng, width, height, fieldtx_share=0.4, intra_share=0.3, overlap_share=0.7, quant=(1, 31)):
    mbs = []
    for y in range(height):
        row = []
        for x in range(width):
            mb = Sideband(quant=rng.randint(*quant), overlap=int(rng.random() < overlap_share),
                          fieldtx=int(rng.random() < fieldtx_share), first=int(x == 0 and y == 0),
                          blocks=[random_block(rng, intra_share) for _ in range(6)])
            # Some MBs are wholly intra so that overlap edges between MBs occur often.
            if rng.random() < 0.25:
                for block in mb.blocks:
                    block.intra = 1
            row.append(mb)
        mbs.append(row)
    return mbs


def remove_d3(picture, rng):
    """Break every D3 pattern: the MB gets a field transform or its subblock edge at line 12 (chroma: 4) goes away."""
    while True:
        sites = d3_sites(picture)
        if not sites:
            return picture
        for plane, x, y in sites:
            mb = picture.mbs[y][x]
            if plane == "Y" and rng.random() < 0.5:
                mb.fieldtx = 1
                continue
            blocks = mb.blocks[2:4] if plane == "Y" else [mb.blocks[CHROMA_BLOCK[plane]]]
            for block in blocks:
                if block.ttype in (TT_8X4, TT_4X4):
                    block.ttype = rng.choice((TT_8X8, TT_4X8))


def random_picture(rng, width, height, ptype, field=0, bottom=0, keep_d3=False, **mb_options):
    config = PictureConfig(width, height, ptype, field, bottom)
    picture = Picture(config, random_mbs(rng, width, height, **mb_options), smooth_planes(rng, width, height))
    return picture if keep_d3 else remove_d3(picture, rng)


# Edge patterns

def plain_mb(quant, first=0):
    """Inter MB with 8x8 transforms, nothing coded and no MV difference: no edge of its own is enabled."""
    return Sideband(quant=quant, first=first, blocks=[BlockInfo() for _ in range(6)])


def o1_picture(seed):
    """P field picture, Cb of MB 0 inter with a 4x8 transform, MB 1 inter, PQUANT 12."""
    rng = random.Random(seed)
    config = PictureConfig(3, 1, PTYPE_P, field=1, bottom=0)
    mbs = [[plain_mb(12, first=int(x == 0)) for x in range(3)]]
    mbs[0][0].blocks[4] = BlockInfo(ttype=TT_4X8, cbp=0b0011)
    mbs[0][1].blocks[4] = BlockInfo(cbp=0b0101, mvd_left=1)
    return Picture(config, mbs, smooth_planes(rng, 3, 1, step=8, noise=1, extremes=0))


def o2_picture(seed):
    """P field picture, Y2 of MB (0,0) inter with an 8x4 transform and its lower subblock coded."""
    rng = random.Random(seed)
    config = PictureConfig(2, 2, PTYPE_P, field=1, bottom=1)
    mbs = [[plain_mb(12, first=int(x == 0 and y == 0)) for x in range(2)] for y in range(2)]
    mbs[0][0].blocks[2] = BlockInfo(ttype=TT_8X4, cbp=0b1100)
    mbs[1][0].blocks[0] = BlockInfo(cbp=0b0011, mvd_top=1)
    return Picture(config, mbs, smooth_planes(rng, 2, 2, step=8, noise=1, extremes=0))


def corner_picture(seed):
    """P frame picture whose MB rows alternate between rich and plain edge patterns.

    The corner edges of step (x, y) belong to MB (x-1, y-1), and the left MB (x-1, y) has a different pattern, so
    a decoder that takes the left word for the above-left word filters other edges. The lower blocks and chroma
    split only vertically, which keeps the D3 pattern out.
    """
    rng = random.Random(seed)
    width = height = 3
    config = PictureConfig(width, height, PTYPE_P)
    mbs = []
    for y in range(height):
        row = []
        for x in range(width):
            mb = plain_mb(rng.randint(14, 28), first=int(x == 0 and y == 0))
            if y % 2 == 0:
                for index, block in enumerate(mb.blocks):
                    block.ttype = TT_4X4 if index < 2 else TT_4X8
                    block.cbp = rng.randrange(16)
            row.append(mb)
        mbs.append(row)
    return Picture(config, mbs, smooth_planes(rng, width, height, step=9, noise=1, extremes=0))


def d3_picture(seed):
    """P frame picture with the D3 pattern in luma and chroma, one MB wide and three rows high.

    MB (0,0) splits its lower blocks 8x4 and MB (0,1) splits its chroma 8x4, each with an MB row below. The
    quantizer and the content roughness are drawn from the seed.
    """
    rng = random.Random(seed)
    quant = rng.randint(4, 31)
    config = PictureConfig(1, 3, PTYPE_P)
    mbs = [[plain_mb(quant, first=int(y == 0))] for y in range(3)]
    for block in mbs[0][0].blocks[2:4]:
        block.ttype = TT_8X4
    for block in mbs[1][0].blocks[4:6]:
        block.ttype = TT_8X4
    planes = smooth_planes(rng, 1, 3, step=rng.choice((3, 6, 10)), noise=rng.choice((0, 1, 3)), extremes=0)
    return Picture(config, mbs, planes)


def workload_picture(seed):
    """Worst edge pattern for throughput: I frame picture, 120 x 2 MBs, with overlap smoothing on every MB.

    Every entering luma and chroma row then holds vertical overlap lines and waits for them before it shifts in,
    which lengthens both shifts of every step. The filter phases issue the same slots whatever the edges, and
    a frame picture's phases are the longer ones, so no other pattern gives a longer step at LANES = 8.
    """
    rng = random.Random(seed)
    width, height = 120, 2
    config = PictureConfig(width, height, PTYPE_I)
    mbs = [[Sideband(quant=31, overlap=1, first=int(x == 0 and y == 0), blocks=[BlockInfo(intra=1) for _ in range(6)])
            for x in range(width)] for y in range(height)]
    return Picture(config, mbs, smooth_planes(rng, width, height, step=6, noise=2, extremes=0.01))


def field_checkerboard_picture(seed):
    """P field picture, 120 x 2 MBs, intra MBs with overlap in a checkerboard with inter 4x4 MBs.

    Every block is coded and every MV differs, so every 8x8 edge and every subblock edge of the inter MBs is filtered,
    and both overlap directions run. A frame picture has neither horizontal overlap nor, with all MBs intra,
    subblock edges, so the workload adds this picture for the activity of those passes.
    """
    rng = random.Random(seed)
    width, height = 120, 2
    config = PictureConfig(width, height, PTYPE_P, field=1)
    mbs = []
    for y in range(height):
        row = []
        for x in range(width):
            intra = (x + y) % 2 == 0
            blocks = [BlockInfo(intra=int(intra), ttype=TT_8X8 if intra else TT_4X4, cbp=0b1111, mvd_left=1,
                                mvd_top=1) for _ in range(6)]
            row.append(Sideband(quant=31, overlap=int(intra), first=int(x == 0 and y == 0), blocks=blocks))
        mbs.append(row)
    return Picture(config, mbs, smooth_planes(rng, width, height, step=6, noise=2, extremes=0.01))


def intra_picture(seed, width, height, quant=(9, 31), overlap_share=1.0, contrast=True, field=0, fieldtx_share=0.0):
    """I picture (BI for a field picture). The ttype and cbp bits are random because an intra block ignores them."""
    rng = random.Random(seed)
    config = PictureConfig(width, height, PTYPE_BI if field else PTYPE_I, field, field)
    mbs = []
    for y in range(height):
        row = []
        for x in range(width):
            blocks = [BlockInfo(intra=1, ttype=rng.randrange(4), cbp=rng.randrange(16)) for _ in range(6)]
            row.append(Sideband(quant=rng.randint(*quant), overlap=int(rng.random() < overlap_share),
                                fieldtx=int(rng.random() < fieldtx_share), first=int(x == 0 and y == 0),
                                blocks=blocks))
        mbs.append(row)
    planes = contrast_planes(rng, width, height) if contrast else smooth_planes(rng, width, height)
    return Picture(config, mbs, planes)


# Overlap lines that leave 0..255 between the two directions. Each vertical edge region of eight columns takes one
# of four patterns, a spike next to the edge on the line above each horizontal edge and flat lines around it.
# Pattern (line above, the four pixels across the vertical edge, the two lines below)
CLAMP_PATTERNS = ((10, (250, 10, 10, 10), 200), (10, (10, 10, 10, 250), 200),
                  (250, (10, 250, 250, 250), 40), (250, (250, 250, 250, 10), 40))


def clamp_plane_pattern(rows, columns, shift=0):
    plane = []
    for line in range(rows):
        row = []
        for column in range(columns):
            region = (column + 4) // 8
            above, spike, below = CLAMP_PATTERNS[(region + (line + 2) // 8 + shift) % 4]
            offset = line % 8
            if offset == 6:
                value = above
            elif offset == 7 and (column + 2) % 8 < 4:
                value = spike[(column + 2) % 8]
            elif offset < 2:
                value = below
            else:
                value = 128
            row.append(value)
        plane.append(row)
    return plane


def overlap_clamp_picture(width, height, field, quant=(1,), bottom=0, shift=0):
    """Intra picture with overlap on every MB and the clamp patterns in every plane.

    The quant cycles through the given values MB by MB. With a quant of 1 the loop filter changes nothing.
    """
    ptype = PTYPE_BI if field else PTYPE_I
    config = PictureConfig(width, height, ptype, field, bottom)
    mbs = [[Sideband(quant=quant[(x + y) % len(quant)], overlap=1, first=int(x == 0 and y == 0),
                     blocks=[BlockInfo(intra=1) for _ in range(6)]) for x in range(width)] for y in range(height)]
    planes = {name: clamp_plane_pattern(size * height, size * width, shift + index)
              for index, (name, size) in enumerate((("Y", 16), ("Cb", 8), ("Cr", 8)))}
    return Picture(config, mbs, planes)


def overlap_clamp_pictures():
    """Field pictures of both parities, then a frame picture, where the overlap on vertical edges leaves 0..255."""
    return [overlap_clamp_picture(3, 3, 1, quant=(1, 12)),
            overlap_clamp_picture(2, 3, 1, quant=(4,), bottom=1, shift=2),
            overlap_clamp_picture(2, 2, 0, quant=(1, 12), shift=1)]


def quoted_clamp_picture():
    """Field picture, 2 x 2 intra MBs with overlap, PQUANT 1: luma line 14 is 10, line 15 reads 250, 10, 10, 10 in
    columns 6 to 9 and lines 16 and 17 are 200. Clamped once after both directions, pixel (15, 7) is 31. Clamped
    between the directions it would be 49."""
    picture = overlap_clamp_picture(2, 2, field=1)
    luma = [[10] * 32 for _ in range(16)] + [[200] * 32 for _ in range(16)]
    luma[15][6] = 250
    picture.planes["Y"] = luma
    picture.planes["Cb"] = picture.planes["Cr"] = [[128] * 16 for _ in range(16)]
    return picture


def first_order_sensitive(builder, first_seed=1, tries=200):
    """First picture of builder(seed) whose result changes when subblock edges run before 8x8 edges.

    Random content often leaves a pattern's hazard without effect, so the bench cases take a seed where it shows.
    """
    for seed in range(first_seed, first_seed + tries):
        picture = builder(seed)
        if filter_picture(picture) != filter_picture(picture, subblock_first=True):
            return picture
    raise RuntimeError(f"{builder.__name__}: no order-sensitive content in {tries} seeds")


def d3_sensitive(first_seed=1, tries=200):
    """First d3_picture(seed) whose D3 edges change pixels in every plane, parity and column half, with a result
    that differs from the standard in every plane.

    A D3 edge that changes nothing in one parity or half leaves the write of that issue slot unchecked.
    """
    for seed in range(first_seed, first_seed + tries):
        picture = d3_picture(seed)
        olf = filter_picture(picture, deviation=True)
        standard = filter_picture(picture)
        covered = True
        for name, plane in picture.planes.items():
            half = len(plane[0]) // 2
            changed = {(line % 2, column // half) for line, row in enumerate(plane) for column, value in enumerate(row)
                       if olf[name][line][column] != value}
            covered = covered and len(changed) == 4 and olf[name] != standard[name]
        if covered:
            return picture
    raise RuntimeError(f"d3_sensitive: no seed in {tries} changes every D3 slot")
