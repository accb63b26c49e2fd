# Daegu-PSU stream model

from model import psu_arith as arith

SOUNDING = 0
CONFIGURATION = 1
RESET = "reset"
RESET_NOISE_VARIANCE = 0x0001_0000


def configuration_beat(sigma2, basis_reset=False):
    return (sigma2 & 0xFFFF_FFFF) | int(basis_reset) << 32


def tuser_of(kind, ue):
    return (kind & 1) | (ue & 0x1F) << 1


def sounding_packet(ue, channels, length=arith.SOUNDING_BEATS, filler=0):
    beats = arith.sounding_beats(channels)[:length]
    beats += [filler] * (length - len(beats))
    return SOUNDING, ue, [(word, n == length - 1) for n, word in enumerate(beats)]


def configuration_packet(ue, sigma2, basis_reset=False, extra_beats=0):
    beats = [(configuration_beat(sigma2, basis_reset), extra_beats == 0)]
    beats += [(0, n == extra_beats - 1) for n in range(extra_beats)]
    return CONFIGURATION, ue, beats


# Records come out in the order of the soundings' last beats, whatever the
# lane count, gaps or stalls, so the model processes each sounding at its
# last beat and writes its anchors back at once.
class PsuModel:

    def __init__(self, aligned=True):
        self.aligned = aligned
        self.records = []
        self.results = []
        self.reset()

    # Records already produced stay in the list, so a testbench must let them
    # drain before it asserts rst_n
    def reset(self):
        self.noise_variance = [RESET_NOISE_VARIANCE] * arith.UES
        self.valid = [False] * arith.UES
        self.anchors = [None] * arith.UES
        self.state = "idle"
        self.kind = None
        self.ue = None
        self.beats = []

    # Packet parsing

    def accept_beat(self, tdata, tuser, tlast):
        if self.state == "idle":
            self.kind = tuser & 1
            self.ue = tuser >> 1 & 0x1F
            if self.kind == CONFIGURATION:
                self.configure(tdata)
                self.state = "idle" if tlast else "drop"
                return
            self.beats = []
            self.state = "sounding"

        if self.state == "drop":
            if tlast:
                self.state = "idle"
            return

        self.beats.append(tdata)
        last_index = len(self.beats) - 1
        if tlast:
            self.state = "idle"
            if last_index == arith.SOUNDING_BEATS - 1:
                self.complete()
            else:
                self.malformed()
        elif last_index == arith.SOUNDING_BEATS - 1:
            self.state = "drop"
            self.malformed()

    def configure(self, tdata):
        self.noise_variance[self.ue] = tdata & 0xFFFF_FFFF
        if tdata >> 32 & 1:
            self.valid[self.ue] = False

    # Sounding outcomes

    def malformed(self):
        self.records.append(arith.record_beats(self.ue, error=True))
        self.results.append(None)
        self.beats = []

    def complete(self):
        ue = self.ue
        sigma2 = self.noise_variance[ue]
        identity = not self.valid[ue]
        self.valid[ue] = True

        channels = arith.beats_channels(self.beats)
        self.beats = []
        result = arith.sounding(channels, self.anchors[ue], identity, sigma2, self.aligned)
        self.anchors[ue] = result["anchors"]
        self.results.append(result)
        self.records.append(arith.record_beats(ue, result["rank"], result["mask"], False, identity, result["capacity"]))

    # Whole streams

    def run(self, items):
        for item in items:
            if item == RESET:
                self.reset()
                continue
            kind, ue, beats = item
            tuser = tuser_of(kind, ue)
            for tdata, tlast in beats:
                self.accept_beat(tdata, tuser, tlast)
        return self.records


def run(items, aligned=True):
    return PsuModel(aligned).run(items)
