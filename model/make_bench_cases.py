"""Cases of the project's own bench runs"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import erc_model as erc  # noqa: E402
import make_vectors  # noqa: E402
import miss_stats  # noqa: E402
import slot_pairs  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FOLDER = "tb/cases"
GENERATOR = "model/make_bench_cases.py"
SLOTS = miss_stats.SLOTS
ALL_PAIRS = SLOTS * (SLOTS - 1)

SLOT_PAIRS_SEED = 1
SLOT_PAIRS_CANDIDATES = 200
SLOT_PAIRS_LIMIT = 250
# A fill costs about as much bench time as 40 samples, and programming a pass about 600
FILL_COST_SAMPLES = 40
PASS_COST_SAMPLES = 600
# Weight of the pairs that the next pass can meet, against those that this one meets
NEXT_PASS_WEIGHT = 0.5
SLOT_PAIRS_BASE = 0x20_0000_0000

# The error pass's stride of 53 rows puts the first beat of every row on the SLVERR rule (e mod 53 = 7)
STATUS_BASE = 0x30_0000_0000
ERROR_STRIDE = 53
ERROR_BASE = 0x31_0000_0000 + 64 * ((7 - (0x31_0000_0000 >> 6)) % ERROR_STRIDE)


def slot_pairs_candidate(generator):
    """One output tile of a small face on a plane of one to three tile rows

    Around the pole of faces 4 and 5 the tile columns are wedges of longitude,
    which the raster walk meets and leaves in orders that the plane width, the
    face size and the region change. The side faces add passes whose walk
    takes its tiles in about the order of their columns.
    """
    face_tiles = generator.choice((1, 2, 3, 4, 6, 8))
    height_tiles = generator.choice((1, 1, 1, 2, 3))
    width_tiles = generator.randint(8, 64)
    face = generator.choice((4, 5, 4, 5, 0, 1, 2, 3))
    return erc.Pass(base=SLOT_PAIRS_BASE, stride=width_tiles, width_tiles=width_tiles, height_tiles=height_tiles,
                    face=face, plane=0, face_tiles=face_tiles, col0=generator.randrange(face_tiles),
                    row0=generator.randrange(face_tiles), cols=1, rows=1)


def slot_order(model):
    return sorted(range(SLOTS), key=lambda s: (model.last_use[s], s))


def slot_pairs_passes(log=print):
    """Passes that bring every ordered pair of slots together at a miss with both free

    A pass meets the pairs of neighbours at the front of the order of last use
    that it starts with, one for each of its first SLOTS - 1 misses, and leaves
    the slots it used at the back in a new order. Each pass is the one of a few
    random candidates with the most pairs not yet met, now and at the front of
    the order that it leaves, for its cost in samples, fills and programming.
    """
    generator = random.Random(SLOT_PAIRS_SEED)
    model = miss_stats.TileSlots()
    met = set()
    window = 0
    chosen = []
    while len(met) < ALL_PAIRS:
        if len(chosen) == SLOT_PAIRS_LIMIT:
            raise RuntimeError(f"{len(met)} of {ALL_PAIRS} pairs met after {SLOT_PAIRS_LIMIT} passes")
        best = None
        for _ in range(SLOT_PAIRS_CANDIDATES):
            candidate = slot_pairs_candidate(generator)
            trial = miss_stats.TileSlots()
            trial.last_use = list(model.last_use)
            _, fills, pairs, _ = slot_pairs.pass_pairs(trial, window, candidate)
            new = pairs - met
            order = slot_order(trial)
            following = sum((order[i], order[i + 1]) not in met | new for i in range(SLOTS - 1))
            cost = candidate.samples + FILL_COST_SAMPLES * len(fills) + PASS_COST_SAMPLES
            score = (len(new) + NEXT_PASS_WEIGHT * following) / cost
            if best is None or score > best[0]:
                best = (score, candidate)
        candidate = best[1]
        window, _, pairs, _ = slot_pairs.pass_pairs(model, window, candidate)
        met |= pairs
        chosen.append(candidate)
        if len(chosen) % 25 == 0:
            log(f"slot_pairs: {len(chosen)} passes, {len(met)} pairs met")
    return chosen


def status_passes():
    """A pass of one fill, and one whose fill has an error beat on every row"""
    plain = erc.Pass(base=STATUS_BASE, stride=1, width_tiles=1, height_tiles=1, face=0, plane=0, face_tiles=1,
                     col0=0, row0=0, cols=1, rows=1)
    errors = erc.Pass(base=ERROR_BASE, stride=ERROR_STRIDE, width_tiles=1, height_tiles=1, face=0, plane=1,
                      face_tiles=1, col0=0, row0=0, cols=1, rows=1, errors=True)
    return [plain, errors]


def case_files(log=print):
    slot_pairs = slot_pairs_passes(log)
    status = status_passes()
    text = make_vectors.vector_text
    fills = make_vectors.fills_text
    iterations = erc.CORDIC_ITERATIONS
    return {
        "slot_pairs.hex": (slot_pairs, text("slot_pairs", slot_pairs, iterations, FOLDER, GENERATOR)),
        "slot_pairs_fills.hex": (slot_pairs, fills("slot_pairs", slot_pairs, FOLDER, GENERATOR)),
        "status.hex": (status, text("status", status, iterations, FOLDER, GENERATOR)),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the cases of the project's own bench runs")
    parser.add_argument("--output", type=Path, default=ROOT / FOLDER)
    parser.add_argument("--check", action="store_true", help="compare with the files on disk and write nothing")
    args = parser.parse_args(argv)

    stale = []
    for name, (passes, text) in case_files().items():
        path = args.output / name
        samples = sum(p.samples for p in passes)
        if args.check:
            same = path.exists() and path.read_text() == text
            print(f"{name}: {len(passes)} passes, {samples} samples, {'up to date' if same else 'STALE'}", flush=True)
            if not same:
                stale.append(name)
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
            print(f"{name}: {len(passes)} passes, {samples} samples, wrote {path}", flush=True)

    if stale:
        print("case files differ from the model: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
