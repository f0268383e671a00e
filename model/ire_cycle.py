#!/usr/bin/env python3
import argparse
import os
import sys
from collections import deque
from dataclasses import dataclass, replace

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ire_model as model  # noqa: E402

PARTITIONS = 8
LOCAL_CHANNELS = 16
QUEUE_DEPTHS = (2, 4, 6, 8)
PSUM_SLOT_COUNTS = (2, 4, 8, 16)
TARGET = 36
TARGET_MARGIN = 1


@dataclass(frozen=True)
class Timing:
    step_slots: int = 2
    expansion_cycles: int = 32
    depthwise_cycles: int = 32
    cycles_per_nonzero: int = 4
    projection_overhead: int = 2
    broadcast_latency: int = 3
    credit_latency: int = 3
    drain_beats: int = 8
    drain_first_beat: int = 3
    psum_words: int = 6


class Partition:
    def __init__(self):
        self.slots = deque()
        self.last_start = None
        self.steps_started = 0
        self.held = None
        self.output_register = None
        self.queue = deque()
        self.projecting = False
        self.finish = 0
        self.write_words = 0
        self.store = 0
        self.load_words = 0
        self.staging = "empty"
        self.staging_free = 0


def simulate(nonzeros, width, height, queue_depth, psum_slots, timing=Timing()):
    nonzeros = np.asarray(nonzeros)
    outputs = width * height
    assert nonzeros.shape == (outputs, PARTITIONS)
    fill = min(height, 2) * width
    steps = fill + outputs
    parts = [Partition() for _ in range(PARTITIONS)]
    credits = [timing.step_slots] * PARTITIONS
    credit_returns = [deque() for _ in range(PARTITIONS)]
    drain_counts = [0] * PARTITIONS
    ready_returns = [deque() for _ in range(PARTITIONS)]
    drain_arrivals = deque()
    steps_issued = 0
    drains_issued = 0
    last_drain = -timing.drain_beats
    drain_times = []
    limit = 200 * steps + 1000

    t = 0
    while drains_issued < outputs:
        if t > limit:
            raise RuntimeError("no progress by cycle %d: %d steps, %d drains" % (t, steps_issued, drains_issued))

        # sequencer: returns, then one broadcast beat, drain first
        for p in range(PARTITIONS):
            while credit_returns[p] and credit_returns[p][0] <= t:
                credit_returns[p].popleft()
                credits[p] += 1
            while ready_returns[p] and ready_returns[p][0] <= t:
                ready_returns[p].popleft()
                drain_counts[p] += 1
        if min(drain_counts) > 0 and t - last_drain >= timing.drain_beats:
            for p in range(PARTITIONS):
                drain_counts[p] -= 1
            drain_arrivals.append(t + timing.broadcast_latency)
            drain_times.append(t)
            last_drain = t
            drains_issued += 1
        elif steps_issued < steps and min(credits) > 0:
            for p in range(PARTITIONS):
                credits[p] -= 1
                parts[p].slots.append(t + timing.broadcast_latency)
            steps_issued += 1

        drain_now = bool(drain_arrivals) and drain_arrivals[0] == t
        if drain_now:
            drain_arrivals.popleft()
        odd = t & 1

        for p, part in enumerate(parts):
            # staging register and DRAIN
            # the staging register takes the next pixel only after its last beat has left
            if drain_now:
                assert part.staging == "full"
                part.staging = "draining"
                part.staging_free = t + timing.drain_first_beat + timing.drain_beats - 1
            if part.staging == "draining" and t >= part.staging_free:
                part.staging = "empty"

            # macro port, odd cycles: staging loads ahead of store writes
            if odd:
                if part.load_words == 0 and part.staging == "empty" and part.store > 0:
                    part.load_words = timing.psum_words
                    part.staging = "loading"
                if part.load_words > 0:
                    part.load_words -= 1
                    if part.load_words == 0:
                        part.store -= 1
                        part.staging = "full"
                        ready_returns[p].append(t + timing.credit_latency)
                elif part.write_words > 0:
                    part.write_words -= 1
                    if part.write_words == 0:
                        part.store += 1

            # projection: hand finished sums to the write buffer, then take the queue head
            # the write buffer (16 x 24 bits) lets the next pixel start while six words go to the store
            if part.projecting and t >= part.finish and part.write_words == 0 and part.store < psum_slots:
                part.write_words = timing.psum_words
                part.projecting = False
            if not part.projecting and part.queue:
                part.finish = t + timing.cycles_per_nonzero * part.queue.popleft() + timing.projection_overhead
                part.projecting = True

            # depthwise output register into the queue
            if part.output_register is not None and len(part.queue) < queue_depth:
                part.queue.append(part.output_register)
                part.output_register = None
            if part.held is not None and part.held[0] <= t and part.output_register is None:
                part.output_register = part.held[1]
                part.held = None

            # step start
            if (part.slots and part.slots[0] < t and part.held is None
                    and (part.last_start is None or t - part.last_start >= timing.expansion_cycles)):
                part.slots.popleft()
                step = part.steps_started
                part.steps_started += 1
                part.last_start = t
                credit_returns[p].append(t + timing.credit_latency)
                if step >= fill:
                    part.held = (t + timing.depthwise_cycles, int(nonzeros[step - fill, p]))
        t += 1

    return (drain_times[-1] - drain_times[0]) / (outputs - 1)


