#!/usr/bin/env python3
"""Step model against the picture-order model. Run from the repository root: python3 model/selftest.py [--fault NAME]"""

import argparse
import dataclasses
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import stimulus  # noqa: E402
from picture_model import PLANES, d3_sites, filter_picture, input_beats  # noqa: E402
from step_model import FAULTS, StepModel, assemble  # noqa: E402
from picture_model import D3_KINDS, Picture  # noqa: E402
from vc1_filters import (PTYPE_B, PTYPE_BI, PTYPE_I, PTYPE_P, TT_4X4, BlockInfo, PictureConfig,  # noqa: E402
                         Sideband, loop_filter_line, mb_fieldtx, overlap_line)

FIELD_KINDS = ("Y overlap V", "Y overlap H", "C overlap V", "C overlap H",
               "Y LF H 8x8", "Y LF H sub", "Y LF V 8x8", "Y LF V sub",
               "C LF H 8x8", "C LF H sub", "C LF V 8x8", "C LF V sub")
FRAME_KINDS = ("Y overlap V frame", "Y overlap V fieldtx", "C overlap V frame",
               "Y LF H 8x8 parity", "Y LF H sub line 4", "Y LF H sub fieldtx", "Y LF V 8x8 parity",
               "Y LF V sub parity", "C LF H 8x8 parity", "C LF V 8x8 parity", "C LF V sub parity")


# Comparison

def expected_headers(config):
    """(po_chroma, po_keep, po_x, po_y) of every output beat, in stream order."""
    width, height = config.width, config.height
    headers = []

    def po_y(line):
        return 2 * line + config.bottom if config.field else line

    for y in range(height + 1):
        for x in range(width + 1):
            keep = 0b10 if x == 0 else 0b01 if x == width else 0b11
            for line in range(max(16 * y - 8, 0), min(16 * y + 8, 16 * height)):
                headers.append((0, keep, max(16 * x - 8, 0), po_y(line)))
            if x and y:
                headers += [(1, 0b11, 8 * x - 8, po_y(line)) for line in range(8 * y - 8, 8 * y)]
    return headers


def differences(reference, planes):
    found = []
    for name in PLANES:
        for line, (expected_row, got_row) in enumerate(zip(reference[name], planes[name])):
            for column, (expected, got) in enumerate(zip(expected_row, got_row)):
                if expected != got:
                    found.append((name, line, column, expected, got))
    return found


def check_stream(pictures, beats_per_picture, deviation=False):
    """Compare the step model's beats of a run of pictures with the picture model. Returns a list of errors."""
    errors = []
    for index, (picture, beats) in enumerate(zip(pictures, beats_per_picture)):
        tag = f"picture {index}: " if len(pictures) > 1 else ""
        headers = [(beat.chroma, beat.keep, beat.x, beat.y) for beat in beats]
        if headers != expected_headers(picture.config):
            errors.append(tag + "beat order or headers differ from the step schedule")
        planes, stream_errors = assemble(picture.config, beats)
        errors += [tag + message for message in stream_errors[:5]]
        if stream_errors:
            continue
        reference = filter_picture(picture, deviation=deviation)
        for name, line, column, expected, got in differences(reference, planes)[:5]:
            errors.append(tag + f"{name} ({line},{column}) picture model {expected}, step model {got}")
    return errors


def run_step_model(pictures, fault=None):
    beats = [beat for picture in pictures for beat in input_beats(picture)]
    return StepModel(fault).run([picture.config for picture in pictures], beats)


def check_pictures(pictures, fault=None, deviation=False):
    return check_stream(pictures, run_step_model(pictures, fault), deviation)


def step_differences(picture, fault=None, deviation=False):
    planes, errors = assemble(picture.config, run_step_model([picture], fault)[0])
    if errors:
        raise AssertionError(errors[0])
    return differences(filter_picture(picture, deviation=deviation), planes)


def describe(found):
    if not found:
        return "no pixel differs"
    plane, line, column, expected, got = found[0]
    return f"{len(found)} pixels differ, first {plane} ({line},{column}): {expected} against {got}"


# Random pictures

