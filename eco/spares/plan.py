#!/usr/bin/env python3
"""Place spare clusters so that every standard cell lies near a whole cluster."""

import argparse
import sys

import numpy


def read_sites(path):
    cells, rows, macros, gaps = [], [], [], []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "cell":
            cells.append((float(fields[2]), float(fields[3])))
        elif fields[0] == "row":
            rows.append(tuple(float(value) for value in fields[1:5]))
        elif fields[0] == "macro":
            macros.append(tuple(float(value) for value in fields[1:5]))
        elif fields[0] == "gap":
            gaps.append(tuple(float(value) for value in fields[1:4]))
        else:
            raise ValueError(f"unknown line: {line.strip()}")
    return numpy.array(cells), rows, macros, gaps


def usable_points(points, rows, macros, keepout):
    inside = numpy.zeros(len(points), dtype=bool)
    for x0, y0, x1, y1 in rows:
        inside |= (points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1)
    for x0, y0, x1, y1 in macros:
        inside &= ~((points[:, 0] > x0 - keepout) & (points[:, 0] < x1 + keepout) &
                    (points[:, 1] > y0 - keepout) & (points[:, 1] < y1 + keepout))
    return inside


class Room:
    """Free row length near a point, from the free stretches of every row."""

    def __init__(self, rows, gaps, widest, resolution=0.054):
        self.x0 = min(box[0] for box in rows)
        self.y0 = min(box[1] for box in rows)
        self.height = rows[0][3] - rows[0][1]
        self.resolution = resolution
        row_count = int(round((max(box[3] for box in rows) - self.y0) / self.height))
        column_count = int(numpy.ceil((max(box[2] for box in rows) - self.x0) / resolution)) + 1
        free = numpy.zeros((row_count, column_count))
        wide = numpy.zeros((row_count, column_count))
        for low, y, high in gaps:
            row = int(round((y - self.y0) / self.height))
            first = int(numpy.ceil((low - self.x0) / resolution - 1e-6))
            last = int(numpy.floor((high - self.x0) / resolution + 1e-6))
            free[row, first:last] = resolution
            if high - low >= widest - 1e-6:
                wide[row, first:last] = resolution
        self.free = self.integral(free)
        self.wide = self.integral(wide)

    @staticmethod
    def integral(grid):
        total = numpy.zeros((grid.shape[0] + 1, grid.shape[1] + 1))
        total[1:, 1:] = grid.cumsum(axis=0).cumsum(axis=1)
        return total

    def sums(self, total, points, half_width, half_rows):
        row = numpy.floor((points[:, 1] - self.y0) / self.height).astype(int)
        column = numpy.round((points[:, 0] - self.x0) / self.resolution).astype(int)
        span = int(round(half_width / self.resolution))
        row0 = numpy.clip(row - half_rows, 0, total.shape[0] - 1)
        row1 = numpy.clip(row + half_rows + 1, 0, total.shape[0] - 1)
        column0 = numpy.clip(column - span, 0, total.shape[1] - 1)
        column1 = numpy.clip(column + span + 1, 0, total.shape[1] - 1)
        return total[row1, column1] - total[row0, column1] - total[row1, column0] + total[row0, column0]

    def enough(self, points, half_width, half_rows, length, widest):
        """Room for a whole cluster: twice its length of free row, and two of
        its widest cell in stretches that can hold one."""
        return (self.sums(self.free, points, half_width, half_rows) >= 2 * length) & \
            (self.sums(self.wide, points, half_width, half_rows) >= 2 * widest)


def farthest(centre, cells):
    return (numpy.abs(cells[:, 0] - centre[0]) + numpy.abs(cells[:, 1] - centre[1])).max()


