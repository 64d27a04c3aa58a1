# ============================================================================
# machine_need.py  memory and swap check before a whole sign-off run
# ============================================================================

import argparse
import sys

GIB = 1024 ** 3


def meminfo(path):
    fields = {}
    with open(path) as source:
        for line in source:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0]) * 1024
    for name in ("MemTotal", "MemAvailable", "SwapTotal", "SwapFree"):
        if name not in fields:
            sys.exit(f"machine: {path} has no {name}, so the machine's memory is unknown")
    return fields


parser = argparse.ArgumentParser(description="refuse a run that the machine cannot hold")
parser.add_argument("--need", type=float, required=True, help="GiB of memory and swap together")
parser.add_argument("--what", default="a whole sign-off run")
parser.add_argument("--meminfo", default="/proc/meminfo")
arguments = parser.parse_args()

memory = meminfo(arguments.meminfo)
total = memory["MemTotal"] / GIB
swap = memory["SwapTotal"] / GIB
free = (memory["MemAvailable"] + memory["SwapFree"]) / GIB
need = arguments.need

# Both the machine's size and what is free now must hold the run, because
# the kernel ends the largest process when memory and swap run out, and a
# killed run gives no verdict.
if total + swap < need:
    sys.exit(f"machine: refused, {arguments.what} needs {need:.0f} GiB of memory and swap together, "
             f"and this machine has {total:.1f} GiB of memory and {swap:.1f} GiB of swap. "
             f"Add swap as the README's section on the machine says.")
if free < need:
    sys.exit(f"machine: refused, {arguments.what} needs {need:.0f} GiB of memory and swap together, "
             f"and only {free:.1f} GiB are free now. Stop the other work on the machine first.")
print(f"machine: {total:.1f} GiB of memory and {swap:.1f} GiB of swap, {free:.1f} GiB free, "
      f"for {arguments.what} that needs {need:.0f} GiB")