def random_suite():
    rng = random.Random(421)
    suite = []
    for index in range(56):
        field = index % 2
        ptype = (PTYPE_P, PTYPE_I, PTYPE_P, PTYPE_B, PTYPE_P, PTYPE_BI, PTYPE_P)[index % 7]
        width, height = rng.randint(1, 6), rng.randint(1, 4)
        suite.append((f"random {index}", stimulus.random_picture(rng, width, height, ptype, field, rng.randrange(2))))
    for width in (1, 2):
        for field in (0, 1):
            suite.append((f"width {width} field {field}",
                          stimulus.random_picture(rng, width, 5, PTYPE_P, field, 1)))
    for name, width, height, ptype, field in (("width 120 P frame", 120, 2, PTYPE_P, 0),
                                              ("width 120 BI field", 120, 1, PTYPE_BI, 1),
                                              ("width 128 P field", 128, 2, PTYPE_P, 1),
                                              ("width 128 I frame", 128, 1, PTYPE_I, 0)):
        suite.append((name, stimulus.random_picture(rng, width, height, ptype, field, field)))
    return suite


def mb_mix(picture):
    """Counts of MBs mixing intra and inter blocks, and of field/frame MB neighbours in frame pictures."""
    mixed = neighbours = 0
    mbs = picture.mbs
    for y, row in enumerate(mbs):
        for x, mb in enumerate(row):
            intra = {block.intra for block in mb.blocks}
            mixed += len(intra) == 2
            if picture.config.field:
                continue
            here = mb_fieldtx(mb, False)
            if x + 1 < len(row):
                neighbours += here != mb_fieldtx(row[x + 1], False)
            if y + 1 < len(mbs):
                neighbours += here != mb_fieldtx(mbs[y + 1][x], False)
    return mixed, neighbours


# Tests

class Runner:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.notes = []

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {name}" + (f": {detail}" if detail else ""))
        else:
            self.failed += 1
            print(f"FAIL {name}" + (f": {detail}" if detail else ""))

    def compare(self, name, pictures, fault=None, deviation=False):
        errors = check_pictures(pictures, fault, deviation)
        self.check(name, not errors, "; ".join(errors[:3]))


def test_arithmetic(runner):
    # O4: the standard smooths 228, 262, 148, 148 before the clamp, olf sees 228, 255, 148, 148
    for k, rounding in ((0, "(4,3)"), (1, "(3,4)")):
        unclamped = overlap_line(228, 262, 148, 148, k)
        clamped = overlap_line(228, 255, 148, 148, k)
        runner.check(f"O4 overlap with (r0,r1)={rounding}",
                     unclamped == (218, 238, 172, 158) and clamped == (218, 232, 171, 158),
                     f"unclamped {unclamped}, clamped {clamped}")

    # Loop filter against the sign-and-mask formulation of the standard
    rng = random.Random(8)
    mismatches = 0
    for _ in range(200000):
        base = rng.randint(0, 255)
        pixels = [min(255, max(0, base + rng.randint(-24, 24))) for _ in range(8)]
        pq = rng.randint(1, 31)
        if loop_filter_line(pixels, pq) != sign_mask_filter_line(pixels, pq):
            mismatches += 1
    runner.check("loop filter line, 200000 random lines", mismatches == 0, f"{mismatches} mismatches")


def sign_mask_filter_line(p, pq):
    a0 = (2 * (p[2] - p[5]) - 5 * (p[3] - p[4]) + 4) >> 3
    a0_sign = -1 if a0 < 0 else 0
    a0 = (a0 ^ a0_sign) - a0_sign
    if a0 >= pq:
        return p[3], p[4], False
    a1 = abs((2 * (p[0] - p[3]) - 5 * (p[1] - p[2]) + 4) >> 3)
    a2 = abs((2 * (p[4] - p[7]) - 5 * (p[5] - p[6]) + 4) >> 3)
    if not (a1 < a0 or a2 < a0):
        return p[3], p[4], False
    clip = p[3] - p[4]
    clip_sign = -1 if clip < 0 else 0
    clip = ((clip ^ clip_sign) - clip_sign) >> 1
    if not clip:
        return p[3], p[4], False
    d = 5 * (min(a1, a2) - a0)
    d_sign = -1 if d < 0 else 0
    d = ((d ^ d_sign) - d_sign) >> 3
    d_sign ^= a0_sign
    if d_sign != clip_sign:
        return p[3], p[4], True
    d = min(d, clip)
    d = (d ^ d_sign) - d_sign
    return p[3] - d, p[4] + d, True


