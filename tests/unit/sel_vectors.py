#!/usr/bin/env python3
"""Write contexts, lane results and expected records for the selector testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..")))

from model import psu_arith as arith

R_FULL = (1 << 20) - 1
SHIFT_LOW = -14
SHIFT_HIGH = 22


def progress(message):
    print(f"sel_vectors: {message}", flush=True)


# Group generators

def random_q(rng):
    return [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(arith.PORTS)]
            for _ in range(arith.PORTS)]


def equal_magnitude_q(rng):
    value = rng.choice([32767, -32768, 23170])
    return [[(value, 0) if (p + k) % 2 else (0, value) for k in range(arith.PORTS)] for p in range(arith.PORTS)]


def profile_group(rng, top_shift, ratio, tie_chance):
    sh = rng.randint(max(SHIFT_LOW, top_shift - 2), min(SHIFT_HIGH, top_shift + 2))
    top = rng.randint(1 << 18, R_FULL)
    values = [int(top * ratio ** i * rng.uniform(0.8, 1.0)) for i in range(arith.PORTS)]
    if rng.random() < tie_chance:
        first, second = rng.sample(range(arith.PORTS), 2)
        values[second] = values[first]
    rng.shuffle(values)
    return sh, values, random_q(rng)


def profile_sounding(rng, ratio, snr, tie_chance=0.3):
    top_shift = rng.randint(SHIFT_LOW, SHIFT_HIGH)
    groups = [profile_group(rng, top_shift, ratio, tie_chance) for _ in range(arith.GROUPS)]

    # Noise variance in Gram units against the mean leading eigenvalue
    mean = sum(max(r) * 2.0 ** (sh - 2) for sh, r, _ in groups) / len(groups)
    sigma2 = max(1, min(0xFFFF_FFFF, round(mean / snr)))
    return groups, sigma2


def zero_sounding():
    return [(0, [0] * arith.PORTS, [[(0, 0)] * arith.PORTS for _ in range(arith.PORTS)])
            for _ in range(arith.GROUPS)], 0


def extreme_sounding():
    full = [[(-32768, -32768)] * arith.PORTS for _ in range(arith.PORTS)]
    return [(SHIFT_HIGH, [R_FULL] * arith.PORTS, full) for _ in range(arith.GROUPS)], 0xFFFF_FFFF


def low_sounding(rng):
    groups = [(SHIFT_LOW, [rng.randint(0, 1 << 10) for _ in range(arith.PORTS)], random_q(rng))
              for _ in range(arith.GROUPS)]
    return groups, 0


# Every port gets the same energy, so the mask falls to the lowest ports
def tied_energy_sounding(rng, ratio, snr):
    value = rng.randint(1 << 18, R_FULL)
    sh = rng.randint(0, 10)
    r = [int(value * ratio ** i) for i in range(arith.PORTS)]
    groups = [(sh, r, equal_magnitude_q(rng)) for _ in range(arith.GROUPS)]
    sigma2 = max(1, round(value * 2.0 ** (sh - 2) / snr))
    return groups, sigma2


# Packing

def pack_r(r):
    word = 0
    for k, value in enumerate(r):
        word |= value << (20 * k)
    return word


def group_word(idle, tag, index, sh, r, Q):
    word = int(idle) << 606 | tag << 604 | index << 598 | (sh & 0x3F) << 592
    return word | pack_r(r) << 512 | arith.pack_matrix(Q)


def context_word(tag, error, identity, ue, sigma2):
    return tag << 39 | int(error) << 38 | int(identity) << 37 | ue << 32 | sigma2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip bit 0 of this expected beat, to see the testbench fail")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    # Collect soundings until every rank has appeared twice
    soundings = []
    ranks = {n: 0 for n in range(1, arith.PORTS + 1)}
    profiles = [(0.02, 0.5), (0.05, 4.0), (0.3, 30.0), (0.6, 300.0), (0.9, 3000.0), (1.0, 30000.0)]
    attempts = 0
    while min(ranks.values()) < 2 and attempts < 200:
        attempts += 1
        ratio, snr = rng.choice(profiles)
        groups, sigma2 = profile_sounding(rng, ratio, snr * rng.uniform(0.3, 3.0))
        rank, _, _ = arith.select(groups, sigma2)
        if ranks[rank] >= 2:
            continue
        ranks[rank] += 1
        soundings.append(("profile", groups, sigma2))
    if min(ranks.values()) < 2:
        sys.exit(f"sel_vectors: ranks {ranks} after {attempts} attempts")
    progress(f"profiles give ranks {ranks} after {attempts} attempts")

    # Add the edge cases and the malformed soundings
    soundings.append(("zero", *zero_sounding()))
    soundings.append(("extreme", *extreme_sounding()))
    soundings.append(("low", *low_sounding(rng)))
    soundings.append(("tied energy", *tied_energy_sounding(rng, 1.0, 1000.0)))
    soundings.append(("tied energy", *tied_energy_sounding(rng, 0.01, 0.5)))
    soundings.append(("tied energy", *tied_energy_sounding(rng, 0.2, 30.0)))
    for position in (1, 5, 6):
        soundings.insert(position, ("error", None, rng.randint(0, 0xFFFF_FFFF)))
    soundings.append(("error", None, 0))

    contexts = []
    slots = []
    records = []
    writebacks = []
    for number, (kind, groups, sigma2) in enumerate(soundings):
        tag = number % 4
        ue = rng.randint(0, arith.UES - 1)
        identity = rng.random() < 0.5
        error = kind == "error"
        contexts.append(context_word(tag, error, identity, ue, sigma2))

        # Idle lanes between soundings
        for _ in range(rng.randint(0, 3)):
            slots.append(group_word(True, rng.randint(0, 3), rng.randint(0, 63), 0, [0] * 4,
                                    random_q(rng)))
        if error:
            records.append(arith.record_beats(ue, error=True))
            progress(f"sounding {number}: malformed, UE {ue}")
            continue

        for index, (sh, r, Q) in enumerate(groups):
            slots.append(group_word(False, tag, index, sh, r, Q))
            if index % 4 == 0:
                writebacks.append(ue << 516 | (index // 4) << 512 | arith.pack_matrix(Q))
        rank, mask, capacity = arith.select(groups, sigma2)
        records.append(arith.record_beats(ue, rank, mask, False, identity, capacity))
        progress(f"sounding {number}: {kind}, UE {ue}, rank {rank}, mask {mask:04b}, capacity {capacity}")

    beats = [beat for record in records for beat in record]
    if arguments.corrupt >= 0:
        beats[arguments.corrupt] ^= 1
        progress(f"expected beat {arguments.corrupt} corrupted on purpose")

    os.makedirs(arguments.output, exist_ok=True)

    def write(name, words, digits):
        with open(os.path.join(arguments.output, name), "w") as output:
            for word in words:
                output.write(f"{word:0{digits}x}\n")

    write("sel_contexts.hex", contexts, 11)
    write("sel_groups.hex", slots, 152)
    write("sel_records.hex", beats, 16)
    write("sel_writebacks.hex", writebacks, 131)
    write("sel_counts.hex", [len(contexts), len(slots), len(beats), len(writebacks)], 8)
    progress(f"{len(contexts)} contexts, {len(slots)} lane results, {len(beats)} beats, "
             f"{len(writebacks)} write-backs in {arguments.output}")


if __name__ == "__main__":
    main()
