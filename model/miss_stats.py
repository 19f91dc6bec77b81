"""Tile cache misses of whole faces and of the workload"""

import argparse
import json
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import erc_model as erc  # noqa: E402

SLOTS = 32
INSTANCE_FACES = (0, 1, 4)
SAMPLE_LIMIT = 150_000


def pass_footprint(pass_, iterations=erc.CORDIC_ITERATIONS):
    sx, sy = erc.pass_positions(pass_, iterations)
    return erc.window_footprint(sx, sy, pass_.width, pass_.height)


def window_tiles(tile_columns, tile_rows):
    """Tile keys (column * 256 + row) of every window, -1 where unused"""
    c = tile_columns.astype(np.int64)
    r = tile_rows.astype(np.int64)
    tiles = np.stack([c[:, 0] * 256 + r[:, 0], c[:, 1] * 256 + r[:, 0],
                      c[:, 0] * 256 + r[:, 1], c[:, 1] * 256 + r[:, 1]], axis=1)
    tiles[:, 1] = np.where(c[:, 1] == c[:, 0], -1, tiles[:, 1])
    tiles[:, 2] = np.where(r[:, 1] == r[:, 0], -1, tiles[:, 2])
    tiles[:, 3] = np.where((c[:, 1] == c[:, 0]) | (r[:, 1] == r[:, 0]), -1, tiles[:, 3])
    return tiles


class TileSlots:
    """Tags and last uses of the cache slots with least recently used replacement

    Each slot keeps the number of the last window that referenced it, by a hit
    or by taking a miss, and a miss takes the slot with the lowest number, the
    lowest slot on a tie. Emptying the slots keeps their last uses.
    """

    def __init__(self, slots=SLOTS):
        self.last_use = [-1] * slots
        self.empty()

    def empty(self):
        self.slot_tile = [-1] * len(self.last_use)
        self.tag = {}

    def look_up(self, index, tiles, pairs=None):
        """Reference the tiles of window `index` and return (slot, tile) of each miss, in tile order

        With a set as `pairs`, each miss adds to it the oldest slot and the next
        oldest, in that order.
        """
        missing = []
        for tile in tiles:
            if tile < 0:
                continue
            slot = self.tag.get(tile)
            if slot is None:
                missing.append(tile)
            else:
                self.last_use[slot] = index
        fills = []
        for tile in missing:
            if pairs is None:
                slot = min(range(len(self.last_use)), key=lambda s: (self.last_use[s], s))
            else:
                slot, following = sorted(range(len(self.last_use)), key=lambda s: (self.last_use[s], s))[:2]
                pairs.add((slot, following))
            if self.slot_tile[slot] >= 0:
                del self.tag[self.slot_tile[slot]]
            self.tag[tile] = slot
            self.slot_tile[slot] = tile
            self.last_use[slot] = index
            fills.append((slot, tile))
        return fills


def changed_windows(tiles):
    """Indices of the windows whose tiles differ from the previous window's

    The others only hit the slots that the window before them just used.
    """
    changed = np.ones(tiles.shape[0], dtype=bool)
    changed[1:] = np.any(tiles[1:] != tiles[:-1], axis=1)
    return np.flatnonzero(changed)


def fills_per_window(tiles, slots=SLOTS):
    """Fills started by each window of one pass with least recently used replacement"""
    fills = np.zeros(tiles.shape[0], dtype=np.int8)
    indices = changed_windows(tiles)
    model = TileSlots(slots)
    for index, row in zip(indices.tolist(), tiles[indices].tolist()):
        fills[index] = len(model.look_up(index, row))
    return fills


def pass_windows(pass_):
    """Tiles of the windows of a pass that differ from the window before"""
    tile_columns, tile_rows, _, _ = pass_footprint(pass_)
    tiles = window_tiles(tile_columns, tile_rows)
    return tiles[changed_windows(tiles)].tolist()


def run_fills(passes, slots=SLOTS, pairs=None):
    """Slot and tile of every fill of passes run in order after a reset, a list for each pass

    Every pass starts with the slots emptied, and the last uses carry over from
    the passes before. `pairs` collects the oldest and next oldest slot at each
    miss.
    """
    model = TileSlots(slots)
    window = 0
    result = []
    for pass_ in passes:
        model.empty()
        fills = []
        for row in pass_windows(pass_):
            window += 1
            fills += model.look_up(window, row, pairs)
        result.append(fills)
    return result


def pass_fills(pass_, slots=SLOTS):
    tile_columns, tile_rows, _, _ = pass_footprint(pass_)
    return fills_per_window(window_tiles(tile_columns, tile_rows), slots)


def face_statistics(frame, face):
    """Fills of the whole face as one pass and of each tile row as its own pass"""
    tiles = erc.FRAMES[frame]["face_tiles"]
    whole = pass_fills(erc.frame_pass(frame, face, 0, 0, tiles, tiles))
    per_row_in_face = whole.reshape(tiles, -1).sum(axis=1)
    rows = [int(pass_fills(erc.frame_pass(frame, face, 0, row, tiles, 1)).sum()) for row in range(tiles)]
    return {
        "frame": frame,
        "face": face,
        "samples": int(whole.size),
        "fills": int(whole.sum()),
        "row_samples": 256 * tiles,
        "row_fills_in_face": [int(v) for v in per_row_in_face],
        "row_fills": rows,
    }


