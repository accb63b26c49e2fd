#!/usr/bin/env python3
# Testbench case generator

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


# File writers

def write_segment(folder, index, items):
    model = psu_model.PsuModel()
    records = model.run(items)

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


def write_case(name, segments, checks=None):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    for stale in os.listdir(folder):
        if stale.endswith(".hex"):
            os.remove(os.path.join(folder, stale))
    all_records = []
    for index, items in enumerate(segments):
        beats, records = write_segment(folder, index, items)
        all_records.append(records)
        progress(f"  {name} segment {index}: {len(beats)} beats, {len(records)} records: {describe(records)}")
    if checks:
        checks(all_records)


def expect(condition, message):
    if not condition:
        raise SystemExit(f"case check failed: {message}")


def flags(records):
    return [arith.decode_record(record) for record in records]


# Sustained workload

def workload():
    ues = [0, 1, 2, 3]
    channels = [random_channels(100 + n) for n in range(8)]
    items = [configuration(ue, noise_for(channels[ue], 200 + ue)) for ue in ues]
    for n in range(8):
        items.append(sounding(ues[n % 4], channels[n]))

    def checks(records):
        fields = flags(records[0])
        expect(len(fields) == 8, "workload gives eight records")
        expect([f["identity"] for f in fields] == [True] * 4 + [False] * 4, "workload identity flags")

    write_case("workload", [items], checks)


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
    ]

    def checks(records):
        fields = flags(records[0])
        expect([f["error"] for f in fields] == [False, True, True, True, False, True], "malformed error flags")
        expect(not fields[4]["identity"], "dropped configuration beats take no basis reset")

    write_case("malformed", [items], checks)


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
def edges():
    silent = [[[(0, 0)] * arith.PORTS for _ in range(arith.BEAMS)] for _ in range(arith.GROUPS)]
    weak = vectors.random_channels(900, 0.0005)
    items = [
        sounding(20, silent),
        sounding(21, weak),
        sounding(22, vectors.random_channels(901, 1.0)),
        configuration(21, 1),
        sounding(21, low_rank(902, 1)),
    ]
    write_case("edges", [items])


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
    write_case("mbist", [probe(8), probe(9)])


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