# workloads

def smooth_image(rng, height, width, channels, sigma):
    radius = int(3 * sigma)
    kernel = np.exp(-0.5 * (np.arange(-radius, radius + 1) / sigma) ** 2)
    kernel /= kernel.sum()
    noise = rng.standard_normal((height + 2 * radius, width + 2 * radius, channels))
    rows = np.apply_along_axis(lambda line: np.convolve(line, kernel, mode="valid"), 0, noise)
    both = np.apply_along_axis(lambda line: np.convolve(line, kernel, mode="valid"), 1, rows)
    both /= both.std(axis=(0, 1))
    return np.clip(np.round(128 + 50 * both), 0, 255).astype(np.int64)


def scale_to(acc, codes):
    spread = np.maximum(acc.reshape(-1, acc.shape[-1]).std(axis=0), 1)
    return np.clip(np.round(codes * (1 << 16) / spread), 1, 65535).astype(np.int64)


def half_zero_bias(acc, multiplier, shift):
    # an all-zero window gives many sums of exactly 0, so a channel's density can jump across 0.5
    flat = acc.reshape(-1, acc.shape[-1])
    channels = flat.shape[1]
    below = np.zeros(channels, np.int64)
    above = np.zeros(channels, np.int64)
    density_below = np.zeros(channels)
    density_above = np.zeros(channels)
    for j in range(channels):
        def density(value):
            return np.mean(model.rq(model.sat24(flat[:, j] + value), multiplier[j], shift[j]) > 0)
        low, high = model.SAT_LOW, model.SAT_HIGH
        while high - low > 1:
            middle = (low + high) // 2
            if density(middle) >= 0.5:
                high = middle
            else:
                low = middle
        below[j], above[j] = low, high
        density_below[j], density_above[j] = density(low), density(high)

    # per partition, the choice of sides whose densities add up closest to half
    choices = (np.arange(1 << LOCAL_CHANNELS)[:, None] >> np.arange(LOCAL_CHANNELS)) & 1
    bias = np.zeros(channels, np.int64)
    for p in range(channels // LOCAL_CHANNELS):
        part = slice(LOCAL_CHANNELS * p, LOCAL_CHANNELS * (p + 1))
        totals = density_below[part].sum() + choices @ (density_above[part] - density_below[part])
        best = choices[np.argmin(np.abs(totals - LOCAL_CHANNELS / 2))]
        bias[part] = np.where(best == 1, above[part], below[part])
    return bias


def data_nonzeros(width=80, height=16, seed=11, sigma=4.0):
    rng = np.random.default_rng(seed)
    image = smooth_image(rng, height, width, model.INPUT_CHANNELS, sigma)
    weights = model.Weights()
    settings = model.Settings()

    # expansion set for half zeros
    weights.expansion_weight = rng.integers(-127, 128, (model.EXPANDED_CHANNELS, model.INPUT_CHANNELS))
    acc = model.expansion_sums(weights, image)
    weights.expansion_multiplier = scale_to(acc, 60)
    weights.expansion_shift[:] = 16
    weights.expansion_bias = half_zero_bias(acc, weights.expansion_multiplier, weights.expansion_shift)
    expanded = model.expand(weights, settings, image)

    # depthwise likewise
    weights.taps = rng.integers(-127, 128, (model.EXPANDED_CHANNELS, model.TAPS))
    acc = model.depthwise_sums(weights, expanded)
    weights.depthwise_multiplier = scale_to(acc, 60)
    weights.depthwise_shift[:] = 16
    weights.depthwise_bias = half_zero_bias(acc, weights.depthwise_multiplier, weights.depthwise_shift)
    depthwise_values = model.depthwise(weights, settings, expanded)

    nonzero = depthwise_values.reshape(height * width, PARTITIONS, LOCAL_CHANNELS) > 0
    return nonzero.sum(axis=2), np.mean(expanded == 0), persistence(depthwise_values > 0)


def persistence(nonzero):
    return np.mean(nonzero[:, 1:] == nonzero[:, :-1])


def independent_nonzeros(width=80, height=16, seed=12, density=0.5):
    rng = np.random.default_rng(seed)
    nonzero = rng.random((height, width, PARTITIONS * LOCAL_CHANNELS)) < density
    return nonzero.reshape(height * width, PARTITIONS, LOCAL_CHANNELS).sum(axis=2), persistence(nonzero)


def review_nonzeros(width=80, height=8):
    row = np.zeros((width, PARTITIONS), np.int64)
    row[:width // 2, :4] = 10
    row[:width // 2, 4:] = 6
    row[width // 2:, :4] = 6
    row[width // 2:, 4:] = 10
    return np.tile(row, (height, 1))


def workloads():
    data, expanded_zeros, data_persistence = data_nonzeros()
    independent, independent_persistence = independent_nonzeros()
    return [
        ("a", "zeros from the data", data, 80, 16,
         "expanded zeros %.2f, depthwise nonzeros %.2f a partition, state kept to the next pixel %.2f"
         % (expanded_zeros, data.mean(), data_persistence)),
        ("b", "independent zeros", independent, 80, 16,
         "depthwise nonzeros %.2f a partition, state kept to the next pixel %.2f"
         % (independent.mean(), independent_persistence)),
        ("c", "review case", review_nonzeros(), 80, 8, "10 and 6 nonzeros, swapped at mid-row"),
    ]


def run(job):
    key, nonzeros, width, height, queue_depth, psum_slots, timing = job
    if isinstance(nonzeros, int):
        nonzeros = data_nonzeros(seed=nonzeros)[0]
    return key, simulate(nonzeros, width, height, queue_depth, psum_slots, timing)


def run_jobs(jobs, processes):
    if processes > 1:
        from multiprocessing import Pool
        with Pool(processes) as pool:
            return dict(pool.map(run, jobs))
    return dict(map(run, jobs))


def report(processes, queue_depths=QUEUE_DEPTHS, psum_counts=PSUM_SLOT_COUNTS,
           overheads=(2, 0), extra_depths=(12, 16, 24, 32), seeds=range(11, 21)):
    loads = workloads()
    limit = TARGET - TARGET_MARGIN
    timings = {overhead: replace(Timing(), projection_overhead=overhead) for overhead in overheads}
    jobs = [((overhead, name, q, s), nonzeros, width, height, q, s, timings[overhead])
            for overhead in overheads for name, _, nonzeros, width, height, _ in loads
            for q in queue_depths + extra_depths for s in psum_counts if s == 16 or q in queue_depths]
    spread_depths = (4, 6, 8)
    jobs += [(("seed", overhead, seed, q), seed, 80, 16, q, 16, timings[overhead])
             for overhead in overheads for seed in seeds for q in spread_depths]
    results = run_jobs(jobs, processes)

    lines = ["Cycles per output pixel, first output to last (target %d, model limit %d)." % (TARGET, limit), ""]
    for name, title, _, width, height, note in loads:
        lines.append("(%s) %s, %d x %d: %s" % (name, title, width, height, note))
    for overhead in overheads:
        lines += ["", "Projection overhead %d cycles a pixel." % overhead, ""]
        header = ["case", "QUEUE_DEPTH"] + ["PSUM_SLOTS %d" % s for s in psum_counts]
        rows = [["(%s)" % name, str(q)] + ["%.2f" % results[overhead, name, q, s] for s in psum_counts]
                for name, *_ in loads for q in queue_depths]
        lines += simple_table(header, rows)
        lines.append("")
        misses = ["(%s) %.2f" % (name, results[overhead, name, 4, 16]) for name, *_ in loads
                  if results[overhead, name, 4, 16] > limit]
        lines.append("QUEUE_DEPTH 4, PSUM_SLOTS 16: %s." % ("meets the limit in every case" if not misses
                                                           else "misses the limit in " + ", ".join(misses)))
        passing = [(q, s) for q in queue_depths for s in psum_counts
                   if all(results[overhead, name, q, s] <= limit for name, *_ in loads)]
        if passing:
            smallest = min(passing, key=lambda pair: (pair[0], pair[1]))
            lines.append("Smallest depths meeting the limit in every case: QUEUE_DEPTH %d, PSUM_SLOTS %d."
                         % smallest)
        else:
            lines.append("No depths in the table meet the limit in every case.")
        deeper = ", ".join("%d: %.2f" % (q, results[overhead, loads[0][0], q, 16]) for q in extra_depths)
        lines.append("(%s) at PSUM_SLOTS 16 and QUEUE_DEPTH %s." % (loads[0][0], deeper))

    lines += ["", "(a) over images %d to %d, PSUM_SLOTS 16: least, mean and most cycles a pixel, and images over the limit."
              % (seeds[0], seeds[-1]), ""]
    header = ["overhead"] + ["QUEUE_DEPTH %d" % q for q in spread_depths]
    rows = []
    for overhead in overheads:
        row = [str(overhead)]
        for q in spread_depths:
            values = [results["seed", overhead, seed, q] for seed in seeds]
            row.append("%.2f %.2f %.2f, %d" % (min(values), np.mean(values), max(values),
                                               sum(value > limit for value in values)))
        rows.append(row)
    lines += simple_table(header, rows)
    return "\n".join(lines)


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main(argv=None):
    parser = argparse.ArgumentParser(description="cycle model of the lockstep step schedule")
    parser.add_argument("--report", action="store_true", help="print the table of cycles per output pixel")
    parser.add_argument("--jobs", type=int, default=2, help="worker processes (default 2)")
    parser.add_argument("--queue-depth", type=int, default=4)
    parser.add_argument("--psum-slots", type=int, default=16)
    parser.add_argument("--overhead", type=int, default=Timing().projection_overhead,
                        help="projection cycles a pixel beyond 4 a nonzero")
    arguments = parser.parse_args(argv)
    if arguments.report:
        print(report(arguments.jobs))
        return 0
    for name, title, nonzeros, width, height, note in workloads():
        timing = replace(Timing(), projection_overhead=arguments.overhead)
        rate = simulate(nonzeros, width, height, arguments.queue_depth, arguments.psum_slots, timing)
        print("(%s) %-20s %.2f cycles a pixel  (%s)" % (name, title, rate, note))
    return 0


if __name__ == "__main__":
    sys.exit(main())
