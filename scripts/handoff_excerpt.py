# ============================================================================
# handoff_excerpt.py  excerpts of the hand-off views for the run record
# ============================================================================

import re
import sys
from pathlib import Path

HANDOFF = Path(sys.argv[1] if len(sys.argv) > 1 else "build/handoff")
DATABASES = (("closed", "Closed database"), ("eco", "ECO database"))
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")

# The tool's version stamps stay out of the record.
STAMP = re.compile(r"generated-by:|^# libraries:|^\*PROGRAM|^\*VERSION")


def head(path, count, keep=lambda line: True):
    lines = []
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            if STAMP.search(line) or not keep(line):
                continue
            lines.append(line)
            if len(lines) == count:
                break
    return lines


def literal(lines):
    return ["::", ""] + ["  " + line for line in lines] + [""]


def title(text, rule):
    return [text, rule * len(text), ""]


def liberty_header(path):
    wanted = re.compile(r"^\s*(library \(|nom_(voltage|temperature)|time_unit|capacitive_load_unit"
                        r"|cell \(|area :|is_macro_cell|timing_model_type)")
    lines = []
    with open(path) as source:
        for line in source:
            if wanted.match(line):
                lines.append(line.rstrip("\n"))
            if "timing_model_type" in line:
                break
    return lines


def lef_header(path):
    text = Path(path).read_text()
    lines = head(path, 4, lambda line: re.match(r"\s*(MACRO|FOREIGN|CLASS|SIZE|ORIGIN|SYMMETRY)", line))
    pins = len(re.findall(r"^  PIN ", text, re.M))
    layers = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    blocked = re.findall(r"LAYER (\w+)", layers.group(1)) if layers else []
    return lines + [f"  ({pins} PIN groups, OBS on {' '.join(blocked)})"]


out = [
    ".. ===========================================================================",
    ".. handoff_excerpt.rst  excerpts of the hand-off views",
    ".. ===========================================================================",
    "",
    ".. Written by scripts/handoff_excerpt.py (make handoff-excerpt) from the",
    "   views in build/handoff. Write it again rather than editing it.",
    "",
    "=================================",
    "Excerpts of the hand-off views",
    "=================================",
    "",
]

closed_netlist = HANDOFF / "closed" / "spr.v"
eco_netlist = HANDOFF / "eco" / "spr.v"
if closed_netlist.exists() and eco_netlist.exists() and closed_netlist.read_bytes() == eco_netlist.read_bytes():
    out += ["The two sets come from databases with the same netlist, byte for byte.", ""]

section = 0
for folder, name in DATABASES:
    views = HANDOFF / folder
    if not (views / "check.txt").exists():
        sys.exit(f"handoff_excerpt: no checked views in {views}")
    section += 1
    out += title(f"{section} {name}", "=")
    out += [f"Views in ``{views}``.", ""]

    out += title(f"{section}.1 Vt mix", "-")
    out += literal(Path(views / "vt_mix.txt").read_text().splitlines())

    out += title(f"{section}.2 View check", "-")
    out += literal(Path(views / "check.txt").read_text().splitlines())

    out += title(f"{section}.3 LEF", "-")
    out += literal(lef_header(views / "spr.lef"))

    out += title(f"{section}.4 Liberty", "-")
    for corner in CORNERS:
        out += literal(liberty_header(views / f"spr_func_{corner}.lib"))

    out += title(f"{section}.5 SPEF", "-")
    headers = {corner: head(views / f"spr_{corner}.spef", 12) for corner in CORNERS}
    if all(lines == headers["slow"] for lines in headers.values()):
        out += ["The three corners' files begin alike.", ""]
        out += literal(headers["slow"])
    else:
        for corner in CORNERS:
            out += [f"``spr_{corner}.spef``", ""] + literal(headers[corner])

    out += title(f"{section}.6 SDC", "-")
    for mode in MODES:
        out += literal(head(views / f"{mode}.sdc", 14, lambda line: not line.startswith("####")))

sys.stdout.write("\n".join(out).rstrip("\n") + "\n")
