#!/usr/bin/env python3
# Directed remap engine jobs for the product's rounding carry

import argparse
import random
import sys

MASK = (1 << 17) - 1
WEIGHTS = [1, 4, 6, 4, 1]


def say(text):
    print(f"rounding jobs: {text}", flush=True)


# Add three words without carrying, as the grade's lane does
def compress(first, second, third):
    total = (first ^ second ^ third) & MASK
    carry = ((first & second | first & third | second & third) & 0xFFFF) << 1
    return total, carry & MASK


# Carry out of the lower seven bits of the lane's two product words
def rounding_carry(slope, low):
    rows = [slope << bit if (low >> bit) & 1 else 0 for bit in range(9)]
    level1_a = compress(*rows[0:3])
    level1_b = compress(*rows[3:6])
    level1_c = compress(*rows[6:9])
    level2_a = compress(level1_a[0], level1_a[1], level1_b[0])
    level2_b = compress(level1_b[1], level1_c[0], level1_c[1])
    level3 = compress(level2_a[0], level2_a[1], level2_b[0])
    level4 = compress(level3[0], level3[1], level2_b[1])
    total, carry = compress(level4[0], level4[1], 64)
    if (total + carry) & MASK != slope * low + 64:
        sys.exit(f"rounding jobs: the words of {slope} x {low} do not add up")
    return ((total & 127) + (carry & 127)) >> 7


# Remap one tap as the released lane does, or with the carry dropped
def remap(tap, center, segments, drop_carry):
    negative = tap < center
    magnitude = center - tap if negative else tap - center
    segment = segments[magnitude >> 9]
    slope, offset = segment >> 12, segment & 0xFFF
    if magnitude == 0:
        offset = 0
    low = magnitude & 511
    step = offset + ((slope * low + 64) >> 7)
    if drop_carry:
        step -= rounding_carry(slope, low)
    if negative:
        return max(center - step, 0)
    return min(center + step, 4095)


def blur(values):
    rows = [(sum(w * v for w, v in zip(WEIGHTS, values[5 * row:5 * row + 5])) + 8) >> 4 for row in range(5)]
    return (sum(w * v for w, v in zip(WEIGHTS, rows)) + 8) >> 4


# Find a job in which lane's carry reaches the blur
def find_job(lane, pairs, generator, tries):
    for attempt in range(tries):
        slope, low = generator.choice(pairs)
        index = generator.randrange(8)
        magnitude = index << 9 | low
        center = generator.randrange(4096)
        taps = [center + magnitude, center - magnitude]
        taps = [tap for tap in taps if 0 <= tap < 4096]
        if not taps or lane == 12:
            continue
        segments = [generator.getrandbits(20) for _ in range(8)]
        segments[index] = slope << 12 | generator.getrandbits(12)
        window = [generator.randrange(4096) for _ in range(25)]
        window[12] = center
        window[lane] = generator.choice(taps)
        values = [remap(tap, center, segments, False) for tap in window]
        dropped = list(values)
        dropped[lane] = remap(window[lane], center, segments, True)
        if dropped[lane] != values[lane] and blur(dropped) != blur(values):
            return center, segments, window, attempt + 1
    return None


def main():
    parser = argparse.ArgumentParser(description="Write jobs in which each lane's rounding carry changes the blur.")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tries", type=int, default=200000)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    pairs = [(slope, low) for slope in range(256) for low in range(512) if rounding_carry(slope, low)]
    say(f"{len(pairs)} of 131072 slope and fraction pairs carry out of the lower seven bits")
    if not pairs:
        sys.exit("rounding jobs: no pair carries, so no job can be written")

    lines = []
    for lane in range(25):
        if lane == 12:
            continue
        found = find_job(lane, pairs, generator, arguments.tries)
        if found is None:
            sys.exit(f"rounding jobs: no job found for lane {lane} in {arguments.tries} tries")
        center, segments, window, attempts = found
        curve = sum(segment << (20 * index) for index, segment in enumerate(segments))
        curves = sum(curve << (160 * number) for number in range(8))
        packed = sum(tap << (12 * index) for index, tap in enumerate(window))
        lines.append(f"{curves:0320x} {packed:075x}")
        say(f"lane {lane}: job after {attempts} tries, center {center}, tap {window[lane]}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    say(f"{len(lines)} jobs in {arguments.output}; lane 12 holds the center, whose magnitude is 0")


if __name__ == "__main__":
    main()