def test_stream_checks(runner):
    """The stream checks must reject a broken beat stream."""
    picture = stimulus.random_picture(random.Random(3), 2, 2, PTYPE_P)
    beats = run_step_model([picture])[0]
    padded = dataclasses.replace(beats[1], data=beats[1].data | 1)
    for name, stream, expected in (("a repeated beat", beats[:5] + beats[4:], "sent twice"),
                                   ("a dropped beat", beats[:5] + beats[6:], "never sent"),
                                   ("a non-zero pad slot", beats[:1] + [padded] + beats[2:], "outside po_keep")):
        errors = assemble(picture.config, stream)[1]
        runner.check(f"exactly-once check rejects {name}", any(expected in error for error in errors),
                     errors[0] if errors else "not detected")
    swapped = beats[:5] + [beats[6], beats[5]] + beats[7:]
    errors = check_stream([picture], [swapped])
    runner.check("beat order check rejects two swapped beats", bool(errors), errors[0] if errors else "not detected")


def test_random(runner, fault):
    stats = {}
    mixed = neighbours = 0
    suite = random_suite()
    started = time.time()
    for name, picture in suite:
        runner.compare(f"{name} ({picture.config.width}x{picture.config.height} MB, "
                       f"{'field' if picture.config.field else 'frame'}, ptype {picture.config.ptype})",
                       [picture], fault)
        filter_picture(picture, stats=stats)
        counts = mb_mix(picture)
        mixed += counts[0]
        neighbours += counts[1]
    rng = random.Random(12)
    stream = [stimulus.random_picture(rng, 3, 2, PTYPE_P, 1, 0), stimulus.random_picture(rng, 3, 2, PTYPE_P, 1, 1),
              stimulus.random_picture(rng, 5, 1, PTYPE_B), stimulus.random_picture(rng, 1, 3, PTYPE_P)]
    runner.compare("back-to-back pictures: field pair, then width and structure changes", stream, fault)
    if fault:
        return
    runner.check("random pictures carry no D3 pattern", not any(d3_sites(picture) for _, picture in suite))
    kinds = FIELD_KINDS + FRAME_KINDS
    missing = [kind for kind in kinds if stats.get(kind, (0, 0, 0))[2] == 0]
    runner.check("every edge type outside D3 changes pixels in the random pictures", not missing,
                 "missing: " + ", ".join(missing) if missing else
                 f"{len(kinds)} kinds, {sum(entry[2] for entry in stats.values())} pixel changes")
    runner.check("MBs mixing intra and inter blocks, field/frame MB neighbours", mixed > 0 and neighbours > 0,
                 f"{mixed} mixed MBs, {neighbours} neighbour pairs")
    runner.notes.append(f"random suite: {len(suite)} pictures in {time.time() - started:.1f} s")


def test_patterns(runner, fault):
    o1 = stimulus.first_order_sensitive(stimulus.o1_picture)
    o2 = stimulus.first_order_sensitive(stimulus.o2_picture)
    corner = stimulus.corner_picture(1)
    runner.compare("O1 pattern (P field, Cb 4x8 next to inter MB, PQUANT 12)", [o1], fault)
    runner.compare("O2 pattern (P field, Y2 8x4 with lower subblock coded)", [o2], fault)
    runner.compare("O5 corner edges from the above-left MB (P frame)", [corner], fault)
    if fault:
        return
    for name, picture, bad_fault in (("O1", o1, "swap_v_passes"), ("O2", o2, "swap_h_passes"),
                                     ("O5", corner, "aboveleft_from_store")):
        found = step_differences(picture, bad_fault)
        runner.check(f"{name} pattern catches the {bad_fault} schedule", bool(found), describe(found))


# Clamp after both overlap directions

def test_overlap_clamp(runner, fault):
    quoted = stimulus.quoted_clamp_picture()
    pictures = stimulus.overlap_clamp_pictures()
    runner.compare("overlap clamp, quoted line (field BI 2x2, PQUANT 1)", [quoted], fault)
    runner.compare("overlap clamp patterns (two field pictures, one frame picture)", pictures, fault)
    if fault:
        return

    # Line 15 of column 7 smooths to -20 on the vertical edge and to 31 on the horizontal edge. Clamping the -20
    # first would give 49.
    got = filter_picture(quoted)["Y"][15][7]
    runner.check("overlap clamp, quoted line gives 31 at Y (15,7)", got == 31, f"Y (15,7) is {got}")

    found = [entry for picture in pictures[:2] for entry in step_differences(picture, "clamp_between_overlaps")]
    sites = sorted({(plane[0], line % (16 if plane == "Y" else 8)) for plane, line, _, _, _ in found})
    runner.check("overlap clamp patterns catch a clamp between the directions at MB-row and block edges",
                 ("Y", 15) in sites and ("Y", 7) in sites and ("C", 7) in sites, f"{len(found)} pixels, lines {sites}")


