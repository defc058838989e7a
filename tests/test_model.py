# Reference model tests

import filecmp
import functools
import os
import random
import sys
import tempfile
from dataclasses import replace
from fractions import Fraction
from math import floor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import budget, cases, rounding  # noqa: E402
from model.pooling import CHANNELS, CODE_BITS, LEVELS, MAX_VOXELS, Command, pool_tile, radix_sort  # noqa: E402

CASES_FOLDER = os.path.join(ROOT, "tests", "cases")
HEX_FILES = ("tiles.hex", "vox.hex", "feat.hex", "geo.hex")


# Definitions from the interface document

def exact_mean(values):
    mean = Fraction(sum(values), len(values))
    magnitude = floor(abs(mean) + Fraction(1, 2))
    return -magnitude if mean < 0 else magnitude


def reference_pool(codes, features, pool_mode, levels):
    kept = codes[:MAX_VOXELS]

    # keep the earliest arrival of each code
    first_arrival = {}
    for index, code in enumerate(kept):
        first_arrival.setdefault(code, index)
    below = [(code, features[first_arrival[code]]) for code in sorted(first_arrival)]

    entries = []
    vectors = []
    for level in range(1, levels + 1):
        groups = {}
        for position, (code, vector) in enumerate(below):
            groups.setdefault(code >> (3 * level), []).append(position)

        level_entries = []
        level_vectors = []
        above = []
        for number, (parent, members) in enumerate(groups.items()):
            occupancy = 0
            for position in members:
                occupancy |= 1 << ((below[position][0] >> (3 * (level - 1))) & 7)
            level_entries.append((members[0], occupancy, parent, number == len(groups) - 1))

            # pool each channel
            children = [below[position][1] for position in members]
            if (pool_mode >> (level - 1)) & 1:
                vector = [exact_mean([child[channel] for child in children]) for channel in range(CHANNELS)]
            else:
                vector = [max(child[channel] for child in children) for channel in range(CHANNELS)]
            level_vectors.append(vector)
            above.append((below[members[0]][0], vector))
        entries.append(level_entries)
        vectors.append(level_vectors)
        below = above
    return entries, vectors


def random_codes(generator, count):
    window_bits = generator.randint(3, CODE_BITS)
    base = generator.randrange(1 << CODE_BITS) & ~((1 << window_bits) - 1)
    return [base + generator.randrange(1 << window_bits) for _ in range(count)]


def read_hex(name, file_name):
    with open(os.path.join(CASES_FOLDER, name, file_name)) as handle:
        return handle.read().splitlines()


@functools.lru_cache(maxsize=None)
def queue_sizing():
    timing = budget.Timing(queue_depth=budget.package_queue_depth())
    return budget.size_queue(timing, report=lambda line: print(f"  {line}"))


# Sort

def test_radix_sort_is_stable():
    generator = random.Random(7)
    for trial in range(200):
        count = generator.randint(1, MAX_VOXELS)
        keys = [(code, index) for index, code in enumerate(random_codes(generator, count))]
        assert radix_sort(keys) == sorted(keys, key=lambda key: key[0]), f"trial {trial}"
    print("radix sort equals the stable sort on 200 tiles")


# Segmenter and reducers

def test_pooling_matches_definition():
    generator = random.Random(11)
    checked = 0
    for levels in (3, 4, 5):
        for trial in range(60):
            count = generator.choice((1, 2, 8, generator.randint(1, 700), MAX_VOXELS))
            codes = random_codes(generator, count)
            features = cases.random_features(generator, count)
            pool_mode = generator.randrange(1 << levels)
            result = pool_tile(codes, features, pool_mode, levels)
            entries, vectors = reference_pool(codes, features, pool_mode, levels)

            # compare entries and features level by level
            for level in range(levels):
                model_entries = [(entry.first_child, entry.occupancy, entry.code, entry.last)
                                 for entry in result.entries[level]]
                assert model_entries == entries[level], f"levels {levels} trial {trial} level {level + 1}"
                assert result.features[level] == vectors[level], f"levels {levels} trial {trial} level {level + 1}"
            checked += 1
    print(f"segmenter and reducers equal the definition on {checked} tiles")


