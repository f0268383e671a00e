import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ire_cycle as cycle  # noqa: E402
import ire_model as model  # noqa: E402


def single_pixel(weights, settings, image=None, residual=None):
    if image is None:
        image = np.zeros((1, 1, 16), np.int64)
    if residual is None:
        residual = np.zeros((1, 1, 16), np.int64)
    return model.run_layer(weights, settings, image, residual)


def pass_through(weights, channels):
    for j in channels:
        weights.taps[j, 4] = 1


# saturation

def test_expansion_sum_saturates_before_requantizer():
    weights = model.Weights()
    weights.expansion_weight[0, :] = 127
    weights.expansion_bias[0] = 8_000_000
    weights.expansion_shift[0] = 16
    pass_through(weights, [0])
    weights.projection_weight[0, 0] = 1
    image = np.full((1, 1, 16), 255)

    # 8,518,160 saturates to 8,388,607, and (8,388,607 + 32,768) >> 16 = 128, not 130
    result = single_pixel(weights, model.Settings(), image)
    assert result.expanded[0, 0, 0] == 128
    assert result.depthwise[0, 0, 0] == 128
    assert result.out[0, 0, 0] == 128


def test_output_sum_saturates_low():
    weights = model.Weights()
    weights.expansion_bias[0:4] = 255
    pass_through(weights, range(4))
    weights.projection_weight[0, 0:4] = -128
    weights.output_bias[0] = -8_388_000
    weights.output_shift[0] = 16
    residual = np.full((1, 1, 16), 200)

    # -8,388,000 - 130,560 saturates to -8,388,608, which requantizes to -128, not -130
    result = single_pixel(weights, model.Settings(zo=100), residual=residual)
    assert result.projected[0, 0, 0] == -130_560
    assert result.out[0, 0, 0] == 172
    assert result.out[0, 0, 1] == 255


def test_depthwise_sum_saturates():
    weights = model.Weights()
    weights.expansion_bias[0] = 255
    weights.taps[0, :] = 127
    weights.depthwise_bias[0] = 8_388_000
    weights.depthwise_shift[0] = 16
    weights.projection_weight[0, 0] = 1
    image = np.zeros((3, 3, 16), np.int64)

    # centre pixel: 8,388,000 + 9 x 127 x 255 saturates, giving 128
    # corner pixel: 8,388,000 + 4 x 127 x 255 = 8,517,540 saturates too
    result = model.run_layer(weights, model.Settings(), image, np.zeros((3, 3, 16), np.int64))
    assert result.depthwise[1, 1, 0] == 128
    assert result.depthwise[0, 0, 0] == 128


# rounding

def test_requantizer_adds_nothing_at_zero_shift():
    weights = model.Weights()
    weights.expansion_weight[0, 0] = 1
    weights.expansion_multiplier[0] = 5
    pass_through(weights, [0])
    weights.projection_weight[0, 0] = 1
    weights.output_bias[1] = -7
    weights.output_multiplier[1] = 3
    image = np.zeros((1, 1, 16), np.int64)
    image[0, 0, 0] = 3

    result = single_pixel(weights, model.Settings(zo=50), image)
    assert result.expanded[0, 0, 0] == 15
    assert result.out[0, 0, 0] == 65
    assert result.out[0, 0, 1] == 29


@pytest.mark.parametrize("bias, multiplier, shift, expected", [
    (5, 1, 1, 3),      # 2.5 rounds up
    (-5, 1, 1, -2),    # -2.5 rounds up
    (-7, 1, 2, -2),    # -1.75
    (-6, 1, 2, -1),    # -1.5 rounds up
    (-3, 3, 2, -2),    # -2.25
    (7, 1, 2, 2),      # 1.75
    (6, 1, 2, 2),      # 1.5 rounds up
    (-2, 1, 2, 0),     # -0.5 rounds up
    (1, 1, 1, 1),      # 0.5 rounds up
    (8_388_607, 65535, 40, 0),
    (-8_388_608, 65535, 23, -65535),
])
def test_requantizer_rounds_half_up(bias, multiplier, shift, expected):
    weights = model.Weights()
    weights.output_bias[5] = bias
    weights.output_multiplier[5] = multiplier
    weights.output_shift[5] = shift
    settings = model.Settings(zo=128)
    y = single_pixel(weights, settings).out[0, 0, 5] - 128
    if -128 <= expected <= 127:
        assert y == expected
    assert model.rq(bias, multiplier, shift) == expected


