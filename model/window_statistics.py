#!/usr/bin/env python3
"""Monte Carlo figures of the window budget, from the reference model.

It gives the flip-queue depth, the update tails of the first passes and the
passes that cubes need to converge.

Every cube draws its own generator from (seed, BER, cube index), so the
figures do not depend on the number of worker processes.
"""

import argparse
import math
from collections import deque
from multiprocessing import Pool

import numpy as np

import fec3d_model as model

LINES_PER_BANK = 1024
BUFFER_DEPTH = 4
PASS_CAP = 30


# update traffic of a pass

def pass_traffic(record):
    """(line, first and second crossing bank, flip bank) of each correction."""
    first_line, second_line, (x, y, z) = model.crossings(record.axis, record.lines, record.positions)
    return record.lines, model.store_bank(first_line), model.store_bank(second_line), model.cube_bank(y, z)


def queue_tail(lines, first_bank, second_bank, flip_bank, lanes, flip_ports):
    """Cycles past the read steps until every lane buffer is empty.

    One read-modify-write per syndrome bank per cycle (four banks in each of
    the two crossing stores), round-robin over the lane buffer heads. With
    flip_ports, each flip queue also takes one entry per cycle. A read step
    waits while any lane buffer is full.
    """
    steps = 4096 // lanes
    per_step = [[] for _ in range(steps)]
    for line, first, second, flip in zip(lines.tolist(), first_bank.tolist(), second_bank.tolist(),
                                         flip_bank.tolist()):
        requests = {first, 4 + second}
        if flip_ports:
            requests.add(8 + flip)
        per_step[line // lanes].append((line % lanes, requests))

    buffers = [deque() for _ in range(lanes)]
    pointer = [0] * 12
    busy = set()
    step = 0
    cycle = 0
    last_service = -1
    while step < steps or busy:

        # arbitration over buffer heads
        requests = {}
        for lane in busy:
            for resource in buffers[lane][0]:
                requests.setdefault(resource, []).append(lane)
        for resource, candidates in requests.items():
            start = pointer[resource]
            lane = min(candidates, key=lambda candidate: (candidate - start) % lanes)
            pointer[resource] = (lane + 1) % lanes
            buffers[lane][0].discard(resource)
            last_service = cycle
        for lane in list(busy):
            if not buffers[lane][0]:
                buffers[lane].popleft()
                if not buffers[lane]:
                    busy.discard(lane)

        # next read step
        if step < steps and all(len(buffers[lane]) < BUFFER_DEPTH for lane in busy):
            for lane, resources in per_step[step]:
                buffers[lane].append(set(resources))
                busy.add(lane)
            step += 1
        cycle += 1

    return max(0, last_service + 1 - steps), cycle - steps


# one cube

def cube_figures(task):
    seed, ber, index, with_queues = task
    rng = np.random.default_rng([seed, int(round(ber * 1e6)), index])
    clean = model.random_cube(rng)
    errors = model.error_pattern(rng, ber)
    decoder = model.Decoder(clean ^ errors)

    records = []
    converged_after = -1
    for index_pass in range(PASS_CAP):
        records.append(decoder.run_pass(index_pass % 3))
        if index_pass >= 2 and all(r.corrections == 0 for r in records[-3:]):
            converged_after = index_pass + 1
            break

    lines, first_bank, second_bank, flip_bank = pass_traffic(records[0])
    figures = {
        "errors": int(errors.sum()),
        "first_pass": records[0].corrections,
        "pass_corrections": [r.corrections for r in records],
        "flip_banks": np.bincount(flip_bank, minlength=4).tolist(),
        "converged_after": converged_after,
        "residual": int((decoder.bits ^ clean).sum()),
    }
    if with_queues:
        for lanes in (32, 16):
            figures[f"tail_{lanes}"] = queue_tail(lines, first_bank, second_bank, flip_bank, lanes, False)
            figures[f"tail_flip_{lanes}"] = queue_tail(lines, first_bank, second_bank, flip_bank, lanes, True)
            figures[f"later_tail_{lanes}"] = max(
                queue_tail(*pass_traffic(record), lanes, True)[0] for record in records[1:4])
    return figures


# tails and depths

def binomial_tail(trials, probability, depth):
    """P(count > depth) for a binomial count."""
    total = 0.0
    for count in range(depth + 1, trials + 1):
        log_term = (math.lgamma(trials + 1) - math.lgamma(count + 1) - math.lgamma(trials - count + 1)
                    + count * math.log(probability) + (trials - count) * math.log1p(-probability))
        total += math.exp(log_term)
    return total


def normal_tail(mean, deviation, depth):
    return 0.5 * math.erfc((depth + 0.5 - mean) / (deviation * math.sqrt(2)))


def cube_overflow(bank_tail):
    return 1.0 - (1.0 - bank_tail) ** 4


def depth_for(tail, target):
    depth = 1
    while cube_overflow(tail(depth)) >= target:
        depth += 1
    return depth


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, math.ceil(fraction * len(ordered)) - 1)]


