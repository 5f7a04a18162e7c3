#!/usr/bin/env python3
"""Overrun rate and window margins at several bit-error ratios.

Each cube is decoded by the reference model, and its window is then played
cycle by cycle, register for register as the RTL's sequencer, lane buffers,
update network, flip queues and appliers run it. Every cube draws its own
generator from (seed, BER, cube index). The cubes of one BER run as one
stream, because the arbiters' pointers pass from each window to the next,
and each record keeps the pointers that its window started from.
"""

import argparse
import bisect
import csv
import json
import math
import os
import shlex
import sys
import time
from collections import deque

import numpy as np

import fec3d_model as model

WINDOW_CYCLES = 2044
LAST_CYCLE = WINDOW_CYCLES - 1
CUBE_INTERVAL = 2048
LATENCY_CYCLES = 4098
LATENCY_LIMIT = 4100
LOAD_END = 266
QUEUE_DEPTH = 176
CUT_ALLOWANCE = 12
BUFFER_STORAGE = 8
BUFFER_IN_FLIGHT = 5
CLOCK_HZ = 1.41e9
INSTANCES = 8
LEAST_CUBES = 10000
DEFAULT_BERS = (2e-3, 2.5e-3, 3e-3)
PERCENTILE = 0.9999

# A cut this late holds the x and y stores until the next cube's copy can no
# longer finish within that cube's load phase. Windows are played on their
# own, so such cuts are counted and not carried into the next window.
LATE_CUT = 2000

FIRST = 1
SECOND = 2
FLIP = 4


# traffic of a cube