def test_duplicates_share_one_command():
    codes = [0x08, 0x00, 0x40, 0x00]
    features = [[value] * CHANNELS for value in (10, 20, 30, 40)]
    result = pool_tile(codes, features, 0, LEVELS)
    commands = [(command.index, command.run_end & 1, command.tile_end) for command in result.commands]
    assert commands == [(1, 1, False), (0, 1, False), (2, 1, True)]
    assert [entry.first_child for entry in result.entries[0]] == [0, 1, 2]
    assert [vector[0] for vector in result.features[0]] == [20, 10, 30]

    # check a tile that ends on a duplicate
    result = pool_tile([0x123, 0x123], features[:2], 0, LEVELS)
    assert result.commands == [Command(0, (1 << LEVELS) - 1, True)]
    print("equal codes push one command, with the first arrival's index and the last key's run ends")


# Rounded mean

def test_rounding_proof():
    ceiling = rounding.check_table(rounding.reciprocal)
    assert sum(checked for checked, _, _ in ceiling.values()) == 9188
    for count, (checked, half_away_errors, toward_zero_errors) in ceiling.items():
        assert not half_away_errors, f"count {count}: {half_away_errors[:4]}"
        assert not toward_zero_errors, f"count {count}: {toward_zero_errors[:4]}"
    print("ceiling reciprocals exact for both roundings over 9188 sums")

    # show that nearest reciprocals fail toward zero at a count of 3
    nearest = rounding.check_table(rounding.nearest_reciprocal)
    failures = {count: len(entry[2]) for count, entry in nearest.items() if entry[2]}
    assert failures == {3: 255}
    assert not any(entry[1] for entry in nearest.values())
    print("nearest reciprocals fail toward zero on 255 sums, all at a count of 3")