# report

def report_ber(results, ber, with_queues):
    cubes = len(results)
    banks = np.array([r["flip_banks"] for r in results]).ravel()
    first = np.array([r["first_pass"] for r in results])
    errors = np.array([r["errors"] for r in results])
    mean = banks.mean()
    deviation = banks.std(ddof=1)
    print(f"BER {ber:g}: {cubes} cubes, {errors.mean():.1f} errors per cube (measured BER {errors.mean() / 262144:.2e})")
    print(f"  first pass corrections per cube: mean {first.mean():.1f}, sd {first.std(ddof=1):.1f}, "
          f"max {first.max()}")
    print(f"  first pass corrections per flip-queue bank: mean {mean:.1f}, sd {deviation:.2f}, "
          f"max {banks.max()} of {banks.size} banks")

    if with_queues:
        probability = mean / LINES_PER_BANK
        binomial_depth = depth_for(lambda d: binomial_tail(LINES_PER_BANK, probability, d), 1e-6)
        normal_depth = depth_for(lambda d: normal_tail(mean, deviation, d), 1e-6)
        print(f"  queue depth for overflow below 1e-6 per cube: {binomial_depth} (binomial fit, "
              f"1024 lines at {probability:.4f}), {normal_depth} (normal fit)")
        for depth in (binomial_depth, 176):
            print(f"    depth {depth}: overflow per cube {cube_overflow(binomial_tail(LINES_PER_BANK, probability, depth)):.1e}"
                  f" (binomial), {cube_overflow(normal_tail(mean, deviation, depth)):.1e} (normal)")
        print(f"    cubes of this run with a bank above 176: {int((banks.reshape(-1, 4).max(axis=1) > 176).sum())}")

        for lanes in (32, 16):
            steps = 4096 // lanes
            per_cycle = first.mean() / steps
            print(f"  {lanes} lanes, first pass of {steps} read steps: {per_cycle:.2f} corrections per cycle, "
                  f"{per_cycle / 4:.3f} updates per syndrome bank per cycle")
            for key, label in ((f"tail_{lanes}", "syndrome banks"), (f"tail_flip_{lanes}", "syndrome banks and flip-queue ports")):
                tails = [r[key][0] for r in results]
                stalls = [r[key][1] for r in results]
                print(f"    tail past the pass ({label}): mean {np.mean(tails):.1f}, "
                      f"99.9th percentile {percentile(tails, 0.999)}, max {max(tails)} cycles; "
                      f"99.9th percentile of read stalls {percentile(stalls, 0.999)}")

    means = []
    for index in range(6):
        means.append(np.mean([r["pass_corrections"][index] if index < len(r["pass_corrections"]) else 0
                              for r in results]))
    print("  corrections per pass, mean over cubes (passes 1 to 6): " + ", ".join(f"{m:.2f}" for m in means))
    if with_queues:
        for lanes in (32, 16):
            later = [r[f"later_tail_{lanes}"] for r in results]
            print(f"  {lanes} lanes, largest tail of passes 2 to 4 (with flip-queue ports): "
                  f"99.9th percentile {percentile(later, 0.999)}, max {max(later)} cycles")

    converged = [r["converged_after"] for r in results]
    never = sum(1 for c in converged if c < 0)
    finite = [c for c in converged if c > 0]
    histogram = {count: finite.count(count) for count in sorted(set(finite))}
    print(f"  passes until convergence (last correcting pass + 3): "
          + ", ".join(f"{count}: {number}" for count, number in histogram.items())
          + (f", none within {PASS_CAP}: {never}" if never else ""))
    for limit in (12, 6):
        within = sum(1 for c in converged if 0 < c <= limit)
        print(f"    converged within {limit} passes: {within} of {cubes}")
    residual = [r["residual"] for r in results]
    print(f"  cubes with residual errors after convergence: {sum(1 for r in residual if r)}, "
          f"residual bits in all: {sum(residual)}")


def main():
    parser = argparse.ArgumentParser(description="fec3d window statistics")
    parser.add_argument("--cubes", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    print(f"window_statistics.py --seed {arguments.seed} --cubes {arguments.cubes}")
    with Pool(arguments.threads) as pool:
        for ber, with_queues in ((2e-3, True), (3.5e-3, False)):
            tasks = [(arguments.seed, ber, index, with_queues) for index in range(arguments.cubes)]
            results = pool.map(cube_figures, tasks, chunksize=16)
            report_ber(results, ber, with_queues)


if __name__ == "__main__":
    main()
