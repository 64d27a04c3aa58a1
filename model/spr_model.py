# ============================================================================
# spr_model.py  bit-exact reference model of sub-pel refinement
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

TAPS = np.array([
    [0, 0, 0, 64, 0, 0, 0, 0],
    [-1, 4, -10, 58, 17, -5, 1, 0],
    [-1, 4, -11, 40, 40, -11, 4, -1],
    [0, 1, -5, 17, 58, -10, 4, -1],
], dtype=np.int64)

HADAMARD = np.array([
    [1, 1, 1, 1],
    [1, -1, 1, -1],
    [1, 1, -1, -1],
    [1, -1, -1, 1],
], dtype=np.int64)

HALF_PEL = [(0, 0), (-2, -2), (0, -2), (2, -2), (-2, 0), (2, 0), (-2, 2), (0, 2), (2, 2)]
QUARTER_PEL = [(-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1)]

VECTOR_LIMIT = 16380
UNIT = 16
CTU_UNITS = 4
FOOTPRINT = 32

# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------


def interpolate(window, ox, oy, dx, dy):
    """16x16 prediction (uint8) of candidate (dx, dy) from a 32x32 footprint.

    (ox, oy) is the position of sample (x0 - 4, y0 - 4) in the footprint.
    """
    window = np.asarray(window, dtype=np.int64)
    fx = dx & 3
    fy = dy & 3
    left = ox + 1 + (dx >> 2)
    top = oy + 1 + (dy >> 2)
    rows = window[top:top + 23, left:left + 23]

    # horizontal pass, 23 rows of 16 intermediates
    inter = np.zeros((23, 16), dtype=np.int64)
    for i in range(8):
        inter += TAPS[fx][i] * rows[:, i:i + 16]

    # vertical pass and rounding
    vert = np.zeros((16, 16), dtype=np.int64)
    for i in range(8):
        vert += TAPS[fy][i] * inter[i:i + 16, :]
    vert >>= 6
    return np.clip((vert + 32) >> 6, 0, 255).astype(np.uint8)


def satd(org, pred):
    """Sum over the 16 4x4 blocks of (sum |Hadamard coefficient| + 1) >> 1."""
    diff = np.asarray(org, dtype=np.int64) - np.asarray(pred, dtype=np.int64)
    blocks = diff.reshape(4, 4, 4, 4).transpose(0, 2, 1, 3)
    coeff = HADAMARD @ blocks @ HADAMARD.T
    sums = np.abs(coeff).sum(axis=(2, 3))
    return int(((sums + 1) >> 1).sum())


def rate(v):
    """Length of the signed exp-Golomb code of v."""
    k = 2 * abs(v) - (1 if v > 0 else 0)
    return 2 * ((k + 1).bit_length() - 1) + 1


def cost(distortion, lam, mvdx, mvdy):
    """SATD plus (lambda * rate) >> 16, lambda unsigned 16.16."""
    return distortion + ((lam * (rate(mvdx) + rate(mvdy))) >> 16)


def refine_unit(window, org, ox, oy, lam, base_x, base_y):
    """Score the 17 candidates of one unit.

    base is 4 * integer vector - predictor in quarter samples, so the vector
    difference of candidate (dx, dy) is base + (dx, dy). Returns the list of
    17 (dx, dy, satd, cost) in candidate order and the choice (dx, dy, cost).
    """
    org = np.asarray(org)
    scored = []

    def score(dx, dy):
        distortion = satd(org, interpolate(window, ox, oy, dx, dy))
        scored.append((dx, dy, distortion, cost(distortion, lam, base_x + dx, base_y + dy)))

    # half-pel pass
    for dx, dy in HALF_PEL:
        score(dx, dy)
    best = min(range(9), key=lambda i: (scored[i][3], i))
    centre_x, centre_y = scored[best][0], scored[best][1]

    # quarter-pel pass around the half-pel best
    for dx, dy in QUARTER_PEL:
        score(centre_x + dx, centre_y + dy)
    for i in range(9, 17):
        if scored[i][3] < scored[best][3]:
            best = i

    dx, dy, _, best_cost = scored[best]
    return scored, (dx, dy, best_cost)


# ----------------------------------------------------------------------------
# Predictor
# ----------------------------------------------------------------------------


def z_index(ux, uy):
    """z-scan index of a unit within its CTU."""
    return (ux & 1) | ((uy & 1) << 1) | ((ux & 2) << 1) | ((uy & 2) << 2)


def coded_neighbours(ux, uy, width_units):
    """Left, above and above-right positions inside the picture and coded before (ux, uy), else None."""
    left = (ux - 1, uy) if ux > 0 else None
    above = (ux, uy - 1) if uy > 0 else None
    above_right = None
    if uy > 0 and ux + 1 < width_units:
        if uy % CTU_UNITS == 0:
            above_right = (ux + 1, uy - 1)
        elif (ux + 1) % CTU_UNITS != 0:
            here = z_index(ux % CTU_UNITS, uy % CTU_UNITS)
            there = z_index((ux + 1) % CTU_UNITS, (uy - 1) % CTU_UNITS)
            if there < here:
                above_right = (ux + 1, uy - 1)
    return left, above, above_right