def sweep(cells, reach, step):
    """Centres along the middle of a strip, each as far along as its first
    uncovered cell allows."""
    along = 0 if numpy.ptp(cells[:, 0]) >= numpy.ptp(cells[:, 1]) else 1
    across = 1 - along
    middle = (cells[:, across].min() + cells[:, across].max()) / 2
    offset = numpy.abs(cells[:, across] - middle)
    if offset.max() > reach:
        return None
    position = cells[:, along]
    uncovered = numpy.ones(len(cells), dtype=bool)
    centres = []
    while uncovered.any():
        # The centre may go as far as the nearest-reaching uncovered cell behind it allows
        limit = (position[uncovered] + reach - offset[uncovered]).min()
        centre = numpy.zeros(2)
        centre[along] = numpy.floor(limit / step) * step
        centre[across] = middle
        covered = numpy.abs(position - centre[along]) + offset <= reach + 1e-6
        if not (covered & uncovered).any():
            centre[along] = limit
            covered = numpy.abs(position - centre[along]) + offset <= reach + 1e-6
        centres.append(centre)
        uncovered &= ~covered
    return centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sites", help="dump of cells, rows and macros from the layout")
    parser.add_argument("--distance", type=float, required=True, help="limit from a cell to every cell of a cluster, um")
    parser.add_argument("--spread", type=float, required=True, help="allowance for the cluster's own extent, um")
    parser.add_argument("--step", type=float, default=1.0, help="step of the lattice offsets and of the candidates, um")
    parser.add_argument("--keepout", type=float, default=2.0, help="cluster centre's distance from a macro, um")
    parser.add_argument("--margin", type=float, default=0.0, help="cluster centre's distance from the core's edge, um")
    parser.add_argument("--widest", type=float, required=True, help="widest cell of a cluster, um")
    parser.add_argument("--length", type=float, required=True, help="row length of a whole cluster, um")
    parser.add_argument("--room", type=float, default=4.0, help="half width of the room test, um")
    parser.add_argument("--room-rows", type=int, default=3, help="rows above and below in the room test")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        cells, rows, macros, gaps = read_sites(args.sites)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot run: {error}")
        return 1
    if not len(cells) or not rows or not gaps:
        print(f"FAIL cannot run: no cells, rows or free stretches in {args.sites}")
        return 1
    reach = args.distance - args.spread

    # A centre needs room for its cluster close by, so that no spare lands
    # far from the others where the rows are full.
    room = Room(rows, gaps, args.widest)

    def usable(points):
        return usable_points(points, rows, macros, args.keepout) & \
            room.enough(points, args.room, args.room_rows, args.length, args.widest)

    # CANDIDATE CENTRES
    low_x = min(box[0] for box in rows)
    low_y = min(box[1] for box in rows)
    high_x = max(box[2] for box in rows)
    high_y = max(box[3] for box in rows)
    grid_x, grid_y = numpy.meshgrid(numpy.arange(low_x, high_x, args.step / 2),
                                    numpy.arange(low_y, high_y, args.step / 2))
    candidates = numpy.column_stack([grid_x.ravel(), grid_y.ravel()])
    candidates = candidates[usable(candidates) &
                            (candidates[:, 0] >= low_x + args.margin) & (candidates[:, 0] <= high_x - args.margin) &
                            (candidates[:, 1] >= low_y + args.margin) & (candidates[:, 1] <= high_y - args.margin)]

    # BANDS
    # Cells beside a row of macros form one group for each channel between
    # them, and the cells between such rows form a band. A channel too
    # narrow for a cluster joins the nearest band.
    spans = []
    for _, y0, _, y1 in sorted(macros, key=lambda box: box[1]):
        if spans and y0 <= spans[-1][1]:
            spans[-1][1] = max(spans[-1][1], y1)
        else:
            spans.append([y0, y1])
    groups = numpy.zeros(len(cells), dtype=int)
    group_index = {}
    for index, (x, y) in enumerate(cells):
        band = sum(1 for y0, _ in spans if y >= y0)
        key = ("band", band)
        for span_index, (y0, y1) in enumerate(spans):
            if y0 <= y <= y1:
                edges = sorted([(low_x, low_x)] + [(box[0], box[2]) for box in macros if box[1] < y1 and box[3] > y0] +
                               [(high_x, high_x)])
                for left, right in zip(edges, edges[1:]):
                    if left[1] <= x <= right[0]:
                        if right[0] - left[1] >= 2 * args.keepout + 2 * args.step:
                            key = ("channel", span_index, left[1])
                        else:
                            key = ("band", span_index if y - y0 < y1 - y else span_index + 1)
        group_index.setdefault(key, len(group_index))
        groups[index] = group_index[key]
    group_keys = sorted(group_index.values(), key=lambda value: [key for key in group_index if group_index[key] == value][0])

    # LATTICE
    # Manhattan distance is the larger of |du| and |dv| with u = x + y and
    # v = x - y, so squares of side 2 * reach in (u, v) are the regions that
    # one centre serves. In each group every offset of that grid is tried; a
    # square that holds cells gets a cluster at the middle of its cells'
    # (u, v) bounds, which is as near to all of them as any point can be, or
    # at the usable candidate nearest to that middle where a macro covers it.
    u = cells[:, 0] + cells[:, 1]
    v = cells[:, 0] - cells[:, 1]
    pitch = 2 * reach
    chosen = []
    uncovered = numpy.zeros(len(cells), dtype=bool)
    lattice_count = 0
    for group in group_keys:
        # Bands come first, and a channel takes only the cells that no
        # earlier cluster serves.
        in_group = groups == group
        for centre in chosen:
            in_group &= numpy.abs(cells[:, 0] - centre[0]) + numpy.abs(cells[:, 1] - centre[1]) > reach
        if not in_group.any():
            continue
        best = None
        for offset_u in numpy.arange(0.0, pitch, args.step):
            for offset_v in numpy.arange(0.0, pitch, args.step):
                keys = numpy.floor((u[in_group] - offset_u) / pitch).astype(int) * 100003 + \
                    numpy.floor((v[in_group] - offset_v) / pitch).astype(int)
                count = len(numpy.unique(keys))
                if best is None or count < best[0]:
                    best = (count, offset_u, offset_v)
        count, offset_u, offset_v = best
        strip = sweep(cells[in_group], reach, args.step)
        if strip is not None and len(strip) < count:
            # A strip is served best by one line of centres
            lattice_count += len(strip)
            for centre in strip:
                if not usable(centre[None, :])[0]:
                    distance = numpy.abs(candidates[:, 0] - centre[0]) + numpy.abs(candidates[:, 1] - centre[1])
                    centre = candidates[int(numpy.argmin(distance))]
                chosen.append(centre)
            continue
        lattice_count += count
        keys = numpy.full(len(cells), -1, dtype=numpy.int64)
        keys[in_group] = numpy.floor((u[in_group] - offset_u) / pitch).astype(int) * 100003 + \
            numpy.floor((v[in_group] - offset_v) / pitch).astype(int)
        for key in numpy.unique(keys[in_group]):
            members = keys == key
            mid_u = (u[members].min() + u[members].max()) / 2
            mid_v = (v[members].min() + v[members].max()) / 2
            centre = numpy.array([(mid_u + mid_v) / 2, (mid_u - mid_v) / 2])
            centre = numpy.clip(centre, [low_x + args.margin, low_y + args.margin],
                                [high_x - args.margin, high_y - args.margin])
            if not usable(centre[None, :])[0]:
                distance = numpy.abs(candidates[:, 0] - centre[0]) + numpy.abs(candidates[:, 1] - centre[1])
                order = numpy.argsort(distance, kind="stable")[:400]
                spans_found = [farthest(candidates[index], cells[members]) for index in order]
                centre = candidates[order[int(numpy.argmin(spans_found))]]
            chosen.append(centre)
            distance = numpy.abs(cells[:, 0] - centre[0]) + numpy.abs(cells[:, 1] - centre[1])
            uncovered |= members & (distance > reach)
    uncovered &= ~numpy.any([numpy.abs(cells[:, 0] - centre[0]) + numpy.abs(cells[:, 1] - centre[1]) <= reach
                             for centre in chosen], axis=0)

    # Cells that a moved centre left too far get clusters of their own, by a
    # greedy cover of the candidates.
    added = 0
    while uncovered.any():
        left = cells[uncovered]
        first = left[0]
        left = left[numpy.abs(left[:, 0] - first[0]) + numpy.abs(left[:, 1] - first[1]) <= 2 * reach]
        near = candidates[numpy.abs(candidates[:, 0] - first[0]) + numpy.abs(candidates[:, 1] - first[1]) <= reach]
        if not len(near):
            print(f"FAIL no candidate reaches the cell at ({first[0]:.2f}, {first[1]:.2f})")
            return 1
        distance = numpy.abs(near[:, None, 0] - left[None, :, 0]) + numpy.abs(near[:, None, 1] - left[None, :, 1])
        centre = near[int((distance <= reach).sum(axis=1).argmax())]
        chosen.append(centre)
        added += 1
        distance = numpy.abs(cells[:, 0] - centre[0]) + numpy.abs(cells[:, 1] - centre[1])
        uncovered &= distance > reach

    # Clusters whose every cell another cluster serves are dropped, the
    # smallest first.
    chosen = numpy.array(chosen)
    serve = (numpy.abs(chosen[:, None, 0] - cells[None, :, 0]) +
             numpy.abs(chosen[:, None, 1] - cells[None, :, 1])) <= reach
    keep = numpy.ones(len(chosen), dtype=bool)
    for index in numpy.argsort(serve.sum(axis=1), kind="stable"):
        keep[index] = False
        if not serve[keep].any(axis=0).all():
            keep[index] = True
    dropped = int((~keep).sum())
    chosen = chosen[keep]
    order = numpy.lexsort((chosen[:, 0], chosen[:, 1]))
    chosen = chosen[order]

    with open(args.output, "w") as output:
        output.write("cluster\tx_um\ty_um\n")
        for index, (x, y) in enumerate(chosen):
            output.write(f"c{index:02d}\t{x:.3f}\t{y:.3f}\n")
    print(f"plan: {len(chosen)} clusters for {len(cells)} cells, reach {reach:.1f} um "
          f"({args.distance:.1f} um less {args.spread:.1f} um of cluster extent); {len(group_keys)} groups "
          f"took {lattice_count}, {added} added for moved centres, "
          f"{dropped} dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
