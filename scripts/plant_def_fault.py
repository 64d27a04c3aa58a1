# ============================================================================
# plant_def_fault.py  plant a fault in a DEF in place, for the faults check
# ============================================================================
#
#   plant_def_fault.py DEF --turn INSTANCE ORIENT   one component turned
#   plant_def_fault.py DEF --flavour FROM TO        logic cells of one
#                                                    threshold flavour moved
#                                                    to another (R, L, SL)
#
# The sign-off command's faults check runs this on a copy of the build, so
# that an own script which passes on the clean copy must fail on the
# planted one. INSTANCE is given as the netlist names it, without the DEF's
# escapes. Fill, decap and tap cells keep their flavour.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--turn", nargs=2, metavar=("INSTANCE", "ORIENT"))
group.add_argument("--flavour", nargs=2, metavar=("FROM", "TO"))
args = parser.parse_args()

with open(args.def_file) as source:
    lines = source.read().split("\n")

start = next((i for i, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
end = next((i for i, line in enumerate(lines) if line.startswith("END COMPONENTS")), None)
if start is None or end is None:
    sys.exit(f"plant_def_fault: no COMPONENTS section in {args.def_file}")

changed = 0
if args.turn:
    instance, orient = args.turn
    escaped = re.sub(r"([\[\]])", r"\\\1", instance)
    pattern = re.compile(rf"^(\s*- {re.escape(escaped)} \S+ .*\) )(N|S|E|W|FN|FS|FE|FW)( ;.*)$")
    for i in range(start + 1, end):
        match = pattern.match(lines[i])
        if match:
            lines[i] = match.group(1) + {"R0": "N", "R90": "W", "R180": "S", "R270": "E"}.get(orient, orient) \
                + match.group(3)
            changed += 1
else:
    source_vt, target_vt = args.flavour
    pattern = re.compile(rf"^(\s*- \S+ )(?!FILLER|DECAP|TAPCELL)(\S+_ASAP7_75t_){source_vt}( .*)$")
    for i in range(start + 1, end):
        match = pattern.match(lines[i])
        if match:
            lines[i] = match.group(1) + match.group(2) + target_vt + match.group(3)
            changed += 1

if changed == 0:
    sys.exit(f"plant_def_fault: nothing to change in {args.def_file}")
with open(args.def_file, "w") as target:
    target.write("\n".join(lines))
print(f"plant_def_fault: changed {changed} components of {args.def_file}")
