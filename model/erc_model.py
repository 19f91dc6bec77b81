"""Parnaiba-ERC reference model"""

import argparse
import math
import sys
from dataclasses import dataclass

import numpy as np

CORDIC_ITERATIONS = 12

# Arctangent constants in units of 2^-22 turn
ANGLE_STEPS = (524288, 309505, 163534, 83012, 41667, 20854, 10430, 5215,
               2608, 1304, 652, 326, 163, 81, 41, 20)

HALF_TURN = 1 << 21
QUARTER_TURN = 1 << 20
TURN = 1 << 22
GAIN_CORRECTION = 39797

TILE_WIDTH = 48
TILE_HEIGHT = 16
FACE_TILE = 16
SAMPLES_PER_BEAT = 6
ADDRESS_MASK = (1 << 40) - 1
WORD_MASK = (1 << 32) - 1


@dataclass(frozen=True)
class Pass:
    base: int
    stride: int
    width_tiles: int
    height_tiles: int
    face: int
    plane: int
    face_tiles: int
    col0: int
    row0: int
    cols: int
    rows: int
    errors: bool = False

    @property
    def width(self):
        return TILE_WIDTH * self.width_tiles

    @property
    def height(self):
        return TILE_HEIGHT * self.height_tiles

    @property
    def face_size(self):
        return FACE_TILE * self.face_tiles

    @property
    def samples(self):
        return 256 * self.cols * self.rows

    @property
    def beats(self):
        return -(-self.samples // SAMPLES_PER_BEAT)

    def registers(self):
        """SRC_BASE_LO, SRC_BASE_HI, SRC_STRIDE, SRC_SIZE, FACE and REGION values"""
        return (self.base & 0xFFFF_FFC0,
                (self.base >> 32) & 0xFF,
                self.stride & 0xFFFF,
                self.width_tiles | self.height_tiles << 16,
                self.face | self.plane << 4 | self.face_tiles << 8,
                self.col0 | self.row0 << 8 | self.cols << 16 | self.rows << 24)

    @classmethod
    def from_registers(cls, registers, errors=False):
        base_lo, base_hi, stride, size, face, region = registers
        return cls(base=(base_hi & 0xFF) << 32 | (base_lo & 0xFFFF_FFC0),
                   stride=stride & 0xFFFF,
                   width_tiles=size & 0xFF,
                   height_tiles=(size >> 16) & 0x1FF,
                   face=face & 0x7,
                   plane=(face >> 4) & 0x3,
                   face_tiles=(face >> 8) & 0xFF,
                   col0=region & 0x7F,
                   row0=(region >> 8) & 0x7F,
                   cols=(region >> 16) & 0xFF,
                   rows=(region >> 24) & 0xFF,
                   errors=errors)

    def check(self):
        """Return the reason that START would be refused, or None"""
        if self.face > 5 or self.plane > 2 or not 1 <= self.face_tiles <= 128:
            return "face"
        if not 1 <= self.width_tiles <= 160 or not 1 <= self.height_tiles <= 256:
            return "size"
        if self.stride < self.width_tiles:
            return "stride"
        if self.cols == 0 or self.rows == 0:
            return "region"
        if self.col0 + self.cols > self.face_tiles or self.row0 + self.rows > self.face_tiles:
            return "region"
        return None


# Memory pattern

def hash32(value):
    x = np.asarray(value, dtype=np.uint64) & np.uint64(WORD_MASK)
    x = x ^ (x >> np.uint64(16))
    x = (x * np.uint64(0x7FEB352D)) & np.uint64(WORD_MASK)
    x = x ^ (x >> np.uint64(15))
    x = (x * np.uint64(0x846CA68B)) & np.uint64(WORD_MASK)
    x = x ^ (x >> np.uint64(16))
    return x


def sample_address(base, stride, x, y):
    """Byte address of the word holding sample (x, y)"""
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    return (base + 64 * stride * y + 8 * (x // SAMPLES_PER_BEAT)) & ADDRESS_MASK


def memory_samples(base, stride, x, y):
    """Samples that the fabric serves for plane positions (x, y)"""
    x = np.asarray(x, dtype=np.int64)
    address = sample_address(base, stride, x, y)
    return (hash32(address + x % SAMPLES_PER_BEAT) & np.uint64(1023)).astype(np.int64)


def memory_word(address):
    """64-bit word that the fabric serves at byte address (a multiple of 8)"""
    address = int(address) & ~7
    word = 0
    for lane in range(SAMPLES_PER_BEAT):
        word |= (int(hash32(address + lane)) & 1023) << (10 * lane)
    word |= (int(hash32(address + 6)) & 15) << 60
    return word


def burst_address(base, stride, tile_column, y):
    return (base + 64 * stride * np.asarray(y, dtype=np.int64)
            + 64 * np.asarray(tile_column, dtype=np.int64)) & ADDRESS_MASK


def beat_response(address, beat):
    """AXI response of beat 0 or 1 of the burst at address, by the error rule"""
    e = (np.asarray(address, dtype=np.int64) >> 6) + beat
    return np.where(e % 53 == 7, 2, np.where(e % 59 == 11, 3, 0))


def error_samples(base, stride, x, y):
    """True where the beat that carries sample (x, y) has an error response"""
    x = np.asarray(x, dtype=np.int64)
    address = burst_address(base, stride, x // TILE_WIDTH, y)
    beat = (x % TILE_WIDTH) // 24
    return (beat_response(address, beat) & 2) != 0


# Direction

def direction(face, i, j, face_size):
    """Direction (x, y, z) of face sample (i, j), before the factor 32"""
    a = 2 * np.asarray(i, dtype=np.int64) + 1 - face_size
    b = 2 * np.asarray(j, dtype=np.int64) + 1 - face_size
    c = np.full_like(a, face_size)
    table = {
        0: (c, a, -b),
        1: (-a, c, -b),
        2: (-c, -a, -b),
        3: (a, -c, -b),
        4: (b, a, c),
        5: (-b, a, -c),
    }
    return table[face]


# Vectoring

def vectoring(p, q, iterations=CORDIC_ITERATIONS):
    p = np.array(p, dtype=np.int64, copy=True)
    q = np.array(q, dtype=np.int64, copy=True)
    fold = p < 0
    p = np.where(fold, -p, p)
    q = np.where(fold, -q, q)
    angle = np.where(fold, -HALF_TURN, 0).astype(np.int64)
    for k in range(iterations):
        up = q >= 0
        p_shift = p >> k
        q_shift = q >> k
        p, q = np.where(up, p + q_shift, p - q_shift), np.where(up, q - p_shift, q + p_shift)
        angle = np.where(up, angle + ANGLE_STEPS[k], angle - ANGLE_STEPS[k])
    angle = (angle + HALF_TURN) % TURN - HALF_TURN
    return p, angle


def angles(face, i, j, face_size, iterations=CORDIC_ITERATIONS):
    x, y, z = direction(face, i, j, face_size)
    magnitude, longitude = vectoring(32 * x, 32 * y, iterations)
    radius = (magnitude * GAIN_CORRECTION + (1 << 15)) >> 16
    _, latitude = vectoring(radius, 32 * z, iterations)
    latitude = np.clip(latitude, -QUARTER_TURN, QUARTER_TURN)
    return longitude, latitude


def source_position(longitude, latitude, width, height):
    """Source position (sx, sy) in units of 1/64 sample"""
    sx = (((longitude + HALF_TURN) * width) >> 16) - 32
    sy = (((QUARTER_TURN - latitude) * height) >> 15) - 32
    return sx, sy


def project(face, i, j, face_size, width, height, iterations=CORDIC_ITERATIONS):
    longitude, latitude = angles(face, i, j, face_size, iterations)
    return source_position(longitude, latitude, width, height)


# Window

def window(sx, sy, width, height):
    """Columns, rows and fractions of the 4x4 window at (sx, sy)"""
    sx = np.asarray(sx, dtype=np.int64)
    sy = np.asarray(sy, dtype=np.int64)
    offsets = np.arange(-1, 3, dtype=np.int64)
    columns = ((sx >> 6)[..., None] + offsets) % width
    rows = np.clip((sy >> 6)[..., None] + offsets, 0, height - 1)
    return columns, rows, sx & 63, sy & 63


def window_footprint(sx, sy, width, height):
    """Tiles, word phases and row phases that the window at (sx, sy) reads

    Returns the tile columns (first, last) and tile rows (first, last) of the
    window, and 4-bit masks of the word phases and row phases of its banks.
    """
    columns, rows, _, _ = window(sx, sy, width, height)
    tile_columns = columns[..., [0, 3]] // TILE_WIDTH
    tile_rows = rows[..., [0, 3]] // TILE_HEIGHT
    words = columns[..., [0, 3]] // SAMPLES_PER_BEAT % 4
    word_phases = (1 << words[..., 0]) | (1 << words[..., 1])
    row_phases = np.zeros(rows.shape[:-1], dtype=np.int64)
    for k in range(4):
        row_phases |= 1 << (rows[..., k] % 4)
    return tile_columns, tile_rows, word_phases, row_phases


# Weights and filter

def weights(fraction):
    f = np.asarray(fraction, dtype=np.int64)
    f2 = f * f
    f3 = f2 * f
    w0 = (-f3 + 128 * f2 - 4096 * f + 1024) >> 11
    w2 = (-3 * f3 + 256 * f2 + 4096 * f + 1024) >> 11
    w3 = (f3 - 64 * f2 + 1024) >> 11
    w1 = 256 - w0 - w2 - w3
    return np.stack([w0, w1, w2, w3], axis=-1)


def bicubic(pixels, fx, fy):
    """Filter a (..., 4, 4) window, p[k][l] with row k and column l"""
    wx = weights(fx)
    wy = weights(fy)
    h = (np.einsum("...kl,...l->...k", pixels, wx) + 128) >> 8
    v = (np.einsum("...k,...k->...", h, wy) + 128) >> 8
    return np.clip(v, 0, 1023)


# Output walk

def walk(col0, row0, cols, rows):
    """Face positions (i, j) of a region in walk order"""
    tile_rows, tile_cols, y, x = np.meshgrid(np.arange(rows), np.arange(cols),
                                             np.arange(FACE_TILE), np.arange(FACE_TILE),
                                             indexing="ij")
    i = (col0 + tile_cols) * FACE_TILE + x
    j = (row0 + tile_rows) * FACE_TILE + y
    return i.reshape(-1).astype(np.int64), j.reshape(-1).astype(np.int64)


def pass_positions(pass_, iterations=CORDIC_ITERATIONS):
    i, j = walk(pass_.col0, pass_.row0, pass_.cols, pass_.rows)
    return project(pass_.face, i, j, pass_.face_size, pass_.width, pass_.height, iterations)


def pass_samples(pass_, iterations=CORDIC_ITERATIONS, chunk=1 << 18):
    sx, sy = pass_positions(pass_, iterations)
    samples = np.empty(sx.shape, dtype=np.int64)
    for start in range(0, sx.size, chunk):
        part = slice(start, start + chunk)
        columns, rows, fx, fy = window(sx[part], sy[part], pass_.width, pass_.height)
        x = np.broadcast_to(columns[:, None, :], columns.shape[:1] + (4, 4))
        y = np.broadcast_to(rows[:, :, None], rows.shape[:1] + (4, 4))
        pixels = memory_samples(pass_.base, pass_.stride, x, y)
        if pass_.errors:
            pixels = np.where(error_samples(pass_.base, pass_.stride, x, y), 0, pixels)
        samples[part] = bicubic(pixels, fx, fy)
    return samples


def pack_beats(samples, plane):
    samples = np.asarray(samples, dtype=np.uint64)
    count = -(-samples.size // SAMPLES_PER_BEAT)
    padded = np.zeros(count * SAMPLES_PER_BEAT, dtype=np.uint64)
    padded[:samples.size] = samples
    lanes = padded.reshape(count, SAMPLES_PER_BEAT)
    beats = np.zeros(count, dtype=np.uint64)
    for lane in range(SAMPLES_PER_BEAT):
        beats |= lanes[:, lane] << np.uint64(10 * lane)
    beats[-1] |= np.uint64(1 << 60)
    beats[0] |= np.uint64(1 << 61)
    beats |= np.uint64(plane << 62)
    return beats


def pass_beats(pass_, iterations=CORDIC_ITERATIONS):
    return pack_beats(pass_samples(pass_, iterations), pass_.plane)


# Frames of the test runs

FRAMES = {
    "luma": dict(base=0x00_4000_0000, stride=160, width_tiles=160, height_tiles=240, plane=0, face_tiles=96),
    "cb": dict(base=0x00_5000_0000, stride=80, width_tiles=80, height_tiles=120, plane=1, face_tiles=48),
    "cr": dict(base=0x01_5400_0000, stride=80, width_tiles=80, height_tiles=120, plane=2, face_tiles=48),
}


def frame_pass(frame, face, col0, row0, cols, rows, errors=False):
    return Pass(face=face, col0=col0, row0=row0, cols=cols, rows=rows, errors=errors, **FRAMES[frame])


# Ideal projection

def ideal_position(face, i, j, face_size, width, height):
    """Double-precision source position of the sample centres, in samples"""
    x, y, z = (v.astype(np.float64) for v in direction(face, i, j, face_size))
    longitude = np.arctan2(y, x)
    latitude = np.arctan2(z, np.hypot(x, y))
    sx = width * (longitude / (2 * math.pi) + 0.5) - 0.5
    sy = height * (0.5 - latitude / math.pi) - 0.5
    return sx, sy


def great_circle(x0, y0, x1, y1, width, height):
    """Angle between two source positions given in samples"""
    longitude0 = (x0 + 0.5) / width * 2 * math.pi
    longitude1 = (x1 + 0.5) / width * 2 * math.pi
    latitude0 = (0.5 - (y0 + 0.5) / height) * math.pi
    latitude1 = (0.5 - (y1 + 0.5) / height) * math.pi
    h = (np.sin((latitude1 - latitude0) / 2) ** 2
         + np.cos(latitude0) * np.cos(latitude1) * np.sin((longitude1 - longitude0) / 2) ** 2)
    return 2 * np.arcsin(np.sqrt(np.clip(h, 0, 1)))


def position_error(face, face_size, width, height, iterations=CORDIC_ITERATIONS, rows_per_chunk=256):
    """Per-face max and sum of squares of the position errors, in samples"""
    max_x = max_y = max_arc = 0.0
    sum_x = sum_y = 0.0
    worst_x = worst_y = None
    for row in range(0, face_size, rows_per_chunk):
        j, i = np.meshgrid(np.arange(row, min(row + rows_per_chunk, face_size)),
                           np.arange(face_size), indexing="ij")
        sx, sy = project(face, i, j, face_size, width, height, iterations)
        ideal_x, ideal_y = ideal_position(face, i, j, face_size, width, height)
        error_x = np.abs((sx / 64.0 - ideal_x + width / 2) % width - width / 2)
        error_y = np.abs(sy / 64.0 - ideal_y)
        arc = great_circle(sx / 64.0, sy / 64.0, ideal_x, ideal_y, width, height) * width / (2 * math.pi)
        max_arc = max(max_arc, float(np.max(arc)))
        sum_x += float(np.sum(error_x ** 2))
        sum_y += float(np.sum(error_y ** 2))
        k = int(np.argmax(error_x))
        if error_x.flat[k] > max_x:
            max_x = float(error_x.flat[k])
            worst_x = (int(i.flat[k]), int(j.flat[k]))
        k = int(np.argmax(error_y))
        if error_y.flat[k] > max_y:
            max_y = float(error_y.flat[k])
            worst_y = (int(i.flat[k]), int(j.flat[k]))
    return {"max_x": max_x, "max_y": max_y, "max_arc": max_arc, "sum_x": sum_x, "sum_y": sum_y,
            "count": face_size * face_size, "worst_x": worst_x, "worst_y": worst_y}


def accuracy_report(iterations_list, faces=range(6), face_size=1536, width=7680, height=3840, out=sys.stdout):
    print(f"position error in samples, faces {list(faces)}, face {face_size}, plane {width} x {height}",
          file=out, flush=True)
    print("max arc is the largest angle to the ideal direction, in equatorial samples", file=out, flush=True)
    results = {}
    for iterations in iterations_list:
        per_face = {}
        for face in faces:
            per_face[face] = position_error(face, face_size, width, height, iterations)
            e = per_face[face]
            print(f"n {iterations} face {face}: max x {e['max_x']:.4f} at {e['worst_x']}, "
                  f"rms x {math.sqrt(e['sum_x'] / e['count']):.4f}, "
                  f"max y {e['max_y']:.4f} at {e['worst_y']}, "
                  f"rms y {math.sqrt(e['sum_y'] / e['count']):.4f}, "
                  f"max arc {e['max_arc']:.4f}", file=out, flush=True)
        count = sum(e["count"] for e in per_face.values())
        total = {
            "max_x": max(e["max_x"] for e in per_face.values()),
            "max_y": max(e["max_y"] for e in per_face.values()),
            "max_arc": max(e["max_arc"] for e in per_face.values()),
            "rms_x": math.sqrt(sum(e["sum_x"] for e in per_face.values()) / count),
            "rms_y": math.sqrt(sum(e["sum_y"] for e in per_face.values()) / count),
        }
        results[iterations] = (per_face, total)
        print(f"n {iterations} all faces: max x {total['max_x']:.4f}, rms x {total['rms_x']:.4f}, "
              f"max y {total['max_y']:.4f}, rms y {total['rms_y']:.4f}, max arc {total['max_arc']:.4f}",
              file=out, flush=True)
    return results


def main(argv=None):
    parser = argparse.ArgumentParser(description="Parnaiba-ERC reference model")
    sub = parser.add_subparsers(dest="command", required=True)
    accuracy = sub.add_parser("accuracy", help="position error against the ideal projection")
    accuracy.add_argument("--iterations", type=int, nargs="+", default=[12, 13, 14, 15, 16])
    accuracy.add_argument("--faces", type=int, nargs="+", default=list(range(6)))
    accuracy.add_argument("--chroma", action="store_true", help="768-sample faces of a 3840 x 1920 plane")
    args = parser.parse_args(argv)
    if args.command == "accuracy":
        if args.chroma:
            accuracy_report(args.iterations, args.faces, 768, 3840, 1920)
        else:
            accuracy_report(args.iterations, args.faces)


if __name__ == "__main__":
    main()
