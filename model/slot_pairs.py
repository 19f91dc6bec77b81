"""Ordered slot pairs that the bench runs bring together at a miss"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import erc_model as erc  # noqa: E402
import miss_stats  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FOLDERS = ("tests/cases", "tb/cases")
SLOTS = miss_stats.SLOTS


def words(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def read_passes(path):
    """Passes of a vector file, from the six register values and the flags word of each"""
    values = words(path)
    passes = []
    index = 1
    for _ in range(values[0]):
        registers = values[index:index + 6]
        flags = values[index + 6]
        beats = values[index + 7]
        passes.append(erc.Pass.from_registers(registers, errors=bool(flags & 1)))
        index += 8 + beats
    return passes


def read_fills(path):
    """(slot, tile key, address) of every fill of a fills file, a list for each pass"""
    values = words(path)
    result = []
    index = 1
    for _ in range(values[0]):
        count = values[index]
        fills = []
        for word in values[index + 2:index + 2 + count]:
            column, row = (word >> 48) & 0xFF, (word >> 40) & 0xFF
            fills.append(((word >> 56) & 0x1F, column << 8 | row, word & ((1 << 40) - 1)))
        result.append(fills)
        index += 2 + count
    return result


class MissPairs(list):
    """(oldest, next oldest) slot at each miss, in order"""

    def add(self, pair):
        self.append(pair)


def pass_pairs(model, window, pass_):
    """Look up the windows of one pass; returns the last window number, the fills and the pairs

    The pairs are those of the misses in which the oldest and the next oldest
    slot are both still free whatever the timing: a pass starts with every slot
    free, and only its own windows pin and fill slots, so that holds for its
    first SLOTS - 1 misses. At a later miss the next oldest slot can still be
    held by a window that has not read it, and the two are then not compared.
    """
    model.empty()
    fills = []
    pairs = MissPairs()
    for row in miss_stats.pass_windows(pass_):
        window += 1
        fills += model.look_up(window, row, pairs)
    return window, fills, set(pairs[:SLOTS - 1]), set(pairs)


def run_pairs(vector_path, fills_path):
    """Fills and pairs of the passes of one run, after checking its fills file against the model"""
    passes = read_passes(vector_path)
    recorded = read_fills(fills_path)
    if len(recorded) != len(passes):
        raise ValueError(f"{fills_path.name} has {len(recorded)} passes, {vector_path.name} {len(passes)}")
    model = miss_stats.TileSlots()
    window = 0
    fills = 0
    free_pairs = set()
    any_pairs = set()
    for number, (pass_, file_fills) in enumerate(zip(passes, recorded)):
        window, model_fills, free, every = pass_pairs(model, window, pass_)
        model_words = [(slot, tile, int(erc.burst_address(pass_.base, pass_.stride, tile >> 8,
                                                          erc.TILE_HEIGHT * (tile & 0xFF))))
                       for slot, tile in model_fills]
        if model_words != file_fills:
            raise ValueError(f"{fills_path.name}: pass {number} differs from the model's fills")
        fills += len(model_fills)
        free_pairs |= free
        any_pairs |= every
    return passes, fills, free_pairs, any_pairs


def main(argv=None):
    parser = argparse.ArgumentParser(description="count the ordered slot pairs that meet at a miss in each run")
    parser.add_argument("folders", nargs="*", default=FOLDERS,
                        help="case folders; a run is a RUN.hex with its RUN_fills.hex")
    args = parser.parse_args(argv)

    met = set()
    met_any = set()
    runs = 0
    for folder in args.folders:
        for fills_path in sorted((ROOT / folder).glob("*_fills.hex")):
            vector_path = fills_path.with_name(fills_path.name[:-len("_fills.hex")] + ".hex")
            if not vector_path.exists():
                print(f"slot-pairs: FAIL {fills_path} has no vector file")
                return 1
            try:
                passes, fills, pairs, any_pairs = run_pairs(vector_path, fills_path)
            except ValueError as problem:
                print(f"slot-pairs: FAIL {problem}")
                return 1
            new = len(pairs - met)
            met |= pairs
            met_any |= any_pairs
            runs += 1
            print(f"{folder}/{vector_path.stem}: {len(passes)} passes, {fills} fills, {len(pairs)} pairs with both "
                  f"slots free ({new} not met by the runs above), {len(any_pairs)} at any miss")

    total = SLOTS * (SLOTS - 1)
    if runs == 0:
        print("slot-pairs: FAIL no run found")
        return 1
    print(f"slot-pairs: {len(met_any)} of {total} ordered pairs (oldest, next oldest) met at a miss in {runs} runs, "
          f"{len(met)} with both slots free")
    missing = [(a, b) for a in range(SLOTS) for b in range(SLOTS) if a != b and (a, b) not in met]
    if missing:
        for start in range(0, len(missing), 10):
            print("missing: " + " ".join(f"{a}>{b}" for a, b in missing[start:start + 10]))
        print(f"slot-pairs: FAIL {len(missing)} pairs never met")
        return 1
    print("slot-pairs: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
