#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass, field

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
import numpy as np

INPUT_CHANNELS = 16
EXPANDED_CHANNELS = 128
OUTPUT_CHANNELS = 16
PARTITIONS = 8
LOCAL_CHANNELS = 16
TAPS = 9
SAT_LOW = -(1 << 23)
SAT_HIGH = (1 << 23) - 1
MAX_WIDTH = 80
MAX_HEIGHT = 4095

MEMORY_DEPTH = {0: 128, 1: 128, 2: 32, 3: 32, 4: 16}
WORDS_USED = {0: 32, 1: 32, 2: 32, 3: 32, 4: 16}
WIDE_MEMORIES = (0, 1)
NARROW_MASK = (1 << 46) - 1
BEAT_MASK = (1 << 64) - 1


# arithmetic

def sat24(value):
    return np.clip(np.asarray(value, dtype=np.int64), SAT_LOW, SAT_HIGH)


def rq(acc, multiplier, shift):
    acc = np.asarray(acc, dtype=np.int64)
    multiplier = np.asarray(multiplier, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    half = np.where(shift > 0, np.left_shift(np.int64(1), np.maximum(shift - 1, 0)), 0)
    return np.right_shift(acc * multiplier + half, shift)


def clamp(value, low, high):
    return np.clip(value, low, high)


# layer contents

@dataclass
class Weights:
    expansion_weight: np.ndarray = field(default_factory=lambda: np.zeros((EXPANDED_CHANNELS, INPUT_CHANNELS), np.int64))
    expansion_bias: np.ndarray = field(default_factory=lambda: np.zeros(EXPANDED_CHANNELS, np.int64))
    expansion_multiplier: np.ndarray = field(default_factory=lambda: np.ones(EXPANDED_CHANNELS, np.int64))
    expansion_shift: np.ndarray = field(default_factory=lambda: np.zeros(EXPANDED_CHANNELS, np.int64))
    taps: np.ndarray = field(default_factory=lambda: np.zeros((EXPANDED_CHANNELS, TAPS), np.int64))
    depthwise_bias: np.ndarray = field(default_factory=lambda: np.zeros(EXPANDED_CHANNELS, np.int64))
    depthwise_multiplier: np.ndarray = field(default_factory=lambda: np.ones(EXPANDED_CHANNELS, np.int64))
    depthwise_shift: np.ndarray = field(default_factory=lambda: np.zeros(EXPANDED_CHANNELS, np.int64))
    projection_weight: np.ndarray = field(default_factory=lambda: np.zeros((OUTPUT_CHANNELS, EXPANDED_CHANNELS), np.int64))
    output_bias: np.ndarray = field(default_factory=lambda: np.zeros(OUTPUT_CHANNELS, np.int64))
    output_multiplier: np.ndarray = field(default_factory=lambda: np.ones(OUTPUT_CHANNELS, np.int64))
    output_shift: np.ndarray = field(default_factory=lambda: np.zeros(OUTPUT_CHANNELS, np.int64))

    def check(self):
        for name in ("expansion_weight", "taps", "projection_weight"):
            values = getattr(self, name)
            assert values.min() >= -128 and values.max() <= 127, name
        for prefix in ("expansion", "depthwise", "output"):
            bias = getattr(self, prefix + "_bias")
            multiplier = getattr(self, prefix + "_multiplier")
            shift = getattr(self, prefix + "_shift")
            assert bias.min() >= SAT_LOW and bias.max() <= SAT_HIGH, prefix
            assert multiplier.min() >= 0 and multiplier.max() < (1 << 16), prefix
            assert shift.min() >= 0 and shift.max() < 64, prefix

    def equals(self, other):
        return all(np.array_equal(getattr(self, name), getattr(other, name))
                   for name in self.__dataclass_fields__)


@dataclass
class Settings:
    zr: int = 0
    zo: int = 0
    c_e: int = 255
    c_d: int = 255


@dataclass
class Result:
    expanded: np.ndarray
    depthwise: np.ndarray
    partial: np.ndarray
    projected: np.ndarray
    out: np.ndarray


# datapath

def expansion_sums(weights, image):
    image = np.asarray(image, dtype=np.int64)
    return np.einsum("yxc,jc->yxj", image, weights.expansion_weight) + weights.expansion_bias


def expand(weights, settings, image):
    acc = expansion_sums(weights, image)
    return clamp(rq(sat24(acc), weights.expansion_multiplier, weights.expansion_shift), 0, settings.c_e)


def depthwise_sums(weights, expanded):
    height, width, _ = expanded.shape
    padded = np.zeros((height + 2, width + 2, EXPANDED_CHANNELS), np.int64)
    padded[1:height + 1, 1:width + 1] = expanded
    acc = np.broadcast_to(weights.depthwise_bias, expanded.shape).copy()
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            k = 3 * (dy + 1) + (dx + 1)
            window = padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
            acc += window * weights.taps[:, k]
    return acc


def depthwise(weights, settings, expanded):
    acc = depthwise_sums(weights, expanded)
    return clamp(rq(sat24(acc), weights.depthwise_multiplier, weights.depthwise_shift), 0, settings.c_d)


def partial_sums(weights, depthwise_values):
    height, width, _ = depthwise_values.shape
    local = depthwise_values.reshape(height, width, PARTITIONS, LOCAL_CHANNELS)
    projection = weights.projection_weight.reshape(OUTPUT_CHANNELS, PARTITIONS, LOCAL_CHANNELS)
    return np.einsum("yxpe,ope->yxpo", local, projection)


def output(weights, settings, projected, residual):
    residual = np.asarray(residual, dtype=np.int64)
    y = rq(sat24(weights.output_bias + projected), weights.output_multiplier, weights.output_shift)
    return clamp(y + settings.zo + residual - settings.zr, 0, 255)


def run_layer(weights, settings, image, residual):
    image = np.asarray(image, dtype=np.int64)
    height, width, channels = image.shape
    assert channels == INPUT_CHANNELS and 1 <= width <= MAX_WIDTH and 1 <= height <= MAX_HEIGHT
    assert image.min() >= 0 and image.max() <= 255
    weights.check()
    expanded = expand(weights, settings, image)
    depthwise_values = depthwise(weights, settings, expanded)
    partial = partial_sums(weights, depthwise_values)
    projected = partial.sum(axis=2)
    assert np.abs(projected).max(initial=0) < (1 << 23)
    out = output(weights, settings, projected, residual)
    return Result(expanded, depthwise_values, partial, projected, out)


# memory words

def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * index)
    return word


