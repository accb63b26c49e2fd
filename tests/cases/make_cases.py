#!/usr/bin/env python3
# Testbench case generator

import cmath
import os
import random
import sys

root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, root)

from model import psu_arith as arith
from model import psu_model
from model import vectors

CASES = os.path.join(root, "tests", "cases")
HEADER = "// Written by tests/cases/make_cases.py from the reference model; regenerate, do not edit"


def progress(message):
    print(message, flush=True)


# Packet builders

def sounding(ue, channels, length=arith.SOUNDING_BEATS):
    return psu_model.sounding_packet(ue, channels, length)


def configuration(ue, sigma2, basis_reset=False):
    return psu_model.configuration_packet(ue, sigma2, basis_reset)


# Only the first beat of a configuration counts, so give the dropped beats
# values that would show if they were taken
def long_configuration(ue, sigma2, dropped):
    beats = [(psu_model.configuration_beat(sigma2), False)]
    for n, value in enumerate(dropped):
        beats.append((psu_model.configuration_beat(value, True), n == len(dropped) - 1))
    return psu_model.CONFIGURATION, ue, beats


def random_channels(seed):
    return vectors.random_channels(seed, 0.5)


def low_rank(seed, rank):
    return vectors.low_rank_channels(seed, rank, noise=0.02)


def noise_for(channels, seed):
    return vectors.choose_noise_variance(channels, random.Random(seed), 5.0, 30.0)


# Channels with ties

# Port 1 repeats port 0 at a gain close to one. The gain is found by bisection
# so that the two ports' energies in the chosen subspace end within a few parts
# per million, where the lowest bits of every energy term decide the mask.
def near_tie(seed, snr_db=10.0):
    rng = random.Random(seed)
    ports = [1, 0, 0.3 * cmath.exp(1j * rng.uniform(0, 2 * cmath.pi)),
             0.21 * cmath.exp(1j * rng.uniform(0, 2 * cmath.pi))]
    base = vectors.term_channels([(2.0 ** 33, ports)], seed, 30.0)
    sigma2 = round(vectors.gram_trace(base) / arith.PORTS / 10 ** (snr_db / 10))

    def with_gain(gain):
        return [[[beam[0], (vectors.quantize(beam[0][0], gain), vectors.quantize(beam[0][1], gain)), beam[2], beam[3]]
                 for beam in group] for group in base]

    def gap(gain):
        energy = port_energies(arith.sounding(with_gain(gain), None, True, sigma2), sigma2)
        return energy[0] - energy[1], energy[0]

    low, high = 0.999, 1.001
    low_gap = gap(low)[0]
    best = None
    for _ in range(24):
        middle = (low + high) / 2
        difference, scale = gap(middle)
        if best is None or abs(difference) < abs(best[1]):
            best = (middle, difference, scale)
        if (difference > 0) == (low_gap > 0):
            low, low_gap = middle, difference
        else:
            high = middle
    gain, difference, scale = best
    expect(abs(difference) < 2e-6 * scale, f"near tie of seed {seed} within {difference} of {scale}")
    progress(f"  near tie seed {seed}: gain {gain:.9f}, energy gap {difference} of {scale}")
    return with_gain(gain), sigma2


# Port 3 repeats port 2 at half scale and a gain close to one over a rank-3
# channel, so ports 2 and 3 compete for the last place of a rank-3 mask. The
# gain is the largest on the grid that still leaves port 3 behind, and the
# smallest difference the rounding of the samples allows.
def rank3_tie(seed, snr_db=20.0):
    base = vectors.low_rank_channels(seed, 3, noise=0.0, spread_db=3.0)

    def with_gain(gain):
        return [[[beam[0], beam[1], (vectors.quantize(beam[2][0], 0.5), vectors.quantize(beam[2][1], 0.5)),
                  (vectors.quantize(beam[2][0], 0.5 * gain), vectors.quantize(beam[2][1], 0.5 * gain))]
                 for beam in group] for group in base]

    sigma2 = round(vectors.gram_trace(with_gain(1.0)) / arith.PORTS / 10 ** (snr_db / 10))

    def gap(gain):
        result = arith.sounding(with_gain(gain), None, True, sigma2)
        energy = port_energies(result, sigma2)
        return energy[2] - energy[3], energy[2], result

    low, high = 0.999, 1.001
    expect(gap(low)[0] >= 0 > gap(high)[0], f"rank-3 tie of seed {seed} is bracketed")
    for _ in range(30):
        middle = (low + high) / 2
        if gap(middle)[0] >= 0:
            low = middle
        else:
            high = middle
    difference, scale, result = gap(low)
    expect(result["rank"] == 3 and result["mask"] == 0x7, f"rank-3 tie of seed {seed} keeps ports 0 to 2")
    expect(0 <= difference < 1e-3 * scale, f"rank-3 tie of seed {seed} within {difference} of {scale}")
    progress(f"  rank-3 tie seed {seed}: gain {low:.9f}, energy gap {difference} of {scale}")
    return with_gain(low), sigma2


