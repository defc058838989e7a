# Rounded mean proof

import sys

from model.pooling import FRACTION_BITS, MAX_CHILDREN, reciprocal, rounded_mean

INT8_MIN = -128
INT8_MAX = 127
SUM_BITS = 11


def nearest_reciprocal(count):
    return ((1 << (FRACTION_BITS + 1)) + count) // (2 * count)


def exact_half_away(total, count):
    quotient = (2 * abs(total) + count) // (2 * count)
    return -quotient if total < 0 else quotient


def exact_toward_zero(total, count):
    quotient = abs(total) // count
    return -quotient if total < 0 else quotient


def check_table(table=reciprocal, counts=range(1, MAX_CHILDREN + 1)):
    report = {}
    for count in counts:
        checked = 0
        half_away_errors = []
        toward_zero_errors = []

        # walk every sum that count INT8 children can reach
        for total in range(count * INT8_MIN, count * INT8_MAX + 1):
            if not -(1 << (SUM_BITS - 1)) <= total < (1 << (SUM_BITS - 1)):
                raise AssertionError(f"sum {total} needs more than {SUM_BITS} bits")
            checked += 1
            mean = rounded_mean(total, count, False, table)
            if mean != exact_half_away(total, count) or not INT8_MIN <= mean <= INT8_MAX:
                half_away_errors.append(total)
            if rounded_mean(total, count, True, table) != exact_toward_zero(total, count):
                toward_zero_errors.append(total)
        report[count] = (checked, half_away_errors, toward_zero_errors)
    return report


def print_report(title, table, report):
    print(title)
    print("  count  R(n)   sums  half-away errors  toward-zero errors")
    for count, (checked, half_away_errors, toward_zero_errors) in report.items():
        print(f"  {count:5d}  {table(count):5d}  {checked:5d}"
              f"  {len(half_away_errors):16d}  {len(toward_zero_errors):18d}")
    total = sum(entry[0] for entry in report.values())
    half_away = sum(len(entry[1]) for entry in report.values())
    toward_zero = sum(len(entry[2]) for entry in report.values())
    print(f"  total         {total:5d}  {half_away:16d}  {toward_zero:18d}")
    return total, half_away, toward_zero


def main():
    # prove the ceiling table for both roundings
    ceiling = check_table(reciprocal)
    checked, half_away, toward_zero = print_report("ceiling reciprocals", reciprocal, ceiling)
    passed = half_away == 0 and toward_zero == 0

    # show where the nearest table fails
    nearest = check_table(nearest_reciprocal)
    _, nearest_half_away, nearest_toward_zero = print_report("nearest reciprocals", nearest_reciprocal, nearest)
    failing_counts = [count for count, entry in nearest.items() if entry[2]]
    print(f"nearest reciprocals fail toward zero at counts {failing_counts}")
    shown = nearest_half_away == 0 and nearest_toward_zero > 0

    if passed and shown:
        print(f"ROUNDING PASS: {checked} sums, ceiling reciprocals exact for both roundings")
        return 0
    print("ROUNDING FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
