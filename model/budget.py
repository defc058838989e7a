# Tile cycle budget

import argparse
import os
import random
import re
import sys
from collections import defaultdict, deque
from dataclasses import dataclass, replace

from model.pooling import CODE_BITS, LEVELS, MAX_VOXELS, check_levels, radix_sort, segment

PERIOD_LIMIT = 2300
PARENT_LIMIT = 700
DUPLICATE = -1


# The specification fixes the queue, credits and stages but not the level
# queue depth or the latencies inside the partitions, which follow the slice RTL.
@dataclass(frozen=True)
class Timing:
    levels: int = LEVELS
    queue_depth: int = 128
    command_credits: int = 16
    broadcast_stages: int = 3
    parent_credits: int = 8
    parent_round_trip: int = 6
    level_queue_depth: int = 8
    prefix_cycles: int = 16
    pass_overhead: int = 8
    segmenter_latency: int = 4
    load_credit_latency: int = 4
    drain_latency: int = 2
    gather_latency: int = 2
    stage_latency: int = 4
    shared_mean: bool = True


@dataclass
class TileTiming:
    load_start: int
    pass3_end: int
    segmenter_start: int
    release: int
    slices_done: int
    drain_end: int
    parents: int


def tile_reads(codes, levels=LEVELS):
    # list the command of each sorted key, or None for a key that pushes none
    keys = radix_sort([(code, index) for index, code in enumerate(codes[:MAX_VOXELS])])
    commands = iter(segment(keys, levels)[0])
    reads = []
    for position, (code, _) in enumerate(keys):
        code_end = position == len(keys) - 1 or keys[position + 1][0] != code
        reads.append(next(commands) if code_end else None)
    return reads


# Segmenter, command queue and slices

def simulate_segmenter(reads, timing, slice_wait=0):
    levels = timing.levels
    closes = [None if command is None else [level for level in range(1, levels + 1) if command.closes(level)]
              for command in reads]
    total_keys = len(reads)
    total_parents = sum(len(levels_closed) for levels_closed in closes if levels_closed is not None)

    # A key that pushes no command returns its reservation at the segment
    # stage, which it reaches only once the next key has been read.
    queue = deque()
    held_reservation = False
    freed = deque()
    credits = timing.command_credits
    slice_fifo = deque()
    reserved = [0] * (levels + 1)
    held = [deque() for _ in range(levels + 1)]
    parent_credits = timing.parent_credits
    events = defaultdict(list)
    booked = set()
    credit_return = 2 * timing.broadcast_stages + 2
    keys_read = 0
    sent = 0
    release = None
    done = None

    cycle = 0
    while release is None or sent < total_parents:
        while freed and freed[0] <= cycle:
            freed.popleft()
        for kind, value in events.pop(cycle, ()):
            if kind == "credit":
                credits += 1
            elif kind == "command":
                slice_fifo.append(value)
            elif kind == "result":
                held[value].append(cycle)
            else:
                parent_credits += 1

        # merge the lowest level that holds a result
        if parent_credits:
            chosen = next((level for level in range(1, levels + 1) if held[level]), None)
            if chosen is not None:
                held[chosen].popleft()
                reserved[chosen] -= 1
                parent_credits -= 1
                events[cycle + timing.parent_round_trip].append(("parent", 0))
                sent += 1
                if sent == total_parents:
                    done = cycle + 1

        # issue when every closed level has room and a free mean slot
        if slice_fifo:
            position = slice_fifo[0]
            slots = [cycle + timing.gather_latency + timing.stage_latency * level for level in closes[position]]
            room = all(reserved[level] < timing.level_queue_depth for level in closes[position])
            free = not timing.shared_mean or not any(slot in booked for slot in slots)
            if room and free:
                slice_fifo.popleft()
                for level, slot in zip(closes[position], slots):
                    reserved[level] += 1
                    events[slot].append(("result", level))
                    if timing.shared_mean:
                        booked.add(slot)
                events[cycle + credit_return].append(("credit", 0))

        # broadcast under command credits
        if queue and credits and cycle >= slice_wait:
            position = queue.popleft()
            credits -= 1
            events[cycle + timing.broadcast_stages + 1].append(("command", position))

        # read one key a cycle while a reservation is free
        queue_reserved = len(queue) + held_reservation + len(freed)
        if keys_read < total_keys and cycle >= timing.segmenter_latency and queue_reserved < timing.queue_depth:
            if held_reservation:
                freed.append(cycle + timing.segmenter_latency)
            held_reservation = closes[keys_read] is None
            if not held_reservation:
                queue.append(keys_read)
            keys_read += 1
            if keys_read == total_keys:
                release = cycle + 1
        cycle += 1
    return release, done


