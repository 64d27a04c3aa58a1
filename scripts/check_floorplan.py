#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  placed layout against the floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7')
LEFS = ['asap7sc7p5t_28_R_1x_220121a.lef', 'asap7sc7p5t_28_L_1x_220121a.lef',
        'asap7sc7p5t_28_SL_1x_220121a.lef', 'fakeram_256x128.lef', 'fakeram_256x64.lef']

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION = (52.0, 54.0)   # floorplan, percent of the core
ASPECT = 1.6                 # width over height of the die
ASPECT_TOLERANCE = 0.01      # relative, for whole rows and sites
HALO_UM = 1.0                # least gap between a cell and a macro
CHAINS = 16
CHAIN_SPREAD = 0.05
TOP_SIGNAL_LAYER = 7

PIN_SIDES = [
    ('north', [r'is_', r'org_']),
    ('south', [r'ref_', r'md_']),
    ('west', [r's_axi_', r'pt_in_', r'clk$', r'axi_clk$', r'rst_n$', r'axi_rst_n$', r'scan_en$', r'scan_in']),
    ('east', [r'pt_out_', r'scan_out']),
]

# Macro roles from west to east, with the side their pins must face
MACRO_ROLES = [('original 0', 'east'), ('bank 0', 'west'), ('bank 1', 'east'),
               ('bank 2', 'west'), ('bank 3', 'east'), ('original 1', 'west')]

ORIENT = {'N': 'R0', 'FN': 'MY', 'S': 'R180', 'FS': 'MX', 'E': 'R270', 'W': 'R90', 'FE': 'MX90', 'FW': 'MY90'}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef(paths):
    sizes, pin_x = {}, {}
    for path in paths:
        macro, pin, xs = None, None, []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'SIZE' and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'RECT' and pin and pin not in ('VDD', 'VSS'):
                xs.append(float(words[1]))
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                if xs:
                    pin_x[macro] = (min(xs), max(xs))
                macro, pin, xs = None, None, []
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pin_x


def read_def(path):
    design = {'components': {}, 'unplaced': {}, 'pins': {}, 'nets': {}, 'rows': [], 'units': 1000}
    section, statement = None, ''
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == 'UNITS':
                design['units'] = int(words[3])
            elif words[0] == 'DIEAREA':
                design['die'] = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] == 'ROW':
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design['rows'].append((x, y, x + count * step))
            elif words[0] in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS'):
                section = words[0]
            continue
        if words[0] == 'END' and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += line
        if not line.rstrip().endswith(';'):
            continue
        record(design, section, statement)
        statement = ''
    return design


def record(design, section, statement):
    words = statement.split()
    if words[0] != '-':
        return
    name = words[1].replace('\\', '')
    if section == 'COMPONENTS':
        place = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', statement)
        if place:
            design['components'][name] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
        else:
            design['unplaced'][name] = words[2]
    elif section == 'PINS':
        place = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)', statement)
        layer = re.search(r'\+ LAYER (\S+)', statement)
        if place and 'USE POWER' not in statement and 'USE GROUND' not in statement:
            design['pins'][name] = (int(place.group(2)), int(place.group(3)), layer.group(1) if layer else '')
    elif section == 'NETS':
        members = re.findall(r'\( (\S+) (\S+) \)', statement)
        design['nets'][name] = [(inst.replace('\\', ''), pin.replace('\\', '')) for inst, pin in members]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def core_box(design):
    rows = design['rows']
    height = 270
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + height)


def check_utilization(design, sizes, faults, label):
    units = design['units']
    x0, y0, x1, y1 = core_box(design)
    core = (x1 - x0) * (y1 - y0) / units ** 2
    used = 0.0
    masters = [entry[0] for entry in design['components'].values()] + list(design['unplaced'].values())
    for master in masters:
        if master.startswith(('FILLER', 'DECAP')):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / core
    print(f'utilization {label}: {utilization:.1f}% of {core:.0f} um2')
    return utilization