# Two ports in an Alamouti pattern over beam pairs are orthogonal with equal
# power, so the Gram matrix is diag(N, N, 0, 0) exactly and the two eigenvalue
# estimates tie. Ports 2 and 3 are silent.
def equal_eigenvalues(seed, amplitude=0.5):
    rng = random.Random(seed)
    peak = round(amplitude * vectors.FULL_SCALE)
    channels = []
    for _ in range(arith.GROUPS):
        group = []
        for _ in range(arith.BEAMS // 2):
            a = (rng.randint(-peak, peak), rng.randint(-peak, peak))
            b = (rng.randint(-peak, peak), rng.randint(-peak, peak))
            group.append([a, b, (0, 0), (0, 0)])
            group.append([(-b[0], b[1]), (a[0], -a[1]), (0, 0), (0, 0)])
        channels.append(group)
    return channels


# Port energies of the chosen rank, summed as the selector sums them
def port_energies(result, sigma2):
    energy = [[0] * arith.PORTS for _ in range(arith.PORTS)]
    for sh, r, Q in result["groups"]:
        _, terms = arith.group_terms(sh, r, Q, sigma2)
        for p in range(arith.PORTS):
            for i in range(arith.PORTS):
                energy[p][i] = (energy[p][i] + terms[p][i]) & ((1 << arith.ENERGY_BITS) - 1)
    return [sum(energy[p][:result["rank"]]) for p in range(arith.PORTS)]


# File writers

# A segment may be played several times over without a reset. The stimulus
# then ends in a word marked 001 in bits 267:265 with the count in bits 7:0,
# and the expected records cover every pass.
def write_segment(folder, index, items, passes=1):
    model = psu_model.PsuModel()
    records = model.run(items * passes)

    # Set the ignored TUSER bits 7:6 on every packet but each fourth
    beats = []
    for number, (kind, ue, packet) in enumerate(items):
        tuser = psu_model.tuser_of(kind, ue) | (number % 4) << 6
        beats += [(tdata, tuser, tlast) for tdata, tlast in packet]

    stimulus = os.path.join(folder, f"stimulus_{index}.hex")
    with open(stimulus, "w") as handle:
        handle.write(HEADER + "\n")
        for tdata, tuser, tlast in beats:
            handle.write(f"{vectors.stimulus_word(tdata, tuser, tlast):067x}\n")
        if passes > 1:
            handle.write(f"{1 << 265 | passes:067x}\n")

    expected = os.path.join(folder, f"expected_{index}.hex")
    with open(expected, "w") as handle:
        handle.write(HEADER + "\n")
        for record in records:
            for beat in record:
                handle.write(f"{beat:016x}\n")
    return beats, records


def describe(records):
    text = []
    for record in records:
        fields = arith.decode_record(record)
        if fields["error"]:
            text.append(f"ue{fields['ue']}:error")
        else:
            flag = ":identity" if fields["identity"] else ""
            text.append(f"ue{fields['ue']}:rank{fields['rank']}:mask{fields['mask']:x}{flag}")
    return " ".join(text)


def write_case(name, segments, checks=None, passes=None):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    for stale in os.listdir(folder):
        if stale.endswith(".hex"):
            os.remove(os.path.join(folder, stale))
    all_records = []
    for index, items in enumerate(segments):
        count = passes[index] if passes else 1
        beats, records = write_segment(folder, index, items, count)
        all_records.append(records)
        progress(f"  {name} segment {index}: {len(beats)} beats x {count}, {len(records)} records: {describe(records)}")
    if checks:
        checks(all_records)


def expect(condition, message):
    if not condition:
        raise SystemExit(f"case check failed: {message}")


def flags(records):
    return [arith.decode_record(record) for record in records]


# Sustained workload

# The UEs pair 0 and 31 with every UE one index bit away, so that two UEs
# sharing a basis-store word through a wrong address bit, of either polarity
# and in either macro depth, spoil the second pass. Every third channel is at
# full scale, down to -32768.
def workload():
    ues = [0, 1, 2, 4, 8, 16, 31, 30, 29, 27, 23, 15]
    channels = [vectors.random_channels(100 + n, 1.0 if n % 3 == 2 else 0.5) for n in range(len(ues))]
    items = [configuration(ue, noise_for(channels[n], 200 + n)) for n, ue in enumerate(ues)]
    for n, ue in enumerate(ues):
        items.append(sounding(ue, channels[n]))

    def checks(records):
        fields = flags(records[0])
        expect(len(fields) == 2 * len(ues), "workload gives a record for each sounding of both passes")
        expect([f["identity"] for f in fields] == [True] * len(ues) + [False] * len(ues), "workload identity flags")
        expect([f["ue"] for f in fields] == ues * 2, "workload record order")

    write_case("workload", [items], checks, passes=[2])


# Configuration order and one UE sounded back to back

def ordering():
    ue = 5
    first = low_rank(300, 2)
    second = low_rank(301, 2)
    third = low_rank(302, 3)
    fourth = random_channels(303)
    items = [
        configuration(ue, noise_for(first, 310)),
        sounding(ue, first),
        configuration(ue, noise_for(second, 311)),
        sounding(ue, second),
        configuration(ue, noise_for(third, 312), basis_reset=True),
        sounding(ue, third),
        configuration(ue, 0),
        sounding(ue, fourth),
    ]

    def checks(records):
        fields = flags(records[0])
        expect([f["identity"] for f in fields] == [True, False, True, False], "ordering identity flags")

    write_case("ordering", [items], checks)


# Malformed packets between good soundings

def malformed():
    channels = random_channels(400)
    later = random_channels(401)
    items = [
        sounding(1, channels),
        sounding(2, random_channels(402), length=500),
        sounding(3, random_channels(403), length=1),
        sounding(4, random_channels(404), length=1061),
        long_configuration(1, noise_for(later, 410), [7, 0x20]),
        sounding(1, later),
        sounding(6, random_channels(405), length=1023),
        sounding(7, random_channels(406), length=2),
        configuration(1, noise_for(channels, 411)),
    ]

    # The second pass sounds UE 1 again with malformed packets in between
    def checks(records):
        fields = flags(records[0])
        errors = [False, True, True, True, False, True, True]
        expect([f["error"] for f in fields] == errors * 2, "malformed error flags")
        expect(not fields[4]["identity"], "dropped configuration beats take no basis reset")
        expect(not fields[7]["identity"], "malformed soundings leave the valid flag alone")

    write_case("malformed", [items], checks, passes=[2])


# Long result back-pressure and channel gaps, with a configuration that
# arrives while a sounding of its UE waits
def backpressure():
    first = low_rank(500, 1)
    items = [
        configuration(10, noise_for(first, 510)),
        sounding(10, first),
        sounding(11, random_channels(501)),
        sounding(12, random_channels(502), length=40),
        sounding(10, low_rank(503, 1)),
        configuration(10, noise_for(first, 511) * 4, basis_reset=True),
        sounding(12, low_rank(505, 3)),
        sounding(11, random_channels(504), length=1),
        sounding(10, low_rank(506, 2)),
    ]

    def checks(records):
        fields = flags(records[0])
        expect([f["identity"] for f in fields] == [True, True, False, False, True, False, True],
               "backpressure identity flags")

    write_case("backpressure", [items], checks)


# Arithmetic edges: a silent channel, a weak one and full-scale samples
# Ties follow: ports 2 and 3 at the last place of a rank-3 mask, two ports
# within a few parts per million in energy, and two orthogonal ports of equal
# power beside two silent ones. The second pass repeats everything on the
# anchors of the first.
def edges():
    silent = [[[(0, 0)] * arith.PORTS for _ in range(arith.BEAMS)] for _ in range(arith.GROUPS)]
    weak = vectors.random_channels(900, 0.0005)
    items = [
        sounding(20, silent),
        sounding(21, weak),
        sounding(22, vectors.random_channels(901, 1.0)),
    ]
    channels, sigma2 = rank3_tie(5101)
    items += [
        configuration(19, sigma2),
        sounding(19, channels),
        configuration(21, 1),
        sounding(21, low_rank(902, 1)),
    ]
    for n, seed in enumerate([5001, 5003, 5004]):
        channels, sigma2 = near_tie(seed)
        items += [configuration(24 + n, sigma2), sounding(24 + n, channels)]
    equal = equal_eigenvalues(903)
    items += [configuration(28, round(vectors.gram_trace(equal) / 20)), sounding(28, equal)]

    def checks(records):
        fields = flags(records[0])
        expect(fields[0]["rank"] == 1 and fields[0]["capacity"] == [0] * 4, "a silent channel ties every rank at zero")
        expect(fields[3]["rank"] == 3 and fields[3]["mask"] == 0x7, "port 3 stays out of the rank-3 tie")
        expect([f["rank"] for f in fields[5:8]] == [1] * 3, "near ties choose rank 1")
        expect(fields[8]["rank"] == 2 and fields[8]["mask"] == 0x3, "silent ports stay out of the mask")

    write_case("edges", [items], checks, passes=[2])


# Core reset in mid-traffic

def reset():
    channels = low_rank(600, 2)
    before = [
        configuration(1, noise_for(channels, 610)),
        sounding(1, channels),
        sounding(2, random_channels(601)),
        sounding(1, random_channels(602)),
    ]
    after = [sounding(1, channels)]

    def checks(records):
        first = flags(records[0])[0]
        fresh = flags(records[1])[0]
        expect(fresh["identity"], "the sounding after reset uses the identity basis")
        expect(records[0][0] != records[1][0], "the reset noise variance changes the record")
        expect(first["identity"], "the first sounding before reset uses the identity basis")

    write_case("reset", [before, after], checks)


# Short probe that gives a record without the lanes

def probe(ue):
    return [configuration(ue, 5), sounding(ue, random_channels(700 + ue), length=4)]


# TAP accesses and resets around the run bit

def tap():
    traffic = [sounding(3, random_channels(710)), sounding(4, random_channels(711), length=9)]
    write_case("tap", [traffic, probe(7)])


# MBIST on an idle block and in mid-traffic

def mbist():
    first = low_rank(720, 2)
    second = random_channels(721)
    after = [
        configuration(9, noise_for(first, 722)),
        sounding(9, first),
        configuration(25, noise_for(second, 723)),
        sounding(25, second),
    ]
    write_case("mbist", [probe(8), probe(9), after], passes=[1, 1, 2])


def mbist_traffic():
    channels = low_rank(800, 2)
    before = [
        configuration(8, noise_for(channels, 810)),
        sounding(8, channels),
        sounding(9, random_channels(801)),
        sounding(8, random_channels(802)),
        sounding(9, random_channels(803)),
    ]
    after = [sounding(8, channels)]

    def checks(records):
        expect(flags(records[1])[0]["identity"], "the sounding after MBIST uses the identity basis")

    write_case("mbist_traffic", [before, after], checks)


def main():
    cases = {
        "workload": workload,
        "ordering": ordering,
        "malformed": malformed,
        "backpressure": backpressure,
        "edges": edges,
        "reset": reset,
        "tap": tap,
        "mbist": mbist,
        "mbist_traffic": mbist_traffic,
    }
    chosen = sys.argv[1:] or list(cases)
    for name in chosen:
        progress(f"case {name}")
        cases[name]()

    total = 0
    for folder, _, files in os.walk(CASES):
        total += sum(os.path.getsize(os.path.join(folder, f)) for f in files if f.endswith(".hex"))
    progress(f"case files: {total / 1e6:.2f} MB")


if __name__ == "__main__":
    main()
