#!/usr/bin/env python3
"""Search for the claim order that makes a slot's estimation phase longest.

Usage: claim_order.py [--starts N] [--steps N] [--seeds A,B,...] [LANES ...]
       (defaults: 100 starts of 5000 steps, seeds 11 and 12, lanes 3 and 4)

A cycle model of the scheduler and lanes of revision 1.2, read from the RTL
(zslm_scheduler, zslm_lane, zslm_state_update), with these parts:

- Lookup: every claim of the slot's tag reads the 8 places of its key, one
  claim after another in list order, at most 4 claims ahead of the walk.
- Walk: a claim's jobs leave, lowest (subchannel, port) first, only after
  its lookup; one job waits in the hold register until a lane is free.
- Lanes: a job takes 500 + subchannel cycles from its pulse to its result,
  and a lane is free again once the state update has taken its result.
- State update: takes the results in job order, 2 cycles apart, or 6 when
  the result touches a word of the one before it (same peer and port, or
  same peer and subchannel).

The model gives the estimation phase only. Its figures are not the
testbench's: they differ from the workload run's by a constant for each lane
count (the SINR pass, the report and the pipelines), which the slots named
below fix. A layout is 64 claims: claims of links not in the table, which
make no job and no owner, and job claims of one peer that together hold each
of the 54 (subchannel, port) pairs once. The search changes the job
claims (split, join, reorder) and moves claims of unknown links among them,
by random steps from random starts, and keeps a
step that is no shorter; it is a search, not a proof, and it prints the
longest layout that it found against one claim on both ports.
"""
import random
import sys

JOB_CYCLES = 500
LOOKUP_CYCLES = 8
QUEUE_DEPTH = 4
CLAIMS = 64


def estimation_cycles(claims, lanes):
    """claims: list of job lists, each job (subchannel, port); one peer for all."""
    lookup_done = []
    popped = []
    lane_free = [0] * lanes
    hold_free = 0
    previous = None                     # (subchannel, port, result taken)
    end = 0
    for index, jobs in enumerate(claims):
        start = lookup_done[-1] if lookup_done else 0
        if index >= QUEUE_DEPTH:
            start = max(start, popped[index - QUEUE_DEPTH])
        lookup_done.append(start + LOOKUP_CYCLES)
        popped.append(max(lookup_done[-1] + 4, popped[-1] + 3 if popped else 0, hold_free))
        time = popped[-1] + 1
        for subchannel, port in jobs:
            time = max(time, hold_free)
            lane = min(range(lanes), key=lambda number: (lane_free[number], number))
            pulse = max(time + 1, lane_free[lane])
            result = pulse + JOB_CYCLES + subchannel
            if previous is not None:
                same_word = previous[1] == port or previous[0] == subchannel
                result = max(result, previous[2] + (6 if same_word else 2))
            previous = (subchannel, port, result)
            lane_free[lane] = result + 1
            end = max(end, result)
            hold_free = time = pulse + 1
        hold_free = max(hold_free, time)
    return end


def expand(runs):
    """runs: in list order, None for a claim of a link not in the table, else (port, first, last)
    with port 0, 1 or 2 for both; claims of unknown links are added ahead up to 64 claims."""
    claims = [[] for _ in range(CLAIMS - len(runs))]
    for run in runs:
        jobs = []
        if run is not None:
            port, first, last = run
            for subchannel in range(first, last + 1):
                jobs += [(subchannel, 0), (subchannel, 1)] if port == 2 else [(subchannel, port)]
        claims.append(jobs)
    return claims


def complete(runs):
    pairs = [(subchannel, port) for run in runs if run is not None for subchannel in range(run[1], run[2] + 1)
             for port in ((0, 1) if run[0] == 2 else (run[0],))]
    return len(runs) <= CLAIMS and len(pairs) == 54 and len(set(pairs)) == 54


def random_runs(rng):
    runs = []
    for port in (0, 1):
        cuts = sorted(rng.sample(range(1, 27), rng.randint(0, 7)))
        bounds = [0] + cuts + [27]
        runs += [(port, first, last - 1) for first, last in zip(bounds, bounds[1:])]
    rng.shuffle(runs)
    return runs