def test_expansion_rounds_half_up():
    weights = model.Weights()
    weights.expansion_bias[0:3] = [3, 1, 5]
    weights.expansion_shift[0:3] = 1
    result = single_pixel(weights, model.Settings())
    assert list(result.expanded[0, 0, 0:3]) == [2, 1, 3]


# clamps

def test_relu6_clamps_and_output_clamp():
    weights = model.Weights()
    weights.expansion_bias[0:4] = [200, 90, -50, 10]
    pass_through(weights, [0, 1, 2])
    weights.taps[3, 4] = -1
    weights.depthwise_bias[2] = 7
    for o in range(4):
        weights.projection_weight[o, o] = 1
    weights.output_bias[4:8] = [300, -6, -5, 250]
    residual = np.full((1, 1, 16), 25)

    result = single_pixel(weights, model.Settings(zr=30, zo=10, c_e=150, c_d=100), residual=residual)
    assert list(result.expanded[0, 0, 0:4]) == [150, 90, 0, 10]
    assert list(result.depthwise[0, 0, 0:4]) == [100, 90, 7, 0]
    assert list(result.out[0, 0, 0:8]) == [105, 95, 12, 5, 255, 0, 0, 255]


# zero padding

def test_depthwise_zero_padding_at_each_edge():
    weights = model.Weights()
    weights.expansion_bias[0:2] = 1
    weights.taps[0, 0:7] = [1, 2, 4, 8, 16, 32, 64]
    weights.taps[1, 7:9] = [1, 2]
    weights.projection_weight[0, 0] = 1
    weights.projection_weight[1, 1] = 1
    image = np.zeros((3, 4, 16), np.int64)

    # the taps are bits, so each value names the neighbours inside the 3 x 4 image
    result = model.run_layer(weights, model.Settings(), image, np.zeros((3, 4, 16), np.int64))
    assert result.depthwise[:, :, 0].tolist() == [[48, 120, 120, 88],
                                                  [54, 127, 127, 91],
                                                  [54, 63, 63, 27]]
    assert result.depthwise[:, :, 1].tolist() == [[3, 3, 3, 1],
                                                  [3, 3, 3, 1],
                                                  [0, 0, 0, 0]]
    assert np.array_equal(result.out[:, :, 0:2], result.depthwise[:, :, 0:2])


# signed projection

def test_negative_projection_with_zero_points():
    weights = model.Weights()
    weights.expansion_bias[0] = 50
    weights.expansion_bias[127] = 30
    pass_through(weights, [0, 127])
    weights.projection_weight[0, 0] = -3
    weights.output_bias[0] = 20
    weights.output_multiplier[0] = 3
    weights.output_shift[0] = 2
    weights.projection_weight[1, 0] = -2
    weights.projection_weight[1, 127] = 1
    weights.projection_weight[2, 0] = -128
    residual = np.zeros((1, 1, 16), np.int64)
    residual[0, 0, 0:3] = [60, 0, 255]

    # channel 0: (-130 x 3 + 2) >> 2 = -97, then -97 + 128 + 60 - 40 = 51
    # channel 1: -100 + 30 = -70, then -70 + 128 - 40 = 18
    result = single_pixel(weights, model.Settings(zr=40, zo=128), residual=residual)
    assert list(result.projected[0, 0, 0:3]) == [-150, -70, -6400]
    assert list(result.out[0, 0, 0:3]) == [51, 18, 0]
    assert result.partial[0, 0, 0, 1] == -100
    assert result.partial[0, 0, 7, 1] == 30
    assert np.count_nonzero(result.partial[0, 0, 1:7]) == 0


# weight stream

