"""Cycle model of the tile cache miss path"""

import argparse
import sys
import time
from collections import deque
from dataclasses import dataclass
from pathlib import Path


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

    @property
    def cycles(self):
        return self.last_sample - self.first_address + 1

    @property
    def samples_per_cycle(self):
        return self.samples / self.cycles

    @property
    def stalled_per_fill(self):
        return (self.cycles - self.samples) / self.fills if self.fills else 0.0


def pass_windows(pass_):
    tile_columns, tile_rows, word_phases, row_phases = miss_stats.pass_footprint(pass_)
    tiles = miss_stats.window_tiles(tile_columns, tile_rows)
    return tiles, word_phases, row_phases


def run_pass(tiles, word_phases, row_phases, settings, start, result):
    """Simulate one pass from cycle start and return the cycle in which it ends"""
    s = settings
    count = tiles.shape[0]
    window_tiles = [tuple(t for t in row if t >= 0) for row in tiles.tolist()]
    window_words = word_phases.tolist()
    window_rows = row_phases.tolist()
    window_slots = [None] * count

    # empty the cache
    slot_last = [-1] * s.slots
    slot_tile = [-1] * s.slots
    slot_filling = [False] * s.slots
    slot_words = [0] * s.slots
    tag = {}

    fill_requests = deque()
    fabric = deque()
    lanes = [deque() for _ in range(4)]
    buffered = 0
    outstanding = 0
    read_ready = True
    read_position = 0
    write_position = 0
    lookup_from = start + s.front_latency
    words_per_fill = 8 * s.bursts_per_fill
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
        read_rows = 0
        if read_position < write_position:
            if hold:
                result.hold_cycles += 1
            else:
                ready = True
                for slot in window_slots[read_position]:
                    if slot_filling[slot]:
                        ready = False
                        break
                if ready:
                    read_words = window_words[read_position]
                    read_rows = window_rows[read_position]
                    read_position += 1
                    last_issue = t
                    issued = True
                else:
                    result.head_wait_cycles += 1
        elif result.first_address >= 0:
            result.empty_cycles += 1

        # write one word a lane where the bank is free
        if buffered:
            for phase in range(4):
                lane = lanes[phase]
                if lane and lane[0][2] <= t:
                    slot, row_bit, _ = lane[0]
                    if (read_words >> phase) & 1 and read_rows & row_bit:
                        continue
                    lane.popleft()
                    buffered -= 1
                    slot_words[slot] -= 1
                    if slot_words[slot] == 0:
                        slot_filling[slot] = False

        # accept a read beat
        if read_ready and fabric and fabric[0][2] <= t:
            burst = fabric[0]
            for phase in range(4):
                lanes[phase].append((burst[0], burst[1], t + 1))
            buffered += 4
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
            hits = []
            misses = []
            for tile in wanted:
                slot = tag.get(tile)
                if slot is None:
                    misses.append(tile)
                else:
                    hits.append(slot)
                    slot_last[slot] = write_position
            if misses:
                free = [slot for slot in range(s.slots)
                        if not slot_filling[slot] and slot_last[slot] < read_position]
                if len(free) >= len(misses):
                    free.sort(key=lambda slot: slot_last[slot])
                    for tile, slot in zip(misses, free):
                        if slot_tile[slot] >= 0:
                            del tag[slot_tile[slot]]
                        tag[tile] = slot
                        slot_tile[slot] = tile
                        slot_last[slot] = write_position
                        slot_filling[slot] = True
                        slot_words[slot] = words_per_fill
                        hits.append(slot)
                        for row in range(s.bursts_per_fill):
                            fill_requests.append((slot, 1 << (row % 4), t + 1))
                    fills += len(misses)
                    window_slots[write_position] = hits
                    write_position += 1
                    looked_up = True
                else:
                    result.slot_wait_cycles += 1
                    slot_blocked = True
            else:
                window_slots[write_position] = hits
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
    for tiles, word_phases, row_phases in windows_list:
        start = run_pass(tiles, word_phases, row_phases, settings, start, result)
        result.functional_fills += int(miss_stats.fills_per_window(tiles, settings.slots).sum())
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
    windows = [pass_windows(p) for p in passes]
    result = simulate(windows, settings)
    return name, settings, result, time.time() - begin


def main(argv=None):
    parser = argparse.ArgumentParser(description="cycle model of the miss path")
    parser.add_argument("--queue-depth", type=int, nargs="+", default=[128])
    parser.add_argument("--buffer-beats", type=int, nargs="+", default=[4])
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
    for depth in args.queue_depth:
        for beats in args.buffer_beats:
            settings = Settings(queue_depth=depth, buffer_beats=beats, outstanding_reads=args.outstanding_reads,
                                fabric_latency=args.fabric_latency)
            jobs.extend((name, passes, settings) for name, passes in cases)

    print(f"simulate {len(jobs)} cases on {args.processes} processes", flush=True)
    header = (f"{'case':24} {'queue':>5} {'buffer':>6} {'samples':>8} {'fills':>6} {'cycles':>8} "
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
        print(f"{name:24} {settings.queue_depth:>5} {settings.buffer_beats:>6} {result.samples:>8} "
              f"{result.fills:>6} {result.cycles:>8} {result.samples_per_cycle:>13.4f} "
              f"{result.stalled_per_fill:>12.1f} {result.hold_cycles:>6} {result.head_wait_cycles:>7} "
              f"{result.empty_cycles:>7} {result.slot_wait_cycles:>6} {seconds:>7.1f}", flush=True)
        if result.fills != result.functional_fills:
            print(f"ERROR {name}: {result.fills} fills, functional model {result.functional_fills}")
            failures += 1

    # add up the instance, with Cr taken equal to Cb
    for depth in args.queue_depth:
        for beats in args.buffer_beats:
            samples = cycles = fills = 0
            faces = set()
            for name, settings, result, _ in outcomes:
                if (settings.queue_depth, settings.buffer_beats) != (depth, beats) or " rows " in name:
                    continue
                if name.startswith(("luma", "cb")):
                    copies = 2 if name.startswith("cb") else 1
                    samples += copies * result.samples
                    cycles += copies * result.cycles
                    fills += copies * result.fills
                    faces.add(name)
            if len(faces) == 6:
                print(f"{'instance':24} {depth:>5} {beats:>6} {samples:>8} {fills:>6} {cycles:>8} "
                      f"{samples / cycles:>13.4f} {(cycles - samples) / fills:>12.1f}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
