#!/usr/bin/env python3
"""Matsumoto-MSU reference model."""

import argparse
import random

DIGIT = 22
COEFFS = 48
COEFF_BITS = 23
TABLE_ENTRIES = 26
OVERFLOW_BITS = 26
TREE_COLUMNS = 28
OVERLAP_BITS = TREE_COLUMNS - DIGIT
PRODUCT_BITS = 2 * COEFF_BITS
SPILL_BITS = PRODUCT_BITS - DIGIT
CARRY_BITS = 3
TOP = DIGIT * COEFFS
MASK22 = (1 << DIGIT) - 1


def check(condition, what):
    if not condition:
        raise AssertionError(what)


def fold_table(modulus):
    """Table slice j of entry k holds bits 22(j-1) to 22j-1 of 2^(1056+k) mod M."""
    table = []
    for k in range(TABLE_ENTRIES):
        shifted = (pow(2, TOP + k, modulus)) << DIGIT
        table.append([(shifted >> (DIGIT * j)) & MASK22 for j in range(COEFFS)])
    return table


def split(total, width, rng):
    """Two rows of width bits that sum to total, as a carry-save tree may leave them."""
    check(0 <= total < (1 << (width + 1)) - 1, "sum exceeds two rows")
    low = max(0, total - ((1 << width) - 1))
    high = min(total, (1 << width) - 1)
    if rng is None:
        first = high
    else:
        first = rng.choice([low, high, rng.randint(low, high)])
    return first, total - first


class Unit:
    def __init__(self, modulus, rng=None, table=None):
        check(modulus % 2 == 1 and 1 < modulus < (1 << 1024), "modulus must be odd and below 2^1024")
        self.modulus = modulus
        self.rng = rng
        self.table = table if table is not None else fold_table(modulus)
        self.peak = {}

    def note(self, name, value):
        self.peak[name] = max(self.peak.get(name, 0), value)

    def tree(self, total, j):
        """Closed slice tree: two rows of 28 columns, split at column 22."""
        check(total < (1 << TREE_COLUMNS), "slice %d tree sum %d exceeds 28 columns" % (j, total))
        first, second = split(total, TREE_COLUMNS, self.rng)
        if self.rng is None:
            first, second = total, 0
        rows = (first & MASK22, second & MASK22)
        overlap = (first >> DIGIT, second >> DIGIT)
        return rows, overlap

    def square(self, value):
        """One squaring of a 48-coefficient value; returns the next 48 coefficients."""
        check(len(value) == COEFFS, "value needs 48 coefficients")
        for x in value:
            check(0 <= x < (1 << COEFF_BITS), "coefficient above 23 bits")
        zero_rows = ((0, 0),) * COEFFS
        rows = list(zero_rows)
        overlaps = list(zero_rows)
        overflow = 0
        digits = list(reversed(value)) + [0]

        # 48 passes and the unshifted fold, run as a pass with digit 0
        for p in range(COEFFS + 1):
            first = p == 0
            digit = digits[p]
            products = [split(digit * x, PRODUCT_BITS, self.rng) for x in value]
            spill = [(a >> DIGIT) + (b >> DIGIT) for a, b in products]
            low = [(a & MASK22) + (b & MASK22) for a, b in products]

            # overflow of this pass, summed by the top from registered rows
            if first:
                next_overflow = 0
            else:
                next_overflow = sum(rows[47]) + sum(overlaps[46]) + (sum(overlaps[47]) << DIGIT)
            next_overflow += spill[47]
            if p == COEFFS:
                check(spill[47] == 0, "final pass has no product")
            check(next_overflow < (1 << OVERFLOW_BITS), "overflow %d above 26 bits" % next_overflow)
            self.note("overflow", next_overflow)

            new_rows = []
            new_overlaps = []
            for j in range(COEFFS):
                total = low[j]
                if j >= 1:
                    total += spill[j - 1]
                    if not first:
                        total += sum(rows[j - 1])
                if j >= 2 and not first:
                    total += sum(overlaps[j - 2])
                for k in range(TABLE_ENTRIES):
                    if (overflow >> k) & 1:
                        total += self.table[k][j]
                self.note("tree", total)
                r, v = self.tree(total, j)
                new_rows.append(r)
                new_overlaps.append(v)
                self.note("overlap", sum(v))
                if j == 47:
                    self.note("overlap47", sum(v))
            rows, overlaps, overflow = new_rows, new_overlaps, next_overflow

        # the digit-0 pass leaves slice 0 empty and moves all by one slice
        check(sum(rows[0]) == 0, "slice 0 not empty after the final pass")

        # overflow of the final pass: high part folded in conversion, low part is coefficient 47
        extra = overflow >> DIGIT
        last = overflow & MASK22
        check(extra < 16, "final fold index above 4 bits")
        self.note("extra", extra)

        # conversion: slice j forms the low sum of coefficient j-1 and keeps its carry
        sums = []
        for j in range(1, COEFFS):
            c = sum(rows[j])
            for k in range(4):
                if (extra >> k) & 1:
                    c += self.table[k][j]
            sums.append(c)
        sums.append(last)
        result = []
        carry = 0
        for i, c in enumerate(sums):
            check(c < (1 << (DIGIT + CARRY_BITS)), "conversion sum above 25 bits")
            x = (c & MASK22) + sum(overlaps[i]) + carry
            carry = c >> DIGIT
            self.note("carry", carry)
            if i == 47:
                check(carry == 0, "coefficient 47 leaves a carry")
                self.note("coefficient47", x)
            check(x < (1 << COEFF_BITS), "coefficient %d is %d, above 23 bits" % (i, x))
            result.append(x)
        return result


def to_coefficients(number):
    return [(number >> (DIGIT * j)) & MASK22 for j in range(COEFFS)]


def to_integer(value):
    return sum(x << (DIGIT * j) for j, x in enumerate(value))


def binary_image(value):
    """The checkpoint register after binary conversion: 1,057 bits."""
    number = to_integer(value)
    return number & ((1 << (TOP + 1)) - 1)


def run(modulus, start, iterations, rng=None):
    unit = Unit(modulus, rng)
    value = list(start)
    for _ in range(iterations):
        value = unit.square(value)
    return value, unit


def self_test(count, seed):
    rng = random.Random(seed)
    cases = [
        ("2^1023+1", (1 << 1023) + 1),
        ("2^1024-1", (1 << 1024) - 1),
    ]
    for n in range(count):
        cases.append(("random %d" % n, rng.getrandbits(1024) | 1 | (1 << 1023)))
    worst = {}
    for name, modulus in cases:
        starts = [
            [(1 << COEFF_BITS) - 1] * COEFFS,
            to_coefficients(rng.getrandbits(1024) % modulus),
        ]
        for start in starts:
            value, unit = run(modulus, start, 6, rng)
            expected = pow(to_integer(start), 1 << 6, modulus)
            check(to_integer(value) % modulus == expected, "%s: wrong result" % name)
            for key, peak in unit.peak.items():
                worst[key] = max(worst.get(key, 0), peak)
        print("model: %s passed" % name)
    for key in sorted(worst):
        print("model: peak %s = %d" % (key, worst[key]))


def main():
    parser = argparse.ArgumentParser(description="Matsumoto-MSU reference model")
    parser.add_argument("--self-test", type=int, default=0, metavar="N")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.self_test:
        self_test(args.self_test, args.seed)


if __name__ == "__main__":
    main()
