# Daegu-PSU lane and selector arithmetic

import math

BEAMS = 32
PORTS = 4
GROUPS = 64
ANCHORS = 16
UES = 32
SOUNDING_BEATS = 1024

ACCUMULATOR_BITS = 40
QR_WORD_BITS = 22
CORDIC_STEPS = 16
CORDIC_SCALE = 39797
R_MAXIMUM = (1 << 20) - 1
ENERGY_BITS = 48
ONE_Q15 = 32767
ONE_Q17 = 1 << 17


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def msb(value):
    return value.bit_length() - 1


def check_word(value):
    # Raise rather than wrap, because the column norms keep every word well inside 22 bits
    if not -(1 << (QR_WORD_BITS - 1)) <= value < (1 << (QR_WORD_BITS - 1)):
        raise ArithmeticError(f"QR word {value} exceeds {QR_WORD_BITS} bits")
    return value


def conjugate(entry):
    return (entry[0], -entry[1])


# Gram matrix

def gram(h):
    G = [[(0, 0)] * PORTS for _ in range(PORTS)]
    for p in range(PORTS):
        for q in range(p, PORTS):
            real = 0
            imaginary = 0
            for beam in h:
                ip, qp = beam[p]
                iq, qq = beam[q]
                real += ip * iq + qp * qq
                imaginary += ip * qq - qp * iq
            G[p][q] = (signed(real, ACCUMULATOR_BITS), signed(imaginary, ACCUMULATOR_BITS))
            G[q][p] = conjugate(G[p][q])
    return G


# Normalization

def normalize(G):
    D = max(G[p][p][0] for p in range(PORTS))
    sh = msb(D) - 14 if D > 0 else 0

    def shift(value):
        return value >> sh if sh >= 0 else value << -sh

    # Mirror the shifted upper triangle as an exact conjugate, which can reach +32768
    # in an imaginary part
    Gn = [[(0, 0)] * PORTS for _ in range(PORTS)]
    for p in range(PORTS):
        for q in range(p, PORTS):
            Gn[p][q] = (shift(G[p][q][0]), shift(G[p][q][1]))
            Gn[q][p] = conjugate(Gn[p][q])
    return Gn, sh


# Basis and interpolation

def identity_basis():
    return [[(ONE_Q15, 0) if p == k else (0, 0) for k in range(PORTS)] for p in range(PORTS)]


def anchor_position(g):
    if g >= 4 * (ANCHORS - 1):
        return ANCHORS - 1, 0
    return g // 4, g % 4


def interp(A_lo, A_hi, f):
    if f == 0:
        A_hi = A_lo
    B = [[None] * PORTS for _ in range(PORTS)]
    for p in range(PORTS):
        for k in range(PORTS):
            low = A_lo[p][k]
            high = A_hi[p][k]
            B[p][k] = tuple(((4 - f) * low[part] + f * high[part] + 2) >> 2 for part in (0, 1))
    return B


def group_basis(anchors, g, identity):
    if identity:
        return identity_basis()
    a, f = anchor_position(g)
    return interp(anchors[a], anchors[a + 1] if f else None, f)


# Product

def product(Gn, B):
    P = [[None] * PORTS for _ in range(PORTS)]
    for i in range(PORTS):
        for k in range(PORTS):
            real = 0
            imaginary = 0
            for j in range(PORTS):
                gr, gi = Gn[i][j]
                br, bi = B[j][k]
                real += gr * br - gi * bi
                imaginary += gr * bi + gi * br
            P[i][k] = (saturate((real + (1 << 14)) >> 15, 18), saturate((imaginary + (1 << 14)) >> 15, 18))
    return P


# CORDIC

def vectoring(x, y):
    flip = x < 0
    if flip:
        x, y = -x, -y
    directions = []
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y = check_word(x + (y >> i)), check_word(y - (x >> i))
            directions.append(1)
        else:
            x, y = check_word(x - (y >> i)), check_word(y + (x >> i))
            directions.append(0)
    return x, (flip, tuple(directions))


def replay(record, u, v):
    flip, directions = record
    if flip:
        u, v = -u, -v
    for i, direction in enumerate(directions):
        if direction:
            u, v = check_word(u + (v >> i)), check_word(v - (u >> i))
        else:
            u, v = check_word(u - (v >> i)), check_word(v + (u >> i))
    return u, v


def comp(v):
    return (v * CORDIC_SCALE + (1 << 15)) >> 16


