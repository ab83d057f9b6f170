#!/usr/bin/env python3
"""Sites of the spare clusters: the unit seeds, then greedily the free spot
whose site would cover the most standard cells still out of reach, until
every cell lies within the reach (Manhattan) of a site; sites that others
make redundant are then dropped. A free spot is a raster pixel whose
neighbourhood has free row area for the cluster and a margin, in runs as wide
as its widest cell, so that the legalizer keeps the cluster near its site.
Spots under a hard placement blockage (a channel's) serve only cells that
no open spot reaches. With --placed, the cells that the legalized
spares already serve within --cell-reach-um of every type count as covered,
and only the sites still needed are written."""

import argparse
import pathlib
import sys

import numpy


def read_points(path):
    points = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"{path}:{number}: expected x and y")
        points.append((float(fields[0]), float(fields[1])))
    if not points:
        sys.exit(f"{path}: no points")
    return numpy.array(points)


def served(cells, path, reach):
    by_type = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{path}:{number}: expected type, x and y")
        by_type.setdefault(fields[0], []).append((float(fields[1]), float(fields[2])))
    if not by_type or reach is None:
        sys.exit(f"{path}: no spares, or no --cell-reach-um")
    served = numpy.ones(len(cells), dtype=bool)
    for points in by_type.values():
        nearest = numpy.full(len(cells), numpy.inf)
        for point in points:
            nearest = numpy.minimum(nearest, numpy.abs(cells - numpy.array(point)).sum(axis=1))
        served &= nearest <= reach
    return served


def within(cells, site, reach):
    return numpy.abs(cells - site).sum(axis=1) <= reach


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", type=pathlib.Path, required=True, help="cell centres, x y in um a line")
    parser.add_argument("--seeds", type=pathlib.Path, help="seed sites, x y in um a line")
    parser.add_argument("--placed", type=pathlib.Path, help="legalized spares, type x y in um a line")
    parser.add_argument("--reach-um", type=float, required=True, help="reach of a site")
    parser.add_argument("--cell-reach-um", type=float, help="reach of a placed spare of each type")
    parser.add_argument("--free", type=pathlib.Path, required=True, help="free row runs, x y width height blocked a line")
    parser.add_argument("--cluster-area-um2", type=float, required=True)
    parser.add_argument("--widest-um", type=float, required=True, help="widest cell of the cluster")
    parser.add_argument("--pitch-um", type=float, default=1.0, help="raster of the coverage estimate")
    parser.add_argument("--window-um", type=float, default=3.0, help="reach of a free spot's area")
    parser.add_argument("--area-margin", type=float, default=1.5, help="free area over the cluster's")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    cells = read_points(args.cells)
    sites = [tuple(seed) for seed in read_points(args.seeds)] if args.seeds else []
    seeds = len(sites)
    reach = args.reach_um
    covered = numpy.zeros(len(cells), dtype=bool)
    for site in sites:
        covered |= within(cells, numpy.array(site), reach)
    if args.placed:
        covered |= served(cells, args.placed, args.cell_reach_um)

    # Raster of the cells, and a diamond kernel of the reach, for the count
    # of cells that each candidate would newly cover
    origin = cells.min(axis=0)
    pixel = numpy.floor((cells - origin) / args.pitch_um).astype(int)
    shape = tuple(pixel.max(axis=0) + 1)
    radius = int(reach / args.pitch_um)
    offsets = numpy.arange(-radius, radius + 1)
    kernel = (numpy.abs(offsets)[:, None] + numpy.abs(offsets)[None, :] <= radius).astype(float)
    size = (shape[0] + 2 * radius, shape[1] + 2 * radius)
    kernel_spectrum = numpy.fft.rfft2(kernel, size)
    # Free spots: pixels with the cluster's area and a margin free within the
    # window, in runs that take its widest cell, apart for open and blocked rows
    free = numpy.loadtxt(args.free, ndmin=2)
    if free.shape[1] != 5 or not len(free):
        sys.exit(f"{args.free}: expected x, y, width, height and blocked")
    free = free[free[:, 2] >= args.widest_um]
    window = int(args.window_um / args.pitch_um)
    spot_sets = []
    for blocked in (0, 1):
        runs = free[free[:, 4] == blocked]
        free_pixel = numpy.floor((runs[:, :2] - origin) / args.pitch_um).astype(int)
        inside = ((free_pixel >= 0) & (free_pixel < numpy.array(shape))).all(axis=1)
        free_area = numpy.zeros(shape)
        numpy.add.at(free_area, (free_pixel[inside, 0], free_pixel[inside, 1]), runs[inside, 2] * runs[inside, 3])
        padded = numpy.pad(free_area, window)
        nearby = numpy.zeros(shape)
        for di in range(2 * window + 1):
            for dj in range(2 * window + 1):
                nearby += padded[di:di + shape[0], dj:dj + shape[1]]
        spot_sets.append(nearby >= args.area_margin * args.cluster_area_um2)
    if not any(spots.any() for spots in spot_sets):
        sys.exit("no free spot holds a cluster")

    open_before = int((~covered).sum())
    while not covered.all():
        open_cells = numpy.zeros(shape)
        numpy.add.at(open_cells, (pixel[~covered, 0], pixel[~covered, 1]), 1.0)
        gain = numpy.fft.irfft2(numpy.fft.rfft2(open_cells, size) * kernel_spectrum, size)
        gain = gain[radius:radius + shape[0], radius:radius + shape[1]]
        site = None
        for spots in spot_sets:
            if not spots.any():
                continue
            masked = numpy.where(spots, gain, -1.0)
            i, j = numpy.unravel_index(numpy.argmax(masked), shape)
            if masked[i, j] < 0.5:
                continue
            site = origin + (numpy.array([i, j]) + 0.5) * args.pitch_um
            newly = within(cells, site, reach) & ~covered
            if newly.any():
                break
            site = None
        if site is None:
            # The raster's estimate missed: the free spot nearest to the
            # first cell out of reach
            cell = cells[numpy.argmax(~covered)]
            spots = origin + (numpy.argwhere(spot_sets[0] | spot_sets[1]) + 0.5) * args.pitch_um
            site = spots[numpy.argmin(numpy.abs(spots - cell).sum(axis=1))]
            newly = within(cells, site, reach) & ~covered
            if not newly.any():
                sys.exit(f"no free spot reaches the cell at {cell}")
        sites.append(tuple(site))
        covered |= newly

    # Sites whose every cell another site also reaches, latest first; seeds stay
    counts = numpy.zeros(len(cells), dtype=int)
    reaches = [within(cells, numpy.array(site), reach) for site in sites]
    for mask in reaches:
        counts += mask
    kept = list(range(len(sites)))
    for index in reversed(range(seeds, len(sites))):
        if (counts[reaches[index]] >= 2).all():
            counts -= reaches[index]
            kept.remove(index)

    args.out.write_text("".join(f"{sites[index][0]:.3f} {sites[index][1]:.3f}\n" for index in kept))
    print(f"sites {len(kept)} of {len(sites)} chosen, cells {len(cells)}, {open_before} out of reach before")


if __name__ == "__main__":
    main()
