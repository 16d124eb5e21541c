"""Bit-exact transaction-level model of the pair-transition unit."""

from dataclasses import dataclass, field
from decimal import Decimal, ROUND_HALF_UP, localcontext

import numpy as np

import fp

CHANNELS = 128
BEATS_PER_TOKEN = 8
CHANNELS_PER_BEAT = 16
TILE_TOKENS = 32
PARTITIONS = 8
UNITS = 64
PARTITION_BEATS = 1664
LOAD_BEATS = PARTITIONS * PARTITION_BEATS

PASS_STATISTICS = 0
PASS_NORMALIZATION = 1
PASS_RESIDUAL = 2

ADDRESS_CTRL = 0x00
ADDRESS_STATUS = 0x04
ADDRESS_IN_SCALE = 0x08
ADDRESS_OUT_SCALE = 0x0C
ADDRESS_EPSILON = 0x10
ADDRESS_TILES = 0x14
ADDRESS_LAYER = 0x18

REGISTER_RESET = {
    ADDRESS_IN_SCALE: 0x3F800000,
    ADDRESS_OUT_SCALE: 0x3F800000,
    ADDRESS_EPSILON: 0x3727C5AC,
    ADDRESS_TILES: 1,
    ADDRESS_LAYER: 0,
}
REGISTER_MASK = {
    ADDRESS_IN_SCALE: 0xFFFFFFFF,
    ADDRESS_OUT_SCALE: 0xFFFFFFFF,
    ADDRESS_EPSILON: 0xFFFFFFFF,
    ADDRESS_TILES: 0xFFFF,
    ADDRESS_LAYER: 0x1FF,
}
REUSE = 1 << 8

STEPPINGS = ("A", "B")
STATUS_SATURATED = 1 << 5


# SiLU table

def silu_entry(g):
    """round(16 silu(g/16)), ties away from zero; no entry but g = 0 lies near a tie."""
    with localcontext() as context:
        context.prec = 50
        value = Decimal(g) / (1 + (-Decimal(g) / 16).exp())
        magnitude = int(abs(value).quantize(Decimal(1), rounding=ROUND_HALF_UP))
    return -magnitude if value < 0 else magnitude


SILU = {g: silu_entry(g) for g in range(-128, 128)}


# statistics and normalization

@dataclass
class TokenStatistics:
    total: int
    total_squares: int
    mean: int
    mean_square: int
    variance: int
    d: int
    r: int
    f: int
    y: list


def normalize(channels, in_scale, epsilon, values=None):
    """Statistics of one token of 128 BF16 channels, and the INT8 normalization of `values` (by default the same
    channels) with them."""
    x = [fp.from_bf16(fp.entry_bf16(bits)) for bits in channels]
    partial_sums = []
    partial_squares = []
    for lane in range(4):
        s = x[lane]
        q = fp.mul(x[lane], x[lane])
        for c in range(lane + 4, CHANNELS, 4):
            s = fp.add(s, x[c])
            q = fp.add(q, fp.mul(x[c], x[c]))
        partial_sums.append(s)
        partial_squares.append(q)
    total = fp.add(fp.add(partial_sums[0], partial_sums[1]), fp.add(partial_sums[2], partial_sums[3]))
    total_squares = fp.add(fp.add(partial_squares[0], partial_squares[1]),
                           fp.add(partial_squares[2], partial_squares[3]))
    scale = 0x3C000000
    mean = fp.mul(total, scale)
    mean_square = fp.mul(total_squares, scale)
    variance = fp.add(mean_square, fp.neg(fp.mul(mean, mean)))
    if variance >> 31:
        variance = 0
    d = fp.add(variance, fp.entry_fp32(epsilon))
    r = fp.rsqrt(d)
    f = fp.mul(r, fp.entry_fp32(in_scale))
    minus_mean = fp.neg(mean)
    if values is not None:
        x = [fp.from_bf16(fp.entry_bf16(bits)) for bits in values]
    y = [fp.int8(fp.mul(fp.add(value, minus_mean), f)) for value in x]
    return TokenStatistics(total, total_squares, mean, mean_square, variance, d, r, f, y)


# partition arithmetic

@dataclass
class Weights:
    gate: np.ndarray        # [partition, unit, channel]
    value: np.ndarray       # [partition, unit, channel]
    down: np.ndarray        # [partition, output channel, unit]
    gate_scale: np.ndarray  # [partition, unit], and the same for the other P fields
    gate_bias: np.ndarray
    value_scale: np.ndarray
    value_bias: np.ndarray
    multiplier: np.ndarray
    spare: np.ndarray = None  # P word bits 255 to 112 as Python ints, carried but not used


