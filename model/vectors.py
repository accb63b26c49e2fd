# Daegu-PSU test vectors

import cmath
import math
import random

from model import psu_arith as arith
from model import psu_model

FULL_SCALE = 32767


# Stimulus and expected files

def stimulus_word(tdata, tuser, tlast):
    return int(bool(tlast)) << 264 | (tuser & 0xFF) << 256 | tdata & ((1 << 256) - 1)


def stream_beats(items):
    beats = []
    resets = []
    for item in items:
        if item == psu_model.RESET:
            resets.append(len(beats))
            continue
        kind, ue, packet = item
        tuser = psu_model.tuser_of(kind, ue)
        beats += [(tdata, tuser, tlast) for tdata, tlast in packet]
    return beats, resets


def write_stimulus(path, items):
    beats, resets = stream_beats(items)
    with open(path, "w") as stimulus:
        for tdata, tuser, tlast in beats:
            stimulus.write(f"{stimulus_word(tdata, tuser, tlast):067x}\n")
    return resets


def write_expected(path, records):
    with open(path, "w") as expected:
        for record in records:
            for beat in record:
                expected.write(f"{beat:016x}\n")


# Channel generators

def quantize(value, scale):
    return max(-FULL_SCALE, min(FULL_SCALE, round(value * scale)))


def random_channels(seed, scale=0.5):
    rng = random.Random(seed)
    peak = round(scale * FULL_SCALE)
    low = -FULL_SCALE - 1 if peak >= FULL_SCALE else -peak
    return [[[(rng.randint(low, peak), rng.randint(low, peak)) for _ in range(arith.PORTS)]
             for _ in range(arith.BEAMS)] for _ in range(arith.GROUPS)]


def unit_vector(values):
    norm = math.sqrt(sum(abs(v) ** 2 for v in values))
    return [v / norm for v in values]


def gaussian(rng):
    return complex(rng.gauss(0, 1), rng.gauss(0, 1)) / math.sqrt(2)


def low_rank_channels(seed, rank, scale=0.5, noise=0.01, spread_db=6.0):
    rng = random.Random(seed)
    terms = []
    for t in range(rank):
        power = 10 ** (-spread_db * t / 10)
        beams = [gaussian(rng) * math.sqrt(power) for _ in range(arith.BEAMS)]
        start = unit_vector([gaussian(rng) for _ in range(arith.PORTS)])
        end = unit_vector([gaussian(rng) for _ in range(arith.PORTS)])
        slopes = [rng.uniform(-0.2, 0.2) for _ in range(arith.PORTS)]
        terms.append((beams, start, end, slopes))

    # Blend each port vector from its start to its end over the groups
    samples = []
    for g in range(arith.GROUPS):
        weight = g / (arith.GROUPS - 1)
        group = [[noise * gaussian(rng) for _ in range(arith.PORTS)] for _ in range(arith.BEAMS)]
        for beams, start, end, slopes in terms:
            ports = unit_vector([(1 - weight) * start[p] + weight * end[p] for p in range(arith.PORTS)])
            ports = [ports[p] * cmath.exp(1j * slopes[p] * g) for p in range(arith.PORTS)]
            for b in range(arith.BEAMS):
                for p in range(arith.PORTS):
                    group[b][p] += beams[b] * ports[p]
        samples.append(group)

    peak = max(max(abs(s.real), abs(s.imag)) for group in samples for beam in group for s in beam)
    gain = scale * FULL_SCALE / peak
    return [[[(quantize(s.real, gain), quantize(s.imag, gain)) for s in beam] for beam in group] for group in samples]


# Each term is an eigenvalue in Gram units with one port vector, or one per group
def term_channels(terms, seed=0, noise=0.0):
    rng = random.Random(seed)
    weights = []
    for eigenvalue, ports in terms:
        beams = [gaussian(rng) for _ in range(arith.BEAMS)]
        gain = math.sqrt(eigenvalue / sum(abs(s) ** 2 for s in beams))
        per_group = ports if isinstance(ports[0], (list, tuple)) else [ports] * arith.GROUPS
        weights.append(([s * gain for s in beams], per_group))

    channels = []
    for g in range(arith.GROUPS):
        group = []
        for b in range(arith.BEAMS):
            beam = []
            for p in range(arith.PORTS):
                sample = sum(beams[b] * per_group[g][p] for beams, per_group in weights)
                sample += noise * gaussian(rng)
                beam.append((quantize(sample.real, 1), quantize(sample.imag, 1)))
            group.append(beam)
        channels.append(group)
    return channels


# Noise variance

def gram_trace(channels):
    total = sum(i * i + q * q for group in channels for beam in group for i, q in beam)
    return total / arith.GROUPS


def choose_noise_variance(channels, rng, low_db=-5.0, high_db=35.0):
    snr_db = rng.uniform(low_db, high_db)
    sigma2 = round(gram_trace(channels) / arith.PORTS / 10 ** (snr_db / 10))
    return max(1, min(0xFFFF_FFFF, sigma2))
