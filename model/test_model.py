"""Reference model tests"""

import dataclasses
import math
import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cycle_model  # noqa: E402
import erc_model as erc  # noqa: E402
import miss_stats  # noqa: E402


# Scalar reference, written out step by step in plain integers

def scalar_hash32(x):
    x &= 0xFFFF_FFFF
    x ^= x >> 16
    x = (x * 0x7FEB352D) & 0xFFFF_FFFF
    x ^= x >> 15
    x = (x * 0x846CA68B) & 0xFFFF_FFFF
    x ^= x >> 16
    return x


def scalar_vectoring(p, q, n):
    angle = 0
    if p < 0:
        p, q, angle = -p, -q, -(1 << 21)
    for k in range(n):
        if q >= 0:
            p, q, angle = p + (q >> k), q - (p >> k), angle + erc.ANGLE_STEPS[k]
        else:
            p, q, angle = p - (q >> k), q + (p >> k), angle - erc.ANGLE_STEPS[k]
    angle = (angle + (1 << 21)) % (1 << 22) - (1 << 21)
    return p, angle


def scalar_weights(f):
    w0 = (-f ** 3 + 128 * f ** 2 - 4096 * f + 1024) >> 11
    w2 = (-3 * f ** 3 + 256 * f ** 2 + 4096 * f + 1024) >> 11
    w3 = (f ** 3 - 64 * f ** 2 + 1024) >> 11
    return [w0, 256 - w0 - w2 - w3, w2, w3]