def requantize(product, stepping="A"):
    """Round a 40-bit product at bit 16 and clamp to INT8, half up (A stepping) or half to even (B stepping)."""
    round_bit = (product >> 16) & 1
    if stepping == "B":
        sticky = int(product & 0xFFFF != 0)
        round_bit &= sticky | ((product >> 17) & 1)
    return fp.sat((product >> 17) + round_bit, 8)


@dataclass
class UpResult:
    gate_sum: list
    value_sum: list
    g: list
    v: list
    hidden: list
    products: list


def up_phase(weights, partition, y, stepping="A"):
    tokens = np.array(y, dtype=np.int64)
    gate_sums = (weights.gate[partition].astype(np.int64) @ tokens).tolist()
    value_sums = (weights.value[partition].astype(np.int64) @ tokens).tolist()
    result = UpResult(gate_sums, value_sums, [], [], [], [])
    for j in range(UNITS):
        gate_scale = int(weights.gate_scale[partition, j])
        gate_bias = int(weights.gate_bias[partition, j])
        value_scale = int(weights.value_scale[partition, j])
        value_bias = int(weights.value_bias[partition, j])
        g = fp.sat((gate_sums[j] * gate_scale + gate_bias + (1 << 15)) >> 16, 8)
        v = fp.sat((value_sums[j] * value_scale + value_bias + (1 << 15)) >> 16, 16)
        product = SILU[g] * v * int(weights.multiplier[partition, j])
        result.g.append(g)
        result.v.append(v)
        result.products.append(product)
        result.hidden.append(requantize(product, stepping))
    return result


def down_phase(weights, partition, hidden):
    return (weights.down[partition].astype(np.int64) @ np.array(hidden, dtype=np.int64)).tolist()


def output_channel(z, residual, out_scale):
    """Return the BF16 output and whether it saturated."""
    scaled = fp.mul(fp.from_int(z), fp.entry_fp32(out_scale))
    return fp.bf16_round(fp.add(scaled, fp.from_bf16(fp.entry_bf16(residual))))


def saturated_channels(z, residual, out_scale):
    """Output channels of one token whose BF16 result saturated."""
    return [o for o in range(CHANNELS) if output_channel(z[o], residual[o], out_scale)[1]]


# weight stream

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack_bytes(values):
    word = 0
    for i, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * i)
    return word


def unpack_bytes(word, count=16):
    return [signed(word >> (8 * i), 8) for i in range(count)]


def parameter_word(weights, partition, unit):
    word = int(weights.gate_scale[partition, unit]) & 0xFFFF
    word |= (int(weights.gate_bias[partition, unit]) & 0xFFFFFFFF) << 16
    word |= (int(weights.value_scale[partition, unit]) & 0xFFFF) << 48
    word |= (int(weights.value_bias[partition, unit]) & 0xFFFFFFFF) << 64
    word |= (int(weights.multiplier[partition, unit]) & 0xFFFF) << 96
    if weights.spare is not None:
        word |= int(weights.spare[partition][unit]) << 112
    return word


def projection_beats(matrix):
    """G or V beats of one partition: 512 beats, rounds 0 to 3, each round 128 channels of 16 units."""
    return [pack_bytes(matrix[16 * r:16 * r + 16, c]) for r in range(4) for c in range(CHANNELS)]


def down_beats(matrix, offset):
    return [pack_bytes(matrix[32 * r + offset:32 * r + offset + 16, k]) for r in range(4) for k in range(UNITS)]


def encode_weights(weights):
    beats = []
    for p in range(PARTITIONS):
        beats += projection_beats(weights.gate[p])
        beats += projection_beats(weights.value[p])
        beats += down_beats(weights.down[p], 0)
        beats += down_beats(weights.down[p], 16)
        for u in range(UNITS):
            word = parameter_word(weights, p, u)
            beats += [word & ((1 << 128) - 1), word >> 128]
    return beats


