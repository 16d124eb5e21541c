"""Self-test of the reference model: python3 model/test_model.py, or pytest."""

import random
import sys
from fractions import Fraction
from math import sqrt
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fp  # noqa: E402
import ptu  # noqa: E402

MAX = fp.FP32_MAX
ONE = fp.FP32_ONE
TINY = 0x00800000


def power(exponent, sign=0):
    return (sign << 31) | ((exponent + 127) << 23)


def as_float32(bits):
    return np.array([bits], dtype=np.uint32).view(np.float32)[0]


def float32_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def random_operands(rng, count):
    for n in range(count):
        a = (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | rng.getrandbits(23)
        if n % 2:
            field = max(1, min(254, ((a >> 23) & 0xFF) + rng.randint(-25, 25)))
        else:
            field = rng.randint(1, 254)
        b = (rng.getrandbits(1) << 31) | (field << 23) | rng.getrandbits(23)
        yield a, b


def compare_with_numpy(operation, numpy_operation):
    """Check against IEEE float32 wherever the two rule sets agree; return how many results were compared."""
    rng = random.Random(7)
    compared = 0
    with np.errstate(over="ignore", under="ignore"):
        for a, b in random_operands(rng, 20000):
            expected = numpy_operation(as_float32(a), as_float32(b))
            result = operation(a, b)
            if np.isinf(expected):
                assert result == (MAX | (float32_bits(expected) & fp.SIGN)), (hex(a), hex(b))
            elif expected == 0:
                assert result == 0, (hex(a), hex(b))
            elif abs(expected) >= np.float32(2.0 ** -126):
                assert result == float32_bits(expected), (hex(a), hex(b), hex(result))
                compared += 1
    return compared


# primitives against IEEE float32

def test_add_matches_float32():
    assert compare_with_numpy(fp.add, np.add) > 15000


def test_mul_matches_float32():
    assert compare_with_numpy(fp.mul, np.multiply) > 10000


def test_bf16_matches_truncation_rounding():
    rng = random.Random(8)
    for _ in range(20000):
        a = (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | rng.getrandbits(23)
        nearest = (a + 0x7FFF + ((a >> 16) & 1)) >> 16
        if (nearest >> 7) & 0xFF == 0xFF:
            assert fp.bf16_round(a) == ((a >> 16) & 0x8000 | fp.BF16_MAX, True)
        else:
            assert fp.bf16_round(a) == (nearest, False)


def test_int8_matches_rint():
    rng = random.Random(9)
    for _ in range(20000):
        number = np.float32(rng.uniform(-140, 140) * 2.0 ** rng.randint(-8, 2))
        expected = int(np.clip(np.rint(number), -128, 127))
        assert fp.int8(float32_bits(number)) == expected, number


# primitives, edge cases

def test_add_ties():
    assert fp.add(ONE, power(-24)) == ONE
    assert fp.add(0x3F800001, power(-24)) == 0x3F800002
    assert fp.add(0xBF800001, power(-24, 1)) == 0xBF800002
    assert fp.add(ONE, 0x33800001) == 0x3F800001


def test_add_overflow():
    assert fp.add(MAX, MAX) == MAX
    assert fp.add(MAX, power(102)) == MAX
    assert fp.add(MAX, power(103)) == MAX
    assert fp.add(MAX | fp.SIGN, MAX | fp.SIGN) == MAX | fp.SIGN


def test_add_underflow_and_cancellation():
    assert fp.add(power(-125), 0x80C00000) == 0
    assert fp.add(power(-125), power(-126, 1)) == power(-126)
    assert fp.add(0x3F800001, 0xBF800000) == power(-23)
    assert fp.add(0x40490FDB, 0xC0490FDB) == 0
    assert fp.add(fp.SIGN, fp.SIGN) == 0


def test_subnormal_inputs_read_as_zero():
    assert fp.add(0x00000001, ONE) == ONE
    assert fp.add(0x807FFFFF, 0x00400000) == 0
    assert fp.mul(0x007FFFFF, MAX) == 0
    assert fp.mul(fp.SIGN, ONE) == 0


def test_mul_edges():
    assert fp.mul(power(-63), power(-63)) == power(-126)
    assert fp.mul(power(-64), power(-63)) == 0
    assert fp.mul(fp.pack(0, 18631, -140), fp.pack(0, 1801, -11)) == power(-126)
    assert fp.mul(fp.pack(0, 4095, -120), fp.pack(0, 4097, -30)) == 0
    assert fp.mul(power(64), power(64, 1)) == MAX | fp.SIGN
    assert fp.mul(MAX, 0x3F800001) == MAX
    assert fp.mul(fp.pack(0, 4097, -12), fp.pack(0, 4097, -12)) == 0x3F801000


def test_entry_conversion():
    assert fp.entry_bf16(0x7F80) == 0x7F7F
    assert fp.entry_bf16(0xFF80) == 0xFF7F
    assert fp.entry_bf16(0x7FC1) == 0
    assert fp.entry_fp32(0xFF800000) == 0xFF7FFFFF
    assert fp.entry_fp32(0x7FC00000) == 0


def test_rsqrt():
    for index in range(128):
        parity, entry = divmod(index, 64)
        middle = (1 + (2 * entry + 1) / 128) * (2 if parity else 1)
        seed = fp.to_fraction(fp.from_bf16(fp.RSQRT_SEEDS[index]))
        assert abs(float(seed) - 1 / sqrt(middle)) <= 2.0 ** -9 + 1e-12
    rng = random.Random(10)
    for _ in range(5000):
        d = (rng.randint(27, 227) << 23) | rng.getrandbits(23)
        exact = 1 / sqrt(float(fp.to_fraction(d)))
        assert abs(float(fp.to_fraction(fp.rsqrt(d))) / exact - 1) < 2.0 ** -21
    assert fp.rsqrt(0) == MAX
    assert fp.rsqrt(0xBF800000) == MAX


# partition arithmetic

def test_silu_table():
    for g in range(-128, 128):
        exact = 16 * (g / 16) / (1 + np.exp(-g / 16))
        assert abs(ptu.SILU[g] - exact) <= 0.5
        assert ptu.SILU[g] == int(np.sign(exact) * np.floor(abs(exact) + 0.5))


def test_requantizer_rounding():
    half = 1 << 16
    cases = [(half, 1, 0), (3 * half, 2, 2), (-half, 0, 0), (-3 * half, -1, -2), (half + 1, 1, 1),
             (-half - 1, -1, -1), (300 << 17, 127, 127), (-300 << 17, -128, -128), (5 * half, 3, 2),
             (253 * half, 127, 126), (255 * half, 127, 127), (-255 * half, -127, -128), (-257 * half, -128, -128)]
    for product, up, even in cases:
        assert ptu.requantize(product) == up, product
        assert ptu.requantize(product, stepping="B") == even, product


def random_weights(rng):
    shape = (ptu.PARTITIONS, ptu.UNITS, ptu.CHANNELS)
    return ptu.Weights(
        rng.integers(-128, 128, shape), rng.integers(-128, 128, shape),
        rng.integers(-128, 128, (ptu.PARTITIONS, ptu.CHANNELS, ptu.UNITS)),
        rng.integers(100, 300, shape[:2]), rng.integers(-2 ** 20, 2 ** 20, shape[:2]),
        rng.integers(2000, 6000, shape[:2]), rng.integers(-2 ** 24, 2 ** 24, shape[:2]),
        rng.integers(20, 200, shape[:2]),
        [[int(x) for x in row] for row in rng.integers(0, 2 ** 62, shape[:2])])


def test_weight_stream_round_trip():
    weights = random_weights(np.random.default_rng(1))
    beats = ptu.encode_weights(weights)
    assert len(beats) == ptu.LOAD_BEATS
    decoded = ptu.decode_weights(beats)
    for name in ("gate", "value", "down", "gate_scale", "gate_bias", "value_scale", "value_bias", "multiplier"):
        assert np.array_equal(getattr(decoded, name), getattr(weights, name)), name
    assert decoded.spare == weights.spare
    assert beats[1] & 0xFF == weights.gate[0, 0, 1] & 0xFF
    assert (beats[1024 + 65] >> 8) & 0xFF == weights.down[0, 33, 1] & 0xFF


# whole unit

def random_tokens(rng, count):
    tokens = []
    for _ in range(count):
        values = rng.normal(rng.normal(0, 1), rng.uniform(0.2, 3), ptu.CHANNELS).astype(np.float32)
        tokens.append([fp.bf16(float32_bits(value)) for value in values])
    return tokens


def run_unit(weights, tokens, tiles, residual_first, registers=None, unit=None):
    unit = unit or ptu.Unit()
    for address, data in (registers or {}).items():
        unit.write(address, data)
    unit.write(ptu.ADDRESS_TILES, tiles)
    unit.write(ptu.ADDRESS_CTRL, 1)
    beats = ptu.encode_weights(weights)
    for n, beat in enumerate(beats):
        assert unit.weight_beat(beat, n == len(beats) - 1)
    for data, kind, last in ptu.input_stream(tokens, tiles, residual_first):
        assert unit.input_beat(data, kind, last)
    return unit


LAYER = {}


def small_layer():
    if not LAYER:
        rng = np.random.default_rng(2)
        weights = random_weights(rng)
        tokens = random_tokens(rng, 64)
        registers = {ptu.ADDRESS_IN_SCALE: 0x42000000, ptu.ADDRESS_OUT_SCALE: 0x38000000}
        LAYER.update(weights=weights, tokens=tokens, registers=registers,
                     unit=run_unit(weights, tokens, 2, False, registers))
    return LAYER


def test_orders_give_the_same_output():
    layer = small_layer()
    mixed = run_unit(layer["weights"], layer["tokens"], 2, lambda slot: slot % 3 == 0, layer["registers"])
    assert mixed.output == layer["unit"].output
    assert len(mixed.output) == 64 * 8
    assert [last for _, last in mixed.output] == [0] * 7 + [1] + [0] * 7 + [1] + [0, 0, 0, 0, 0, 0, 0, 1] * 62
    assert mixed.status() == 0b00010


def test_layer_matches_direct_computation():
    layer = small_layer()
    unit = layer["unit"]
    weights = layer["weights"]
    token = 37
    statistics = ptu.normalize(layer["tokens"][token], 0x42000000, 0x3727C5AC)
    hidden = [ptu.up_phase(weights, p, statistics.y).hidden for p in range(ptu.PARTITIONS)]
    z = [sum(ptu.down_phase(weights, p, hidden[p])[o] for p in range(ptu.PARTITIONS)) for o in range(128)]
    expected = [ptu.output_channel(z[o], layer["tokens"][token][o], 0x38000000)[0] for o in range(128)]
    assert unit.trace.outputs[token] == expected
    spread = np.array([h for up in unit.trace.up for result in up for h in result.hidden])
    assert spread.std() > 10 and len(set(spread.tolist())) > 100


def test_statistics_order():
    token = [0] * ptu.CHANNELS
    token[0] = 0x4B80
    for c in range(4, ptu.CHANNELS, 4):
        token[c] = 0x3F80
    assert ptu.normalize(token, ONE, 0).total == 0x4B800000
    token[0], token[124] = 0x3F80, 0x4B80
    assert ptu.normalize(token, ONE, 0).total == 0x4B800010
    token = [0x4B80, 0x3F80, 0x3F80, 0x3F80] + [0] * 124
    assert ptu.normalize(token, ONE, 0).total == 0x4B800001


def test_equal_channels_normalize_to_zero():
    token = [0x4120] * ptu.CHANNELS
    assert ptu.normalize(token, 0x42000000, 0).y == [0] * ptu.CHANNELS
    assert ptu.normalize(token, 0x42000000, 0).r == MAX


def test_zero_out_scale_passes_residual():
    for residual in (0x3F80, 0xC2F7, 0x0001, 0x8000, 0x7F80, 0x7FC0):
        expected = fp.bf16(fp.from_bf16(fp.entry_bf16(residual)))
        assert ptu.output_channel(12345, residual, 0) == (expected, False)
    assert ptu.output_channel(1, 0x7F7F, power(119)) == (0x7F7F, True)
    assert ptu.output_channel(1, 0x7F7F, power(118)) == (0x7F7F, False)
    assert ptu.saturated_channels([1] * 128, [0x7F7F] * 64 + [0] * 64, power(119)) == list(range(64))


def test_order_and_weight_errors():
    layer = small_layer()
    unit = ptu.Unit()
    unit.write(ptu.ADDRESS_CTRL, 1)
    beats = ptu.encode_weights(layer["weights"])
    for n, beat in enumerate(beats):
        unit.weight_beat(beat, n == 100)
    assert unit.status() == 0b10011
    assert not unit.weight_beat(0, 0)
    stream = ptu.input_stream(layer["tokens"], 1, False)
    data, kind, last = stream[3]
    stream[3] = (data, kind, 1)
    for beat in stream:
        assert unit.input_beat(*beat)
    assert unit.status() == 0b11010
    assert not unit.input_beat(0, 0, 0)


def test_registers_and_reuse():
    unit = ptu.Unit()
    unit.write(ptu.ADDRESS_TILES, 0xFFFF0000 | 5)
    unit.write(ptu.ADDRESS_LAYER, 0xFFFFFFFF)
    assert unit.read(ptu.ADDRESS_TILES) == 5
    assert unit.read(ptu.ADDRESS_LAYER) == 0x1FF
    assert unit.read(0x3C) == 0
    assert unit.read(ptu.ADDRESS_EPSILON) == 0x3727C5AC
    unit.write(ptu.ADDRESS_TILES, 0)
    unit.write(ptu.ADDRESS_CTRL, 1)
    for n in range(ptu.LOAD_BEATS):
        unit.weight_beat(0, n == ptu.LOAD_BEATS - 1)
    assert unit.status() == 0b00010
    unit.write(ptu.ADDRESS_CTRL, 1)
    assert unit.status() == 0b00010
    unit.write(ptu.ADDRESS_LAYER, 0)
    unit.write(ptu.ADDRESS_CTRL, 1)
    assert unit.status() == 0b00001
    unit.reset_core()
    assert unit.status() == 0
    unit.reset_cfg()
    assert unit.read(ptu.ADDRESS_TILES) == 1


def test_saturation_flag():
    """STATUS bit 5 in the B stepping: set by a saturated result, kept over a cfg reset and a write to STATUS,
    cleared by the next commit applied and by a core reset; never set in the A stepping."""
    layer = small_layer()
    registers = {**layer["registers"], ptu.ADDRESS_OUT_SCALE: power(110)}
    half_up = run_unit(layer["weights"], layer["tokens"], 1, False, registers)
    assert any(half_up.trace.saturated) and half_up.status() == 0b00010
    unit = run_unit(layer["weights"], layer["tokens"], 1, False, registers, ptu.Unit("B"))
    assert unit.status() == 0b100010
    unit.write(ptu.ADDRESS_STATUS, 0xFFFFFFFF)
    unit.reset_cfg()
    assert unit.read(ptu.ADDRESS_STATUS) == 0b100010
    unit.write(ptu.ADDRESS_TILES, 0)
    unit.write(ptu.ADDRESS_LAYER, ptu.REUSE)
    unit.write(ptu.ADDRESS_CTRL, 1)
    assert unit.status() == 0b00010
    unit = run_unit(layer["weights"], layer["tokens"], 1, False, registers, ptu.Unit("B"))
    unit.reset_core()
    assert unit.status() == 0
    quiet = run_unit(layer["weights"], layer["tokens"], 1, False, layer["registers"], ptu.Unit("B"))
    assert not any(quiet.trace.saturated) and quiet.status() == 0b00010


def test_steppings_differ_only_in_rounding():
    layer = small_layer()
    # a multiplier of 2^12 leaves the bits below the round bit zero but for four, so ties are common
    weights = ptu.Weights(**{**vars(layer["weights"]), "multiplier": np.full((ptu.PARTITIONS, ptu.UNITS), 1 << 12)})
    half_up = run_unit(weights, layer["tokens"], 1, False, layer["registers"])
    unit = run_unit(weights, layer["tokens"], 1, False, layer["registers"], ptu.Unit("B"))
    changed = 0
    for up_a, up_b in zip(half_up.trace.up, unit.trace.up):
        for result_a, result_b in zip(up_a, up_b):
            assert result_a.products == result_b.products
            for product, a, b in zip(result_a.products, result_a.hidden, result_b.hidden):
                assert a == ptu.requantize(product) and b == ptu.requantize(product, "B")
                changed += a != b
    assert changed > 0
    try:
        ptu.Unit("C")
    except ValueError:
        pass
    else:
        raise AssertionError("stepping C accepted")


# committed case files

CASES = Path(__file__).resolve().parent.parent / "tests/cases"
CASES_B = Path(__file__).resolve().parent.parent / "tests/cases_b"


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines()[1:]]


def test_case_files_agree_with_the_stages():
    """Recompute the tiny case from its own files with the stage functions, outside the Unit class."""
    check_case_files(CASES / "tiny", CASES / "tiny", "A")


def test_b_case_files_agree_with_the_stages():
    check_case_files(CASES / "tiny", CASES_B / "tiny", "B")
    assert read_hex(CASES_B / "tiny" / "config.hex") == read_hex(CASES / "tiny" / "config.hex")


def test_b_clamp_case_files():
    """The clamps case over the tokens of tiny, and the values that clamps.hex lists at their places."""
    clamps = CASES_B / "clamps"
    check_case_files(CASES / "tiny", clamps, "B", clamps)
    assert read_hex(clamps / "config.hex") == read_hex(CASES / "tiny" / "config.hex")
    hidden = read_hex(clamps / "hidden.hex")
    kinds = set()
    for line in read_hex(clamps / "clamps.hex"):
        kind, token, p, j = line >> 52, (line >> 36) & 0xFFFF, (line >> 32) & 0xF, (line >> 24) & 0xFF
        h, other = ptu.signed(line >> 16, 8), ptu.signed(line >> 8, 8)
        assert ptu.signed(hidden[(token * 8 + p) * 64 + j], 8) == h
        assert (h, other) in {0: {(-128, -127), (-64, -63), (126, 125)}, 1: {(-128, -127)}, 2: {(126, 127)}}[kind]
        kinds.add(kind)
    assert kinds == {0, 1, 2}


def check_case_files(case, results, stepping, weights_folder=None):
    in_scale, out_scale, epsilon, tiles, _ = read_hex(case / "config.hex")
    weights = ptu.decode_weights(read_hex((weights_folder or case) / "weights.hex"))
    beats = read_hex(case / "input.hex")
    counts = read_hex(case / "counts.hex")
    assert counts == [len(beats), 8 * 32 * tiles, 32 * tiles]
    norm = read_hex(case / "norm.hex")
    hidden = read_hex(results / "hidden.hex")
    partial_sums = read_hex(results / "psum.hex")
    expected = read_hex(results / "expected.hex")
    statistics_beats = [beat & ((1 << 256) - 1) for beat in beats if (beat >> 256) & 3 == ptu.PASS_STATISTICS]
    residual_beats = [beat & ((1 << 256) - 1) for beat in beats if (beat >> 256) & 3 == ptu.PASS_RESIDUAL]
    for token in (0, 5, 31):
        channels = [c for beat in statistics_beats[8 * token:8 * token + 8] for c in ptu.beat_channels(beat)]
        y = ptu.normalize(channels, in_scale, epsilon).y
        assert [ptu.signed(value, 8) for value in norm[128 * token:128 * token + 128]] == y
        z = [0] * ptu.CHANNELS
        for p in range(ptu.PARTITIONS):
            h = ptu.up_phase(weights, p, y, stepping).hidden
            base = (token * 8 + p) * 64
            assert [ptu.signed(value, 8) for value in hidden[base:base + 64]] == h
            sums = ptu.down_phase(weights, p, h)
            base = (token * 8 + p) * 128
            assert [ptu.signed(value, 24) for value in partial_sums[base:base + 128]] == sums
            z = [a + b for a, b in zip(z, sums)]
        residual = [c for beat in residual_beats[8 * token:8 * token + 8] for c in ptu.beat_channels(beat)]
        outputs = [ptu.output_channel(z[o], residual[o], out_scale)[0] for o in range(ptu.CHANNELS)]
        data = ptu.token_beats(outputs)
        lines = expected[8 * token:8 * token + 8]
        assert lines == [(int(b == 7) << 256) | data[b] for b in range(8)]


def main():
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:  # report every failure, then the total
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
