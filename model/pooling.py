# Octree pooling model

from dataclasses import dataclass

LEVELS = 4
MIN_LEVELS = 3
MAX_LEVELS = 5
MAX_VOXELS = 512
CODE_BITS = 18
CHANNELS = 32
MAX_CHILDREN = 8
DIGIT_BITS = 6
SORT_PASSES = 3
FRACTION_BITS = 14


@dataclass(frozen=True)
class Command:
    index: int
    run_end: int
    tile_end: bool

    def closes(self, level):
        return (self.run_end >> (level - 1)) & 1 == 1


@dataclass(frozen=True)
class Entry:
    first_child: int
    occupancy: int
    code: int
    last: bool


@dataclass
class TileResult:
    levels: int
    kept: int
    sorted_keys: list
    commands: list
    entries: list
    features: list

    def parents(self):
        return sum(len(level_entries) for level_entries in self.entries)


def check_levels(levels):
    if not MIN_LEVELS <= levels <= MAX_LEVELS:
        raise ValueError(f"LEVELS must be {MIN_LEVELS} to {MAX_LEVELS}, not {levels}")


# Sort

def radix_sort(keys):
    digit_mask = (1 << DIGIT_BITS) - 1
    for sort_pass in range(SORT_PASSES):
        shift = DIGIT_BITS * sort_pass

        # count each bucket
        histogram = [0] * (1 << DIGIT_BITS)
        for code, _ in keys:
            histogram[(code >> shift) & digit_mask] += 1

        # form the exclusive prefix
        pointer = []
        total = 0
        for count in histogram:
            pointer.append(total)
            total += count

        # scatter in arrival order
        scattered = [None] * len(keys)
        for key in keys:
            digit = (key[0] >> shift) & digit_mask
            scattered[pointer[digit]] = key
            pointer[digit] += 1
        keys = scattered
    return keys


# Segmenter

def segment(sorted_keys, levels=LEVELS):
    check_levels(levels)
    commands = []
    entries = [[] for _ in range(levels)]

    # open parent per level; index 0 counts kept voxels
    child_count = [0] * (levels + 1)
    occupancy = [0] * (levels + 1)
    first_child = [None] * (levels + 1)

    def add_child(level, octant, child):
        if first_child[level] is None:
            first_child[level] = child
        occupancy[level] |= 1 << octant

    last_position = len(sorted_keys) - 1
    kept_index = None
    for position, (code, index) in enumerate(sorted_keys):
        drop = position > 0 and code == sorted_keys[position - 1][0]
        tile_end = position == last_position
        code_end = tile_end or code != sorted_keys[position + 1][0]
        if not drop:
            kept_index = index

        # mark run ends against the next key
        run_end = 0
        for level in range(1, levels + 1):
            if tile_end or (code >> 3 * level) != (sorted_keys[position + 1][0] >> 3 * level):
                run_end |= 1 << (level - 1)

        # add the voxel to its level-1 parent
        if not drop:
            add_child(1, code & 7, child_count[0])
            child_count[0] += 1

        # close runs from level 1 upward
        for level in range(1, levels + 1):
            if not (run_end >> (level - 1)) & 1:
                continue
            parent_code = code >> 3 * level
            entries[level - 1].append(Entry(first_child[level], occupancy[level], parent_code, tile_end))
            if level < levels:
                add_child(level + 1, parent_code & 7, child_count[level])
            child_count[level] += 1
            occupancy[level] = 0
            first_child[level] = None

        # push one command per code, from its last key with the index of its first
        if code_end:
            commands.append(Command(kept_index, run_end, tile_end))
    return commands, entries


# Reducers

def reciprocal(count):
    return -(-(1 << FRACTION_BITS) // count)


def rounded_mean(total, count, toward_zero=False, table=reciprocal):
    product = abs(total) * table(count)
    quotient = product >> FRACTION_BITS
    if not toward_zero:
        quotient += (product >> (FRACTION_BITS - 1)) & 1
    return -quotient if total < 0 else quotient


def reduce_tile(commands, features, pool_mode, levels=LEVELS, toward_zero_levels=0):
    sums = [[0] * CHANNELS for _ in range(levels + 1)]
    maxima = [[None] * CHANNELS for _ in range(levels + 1)]
    counts = [0] * (levels + 1)
    results = [[] for _ in range(levels)]

    def add_child(level, vector):
        counts[level] += 1
        for channel, value in enumerate(vector):
            sums[level][channel] += value
            if maxima[level][channel] is None or value > maxima[level][channel]:
                maxima[level][channel] = value

    for command in commands:
        add_child(1, features[command.index])

        for level in range(1, levels + 1):
            if not command.closes(level):
                continue

            # emit the maximum or the rounded mean
            count = counts[level]
            if not 1 <= count <= MAX_CHILDREN:
                raise AssertionError(f"level {level} parent with {count} children")
            if (pool_mode >> (level - 1)) & 1:
                toward_zero = (toward_zero_levels >> (level - 1)) & 1 == 1
                vector = [rounded_mean(total, count, toward_zero) for total in sums[level]]
            else:
                vector = list(maxima[level])
            results[level - 1].append(vector)

            # pass the result up and clear the lane
            if level < levels:
                add_child(level + 1, vector)
            sums[level] = [0] * CHANNELS
            maxima[level] = [None] * CHANNELS
            counts[level] = 0
    return results


# Tile

def pool_tile(codes, features, pool_mode, levels=LEVELS, toward_zero_levels=0):
    check_levels(levels)
    kept = min(len(codes), MAX_VOXELS)
    keys = [(codes[index], index) for index in range(kept)]
    sorted_keys = radix_sort(keys)
    commands, entries = segment(sorted_keys, levels)
    vectors = reduce_tile(commands, features, pool_mode & ((1 << levels) - 1), levels, toward_zero_levels)
    return TileResult(levels, kept, sorted_keys, commands, entries, vectors)


# Beat layouts

def pack_features(vector):
    word = 0
    for channel, value in enumerate(vector):
        word |= (value & 0xFF) << (8 * channel)
    return word


def voxel_word(code, vector, reserved=0):
    return (reserved << 274) | (code << 256) | pack_features(vector)


def entry_word(entry, parity):
    word = entry.first_child | (entry.occupancy << 9) | (entry.code << 17)
    return word | (int(entry.last) << 32) | (parity << 33)