# Edge rules of frame and field pictures, counted without the step model

def uniform_picture(width, height, ptype, field, block, fieldtx=0):
    mbs = [[Sideband(quant=10, fieldtx=fieldtx, first=int(x == 0 and y == 0),
                     blocks=[dataclasses.replace(block) for _ in range(6)]) for x in range(width)]
           for y in range(height)]
    config = PictureConfig(width, height, ptype, field)
    return Picture(config, mbs, stimulus.smooth_planes(random.Random(1), width, height))


def enabled_segments(picture):
    stats = {}
    filter_picture(picture, stats=stats)
    return {kind: entry[0] for kind, entry in stats.items() if entry[0] and "overlap" not in kind}


def test_rules(runner):
    plain = BlockInfo()
    intra = BlockInfo(intra=1, ttype=TT_4X4, cbp=15)
    split = BlockInfo(ttype=TT_4X4)
    coded = BlockInfo(ttype=TT_4X4, cbp=15)
    # Chroma counts cover Cb and Cr.
    frame_8x8 = {"Y LF H 8x8 parity": 24, "Y LF V 8x8 parity": 8, "C LF H 8x8 parity": 8}
    frame_split = dict(frame_8x8, **{"Y LF H sub line 4": 8, "Y LF H sub line 12": 8, "Y LF V sub parity": 16,
                                     "C LF V sub parity": 8})
    fieldtx_split = {"Y LF H 8x8 parity": 8, "Y LF H sub fieldtx": 16, "Y LF V 8x8 parity": 8,
                     "Y LF V sub parity": 16, "C LF H 8x8 parity": 8, "C LF V sub parity": 8}
    field_8x8 = {"Y LF H 8x8": 12, "Y LF V 8x8": 8, "C LF H 8x8": 4}
    field_coded = dict(field_8x8, **{"Y LF H sub": 16, "Y LF V sub": 16, "C LF H sub": 8, "C LF V sub": 8})
    table = (
        ("frame P, inter 8x8, nothing coded", PTYPE_P, 0, plain, 0, frame_8x8),
        ("frame P, 4x4, nothing coded", PTYPE_P, 0, split, 0, frame_split),
        ("frame B, 4x4, nothing coded", PTYPE_B, 0, split, 0, frame_split),
        ("frame P, field-transformed 4x4", PTYPE_P, 0, split, 1, fieldtx_split),
        ("frame I, intra", PTYPE_I, 0, intra, 0, frame_8x8),
        ("field P, inter 8x8, nothing coded", PTYPE_P, 1, plain, 0, {}),
        ("field P, mvd_top only", PTYPE_P, 1, BlockInfo(mvd_top=1), 0, {"Y LF H 8x8": 12, "C LF H 8x8": 4}),
        ("field P, 4x4, nothing coded", PTYPE_P, 1, split, 0, {}),
        ("field P, 4x4, all coded", PTYPE_P, 1, coded, 0, field_coded),
        ("field B, 4x4, nothing coded", PTYPE_B, 1, split, 0, field_8x8),
        ("field B, 4x4, all coded", PTYPE_B, 1, coded, 0, field_coded),
        ("field BI, intra", PTYPE_BI, 1, intra, 0, field_8x8),
    )
    for name, ptype, field, block, fieldtx, expected in table:
        got = enabled_segments(uniform_picture(1, 2, ptype, field, block, fieldtx))
        runner.check(f"enabled segments, {name} (1x2 MB)", got == expected, f"{got}")

    # Frame P, step of 10 between lines 7 and 8: the line-8 edge must move lines 6, 7 and 8, 9 (one per parity).
    picture = uniform_picture(1, 1, PTYPE_P, 0, plain)
    picture.planes["Y"] = [[100 if r < 8 else 110] * 16 for r in range(16)]
    picture.planes["Cb"] = picture.planes["Cr"] = [[128] * 8 for _ in range(8)]
    got = [row[0] for row in filter_picture(picture)["Y"]]
    expected = [100] * 6 + [102, 102, 108, 108] + [110] * 6
    runner.check("frame P line-8 edge filtered in field stride", got == expected, f"column 0: {got}")
    runner.compare("frame P line-8 edge, step model", [picture])

    # Field-transformed MBs round by frame-line parity: 40, 40 | 204, 204 gives 61 on even lines and 60 on odd ones.
    picture = uniform_picture(2, 1, PTYPE_I, 0, BlockInfo(intra=1), fieldtx=1)
    for mb in picture.mbs[0]:
        mb.overlap = 1
    picture.planes["Y"] = [[40] * 16 + [204] * 16 for _ in range(16)]
    picture.planes["Cb"] = picture.planes["Cr"] = [[128] * 16 for _ in range(8)]
    got = [row[14] for row in filter_picture(picture)["Y"]]
    runner.check("overlap rounding of field-transformed MBs by frame line", got == [61, 60] * 8, f"column 14: {got}")
    runner.compare("overlap rounding of field-transformed MBs, step model", [picture])