def decode_weights(beats):
    gate = np.zeros((PARTITIONS, UNITS, CHANNELS), dtype=np.int64)
    value = np.zeros_like(gate)
    down = np.zeros((PARTITIONS, CHANNELS, UNITS), dtype=np.int64)
    params = np.zeros((5, PARTITIONS, UNITS), dtype=np.int64)
    spare = [[0] * UNITS for _ in range(PARTITIONS)]
    for p in range(PARTITIONS):
        base = p * PARTITION_BEATS
        for a in range(512):
            r, c = divmod(a, 128)
            gate[p, 16 * r:16 * r + 16, c] = unpack_bytes(beats[base + a])
            value[p, 16 * r:16 * r + 16, c] = unpack_bytes(beats[base + 512 + a])
        for a in range(256):
            r, k = divmod(a, 64)
            down[p, 32 * r:32 * r + 16, k] = unpack_bytes(beats[base + 1024 + a])
            down[p, 32 * r + 16:32 * r + 32, k] = unpack_bytes(beats[base + 1280 + a])
        for u in range(UNITS):
            word = beats[base + 1536 + 2 * u] | (beats[base + 1537 + 2 * u] << 128)
            params[:, p, u] = [signed(word, 16), signed(word >> 16, 32), signed(word >> 48, 16),
                               signed(word >> 64, 32), (word >> 96) & 0xFFFF]
            spare[p][u] = word >> 112
    return Weights(gate, value, down, *params, spare=spare)


# beats and tokens

def beat_channels(data):
    return [(data >> (16 * i)) & 0xFFFF for i in range(CHANNELS_PER_BEAT)]


def token_beats(channels):
    beats = []
    for b in range(BEATS_PER_TOKEN):
        data = 0
        for i in range(CHANNELS_PER_BEAT):
            data |= channels[16 * b + i] << (16 * i)
        beats.append(data)
    return beats


def slot_phases(slot, tiles):
    """Up token and down token of a slot, or None where the slot has no such phase."""
    up = slot if slot < TILE_TOKENS * tiles else None
    down = slot - TILE_TOKENS if slot >= TILE_TOKENS else None
    return up, down


def slot_passes(slot, tiles, residual_first):
    """Pass of each input beat group of a slot, in the order sent."""
    up, down = slot_phases(slot, tiles)
    passes = []
    if down is not None and residual_first:
        passes.append(PASS_RESIDUAL)
    if up is not None:
        passes += [PASS_STATISTICS, PASS_NORMALIZATION]
    if down is not None and not residual_first:
        passes.append(PASS_RESIDUAL)
    return passes


def input_stream(tokens, tiles, residual_first):
    """Input beats (data, pass, last) of a layer; tokens[t] gives the channels of token t in all passes.

    residual_first is a flag or a function of the slot number.
    """
    order = residual_first if callable(residual_first) else (lambda slot: residual_first)
    stream = []
    for slot in range(TILE_TOKENS * (tiles + 1)):
        up, down = slot_phases(slot, tiles)
        for kind in slot_passes(slot, tiles, order(slot)):
            token = down if kind == PASS_RESIDUAL else up
            for b, data in enumerate(token_beats(tokens[token])):
                stream.append((data, kind, int(b == BEATS_PER_TOKEN - 1)))
    return stream


# whole unit

@dataclass
class Trace:
    statistics: list = field(default_factory=list)
    up: list = field(default_factory=list)
    partial_sums: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    saturated: list = field(default_factory=list)


