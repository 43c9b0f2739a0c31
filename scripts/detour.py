#!/usr/bin/env python3
"""Waypoints for connections that cannot be routed inside their own box"""
import collections
import math
import sys

import numpy as np


def load_map(path):
    rows = [line.split() for line in open(path)]
    header = rows[0]
    grid, width, height = float(header[1]), float(header[2]), float(header[3])
    nx, ny = int(width / grid) + 1, int(height / grid) + 1
    horizontal = np.ones((nx, ny), bool)
    vertical = np.ones((nx, ny), bool)
    placeable = np.ones((nx, ny), bool)
    for row in rows[1:]:
        kind, x0, y0, x1, y1 = row[0], *map(float, row[1:5])
        if kind == "core":
            outside = np.ones((nx, ny), bool)
            outside[int(x0 / grid) + 1:int(x1 / grid), int(y0 / grid) + 1:int(y1 / grid)] = False
            placeable &= ~outside
            continue
        # wiring is blocked on the cells whose centres lie inside the box,
        # placement on every cell it touches
        i0, i1 = math.ceil(x0 / grid - 0.5), math.floor(x1 / grid - 0.5)
        j0, j1 = math.ceil(y0 / grid - 0.5), math.floor(y1 / grid - 0.5)
        if i1 >= i0 and j1 >= j0:
            if "H" in kind:
                horizontal[i0:i1 + 1, j0:j1 + 1] = False
            if "V" in kind:
                vertical[i0:i1 + 1, j0:j1 + 1] = False
        placeable[int(x0 / grid):int(x1 / grid) + 1, int(y0 / grid):int(y1 / grid) + 1] = False
    return grid, horizontal, vertical, placeable & horizontal & vertical


class Router:
    def __init__(self, grid, horizontal, vertical, placeable):
        self.grid = grid
        self.placeable = placeable
        self.h = horizontal
        self.v = vertical
        self.nx, self.ny = horizontal.shape
        # prefix sums of blocked cells along x (rows) and along y (columns)
        self.hsum = np.concatenate([np.zeros((1, self.ny), int), np.cumsum(~horizontal, axis=0)], axis=0)
        self.vsum = np.concatenate([np.zeros((self.nx, 1), int), np.cumsum(~vertical, axis=1)], axis=1)

    def cell(self, point):
        i = min(max(int(point[0] / self.grid), 0), self.nx - 1)
        j = min(max(int(point[1] / self.grid), 0), self.ny - 1)
        if self.h[i, j] and self.v[i, j]:
            return i, j
        # A pin just outside a blockage can fall in a cell whose centre lies
        # inside it, such as a buffer on the first row above the notch: take
        # the nearest cell within two whose wiring is free both ways
        best = None
        for k in range(max(i - 2, 0), min(i + 3, self.nx)):
            for l in range(max(j - 2, 0), min(j + 3, self.ny)):
                if not (self.h[k, l] and self.v[k, l]):
                    continue
                distance = abs((k + 0.5) * self.grid - point[0]) + abs((l + 0.5) * self.grid - point[1])
                if best is None or distance < best[0]:
                    best = (distance, (k, l))
        return best[1] if best else (i, j)

    def hclear(self, j, i0, i1):
        a, b = min(i0, i1), max(i0, i1)
        return self.hsum[b + 1, j] - self.hsum[a, j] == 0

    def vclear(self, i, j0, j1):
        a, b = min(j0, j1), max(j0, j1)
        return self.vsum[i, b + 1] - self.vsum[i, a] == 0

    def pattern(self, a, b, margin=5):
        """An L, Z or U shape inside the box of a and b, grown by a few cells,
        as the global router's maze search reaches"""
        (i0, j0), (i1, j1) = a, b
        low, high = max(min(i0, i1) - margin, 0), min(max(i0, i1) + margin, self.nx - 1)
        for im in range(low, high + 1):
            if self.hclear(j0, i0, im) and self.vclear(im, j0, j1) and self.hclear(j1, im, i1):
                return True
        low, high = max(min(j0, j1) - margin, 0), min(max(j0, j1) + margin, self.ny - 1)
        for jm in range(low, high + 1):
            if self.vclear(i0, j0, jm) and self.hclear(jm, i0, i1) and self.vclear(i1, jm, j1):
                return True
        return False

    def distances(self, a):
        """Steps from a to every cell, each step along a layer direction that is free"""
        distance = np.full((self.nx, self.ny), -1, int)
        distance[a] = 0
        queue = collections.deque([a])
        while queue:
            i, j = queue.popleft()
            for di, dj, ok in ((1, 0, self.h), (-1, 0, self.h), (0, 1, self.v), (0, -1, self.v)):
                k, l = i + di, j + dj
                if 0 <= k < self.nx and 0 <= l < self.ny and distance[k, l] < 0 and ok[k, l] and ok[i, j]:
                    distance[k, l] = distance[i, j] + 1
                    queue.append((k, l))
        return distance

    def waypoints(self, a, b):
        if self.pattern(a, b):
            return []
        from_a = self.distances(a)
        if from_a[b] < 0:
            return None
        from_b = self.distances(b)
        # placeable corners on near-shortest detours, shortest first, the
        # first that a pattern reaches from a
        total = from_a + from_b
        reached = self.placeable & (from_a > 0) & (from_b >= 0)
        for stretch in (1.5, 2.5, 4.0):
            candidates = reached & (total <= stretch * from_a[b] + 10)
            order = sorted(zip(*np.nonzero(candidates)), key=lambda c: (total[c], -from_a[c]))
            for corner in order:
                if self.pattern(a, corner):
                    return [corner]
        return None


def main():
    map_file, pins_file, out_file = sys.argv[1:4]
    grid, horizontal, vertical, placeable = load_map(map_file)
    router = Router(grid, horizontal, vertical, placeable)
    groups = collections.defaultdict(list)
    connections = unrouted = 0
    for line in open(pins_file):
        net, driver, dx, dy, *sinks = line.split()
        source = router.cell((float(dx), float(dy)))
        for sink in zip(sinks[0::3], sinks[1::3], sinks[2::3]):
            connections += 1
            target = router.cell((float(sink[1]), float(sink[2])))
            points = router.waypoints(source, target)
            if points is None:
                unrouted += 1
                if unrouted <= 5:
                    print(f"detour: no placeable corner from {driver} at {source} to {sink[0]} at {target} on {net}")
                continue
            if points:
                groups[(net, points[0])].append(sink[0])
    with open(out_file, "w") as out:
        for (net, (i, j)), pins in sorted(groups.items()):
            out.write(f"{net} {(i + 0.5) * grid:.2f} {(j + 0.5) * grid:.2f} {' '.join(pins)}\n")
    print(f"detour: {connections} connections, {len(groups)} waypoints on "
          f"{len(set(net for net, _ in groups))} nets, {unrouted} with no path")
    if unrouted:
        sys.exit(1)


if __name__ == "__main__":
    main()
