"""Cycle model of the tile cache miss path"""

import argparse
import sys
import time
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np


sys.path.insert(0, str(Path(__file__).resolve().parent))
import erc_model as erc  # noqa: E402
import miss_stats  # noqa: E402


@dataclass
class Settings:
    queue_depth: int = 128
    buffer_beats: int = 4
    slots: int = 32
    fabric_latency: int = 96
    outstanding_reads: int = 32
    bursts_per_fill: int = 16
    hold_after: int = 8
    front_latency: int = 40
    back_latency: int = 12
    banks: int = 8

    @property
    def word_phases(self):
        return self.banks // 4

    @property
    def words_per_fill(self):
        return 2 * self.word_phases * self.bursts_per_fill


@dataclass
class Result:
    samples: int = 0
    fills: int = 0
    first_address: int = -1
    last_sample: int = -1
    hold_cycles: int = 0
    head_wait_cycles: int = 0
    empty_cycles: int = 0
    slot_wait_cycles: int = 0
    functional_fills: int = 0
    reads: int = 0
    fresh_reads: int = 0
    writes: int = 0
    bank_accesses: list = field(default_factory=list)

    @property
    def cycles(self):
        return self.last_sample - self.first_address + 1

    @property
    def samples_per_cycle(self):
        return self.samples / self.cycles

    @property
    def stalled_per_fill(self):
        return (self.cycles - self.samples) / self.fills if self.fills else 0.0

    def per_sample(self, count):
        return count / self.samples if self.samples else 0.0