class Unit:
    """The unit at transaction level: registers, commit, weight load, input order, slots and output beats.

    Cycle timing is not modelled. A commit is captured at once when the core holds none, input beats are taken
    only once the weights are loaded, and an output beat leaves as soon as it is produced. The B stepping rounds
    the requantization half to even and reports a sticky saturation flag in STATUS bit 5.
    """

    def __init__(self, stepping="A"):
        if stepping not in STEPPINGS:
            raise ValueError(f"unknown stepping {stepping}")
        self.stepping = stepping
        self.weight_beats = [0] * LOAD_BEATS
        self.registers = dict(REGISTER_RESET)
        self.request = None
        self.trace = Trace()
        self.output = []
        self.reset_core()

    # resets

    def reset_core(self):
        self.active = False
        self.loaded = False
        self.captured = None
        self.order_error = False
        self.weight_error = False
        self.saturated = False
        self.layer = None
        if self.request is not None:
            self.capture()

    def reset_cfg(self):
        self.registers = dict(REGISTER_RESET)
        self.request = None

    # register port

    def write(self, address, data):
        address &= 0x3C
        if address == ADDRESS_CTRL:
            if data & 1 and self.request is None:
                self.request = dict(self.registers)
                self.capture()
        elif address in REGISTER_MASK and self.request is None:
            self.registers[address] = data & REGISTER_MASK[address]

    def read(self, address):
        address &= 0x3C
        if address == ADDRESS_CTRL:
            return int(self.request is not None)
        if address == ADDRESS_STATUS:
            return self.status()
        return self.registers.get(address, 0)

    def status(self):
        bits = [self.active, self.loaded, self.captured is not None, self.order_error, self.weight_error]
        if self.stepping == "B":
            bits.append(self.saturated)
        return sum(int(bit) << i for i, bit in enumerate(bits))

    def capture(self):
        if self.captured is None and self.request is not None:
            self.captured = self.request
            self.request = None
            if not self.active:
                self.apply()

    def apply(self):
        values = self.captured
        self.captured = None
        self.active = True
        self.order_error = False
        self.weight_error = False
        self.saturated = False
        self.config = {name: fp.entry_fp32(values[address]) for name, address in
                       (("in_scale", ADDRESS_IN_SCALE), ("out_scale", ADDRESS_OUT_SCALE),
                        ("epsilon", ADDRESS_EPSILON))}
        self.tiles = values[ADDRESS_TILES]
        if not (values[ADDRESS_LAYER] & REUSE and self.loaded):
            self.loaded = False
        self.weight_count = 0
        self.slot = 0
        self.slot_beats = []
        self.slot_order = None
        self.hidden = [[None] * TILE_TOKENS, [None] * TILE_TOKENS]
        if self.loaded:
            self.layer = decode_weights(self.weight_beats)
        self.check_end()

    def end_layer(self):
        self.active = False
        if self.captured is not None:
            self.apply()
        self.capture()

    def check_end(self):
        if self.active and self.loaded and self.slot >= self.slot_count():
            self.end_layer()

    def slot_count(self):
        return TILE_TOKENS * (self.tiles + 1) if self.tiles else 0

    # weight port

    def weight_ready(self):
        return self.active and not self.loaded

    def weight_beat(self, data, last):
        if not self.weight_ready():
            return False
        if bool(last) != (self.weight_count == LOAD_BEATS - 1):
            self.weight_error = True
        self.weight_beats[self.weight_count] = data
        self.weight_count += 1
        if self.weight_count == LOAD_BEATS:
            self.loaded = True
            self.layer = decode_weights(self.weight_beats)
            self.check_end()
        return True

    # input port

    def input_ready(self):
        return self.active and self.loaded and self.slot < self.slot_count()

    def expected_passes(self, first_pass):
        if self.slot_order is None:
            self.slot_order = slot_passes(self.slot, self.tiles, first_pass == PASS_RESIDUAL)
        return self.slot_order

    def input_beat(self, data, kind, last):
        """Offer one input beat; return whether it was taken."""
        if not self.input_ready():
            return False
        passes = self.expected_passes(kind)
        position = len(self.slot_beats)
        expected_pass = passes[position // BEATS_PER_TOKEN]
        expected_last = position % BEATS_PER_TOKEN == BEATS_PER_TOKEN - 1
        if kind != expected_pass or bool(last) != expected_last:
            self.order_error = True
        self.slot_beats.append((expected_pass, data))
        if len(self.slot_beats) == BEATS_PER_TOKEN * len(passes):
            self.run_slot()
        return True

    def run_slot(self):
        channels = {kind: [] for kind in (PASS_STATISTICS, PASS_NORMALIZATION, PASS_RESIDUAL)}
        for kind, data in self.slot_beats:
            channels[kind] += beat_channels(data)
        up, down = slot_phases(self.slot, self.tiles)
        if up is not None:
            self.run_up(up, channels[PASS_STATISTICS], channels[PASS_NORMALIZATION])
        if down is not None:
            self.run_down(down, channels[PASS_RESIDUAL])
        self.slot += 1
        self.slot_beats = []
        self.slot_order = None
        self.check_end()

    def run_up(self, token, statistics_channels, normalization_channels):
        statistics = normalize(statistics_channels, self.config["in_scale"], self.config["epsilon"],
                               normalization_channels)
        up = [up_phase(self.layer, p, statistics.y, self.stepping) for p in range(PARTITIONS)]
        self.hidden[(token // TILE_TOKENS) % 2][token % TILE_TOKENS] = [result.hidden for result in up]
        self.trace.statistics.append(statistics)
        self.trace.up.append(up)

    def run_down(self, token, residual):
        hidden = self.hidden[(token // TILE_TOKENS) % 2][token % TILE_TOKENS]
        partial_sums = [down_phase(self.layer, p, hidden[p]) for p in range(PARTITIONS)]
        z = [sum(column) for column in zip(*partial_sums)]
        results = [output_channel(z[o], residual[o], self.config["out_scale"]) for o in range(CHANNELS)]
        data = token_beats([bits for bits, _ in results])
        self.output += [(beat, int(b == BEATS_PER_TOKEN - 1)) for b, beat in enumerate(data)]
        self.trace.partial_sums.append(partial_sums)
        self.trace.outputs.append([bits for bits, _ in results])
        self.trace.saturated.append([o for o, (_, saturated) in enumerate(results) if saturated])
        if self.trace.saturated[-1]:
            self.saturated = True
