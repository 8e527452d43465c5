#!/usr/bin/env python3
# Table fill at the first refused insert

import random
import sys

MASK64 = (1 << 64) - 1


def mix64(seed):
    z = (seed + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


ROWS = [[mix64(4096 * (half + 1) + bit) & 0x3FF for bit in range(62)] for half in range(2)]


def table_hash(half, tag):
    index = 0
    for bit in range(62):
        if tag >> bit & 1:
            index ^= ROWS[half][bit]
    return index


def insert(table, tag, max_moves):
    # Place in the first free entry of the two candidate words
    words = [(0, table_hash(0, tag)), (1, table_hash(1, tag))]
    for word in words:
        for entry in range(2):
            if table[word][entry] is None:
                table[word][entry] = tag
                return True

    # Walk the relocation path from the half-0 word
    path = [words[0]]
    victims = []
    for step in range(1, max_moves + 1):
        current = path[-1]
        victim = (step - 1) % 2
        victims.append(victim)
        moving = table[current][victim]
        half = 1 - current[0]
        following = (half, table_hash(half, moving))
        if following in path:
            return False
        path.append(following)
        free = [entry for entry in range(2) if table[following][entry] is None]
        if free:
            # Move from the end of the path back to the start
            table[following][free[0]] = moving
            for position in range(len(path) - 2, 0, -1):
                word = path[position]
                table[word][victims[position]] = table[path[position - 1]][victims[position - 1]]
            table[path[0]][victims[0]] = tag
            return True
    return False


def fill(seed, max_moves):
    generator = random.Random(seed)
    table = {(half, index): [None, None] for half in range(2) for index in range(1024)}
    count = 0
    while True:
        tag = (5 << 58) | (generator.getrandbits(10) << 48) | (generator.getrandbits(24) << 24)
        if insert(table, tag, max_moves):
            count += 1
        else:
            return count


def main():
    trials = int(sys.argv[1]) if len(sys.argv) > 1 else 20
    for moves in (0, 4):
        results = []
        for seed in range(trials):
            results.append(fill(seed, moves))
            print(f"moves {moves} seed {seed}: first refusal after {results[-1]} entries", flush=True)
        mean = sum(results) / len(results)
        print(f"moves {moves}: mean {mean:.0f} entries, {100 * mean / 4096:.1f}% of 4096, lowest {min(results)}")


if __name__ == "__main__":
    main()
