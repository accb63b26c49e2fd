# Reference model tests

import math
import os
import random
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..")))

from model import psu_arith as arith
from model import psu_model
from model import vectors

# A QR entry passes through at most seven rotations (the phase and Givens
# steps of columns 0 to 2 and the phase step of column 3). Each rotation
# truncates 16 shifts on each component, at most 16 LSB that the CORDIC gain
# raises to 27 LSB and the compensation scales back to 17 LSB, plus 0.5 LSB of
# rounding. The compensation constant is 1.8e-6 high, 7 LSB over seven
# rotations at the 2^19 full scale. That gives 7 * 17.5 + 7 = 130 LSB of Q17.
R_TOLERANCE = 130

# The same 130 LSB of Q17 on each U entry and 0.5 LSB of Q15 rounding give
# e = 1.01e-3 per entry, so each entry of Q^H Q - I is within 2 * 2 * e.
ORTHOGONALITY_TOLERANCE = 4 * (R_TOLERANCE / 2 ** 17 + 0.5 / 2 ** 15)

# T truncates the mantissa to 8 bits and rounds, so L(X) lies between
# 1024 * log2(X) - 1024 * log2(1 + 1/256) - 0.5 and 1024 * log2(X) + 0.5.
LOG_LOW = 1024 * math.log2(1 + 1 / 256) + 0.5
LOG_HIGH = 0.5


def progress(message):
    print(f"  {message}", flush=True)


def float_qr_diagonal(P):
    columns = [[complex(*P[i][k]) * 4 for i in range(arith.PORTS)] for k in range(arith.PORTS)]
    basis = []
    diagonal = []
    for column in columns:
        residual = list(column)
        for vector in basis:
            projection = sum(v.conjugate() * x for v, x in zip(vector, residual))
            residual = [x - projection * v for v, x in zip(vector, residual)]
        norm = math.sqrt(sum(abs(x) ** 2 for x in residual))
        diagonal.append(norm)
        basis.append([x / norm for x in residual] if norm else residual)
    return diagonal


def orthogonality_error(Q):
    worst = 0.0
    for k in range(arith.PORTS):
        for l in range(arith.PORTS):
            value = sum(complex(*Q[p][k]).conjugate() * complex(*Q[p][l]) for p in range(arith.PORTS)) / 2 ** 30
            worst = max(worst, abs(value - (1 if k == l else 0)))
    return worst


def float_eigenvalue(G):
    # Power iteration on the exact Gram matrix
    matrix = [[complex(*G[p][q]) for q in range(arith.PORTS)] for p in range(arith.PORTS)]
    vector = [1.0 + 0j] * arith.PORTS
    value = 0.0
    for _ in range(200):
        vector = [sum(matrix[p][q] * vector[q] for q in range(arith.PORTS)) for p in range(arith.PORTS)]
        value = math.sqrt(sum(abs(v) ** 2 for v in vector))
        vector = [v / value for v in vector]
    return value


def records_fields(records):
    return [arith.decode_record(record) for record in records]


# Normalization