# Tile sequence

def run_tiles(tiles, timing):
    rows = []
    buffer_free = [0, 0]
    previous = None
    for number, (beats, reads) in enumerate(tiles):
        kept = len(reads)
        parents = sum(bin(command.run_end).count("1") for command in reads if command is not None)

        # load after key buffer A and the gather buffer are free
        load_start = buffer_free[number % 2]
        if previous:
            load_start = max(load_start, previous.pass3_end + timing.load_credit_latency)
        load_end = load_start + beats

        # sort, with pass 1 behind the release of key buffer B
        pass1_start = load_end + timing.prefix_cycles
        if previous:
            pass1_start = max(pass1_start, previous.release)
        pass3_end = pass1_start + 3 * (kept + timing.pass_overhead) + 2 * timing.prefix_cycles

        # segment after the previous drain
        segmenter_start = pass3_end
        slice_wait = 0
        if previous:
            segmenter_start = max(segmenter_start, previous.drain_end)
            slice_wait = max(0, previous.slices_done - segmenter_start)
        release, done = simulate_segmenter(reads, timing, slice_wait)

        row = TileTiming(load_start, pass3_end, segmenter_start, segmenter_start + release,
                         segmenter_start + done, segmenter_start + release + timing.drain_latency + parents,
                         parents)
        buffer_free[number % 2] = row.slices_done + timing.broadcast_stages + 1
        rows.append(row)
        previous = row
    return rows


def tile_period(codes, timing, repeats=3):
    reads = tile_reads(codes, timing.levels)
    rows = run_tiles([(len(codes), reads)] * repeats, timing)
    return max(rows[number + 1].load_start - rows[number].load_start for number in range(repeats - 1))


# Tiles for the search

def review_tile():
    return list(range(256)) + [4096 + 64 * step for step in range(256)]


def sparse_then_dense_tile(top_parents, next_parents, top_level):
    top_shift = 3 * top_level
    next_shift = 3 * (top_level - 1)
    codes = []

    # give each sparse voxel its own parent one level below the top
    for group in range(top_parents):
        singles = next_parents // top_parents + (group < next_parents % top_parents)
        for offset in range(1 + singles):
            codes.append((group << top_shift) | (offset << next_shift))

    # pack the rest into the next top-level parent
    base = top_parents << top_shift
    codes.extend(range(base, base + MAX_VOXELS - len(codes)))
    return codes


def crowded_codes():
    # 212 codes, each its own parent at levels 1 to 3, under 63 level-4 parents
    return [(top << 12) | (step << 9) for top in range(63) for step in range(4 if top < 23 else 3)]


def crowded_then_duplicates_tile():
    crowded = crowded_codes()
    return crowded + [crowded[-1]] * (MAX_VOXELS - len(crowded))


def has_duplicates(codes):
    return len(set(codes)) < len(codes)


def codes_from_closes(closes):
    code = 0
    codes = [code]
    for level in closes:
        if level == DUPLICATE:
            codes.append(code)
            continue
        digit = (code >> (3 * level)) & 7
        if digit == 7:
            return None
        code = ((code >> (3 * level)) + 1) << (3 * level)
        if code >> CODE_BITS:
            return None
        codes.append(code)
    return codes


