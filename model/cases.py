# Bench vector generator

import argparse
import os
import random
import sys
from dataclasses import dataclass, field

from model.budget import PARENT_LIMIT, Timing, crowded_then_duplicates_tile, family_tiles, parent_count
from model.pooling import (CHANNELS, CODE_BITS, LEVELS, MAX_VOXELS, check_levels, entry_word,
                           pack_features, pool_tile, voxel_word)

COMMAND = "python3 -m model.cases --out tests/cases"
INT8_MIN = -128
INT8_MAX = 127
RESERVED_BITS = 14
AXIS_BITS = CODE_BITS // 3


@dataclass
class Tile:
    codes: list
    features: list
    pool_mode: int
    reserved: list = field(default_factory=list)


# Voxel content

def random_features(generator, count):
    return [[generator.randint(INT8_MIN, INT8_MAX) for _ in range(CHANNELS)] for _ in range(count)]


def random_tile(generator, codes, pool_mode, shuffle=True):
    codes = list(codes)
    if shuffle:
        generator.shuffle(codes)
    return Tile(codes, random_features(generator, len(codes)), pool_mode)


def morton(x, y, z):
    code = 0
    for bit in range(AXIS_BITS):
        code |= ((x >> bit) & 1) << (3 * bit)
        code |= ((y >> bit) & 1) << (3 * bit + 1)
        code |= ((z >> bit) & 1) << (3 * bit + 2)
    return code


def street_scene(generator, density):
    size = 1 << AXIS_BITS
    cells = set()

    # ground patch on a gentle slope
    slope_x = generator.randint(-3, 3)
    slope_y = generator.randint(-3, 3)
    height = generator.randint(6, 14)
    x_start = generator.randint(0, 20)
    y_start = generator.randint(0, 20)
    x_end = min(size, x_start + generator.randint(28, 44))
    y_end = min(size, y_start + generator.randint(28, 44))

    def ground(x, y):
        return height + (x * slope_x + y * slope_y) // 32

    for x in range(x_start, x_end):
        for y in range(y_start, y_end):
            if generator.random() < density:
                cells.add((x, y, ground(x, y)))

    # vehicle as a box shell
    car_x = generator.randint(0, 50)
    car_y = generator.randint(0, 50)
    length = generator.randint(8, 12)
    width = generator.randint(4, 6)
    tall = generator.randint(3, 5)
    for x in range(car_x, car_x + length):
        for y in range(car_y, car_y + width):
            for z in range(tall):
                shell = x in (car_x, car_x + length - 1) or y in (car_y, car_y + width - 1) or z == tall - 1
                if shell and generator.random() < 0.7:
                    cells.add((x, y, ground(car_x, car_y) + 1 + z))

    # pole
    pole_x = generator.randint(0, size - 2)
    pole_y = generator.randint(0, size - 2)
    for z in range(ground(pole_x, pole_y) + 1, ground(pole_x, pole_y) + 30):
        cells.add((pole_x, pole_y, z))
        if generator.random() < 0.5:
            cells.add((pole_x + 1, pole_y, z))

    # wall
    wall_x = generator.randint(0, size - 1)
    for y in range(generator.randint(0, 20), generator.randint(30, size - 1)):
        for z in range(ground(wall_x, y) + 1, ground(wall_x, y) + generator.randint(3, 9)):
            if generator.random() < 0.5:
                cells.add((wall_x, y, z))

    # keep cells inside the tile, in a random arrival order
    inside = sorted(cell for cell in cells if all(0 <= value < size for value in cell))
    generator.shuffle(inside)
    return [morton(*cell) for cell in inside[:MAX_VOXELS]]


def balanced_tree(generator, levels, budget):
    # draw child counts 1 to 8 at every level below one level-LEVELS parent
    while True:
        counts = {level: set() for level in range(1, levels + 1)}

        def grow(level, prefix):
            children = generator.randint(1, 8)
            counts[level].add(children)
            octants = sorted(generator.sample(range(8), children))
            if level == 1:
                return [(prefix << 3) | octant for octant in octants]
            codes = []
            for octant in octants:
                codes.extend(grow(level - 1, (prefix << 3) | octant))
            return codes

        top = generator.randrange(1 << (CODE_BITS - 3 * levels))
        codes = grow(levels, top)
        spread = all(len(counts[level]) == 8 for level in range(1, min(levels, 3)))
        if len(codes) <= budget and spread:
            return codes


