#!/usr/bin/env python3
# Reference model self-check

import argparse
import os
import random
import struct
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tcd_model as model
import gen_cases as gen

FAILURES = []


def expect(name, got, want):
    if got == want:
        print("  ok    %s" % name)
    else:
        print("  FAIL  %s: got %r, expected %r" % (name, got, want))
        FAILURES.append(name)


def hand_cluster(anchors, scale, widths, offsets, codes, stream_offset, stream_bits=None,
                 vertex_count=None, triangle_count=None):
    if stream_bits is None:
        stream_bits = sum(gen.code_lengths(codes))
    header = gen.make_header(anchors, scale, widths,
                             len(offsets) if vertex_count is None else vertex_count,
                             len(codes) if triangle_count is None else triangle_count,
                             stream_offset, stream_bits)
    return gen.assemble(random.Random(1), header, offsets, codes, garbage=False)


def word(x, y, z):
    return (z << 64) | (y << 32) | x


# FP32 patterns of small integers
FP = {
    -3: 0xC0400000, -2: 0xC0000000, -1: 0xBF800000, 0: 0x00000000,
    1: 0x3F800000, 2: 0x40000000, 3: 0x40400000, 4: 0x40800000,
    8: 0x41000000, 9: 0x41100000, 10: 0x41200000, 11: 0x41300000,
    12: 0x41400000, 13: 0x41500000, 14: 0x41600000, 15: 0x41700000,
    16: 0x41800000, 17: 0x41880000,
}

STRIP_CODES = [(0, 0, 0), (1, 0, 0), (2, 1, 0), (3, 0, 0), (0, 1, 7), (1, 1, 1)]
STRIP_TRIANGLES = [(0, 1, 2), (2, 1, 3), (2, 3, 0), (3, 2, 4), (5, 6, 7), (7, 6, 1)]
STRIP_OFFSETS = [(i, i, 15 - i) for i in range(8)]


def strip_vertex(i):
    return word(FP[10 + i], FP[i - 3], FP[15 - i])


def check_hand_clusters():
    print("hand-built clusters")

    # strip codes, small integers at scale 0
    image = hand_cluster((10, -3, 0), 0, (4, 4, 4), STRIP_OFFSETS, STRIP_CODES, 600)
    result = model.decode_cluster(image)
    expect("strip: error kind", result.error, model.ERROR_NONE)
    expect("strip: triangles", result.triangles, STRIP_TRIANGLES)
    want = [(strip_vertex(a), strip_vertex(b), strip_vertex(c), j, int(j == 5), 0)
            for j, (a, b, c) in enumerate(STRIP_TRIANGLES)]
    expect("strip: beats", result.beats, want)
    expect("strip: must lines", result.must_lines, 0x0003)
    expect("strip: range beats", result.range_beats, 0)

    # rounding ties and a carry at scale 0
    image = hand_cluster(((1 << 24), -(1 << 24) - 4, (1 << 25) - 4), 0, (4, 4, 4),
                         [(1, 1, 3), (3, 3, 1), (2, 4, 0)], [(0, 0, 0)], 2000)
    result = model.decode_cluster(image)
    expect("ties: vertex 0", result.vertex_word(0), word(0x4B800000, 0xCB800002, 0x4C000000))
    expect("ties: vertex 1", result.vertex_word(1), word(0x4B800002, 0xCB800000, 0x4BFFFFFE))
    expect("ties: vertex 2", result.vertex_word(2), word(0x4B800001, 0xCB800000, 0x4BFFFFFE))
    expect("ties: range beats", result.range_beats, 0)

    # overflow and zero at scale 127
    image = hand_cluster((0, -2, 0), 127, (4, 4, 4), [(1, 0, 0), (2, 1, 0), (0, 2, 0)],
                         [(0, 0, 0)], 5000)
    result = model.decode_cluster(image)
    expect("overflow: vertex 0", result.vertices[0], (0x7F000000, 0xFF800000, 0, True))
    expect("overflow: vertex 1", result.vertices[1], (0x7F800000, 0xFF000000, 0, True))
    expect("overflow: vertex 2", result.vertices[2], (0, 0, 0, False))
    expect("overflow: range beats", result.range_beats, 1)
    expect("overflow: error kind", result.error, model.ERROR_NONE)

    # underflow and the smallest normal at scale -127
    image = hand_cluster((0, -1, 0), -127, (4, 4, 4), [(1, 0, 0), (2, 1, 0), (3, 1, 0), (4, 1, 0)],
                         [(0, 0, 0), (1, 1, 3)], 400)
    result = model.decode_cluster(image)
    expect("underflow: vertex 0", result.vertices[0], (0, 0x80000000, 0, True))
    expect("underflow: vertex 1", result.vertices[1], (0x00800000, 0, 0, False))
    expect("underflow: vertex 2", result.vertices[2], (0x00C00000, 0, 0, False))
    expect("underflow: vertex 3", result.vertices[3], (0x01000000, 0, 0, False))
    expect("underflow: triangles", result.triangles, [(0, 1, 2), (2, 1, 3)])
    expect("underflow: range beats", result.range_beats, 1)
    expect("underflow: must lines", result.must_lines, 0x0001)

    # single coordinates at the edges
    expect("dequantize 33-bit sum", model.dequantize((1 << 31) - 1, (1 << 20) - 1, 0), (0x4F001000, False))
    expect("dequantize most negative", model.dequantize(-(1 << 31), 0, 0), (0xCF000000, False))
    expect("dequantize zero at scale 127", model.dequantize(0, 0, 127), (0, False))
    expect("dequantize carry into overflow", model.dequantize((1 << 31) - 1, 0, 97), (0x7F800000, True))
    expect("dequantize largest below overflow", model.dequantize((1 << 31) - 128, 0, 97), (0x7F7FFFFF, False))
    expect("dequantize scale -128", model.dequantize(4, 0, -128), (0x00800000, False))