def replay_compensated(record, u, v):
    u, v = replay(record, u, v)
    return comp(u), comp(v)


# QR by CORDIC

def round_q15(u):
    return saturate((u + 2) >> 2, 16)


def qr(P, trace=None):
    M = [[[P[i][c][0] << 2, P[i][c][1] << 2] for c in range(PORTS)] for i in range(PORTS)]
    U = [[[ONE_Q17 if i == c else 0, 0] for c in range(PORTS)] for i in range(PORTS)]

    for j in range(PORTS):

        # rotate rows j..3 so that column j is real
        for i in range(j, PORTS):
            magnitude, record = vectoring(M[i][j][0], M[i][j][1])
            M[i][j] = [comp(magnitude), 0]
            if trace is not None:
                trace.append(("phase", j, i, magnitude, record))
            for c in range(j + 1, PORTS):
                M[i][c] = list(replay_compensated(record, *M[i][c]))
            for c in range(PORTS):
                U[i][c] = list(replay_compensated(record, *U[i][c]))

        # zero column j below the pivot
        for i in range(j + 1, PORTS):
            magnitude, record = vectoring(M[j][j][0], M[i][j][0])
            M[j][j] = [comp(magnitude), 0]
            M[i][j] = [0, 0]
            if trace is not None:
                trace.append(("givens", j, i, magnitude, record))
            for rows in (M, U):
                first = j + 1 if rows is M else 0
                for c in range(first, PORTS):
                    for part in (0, 1):
                        rows[j][c][part], rows[i][c][part] = replay_compensated(record, rows[j][c][part], rows[i][c][part])

    r = [min(M[k][k][0], R_MAXIMUM) for k in range(PORTS)]

    # Round the conjugate itself, not the conjugate of a rounded value
    Q = [[(round_q15(U[k][p][0]), round_q15(-U[k][p][1])) for k in range(PORTS)] for p in range(PORTS)]
    return r, Q


# Write-back phase alignment

def align(V, Q):
    aligned = [list(row) for row in Q]
    for k in range(PORTS):
        real = sum(V[p][k][0] * Q[p][k][0] + V[p][k][1] * Q[p][k][1] for p in range(PORTS)) >> 15
        imaginary = sum(V[p][k][0] * Q[p][k][1] - V[p][k][1] * Q[p][k][0] for p in range(PORTS)) >> 15
        if real == 0 and imaginary == 0:
            continue
        _, record = vectoring(real, imaginary)
        for p in range(PORTS):
            u, v = replay_compensated(record, Q[p][k][0] << 2, Q[p][k][1] << 2)
            aligned[p][k] = (round_q15(u), round_q15(v))
    return aligned


def write_back(group_bases, aligned=True):
    anchors = []
    for a in range(ANCHORS):
        Q = group_bases[4 * a]
        if a >= 1 and aligned:
            Q = align(anchors[a - 1], Q)
        anchors.append(Q)
    return anchors


# Lane

def lane_trace(h, A_lo, A_hi, f, identity):
    G = gram(h)
    Gn, sh = normalize(G)
    B = identity_basis() if identity else interp(A_lo, A_hi, f)
    P = product(Gn, B)
    steps = []
    r, Q = qr(P, steps)
    return {"G": G, "Gn": Gn, "sh": sh, "B": B, "P": P, "steps": steps, "r": r, "Q": Q}


def lane_group(h, A_lo, A_hi, f, identity):
    result = lane_trace(h, A_lo, A_hi, f, identity)
    return result["sh"], result["r"], result["Q"]


# Logarithm

T = [round(1024 * math.log2(1 + m / 256)) for m in range(256)]


def log2_fixed(X):
    if X < 1:
        raise ValueError("log2_fixed takes X >= 1")
    e = msb(X)
    m = ((X << 8) >> e) & 0xFF
    return 1024 * e + T[m]


# Selection

def effective_noise(sigma2):
    return sigma2 if sigma2 else 1


def sorted_layers(r):
    return sorted(range(PORTS), key=lambda k: (-r[k], k))


def group_terms(sh, r, Q, sigma2):
    sigma2 = effective_noise(sigma2)
    order = sorted_layers(r)

    # capacity terms of ranks 1 to 4
    capacity = []
    for n in range(1, PORTS + 1):
        noise = n * sigma2 << 16
        capacity.append(sum(log2_fixed(noise + (r[order[i]] << (sh + 14))) for i in range(n)))

    # port energy per sorted layer
    energy = [[0] * PORTS for _ in range(PORTS)]
    for i, k in enumerate(order):
        for p in range(PORTS):
            q2 = (Q[p][k][0] ** 2 + Q[p][k][1] ** 2) >> 15
            energy[p][i] = (r[k] * q2 << (sh + 14)) >> 30
    return capacity, energy