def extreme_features(generator, codes):
    features = [[0] * CHANNELS for _ in codes]
    for position in range(len(codes)):
        for channel in range(CHANNELS):
            kind = channel % 8
            if kind == 0:
                value = INT8_MIN
            elif kind == 1:
                value = INT8_MAX
            elif kind == 2:
                value = INT8_MAX if position % 2 else INT8_MIN
            elif kind == 3:
                value = INT8_MIN if position % 2 else INT8_MAX
            elif kind == 4:
                value = generator.choice((INT8_MIN, INT8_MAX))
            elif kind == 5:
                value = generator.choice((-1, 0, 1))
            elif kind == 6:
                value = generator.choice((INT8_MIN, INT8_MIN + 1, INT8_MAX - 1, INT8_MAX))
            else:
                value = generator.randint(INT8_MIN, INT8_MAX)
            features[position][channel] = value
    return features


def random_mode(generator, levels):
    return generator.randrange(1 << levels)


# Cases

def sustained_case(levels):
    generator = random.Random(1101)

    # start with the slowest tiles of the queue sizing
    tiles = []
    for codes in family_tiles(Timing(levels=levels)).values():
        tiles.append(random_tile(generator, codes, random_mode(generator, levels)))

    # add street scenes of 512 voxels under the parent limit
    densities = (0.3, 0.45, 0.6, 0.3, 0.45, 0.6)
    for density in densities:
        while True:
            codes = street_scene(generator, density)
            if len(codes) == MAX_VOXELS and parent_count(codes, levels) < PARENT_LIMIT:
                break
        tiles.append(random_tile(generator, codes, random_mode(generator, levels), shuffle=False))

    # Put two copies of the crowded tile with duplicates ahead of the street scenes, because
    # a tile that holds key buffer B too long lengthens the period two tiles later.
    crowded = crowded_then_duplicates_tile()
    if parent_count(crowded, levels) < PARENT_LIMIT:
        copies = [random_tile(generator, crowded, (1 << levels) - 1, shuffle=False) for _ in range(2)]
        tiles[2:2] = copies
    return tiles


def random_case(levels):
    generator = random.Random(2202)
    tiles = []
    for number in range(20):
        voxels = {0: 1, 1: MAX_VOXELS}.get(number, generator.randint(1, MAX_VOXELS))

        # draw codes from a window of random size, so density and duplicates vary
        window_bits = generator.randint(6, CODE_BITS)
        base = generator.randrange(1 << CODE_BITS) & ~((1 << window_bits) - 1)
        codes = [base + generator.randrange(1 << window_bits) for _ in range(voxels)]
        tile = random_tile(generator, codes, random_mode(generator, levels), shuffle=False)
        tile.reserved = [generator.getrandbits(RESERVED_BITS) for _ in range(voxels)]
        tiles.append(tile)
    return tiles


def oversize_case(levels):
    generator = random.Random(3303)
    tiles = []
    for voxels in (513, 600, 1000):
        kept = [generator.randrange(1 << CODE_BITS) for _ in range(MAX_VOXELS)]

        # mix new codes with copies of kept codes among the dropped voxels
        dropped = []
        for _ in range(voxels - MAX_VOXELS):
            if generator.random() < 0.5:
                dropped.append(generator.choice(kept))
            else:
                dropped.append(generator.randrange(1 << CODE_BITS))
        tiles.append(random_tile(generator, kept + dropped, random_mode(generator, levels), shuffle=False))
    tiles.append(random_tile(generator, [generator.randrange(1 << 12) for _ in range(300)],
                             random_mode(generator, levels), shuffle=False))
    return tiles


def duplicates_case(levels):
    generator = random.Random(4404)
    mean_all = (1 << levels) - 1
    tiles = []

    # duplicates that end runs at levels 1 and 3
    run_end = [0x48, 0x50, 0x51, 0x00, 0x52, 0x08, 0x53, 0x00, 0x1FF, 0x200, 0x1FF, 0x1FE]
    tiles.append(random_tile(generator, run_end, mean_all, shuffle=False))
    tiles.append(random_tile(generator, run_end, 0, shuffle=False))

    # duplicate as the last sorted key
    last = [0x3FFFF, 0x100, 0x3FFFF, 0x101, 0x20000, 0x3FFFF]
    tiles.append(random_tile(generator, last, mean_all, shuffle=False))

    # two equal codes
    tiles.append(random_tile(generator, [0x12345, 0x12345], mean_all, shuffle=False))

    # one code throughout, short and full
    tiles.append(random_tile(generator, [0x2A5A5] * 5, 0b0101 & mean_all, shuffle=False))
    tiles.append(random_tile(generator, [0x00777] * MAX_VOXELS, mean_all, shuffle=False))

    # several codes, each repeated
    several = [0x00000, 0x00007, 0x00008, 0x001C0, 0x00FFF, 0x01000, 0x21000, 0x3FFF8, 0x3FFFF]
    codes = [generator.choice(several) for _ in range(200)]
    tiles.append(random_tile(generator, codes, random_mode(generator, levels), shuffle=False))
    return tiles