def check_outline(design, faults):
    dx0, dy0, dx1, dy1 = design['die']
    x0, y0, x1, y1 = core_box(design)
    die = (dx1 - dx0) / (dy1 - dy0)
    core = (x1 - x0) / (y1 - y0)
    units = design['units']
    print(f'outline: die {(dx1 - dx0) / units:.2f} x {(dy1 - dy0) / units:.2f} um, '
          f'width to height {die:.3f} (core {core:.3f})')
    if abs(die / ASPECT - 1) > ASPECT_TOLERANCE:
        faults.append(f'die width to height {die:.3f}, not {ASPECT} within {100 * ASPECT_TOLERANCE:.0f}%')


def macro_boxes(design, sizes):
    units = design['units']
    boxes = {}
    for name, (master, x, y, orient) in design['components'].items():
        if master.startswith('fakeram'):
            width, height = sizes[master]
            if ORIENT.get(orient, orient) in ('R90', 'R270', 'MX90', 'MY90'):
                width, height = height, width
            boxes[name] = (master, x, y, x + round(width * units), y + round(height * units), orient)
    return boxes


def check_macros(design, sizes, pin_x, faults):
    boxes = macro_boxes(design, sizes)
    x0, y0, x1, y1 = core_box(design)
    for name, (master, bx0, by0, bx1, by1, orient) in boxes.items():
        if ORIENT.get(orient, orient) not in ('R0', 'MY'):
            faults.append(f'macro {name} stands {ORIENT.get(orient, orient)}, not upright')
        if bx0 < x0 or by0 < y0 or bx1 > x1 or by1 > y1:
            faults.append(f'macro {name} leaves the core')

    row = sorted((box[1], name) for name, box in boxes.items() if box[0] == 'fakeram_256x128')
    if len(row) != len(MACRO_ROLES):
        faults.append(f'{len(row)} macros of 256x128 in the bank row, expected {len(MACRO_ROLES)}')
        return
    for (x, name), (role, side) in zip(row, MACRO_ROLES):
        master, _, _, _, _, orient = boxes[name]
        low, high = pin_x[master]
        width = sizes[master][0]
        pins_west = high < width / 2
        facing = 'west' if pins_west == (ORIENT.get(orient, orient) == 'R0') else 'east'
        if facing != side:
            faults.append(f'{role} ({name}) has its pins {facing}, expected {side}')
        if ('org' in name) != role.startswith('original'):
            faults.append(f'{name} stands where the {role} belongs')
    print(f'macros: {len(boxes)} placed, bank row in the planned order')


def check_keepouts(design, sizes, faults):
    units = design['units']
    halo = round(HALO_UM * units)
    boxes = macro_boxes(design, sizes)
    intruders = 0
    for name, (master, x, y, orient) in design['components'].items():
        if master.startswith('fakeram'):
            continue
        width, height = sizes[master]
        cx0, cy0 = x, y
        cx1, cy1 = x + round(width * units), y + round(height * units)
        for _, bx0, by0, bx1, by1, _ in boxes.values():
            if cx0 < bx1 + halo and bx0 - halo < cx1 and cy0 < by1 + halo and by0 - halo < cy1:
                intruders += 1
                if intruders <= 3:
                    faults.append(f'cell {name} lies within {HALO_UM} um of a macro')
    if intruders > 3:
        faults.append(f'{intruders} cells in all lie within the macro keep-outs')
    print(f'keep-outs: {intruders} cells inside')


def check_pins(design, faults):
    dx0, dy0, dx1, dy1 = design['die']
    misplaced = 0
    for name, (x, y, layer) in design['pins'].items():
        distances = {'west': x - dx0, 'east': dx1 - x, 'south': y - dy0, 'north': dy1 - y}
        side = min(distances, key=distances.get)
        expected = [edge for edge, patterns in PIN_SIDES if any(re.match(p, name) for p in patterns)]
        if not expected:
            faults.append(f'pin {name} has no planned side')
        elif side != expected[0]:
            misplaced += 1
            if misplaced <= 5:
                faults.append(f'pin {name} is on the {side} side, expected {expected[0]}')
        number = re.match(r'M(\d+)', layer)
        if number and int(number.group(1)) > TOP_SIGNAL_LAYER:
            faults.append(f'pin {name} is on {layer}, above M{TOP_SIGNAL_LAYER}')
    print(f'pins: {len(design["pins"])} signal pins, {misplaced} on the wrong side')