def select(groups, sigma2):
    sigma2 = effective_noise(sigma2)
    capacity_sum = [0] * PORTS
    energy = [[0] * PORTS for _ in range(PORTS)]
    for sh, r, Q in groups:
        capacity, terms = group_terms(sh, r, Q, sigma2)
        for n in range(PORTS):
            capacity_sum[n] += capacity[n]
        for p in range(PORTS):
            for i in range(PORTS):
                energy[p][i] = (energy[p][i] + terms[p][i]) & ((1 << ENERGY_BITS) - 1)

    capacity = []
    for n in range(1, PORTS + 1):
        value = capacity_sum[n - 1] - len(groups) * n * log2_fixed(n * sigma2 << 16)
        assert 0 <= value < (1 << 24), value
        capacity.append(value)

    rank = 1
    for n in range(2, PORTS + 1):
        if capacity[n - 1] > capacity[rank - 1]:
            rank = n

    port_energy = [sum(energy[p][:rank]) for p in range(PORTS)]
    chosen = sorted(range(PORTS), key=lambda p: (-port_energy[p], p))[:rank]
    mask = sum(1 << p for p in chosen)
    return rank, mask, capacity


# Whole sounding

def sounding(channels, anchors, identity, sigma2, aligned=True):
    groups = []
    for g in range(GROUPS):
        B = group_basis(anchors, g, identity)
        Gn, sh = normalize(gram(channels[g]))
        r, Q = qr(product(Gn, B))
        groups.append((sh, r, Q))

    # The selector takes the lane's own Q, and only the write-back is aligned
    rank, mask, capacity = select(groups, sigma2)
    new_anchors = write_back([Q for _, _, Q in groups], aligned)
    return {"rank": rank, "mask": mask, "capacity": capacity, "groups": groups, "anchors": new_anchors}


# Result record

def record_beats(ue, rank=0, mask=0, error=False, identity=False, capacity=(0, 0, 0, 0)):
    first = ue & 0x1F | rank << 8 | mask << 12 | int(error) << 16 | int(identity) << 17
    second = capacity[0] | capacity[1] << 32
    third = capacity[2] | capacity[3] << 32
    return first, second, third


def decode_record(beats):
    first, second, third = beats
    return {
        "ue": first & 0x1F,
        "rank": first >> 8 & 0x7,
        "mask": first >> 12 & 0xF,
        "error": bool(first >> 16 & 1),
        "identity": bool(first >> 17 & 1),
        "capacity": [second & 0xFFFFFFFF, second >> 32, third & 0xFFFFFFFF, third >> 32],
    }


# Bus words

def pack_sample(entry):
    return (entry[0] & 0xFFFF) | (entry[1] & 0xFFFF) << 16


def unpack_sample(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_matrix(M):
    word = 0
    for k in range(PORTS):
        for p in range(PORTS):
            word |= pack_sample(M[p][k]) << (128 * k + 32 * p)
    return word


def unpack_matrix(word):
    return [[unpack_sample(word >> (128 * k + 32 * p)) for k in range(PORTS)] for p in range(PORTS)]


def pack_beat(samples):
    word = 0
    for s, entry in enumerate(samples):
        word |= pack_sample(entry) << (32 * s)
    return word


def unpack_beat(word):
    return [unpack_sample(word >> (32 * s)) for s in range(8)]


def beat_position(n):
    return n // 32, n % 32


def sounding_beats(channels):
    beats = []
    for n in range(SOUNDING_BEATS):
        b, k = beat_position(n)
        samples = list(channels[2 * k][b]) + list(channels[2 * k + 1][b])
        beats.append(pack_beat(samples))
    return beats


def beats_channels(beats):
    channels = [[None] * BEAMS for _ in range(GROUPS)]
    for n, word in enumerate(beats):
        b, k = beat_position(n)
        samples = unpack_beat(word)
        channels[2 * k][b] = samples[0:4]
        channels[2 * k + 1][b] = samples[4:8]
    return channels


def ctb_word(channels, g, b):
    return pack_beat(channels[g][b])


def ctb_location(g, b):
    return g % 8, (g // 8) * 32 + b
