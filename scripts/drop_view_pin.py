# ============================================================================
# drop_view_pin.py  copy of a LEF or Liberty view without one pin
# ============================================================================

import re
import sys

path, pin = sys.argv[1], sys.argv[2]
with open(path) as source:
    text = source.read()

if path.endswith(".lef"):
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    span = match.span() if match else None
else:
    match = re.search(rf'^\s*pin\("{re.escape(pin)}"\)\s*\{{', text, re.M)
    span = None
    if match:
        depth = 1
        end = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        span = (match.start(), end)

if span is None:
    sys.exit(f"drop_view_pin: no pin {pin} in {path}")
sys.stdout.write(text[:span[0]] + text[span[1]:])
