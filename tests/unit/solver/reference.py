#!/usr/bin/env python3
"""GF(2^8) reference for the solver and coefficient unit test."""

import argparse
import itertools
import random
import sys

POLY = 0x11D

# Log and antilog tables, generator x
EXP = [0] * 510
LOG = [0] * 256
value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= POLY
for power in range(255, 510):
    EXP[power] = EXP[power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("no inverse of zero")
    return EXP[255 - LOG[a]]


CAUCHY = [[inv(k ^ (4 + j)) for j in range(12)] for k in range(4)]


def invert(matrix):
    """Gauss-Jordan with a pivot search, so it does not share the RTL's order."""
    size = len(matrix)
    work = [list(row) + [int(i == j) for j in range(size)] for i, row in enumerate(matrix)]
    for col in range(size):
        pivot = next(r for r in range(col, size) if work[r][col])
        work[col], work[pivot] = work[pivot], work[col]
        scale = inv(work[col][col])
        work[col] = [mul(scale, x) for x in work[col]]
        for r in range(size):
            if r != col and work[r][col]:
                factor = work[r][col]
                work[r] = [x ^ mul(factor, y) for x, y in zip(work[r], work[col])]
    return [row[size:] for row in work]


def matmul(left, right):
    result = []
    for row in left:
        out = []
        for j in range(len(right[0])):
            total = 0
            for k, x in enumerate(row):
                total ^= mul(x, right[k][j])
            out.append(total)
        result.append(out)
    return result


def solve(lost, rows):
    """Inv[r][i] for A[i][r] = C[K[i]][L[r]]."""
    matrix = [[CAUCHY[k][l] for l in lost] for k in rows]
    inverse = invert(matrix)
    identity = [[int(i == j) for j in range(len(lost))] for i in range(len(lost))]
    if matmul(matrix, inverse) != identity or matmul(inverse, matrix) != identity:
        raise AssertionError("inverse check failed for L=%s K=%s" % (lost, rows))
    return inverse


def coefficients(lost, rows, inverse):
    """Coefficient of row r for every packet 0..15, zero for rows past e."""
    table = [[0] * 16 for _ in range(4)]
    for r in range(len(lost)):
        for j in range(12):
            total = 0
            for i, k in enumerate(rows):
                total ^= mul(inverse[r][i], CAUCHY[k][j])
            table[r][j] = total
        for i, k in enumerate(rows):
            table[r][12 + k] = inverse[r][i]
    return table


def pack(fields, width):
    word = 0
    for index, field in enumerate(fields):
        word |= field << (width * index)
    return word


def write_vectors(folder, seed):
    rng = random.Random(seed)
    cases = []
    coef_lines = []
    for count in range(1, 5):
        for lost in itertools.combinations(range(12), count):
            for rows in itertools.combinations(range(4), count):
                inverse = solve(lost, rows)
                flat = [[0] * 4 for _ in range(4)]
                for r in range(count):
                    for i in range(count):
                        flat[r][i] = inverse[r][i]
                # Entries past count are don't-care at the ports
                lost_field = list(lost) + [rng.randrange(16) for _ in range(4 - count)]
                rows_field = list(rows) + [rng.randrange(4) for _ in range(4 - count)]
                word = (count << 152) | (pack(lost_field, 4) << 136) | (pack(rows_field, 2) << 128)
                word |= pack([flat[r][i] for r in range(4) for i in range(4)], 8)
                cases.append("%039x" % word)
                table = coefficients(lost, rows, inverse)
                for packet in range(16):
                    coef_lines.append("%08x" % pack([table[r][packet] for r in range(4)], 8))
    cases.append("0" * 39)
    with open(f"{folder}/cases.hex", "w") as handle:
        handle.write("\n".join(cases) + "\n")
    with open(f"{folder}/coef.hex", "w") as handle:
        handle.write("\n".join(coef_lines) + "\n")
    print("reference: %d cases" % (len(cases) - 1))


def rebuild(dump, seed, columns):
    """Erase and rebuild random packets with the coefficients the RTL produced."""
    rng = random.Random(seed)
    checked = 0
    failures = 0
    with open(dump) as handle:
        lines = [line.split() for line in handle if line.strip()]
    for fields in lines:
        count = int(fields[0])
        lost_field = int(fields[1], 16)
        rows_field = int(fields[2], 16)
        inverse_word = int(fields[3], 16)
        rtl_coef = [int(x, 16) for x in fields[4:]]
        lost = [(lost_field >> (4 * r)) & 15 for r in range(count)]
        rows = [(rows_field >> (2 * i)) & 3 for i in range(count)]
        inverse = [[(inverse_word >> (8 * (4 * r + i))) & 255 for i in range(4)] for r in range(4)]

        # Encode, then erase the lost data packets
        data = [[rng.randrange(256) for _ in range(columns)] for _ in range(12)]
        parity = []
        for k in range(4):
            column_sums = []
            for c in range(columns):
                total = 0
                for j in range(12):
                    total ^= mul(CAUCHY[k][j], data[j][c])
                column_sums.append(total)
            parity.append(column_sums)
        packets = data + parity
        survivors = [j for j in range(12) if j not in lost] + [12 + k for k in rows]

        for r, index in enumerate(lost):
            # As the slices do it, from the coefficient stream
            streamed = [0] * columns
            for packet in survivors:
                weight = rtl_coef[16 * r + packet]
                for c in range(columns):
                    streamed[c] ^= mul(weight, packets[packet][c])

            # From the inverse by the specification's formula
            formula = [0] * columns
            for i, k in enumerate(rows):
                for c in range(columns):
                    formula[c] ^= mul(inverse[r][i], parity[k][c])
            for j in range(12):
                if j in lost:
                    continue
                weight = 0
                for i, k in enumerate(rows):
                    weight ^= mul(inverse[r][i], CAUCHY[k][j])
                for c in range(columns):
                    formula[c] ^= mul(weight, data[j][c])

            for name, rebuilt in (("stream", streamed), ("formula", formula)):
                if rebuilt != data[index]:
                    failures += 1
                    if failures <= 10:
                        print("rebuild mismatch (%s): L=%s K=%s packet %d got %s want %s"
                              % (name, lost, rows, index, rebuilt, data[index]))
            checked += 1
    if not lines:
        print("rebuild: empty dump")
        return 1
    print("rebuild: %d packets from %d cases, %d mismatches" % (checked, len(lines), failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["vectors", "rebuild"])
    parser.add_argument("path")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--columns", type=int, default=8)
    args = parser.parse_args()
    if args.command == "vectors":
        write_vectors(args.path, args.seed)
        return 0
    return rebuild(args.path, args.seed, args.columns)


if __name__ == "__main__":
    sys.exit(main())