def check_rejects():
    print("bad clusters")

    # width above 20
    image = hand_cluster((10, -3, 0), 0, (21, 4, 4), STRIP_OFFSETS, STRIP_CODES, 1200)
    result = model.decode_cluster(image)
    expect("width 21: error kind", result.error, model.ERROR_HEADER)
    expect("width 21: beats", result.beats, [(0, 0, 0, 0, 1, 1)])
    expect("width 21: must lines", result.must_lines, 0x0001)

    # vertex count above 64
    image = hand_cluster((10, -3, 0), 0, (4, 4, 4), STRIP_OFFSETS, STRIP_CODES, 1200, vertex_count=65)
    result = model.decode_cluster(image)
    expect("65 vertices: error kind", result.error, model.ERROR_HEADER)

    # reuse index past the vertex count at code 3
    codes = STRIP_CODES[:3] + [(3, 1, 9)] + STRIP_CODES[4:]
    image = hand_cluster((10, -3, 0), 0, (4, 4, 4), STRIP_OFFSETS, codes, 1020)
    result = model.decode_cluster(image)
    expect("bad index: error kind", result.error, model.ERROR_BAD_INDEX)
    expect("bad index: good beats", result.good_beats, 3)
    expect("bad index: error beat", result.beats[-1], (0, 0, 0, 3, 1, 1))
    expect("bad index: last flags", [beat[4] for beat in result.beats], [0, 0, 0, 1])
    expect("bad index: must lines", result.must_lines, 0x0007)

    # three vertices and codes without reuse: code 1 takes vertex 3 from the counter
    codes = [(0, 0, 0)] + [(1 + k % 3, 0, 0) for k in range(123)]
    image = hand_cluster((10, -3, 0), 0, (4, 4, 4), STRIP_OFFSETS[:3], codes, 300)
    result = model.decode_cluster(image)
    expect("counter past 3 vertices: error kind", result.error, model.ERROR_BAD_INDEX)
    expect("counter past 3 vertices: triangles", result.triangles, [(0, 1, 2)])
    expect("counter past 3 vertices: error beat", result.beats[-1], (0, 0, 0, 1, 1, 1))
    expect("counter past 3 vertices: beats", len(result.beats), 2)

    # stream one bit short of the last code
    image = hand_cluster((10, -3, 0), 0, (4, 4, 4), STRIP_OFFSETS, STRIP_CODES, 600, stream_bits=35)
    result = model.decode_cluster(image)
    expect("overrun: error kind", result.error, model.ERROR_OVERRUN)
    expect("overrun: good beats", result.good_beats, 5)
    expect("overrun: error beat", result.beats[-1], (0, 0, 0, 5, 1, 1))