def closes_from_codes(codes):
    closes = []
    for code, following in zip(codes, codes[1:]):
        if following == code:
            closes.append(DUPLICATE)
            continue
        level = 0
        while (code >> (3 * (level + 1))) != (following >> (3 * (level + 1))):
            level += 1
        closes.append(level)
    return closes


def parent_count(codes, levels=LEVELS):
    return sum(len({code >> (3 * level) for code in codes}) for level in range(1, levels + 1))


def family_tiles(timing, duplicates=False):
    levels = timing.levels
    tiles = {"dense then sparse": review_tile()}

    # Use level 4 at most for the sparse part, because a deeper level has
    # too few parents in 18 bits to delay the slices.
    top_level = min(levels, 4)

    # front-load the most parents that stay under the limit
    worst = None
    for top_parents in range(1, 1 << (CODE_BITS - 3 * top_level)):
        next_parents = None
        for count in range(0, 7 * top_parents + 1):
            if parent_count(sparse_then_dense_tile(top_parents, count, top_level), levels) >= PARENT_LIMIT:
                break
            next_parents = count
        if next_parents is None:
            continue
        codes = sparse_then_dense_tile(top_parents, next_parents, top_level)
        release = simulate_segmenter(tile_reads(codes, levels), timing)[0]
        if worst is None or release > worst[0]:
            worst = (release, top_parents, next_parents)
    sparse_then_dense = sparse_then_dense_tile(worst[1], worst[2], top_level)
    tiles[f"sparse then dense {worst[1]}, {worst[2]}"] = sparse_then_dense
    if not duplicates:
        return tiles

    # put the duplicates after, before or between the crowded codes
    crowded = crowded_codes()
    spare = MAX_VOXELS - len(crowded)
    tiles["crowded then duplicates"] = crowded_then_duplicates_tile()
    tiles["duplicates then crowded"] = [crowded[0]] * (spare + 1) + crowded[1:]
    tiles["crowded with duplicates between"] = [
        code for position, code in enumerate(crowded)
        for _ in range(1 + spare // len(crowded) + (position < spare % len(crowded)))]

    # pair the codes of the first half, or of the dense part
    sparse = worst[1] + worst[2]
    tiles["pairs"] = sorted(sparse_then_dense[:MAX_VOXELS // 2] * 2)
    dense = sorted(sparse_then_dense[sparse:] * 2)
    tiles["sparse then dense pairs"] = sparse_then_dense[:sparse] + dense[:MAX_VOXELS - sparse]
    return {name: codes for name, codes in tiles.items() if parent_count(codes, levels) < PARENT_LIMIT}


def local_search(codes, timing, iterations, seed, duplicates=False):
    generator = random.Random(seed)
    closes = closes_from_codes(codes)
    best_release = simulate_segmenter(tile_reads(codes, timing.levels), timing)[0]
    for _ in range(iterations):
        trial = list(closes)

        # swap two run ends or rewrite one
        first = generator.randrange(len(trial))
        if generator.random() < 0.5:
            second = generator.randrange(len(trial))
            trial[first], trial[second] = trial[second], trial[first]
        else:
            trial[first] = generator.randint(DUPLICATE if duplicates else 0, 5)

        trial_codes = codes_from_closes(trial)
        if trial_codes is None or parent_count(trial_codes, timing.levels) >= PARENT_LIMIT:
            continue
        release = simulate_segmenter(tile_reads(trial_codes, timing.levels), timing)[0]
        if release >= best_release:
            closes = trial
            best_release = release
    return codes_from_closes(closes), best_release


def worst_period(tiles, timing):
    return max(tile_period(codes, timing) for codes in tiles)


def required_depth(tiles, timing):
    low = 1
    high = MAX_VOXELS
    if worst_period(tiles, replace(timing, queue_depth=high)) > PERIOD_LIMIT:
        return None
    while low < high:
        middle = (low + high) // 2
        if worst_period(tiles, replace(timing, queue_depth=middle)) <= PERIOD_LIMIT:
            high = middle
        else:
            low = middle + 1
    return low


def duplicate_count(codes):
    return len(codes) - len(set(codes))


def size_queue(timing, iterations=1000, restarts=4, report=print):
    tiles = family_tiles(timing, duplicates=True)
    for name, codes in tiles.items():
        report(f"{name}: {parent_count(codes, timing.levels)} parents, {duplicate_count(codes)} duplicates,"
               f" period {tile_period(codes, timing)} at depth {timing.queue_depth}")

    # search near the worst tile until the depth settles, with distinct codes and then with duplicates
    depth = timing.queue_depth
    for duplicates in (False, True):
        for round_number in range(1, 4):
            searched = replace(timing, queue_depth=depth)
            starts = [codes for codes in tiles.values() if duplicates or not has_duplicates(codes)]
            start = max(starts, key=lambda codes: simulate_segmenter(tile_reads(codes, timing.levels), searched)[0])
            for seed in range(restarts):
                name = f"search {round_number}.{seed}" + (" with duplicates" if duplicates else "")
                codes, release = local_search(start, searched, iterations,
                                              100 * round_number + 50 * duplicates + seed, duplicates)
                tiles[name] = codes
                report(f"{name} at depth {depth}: {parent_count(codes, timing.levels)} parents,"
                       f" {duplicate_count(codes)} duplicates, segmenter {release} cycles")
            found = required_depth(list(tiles.values()), timing)
            report(f"required depth {found}")
            if found == depth:
                break
            depth = found
    return depth, tiles


def package_queue_depth():
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "opu_pkg.sv")
    with open(path) as handle:
        match = re.search(r"CMD_QUEUE_DEPTH\s*=\s*(\d+)", handle.read())
    return int(match.group(1))


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Size the geometry command queue.")
    parser.add_argument("--levels", type=int, default=LEVELS)
    parser.add_argument("--iterations", type=int, default=1000)
    parser.add_argument("--restarts", type=int, default=4)
    options = parser.parse_args(arguments)
    check_levels(options.levels)
    specified = package_queue_depth()
    timing = Timing(levels=options.levels, queue_depth=specified)

    # reproduce the slow tile without a queue
    review = review_tile()
    print(f"dense then sparse without a queue: period {tile_period(review, replace(timing, queue_depth=1))}")

    # size the queue for the worst tiles
    depth, tiles = size_queue(timing, options.iterations, options.restarts)
    print(f"worst period {worst_period(tiles.values(), timing)} at depth {specified},"
          f" {worst_period(tiles.values(), replace(timing, queue_depth=depth))} at depth {depth}")

    # name the worst tile with and without duplicates
    periods = {name: tile_period(codes, timing) for name, codes in tiles.items()}
    for duplicates in (False, True):
        name = max((name for name in tiles if has_duplicates(tiles[name]) == duplicates), key=periods.get)
        print(f"worst {'with' if duplicates else 'without'} duplicates: {name}, {parent_count(tiles[name], timing.levels)}"
              f" parents, {duplicate_count(tiles[name])} duplicates, period {periods[name]} at depth {specified}")

    # show the effect of the level queue depth
    for level_queue_depth in (2, 4, 8, 16):
        varied = replace(timing, level_queue_depth=level_queue_depth)
        print(f"level queues of {level_queue_depth}: required depth {required_depth(list(tiles.values()), varied)}")

    print(f"QUEUE DEPTH {depth} required, CMD_QUEUE_DEPTH is {specified}")
    if specified < depth:
        print("QUEUE FAIL: the command queue is too shallow for the specification's rate")
        return 1
    print("QUEUE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