def shapes_case(levels):
    generator = random.Random(5505)
    span = 3 * levels
    tiles = []

    # every voxel inside one level-LEVELS parent
    base = generator.randrange(1 << (CODE_BITS - span)) << span
    inside = generator.sample(range(1 << span), min(MAX_VOXELS, 1 << span))
    tiles.append(random_tile(generator, [base + offset for offset in inside], random_mode(generator, levels)))

    # no two voxels sharing a parent at any level
    alone = [(top << span) | generator.randrange(1 << span) for top in range(1 << (CODE_BITS - span))]
    tiles.append(random_tile(generator, alone, random_mode(generator, levels)))

    # one voxel after a full tile
    full = generator.sample(range(1 << CODE_BITS), MAX_VOXELS)
    tiles.append(random_tile(generator, full, random_mode(generator, levels)))
    tiles.append(random_tile(generator, [generator.randrange(1 << CODE_BITS)], random_mode(generator, levels)))

    # short tiles back to back
    for voxels in range(1, 9):
        base = generator.randrange(1 << CODE_BITS) & ~0x3F
        codes = [base + generator.randrange(64) for _ in range(voxels)]
        tiles.append(random_tile(generator, codes, random_mode(generator, levels), shuffle=False))
    return tiles


def modes_case(levels):
    generator = random.Random(6606)
    codes = balanced_tree(generator, levels, 256)
    generator.shuffle(codes)
    features = extreme_features(generator, codes)
    return [Tile(codes, features, mode) for mode in range(1 << levels)]


CASES = {
    "sustained": sustained_case,
    "random": random_case,
    "oversize": oversize_case,
    "duplicates": duplicates_case,
    "shapes": shapes_case,
    "modes": modes_case,
}


# Files

def case_lines(tiles, levels, toward_zero_levels=0):
    lines = {"tiles.hex": [], "vox.hex": [], "feat.hex": [], "geo.hex": []}
    for number, tile in enumerate(tiles):
        result = pool_tile(tile.codes, tile.features, tile.pool_mode, levels, toward_zero_levels)
        parents = result.parents()
        mode = tile.pool_mode & ((1 << levels) - 1)
        lines["tiles.hex"].append(f"{(mode << 48) | (len(tile.codes) << 32) | (parents << 16) | parents:014x}")

        # voxel beats, dropped ones included
        for position, code in enumerate(tile.codes):
            reserved = tile.reserved[position] if tile.reserved else 0
            tlast = int(position == len(tile.codes) - 1)
            word = voxel_word(code, tile.features[position], reserved)
            lines["vox.hex"].append(f"{(tlast << 288) | word:073x}")

        # parents, level 1 first
        listed = 0
        for level in range(1, levels + 1):
            for vector in result.features[level - 1]:
                listed += 1
                tlast = int(listed == parents)
                lines["feat.hex"].append(f"{(tlast << 259) | (level << 256) | pack_features(vector):065x}")

        # table entries in stream order
        listed = 0
        for level in range(1, levels + 1):
            for entry in result.entries[level - 1]:
                listed += 1
                tlast = int(listed == parents)
                lines["geo.hex"].append(f"{(tlast << 37) | (level << 34) | entry_word(entry, number & 1):010x}")
    return lines


def write_case(folder, tiles, levels, toward_zero_levels=0):
    os.makedirs(folder, exist_ok=True)
    lines = case_lines(tiles, levels, toward_zero_levels)
    sizes = {}
    for file_name, content in lines.items():
        path = os.path.join(folder, file_name)
        with open(path, "w") as handle:
            handle.write("".join(line + "\n" for line in content))
        sizes[file_name] = os.path.getsize(path)
    with open(os.path.join(folder, "README"), "w") as handle:
        handle.write(f"Generated by `{COMMAND}` from the repository root, do not edit.\n")
    return sizes, len(lines["tiles.hex"]), len(lines["vox.hex"]), len(lines["feat.hex"])


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the bench vectors.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", type=int, default=LEVELS)
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    parser.add_argument("--toward-zero-levels", type=lambda text: int(text, 0), default=0)
    options = parser.parse_args(arguments)
    check_levels(options.levels)

    total = 0
    for name in options.case or CASES:
        tiles = CASES[name](options.levels)
        sizes, tile_count, beats, parents = write_case(os.path.join(options.out, name), tiles,
                                                       options.levels, options.toward_zero_levels)
        total += sum(sizes.values())
        print(f"{name}: {tile_count} tiles, {beats} voxel beats, {parents} parents, {sum(sizes.values())} bytes")
    print(f"total {total} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