def struct_fp32(value, scale):
    """FP32 pattern of value * 2**scale by the host's conversion, or None on overflow."""
    try:
        return struct.unpack("<I", struct.pack("<f", float(value) * 2.0 ** scale))[0]
    except OverflowError:
        return None


def random_sum(rng):
    kind = rng.randrange(4)
    exponent = rng.randrange(33)
    magnitude = (1 << exponent) | rng.getrandbits(exponent) if exponent else 1
    if kind and exponent > 24:
        # force a tie, or one step either side of it
        shift = exponent - 23
        half = 1 << (shift - 1)
        magnitude = (magnitude >> shift << shift) | (half + kind - 2)
    value = -magnitude if rng.random() < 0.5 else magnitude
    return max(-(1 << 31), min(value, (1 << 31) + (1 << 20) - 2))


def check_against_struct(samples):
    print("dequantizer against the host float32 conversion (%d samples)" % samples)
    rng = random.Random(7)
    compared = overflows = underflows = mismatches = 0
    for _ in range(samples):
        value = random_sum(rng)
        offset = rng.getrandbits(20)
        anchor = value - offset
        if anchor > (1 << 31) - 1:
            offset = value - ((1 << 31) - 1)
            anchor = (1 << 31) - 1
        elif anchor < -(1 << 31):
            offset = value + (1 << 31)
            anchor = -(1 << 31)
        scale = rng.randrange(-128, 128)
        bits, range_error = model.dequantize(anchor, offset, scale)
        host = struct_fp32(value, scale)

        if not range_error:
            compared += 1
            good = host == bits
        elif bits & 0x7F800000:
            overflows += 1
            good = host is None
        else:
            # the host gives a subnormal, or rounds up to the smallest normal
            underflows += 1
            good = host is not None and (host & 0x7FFFFFFF) <= 0x00800000 and host >> 31 == bits >> 31
        if not good:
            mismatches += 1
            if mismatches <= 5:
                print("  FAIL  anchor %d offset %d scale %d: model %08x range %d, host %s"
                      % (anchor, offset, scale, bits, range_error,
                         "overflow" if host is None else "%08x" % host))
    print("  %d in range, %d overflows, %d underflows compared" % (compared, overflows, underflows))
    expect("dequantizer mismatches", mismatches, 0)


def check_regenerate(cases):
    print("regenerating cases and comparing with %s" % cases)
    with tempfile.TemporaryDirectory() as scratch:
        gen.generate(scratch, verbose=False)
        for name in ("count.hex", "clusters.hex", "vertices.hex", "triangles.hex", "summary.hex"):
            path = os.path.join(cases, name)
            if not os.path.exists(path):
                expect("%s present" % name, False, True)
                continue
            with open(path, "rb") as handle:
                committed = handle.read()
            with open(os.path.join(scratch, name), "rb") as handle:
                fresh = handle.read()
            if committed != fresh:
                committed_lines = committed.splitlines()
                fresh_lines = fresh.splitlines()
                first = next((k for k, (a, b) in enumerate(zip(committed_lines, fresh_lines)) if a != b),
                             min(len(committed_lines), len(fresh_lines)))
                print("  %s differs first at file line %d" % (name, first + 1))
            expect("%s matches" % name, committed == fresh, True)


def main():
    default_cases = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    parser = argparse.ArgumentParser(description="Check the reference model and the case files.")
    parser.add_argument("--cases", default=default_cases, help="case folder to compare")
    parser.add_argument("--samples", type=int, default=200000, help="dequantizer samples")
    args = parser.parse_args()

    try:
        check_hand_clusters()
        check_rejects()
        check_against_struct(args.samples)
        check_regenerate(args.cases)
    except Exception as error:
        print("  FAIL  check stopped: %s: %s" % (type(error).__name__, error))
        FAILURES.append("exception")

    if FAILURES:
        print("%d checks failed" % len(FAILURES))
        print("MODEL FAIL")
        return 1
    print("MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
