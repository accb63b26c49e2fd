#!/usr/bin/env python3
"""Write lane testbench vectors from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import psu_arith as arith
from model import vectors

FULL = 32767


def unitary_basis(rng):
    # Take Q of a random product, which is unitary to within rounding
    while True:
        P = [[(rng.randint(-60000, 60000), rng.randint(-60000, 60000)) for _ in range(4)] for _ in range(4)]
        try:
            _, Q = arith.qr(P)
        except ArithmeticError:
            continue
        return Q


def constant_channel(value):
    return [[value] * arith.PORTS for _ in range(arith.BEAMS)]


def channel_case(name, rng):
    seed = rng.randrange(1 << 30)
    if name == "zero":
        return constant_channel((0, 0))
    if name == "negative full scale":
        return constant_channel((-FULL - 1, -FULL - 1))
    if name == "positive full scale":
        return constant_channel((FULL, -FULL - 1))
    if name == "random full scale":
        return vectors.random_channels(seed, scale=1.0)[rng.randrange(arith.GROUPS)]
    if name == "random small":
        return vectors.random_channels(seed, scale=0.0005)[rng.randrange(arith.GROUPS)]
    if name == "single sample":
        h = constant_channel((0, 0))
        h[rng.randrange(arith.BEAMS)] = [(0, 0), (0, 0), (rng.randint(1, 3), 0), (0, 0)]
        return h
    rank = int(name.split()[-1])
    return vectors.low_rank_channels(seed, rank, scale=0.7)[rng.randrange(arith.GROUPS)]


CHANNELS = ["random full scale", "rank 1", "zero", "rank 2", "negative full scale", "random small",
            "rank 3", "positive full scale", "single sample", "random full scale", "rank 1", "random small"]


def make_groups(count, seed):
    rng = random.Random(seed)
    groups = []
    for n in range(count):
        idle = n % 7 == 5
        gap = 0 if n < 8 or n % 5 else rng.randint(1, 40)
        index = rng.randrange(64)
        frac = 0 if index >= 60 else index % 4
        identity = n % 4 == 2
        name = CHANNELS[n % len(CHANNELS)]
        while True:
            h = channel_case(name, rng)
            if identity:
                low = high = arith.identity_basis()
            else:
                low = unitary_basis(rng)
                high = unitary_basis(rng)
            try:
                sh, r, Q = arith.lane_group(h, low, high, frac, False)
            except ArithmeticError:
                continue
            break

        # Anchors land in cycles 0 to 300 of their own group, the lower one first
        times = sorted(rng.sample(range(0, 301), 2))
        if n % 6 == 1:
            times = [0, 300]
        elif n % 6 == 3:
            times = [299, 300]
        elif n % 6 == 4:
            times = [0, 1]
        groups.append({
            "idle": idle, "gap": gap, "index": index, "tag": rng.randrange(4), "frac": frac,
            "times": times, "h": h, "low": low, "high": high, "sh": sh, "r": r, "Q": Q, "name": name})
    return groups


def write(groups, directory):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "groups.hex"), "w") as control, \
         open(os.path.join(directory, "words.hex"), "w") as words, \
         open(os.path.join(directory, "anchors.hex"), "w") as anchors, \
         open(os.path.join(directory, "expected.hex"), "w") as expected:
        control.write(f"{len(groups):016x}\n")
        for group in groups:
            low_time, high_time = group["times"]
            fields = (int(group["idle"]) << 48 | group["gap"] << 40 | group["index"] << 32 | group["tag"] << 28
                      | group["frac"] << 24 | low_time << 12 | high_time)
            control.write(f"{fields:016x}\n")
            for beam in group["h"]:
                words.write(f"{arith.pack_beat(beam):032x}\n")
            anchors.write(f"{arith.pack_matrix(group['low']):0128x}\n")
            anchors.write(f"{arith.pack_matrix(group['high']):0128x}\n")
            r_word = sum(value << (20 * k) for k, value in enumerate(group["r"]))
            result = (group["sh"] & 0x3F) << 592 | r_word << 512 | arith.pack_matrix(group["Q"])
            expected.write(f"{result:0150x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-o", "--output", required=True, help="folder for the hex files")
    parser.add_argument("-n", "--groups", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    groups = make_groups(arguments.groups, arguments.seed)
    write(groups, arguments.output)
    for n, group in enumerate(groups):
        kind = "idle" if group["idle"] else group["name"]
        print(f"group {n}: {kind}, f {group['frac']}, sh {group['sh']}, r {group['r']}")


if __name__ == "__main__":
    main()