def scalar_sample(pass_, i, j, n=erc.CORDIC_ITERATIONS):
    N, W, H = pass_.face_size, pass_.width, pass_.height
    a, b, c = 2 * i + 1 - N, 2 * j + 1 - N, N
    x, y, z = {0: (c, a, -b), 1: (-a, c, -b), 2: (-c, -a, -b),
               3: (a, -c, -b), 4: (b, a, c), 5: (-b, a, -c)}[pass_.face]
    m, lon = scalar_vectoring(32 * x, 32 * y, n)
    r = (m * 39797 + (1 << 15)) >> 16
    _, lat = scalar_vectoring(r, 32 * z, n)
    lat = min(max(lat, -(1 << 20)), 1 << 20)
    sx = (((lon + (1 << 21)) * W) >> 16) - 32
    sy = ((((1 << 20) - lat) * H) >> 15) - 32
    xi, yi, fx, fy = sx >> 6, sy >> 6, sx % 64, sy % 64
    wx, wy = scalar_weights(fx), scalar_weights(fy)
    total = 0
    for k in range(4):
        row = min(max(yi - 1 + k, 0), H - 1)
        h = 0
        for col_index in range(4):
            column = (xi - 1 + col_index) % W
            address = (pass_.base + 64 * pass_.stride * row + 8 * (column // 6)) % (1 << 40)
            sample = scalar_hash32(address + column % 6) % 1024
            if pass_.errors:
                burst = (pass_.base + 64 * pass_.stride * row + 64 * (column // 48)) % (1 << 40)
                e = (burst >> 6) + (column % 48) // 24
                if e % 53 == 7 or e % 59 == 11:
                    sample = 0
            h += wx[col_index] * sample
        total += wy[k] * ((h + 128) >> 8)
    return min(max((total + 128) >> 8, 0), 1023)


# Weights

def test_weights_at_zero_fraction():
    assert erc.weights(0).tolist() == [0, 256, 0, 0]


def test_weights_at_half():
    assert erc.weights(32).tolist() == [-16, 144, 144, -16]


def test_weights_follow_catmull_rom():
    for f in range(64):
        w = erc.weights(f).tolist()
        t = f / 64
        ideal = [(-t ** 3 + 2 * t ** 2 - t) / 2, (3 * t ** 3 - 5 * t ** 2 + 2) / 2,
                 (-3 * t ** 3 + 4 * t ** 2 + t) / 2, (t ** 3 - t ** 2) / 2]
        assert sum(w) == 256
        assert w == scalar_weights(f)
        # w1 takes up the rounding of the other three
        limits = (0.5, 1.5, 0.5, 0.5)
        assert all(abs(v - 256 * u) <= limit for v, u, limit in zip(w, ideal, limits)), (f, w)


# Direction

def test_direction_table():
    # N = 16, i = 3, j = 5 gives a = -9, b = -5, c = 16
    expected = {0: (16, -9, 5), 1: (9, 16, 5), 2: (-16, 9, 5),
                3: (-9, -16, 5), 4: (-5, -9, 16), 5: (5, -9, -16)}
    for face, vector in expected.items():
        assert tuple(int(v) for v in erc.direction(face, 3, 5, 16)) == vector, face


def test_face_centres_point_along_axes():
    centre_longitude = {0: 0, 1: 1 << 20, 2: -(1 << 21), 3: -(1 << 20)}
    for face, longitude in centre_longitude.items():
        lon, lat = erc.angles(face, np.array([768]), np.array([768]), 1536)
        assert abs((int(lon[0]) - longitude + (1 << 21)) % (1 << 22) - (1 << 21)) < 2000
        assert abs(int(lat[0])) < 2000
    lon, lat = erc.angles(4, np.array([768]), np.array([768]), 1536)
    assert int(lat[0]) > (1 << 20) - 2000
    lon, lat = erc.angles(5, np.array([768]), np.array([768]), 1536)
    assert int(lat[0]) < -(1 << 20) + 2000


# Vectoring

def test_vectoring_by_hand():
    # two iterations worked out on paper
    m, angle = erc.vectoring(np.array([3, -3]), np.array([4, 4]), iterations=2)
    assert m.tolist() == [7, 8]
    assert angle.tolist() == [833793, 1263359]


def test_vectoring_simple_vectors():
    gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * k)) for k in range(14))
    cases = [(65536, 0, 0), (65536, 65536, 1 << 19), (0, 65536, 1 << 20),
             (-65536, 65536, 3 << 19), (0, -65536, -(1 << 20)), (-65536, -1, -(1 << 21))]
    for p, q, expected in cases:
        m, angle = erc.vectoring(np.array([p]), np.array([q]), 14)
        error = (int(angle[0]) - expected + (1 << 21)) % (1 << 22) - (1 << 21)
        assert abs(error) <= 2 * erc.ANGLE_STEPS[13], (p, q, int(angle[0]))
        assert abs(int(m[0]) - gain * math.hypot(p, q)) <= 0.001 * gain * math.hypot(p, q)


def test_vectoring_matches_scalar():
    generator = random.Random(5)
    values = [(generator.randrange(-70000, 70000), generator.randrange(-70000, 70000)) for _ in range(200)]
    for n in (12, 14, 16):
        m, angle = erc.vectoring(np.array([v[0] for v in values]), np.array([v[1] for v in values]), n)
        assert list(zip(m.tolist(), angle.tolist())) == [scalar_vectoring(p, q, n) for p, q in values]


# Window

def test_window_wraps_at_seam():
    # face 2 looks along -x, so the seam runs down its middle column
    sx, sy = erc.project(2, np.array([768]), np.array([700]), 1536, 7680, 3840)
    columns, _, _, _ = erc.window(sx, sy, 7680, 3840)
    assert columns[0].tolist() == [7679, 0, 1, 2]
    sx, sy = erc.project(2, np.array([767]), np.array([700]), 1536, 7680, 3840)
    columns, _, _, _ = erc.window(sx, sy, 7680, 3840)
    assert columns[0].tolist() == [7677, 7678, 7679, 0]


def test_rows_clamped_at_poles():
    sx, sy = erc.project(4, np.array([768]), np.array([768]), 1536, 7680, 3840)
    _, rows, _, _ = erc.window(sx, sy, 7680, 3840)
    assert rows[0].tolist() == [0, 0, 1, 2]
    sx, sy = erc.project(5, np.array([768]), np.array([768]), 1536, 7680, 3840)
    _, rows, _, _ = erc.window(sx, sy, 7680, 3840)
    assert rows[0].tolist() == [3837, 3838, 3839, 3839]


# Memory pattern and error rule

def test_hash32():
    values = [0, 1, 2, 0x4000_0000, 0xFFFF_FFFF, 0x1234_5678]
    assert erc.hash32(np.array(values)).tolist() == [scalar_hash32(v) for v in values]
    assert scalar_hash32(0) == 0


def test_memory_word_lanes():
    address = 0x1_5400_0040
    word = erc.memory_word(address)
    for lane in range(6):
        assert (word >> (10 * lane)) & 1023 == scalar_hash32((address + lane) & 0xFFFF_FFFF) % 1024
    assert word >> 60 == scalar_hash32((address + 6) & 0xFFFF_FFFF) % 16


def test_error_rule():
    assert erc.beat_response(7 << 6, 0) == 2
    assert erc.beat_response(6 << 6, 1) == 2
    assert erc.beat_response(11 << 6, 0) == 3
    assert erc.beat_response(10 << 6, 1) == 3
    assert erc.beat_response(12 << 6, 0) == 0


# Whole datapath against the scalar reference

@pytest.mark.parametrize("frame,face,col0,row0,errors", [
    ("luma", 0, 40, 40, True), ("luma", 2, 47, 30, False), ("luma", 4, 47, 47, False),
    ("cb", 4, 22, 22, True), ("cr", 5, 0, 47, False), ("cb", 3, 47, 0, False),
])
def test_samples_match_scalar(frame, face, col0, row0, errors):
    pass_ = erc.frame_pass(frame, face, col0, row0, 1, 1, errors=errors)
    samples = erc.pass_samples(pass_)
    i, j = erc.walk(col0, row0, 1, 1)
    for n in range(0, 256, 5):
        assert samples[n] == scalar_sample(pass_, int(i[n]), int(j[n])), n


def test_errors_change_samples():
    pass_ = erc.frame_pass("luma", 0, 40, 40, 3, 2, errors=True)
    clean = erc.pass_samples(dataclasses.replace(pass_, errors=False))
    assert np.count_nonzero(erc.pass_samples(pass_) != clean) > 50


# Output beats

def test_beats_markers_and_padding():
    pass_ = erc.frame_pass("cr", 1, 3, 4, 1, 1)
    samples = erc.pass_samples(pass_)
    beats = erc.pass_beats(pass_)
    assert beats.size == 43
    assert [int(b) >> 62 for b in beats] == [2] * 43
    assert [(int(b) >> 61) & 1 for b in beats] == [1] + [0] * 42
    assert [(int(b) >> 60) & 1 for b in beats] == [0] * 42 + [1]
    unpacked = [(int(b) >> (10 * lane)) & 1023 for b in beats for lane in range(6)]
    assert unpacked[:256] == samples.tolist()
    assert unpacked[256:] == [0, 0]


def test_walk_order():
    i, j = erc.walk(2, 5, 2, 1)
    assert (int(i[0]), int(j[0])) == (32, 80)
    assert (int(i[15]), int(j[15])) == (47, 80)
    assert (int(i[16]), int(j[16])) == (32, 81)
    assert (int(i[256]), int(j[256])) == (48, 80)


def test_registers_round_trip():
    pass_ = erc.frame_pass("cr", 5, 22, 21, 2, 3, errors=True)
    assert pass_.registers() == (0x5400_0000, 0x01, 80, 0x0078_0050, 0x3025, 0x0302_1516)
    assert erc.Pass.from_registers(pass_.registers(), errors=True) == pass_
    assert pass_.check() is None
    assert dataclasses.replace(pass_, col0=47).check() == "region"
    assert dataclasses.replace(pass_, stride=79).check() == "stride"


# Accuracy

def test_accuracy_side_face():
    e = erc.position_error(0, 1536, 7680, 3840, iterations=14)
    assert e["max_x"] < 0.25 and e["max_y"] < 0.3
    assert math.sqrt(e["sum_x"] / e["count"]) < 0.1
    assert math.sqrt(e["sum_y"] / e["count"]) < 0.1


# Cache models

def test_least_recently_used():
    tiles = np.full((34, 4), -1, dtype=np.int64)
    tiles[:33, 0] = np.arange(33)
    tiles[33, 0] = 0
    assert miss_stats.fills_per_window(tiles).tolist() == [1] * 33 + [1]
    tiles[33, 0] = 1
    assert miss_stats.fills_per_window(tiles).tolist() == [1] * 33 + [0]
    tiles[32, :2] = (0, 32)
    assert miss_stats.fills_per_window(tiles).tolist() == [1] * 32 + [1, 1]


def test_least_recently_used_tie():
    # tiles 100 and 101 share one window, so the lower slot goes first
    tiles = np.full((34, 4), -1, dtype=np.int64)
    tiles[0, :2] = (100, 101)
    tiles[1:32, 0] = np.arange(2, 33)
    tiles[32, 0] = 101
    tiles[33, 0] = 100
    assert miss_stats.fills_per_window(tiles).tolist() == [2] + [1] * 31 + [0, 1]


def test_slots_keep_last_use_when_emptied():
    # slot 1 is used again last, so after the slots are emptied at a pass start it goes last
    model = miss_stats.TileSlots(4)
    assert model.look_up(1, [10, 11, -1, -1]) == [(0, 10), (1, 11)]
    assert model.look_up(2, [12, 13, -1, -1]) == [(2, 12), (3, 13)]
    assert model.look_up(3, [11, -1, -1, -1]) == []
    model.empty()
    assert model.look_up(4, [20, 21, 22, 23]) == [(0, 20), (2, 21), (3, 22), (1, 23)]


def test_oldest_pairs():
    pairs = set()
    model = miss_stats.TileSlots(3)
    model.look_up(1, [5, 6, -1, -1], pairs)
    assert pairs == {(0, 1), (1, 2)}


def test_window_tiles_at_corner():
    tiles = miss_stats.window_tiles(np.array([[159, 0]]), np.array([[3, 4]]))
    assert tiles.tolist() == [[159 * 256 + 3, 3, 159 * 256 + 4, 4]]


def window_at(x0, y0, width=7680, height=3840):
    columns = (x0 + np.arange(4)) % width
    rows = np.clip(y0 + np.arange(4), 0, height - 1)
    return columns[None, :], rows[None, :]


@pytest.mark.parametrize("banks,words", [(8, 64), (16, 128)])
def test_lone_fill_timing(banks, words):
    # lookup at 40, bursts 41 to 56, beats 137 to 168, last word written 169, issue 170
    windows = cycle_model.footprint(*window_at(12, 80), banks)
    assert windows[0].tolist() == [[5, -1, -1, -1]]
    result = cycle_model.simulate([windows], cycle_model.Settings(banks=banks))
    assert result.first_address == 41
    assert result.last_sample == 170 + 12
    assert result.fills == 1
    assert result.writes == words


# Bank organization

def test_bank_address_eight_banks():
    # sample 25 is in word 2, row 7 in row phase 3 of row group 1
    assert cycle_model.bank_address(25, 7, 3, 8) == (6, 8 * 3 + 2 + 1)
    assert cycle_model.bank_address(47, 15, 31, 8) == (7, 255)
    assert cycle_model.bank_address(48 + 12, 16, 0, 8) == (1, 0)


def test_bank_address_sixteen_banks():
    # sample 25 is in word 4 of 6 samples
    assert cycle_model.bank_address(25, 7, 3, 16) == (12, 8 * 3 + 2 + 1)
    assert cycle_model.bank_address(47, 15, 31, 16) == (15, 255)


def test_tile_words_fill_every_address_once():
    for banks in (8, 16):
        cells = {cycle_model.bank_address(x, y, 0, banks) for x in range(48) for y in range(16)}
        assert len(cells) == 8 * banks
        assert {bank for bank, _ in cells} == set(range(banks))


@pytest.mark.parametrize("banks,word_samples", [(8, 12), (16, 6)])
def test_window_words_by_alignment(banks, word_samples):
    for x0 in range(96, 96 + 2 * word_samples):
        _, word_mask, row_mask, _, cells = cycle_model.footprint(*window_at(x0, 37), banks)
        words = 1 if x0 % word_samples <= word_samples - 4 else 2
        assert bin(int(word_mask[0])).count("1") == words, x0
        assert int(row_mask[0]) == 15
        assert len(cells[0]) == 4 * words
        assert len({code & 15 for code in cells[0]}) == 4 * words


def test_window_reads_at_pole_and_seam():
    _, _, row_mask, _, cells = cycle_model.footprint(*window_at(7677, -1), 8)
    assert int(row_mask[0]) == 0b111
    assert len(cells[0]) == 6
    # word 0 of the row lies in the tile right of the seam
    assert sorted(code >> 8 for code in cells[0]) == [0, 0, 0, 1, 1, 1]
    assert len({code & 15 for code in cells[0]}) == 6


def windows_at(banks, *positions):
    columns, rows = zip(*(window_at(x0, y0) for x0, y0 in positions))
    return cycle_model.footprint(np.concatenate(columns), np.concatenate(rows), banks)


def test_repeated_window_reads_held_words():
    # the second window reads word 1 again and word 2 fresh, the third repeats the second
    windows = windows_at(8, (12, 80), (21, 80), (22, 80))
    assert len(windows[4]) == 2
    result = cycle_model.simulate([windows], cycle_model.Settings())
    assert result.reads == 4 + 8 + 8
    assert result.fresh_reads == 4 + 4
    assert sum(result.bank_accesses) == result.fresh_reads + result.writes


def test_fill_write_drops_held_word():
    # the fill of the second window's tile writes every bank after the first window's reads
    windows = windows_at(8, (12, 80), (0, 96), (12, 80))
    assert windows[0][:, 0].tolist() == [5, 6, 5]
    result = cycle_model.simulate([windows], cycle_model.Settings())
    assert result.fills == 2
    assert result.fresh_reads == 3 * 4
