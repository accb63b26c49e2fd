#!/usr/bin/env python3
# Front-end testbench vectors

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..")))

from model import psu_arith as arith
from model import psu_model
from model import vectors

SEED = 7
UES = arith.UES
ANCHORS = arith.ANCHORS


# Stream semantics from the model, without the lane arithmetic
class FrontModel(psu_model.PsuModel):

    def __init__(self):
        self.contexts = []
        self.good = []
        super().__init__()

    def malformed(self):
        self.contexts.append((self.ue, 0, False, True))
        self.beats = []

    def complete(self):
        ue = self.ue
        sigma2 = arith.effective_noise(self.noise_variance[ue])
        identity = not self.valid[ue]
        self.valid[ue] = True
        self.contexts.append((ue, sigma2, identity, False))
        self.good.append((ue, identity, len(self.contexts) - 1, list(self.beats)))
        self.beats = []


# Stream lines
# Each line holds one beat and its controls: idle cycles before it, a stall of the record
# drain that starts with it, and a flag for a line that carries no beat.
def line_word(tdata=0, tuser=0, tlast=False, pause=0, no_beat=False, stall=0):
    word = tdata | (tuser & 0xFF) << 256 | int(tlast) << 264
    return word | (pause & 0xFFFF) << 272 | int(no_beat) << 288 | (stall & 0xFFFFFF) << 296


class Stream:

    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.items = []
        self.gaps = False
        self.stall = 0

    def packet(self, item):
        kind, ue, beats = item
        tuser = psu_model.tuser_of(kind, ue)
        for tdata, tlast in beats:
            pause = self.rng.choice([0] * 8 + [1, 3]) if self.gaps else 0
            self.lines.append(line_word(tdata, tuser, tlast, pause, stall=self.stall))
            self.stall = 0
        self.items.append(item)

    def sounding(self, ue, seed, length=1024, tlast_at=None):
        channels = vectors.random_channels(seed)
        beats = arith.sounding_beats(channels)
        beats += [self.rng.getrandbits(256) for _ in range(max(0, length - len(beats)))]
        beats = beats[:length]
        last = length - 1 if tlast_at is None else tlast_at
        self.packet((psu_model.SOUNDING, ue, [(word, n == last) for n, word in enumerate(beats)]))

    def configuration(self, ue, sigma2, basis_reset=False, extra_beats=0):
        self.packet(psu_model.configuration_packet(ue, sigma2, basis_reset, extra_beats))

    def pause(self, cycles):
        self.lines.append(line_word(pause=cycles, no_beat=True, stall=self.stall))
        self.stall = 0


# Write-back matrices
def random_unitary(rng):
    columns = []
    for _ in range(arith.PORTS):
        vector = [vectors.gaussian(rng) for _ in range(arith.PORTS)]
        for basis in columns:
            projection = sum(b.conjugate() * v for b, v in zip(basis, vector))
            vector = [v - projection * b for v, b in zip(vector, basis)]
        norm = math.sqrt(sum(abs(v) ** 2 for v in vector))
        phase = cmath.exp(1j * rng.uniform(-math.pi, math.pi))
        columns.append([v / norm * phase for v in vector])
    return [[(vectors.quantize(columns[k][p].real, 32767), vectors.quantize(columns[k][p].imag, 32767))
             for k in range(arith.PORTS)] for p in range(arith.PORTS)]


def write_back_set(rng, ordinal):
    matrices = [random_unitary(rng) for _ in range(ANCHORS)]

    # Give one column no overlap with its neighbour, so the unchanged path is taken
    if ordinal == 1:
        for p in range(arith.PORTS):
            matrices[5][p][2] = (0, 0)

    # Give one anchor full-scale entries of every sign
    if ordinal == 2:
        matrices[9] = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)] for _ in range(4)]
    return matrices


