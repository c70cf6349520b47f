#!/usr/bin/env python3
# ---------------------------------------------------------------
# spare_sites.py : cluster sites that cover every row position
# ---------------------------------------------------------------
"""Read the rows (x0 y x1 per line, um) and write cluster sites (x y per line)
so that every sampled row position lies within REACH (width plus height) of a
site. Candidates stand on a square grid, moved to the nearest row position.
The cover is greedy, the candidate that reaches most uncovered positions
first, and sites that others cover are dropped afterwards."""

import argparse
import sys

import numpy as np


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rows")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--step", type=float, default=10.0)
    parser.add_argument("--row-step", type=int, default=3)
    parser.add_argument("--grid", type=float, default=40.0)
    parser.add_argument("--margin", type=float, default=20.0)
    parser.add_argument("--pitch", type=float, default=200.0)
    parser.add_argument("--phases", type=int, default=6)
    parser.add_argument("--keep-out", nargs=4, type=float, action="append", default=[],
                        metavar=("X0", "Y0", "X1", "Y1"), help="a box that holds no site")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = np.loadtxt(args.rows, ndmin=2)
    rows = rows[np.argsort(rows[:, 1], kind="stable")]
    heights = np.unique(rows[:, 1])

    # Row positions sampled
    samples = []
    for x0, y, x1 in rows:
        if np.searchsorted(heights, y) % args.row_step and y not in (heights[0], heights[-1]):
            continue
        samples.extend((x, y) for x in np.append(np.arange(x0, x1, args.step), x1))
    samples = np.array(samples)

    # Candidates on rows wide enough for a cluster
    wide = rows[rows[:, 2] - rows[:, 0] >= 2 * args.margin]
    candidates = set()
    for gx in np.arange(rows[:, 0].min(), rows[:, 2].max() + args.grid, args.grid):
        for gy in np.arange(heights[0], heights[-1] + args.grid, args.grid):
            cx = np.clip(gx, wide[:, 0] + args.margin, wide[:, 2] - args.margin)
            distance = np.abs(cx - gx) + np.abs(wide[:, 1] - gy)
            best = int(distance.argmin())
            if distance[best] <= args.grid:
                candidates.add((round(float(cx[best]), 2), float(wide[best, 1])))
    candidates = np.array(sorted(c for c in candidates
                                 if not any(x0 <= c[0] <= x1 and y0 <= c[1] <= y1 for x0, y0, x1, y1 in args.keep_out)))

    reach = (np.abs(samples[:, None, 0] - candidates[None, :, 0])
             + np.abs(samples[:, None, 1] - candidates[None, :, 1])) <= args.reach
    if not reach.any(axis=1).all():
        print(f"spare_sites: {int((~reach.any(axis=1)).sum())} row positions within reach of no candidate")
        return 1

    # Staggered grid of the pitch at several phases: rows of sites one pitch
    # apart, sites two pitches apart, every other row shifted by a pitch, so
    # that the diamonds of reach round the sites tile the plane. Each grid
    # point goes to the nearest candidate, the gaps at the edges and macros
    # are filled greedily, and the phase with the fewest sites is kept.
    def nearest_candidate(x, y):
        distance = np.abs(candidates[:, 0] - x) + np.abs(candidates[:, 1] - y)
        best = int(distance.argmin())
        return best if distance[best] <= args.pitch / 2 else None

    def cover(start):
        chosen = list(dict.fromkeys(start))
        uncovered = ~reach[:, chosen].any(axis=1) if chosen else np.ones(len(samples), bool)
        while uncovered.any():
            gain = reach[uncovered].sum(axis=0)
            best = int(gain.argmax())
            chosen.append(best)
            uncovered &= ~reach[:, best]
        keep = list(chosen)
        for site in sorted(chosen, key=lambda c: reach[:, c].sum()):
            others = [c for c in keep if c != site]
            if reach[:, others].any(axis=1).all():
                keep = others
        return keep

    x_low, x_high = rows[:, 0].min(), rows[:, 2].max()
    y_low, y_high = heights[0], heights[-1]
    best_keep = cover([])
    pitch = args.pitch
    for fx in np.arange(0, 2 * pitch, 2 * pitch / args.phases):
        for fy in np.arange(0, pitch, pitch / args.phases):
            start = []
            for j, gy in enumerate(np.arange(y_low - pitch + fy, y_high + pitch, pitch)):
                for gx in np.arange(x_low - 2 * pitch + fx + (j % 2) * pitch, x_high + 2 * pitch, 2 * pitch):
                    site = nearest_candidate(gx, gy)
                    if site is not None:
                        start.append(site)
            keep = cover(start)
            if len(keep) < len(best_keep):
                best_keep = keep
    keep = best_keep

    distance = (np.abs(samples[:, None, 0] - candidates[None, keep, 0])
                + np.abs(samples[:, None, 1] - candidates[None, keep, 1])).min(axis=1)
    with open(args.out, "w") as out:
        for site in sorted(keep, key=lambda c: (candidates[c, 1], candidates[c, 0])):
            out.write(f"{candidates[site, 0]:.2f} {candidates[site, 1]:.2f}\n")
    print(f"spare_sites: {len(keep)} sites of {len(candidates)} candidates, "
          f"{len(samples)} row positions, farthest {distance.max():.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
