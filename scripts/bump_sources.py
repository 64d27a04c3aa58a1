#!/usr/bin/env python3
# ============================================================================
# bump_sources.py  M9 feed points under an assumed bump array
# ============================================================================

import argparse
import re
import sys

# Bumps of each rail on a 40 um square grid that runs on past the block's
# edges, with a VSS bump on the block's origin and the VDD bumps offset by
# half a pitch both ways. A bump's 16 um pad feeds every M9 strap of its net
# that runs under it, at the point nearest the bump center.
BUMP_PITCH_UM = 40.0
PAD_UM = 16.0


def m9_straps(path):
    straps, net, units = {'VDD': [], 'VSS': []}, None, 1000
    in_special = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        elif line.startswith('DIEAREA'):
            words = line.split()
            die = [int(words[i]) / units for i in (2, 3, 6, 7)]
        elif line.startswith('SPECIALNETS'):
            in_special = True
        elif line.startswith('END SPECIALNETS'):
            in_special = False
        elif in_special:
            named = re.match(r'\s*- (VDD|VSS)\b', line)
            if named:
                net = named.group(1)
            stripe = re.search(r'M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
            if stripe and net and stripe.group(2) == stripe.group(4):
                straps[net].append((int(stripe.group(2)) / units,
                                    min(int(stripe.group(3)), int(stripe.group(5))) / units,
                                    max(int(stripe.group(3)), int(stripe.group(5))) / units))
    return die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    args = parser.parse_args()
    (x0, y0, x1, y1), straps = m9_straps(args.def_file)
    print('[power]')
    for net, offset in (('VDD', 0.5), ('VSS', 0.0)):
        points = []
        y = y0 + offset * BUMP_PITCH_UM
        while y - PAD_UM / 2 < y1:
            x = x0 + offset * BUMP_PITCH_UM
            while x - PAD_UM / 2 < x1:
                for strap_x, low, high in straps[net]:
                    if abs(strap_x - x) <= PAD_UM / 2 and low <= y + PAD_UM / 2 and high >= y - PAD_UM / 2:
                        points.append(f'["M9", {strap_x:.3f}, {min(max(y, low), high):.3f}]')
                x += BUMP_PITCH_UM
            y += BUMP_PITCH_UM
        if not points:
            sys.exit(f'no {net} strap lies under a bump')
        print(f'sources.{net} = [')
        for index in range(0, len(points), 4):
            print('    ' + ', '.join(points[index:index + 4]) + ',')
        print(']')
    return 0


if __name__ == '__main__':
    sys.exit(main())