def bank_address(x, y, slot, banks):
    """Bank and address of sample column x, row y of the tile in a slot"""
    word_phases = banks // 4
    word = x % erc.TILE_WIDTH // (24 // word_phases)
    bank = word_phases * (y % 4) + word % word_phases
    address = 8 * slot + 2 * (y % erc.TILE_HEIGHT // 4) + word // word_phases
    return bank, address


def footprint(columns, rows, banks):
    """Tiles, word and row phase masks and bank reads of windows

    Each read is coded as bank + 16 x (address within the slot) + 256 x (tile
    of the window, in the order of miss_stats.window_tiles), -1 where unused.
    Consecutive windows with the same reads share one entry of `cells`, which
    `cell_index` gives for every window.
    """
    word_phases = banks // 4
    word_samples = 24 // word_phases
    tile_columns = columns[:, [0, 3]] // erc.TILE_WIDTH
    tile_rows = rows[:, [0, 3]] // erc.TILE_HEIGHT
    tiles = miss_stats.window_tiles(tile_columns, tile_rows)

    # find the word and row phase masks
    words = columns[:, [0, 3]] // word_samples
    word_mask = (1 << (words[:, 0] % word_phases)) | (1 << (words[:, 1] % word_phases))
    row_mask = np.zeros(rows.shape[0], dtype=np.int64)
    for k in range(4):
        row_mask |= 1 << (rows[:, k] % 4)

    # code every distinct (row, word) cell
    # A clamped row repeats the one before it, so only a row that differs from its predecessor is read.
    row_used = np.ones(rows.shape, dtype=bool)
    row_used[:, 1:] = rows[:, 1:] != rows[:, :-1]
    word_used = np.stack([np.ones(words.shape[0], dtype=bool), words[:, 1] != words[:, 0]], axis=1)
    x = words[:, None, :] * word_samples
    y = rows[:, :, None]
    bank, address = bank_address(x, y, 0, banks)
    bottom = y // erc.TILE_HEIGHT != tile_rows[:, None, None, 0]
    right = x // erc.TILE_WIDTH != tile_columns[:, None, None, 0]
    codes = bank + 16 * address + 256 * (2 * bottom + right)
    codes = np.where(row_used[:, :, None] & word_used[:, None, :], codes, -1).reshape(-1, 8)

    # share the cells of repeated windows
    changed = np.ones(codes.shape[0], dtype=bool)
    changed[1:] = np.any(codes[1:] != codes[:-1], axis=1)
    cell_index = np.cumsum(changed) - 1
    cells = [tuple(c for c in row if c >= 0) for row in codes[changed].tolist()]
    return tiles, word_mask, row_mask, cell_index, cells


def pass_windows(pass_, banks=8):
    sx, sy = erc.pass_positions(pass_)
    columns, rows, _, _ = erc.window(sx, sy, pass_.width, pass_.height)
    return footprint(columns, rows, banks)


def run_pass(windows, settings, start, result):
    """Simulate one pass from cycle start and return the cycle in which it ends"""
    s = settings
    tiles, word_phases, row_phases, cell_index, cells = windows
    count = tiles.shape[0]
    window_tiles = tiles.tolist()
    window_words = word_phases.tolist()
    window_rows = row_phases.tolist()
    window_cells = cell_index.tolist()
    window_slots = [None] * count
    if not result.bank_accesses:
        result.bank_accesses = [0] * s.banks

    # track the word held by each bank, -1 after a write
    held = [-1] * s.banks
    last_cells = -1
    written = False

    # empty the cache
    slot_last = [-1] * s.slots
    slot_tile = [-1] * s.slots
    slot_filling = [False] * s.slots
    slot_words = [0] * s.slots
    tag = {}

    fill_requests = deque()
    fabric = deque()
    word_phases = s.word_phases
    lanes = [deque() for _ in range(word_phases)]
    buffered = 0
    outstanding = 0
    read_ready = True
    read_position = 0
    write_position = 0
    lookup_from = start + s.front_latency
    words_per_fill = s.words_per_fill
    fills = 0
    last_issue = -1
    t = start
    quiet_since = start

    while read_position < count:
        issued = False
        looked_up = False
        slot_blocked = False

        # hold the read when a buffered word has waited too long
        hold = False
        if buffered:
            for lane in lanes:
                if lane and t - lane[0][2] >= s.hold_after:
                    hold = True
                    break

        # issue the head window
        read_words = 0
        fresh_banks = set()
        read_rows = 0
        if read_position < write_position:
            if hold:
                result.hold_cycles += 1
            else:
                ready = True
                slots = window_slots[read_position]
                for slot in slots:
                    if slot >= 0 and slot_filling[slot]:
                        ready = False
                        break
                if ready:
                    read_words = window_words[read_position]
                    read_rows = window_rows[read_position]

                    # count the reads, each bank serving a repeat of its held word without an access
                    fresh_banks = set()
                    index = window_cells[read_position]
                    reads = cells[index]
                    result.reads += len(reads)
                    if index != last_cells or written:
                        for code in reads:
                            bank = code & 15
                            address = 8 * slots[code >> 8] + ((code >> 4) & 15)
                            if held[bank] != address:
                                held[bank] = address
                                fresh_banks.add(bank)
                                result.fresh_reads += 1
                                result.bank_accesses[bank] += 1
                        last_cells = index
                        written = False
                    read_position += 1
                    last_issue = t
                    issued = True
                else:
                    result.head_wait_cycles += 1
        elif result.first_address >= 0:
            result.empty_cycles += 1

        # write one word a lane where the bank is free
        # With eight banks a read served from the bank's held word leaves the macro to the write.
        if buffered:
            for phase in range(word_phases):
                lane = lanes[phase]
                if lane and lane[0][2] <= t:
                    slot, row_bit, _ = lane[0]
                    bank = word_phases * (row_bit.bit_length() - 1) + phase
                    if s.banks == 8:
                        if bank in fresh_banks:
                            continue
                    elif (read_words >> phase) & 1 and read_rows & row_bit:
                        continue
                    lane.popleft()
                    buffered -= 1
                    held[bank] = -1
                    written = True
                    result.writes += 1
                    result.bank_accesses[bank] += 1
                    slot_words[slot] -= 1
                    if slot_words[slot] == 0:
                        slot_filling[slot] = False

        # accept a read beat
        if read_ready and fabric and fabric[0][2] <= t:
            burst = fabric[0]
            for lane in lanes:
                lane.append((burst[0], burst[1], t + 1))
            buffered += word_phases
            if burst[3]:
                fabric.popleft()
                outstanding -= 1
            else:
                burst[3] = 1
                burst[2] = t + 1
        read_ready = max(len(lane) for lane in lanes) < s.buffer_beats

        # look up the next window
        if (write_position < count and t >= lookup_from
                and write_position - read_position < s.queue_depth):
            wanted = window_tiles[write_position]
            slots = [-1, -1, -1, -1]
            misses = []
            for position, tile in enumerate(wanted):
                if tile < 0:
                    continue
                slot = tag.get(tile)
                if slot is None:
                    misses.append(position)
                else:
                    slots[position] = slot
                    slot_last[slot] = write_position
            if misses:
                free = [slot for slot in range(s.slots)
                        if not slot_filling[slot] and slot_last[slot] < read_position]
                if len(free) >= len(misses):
                    free.sort(key=lambda slot: slot_last[slot])
                    for position, slot in zip(misses, free):
                        tile = wanted[position]
                        if slot_tile[slot] >= 0:
                            del tag[slot_tile[slot]]
                        tag[tile] = slot
                        slot_tile[slot] = tile
                        slot_last[slot] = write_position
                        slot_filling[slot] = True
                        slot_words[slot] = words_per_fill
                        slots[position] = slot
                        for row in range(s.bursts_per_fill):
                            fill_requests.append((slot, 1 << (row % 4), t + 1))
                    fills += len(misses)
                    window_slots[write_position] = slots
                    write_position += 1
                    looked_up = True
                else:
                    result.slot_wait_cycles += 1
                    slot_blocked = True
            else:
                window_slots[write_position] = slots
                write_position += 1
                looked_up = True

        # send a read address
        sent = False
        if fill_requests and outstanding < s.outstanding_reads and fill_requests[0][2] <= t:
            slot, row_bit, _ = fill_requests.popleft()
            fabric.append([slot, row_bit, t + s.fabric_latency, 0])
            outstanding += 1
            sent = True
            if result.first_address < 0:
                result.first_address = t

        # skip cycles in which nothing can move
        t += 1
        if issued or looked_up or sent or buffered:
            quiet_since = t
        elif not fabric and not fill_requests:
            if t - quiet_since > 100_000:
                raise RuntimeError(f"no progress since cycle {quiet_since}")
        elif fabric and fabric[0][2] > t and not fill_requests:
            idle_until = fabric[0][2]
            if t < lookup_from:
                idle_until = min(idle_until, lookup_from)
            skipped = idle_until - t
            if read_position < write_position:
                result.head_wait_cycles += skipped
            elif result.first_address >= 0:
                result.empty_cycles += skipped
            if slot_blocked:
                result.slot_wait_cycles += skipped
            t = idle_until

    end = last_issue + s.back_latency
    result.samples += count
    result.fills += fills
    result.last_sample = end
    return end + 1


def simulate(windows_list, settings):
    result = Result()
    start = 0
    for windows in windows_list:
        start = run_pass(windows, settings, start, result)
        result.functional_fills += int(miss_stats.fills_per_window(windows[0], settings.slots).sum())
    return result


def face_rows(frame, face, band):
    tiles = erc.FRAMES[frame]["face_tiles"]
    if band is None:
        return [erc.frame_pass(frame, face, 0, 0, tiles, tiles)]
    first, count = band
    return [erc.frame_pass(frame, face, 0, first, tiles, count)]


def workload():
    stats = miss_stats.collect(1)
    return miss_stats.workload_passes(miss_stats.choose_workload(stats))


def job(name, passes, settings):
    begin = time.time()
    windows = [pass_windows(p, settings.banks) for p in passes]
    result = simulate(windows, settings)
    return name, settings, result, time.time() - begin


def main(argv=None):
    parser = argparse.ArgumentParser(description="cycle model of the miss path")
    parser.add_argument("--queue-depth", type=int, nargs="+", default=[128])
    parser.add_argument("--buffer-beats", type=int, nargs="+", default=[4])
    parser.add_argument("--banks", type=int, nargs="+", choices=[8, 16], default=[8],
                        help="8 banks of 128-bit words (release 4.0) or 16 of 64-bit words (up to release 3.0)")
    parser.add_argument("--outstanding-reads", type=int, default=32)
    parser.add_argument("--fabric-latency", type=int, default=96, help="cycles from a read request to its first beat")
    parser.add_argument("--faces", nargs="*", default=["luma:0", "luma:1", "luma:4", "cb:0", "cb:1", "cb:4"],
                        help="whole faces as PLANE:FACE, or PLANE:FACE:FIRST_ROW:ROWS for a band of tile rows")
    parser.add_argument("--no-workload", action="store_true")
    parser.add_argument("--processes", type=int, default=4)
    args = parser.parse_args(argv)

    cases = []
    for text in args.faces:
        parts = text.split(":")
        band = (int(parts[2]), int(parts[3])) if len(parts) == 4 else None
        name = f"{parts[0]} face {parts[1]}" + (f" rows {band[0]}..{band[0] + band[1] - 1}" if band else "")
        cases.append((name, face_rows(parts[0], int(parts[1]), band)))
    if not args.no_workload:
        cases.append(("workload", workload()))

    jobs = []
    for banks in args.banks:
        for depth in args.queue_depth:
            for beats in args.buffer_beats:
                settings = Settings(queue_depth=depth, buffer_beats=beats, outstanding_reads=args.outstanding_reads,
                                    fabric_latency=args.fabric_latency, banks=banks)
                jobs.extend((name, passes, settings) for name, passes in cases)

    print(f"simulate {len(jobs)} cases on {args.processes} processes", flush=True)
    header = (f"{'case':24} {'banks':>5} {'queue':>5} {'buffer':>6} {'samples':>8} {'fills':>6} {'cycles':>8} "
              f"{'samples/cycle':>13} {'stalled/fill':>12} {'hold':>6} {'head':>7} {'empty':>7} {'slots':>6} "
              f"{'seconds':>7}")
    print(header, flush=True)
    failures = 0
    if args.processes > 1:
        from multiprocessing import Pool
        pool = Pool(args.processes)
        outcomes = pool.starmap(job, jobs, chunksize=1)
        pool.close()
    else:
        outcomes = [job(*j) for j in jobs]
    for name, settings, result, seconds in outcomes:
        print(f"{name:24} {settings.banks:>5} {settings.queue_depth:>5} {settings.buffer_beats:>6} "
              f"{result.samples:>8} {result.fills:>6} {result.cycles:>8} {result.samples_per_cycle:>13.4f} "
              f"{result.stalled_per_fill:>12.1f} {result.hold_cycles:>6} {result.head_wait_cycles:>7} "
              f"{result.empty_cycles:>7} {result.slot_wait_cycles:>6} {seconds:>7.1f}", flush=True)
        if result.fills != result.functional_fills:
            print(f"ERROR {name}: {result.fills} fills, functional model {result.functional_fills}")
            failures += 1
        if result.writes != result.fills * settings.words_per_fill:
            print(f"ERROR {name}: {result.writes} words written for {result.fills} fills")
            failures += 1

    # add up the instance, with Cr taken equal to Cb
    instances = []
    for banks in args.banks:
        for depth in args.queue_depth:
            for beats in args.buffer_beats:
                total = Result(bank_accesses=[0] * banks)
                cycles = 0
                faces = set()
                for name, settings, result, _ in outcomes:
                    if (settings.banks, settings.queue_depth, settings.buffer_beats) != (banks, depth, beats):
                        continue
                    if " rows " in name or not name.startswith(("luma", "cb")):
                        continue
                    copies = 2 if name.startswith("cb") else 1
                    total.samples += copies * result.samples
                    total.fills += copies * result.fills
                    total.reads += copies * result.reads
                    total.fresh_reads += copies * result.fresh_reads
                    total.writes += copies * result.writes
                    for bank, accesses in enumerate(result.bank_accesses):
                        total.bank_accesses[bank] += copies * accesses
                    cycles += copies * result.cycles
                    faces.add(name)
                if len(faces) == 6:
                    instances.append(("instance", Settings(queue_depth=depth, buffer_beats=beats, banks=banks),
                                      total))
                    stalled = (cycles - total.samples) / total.fills
                    print(f"{'instance':24} {banks:>5} {depth:>5} {beats:>6} {total.samples:>8} {total.fills:>6} "
                          f"{cycles:>8} {total.samples / cycles:>13.4f} {stalled:>12.1f}", flush=True)

    # SRAM accesses per output sample
    print("SRAM accesses per output sample", flush=True)
    print(f"{'case':24} {'banks':>5} {'queue':>5} {'buffer':>6} {'reads':>7} {'fresh':>7} {'writes':>7} "
          f"{'accesses':>8} {'busiest bank':>12}", flush=True)
    for name, settings, result, *_ in outcomes + instances:
        print(f"{name:24} {settings.banks:>5} {settings.queue_depth:>5} {settings.buffer_beats:>6} "
              f"{result.per_sample(result.reads):>7.3f} {result.per_sample(result.fresh_reads):>7.3f} "
              f"{result.per_sample(result.writes):>7.3f} "
              f"{result.per_sample(result.fresh_reads + result.writes):>8.3f} "
              f"{result.per_sample(max(result.bank_accesses)):>12.3f}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
