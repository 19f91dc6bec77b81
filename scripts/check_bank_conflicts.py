#!/usr/bin/env python3
"""Tile cache bank conflicts"""

import argparse
import sys
import time

import numpy as np

TILE_WIDTH = 48
TILE_HEIGHT = 16
WORD_SAMPLES = 12
BANKS = 8
SLOTS = 32
WINDOW = 4
PLANES = (("luma", 7680, 3840), ("chroma", 3840, 1920))


def cache_location(x, y, slot, mapping):
    """Bank and address of sample column x, row y of the tile in a slot"""
    word = x % TILE_WIDTH // WORD_SAMPLES
    if mapping == "swapped":
        bank = 2 * (y % 4) + word // 2
        address = 8 * slot + 2 * (y % TILE_HEIGHT // 4) + word % 2
    else:
        bank = 2 * (y % 4) + word % 2
        address = 8 * slot + 2 * (y % TILE_HEIGHT // 4) + word // 2
    return bank, address


def tile_slot(x, y, width):
    """Slot of the tile that holds (x, y), distinct for the four tiles of a window"""
    tile_columns = width // TILE_WIDTH
    return (x // TILE_WIDTH % tile_columns + 3 * (y // TILE_HEIGHT)) % SLOTS


def shorten(problems, what, shown=5):
    """Keep the first problems and count the rest"""
    if len(problems) <= shown:
        return problems
    return problems[:shown] + [f"{len(problems) - shown} more {what}"]


def check_words(mapping):
    """Check that the samples of each slot fill every bank address with exactly one word"""
    problems = []
    words = {}
    for slot in range(SLOTS):
        for y in range(TILE_HEIGHT):
            for x in range(TILE_WIDTH):
                bank, address = cache_location(x, y, slot, mapping)
                if not (0 <= bank < BANKS and 8 * slot <= address < 8 * slot + 8):
                    problems.append(f"slot {slot} sample ({x}, {y}) maps to bank {bank} address {address}, "
                                    f"outside the slot's 8 words of 8 banks")
                    continue
                words.setdefault((bank, address), set()).add((y, x // WORD_SAMPLES))
    for (bank, address), cells in sorted(words.items()):
        if len(cells) != 1:
            listed = ", ".join(f"row {y} word {w}" for y, w in sorted(cells))
            problems.append(f"bank {bank} address {address} holds {len(cells)} words: {listed}")
    missing = BANKS * SLOTS * 8 - len(words)
    if missing:
        problems.append(f"{missing} of the {BANKS * SLOTS * 8} bank words are never written")
    print(f"words: {SLOTS} slots x {TILE_HEIGHT * TILE_WIDTH // WORD_SAMPLES} words on {len(words)} bank words, "
          f"{len(problems)} problems", flush=True)
    return shorten(problems, "word problems")


def check_beats(mapping):
    """Check that each fill beat writes two words, one in each lane, at one address"""
    problems = []
    beats = 0
    for slot in range(SLOTS):
        for y in range(TILE_HEIGHT):
            for half in range(2):
                beats += 1
                locations = {cache_location(x, y, slot, mapping)
                             for x in range(24 * half, 24 * half + 24)}
                banks = sorted(bank for bank, _ in locations)
                addresses = {address for _, address in locations}
                if len(locations) != 2 or len(set(banks)) != 2 or len(addresses) != 1:
                    problems.append(f"fill beat {half} of slot {slot} row {y} writes bank, address "
                                    f"{sorted(locations)}, not two banks at one address")
                elif banks[0] % 2 == banks[1] % 2:
                    problems.append(f"fill beat {half} of slot {slot} row {y} puts both words in write lane "
                                    f"{banks[0] % 2} (banks {banks[0]} and {banks[1]})")
    print(f"beats: {beats} fill beats, {len(problems)} problems", flush=True)
    return shorten(problems, "fill beat problems")


def window_cells(width, height, x0, y0, mapping):
    """Distinct (row, word) cells of one window with their banks and addresses"""
    cells = {}
    for k in range(WINDOW):
        y = min(max(y0 + k, 0), height - 1)
        for column in range(WINDOW):
            x = (x0 + column) % width
            cells[(y, x // WORD_SAMPLES)] = cache_location(x, y, tile_slot(x, y, width), mapping)
    return cells


def describe_window(plane, width, height, x0, y0, mapping):
    cells = window_cells(width, height, x0, y0, mapping)
    by_bank = {}
    for (y, word), (bank, address) in sorted(cells.items()):
        by_bank.setdefault(bank, []).append(f"row {y} word {word} at address {address}")
    clashes = [f"bank {bank} reads {' and '.join(reads)}" for bank, reads in sorted(by_bank.items())
               if len(reads) > 1]
    if not clashes:
        clashes = [f"{len(cells)} cells on {len(by_bank)} banks"]
    return f"{plane} window x0={x0} y0={y0}: " + "; ".join(clashes)


def check_windows(plane, width, height, mapping, batch=32, shown=5):
    """Check every window of a plane, returning the problems and a count of windows by banks read"""
    problems = []
    histogram = np.zeros(2 * WINDOW * WINDOW + 1, dtype=np.int64)
    failed = 0
    x0 = np.arange(width)
    columns = (x0[:, None] + np.arange(WINDOW)) % width

    # count the distinct words of every column position
    words = columns // WORD_SAMPLES
    word_count = 1 + np.count_nonzero(words[:, 1:] != words[:, :-1], axis=1)

    first_rows = np.arange(-(WINDOW - 1), height)
    begin = time.time()
    for start in range(0, first_rows.size, batch):
        y0 = first_rows[start:start + batch]
        rows = np.clip(y0[:, None] + np.arange(WINDOW), 0, height - 1)
        row_count = 1 + np.count_nonzero(rows[:, 1:] != rows[:, :-1], axis=1)

        # find the bank of every sample and the banks of each window
        x = columns[None, :, None, :]
        y = rows[:, None, :, None]
        bank, _ = cache_location(x, y, tile_slot(x, y, width), mapping)
        if bank.min() < 0 or bank.max() >= BANKS:
            raise RuntimeError(f"{plane}: bank outside 0 to {BANKS - 1} near rows {y0[0]} to {y0[-1]}")
        mask = np.bitwise_or.reduce((1 << bank.astype(np.int64)).reshape(y0.size, width, -1), axis=2)
        banks = np.zeros(mask.shape, dtype=np.int64)
        for b in range(BANKS):
            banks += (mask >> b) & 1
        cells = row_count[:, None] * word_count[None, :]
        histogram += np.bincount(banks.ravel(), minlength=histogram.size)

        # flag the windows whose cells do not fill as many banks
        bad_rows, bad_columns = np.nonzero(banks != cells)
        failed += bad_rows.size
        for r, c in zip(bad_rows[:shown - len(problems)].tolist(), bad_columns[:shown - len(problems)].tolist()):
            problems.append(describe_window(plane, width, height, int(c), int(y0[r]), mapping))

        if start // batch % 30 == 0 or start + batch >= first_rows.size:
            print(f"{plane}: window rows {first_rows[0]} to {y0[-1]} of {first_rows[-1]} checked, "
                  f"{failed} failing, {time.time() - begin:.1f} s", flush=True)

    checked = int(histogram.sum())
    if checked != width * first_rows.size:
        raise RuntimeError(f"{plane}: {checked} windows checked, expected {width * first_rows.size}")
    if failed > len(problems):
        problems.append(f"{plane}: {failed - len(problems)} more windows read two cells from one bank")
    return problems, histogram


def main(argv=None):
    parser = argparse.ArgumentParser(description="check the tile cache banks of every window position")
    parser.add_argument("--mapping", choices=["specified", "swapped"], default="specified",
                        help="swapped takes the bank from bit 1 of the word and the address from bit 0")
    parser.add_argument("--plane", nargs="*", choices=[name for name, _, _ in PLANES],
                        default=[name for name, _, _ in PLANES])
    args = parser.parse_args(argv)

    print(f"bank-conflicts: {args.mapping} mapping, {BANKS} banks of {SLOTS * 8} words", flush=True)
    problems = check_words(args.mapping) + check_beats(args.mapping)

    total = np.zeros(2 * WINDOW * WINDOW + 1, dtype=np.int64)
    for name, width, height in PLANES:
        if name not in args.plane:
            continue
        print(f"{name}: {width} x {height}, x0 0 to {width - 1}, y0 {-(WINDOW - 1)} to {height - 1}", flush=True)
        plane_problems, histogram = check_windows(name, width, height, args.mapping)
        problems += plane_problems
        total += histogram
        counts = ", ".join(f"{count} on {banks}" for banks, count in enumerate(histogram.tolist()) if count)
        print(f"{name}: {int(histogram.sum())} windows, banks read: {counts}", flush=True)

    for problem in problems:
        print(f"ERROR {problem}", flush=True)

    checked = int(total.sum())
    largest = int(np.flatnonzero(total).max()) if checked else 0
    print(f"bank-conflicts: {checked} windows checked, at most {largest} banks a window, "
          f"{int(total[4])} windows read 4 banks, {int(total[8])} read 8", flush=True)
    if checked == 0:
        print("bank-conflicts: FAIL, no window checked")
        return 1
    if problems:
        print(f"bank-conflicts: FAIL, {len(problems)} problems")
        return 1
    if largest != 2 * WINDOW:
        print(f"bank-conflicts: FAIL, no window reads {2 * WINDOW} banks, so the windows were not all enumerated")
        return 1
    print("bank-conflicts: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
