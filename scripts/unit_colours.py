# ============================================================================
# unit_colours.py  unit of every standard cell of a DEF, for the pictures
# ============================================================================
#
#   unit_colours.py DEF > colours.txt
#
# Synthesis flattens the design, so only the registers and a few cells
# named after them keep their unit's name; the logic between them is named
# by number. Each unnamed cell takes the unit of the nearest named cell
# over the signal nets (a search outward from all named cells at once,
# with ties going to the unit that most of the cell's neighbours at that
# distance belong to). Clock nets (any CLK or GCLK pin), scan nets (SI and
# SE pins, whose hops cross units) and nets of more than 16 pins are not
# followed, so clock tree cells and cells reached only through them stay
# uncoloured, as do fill, decap and tap cells.
#
# Each line of the output is GROUP INSTANCE, GROUP the unit's number in
# UNITS below, and a last line 'colours: ...' counts the cells.

import collections
import re
import sys

UNITS = [
    (0, r"^g_engine\\\[0\\\]"),
    (1, r"^g_engine\\\[1\\\]"),
    (2, r"^g_engine\\\[2\\\]"),
    (3, r"^g_engine\\\[3\\\]"),
    (4, r"^u_passthru"),
    (5, r"^u_axi_regs"),
    (6, r"^u_"),
]
MAX_PINS = 16
SKIPPED_PINS = {"CLK", "GCLK", "SI", "SE"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

path = sys.argv[1]
cells = {}
nets = []
section = None
current = None
with open(path) as source:
    for line in source:
        if line.startswith("COMPONENTS "):
            section = "components"
            continue
        if line.startswith("END COMPONENTS"):
            section = None
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END NETS"):
            section = None
            continue
        if section == "components":
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match and not PHYSICAL.match(match.group(2)):
                cells[match.group(1)] = match.group(2)
        elif section == "nets":
            stripped = line.strip()
            if stripped.startswith("- "):
                current = []
                nets.append(current)
                stripped = stripped[2:].split(None, 1)[1] if " " in stripped[2:] else ""
            if current is None:
                continue
            head = re.split(r"\s\+\s|;", stripped, maxsplit=1)
            current.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]))
            if len(head) > 1:
                current = None

if not cells or not nets:
    sys.exit(f"unit_colours: no components or nets read from {path}")

unit = {}
for name in cells:
    for group, pattern in UNITS:
        if re.match(pattern, name):
            unit[name] = group
            break

neighbours = collections.defaultdict(set)
for pins in nets:
    if len(pins) > MAX_PINS or any(pin in SKIPPED_PINS for _, pin in pins):
        continue
    members = [inst for inst, _ in pins if inst in cells]
    for inst in members:
        neighbours[inst].update(m for m in members if m != inst)

named = len(unit)
frontier = list(unit)
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for inst in frontier:
        for other in neighbours[inst]:
            if other not in unit:
                votes[other][unit[inst]] += 1
    for inst, counter in votes.items():
        unit[inst] = counter.most_common(1)[0][0]
    frontier = list(votes)

for inst in sorted(unit):
    print(unit[inst], inst)
print(f"colours: {len(cells)} standard cells, {named} named, {len(unit) - named} by their nets, "
      f"{len(cells) - len(unit)} uncoloured", file=sys.stderr)