def level1_sum_tiles(count):
    # every sum that count INT8 children can reach, one per channel of each level-1 parent
    totals = list(range(count * rounding.INT8_MIN, count * rounding.INT8_MAX + 1))
    parents = MAX_VOXELS // count
    for start in range(0, len(totals), parents * CHANNELS):
        part = totals[start:start + parents * CHANNELS]
        codes = []
        features = []
        for parent in range((len(part) + CHANNELS - 1) // CHANNELS):
            sums = part[parent * CHANNELS:(parent + 1) * CHANNELS]
            sums += [0] * (CHANNELS - len(sums))
            for child in range(count):
                codes.append((parent << 3) | child)
                features.append([total // count + int(child < total % count) for total in sums])
        yield codes, features, part


def nearest_upper_levels(result, levels):
    # means above level 1 from the model's own level-1 results, rounded to nearest
    expected = [result.features[0]]
    for level in range(2, levels + 1):
        children = list(zip((entry.code for entry in result.entries[level - 2]), expected[-1]))
        vectors = []
        for entry in result.entries[level - 1]:
            members = [vector for code, vector in children if code >> 3 == entry.code]
            vectors.append([rounding.exact_half_away(sum(vector[channel] for vector in members), len(members))
                            for channel in range(CHANNELS)])
        expected.append(vectors)
    return expected


def test_level1_rounding_option():
    checked = {0: 0, 1: 0}
    for count in range(1, 9):
        for codes, features, totals in level1_sum_tiles(count):
            for toward_zero_levels in (0, 1):
                result = pool_tile(codes, features, (1 << LEVELS) - 1, LEVELS, toward_zero_levels)

                # level 1 takes the selected rounding over every sum
                exact = rounding.exact_toward_zero if toward_zero_levels else rounding.exact_half_away
                means = [value for vector in result.features[0] for value in vector][:len(totals)]
                wrong = [total for total, mean in zip(totals, means) if mean != exact(total, count)]
                assert not wrong, f"count {count}, level-1 rounding {toward_zero_levels}: sums {wrong[:4]}"
                checked[toward_zero_levels] += len(totals)

                # the higher levels still round to nearest
                assert result.features == nearest_upper_levels(result, LEVELS), \
                    f"count {count}, level-1 rounding {toward_zero_levels}: a higher level changed its rounding"
    assert checked == {0: 9188, 1: 9188}, checked
    print(f"level-1 rounding option: {checked[0]} sums to nearest and {checked[1]} toward zero, "
          "counts 1 to 8, higher levels to nearest")


# Command queue

def test_queue_sizing():
    timing = budget.Timing()
    review = budget.review_tile()
    assert budget.parent_count(review) == 586
    assert budget.tile_period(review, replace(timing, queue_depth=1)) > budget.PERIOD_LIMIT
    assert budget.tile_period(review, timing) <= budget.PERIOD_LIMIT
    print("dense then sparse tile needs a queue and meets the period at depth 128")

    # check that the found depth is the smallest that holds every tile
    depth, tiles = queue_sizing()
    worst = list(tiles.values())
    assert all(budget.parent_count(codes) < budget.PARENT_LIMIT for codes in worst)
    assert budget.crowded_then_duplicates_tile() in worst
    assert sum(budget.has_duplicates(codes) for codes in worst) >= 5
    assert budget.worst_period(worst, replace(timing, queue_depth=depth)) <= budget.PERIOD_LIMIT
    assert budget.worst_period(worst, replace(timing, queue_depth=depth - 1)) > budget.PERIOD_LIMIT
    print(f"required queue depth {depth}")


def test_package_queue_depth():
    depth, _ = queue_sizing()
    specified = budget.package_queue_depth()
    print(f"CMD_QUEUE_DEPTH {specified}, required {depth}")
    assert specified >= depth, f"CMD_QUEUE_DEPTH {specified} is below the required {depth}"


# Committed vectors

def test_vectors_match_generation():
    with tempfile.TemporaryDirectory() as folder:
        cases.main(["--out", folder])
        for name in cases.CASES:
            for file_name in HEX_FILES + ("README",):
                fresh = os.path.join(folder, name, file_name)
                committed = os.path.join(CASES_FOLDER, name, file_name)
                assert os.path.exists(committed), f"{name}/{file_name} is missing"
                assert filecmp.cmp(fresh, committed, shallow=False), f"{name}/{file_name} differs"
            print(f"{name} equals a fresh generation")


def test_vector_layout():
    widths = {"tiles.hex": 14, "vox.hex": 73, "feat.hex": 65, "geo.hex": 10}
    for name in cases.CASES:
        lines = {file_name: read_hex(name, file_name) for file_name in HEX_FILES}
        for file_name, content in lines.items():
            assert all(len(line) == widths[file_name] for line in content), f"{name}/{file_name} width"
            assert all(set(line) <= set("0123456789abcdef") for line in content), f"{name}/{file_name} digits"

        # walk the tiles
        voxel = feat = geo = 0
        for number, line in enumerate(lines["tiles.hex"]):
            word = int(line, 16)
            pool_mode = word >> 48
            voxels = (word >> 32) & 0xFFFF
            parents = (word >> 16) & 0xFFFF
            entries = word & 0xFFFF
            assert pool_mode >> LEVELS == 0 and parents == entries

            beats = [int(text, 16) for text in lines["vox.hex"][voxel:voxel + voxels]]
            assert [beat >> 288 for beat in beats] == [0] * (voxels - 1) + [1], f"{name} tile {number} tlast"
            voxel += voxels

            # level order and tlast of both outputs
            features = [int(text, 16) for text in lines["feat.hex"][feat:feat + parents]]
            table = [int(text, 16) for text in lines["geo.hex"][geo:geo + entries]]
            for stream in (features, table):
                last_shift = 259 if stream is features else 37
                level_shift = 256 if stream is features else 34
                levels_seen = [(beat >> level_shift) & 7 for beat in stream]
                assert levels_seen == sorted(levels_seen) and set(levels_seen) == set(range(1, LEVELS + 1))
                assert [beat >> last_shift for beat in stream] == [0] * (len(stream) - 1) + [1]
            assert all((beat >> 33) & 1 == number & 1 for beat in table), f"{name} tile {number} parity"
            level_ends = [position for position, beat in enumerate(table) if (beat >> 32) & 1]
            level_starts = [position for position in range(1, len(table))
                            if (table[position] >> 34) & 7 != (table[position - 1] >> 34) & 7]
            assert level_ends == [start - 1 for start in level_starts] + [len(table) - 1]
            feat += parents
            geo += entries
        assert (voxel, feat, geo) == tuple(len(lines[file_name]) for file_name in HEX_FILES[1:])
        print(f"{name}: {len(lines['tiles.hex'])} tiles laid out as specified")


def test_case_contents():
    # sustained tiles hold 512 voxels under the parent limit
    sustained = [int(line, 16) for line in read_hex("sustained", "tiles.hex")]
    assert len(sustained) >= 6
    assert all((word >> 32) & 0xFFFF == MAX_VOXELS for word in sustained)
    assert all((word >> 16) & 0xFFFF < budget.PARENT_LIMIT for word in sustained)
    assert len({word >> 48 for word in sustained}) > 2
    tiles = cases.sustained_case(LEVELS)
    assert sorted(tiles[0].codes) == budget.review_tile()
    print(f"sustained: {len(sustained)} tiles of 512 voxels, the dense then sparse tile first")

    # oversize tiles end on a dropped voxel
    oversize = [(int(line, 16) >> 32) & 0xFFFF for line in read_hex("oversize", "tiles.hex")]
    assert oversize[:3] == [513, 600, 1000] and oversize[3] <= MAX_VOXELS
    print("oversize: 513, 600 and 1000 voxels, then a normal tile")

    # duplicates close runs at levels 1 and 3 and end a tile
    closing = set()
    for tile in cases.duplicates_case(LEVELS):
        result = pool_tile(tile.codes, tile.features, tile.pool_mode, LEVELS)
        for command in result.commands:
            if tile.codes.count(tile.codes[command.index]) > 1:
                closing.add((command.run_end, command.tile_end))
    assert {(0b0001, False), (0b0111, False), ((1 << LEVELS) - 1, True)} <= closing, closing
    print("duplicates: repeated codes end runs at levels 1 and 3 and end a tile")

    # modes cover every setting on one tile
    modes = cases.modes_case(LEVELS)
    assert [tile.pool_mode for tile in modes] == list(range(1 << LEVELS))
    assert all(tile.codes == modes[0].codes for tile in modes)
    print(f"modes: one tile under all {len(modes)} settings")


def test_sustained_duplicates():
    tiles = cases.sustained_case(LEVELS)
    crowded = budget.crowded_then_duplicates_tile()
    copies = [number for number, tile in enumerate(tiles) if tile.codes == crowded]
    assert len(copies) == 2 and copies[1] == copies[0] + 1 and copies[1] < len(tiles) - 1, copies
    assert all(tiles[number].pool_mode == (1 << LEVELS) - 1 for number in copies)

    # check the tile: 212 codes in 699 parents, then 300 copies of the last one
    assert len(crowded) == MAX_VOXELS and len(set(crowded)) == 212
    assert crowded[212:] == [62 * 4096 + 2 * 512] * 300
    assert budget.parent_count(crowded) == 699

    # expect one command per code, the last with the first arrival of its code
    commands = pool_tile(crowded, cases.random_features(random.Random(1), MAX_VOXELS), 0, LEVELS).commands
    assert len(commands) == 212
    assert commands[-1] == Command(211, (1 << LEVELS) - 1, True)

    # check the model's period over the whole case at the package depth
    timing = budget.Timing(queue_depth=budget.package_queue_depth())
    rows = budget.run_tiles([(len(tile.codes), budget.tile_reads(tile.codes)) for tile in tiles], timing)
    periods = [second.load_start - first.load_start for first, second in zip(rows, rows[1:])]
    assert max(periods) <= budget.PERIOD_LIMIT, periods
    print(f"sustained: the duplicates tile twice at tiles {copies}, model periods up to {max(periods)} cycles")


def test_modes_reach_rounding_corners():
    tile = cases.modes_case(LEVELS)[-1]
    result = pool_tile(tile.codes, tile.features, tile.pool_mode, LEVELS)

    # group the kept voxels by level-1 parent
    groups = {}
    for command in result.commands:
        groups.setdefault(tile.codes[command.index] >> 3, []).append(command.index)
    counts = {len(indexes) for indexes in groups.values()}

    # find ties of both signs
    ties = set()
    for indexes in groups.values():
        for channel in range(CHANNELS):
            total = sum(tile.features[index][channel] for index in indexes)
            if len(indexes) % 2 == 0 and total % len(indexes) == len(indexes) // 2:
                ties.add((len(indexes), total > 0))
    outputs = {value for vector in result.features[0] for value in vector}
    assert counts == set(range(1, 9)), counts
    assert {positive for _, positive in ties} == {True, False}, ties
    assert {-128, 127} <= outputs
    print(f"level-1 child counts {sorted(counts)}, ties {sorted(ties)}")


# Run without pytest on a machine that lacks it.
if __name__ == "__main__":
    passed = failed = 0
    for name, test in list(globals().items()):
        if name.startswith("test_"):
            print(f"{name}")
            try:
                test()
                passed += 1
            except Exception as error:
                print(f"FAILED {name}: {error!r}")
                failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