def test_normalization_edges():
    full = [[(-32768, -32768)] * arith.PORTS for _ in range(arith.BEAMS)]
    Gn, sh = arith.normalize(arith.gram(full))
    assert sh == 22 and Gn[0][0] == (16384, 0)

    single = [[(1, 0), (0, 0), (0, 0), (0, 0)]] + [[(0, 0)] * arith.PORTS] * (arith.BEAMS - 1)
    Gn, sh = arith.normalize(arith.gram(single))
    assert sh == -14 and Gn[0][0] == (16384, 0)

    # Port 1 is -j times port 0 with D = 65535, so the stored part is -32768
    # and its conjugate is +32768
    samples = [(255, 22), (5, 1)] + [(0, 0)] * (arith.BEAMS - 2)
    h = [[(i, q), (q, -i), (0, 0), (0, 0)] for i, q in samples]
    Gn, sh = arith.normalize(arith.gram(h))
    assert sh == 1 and Gn[0][1] == (0, -32768) and Gn[1][0] == (0, 32768)
    P = arith.product(Gn, arith.identity_basis())
    assert P[1][0] == (0, (32768 * 32767 + (1 << 14)) >> 15)

    rng = random.Random(9)
    for _ in range(200):
        scale = rng.choice([1, 3, 100, 32767])
        h = [[(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(arith.PORTS)] for _ in range(arith.BEAMS)]
        Gn, sh = arith.normalize(arith.gram(h))
        diagonal = [Gn[p][p][0] for p in range(arith.PORTS)]
        assert max(diagonal) == 0 or 1 << 14 <= max(diagonal) < 1 << 15
        assert all(-32768 <= part <= 32767 for p in range(arith.PORTS) for q in range(p, arith.PORTS) for part in Gn[p][q])
    progress("shift range -14 to 22, diagonal in [2^14, 2^15), exact conjugate of -32768")


# QR

def test_qr_against_float():
    channels = [vectors.random_channels(seed, 0.7) for seed in (1, 2)]
    channels.append(vectors.low_rank_channels(3, 2, noise=0.05))
    previous = arith.sounding(channels[0], None, True, 1)["anchors"]
    worst_r = 0.0
    worst_orthogonality = 0.0
    for index, group_channels in enumerate(channels):
        for g in range(0, arith.GROUPS, 3):
            a, f = arith.anchor_position(g)
            identity = index == 0
            upper = previous[a + 1] if f else None
            Gn, sh = arith.normalize(arith.gram(group_channels[g]))
            B = arith.identity_basis() if identity else arith.interp(previous[a], upper, f)
            P = arith.product(Gn, B)
            r, Q = arith.qr(P)
            for k, expected in enumerate(float_qr_diagonal(P)):
                worst_r = max(worst_r, abs(r[k] - expected))
            worst_orthogonality = max(worst_orthogonality, orthogonality_error(Q))
    progress(f"worst R error {worst_r:.1f} LSB (limit {R_TOLERANCE}), worst Q^H Q - I {worst_orthogonality:.2e} (limit {ORTHOGONALITY_TOLERANCE:.2e})")
    assert worst_r <= R_TOLERANCE
    assert worst_orthogonality <= ORTHOGONALITY_TOLERANCE


# Capacity

def test_log2_fixed():
    rng = random.Random(5)
    values = [1, 2, 3, 255, 256, 257, 511, (1 << 56) + 12345] + [rng.randrange(1, 1 << 57) for _ in range(2000)]
    for X in values:
        difference = arith.log2_fixed(X) - 1024 * math.log2(X)
        assert -LOG_LOW <= difference <= LOG_HIGH, (X, difference)
    assert arith.T[0] == 0 and arith.T[128] == 599 and arith.T[255] == 1021
    progress(f"L within [-{LOG_LOW:.2f}, +{LOG_HIGH}] of 1024 log2 X over {len(values)} values")


def test_capacity_against_float():
    channels = vectors.low_rank_channels(11, 3, noise=0.02)
    sigma2 = vectors.choose_noise_variance(channels, random.Random(3))
    result = arith.sounding(channels, None, True, sigma2)
    for n in range(1, arith.PORTS + 1):
        expected = 0.0
        for sh, r, _ in result["groups"]:
            for value in sorted(r, reverse=True)[:n]:
                expected += 1024 * math.log2(1 + value * 2.0 ** (sh - 2) / (n * sigma2))
        limit = arith.GROUPS * n * (LOG_LOW + LOG_HIGH)
        error = result["capacity"][n - 1] - expected
        progress(f"C[{n}] = {result['capacity'][n - 1]}, float {expected:.0f}, error {error:.0f} (limit {limit:.0f})")
        assert abs(error) <= limit


# Rank and SRS choice

def subspace_record(terms, sigma2):
    channels = vectors.term_channels(terms, seed=4, noise=2.0)
    items = [psu_model.configuration_packet(9, sigma2), psu_model.sounding_packet(9, channels)]
    return records_fields(psu_model.run(items))[0]


def test_rank_choice():
    eigenvalue = 1 << 30
    sigma2 = eigenvalue // 100

    one = subspace_record([(eigenvalue, (0.6, 0.8, 0, 0))], sigma2)
    progress(f"rank-one channel: rank {one['rank']}, mask {one['mask']:04b}, C {one['capacity']}")
    assert one["rank"] == 1 and one["mask"] == 0b0010

    two = subspace_record([(eigenvalue, (1, 0, 0, 0)), (eigenvalue, (0, 0, 1, 0))], sigma2)
    progress(f"rank-two channel: rank {two['rank']}, mask {two['mask']:04b}, C {two['capacity']}")
    assert two["rank"] == 2 and two["mask"] == 0b0101


# Phase alignment

def test_phase_alignment():
    anchor = 3
    middle = 4 * anchor + 2
    step = math.asin(0.1)
    ports = []
    for g in range(arith.GROUPS):
        angle = step * (middle - g) / 2
        ports.append((math.sin(angle), math.cos(angle), 0, 0))
    eigenvalue = 1 << 30
    channels = vectors.term_channels([(eigenvalue, ports)], seed=8)
    expected = float_eigenvalue(arith.gram(channels[middle]))

    model = psu_model.PsuModel()
    model.run([psu_model.sounding_packet(2, channels)] * 2)
    first, second = model.results

    # Misaligned anchors from the first sounding's raw QR output
    raw = arith.write_back([Q for _, _, Q in first["groups"]], aligned=False)
    h = channels[middle]
    sh, r, _ = arith.lane_group(h, raw[anchor], raw[anchor + 1], 2, False)
    cancelled = r[0] * 2.0 ** (sh - 2) / expected
    progress(f"without alignment R[0][0] at group {middle} is {cancelled:.3f} of the eigenvalue")
    assert cancelled < 0.05

    sh, r, _ = second["groups"][middle]
    kept = r[0] * 2.0 ** (sh - 2) / expected
    progress(f"with alignment R[0][0] at group {middle} is {kept:.3f} of the eigenvalue")
    assert abs(kept - 1) < 0.02


# Malformed soundings

def test_malformed_sounding():
    channels = vectors.random_channels(21, 0.3)
    good = psu_model.sounding_packet(6, channels)
    early = psu_model.sounding_packet(6, channels, length=500)
    late = psu_model.sounding_packet(6, channels, length=1100, filler=psu_model.configuration_beat(7, True))
    lone = psu_model.sounding_packet(6, channels, length=1)
    model = psu_model.PsuModel()
    records = model.run([early, late, lone, good])
    fields = records_fields(records)
    progress(f"records {[(f['ue'], f['error'], f['identity'], f['rank']) for f in fields]}")

    assert len(records) == 4
    for record in records[:3]:
        assert record == (6 | 1 << 16, 0, 0)

    # No snapshot was taken, so the good sounding still starts from the identity
    reference = psu_model.run([good])
    assert records[3] == reference[0]
    assert fields[3]["identity"] and not fields[3]["error"]

    # A sounding that ends without TLAST gives its record at beat 1023
    partial = psu_model.PsuModel()
    partial.run([(psu_model.SOUNDING, 6, [(word, False) for word, _ in late[2][:1024]])])
    assert partial.records == [(6 | 1 << 16, 0, 0)] and partial.state == "drop"


# Configuration order

def test_configuration_order():
    channels = vectors.low_rank_channels(31, 2, noise=0.02)
    sound = psu_model.sounding_packet(5, channels)
    sigma2 = 1 << 24
    first = arith.sounding(channels, None, True, psu_model.RESET_NOISE_VARIANCE)
    second = arith.sounding(channels, first["anchors"], False, sigma2)
    fresh = arith.sounding(channels, None, True, sigma2)
    following = arith.sounding(channels, fresh["anchors"], False, sigma2)

    items = [
        sound,
        psu_model.configuration_packet(5, sigma2),
        psu_model.configuration_packet(4, 1, True),
        sound,
        psu_model.configuration_packet(5, sigma2, True, extra_beats=2),
        sound,
        sound,
    ]
    fields = records_fields(psu_model.run(items))
    progress(f"identity flags {[f['identity'] for f in fields]}, ranks {[f['rank'] for f in fields]}")
    assert fields[0]["identity"] and fields[0]["capacity"] == first["capacity"]
    assert not fields[1]["identity"] and fields[1]["capacity"] == second["capacity"]

    # A basis reset after a sounding's last beat leaves that sounding alone
    assert not fields[1]["identity"]
    assert fields[2]["identity"] and fields[2]["capacity"] == fresh["capacity"]
    assert not fields[3]["identity"] and fields[3]["capacity"] == following["capacity"]

    # Extra configuration beats are dropped
    extra = psu_model.configuration_packet(5, sigma2, False, extra_beats=1)
    extra[2][1] = (psu_model.configuration_beat(3, True), True)
    fields = records_fields(psu_model.run([sound, extra, sound]))
    assert not fields[1]["identity"] and fields[1]["capacity"] == second["capacity"]

    # A zero noise variance reads as one
    zero = psu_model.run([psu_model.configuration_packet(5, 0), sound])
    one = psu_model.run([psu_model.configuration_packet(5, 1), sound])
    assert zero == one

    # Reset restores the noise variance and clears the basis
    fields = records_fields(psu_model.run([psu_model.configuration_packet(5, sigma2), sound, psu_model.RESET, sound]))
    assert fields[1]["identity"] and fields[1]["capacity"] == first["capacity"]


# Bus words

def test_word_layout():
    matrix = [[(p * 4 + k, -(p * 4 + k) - 1) for k in range(arith.PORTS)] for p in range(arith.PORTS)]
    word = arith.pack_matrix(matrix)
    assert word >> (128 * 1 + 32 * 2) & 0xFFFF == 9
    assert word >> (128 * 1 + 32 * 2 + 16) & 0xFFFF == 0x10000 - 10
    assert arith.unpack_matrix(word) == matrix

    channels = vectors.random_channels(41, 1.0)
    beats = arith.sounding_beats(channels)
    assert arith.beats_channels(beats) == channels
    assert beats[33] >> 128 & 0xFFFF_FFFF == arith.pack_sample(channels[3][1][0])
    assert arith.ctb_location(13, 7) == (5, 39)

    line = f"{vectors.stimulus_word(beats[0], 0xA5, 1):067x}"
    assert len(line) == 67 and line[:3] == "1a5"
    assert arith.record_beats(31, 4, 0b1011, False, True, (1, 2, 3, 4)) == (0x2B41F, 2 << 32 | 1, 4 << 32 | 3)
    progress("matrix, beat, buffer, stimulus and record layouts match")


TESTS = [
    test_word_layout,
    test_log2_fixed,
    test_normalization_edges,
    test_qr_against_float,
    test_capacity_against_float,
    test_rank_choice,
    test_phase_alignment,
    test_malformed_sounding,
    test_configuration_order,
]


def main():
    failed = 0
    for test in TESTS:
        print(f"{test.__name__}", flush=True)
        try:
            test()
        except Exception as fault:
            failed += 1
            print(f"  FAIL {type(fault).__name__}: {fault}", flush=True)
        else:
            print("  pass", flush=True)
    print(f"{len(TESTS) - failed} of {len(TESTS)} model tests passed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