def rate(fills, samples):
    return fills / samples if samples else 0.0


def choose_workload(stats):
    """Pick one tile row per face and plane whose fills per sample are at or above its face's"""
    chosen = []
    for kind, frames in (("luma", ("luma",)), ("chroma", ("cb", "cr"))):
        for face in INSTANCE_FACES:
            entry = stats[("luma" if kind == "luma" else "cb", face)]
            face_rate = rate(entry["fills"], entry["samples"])
            row_rates = [rate(f, entry["row_samples"]) for f in entry["row_fills"]]
            above = sorted((r, row) for row, r in enumerate(row_rates) if r >= face_rate)
            for position, frame in enumerate(frames):
                r, row = above[min(position, len(above) - 1)]
                chosen.append({"frame": frame, "face": face, "row": row,
                               "samples": entry["row_samples"], "fills": entry["row_fills"][row]})
    return chosen


def workload_passes(chosen):
    passes = []
    for item in chosen:
        tiles = erc.FRAMES[item["frame"]]["face_tiles"]
        passes.append(erc.frame_pass(item["frame"], item["face"], 0, item["row"], tiles, 1))
    return passes


def summarize(stats, chosen, out=sys.stdout):
    print("whole faces (one pass each)", file=out)
    print(f"{'plane':6} {'face':>4} {'samples':>9} {'fills':>7} {'fills/sample':>13}", file=out)
    totals = {}
    for (frame, face), entry in stats.items():
        kind = "luma" if frame == "luma" else "chroma"
        copies = 1 if kind == "luma" else 2
        s, f = totals.get(kind, (0, 0))
        totals[kind] = (s + copies * entry["samples"], f + copies * entry["fills"])
        print(f"{frame:6} {face:>4} {entry['samples']:>9} {entry['fills']:>7} "
              f"{rate(entry['fills'], entry['samples']):>13.6f}", file=out)
    totals["total"] = (sum(v[0] for v in totals.values()), sum(v[1] for v in totals.values()))
    for kind, (s, f) in totals.items():
        print(f"instance {kind:7} {s:>9} {f:>7} {rate(f, s):>13.6f}", file=out)

    print("workload passes (each tile row is its own pass)", file=out)
    print(f"{'plane':6} {'face':>4} {'row':>4} {'samples':>9} {'fills':>7} {'fills/sample':>13}", file=out)
    chosen_totals = {}
    for item in chosen:
        kind = "luma" if item["frame"] == "luma" else "chroma"
        s, f = chosen_totals.get(kind, (0, 0))
        chosen_totals[kind] = (s + item["samples"], f + item["fills"])
        print(f"{item['frame']:6} {item['face']:>4} {item['row']:>4} {item['samples']:>9} {item['fills']:>7} "
              f"{rate(item['fills'], item['samples']):>13.6f}", file=out)
    chosen_totals["total"] = (sum(v[0] for v in chosen_totals.values()),
                              sum(v[1] for v in chosen_totals.values()))
    for kind, (s, f) in chosen_totals.items():
        print(f"workload {kind:7} {s:>9} {f:>7} {rate(f, s):>13.6f}", file=out)
    return totals, chosen_totals


def check_workload(totals, chosen_totals):
    problems = []
    if chosen_totals["total"][0] > SAMPLE_LIMIT:
        problems.append(f"workload has {chosen_totals['total'][0]} samples, more than {SAMPLE_LIMIT}")
    for kind in ("luma", "chroma", "total"):
        if rate(*reversed(chosen_totals[kind])) < rate(*reversed(totals[kind])):
            problems.append(f"workload {kind} fills per sample below the whole faces'")
    return problems


def collect(processes=4):
    jobs = [(frame, face) for frame in ("luma", "cb") for face in INSTANCE_FACES]
    if processes > 1:
        from multiprocessing import Pool
        with Pool(processes) as pool:
            results = pool.starmap(face_statistics, jobs)
    else:
        results = [face_statistics(*job) for job in jobs]
    return {(r["frame"], r["face"]): r for r in results}


def main(argv=None):
    parser = argparse.ArgumentParser(description="tile cache misses of whole faces and of the workload")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--json", type=Path, help="write the figures and the chosen passes here")
    args = parser.parse_args(argv)

    print("count fills of faces 0, 1 and 4, luma and Cb", flush=True)
    stats = collect(args.processes)
    chosen = choose_workload(stats)
    totals, chosen_totals = summarize(stats, chosen)
    problems = check_workload(totals, chosen_totals)
    for problem in problems:
        print("ERROR", problem)

    if args.json:
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps({
            "faces": [dict(v) for v in stats.values()],
            "workload": chosen,
        }, indent=1))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