def test_header_and_word_layouts():
    assert model.header(3, 0xA5, 17) == 0x11A503

    weights = model.Weights()
    weights.expansion_weight[3, 5] = -2
    weights.projection_weight[9, 18] = 127
    weights.taps[17, 6] = -1
    weights.expansion_bias[20] = -1
    weights.expansion_multiplier[20] = 0x1234
    weights.expansion_shift[20] = 5
    weights.depthwise_bias[20] = -2
    weights.output_bias[15] = 0x7FFFFF
    weights.output_multiplier[15] = 0xFFFF
    weights.output_shift[15] = 63
    memories = model.memory_words(weights)
    assert memories[0, 0][5] == 0xFE000000
    assert memories[1, 1][5] == 0x7F00
    assert memories[2, 1][3] == 0xFF00
    assert memories[3, 1][4] == 0x051234FFFFFF
    assert memories[3, 1][20] == 0x0001FFFFFE
    assert memories[4, None][15] == 0x3FFFFF7FFFFF

    beats = model.weight_packets(weights)
    assert beats[0] == (0x0000FF00, 0)
    assert beats[1 + 5] == (0xFE000000, 0)
    assert beats[32] == (0, 1)
    assert beats[-17] == (0x0004, 0)
    assert beats[-1] == (0x3FFFFF7FFFFF, 1)


def random_weights(seed):
    rng = np.random.default_rng(seed)
    weights = model.Weights()
    for name in ("expansion_weight", "taps", "projection_weight"):
        shape = getattr(weights, name).shape
        setattr(weights, name, rng.integers(-128, 128, shape))
    for prefix in ("expansion", "depthwise", "output"):
        count = getattr(weights, prefix + "_bias").shape
        setattr(weights, prefix + "_bias", rng.integers(model.SAT_LOW, model.SAT_HIGH + 1, count))
        setattr(weights, prefix + "_multiplier", rng.integers(0, 1 << 16, count))
        setattr(weights, prefix + "_shift", rng.integers(0, 64, count))
    return weights


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_packet_round_trip(seed):
    weights = random_weights(seed)
    beats = model.weight_packets(weights)
    assert all(0 <= data < 1 << 64 and last in (0, 1) for data, last in beats)
    assert model.decode_packets(beats).equals(weights)
    assert not model.decode_packets(model.weight_packets(random_weights(seed + 10))).equals(weights)


def test_decoder_rules():
    beats = []
    beats += model.packet(6, 0xFF, 0, [0x11, 0x22])
    beats += [(model.header(0, 0xFF, 1), 1)]
    beats += model.packet(0, 0x05, 3, [0xAB, 1 << 63])
    beats += model.packet(3, 0xFF, 31, [(1 << 63) | 0x77, 0x99])
    beats += model.packet(4, 0x00, 15, [0x66, 0x55])
    memories = model.apply_packets(beats)

    # mask 0x05 writes partitions 0 and 2 only, all 64 bits
    assert memories[0, 0][3:5] == [0xAB, 1 << 63]
    assert memories[0, 2][3:5] == [0xAB, 1 << 63]
    assert memories[0, 1][3:5] == [0, 0]

    # header-only packet and reserved code write nothing
    assert all(memories[0, p][0:3] == [0, 0, 0] for p in range(8))
    assert all(not any(memories[memory, p]) for memory in (1, 2) for p in range(8))

    # 46-bit memories, and no wrap past the depth
    assert all(memories[3, p][31] == 0x77 and memories[3, p][0] == 0 for p in range(8))
    assert memories[4, None][15] == 0x66 and memories[4, None][0] == 0


def test_packets_do_not_wrap_past_address_127():
    beats = []
    beats += model.packet(0, 0xFF, 124, [0x10 + i for i in range(8)])
    beats += model.packet(1, 0x01, 127, [0x21, 0x22, 0x23])
    beats += model.packet(2, 0xFF, 126, [0x31, 0x32, 0x33, 0x34])
    beats += model.packet(4, 0x00, 127, [0x41, 0x42, 0x43])
    memories = model.apply_packets(beats)

    # words 124 to 127 of memory 0 land, and nothing reaches address 0 after them
    assert all(memories[0, p][124:128] == [0x10, 0x11, 0x12, 0x13] for p in range(8))
    assert all(not any(memories[0, p][0:4]) for p in range(8))
    assert memories[1, 0][127] == 0x21 and not any(memories[1, 0][0:127])
    assert not any(memories[2, 0]) and not any(memories[4, None])


def test_stale_words_are_overwritten_in_order():
    weights = random_weights(7)
    beats = model.packet(1, 0xFF, 0, [model.BEAT_MASK] * 32) + model.weight_packets(weights)
    assert model.decode_packets(beats).equals(weights)
    beats = model.weight_packets(weights) + model.packet(1, 0x80, 31, [0])
    assert not model.decode_packets(beats).equals(weights)


# whole layer

