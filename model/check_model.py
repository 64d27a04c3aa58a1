#!/usr/bin/env python3
# ============================================================================
# check_model.py  independent checks of the reference model
# ============================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spr_model  # noqa: E402

# HEVC luma filter coefficients fL[xFrac][i], i = 0 to 7
FL = {
    1: (-1, 4, -10, 58, 17, -5, 1, 0),
    2: (-1, 4, -11, 40, 40, -11, 4, -1),
    3: (0, 1, -5, 17, 58, -10, 4, -1),
}

SHIFT1 = 0
SHIFT2 = 6
SHIFT3 = 6
OFFSET = 1 << (SHIFT3 - 1)

# ----------------------------------------------------------------------------
# Interpolation per HEVC luma sample interpolation
# ----------------------------------------------------------------------------


def hevc_sample(ref, x_int, y_int, x_frac, y_frac):
    """One uni-predicted 8-bit sample, ref indexed [y][x]."""
    if x_frac == 0 and y_frac == 0:
        inter = ref[y_int][x_int] << SHIFT3
    elif y_frac == 0:
        inter = sum(FL[x_frac][i] * ref[y_int][x_int + i - 3] for i in range(8)) >> SHIFT1
    elif x_frac == 0:
        inter = sum(FL[y_frac][i] * ref[y_int + i - 3][x_int] for i in range(8)) >> SHIFT1
    else:
        temp = [sum(FL[x_frac][i] * ref[y_int + n - 3][x_int + i - 3] for i in range(8)) >> SHIFT1
                for n in range(8)]
        inter = sum(FL[y_frac][i] * temp[i] for i in range(8)) >> SHIFT2
    return min(255, max(0, (inter + OFFSET) >> SHIFT3))


def check_interpolate(rng, trials):
    failures = 0
    kinds = {'integer': 0, 'horizontal': 0, 'vertical': 0, 'both': 0}
    for trial in range(trials):
        if trial % 5 == 4:
            window = rng.choice([0, 255], size=(32, 32))
        else:
            window = rng.integers(0, 256, size=(32, 32))
        ref = window.tolist()
        ox, oy = (int(v) for v in rng.integers(0, 8, size=2))

        # the four cases in turn
        kind = list(kinds)[trial % 4]
        x_frac = int(rng.integers(1, 4)) if kind in ('horizontal', 'both') else 0
        y_frac = int(rng.integers(1, 4)) if kind in ('vertical', 'both') else 0
        dx = x_frac - 4 * int(rng.integers(0, 2)) if x_frac else 0
        dy = y_frac - 4 * int(rng.integers(0, 2)) if y_frac else 0
        kinds[kind] += 1

        pred = spr_model.interpolate(window.astype(np.uint8), ox, oy, dx, dy)
        expect = [[hevc_sample(ref, ox + 4 + (dx >> 2) + c, oy + 4 + (dy >> 2) + r, x_frac, y_frac)
                   for c in range(16)] for r in range(16)]
        if not np.array_equal(pred, np.array(expect)):
            failures += 1
            if failures <= 3:
                print(f'  mismatch: {kind} ox={ox} oy={oy} dx={dx} dy={dy}')
    counts = ', '.join(f'{k} {v}' for k, v in kinds.items())
    print(f'interpolate: {trials} predictions ({counts}), {failures} mismatches')
    return failures


# ----------------------------------------------------------------------------
# SATD by matrix products per block
# ----------------------------------------------------------------------------


def direct_satd(org, pred):
    h = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]
    total = 0
    for by in range(4):
        for bx in range(4):
            d = [[int(org[4 * by + r][4 * bx + c]) - int(pred[4 * by + r][4 * bx + c])
                  for c in range(4)] for r in range(4)]
            t = [[sum(h[i][k] * d[k][j] for k in range(4)) for j in range(4)] for i in range(4)]
            coeff = [[sum(t[i][k] * h[j][k] for k in range(4)) for j in range(4)] for i in range(4)]
            total += (sum(abs(v) for row in coeff for v in row) + 1) >> 1
    return total


def check_satd(rng, trials):
    failures = 0
    for trial in range(trials):
        if trial == 0:
            org, pred = np.full((16, 16), 255), np.zeros((16, 16), dtype=int)
        else:
            org, pred = rng.integers(0, 256, size=(2, 16, 16))
        if spr_model.satd(org, pred) != direct_satd(org.tolist(), pred.tolist()):
            failures += 1
    print(f'satd: {trials} blocks of 16x16, {failures} mismatches')
    return failures


# ----------------------------------------------------------------------------
# Rate from the exp-Golomb code itself
# ----------------------------------------------------------------------------


def exp_golomb_code(v):
    code_num = 2 * v - 1 if v > 0 else -2 * v
    info = bin(code_num + 1)[2:]
    return '0' * (len(info) - 1) + info


def check_rate():
    values = list(range(-300, 301)) + [-32766, -16383, 16383, 32766, 65535]
    failures = sum(spr_model.rate(v) != len(exp_golomb_code(v)) for v in values)
    print(f'rate: {len(values)} values, {failures} mismatches')
    return failures


# ----------------------------------------------------------------------------
# Neighbour availability from the send order
# ----------------------------------------------------------------------------


def send_order(width_units, height_units):
    order = {}
    ctu_columns = (width_units + 3) // 4
    ctu_rows = (height_units + 3) // 4
    for ctu_y in range(ctu_rows):
        for ctu_x in range(ctu_columns):
            for z in range(16):
                ux = 4 * ctu_x + (z & 1) + ((z >> 1) & 2)
                uy = 4 * ctu_y + ((z >> 1) & 1) + ((z >> 2) & 2)
                if ux < width_units and uy < height_units:
                    order[(ux, uy)] = len(order)
    return order


def check_neighbours():
    failures = 0
    checked = 0
    for width_units, height_units in ((11, 9), (45, 9), (4, 16), (16, 8), (1, 5)):
        order = send_order(width_units, height_units)
        for (ux, uy), index in order.items():
            offsets = ((-1, 0), (0, -1), (1, -1))
            expect = []
            for ox, oy in offsets:
                position = (ux + ox, uy + oy)
                expect.append(position if order.get(position, index) < index else None)
            if list(spr_model.coded_neighbours(ux, uy, width_units)) != expect:
                failures += 1
            checked += 1
    print(f'neighbours: {checked} units in 5 pictures, {failures} mismatches')
    return failures


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    rng = np.random.default_rng(seed)
    failures = (check_interpolate(rng, 800) + check_satd(rng, 200)
                + check_rate() + check_neighbours())
    print('PASS' if failures == 0 else f'FAIL ({failures})')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