def predictor(mvx, mvy, ref_idx, left, above, above_right):
    """AMVP predictor (pred_x, pred_y, mvp_idx).

    Neighbours are final (vx, vy, ref_idx) or None where they are not coded
    or lie outside the picture.
    """
    def usable(neighbour):
        return neighbour is not None and neighbour[2] == ref_idx

    entries = []
    if usable(left):
        entries.append((left[0], left[1]))
    candidate_b = None
    if usable(above_right):
        candidate_b = (above_right[0], above_right[1])
    elif usable(above):
        candidate_b = (above[0], above[1])
    if candidate_b is not None and candidate_b not in entries:
        entries.append(candidate_b)
    while len(entries) < 2:
        entries.append((0, 0))

    rates = [rate(mvx - px) + rate(mvy - py) for px, py in entries]
    index = 0 if rates[0] <= rates[1] else 1
    return entries[index][0], entries[index][1], index


# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_descriptor(mvx, mvy, ref_idx, unit_x, unit_y, first, last):
    return ((mvx & 0xFFFF) | (mvy & 0xFFFF) << 16 | (ref_idx & 3) << 32
            | (unit_x & 0x1FF) << 34 | (unit_y & 0x1FF) << 43
            | int(bool(first)) << 52 | int(bool(last)) << 53)


def unpack_descriptor(word):
    return {
        'mvx': signed(word, 16),
        'mvy': signed(word >> 16, 16),
        'ref_idx': (word >> 32) & 3,
        'unit_x': (word >> 34) & 0x1FF,
        'unit_y': (word >> 43) & 0x1FF,
        'first': (word >> 52) & 1,
        'last': (word >> 53) & 1,
    }


def pack_result(mvx, mvy, best_cost, mvp_idx, range_flag, ref_idx):
    return ((mvx & 0xFFFF) | (mvy & 0xFFFF) << 16 | (best_cost & 0xFFFFFF) << 32
            | (mvp_idx & 1) << 56 | int(bool(range_flag)) << 57 | (ref_idx & 3) << 58)


def unpack_result(word):
    return {
        'mvx': signed(word, 16),
        'mvy': signed(word >> 16, 16),
        'cost': (word >> 32) & 0xFFFFFF,
        'mvp_idx': (word >> 56) & 1,
        'range': (word >> 57) & 1,
        'ref_idx': (word >> 58) & 3,
    }


def clamp_component(v):
    """Range rule of a descriptor component: (clamped value, flag)."""
    clamped = max(-VECTOR_LIMIT, min(VECTOR_LIMIT, v & ~3))
    return clamped, clamped != v


# ----------------------------------------------------------------------------
# Footprint
# ----------------------------------------------------------------------------


def footprint_corner(x0, y0):
    """Block corner (bx, by) and offsets (ox, oy) of the footprint of (x0, y0)."""
    return (x0 - 4) >> 3, (y0 - 4) >> 3, (x0 - 4) & 7, (y0 - 4) & 7


def fetch_footprint(reference, ref_idx, x0, y0):
    """32x32 footprint, ox and oy. reference(ref_idx, x, y) pads at the edges."""
    bx, by, ox, oy = footprint_corner(x0, y0)
    xs = 8 * bx + np.arange(FOOTPRINT)
    ys = 8 * by + np.arange(FOOTPRINT)
    window = reference(ref_idx, xs[np.newaxis, :], ys[:, np.newaxis])
    return np.broadcast_to(window, (FOOTPRINT, FOOTPRINT)).astype(np.uint8), ox, oy


# ----------------------------------------------------------------------------
# Unit sequence
# ----------------------------------------------------------------------------


def run_sequence(descriptors, org, pictures, reference, trace=None):
    """Result words (md_data) of a descriptor sequence.

    org holds 16x16 original samples per unit, pictures the (lambda,
    PIC_WIDTH) settings of each picture in order, and reference(ref_idx, x,
    y) the padded reference samples. The first descriptor opens a picture
    whatever its flag says. When trace is a list, one dict per unit is
    appended to it.
    """
    results = []
    picture = -1
    finals = {}
    lam = width = 0

    for n, word in enumerate(descriptors):
        unit = unpack_descriptor(word)

        # shadow set of a new picture
        if n == 0 or unit['first']:
            picture += 1
            finals = {}
            lam = pictures[picture][0] & 0xFFFFFFFF
            width = (pictures[picture][1] & 0x1FF) or 1

        mvx, range_x = clamp_component(unit['mvx'])
        mvy, range_y = clamp_component(unit['mvy'])
        ref_idx = unit['ref_idx']
        ux, uy = unit['unit_x'], unit['unit_y']

        # neighbours and predictor
        neighbours = []
        for position in coded_neighbours(ux, uy, width):
            if position is not None and position not in finals:
                raise ValueError(f'unit {n} at {ux},{uy}: neighbour {position} was never sent')
            neighbours.append(None if position is None else finals[position])
        pred_x, pred_y, mvp_idx = predictor(mvx, mvy, ref_idx, *neighbours)

        # refinement
        x0 = UNIT * ux + (mvx >> 2)
        y0 = UNIT * uy + (mvy >> 2)
        window, ox, oy = fetch_footprint(reference, ref_idx, x0, y0)
        scored, (dx, dy, best_cost) = refine_unit(
            window, org[n], ox, oy, lam, mvx - pred_x, mvy - pred_y)

        finals[(ux, uy)] = (mvx + dx, mvy + dy, ref_idx)
        results.append(pack_result(mvx + dx, mvy + dy, best_cost, mvp_idx,
                                   range_x or range_y, ref_idx))
        if trace is not None:
            trace.append({
                'picture': picture, 'unit_x': ux, 'unit_y': uy,
                'mvx': mvx, 'mvy': mvy, 'ref_idx': ref_idx,
                'pred': (pred_x, pred_y), 'mvp_idx': mvp_idx,
                'ox': ox, 'oy': oy, 'candidates': scored,
                'choice': (dx, dy, best_cost),
            })

    return results
