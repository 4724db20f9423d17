#!/usr/bin/env python3
"""Centres of the spare cell groups over the sampled placeable area.

Usage: spare_centres.py POINTS COUNT DBU [TARGET]

POINTS holds one sampled point of the placeable area a line, "x y x0 y0 x1 y1" in database units,
where x0 y0 x1 y1 is the box of a group that stands on the point, or all 0 where none may stand.
Distances are Manhattan, from each point to the nearest edge of a group's box.
With TARGET (um), groups are added one at a time, up to four more than COUNT, until the farthest
point lies within TARGET of a group. The script prints "centre I" for each
of COUNT groups, I being a line number of POINTS counted from 0, and lines of its own that give the
Manhattan distance from the farthest sampled point to its nearest group.

For a trial radius, a greedy cover of COUNT groups is improved by annealing: a group moves to a
place that covers a point still open, and the move stands if no more points are left open, or now
and then if a few are. Radii from 200 um down are tried, and the smallest that COUNT groups
cover stands. The random sequence has a fixed seed, so the result repeats.
"""
import sys

import numpy as np


def reach(points, boxes):
    def distances(c):
        x0, y0, x1, y1 = boxes[c]
        return (np.maximum(0.0, np.maximum(x0 - points[:, 0], points[:, 0] - x1))
                + np.maximum(0.0, np.maximum(y0 - points[:, 1], points[:, 1] - y1)))
    return distances


def cover(points, sites, distances, count, radius, steps=80000):
    near = np.zeros((len(sites), len(points)), dtype=bool)
    for k, c in enumerate(sites):
        near[k] = distances(c) <= radius
    unreachable = int((~near.any(axis=0)).sum())
    if unreachable:
        return None, unreachable
    hits = near.astype(np.int16)
    covering = np.ascontiguousarray(near.T)
    open_points = np.ones(len(points), dtype=bool)
    chosen = []
    for _ in range(count):
        best = int(near[:, open_points].sum(axis=1).argmax())
        chosen.append(best)
        open_points &= ~near[best]
    counts = hits[chosen].sum(axis=0)
    left = int((counts == 0).sum())
    rng = np.random.default_rng(1)
    temperature = 2.0
    best_left, best_chosen = left, list(chosen)
    for _ in range(steps):
        if left == 0:
            break
        k = int(rng.integers(count))
        gaps = np.flatnonzero(counts == 0)
        target = gaps[int(rng.integers(len(gaps)))]
        places = np.flatnonzero(covering[target])
        place = int(places[int(rng.integers(len(places)))])
        trial = counts - hits[chosen[k]] + hits[place]
        trial_left = int((trial == 0).sum())
        if trial_left <= left or rng.random() < np.exp((left - trial_left) / temperature):
            counts, chosen[k], left = trial, place, trial_left
            if left < best_left:
                best_left, best_chosen = left, list(chosen)
        temperature = max(0.05, temperature * 0.99997)
    return [int(sites[k]) for k in best_chosen], best_left


def farthest(points, distances, chosen):
    d = np.full(len(points), np.inf)
    for c in chosen:
        d = np.minimum(d, distances(c))
    return float(d.max())


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    table = np.loadtxt(sys.argv[1], dtype=float, ndmin=2)
    count = int(sys.argv[2])
    dbu = float(sys.argv[3])
    target = float(sys.argv[4]) if len(sys.argv) == 5 else None
    sites = np.flatnonzero(table[:, 4] > 0) if table.shape[1] == 6 else []
    if len(sites) < count:
        sys.exit(f"spare_centres: {len(sites)} places for {count} groups")
    points = table[:, :2] / dbu
    distances = reach(points, table[:, 2:] / dbu)

    # Radius: each trial from 200 um down, the smallest covered standing
    radii = (170.0, 160.0, 155.0, 152.5, 150.0, 147.5, 145.0, 142.5, 140.0)
    for groups in range(count, count + 5 if target else count + 1):
        chosen = None
        for radius in radii:
            trial, left = cover(points, sites, distances, groups, radius)
            if left == 0:
                chosen = trial
            elif chosen is not None:
                break
        if chosen is None:
            print(f"{groups} groups leave points beyond {radii[0]} um")
            continue
        worst = farthest(points, distances, chosen)
        print(f"{groups} groups: farthest sampled point {worst:.1f} um")
        if target is None or worst <= target:
            break
    if chosen is None or (target and worst > target):
        sys.exit(f"spare_centres: no cover within {target} um with up to {groups} groups")
    for c in chosen:
        print(f"centre {c}")


if __name__ == "__main__":
    main()
