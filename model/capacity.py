#!/usr/bin/env python3
# Rule table capacity for random rule sets

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpi_model as dm


def byte_table(poly):
    table = []
    for n in range(256):
        table.append(dm.crc_bits(n << 24, 0, 8, poly))
    return table


TABLES = (byte_table(dm.POLY0), byte_table(dm.POLY1))


def fast_set(way, seed, value):
    table = TABLES[way]
    c = seed
    for shift in (32, 24, 16, 8, 0):
        c = ((c << 8) & dm.MASK32) ^ table[((c >> 24) ^ (value >> shift)) & 0xFF]
    return c & 0x1FF


def random_rules(rng, count):
    """Distinct random (key, page) pairs, as the 40-bit hash input."""
    values = set()
    while len(values) < count:
        values.add((rng.getrandbits(29) << 11) | rng.getrandbits(11))
    return list(values)


def fits_by_insert(sets):
    taken = (set(), set())
    for first, second in sets:
        if first not in taken[0]:
            taken[0].add(first)
        elif second not in taken[1]:
            taken[1].add(second)
        else:
            return False
    return True


def fits_with_moves(sets, rng, max_moves):
    """Insert each rule, displacing occupants to their other set, at most max_moves per rule."""
    table = ({}, {})
    for rule, (first, second) in enumerate(sets):
        if first not in table[0]:
            table[0][first] = rule
            continue
        if second not in table[1]:
            table[1][second] = rule
            continue
        moving = rule
        way = rng.randint(0, 1)
        for _ in range(max_moves):
            index = sets[moving][way]
            moving, table[way][index] = table[way][index], moving
            way = 1 - way
            index = sets[moving][way]
            if index not in table[way]:
                table[way][index] = moving
                break
        else:
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Fraction of random rule sets that fit the two-way table.")
    parser.add_argument("--trials", type=int, default=500)
    parser.add_argument("--moves", type=int, default=500)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # check the table-driven hash against the model
    for _ in range(200):
        key, page = rng.getrandbits(29), rng.getrandbits(11)
        seed0, seed1 = rng.getrandbits(32), rng.getrandbits(32)
        value = (key << 11) | page
        assert fast_set(0, seed0, value) == dm.rule_set(0, key, page, seed0, seed1)
        assert fast_set(1, seed1, value) == dm.rule_set(1, key, page, seed0, seed1)

    print("rules  insert only  with moves (<= %d per rule)   %d random sets each" % (args.moves, args.trials))
    for count in (200, 300, 400, 500, 600, 800, 1000):
        by_insert = 0
        by_moves = 0
        for _ in range(args.trials):
            seed0, seed1 = rng.getrandbits(32), rng.getrandbits(32)
            values = random_rules(rng, count)
            sets = [(fast_set(0, seed0, v), fast_set(1, seed1, v)) for v in values]
            by_insert += fits_by_insert(sets)
            by_moves += fits_with_moves(sets, rng, args.moves)
        print("%5d  %10.3f   %10.3f" % (count, by_insert / args.trials, by_moves / args.trials))
        sys.stdout.flush()


if __name__ == "__main__":
    main()