def step(runs, rng):
    runs = list(runs)
    choice = rng.random()
    if choice < 0.15:
        # a claim of an unknown link moves from ahead of the jobs to a place among them, or back
        unknown = [index for index, run in enumerate(runs) if run is None]
        if unknown and rng.random() < 0.5:
            del runs[rng.choice(unknown)]
        else:
            runs.insert(rng.randrange(1, len(runs) + 1), None)
    elif choice < 0.4 and len(runs) > 1:
        first, second = rng.sample(range(len(runs)), 2)
        runs[first], runs[second] = runs[second], runs[first]
    elif choice < 0.7:
        index = rng.randrange(len(runs))
        port, first, last = runs[index] or (0, 0, 0)
        if last > first:
            cut = rng.randint(first + 1, last)
            parts = [(port, first, cut - 1), (port, cut, last)]
            if rng.random() < 0.5:
                parts.reverse()
            runs[index:index + 1] = parts
    elif len(runs) > 1:
        index = rng.randrange(len(runs) - 1)
        one, two = runs[index], runs[index + 1]
        if one is not None and two is not None and one[0] == two[0] != 2 and one[2] + 1 == two[1]:
            runs[index:index + 2] = [(one[0], one[1], two[2])]
    return runs


def search(lanes, seed, starts=30, steps=3000):
    rng = random.Random(seed)
    best = None
    for _ in range(starts):
        runs = random_runs(rng)
        cycles = estimation_cycles(expand(runs), lanes)
        for _ in range(steps):
            trial = step(runs, rng)
            if not complete(trial):
                continue
            trial_cycles = estimation_cycles(expand(trial), lanes)
            if trial_cycles >= cycles:
                runs, cycles = trial, trial_cycles
        if best is None or cycles > best[0]:
            best = (cycles, runs)
    return best


NAMED = {
    "one claim on both ports, 63 unknown links ahead": [(2, 0, 26)],
    "port 1000 then port 1001, 62 unknown links ahead (workload slot 6)": [(0, 0, 26), (1, 0, 26)],
    "1001 at 26, 1001 at 0 to 25, 1000 at 0 to 26, 61 unknown links ahead":
        [(1, 26, 26), (1, 0, 25), (0, 0, 26)],
    "1001 at 26, 1001 at 0 to 25, 1000 at 0 and 1, 1000 at 26, 1000 at 2 to 25, 59 unknown links ahead (workload slot 8)":
        [(1, 26, 26), (1, 0, 25), (0, 0, 1), (0, 26, 26), (0, 2, 25)],
}


def main():
    arguments = sys.argv[1:]
    options = {"--starts": "100", "--steps": "5000", "--seeds": "11,12"}
    lane_counts = []
    while arguments:
        word = arguments.pop(0)
        if word in options:
            if not arguments:
                raise SystemExit(__doc__)
            options[word] = arguments.pop(0)
        elif word.isdigit():
            lane_counts.append(int(word))
        else:
            raise SystemExit(__doc__)
    starts, steps = int(options["--starts"]), int(options["--steps"])
    seeds = [int(seed) for seed in options["--seeds"].split(",")]
    for lanes in lane_counts or [3, 4]:
        print(f"{lanes} lanes")
        base = estimation_cycles(expand(NAMED["one claim on both ports, 63 unknown links ahead"]), lanes)
        for name, runs in NAMED.items():
            print(f"  model {estimation_cycles(expand(runs), lanes)} cycles: {name}")
        for seed in seeds:
            cycles, runs = search(lanes, seed, starts, steps)
            text = ", ".join("unknown link" if run is None else f"{('1000', '1001', 'both')[run[0]]} {run[1]}-{run[2]}"
                             for run in runs)
            print(f"  seed {seed}: longest found {cycles} cycles, {cycles - base:+d} against one claim on both ports: "
                  f"{CLAIMS - len(runs)} unknown links ahead, then {text}")


if __name__ == "__main__":
    main()