def cube_passes(errors, lanes):
    """Reference decode of an error pattern on the all-zero codeword.

    Syndromes and corrections depend only on the errors, so the data part
    of the cube is left out. Returns the model's result and, for each pass
    of the window, the corrections by read step as (lane, first bank,
    second bank, flip bank).
    """
    result = model.decode(errors, lanes=lanes)
    steps = 4096 // lanes
    traffic = []
    for record in result.records:
        first_line, second_line, (x, y, z) = model.crossings(record.axis, record.lines, record.positions)
        by_step = {}
        for line, first, second, flip in zip(record.lines.tolist(), model.store_bank(first_line).tolist(),
                                             model.store_bank(second_line).tolist(),
                                             model.cube_bank(y, z).tolist()):
            by_step.setdefault(line // lanes, []).append((line % lanes, (first, second, flip)))
        traffic.append(by_step)
    passes_total = model.pass_count(3 * lanes // 8, lanes)
    while len(traffic) < passes_total:
        traffic.append({})
    assert all(max(s, default=0) < steps for s in traffic)
    return result, traffic


def cube_errors(seed, ber, index):
    rng = np.random.default_rng([seed, int(round(ber * 1e7)), index])
    return model.error_pattern(rng, ber)


# window timing

def play_window(traffic, lanes=16, depth=QUEUE_DEPTH, load_end=LOAD_END, pointers=None):
    """Play one window and return its timing figures.

    traffic holds each pass's corrections by read step, as cube_passes
    gives them. Cycle numbers are window cycles. Every register takes its
    next value at the end of the cycle from the values held during it, as
    in the RTL. The round-robin pointers of the arbiters are the only state
    that one window hands to the next; pass the last window's pointers to
    play a stream of cubes.
    """
    steps = 4096 // lanes
    passes_total = len(traffic)
    full_level = BUFFER_STORAGE + 1 - BUFFER_IN_FLIGHT
    space_level = depth - 2
    lane_masks = [1 << lane for lane in range(lanes)]
    above_masks = [((1 << lanes) - 1) ^ ((2 << lane) - 1) for lane in range(lanes)]
    traffic_steps = [sorted(by_step) for by_step in traffic]

    # Corrections of each pass. The syndrome stores count the lines of odd
    # parity, and each of them is corrected exactly once in its pass.
    pass_lines = [sum(len(entries) for entries in by_step.values()) for by_step in traffic]

    # sequencer
    stopped = False
    pass_index = -1
    drop_crossing = False
    reading = False
    next_step = 0
    settle = 0
    commit_through = False
    commit = False
    flush = False
    decoded_pass = 0
    pushed_pass = 0
    odd_lines = 0
    stall_seen = False
    stuck_seen = False
    occupancy_seen = 0
    early_need = 0
    early_fits = False
    short_of_time = False
    busy_stage = False
    busy_seen = False
    appliers_idle_seen = True
    history = 0
    history_count = 0
    converged = False
    passes_completed = 0
    issued = deque()
    push_at = {}
    count_at = {}
    by_step = {}

    # Lane buffers as lane masks: valid heads, the grants each head still
    # waits for (first crossing, second crossing, flip), the heads of each
    # kind and bank, and the entries behind each head.
    heads = 0
    pending = [0, 0, 0]
    bank_heads = [0] * 12
    head_bank = [(0, 0, 0)] * lanes
    storage = [deque() for _ in range(lanes)]
    nearly_full = 0

    # Network, indexed by 4 kind + bank: requests held beside the arbiters,
    # registered grants, round-robin pointers and registered outputs.
    held = [0] * 12
    granted_before = [0, 0, 0]
    above = list(pointers) if pointers else [0] * 12
    update_valid = False
    flip_valid_out = [False] * 4
    network_state = False
    modify_valid = False

    # flip queues and appliers
    stored = [0] * 4
    committed = [0] * 4
    uncommitted = [False] * 4
    occupancy = [0] * 4
    space = [True] * 4
    stuck = [False] * 4
    flip_valid = [False] * 4
    settled = [True] * 4
    holding = [False] * 4
    write_phase = [False] * 4
    ready = [True] * 4

    figures = {
        "barriers": [],
        "early_commit": -1,
        "early_commits": 0,
        "early_passes": 0,
        "early_end": -1,
        "early_cut": False,
        "cut": -1,
        "cut_pass": -1,
        "stuck": False,
        "first_end": -1,
        "passes_end": -1,
        "last_write": -1,
    }

    def queue_cycle(cycle, push_flags, flush, commit_all):
        for bank in range(4):
            push = push_flags[bank] and not flush
            flip_held = flip_valid[bank]
            applying = holding[bank]
            if not committed[bank] and not flip_held and not applying:
                # nothing to apply: the bank only gathers flips
                if not push and not stored[bank] and not uncommitted[bank] and ready[bank]:
                    continue
                stored_kept = 0 if flush else stored[bank] + push
                uncommitted_next = not flush and not commit_all and (uncommitted[bank] or push)
                committed[bank] = stored_kept if commit_all else 0
                stored[bank] = stored_kept
                uncommitted[bank] = uncommitted_next
                occupancy[bank] = stored_kept
                space[bank] = stored_kept <= space_level
                stuck[bank] = uncommitted_next and stored_kept > space_level
                settled[bank] = True
                ready[bank] = True
                continue
            take = flip_held and ready[bank]
            reload = committed[bank] != 0 and settled[bank] and (not flip_held or take)
            stored_pushed = stored[bank] + push
            stored_kept = committed[bank] if flush else stored_pushed
            committed_kept = stored_pushed if (not flush and commit_all) else committed[bank]
            uncommitted_next = not flush and not commit_all and (uncommitted[bank] or push)
            committed[bank] = committed_kept - reload
            stored[bank] = stored_kept - reload
            uncommitted[bank] = uncommitted_next
            occupancy[bank] = stored_kept + 1 if (flip_held and not take) else stored_kept
            limit = space_level + 1 if reload else space_level
            space[bank] = stored_kept <= limit
            stuck[bank] = uncommitted_next and stored_kept > limit
            flip_valid[bank] = reload or (flip_held and not take)
            settled[bank] = not reload
            writing = applying and not write_phase[bank]
            if writing:
                figures["last_write"] = cycle + 1
            holding_next = take or writing
            write_next = not take and writing
            holding[bank] = holding_next
            write_phase[bank] = write_next
            ready[bank] = not holding_next or write_next

    stall_cycles = 0
    cut_margin = WINDOW_CYCLES
    early_margin = WINDOW_CYCLES
    queue_peak = 0
    cycle = load_end
    first_start = True
    while cycle <= LAST_CYCLE:
        cycles_left = LAST_CYCLE - cycle
        in_pass = pass_index >= 0 and not stopped

        # Quiet read steps: with the lanes and the network empty and no
        # correction in the steps to come, a cycle only issues a step and
        # moves the flip queues on. Those cycles run here without the lanes.
        if (in_pass and reading and not heads and not network_state and not flush and not commit
                and not stall_seen and not stuck_seen and not short_of_time and settle == 0
                and not push_at and not count_at and max(stored) < space_level and cycle < LAST_CYCLE - 1
                and next_step not in by_step):
            queues_busy = any(stored) or any(flip_valid) or any(holding) or any(occupancy) or any(uncommitted)
            position = bisect.bisect_left(traffic_steps[pass_index], next_step)
            following = traffic_steps[pass_index][position] if position < len(traffic_steps[pass_index]) else steps
            quiet_end = min(cycle + following - next_step, LAST_CYCLE - 1)
            no_flips = [False] * 4

            # With the queues empty as well, nothing but the step count moves.
            # Jump to the last quiet cycle but one, whose registers follow.
            jump = quiet_end - cycle - 2
            if (jump > 0 and not queues_busy and occupancy_seen == 0 and appliers_idle_seen
                    and quiet_end < LAST_CYCLE - 2 * CUT_ALLOWANCE):
                for offset in range(jump):
                    if issued and issued[0] + 7 == cycle + offset:
                        issued.popleft()
                    issued.append(cycle + offset)
                next_step += jump
                cycle += jump
                busy_seen = busy_stage = True

                # the tests as registered in the last jumped cycle, with no
                # flip in the queues and none entering
                future_flips = max(0, odd_lines - pushed_pass)
                early_fits = LAST_CYCLE - (cycle - 1) >= 2 * future_flips + (steps - next_step + 2) + CUT_ALLOWANCE
                early_need = 2 * future_flips + (steps - next_step + 1) + CUT_ALLOWANCE
                if commit_through:
                    early_margin = min(early_margin, LAST_CYCLE - (cycle - 1) - CUT_ALLOWANCE)
                else:
                    cut_margin = min(cut_margin, LAST_CYCLE - (cycle - 1) - CUT_ALLOWANCE)
            while cycle < quiet_end and not short_of_time:
                cycles_left = LAST_CYCLE - cycle
                if commit_through:
                    early_margin = min(early_margin, cycles_left - 2 * occupancy_seen - CUT_ALLOWANCE)
                else:
                    cut_margin = min(cut_margin, cycles_left - 2 * occupancy_seen - CUT_ALLOWANCE)
                if occupancy_seen > queue_peak:
                    queue_peak = occupancy_seen
                future_flips = max(0, odd_lines - pushed_pass)
                occupancy_now = max(occupancy)
                appliers_idle = not any(holding)
                if queues_busy:
                    queue_cycle(cycle, no_flips, False, commit_through)
                    queues_busy = (any(stored) or any(flip_valid) or any(holding) or any(occupancy)
                                   or any(uncommitted))
                early_fits = cycles_left >= early_need
                early_need = 2 * (occupancy_seen + future_flips) + (steps - next_step) + CUT_ALLOWANCE
                short_of_time = cycles_left < 2 * occupancy_seen + CUT_ALLOWANCE
                occupancy_seen = occupancy_now
                appliers_idle_seen = appliers_idle
                busy_seen = busy_stage
                busy_stage = True
                if issued and issued[0] + 7 == cycle:
                    issued.popleft()
                issued.append(cycle)
                if next_step == steps - 1:
                    reading = False
                next_step += 1
                cycle += 1
            continue

        # read pipeline: lane pushes 4 cycles after the issue, counts after 7
        pipeline_busy = bool(issued)
        pushes = push_at.pop(cycle, None) if push_at else None
        counting = None
        if issued and issued[0] + 7 == cycle:
            issued.popleft()
            counting = count_at.pop(cycle, 0) if count_at else 0

        # arbiters, each granting the lowest request above its last grant;
        # the lanes see the grants of the cycle before
        granted_now = [0, 0, 0]
        flip_grant = [False] * 4
        update_grant = False
        if network_state:
            for index in range(12):
                request = held[index]
                if request and (index < 8 or space[index - 8]):
                    preferred = request & above[index]
                    if preferred:
                        request = preferred
                    winner = request & -request
                    above[index] = above_masks[winner.bit_length() - 1]
                    granted_now[index >> 2] |= winner
                    if index < 8:
                        update_grant = True
                    else:
                        flip_grant[index - 8] = True

        # requests held for the next cycle, from the heads as they stand
        if heads:
            first = pending[0] & ~(granted_now[0] | granted_before[0])
            second = pending[1] & ~(granted_now[1] | granted_before[1])
            flip = pending[2] & ~(granted_now[2] | granted_before[2])
            held_next = [first & bank_heads[0], first & bank_heads[1], first & bank_heads[2], first & bank_heads[3],
                         second & bank_heads[4], second & bank_heads[5], second & bank_heads[6], second & bank_heads[7],
                         flip & bank_heads[8], flip & bank_heads[9], flip & bank_heads[10], flip & bank_heads[11]]
        else:
            held_next = None

        # sequencer decisions
        cut = in_pass and ((short_of_time and not commit_through) or cycle == LAST_CYCLE - 1)
        barrier = in_pass and settle == 0 and not busy_seen and not cut
        last_pass = pass_index == passes_total - 1
        pass_start = first_start or (barrier and not last_pass)
        stop = cut or (barrier and last_pass)
        early_commit = in_pass and settle == 0 and not commit_through and not cut and not barrier and stuck_seen and early_fits
        issue = reading and not stall_seen and not stop
        busy_sources = reading or pipeline_busy or bool(heads) or network_state
        future_flips = max(0, odd_lines - pushed_pass)
        steps_unissued = steps - next_step if reading else 0

        # window record
        if in_pass:
            if reading and stall_seen:
                stall_cycles += 1
            if commit_through:
                early_margin = min(early_margin, cycles_left - 2 * occupancy_seen - CUT_ALLOWANCE)
            elif cycles_left - 2 * occupancy_seen - CUT_ALLOWANCE < cut_margin:
                cut_margin = cycles_left - 2 * occupancy_seen - CUT_ALLOWANCE
        if occupancy_seen > queue_peak:
            queue_peak = occupancy_seen
        if stuck_seen:
            figures["stuck"] = True
        pass_corrected = decoded_pass != 0
        if barrier:
            converging = (not converged and not pass_corrected and history & 3 == 0 and history_count >= 2
                          and occupancy_seen == 0 and appliers_idle_seen)
            figures["barriers"].append(cycle)
            if commit_through:
                figures["early_end"] = cycle
            if pass_index == 0:
                figures["first_end"] = cycle
            if converging:
                figures["passes_end"] = cycle
                converged = True
            passes_completed += 1
            history = ((history << 1) | int(pass_corrected)) & 7
            history_count = min(3, history_count + 1)
        if stop and not converged:
            figures["passes_end"] = cycle
        if cut:
            figures["cut"] = cycle
            figures["cut_pass"] = pass_index
            if commit_through:
                figures["early_cut"] = True
        if early_commit:
            figures["early_commit"] = cycle
            figures["early_commits"] += 1
            figures["early_passes"] |= 1 << pass_index

        # lane buffers
        any_nearly_full = nearly_full != 0
        if flush:
            for lane in range(lanes):
                storage[lane].clear()
            heads = 0
            pending = [0, 0, 0]
            nearly_full = 0
        elif heads or pushes:
            pending = [pending[0] & ~granted_before[0], pending[1] & ~granted_before[1], pending[2] & ~granted_before[2]]
            retired = heads & ~(pending[0] | pending[1] | pending[2])
            heads &= ~retired
            pushed_banks = dict(pushes) if pushes else {}
            touched = retired
            for lane in pushed_banks:
                touched |= lane_masks[lane]
            while touched:
                mask = touched & -touched
                touched ^= mask
                lane = mask.bit_length() - 1
                queue = storage[lane]
                banks = pushed_banks.get(lane)
                if not heads & mask:
                    if queue:
                        loaded = queue.popleft()
                        if banks is not None:
                            queue.append(banks)
                    else:
                        loaded = banks
                    if loaded is not None:
                        first, second, flip = head_bank[lane]
                        bank_heads[first] &= ~mask
                        bank_heads[4 + second] &= ~mask
                        bank_heads[8 + flip] &= ~mask
                        first, second, flip = loaded
                        bank_heads[first] |= mask
                        bank_heads[4 + second] |= mask
                        bank_heads[8 + flip] |= mask
                        if drop_crossing:
                            pending[2] |= mask
                        else:
                            pending[0] |= mask
                            pending[1] |= mask
                            pending[2] |= mask
                        head_bank[lane] = loaded
                        heads |= mask
                elif banks is not None:
                    queue.append(banks)
                if heads & mask and len(queue) + 1 >= full_level:
                    nearly_full |= mask
                else:
                    nearly_full &= ~mask

        # network
        flip_out = flip_valid_out
        if flush:
            held = [0] * 12
            granted_before = [0, 0, 0]
            update_valid = False
            flip_valid_out = [False] * 4
            modify_valid = False
            network_state = False
        elif network_state or held_next:
            modify_valid = update_valid
            held = held_next or [0] * 12
            granted_before = granted_now
            update_valid = update_grant
            flip_valid_out = flip_grant
            network_state = (modify_valid or update_grant or granted_now[2] != 0
                             or (held_next is not None and any(held_next)))

        # flip queues and appliers
        any_stuck = any(stuck)
        occupancy_now = max(occupancy)
        appliers_idle = not any(holding)
        push_count = sum(flip_out)
        queue_cycle(cycle, flip_out, flush, commit or commit_through)

        # sequencer registers
        stall_seen = any_nearly_full
        stuck_seen = any_stuck
        early_fits = cycles_left >= early_need
        early_need = 2 * (occupancy_seen + future_flips) + steps_unissued + CUT_ALLOWANCE
        short_of_time = cycles_left < 2 * occupancy_seen + CUT_ALLOWANCE
        occupancy_seen = occupancy_now
        appliers_idle_seen = appliers_idle
        busy_seen = busy_stage
        busy_stage = busy_sources
        commit = barrier or early_commit
        flush = cut
        if pass_start:
            pass_index = 0 if first_start else pass_index + 1
            drop_crossing = pass_index == passes_total - 1 and pass_index % 3 == 2
            by_step = traffic[pass_index]
            reading = True
            next_step = 0
            settle = 2
            commit_through = False
            decoded_pass = 0
            pushed_pass = 0
            odd_lines = pass_lines[pass_index]
            first_start = False
        else:
            if stop:
                reading = False
                commit_through = False
                stopped = True
            else:
                if settle:
                    settle -= 1
                if issue:
                    issued.append(cycle)
                    if next_step in by_step:
                        push_at[cycle + 4] = by_step[next_step]
                        count_at[cycle + 7] = len(by_step[next_step])
                    if next_step == steps - 1:
                        reading = False
                    next_step += 1
                if early_commit:
                    commit_through = True
            if counting is not None:
                decoded_pass += counting
            pushed_pass += push_count
        if cut:
            issued.clear()
            push_at.clear()
            count_at.clear()

        if stopped and not flush and not any(holding) and not any(flip_valid) and not any(committed):
            break
        cycle += 1

    figures["pointers"] = above
    figures["stall_cycles"] = stall_cycles
    figures["cut_margin"] = cut_margin
    figures["early_margin"] = early_margin
    figures["queue_peak"] = queue_peak
    figures["passes"] = passes_total if converged else passes_completed
    figures["completed"] = passes_completed
    figures["overrun"] = not converged and passes_completed < passes_total
    figures["converged"] = converged
    figures["last_pass_end"] = figures["barriers"][-1] if figures["barriers"] else -1
    return figures


# one cube's record

RECORD_FIELDS = (
    "ber", "cube", "errors", "first_pass_corrections", "largest_bank_flips", "converged_after",
    "completed", "passes", "overrun", "converged", "first_pass_cycles", "last_pass_end", "window_used",
    "early_commit", "early_commits", "early_passes", "early_end", "early_margin", "early_cut", "cut", "cut_pass",
    "queue_peak", "cut_margin", "last_write", "stall_cycles", "residual", "pointers",
)


def pointers_text(pointers):
    return ".".join(f"{value:x}" for value in pointers)


def pointers_value(text):
    return [int(value, 16) for value in text.split(".")]


def cube_record(seed, ber, index, pointers, lanes=16):
    """Decode and play one cube; returns its record and the pointers after it."""
    errors = cube_errors(seed, ber, index)
    result, traffic = cube_passes(errors, lanes)
    window = play_window(traffic, lanes=lanes, pointers=pointers)
    passes_total = len(traffic)
    complete = window["completed"] == passes_total
    residual = int(result.bits.sum())
    if window["overrun"]:
        residual = int(model.decode(errors, lanes=lanes, completed=window["completed"]).bits.sum())
    first_flips = np.bincount([banks[2] for entries in traffic[0].values() for _, banks in entries], minlength=4)
    record = {
        "ber": ber,
        "cube": index,
        "errors": int(errors.sum()),
        "first_pass_corrections": result.records[0].corrections if result.records else 0,
        "largest_bank_flips": int(first_flips.max()),
        "converged_after": result.converged_after,
        "completed": window["completed"],
        "passes": window["passes"],
        "overrun": int(window["overrun"]),
        "converged": int(window["converged"]),
        "first_pass_cycles": window["first_end"] - LOAD_END if window["first_end"] >= 0 else -1,
        "last_pass_end": window["last_pass_end"],
        "window_used": window["last_pass_end"] if complete else LAST_CYCLE,
        "early_commit": window["early_commit"],
        "early_commits": window["early_commits"],
        "early_passes": window["early_passes"],
        "early_end": window["early_end"],
        "early_margin": window["early_margin"],
        "early_cut": int(window["early_cut"]),
        "cut": window["cut"],
        "cut_pass": window["cut_pass"],
        "queue_peak": window["queue_peak"],
        "cut_margin": window["cut_margin"],
        "last_write": window["last_write"],
        "stall_cycles": window["stall_cycles"],
        "residual": residual,
        "pointers": pointers_text(pointers or [0] * 12),
    }
    return record, window["pointers"]


# summary of one BER

def upper(values, fraction):
    """Nearest-rank percentile: the value that a fraction of the cubes stay at or below."""
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def rate_bound(events, cubes):
    """One-sided 95% upper bound of a rate from events in cubes (exact for no event)."""
    if events == 0:
        return 1.0 - 0.05 ** (1.0 / cubes)
    if events == cubes:
        return 1.0
    low, high = events / cubes, 1.0
    for _ in range(60):
        middle = (low + high) / 2
        tail = sum(math.exp(math.lgamma(cubes + 1) - math.lgamma(k + 1) - math.lgamma(cubes - k + 1)
                            + k * math.log(middle) + (cubes - k) * math.log1p(-middle)) for k in range(events + 1))
        low, high = (middle, high) if tail > 0.05 else (low, middle)
    return high


def summarise(records):
    cubes = len(records)
    overruns = sum(r["overrun"] for r in records)
    per_instance = CLOCK_HZ / CUBE_INTERVAL
    rate = overruns / cubes
    bound = rate_bound(overruns, cubes)
    chip_per_second = rate * per_instance * INSTANCES
    bound_per_second = bound * per_instance * INSTANCES
    window_used = upper([r["window_used"] for r in records], PERCENTILE)
    peak = upper([r["queue_peak"] for r in records], PERCENTILE)
    shortfall = upper([-r["cut_margin"] for r in records], PERCENTILE)
    last_write = upper([r["last_write"] for r in records], PERCENTILE)
    first_cycles = [r["first_pass_cycles"] for r in records if r["first_pass_cycles"] >= 0]
    early = [r for r in records if r["early_commits"]]
    by_completed = {}
    by_cut_pass = {}
    for r in records:
        if r["overrun"]:
            by_completed[str(r["completed"])] = by_completed.get(str(r["completed"]), 0) + 1
            by_cut_pass[str(r["cut_pass"])] = by_cut_pass.get(str(r["cut_pass"]), 0) + 1
    return {
        "cubes": cubes,
        "errors_mean": round(sum(r["errors"] for r in records) / cubes, 2),
        "measured_ber": round(sum(r["errors"] for r in records) / cubes / 262144, 7),
        "overruns": overruns,
        "overruns_by_completed_passes": by_completed,
        "overruns_by_cut_pass": by_cut_pass,
        "overrun_rate": rate,
        "overrun_rate_bound95": bound,
        "chip_overruns_per_second": chip_per_second,
        "chip_overruns_per_hour": chip_per_second * 3600,
        "chip_overruns_per_day": chip_per_second * 86400,
        "chip_bound95_per_second": bound_per_second,
        "chip_bound95_per_day": bound_per_second * 86400,
        "cubes_with_full_queue": sum(1 for r in records if r["early_commit"] >= 0 or r["queue_peak"] >= QUEUE_DEPTH),
        "early_commits": sum(1 for r in records if r["early_commit"] >= 0),
        "early_committed_passes": sum(r["early_commits"] for r in early),
        "early_margin_min": min(r["early_margin"] for r in early) if early else -1,
        "early_end_max": max(r["early_end"] for r in early) if early else -1,
        "early_cuts": sum(r["early_cut"] for r in early),
        "cuts": sum(1 for r in records if r["cut"] >= 0),
        "late_cuts": sum(1 for r in records if r["cut"] >= LATE_CUT),
        "unconverged": sum(1 for r in records if not r["converged"]),
        "residual_cubes": sum(1 for r in records if r["residual"]),
        "first_pass_cycles_mean": round(sum(first_cycles) / len(first_cycles), 2) if first_cycles else -1,
        "first_pass_cycles_p9999": upper(first_cycles, PERCENTILE) if first_cycles else -1,
        "first_pass_cycles_max": max(first_cycles) if first_cycles else -1,
        "window_used_p9999": window_used,
        "window_used_max": max(r["window_used"] for r in records),
        "cycles_left_p9999": LAST_CYCLE - window_used,
        "cut_margin_p9999": -shortfall,
        "cut_margin_min": min(r["cut_margin"] for r in records),
        "queue_peak_p9999": peak,
        "queue_peak_max": max(r["queue_peak"] for r in records),
        "queue_entries_left_p9999": QUEUE_DEPTH - peak,
        "last_write_p9999": last_write,
        "stall_cycles_p9999": upper([r["stall_cycles"] for r in records], PERCENTILE),
    }


def report(summary, stream=sys.stdout):
    per_instance = CLOCK_HZ / CUBE_INTERVAL
    print(summary["command"], file=stream)
    print(f"window {WINDOW_CYCLES} cycles, interval {CUBE_INTERVAL}, latency {LATENCY_CYCLES} of {LATENCY_LIMIT}, "
          f"{summary['lanes']} lanes, flip queues of {QUEUE_DEPTH}; {per_instance:,.0f} cubes/s per instance at "
          f"{CLOCK_HZ / 1e9:.2f} GHz, {INSTANCES} instances", file=stream)
    for ber, figures in summary["bers"].items():
        print(f"BER {float(ber):g}: {figures['cubes']} cubes, {figures['errors_mean']} errors per cube "
              f"(measured {figures['measured_ber']:.3e})", file=stream)
        print(f"  overruns {figures['overruns']} (by passes completed {figures['overruns_by_completed_passes']}, "
              f"by pass cut {figures['overruns_by_cut_pass']}), "
              f"rate {figures['overrun_rate']:.2e} per cube, 95% bound {figures['overrun_rate_bound95']:.2e}", file=stream)
        print(f"  chip of {INSTANCES}: {figures['chip_overruns_per_second']:.3g} overruns/s, "
              f"{figures['chip_overruns_per_hour']:.3g}/h, {figures['chip_overruns_per_day']:.3g}/day; "
              f"95% bound {figures['chip_bound95_per_second']:.3g}/s, {figures['chip_bound95_per_day']:.3g}/day",
              file=stream)
        print(f"  full queue in {figures['cubes_with_full_queue']} cubes, early commits {figures['early_commits']}, "
              f"cuts {figures['cuts']} ({figures['late_cuts']} after window cycle {LATE_CUT}), unconverged "
              f"{figures['unconverged']}, cubes with residual errors {figures['residual_cubes']}", file=stream)
        print(f"  early-committed passes {figures['early_committed_passes']}: least margin after the commit "
              f"(left - 2 x occupancy - {CUT_ALLOWANCE}) {figures['early_margin_min']}, latest barrier in window cycle "
              f"{figures['early_end_max']}, cut by the backstop {figures['early_cuts']}", file=stream)
        if figures["early_cuts"]:
            print(f"  DESIGN FAULT: {figures['early_cuts']} cubes had an early-committed pass cut in window cycle "
                  f"{LAST_CYCLE - 1}", file=stream)
        print(f"  first pass cycles: mean {figures['first_pass_cycles_mean']}, 99.99th percentile "
              f"{figures['first_pass_cycles_p9999']}, max {figures['first_pass_cycles_max']}", file=stream)
        print(f"  last pass ends by window cycle {figures['window_used_p9999']} at the 99.99th percentile "
              f"(max {figures['window_used_max']}): {figures['cycles_left_p9999']} cycles left of {WINDOW_CYCLES}",
              file=stream)
        print(f"  cut margin (left - 2 x occupancy - {CUT_ALLOWANCE}) at the 99.99th percentile "
              f"{figures['cut_margin_p9999']}, min {figures['cut_margin_min']}", file=stream)
        print(f"  queue peak at the 99.99th percentile {figures['queue_peak_p9999']} of {QUEUE_DEPTH} "
              f"({figures['queue_entries_left_p9999']} entries left), max {figures['queue_peak_max']}; "
              f"last flip written in window cycle {figures['last_write_p9999']} at the 99.99th percentile; "
              f"stall cycles {figures['stall_cycles_p9999']}", file=stream)


# Tail of the overrun rate. A full flip queue paces the rest of the first
# pass at its applier's two cycles a flip, so the fuller the fullest bank,
# the later the window's last pass ends. A bank's first-pass flips are
# binomial: each of its 1,024 x-lines is corrected when it holds an odd
# number of errors, and the four banks hold disjoint lines.

def first_pass_probability(ber):
    return (1.0 - (1.0 - 2.0 * ber) ** 64) / 2.0


def largest_bank_distribution(ber, lines=1024):
    """P(the fullest of the four banks gathers k first-pass flips), k = 0 to lines."""
    probability = first_pass_probability(ber)
    mass = [math.exp(math.lgamma(lines + 1) - math.lgamma(k + 1) - math.lgamma(lines - k + 1)
                     + k * math.log(probability) + (lines - k) * math.log1p(-probability)) for k in range(lines + 1)]

    # P(fullest >= k) from the upper tail of one bank, summed from the top
    # so that rates far below 1e-16 keep their precision
    at_least = [0.0] * (lines + 2)
    tail = 0.0
    for k in range(lines, -1, -1):
        tail += mass[k]
        at_least[k] = -math.expm1(4 * math.log1p(-min(tail, 1.0))) if tail < 1.0 else 1.0
    return [at_least[k] - at_least[k + 1] for k in range(lines + 1)]


def overrun_tail(records, bers, threshold=None):
    """Overrun rate at each BER from the binomial fullest bank and the overrun
    share that the records show for each fullest-bank count.

    The threshold is the smallest fullest-bank count of any overrun in the
    records unless one is given; P(fullest bank >= threshold) bounds the rate
    if no cube below it overruns. The estimate weights each count with the
    records' overrun share at that count (pooled over their BERs, in groups
    of four counts).
    """
    if threshold is None:
        overrun_counts = [r["largest_bank_flips"] for r in records if r["overrun"]]
        if not overrun_counts:
            raise ValueError("the records hold no overrun")
        threshold = min(overrun_counts)
    groups = {}
    for r in records:
        group = groups.setdefault(r["largest_bank_flips"] // 4, [0, 0])
        group[0] += 1
        group[1] += r["overrun"]
    below = [r for r in records if r["largest_bank_flips"] < threshold]
    rows = []
    for ber in bers:
        distribution = largest_bank_distribution(ber)
        bound = sum(distribution[threshold:])
        estimate = 0.0
        for k in range(threshold, len(distribution)):
            cubes, overruns = groups.get(k // 4, (0, 0))
            estimate += distribution[k] * (overruns / cubes if cubes else 1.0)
        rows.append({"ber": ber, "bound": bound, "estimate": estimate})
    return threshold, below, rows


def command_tail(arguments):
    records = []
    for folder in arguments.folders:
        records += read_records(folder)
    try:
        threshold, below, rows = overrun_tail(records, arguments.bers, arguments.threshold)
    except ValueError as error:
        print(f"overrun_statistics tail: {error}; give --threshold", file=sys.stderr)
        return 1
    chip = CLOCK_HZ / CUBE_INTERVAL * INSTANCES
    overruns = [r for r in records if r["overrun"]]
    below_overruns = sum(r["overrun"] for r in below)
    latest = max((r["window_used"] for r in below), default=-1)
    print(f"{len(records)} cubes from {', '.join(arguments.folders)}: {len(overruns)} overruns, the smallest fullest "
          f"first-pass bank of an overrun {min((r['largest_bank_flips'] for r in overruns), default='none')}")
    print(f"{len(below)} cubes with a fullest first-pass bank below {threshold}: {below_overruns} overruns, last pass "
          f"ended by window cycle {latest} at the latest")
    for row in rows:
        print(f"BER {row['ber']:g}: P(fullest bank >= {threshold}) {row['bound']:.2e} per cube "
              f"(chip {row['bound'] * chip:.2e}/s, {row['bound'] * chip * 86400:.2e}/day); estimate "
              f"{row['estimate']:.2e} per cube (chip {row['estimate'] * chip:.2e}/s, "
              f"{row['estimate'] * chip * 3600:.2e}/h, {row['estimate'] * chip * 86400:.2e}/day)")
    return 0


# result files

def write_result(folder, records, summary):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "cubes.csv"), "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=RECORD_FIELDS)
        writer.writeheader()
        writer.writerows(records)
    with open(os.path.join(folder, "summary.json"), "w") as stream:
        json.dump(summary, stream, indent=1, sort_keys=True)
    with open(os.path.join(folder, "report.txt"), "w") as stream:
        report(summary, stream)


def read_records(folder):
    records = []
    with open(os.path.join(folder, "cubes.csv"), newline="") as stream:
        for row in csv.DictReader(stream):
            record = {}
            for key in RECORD_FIELDS:
                value = row[key]
                record[key] = value if key == "pointers" else float(value) if key == "ber" else int(value)
            records.append(record)
    return records


def same(first, second):
    if isinstance(first, dict) and isinstance(second, dict):
        return first.keys() == second.keys() and all(same(first[k], second[k]) for k in first)
    if isinstance(first, (int, float)) and isinstance(second, (int, float)):
        return math.isclose(first, second, rel_tol=1e-9, abs_tol=1e-12)
    return first == second


def check_result(folder, least_cubes=LEAST_CUBES, replays=4):
    """Faults of a result folder; an empty list means that it holds."""
    faults = []
    try:
        with open(os.path.join(folder, "summary.json")) as stream:
            summary = json.load(stream)
        records = read_records(folder)
    except (OSError, ValueError, KeyError) as error:
        return [f"result unreadable: {error}"]

    seed = summary.get("seed")
    lanes = summary.get("lanes", 16)
    if not summary.get("bers"):
        faults.append("summary holds no BER")
    for ber_text, figures in summary.get("bers", {}).items():
        ber = float(ber_text)
        cubes = [r for r in records if r["ber"] == ber]
        if len(cubes) < least_cubes:
            faults.append(f"BER {ber:g}: {len(cubes)} cubes, fewer than {least_cubes}")
        if [r["cube"] for r in cubes] != list(range(len(cubes))):
            faults.append(f"BER {ber:g}: cube indices are not 0 to {len(cubes) - 1} in order")
        if not cubes:
            continue
        if not same(summarise(cubes), figures):
            faults.append(f"BER {ber:g}: summary differs from the figures recomputed from the cube records")
        for r in cubes:
            rules = (
                r["overrun"] == int(not r["converged"] and r["completed"] < 3 * lanes // 8),
                r["passes"] == (3 * lanes // 8 if r["converged"] else r["completed"]),
                r["queue_peak"] <= QUEUE_DEPTH,
                r["last_write"] <= LAST_CYCLE,
                r["window_used"] <= LAST_CYCLE,
                r["overrun"] == 0 or r["cut"] >= 0,
                (r["early_commits"] > 0) == (r["early_commit"] >= 0),
                r["early_cut"] == 0 or r["cut"] == LAST_CYCLE - 1,
                r["early_commits"] == 0 or r["early_cut"] or 0 <= r["early_end"] <= LAST_CYCLE - 2,
                bin(r["early_passes"]).count("1") == r["early_commits"],
            )
            if not all(rules):
                faults.append(f"BER {ber:g}, cube {r['cube']}: fields contradict each other")
                break

        # The early commit's bound should keep every committed pass from the
        # backstop, so a pass cut there is a fault of the design.
        for r in cubes:
            if r["early_cut"]:
                faults.append(f"BER {ber:g}, cube {r['cube']}: a pass committed early was cut in window cycle "
                              f"{LAST_CYCLE - 1}")

        # play again the worst cubes and a few others from their stored pointers
        picks = {max(cubes, key=lambda r: (r["window_used"], r["cube"]))["cube"],
                 max(cubes, key=lambda r: (r["queue_peak"], r["cube"]))["cube"],
                 max(cubes, key=lambda r: (r["first_pass_cycles"], r["cube"]))["cube"]}
        picks |= {r["cube"] for r in cubes if r["overrun"]}
        picks = sorted(picks)[:replays + 3]
        picks += [cubes[(k * 7919) % len(cubes)]["cube"] for k in range(1, replays + 1)]
        for index in sorted(set(picks)):
            stored = cubes[index]
            again, _ = cube_record(seed, ber, index, pointers_value(stored["pointers"]), lanes)
            if not same(again, stored):
                faults.append(f"BER {ber:g}, cube {index}: the stored record differs from a new play of the cube")
    return faults


# command line

def command_run(arguments):
    if arguments.cubes < arguments.least_cubes:
        print(f"overrun_statistics: {arguments.cubes} cubes are fewer than {arguments.least_cubes}", file=sys.stderr)
        return 2
    command = "python3 model/overrun_statistics.py " + " ".join(shlex.quote(word) for word in arguments.words)
    started = time.time()
    records = []
    summary = {"command": command, "seed": arguments.seed, "lanes": arguments.lanes, "bers": {}}
    for ber in arguments.bers:
        pointers = None
        cubes = []
        for index in range(arguments.cubes):
            record, pointers = cube_record(arguments.seed, ber, index, pointers, arguments.lanes)
            cubes.append(record)
        summary["bers"][repr(ber)] = summarise(cubes)
        records += cubes
        print(f"BER {ber:g}: {arguments.cubes} cubes in {time.time() - started:.0f} s", file=sys.stderr)
    write_result(arguments.out, records, summary)
    report(summary)
    return 0


def command_check(arguments):
    faults = check_result(arguments.folder, arguments.least_cubes)
    for fault in faults:
        print(f"overrun_statistics check: {fault}")
    print(f"overrun_statistics check: {'failed' if faults else 'passed'} ({arguments.folder})")
    return 1 if faults else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="fec3d overrun rate and window margins")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="play cubes at each BER and write cubes.csv, summary.json and report.txt")
    run.add_argument("--out", required=True, help="folder for the result")
    run.add_argument("--cubes", type=int, default=LEAST_CUBES, help="cubes per BER")
    run.add_argument("--seed", type=int, default=1)
    run.add_argument("--bers", type=float, nargs="+", default=list(DEFAULT_BERS))
    run.add_argument("--lanes", type=int, choices=(16, 32), default=16)
    run.add_argument("--least-cubes", type=int, default=LEAST_CUBES, help="refuse a run of fewer cubes per BER")
    run.set_defaults(handler=command_run)

    check = commands.add_parser("check", help="check a result folder, playing its worst cubes again")
    check.add_argument("folder")
    check.add_argument("--least-cubes", type=int, default=LEAST_CUBES)
    check.set_defaults(handler=command_check)

    words = sys.argv[1:] if argv is None else list(argv)
    tail = commands.add_parser("tail", help="overrun rate at low BERs from the fullest first-pass bank")
    tail.add_argument("folders", nargs="+", help="result folders")
    tail.add_argument("--bers", type=float, nargs="+", default=list(DEFAULT_BERS))
    tail.add_argument("--threshold", type=int,
                      help="fullest-bank count to bound from (default: the smallest of an overrun)")
    tail.set_defaults(handler=command_tail)

    arguments = parser.parse_args(words)
    arguments.words = words
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
