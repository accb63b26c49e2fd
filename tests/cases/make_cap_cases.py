#!/usr/bin/env python3
# Release 1.2 testbench case generator

import argparse
import bisect
import cmath
import math
import os
import random
import sys

root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Take the model from the patched copy, ahead of the release's own
parser = argparse.ArgumentParser()
parser.add_argument("--source", default=os.path.join(root, "build", "eco", "src"))
parser.add_argument("cases", nargs="*")
args = parser.parse_args()
source = os.path.abspath(args.source)
sys.path.insert(0, source)

from model import psu_arith as arith
from model import psu_model
from model import vectors

import make_cases as release

CASES = os.path.join(root, "tests", "cases", "cap")
RELEASE_CASES = os.path.join(root, "tests", "cases")
HEADER = "// Written by tests/cases/make_cap_cases.py from the patched reference model; regenerate, do not edit"
RESET_SIGMA2 = psu_model.RESET_NOISE_VARIANCE
CODES = range(4)


def progress(message):
    print(message, flush=True)


expect = release.expect


# Model under test

def check_source():
    location = os.path.dirname(os.path.abspath(arith.__file__))
    expect(location == os.path.join(source, "model"), f"the model comes from {location}, not from {source}")
    expect(hasattr(arith, "rank_limit") and hasattr(psu_model, "RANK_CAP_LOW_BIT"),
           f"the model in {source} has no rank cap; run make eco-sources with eco/model.patch first")
    progress(f"model from {location}")


# Keeps the noise variance and rank cap code that each complete sounding
# took, in record order, beside the model's own results
class SnapshotModel(psu_model.PsuModel):

    def reset(self):
        super().reset()
        self.snapshots = getattr(self, "snapshots", [])

    def malformed(self):
        self.snapshots.append(None)
        super().malformed()

    def complete(self):
        self.snapshots.append((self.noise_variance[self.ue], self.rank_cap[self.ue]))
        super().complete()


# Packet builders

# Fill bits 255:35 of every first beat, which the block must ignore
def filler(ue, sigma2, rank_cap, basis_reset):
    rng = random.Random(f"{ue}:{sigma2}:{rank_cap}:{basis_reset}")
    return rng.getrandbits(256 - 35) << 35


def configuration(ue, sigma2, rank_cap=0, basis_reset=False):
    beat = psu_model.configuration_beat(sigma2, basis_reset, rank_cap) | filler(ue, sigma2, rank_cap, basis_reset)
    return psu_model.CONFIGURATION, ue, [(beat, True)]


# Dropped beats carry a basis reset and other codes, which would show if they were taken
def long_configuration(ue, sigma2, rank_cap, dropped):
    beats = [(psu_model.configuration_beat(sigma2, False, rank_cap), False)]
    for n, (value, code) in enumerate(dropped):
        beats.append((psu_model.configuration_beat(value, True, code), n == len(dropped) - 1))
    return psu_model.CONFIGURATION, ue, beats


sounding = release.sounding
random_channels = release.random_channels
low_rank = release.low_rank
noise_for = release.noise_for


def probe(ue, rank_cap):
    return [configuration(ue, 5, rank_cap), sounding(ue, random_channels(700 + ue), length=4)]


# Rank and capacity helpers

def best_rank(capacity, limit=arith.PORTS):
    return min(range(1, limit + 1), key=lambda n: (-capacity[n - 1], n))


def uncapped_rank(fields):
    return best_rank(fields["capacity"])


# Whether a record would change if the sounding had taken another code
def code_matters(result, snapshot, code):
    sigma2, _ = snapshot
    return arith.select(result["groups"], sigma2, code)[:2] != (result["rank"], result["mask"])