def check_chains(design, faults):
    components = design['components']
    pin_net, loads, drivers = {}, defaultdict(list), {}
    for net, members in design['nets'].items():
        for inst, pin in members:
            if inst == 'PIN':
                pin_net[pin] = net
            elif inst in components:
                loads[net].append((inst, pin))
                if pin in ('QN', 'Q', 'Y'):
                    drivers[(inst, pin)] = net

    # The next scan input or port behind a net, through buffers, inverters
    # and lockup latches
    def next_stage(net, end):
        seen, queue = set(), [net]
        while queue:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            if current == end:
                return None, current
            for inst, pin in loads[current]:
                master = components[inst][0]
                if master.startswith('SDFH') and pin == 'SI':
                    return inst, drivers.get((inst, 'QN'))
                if master.startswith(('BUF', 'INV', 'CKINV', 'HB')) and pin == 'A' and (inst, 'Y') in drivers:
                    queue.append(drivers[(inst, 'Y')])
                if master.startswith('DLL') and pin == 'D' and (inst, 'Q') in drivers:
                    queue.append(drivers[(inst, 'Q')])
        return None, None

    lengths = []
    for chain in range(CHAINS):
        net = pin_net.get(f'scan_in[{chain}]')
        end = pin_net.get(f'scan_out[{chain}]')
        count = 0
        while net is not None and net != end and count <= len(components):
            inst, net = next_stage(net, end)
            if inst is None:
                break
            count += 1
        if end is None or net != end:
            faults.append(f'chain {chain} does not reach scan_out[{chain}] from scan_in[{chain}]')
        lengths.append(count)
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        if spread > CHAIN_SPREAD:
            faults.append(f'chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%')
    flops = sum(1 for master, _, _, _ in components.values() if master.startswith('SDFH'))
    if sum(lengths) != flops:
        faults.append(f'chains hold {sum(lengths)} of {flops} scan flops')
    print(f'chains: {CHAINS} traced, {min(lengths)} to {max(lengths)} flops, {sum(lengths)} of {flops} scan flops')


def check_layers(setup, faults):
    text = open(setup).read()
    for kind in ('signal_layers', 'clock_layers'):
        match = re.search(rf'set {kind}\s+M(\d+)-M(\d+)', text)
        if not match:
            faults.append(f'{setup} sets no {kind}')
        elif int(match.group(2)) > TOP_SIGNAL_LAYER:
            faults.append(f'{kind} reach M{match.group(2)}, above M{TOP_SIGNAL_LAYER}')
    print('layers: signal and clock routing as set in the flow')


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True, help='placed DEF')
    parser.add_argument('--floorplan', help='floorplan DEF, for the starting utilization')
    parser.add_argument('--setup', required=True, help='flow settings with the routing layers')
    args = parser.parse_args()

    sizes, pin_x = read_lef([os.path.join(PLATFORM, 'lef', name) for name in LEFS])
    faults = []
    design = read_def(args.def_file)
    if args.floorplan:
        start = check_utilization(read_def(args.floorplan), sizes, faults, 'at floorplan')
        if not UTILIZATION[0] <= start <= UTILIZATION[1]:
            faults.append(f'starting utilization {start:.1f}% outside {UTILIZATION[0]} to {UTILIZATION[1]}%')
    check_utilization(design, sizes, faults, 'after placement')
    check_outline(design, faults)
    check_macros(design, sizes, pin_x, faults)
    check_keepouts(design, sizes, faults)
    check_pins(design, faults)
    check_chains(design, faults)
    check_layers(args.setup, faults)

    for fault in faults:
        print('FAIL ' + fault)
    print(f'floorplan check: {"failed" if faults else "passed"} ({len(faults)} faults)')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