def scalar_layer(weights, settings, image, residual):
    def rq(acc, multiplier, shift):
        return (acc * multiplier + (1 << (shift - 1) if shift else 0)) // (1 << shift)

    def sat(value):
        return max(model.SAT_LOW, min(model.SAT_HIGH, value))

    height, width, _ = image.shape
    expanded = [[[0] * 128 for _ in range(width)] for _ in range(height)]
    for y in range(height):
        for x in range(width):
            for j in range(128):
                acc = int(weights.expansion_bias[j]) + sum(int(weights.expansion_weight[j, c]) * int(image[y, x, c])
                                                           for c in range(16))
                value = rq(sat(acc), int(weights.expansion_multiplier[j]), int(weights.expansion_shift[j]))
                expanded[y][x][j] = max(0, min(settings.c_e, value))
    out = np.zeros((height, width, 16), np.int64)
    for y in range(height):
        for x in range(width):
            depthwise_values = []
            for j in range(128):
                acc = int(weights.depthwise_bias[j])
                for k in range(9):
                    row, column = y + k // 3 - 1, x + k % 3 - 1
                    if 0 <= row < height and 0 <= column < width:
                        acc += int(weights.taps[j, k]) * expanded[row][column][j]
                value = rq(sat(acc), int(weights.depthwise_multiplier[j]), int(weights.depthwise_shift[j]))
                depthwise_values.append(max(0, min(settings.c_d, value)))
            for o in range(16):
                projected = sum(int(weights.projection_weight[o, j]) * depthwise_values[j] for j in range(128))
                value = rq(sat(int(weights.output_bias[o]) + projected), int(weights.output_multiplier[o]),
                           int(weights.output_shift[o]))
                out[y, x, o] = max(0, min(255, value + settings.zo + int(residual[y, x, o]) - settings.zr))
    return out


def test_example_layer_matches_scalar_evaluation():
    weights, settings, image, residual = model.example_layer()
    result = model.run_layer(weights, settings, image, residual)
    assert np.array_equal(result.out, scalar_layer(weights, settings, image, residual))
    assert 0.3 < np.mean(result.depthwise == 0) < 0.8
    assert np.any(result.out == 0) and np.any(result.out == 255)


def test_case_files_match_model(tmp_path):
    command = "python3 model/ire_model.py --write-case tests/cases"
    model.write_case(str(tmp_path), command)
    for name in ("small_layer_weights.hex", "small_layer_pixels.hex", "small_layer_expected.hex"):
        with open(os.path.join(ROOT, "tests", "cases", name)) as committed, open(tmp_path / name) as fresh:
            assert committed.read() == fresh.read(), name


# cycle model

@pytest.mark.parametrize("nonzeros, overhead, expected", [
    (0, 2, 32.0),
    (7, 2, 32.0),
    (8, 2, 34.0),
    (8, 0, 32.0),
    (9, 0, 36.0),
])
def test_cycle_model_uniform_density(nonzeros, overhead, expected):
    timing = cycle.Timing(projection_overhead=overhead)
    counts = np.full((80 * 3, cycle.PARTITIONS), nonzeros)
    assert cycle.simulate(counts, 80, 3, 4, 16, timing) == expected


def test_cycle_model_step_is_at_least_the_expansion():
    timing = cycle.Timing(projection_overhead=0, depthwise_cycles=16)
    counts = np.zeros((80 * 3, cycle.PARTITIONS), np.int64)
    assert cycle.simulate(counts, 80, 3, 4, 16, timing) == 32.0


def test_cycle_model_lockstep_follows_the_slowest_partition():
    counts = np.full((80 * 3, cycle.PARTITIONS), 6)
    counts[:, 5] = 10
    assert cycle.simulate(counts, 80, 3, 8, 16, cycle.Timing(projection_overhead=0)) == 40.0


def test_cycle_model_review_case_needs_both_buffers():
    # two partial-sum slots keep the two groups within a few pixels of each other, so each half runs near
    # the dense rate; a short queue does the same from the other side
    timing = cycle.Timing(projection_overhead=0)
    rate = cycle.simulate(cycle.review_nonzeros(), 80, 8, 8, 2, timing)
    assert rate >= 38.0
    assert cycle.simulate(cycle.review_nonzeros(), 80, 8, 8, 16, timing) < 33.5
    assert cycle.simulate(cycle.review_nonzeros(), 80, 8, 2, 16, timing) > 35.0