def identity_set():
    return [arith.identity_basis() for _ in range(ANCHORS)]


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "."
    os.makedirs(out, exist_ok=True)
    rng = random.Random(SEED)
    stream = Stream(rng)

    # Configuration ahead of any sounding
    print("front_vectors: building the stream", flush=True)
    stream.configuration(3, 0x1234)
    stream.configuration(5, 0)
    stream.configuration(7, 0x99, basis_reset=True)

    # Back to back at full rate, one UE twice in a row
    stream.sounding(3, 101)
    stream.sounding(3, 102)
    stream.sounding(5, 103)
    stream.sounding(3, 104)
    back_to_back = [1, 2, 3]

    # Malformed packets between good ones, with random idle cycles
    stream.gaps = True
    stream.configuration(3, 0x5678)
    stream.sounding(9, 105, length=100)
    stream.sounding(5, 106)
    stream.sounding(10, 107, length=1)
    stream.sounding(11, 108, length=1030)
    stream.configuration(12, 0x42, extra_beats=3)
    stream.sounding(3, 109)

    # Basis reset, and a UE that was never sounded
    stream.configuration(3, 0x777, basis_reset=True)
    stream.sounding(3, 110)
    stream.sounding(7, 111)
    stream.sounding(3, 112)
    stream.gaps = False

    # A long gap before the same UE again
    stream.pause(20000)
    stream.sounding(3, 113)

    # Hold the records so that pages and the queue fill
    # The hold starts with every record gone. Four soundings then fill the record slots, the
    # fifth waits with a page, two malformed ones queue behind it, and the sixth takes the
    # other page, so the packets after it meet a full queue.
    stream.pause(30000)
    stream.stall = 80000
    for ue, seed in ((20, 114), (21, 115), (22, 116), (23, 117), (24, 118)):
        stream.sounding(ue, seed)
    stream.sounding(25, 119, length=5)
    stream.sounding(26, 120, length=7, tlast_at=6)
    stream.sounding(27, 121)
    stream.configuration(28, 0x10)
    stream.sounding(28, 122)

    # Expected contexts and beats
    model = FrontModel()
    model.run(stream.items)
    print(f"front_vectors: {len(model.contexts)} soundings, {len(model.good)} complete", flush=True)

    # Write-backs and the anchors that each sounding must load
    written = [None] * UES
    write_backs = []
    loads = []
    for ordinal, (ue, identity, _, _) in enumerate(model.good):
        loads.append(identity_set() if identity else written[ue])
        matrices = write_back_set(rng, ordinal)
        write_backs.append(matrices)
        groups = [matrices[g // 4] for g in range(arith.GROUPS)]
        written[ue] = arith.write_back(groups, aligned=True)

    # Write the files
    with open(os.path.join(out, "stream.hex"), "w") as handle:
        for word in stream.lines:
            handle.write(f"{word:080x}\n")

    with open(os.path.join(out, "contexts.hex"), "w") as handle:
        for ue, sigma2, identity, error in model.contexts:
            handle.write(f"{int(error) << 38 | int(identity) << 37 | sigma2 << 5 | ue:010x}\n")

    with open(os.path.join(out, "good.hex"), "w") as handle:
        for ue, identity, context, _ in model.good:
            handle.write(f"{context << 8 | ue:04x}\n")

    with open(os.path.join(out, "beats.hex"), "w") as handle:
        for _, _, _, beats in model.good:
            for word in beats:
                handle.write(f"{word:064x}\n")

    with open(os.path.join(out, "write_back.hex"), "w") as handle:
        for matrices in write_backs:
            for matrix in matrices:
                handle.write(f"{arith.pack_matrix(matrix):0128x}\n")

    with open(os.path.join(out, "loads.hex"), "w") as handle:
        for matrices in loads:
            for matrix in matrices:
                handle.write(f"{arith.pack_matrix(matrix):0128x}\n")

    with open(os.path.join(out, "final.hex"), "w") as handle:
        for ue in range(UES):
            for a in range(ANCHORS):
                word = arith.pack_matrix(written[ue][a]) if written[ue] else 0
                handle.write(f"{word:0128x}\n")

    with open(os.path.join(out, "params.hex"), "w") as handle:
        handle.write(f"{len(stream.lines):x}\n{len(model.contexts):x}\n{len(model.good):x}\n")
        final_mask = sum(1 << ue for ue in range(UES) if written[ue])
        handle.write(f"{final_mask:x}\n{len(back_to_back):x}\n")
        for ordinal in back_to_back:
            handle.write(f"{ordinal:x}\n")
    print(f"front_vectors: {len(stream.lines)} stream lines written to {out}", flush=True)


if __name__ == "__main__":
    main()