def unpack_bytes(word, count):
    values = []
    for index in range(count):
        byte = (word >> (8 * index)) & 0xFF
        values.append(byte - 256 if byte & 0x80 else byte)
    return values


def pack_requantizer(bias, multiplier, shift):
    return (int(bias) & 0xFFFFFF) | (int(multiplier) << 24) | (int(shift) << 40)


def unpack_requantizer(word):
    bias = word & 0xFFFFFF
    if bias & 0x800000:
        bias -= 1 << 24
    return bias, (word >> 24) & 0xFFFF, (word >> 40) & 0x3F


def memory_words(weights):
    weights.check()
    memories = {}
    for p in range(PARTITIONS):
        base = LOCAL_CHANNELS * p
        memories[0, p] = [pack_bytes(weights.expansion_weight[base + 8 * (a // 16):base + 8 * (a // 16) + 8, a % 16])
                          for a in range(32)]
        memories[1, p] = [pack_bytes(weights.projection_weight[8 * (a % 2):8 * (a % 2) + 8, base + a // 2])
                          for a in range(32)]
        taps = []
        for e in range(LOCAL_CHANNELS):
            taps.append(pack_bytes(weights.taps[base + e, 0:5]))
            taps.append(pack_bytes(weights.taps[base + e, 5:9]))
        memories[2, p] = taps
        requantizers = [pack_requantizer(weights.expansion_bias[base + e], weights.expansion_multiplier[base + e],
                                         weights.expansion_shift[base + e]) for e in range(LOCAL_CHANNELS)]
        requantizers += [pack_requantizer(weights.depthwise_bias[base + e], weights.depthwise_multiplier[base + e],
                                          weights.depthwise_shift[base + e]) for e in range(LOCAL_CHANNELS)]
        memories[3, p] = requantizers
    memories[4, None] = [pack_requantizer(weights.output_bias[o], weights.output_multiplier[o],
                                          weights.output_shift[o]) for o in range(OUTPUT_CHANNELS)]
    return memories


def weights_from_memories(memories):
    weights = Weights()
    for p in range(PARTITIONS):
        base = LOCAL_CHANNELS * p
        for a in range(32):
            g, c = divmod(a, 16)
            weights.expansion_weight[base + 8 * g:base + 8 * g + 8, c] = unpack_bytes(memories[0, p][a], 8)
            e, h = divmod(a, 2)
            weights.projection_weight[8 * h:8 * h + 8, base + e] = unpack_bytes(memories[1, p][a], 8)
        for e in range(LOCAL_CHANNELS):
            weights.taps[base + e, 0:5] = unpack_bytes(memories[2, p][2 * e], 5)
            weights.taps[base + e, 5:9] = unpack_bytes(memories[2, p][2 * e + 1], 4)
            bias, multiplier, shift = unpack_requantizer(memories[3, p][e])
            weights.expansion_bias[base + e] = bias
            weights.expansion_multiplier[base + e] = multiplier
            weights.expansion_shift[base + e] = shift
            bias, multiplier, shift = unpack_requantizer(memories[3, p][16 + e])
            weights.depthwise_bias[base + e] = bias
            weights.depthwise_multiplier[base + e] = multiplier
            weights.depthwise_shift[base + e] = shift
    for o in range(OUTPUT_CHANNELS):
        bias, multiplier, shift = unpack_requantizer(memories[4, None][o])
        weights.output_bias[o] = bias
        weights.output_multiplier[o] = multiplier
        weights.output_shift[o] = shift
    return weights


# weight stream

def header(memory, mask, address):
    return (memory & 0x7) | ((mask & 0xFF) << 8) | ((address & 0x7F) << 16)


def packet(memory, mask, address, words):
    beats = [(header(memory, mask, address), 0 if words else 1)]
    for index, word in enumerate(words):
        beats.append((word & BEAT_MASK, 1 if index == len(words) - 1 else 0))
    return beats


def weight_packets(weights):
    memories = memory_words(weights)
    beats = []
    for memory in range(4):
        base = memories[memory, 0]
        beats += packet(memory, 0xFF, 0, base)

        # partitions that differ get their own runs of words
        for p in range(1, PARTITIONS):
            words = memories[memory, p]
            address = 0
            while address < len(words):
                if words[address] == base[address]:
                    address += 1
                    continue
                end = address
                while end < len(words) and words[end] != base[end]:
                    end += 1
                beats += packet(memory, 1 << p, address, words[address:end])
                address = end
    beats += packet(4, 0, 0, memories[4, None])
    return beats


def blank_memories():
    memories = {(memory, p): [0] * MEMORY_DEPTH[memory] for memory in range(4) for p in range(PARTITIONS)}
    memories[4, None] = [0] * MEMORY_DEPTH[4]
    return memories


def apply_packets(beats, memories=None):
    if memories is None:
        memories = blank_memories()
    in_packet = False
    memory = mask = address = 0
    for data, last in beats:
        if not in_packet:
            if not last:
                memory = data & 0x7
                mask = (data >> 8) & 0xFF
                address = (data >> 16) & 0x7F
                in_packet = True
            continue
        if memory in MEMORY_DEPTH and address < MEMORY_DEPTH[memory]:
            word = data & (BEAT_MASK if memory in WIDE_MEMORIES else NARROW_MASK)
            if memory == 4:
                memories[4, None][address] = word
            else:
                for p in range(PARTITIONS):
                    if mask >> p & 1:
                        memories[memory, p][address] = word
        address += 1
        if last:
            in_packet = False
    return memories


def decode_packets(beats):
    return weights_from_memories(apply_packets(beats))


# test case

def example_layer(seed=5, width=5, height=4):
    rng = np.random.default_rng(seed)
    local = LOCAL_CHANNELS

    # one partition's contents, repeated, then changed channel by channel
    weights = Weights()
    weights.expansion_weight = np.tile(rng.integers(-40, 41, (local, INPUT_CHANNELS)), (PARTITIONS, 1))
    weights.expansion_bias = np.tile(rng.integers(-12000, 6000, local), PARTITIONS)
    weights.expansion_multiplier = np.tile(rng.integers(10000, 30000, local), PARTITIONS)
    weights.expansion_shift = np.tile(rng.integers(21, 24, local), PARTITIONS)
    weights.taps = np.tile(rng.integers(-50, 80, (local, TAPS)), (PARTITIONS, 1))
    weights.depthwise_bias = np.tile(rng.integers(-3000, 2000, local), PARTITIONS)
    weights.depthwise_multiplier = np.tile(rng.integers(1000, 2500, local), PARTITIONS)
    weights.depthwise_shift = np.tile(rng.integers(17, 20, local), PARTITIONS)
    weights.projection_weight = np.tile(rng.integers(-128, 128, (OUTPUT_CHANNELS, local)), (1, PARTITIONS))
    weights.projection_weight[3] = np.tile(rng.integers(-1, 2, local), PARTITIONS)
    for p in range(1, PARTITIONS):
        base = local * p
        weights.expansion_weight[base:base + 8, p] = rng.integers(-40, 41, 8)
        weights.expansion_bias[base + p] = rng.integers(-12000, 6000)
        weights.depthwise_bias[base + p] = rng.integers(-3000, 2000)
        weights.projection_weight[:, base + p] = rng.integers(-128, 128, OUTPUT_CHANNELS)
        weights.projection_weight[3, base + p] = rng.integers(-1, 2)
    weights.taps[LOCAL_CHANNELS * 7 + 3] = rng.integers(-50, 80, TAPS)

    # extremes: saturating expansion biases, S = 0 in a depthwise channel
    weights.expansion_bias[0::LOCAL_CHANNELS] = SAT_HIGH
    weights.expansion_bias[LOCAL_CHANNELS * 5 + 1] = SAT_LOW
    weights.depthwise_shift[LOCAL_CHANNELS * 2 + 4] = 0
    weights.depthwise_multiplier[LOCAL_CHANNELS * 2 + 4] = 1

    settings = Settings(zr=37, zo=60, c_e=180, c_d=100)
    image = rng.integers(0, 256, (height, width, INPUT_CHANNELS))
    residual = rng.integers(0, 121, (height, width, OUTPUT_CHANNELS))

    # output requantizer centred on this image's projection sums
    projected = run_layer(weights, settings, image, residual).projected.reshape(-1, OUTPUT_CHANNELS)
    spread = np.maximum(projected.std(axis=0), 1)
    weights.output_bias = np.clip(-np.median(projected, axis=0).astype(np.int64) + rng.integers(-3000, 3000, OUTPUT_CHANNELS),
                                  SAT_LOW, SAT_HIGH)
    weights.output_shift = np.full(OUTPUT_CHANNELS, 22)
    weights.output_multiplier = np.clip(np.round(60 * (1 << 22) / spread), 1, 65535).astype(np.int64)

    # output channel 3 at S = 0
    weights.output_bias[3] = 40 - int(np.median(projected[:, 3]))
    weights.output_shift[3] = 0
    weights.output_multiplier[3] = 1
    return weights, settings, image, residual


def example_packets(weights):
    memories = memory_words(weights)
    beats = []

    # dropped: reserved memory code, header-only packet, stale words rewritten below
    beats += packet(5, 0xFF, 0, [0x0123456789ABCDEF] * 3)
    beats += packet(0, 0xFF, 0, [])
    beats += packet(1, 0xFF, 0, [BEAT_MASK] * 4)

    beats += weight_packets(weights)

    # bits above 45 are ignored by memories 2 to 4, and words beyond depth are dropped
    beats += packet(2, 0xFF, 30, [word | (0x3FFFF << 46) for word in memories[2, 0][30:32]] + [0x2AAA, 0x1555])
    return beats


def format_beat(data, last):
    return "%d%016x" % (last, data)


def write_case(directory, command):
    weights, settings, image, residual = example_layer()
    beats = example_packets(weights)
    decoded = decode_packets(beats)
    assert decoded.equals(weights)
    result = run_layer(decoded, settings, image, residual)
    height, width, _ = image.shape
    first_line = "// generated by: %s\n" % command
    registers = (width | (height << 32) | ((settings.zr | settings.zo << 8) << 64)
                 | ((settings.c_e | settings.c_d << 8) << 96))

    def pixel(values):
        return "%032x" % pack_bytes(values)

    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "small_layer_weights.hex"), "w") as handle:
        handle.write(first_line)
        handle.write("// tlast, then the 64-bit beat\n")
        handle.writelines(format_beat(data, last) + "\n" for data, last in beats)
    with open(os.path.join(directory, "small_layer_pixels.hex"), "w") as handle:
        handle.write(first_line)
        handle.write("// registers {RELU6, ZERO_POINT, HEIGHT, WIDTH}, then input pixels, then residual pixels\n")
        handle.write("%032x\n" % registers)
        handle.writelines(pixel(image[y, x]) + "\n" for y in range(height) for x in range(width))
        handle.writelines(pixel(residual[y, x]) + "\n" for y in range(height) for x in range(width))
    with open(os.path.join(directory, "small_layer_expected.hex"), "w") as handle:
        handle.write(first_line)
        handle.write("// output pixels in row-major order\n")
        handle.writelines(pixel(result.out[y, x]) + "\n" for y in range(height) for x in range(width))


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def main(argv=None):
    parser = argparse.ArgumentParser(description="reference model of one inverted-residual layer")
    parser.add_argument("--write-case", metavar="DIR", help="write the small layer case into DIR")
    arguments = parser.parse_args(argv)
    if arguments.write_case:
        write_case(arguments.write_case, "python3 model/ire_model.py --write-case %s" % arguments.write_case)
        return 0
    weights, settings, image, residual = example_layer()
    result = run_layer(weights, settings, image, residual)
    print("example layer %dx%d, expanded zeros %.2f, depthwise zeros %.2f"
          % (image.shape[1], image.shape[0], np.mean(result.expanded == 0), np.mean(result.depthwise == 0)))
    for row in result.out:
        print(" ".join(pixel_hex for pixel_hex in ("%032x" % pack_bytes(values) for values in row)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