# Deviation D3

def d3_suite():
    rng = random.Random(303)
    suite = []
    for index in range(24):
        ptype = (PTYPE_P, PTYPE_B)[index % 2]
        width, height = rng.randint(1, 5), rng.randint(2, 4)
        suite.append(stimulus.random_picture(rng, width, height, ptype, keep_d3=True, fieldtx_share=0.25))
    return suite


def test_d3(runner, fault):
    suite = d3_suite()
    flagged = sum(1 for picture in suite if d3_sites(picture))
    runner.compare(f"D3 pictures ({len(suite)} P/B frame pictures, {flagged} with the pattern) against the picture "
                   "model with A1 taken equal to A2", suite, fault, deviation=True)
    if fault:
        return

    stats = {}
    differing = 0
    for picture in suite:
        filter_picture(picture, stats=stats, deviation=True)
        differing += bool(step_differences(picture))
    missing = [kind for kind in D3_KINDS if stats.get(kind, (0, 0, 0))[2] == 0]
    runner.check("D3 edges change pixels in the D3 pictures", not missing and flagged,
                 "missing: " + ", ".join(missing) if missing else
                 f"{differing} of {len(suite)} pictures differ from the standard")

    for plane_group, label in (("Y", "luma"), ("C", "chroma")):
        for seed in range(1, 200):
            picture = stimulus.d3_picture(seed)
            found = [entry for entry in step_differences(picture) if entry[0][0] == plane_group]
            if found:
                break
        else:
            runner.check(f"D3 demonstration in {label}", False, "no seed shows a difference")
            continue
        sites = d3_sites(picture)
        runner.check(f"D3 demonstration in {label} (seed {seed}, PQUANT {picture.mbs[0][0].quant})",
                     sites == [("Y", 0, 0), ("Cb", 0, 1), ("Cr", 0, 1)] and not step_differences(picture,
                                                                                                 deviation=True),
                     describe(found).replace("against", "in the standard, olf"))


def test_faults(runner):
    """Each deliberately wrong schedule must be caught by the comparison."""
    suite = random_suite()[:20] + [("overlap clamp", picture) for picture in stimulus.overlap_clamp_pictures()]
    for fault in FAULTS:
        caught = [picture for _, picture in suite if check_pictures([picture], fault)]
        detail = f"{len(caught)} of {len(suite)}"
        if caught:
            detail += ", " + describe(step_differences(caught[0], fault))
        runner.check(f"fault {fault} caught by the random and clamp pictures", bool(caught), detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", choices=FAULTS, help="run the comparisons on a deliberately wrong step model")
    args = parser.parse_args()

    runner = Runner()
    if args.fault:
        print(f"step model fault: {args.fault} (the comparisons must fail)")
    else:
        test_arithmetic(runner)
        test_stream_checks(runner)
        test_rules(runner)
    test_random(runner, args.fault)
    test_patterns(runner, args.fault)
    test_overlap_clamp(runner, args.fault)
    test_d3(runner, args.fault)
    if not args.fault:
        test_faults(runner)
    for note in runner.notes:
        print(note)
    print(f"{runner.passed} passed, {runner.failed} failed")
    return 1 if runner.failed else 0


if __name__ == "__main__":
    sys.exit(main())