# Noise variance that makes the uncapped rank come out as asked in each of
# a run of soundings of one UE, every one on the anchors of the one before.
# The variance is taken from the middle of the widest span of SNR that gives
# the rank.
def noise_for_rank(channels, rank, soundings):
    results = [arith.sounding(channels, None, True, RESET_SIGMA2)]
    while len(results) < soundings:
        results.append(arith.sounding(channels, results[-1]["anchors"], False, RESET_SIGMA2))
    scale = vectors.gram_trace(channels) / arith.PORTS
    span = []
    best = []
    for tenth_db in range(-100, 401, 2):
        sigma2 = round(scale / 10 ** (tenth_db / 100))
        if not 1 <= sigma2 <= 0xFFFF_FFFF:
            span = []
            continue
        ranks = {arith.select(result["groups"], sigma2)[0] for result in results}
        if ranks == {rank}:
            span.append(sigma2)
            if len(span) > len(best):
                best = list(span)
        else:
            span = []
    expect(len(best) >= 5, f"no noise variance gives rank {rank}")
    progress(f"  rank {rank}: noise variance {best[len(best) // 2]}, span {best[-1]} to {best[0]}")
    return best[len(best) // 2]


# Channels with an exact capacity tie

def walsh(row, beam):
    return -1 if bin(row & beam).count("1") % 2 else 1


def orthonormal_ports(rng, count):
    ports = []
    for _ in range(count):
        vector = [vectors.gaussian(rng) for _ in range(arith.PORTS)]
        for other in ports:
            projection = sum(o.conjugate() * v for o, v in zip(other, vector))
            vector = [v - projection * o for v, o in zip(vector, other)]
        ports.append(vectors.unit_vector(vector))
    return ports


# Layers of equal power on orthogonal Walsh rows over the beams and on
# orthonormal port vectors, so the group has that many equal eigenvalues
def layered_group(rng, layers, amplitude):
    ports = orthonormal_ports(rng, layers)
    rows = rng.sample(range(1, arith.BEAMS), layers)
    phases = [cmath.exp(2j * math.pi * rng.random()) for _ in range(layers)]
    group = []
    for beam in range(arith.BEAMS):
        samples = []
        for p in range(arith.PORTS):
            value = sum(amplitude * phases[t] * walsh(rows[t], beam) * ports[t][p] for t in range(layers))
            samples.append((vectors.quantize(value.real, 1), vectors.quantize(value.imag, 1)))
        group.append(samples)
    return group


# Each group's share of C[1] to C[4] under the identity basis; the shares of
# a sounding's 64 groups add up to its capacities exactly
def capacity_shares(group, sigma2):
    Gn, sh = arith.normalize(arith.gram(group))
    r, Q = arith.qr(arith.product(Gn, arith.identity_basis()))
    capacity, _ = arith.group_terms(sh, r, Q, sigma2)
    return [capacity[n] - (n + 1) * arith.log2_fixed((n + 1) * sigma2 << 16) for n in range(arith.PORTS)]


# Groups of four equal layers favour every higher rank, groups of `lower`
# layers favour rank `lower` over the next. A mix of the two is searched,
# swapping one group at a time, until C[lower] and C[lower + 1] are equal.
# Four layers at 30 dB make rank 4 the best overall.
def capacity_tie(seed, lower, amplitude=8000, snr_db=30.0):
    rng = random.Random(seed)
    sigma2 = round(arith.BEAMS * amplitude ** 2 / 10 ** (snr_db / 10))
    pools = {}
    for layers, count in ((arith.PORTS, 200), (lower, 600)):
        pools[layers] = []
        for _ in range(count):
            group = layered_group(rng, layers, amplitude * rng.uniform(0.7, 1.0))
            pools[layers].append((group, capacity_shares(group, sigma2)))

    def step(shares):
        return shares[lower] - shares[lower - 1]

    # Start from the mix that the mean steps balance
    full_mean = sum(step(s) for _, s in pools[arith.PORTS]) / len(pools[arith.PORTS])
    low_mean = sum(step(s) for _, s in pools[lower]) / len(pools[lower])
    full_count = round(arith.GROUPS * -low_mean / (full_mean - low_mean))
    chosen = {arith.PORTS: rng.sample(range(len(pools[arith.PORTS])), full_count),
              lower: rng.sample(range(len(pools[lower])), arith.GROUPS - full_count)}

    # Swap groups until the steps sum to zero
    for attempt in range(2000):
        total = sum(step(pools[kind][n][1]) for kind in chosen for n in chosen[kind])
        if total == 0:
            break
        best = None
        for kind, members in chosen.items():
            free = sorted((step(shares), n) for n, (_, shares) in enumerate(pools[kind]) if n not in members)
            keys = [value for value, _ in free]
            for position, n in enumerate(members):
                want = step(pools[kind][n][1]) - total
                at = bisect.bisect_left(keys, want)
                for candidate in free[max(0, at - 1):at + 1]:
                    after = total - step(pools[kind][n][1]) + candidate[0]
                    if best is None or abs(after) < abs(best[0]):
                        best = (after, kind, position, candidate[1])
        if abs(best[0]) < abs(total):
            _, kind, position, n = best
        else:
            kind = rng.choice(list(chosen))
            position = rng.randrange(len(chosen[kind]))
            n = rng.choice([m for m in range(len(pools[kind])) if m not in chosen[kind]])
        chosen[kind][position] = n
    expect(total == 0, f"capacity tie of seed {seed} at rank {lower} left {total}")

    groups = [pools[kind][n][0] for kind in chosen for n in chosen[kind]]
    rng.shuffle(groups)
    result = arith.sounding(groups, None, True, sigma2)
    capacity = result["capacity"]
    expect(capacity[lower - 1] == capacity[lower], f"capacity tie of seed {seed}: {capacity}")
    expect(best_rank(capacity, lower) == lower, f"capacity tie of seed {seed} is the best up to rank {lower}: {capacity}")
    expect(best_rank(capacity) > lower + 1, f"capacity tie of seed {seed} leaves a higher best rank: {capacity}")
    progress(f"  capacity tie seed {seed}: C {capacity} after {attempt} swaps, "
             f"{full_count} groups of four layers")
    return groups, sigma2


# File writers

coverage = {}


def run_segment(items, passes):
    model = SnapshotModel()
    model.run(items * passes)
    return model


def write_segment(folder, index, items, passes, model):

    # Set the ignored TUSER bits 7:6 on every packet but each fourth
    beats = []
    for number, (kind, ue, packet) in enumerate(items):
        tuser = psu_model.tuser_of(kind, ue) | (number % 4) << 6
        beats += [(tdata, tuser, tlast) for tdata, tlast in packet]

    with open(os.path.join(folder, f"stimulus_{index}.hex"), "w") as handle:
        handle.write(HEADER + "\n")
        for tdata, tuser, tlast in beats:
            handle.write(f"{vectors.stimulus_word(tdata, tuser, tlast):067x}\n")
        if passes > 1:
            handle.write(f"{1 << 265 | passes:067x}\n")

    with open(os.path.join(folder, f"expected_{index}.hex"), "w") as handle:
        handle.write(HEADER + "\n")
        for record in model.records:
            for beat in record:
                handle.write(f"{beat:016x}\n")
    return beats


def describe(model):
    text = []
    for record, snapshot in zip(model.records, model.snapshots):
        fields = arith.decode_record(record)
        if fields["error"]:
            text.append(f"ue{fields['ue']}:error")
            continue
        flag = ":identity" if fields["identity"] else ""
        text.append(f"ue{fields['ue']}:code{snapshot[1]}:best{uncapped_rank(fields)}:rank{fields['rank']}"
                    f":mask{fields['mask']:x}{flag}")
    return " ".join(text)


# Checks run on the segments' models before any file is written, so a
# failed check leaves the case as it was
def write_case(name, segments, checks, passes=None):
    counts = passes or [1] * len(segments)
    models = [run_segment(items, count) for items, count in zip(segments, counts)]
    checks(models)

    # Write the segments
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    for stale in os.listdir(folder):
        if stale.endswith(".hex"):
            os.remove(os.path.join(folder, stale))
    for index, (items, count, model) in enumerate(zip(segments, counts, models)):
        beats = write_segment(folder, index, items, count, model)
        progress(f"  {name} segment {index}: {len(beats)} beats x {count}, {len(model.records)} records: "
                 f"{describe(model)}")

    # Count codes against uncapped ranks
    table = coverage.setdefault(name, {})
    for model in models:
        for record, snapshot in zip(model.records, model.snapshots):
            if snapshot is not None:
                key = (snapshot[1], uncapped_rank(arith.decode_record(record)))
                table[key] = table.get(key, 0) + 1


def fields_of(model):
    return [arith.decode_record(record) for record in model.records]


def entries(model, ue):
    return [(result, snapshot, fields) for result, snapshot, fields
            in zip(model.results, model.snapshots, fields_of(model)) if fields["ue"] == ue]


# Checks of the patched model

# With every code at 0 the patched model must give the release 1.1 records
def check_release_cases():
    def compare(name, segments, checks=None, passes=None):
        for index, items in enumerate(segments):
            count = passes[index] if passes else 1
            records = psu_model.run(items * count)
            path = os.path.join(RELEASE_CASES, name, f"expected_{index}.hex")
            with open(path) as handle:
                committed = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
            expect([beat for record in records for beat in record] == committed,
                   f"the patched model changes {path}")
            progress(f"  release 1.1 case {name} segment {index}: {len(records)} records unchanged")

    release.write_case = compare
    for case in (release.workload, release.ordering, release.malformed, release.backpressure, release.edges,
                 release.reset, release.tap, release.mbist, release.mbist_traffic):
        case()


def check_cap_rule():
    sigma2 = 3000
    for seed, channels in ((1300, random_channels(1300)), (1301, low_rank(1301, 3)), (1302, low_rank(1302, 2))):
        result = arith.sounding(channels, None, True, sigma2)
        for code in CODES:
            rank, mask, capacity = arith.select(result["groups"], sigma2, code)
            expect(capacity == result["capacity"], f"seed {seed} code {code}: capacities follow the cap")
            expect(rank == best_rank(capacity, arith.rank_limit(code)), f"seed {seed} code {code}: rank {rank}")
            expect(bin(mask).count("1") == rank, f"seed {seed} code {code}: mask {mask:04b} for rank {rank}")
        progress(f"  cap rule seed {seed}: C {result['capacity']}, ranks "
                 f"{[arith.select(result['groups'], sigma2, code)[0] for code in CODES]} for codes 0 to 3")

    # Every configuration writes the code, bits 255:35 are ignored and reset clears it
    channels = random_channels(1303)
    plain = psu_model.run([psu_model.configuration_packet(3, sigma2, rank_cap=2), sounding(3, channels)])
    filled = psu_model.run([configuration(3, sigma2, 2), sounding(3, channels)])
    expect(plain == filled, "bits 255:35 of a configuration change the record")
    model = SnapshotModel()
    model.run([configuration(3, sigma2, 2), configuration(3, sigma2), sounding(3, channels),
               configuration(4, sigma2, 3), psu_model.RESET, sounding(4, channels)])
    expect([snapshot[1] for snapshot in model.snapshots] == [0, 0], "codes written and reset")
    progress("  configuration fields and reset of the code")


# Sustained workload

# The release 1.1 workload with a random code on each UE. A configuration
# after each sounding changes its UE's code and variance while the sounding
# waits, and the next pass sets them back before the UE's next sounding.
def workload():
    ues = [0, 1, 2, 4, 8, 16, 31, 30, 29, 27, 23, 15]
    channels = [vectors.random_channels(100 + n, 1.0 if n % 3 == 2 else 0.5) for n in range(len(ues))]
    noise = [noise_for(channels[n], 200 + n) for n in range(len(ues))]
    rng = random.Random(1200)
    codes = rng.sample(list(CODES) * 3, len(ues))
    late = [rng.choice([code for code in CODES if code != codes[n]]) for n in range(len(ues))]

    items = [configuration(ue, noise[n], codes[n]) for n, ue in enumerate(ues)]
    for n, ue in enumerate(ues):
        items.append(sounding(ue, channels[n]))
        items.append(configuration(ue, noise[n] * 2, late[n]))

    def checks(models):
        model = models[0]
        fields = fields_of(model)
        expect(len(fields) == 2 * len(ues), "workload gives a record for each sounding of both passes")
        expect([f["identity"] for f in fields] == [True] * len(ues) + [False] * len(ues), "workload identity flags")
        expect([f["ue"] for f in fields] == ues * 2, "workload record order")
        expect([s[1] for s in model.snapshots] == codes * 2, "workload codes")
        leaks = sum(code_matters(result, snapshot, late[n % len(ues)])
                    for n, (result, snapshot) in enumerate(zip(model.results, model.snapshots)))
        expect(leaks >= len(ues), f"only {leaks} of the late codes would change their sounding's record")
        progress(f"  workload: late codes would change {leaks} of {len(fields)} records")

    write_case("workload", [items], checks, passes=[2])


# Configuration order on one UE sounded back to back

# Each configuration after the first is accepted while the sounding before
# it waits, and its code would change that sounding's rank. The third also
# resets the basis. Three more UEs follow, with an uncapped rank of 4, 3 and
# 2, each sounded four times under the four codes in a random order, every
# configuration again behind the UE's previous sounding.
def ordering():
    ue = 5
    first = low_rank(300, 2)
    second = low_rank(301, 2)
    third = low_rank(302, 3)
    fourth = random_channels(303)
    codes = [0, 1, 2, 3]
    items = [
        configuration(ue, noise_for(first, 310), codes[0]),
        sounding(ue, first),
        configuration(ue, noise_for(second, 311), codes[1]),
        sounding(ue, second),
        configuration(ue, noise_for(third, 312), codes[2], basis_reset=True),
        sounding(ue, third),
        configuration(ue, 0, codes[3]),
        sounding(ue, fourth),
    ]

    rng = random.Random(1210)
    runs = [(13, 4, random_channels(320)), (14, 3, low_rank(321, 3)), (15, 2, low_rank(322, 2))]
    orders = {}
    for other, rank, channels in runs:
        sigma2 = noise_for_rank(channels, rank, len(CODES))
        orders[other] = rng.sample(list(CODES), len(CODES))
        for code in orders[other]:
            items += [configuration(other, sigma2, code), sounding(other, channels)]

    def checks(models):
        model = models[0]
        fields = fields_of(model)
        expect([f["identity"] for f in fields[:4]] == [True, False, True, False], "ordering identity flags")
        expect([uncapped_rank(f) for f in fields[:4]] == [2, 2, 3, 4], "ordering uncapped ranks")
        expect([f["rank"] for f in fields[:4]] == [2, 1, 2, 3], "ordering ranks under the caps")
        for n in range(3):
            expect(code_matters(model.results[n], model.snapshots[n], codes[n + 1]),
                   f"the code after ordering sounding {n} would change its record")

        # Every code on every uncapped rank
        changes = 0
        for other, rank, _ in runs:
            found = entries(model, other)
            expect([uncapped_rank(f) for _, _, f in found] == [rank] * len(CODES), f"UE {other} uncapped ranks")
            expect([snapshot[1] for _, snapshot, _ in found] == orders[other], f"UE {other} codes")
            expect([f["rank"] for _, _, f in found] == [min(rank, arith.rank_limit(code)) for code in orders[other]],
                   f"UE {other} ranks under the caps")
            for (result, snapshot, _), code in zip(found, orders[other][1:]):
                changes += code_matters(result, snapshot, code)
        progress(f"  ordering: {changes} of 9 later codes would change the sounding before them")

    write_case("ordering", [items], checks)


# Malformed packets between good soundings

# Malformed soundings of UEs with other codes follow each complete sounding
# of UE 1 while it waits, one of them UE 1's own after a new code.
def malformed():
    channels = random_channels(400)
    later = random_channels(401)
    items = [
        sounding(1, channels),
        configuration(2, 5, 1),
        sounding(2, random_channels(402), length=500),
        configuration(3, 5, 2),
        sounding(3, random_channels(403), length=1),
        configuration(4, 5, 3),
        sounding(4, random_channels(404), length=1061),
        long_configuration(1, noise_for(later, 410), 2, [(7, 1), (0x20, 3)]),
        sounding(1, later),
        configuration(1, noise_for(later, 412), 1),
        sounding(1, random_channels(407), length=300),
        configuration(6, 5, 3),
        sounding(6, random_channels(405), length=1023),
        sounding(7, random_channels(406), length=2),
        configuration(1, noise_for(channels, 411), 1),
    ]

    # The second pass sounds UE 1 again with malformed packets in between
    def checks(models):
        model = models[0]
        fields = fields_of(model)
        errors = [False, True, True, True, False, True, True, True]
        expect([f["error"] for f in fields] == errors * 2, "malformed error flags")
        expect(not fields[4]["identity"], "dropped configuration beats take no basis reset")
        expect(not fields[8]["identity"], "malformed soundings leave the valid flag alone")
        for f in fields:
            if f["error"]:
                expect(arith.record_beats(f["ue"], error=True) == (f["ue"] | 1 << 16, 0, 0), "error records")
        good = [(result, snapshot) for result, snapshot in zip(model.results, model.snapshots) if snapshot]
        expect([snapshot[1] for _, snapshot in good] == [0, 2, 1, 2], "malformed codes on UE 1")
        for result, snapshot in good:
            for code in (1, 3) if snapshot[1] == 2 else (2, 3):
                expect(code_matters(result, snapshot, code), f"code {code} would change UE 1's record")

    write_case("malformed", [items], checks, passes=[2])


# Long result back-pressure and channel gaps, with configurations that
# arrive while a sounding of their UE waits
def backpressure():
    first = low_rank(500, 1)
    items = [
        configuration(10, noise_for(first, 510)),
        sounding(10, first),
        configuration(11, RESET_SIGMA2, 2),
        sounding(11, random_channels(501)),
        sounding(12, random_channels(502), length=40),
        sounding(10, low_rank(503, 1)),
        configuration(10, noise_for(first, 511) * 4, 1, basis_reset=True),
        sounding(12, low_rank(505, 3)),
        configuration(12, RESET_SIGMA2, 1),
        sounding(11, random_channels(504), length=1),
        sounding(10, low_rank(506, 2)),
    ]

    def checks(models):
        model = models[0]
        fields = fields_of(model)
        expect([f["identity"] for f in fields] == [True, True, False, False, True, False, True],
               "backpressure identity flags")
        expect(fields[1]["rank"] == 2 and uncapped_rank(fields[1]) == 4, "UE 11 capped at rank 2")
        expect(fields[4]["rank"] == 4 and code_matters(model.results[4], model.snapshots[4], 1),
               "the code that UE 12 takes while waiting would change its record")

    write_case("backpressure", [items], checks)


# Arithmetic edges

# The release 1.1 edges with codes that keep their ranks, a full-scale
# channel capped at rank 2, and two exact capacity ties at the cap: C[2]
# equal to C[3] under code 3 and C[1] equal to C[2] under code 2, each with
# a higher uncapped rank. Their configurations also reset the basis, so the
# second pass repeats them.
def edges():
    silent = [[[(0, 0)] * arith.PORTS for _ in range(arith.BEAMS)] for _ in range(arith.GROUPS)]
    weak = vectors.random_channels(900, 0.0005)
    items = [
        configuration(20, RESET_SIGMA2, 3),
        sounding(20, silent),
        sounding(21, weak),
        configuration(22, RESET_SIGMA2, 2),
        sounding(22, vectors.random_channels(901, 1.0)),
    ]
    channels, sigma2 = release.rank3_tie(5101)
    items += [
        configuration(19, sigma2, 3),
        sounding(19, channels),
        configuration(21, 1),
        sounding(21, low_rank(902, 1)),
    ]
    for n, seed in enumerate([5001, 5003, 5004]):
        channels, sigma2 = release.near_tie(seed)
        items += [configuration(24 + n, sigma2, 1), sounding(24 + n, channels)]
    equal = release.equal_eigenvalues(903)
    items += [configuration(28, round(vectors.gram_trace(equal) / 20), 2), sounding(28, equal)]
    for ue, lower, seed in ((17, 2, 5201), (18, 1, 5202)):
        channels, sigma2 = capacity_tie(seed, lower)
        items += [configuration(ue, sigma2, lower + 1, basis_reset=True), sounding(ue, channels)]

    def checks(models):
        model = models[0]
        fields = fields_of(model)
        expect(len(fields) == 22, "edges gives 11 records a pass")
        expect(fields[0]["rank"] == 1 and fields[0]["capacity"] == [0] * 4, "a silent channel ties every rank at zero")
        expect(fields[2]["rank"] == 2 and uncapped_rank(fields[2]) == 4, "full scale capped at rank 2")
        expect(fields[3]["rank"] == 3 and fields[3]["mask"] == 0x7, "port 3 stays out of the rank-3 tie")
        expect([f["rank"] for f in fields[5:8]] == [1] * 3, "near ties choose rank 1")
        expect(fields[8]["rank"] == 2 and fields[8]["mask"] == 0x3, "silent ports stay out of the mask")
        for ue, lower in ((17, 2), (18, 1)):
            for result, snapshot, f in entries(model, ue):
                capacity = f["capacity"]
                expect(f["identity"] and capacity[lower - 1] == capacity[lower] and f["rank"] == lower
                       and uncapped_rank(f) > lower + 1, f"UE {ue} takes the lower rank of the tie at its cap")
                expect(code_matters(result, snapshot, 0), f"UE {ue} would take another rank without its cap")

    write_case("edges", [items], checks, passes=[2])


# Core reset in mid-traffic

# UE 1 has code 1 before the reset. After it, UE 1's first sounding must run
# uncapped, and a code written after that sounding caps the next one; the
# bench's further resets may land on either side of that configuration.
def reset():
    channels = low_rank(600, 2)
    before = [
        configuration(1, noise_for(channels, 610), 1),
        sounding(1, channels),
        sounding(2, random_channels(601)),
        sounding(1, random_channels(602)),
    ]
    after = [
        sounding(1, channels),
        configuration(1, RESET_SIGMA2, 1),
        sounding(1, channels),
    ]

    def checks(models):
        first = fields_of(models[0])[0]
        fresh, capped = fields_of(models[1])
        expect(fresh["identity"], "the sounding after reset uses the identity basis")
        expect(models[0].records[0][0] != models[1].records[0][0], "the reset noise variance changes the record")
        expect(first["identity"], "the first sounding before reset uses the identity basis")
        expect(models[1].snapshots[0][1] == 0 and code_matters(models[1].results[0], models[1].snapshots[0], 1),
               "a code kept through the reset would change the first record after it")
        expect(capped["rank"] == 1, "the code after the reset caps the next sounding")

    write_case("reset", [before, after], checks)


# TAP accesses and resets around the run bit

def tap():
    traffic = [
        configuration(3, RESET_SIGMA2, 2),
        sounding(3, random_channels(710)),
        sounding(4, random_channels(711), length=9),
    ]

    def checks(models):
        fields = fields_of(models[0])
        expect(fields[0]["rank"] == 2 and uncapped_rank(fields[0]) == 4, "UE 3 capped at rank 2")

    write_case("tap", [traffic, probe(7, 3)], checks)


# MBIST on an idle block and in mid-traffic

# UE 9 gets code 1 before the full run. After it, UE 9's first sounding
# must run uncapped, and the code written behind it caps the second pass.
def mbist():
    first = low_rank(720, 2)
    second = random_channels(721)
    before = probe(8, 2) + [configuration(9, RESET_SIGMA2, 1)]
    after = [
        sounding(9, first),
        configuration(9, noise_for(first, 722), 1),
        configuration(25, noise_for(second, 723), 3),
        sounding(25, second),
    ]

    def checks(models):
        model = models[2]
        fields = fields_of(model)
        expect(model.snapshots[0][1] == 0 and code_matters(model.results[0], model.snapshots[0], 1),
               "a code kept through MBIST would change the first record after it")
        expect([f["rank"] for f in fields] == [4, 3, 1, 3], "ranks after MBIST")

    write_case("mbist", [before, probe(9, 0), after], checks, passes=[1, 1, 2])


def mbist_traffic():
    channels = low_rank(800, 2)
    before = [
        configuration(8, noise_for(channels, 810), 1),
        sounding(8, channels),
        configuration(9, RESET_SIGMA2, 2),
        sounding(9, random_channels(801)),
        sounding(8, random_channels(802)),
        sounding(9, random_channels(803)),
    ]
    after = [sounding(8, channels)]

    def checks(models):
        expect(fields_of(models[1])[0]["identity"], "the sounding after MBIST uses the identity basis")
        expect(fields_of(models[0])[0]["rank"] == 1, "UE 8 capped at rank 1 before MBIST")
        expect(models[1].snapshots[0][1] == 0 and code_matters(models[1].results[0], models[1].snapshots[0], 1),
               "a code kept through MBIST would change the first record after it")

    write_case("mbist_traffic", [before, after], checks)


def main():
    check_source()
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
    chosen = args.cases or list(cases)
    for name in chosen:
        expect(name in cases, f"no case {name}")

    progress("model checks")
    check_cap_rule()
    check_release_cases()

    for name in chosen:
        progress(f"case {name}")
        cases[name]()

    # Report codes against uncapped ranks over the cases written
    progress("records by code and uncapped rank (1 to 4):")
    for name in chosen:
        table = coverage[name]
        rows = ", ".join(f"code {code}: " + " ".join(str(table.get((code, rank), 0)) for rank in range(1, 5))
                         for code in CODES)
        progress(f"  {name:14s} {rows}")

    total = 0
    for folder, _, files in os.walk(CASES):
        total += sum(os.path.getsize(os.path.join(folder, f)) for f in files if f.endswith(".hex"))
    progress(f"case files: {total / 1e6:.2f} MB")


if __name__ == "__main__":
    main()
