#!/usr/bin/env python3
# ============================================================================
# bank_row_tracks.py  M6 use across the bank row from route guides
# ============================================================================

import argparse
import sys

M6_PITCH_UM = 0.064
LIMIT = 0.60


def read_regions(path):
    regions = {}
    for line in open(path):
        words = line.split()
        if len(words) == 5:
            regions[words[0]] = tuple(float(value) for value in words[1:])
    return regions


def read_guides(path, layer):
    net, boxes = None, []
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in '()':
            net = words[0]
        elif len(words) == 5 and words[4] == layer:
            boxes.append((net, *(int(value) for value in words[:4])))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--guides', required=True)
    parser.add_argument('--regions', required=True)
    parser.add_argument('--units', type=int, default=1000)
    args = parser.parse_args()

    x0, y0, x1, y1 = read_regions(args.regions)['bank_row']
    tracks = int((y1 - y0) / M6_PITCH_UM)
    boxes = read_guides(args.guides, 'M6')
    worst = 0.0
    # Cuts at every tenth of the row, west to east
    for step in range(1, 10):
        cut = round((x0 + (x1 - x0) * step / 10) * args.units)
        low, high = round(y0 * args.units), round(y1 * args.units)
        nets = {net for net, bx0, by0, bx1, by1 in boxes if bx0 < cut < bx1 and by1 > low and by0 < high}
        use = len(nets) / tracks
        worst = max(worst, use)
        print(f'M6 cut at x {cut / args.units:8.2f} um: {len(nets):5d} nets on {tracks} tracks, {100 * use:5.1f}%')
    print(f'M6 across the bank row: worst {100 * worst:.1f}% against {100 * LIMIT:.0f}%')
    return 0 if worst <= LIMIT else 1


if __name__ == '__main__':
    sys.exit(main())
